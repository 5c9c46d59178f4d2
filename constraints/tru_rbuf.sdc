# Return-buffer partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "tru_rbuf.sdc: unknown mode $mode"
}

# Core clock
set core_period [expr {$mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their delays and their setup and hold
# checks get 10% at every corner. The check derate lengthens setup and hold alike.
set macro_cells [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
  set_timing_derate -early 1.10 -cell_check $macro_cells
  set_timing_derate -late 1.10 -cell_check $macro_cells
}

# Hold the scan enable for the mode
# scan_en selects the scan input of every flop and the test enable of every clock gate.
# The flow sets FREE_SCAN_ENABLE to leave it free, so that hold repair also sees the shift
# paths, and then times it as an ordinary input.
set free_scan_enable [expr {[info exists ::env(FREE_SCAN_ENABLE)] && $::env(FREE_SCAN_ENABLE)}]
if {!$free_scan_enable} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budget the partition ports
# Every port is registered here and again in the top's station on the other side, so each
# side gets 45% of the period and the wire between them the rest. The minimum input delay is
# negative by the 5% early derate on about 250 ps of unshared clock branch plus the hold
# uncertainty, so that a neighbour clocked early still meets hold here.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_budget [expr {round(0.45 * $core_period)}]
set hold_margin [expr {0.05 * 250 + 8}]
set partition_inputs [get_ports {rst_n scan_in wr_* rq_*}]
set partition_outputs [get_ports {scan_out rs_*}]
set_input_delay {*}$core_clock -max $port_budget $partition_inputs
set_input_delay {*}$core_clock -min [expr {-$hold_margin}] $partition_inputs
set_output_delay {*}$core_clock -max $port_budget $partition_outputs
set_output_delay {*}$core_clock -min 0 $partition_outputs

# Budget the commit from the drain
# wc_commit comes from the drain's output register without a station, so each partition
# keeps 300 ps of the period and the top's wire gets the rest. Its minimum input delay is
# that of the other ports.
set commit_budget [expr {$core_period - 30 - 300}]
set_input_delay {*}$core_clock -max $commit_budget [get_ports wc_commit]
set_input_delay {*}$core_clock -min [expr {-$hold_margin}] [get_ports wc_commit]

# Scan enable left free in the flow
if {$free_scan_enable} {
  set_input_delay {*}$core_clock -max [expr {round(0.45 * $core_period)}] [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}
