# ------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the assembled block at one corner
# ------------------------------------------------------------------

source scripts/checks/common.tcl

set corner      [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : "scripts/checks/limits.txt"}]
set check       "flat_timing $corner"
set partitions  {u_lane0 cpe_lane u_lane1 cpe_lane u_lane2 cpe_lane u_lane3 cpe_lane u_exchange cpe_exchange}

if {[catch {read_limits $limits_file {setup_slack_min_ps hold_slack_min_ps neighbour_hold_min_ps
                                      tap_spread_max_ps insertion_delay_max_ps flop_skew_max_ps}} limits]} {
  fail $limits
  finish $check "no limits"
}
proc limit {key} {
  return [dict get $::limits $key]
}

switch $corner {
  slow    { set process SS }
  fast    { set process FF }
  default {
    fail "unknown corner '$corner'"
    finish $check "no corner"
  }
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# Every level's netlist and parasitics as sign-off wrote them, so that
# their names agree.
set netlists {}
foreach level $check_levels {
  set path build/signoff/$level/layout/final.v
  if {![file isfile $path]} {
    fail "$path does not exist"
  }
  lappend netlists $path
}
if {[llength $failures] > 0} {
  finish $check "netlists missing, nothing timed"
}

# Every level's parasitics as sign-off extracted them. A missing file
# fails the check, and the rest is still timed and reported.
set parasitics {}
foreach level $check_levels {
  set path build/signoff/$level/parasitics/$process.spef
  if {[file isfile $path]} {
    dict set parasitics $level $path
  } else {
    fail "$path does not exist, so $level is timed without parasitics"
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

foreach netlist $netlists {
  read_verilog $netlist
}
link_design felting_cpe

if {[dict exists $parasitics felting_cpe]} {
  read_spef [dict get $parasitics felting_cpe]
}
foreach {instance level} $partitions {
  if {[dict exists $parasitics $level]} {
    read_spef -path $instance [dict get $parasitics $level]
  }
}

set ::clock_tree_built 1
read_sdc constraints/felting_cpe.func.sdc

# The SRAM views are typical only. The partition constraints derate
# them by 10%, and the top constraints do not name them.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc region_of {name} {
  set first [lindex [split $name /] 0]
  if {[string match u_lane? $first] || $first eq "u_exchange"} {
    return $first
  }
  return top
}

set report_file build/checks/flat_timing/$corner.txt
file mkdir [file dirname $report_file]
set report [open $report_file w]
proc note {line} {
  puts $::report $line
  puts "$::check: $line"
}

# ------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------

set setup [ps [sta::worst_slack_cmd max]]
set hold  [ps [sta::worst_slack_cmd min]]
note [format "setup WNS %8.1f ps (at least %s)" $setup [limit setup_slack_min_ps]]
note [format "hold WNS  %8.1f ps (at least %s)" $hold [limit hold_slack_min_ps]]
if {$setup < [limit setup_slack_min_ps]} {
  fail [format "setup WNS %.1f ps" $setup]
}
if {$hold < [limit hold_slack_min_ps]} {
  fail [format "hold WNS %.1f ps" $hold]
}

# ------------------------------------------------------------------
# Neighbour hold
# ------------------------------------------------------------------

# The worst hold path of every endpoint with less than 100 ps above the
# limit is sorted by the regions of its launch and capture.
# find_timing_paths takes the library's time unit (ps for this kit),
# not seconds. A window in seconds let through only the failing paths.
set window [sta::time_sta_ui [expr {([limit neighbour_hold_min_ps] + 100.0) * 1e-12}]]
set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $window]
set neighbour {}
# A path's pins run from its endpoint back through the launching
# register to the clock port, so the launch is the last pin that is not
# on the clock network.
proc launch_pin {pins} {
  foreach pin [lreverse $pins] {
    if {![sta::is_clock $pin]} {
      return $pin
    }
  }
  error "no data pin on the path to [get_full_name [lindex $pins 0]]"
}

foreach path_end $ends {
  set pins    [[$path_end path] pins]
  set first   [launch_pin $pins]
  set capture [region_of [get_full_name [lindex $pins 0]]]
  set launch  [region_of [get_full_name $first]]
  if {$capture eq $launch} {
    continue
  }
  set slack [ps [$path_end slack]]
  set key "$launch -> $capture"
  if {![dict exists $neighbour $key] || $slack < [lindex [dict get $neighbour $key] 0]} {
    dict set neighbour $key [list $slack [get_full_name $first] [get_full_name [lindex $pins 0]]]
  }
}
note "neighbour hold: [llength $ends] endpoints within 100 ps of the limit, [dict size $neighbour] region pairs"
set neighbour_worst ""
dict for {key entry} $neighbour {
  lassign $entry slack from to
  note [format "  %-26s %8.1f ps  %s to %s" $key $slack $from $to]
  if {$neighbour_worst eq "" || $slack < $neighbour_worst} {
    set neighbour_worst $slack
  }
  if {$slack < [limit neighbour_hold_min_ps]} {
    fail [format "neighbour hold %s %.1f ps" $key $slack]
  }
}
if {$neighbour_worst eq ""} {
  set neighbour_figure "above [expr {[limit neighbour_hold_min_ps] + 100}] ps"
} else {
  set neighbour_figure [format "%.1f ps" $neighbour_worst]
}

# ------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------

# Early and late rising arrivals of the propagated clock at one pin
proc arrivals {pin} {
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock prop)*" [$path tag]]} {
        lappend times [ps [$path arrival]]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    error "no propagated clock arrives at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc midway {pin} {
  lassign [arrivals $pin] early late
  return [expr {($early + $late) / 2.0}]
}

