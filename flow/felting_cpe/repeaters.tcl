# ------------------------------------------------------------------
# repeaters.tcl
# Channel repeaters on nets that cross partitions
# ------------------------------------------------------------------

# No top cell can stand over a partition, so a net that runs from one
# channel across several partitions is buffered only in the channels.
# Each net gets one repeater in every channel between two partitions
# that it crosses, and no wire crosses more than one partition
# unbuffered: at most a lane (67.4 um) and its two channels, about
# 91 um on M6 or M7. Placement repair left such nets to a single driver,
# and 0.43 to 0.60 ns of slew at SS after routing (R09).

set repeater_cell BUFx4_ASAP7_75t_L
set repeater_dbu  [$block getDbUnitsPerMicron]

set crossed_partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend crossed_partitions [list [expr {[$box xMin] / double($repeater_dbu)}] \
                                     [expr {[$box xMax] / double($repeater_dbu)}]]
  }
}
set crossed_partitions [lsort -real -index 0 $crossed_partitions]

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Partitions that lie wholly between two x positions, nearest first.
proc partitions_between {from to} {
  set found {}
  foreach partition $::crossed_partitions {
    lassign $partition west east
    if {$from < $to && $west > $from && $east < $to + 1.0} {
      lappend found $partition
    } elseif {$from > $to && $east < $from && $west > $to - 1.0} {
      lappend found $partition
    }
  }
  if {$from > $to} {
    set found [lreverse $found]
  }
  return $found
}

set repeater_count 0
set repeated_nets  0
set skipped_ports  0
set repeater_report [open $build/reports/cts_repeaters.txt w]

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  if {[sta::is_clock [sta::find_pin [$driver getName]]]} {
    continue
  }
  lassign [iterm_xy $driver] driver_x driver_y

  # East and west of the driver apart, each side a chain of repeaters.
  foreach side {east west} {
    set side_loads {}
    foreach iterm $loads {
      lassign [iterm_xy $iterm] x y
      if {($side eq "east" && $x > $driver_x) || ($side eq "west" && $x < $driver_x)} {
        lappend side_loads [list $iterm $x $y]
      }
    }
    if {[llength $side_loads] == 0} {
      continue
    }
    set far [expr {$side eq "east" ? [tcl::mathfunc::max {*}[lmap load $side_loads {lindex $load 1}]] \
                                   : [tcl::mathfunc::min {*}[lmap load $side_loads {lindex $load 1}]]}]
    set crossed [partitions_between $driver_x $far]
    if {[llength $crossed] < 2} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      incr skipped_ports
      continue
    }

    # A repeater stands in each channel after the first partition that
    # is crossed, and drives every load beyond that channel.
    set current_net [$net getName]
    foreach near [lrange $crossed 0 end-1] next [lrange $crossed 1 end] {
      if {$side eq "east"} {
        set channel_x [expr {([lindex $near 1] + [lindex $next 0]) / 2.0}]
      } else {
        set channel_x [expr {([lindex $near 0] + [lindex $next 1]) / 2.0}]
      }
      set pins {}
      set heights {}
      foreach load $side_loads {
        lassign $load iterm x y
        if {($side eq "east" && $x > $channel_x) || ($side eq "west" && $x < $channel_x)} {
          lappend pins [sta::find_pin [$iterm getName]]
          lappend heights $y
        }
      }
      if {[llength $pins] == 0} {
        break
      }
      set heights [lsort -real $heights]
      set channel_y [expr {([lindex $heights [expr {[llength $heights] / 2}]] + $driver_y) / 2.0}]
      set name repeater_$repeater_count
      insert_buffer -net $current_net -load_pins $pins -buffer_cell $repeater_cell \
        -location [list [format %.3f $channel_x] [format %.3f $channel_y]] \
        -buffer_name $name -net_name ${name}_net
      puts $repeater_report [format "%-40s %-5s %s at %.1f %.1f, %d loads" \
        [$net getName] $side $name $channel_x $channel_y [llength $pins]]
      # The tool may append a number to the names, so the next repeater
      # finds its net from a load.
      set current_net [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getName]
      incr repeater_count
    }
    incr repeated_nets
  }
}
close $repeater_report
puts "cts: $repeater_count channel repeaters on $repeated_nets net sides,\
  $skipped_ports port nets left to repair"
