# Floorplan stage

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/common.tcl
set_thread_count $threads

# Place pins in order along one edge of the die
#
# Slots lie on the layer's routing tracks, pitch_tracks apart, starting at
# start (um from the edge's lower or left end).  Slots that fall within
# keepout of a listed position are skipped, so power straps on the pin layer
# never meet a pin.
proc place_edge_pins {ports edge layer_name start pitch_tracks {keepout_centres {}} {keepout 0.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[$block getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {south north notch}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set position [expr {round($start * $dbu)}]
  if {$edge in {south north notch}} {
    set position [expr {$position + [$die xMin]}]
  } else {
    set position [expr {$position + [$die yMin]}]
  }
  set index 0
  while {$index < [llength $tracks] && [lindex $tracks $index] < $position} {
    incr index
  }
  foreach port $ports {
    # an empty entry leaves one slot free
    if {$port eq ""} {
      incr index $pitch_tracks
      continue
    }
    while {1} {
      if {$index >= [llength $tracks]} {
        utl::error FLW 101 "Edge $edge ran out of $layer_name tracks at pin [get_name $port]."
      }
      set track [lindex $tracks $index]
      set blocked 0
      foreach centre $keepout_centres {
        if {abs($track - $centre * $dbu) < $keepout * $dbu} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        break
      }
      incr index
    }
    create_edge_pin [sta::sta_to_db_port $port] $edge $layer $track
    incr index $pitch_tracks
  }
  return [expr {double([lindex $tracks [expr {$index - $pitch_tracks}]]) / $dbu}]
}

# Record the M5 strap grid and return the centres of its strap pairs in um
#
# The power grid stage reads the pitch and offset back from the block, so
# pins on M5 and the straps are laid out from one set of numbers.
proc plan_m5_straps {pitch offset} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbDoubleProperty_create $block m5_strap_pitch $pitch
  odb::dbDoubleProperty_create $block m5_strap_offset $offset
  set core [$block getCoreArea]
  set centres {}
  for {set x [expr {double([$core xMin]) / $dbu + $offset}]} {$x < double([$core xMax]) / $dbu} {set x [expr {$x + $pitch}]} {
    # pdngen centres the VDD strap on the offset and the VSS strap 0.192 um east of it
    lappend centres [expr {$x + 0.096}]
  }
  return $centres
}

# Draw one pin on the die edge, centred on a track in dbu
#
# The edge "notch" is the inner horizontal edge of the top's notch, at
# notch_y in dbu, with the die below it.
proc create_edge_pin {bterm edge layer track} {
  global notch_y
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$bterm eq "NULL" || $bterm eq ""} {
    utl::error FLW 102 "A port is missing from the block."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set half [expr {[$layer getWidth] / 2}]
  set depth [expr {3 * [$layer getWidth]}]
  switch $edge {
    south {
      odb::dbBox_create $bpin $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [expr {[$die yMin] + $depth}]
    }
    north {
      odb::dbBox_create $bpin $layer [expr {$track - $half}] [expr {[$die yMax] - $depth}] [expr {$track + $half}] [$die yMax]
    }
    notch {
      odb::dbBox_create $bpin $layer [expr {$track - $half}] [expr {$notch_y - $depth}] [expr {$track + $half}] $notch_y
    }
    west {
      odb::dbBox_create $bpin $layer [$die xMin] [expr {$track - $half}] [expr {[$die xMin] + $depth}] [expr {$track + $half}]
    }
    east {
      odb::dbBox_create $bpin $layer [expr {[$die xMax] - $depth}] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
    }
  }
  $bpin setPlacementStatus FIRM
}

# Sort the ports of a bus by bit index
proc bus_ports {pattern} {
  return [lsort -command compare_bits [get_ports $pattern]]
}

proc compare_bits {a b} {
  set index_a -1
  set index_b -1
  regexp {\[([0-9]+)\\?\]$} [get_name $a] -> index_a
  regexp {\[([0-9]+)\\?\]$} [get_name $b] -> index_b
  return [expr {$index_a - $index_b}]
}

# Sum the standard-cell and macro areas in um2
proc design_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  return [list $cell_area $macro_area]
}

# Find the instances of one master, sorted by name
proc find_instances {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [$block findInst $name]
  }
  return $found
}

# Cut the rows out of a rectangle in um
proc remove_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round($x0 * $dbu)}]
  set y0 [expr {round($y0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_x [lindex [$row getOrigin] 0]
    set origin_y [lindex [$row getOrigin] 1]
    set end_x [$box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $origin_x) / $site_width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    set right_x [expr {$origin_x + (($x1 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {($end_x - $right_x) / $site_width}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $origin_y $orient HORIZONTAL $right_sites $site_width
    }
  }
}

# Share tie cells among neighbouring macro inputs
#
# A tie of its own for every tied macro input would bring one more net up
# the access channel for each of them (512 in a return-buffer partition).
# Six 5 fF inputs on one TIEHIx1 stay under its 46 fF limit.
proc share_macro_ties {group_size} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach kind {TIEHI TIELO} {
      set tied {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && [string match $kind* [[$source getMaster] getName]]} {
            lassign [$iterm getAvgXY] ok x y
            lappend tied [list $y $iterm $net $source]
          }
        }
      }
      set tied [lsort -integer -index 0 $tied]
      for {set first 0} {$first < [llength $tied]} {incr first $group_size} {
        lassign [lindex $tied $first] y keep_iterm keep_net keep_tie
        foreach entry [lrange $tied [expr {$first + 1}] [expr {$first + $group_size - 1}]] {
          lassign $entry y iterm net tie
          $iterm disconnect
          $iterm connect $keep_net
          if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr removed
          }
        }
      }
    }
  }
  puts "floorplan: $removed macro tie cells shared out"
}

# Snap a length in um down to a grid in um
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Create the die, the rows and the routing tracks
proc start_floorplan {die core} {
  initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
  source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
}

# Read the libraries and the netlist
read_physical_views
read_platform_liberty
if {$level eq "tru_top"} {
  foreach partition $partitions {
    read_lef $build/$partition/$partition.lef
    foreach corner $flow_corners {
      read_liberty -corner $corner $build/$partition/${partition}_$corner.lib
    }
  }
}
read_verilog $level_dir/synth.v
link_design $level
apply_flow_settings

# Swap every flop for its scan twin
source $flow_dir/scan_swap.tcl

read_sdc [file join [file dirname $flow_dir] constraints $level.sdc]

# Draw the outline, macros, pins and keep-outs
source $flow_dir/$level/floorplan.tcl

# Insert well taps and end caps
#
# Taps stand 25 um apart, staggered between rows, which keeps every cell
# within 30 um of a tap along both of its wells.  Rows stop 1 um short of
# a macro or partition, unless the level's floorplan has cut its rows
# itself and set tap_halo to 0.
set tap_cell TAPCELL_ASAP7_75t_R
if {![info exists tap_halo]} {
  set tap_halo 1.0
}
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $tap_halo \
  -halo_width_y $tap_halo

# Give every tied input a tie cell of its own, then let macro inputs share
foreach tie_cell [list $tie_low_cell $tie_high_cell] {
  repair_tie_fanout -separation 0 [lindex [get_lib_pins -of_objects [get_lib_cells $tie_cell] -filter "direction == output"] 0]
}
share_macro_ties 6

# Place the top's return stations beside the drain's pins
if {$level eq "tru_top"} {
  source $flow_dir/tru_top/stations.tcl
  place_return_stations
}

report_design_area
write_db $level_dir/floorplan.odb
