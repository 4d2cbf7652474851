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
# which is the die's mid-height, and feeds each rail at the planned
# pads (signoff/felting_cpe.feed.toml). In the first full pass the
# nearest M8 straps were 10.8 um from that line, and the whole
# partition current ran along that length of 0.12 um M5 (5.36% drop at
# the exchange, R09), so a VDD and VSS pair of M8 straps runs along the
# middle. With 0.8 um M8 pairs and 1.6 um M9 straps every 10.8 um, the
# drop at the pads was 2.42% on VDD and 3.12% on VSS (R13), worst at
# the middle of u_exchange. Its current map there put about 7.5 mV of
# each rail's drop in the 0.5 to 0.8 um of 0.12 um M5 pin between the
# load and its via stack and in the stack's four cuts, and the rest in
# the mesh, most of it along the 0.8 um M8 strap of the middle line
# from the pad columns, up to 25 um away.
#
# The middle pair stays 0.8 um wide with 0.5 um between, so that its
# stacks land 0.65 um from the loads. Beside it runs a 2.0 um strap of
# each rail, VDD below and VSS above, 2.0 um from the pair: the grid
# builder drops a strap that a second stripe puts nearer (1.2 um was
# dropped). Every other pair is 2.0 um wide, the widest that M8 takes,
# with the 1.0 um that its spacing table asks at that width. Each via
# stack from M8 to a partition strap covers M6 only under its cut
# array, whose rows are set below, so the width of M8 costs no M6
# track. M9 straps stay 1.6 um wide and come every 5.4 um for each
# rail, so that each 16 um pad covers two or three of them.
#
# Trial on R13's routed top with this grid built in its place, sign-off's
# ir check alone, pads as in signoff/felting_cpe.feed.toml: 1.17% on
# VDD and 1.49% on VSS. With M9 as before (1.6 um every 10.8 um) it
# was 1.45% and 1.94%; with the wide M8 straps also in the middle line,
# whose stacks then land 2.2 um from the loads, VDD read 2.65%.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.75 \
  -number_of_straps 8
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 101.95 \
  -number_of_straps 8
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.5 -pitch 183.6 -offset 91.15 \
  -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 183.6 -offset 87.75 -nets VDD \
  -number_of_straps 1
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 183.6 -offset 95.85 -nets VSS \
  -number_of_straps 1
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.6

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
# columns, all that the 0.216 um lane strap holds at the 0.078 um cut
# pitch, and four rows took that stack to 2.35 ohm; the exchange's
# 0.12 um pins hold one column, and four rows left 7.05 ohm, 5.5 mV at
# its middle in R13. Eight rows halve both. The M6 pad of a stack is
# then 0.62 um high across the M8 strap, about eight M6 tracks, where
# four rows took four; M6 was 15.5% used at the top's global route
# (R10).
define_pdn_grid -name partitions -macro -cells {cpe_lane cpe_exchange} \
  -voltage_domains CORE -halo {0.54 0.27 0.54 0.27}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} \
  -max_rows 8 -max_columns 3
