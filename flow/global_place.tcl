# Global placement stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
set_thread_count $threads

# Open the grid checkpoint at the slow corner
read_db $level_dir/pdn.odb
read_platform_liberty slow
if {$level eq "tru_top"} {
  foreach partition $partitions {
    read_liberty -corner slow $build/$partition/${partition}_slow.lib
  }
}
apply_flow_settings

# Leave scan_en free, so that the shift paths are timed and repaired too
set ::env(FREE_SCAN_ENABLE) 1
read_sdc [file join [file dirname $flow_dir] constraints $level.sdc]

# Set the routing layers
#
# The partitions route on M1 to M5 and the top on M1 to M7, where the clock
# H-tree takes M6 and M7.
set top_layer [expr {$level eq "tru_top" ? "M7" : "M5"}]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Buffer the ports
buffer_ports -buffer_cell BUFx2_ASAP7_75t_$primary_tag

# Buffer the drain's return data with delay cells
#
# The 1,024 return-data inputs come from the top's stations, and their hold
# at FF needs a delay cell each, in the 5 um column beside the east pins where
# their capture registers stand. Put in by hold repair after placement, those
# cells filled the column to 91-101% and its routing did not converge. As
# the port buffers they are placed with the logic, which makes room for them.
# Each is named as a hold buffer, so the hold buffers' share counts it.
if {$level eq "tru_drain"} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set port_delays 0
  foreach port [$block getBTerms] {
    if {![string match {rs_data\[*\]} [$port getName]]} {
      continue
    }
    set loads [lmap iterm [[$port getNet] getITerms] {$iterm getInst}]
    if {[llength $loads] != 1 || ![string match BUFx2_* [[[lindex $loads 0] getMaster] getName]]} {
      utl::error FLW 203 "Port [$port getName] drives no single port buffer."
    }
    set buffer [lindex $loads 0]
    $buffer swapMaster $delay_master
    $buffer rename hold_port$port_delays
    incr port_delays
  }
  puts "global place: $port_delays return-data port buffers are delay cells"
}

# Choose the placement density
#
# The target is the cells' share of the row area plus 10 points, which
# leaves room for the repair buffers and spreads the logic for routing, and
# never below 0.60.  The top's own cells fill about an eighth of its rows,
# and the floor lets its stations gather along their buses in the channels
# instead of spreading over every row.  A partition's rows exclude the
# macros and their access channels.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set movable_area [expr {$movable_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_utilization [expr {$movable_area / $row_area}]
set density [expr {min(0.85, max(0.60, $row_utilization + 0.10))}]
puts [format "Rows %.1f um2, movable cells %.1f um2 (%.1f%%), placement density %.2f" \
  $row_area $movable_area [expr {100 * $row_utilization}] $density]

# Place globally
#
# The top places by wire length alone. Its paths run from register to
# register through the stations, and the timing-driven mode's virtual repair
# stopped on it with RSZ-2008 (wire step options empty) at the input buffers
# of the quad-return ports.
set timing_mode [expr {$level eq "tru_top" ? "" : "-timing_driven"}]
global_placement {*}$timing_mode -routability_driven -density $density

# Stitch the scan chains by location
#
# The stitch edits the database under the timer, and repair_design then
# crashed on the drain in the same session (signal 11 in
# dbNetwork::findFlatDbNet), so the repairs run in a session of their own.
source $flow_dir/scan_stitch.tcl

write_db $level_dir/global_place.odb
