# Clock tree stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
source $flow_dir/clock_tools.tcl
set_thread_count $threads
set sdc_file [file join [file dirname $flow_dir] constraints $level.sdc]
set stage_start [clock seconds]

# Open the placed checkpoint with both corners
#
# Hold is repaired here for the first time, so the fast views are loaded
# beside the slow ones.
read_db $level_dir/place.odb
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

# Read the constraints with ideal clocks
set ::env(FREE_SCAN_ENABLE) 1
set ::clock_tree_built 0
read_sdc $sdc_file

set top_layer [expr {$level eq "tru_top" ? "M7" : "M5"}]
set clock_layers [expr {$level eq "tru_top" ? "M6-M7" : "M4-M5"}]
set_routing_layers -signal M2-$top_layer -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {$level eq "tru_top"} {
  # Build the H-tree, the leaf trees and the aclk tree
  source $flow_dir/htree.tcl
} else {
  # Take the macro clock pins off the clock net
  #
  # The tree builder would put the macros on a macro tree of their own, clocked
  # well apart from the registers. They are hung on the register tree after it
  # is built instead.
  set macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin_name {rclk wclk} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 201 "Macro [$inst getName] has no connected $pin_name pin."
      }
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
  puts "cts: [llength $macro_clock_pins] macro clock pins taken off the clock net"

  # Build the register tree
  #
  # The tree takes LVT buffers, the flops' own flavor, so that clock and data
  # cells track each other across corners. Dummy loads are left out because
  # the tree builder cannot find their masters with two corners loaded
  # (CTS-0118).
  set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  #
  # Levels are balanced across the clock gates. Without it the drain's
  # read-data registers behind their gates came 52 ps after the register
  # mean, and its port registers missed the port skew limit.
  clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_L \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -balance_levels \
    -dont_use_dummy_load \
    -repair_clock_nets
}

# Legalize the clock buffers
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Remove the buffers that a moved feed left without a load
#
# They are the tree builder's level-balancing delay buffers on a clock
# gate's old feed.
proc remove_idle_clock_buffers {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return
    }
    set input_net [[$inst findITerm A] getNet]
    puts "cts: clock buffer [$inst getName] left without a load, removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Feed a clock input from the free tree net that brings its sinks closest
# to a target
#
# The target and the sinks' mean arrival are the caller's commands, taken
# again in every trial, since the new load moves the registers' mean a
# little. Each free net is ranked by a prediction: its driver's arrival plus
# the delay from the input to the sinks that the input's present feed shows
# (or that a first trial on the best guess shows), and 1 ps for each 4 um
# between the driver and the input. The two best below the target, the best
# above it and the present feed are then tried in turn by timing. The input
# keeps the trial whose sinks came closest to the target, counting half of
# an early miss, which pad buffers then take up (pad_clock_path), and 1 ps
# for each 10 um between the driver and the input, which routing lengthens
# beyond the placement estimate. The tree's levels stand about 40 ps apart,
# so a feed alone can miss by 20 ps. A search that kept its last pass and
# had no pads once left the drain's metadata read pins 24 ps late of their
# target, and 14 ps more after routing, which took the partition's register
# skew over its limit.
proc feed_clock_input {input nets delay target_command mean_command pad_prefix} {
  global block dbu
  lassign [$input getAvgXY] found input_x input_y
  set sources [dict create]
  set present [$input getNet]
  foreach net [concat $nets [expr {$present eq "NULL" ? {} : [list $present]}]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      if {![llength [$net getBTerms]]} {
        continue
      }
      set arrival 0.0
      lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found driver_x driver_y
    } else {
      set arrival [get_property [get_pins [$driver getName /]] arrival_max_rise]
      lassign [$driver getAvgXY] found driver_x driver_y
    }
    set distance [expr {(abs($driver_x - $input_x) + abs($driver_y - $input_y)) / double($dbu)}]
    dict set sources $net [list $arrival $distance]
  }
  set rank {{delay target} {
    upvar 1 sources sources
    set early {}
    set late {}
    dict for {net source} $sources {
      lassign $source arrival distance
      set predicted [expr {$arrival + $delay}]
      set entry [list [expr {abs($predicted - $target) + 0.25 * $distance}] $net]
      if {$predicted <= $target} {
        lappend early $entry
      } else {
        lappend late $entry
      }
    }
    return [list [lsort -real -index 0 $early] [lsort -real -index 0 $late]]
  }}
  set trials {}
  if {$present eq "NULL"} {
    # calibrate the delay on the best guess
    lassign [apply $rank $delay [uplevel 1 $target_command]] early late
    set guess [lindex [lsort -real -index 0 [concat [lrange $early 0 0] [lrange $late 0 0]]] 0 1]
    $input connect $guess
    estimate_parasitics -placement
    lappend trials $guess
  } else {
    lappend trials $present
  }
  set delay [expr {[uplevel 1 $mean_command] - [lindex [dict get $sources [$input getNet]] 0]}]
  lassign [apply $rank $delay [uplevel 1 $target_command]] early late
  foreach entry [concat [lrange $early 0 1] [lrange $late 0 0]] {
    if {[lindex $entry 1] ni $trials} {
      lappend trials [lindex $entry 1]
    }
  }
  set best_cost 1e30
  foreach net $trials {
    if {[$input getNet] ne $net} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
    }
    set mean [uplevel 1 $mean_command]
    set target [uplevel 1 $target_command]
    set error [expr {$mean - $target}]
    # pads (below) can take an early feed to the target
    set cost [expr {($error < -3.0 ? -0.5 * $error : abs($error)) + 0.1 * [lindex [dict get $sources $net] 1]}]
    puts [format "cts: trial %s from %s, sinks at %.1f ps for %.1f ps" [$input getName /] [$net getName] $mean $target]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $mean $target]
    }
  }
  lassign $best net mean target
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
  }
  set location [list [expr {double($input_x) / $dbu}] [expr {double($input_y) / $dbu}]]
  set pads [pad_clock_path [list [get_pins [$input getName /]]] $mean_command $target $location $pad_prefix]
  puts [format "cts: %s fed from %s and %d pad buffers, its sinks at %.1f ps for a target of %.1f ps, best of %d trials" \
    [$input getName /] [$net getName] $pads [uplevel 1 $mean_command] $target [llength $trials]]
  return $present
}