proc leaf_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    if {![$pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc output_net {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output"} {
      return [get_nets -of_objects $pin]
    }
  }
  return ""
}

sta::worst_slack_cmd max

# ------------------------------------------------------------------
# H-tree taps
# ------------------------------------------------------------------

# The top nets are walked from the clk port through buffers and
# inverters. The partition clock pins give the depth of the H-tree's
# last nets, and every cell input or partition pin on a net at that
# depth is a tap, so the region taps are found without their names.
# A partition tap is timed at the first cells inside the partition.
set depth_of [dict create [get_full_name [get_nets clk]] 0]
set frontier [list [get_nets clk]]
set depth 0
while {[llength $frontier] > 0 && $depth < 30} {
  set next {}
  foreach net $frontier {
    foreach pin [leaf_loads $net] {
      set cell [get_cells -of_objects $pin]
      set master [get_lib_cells -of_objects $cell]
      if {![$master is_buffer] && ![$master is_inverter]} {
        continue
      }
      set driven [output_net $cell]
      if {$driven ne "" && ![dict exists $depth_of [get_full_name $driven]]} {
        dict set depth_of [get_full_name $driven] [expr {$depth + 1}]
        lappend next $driven
      }
    }
  }
  set frontier $next
  incr depth
}

set tap_arrivals {}
set tap_depths {}
foreach {instance level} $partitions {
  set net [get_full_name [get_nets -of_objects [get_pins $instance/clk]]]
  if {![dict exists $depth_of $net]} {
    fail "$instance/clk is not reached from clk through buffers"
    continue
  }
  lappend tap_depths [dict get $depth_of $net]
}
set tap_depths [lsort -unique $tap_depths]
if {[llength $tap_depths] != 1} {
  fail "partition clock pins lie at buffer depths $tap_depths, not one depth"
} else {
  set tap_nets {}
  dict for {net net_depth} $depth_of {
    if {$net_depth == [lindex $tap_depths 0]} {
      lappend tap_nets $net
    }
  }
  foreach net $tap_nets {
    foreach pin [get_pins -of_objects [get_nets $net]] {
      if {[$pin is_hierarchical]} {
        set label [get_full_name $pin]
        set loads [leaf_loads [get_nets $label]]
      } elseif {[get_property $pin direction] eq "input"} {
        set label [get_full_name $pin]
        set loads [list $pin]
      } else {
        continue
      }
      if {[llength $loads] == 0} {
        fail "tap $label drives no cell"
        continue
      }
      set sum 0.0
      foreach load $loads {
        set sum [expr {$sum + [midway $load]}]
      }
      dict set tap_arrivals $label [expr {$sum / [llength $loads]}]
    }
  }
  if {[dict size $tap_arrivals] != 8} {
    set depth [lindex $tap_depths 0]
    fail "[dict size $tap_arrivals] taps found on [llength $tap_nets] nets at buffer depth $depth, not 8"
  }
}

set tap_spread ""
if {[dict size $tap_arrivals] > 0} {
  note "tap arrivals, midway between early and late, at the first cells past each tap:"
  dict for {label arrival} $tap_arrivals {
    note [format "  %-40s %8.1f ps" $label $arrival]
  }
  set values [dict values $tap_arrivals]
  set tap_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  note [format "tap spread %8.1f ps (at most %s)" $tap_spread [limit tap_spread_max_ps]]
  if {$tap_spread > [limit tap_spread_max_ps]} {
    fail [format "tap arrivals spread over %.1f ps" $tap_spread]
  }
}

# ------------------------------------------------------------------
# Insertion delay and skew at flops
# ------------------------------------------------------------------

set latest  ""
set lowest  ""
set highest ""
set flops 0
foreach pin [all_registers -clock_pins] {
  set master [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {![regexp {/(SDF|DFF)} $master]} {
    continue
  }
  if {[catch {arrivals $pin} times]} {
    fail $times
    break
  }
  lassign $times early late
  set middle [expr {($early + $late) / 2.0}]
  incr flops
  if {$latest eq "" || $late > $latest} { set latest $late }
  if {$lowest eq "" || $middle < $lowest} { set lowest $middle }
  if {$highest eq "" || $middle > $highest} { set highest $middle }
}
if {$flops == 0} {
  fail "no flop clock pins timed"
} else {
  set skew [expr {$highest - $lowest}]
  note [format "insertion delay %8.1f ps, latest arrival at %d flops (at most %s)" \
    $latest $flops [limit insertion_delay_max_ps]]
  note [format "skew at flops   %8.1f ps, midway arrivals %.1f to %.1f ps (at most %s)" \
    $skew $lowest $highest [limit flop_skew_max_ps]]
  if {$latest > [limit insertion_delay_max_ps]} {
    fail [format "insertion delay %.1f ps" $latest]
  }
  if {$skew > [limit flop_skew_max_ps]} {
    fail [format "skew at flops %.1f ps" $skew]
  }
}

close $report

set summary [format "setup %.1f ps, hold %.1f ps, neighbour hold %s" $setup $hold $neighbour_figure]
if {$tap_spread ne ""} {
  append summary [format ", tap spread %.1f ps" $tap_spread]
}
if {$flops > 0} {
  append summary [format ", insertion %.1f ps, skew %.1f ps" $latest $skew]
}
finish $check "$summary (sign-off netlists, [dict size $parasitics] of 3 SPEF files)"
