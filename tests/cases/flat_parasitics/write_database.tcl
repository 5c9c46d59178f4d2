# Database of the clock report case

set root [file normalize [file join [file dirname [info script]] .. .. ..]]
source [file join $root flow common.tcl]
read_physical_views
read_verilog $::env(NETLIST)
link_design $level
write_db $::env(DATABASE)
puts "write_database: $::env(DATABASE) written"
