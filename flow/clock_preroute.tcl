# Route the clock trunks before any other net of a level
#
# The routing stage starts this script as a session of its own. It reads the
# clock tree checkpoint, routes the trunk nets of the level's clock trees,
# and writes cts_preroute.odb with them routed in detail. The global router
# skips a net that has wires, and the detailed router keeps them, so every
# later global route of the stage routes the other nets around the trunks.
# Each routed trunk carries the property routed_ahead, by which the later
# stages know it.
#
# The trunks:
# - At the top, the nets of the H-tree whose every pin sits on a cell that
#   the legalizer does not move (the branch point, the two hubs and the
#   partitions' clk pins).
# - In a partition, every clock net without a non-default rule and without a
#   port that drives only clock buffers and clock gates, that is, every net
#   of the tree above its leaf buffers but the root net. Their cells are
#   made FIRM here, so that no later legalization moves them.
#
# Why, at the top: with every net routed together, the second global route
# after repair took the west branch from the branch point (129, 90 um) to
# the west hub (72, 88 um) east to x = 191 um, down to y = 35 um over a
# return buffer, west and up again: 351 um of wire for 128 um of distance,
# because the channel between the arms and the return buffers' upper M6
# tracks are full of the rs_data bus. Every partition's clock pin then came
# 104 ps later at SS than after the first global route (161 ps to 265 ps),
# while the top's own registers, fed from the trunk, did not move, and the
# top missed setup by 101 ps on the drain's event outputs and hold by 53 ps
# at FF on the drain's inputs.
#
# Why, in a partition: the global route of the drain needs 16 rounds of
# rip-up to clear its overflow, and the trunks, held to M4 and M5, take
# their detours there. In a build from an empty checkout the branch net of
# the fourth return group's tree took 89.5 um of M5 guides against 69.0 um in
# release 1.1, and the net into its clock gate 84.4 um against 59.3 um, from
# the same placement of their cells; the gate's registers came 24 ps later at
# SS, and the drain's port register skew rose from 27.8 ps to 54.2 ps
# against 45.5 ps.
#
# A net with wires has no global route, so the global-route estimate gives it
# no wire at all (the partitions' clk pins then read 92 ps at SS instead of
# 112). This script therefore writes each routed trunk's extracted wire
# capacitance as a set_load command into preroute_loads.tcl, which the
# routing stage reads after its constraints. With those loads the clk pins
# read within 2 ps of the extracted branches (113.3 ps against 111.7 ps at
# SS, 56.9 ps against 56.1 ps at FF, on the drain's pin in a trial on the top
# of commit 62b1202). The stage takes the loads off again before it reads
# its own extraction.
#
# It must be a session of its own: the detailed router finds the pins'
# access points once a session, and here every other net is hidden from it.
# It reads the clock tree checkpoint, which holds no stored access points.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
set_thread_count $threads
if {$level eq "tru_top"} {
  source $flow_dir/tru_top/partition_model.tcl
}
set stage_start [clock seconds]
read_db $level_dir/cts.odb


# Route with the routing stage's layers and reductions (common.tcl)
set_level_routing_resources

# Choose the top's branches: the H-tree's rule, and every pin on a fixed cell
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

# Choose a partition's trunks: clock nets that drive only clock buffers and
# clock gates, without a rule or a port, and make their cells FIRM
proc partition_trunk_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set trunk 0
      }
    }
    if {$trunk && [llength [$net getITerms]] > 1} {
      lappend nets $net
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
  return $nets
}

if {$level eq "tru_top"} {
  set branches [fixed_branch_nets]
} else {
  set branches [partition_trunk_nets]
}
if {![llength $branches]} {
  utl::error FLW 260 "$level has no clock trunk to route ahead."
}
set names [lsort [lmap net $branches {$net getName}]]
puts "clock_preroute: [llength $branches] trunks: [join $names {, }]"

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
if {$level eq "tru_top"} {
  global_route_with_partition_obstructions -congestion_iterations 50 -verbose
} else {
  global_route -congestion_iterations 50 -verbose
}
detailed_route \
  -output_drc $level_dir/reports/clock_preroute_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
foreach net $hidden {
  $net clearSpecial
}
if {$violations > 0} {
  utl::error FLW 261 "$violations routing violations on the clock trunks. See $level_dir/reports/clock_preroute_drc.rpt."
}
foreach net $branches {
  odb::dbBoolProperty_create $net routed_ahead 1
}
write_db $level_dir/cts_preroute.odb

# Write each trunk's extracted wire capacitance as a load
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef -nets [join $names] $level_dir/reports/preroute_trunks.spef
set handle [open $level_dir/reports/preroute_trunks.spef]
set text [read $handle]
close $handle
# The parasitics escape the hierarchy's dots as well as the brackets, so
# each name is matched with its escapes taken out.
set by_plain_name [dict create]
foreach net $branches {
  dict set by_plain_name [string map {\\ {}} [$net getName]] $net
}
set ids [dict create]
foreach {all id name} [regexp -all -line -inline {^\*(\d+) (\S+)$} $text] {
  set plain [string map {\\ {}} $name]
  if {[dict exists $by_plain_name $plain]} {
    dict set ids $id [dict get $by_plain_name $plain]
  }
}
set loads [open $level_dir/preroute_loads.tcl w]
puts $loads "# Written by flow/clock_preroute.tcl: the extracted wire capacitance (fF)"
puts $loads "# of each clock trunk routed before the other nets"
set written 0
foreach {all id cap} [regexp -all -line -inline {^\*D_NET \*(\d+) (\S+)} $text] {
  if {![dict exists $ids $id]} {
    utl::error FLW 263 "The extraction holds net *$id, which is not a clock trunk."
  }
  set net [dict get $ids $id]
  set name [$net getName]
  set layers [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr layers [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
  set spans [lmap {layer length} $layers {format "%s %.1f" $layer [expr {$length / 1000.0}]}]
  puts $loads [format "set_load %.3f \[get_nets {%s}\]" [expr {$cap * 1000.0}] $name]
  puts [format "clock_preroute: %-22s %6.2f fF of wire, guides in um: %s" $name [expr {$cap * 1000.0}] [join $spans {, }]]
  incr written
}
close $loads
if {$written != [llength $names]} {
  utl::error FLW 262 "The extraction holds $written of the [llength $names] clock trunks."
}
puts [format "clock_preroute: done in %d s" [expr {[clock seconds] - $stage_start}]]
