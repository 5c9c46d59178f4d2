# Route the H-tree's fixed branches before any other net of the top
#
# The routing stage starts this script as a session of its own. It reads the
# clock tree checkpoint, routes the nets of the H-tree whose every pin sits
# on a cell that the legalizer does not move (the branch point, the two
# hubs and the partitions' clk pins), and writes cts_htree.odb with them
# routed in detail. The global router skips a net that has wires, and the
# detailed router keeps them, so every later global route of the stage
# routes the other nets around the branches.
#
# Why: with every net routed together, the second global route after repair
# took the west branch from the branch point (129, 90 um) to the west hub
# (72, 88 um) east to x = 191 um, down to y = 35 um over a return buffer,
# west and up again: 351 um of wire for 128 um of distance, because the
# channel between the arms and the return buffers' upper M6 tracks are full
# of the rs_data bus. Every partition's clock pin then came 104 ps later at
# SS than after the first global route (161 ps to 265 ps), while the top's
# own registers, fed from the trunk, did not move, and the top missed setup
# by 101 ps on the drain's event outputs and hold by 53 ps at FF on the
# drain's inputs.
#
# A net with wires has no global route, so the global-route estimate gives it
# no wire at all (the partitions' clk pins then read 92 ps at SS instead of
# 112). This script therefore writes each routed branch's extracted wire
# capacitance as a set_load command into htree_loads.tcl, which the routing
# stage reads after its constraints. With those loads the clk pins read
# within 2 ps of the extracted branches (113.3 ps against 111.7 ps at SS,
# 56.9 ps against 56.1 ps at FF, on the drain's pin in a trial on the top
# of commit 62b1202). The stage takes the loads off again before it reads
# its own extraction.
#
# It must be a session of its own: the detailed router finds the pins'
# access points once a session, and here every other net is hidden from it.
# The ECO stage, when it routes the top whole again, starts it on its own
# legalized database (HTREE_INPUT and HTREE_OUTPUT name the two files).

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
set_thread_count $threads
source $flow_dir/tru_top/partition_model.tcl
set stage_start [clock seconds]

set input [expr {[info exists ::env(HTREE_INPUT)] ? $::env(HTREE_INPUT) : "cts.odb"}]
set output [expr {[info exists ::env(HTREE_OUTPUT)] ? $::env(HTREE_OUTPUT) : "cts_htree.odb"}]
read_db $level_dir/$input

# Drop the access points that an earlier session stored
#
# The ECO stage's whole reroute starts from a database that its first
# session wrote after detailed routing, with 24,523 access points stored.
# The detailed router here then aborted in free() while it wrote its own
# access points back (dbITerm::setAccessPoint, rebuilt top, 8 threads); the
# same database with them removed routed the branches in 109 s. The clock
# tree checkpoint of the routing stage has none stored, so this changes
# nothing there.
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
puts "htree_preroute: [llength $stored_points] stored access points dropped"

# Route with the routing stage's layers and reductions
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.05

# Choose the branches: the H-tree's rule, and every pin on a fixed cell
proc fixed_branch_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "htree_rule" || [llength [$net getBTerms]]} {
      continue
    }
    set fixed 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        set fixed 0
      }
    }
    if {$fixed} {
      lappend nets $net
    }
  }
  return $nets
}
set branches [fixed_branch_nets]
if {![llength $branches]} {
  utl::error FLW 260 "The top has no H-tree branch whose pins are all on fixed cells."
}
set names [lsort [lmap net $branches {$net getName}]]
puts "htree_preroute: [llength $branches] branches: [join $names {, }]"

# Hide every other signal net from both routers
#
# Their old guides go too, since the detailed router reads every guide in
# the database; each later global route writes them anew.
set hidden {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [lsearch -exact $branches $net] >= 0} {
    continue
  }
  $net clearGuides
  $net setSpecial
  lappend hidden $net
}
global_route_with_partition_obstructions -congestion_iterations 50 -verbose
detailed_route \
  -output_drc $level_dir/reports/htree_preroute_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
foreach net $hidden {
  $net clearSpecial
}
if {$violations > 0} {
  utl::error FLW 261 "$violations routing violations on the H-tree branches. See $level_dir/reports/htree_preroute_drc.rpt."
}
write_db $level_dir/$output

# Write each branch's extracted wire capacitance as a load
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef -nets $names $level_dir/reports/htree_branches.spef
set handle [open $level_dir/reports/htree_branches.spef]
set text [read $handle]
close $handle
set ids [dict create]
foreach {all id name} [regexp -all -line -inline {^\*(\d+) (\S+)$} $text] {
  dict set ids $id $name
}
set loads [open $level_dir/htree_loads.tcl w]
puts $loads "# Written by flow/tru_top/htree_preroute.tcl: the extracted wire capacitance (fF)"
puts $loads "# of each H-tree branch routed before the other nets"
set written 0
foreach {all id cap} [regexp -all -line -inline {^\*D_NET \*(\d+) (\S+)} $text] {
  set name [dict get $ids $id]
  set layers [dict create]
  foreach guide [[[ord::get_db_block] findNet $name] getGuides] {
    set box [$guide getBox]
    dict incr layers [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set spans [lmap {layer length} $layers {format "%s %.1f" $layer [expr {$length / 1000.0}]}]
  puts $loads [format "set_load %.3f \[get_nets {%s}\]" [expr {$cap * 1000.0}] $name]
  puts [format "htree_preroute: %-22s %6.2f fF of wire, guides in um: %s" $name [expr {$cap * 1000.0}] [join $spans {, }]]
  incr written
}
close $loads
if {$written != [llength $names]} {
  utl::error FLW 262 "The extraction holds $written of the [llength $names] H-tree branches."
}
puts [format "htree_preroute: done in %d s" [expr {[clock seconds] - $stage_start}]]
