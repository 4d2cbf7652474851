# ------------------------------------------------------------------
# pdn.tcl
# Power grid of one level
# ------------------------------------------------------------------

set level $::env(LEVEL)
set build build/$level

if {![file exists flow/$level/pdn.tcl]} {
  error "pdn: flow/$level/pdn.tcl does not exist, so $level has no grid"
}

read_db $build/2_floorplan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------

source flow/$level/pdn.tcl
pdngen

# A level's grid file may define pdn_after, which edits what pdngen
# made before the grid is checked.
if {[llength [info procs pdn_after]]} {
  pdn_after [ord::get_db_block]
}

# ------------------------------------------------------------------
# Checks and save
# ------------------------------------------------------------------

file mkdir $build/reports
check_power_grid -net VDD -error_file $build/reports/pdn_VDD.rpt
check_power_grid -net VSS -error_file $build/reports/pdn_VSS.rpt

write_db $build/3_pdn.odb
