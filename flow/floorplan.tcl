# ------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins and taps of one level
# ------------------------------------------------------------------

set level    $::env(LEVEL)
set build    build/$level
set platform $::env(FLOW_HOME)/platforms/asap7

foreach script [list flow/load_libraries.tcl flow/scan_swap.tcl flow/$level/floorplan.tcl] {
  if {![file exists $script]} {
    error "floorplan: $script does not exist, so $level cannot be floorplanned"
  }
}
file mkdir $build/reports

# ------------------------------------------------------------------
# Netlist and scan flops
# ------------------------------------------------------------------

source flow/load_libraries.tcl
read_verilog $build/1_synth.v
link_design $level

source flow/scan_swap.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Shared geometry
# ------------------------------------------------------------------

# Partition sizes and positions stay on these grids, so every copy,
# mirrored or not, keeps its pins and straps on the top's tracks.
set x_grid           0.432
set y_grid           2.160
set utilization      0.53
set pin_pitch        0.048

# Every partition is as tall as the top, which is twice as wide as it
# is tall. The SRAM stack alone needs 168 um. Lanes with a VALUE_DEPTH
# of 384 need 183.6 um before the row fits with an east region wide
# enough for the egress, and the top floorplan report gives the least
# height again when the partitions change size.
set partition_height 183.6

# Rails and straps stop inside the die, so no supply shape of a
# partition pokes out of its abstract.
set x_margin         0.432
set y_margin         0.270

proc snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

proc snap_down {value grid} {
  return [format %.3f [expr {floor($value / $grid + 1e-6) * $grid}]]
}

proc core_box {width height} {
  global x_margin y_margin
  return [list $x_margin $y_margin [expr {$width - $x_margin}] [expr {$height - $y_margin}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {first second} {
  return [string compare -nocase [$first getName] [$second getName]]
}

proc cell_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Port names as the database holds them, matched and sorted without
# the escapes that a netlist with split buses leaves in them.
proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set plain [string map {\\ ""} [$bterm getName]]
    foreach pattern $args {
      if {[string match $pattern $plain]} {
        lappend names [list $plain [$bterm getName]]
        break
      }
    }
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $names] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}

# Bits k*width to k*width+width-1 of each bus, for buses that carry one
# slice for each lane.
proc lane_slice {buses lane lanes} {
  set names {}
  foreach bus $buses {
    set bits {}
    foreach name [ports_matching $bus "$bus\\\[*"] {
      if {[regexp {\[(\d+)\\?\]$} $name -> index]} {
        dict set bits $index $name
      } else {
        dict set bits 0 $name
      }
    }
    set width [expr {[dict size $bits] / $lanes}]
    if {$width == 0 || $width * $lanes != [dict size $bits]} {
      error "floorplan: $bus has [dict size $bits] bits, not a multiple of $lanes"
    }
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names [dict get $bits [expr {$lane * $width + $bit}]]
    }
  }
  return $names
}

# Pins go on the west or east edge at a pitch that is a whole number
# of M4 tracks, first pin at y_first, in the order given.
proc place_pin_column {names side layer y_first pitch} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set x     [expr {$side eq "west" ? [$die xMin] / double($dbu) : [$die xMax] / double($dbu)}]
  set y     $y_first
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size {0.192 0.024} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
  return $y
}

# Centres a column of pins on y_middle, on the M4 track grid.
proc column_start {count pitch y_middle} {
  set start [expr {$y_middle - ($count - 1) * $pitch / 2.0}]
  return [format %.3f [expr {0.012 + round(($start - 0.012) / 0.048) * 0.048}]]
}

proc unplaced_pins {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  return $missing
}

# ------------------------------------------------------------------
# Level outline, macros and pins
# ------------------------------------------------------------------

set partial_blockages {}
source flow/$level/floorplan.tcl

set missing [unplaced_pins]
if {[llength $missing] > 0} {
  error "floorplan: $level has [llength $missing] pins without a place: [lrange $missing 0 9]"
}

# ------------------------------------------------------------------
# Taps and end caps
# ------------------------------------------------------------------

tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   [lindex $macro_halo 0] \
  -halo_width_y   [lindex $macro_halo 1]

# Partial blockages go in after the taps. Made before them, they left
# the taps in their band outside every row (DPL-0004).
foreach {density region} $partial_blockages {
  create_blockage -max_density $density -region $region
}

# ------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------

set report [open $build/reports/floorplan.txt w]
set die  [$block getDieArea]
set core [$block getCoreArea]
puts $report [format "%-22s %.3f x %.3f um" "die" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "%-22s %.3f x %.3f um" "core" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "%-22s %.1f um2" "cell and macro area" [cell_area]]
if {[info exists least_height]} {
  puts $report [format "%-22s %.2f um" "least height" $least_height]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-22s %-16s %-5s %9.3f %9.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
close $report

write_db $build/2_floorplan.odb
