# Design metrics

set level $::env(LEVEL)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/$level/$stage.odb"}]
set floorplan_database [expr {[info exists ::env(FLOORPLAN_DATABASE)] ? $::env(FLOORPLAN_DATABASE) : "$build/$level/floorplan.odb"}]
set damage [expr {[info exists ::env(DAMAGE)] && $::env(DAMAGE)}]

# Limits of the specification
set slvt_limit_pct 32.0
set hold_buffer_limit_pct 10.0
set starting_utilization_pct [dict create tru_rbuf 52.0 tru_drain 55.0]
set utilization_tolerance_pct 1.0
set channel_limit_um 12.0

# Hold buffers are the cells that repair_timing -hold inserts, which it names hold followed
# by a number, and the drain's return-data port buffers, delay cells named hold_port and a
# number. That is how they are counted here.
set hold_buffer_pattern {^hold(_port)?[0-9]+$}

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
  global failures level
  if {$failures} {
    puts "design_metrics: FAIL, $level, $failures failures"
    exit 1
  }
  puts "design_metrics: PASS, $level"
  exit 0
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Return 1 for a cell with no signal pin (fill, decap, tap)
proc physical_only {master} {
  global physical_cache
  set name [$master getName]
  if {![info exists physical_cache($name)]} {
    set physical_cache($name) 1
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        set physical_cache($name) 0
        break
      }
    }
  }
  return $physical_cache($name)
}

puts "design_metrics: $level, database $database[expr {$damage ? ", damaged copy" : ""}]"
if {![file exists $database]} {
  report_item database 0 "$database is missing"
  finish
}
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Damage the copy in memory when asked
# Cells swap to SLVT, hold-named delay cells are added and the first return-buffer
# partition moves 25 um away, so every item below must fail. Nothing is written back.
if {$damage} {
  set instances [$block getInsts]
  set swapped 0
  foreach instance $instances {
    if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$instance getMaster] getName] -> base]} {
      set twin [$db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL" && $swapped < 0.5 * [llength $instances]} {
        $instance swapMaster $twin
        incr swapped
      }
    }
  }
  set delay_master [$db findMaster HB4xp67_ASAP7_75t_L]
  for {set index 0} {$index < 0.15 * [llength $instances]} {incr index} {
    odb::dbInst_create $block $delay_master hold[expr {900000 + $index}]
  }
  set partition [$block findInst u_rbuf0]
  if {$partition ne "NULL"} {
    lassign [$partition getLocation] x y
    $partition setPlacementStatus PLACED
    $partition setLocation [expr {$x + 25 * $dbu}] [expr {$y + 25 * $dbu}]
  }
  puts "note: damaged copy, $swapped cells swapped to SLVT, $index hold-named cells added, u_rbuf0 moved"
}

# Count cells, SLVT cells and hold buffers
set cell_count 0
set cell_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
set delay_cells_elsewhere 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [area_um2 $master]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
  if {[regexp $hold_buffer_pattern [$instance getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  } elseif {[string match HB* [$master getName]]} {
    incr delay_cells_elsewhere
  }
}
if {$cell_count == 0} {
  report_item cells 0 "no standard cells in $database"
  finish
}

# Check the SLVT share
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
report_item slvt_share [expr {$slvt_pct <= $slvt_limit_pct}] \
  [format "%d of %d cells are SLVT (%.1f%%), limit %.0f%%" $slvt_count $cell_count $slvt_pct $slvt_limit_pct]

# Check the hold buffer area
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
report_item hold_buffer_area [expr {$hold_pct < $hold_buffer_limit_pct}] \
  [format "%d hold buffers, %.1f of %.1f um2 of cell area (%.2f%%), limit under %.0f%%" \
     $hold_count $hold_area $cell_area $hold_pct $hold_buffer_limit_pct]
if {$delay_cells_elsewhere} {
  puts "note: $delay_cells_elsewhere HB delay cells are not named as hold repair's and are not counted"
}

# Check the starting utilization on the floorplan database
# Standard cells, taps and macros count against the core area, as the floorplan sized it.
if {[dict exists $starting_utilization_pct $level]} {
  set target [dict get $starting_utilization_pct $level]
  if {![file exists $floorplan_database]} {
    report_item starting_utilization 0 "$floorplan_database is missing"
  } else {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_database
    set floorplan_block [[$floorplan_db getChip] getBlock]
    if {$damage} {
      set filler [$floorplan_db findMaster BUFx16f_ASAP7_75t_L]
      for {set index 0} {$index < 2000} {incr index} {
        odb::dbInst_create $floorplan_block $filler damage_$index
      }
    }
    set used_area 0.0
    foreach instance [$floorplan_block getInsts] {
      set master [$instance getMaster]
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      set used_area [expr {$used_area + [area_um2 $master]}]
    }
    set core [$floorplan_block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set utilization [expr {100.0 * $used_area / $core_area}]
    report_item starting_utilization [expr {abs($utilization - $target) <= $utilization_tolerance_pct}] \
      [format "%.1f of %.1f um2 of core (%.1f%%), target %.0f%% within %.0f point" \
         $used_area $core_area $utilization $target $utilization_tolerance_pct]
  }
}

# Check the channels between partitions at the top
# Two partitions are neighbours where their extents overlap on one axis and no third
# partition lies in the gap between them. The gap on the other axis is the channel.
if {$level eq "tru_top"} {
  set boxes {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] in {tru_rbuf tru_drain}} {
      set box [$instance getBBox]
      lappend boxes [list [$instance getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 5} {
    report_item channel_width 0 "found [llength $boxes] partition instances, expected 5"
    finish
  }
  set widest -1
  set pairs 0
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      if {min($ax1, $bx1) > max($ax0, $bx0)} {
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set between [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } elseif {min($ay1, $by1) > max($ay0, $by0)} {
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set between [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } else {
        continue
      }
      lassign $between gx0 gy0 gx1 gy1
      set blocked 0
      foreach third $boxes {
        lassign $third name_c cx0 cy0 cx1 cy1
        if {$name_c ne $name_a && $name_c ne $name_b && $cx0 < $gx1 && $cx1 > $gx0 && $cy0 < $gy1 && $cy1 > $gy0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr pairs
      set gap_um [expr {double($gap) / $dbu}]
      set widest [expr {max($widest, $gap_um)}]
      if {$gap < 0} {
        report_item channel 0 [format "%s and %s overlap by %.3f um" $name_a $name_b [expr {-$gap_um}]]
      } else {
        report_item channel [expr {$gap_um <= $channel_limit_um}] \
          [format "%s to %s, %.3f um, limit %.0f um" $name_a $name_b $gap_um $channel_limit_um]
      }
    }
  }
  report_item channel_width [expr {$pairs > 0 && $widest <= $channel_limit_um}] \
    [format "widest of %d channels between partitions %.3f um, limit %.0f um" $pairs $widest $channel_limit_um]
}

finish
