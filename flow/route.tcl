# ------------------------------------------------------------------
# route.tcl
# Global and detailed routing of one level
# ------------------------------------------------------------------

set level $::env(LEVEL)
set build build/$level
set start [clock seconds]

foreach script {flow/load_libraries.tcl flow/read_constraints.tcl} {
  if {![file exists $script]} {
    error "route: $script does not exist, so $level cannot be routed"
  }
}
file mkdir $build/reports

read_db $build/5_cts.odb
source flow/load_libraries.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

# Partitions route on M2 to M5 and reach M1 only for pin access. The
# top adds M6 and M7, and keeps its clock nets on them.
set top_layer    [expr {$level eq "felting_cpe" ? "M7" : "M5"}]
set clock_layers [expr {$level eq "felting_cpe" ? "M6-M7" : "M4-M5"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers

# Capacity held back on each layer. Every value is a level's own
# choice from its congestion map, set in the level's route settings.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set least_setup_slack -30.0
set legalise_options  {}

# Slew and capacitance are repaired on global route parasitics, which
# read lower than the extracted wires: after detailed routing the lane
# had 29 pins up to 17% over the 0.32 ns slew limit, and the top 86 up
# to 29% over, on long decode nets, with one output 0.5% over its
# capacitance limit (R10). Repair therefore aims below the limits by
# these margins, in percent; a level may set its own.
set slew_margin 20
set cap_margin  20

# Setup margins in ps below which the cells of a path get their SLVT
# twins, before the hold repair and after the second setup repair. An
# empty list leaves the swap out.
set swap_margins {40.0 20.0}

if {[file exists flow/$level/route.tcl]} {
  source flow/$level/route.tcl
}

# A level may end detailed routing after a number of passes, and the
# markers left then stand in its router report.
set detailed_route_options {}
if {[info exists detailed_route_passes]} {
  lappend detailed_route_options -droute_end_iter $detailed_route_passes
}

dict for {layer adjustment} $layer_adjustments {
  if {[scan $layer M%d] <= [scan $top_layer M%d]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# ------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------

# Without -allow_congestion the router stops on overflow, so detailed
# routing never starts on a congested map.
tee -file $build/reports/route_global.rpt \
  "global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build/reports/route_congestion.rpt"

set grt_seconds [expr {[clock seconds] - $start}]

# ------------------------------------------------------------------
# Repair with global route parasitics
# ------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set grt_setup [sta::worst_slack -max -scene slow]
set grt_hold  [sta::worst_slack -min -scene fast]

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

global_route -start_incremental
detailed_placement {*}$legalise_options
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_design.rpt

# Hold as in the tree stage, delay cells first and plain buffers after.
# Setup is repaired without margin here, so that a tight port path does
# not lose the hold cell it needs.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
source flow/vt_swap.tcl
if {[llength $swap_margins] == 2} {
  vt_swap_paths slow [lindex $swap_margins 0] 0.15
}
set_dont_use   [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 5
set_dont_use   [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

global_route -start_incremental
detailed_placement {*}$legalise_options
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_timing.rpt

# The new routes of moved cells cost the lane 41 ps of setup after the
# first repair had met it, so setup is repaired once more on them.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
if {[llength $swap_margins] == 2} {
  vt_swap_paths slow [lindex $swap_margins 1] 0.15
}

global_route -start_incremental
detailed_placement {*}$legalise_options
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_final.rpt

estimate_parasitics -global_routing
set repaired_setup [sta::worst_slack -max -scene slow]
set repaired_hold  [sta::worst_slack -min -scene fast]
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 \
  > $build/reports/route_grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 \
  > $build/reports/route_grt_hold.rpt

if {$repaired_setup < $least_setup_slack} {
  write_db $build/6_route_stopped.odb
  error [format "route: setup slack %.1f ps after global route is below %.1f ps, so detailed\
    routing is not started (6_route_stopped.odb)" $repaired_setup $least_setup_slack]
}

# ------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------

set drt_start [clock seconds]

tee -file $build/reports/route_detailed.rpt \
  "detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 $detailed_route_options"

set drt_seconds [expr {[clock seconds] - $drt_start}]

global_connect
check_placement -verbose -report_file_name $build/reports/route_check_placement.rpt

write_db $build/6_route.odb

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

# The router's report has one header line per marker, and an empty
# report means a clean route.
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set channel [open $build/reports/route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}

set usage    "not reported"
set overflow "not reported"
set channel [open $build/reports/route_global.rpt]
foreach line [split [read $channel] \n] {
  regexp {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage overflow
}
close $channel

set wire_length "not reported"
set channel [open $build/reports/route_detailed.rpt]
foreach line [split [read $channel] \n] {
  regexp {Total wire length = ([\d.]+) um} $line -> wire_length
}
close $channel

set summary [open $build/reports/route_summary.txt w]
puts $summary [format "%-34s %s" "level" $level]
puts $summary [format "%-34s %.1f ps" "setup WNS at global route, slow" $grt_setup]
puts $summary [format "%-34s %.1f ps" "hold WNS at global route, fast" $grt_hold]
puts $summary [format "%-34s %.1f ps" "setup WNS after repair, slow" $repaired_setup]
puts $summary [format "%-34s %.1f ps" "hold WNS after repair, fast" $repaired_hold]
puts $summary [format "%-34s %s %%" "global route usage" $usage]
puts $summary [format "%-34s %s" "global route overflow" $overflow]
puts $summary [format "%-34s %s um" "routed wire length" $wire_length]
puts $summary [format "%-34s %d" "router DRC markers" $markers]
puts $summary [format "%-34s %d s" "global route time" $grt_seconds]
puts $summary [format "%-34s %d s" "detailed route time" $drt_seconds]
puts $summary [format "%-34s %d s" "stage time" [expr {[clock seconds] - $start}]]
close $summary

puts [exec cat $build/reports/route_summary.txt]
