# ------------------------------------------------------------------
# pdn.tcl
# Top rails, M8 and M9 mesh, partition drops
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Regions and channels
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 3.384 -pitch 7.2 -offset 1.8

# ------------------------------------------------------------------
# Mesh
# ------------------------------------------------------------------

# Sign-off loads each partition at the middle of its M5 supply pins,
# which is the die's mid-height. In the first full pass the nearest M8
# straps were 10.8 um away, and the whole partition current ran along
# that length of 0.12 um M5 (5.36% drop at the exchange, R09). One VDD
# and VSS pair of M8 straps now runs along the middle, and the pairs
# repeat every 10.8 um, so that no partition row is more than 5.4 um
# of M5 from a feed. Each via stack from M8 down to a partition strap
# covers M6 under the full width of the M8 strap, and M6 carries the
# buses across the partitions, so M8 stays narrow.
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.5 -pitch 10.8 -offset 4.75
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8  -pitch 10.8 -offset 1.6

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Default via arrays break the deck's cut spacing on V6 and V8, so both
# connections get a wider cut pitch. Two by two cuts keep the M6 and M7
# pads of each stack small.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

# Each partition has its supply pins on M5 straps. Via stacks from the
# M8 straps drop onto them, and the partition grid adds no straps.
# Sign-off's current map of R10 put 1.78 mA down the stack beside
# u_lane2's middle, and 12.5 mV of that lane's 16.9 mV drop across its
# V5 to V7 cuts (2 x 2 cuts of 11.8, 8.2 and 8.2 ohm: 7.05 ohm). Three
# columns, all that the 0.216 um strap holds at the 0.078 um cut pitch,
# and four rows take the stack to 2.35 ohm. Its M6 pad is then 0.27 um
# high across the M8 strap, about four M6 tracks, where the two by two
# stack took two; M6 was 15.5% used at the top's global route (R10).
define_pdn_grid -name partitions -macro -cells {cpe_lane cpe_exchange} \
  -voltage_domains CORE -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} \
  -max_rows 4 -max_columns 3
