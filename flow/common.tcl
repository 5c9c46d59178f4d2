# Platform and shared settings

# Read the run environment
set level   $::env(LEVEL)
set build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set level_dir $build/$level
file mkdir $level_dir/logs $level_dir/reports

if {![info exists ::env(FLOW_HOME)]} {
  error "FLOW_HOME is not set, so the ASAP7 platform cannot be found"
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Name the partitions and macros
set partitions {tru_rbuf tru_drain}
set macros {fakeregfile_128x64 fakeregfile_64x64}

# Collect the LEF views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt_tag {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macros {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

# Choose threshold voltages
# LVT is named first, so flops and clock buffers come from it.
# SLVT stays in the mix for the critical paths and must end up at most 32% of the cells.
set vt_flavors {LVT RVT SLVT}
set primary_tag L

# Map corner names to the kit's process labels
set corner_process {slow SS typical TT fast FF}
set flow_corners {slow fast}

# Return the Liberty files of one corner, unpacked under build/lib
# Yosys and ABC read no gzip, so every compressed view gets a plain copy once.
proc liberty_files {corner} {
  global platform_dir build vt_flavors corner_process macros
  set process [dict get $corner_process $corner]
  set lib_dir $platform_dir/lib/NLDM
  set copy_dir $build/lib
  file mkdir $copy_dir
  set files {}
  foreach vt $vt_flavors {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      set name asap7sc7p5t_[format $group $vt $process].lib
      set copy $copy_dir/$name
      if {![file exists $copy]} {
        # write under a private name first, since several levels can unpack at once
        set partial $copy.[pid]
        exec gzip -dc $lib_dir/$name.gz > $partial
        file rename -force $partial $copy
      }
      lappend files $copy
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  # the macros have a typical view only, used at every corner and derated in the SDC
  foreach macro $macros {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

# Return the sequential Liberty file that flops are mapped from
proc flop_liberty {corner} {
  global platform_dir corner_process vt_flavors
  set process [dict get $corner_process $corner]
  return $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]_${process}_nldm_220123.lib
}

# Cells that synthesis and repair must not use
# DFFHQx4 and the other flops below have no scan twin that the scan swap can map, and the
# flow keeps only DFFHQN, swapped for SDFH of the same drive. Latches have no place in this
# design. The small xp and x1p cells are barred for routing congestion as in the platform,
# except the HB delay cells, which hold repair needs at the macro inputs.
set dont_use_cells {
  DFFHQx4_* DFFLQx4_* DFFLQNx* DFFASRHQNx1_*
  DHLx* DLLx*
  SDFLx* ICGx*
  *x1p*_ASAP7_* *xp*_ASAP7_*
}
set synth_dont_use_cells [concat $dont_use_cells {SDFHx* DFFHQNx2_* DFFHQNx3_*}]
set hold_delay_cells {}
foreach vt_tag {L R} {
  foreach size {1 2 3 4} {
    lappend hold_delay_cells HB${size}xp67_ASAP7_75t_$vt_tag
  }
}

# Tie cells
set tie_high_cell TIEHIx1_ASAP7_75t_R
set tie_low_cell  TIELOx1_ASAP7_75t_R

# Read technology, cells and macros
proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
}

# Read Liberty for the flow's corners
proc read_platform_liberty {{corners ""}} {
  global flow_corners
  if {$corners eq ""} {
    set corners $flow_corners
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Read every view that a stage from the netlist needs
proc read_platform_views {} {
  read_physical_views
  read_platform_liberty
}

# Apply the dont-use list and free the hold delay cells
proc apply_dont_use {} {
  global dont_use_cells hold_delay_cells
  foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */$pattern]
  }
  foreach cell $hold_delay_cells {
    unset_dont_use [get_lib_cells */$cell]
  }
}

# Set wire parasitics for estimates before extraction
# The layer values are the kit's correlated ones. Signal wires average M2 to M4, where most
# of the logic routes. The clock is estimated on M5 (19 ohm/um) instead of the platform's
# 51 ohm/um, because the tree is routed on M5 and above.
proc set_wire_estimates {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -signal -layers {M2 M3 M4}
  set_wire_rc -clock -layer M5
}

# Apply the dont-use list and wire estimates
# Both need a linked design, so a stage calls this after link_design or read_db.
proc apply_flow_settings {} {
  apply_dont_use
  set_wire_estimates
}

# Set a level's routing layers and its reserved routing capacity
#
# The partitions route on M1 to M5 and the top on M1 to M7. The clock layer
# range binds only clock nets that drive no register, that is the trees'
# trunks: M4 and M5 in a partition, where the clock wire estimate of the
# earlier stages lies, and M6 and M7 for the H-tree at the top.
#
# M2 carries the followpin rails and most pin access, so it gets the largest
# reduction. At the top M6 and M7 also carry the H-tree and the power straps,
# which global routing already sees as blockages. In a partition every net of
# a macro pair runs along the 10 um channel in front of its pin edges, 424
# nets in a return buffer against 485 tracks on M3 and M5, so those two keep
# nearly all their capacity. A region adjustment over the channels alone
# raised the M3 capacity a thousandfold instead, so it is not used.
#
# The top reserves less. The 1,024 rs_data nets leave the channel between
# the arms at its west end and fan out to the drain's east-edge pins over
# its whole height, and the 512 quad bits cross the channel between the
# columns. The first pass overflows in both places, and the rip-up rounds
# that clear it detour the buses and the top's clock-tree nets, which line
# the same channels. Lower reductions shorten the detours. M6 and M7 over the
# partitions hold only the straps and the H-tree, which the router already
# sees as blockages.
proc set_level_routing_resources {} {
  global level
  if {$level eq "tru_top"} {
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.20
    set_global_routing_layer_adjustment M4-M5 0.10
    set_global_routing_layer_adjustment M6-M7 0.05
  } else {
    set_routing_layers -signal M2-M5 -clock M4-M5
    # The drain's head buffers take two 56-bit push buses, and its global route asks
    # for 15% more wire than at the return buffer's settings: at 0.45 and 0.20 on M2
    # and M4 it overflowed, and at 0.40 and 0.15 the route after hold repair did.
    if {$level eq "tru_drain"} {
      set_global_routing_layer_adjustment M2 0.35
      set_global_routing_layer_adjustment M4 0.10
    } else {
      set_global_routing_layer_adjustment M2 0.45
      set_global_routing_layer_adjustment M4 0.20
    }
    set_global_routing_layer_adjustment M3 0.10
    set_global_routing_layer_adjustment M5 0.05
  }
}
