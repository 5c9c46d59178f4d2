# Drain partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the metadata macro
set macro_insts [find_instances fakeregfile_64x64]
if {[llength $macro_insts] != 1} {
  utl::error FLW 130 "Expected one fakeregfile_64x64 macro, found [llength $macro_insts]."
}
set macro [lindex $macro_insts 0]
set macro_width [expr {double([[$macro getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$macro getMaster] getHeight]) / $dbu}]

# Order the side pins
#
# Bit b of local lane l from partition p enters the east edge level with
# rf_wr_data bit 32*(4*l+p)+b on the west edge, so the 1,024-bit path runs
# straight across.  Partitions 2 and 3 take the lower half, 0 and 1 the
# upper half, and the control pins sit between them.  Both edges share one
# slot grid, with free slots padding the shorter control group.
proc partition_slots {partition} {
  set west {}
  set east {}
  for {set lane 0} {$lane < 8} {incr lane} {
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend west [get_ports "rf_wr_data\[[expr {32 * (4 * $lane + $partition) + $bit}]\]"]
      lappend east [get_ports "rs_data\[[expr {256 * $partition + 32 * $lane + $bit}]\]"]
    }
  }
  return [list $west $east]
}
set west_control [concat [bus_ports rf_busy*] [get_ports rf_wr_valid] [bus_ports rf_wr_warp*] \
  [bus_ports rf_wr_reg*] [bus_ports rf_wr_mask*]]
set east_control [concat [bus_ports rs_valid*] [get_ports qa_valid] [bus_ports qa_slot*] [bus_ports qa_quad*] \
  [get_ports clk] [get_ports wc_commit] [get_ports rq_valid] [bus_ports rq_slot*] [get_ports {rq_pair rq_chan}] \
  [bus_ports rq_fmt*] [bus_ports rq_enable*]]
set padding [expr {[llength $west_control] - [llength $east_control]}]
set east_control [concat [lrepeat [expr {$padding / 2}] ""] $east_control [lrepeat [expr {$padding - $padding / 2}] ""]]
set west_pins {}
set east_pins {}
foreach partition {3 2 control 0 1} {
  if {$partition eq "control"} {
    set west_pins [concat $west_pins $west_control]
    set east_pins [concat $east_pins $east_control]
  } else {
    lassign [partition_slots $partition] west east
    set west_pins [concat $west_pins $west]
    set east_pins [concat $east_pins $east]
  }
}
set south_pins [concat \
  [get_ports alloc_valid] [bus_ports alloc_warp*] [bus_ports alloc_dst*] [bus_ports alloc_chmask*] \
  [bus_ports alloc_fmt*] [bus_ports alloc_lanes*] [get_ports alloc_ready] [bus_ports alloc_slot*] \
  [get_ports {rst_n scan_en}] [bus_ports scan_in*] [bus_ports scan_out*] \
  [get_ports {ev_quad_accept ev_quad_drop ev_alloc ev_write ev_retire ev_bank_stall}] \
  [bus_ports ev_error*] [bus_ports st_free_count*]]
set placed [expr {[llength [lsearch -all -inline -not -exact [concat $west_pins $east_pins] ""]] + [llength $south_pins]}]
if {$placed != [llength [get_ports *]]} {
  utl::error FLW 131 "Pin plan holds $placed of [llength [get_ports *]] ports."
}

# Size the core
#
# The 1,073 west pins at 0.144 um set the height.
set utilization 0.55
set margin 1.08

# Keep the pin edges' margins narrow
# The top's outline grows with the drain's width and has about 90 um2 left under its
# goal, so the east and west pin edges keep 8 sites (0.432 um) to the core.
set side_margin 0.432

# Measure the straps, the macro and the south pins from the core's east edge
# The 1,024 return-data registers fill the rows beside the east pins. Global
# routing overflowed on M2 and M4 in that band where a strap pair stood 5.2 um
# inside the core's east edge, so the straps and the macro stand where they
# stood in the narrower core that routed: the last strap 0.756 um inside the
# edge and the macro 29.916 um from it. The core's extra width is on the west
# side. The south pins under the macro escape in the 1.08 um below it, which
# overflowed near its east corner, so their row is centred 30.6 um from the
# edge, 1.9 um further west than before.
set strap_reach 0.756
set east_escape 1.08
set macro_reach 29.916
set south_reach 30.6
set side_span [expr {[llength $west_pins] * 0.144}]
set core_height [expr {ceil(max(155.0, $side_span + 1.0) / 0.27) * 0.27}]
lassign [design_areas] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [snap_up [expr {$core_area / $core_height}] 0.054]
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $side_margin}]
set die_height [expr {$core_height + 2 * $margin}]
start_floorplan [list 0 0 $die_width $die_height] \
  [list $side_margin $margin [expr {$side_margin + $core_width}] [expr {$margin + $core_height}]]

# Place the metadata macro
#
# It stands on the south edge next to the allocation pins, with its pins
# facing west across a 6 um channel that holds no cells.
set channel 6.0
set macro_x [snap [expr {$side_margin + $core_width - $macro_reach}] 0.054]
set macro_y [snap_up $margin 0.048]
place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] -orientation R0
$macro setPlacementStatus FIRM
set channel_x [expr {$macro_x - $channel}]
set channel_top [expr {$macro_y + $macro_height + 1.0}]
remove_rows_in $channel_x $margin $macro_x $channel_top

# Keep the east pins' escape free of cells
# The 1,024 return-data pins enter on M4 every third track, and their input
# registers fill the rows beside them. With the first row 0.432 um from the
# edge, global routing after hold repair overflowed on M2 and M4 within 10 um
# of it, so the rows of the core's last 1.08 um on that side are left out.
set core_east [expr {$side_margin + $core_width}]
remove_rows_in [expr {$core_east - $east_escape}] $margin $core_east [expr {$margin + $core_height}]
odb::dbBlockage_create $block \
  [expr {round($channel_x * $dbu)}] [expr {round($margin * $dbu)}] \
  [expr {round($macro_x * $dbu)}] [expr {round($channel_top * $dbu)}]

# Place the pins
set side_start [expr {$die_height / 2 - $side_span / 2}]
place_edge_pins $west_pins west M4 $side_start 3
place_edge_pins $east_pins east M4 $side_start 3

# Plan the M5 supply straps at half the return buffer's pitch
#
# The metadata macro draws its current through the vias where the straps
# cross its M4 supply pins. At a 5.4 um pitch two VDD straps crossed it, and
# the static drop at the macro came to 0.74%, against 0.5% for a partition,
# with the cells around it at 0.41%. At 2.7 um four cross it.
set strap_centres [plan_m5_straps 2.7 [expr {fmod($core_width - $strap_reach, 2.7)}]]
set south_span [expr {[llength $south_pins] * 0.144 * 1.1}]
place_edge_pins $south_pins south M5 [expr {$side_margin + $core_width - $south_reach - $south_span / 2}] 3 $strap_centres 0.2
