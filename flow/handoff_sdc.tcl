# ------------------------------------------------------------------
# handoff_sdc.tcl
# Resolved constraints of one level and mode
# ------------------------------------------------------------------

set level  $::env(LEVEL)
set mode   $::env(MODE)
set build  build/$level
set folder build/handoff/$level

foreach input [list $build/6_final.odb constraints/$level.$mode.sdc] {
  if {![file exists $input]} {
    error "handoff_sdc: $input is missing"
  }
}
file mkdir $folder

read_db $build/6_final.odb
source flow/load_libraries.tcl

# The source SDC finds its port reference pin on the built clock tree
# with procs from /opt/signoff/sdc.tcl, which the receiving team does
# not have, so the resolved constraints are written out instead.
set ::clock_tree_built 1
source flow/read_constraints.tcl

write_sdc -no_timestamp $folder/$level.$mode.sdc
