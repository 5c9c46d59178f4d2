# Parasitics of a level's netlist

# Return the sign-off run's checksum of a level's final database
# The result is empty when there is no run or the run did not read final.odb.
proc signoff_checksum {level} {
  global build
  set report $build/signoff/$level/report.json
  if {![file exists $report]} {
    return ""
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  if {![regexp {\n "inputs": \{([^\}]*)\}} $text -> inputs]} {
    error "$report holds no record of its inputs"
  }
  foreach {-> name checksum} [regexp -all -inline {"([^"]+)": "([0-9a-f]{64})"} $inputs] {
    if {[string match */$level/final.odb /$name]} {
      return $checksum
    }
  }
  return ""
}

# Return a level's netlist, its parasitics and where both come from
# The sign-off run exports its own netlist and extracts that export, so its pair serves
# only while the run's checksum of final.odb is that of the database at hand. Otherwise
# the final stage's pair serves, which that stage wrote from the database in one session.
# At the routing stage the pair is the stage's extraction and the netlist written from
# its database. The flow extracts with the kit's one RC set, which serves either corner.
proc level_sources {level stage spef_corner} {
  global build
  set flow_note "note: $level is timed on the flow's extraction, which gives vias no resistance"
  if {$stage eq "route"} {
    puts $flow_note
    return [list $build/checks/$level/route.v $build/$level/route.spef "the routing stage"]
  }
  set database $build/$level/final.odb
  if {![file exists $database]} {
    error "$database is missing"
  }
  set checksum [lindex [exec sha256sum $database] 0]
  set recorded [signoff_checksum $level]
  if {$recorded eq $checksum} {
    set run $build/signoff/$level
    return [list $run/layout/final.v $run/parasitics/$spef_corner.spef "the sign-off run of its final.odb"]
  }
  if {$recorded eq ""} {
    set reason "no sign-off run read final.odb"
  } else {
    set reason "the sign-off run read another final.odb"
  }
  puts $flow_note
  return [list $build/$level/final.v $build/$level/final.spef "the final stage, since $reason"]
}

# Return the design that a SPEF names in its header
proc spef_design {spef} {
  set design ""
  set handle [open $spef]
  for {set count 0} {$count < 100 && [gets $handle line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} {
      break
    }
  }
  close $handle
  return $design
}

# Read one level's parasitics, under its instance for a partition copy
# The result is 1 when read_spef ran. Failures go to the caller's load_failures, and log
# lines begin with its message_prefix. A SPEF of another design is not read at all.
# read_spef warns of every net, instance and pin that it cannot find, and any such warning
# means the SPEF is another netlist's.
proc read_level_parasitics {spef level {instance ""}} {
  global load_failures message_prefix
  set target [expr {$instance eq "" ? $level : "$instance ($level)"}]
  if {![file exists $spef]} {
    lappend load_failures "no parasitics $spef for $target"
    return 0
  }
  set design [spef_design $spef]
  if {$design eq ""} {
    lappend load_failures "$spef names no design in its header, so it was not read for $target"
    return 0
  }
  if {$design ne $level} {
    lappend load_failures "$spef names design $design, not $level, so it was not read for $target"
    return 0
  }
  puts "$message_prefix: reading $spef for $target"
  set path_args [expr {$instance eq "" ? {} : [list -path $instance]}]
  sta::redirect_string_begin
  set error [catch {read_spef {*}$path_args $spef} message]
  set output [sta::redirect_string_end]
  set warnings [lsearch -all -inline -regexp -nocase [split $output \n] {warning|error}]
  if {$error} {
    lappend warnings $message
  }
  foreach line [lrange $warnings 0 4] {
    puts "$message_prefix: $line"
  }
  set count [llength $warnings]
  if {$count} {
    set counted [expr {$count == 1 ? "1 warning" : "$count warnings"}]
    lappend load_failures "read_spef gave $counted on $spef for $target, so the SPEF does not match the netlist"
  }
  return 1
}

# Return whether a driver's net reaches a load, across the hierarchy
proc drives_load {pin} {
  set loaded 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      set loaded 1
      break
    }
  }
  $connected finish
  return $loaded
}

# Check that every loaded net has parasitics from end to end
# A driver whose net reaches no load (an unconnected macro output, an unread input) has no
# wire to extract, so it is counted apart.
proc check_annotation {} {
  global load_failures message_prefix
  set unparsed {}
  sta::redirect_string_begin
  if {[catch {report_parasitic_annotation -report_unannotated} message]} {
    lappend unparsed $message
  }
  set annotation [sta::redirect_string_end]
  set counts [dict create]
  set names [dict create unannotated {} partial {}]
  set section ""
  foreach line [split [string trimright $annotation \n] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend names $section $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
      continue
    } else {
      lappend unparsed $line
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section] || [dict get $counts $section] != [llength [dict get $names $section]]} {
      lappend unparsed "(no count of $section drivers that matches its list)"
    }
  }
  if {[llength $unparsed]} {
    lappend load_failures "report_parasitic_annotation could not be read: [join [lrange $unparsed 0 2] { | }]"
    return
  }

  # Sort the unannotated drivers by whether they drive a load
  set missing {}
  set unloaded 0
  foreach name [dict get $names unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend load_failures "report_parasitic_annotation names a driver $name that is not in the design"
    } elseif {[drives_load $pin]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  }
  set partial [dict get $names partial]
  puts "$message_prefix: annotation of the drivers: [llength $missing] loaded nets without parasitics,\
    [llength $partial] with some loads missing, $unloaded without a load"
  if {[llength $missing]} {
    lappend load_failures "[llength $missing] loaded nets have no parasitics, among them [join [lrange $missing 0 4] {, }]"
  }
  if {[llength $partial]} {
    lappend load_failures "[llength $partial] nets have parasitics that miss some of their loads, among them [join [lrange $partial 0 4] {, }]"
  }
}
