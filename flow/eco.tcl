# Post-route timing ECO

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock_tools.tcl
source $flow_dir/route_markers.tcl
set_thread_count $threads
set sdc_file [file join [file dirname $flow_dir] constraints $level.sdc]
set stage_start [clock seconds]

# Open a level's database with both corners, for its constraints to be read next
#
# The top reads the partitions' timing views as well.
proc open_level {database} {
  global level partitions build flow_corners
  read_db $database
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
}

# The routing stage's layers and reductions of the level
#
# The top also holds only the H-tree's own clock nets to M6 and M7, and its
# global routes read the partitions as cells (see the routing stage).
proc set_level_routing_layers {} {
  global level flow_dir
  set_level_routing_resources
  if {$level eq "tru_top"} {
    source $flow_dir/tru_top/clock_layers.tcl
    source $flow_dir/tru_top/partition_model.tcl
    demote_leaf_tree_nets
  }
}

proc level_global_route {args} {
  global level
  if {$level eq "tru_top"} {
    global_route_with_partition_obstructions {*}$args
  } else {
    global_route {*}$args
  }
}

# Tell the clock trunks that the routing stage routed ahead of the other
# nets (flow/clock_preroute.tcl), and the H-tree's nets at the top
proc kept_trunk {net} {
  if {[odb::dbBoolProperty_find $net routed_ahead] ne "NULL"} {
    return 1
  }
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [$rule getName] eq "htree_rule"}]
}

# Define the extraction corner once a session
proc define_extraction_corner {} {
  if {![info exists ::extraction_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner_defined 1
  }
}

# Save the ECO's database and report its timing
#
# Both the repair session and the rerouting session below end here.
proc save_eco {violations} {
  global level_dir platform_dir flow_corners stage_start
  if {$violations > 0} {
    utl::error FLW 242 "$violations routing violations remain after the ECO. See $level_dir/reports/eco_drc.rpt."
  }
  if {[check_antennas -report_file $level_dir/reports/eco_antennas.rpt]} {
    utl::error FLW 243 "Antenna violations after the ECO. See $level_dir/reports/eco_antennas.rpt."
  }

  # Save before extraction, which drops the router's patches
  global level
  global_connect
  if {$level eq "tru_top"} {
    restore_leaf_tree_nets
  }
  write_db $level_dir/eco.odb

  # Report the timing with extracted parasitics
  define_extraction_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/eco.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $level_dir/eco.spef
  }
  report_stage_timing "eco" $level_dir/reports/eco.rpt
  lassign [corner_slacks fast] fast_setup_wns fast_setup_tns hold_wns
  set slow_hold_wns [lindex [corner_slacks slow] 2]
  report_check_types -max_slew -violators > $level_dir/reports/eco_slew.rpt
  set handle [open $level_dir/reports/eco_slew.rpt]
  set slew_misses [regexp -all {VIOLATED} [read $handle]]
  close $handle
  set_case_analysis 0 [get_ports scan_en]
  lassign [corner_slacks slow] setup_wns setup_tns
  puts [format "eco: slow setup wns %.1f ps tns %.1f ps with scan_en at 0" $setup_wns $setup_tns]
  puts [format "eco: round %d done in %d s, %d violations, fast hold wns %.1f ps, slow hold wns %.1f ps, %d slew misses" \
    $::eco_round [expr {[clock seconds] - $stage_start}] $violations $hold_wns $slow_hold_wns $slew_misses]
  if {($hold_wns < $::eco_hold_floor || $slow_hold_wns < $::eco_slow_hold_floor || $setup_wns < 0 || $slew_misses > 0) \
      && $::eco_round < $::eco_rounds} {
    file copy -force $level_dir/reports/eco.rpt $level_dir/reports/eco_round$::eco_round.rpt
    hand_on [list ECO_ROUND=[expr {$::eco_round + 1}]]
  }
  exit
}

# Hand on to the next session
#
# flow/eco_sessions.sh starts the next session with these settings once this
# one has ended, so that no session stays resident while the next one runs.
proc hand_on {settings} {
  global level_dir
  set handle [open $level_dir/eco.next w]
  puts $handle [join $settings \n]
  close $handle
}

