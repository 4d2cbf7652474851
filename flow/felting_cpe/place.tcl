# ------------------------------------------------------------------
# place.tcl
# Top cells fenced into their regions and channels
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Fence boxes, west to east
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Same halo as the taps beside each partition at floorplan.
set fence_halo [expr {round(0.54 * $dbu)}]

set partition_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set partition_edges [lsort -integer -index 0 $partition_edges]
if {[llength $partition_edges] != 5} {
  error "place: felting_cpe holds [llength $partition_edges] partitions, not 5"
}

# Each column between partitions is one fence, an exclusive region of
# one box. The egress decode, some 10,000 cells, has the east region to
# itself, because a fence that also took channel 4 put 1,014 nets
# across u_lane3.
set fences {west channel_1 channel_2 channel_3 channel_4 east}

# The rows above and below a partition that is shorter than the row
# (the exchange) join the fence on its west, the centre region.
set row_halo [expr {round(0.27 * $dbu)}]

set fence_boxes  {}
set fence_groups [dict create]
set x_min [$core xMin]
foreach fence $fences edges [concat $partition_edges [list [list [$core xMax] 0 0 0]]] {
  lassign $edges partition_west partition_east partition_south partition_north
  set x_max [expr {$fence eq "east" ? $partition_west : $partition_west - $fence_halo}]
  set boxes [list [list $x_min $x_max [$core yMin] [$core yMax]]]
  if {$fence ne "east" && $partition_south > [$core yMin]} {
    set band_east [expr {$partition_east + $fence_halo}]
    lappend boxes [list $x_max $band_east [$core yMin] [expr {$partition_south - $row_halo}]]
    lappend boxes [list $x_max $band_east [expr {$partition_north + $row_halo}] [$core yMax]]
  }

  set region [odb::dbRegion_create $block $fence]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lappend fence_boxes [list $fence {*}$box]
    lassign $box west east south north
    odb::dbBox_create $region $west $south $east $north
  }
  dict set fence_groups $fence [odb::dbGroup_create $region $fence]

  set x_min [expr {$partition_east + $fence_halo}]
}

# A cell's fence is its group. Repair removes cells and reuses their
# ids, so no list of ids is kept.
proc join_fence {inst fence} {
  [dict get $::fence_groups $fence] addInst $inst
}

proc fence_of {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "" : [$group getName]}]
}

# ------------------------------------------------------------------
# Flops by module
# ------------------------------------------------------------------

# Flop and clock gate names keep the RTL hierarchy. The '?' in a
# pattern stands for a bracket, which get_cells would read as a bus
# index.
set fence_modules {
  west      {u_ingress.* u_reset_port.* u_reset_spine.* u_reset_west*.*}
  channel_1 {g_channel?0?.*}
  channel_2 {g_channel?1?.* u_centre_station.* u_reset_centre*.* u_reset_exchange.*}
  channel_3 {g_channel?2?.*}
  channel_4 {g_channel?3?.*}
  east      {u_egress.* u_sequencer.* u_reset_east*.*}
}

foreach {name patterns} $fence_modules {
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells] == 0} {
      error "place: no top cell matches $pattern"
    }
    foreach cell $cells {
      join_fence [sta::sta_to_db_inst $cell] $name
    }
  }
}

# ------------------------------------------------------------------
# Gates and buffers
# ------------------------------------------------------------------

proc fence_at {x y} {
  set nearest ""
  set distance ""
  foreach box $::fence_boxes {
    lassign $box name x_min x_max y_min y_max
    set gap [expr {($x < $x_min ? $x_min - $x : ($x > $x_max ? $x - $x_max : 0)) +
                   ($y < $y_min ? $y_min - $y : ($y > $y_max ? $y - $y_max : 0))}]
    if {$distance eq "" || $gap < $distance} {
      set nearest  $name
      set distance $gap
    }
  }
  return $nearest
}

# The fence of a pin on the far side of a net: the fence of its cell,
# the fence beside a partition pin or port, or empty while its cell
# is still loose.
proc pin_fence {iterm} {
  set inst  [$iterm getInst]
  set fence [fence_of $inst]
  if {$fence ne ""} {
    return $fence
  }
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    return [fence_at $x $y]
  }
  return ""
}

