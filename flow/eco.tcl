# ------------------------------------------------------------------
# eco.tcl
# Timing and slew repair on the routed database
# ------------------------------------------------------------------

set level $::env(LEVEL)
set build build/$level
set start [clock seconds]

foreach script {flow/load_libraries.tcl flow/read_constraints.tcl flow/vt_swap.tcl flow/eco_extract.tcl} {
  if {![file exists $script]} {
    error "eco: $script does not exist, so $level gets no ECO"
  }
}
file mkdir $build/reports

read_db $build/6_route.odb
source flow/load_libraries.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl
source flow/vt_swap.tcl

set block [ord::get_db_block]

set top_layer    [expr {$level eq "felting_cpe" ? "M7" : "M5"}]
set clock_layers [expr {$level eq "felting_cpe" ? "M6-M7" : "M4-M5"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the
# same SPEF. Extraction runs in a session of its own, because it drops
# the router's patches from the database that it reads.
proc extract_routed {database spef} {
  set ::env(ECO_DATABASE) $database
  set ::env(ECO_SPEF)     $spef
  exec openroad -exit -no_init -threads [thread_count] flow/eco_extract.tcl \
    > [file rootname $spef].log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc timing_figures {} {
  return [list \
    [sta::worst_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] \
    [sta::worst_slack -min -scene slow] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

set_propagated_clock [all_clocks]
extract_routed $build/6_route.odb $build/eco_route.spef
lassign [timing_figures] before_setup before_hold before_hold_slow before_slew before_cap

# Margins against sign-off, whose extraction and derates differ a
# little from the flow's. An ECO is made only where one of them is short.
set setup_margin 5.0
set hold_margin  4.0

# A level may allow the ECO to add and resize cells and reroute their
# nets, and may set its own margins. The router then reworks the whole
# block: on the lane its first pass left 2,650 violations and it stood
# at 24 for passes of eight to ten minutes on one thread (R10), so no
# partition allows it. Repair of slew and capacitance aims below the
# limits by these percentages.
set eco_reroute     0
set eco_slew_margin 0
set eco_cap_margin  0
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}

set needed [expr {$before_setup < $setup_margin || $before_hold < $hold_margin ||
                  $before_hold_slow < $hold_margin || $before_slew > 0 || $before_cap > 0}]

set changed_nets 0
set changed_cells 0
set swapped_cells 0
set markers 0

# ------------------------------------------------------------------
# Flavour swaps
# ------------------------------------------------------------------

# An SLVT twin has the footprint and pins of its LVT cell, so these
# swaps need no placement or routing. Setup paths below the margin get
# SLVT as in the tree and route stages, and so does the driver of each
# net whose load pin is over the slew limit.
if {$needed} {
  incr swapped_cells [vt_swap_paths slow $setup_margin 0.15]

  set report_file $build/reports/eco_slew_before.rpt
  report_check_types -max_slew -violators > $report_file
  set channel [open $report_file]
  set drivers {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    foreach pin [get_pins -quiet $pin_name] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  close $channel
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [regexp {^hold\d+$} $name] || [vt_swap_clock_cell $inst]} {
      continue
    }
    set twin [vt_swap_twin [[$inst getMaster] getName]]
    if {$twin ne "" && [llength [get_lib_cells -quiet */$twin]] > 0} {
      replace_cell $name [lindex [get_lib_cells */$twin] 0]
      incr swapped_cells
    }
  }
  # SLVT also speeds the short paths that share cells with long ones. On
  # each hold path below the margin, SLVT cells go back to LVT one at a
  # time wherever setup keeps its margin.
  # Cell names are taken from every path first, because a swap makes
  # the paths found before it invalid.
  set hold_cells {}
  foreach end [find_timing_paths -path_delay min -scenes fast \
                 -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
    foreach pin [[$end path] pins] {
      set name [get_full_name $pin]
      set slash [string last / $name]
      if {$slash >= 0} {
        dict set hold_cells [string range $name 0 [expr {$slash - 1}]] 1
      }
    }
  }
  foreach inst_name [dict keys $hold_cells] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [vt_swap_clock_cell $inst]
        || ![regsub {_ASAP7_75t_SL$} [[$inst getMaster] getName] {_ASAP7_75t_L} slower]} {
      continue
    }
    set faster [[$inst getMaster] getName]
    replace_cell $inst_name [lindex [get_lib_cells */$slower] 0]
    if {[sta::worst_slack -max -scene slow] < $setup_margin} {
      replace_cell $inst_name [lindex [get_lib_cells */$faster] 0]
    } else {
      incr swapped_cells
    }
  }

  lassign [timing_figures] swap_setup swap_hold swap_hold_slow swap_slew swap_cap
  set needed [expr {$swap_setup < $setup_margin || $swap_hold < $hold_margin ||
                    $swap_hold_slow < $hold_margin || $swap_slew > 0 || $swap_cap > 0}]
}

if {$needed && $eco_reroute} {

  # ----------------------------------------------------------------
  # Snapshot
  # ----------------------------------------------------------------

  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental

  # ----------------------------------------------------------------
  # Repair
  # ----------------------------------------------------------------

  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  vt_swap_paths slow $setup_margin 0.15

  # Hold as in the tree and route stages, delay cells first.
  set_dont_use   [get_lib_cells */*_ASAP7_75t_SL]
  unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  set_dont_use   [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

  # ----------------------------------------------------------------
  # Legalise the new and resized cells only
  # ----------------------------------------------------------------

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # ----------------------------------------------------------------
  # Reroute what changed
  # ----------------------------------------------------------------

  # A net is rerouted when one of its cells is new, resized or moved.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set same 0
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master location
      set same [expr {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]}]
    }
    if {$same} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set changed_nets [dict size $touched]

  global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

  tee -file $build/reports/eco_detailed.rpt \
    "detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1"
  global_connect

  write_db $build/6_eco.odb

  if {[file exists $build/reports/eco_drc.rpt]} {
    set channel [open $build/reports/eco_drc.rpt]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $channel
  }

  extract_routed $build/6_eco.odb $build/eco_final.spef
} else {
  write_db $build/6_eco.odb
}

lassign [timing_figures] after_setup after_hold after_hold_slow after_slew after_cap

check_placement -verbose -report_file_name $build/reports/eco_check_placement.rpt

report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 \
  > $build/reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 \
  > $build/reports/eco_hold.rpt

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set summary [open $build/reports/eco_summary.txt w]
puts $summary [format "%-34s %s" "level" $level]
puts $summary [format "%-34s %d" "cells swapped in flavour" $swapped_cells]
puts $summary [format "%-34s %s" "cells added and rerouted" \
  [expr {$needed && $eco_reroute ? "yes" : "no"}]]
puts $summary [format "%-34s %s" "figures left short of margin" \
  [expr {$after_setup < $setup_margin || $after_hold < $hold_margin || $after_hold_slow < $hold_margin ||
         $after_slew > 0 || $after_cap > 0 ? "yes" : "no"}]]
puts $summary [format "%-34s %.1f / %.1f ps" "setup WNS slow, before / after" $before_setup $after_setup]
puts $summary [format "%-34s %.1f / %.1f ps" "hold WNS fast, before / after" $before_hold $after_hold]
puts $summary [format "%-34s %.1f / %.1f ps" "hold WNS slow, before / after" $before_hold_slow $after_hold_slow]
puts $summary [format "%-34s %d / %d" "slew violations, before / after" $before_slew $after_slew]
puts $summary [format "%-34s %d / %d" "cap violations, before / after" $before_cap $after_cap]
puts $summary [format "%-34s %d" "cells new, resized or moved" $changed_cells]
puts $summary [format "%-34s %d" "nets rerouted" $changed_nets]
puts $summary [format "%-34s %d" "router DRC markers" $markers]
puts $summary [format "%-34s %d s" "stage time" [expr {[clock seconds] - $start}]]
close $summary

puts [exec cat $build/reports/eco_summary.txt]
