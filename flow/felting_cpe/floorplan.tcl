# ------------------------------------------------------------------
# floorplan.tcl
# Top outline, partition row and edge pins
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Outline from the partition abstracts
# ------------------------------------------------------------------

set lane_master     [[ord::get_db] findMaster cpe_lane]
set exchange_master [[ord::get_db] findMaster cpe_exchange]
if {$lane_master eq "NULL" || $exchange_master eq "NULL"} {
  error "floorplan: the cpe_lane and cpe_exchange abstracts are not loaded"
}

set lane_width      [expr {[$lane_master getWidth] / double($dbu)}]
set exchange_width  [expr {[$exchange_master getWidth] / double($dbu)}]
set height          [expr {[$lane_master getHeight] / double($dbu)}]
set exchange_height [expr {[$exchange_master getHeight] / double($dbu)}]

# The exchange is as wide as its SRAMs and their pin channel allow, and
# only as tall as its cells need at the starting utilisation. It stands
# centred in the row, so its offset must be a whole number of rows and
# M4 pitches, and its pins and clock pin stay at the lanes' height.
set exchange_offset [expr {($height - $exchange_height) / 2.0}]
set offset_steps    [expr {$exchange_offset / $y_grid}]
if {$exchange_offset < 0 || abs($offset_steps - round($offset_steps)) > 1e-6} {
  error "floorplan: cpe_exchange is [format %.3f $exchange_height] um tall, which does not\
    centre on the grid in a row of [format %.3f $height] um"
}

# Channels 2 and 3 hold the centre region beside the exchange as well
# as a lane station, so they are wider than the outer two. The west
# region holds the ingress and the reset spine, and the east region
# takes the rest of the row. At 6.48 um the west region was filled to
# 44% after port buffering and its input buffers could not be legalised.
# The egress decode (about 1,200 um2 of cells) overflowed the trial
# route at 74% in a 9 um region, so the east region must be at least
# 17.28 um wide.
set width        [expr {2.0 * $height}]
set channels     {9.936 11.664 11.664 9.936}
set channel_sum  [::tcl::mathop::+ {*}$channels]
set west_width   8.640
set east_least   17.280
set east_width   [snap_down \
  [expr {$width - 4 * $lane_width - $exchange_width - $channel_sum - $west_width}] $x_grid]

# The least partition height at which the row fits, each lane keeping
# its own core area and the exchange its width, goes into the floorplan
# report, so the outline can follow the partitions when they change in
# size.
set lane_core     [expr {($lane_width - 2 * $x_margin) * ($height - 2 * $y_margin)}]
set least_height  [expr {ceil($lane_core / $height / $y_grid) * $y_grid}]
while {1} {
  set core_height [expr {$least_height - 2 * $y_margin}]
  set row_width [expr {4 * [snap_up [expr {$lane_core / $core_height + 2 * $x_margin}] $x_grid] \
    + $exchange_width + $channel_sum + $west_width + $east_least}]
  if {$row_width <= 2.0 * $least_height} {
    break
  }
  set least_height [expr {$least_height + $y_grid}]
}
if {$east_width < $east_least} {
  error "floorplan: the partitions leave $east_width um for the east region at a height of\
    $height um, so partition_height must be at least [format %.2f $least_height] um"
}

# The partitions fill the height of the die, so the core does too. The
# rows at the north and south edges are removed instead, which keeps
# the followpin rails inside the die.
initialize_floorplan \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $x_margin 0 [expr {$width - $x_margin}] $height] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == round($height * $dbu)} {
    odb::dbRow_destroy $row
  }
}

# ------------------------------------------------------------------
# Partition row, west to east
# ------------------------------------------------------------------

# The mirrored lanes keep their pin edge toward the exchange.
set x $west_width
foreach {name orientation} {
  u_lane0    R0
  u_lane1    R0
  u_exchange R0
  u_lane2    MY
  u_lane3    MY
} channel [concat $channels 0] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: felting_cpe has no instance $name"
  }
  set y [expr {$name eq "u_exchange" ? $exchange_offset : 0}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $channel}]
}

# One row of halo above and below keeps the followpin rails of the rows
# beside the exchange off its outline.
set macro_halo {0.54 0.27}

# ------------------------------------------------------------------
# Edge pins
# ------------------------------------------------------------------

set middle [expr {$height / 2.0}]

# The H-tree leaves the clock pin on M6.
place_pin -pin_name clk -layer M6 -pin_size {0.192 0.032} -force_to_die_boundary \
  -location [list 0 [format %.3f [expr {0.016 + round(($middle - 0.016) / 0.064) * 0.064}]]]

# The handshake and reset pins sit in the middle of each data bus, next
# to the clock pin, where the port logic of both links is placed.
set stim_data  [ports_matching stim_data*]
set west_pins  [concat \
  [lrange $stim_data 0 127] \
  [ports_matching stim_valid stim_ready rst_n scan_en test_mode] \
  [lrange $stim_data 128 end] \
  [ports_matching scan_in*]]

set edge_data  [ports_matching edge_data*]
set east_pins  [concat \
  [lrange $edge_data 0 127] \
  [ports_matching edge_valid edge_ready edge_nonconv] \
  [lrange $edge_data 128 end] \
  [ports_matching scan_out*]]

set count [expr {max([llength $west_pins], [llength $east_pins])}]
set pitch [snap_down [expr {($height - 8.0) / $count}] $pin_pitch]

place_pin_column $west_pins west M4 [column_start [llength $west_pins] $pitch $middle] $pitch
place_pin_column $east_pins east M4 [column_start [llength $east_pins] $pitch $middle] $pitch
