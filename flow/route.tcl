# Routing stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock_tools.tcl
source $flow_dir/route_markers.tcl
set_thread_count $threads
set sdc_file [file join [file dirname $flow_dir] constraints $level.sdc]
set stage_start [clock seconds]

# Open the clock tree checkpoint with both corners
#
# A session of its own first routes the clock trunks (the H-tree's fixed
# branches at the top) and writes cts_preroute.odb (see
# flow/clock_preroute.tcl).
exec env LEVEL=$level BUILD=$build THREADS=$threads \
  [lindex [auto_execok openroad] 0] -no_init -no_splash -exit -threads $threads \
  $flow_dir/clock_preroute.tcl >@ stdout 2>@ stderr
read_db $level_dir/cts_preroute.odb
read_platform_liberty
if {$level eq "tru_top"} {
  foreach partition $partitions {
    foreach corner $flow_corners {
      read_liberty -corner $corner $build/$partition/${partition}_$corner.lib
    }
  }
}
apply_dont_use
set_wire_estimates
set ::env(FREE_SCAN_ENABLE) 1
set ::clock_tree_built 1
read_sdc $sdc_file

# Load the routed clock trunks with their extracted wire
#
# They have no global route, so the global-route estimate gives them no wire.
# Their pins are recorded, since a trunk must reach the detailed router as
# it was routed. Repair may not touch them or their cells.
#
# The global router destroys the wires of any net that it has marked as
# changed, and after the first legalization the setup repair once took an
# H-tree branch's wires away with its pins and cells unchanged (dont_touch
# did not stop it). So each trunk's wires are also copied onto a shadow net
# without pins, which the repairs and the estimates do not see and the
# global router reads as an obstruction; a trunk that has lost its wires
# gets the copy back before detailed routing, and the shadows are deleted.
# The shadows are made before the first parasitics estimate: made after it,
# on a return buffer, repair_design stopped with EST-0104 (inconsistent
# parasitics state) after the global route's estimate.
set routed_branches [dict create]
source $level_dir/preroute_loads.tcl
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set name [$net getName]
    set shadow [odb::dbNet_create $block ${name}_shadow]
    [odb::dbWire_create $shadow] append [$net getWire]
    dict set routed_branches $name [list [lsort [lmap iterm [$net getITerms] {$iterm getName}]] $shadow]
    set_dont_touch [get_nets $name]
    foreach iterm [$net getITerms] {
      if {![[[$iterm getInst] getMaster] isBlock]} {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
      }
    }
  }
}
puts "route: [dict size $routed_branches] clock trunks routed ahead"

# Refuse a clock tree stage that missed setup by more than 50 ps
#
# Routing does not recover a miss of that size, and hours of detailed
# routing would be spent on a database that must be placed again.
estimate_parasitics -placement
set cts_setup_wns [lindex [corner_slacks slow] 0]
if {$level eq "tru_top"} {
  # Judge the top without the scan paths
  #
  # The flow leaves scan_en free, so scan_en into the clock gates' test
  # enables and scan_in into the first flop of a chain are timed at the
  # 909 ps period, where they miss by up to 70 ps. The functional mode holds
  # scan_en at 0 and the shift mode runs at 100 MHz, so these paths exist
  # only in the flow and must not stop it.
  set cts_setup_wns 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 500] {
    if {![string match scan_* [get_name [get_property $path startpoint]]]} {
      set cts_setup_wns [get_property $path slack]
      break
    }
  }
  puts [format "route: setup WNS after the clock tree without scan paths %.1f ps" $cts_setup_wns]
}
if {$cts_setup_wns < -50.0} {
  utl::error FLW 220 [format "Setup WNS after the clock tree is %.1f ps, worse than -50 ps. Fix the placement or the tree first." $cts_setup_wns]
}

# Set the routing layers and reserve routing capacity (common.tcl)
set_level_routing_resources
if {$level eq "tru_top"} {
  # Hold only the H-tree's own nets to M6 and M7
  source $flow_dir/tru_top/clock_layers.tcl
  demote_leaf_tree_nets
}

