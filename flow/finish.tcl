# ------------------------------------------------------------------
# finish.tcl
# Fill, final views, GDS and routed timing
# ------------------------------------------------------------------

set level $::env(LEVEL)
set build build/$level
set start [clock seconds]

foreach script {flow/load_libraries.tcl flow/read_constraints.tcl} {
  if {![file exists $script]} {
    error "finish: $script does not exist, so $level cannot be finished"
  }
}
file mkdir $build/reports

read_db $build/6_eco.odb
source flow/load_libraries.tcl
set ::clock_tree_built 1
source flow/read_constraints.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Plain fillers only, in every flavour, because the placer fills each
# gap to match the implant of its neighbours. The decap cells carry M1
# shapes, which can break spacing to wires that are already routed.
set fill_masters {}
foreach flavor {L R SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement -prefix FILLER_ $fill_masters

global_connect
check_placement -verbose -report_file_name $build/reports/finish_check_placement.rpt

# ------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------

# These are written before any extraction, which drops the router's
# patches from the database.
write_db  $build/6_final.odb
write_def $build/6_final.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

# KLayout streams the DEF with a run-time copy of the kit's technology
# file, whose LEF list is replaced by absolute paths, because relative
# ones would count from the DEF's folder.
set klayout_dir [file normalize $build/klayout]
file mkdir $klayout_dir

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {L R SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform/lef/$master.lef
}
foreach partition $partitions {
  lappend lef_files [file normalize build/$partition/abstract/$partition.lef]
}

set channel [open $platform/KLayout/asap7.lyt]
set technology [read $channel]
close $channel
set lef_elements ""
foreach lef $lef_files {
  append lef_elements "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_elements technology
regsub {<base-path>.*?</base-path>} $technology "<base-path>$klayout_dir</base-path>" technology
set channel [open $klayout_dir/klayout.lyt w]
puts -nonewline $channel $technology
close $channel
file copy -force $platform/KLayout/asap7.lyp $klayout_dir/asap7.lyp

# The partitions come in as their own finished GDS. The fakeram macros
# have no layout in the kit and stay empty cells.
set gds_files {}
foreach flavor {L R SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
foreach partition $partitions {
  lappend gds_files [file normalize build/$partition/6_final.gds]
}

set gds_start [clock seconds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=$level \
  -rd in_def=[file normalize $build/6_final.def] \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=[file normalize $build/6_final.gds] \
  -rd tech_file=$klayout_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py \
  > $build/logs/finish_gds.log 2>@1
set gds_seconds [expr {[clock seconds] - $gds_start}]

# ------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the
# same SPEF, each by its own read_spef.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

report_checks -path_delay max -scenes slow -group_path_count 20 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -digits 1 > $build/reports/final_hold.rpt
report_clock_skew -scenes slow -digits 1 > $build/reports/final_skew.rpt
report_clock_skew -scenes fast -digits 1 >> $build/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/final_electrical.rpt

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set cell_area  0.0
set hold_area  0.0
set cells      0
set hold_count 0
set fill_count 0
set flavors    [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill_count
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

set summary [open $build/reports/final_summary.txt w]
puts $summary [format "%-34s %s" "level" $level]
puts $summary [format "%-34s %d" "cells (no taps or fill)" $cells]
puts $summary [format "%-34s %.1f um2" "cell area" $cell_area]
foreach flavor {L R SL} {
  puts $summary [format "%-34s %d (%.1f %%)" "cells in ${flavor}VT" [dict get $flavors $flavor] \
    [expr {100.0 * [dict get $flavors $flavor] / $cells}]]
}
puts $summary [format "%-34s %d (%.2f %% of cell area)" "hold buffers" $hold_count \
  [expr {100.0 * $hold_area / $cell_area}]]
puts $summary [format "%-34s %d" "fill cells" $fill_count]
puts $summary [format "%-34s %.1f ps" "setup WNS, slow" [sta::worst_slack -max -scene slow]]
puts $summary [format "%-34s %.1f ps" "setup TNS, slow" [sta::total_negative_slack -max -scene slow]]
puts $summary [format "%-34s %.1f ps" "setup WNS, fast" [sta::worst_slack -max -scene fast]]
puts $summary [format "%-34s %.1f ps" "hold WNS, slow" [sta::worst_slack -min -scene slow]]
puts $summary [format "%-34s %.1f ps" "hold WNS, fast" [sta::worst_slack -min -scene fast]]
puts $summary [format "%-34s %.1f ps" "hold TNS, fast" [sta::total_negative_slack -min -scene fast]]
puts $summary [format "%-34s %d s" "GDS time" $gds_seconds]
puts $summary [format "%-34s %d s" "stage time" [expr {[clock seconds] - $start}]]
close $summary

puts [exec cat $build/reports/final_summary.txt]
