# Top-level floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions
set rbufs [find_instances tru_rbuf]
set drains [find_instances tru_drain]
if {[llength $rbufs] != 4 || [llength $drains] != 1} {
  utl::error FLW 150 "Expected four tru_rbuf and one tru_drain, found [llength $rbufs] and [llength $drains]."
}
lassign $rbufs rbuf0 rbuf1 rbuf2 rbuf3
set drain [lindex $drains 0]
proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [size_of $rbuf0] rbuf_width rbuf_height
lassign [size_of $drain] drain_width drain_height

# Derive the outline
#
# The drain stands on the south edge, 2.7 um in from the west edge, so that
# a strip of rows west of it holds the top's buffers for the register-write
# and bank-busy ports, and one row under it, on the core's south edge, those
# of the allocation ports. The drain stands 0.5 um above that row, where
# the power grid's halo round the partitions ends, so that the row keeps
# both rails. The north margin gives back that row's height, so that the
# outline stays within its goal of 59,800 um2 (as a bounding box). East of it the south arm holds u_rbuf2 and u_rbuf3
# with their pin edges north, and the west arm above holds u_rbuf0 and
# u_rbuf1 with their pin edges south, so that all four face the channel
# between the arms. The drain is taller than the two arms and the channel,
# and a strip below the south arm takes the difference. East of the arms,
# under the
# notch, a column holds the input steering. The
# quad-return pins sit on the notch's inner edge next to the corner,
# 0.096 um apart on M5, with slots left out for the M5 straps. Every channel
# between partitions is 12 um wide. Partitions sit on multiples of 0.048 um,
# so that their M4 and M5 pins land on the top's tracks.
set channel 12.0
set margin 1.08
set port_strip 2.7
set under_rows 1
set row_height 0.27
set grid_halo 0.5
set north_margin [expr {$margin - $under_rows * $row_height}]
set quad_pins [concat [get_ports qr_valid] [bus_ports qr_slot*] [bus_ports qr_quad*] [bus_ports qr_data*]]
set quad_pitch 0.096
set steering_width [snap_up [expr {[llength $quad_pins] * $quad_pitch * 1.1 + 4.0}] 0.054]

set strip [expr {max(0.0, $drain_height - 2 * $rbuf_height - $channel)}]
set drain_x [snap_up [expr {$margin + $port_strip}] 0.048]
set drain_y [snap_up [expr {$margin + $under_rows * $row_height + $grid_halo}] 0.048]
set arm_x0 [snap [expr {$drain_x + $drain_width + $channel}] 0.048]
set arm_x1 [snap [expr {$arm_x0 + $rbuf_width + $channel}] 0.048]
set south_y [snap_up [expr {$margin + $strip}] 0.048]
set west_y [snap [expr {$south_y + $rbuf_height + $channel}] 0.048]
set arm_east [expr {$arm_x1 + $rbuf_width}]
set core_top [expr {max($drain_y + $drain_height, $west_y + $rbuf_height)}]

set inner_x [snap_up [expr {$arm_east + $margin}] 0.054]
set inner_y $west_y
set die_east [snap_up [expr {$inner_x + $steering_width}] 0.054]
set die_north [snap_up [expr {$core_top + $north_margin}] 0.27]

# Draw the L-shaped die
#
# OpenROAD holds a polygon die and builds rows only inside it.  The routers
# work on the bounding box, so the notch also gets a routing blockage on
# every layer and a placement blockage.
set die [list 0 0 $die_east 0 $die_east $inner_y $inner_x $inner_y $inner_x $die_north 0 $die_north]
set core [list $margin $margin [expr {$die_east - $margin}] $margin [expr {$die_east - $margin}] [expr {$inner_y - $margin}] \
  [expr {$inner_x - $margin}] [expr {$inner_y - $margin}] [expr {$inner_x - $margin}] [expr {$die_north - $north_margin}] \
  $margin [expr {$die_north - $north_margin}]]
start_floorplan $die $core
puts [format "Top %.3f x %.3f um, notch from (%.3f, %.3f), south strip %.3f um" \
  $die_east $die_north $inner_x $inner_y $strip]

set notch_y [expr {round($inner_y * $dbu)}]
set notch_box [list [expr {round($inner_x * $dbu)}] $notch_y [expr {round($die_east * $dbu)}] [expr {round($die_north * $dbu)}]]
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
odb::dbBlockage_create $block {*}$notch_box

# Place the partitions
proc place_partition {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
place_partition $drain $drain_x $drain_y R0
place_partition $rbuf2 $arm_x0 $south_y MX
place_partition $rbuf3 $arm_x1 $south_y MX
place_partition $rbuf0 $arm_x0 $west_y R0
place_partition $rbuf1 $arm_x1 $west_y R0

# Cut the rows round the partitions
#
# Rows stop 1 um short of each partition, as the well-tap step leaves them
# elsewhere, but the row under the drain stays whole.
foreach inst [list $drain $rbuf0 $rbuf1 $rbuf2 $rbuf3] {
  set box [$inst getBBox]
  set south_halo [expr {$inst eq $drain ? $grid_halo : 1.0}]
  remove_rows_in [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box yMin]) / $dbu - $south_halo}] \
    [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yMax]) / $dbu + 1.0}]
}
set tap_halo 0.0