# Route the whole level again, in a session of its own
#
# The repair session below writes its legalized database without signal
# wires to eco_placed.odb and hands on to a new session of this script with
# ECO_PHASE set to reroute (flow/eco_sessions.sh). The level is then routed in detail afresh from the global routes
# that the database keeps for every net (those of the routing stage, and the
# repair session's incremental ones for the nets that it changed), and
# repaired once more on the new routes with the same steps as the first
# session; what that repair changes is routed incrementally, and a marker
# left then fails the stage. It must be a new session: the router finds
# each pin's access points once a session, and in a session that read the
# routed database it finds them among the wires still there. On the drain
# that left pins with no access point (DRT-1231) with no net changed at all,
# and 3,480 markers on the router's tile edges that 64 rounds, a round over
# every marked net and a whole reroute in the same session all left as
# they were.
#
# The global routes are kept, not made again: in a build of the drain from
# an empty checkout, a new global route of the whole level here moved fast
# hold from -1.1 ps to -10.1 ps, the repair that followed changed 99 cells
# and its incremental route left a marker. The clock trunks keep their
# wires throughout.
set rerouted [expr {[info exists ::env(ECO_PHASE)] && $::env(ECO_PHASE) eq "reroute"}]

# Repeat rounds
#
# The routed nets that a round reroutes can change hold by 10 ps or more,
# and a repair here sees no wire on the nets that it creates. So the ECO
# checks its own result after extraction and, while hold, setup (with
# scan_en at 0) or slew still misses, runs another round on its own database
# in a new session, up to three rounds in all. The top needed them first; the
# drain, rebuilt from scratch with 4 threads, came out of one round with hold
# -1.1 ps at FF and one scan link at 333 ps of slew, and a rebuilt top came
# out of its second round with setup -0.9 ps.
#
# The top repeats its round until its fast hold reaches 6 ps, not 0. Flat
# timing reads the top's registers behind the return buffers' outputs 5.3 to
# 5.5 ps worse than the top's own timing through the partitions' views: in
# release 1.0 the top's one round left +0.5 ps and flat timing -5.0 ps; a
# second round on that database left +5.7 ps and flat timing +0.4 ps. The
# partitions repeat theirs until 4 ps, the margin that each partition keeps
# for flat timing, where its registers sit beside the top's cells and read
# hold some ps worse than in its own run. In release 1.0 the return buffer
# came out of its one round at +0.8 ps here (+1.8 ps in sign-off) and the
# drain at +5.6 ps.
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_rounds 3
set eco_hold_floor [expr {$level eq "tru_top" ? 6.0 : 4.0}]
# At SS a round is repeated, and a hold endpoint mended, below 2 ps. The
# top's tightest hold paths at SS are scan links between its own registers,
# which flat timing reads as the top's own run does; the partitions came out
# of their rounds in the build of def8fd6 at +27.3 ps (return buffer) and
# +21.3 ps (drain) at SS.
set eco_slow_hold_floor 2.0
if {$rerouted} {
  open_level $level_dir/eco_placed.odb
  read_sdc $sdc_file
  set_level_routing_layers

  # Drop, at the top, the access points that the failed session stored
  #
  # The detailed router once aborted in free() while it wrote its own access
  # points back over those of an earlier session (dbITerm::setAccessPoint,
  # rebuilt top, 8 threads, in the H-tree pre-route that this session ran
  # then); the same database with them removed routed in 109 s. The drain's
  # legalized database routed whole with its 20,720 stored points and no
  # marker, so the partitions keep them.
  if {$level eq "tru_top"} {
    set block [ord::get_db_block]
    set stored_points [$block getAccessPoints]
    set pattern_indices [dict create]
    foreach inst [$block getInsts] {
      dict set pattern_indices [$inst getPinAccessIdx] 1
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
    }
    foreach point $stored_points {
      odb::dbAccessPoint_destroy $point
    }
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        foreach index [dict keys $pattern_indices] {
          $master clearPinAccess $index
        }
      }
    }
    puts "eco: [llength $stored_points] stored access points dropped"
  }

  detailed_route \
    -output_drc $level_dir/reports/eco_drc.rpt \
    -output_maze $level_dir/logs/eco_maze.log \
    -droute_end_iter 64 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts [format "eco: whole level routed again from its global routes in a new session, %d violations after %d s" \
    $violations [expr {[clock seconds] - $stage_start}]]
  set violations [route_marked_nets_again $violations $level_dir/reports/eco_drc.rpt \
    $level_dir/logs/eco_maze.log eco]
  if {$violations > 0} {
    save_eco $violations
  }

  # Repair once more on the new routes
  #
  # The first repair was made on the old routes, and a copy of the drain
  # routed whole came out 89 ps short of setup on three inputs behind delay
  # cells. This session found its access points before any wire existed, so
  # the repair below routes its changes incrementally here.
  define_extraction_corner
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $level_dir/eco_rerouted.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $level_dir/eco_rerouted.spef
  }
} else {
  # Open the routed checkpoint with both corners
  #
  # A repeat round opens the last round's database and extraction instead.
  set source [expr {$eco_round > 1 ? "eco" : "route"}]
  open_level $level_dir/$source.odb
  read_sdc $sdc_file
  set_level_routing_layers

  # Read the routing stage's extraction once for each corner
  #
  # The routing stage extracts the database that it writes, so its SPEF holds
  # every net of route.odb. An older SPEF would leave the repair blind to the
  # last routing, so it is refused.
  set route_spef $level_dir/$source.spef
  if {![file exists $route_spef] || [file mtime $route_spef] < [file mtime $level_dir/$source.odb]} {
    utl::error FLW 241 "$route_spef is missing or older than $source.odb."
  }
  foreach corner $flow_corners {
    read_spef -corner $corner $route_spef
  }
}
report_stage_timing [expr {$rerouted ? "eco after the whole route" : "eco before"}] \
  $level_dir/reports/[expr {$rerouted ? "eco_rerouted" : "eco_before"}].rpt

