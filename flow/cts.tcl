# ------------------------------------------------------------------
# cts.tcl
# Clock trees, timing repair and legalisation
# ------------------------------------------------------------------

set level $::env(LEVEL)
set build build/$level
set start [clock seconds]

foreach script {flow/load_libraries.tcl flow/read_constraints.tcl} {
  if {![file exists $script]} {
    error "cts: $script does not exist, so $level gets no clock tree"
  }
}
file mkdir $build/reports

read_db $build/4_place.odb
source flow/load_libraries.tcl
source flow/read_constraints.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every partition tree and every top region tree is built to the same
# insertion delay from its tap, so that flops in neighbouring trees
# are clocked together at the top.
set clock_buffer     BUFx12_ASAP7_75t_L
set insertion_target 260.0

# ------------------------------------------------------------------
# Clock measurement
# ------------------------------------------------------------------

proc to_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A point in the core 1 um in from a port, where its first buffer goes.
proc inside_port {bterm} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  lassign [pin_location $bterm] x y
  set x [expr {min(max($x, [$core xMin] / double($dbu) + 1.0), [$core xMax] / double($dbu) - 1.0)}]
  set y [expr {min(max($y, [$core yMin] / double($dbu) + 1.0), [$core yMax] / double($dbu) - 1.0)}]
  return [list $x $y]
}

# Midway between the early and the late rising arrival at one pin in
# one scene, as the sign-off port budgets count it.
proc clock_arrival {pin scene} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag  [$path tag]
      if {[lindex $tag 1] eq $scene && [string match "*(clock prop)*" $tag]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "cts: no propagated clock arrives at [get_full_name $pin] in scene $scene"
  }
  set early [tcl::mathfunc::min {*}$times]
  set late  [tcl::mathfunc::max {*}$times]
  return [to_ps [expr {($early + $late) / 2.0}]]
}

# Clock pins of the flops below a net. SRAMs and partitions are not
# counted, because their clock pins are hung on the trees by hand.
proc register_clock_pins {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni $macros} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean, earliest and latest arrival over a set of pins in one scene.
proc arrival_spread {pins scene} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin $pins {
    lappend times [clock_arrival $pin $scene]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# ------------------------------------------------------------------
# Clock tree edits
# ------------------------------------------------------------------

# Nets of a clock tree that reach flop clock pins, found by walking
# down from a net through the tree's buffers.
proc leaf_nets {net buffer_master} {
  set leaves {}
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $buffer_master} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[leaf_nets [$output getNet] $buffer_master]
        }
      }
    } elseif {![[$inst getMaster] isBlock]} {
      set drives_flops 1
    }
  }
  if {$drives_flops} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nets from a leaf up to the top of its tree, leaf first. The walk
# stops at a port or at a clock gate, so a gated pin stays gated.
proc nets_above {net buffer_master} {
  set nets [list $net]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $buffer_master} {
      return $nets
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    lappend nets $net
  }
}

