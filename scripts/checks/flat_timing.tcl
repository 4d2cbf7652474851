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
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set netlists {}
foreach level $check_levels {
  set path $signoff_dir/$level/layout/final.v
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
  set path $signoff_dir/$level/parasitics/$process.spef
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

# Top cells keep their module in their names, and their region is
# that of the module's fence at placement. Ports form a region of
# their own, and cells without a module belong to no region.
set top_regions {
  west      {u_ingress.* u_reset_port.* u_reset_spine.* u_reset_west*}
  channel_1 {g_channel?0?.*}
  channel_2 {g_channel?1?.* u_centre_station.* u_reset_centre* u_reset_exchange.*}
  channel_3 {g_channel?2?.*}
  channel_4 {g_channel?3?.*}
  east      {u_egress.* u_sequencer.* u_reset_east*}
}

proc region_of {name} {
  set name [string map {\\ ""} $name]
  if {[string first / $name] < 0} {
    return port
  }
  set first [lindex [split $name /] 0]
  if {[dict exists $::partitions $first]} {
    return $first
  }
  dict for {region patterns} $::top_regions {
    foreach pattern $patterns {
      if {[string match $pattern $first]} {
        return $region
      }
    }
  }
  return top
}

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

# Slack, launch and capture of the worst path that a search returns
proc worst_path {arguments} {
  set ends [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set path_end [lindex $ends 0]
  set pins [[$path_end path] pins]
  return [list [ps [$path_end slack]] [get_full_name [launch_pin $pins]] [get_full_name [lindex $pins 0]]]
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
# Regions and partition pins
# ------------------------------------------------------------------

set region_cells [dict create]
foreach cell [get_cells *] {
  set region [region_of [get_full_name $cell]/]
  if {$region ne "top" && ![dict exists $partitions $region]} {
    dict lappend region_cells $region $cell
  }
}
dict for {region patterns} $top_regions {
  if {![dict exists $region_cells $region]} {
    fail "no top cell lies in region $region"
    dict set region_cells $region {}
  }
}

# The clock pin is left out, so that a search through the inputs finds
# only data paths. The scan pins meet only the top's scan ports, and
# the other pins only the top logic and the other partitions, so the
# two groups are kept apart too.
set partition_inputs  [dict create]
set partition_outputs [dict create]
set partition_groups  [dict create]
dict for {instance level} $partitions {
  set groups {into_ports {} into_neighbours {} out_ports {} out_neighbours {}}
  foreach pin [get_pins -quiet $instance/*] {
    set name [lindex [split [get_full_name $pin] /] end]
    set side [expr {[get_property $pin direction] eq "input" ? "into" : "out"}]
    if {$name eq "clk"} {
      continue
    }
    set group [expr {[string match scan_* $name] ? "ports" : "neighbours"}]
    dict lappend groups ${side}_$group $pin
  }
  dict set partition_groups  $instance $groups
  dict set partition_inputs  $instance [concat [dict get $groups into_ports] [dict get $groups into_neighbours]]
  dict set partition_outputs $instance [concat [dict get $groups out_ports] [dict get $groups out_neighbours]]
  dict set region_cells      $instance [get_cells -quiet $instance/*]
  dict for {group pins} $groups {
    if {[llength $pins] == 0} {
      fail "$instance has no pins of group $group in the linked netlist"
    }
  }
}

# ------------------------------------------------------------------
# Hold between neighbours
# ------------------------------------------------------------------

# Every pair of regions that a port path joins, launch first. A lane
# meets the exchange, its own channel and the ports of its scan chains.
# The exchange also meets the ingress (cfg_), the sequencer and egress
# (seq_) and the reset leaf in channel 2.
set neighbour_pairs {}
foreach {lane channel} {u_lane0 channel_1 u_lane1 channel_2 u_lane2 channel_3 u_lane3 channel_4} {
  lappend neighbour_pairs \
    $lane u_exchange  u_exchange $lane \
    $channel $lane    $lane $channel \
    u_exchange $channel \
    port $lane        $lane port
}
lappend neighbour_pairs \
  west u_exchange     u_exchange west \
  east u_exchange     u_exchange east \
  channel_2 u_exchange \
  port u_exchange     u_exchange port

# A partition launches through its outputs, and captures through its
# inputs unless the launch is a partition too. A top region launches
# and captures at its cells, the ports at the ports.
proc pair_search {launch capture} {
  global partitions partition_inputs partition_outputs region_cells
  set arguments {}
  if {$launch eq "port"} {
    lappend arguments -from [all_inputs -no_clocks]
  } elseif {[dict exists $partitions $launch]} {
    lappend arguments -through [dict get $partition_outputs $launch]
  } else {
    lappend arguments -from [dict get $region_cells $launch]
  }
  if {$capture eq "port"} {
    lappend arguments -to [all_outputs]
  } elseif {[dict exists $partitions $capture] && ![dict exists $partitions $launch]} {
    lappend arguments -through [dict get $partition_inputs $capture]
  } else {
    lappend arguments -to [dict get $region_cells $capture]
  }
  return $arguments
}

note "hold between neighbours, worst path of each pair (at least [limit neighbour_hold_min_ps] ps):"
set neighbour_worst ""
foreach {launch capture} $neighbour_pairs {
  set key "$launch -> $capture"
  if {[catch {worst_path [concat -path_delay min [pair_search $launch $capture]]} worst]} {
    fail "hold $key: $worst"
    continue
  }
  if {$worst eq ""} {
    fail "hold $key: no path found"
    continue
  }
  lassign $worst slack from to
  note [format "  %-26s %8.1f ps  %s to %s" $key $slack $from $to]
  if {$neighbour_worst eq "" || $slack < $neighbour_worst} {
    set neighbour_worst $slack
  }
  if {$slack < [limit neighbour_hold_min_ps]} {
    fail [format "hold %s %.1f ps" $key $slack]
  }
}
set neighbour_figure [expr {$neighbour_worst eq "" ? "not found" : [format "%.1f ps" $neighbour_worst]}]

# ------------------------------------------------------------------
# Paths into and out of each partition
# ------------------------------------------------------------------

# The four lane copies share one port budget. Their own port paths,
# mirrored copies included, show whether it holds in every placement.
note "paths into and out of each partition (setup at least [limit setup_slack_min_ps] ps,\
  hold at least [limit neighbour_hold_min_ps] ps):"
set port_worst [dict create max "" min ""]
set group_labels {
  into_neighbours "into %s from neighbours"
  into_ports      "into %s from ports"
  out_neighbours  "out of %s to neighbours"
  out_ports       "out of %s to ports"
}
dict for {instance level} $partitions {
  dict for {group label} $group_labels {
    set pins [dict get $partition_groups $instance $group]
    foreach {delay kind limit_key} {max setup setup_slack_min_ps min hold neighbour_hold_min_ps} {
      set key "$kind [format $label $instance]"
      if {[catch {worst_path [list -path_delay $delay -through $pins]} worst]} {
        fail "$key: $worst"
        continue
      }
      if {$worst eq ""} {
        fail "$key: no path found"
        continue
      }
      lassign $worst slack from to
      note [format "  %-40s %8.1f ps  %s to %s" $key $slack $from $to]
      if {[dict get $port_worst $delay] eq "" || $slack < [dict get $port_worst $delay]} {
        dict set port_worst $delay $slack
      }
      if {$slack < [limit $limit_key]} {
        fail [format "%s %.1f ps" $key $slack]
      }
    }
  }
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
      set early_sum 0.0
      set late_sum  0.0
      foreach load $loads {
        lassign [arrivals $load] early late
        set early_sum [expr {$early_sum + $early}]
        set late_sum  [expr {$late_sum + $late}]
      }
      dict set tap_arrivals $label [list [expr {$early_sum / [llength $loads]}] \
        [expr {$late_sum / [llength $loads]}]]
    }
  }
  if {[dict size $tap_arrivals] != 8} {
    set depth [lindex $tap_depths 0]
    fail "[dict size $tap_arrivals] taps found on [llength $tap_nets] nets at buffer depth $depth, not 8"
  }
}

set tap_spread ""
if {[dict size $tap_arrivals] > 0} {
  note "tap arrivals at the first cells past each tap, early, late and midway:"
  set values {}
  dict for {label arrival} $tap_arrivals {
    lassign $arrival early late
    set middle [expr {($early + $late) / 2.0}]
    lappend values $middle
    note [format "  %-40s %8.1f %8.1f %8.1f ps" $label $early $late $middle]
  }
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
set region_flops {}
set region_sums  {}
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
  set region [region_of [get_full_name $pin]]
  dict incr region_flops $region
  if {![dict exists $region_sums $region]} {
    dict set region_sums $region 0.0
  }
  dict set region_sums $region [expr {[dict get $region_sums $region] + $middle}]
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

  # The partition port budgets assume that the mean flop arrivals of
  # two partitions differ by at most 40 ps. That is reported here and
  # judged only through the hold paths above.
  note "mean midway arrival at the flops of each partition and region:"
  set partition_means {}
  foreach region [lsort -dictionary [dict keys $region_flops]] {
    set mean [expr {[dict get $region_sums $region] / [dict get $region_flops $region]}]
    note [format "  %-14s %8.1f ps at %d flops" $region $mean [dict get $region_flops $region]]
    if {[dict exists $partitions $region]} {
      lappend partition_means $mean
    }
  }
  set flop_sum 0.0
  dict for {region sum} $region_sums {
    set flop_sum [expr {$flop_sum + $sum}]
  }
  note [format "  %-14s %8.1f ps at %d flops" "all" [expr {$flop_sum / $flops}] $flops]
  if {[llength $partition_means] != [dict size $partitions]} {
    fail "flops found in [llength $partition_means] of [dict size $partitions] partitions"
  } else {
    note [format "partition means differ by %.1f ps (budgets assume at most 40)" \
      [expr {[tcl::mathfunc::max {*}$partition_means] - [tcl::mathfunc::min {*}$partition_means]}]]
  }
}

close $report

set summary [format "setup %.1f ps, hold %.1f ps, neighbour hold %s" $setup $hold $neighbour_figure]
if {$tap_spread ne ""} {
  append summary [format ", tap spread %.1f ps" $tap_spread]
}
if {[dict get $port_worst max] ne "" && [dict get $port_worst min] ne ""} {
  append summary [format ", partition ports setup %.1f ps and hold %.1f ps" \
    [dict get $port_worst max] [dict get $port_worst min]]
}
if {$flops > 0} {
  append summary [format ", insertion %.1f ps, skew %.1f ps" $latest $skew]
}
finish $check "$summary (sign-off netlists, [dict size $parasitics] of 3 SPEF files)"
