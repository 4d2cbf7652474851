# ------------------------------------------------------------------
# pdn.tcl
# Lane rails, M5 straps and SRAM connections
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------

# The strap pitch follows from the lane's current and its 1% share of
# drop (specification, power grid of the lane). Each net has a 0.216 um
# strap every 7.2 um, so each SRAM is crossed by at least two straps of
# each net and the logic's rails reach a strap within 3.6 um. The first
# full pass had a strap every 1.08 um, whose stacks down to the rails
# every 0.54 um took 10 to 14% of the M3 and M5 tracks and left the
# detailed router with 6,751 markers (runs R09, R10).
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 3.384 -pitch 7.2 -offset 1.8

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------

# The core straps run on over the SRAMs, whose obstructions end at M4,
# and drop onto their M4 supply pins, which cross the whole macro.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
