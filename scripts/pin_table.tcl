# ------------------------------------------------------------------
# pin_table.tcl
# Pin and supply tables of the top for integration
# ------------------------------------------------------------------

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/felting_cpe/6_final.odb"}]

if {![file exists $database]} {
  error "pin_table: $database does not exist"
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# Prints a reStructuredText table from a header row and data rows.
proc print_table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set line {}
  foreach cell $header width $widths {
    lappend line [format "%-*s" $width $cell]
  }
  puts $rule
  puts [string trimright [join $line " "]]
  puts $rule
  foreach row $rows {
    set line {}
    foreach cell $row width $widths {
      lappend line [format "%-*s" $width $cell]
    }
    puts [string trimright [join $line " "]]
  }
  puts $rule
  puts ""
}

# ------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------

# One entry per pin: edge, y, layer, bus, bit, direction and shape.
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [string map {\\ ""} [$bterm getName]]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin_table: $name has [llength $boxes] pin shapes, not 1"
  }
  set box  [lindex $boxes 0]
  set edge [edge_of $box]
  if {$edge eq "inside"} {
    error "pin_table: $name does not touch the die edge"
  }
  if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit ""
  }
  set y     [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set shape [format "%.3f x %.3f" [microns [$box getDX]] [microns [$box getDY]]]
  lappend pins [list $edge $y [[$box getTechLayer] getName] $bus $bit \
    [string tolower [$bterm getIoType]] $shape]
}
if {[llength $pins] == 0} {
  error "pin_table: $database has no signal pins"
}

# Neighbouring pins of one bus and layer, in ascending bits, form one
# row. Rows are listed by the place of their first pin.
set rows  {}
set group {}
proc close_group {} {
  global group rows
  if {[llength $group] == 0} {
    return
  }
  set first [lindex $group 0]
  set last  [lindex $group end]
  lassign $first edge y_first layer bus bit_first direction shape
  set y_last   [lindex $last 1]
  set bit_last [lindex $last 4]
  if {$bit_first eq ""} {
    set label "``$bus``"
  } elseif {$bit_first == $bit_last} {
    set label "``$bus\[$bit_first\]``"
  } else {
    set label "``$bus\[$bit_last:$bit_first\]``"
  }
  if {[llength $group] > 1} {
    set pitch [format %.3f [expr {($y_last - $y_first) / ([llength $group] - 1)}]]
    set span  [format "%.3f to %.3f" $y_first $y_last]
  } else {
    set pitch ""
    set span  [format %.3f $y_first]
  }
  lappend rows [list [lsearch {west east north south} $edge] $y_first \
    [list $label $direction $edge $layer $shape [llength $group] $span $pitch]]
  set group {}
}

foreach edge {west east north south} {
  set on_edge [lsearch -all -inline -index 0 $pins $edge]
  foreach layer [lsort -unique [lmap pin $on_edge {lindex $pin 2}]] {
    foreach pin [lsort -real -index 1 [lsearch -all -inline -index 2 $on_edge $layer]] {
      lassign $pin pin_edge y pin_layer bus bit direction
      if {[llength $group] > 0} {
        lassign [lindex $group end] last_edge last_y last_layer last_bus last_bit
        if {$bus ne $last_bus || $bit eq "" || $last_bit eq "" || $bit != $last_bit + 1} {
          close_group
        }
      }
      lappend group $pin
    }
    close_group
  }
}
set rows [lmap row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {lindex $row 2}]

puts "Signal pins of $database, south to north on each edge:"
puts ""
print_table {Pins Direction Edge Layer "Shape (um)" Count "y (um)" "Pitch (um)"} $rows

# ------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  if {[llength $shapes] == 0} {
    error "pin_table: supply [$bterm getName] has no pin shapes"
  }
  foreach layer [lsort -unique [lmap shape $shapes {lindex $shape 0}]] {
    set on_layer [lsort -integer -index 1 [lsearch -all -inline -index 0 $shapes $layer]]
    set widths [lsort -unique [lmap shape $on_layer {expr {[lindex $shape 2] - [lindex $shape 1]}}]]
    set first  [lindex $on_layer 0]
    set last   [lindex $on_layer end]
    set pitch  ""
    if {[llength $on_layer] > 1} {
      set pitch [format %.3f [microns [expr {([lindex $last 1] - [lindex $first 1]) / ([llength $on_layer] - 1)}]]]
    }
    lappend rows [list [$bterm getName] $layer [llength $on_layer] \
      [join [lmap width $widths {format %.3f [microns $width]}] ", "] \
      [format "%.3f to %.3f" [microns [lindex $first 1]] [microns [lindex $last 2]]] \
      [format "%.3f to %.3f" [microns [lindex $first 3]] [microns [lindex $first 4]]] $pitch]
  }
}
puts "Supply pins:"
puts ""
print_table {Net Layer Straps "Width (um)" "x span (um)" "y span (um)" "Pitch (um)"} $rows

# ------------------------------------------------------------------
# Supply shapes near the west and east edges
# ------------------------------------------------------------------

# Nearest special-wire shape of each layer to the two abutment edges
set nearest {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set west  [expr {[$box xMin] - [$die xMin]}]
      set east  [expr {[$die xMax] - [$box xMax]}]
      if {![dict exists $nearest $layer]} {
        dict set nearest $layer [list $west $east]
      } else {
        lassign [dict get $nearest $layer] low high
        dict set nearest $layer [list [expr {min($low, $west)}] [expr {min($high, $east)}]]
      }
    }
  }
}
set rows {}
foreach layer [lsort -dictionary [dict keys $nearest]] {
  lassign [dict get $nearest $layer] west east
  lappend rows [list $layer [format %.3f [microns $west]] [format %.3f [microns $east]]]
}
puts "Supply shapes, distance from the die edges:"
puts ""
print_table {Layer "West (um)" "East (um)"} $rows
