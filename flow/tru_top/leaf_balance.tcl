# Balance of the top's register groups

# Return the nominal arrival that the partitions' registers see
#
# A partition register sees its H-tree tap's arrival plus the partition's
# own insertion behind its clk pin, which its final clock figures give late
# at the slow corner.
proc partition_register_arrival {} {
  global partitions build
  set latencies {}
  foreach partition $partitions {
    set figures [read_clock_keys $build/$partition/reports/final_clock.txt]
    lappend latencies [expr {([dict get $figures clk_late_mean_ps] - [dict get $figures clk_source_late_ps]) / 1.05}]
  }
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend taps [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
    }
  }
  set latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  set tap_mean [expr {[tcl::mathop::+ {*}$taps] / [llength $taps]}]
  return [list [expr {$tap_mean + $latency}] $tap_mean $latency]
}

# Return the top's register groups
#
# Each group is the pin that feeds it, the net below that pin whose
# registers it clocks, and the prefix of its pad buffers: the free leaf tap
# and each clock gate of the top.
proc top_register_groups {} {
  set block [ord::get_db_block]
  set leaf [$block findInst htree_leaf_free]
  if {$leaf eq "NULL"} {
    utl::error FLW 250 "The top has no htree_leaf_free tap."
  }
  set groups [list [list [$leaf findITerm A] [[$leaf findITerm Y] getNet] htree_free_pad]]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend groups [list [$inst findITerm CLK] [[$inst findITerm GCLK] getNet] htree_gate_${index}_pad]
    incr index
  }
  return $groups
}

# Take out the pad buffer that drives a pin, if there is one
proc remove_pad_before {pin} {
  set net [$pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match htree_*pad* [[$driver getInst] getName]]} {
    return 0
  }
  set pad [$driver getInst]
  set input_net [[$pad findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  return 1
}

# Return the mean arrival at a list of pins
proc pins_mean {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Pad the register clusters that come far ahead of the top's registers
#
# The tree builder hangs a few registers on a buffer high up in a group's
# tree. On the top routed at 2606ba0 two return_first_data registers below
# the gate of u_return3_first hung on its first-level buffer and were
# clocked at 330.8 ps, against 373.6 ps for the next earliest cluster and
# 457.6 ps for the latest (late-derated at SS), which put the top's register
# skew at 126.9 ps against 100 ps. The group balance moves only each
# group's mean. Here each clock net that drives registers, and whose
# registers' mean comes more than EARLY ps before the mean of all the top's
# registers, gets pads in front of those registers up to that mean. Both
# means are read with the same placement estimates.
proc pad_early_clusters {early prefix} {
  estimate_parasitics -placement
  set clusters {}
  set all {}
  foreach group [top_register_groups] {
    foreach tree_net [free_clock_nets [lindex $group 1]] {
      set pins {}
      foreach iterm [$tree_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
          continue
        }
        lappend pins [get_pins [$iterm getName /]]
      }
      if {[llength $pins]} {
        lappend clusters [list $tree_net $pins]
        lappend all {*}$pins
      }
    }
  }
  set target [pins_mean $all]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set index 0
  foreach cluster $clusters {
    lassign $cluster net pins
    set mean [pins_mean $pins]
    if {$mean >= $target - $early} {
      continue
    }
    # the pads stand beside the cluster's driver
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set location [list [expr {double($x) / $dbu + 2.0}] [expr {double($y) / $dbu}]]
    set added [pad_clock_path $pins [list pins_mean $pins] $target $location ${prefix}_$index]
    puts [format "balance: %d registers on %s at %.1f ps against %.1f ps for all, %d pads, now %.1f ps" \
      [llength $pins] [$net getName] $mean $target $added [pins_mean $pins]]
    incr count $added
    incr index
  }
  return $count
}

# Bring every group to the partitions' registers with global-route parasitics
#
# The groups are balanced at the clock tree stage with placement estimates,
# and once routed they came up to 42 ps early and 26 ps late, because their
# long feeds from the leaf taps took other layers than the estimate. Here
# each group's error is read with the global routes, and its pads are then
# changed with placement estimates against a target moved by that error. A
# late group loses pads first; the groups that are still late then set the
# target for the others, which gain pads.
#
# A removed pad takes its net with it, which the global router still holds a
# route for: the next estimate with the global routes then read the freed
# net and crashed (signal 11 in dbNet::getNonDefaultRule). When any pad was
# removed or added, the design is therefore routed globally again before the
# procedure returns, with the leaf-tree nets demoted as for every global
# route of the top.
proc balance_register_groups {report_file} {
  set handle [open $report_file w]
  set changed 0
  estimate_parasitics -global_routing
  lassign [partition_register_arrival] target tap_mean latency
  set groups [top_register_groups]
  set routed_means [lmap group $groups {mean_below [lindex $group 1]}]
  estimate_parasitics -placement
  set placed_means [lmap group $groups {mean_below [lindex $group 1]}]
  set line [format "balance: partition registers at %.1f ps (taps %.1f ps and %.1f ps inside) with global routes" \
    $target $tap_mean $latency]
  puts $line
  puts $handle $line

  # Take pads off the late groups
  set errors {}
  foreach group $groups routed $routed_means placed $placed_means {
    lassign $group pin net prefix
    set error [expr {$routed - $placed}]
    lappend errors $error
    set goal [expr {$target - $error}]
    while {[mean_below $net] > $goal + 3.0} {
      set before [mean_below $net]
      if {![remove_pad_before $pin]} {
        break
      }
      incr changed
      estimate_parasitics -placement
      puts [format "balance: %s pad removed, %.1f ps to %.1f ps against %.1f ps" \
        [$pin getName /] $before [mean_below $net] $goal]
    }
  }

  # Pad the early groups to the target or the latest group
  set latest $target
  foreach group $groups error $errors {
    set latest [expr {max($latest, [mean_below [lindex $group 1]] + $error)}]
  }
  foreach group $groups error $errors {
    lassign $group pin net prefix
    lassign [[$pin getInst] getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {double($x) / $dbu + 2.0}] [expr {double($y) / $dbu}]]
    incr changed [pad_clock_path [list [get_pins [$pin getName /]]] [list mean_below $net] [expr {$latest - $error}] \
      $location ${prefix}_route]
  }

  # Pad the clusters far ahead of the others
  incr changed [pad_early_clusters 50.0 htree_cluster_pad]

  # Report each group against the target as the global routes will see it
  foreach group $groups error $errors {
    lassign $group pin net prefix
    set line [format "balance: %-32s at %.1f ps nominal with global routes, target %.1f ps" \
      [$pin getName /] [expr {[mean_below $net] + $error}] $latest]
    puts $line
    puts $handle $line
  }
  close $handle

  # Route globally again over the changed clock nets
  if {$changed} {
    demote_leaf_tree_nets
    global_route_with_partition_obstructions -congestion_iterations 50 \
      -congestion_report_file $::level_dir/reports/congestion_balance.rpt
    puts "balance: $changed pads removed or added, routed globally again"
  }
}