# Record the placement and connections before the edits
set block [ord::get_db_block]
set placement_before [dict create]
foreach inst [$block getInsts] {
  dict set placement_before [$inst getName] \
    [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Copy the routed clock trunks onto shadow nets
#
# The global router destroys the wires of every net that it has marked as
# changed, and in the routing stage it took an H-tree branch's wires with
# its pins and cells unchanged. A trunk that loses its wires here gets the
# copy back before detailed routing (see the routing stage).
set branch_shadows [dict create]
foreach net [$block getNets] {
  if {[kept_trunk $net] && [$net getWire] ne "NULL"} {
    set shadow [odb::dbNet_create $block [$net getName]_shadow]
    [odb::dbWire_create $shadow] append [$net getWire]
    dict set branch_shadows [$net getName] $shadow
  }
}

level_global_route -start_incremental

# Repair slew, capacitance and setup in the functional mode
#
# The flow's constraints leave scan_en free, with 45% of the period as its
# input delay. Sign-off holds it in each mode, so setup is repaired with it
# held at 0 to keep repair off the scan enable paths.
#
# The setup margin is 20 ps on the drain: its ECO read +6.3 ps on the
# allocation path (alloc_valid to the alloc_slot registers) that sign-off's
# extraction read at -5.2 ps, 11.5 ps apart. The return buffer passes
# sign-off with 5 ps and keeps it.
#
# The hold delay cells stay out of both repairs. A net that repair creates
# has no parasitics here until it is routed, and in a trial on the top slew
# repair put two HB1xp67 cells on an 88 um quad input net as repeaters;
# routed, they drove 19 and 14 fF at 360 ps of slew and missed setup by
# 153 ps. On the drain, HB1xp67 repeaters from this repair once left setup at
# -86.5 ps after the whole reroute (29.4 fF, 561 ps of slew behind one), and
# in a later build a chain of them across the metadata macro left 30 slew
# misses and, after the next round's whole reroute, two M4 shorts against the
# macro that no reroute of the net cleared, which failed the stage.
#
# Every level first splits the nets whose extracted slew the resizer does
# not see (flow/slew_split.tcl) and repairs slew once with scan_en free:
# held at 0, the scan enable tree is a constant and repair_design leaves its
# slew alone, while sign-off checks that slew in every mode. The top's tree
# came out of routing at up to 401 ps on the quad input registers' SE pins.
# The partitions did this at the top only until a build of the drain left
# its scan enable input net, 24 loads over about 70 um, at 325 ps at FF
# against the 320 ps limit after three rounds, and failed sign-off on it.
set setup_margin [expr {$level eq "tru_drain" ? 20 : 5}]
foreach cell $hold_delay_cells {
  set_dont_use [get_lib_cells */$cell]
}
source $flow_dir/slew_split.tcl
split_slew_nets
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 200 -verbose
foreach cell $hold_delay_cells {
  unset_dont_use [get_lib_cells */$cell]
}

# Repair hold in both modes
#
# With scan_en free again, the scan input paths of the shift mode are
# checked beside the functional ones. The hold margin covers the few ps by
# which a block's hold reads worse in flat timing than alone. The setup
# margin covers the nets that repair creates or changes, which have no
# wire estimate here and once read 25 ps short of the extraction after
# routing. Placement estimates for them stopped repair with GRT-0703.
#
# The top leaves hold to the delay cells below, which stand beside the pins
# that they drive. The tool's hold repair put its delay cell beside the
# driver, at the qr_data[45] input port, where it took over 20 fF of wire
# that it did not see: routed, it left 352 ps of slew and missed setup by
# 45.8 ps.
#
# repair_timing -hold keeps a delay cell unless the design's worst setup
# slack falls below the setup margin (OpenROAD's source, RepairHold; the
# installed build's source was not read). With scan_en free that worst slack
# is a scan enable path, already below the margin (-21.9 ps at SS on the
# drain before its repair), so the check never takes a cell back, and a cell
# can cost another path more setup than the margin allows. In the drain
# built from release 1.2's routed database, the repair put an HB4xp67 at the
# alloc_fmt[0] input for the hold of format_error, ahead of the branch to
# metadata_word[16] as well; sign-off read that register's setup at SS at
# -1.2 ps. So each delay cell that this repair inserted is taken out again
# when, with scan_en at 0, its path has less setup slack than the ECO's setup
# margin plus 25 ps. The cell is unrouted when it is read, and sign-off read
# such paths 20.5 and 22.0 ps worse than the ECO did on two builds of the
# drain (hold9100 and hold9252 at alloc_fmt[0]). The mending step below then
# puts a delay beside the pin that needs it, or up its buffer chain only as
# far as 70 ps of setup slack remain; there it went in front of format_error,
# and sign-off read the metadata register at +117.7 ps.
proc take_back_hold_cells {cells_before margin} {
  set block [ord::get_db_block]
  set_case_analysis 0 [get_ports scan_en]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] || ![regexp {^hold} $name]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$output getName /]] slack_max]
    if {$slack ne "" && $slack < $margin} {
      puts [format "eco: taking back hold cell %s (%s), setup slack %.1f ps" \
        $name [[$inst getMaster] getName] $slack]
      lappend names $name
    }
  }
  unset_case_analysis [get_ports scan_en]
  # remove_buffers with no argument removes every buffer: call it only with names
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "eco: [llength $names] hold cells of this repair taken back for setup"
  return [llength $names]
}