# Feed a clock gate from the free tree net that clocks its registers at a
# target: the registers' mean arrival less the advance
#
# The gate's own delay and its tree's are kept; only the gate's input moves.
proc feed_clock_gate {gate_name advance pad_prefix} {
  global block
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 202 "Clock gate $gate_name is missing."
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set nets {}
  foreach net [free_clock_nets [$block findNet clk]] {
    if {![string match clknet_macro_* [$net getName]]} {
      lappend nets $net
    }
  }
  set old_net [feed_clock_input [$gate findITerm CLK] $nets 0.0 \
    [list expr "\[lindex \[register_arrival_stats clk\] 1\] - $advance"] [list mean_below $gated_net] \
    $pad_prefix]
  if {[[$gate findITerm CLK] getNet] ne $old_net} {
    remove_idle_clock_buffers $old_net
    estimate_parasitics -placement
  }
}

if {$level eq "tru_drain"} {
  # Clock the return path's gated registers ahead of the mean
  #
  # Each bit of read data passes three registers without logic between them:
  # the return capture behind its partition's gate, the lane register behind
  # the assembly gate and the write register behind the emit gate, which
  # drives an rf_wr_data pin. The tree builder's level balancing puts two or
  # three delay buffers ahead of each return gate, and with them the captures
  # came up to 5 ps after the mean at FF, so that each return-data input
  # needed more delay than its port delay cell gives (global_place.tcl). The
  # captures are clocked 30 ps ahead of the mean, the lane registers 40 and
  # the write registers 15. In trials on one placement, with the port delay
  # cells and the constraints' credit for the stations' clock-to-output,
  # these advances took the clock tree stage's hold buffers from 6.8% to 6.1%
  # of the cell area, against 7.3% without any of the three.
  #
  # Advances in ps of the late arrival with both corners loaded, the slow
  # corner's.
  set return_gate_advances {
    {u_return.g_return\[0\].u_return_gate.u_icg} 30
    {u_return.g_return\[1\].u_return_gate.u_icg} 30
    {u_return.g_return\[2\].u_return_gate.u_icg} 30
    {u_return.g_return\[3\].u_return_gate.u_icg} 30
    u_return.u_assemble_gate.u_icg 40
    u_return.u_emit_gate.u_icg 15
  }
  set index 0
  foreach {gate_name advance} $return_gate_advances {
    feed_clock_gate $gate_name $advance clkpad_gate$index
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
}

# Hang a set of macro clock pins on the register tree
#
# Each pin gets a buffer of its own beside it, all driven by one branch
# buffer at their centre. The branch is fed from the free clk tree net that
# brings the pins closest to the registers' mean arrival less the advance. A
# gated net is never used, because the macros must see every clock edge, and
# neither is another macro branch.
# Each macro clock pin loads 25 fF, so the buffers are strong ones.
proc hang_macro_pins {pins advance name} {
  global block dbu
  set free_nets {}
  foreach net [free_clock_nets [$block findNet clk]] {
    if {![string match clknet_macro_* [$net getName]]} {
      lappend free_nets $net
    }
  }
  set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

  # Place a buffer at each pin
  set branch [odb::dbInst_create $block $branch_master clk${name}_branch]
  set branch_net [odb::dbNet_create $block clknet_${name}_branch]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  set index 0
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $pin_master clk${name}_$index]
    set net [odb::dbNet_create $block clknet_${name}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$pin_x - [$pin_master getWidth] / 2}] $pin_y
    $buffer setPlacementStatus PLACED
    incr sum_x $pin_x
    incr sum_y $pin_y
    incr index
  }
  $branch setLocation [expr {$sum_x / $index}] [expr {$sum_y / $index}]
  $branch setPlacementStatus PLACED
  detailed_placement

  # Feed the branch from the best free tree net
  #
  # The first trial guesses 80 ps from the branch's input to the pins.
  set sta_pins [lmap pin $pins {get_pins [$pin getName /]}]
  feed_clock_input [$branch findITerm A] $free_nets 80.0 \
    [list expr "\[lindex \[register_arrival_stats clk\] 1\] - $advance"] \
    [list pin_mean $sta_pins] clkpad_$name
  set arrivals [lmap pin $sta_pins {get_property $pin arrival_max_rise}]
  puts [format "cts: %s pins at %.1f to %.1f ps" $name \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc pin_mean {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

if {$level ne "tru_top"} {
  # Hang the macros on the register tree
  #
  # The write and read clock pins take separate branches. The write pins of
  # a return buffer are clocked 60 ps before the registers' mean, so that its
  # 640 write inputs, which come from its own hold registers, meet the
  # macros' 50 ps hold time with few hold buffers. The drain's one macro
  # takes 30 ps, since its registers spread further about the mean and the
  # macro counts in the partition's skew. A return buffer's read address
  # comes straight from its pins within the port budget. The drain's read
  # address comes from its pick in the same cycle, its longest path, with
  # over 40 ps of hold slack at FF, so its read pins are clocked 20 ps after
  # the registers' mean; the read data keeps over 120 ps of setup slack. A
  # return buffer's read pins are clocked 40 ps early: its
  # read branch gains less than the register tree from the slow to the fast
  # corner, and at 10 ps early its read pins came 22 ps late at the fast
  # corner after global routing, where the read inputs missed hold by 21 ps
  # with over 200 ps of setup slack left.
  set write_pins {}
  set read_pins {}
  foreach {rclk wclk} $macro_clock_pins {
    lappend read_pins $rclk
    lappend write_pins $wclk
  }
  set write_advance [expr {$level eq "tru_drain" ? 30.0 : 60.0}]
  hang_macro_pins $write_pins $write_advance macro_write
  set read_advance [expr {$level eq "tru_rbuf" ? 40.0 : -20.0}]
  hang_macro_pins $read_pins $read_advance macro_read
}

if {$level ne "tru_top"} {
  # Buffer the clock input
  #
  # The clk pin drives one buffer beside it, so the constraints' driving cell
  # adds the same few ps in both partitions and the latency match below
  # compares what the H-tree taps will see. A pin that drives a root buffer
  # far inside the block costs up to 40 ps in the driving cell alone.
  set clock_port [$block findBTerm clk]
  lassign [$clock_port getFirstPinLocation] found port_x port_y
  set port_location [list [expr {double($port_x) / $dbu}] [expr {double($port_y) / $dbu + 2.0}]]
  set load_pins [lmap iterm [[$clock_port getNet] getITerms] {get_pins [$iterm getName /]}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load_pins -buffer_name clkinput -location $port_location
  detailed_placement
  estimate_parasitics -placement
}

# Match the partitions' latencies
#
# Both partitions hang on H-tree taps of equal delay, so their registers must
# see the same insertion from their clk pins. The drain, with six times the
# registers of a return buffer, has the deeper tree. The return buffer reads
# the drain's mean register arrival from the drain's clock tree figures and
# adds buffers between its clk pin and its tree. A buffer is kept only if it
# brings the mean closer, and the smaller cells then refine the match to a
# few ps.
if {$level eq "tru_rbuf"} {
  set reference [read_clock_keys $build/tru_drain/reports/cts_clock.txt]
  set target_mean [dict get $reference clk_late_mean_ps]
  set load_pins [lmap iterm [[$clock_port getNet] getITerms] {get_pins [$iterm getName /]}]
  set pad_count [pad_clock_path $load_pins {lindex [register_arrival_stats clk] 1} $target_mean \
    $port_location clkpad]
  detailed_placement
  estimate_parasitics -placement
  set mean [lindex [register_arrival_stats clk] 1]
  puts [format "cts: %d pad buffers, register mean %.1f ps against the drain's %.1f ps" $pad_count $mean $target_mean]
}

# Time with the built tree
#
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage_timing "cts before repair" $level_dir/reports/cts_pre_repair.rpt

# Repair setup, then hold at both corners
#
# HB delay cells are free for hold repair (see the dont-use list), which holds
# the macro inputs with fewer cells than plain buffers. A delay cell goes
# only where 30 ps of setup slack remain: without that margin three HB4
# cells on a drain allocation input left it 37 ps short of setup.
#
# The top repairs hold only from the routing stage on. Its register clusters'
# arrivals here, by placement estimates, are not those that the routing
# stage gives them after its balance with global routes: on a rebuilt top a
# quad return register was clocked here 170 ps after the return register
# that feeds it, and 8 ps after it at the routing stage. The hold repair here
# put in 7.7% of the cell area in delay cells against that spread, which
# later stages cannot take out.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
if {$level ne "tru_top"} {
  repair_timing -hold -hold_margin 10 -setup_margin 30 -max_buffer_percent 25 -verbose
}

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and the timing
estimate_parasitics -placement
report_stage_timing "cts" $level_dir/reports/cts.rpt
report_clock_tree $level_dir/reports/cts_clock.rpt $level_dir/reports/cts_clock.txt
puts [format "cts: done in %d s" [expr {[clock seconds] - $stage_start}]]

write_db $level_dir/cts.odb
