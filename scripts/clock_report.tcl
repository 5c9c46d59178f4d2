# Clock tree report

set script_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set flat [expr {[info exists ::env(FLAT)] && $::env(FLAT)}]
set damage [expr {[info exists ::env(DAMAGE)] && $::env(DAMAGE)}]

# Limits of the specification, in ps
set insertion_limit 595.0
set skew_limit 100.0
set tap_spread_limit 20.0

set failures 0
proc report_item {item passed message} {
  global failures
  if {$passed} {
    puts "PASS $item: $message"
  } else {
    puts "FAIL $item: $message"
    incr failures
  }
}

proc finish {} {
  global failures level corner mode
  if {$failures} {
    puts "clock_report: FAIL, $level, $mode at $corner, $failures failures"
    exit 1
  }
  puts "clock_report: PASS, $level, $mode at $corner"
  exit 0
}

# Record the clock-path slew limits as the SDC sets them
# The SDC is read through this procedure, which notes each -clock_path limit by clock.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -not -glob $args -*] 0]
    foreach clock [lindex $args end] {
      if {[catch {get_name $clock} name]} {
        set name $clock
      }
      dict set clock_slew_limits $name $value
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Choose the mode for the SDC
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which would leave
# every gated sink without an arrival, so scan_en stays free in the shift mode. The tree's
# delays do not depend on it.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {$mode eq "shift"} {
  set ::env(FREE_SCAN_ENABLE) 1
}

# Load the design
# A partition or the top alone comes from its database, with the partitions as blocks at
# the top. FLAT=1 loads the top with both levels' netlists and parasitics instead.
if {$flat} {
  if {$level ne "tru_top"} {
    puts "FAIL setup: FLAT=1 serves tru_top only"
    exit 1
  }
  source [file join $script_dir flat_load.tcl]
  foreach failure $load_failures {
    report_item parasitics 0 $failure
  }
} else {
  source [file join [file dirname $script_dir] flow common.tcl]
  set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
  set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$level_dir/$stage.odb"}]
  if {![file exists $database]} {
    report_item database 0 "$database is missing"
    finish
  }
  if {$corner ni $flow_corners || $mode ni {func shift}} {
    puts "FAIL setup: corner $corner or mode $mode is unknown"
    exit 1
  }
  suppress_message STA 1212
  set_thread_count $threads
  read_db $database
  read_platform_liberty $corner
  if {$level eq "tru_top"} {
    foreach partition $partitions {
      set view $build/$partition/${partition}_$corner.lib
      if {![file exists $view]} {
        report_item views 0 "$view is missing"
        finish
      }
      read_liberty -corner $corner $view
    }
  }
  set_wire_estimates
  set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname $script_dir] constraints $level.sdc]}]
  read_sdc $sdc_file

  # Read the extraction of the final database, estimates before routing
  # Only final.odb has an extraction that is known to belong to it, so another database
  # given at the final stage fails. When no extraction is read the figures below still
  # come out, on placement estimates, under the failed item.
  if {$stage eq "final"} {
    set load_failures {}
    set message_prefix clock_report
    source [file join $script_dir parasitics.tcl]
    if {[file normalize $database] ne [file normalize $level_dir/final.odb]} {
      report_item parasitics 0 "no extraction is known to belong to $database, only to $level_dir/final.odb"
      finish
    }
    if {[catch {level_sources $level final [dict get {slow SS fast FF} $corner]} sources]} {
      report_item parasitics 0 "$sources, so no parasitics were read"
      finish
    }
    lassign $sources netlist spef source
    puts "clock_report: parasitics of $level from $source"
    if {[read_level_parasitics $spef $level]} {
      check_annotation
    } else {
      estimate_parasitics -placement
      puts "note: parasitics estimated from placement, since no extraction was read"
    }
    foreach failure $load_failures {
      report_item parasitics 0 $failure
    }
    if {![llength $load_failures]} {
      report_item parasitics 1 "$spef read without warnings, with every loaded net annotated"
    }
  } else {
    estimate_parasitics -placement
    puts "note: parasitics estimated from placement"
  }
}
puts "clock_report: $level, $mode mode at $corner[expr {$flat ? ", flat" : ""}][expr {$damage ? ", damaged copy" : ""}]"

# Return the pin that feeds a pin in the clock network, through a wire or a cell
proc clock_fanin {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set from [$edge from_pin]
    if {[sta::is_clock $from]} {
      set found $from
      break
    }
  }
  $edges finish
  return $found
}

# Return the pins from the clock port down to a pin, and the buffers and inverters on the way
# The walk goes up to the first pin already known, so every branch of the tree is walked once.
# It is a loop rather than a recursion, since a tree can be over a thousand stages deep.
proc clock_path {pin} {
  global path_cache
  set walk {}
  set current $pin
  while {$current ne "" && ![info exists path_cache([get_full_name $current])]} {
    lappend walk $current
    if {[llength $walk] > 100000} {
      return [list [list $pin] 0]
    }
    set current [clock_fanin $current]
  }
  if {$current eq ""} {
    set path {}
    set stages 0
  } else {
    lassign $path_cache([get_full_name $current]) path stages
  }
  foreach step [lreverse $walk] {
    lappend path $step
    if {[$step is_driver] && ![$step is_top_level_port]
        && [regexp {^(BUF|INV|CKINV|HB)} [get_property [$step instance] ref_name]]} {
      incr stages
    }
    set path_cache([get_full_name $step]) [list $path $stages]
  }
  return $path_cache([get_full_name $pin])
}

proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early {pin} {
  return [get_property $pin arrival_min_rise]
}

# Collect the clock sinks: flop clock pins and the macros' read and write clocks
# Clock gates and partitions are not sinks. A partition's clock pin is a tap.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || $master in {tru_rbuf tru_drain}} {
    continue
  }
  lappend sinks $pin
}
foreach pin [concat [get_pins -quiet -hierarchical */rclk] [get_pins -quiet -hierarchical */wclk]] {
  lappend sinks $pin
}
set sinks [lsort -unique $sinks]
set taps {}
if {$level eq "tru_top" && !$flat} {
  foreach instance {u_rbuf0 u_rbuf1 u_rbuf2 u_rbuf3 u_drain} {
    set tap [get_pins -quiet $instance/clk]
    if {$tap eq ""} {
      report_item taps 0 "no clock pin on $instance"
      finish
    }
    lappend taps $tap
  }
}
if {![llength $sinks]} {
  report_item sinks 0 "no flop or macro clock pins found"
  finish
}

# Slow one branch down in the damaged copy
# Every buffer between the clock port and the first tap, or the first sink, becomes a weak
# delay cell, which must break insertion, skew, tap spread and slew.
if {$damage} {
  set victim [expr {[llength $taps] ? [lindex $taps 0] : [lindex $sinks 0]}]
  lassign [clock_path $victim] path stages
  set replaced 0
  foreach pin $path {
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      set instance [$pin instance]
      if {[regexp {^BUF.*_ASAP7_75t_(L|R|SL)$} [get_property $instance ref_name] -> flavor]} {
        replace_cell [get_full_name $instance] HB1xp67_ASAP7_75t_$flavor
        incr replaced
      }
    }
  }
  puts "note: $replaced clock buffers above [get_full_name $victim] replaced by delay cells"
  array unset path_cache
  if {!$flat && $stage ne "final"} {
    estimate_parasitics -placement
  }
}

# Check that a clock tree exists
# Every sink and tap must sit behind at least one buffer or inverter from its clock port.
# The flat view spans two netlists and is judged on each level's own run.
if {!$flat} {
  set bare {}
  set untraced {}
  foreach pin [concat $sinks $taps] {
    lassign [clock_path $pin] path stages
    if {![[lindex $path 0] is_top_level_port]} {
      lappend untraced [get_full_name $pin]
    } elseif {$stages == 0} {
      lappend bare [get_full_name $pin]
    }
  }
  set message "[llength $sinks] sinks and [llength $taps] taps traced to the clock port through buffers"
  if {[llength $bare]} {
    set message "[llength $bare] of [expr {[llength $sinks] + [llength $taps]}] sinks and taps have no buffer from the clock port, first [lindex $bare 0]"
  }
  if {[llength $untraced]} {
    append message ", [llength $untraced] not traced to a port, first [lindex $untraced 0]"
  }
  report_item clock_tree [expr {![llength $bare] && ![llength $untraced]}] $message
}