# Place the west pins level with the drain's pins
proc pin_centre {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 151 "[$inst getName] has no pin $pin_name."
  }
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set m4 [[$block getTech] findLayer M4]
set m5 [[$block getTech] findLayer M5]
foreach port [concat [get_ports rf_wr_*] [get_ports rf_busy*]] {
  set name [get_name $port]
  lassign [pin_centre $drain $name] x y
  create_edge_pin [sta::sta_to_db_port $port] west $m4 $y
}

# Place the allocation pins
#
# Where the drain takes them at the south end of its east edge, they enter at
# the mouth of the channel beside the drain, so that their nets and the top's
# buffers stay in the channel. Where the drain takes them on its south edge,
# they stand below the drain's pins, and the top's buffers sit in the row
# between. With the drain on the core's south edge and no row there,
# release 1.0 placed those buffers beside the drain, 30 um or more from both
# pin and port: the top's part of each path took 55 ps where the drain's
# constraints leave it 40, and flat timing missed setup by 9.7 ps at SS on
# alloc_lanes[20].
set strap_centres [plan_m5_straps 5.4 2.7]
set channel_west [expr {$drain_x + $drain_width}]
set alloc_pins [concat [get_ports alloc_valid] [bus_ports alloc_warp*] [bus_ports alloc_dst*] [bus_ports alloc_chmask*] \
  [bus_ports alloc_fmt*] [bus_ports alloc_lanes*] [get_ports alloc_ready] [bus_ports alloc_slot*]]
lassign [pin_centre $drain alloc_valid] alloc_x alloc_y
if {$alloc_y - [[$drain getBBox] yMin] < 1.0 * $dbu} {
  foreach port $alloc_pins {
    lassign [pin_centre $drain [get_name $port]] x y
    create_edge_pin [sta::sta_to_db_port $port] south $m5 $x
  }
} else {
  set alloc_end [place_edge_pins $alloc_pins south M5 [expr {$channel_west + 0.6}] 3 $strap_centres 0.2]
  if {$alloc_end > $arm_x0 - 0.6} {
    utl::error FLW 153 [format "The allocation pins reach %.2f um, past the channel's east side at %.2f um." $alloc_end $arm_x0]
  }
}

# Place the clock, reset, scan and AXI pins on the south edge
#
# clk enters below the channel between u_rbuf2 and u_rbuf3, where the
# H-tree trunk runs north to the channel between the arms. The AXI port
# follows to the east, so that the AXI slave and the counters sit in the
# strip below the south arm, between the drain's event pins and the AXI
# pins. Under the notch they were 280 um from the drain's event outputs,
# and the counters missed setup by 110 ps after the clock tree.
set trunk_x [expr {$arm_x1 - $channel / 2}]
set clock_pins [concat [bus_ports scan_in*] [bus_ports scan_out*] [get_ports {scan_en rst_n arst_n}]]
set start [expr {$trunk_x - ([llength $clock_pins] + 0.5) * 0.144}]
place_edge_pins [concat $clock_pins [get_ports {clk aclk}]] south M5 $start 3 $strap_centres 0.2
set axi_pins [concat \
  [get_ports s_axi_awvalid] [get_ports s_axi_awready] [bus_ports s_axi_awaddr*] \
  [get_ports s_axi_wvalid] [get_ports s_axi_wready] [bus_ports s_axi_wdata*] [bus_ports s_axi_wstrb*] \
  [get_ports s_axi_bvalid] [get_ports s_axi_bready] [bus_ports s_axi_bresp*] \
  [get_ports s_axi_arvalid] [get_ports s_axi_arready] [bus_ports s_axi_araddr*] \
  [get_ports s_axi_rvalid] [get_ports s_axi_rready] [bus_ports s_axi_rdata*] [bus_ports s_axi_rresp*]]
place_edge_pins $axi_pins south M5 [expr {$trunk_x + 5.0}] 3 $strap_centres 0.2

# Place the quad-return pins on the notch's inner edge
place_edge_pins $quad_pins notch M5 [expr {$inner_x + 1.0}] 2 $strap_centres 0.2

set placed [expr {[llength [get_ports rf_wr_*]] + [llength [get_ports rf_busy*]] + [llength $alloc_pins] \
  + [llength $clock_pins] + 2 + [llength $axi_pins] + [llength $quad_pins]}]
if {$placed != [llength [get_ports *]]} {
  utl::error FLW 152 "Pin plan holds $placed of [llength [get_ports *]] ports."
}