proc port_fence {bterm} {
  set box [$bterm getBBox]
  return [fence_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc most_common {names} {
  set counts [dict create]
  foreach name $names {
    dict incr counts $name
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

# Fences of the loads and of the drivers of one loose cell. A load that
# is still loose leaves the load list incomplete.
proc neighbour_fences {inst} {
  set loads   {}
  set drivers {}
  set complete 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == $output} {
        continue
      }
      set fence [pin_fence $other]
      if {$fence eq ""} {
        if {$output} {
          set complete 0
        }
      } elseif {$output} {
        lappend loads $fence
      } else {
        lappend drivers $fence
      }
    }
    foreach bterm [$net getBTerms] {
      if {$output} {
        lappend loads [port_fence $bterm]
      } else {
        lappend drivers [port_fence $bterm]
      }
    }
  }
  return [list $loads $drivers $complete]
}

# Each loose cell joins the fence of its loads once all of them are
# known and agree. When no cell qualifies, every cell with a fenced load
# takes the commonest fence of its loads (or, if none has one, of its
# drivers), and the strict pass resumes.
#
# A port buffer stays beside its port. Placed beside its load, the
# input buffer of scan_in[7] left 48 fF of wire across the die on the
# port's own driver (-36 ps at the tree stage).
proc port_of {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
        && [llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
      return [lindex [$net getBTerms] 0]
    }
  }
  return ""
}

proc fence_loose_cells {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[fence_of $inst] ne "" || [$master isBlock]
        || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    set port [port_of $inst]
    if {$port ne ""} {
      join_fence $inst [port_fence $port]
    } else {
      lappend loose $inst
    }
  }
  set total [llength $loose]

  while {[llength $loose] > 0} {
    set remaining {}
    foreach inst $loose {
      lassign [neighbour_fences $inst] loads drivers complete
      set fences [lsort -unique $loads]
      if {$complete && [llength $fences] == 1} {
        join_fence $inst $fences
      } else {
        lappend remaining $inst
      }
    }
    if {[llength $remaining] < [llength $loose]} {
      set loose $remaining
      continue
    }

    set moved 0
    foreach side {loads drivers} {
      set remaining {}
      foreach inst $loose {
        lassign [neighbour_fences $inst] loads drivers complete
        if {[llength [set $side]] == 0} {
          lappend remaining $inst
          continue
        }
        # A cell whose loads lie in several fences stays on its driver's
        # side. Placed with the commonest load, a repair buffer for a west
        # net stood in the east region, and its west loads were reached
        # across the die and back (-188 ps at the tree stage).
        if {$side eq "loads" && [llength [lsort -unique $loads]] > 1 && [llength $drivers] > 0} {
          join_fence $inst [most_common $drivers]
        } else {
          join_fence $inst [most_common [set $side]]
        }
        incr moved
      }
      if {$moved > 0} {
        break
      }
    }
    if {$moved == 0} {
      foreach inst $remaining {
        lassign [$inst getLocation] x y
        join_fence $inst [fence_at $x $y]
      }
      set remaining {}
    }
    set loose $remaining
  }

  # Cells outside their fence are moved to the nearest point of one of
  # its boxes. The legaliser searches only about 27 um around a cell,
  # and stopped on repair buffers and on east cells that the global
  # placer left in a channel (DPL-0017).
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set fence [fence_of $inst]
    if {$fence eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set target ""
    foreach box [lsearch -all -inline -index 0 $::fence_boxes $fence] {
      lassign $box name x_min x_max y_min y_max
      set x_inside [expr {min(max($x, $x_min), $x_max - $width)}]
      set y_inside [expr {min(max($y, $y_min), $y_max - $height)}]
      set shift [expr {abs($x_inside - $x) + abs($y_inside - $y)}]
      if {$target eq "" || $shift < [lindex $target 2]} {
        set target [list $x_inside $y_inside $shift]
      }
    }
    if {[lindex $target 2] > 0} {
      $inst setLocation [lindex $target 0] [lindex $target 1]
      incr moved
    }
  }
  puts "place: $total loose cells fenced, $moved cells moved into their fence"
}

fence_loose_cells

# ------------------------------------------------------------------
# Fence fill
# ------------------------------------------------------------------

file mkdir $build/reports
set fence_report [open $build/reports/place_fences.txt w]
puts $fence_report [format "%-10s %8s %11s %11s %7s" fence cells "area (um2)" "box (um2)" fill]
foreach fence [lsort -unique [lmap box $fence_boxes {lindex $box 0}]] {
  set cells 0
  set area  0.0
  foreach inst [[dict get $fence_groups $fence] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
  set box_area 0.0
  foreach box [lsearch -all -inline -index 0 $fence_boxes $fence] {
    lassign $box name x_min x_max y_min y_max
    set box_area [expr {$box_area + double($x_max - $x_min) * ($y_max - $y_min)}]
  }
  puts $fence_report [format "%-10s %8d %11.1f %11.1f %6.1f%%" $fence $cells \
    [expr {$area / $dbu / $dbu}] [expr {$box_area / $dbu / $dbu}] [expr {100.0 * $area / $box_area}]]
}
close $fence_report
puts [exec cat $build/reports/place_fences.txt]
