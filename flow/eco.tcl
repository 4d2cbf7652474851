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
set needed [expr {$before_setup < $setup_margin || $before_hold < $hold_margin ||
                  $before_hold_slow < $hold_margin || $before_slew > 0 || $before_cap > 0}]

set changed_nets 0
set changed_cells 0
set markers 0

if {$needed} {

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

  repair_design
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
puts $summary [format "%-34s %s" "ECO made" [expr {$needed ? "yes" : "no, every figure within its margin"}]]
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
