# ------------------------------------------------------------------
# place.tcl
# Global placement, scan stitch, repair and legalisation
# ------------------------------------------------------------------

set level        $::env(LEVEL)
set build        build/$level
set level_script flow/$level/place.tcl
set start        [clock seconds]

foreach script {flow/load_libraries.tcl flow/read_constraints.tcl flow/scan_stitch.tcl} {
  if {![file exists $script]} {
    error "place: $script does not exist, so $level cannot be placed"
  }
}

read_db $build/3_pdn.odb
source flow/load_libraries.tcl
source flow/read_constraints.tcl

# Placement only buffers and resizes for slew and load, in LVT as
# planned. Faster flavours are left to timing repair after the tree.
set_dont_use [get_lib_cells {*/*_ASAP7_75t_R */*_ASAP7_75t_SL}]

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

# A level may fence its cells before global placement.
if {[file exists $level_script]} {
  source $level_script
}

# The top's cells stand in narrow channels. There the placer diverged
# below about 20% overflow (GPL-0305, or a revert), and the resizer's
# changes during timing-driven placement kept it from converging. The
# top stops at 20% with those changes undone, and the legaliser
# finishes the spreading.
if {$level eq "felting_cpe"} {
  global_placement -timing_driven -keep_resize_below_overflow 0 \
    -density 0.55 -overflow 0.20 -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -density 0.52 -pad_left 1 -pad_right 1
}

# A partial blockage only steers global placement. The legaliser takes
# it as a full one and strands the rows under it, so it goes now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Fenced cells that the placer left outside their fence go back in
# before the chains are ordered.
if {[info procs fence_loose_cells] ne ""} {
  fence_loose_cells
}

# ------------------------------------------------------------------
# Scan chains by location
# ------------------------------------------------------------------

source flow/scan_stitch.tcl

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over inputs held by case analysis, though the
# other mode drives them. insert_buffer gets names of its own, because
# without them it stopped with signal 11 in makeNewName.
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name ${port}_port_buffer -net_name ${port}_port
  }
}

# ------------------------------------------------------------------
# Electrical repair and legalisation
# ------------------------------------------------------------------

# Repair skips a net that case analysis holds constant. The test
# controls are freed for it, so the scan enable and the clock gate test
# inputs get buffer trees too, and the constraints are read again after.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
source flow/read_constraints.tcl

# Buffers from the port and repair steps join no fence, and the
# legaliser keeps such cells out of every fenced row.
if {[info procs fence_loose_cells] ne ""} {
  fence_loose_cells
}

# A failed legalisation leaves its database for the layout viewer.
if {[catch {detailed_placement} message]} {
  write_db $build/4_place_failed.odb
  error "place: legalisation failed, database in 4_place_failed.odb ($message)"
}
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/check_placement.rpt

# Fences steer this stage only. The clock tree and later repairs add
# buffers that belong to no fence, and the legaliser would keep those
# out of every fenced row, so the fences go before the save.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Port and repair buffers take the supply rules of the grid stage
global_connect

write_db $build/4_place.odb
write_def $build/4_place.def

set place_seconds [expr {[clock seconds] - $start}]
source flow/report.tcl
