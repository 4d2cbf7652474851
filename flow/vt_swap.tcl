# ------------------------------------------------------------------
# vt_swap.tcl
# SLVT on the cells of setup paths that are short of a margin
# ------------------------------------------------------------------
#
# The lane's critical loop (value file read, gate function, write-back
# into the state registers) is the specification's longest path, and it
# is the only place where the design needs SLVT. The stock repair swaps
# few cells, so this procedure does it by path: each round finds every
# endpoint whose worst setup path at the slow corner is below the
# margin, and gives each LVT or RVT cell on that path its SLVT twin of
# the same footprint. No cell moves and no net changes.
#
# Cells that exist for hold (the kit's HB delay cells and the hold
# buffers that repair names hold*) keep their flavour, since SLVT would
# take away the delay that they were put there for. Clock cells (tree
# buffers and clock gates) keep theirs too: a path's pins include its
# propagated clock path, and in R10 the swap gave four H-tree buffers of
# the top's west branches and 19 lane tree buffers SLVT, which moves
# their branches' latency away from the balance that the trees were
# built for. At the top's global route such a swap on a net with the
# tree's non-default rule then stopped repair with EST-0104.
#
# The swap stops at a share of all standard cells (max_share), below
# the specification's cap of 25% at every level, so that the last word
# stays with the sign-off check of the share.

proc vt_swap_twin {master_name} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  return $twin
}

# 1 if the instance drives a clock net.
proc vt_swap_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc vt_swap_counts {} {
  set total 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

# Returns the number of cells swapped over all rounds.
proc vt_swap_paths {scene margin_ps max_share {rounds 4}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set swapped 0

  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [vt_swap_counts] total slvt
    set allowed [expr {int(floor($max_share * $total)) - $slvt}]
    if {$allowed <= 0} {
      puts [format "vt_swap: round %d stops at the cap, %d of %d cells SLVT" $round $slvt $total]
      break
    }

    set ends [find_timing_paths -path_delay max -scenes $scene \
      -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin_ps]
    if {[llength $ends] == 0} {
      puts [format "vt_swap: round %d finds no setup path below %.1f ps" $round $margin_ps]
      break
    }

    # Cells on the worst paths first, so that a cap that binds leaves
    # out the paths with the most slack.
    set candidates {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} {
          continue
        }
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        if {[dict exists $candidates $inst_name]} {
          continue
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
          continue
        }
        set master_name [[$inst getMaster] getName]
        if {[string match HB* $master_name] || [regexp {^hold\d+$} $inst_name]
            || [vt_swap_clock_cell $inst]} {
          continue
        }
        set twin [vt_swap_twin $master_name]
        if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
          continue
        }
        dict set candidates $inst_name $twin
      }
    }

    set round_count 0
    dict for {inst_name twin} $candidates {
      if {$round_count >= $allowed} {
        break
      }
      set lib_cell [get_lib_cells */$twin]
      if {[llength $lib_cell] == 0} {
        continue
      }
      replace_cell $inst_name [lindex $lib_cell 0]
      incr round_count
    }
    incr swapped $round_count
    puts [format "vt_swap: round %d, %d endpoints below %.1f ps, %d cells to SLVT, worst %.1f ps" \
      $round [llength $ends] $margin_ps $round_count [sta::worst_slack -max -scene $scene]]
    if {$round_count == 0} {
      break
    }
  }

  lassign [vt_swap_counts] total slvt
  puts [format "vt_swap: %d cells swapped, %d of %d cells SLVT (%.1f%%)" \
    $swapped $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]
  return $swapped
}