# Check insertion delay and skew by clock
# Insertion counts from the clock port, so the port's driving cell is left out. Skew is the
# spread of the late arrivals over the clock's sinks.
set by_clock [dict create]
set no_clock {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend no_clock [get_full_name $pin]
  }
  foreach clock $clocks {
    dict lappend by_clock [get_name $clock] $pin
  }
}
if {[llength $no_clock]} {
  report_item clocked_sinks 0 "[llength $no_clock] sinks reached by no clock, first [lindex $no_clock 0]"
}
foreach clock_name [lsort [dict keys $by_clock]] {
  set port_arrival 0.0
  foreach source [get_property [get_clocks $clock_name] sources] {
    set port_arrival [late $source]
  }
  set longest -1e9
  set shortest 1e9
  set unclocked {}
  foreach pin [dict get $by_clock $clock_name] {
    set arrival [expr {[late $pin] - $port_arrival}]
    if {abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    if {$arrival > $longest} {
      set longest $arrival
      set longest_pin $pin
    }
    if {$arrival < $shortest} {
      set shortest $arrival
      set shortest_pin $pin
    }
  }
  if {[llength $unclocked]} {
    report_item arrival/$clock_name 0 "[llength $unclocked] sinks have no arrival from $clock_name, first [lindex $unclocked 0]"
    continue
  }
  set count [llength [dict get $by_clock $clock_name]]
  report_item insertion/$clock_name [expr {$longest <= $insertion_limit}] \
    [format "%.1f ps at %s, late-derated, over %d sinks, limit %.0f ps" $longest [get_full_name $longest_pin] $count $insertion_limit]
  report_item skew/$clock_name [expr {$longest - $shortest <= $skew_limit}] \
    [format "%.1f ps, from %.1f ps at %s to %.1f ps at %s, limit %.0f ps" \
       [expr {$longest - $shortest}] $shortest [get_full_name $shortest_pin] $longest [get_full_name $longest_pin] $skew_limit]
}

# Check the tap spread at the top
# For each ordered pair of taps, the late arrival at one minus the early arrival at the
# other, less the pessimism on their common path up to the pin where the branches part.
if {[llength $taps]} {
  foreach tap $taps {
    lassign [clock_path $tap] path stages
    set tap_path([get_full_name $tap]) $path
    puts [format "note: tap %s late %.1f ps, early %.1f ps, %d buffer stages" [get_full_name $tap] [late $tap] [early $tap] $stages]
  }
  set spread -1e9
  foreach first $taps {
    foreach second $taps {
      if {$first eq $second} {
        continue
      }
      set path_a $tap_path([get_full_name $first])
      set path_b $tap_path([get_full_name $second])
      set common ""
      for {set index 0} {$index < min([llength $path_a], [llength $path_b])} {incr index} {
        if {[lindex $path_a $index] ne [lindex $path_b $index]} {
          break
        }
        set common [lindex $path_a $index]
      }
      set credit 0.0
      if {$common ne ""} {
        set credit [expr {[late $common] - [early $common]}]
      }
      set value [expr {[late $first] - [early $second] - $credit}]
      if {$value > $spread} {
        set spread $value
        set spread_pair "[get_full_name $first] late against [get_full_name $second] early, branching at [expr {$common eq "" ? "no common pin" : [get_full_name $common]}]"
      }
    }
  }
  report_item tap_spread [expr {$spread <= $tap_spread_limit}] \
    [format "%.1f ps, %s, limit %.0f ps" $spread $spread_pair $tap_spread_limit]

  # Describe each tap's own branch below the pin that all taps share
  # The unshared delay is what the derates act on; the wire is the half perimeter of the
  # pins of each net on the branch, read from the database when one is loaded.
  set shared_pin ""
  set first_path $tap_path([get_full_name [lindex $taps 0]])
  for {set index 0} {$index < [llength $first_path]} {incr index} {
    set candidate [lindex $first_path $index]
    set everywhere 1
    foreach tap $taps {
      if {[lindex $tap_path([get_full_name $tap]) $index] ne $candidate} {
        set everywhere 0
      }
    }
    if {!$everywhere} {
      break
    }
    set shared_pin $candidate
  }
  if {$shared_pin ne ""} {
    foreach tap $taps {
      set path $tap_path([get_full_name $tap])
      set below [lrange $path [expr {[lsearch -exact $path $shared_pin] + 1}] end]
      set wire 0.0
      set wire_known [expr {!$flat}]
      if {$wire_known} {
        set block [ord::get_db_block]
        set seen {}
        foreach step $below {
          if {[get_property $step direction] ne "input"} {
            continue
          }
          set net_name [get_full_name [get_nets -of_objects $step]]
          if {$net_name in $seen} {
            continue
          }
          lappend seen $net_name
          set db_net [$block findNet $net_name]
          if {$db_net ne "NULL"} {
            set box [$db_net getTermBBox]
            set wire [expr {$wire + double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}]
          }
        }
      }
      puts [format "note: branch %s below %s: late %.1f ps, early %.1f ps, nominal %.1f ps unshared, %d pins%s" \
        [get_full_name $tap] [get_full_name $shared_pin] \
        [expr {[late $tap] - [late $shared_pin]}] [expr {[early $tap] - [early $shared_pin]}] \
        [expr {([late $tap] - [late $shared_pin] + [early $tap] - [early $shared_pin]) / 2.0}] \
        [llength $below] [expr {$wire_known ? [format ", %.0f um of wire" $wire] : ""}]]
    }
  }
}

# Check the clock-tree slew where the SDC limits it
# Every pin on the way from the clock port to a sink counts: buffers, gates, macros and flop
# clock pins.
if {![dict size $clock_slew_limits]} {
  puts "note: the SDC sets no set_max_transition -clock_path, so clock-tree slew is not judged here"
} elseif {$flat} {
  puts "note: clock-tree slew is judged on each level's own run"
} else {
  set tree_pins [dict create]
  foreach pin [concat $sinks $taps] {
    lassign [clock_path $pin] path stages
    foreach step $path {
      if {![$step is_top_level_port]} {
        dict set tree_pins [get_full_name $step] $step
      }
    }
  }
  dict for {clock_name limit} $clock_slew_limits {
    set worst 0.0
    set over 0
    set checked 0
    dict for {name pin} $tree_pins {
      if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] $clock_name] < 0} {
        continue
      }
      set slew [get_property $pin slew_max]
      incr checked
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    report_item clock_slew/$clock_name [expr {$checked > 0 && $over == 0}] \
      [format "%d of %d tree pins over %.0f ps, worst %.1f ps at %s" $over $checked $limit $worst [expr {$checked ? $worst_pin : "none"}]]
  }
}

finish