unset_case_analysis [get_ports scan_en]
# The drain repairs to 4 ps, the floor of its rounds. Its routing stage at
# fa1a591 left fast hold at -3.6 ps with 149 endpoints under 8 ps; repaired
# to 8 ps, the round put in 120 delay cells, 76 of them in the south-east
# corner beside the column of return-data registers that the placement fills
# to 95-100%, and neither an incremental route of its 2,605 touched nets nor
# a whole route of the level cleared its markers (330 after 14 passes and
# 100 minutes). The same repair reached 3.8 ps with 60 cells.
set hold_margin [expr {$level eq "tru_drain" ? 4 : 8}]
if {$level ne "tru_top"} {
  set cells_before_hold [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before_hold [$inst getName] 1
  }
  repair_timing -hold -hold_margin $hold_margin -setup_margin 20 -max_buffer_percent 10 -verbose
  take_back_hold_cells $cells_before_hold [expr {$setup_margin + 25}]
}

# Mend the hold endpoints that repair left
#
# repair_timing leaves the macro read inputs of the return buffer failing
# (RSZ-0064), because the fast corner sees the macros clocked late behind
# their wire-heavy branch. A delay cell goes in front of the buffer that
# drives the failing pin, or in front of the buffer before that, as far up
# the fan-out tree as every path through the point keeps 70 ps of setup
# slack, until the pin reaches its target below. A delay up the tree serves
# every macro behind it. The endpoints are read from a report, because
# find_timing_paths crashed here.
#
# Each corner has its own target (a dict of scene and slack). The slow
# corner is read too: the top, whose hold rests on these cells alone, once
# came out of its ECO stage with +8.0 ps at FF and -0.35 ps at SS on a scan
# input (return_first_data[335]/SI), which failed its sign-off run; at SS
# the skew between its leaf trees outweighs the slower clock-to-output.
proc hold_endpoints {targets report_file} {
  set pins {}
  set names [dict create]
  set handle [open $report_file w]
  close $handle
  dict for {scene slack_limit} $targets {
    report_checks -path_delay min -scenes $scene -group_path_count 1000 \
      -endpoint_path_count 1 -format end -slack_max $slack_limit >> $report_file
  }
  set handle [open $report_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+/\S+)\s} $line -> name] && ![dict exists $names $name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_property $pin direction] eq "input"} {
        dict set names $name 1
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}

