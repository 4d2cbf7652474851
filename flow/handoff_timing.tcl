# ------------------------------------------------------------------
# handoff_timing.tcl
# Top timing model at one corner
# ------------------------------------------------------------------

set level  $::env(LEVEL)
set corner $::env(CORNERS)
set build  build/$level
set folder build/handoff/$level

if {$level ne "felting_cpe"} {
  error "handoff_timing: $level is a partition, whose views come from flow/abstract.tcl"
}
if {[llength $corner] != 1} {
  error "handoff_timing: CORNERS must name one corner, not '$corner'"
}
foreach input [list $build/6_final.odb $folder/${level}_slow.spef constraints/$level.func.sdc] {
  if {![file exists $input]} {
    error "handoff_timing: $input is missing"
  }
}

read_db $build/6_final.odb
source flow/load_libraries.tcl

# ------------------------------------------------------------------
# Constraints without drivers
# ------------------------------------------------------------------

# write_timing_model folds each input's driving cell into that input's
# arcs, and the clock port's into every arc. The top's SDC sets drivers
# unconditionally, so the model reads a run-time copy without them.
set channel [open constraints/$level.func.sdc]
set constraints [read $channel]
close $channel
regsub -all -line {^\s*set_driving_cell\s.*$} $constraints "" constraints

set model_sdc $build/handoff_model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel $constraints
close $channel

set ::env(SDC_FILE)    $model_sdc
set ::abstract_view    1
set ::clock_tree_built 1
source flow/read_constraints.tcl

# ------------------------------------------------------------------
# Parasitics and model
# ------------------------------------------------------------------

# One extraction serves every corner.
read_spef $folder/${level}_slow.spef
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name ${level}_$corner $folder/${level}_$corner.lib