# Route globally
#
# A design that overflows is written out and the stage stops here, because
# detailed routing cannot finish it.
pin_access
set congestion_report $level_dir/reports/congestion.rpt

# Keep the placement's mirroring through each legalization of the top
#
# The legalizer sets every cell to its row's orientation and so undoes the
# mirroring that the placement stage chose: at the top about 9,100 cells
# flipped back, most of them in place, with their pins a few um away from
# where the clock tree, the leaf balance and the global router had taken
# them. The router still mapped those pins by the access points read above,
# so guides missed them; when repair_timing undid a move, the router
# restored nets from those guides (GRT-0304 on over a thousand nets, mostly
# register outputs) and left them part-routed, and repair_design stopped
# (RSZ-0074). Reading pin access anew instead kept the flipped pins and
# moved the top's hold estimate at FF from -5 to -36 ps, and hold repair
# took the hold buffers to 10.5% of the cell area. So each cell gets back
# the mirroring about its vertical axis that it had when pin access was
# read (R0 and MY, MX and R180 swap; both are legal in any row), and pin
# access is read again for the cells that the legalizer moved. The
# partitions legalize once more before their last global route and repair
# nothing after it; their mirroring is not restored.
set placed_mirroring [dict create]
if {$level eq "tru_top"} {
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_mirroring [$inst getName] [expr {[$inst getOrient] in {MY R180}}]
  }
}
proc restore_mirroring {placed_mirroring} {
  set flip {R0 MY MY R0 MX R180 R180 MX}
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_mirroring $name]} {
      continue
    }
    set orient [$inst getOrient]
    if {($orient in {MY R180}) == [dict get $placed_mirroring $name]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient [dict get $flip $orient]
    $inst setLocation $x $y
    set box [$inst getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      utl::error FLW 226 "Mirroring $name moved it."
    }
    incr count
  }
  puts "route: $count cells mirrored back as placed"
}
set global_route_command global_route
if {$level eq "tru_top"} {
  source $flow_dir/tru_top/partition_model.tcl
  set global_route_command global_route_with_partition_obstructions
}
if {[catch {$global_route_command -congestion_iterations 50 -congestion_report_file $congestion_report -verbose} message]} {
  write_db $level_dir/route_overflow.odb
  utl::error FLW 221 "Global routing overflows: $message. See $congestion_report and route_overflow.odb."
}
puts [format "route: global route done after %d s" [expr {[clock seconds] - $stage_start}]]
write_guides $level_dir/route.guide

# Repair with global route parasitics
estimate_parasitics -global_routing
report_stage_timing "global route before repair" $level_dir/reports/grt_pre_repair.rpt
if {$level eq "tru_top"} {
  # Balance the top's register groups with the global routes
  source $flow_dir/tru_top/leaf_balance.tcl
  balance_register_groups $level_dir/reports/leaf_balance.rpt
  demote_leaf_tree_nets
  estimate_parasitics -global_routing
}

# Repair slew with a margin
#
# Extracted wires come out longer than global routes, and the scan enable
# tree of a return buffer once ended 36 ps over the 320 ps slew limit, so the
# repair aims 20% below the limits.
#
# At the top the repair buffers of the long buses can land over a partition,
# up to 57 um from the nearest row, beyond the legalizer's default reach of
# 27 um, so the top legalizes with a reach of 60 um by 40 um. Every level
# then routes globally afresh instead of incrementally: the incremental
# route after repair ran for over 20 minutes without ending at the top, and
# for 25 minutes on the drain after 462 hold buffers, where a whole global
# route takes 3 to 8 minutes. The top repairs once more from the legal
# places and routes globally again.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose

