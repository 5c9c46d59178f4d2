# Clock tree and timing helpers

# Return the rising clock arrival at each register clock pin of a clock
#
# The late value is the worst over the loaded corners, which is the slow
# corner with its 5% derate, and the early value the best, which is the fast
# corner. Macro clock pins are listed apart. Times are in ps.
proc clock_sink_arrivals {clock_name} {
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $late > 1e6} {
      continue
    }
    set entry [list [get_full_name $pin] $late $early]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $entry
    } else {
      lappend registers $entry
    }
  }
  return [list $registers $macros]
}

# Return min, mean and max of the late arrivals and the smallest early one
proc arrival_summary {entries} {
  if {![llength $entries]} {
    return {0 0 0 0 0}
  }
  set lates {}
  set earlies {}
  foreach entry $entries {
    lappend lates [lindex $entry 1]
    lappend earlies [lindex $entry 2]
  }
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  return [list [tcl::mathfunc::min {*}$lates] $mean [tcl::mathfunc::max {*}$lates] \
    [tcl::mathfunc::min {*}$earlies] [llength $lates]]
}

proc register_arrival_stats {clock_name} {
  return [arrival_summary [lindex [clock_sink_arrivals $clock_name] 0]]
}

# Return setup and hold WNS and TNS of one corner in ps
proc corner_slacks {corner} {
  set scene [sta::find_scene $corner]
  set result {}
  foreach side {max min} {
    lappend result [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
    lappend result [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  }
  return $result
}

# Return the hold buffers' share of the cell area and the SLVT share of the cells
#
# Hold repair names its buffers hold<n>, and the drain's return-data port
# buffers, which are delay cells, are named hold_port<n>; no register of the
# RTL matches either. Taps, fill and macros are left out.
proc cell_shares {} {
  set block [ord::get_db_block]
  set cells 0
  set slvt_cells 0
  set area 0.0
  set hold_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
    if {[regexp {^hold(_port)?[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $cell_area}]
    }
  }
  return [list $cells [expr {100.0 * $hold_area / $area}] [expr {100.0 * $slvt_cells / $cells}]]
}

# Print and write the timing of a stage at each loaded corner
proc report_stage_timing {label report_file} {
  set handle [open $report_file w]
  lassign [cell_shares] cells hold_share slvt_share
  set line [format "%s: %d cells, hold buffers %.1f%% of the cell area, SLVT %.1f%% of the cells" \
    $label $cells $hold_share $slvt_share]
  puts $line
  puts $handle $line
  foreach corner [sta::scenes] {
    lassign [corner_slacks $corner] setup_wns setup_tns hold_wns hold_tns
    set line [format "%s: %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
      $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $line
    puts $handle $line
  }
  close $handle
  foreach corner [sta::scenes] {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report_file
    report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {slew cap fanout} >> $report_file
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report_file
    report_checks -path_delay min -scenes $corner -group_path_count 3 -fields {slew cap fanout} >> $report_file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_design_area >> $report_file
}

# Write the clock tree figures of every clock
#
# The key file holds one "name value" line per figure and is read by later
# stages, for instance by the drain to match its latency.
proc report_clock_tree {report_file key_file} {
  global level
  set handle [open $report_file w]
  set keys [open $key_file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [clock_sink_arrivals $name] registers macros
    if {![llength $registers]} {
      continue
    }
    lassign [arrival_summary $registers] late_min late_mean late_max early_min count
    set skew [expr {$late_max - $late_min}]
    set line [format "clock %s: %d registers, late insertion min %.1f mean %.1f max %.1f ps, early min %.1f ps, late spread %.1f ps" \
      $name $count $late_min $late_mean $late_max $early_min $skew]
    puts $line
    puts $handle $line
    puts $keys "${name}_registers $count"
    puts $keys [format "%s_late_min_ps %.2f" $name $late_min]
    puts $keys [format "%s_late_mean_ps %.2f" $name $late_mean]
    puts $keys [format "%s_late_max_ps %.2f" $name $late_max]
    puts $keys [format "%s_early_min_ps %.2f" $name $early_min]
    # record the arrival at the first cell behind the clock port, which
    # holds the port's driving cell and wire
    foreach source [get_property $clock sources] {
      set port [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        continue
      }
      set first_loads [lmap iterm [[$port getNet] getITerms] {get_property [get_pins [$iterm getName /]] arrival_max_rise}]
      if {[llength $first_loads]} {
        puts $keys [format "%s_source_late_ps %.2f" $name [tcl::mathfunc::max {*}$first_loads]]
      }
    }
    foreach entry $macros {
      lassign $entry pin late early
      set line [format "clock %s: macro pin %s late %.1f ps early %.1f ps, %.1f ps from the register mean" \
        $name $pin $late $early [expr {$late - $late_mean}]]
      puts $line
      puts $handle $line
    }
    if {[llength $macros]} {
      lassign [arrival_summary $macros] macro_min macro_mean macro_max
      puts $keys [format "%s_macro_late_mean_ps %.2f" $name $macro_mean]
    }
  }
  close $keys
  close $handle
  foreach corner [sta::scenes] {
    report_clock_skew -setup -scenes $corner >> $report_file
    report_clock_skew -hold -scenes $corner >> $report_file
    report_clock_latency -scenes $corner >> $report_file
  }
}

# Read the figures of a key file into a dict
proc read_clock_keys {key_file} {
  if {![file exists $key_file]} {
    utl::error FLW 210 "Clock tree figures $key_file are missing."
  }
  set handle [open $key_file]
  set figures [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $handle
  return $figures
}

# Add buffers in front of clock pins until a measured mean reaches a target
#
# measure is a command that returns the mean arrival in ps. A buffer is kept
# only if it brings the mean closer to the target, and the smaller cells then
# refine the match. The first buffer drives the given pins, and each later
# one is put in front of the one before. estimate renews the parasitics
# after each change. Returns the number of buffers kept.
proc pad_clock_path {load_pins measure target location prefix {estimate {estimate_parasitics -placement}}} {
  set block [ord::get_db_block]
  set count 0
  foreach pad_cell {BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
    while {$count < 16} {
      set gap [expr {$target - [uplevel #0 $measure]}]
      if {abs($gap) < 3.0} {
        break
      }
      insert_buffer -buffer_cell $pad_cell -load_pins $load_pins \
        -buffer_name ${prefix}_$count -location $location
      set pad [lindex [get_cells ${prefix}_${count}*] 0]
      set pad_inst [sta::sta_to_db_inst $pad]
      [[$pad_inst findITerm Y] getNet] setSigType CLOCK
      uplevel #0 $estimate
      set new_gap [expr {$target - [uplevel #0 $measure]}]
      if {abs($new_gap) < abs($gap)} {
        puts [format "clock pad %s (%s) kept, mean %.1f ps for a target of %.1f ps" \
          [get_full_name $pad] $pad_cell [expr {$target - $new_gap}] $target]
        set load_pins [get_pins [[$pad_inst findITerm A] getName /]]
        incr count
        continue
      }

      # Take the buffer out again and try a smaller one
      set input_net [[$pad_inst findITerm A] getNet]
      set output_net [[$pad_inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $pad_inst} {
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $pad_inst
      odb::dbNet_destroy $output_net
      uplevel #0 $estimate
      break
    }
  }
  return $count
}

# Return the nets of the ungated tree below a clock net
#
# The walk follows buffers and inverters and stops at clock gates.
proc free_clock_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Return the mean arrival of the register clock pins below a net
proc mean_below {net} {
  set arrivals {}
  foreach tree_net [free_clock_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master_name]} {
        continue
      }
      lappend arrivals [get_property [get_pins [$iterm getName /]] arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
