# ------------------------------------------------------------------
# floorplan.tcl
# Exchange outline, table SRAMs and lane-side pins
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set rams [instances_of fakeram_256x64]
if {[llength $rams] != 2} {
  error "floorplan: cpe_exchange holds [llength $rams] fakeram_256x64 instances, not 2"
}

set core_height [expr {$partition_height - 2 * $y_margin}]
set width [snap_up [expr {[cell_area] / ($utilization * $core_height) + 2 * $x_margin}] $x_grid]
set sized_area [cell_area]

# The SRAM pins escape through the channel beside the SRAMs. A 2.3 um
# channel overflowed the trial route over the SRAMs, so the channel is
# kept at 8.64 um or more even where that lowers the utilisation.
set ram_width   [expr {[[[lindex $rams 0] getMaster] getWidth] / double($dbu)}]
set least_width [snap_up [expr {$ram_width + 8.64 + 2 * $x_margin}] $x_grid]
set width       [expr {max($width, $least_width)}]

# The width is held by the SRAM channel, so the height is lowered
# instead until the cells fill the core to the target. The exchange is
# centred in the partition row, so the height steps by two grid steps
# and its offset from the row stays on the grid.
set ram_height      [expr {[[[lindex $rams 0] getMaster] getHeight] / double($dbu)}]
set wanted_height   [expr {$sized_area / ($utilization * ($width - 2 * $x_margin)) + 2 * $y_margin}]
set exchange_height [format %.3f [expr {$partition_height - 2 * $y_grid * \
  floor(($partition_height - $wanted_height) / (2 * $y_grid) + 1e-6)}]]
set least_ram_height [expr {2 * ($ram_height + 1.08) + 2 * $y_margin + 10.0}]
if {$exchange_height < $least_ram_height} {
  error "floorplan: cpe_exchange at $exchange_height um cannot hold both SRAMs"
}
set exchange_offset [format %.3f [expr {($partition_height - $exchange_height) / 2.0}]]
puts [format "floorplan: exchange %.3f x %.3f um, offset %.3f um, sized utilization %.3f" \
  $width $exchange_height $exchange_offset \
  [expr {$sized_area / (($width - 2 * $x_margin) * ($exchange_height - 2 * $y_margin))}]]

initialize_floorplan \
  -die_area  [list 0 0 $width $exchange_height] \
  -core_area [core_box $width $exchange_height] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------
# Table SRAMs at the north and south ends
# ------------------------------------------------------------------

# Both stand against the west edge of the core, because the rows
# beside a centred SRAM would be too short for taps. Their pins face
# east and their read data faces the middle.
lassign $rams north south

set north_y [snap_down [expr {$exchange_height - $y_margin - $ram_height}] $pin_pitch]
place_macro -macro_name [$north getName] -location [list $x_margin $north_y] -orientation MY

# The turned SRAM sits half an M4 pitch (0.024 um) off the grid of the
# other one, which puts its pins on the M4 tracks.
set south_y [expr {[snap_up $y_margin $pin_pitch] + 0.024}]
place_macro -macro_name [$south getName] -location [list $x_margin $south_y] -orientation R180

set macro_halo {2.16 1.08}

# ------------------------------------------------------------------
# Pins, lanes 0 and 1 west, lanes 2 and 3 east
# ------------------------------------------------------------------

set middle  [expr {$exchange_height / 2.0}]
set clock_y [column_start 1 $pin_pitch $middle]
set lane_buses {
  exp_valid exp_kind exp_number exp_value exp_credit
  imp_valid imp_slot imp_value bar_release pass_done pass_feedback
}

place_pin_column {clk} west M4 $clock_y 0

foreach {lane side direction} {0 west up 1 west down 2 east up 3 east down} {
  set names [lane_slice $lane_buses $lane 4]
  if {$direction eq "up"} {
    place_pin_column $names $side M4 [expr {$clock_y + 0.96}] 0.192
  } else {
    place_pin_column $names $side M4 \
      [expr {$clock_y - 0.96 - [llength $names] * 0.192}] 0.192
  }
}

# The table write pins keep out of the north SRAM and its halo, where
# they can only escape over the macro. At 0.384 um the column ran 11 um
# up beside it and overflowed the trial route there.
set table_writes [ports_matching cfg_*]
set table_first  [expr {$clock_y + 12.0}]
set table_room   [expr {$north_y - [lindex $macro_halo 1] - $table_first}]
set table_pitch  [expr {min(0.384, [snap_down [expr {$table_room / [llength $table_writes]}] 0.192])}]
if {$table_pitch < 0.192} {
  error "floorplan: the table write pins do not fit below the north SRAM"
}
place_pin_column $table_writes west M4 $table_first $table_pitch

set controls [ports_matching rst_n scan_* test_mode]
place_pin_column $controls west M4 \
  [expr {$clock_y - 12.0 - [llength $controls] * 0.384}] 0.384

set sequencer [ports_matching seq_*]
place_pin_column $sequencer east M4 \
  [expr {$clock_y - 12.0 - [llength $sequencer] * 0.384}] 0.384
