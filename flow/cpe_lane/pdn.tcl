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
# The SRAMs' M4 pins are 0.096 um high, four minimum widths, and
# pdngen's via arrays cover the pin's height with their M4 pads. The
# deck's M4.W.3 forbids an M4 vertical width that is an even multiple
# of the minimum width, and the top's run found 1,222 such pads at the
# lanes' SRAM seam (run R10). Each drop therefore has one cut bar, and
# pdn_after takes its M4 pad down to the bar's own 0.024 um height,
# which is the via that the stacks down to the rails use.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE \
  -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid sram -layers {M4 M5} -max_rows 1

proc pdn_after {block} {
  set layer  [[ord::get_db_tech] findLayer M4]
  set width  [$layer getWidth]
  set edited 0
  foreach via [$block getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M4"} {
      continue
    }
    set height [expr {[$params getYCutSize] * [$params getNumCutRows] \
      + [$params getYCutSpacing] * ([$params getNumCutRows] - 1) \
      + 2 * [$params getYBottomEnclosure]}]
    if {$height % $width != 0 || ($height / $width) % 2 != 0} {
      continue
    }
    if {[$params getNumCutRows] != 1} {
      error "pdn: [$via getName] has an M4 pad $height high over [$params getNumCutRows] cut rows"
    }
    $params setYBottomEnclosure 0
    $via setViaParams $params
    puts "pdn: [$via getName] M4 pad height $height to [$params getYCutSize] (M4.W.3)"
    incr edited
  }
  # A pad left at an even multiple stops the stage.
  foreach via [$block getVias] {
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$height % $width == 0 && ($height / $width) % 2 == 0} {
          error "pdn: [$via getName] still has an M4 pad $height high"
        }
      }
    }
  }
  puts "pdn: $edited via definitions edited for M4.W.3"
}
