# Flat design for OpenSTA

set corner $::env(CORNER)
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set script_dir [file dirname [file normalize [info script]]]
set ::env(LEVEL) tru_top
source [file join [file dirname $script_dir] flow common.tcl]

# Name the corner as the sign-off run does for its parasitics
set spef_corners {slow SS fast FF}
if {![dict exists $spef_corners $corner] || $mode ni {func shift}} {
  puts "FAIL setup: corner $corner or mode $mode is unknown (corners slow and fast, modes func and shift)"
  exit 1
}
set spef_corner [dict get $spef_corners $corner]

# Time the routing and final stages only, whose databases have an extraction beside them
if {$stage ni {route final}} {
  puts "FAIL setup: flat timing needs extracted parasitics and runs on the route and final stages, not $stage"
  exit 1
}
set partition_instances {u_rbuf0 tru_rbuf u_rbuf1 tru_rbuf u_rbuf2 tru_rbuf u_rbuf3 tru_rbuf u_drain tru_drain}
set load_failures {}
set message_prefix flat
source [file join $script_dir parasitics.tcl]

# Read the cells and the three netlists
puts "flat: $corner corner, $mode mode, $stage netlists"
# Silence the kit's Liberty warning about timing groups on outputs
suppress_msg 1212
read_platform_liberty $corner
set level_spefs [dict create]
foreach netlist_level {tru_rbuf tru_drain tru_top} {
  if {[catch {level_sources $netlist_level $stage $spef_corner} sources]} {
    puts "FAIL netlist: $sources"
    exit 1
  }
  lassign $sources netlist spef source
  if {![file exists $netlist]} {
    puts "FAIL netlist: $netlist is missing"
    exit 1
  }
  puts "flat: $netlist_level from $source"
  puts "flat: reading $netlist"
  read_verilog $netlist
  dict set level_spefs $netlist_level $spef
}
link_design tru_top

# Give the drain the return buffer's parasitics in the damaged copy
if {[info exists ::env(DAMAGE_PARASITICS)] && $::env(DAMAGE_PARASITICS)} {
  dict set level_spefs tru_drain [dict get $level_spefs tru_rbuf]
  puts "flat: damaged copy, u_drain gets the return buffer's parasitics"
}

# Read the constraints with the tree built
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the shift
# mode is read with scan_en free. Gated registers are then timed, and the shift paths still
# run at the shift clock.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {$mode eq "shift"} {
  set ::env(FREE_SCAN_ENABLE) 1
}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join [file dirname $script_dir] constraints tru_top.sdc]}]
puts "flat: reading $sdc_file"
read_sdc $sdc_file

# Read the parasitics, the top's first, then each partition copy under its instance
# The SDC comes first, because a load set after the parasitics is timed wrongly.
read_level_parasitics [dict get $level_spefs tru_top] tru_top
foreach {instance partition} $partition_instances {
  read_level_parasitics [dict get $level_spefs $partition] $partition $instance
}

# Check that every loaded net has parasitics from end to end
check_annotation
