# Top-level clock H-tree

# Find the partitions and their clk pins
proc partition_clock_pins {master_name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst findITerm clk]
    }
  }
  return $found
}
set rbuf_taps [partition_clock_pins tru_rbuf]
set drain_taps [partition_clock_pins tru_drain]
if {[llength $rbuf_taps] != 4 || [llength $drain_taps] != 1} {
  utl::error FLW 240 "The H-tree needs four tru_rbuf and one tru_drain clk pins."
}
set drain_tap [lindex $drain_taps 0]
set partition_boxes {}
foreach tap [concat $rbuf_taps $drain_taps] {
  lappend partition_boxes [[$tap getInst] getBBox]
}

# Return a point in um, moved out of any partition
#
# Clock buffers can stand only in the top's own rows, so a point over a
# partition is moved to the nearest edge of it, 1.5 um outside.
proc free_point {x y} {
  global partition_boxes dbu
  foreach box $partition_boxes {
    set x0 [expr {double([$box xMin]) / $dbu - 1.5}]
    set y0 [expr {double([$box yMin]) / $dbu - 1.5}]
    set x1 [expr {double([$box xMax]) / $dbu + 1.5}]
    set y1 [expr {double([$box yMax]) / $dbu + 1.5}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Return the point at a given length along an L path in um
#
# The path runs vertically first, then horizontally.
proc point_along {from to length} {
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  if {$length <= $rise} {
    return [list $x0 [expr {$y0 + ($y1 > $y0 ? $length : -$length)}]]
  }
  set run [expr {$length - $rise}]
  return [list [expr {$x0 + ($x1 > $x0 ? $run : -$run)}] $y1]
}

proc path_length {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc location_of {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Create a clock buffer at a point in um that drives a new net
proc add_clock_buffer {name master_name point input_net} {
  global block dbu
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [free_point {*}$point] x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc move_clock_buffer {inst point} {
  global dbu
  set master [$inst getMaster]
  lassign [free_point {*}$point] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
}

# Take every sink off clk
#
# The partitions' clk pins are reconnected to the tree's taps, and the top's
# own registers and clock gates to the leaf net below.
set clock_port [$block findBTerm clk]
set clk_net [$clock_port getNet]
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_point [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu}]]
puts [format "htree: clk pin at (%.1f, %.1f), %d top sinks" {*}$port_point [llength $top_sinks]]

# Place the root beside the clk pin
set tree_buffer BUFx16f_ASAP7_75t_L
set root_point [list [lindex $port_point 0] [expr {[lindex $port_point 1] + 2.0}]]
set root [add_clock_buffer htree_root $tree_buffer $root_point $clk_net]
set root_net [output_net $root]

# Return the centre of some pins in um
proc centre_of {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Build the branches to the five taps
#
# The taps face the channel between the arms: the drain's clk on its east
# edge, each return buffer's near its west corner. u_drain, u_rbuf0 and
# u_rbuf2 gather at the west end of the channel, u_rbuf1 and u_rbuf3 where
# it crosses the channel between the columns. A hub buffer stands at the
# centre of each group, and a centre buffer between the hubs drives both,
# so that the path that a tap shares with no other is one wire of about
# 60 um, a hub and a short stub. 5% of OCV on each side of such a path
# moves the taps apart by about a tenth of its delay.
set rbuf_points [lmap tap $rbuf_taps {location_of $tap}]
set rbuf_order [lsort -real -index 1 [lmap tap $rbuf_taps point $rbuf_points {list $tap [lindex $point 0]}]]
set west_taps [concat [list $drain_tap] [lmap entry [lrange $rbuf_order 0 1] {lindex $entry 0}]]
set east_taps [lmap entry [lrange $rbuf_order 2 3] {lindex $entry 0}]
set west_point [centre_of $west_taps]
set east_point [centre_of $east_taps]
set centre_y [expr {([lindex $west_point 1] + [lindex $east_point 1]) / 2}]
proc between_hubs {fraction} {
  global west_point east_point centre_y
  set x [expr {[lindex $west_point 0] + $fraction * ([lindex $east_point 0] - [lindex $west_point 0])}]
  return [list $x $centre_y]
}
set centre [between_hubs 0.5]
set trunk_length [path_length $root_point $centre]
set trunk [add_clock_buffer htree_trunk $tree_buffer [point_along $root_point $centre [expr {$trunk_length / 2}]] $root_net]
set hub [add_clock_buffer htree_centre $tree_buffer $centre [output_net $trunk]]
set west_hub [add_clock_buffer htree_hub_west $tree_buffer $west_point [output_net $hub]]
set east_hub [add_clock_buffer htree_hub_east $tree_buffer $east_point [output_net $hub]]
foreach tap $west_taps {
  $tap connect [output_net $west_hub]
}
foreach tap $east_taps {
  $tap connect [output_net $east_hub]
}
puts [format "htree: west hub (%.1f, %.1f), east hub (%.1f, %.1f), trunk %.1f um" \
  {*}$west_point {*}$east_point $trunk_length]

# Place the leaf taps
#
# The top's clock gates and its free registers get a leaf tap each, so that
# the two kinds can be delayed apart. The gate tap is fed from the trunk,
# which the return buffers share, and placed at the centre of the clock
# gates. The free tap is fed from the root and placed at the centre of the
# free registers. The tree builder builds the trees below them. The taps are
# placed before the hubs are matched, because their inputs load the tree.
set gate_sinks {}
set free_sinks {}
foreach iterm $top_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_sinks $iterm
  } else {
    lappend free_sinks $iterm
  }
}
set gate_point [centre_of $gate_sinks]
set free_point [centre_of $free_sinks]
set gate_leaf [add_clock_buffer htree_leaf_gates $tree_buffer $gate_point [output_net $trunk]]
set free_leaf [add_clock_buffer htree_leaf_free $tree_buffer $free_point $root_net]

# Route the tree on M6 and M7 with double spacing
#
# OpenROAD takes the clock layer range for clock nets that drive no register
# pin, which holds the tree's own nets to M6 and M7. Leaf nets stay on the
# signal layers. The M6 and M7 width table allows nothing between 0.032 and
# 0.16 um, so the rule keeps the minimum width and doubles the spacing, which
# halves the coupling of the long branches.
create_ndr -name htree_rule -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
set tree_buffers [list $root $trunk $hub $west_hub $east_hub]
foreach inst $tree_buffers {
  assign_ndr -ndr htree_rule -net [[output_net $inst] getName]
}
set_wire_rc -clock -layers {M6 M7}

# Measure the nominal arrival at every tap
#
# Derates are taken off until the constraints are read again after the tree.
set_timing_derate -early 1.0 -cell_delay -net_delay
set_timing_derate -late 1.0 -cell_delay -net_delay
set_propagated_clock [all_clocks]
proc tap_arrivals {} {
  global rbuf_taps drain_tap
  set arrivals {}
  foreach tap [concat $rbuf_taps [list $drain_tap]] {
    lappend arrivals [get_property [get_pins [$tap getName /]] arrival_max_rise]
  }
  return $arrivals
}
proc mean_arrival {taps} {
  set sum 0.0
  foreach tap $taps {
    set sum [expr {$sum + [get_property [get_pins [$tap getName /]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $taps]}]
}

# Match the two hubs by the centre buffer's place
#
# Where the centre buffer stands sets how the wire between the hubs is
# shared between their two nets. The search tries both ends of the range
# first, then halves the interval between places of opposite sign until the
# two groups' mean arrivals are within 1 ps.
proc try_centre_fraction {fraction} {
  global hub west_taps east_taps
  move_clock_buffer $hub [between_hubs $fraction]
  detailed_placement
  estimate_parasitics -placement
  set offset [expr {[mean_arrival $west_taps] - [mean_arrival $east_taps]}]
  puts [format "htree: centre buffer at %.2f of the way east, west taps %+.1f ps from the east taps" $fraction $offset]
  return $offset
}
set low 0.25
set high 0.75
set low_offset [try_centre_fraction $low]
set high_offset [try_centre_fraction $high]
set best_fraction [expr {abs($low_offset) < abs($high_offset) ? $low : $high}]
set best_offset [expr {min(abs($low_offset), abs($high_offset))}]
if {$low_offset * $high_offset < 0} {
  for {set step 0} {$step < 8 && $best_offset > 1.0} {incr step} {
    set middle [expr {($low + $high) / 2}]
    set offset [try_centre_fraction $middle]
    if {abs($offset) < $best_offset} {
      set best_offset [expr {abs($offset)}]
      set best_fraction $middle
    }
    if {$offset * $low_offset > 0} {
      set low $middle
      set low_offset $offset
    } else {
      set high $middle
    }
  }
}
move_clock_buffer $hub [between_hubs $best_fraction]
detailed_placement
foreach inst $tree_buffers {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# Print the nominal arrival at each tap
set tap_names [lmap tap [concat $rbuf_taps [list $drain_tap]] {$tap getName /}]
set slow_arrivals [tap_arrivals]
set fast_arrivals [lmap tap $tap_names {get_property [get_pins $tap] arrival_min_rise}]
set handle [open $level_dir/reports/htree.rpt w]
foreach name $tap_names slow $slow_arrivals fast $fast_arrivals {
  set line [format "htree: tap %-12s nominal arrival %.1f ps slow, %.1f ps fast" $name $slow $fast]
  puts $line
  puts $handle $line
}
set tap_spread [expr {[tcl::mathfunc::max {*}$slow_arrivals] - [tcl::mathfunc::min {*}$slow_arrivals]}]
set line [format "htree: nominal tap match %.1f ps at the slow corner" $tap_spread]
puts $line
puts $handle $line
if {$tap_spread > 5.0} {
  utl::warn FLW 241 [format "The nominal tap arrivals differ by %.1f ps, more than 5 ps." $tap_spread]
}

# Hang the top's registers on the leaf taps
#
# The gated nets behind the top's clock gates are listed for the tree
# builder too, or they get no tree.
foreach iterm $gate_sinks {
  $iterm connect [output_net $gate_leaf]
}
foreach iterm $free_sinks {
  $iterm connect [output_net $free_leaf]
}
set leaf_nets [list [[output_net $gate_leaf] getName] [[output_net $free_leaf] getName]]
set gates {}
foreach iterm $gate_sinks {
  set gate [$iterm getInst]
  lappend gates $gate
  lappend leaf_nets [[[$gate findITerm GCLK] getNet] getName]
}
set aclk_net [[$block findBTerm aclk] getNet]
lappend leaf_nets [$aclk_net getName]
detailed_placement

# Build the leaf trees with the signal layers' wire estimate
#
# Their inner nets are routed on the signal layers (flow/tru_top/clock_layers.tcl),
# so the tree builder sizes them for those layers, and they are estimated as
# signals from here on. The H-tree's nets keep the M6 and M7 estimate.
# Leaf clusters are kept to 20 um across: with the builder's default the
# quad input registers' clock pins reached 68 ps of slew at the typical
# corner, against 60 ps. The builder still took clusters of 30 registers
# from the quad input's 521, which lie in a line 150 um long in the channel
# between the arms, and one leaf net spanned 153 um: 92 ps of slew at the
# typical corner on 27 clock pins. Clusters of at most 12 registers keep
# each leaf short along such a line.
source $flow_dir/tru_top/clock_layers.tcl
set_wire_rc -clock -layers {M2 M3 M4}
clock_tree_synthesis \
  -clk_nets $leaf_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 20 \
  -dont_use_dummy_load
detailed_placement

# Split the leaves that the tree builder spread too wide
#
# The cluster limits above do not bind every leaf. In a build from an empty
# checkout, whose placement differed from release 1.1's by a few mirrored
# cells, the builder gave clknet_leaf_41_u_quad_input.data_clk 12 quad input
# registers spread over 141 um of the line in the channel: 62.6 ps of slew
# at the typical corner on four clock pins, against 60 ps. Release 1.1's
# widest leaf spanned 71.5 um, and its clock pins saw at most 31.4 ps there.
# Each leaf whose register clock pins span more than leaf_span um along
# either side is cut at the widest gap along its longer side, again until
# each part spans at most leaf_span; every part but the first gets a copy of
# the leaf buffer, at the part's centre, on the same input net, so that
# every register keeps the same number of levels. The nets into the clock
# gates are left to the step below, which stands their buffers among them.
set leaf_span 80.0

# Return the leaf nets: clock nets driven by a tree buffer whose loads are
# all register clock pins
proc leaf_nets_of_tree {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [output_net $inst]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set sinks {}
        break
      }
      lappend sinks $iterm
    }
    if {[llength $sinks]} {
      lappend leaves [list $inst $sinks]
    }
  }
  return $leaves
}

# Return the larger side in um of the box around some pins
proc pins_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# Cut some pins into parts of at most a span, each at the widest gap
proc cut_pins {iterms span} {
  if {[llength $iterms] < 2 || [pins_span $iterms] <= $span} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[location_of $iterm]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set points [lsort -real -index $axis $points]
  set cut 1
  set widest -1.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    set gap [expr {[lindex $points $i $axis] - [lindex $points [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set low [lmap point [lrange $points 0 [expr {$cut - 1}]] {lindex $point 0}]
  set high [lmap point [lrange $points $cut end] {lindex $point 0}]
  return [concat [cut_pins $low $span] [cut_pins $high $span]]
}

proc split_wide_leaves {span} {
  set split 0
  set added 0
  foreach leaf [leaf_nets_of_tree] {
    lassign $leaf inst sinks
    if {[pins_span $sinks] <= $span} {
      continue
    }
    set before [pins_span $sinks]
    set parts [cut_pins $sinks $span]
    set input_net [[$inst findITerm A] getNet]
    set master_name [[$inst getMaster] getName]
    move_clock_buffer $inst [centre_of [lindex $parts 0]]
    set index 0
    foreach part [lrange $parts 1 end] {
      incr index
      set copy [add_clock_buffer [$inst getName]_part$index $master_name [centre_of $part] $input_net]
      foreach iterm $part {
        $iterm connect [output_net $copy]
      }
      incr added
    }
    incr split
    puts [format "htree: %s spanned %.1f um on %d clock pins, cut into %d parts of %s" \
      [[output_net $inst] getName] $before [llength $sinks] [llength $parts] \
      [join [lmap part $parts {format "%d pins over %.1f um" [llength $part] [pins_span $part]}] ", "]]
  }
  puts "htree: $split leaves wider than $span um split, $added leaf buffers added"
}

# Fail the stage on a leaf wider than the span
proc check_leaf_span {span} {
  set widest 0.0
  set widest_net ""
  foreach leaf [leaf_nets_of_tree] {
    lassign $leaf inst sinks
    if {[llength $sinks] > 1 && [pins_span $sinks] > $widest} {
      set widest [pins_span $sinks]
      set widest_net [[output_net $inst] getName]
    }
  }
  puts [format "htree: widest leaf %s, %.1f um" $widest_net $widest]
  if {$widest > $span} {
    utl::error FLW 251 [format "Leaf %s spans %.1f um, more than %.1f um." $widest_net $widest $span]
  }
}

split_wide_leaves $leaf_span
detailed_placement
check_leaf_span $leaf_span

# Stand each clock gate beside the root of its tree
#
# The tree builder places a gated tree's root buffer by its registers, not
# by the gate that drives it. In release 1.1 the gate of the return buffer
# 1 group happened to stand 3 um from its root; in a build from an empty
# checkout it stood 52 um away, and its ICGx1 took 98 ps to drive that wire
# instead of 38 ps. Its 256 registers came 78 ps later than in release 1.1
# (472.8 ps against 394.7 ps nominal, before pads), every other group was
# padded to them, and flat timing then read the top's registers 113 ps
# after a return buffer's macros (skew limit 100 ps) and hold at SS -14.1 ps
# on the quad inputs. Each gate that drives a single tree buffer is moved
# beside it, so that the gate's own wire is short; its enable net takes the
# length instead, and the routing stage repairs setup on it.
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  set before [location_of [$gate findITerm CLK]]
  move_clock_buffer $gate [location_of [$root findITerm A]]
  puts [format "htree: %s moved from (%.1f, %.1f) beside its tree's root %s at (%.1f, %.1f)" \
    [$gate getName] {*}$before [$root getName] {*}[location_of [$root findITerm A]]]
}
detailed_placement

# Stand the gate tap's tree buffers among the pins that they drive
#
# The tree builder places the buffers of a small tree at the points of its
# own geometric split. Below the gate tap, whose 14 clock gates lie along
# 200 um of the channels, it once put the buffer that drives eight of them
# at (189.1, 116.0), in the channel between u_rbuf0 and u_rbuf1, 30 um north
# of the channel where those gates lie, 70 to 120 um west: its net took
# 286 um of wire, 126 um of it on M2 and M3, 100 ps of wire delay, and the
# gates' registers came 40 to 90 ps after the partitions' registers with
# global routes, which the pads could not take back. Each buffer below the
# gate tap now stands at the centre of the pins that it drives, from the
# gates up, so that each parent follows its children.
proc tree_buffers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        lappend found $inst
        lappend next [output_net $inst]
      }
    }
    set nets $next
  }
  return $found
}
foreach inst [lreverse [tree_buffers_below [output_net $gate_leaf]]] {
  set loads {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  set before [location_of [$inst findITerm Y]]
  move_clock_buffer $inst [centre_of $loads]
  puts [format "htree: %s moved from (%.1f, %.1f) to the centre of its %d loads at (%.1f, %.1f)" \
    [$inst getName] {*}$before [llength $loads] {*}[location_of [$inst findITerm Y]]]
}
detailed_placement
demote_leaf_tree_nets
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# Delay the top's registers to the partitions' registers
#
# A partition register sees the tap arrival plus the partition's own
# insertion behind its clk pin, which its clock tree figures give late at the
# slow corner. Each group of the top's registers, the free ones and those
# behind each clock gate, is brought to that nominal arrival, or to the
# latest group if that is later, by buffers in front of its clock gate or of
# the free tap. The tree builder does not balance the groups against each
# other.
source $flow_dir/tru_top/leaf_balance.tcl
lassign [partition_register_arrival] leaf_target tap_mean internal_latency
set group_means [list [mean_below [output_net $free_leaf]]]
foreach gate $gates {
  lappend group_means [mean_below [[$gate findITerm GCLK] getNet]]
}
set latest_group [tcl::mathfunc::max {*}$group_means]
set line [format "htree: partition registers at %.1f ps nominal (tap %.1f ps and %.1f ps inside), latest top group at %.1f ps" \
  $leaf_target $tap_mean $internal_latency $latest_group]
puts $line
puts $handle $line
set leaf_target [expr {max($leaf_target, $latest_group)}]

set pads [pad_clock_path [list [get_pins htree_leaf_free/A]] \
  [list mean_below [output_net $free_leaf]] $leaf_target [point_along $free_point $root_point 3.0] htree_free_pad]
set line [format "htree: free registers at %.1f ps nominal with %d pad buffers" [mean_below [output_net $free_leaf]] $pads]
puts $line
puts $handle $line
set gate_index 0
foreach gate $gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  lassign [location_of [$gate findITerm CLK]] gate_x gate_y
  set pads [pad_clock_path [list [get_pins [$gate getName]/CLK]] [list mean_below $gate_net] $leaf_target \
    [list [expr {$gate_x + 2.0}] $gate_y] htree_gate_${gate_index}_pad]
  incr gate_index
  set line [format "htree: registers behind %s at %.1f ps nominal with %d pad buffers" [$gate getName] [mean_below $gate_net] $pads]
  puts $line
  puts $handle $line
}

# Balance aclk to the top's clk registers
set aclk_port [$block findBTerm aclk]
lassign [$aclk_port getFirstPinLocation] found aclk_x aclk_y
set aclk_loads [lmap iterm [[$aclk_port getNet] getITerms] {get_pins [$iterm getName /]}]
set aclk_pads [pad_clock_path $aclk_loads {lindex [register_arrival_stats aclk] 1} [lindex [register_arrival_stats clk] 1] \
  [list [expr {double($aclk_x) / $dbu}] [expr {double($aclk_y) / $dbu + 3.0}]] htree_aclk_pad]
set line [format "htree: %d aclk pad buffers, aclk registers at %.1f ps nominal" $aclk_pads [lindex [register_arrival_stats aclk] 1]]
puts $line
puts $handle $line
close $handle
