# Route the nets with markers again
#
# Used by the routing stage and the ECO stage. The macros' M4 supply pins
# stop 48 nm inside their outline, and the router can leave a short or a
# spacing marker there beside a macro pin. The nets that a marker names lose
# their wires and are routed again from their guides, which the database
# keeps for every net. In the second round every net of the cells within
# 1 um of a marker goes too, because a return buffer's short beside a
# mirrored macro's pin stood again after a round that freed only its own net.
#
# violations: the router's count after its last run; drc_report and
# maze_log: the files that detailed_route writes; prefix: the stage's name
# in the log. Returns the count after the last round.
proc route_marked_nets_again {violations drc_report maze_log prefix} {
  global stage_start
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    set handle [open $drc_report]
    set text [read $handle]
    close $handle
    set marked {}
    foreach entry [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]] {
      lappend marked [$block findNet [string range $entry 4 end]]
    }
    if {$round == 2} {
      set reach [expr {round(1.0 * $dbu)}]
      foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        set ax0 [expr {round($x0 * $dbu) - $reach}]
        set ay0 [expr {round($y0 * $dbu) - $reach}]
        set ax1 [expr {round($x1 * $dbu) + $reach}]
        set ay1 [expr {round($y1 * $dbu) + $reach}]
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if {[$box xMax] < $ax0 || [$box xMin] > $ax1 || [$box yMax] < $ay0 || [$box yMin] > $ay1} {
            continue
          }
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
              continue
            }
            # take only the pins of a macro that lie near the marker
            if {[[$inst getMaster] isBlock]} {
              set pin [$iterm getBBox]
              if {[$pin xMax] < $ax0 || [$pin xMin] > $ax1 || [$pin yMax] < $ay0 || [$pin yMin] > $ay1} {
                continue
              }
            }
            lappend marked [$iterm getNet]
          }
        }
      }
    }
    set rerouted 0
    foreach net [lsort -unique $marked] {
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    if {!$rerouted} {
      break
    }
    detailed_route \
      -output_drc $drc_report \
      -output_maze $maze_log \
      -droute_end_iter 64 \
      -verbose 1
    set violations [drt::detailed_route_num_drvs]
    puts [format "%s: round %d routed %d nets again, %d violations after %d s" \
      $prefix $round $rerouted $violations [expr {[clock seconds] - $stage_start}]]
  }
  return $violations
}
