# ------------------------------------------------------------------
# cts.tcl
# Top H-tree, region trees and tap report
# ------------------------------------------------------------------

source flow/htree.tcl

# ------------------------------------------------------------------
# Lock-up latches between region trees
# ------------------------------------------------------------------

# A scan chain that passes from one region tree to the next gets a
# latch that is open while the launching flop's clock is low. The next
# flop then sees each bit half a cycle after it left, so the skew
# between the two trees cannot break hold in shift. Without it, hold
# failed by 5.5 ps at FF where a chain crossed into channel 1 (R09).
proc clock_region {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    dict for {region region_net} $::region_nets {
      if {$net eq $region_net} {
        return $region
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

set chain_file $build/reports/scan_chains.txt
if {![file exists $chain_file]} {
  error "cts: $chain_file is missing, so the chains cannot get lock-up latches"
}
set chains {}
set channel [open $chain_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "cts: chain $chain lists $name, which the database does not hold"
    }
    dict lappend chains $chain $inst
  }
}
close $channel

set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
set lockup_report [open $build/reports/scan_lockups.txt w]
set lockups 0
dict for {chain flops} $chains {
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    set from [clock_region [$launch findITerm CLK]]
    set to   [clock_region [$capture findITerm CLK]]
    if {$from eq "" || $to eq ""} {
      error "cts: [$launch getName] or [$capture getName] is on no region tree"
    }
    if {$from eq $to} {
      continue
    }
    set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
    set scan_input [$capture findITerm SI]
    set shifted [$scan_input getNet]
    set held [odb::dbNet_create $block scan_lockup_${lockups}_q]
    $scan_input disconnect
    $scan_input connect $held
    [$latch findITerm D] connect $shifted
    [$latch findITerm Q] connect $held
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    $latch setLocation {*}[$launch getLocation]
    $latch setPlacementStatus PLACED
    if {[$launch getGroup] ne "NULL"} {
      [$launch getGroup] addInst $latch
    }
    puts $lockup_report "chain $chain [$launch getName] ($from) -> [$capture getName] ($to)"
    incr lockups
  }
}
close $lockup_report
global_connect
puts "cts: $lockups lock-up latches where chains change region tree"

# ------------------------------------------------------------------
# Region trees from their taps
# ------------------------------------------------------------------

# Clock pins of flops below a net, through tree buffers and clock gates.
proc sinks_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match BUFx* $master] || [string match ICG* $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[sinks_below [$output getNet]]
        }
      }
    } else {
      lappend pins [sta::find_pin [$iterm getName]]
    }
  }
  return $pins
}

# Only the region nets and the nets behind their clock gates get a
# tree. Left out, the gated nets would get none, and the H-tree nets
# would be buffered again. Long-wire repair is left off, because it
# would add stages to the H-tree.
set tree_nets {}
dict for {region net} $region_nets {
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
set region_options [lsearch -all -inline -not -exact $tree_options -repair_clock_nets]
puts "cts: region trees on [join $tree_nets " "]"
clock_tree_synthesis {*}$region_options -clk_nets [join $tree_nets " "]

# ------------------------------------------------------------------
# Sinks far from their leaf buffer
# ------------------------------------------------------------------

# The egress flops stand in a column along the east edge, 7 um wide
# and 160 um tall, and the tree builder put two of them at y 10 to 14 um
# on a leaf buffer at y 135 um, 125 um away: their clock slew was
# 109.9 ps at TT against 60 ps (R10). A clock pin more than
# leaf_reach_um from its leaf buffer moves to the nearest leaf buffer of
# the same tree (same root net suffix and level), which keeps its
# latency within one leaf wire of its neighbours'.
set leaf_reach_um 40.0
proc manhattan_um {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend leaves $root [list $net [pin_location $iterm]]
    }
  }
}
set rehome_report [open $build/reports/cts_rehomed.txt w]
set rehomed 0
dict for {root entries} $leaves {
  foreach entry $entries {
    lassign $entry net driver_at
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink_at [pin_location $iterm]
      set reach [manhattan_um $sink_at $driver_at]
      if {$reach <= $leaf_reach_um} {
        continue
      }
      set best_net ""
      set best_reach $reach
      foreach other $entries {
        lassign $other other_net other_at
        set distance [manhattan_um $sink_at $other_at]
        if {$distance < $best_reach} {
          set best_net   $other_net
          set best_reach $distance
        }
      }
      if {$best_net eq "" || $best_reach > $leaf_reach_um} {
        error "cts: [[$iterm getInst] getName] is [format %.1f $reach] um from its leaf buffer and no leaf of $root is within $leaf_reach_um um"
      }
      $iterm disconnect
      $iterm connect $best_net
      puts $rehome_report [format "%s from %s (%.1f um) to %s (%.1f um)" \
        [[$iterm getInst] getName] [$net getName] $reach [$best_net getName] $best_reach]
      incr rehomed
    }
  }
}
close $rehome_report
puts "cts: $rehomed clock pins moved to a nearer leaf buffer"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each region tree is padded at its root to the insertion target that
# every partition tree also meets from its clock pin.
dict for {region net} $region_nets {
  set tap_pin [sta::find_pin clock_tap_$region/A]
  set target  [expr {[clock_arrival $tap_pin slow] + $insertion_target}]
  incr pad_count [pad_to_target [$net getName] \
    [pin_location [[$htree_block findInst clock_tap_$region] findITerm Y]] \
    [sinks_below $net] $target $clock_buffer clock_pad_$region]
}