proc net_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc hold_patch_point {pin setup_floor} {
  set best ""
  set current $pin
  while {1} {
    set setup_slack [get_property $current slack_max]
    if {$setup_slack eq "" || $setup_slack < $setup_floor} {
      break
    }
    set best $current
    set driver [net_driver [sta::sta_to_db_pin $current]]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq ""} {
      break
    }
    set current [get_pins [$input getName /]]
  }
  return $best
}

# Place each delay cell beside the pin that it drives, so that the old
# driver keeps the long wire. A macro pin has no row beside it, so its
# delay sits beside the net's driver instead and is a BUFx4, since an HB
# cell on the macro's long wire lost 80 ps at the slow corner to its slew.
#
# At the top a delay cell goes where 30 ps of setup slack remain, as in the
# routing stage's hold repair; the return buffer's macro inputs keep 70 ps.
# The partitions mend their endpoints to half the hold margin, the top to
# all of it: flat timing read the top's quad input registers 6.5 ps worse
# than the top's own sign-off (hold -2.4 ps flat against +4.1 ps alone, top
# routed at 2606ba0).
set dbu [$block getDbUnitsPerMicron]
set patch_index 0
set patch_setup_floor [expr {$level eq "tru_top" ? 30.0 : 70.0}]
set patch_hold_target [expr {$level eq "tru_top" ? $hold_margin : $hold_margin / 2.0}]
set patch_targets [dict create fast $patch_hold_target slow $::eco_slow_hold_floor]
for {set round 1} {$round <= 8} {incr round} {
  set points [dict create]
  foreach pin [hold_endpoints $patch_targets $level_dir/reports/eco_hold_endpoints.rpt] {
    set point [hold_patch_point $pin $patch_setup_floor]
    if {$point eq ""} {
      puts [format "eco: %s left at hold slack %.1f ps, setup slack %.1f ps" \
        [get_full_name $pin] [get_property $pin slack_min] [get_property $pin slack_max]]
      continue
    }
    dict set points [get_full_name $point] $point
  }
  dict for {name point} $points {
    set load [sta::sta_to_db_pin $point]
    set anchor $load
    set patch_cell HB1xp67_ASAP7_75t_L
    if {[[[$load getInst] getMaster] isBlock]} {
      set anchor [net_driver $load]
      set patch_cell BUFx4_ASAP7_75t_L
    }
    lassign [[$anchor getInst] getLocation] x y
    insert_buffer -buffer_cell $patch_cell -load_pins $point \
      -buffer_name hold[expr {800000 + $patch_index}] -net_name eco_hold_net_$patch_index \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr patch_index
  }
  puts "eco: round $round put [dict size $points] delay cells in front of hold endpoints"
  if {![dict size $points]} {
    break
  }
}

# Legalize the new and resized cells only
#
# Every other cell is locked, so the router keeps the wiring around it.
set locked {}
set free 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $placement_before $name]} {
    lassign [dict get $placement_before $name] master
    if {$master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      continue
    }
  }
  incr free
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts [format "eco: %d new or resized cells legalized after %d s" \
  $free [expr {[clock seconds] - $stage_start}]]

# Remove the wires of every net whose pins changed or moved
#
# The wires of the cells that abut a changed cell go too. Their pins can
# lose every access point once a new neighbour stands beside them, and the
# router then stops with DRT-1231 after its first passes.
#
# A cell swapped to another threshold voltage keeps its wires: the kit's
# LVT, RVT and SLVT views of a cell differ only in their implant layer, with
# the same pins and obstructions.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
proc footprint_entry {entry} {
  return [lreplace $entry 0 0 [footprint [lindex $entry 0]]]
}
set bin_width [expr {5 * $dbu}]
set bins [dict create]
set changed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key [list [expr {[$box yMin] / 10}] [expr {[$box xMin] / $bin_width}]]
  dict lappend bins $key $inst
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $placement_before $name] || [footprint_entry [dict get $placement_before $name]] ne $now} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells with a new footprint or place, threshold voltage swaps left out"
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / 10}]
  set x0 [expr {[$box xMin] - $dbu}]
  set x1 [expr {[$box xMax] + $dbu}]
  for {set bin [expr {$x0 / $bin_width - 1}]} {$bin <= $x1 / $bin_width} {incr bin} {
    if {![dict exists $bins [list $row $bin]]} {
      continue
    }
    foreach other [dict get $bins [list $row $bin]] {
      set other_box [$other getBBox]
      if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1} {
        lappend neighbours $other
      }
    }
  }
}

