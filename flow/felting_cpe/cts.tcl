# ------------------------------------------------------------------
# cts.tcl
# Top H-tree, region trees and tap report
# ------------------------------------------------------------------

source flow/htree.tcl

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