# ------------------------------------------------------------------
# Early leaves
# ------------------------------------------------------------------

# Root padding sets the mean of each region tree, not its leaves. In
# R13 the leaves of the west tree in channel 1, nearest its root, came
# 45 ps before the mean of the flops after routing, and the skew at the
# flops of the assembled block was 106.6 ps at the slow corner. A leaf
# net whose mean arrival at the slow corner lies more than
# leaf_floor_ps below its tree's target therefore gets a buffer of the
# tree's cell at its head, one a round, until every leaf is within that
# floor; a leaf still below it after leaf_rounds rounds stops the stage.
# A late leaf is left as it is. On R13's tree-stage database this added
# 44 buffers and raised the earliest top flop from 460.5 to 488.6 ps,
# against a latest of 536.0 ps (slow corner, placement parasitics).
set leaf_floor_ps 15.0
set leaf_rounds   4
set leaf_count    0
set leaf_report [open $build/reports/cts_leaf_pads.txt w]
for {set round 1} {$round <= $leaf_rounds + 1} {incr round} {
  estimate_parasitics -placement
  set early {}
  dict for {region net} $region_nets {
    set tap_pin [sta::find_pin clock_tap_$region/A]
    set floor   [expr {[clock_arrival $tap_pin slow] + $insertion_target - $leaf_floor_ps}]
    foreach leaf [leaf_nets $net $clock_buffer] {
      set pins [sinks_below $leaf]
      if {[llength $pins] == 0} {
        continue
      }
      set mean [lindex [arrival_spread $pins slow] 0]
      if {$mean < $floor} {
        lappend early [list $leaf $region $mean $floor [llength $pins]]
      }
    }
  }
  if {[llength $early] == 0} {
    break
  }
  if {$round > $leaf_rounds} {
    close $leaf_report
    error "cts: [llength $early] leaves are still more than $leaf_floor_ps ps early after $leaf_rounds rounds (first: [lindex $early 0])"
  }
  foreach entry $early {
    lassign $entry leaf region mean floor count
    set name [$leaf getName]
    insert_buffer -net $name -buffer_cell $clock_buffer \
      -location [pin_location [net_driver $leaf]] \
      -buffer_name clock_leaf_pad_$leaf_count -net_name clock_leaf_$leaf_count
    puts $leaf_report [format "round %d: %s (%s, %d flops) %.1f ps against a floor of %.1f ps" \
      $round $name $region $count $mean $floor]
    incr leaf_count
  }
}
close $leaf_report
puts "cts: $leaf_count buffers at the heads of early leaves"

# ------------------------------------------------------------------
# Partition scan outputs
# ------------------------------------------------------------------

# A partition's scan_out pin is driven from inside the partition, and
# timing repair left u_lane0's driving 50 fF of wire toward the east
# edge (-62.9 ps at the slow corner). Each scan_out pin gets a buffer
# in the channel beside it, and repair buffers the rest of the net.
foreach inst $partition_insts {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match scan_out* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    lassign [pin_location $iterm] x y
    set side [expr {abs($x * $htree_dbu - [$box xMax]) < abs($x * $htree_dbu - [$box xMin]) ? 1.5 : -1.5}]
    set index [string map {[ "" ] ""} [[$iterm getMTerm] getName]]
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
      -location [list [expr {$x + $side}] $y] \
      -buffer_name [$inst getName]_${index}_buffer -net_name [$inst getName]_${index}
  }
}

# ------------------------------------------------------------------
# Tap report
# ------------------------------------------------------------------

estimate_parasitics -placement
sta::worst_slack_cmd max

set report [open $build/reports/htree_taps.txt w]
puts $report [format "%-22s %10s %10s %10s" "tap" "length um" "slow ps" "fast ps"]
set arrivals {slow {} fast {}}
foreach path $htree_paths {
  lassign $path name length
  set pin  [sta::find_pin $name]
  set slow [clock_arrival $pin slow]
  set fast [clock_arrival $pin fast]
  dict lappend arrivals slow $slow
  dict lappend arrivals fast $fast
  puts $report [format "%-22s %10.1f %10.1f %10.1f" $name $length $slow $fast]
}
puts $report ""
foreach corner {slow fast} {
  set times [dict get $arrivals $corner]
  puts $report [format "%-34s %.1f ps" "latest pin to tap, $corner" [tcl::mathfunc::max {*}$times]]
  puts $report [format "%-34s %.1f ps" "tap arrival spread, $corner" \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
puts $report [format "%-34s %.1f to %.1f um" "path lengths" $shortest $longest]
dict for {region net} $region_nets {
  set tap_pin [sta::find_pin clock_tap_$region/A]
  foreach corner {slow fast} {
    lassign [arrival_spread [sinks_below $net] $corner] mean first last
    puts $report [format "%-34s %.1f ps (flops %.1f to %.1f)" "$region tap to flop mean, $corner" \
      [expr {$mean - [clock_arrival $tap_pin $corner]}] $first $last]
  }
}
close $report

puts [exec cat $build/reports/htree_taps.txt]

# ------------------------------------------------------------------
# Channel repeaters
# ------------------------------------------------------------------

source flow/felting_cpe/repeaters.tcl