set touched [dict create]
foreach inst [concat $changed $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    # a clock trunk keeps its wires unless its pins change (below)
    if {[kept_trunk $net]} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
# The trunks' shadow nets came after the pin counts, and their copies must stay.
set shadow_names [dict create]
dict for {name shadow} $branch_shadows {
  dict set shadow_names [$shadow getName] 1
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $shadow_names $name]} {
    continue
  }
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] != $count)} {
    dict set touched $name $net
  }
}

# Route the clock nets with a non-default rule again
#
# Read back from the database, their tapered pin vias are checked at the
# rule's 36 nm spacing instead of 18 nm. The router then keeps spacing
# markers against the M1 and M2 rails at the clock buffers, which no later
# round of the same session clears, a whole reroute included.
#
# The clock trunks keep their wires unless their own pins changed: routed
# again among the other nets, a trunk detours (see flow/clock_preroute.tcl).
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![kept_trunk $net]} {
    dict set touched [$net getName] $net
  }
}
set unwired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets touched, $unwired wires removed"

# Route the touched nets
#
# The nets that the router's markers name are routed again from their
# guides (flow/route_markers.tcl): in a build of the drain from an empty
# checkout, the incremental route after the repair on the whole level's new
# routes left one M4 spacing marker beside the metadata macro, which failed
# the stage. When the router stops on a pin with no access point, or a
# marker stays, the legalized database goes to a new session without its
# signal wires and is routed whole there (see above); in the session that
# routes the level whole, a marker that stays fails the stage.
level_global_route -end_incremental -congestion_report_file $level_dir/reports/eco_congestion.rpt
dict for {name shadow} $branch_shadows {
  set net [$block findNet $name]
  set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  # In the drain's ECO of fa1a591 a copy came out of the incremental global route
  # without wires too (why was not established). Such a trunk is routed from its
  # global route with the other nets.
  if {[$net getWire] eq "NULL" && [dict get $pins_before $name] == $count} {
    if {[$shadow getWire] eq "NULL"} {
      puts "eco: the clock trunk $name lost its wires and its copy, and is routed again"
    } else {
      [odb::dbWire_create $net] append [$shadow getWire]
      puts "eco: the clock trunk $name lost its wires and gets its routed copy back"
    }
  }
  odb::dbNet_destroy $shadow
}
# A large change is routed whole
#
# Above 2,000 touched nets the level goes to the new session that routes it
# whole (see above) without an incremental route here. The drain's ECO of
# 4e82a56 touched 2,605 nets (of 38,815), and its incremental route stood at
# 1,058 markers after nine passes and 40 minutes, about 8% fewer a pass,
# where the routing stage's whole route of the same level reached 0 in ten
# passes. Incremental routes of 1,147 nets at the top and 407 nets at the
# return buffer reached 0.
set route_whole [expr {!$rerouted && [dict size $touched] > 2000}]
if {$route_whole} {
  puts "eco: [dict size $touched] nets touched, over 2000, so the level is routed whole"
  set failed 1
  set violations -1
} else {
  set failed [catch {
    detailed_route \
      -output_drc $level_dir/reports/eco_drc.rpt \
      -output_maze $level_dir/logs/eco_maze.log \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set violations [expr {$failed ? -1 : [drt::detailed_route_num_drvs]}]
}
if {$failed} {
  if {!$route_whole} {
    puts "eco: the detailed route stopped: $message"
  }
} else {
  puts [format "eco: detailed route done after %d s with %d violations" \
    [expr {[clock seconds] - $stage_start}] $violations]
  set violations [route_marked_nets_again $violations $level_dir/reports/eco_drc.rpt \
    $level_dir/logs/eco_maze.log eco]
}
if {$violations != 0 && $rerouted} {
  save_eco [expr {$violations < 0 ? 1 : $violations}]
}
if {$violations != 0} {
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[kept_trunk $net]} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
  write_db $level_dir/eco_placed.odb
  puts "eco: $unwired wires removed, the level is routed whole in a new session"
  hand_on [list ECO_PHASE=reroute ECO_ROUND=$eco_round]
  exit
}
save_eco $violations
