# ------------------------------------------------------------------
# handoff.tcl
# Hand-off netlists and parasitics of one level
# ------------------------------------------------------------------

set level  $::env(LEVEL)
set build  build/$level
set folder build/handoff/$level
set rules  $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

foreach input [list $build/6_final.odb $rules] {
  if {![file exists $input]} {
    error "handoff: $input is missing, so the views of $level cannot be written"
  }
}
file mkdir $folder

read_db $build/6_final.odb

# ------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $folder/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $folder/${level}_pg.v

# ------------------------------------------------------------------
# Abstract of the top
# ------------------------------------------------------------------

# The partitions' LEF comes from flow/abstract.tcl. The top's is written
# here, before extraction, which drops the router's patches.
if {$level eq "felting_cpe"} {
  write_abstract_lef -bloat_occupied_layers $folder/$level.lef
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, so the slow and fast SPEF
# hold the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $folder/${level}_slow.spef
file copy -force $folder/${level}_slow.spef $folder/${level}_fast.spef