# Repair hold with setup margin
#
# Detailed routing and extraction took up to 65 ps of setup from the
# drain's rs_data paths through delay cells that hold repair had put there
# on 5 ps of setup slack. A delay cell now goes only where 30 ps remain.
# The 10 ps of hold margin keeps 4 to 6 ps for flat timing, where hold
# inside a block reads that much worse than alone. Delay cells are weak,
# and at the top slew reached 441 ps behind them, so slew is repaired once
# more after them.
repair_timing -hold -hold_margin 10 -setup_margin 30 -max_buffer_percent 25 -verbose
repair_design -slew_margin 20 -cap_margin 20
if {$level eq "tru_top"} {
  set placement_reach {-max_displacement {60 40}}
  foreach pass {1 2} {
    detailed_placement {*}$placement_reach
    restore_mirroring $placed_mirroring
    pin_access
    $global_route_command -congestion_iterations 50 -congestion_report_file $level_dir/reports/congestion_repair.rpt
    estimate_parasitics -global_routing
    if {$pass == 1} {
      report_stage_timing "global route after legalization" $level_dir/reports/grt_legal.rpt
      repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
      repair_timing -hold -hold_margin 10 -setup_margin 30 -max_buffer_percent 25 -verbose
      repair_design -slew_margin 20 -cap_margin 20
    }
  }
} else {
  detailed_placement
  global_route -congestion_iterations 50 -congestion_report_file $level_dir/reports/congestion_repair.rpt
  estimate_parasitics -global_routing
}
report_stage_timing "global route" $level_dir/reports/grt.rpt

# Check antennas
#
# The ASAP7 technology LEF has no antenna rules, so this finds nothing on this
# kit. A violation would still stop the stage.
check_antennas -report_file $level_dir/reports/grt_antennas.rpt

# Check that the routed clock trunks kept their pins, and give back their wires
set block [ord::get_db_block]
dict for {name entry} $routed_branches {
  lassign $entry pins shadow
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsort [lmap iterm [$net getITerms] {$iterm getName}]] ne $pins} {
    utl::error FLW 225 "The routed clock trunk $name changed its pins before detailed routing."
  }
  if {[$net getWire] eq "NULL"} {
    [odb::dbWire_create $net] append [$shadow getWire]
    puts "route: the clock trunk $name lost its wires in repair and gets its routed copy back"
  }
  odb::dbNet_destroy $shadow
}

# Route in detail
detailed_route \
  -output_drc $level_dir/reports/route_drc.rpt \
  -output_maze $level_dir/logs/route_maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 10 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
puts [format "route: detailed route done after %d s with %d violations" \
  [expr {[clock seconds] - $stage_start}] $violations]

# Route the nets with markers again (flow/route_markers.tcl)
set violations [route_marked_nets_again $violations $level_dir/reports/route_drc.rpt \
  $level_dir/logs/route_maze.log route]

if {[check_antennas -report_file $level_dir/reports/route_antennas.rpt]} {
  utl::error FLW 222 "Antenna violations after detailed routing. See $level_dir/reports/route_antennas.rpt."
}

# Save before extraction, which drops the router's patches
if {$level eq "tru_top"} {
  restore_leaf_tree_nets
}
write_db $level_dir/route.odb

# Report the timing with extracted parasitics
#
# The kit has one set of extraction rules. The parasitics are read once for
# each corner, since a single read leaves the fast corner's hold a few ps off.
# The trunks' loads go first, since the extraction holds their wires.
dict for {name entry} $routed_branches {
  set_load 0 [get_nets $name]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/route.spef
foreach corner $flow_corners {
  read_spef -corner $corner $level_dir/route.spef
}
report_stage_timing "route" $level_dir/reports/route.rpt
report_clock_tree $level_dir/reports/route_clock.rpt $level_dir/reports/route_clock.txt
report_wire_length -summary
puts [format "route: done in %d s, %d violations" [expr {[clock seconds] - $stage_start}] $violations]

# Leave a partition's last markers to its ECO stage
#
# The ECO stage routes a partition again on this database and fails unless
# it ends with no marker. The top has no ECO stage.
if {$violations > 0 && $level eq "tru_top"} {
  utl::error FLW 223 "$violations routing violations remain. See $level_dir/reports/route_drc.rpt."
}
if {$violations > 0} {
  utl::warn FLW 224 "$violations routing violations remain for the ECO stage. See $level_dir/reports/route_drc.rpt."
}
