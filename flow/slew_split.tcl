# Slew splits of the post-route ECO
#
# Sourced by the ECO stage (flow/eco.tcl) at every level, after it has read
# the routed level's extraction for both corners and opened an incremental
# global route.

# Split the nets whose extracted slew the resizer does not see
#
# repair_design buffers a net by its own wire estimate. On the top's scan
# enable tree one BUFx24 drove 79 flop and buffer inputs spread over
# 28 x 7 um: estimated, the net stood under the limit, while routed, with
# 91 um of wire mostly on M2 and M3, it brought 330 ps of slew to the far
# inputs at FF, and three ECO rounds of repair_design left it as it was. The
# drain's scan enable input net (a BUFx12 driving 24 loads over about 70 um)
# did the same in one build: 325 ps at FF against 320 ps after three rounds.
# So each signal net with more than GROUP_SIZE loads on which the extraction
# that the stage read shows a load's slew over the limit less MARGIN (repair's own
# 15%) is split before repair: its loads, taken in order along the longer
# side of their box, go into equal groups of at most GROUP_SIZE, each behind
# a BUFx4f at the group's centre. The old driver keeps the new buffers.
proc split_slew_nets {{margin 0.15} {group_size 16}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set threshold [expr {[sta::max_slew_check_limit] * (1.0 - $margin)}]
  set targets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $group_size} {
      continue
    }
    set worst 0.0
    foreach iterm $loads {
      set slew [get_property [get_pins [$iterm getName /]] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > $threshold} {
      lappend targets [list $net $loads $worst]
    }
  }
  # A repeat round numbers its buffers on from the last round's
  set index 0
  foreach target $targets {
    lassign $target net loads worst
    set box [$net getTermBBox]
    set axis [expr {[$box xMax] - [$box xMin] >= [$box yMax] - [$box yMin] ? 1 : 2}]
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    set points [lsort -integer -index $axis $points]
    set groups [expr {int(ceil(double([llength $points]) / $group_size))}]
    set size [expr {int(ceil(double([llength $points]) / $groups))}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
      set group [lrange $points $first [expr {$first + $size - 1}]]
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        lassign $point iterm x y
        lappend pins [get_pins [$iterm getName /]]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set x [expr {$sum_x / [llength $group] / $dbu}]
      set y [expr {$sum_y / [llength $group] / $dbu}]
      while {[$block findInst split_slew_$index] ne "NULL" || [$block findNet split_slew_net_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
        -buffer_name split_slew_$index -net_name split_slew_net_$index
      incr index
    }
    puts [format "eco: split %s (%d loads, worst slew %.1f ps over %.1f ps) into %d groups" \
      [$net getName] [llength $loads] $worst $threshold $groups]
  }
  return [llength $targets]
}