# Hangs a macro clock pin on the tree through a buffer of its own,
# which stands beside the leaf driver nearest the macro and drives the
# long wire and the large pin. The leaf itself clocks the macro late,
# so the nets above it are tried in turn, and the first whose arrival
# at the macro is no later than the mean at the flops at the fast
# corner is kept. The SRAM inputs need 50 ps of hold there, and their
# setup has slack to spare.
proc hang_on_tree {iterm leaves flops buffer_master name} {
  lassign [pin_location $iterm] x y
  set nearest  ""
  set distance 1e9
  foreach net $leaves {
    lassign [pin_location [net_driver $net]] driver_x driver_y
    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$length < $distance} {
      set nearest  $net
      set distance $length
    }
  }
  if {$nearest eq ""} {
    error "cts: no leaf net left for [$iterm getName]"
  }

  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  lassign [pin_location [net_driver $nearest]] buffer_x buffer_y
  $buffer setLocation [expr {round($buffer_x * $dbu)}] [expr {round($buffer_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  set input [$buffer findITerm A]
  $input connect $nearest

  set pin [sta::find_pin [$iterm getName]]
  foreach net [nets_above $nearest $buffer_master] {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set mean    [lindex [arrival_spread $flops fast] 0]
    set arrival [clock_arrival $pin fast]
    if {$arrival <= $mean} {
      break
    }
  }
  puts [format "cts: %s hung on %s, %+.1f ps from the mean at the flops, fast corner" \
    [$iterm getName] [$net getName] [expr {$arrival - $mean}]]
}

# Adds buffers of the tree's own cell between a net and the loads it
# drives, until the mean arrival at the given flops at the slow corner
# is within half a buffer of the target.
proc pad_to_target {net_name location pins target buffer_master prefix} {
  estimate_parasitics -placement
  set mean  [lindex [arrival_spread $pins slow] 0]
  set step  0.0
  set added 0
  while {$mean + $step / 2.0 < $target} {
    insert_buffer -net $net_name -buffer_cell $buffer_master -location $location \
      -buffer_name ${prefix}_buffer_$added -net_name ${prefix}_$added
    estimate_parasitics -placement
    set padded [lindex [arrival_spread $pins slow] 0]
    set step   [expr {$padded - $mean}]
    set mean   $padded
    incr added
    if {$added > 20} {
      error "cts: $net_name still arrives at [format %.1f $mean] ps after 20 buffers"
    }
  }
  puts [format "cts: %d buffers on %s, mean arrival %.1f ps at the slow corner" \
    $added $net_name $mean]
  return $added
}

# ------------------------------------------------------------------
# SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder puts SRAMs and partitions on a macro tree of their
# own, which clocks them well ahead of the flops that feed them and
# costs hold buffers. Their clock pins are taken off before the tree is
# built. A partition hangs SRAMs on its register tree afterwards, and
# the top gives each partition a tap of its H-tree.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || ![sta::is_clock $pin]} {
      continue
    }
    lappend macro_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The kit view of the second corner has no physical master, so the
# tree builder's dummy loads fail with CTS-0118 and are switched off.
set tree_options [list \
  -buf_list             $clock_buffer \
  -root_buf             $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load]

set pad_count 0

if {[file exists flow/$level/cts.tcl]} {
  source flow/$level/cts.tcl
} else {
  clock_tree_synthesis {*}$tree_options
  set_propagated_clock [all_clocks]

  set index 0
  foreach entry $macro_clock_pins {
    lassign $entry iterm original_net
    hang_on_tree $iterm [leaf_nets $original_net $clock_buffer] \
      [register_clock_pins] $clock_buffer macro_clock_$index
    incr index
  }

  set clock_port [$block findBTerm clk]
  set pad_count [pad_to_target [[$clock_port getNet] getName] \
    [inside_port $clock_port] [register_clock_pins] \
    $insertion_target $clock_buffer clock_pad]
}

detailed_placement

# ------------------------------------------------------------------
# Constraints with the built tree
# ------------------------------------------------------------------

# The port budgets now count from the mean arrival at the flops, which
# the constraints measure when they are read with the tree in place.
set ::clock_tree_built 1
source flow/read_constraints.tcl
estimate_parasitics -placement

set before_setup [sta::worst_slack -max -scene slow]
set before_hold  [sta::worst_slack -min -scene fast]

# ------------------------------------------------------------------
# Timing repair at both corners
# ------------------------------------------------------------------

# Setup may use every flavour. Hold repair uses no SLVT. It first takes
# the kit's delay cells (HB*), freed for this step alone, which give the
# most delay per area. Plain buffers then take what is left, because
# their smaller steps fit port paths that are tight on setup and hold.
repair_timing -setup -setup_margin 10 -repair_tns 100

# SLVT on the paths that are within 60 ps of failing. Routing cost the
# lane about 80 ps of setup against placement in its first full pass,
# so the margin is set here and refined at global route.
source flow/vt_swap.tcl
vt_swap_paths slow 60.0 0.15

set_dont_use   [get_lib_cells */*_ASAP7_75t_SL]
unset_dont_use [get_lib_cells {*/HB*_ASAP7_75t_L */HB*_ASAP7_75t_R}]
repair_timing -hold -hold_margin 10 -setup_margin 10
set_dont_use   [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -setup_margin 10
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/cts_check_placement.rpt
global_connect

write_db $build/5_cts.odb

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 20 \
  -fields {slew capacitance fanout} -digits 1 > $build/reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 \
  -digits 1 > $build/reports/cts_hold.rpt
report_clock_skew -scenes slow -digits 1 > $build/reports/cts_skew.rpt
report_clock_skew -scenes fast -digits 1 >> $build/reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/cts_electrical.rpt

set flops [register_clock_pins]
lassign [arrival_spread $flops slow] slow_mean slow_first slow_last
lassign [arrival_spread $flops fast] fast_mean fast_first fast_last

set cell_area   0.0
set hold_area   0.0
set hold_count  0
set clock_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[$master getName] eq $clock_buffer} {
    incr clock_count
  }
}

set summary [open $build/reports/cts_summary.txt w]
puts $summary [format "%-34s %s" "level" $level]
puts $summary [format "%-34s %d" "clock buffers" $clock_count]
puts $summary [format "%-34s %d" "padding buffers at the root" $pad_count]
puts $summary [format "%-34s %.1f ps" "insertion target, slow" $insertion_target]
puts $summary [format "%-34s %.1f / %.1f / %.1f ps" "insertion mean/min/max, slow" \
  $slow_mean $slow_first $slow_last]
puts $summary [format "%-34s %.1f / %.1f / %.1f ps" "insertion mean/min/max, fast" \
  $fast_mean $fast_first $fast_last]
puts $summary [format "%-34s %.1f ps" "latency spread at flops, slow" [expr {$slow_last - $slow_first}]]
puts $summary [format "%-34s %.1f ps" "latency spread at flops, fast" [expr {$fast_last - $fast_first}]]
foreach entry $macro_clock_pins {
  set iterm [lindex $entry 0]
  set pin   [sta::find_pin [$iterm getName]]
  puts $summary [format "%-34s %.1f ps slow, %.1f ps fast" "arrival at [[$iterm getInst] getName]" \
    [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
puts $summary [format "%-34s %.1f ps" "setup WNS before repair, slow" $before_setup]
puts $summary [format "%-34s %.1f ps" "hold WNS before repair, fast" $before_hold]
puts $summary [format "%-34s %.1f ps" "setup WNS, slow" [sta::worst_slack -max -scene slow]]
puts $summary [format "%-34s %.1f ps" "setup TNS, slow" [sta::total_negative_slack -max -scene slow]]
puts $summary [format "%-34s %.1f ps" "hold WNS, slow" [sta::worst_slack -min -scene slow]]
puts $summary [format "%-34s %.1f ps" "hold WNS, fast" [sta::worst_slack -min -scene fast]]
puts $summary [format "%-34s %.1f ps" "hold TNS, fast" [sta::total_negative_slack -min -scene fast]]
puts $summary [format "%-34s %d" "hold buffers" $hold_count]
puts $summary [format "%-34s %.1f um2 (%.2f %% of %.1f um2)" "hold buffer area" \
  $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
puts $summary [format "%-34s %d s" "stage time" [expr {[clock seconds] - $start}]]
close $summary

puts [exec cat $build/reports/cts_summary.txt]
