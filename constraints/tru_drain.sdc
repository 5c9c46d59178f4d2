# Drain partition constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "tru_drain.sdc: unknown mode $mode"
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

# The SRAM macro has a typical view only, so its delays and its setup and hold checks
# get 10% at every corner. The check derate lengthens setup and hold alike.
set macro_cells [get_lib_cells -quiet */fakeregfile_64x64]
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

# Budget the ports that face the top's stations
# Each of these is registered here and again in a station or counter register of the top,
# so each side gets 45% of the period and the wire between them the rest. The minimum input
# delay is negative by the 5% early derate on about 250 ps of unshared clock branch plus the
# hold uncertainty, so that a neighbour clocked early still meets hold here. The return data
# and the quad-accept notice come straight from a station register's output, and no flop of
# the kit's libraries switches its output sooner than 21 ps after its clock at FF with the
# early derate, so those inputs take 20 ps of it back.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_budget [expr {round(0.45 * $core_period)}]
set hold_margin [expr {0.05 * 250 + 8}]
set station_clock_to_output 20
set station_inputs [get_ports {rst_n scan_in* qa_* rs_*}]
set station_register_inputs [get_ports {qa_* rs_*}]
set station_outputs [get_ports {scan_out* rq_* ev_* st_*}]
set_input_delay {*}$core_clock -max $port_budget $station_inputs
set_input_delay {*}$core_clock -min [expr {-$hold_margin}] [get_ports {rst_n scan_in*}]
set_input_delay {*}$core_clock -min [expr {$station_clock_to_output - $hold_margin}] $station_register_inputs
set_output_delay {*}$core_clock -max $port_budget $station_outputs
set_output_delay {*}$core_clock -min 0 $station_outputs

# Budget the commit, which no station registers
# wc_commit runs from the drain's output register straight to the input register of every
# return buffer, up to about 220 um across the top. Each partition keeps 300 ps of the
# period and the top's wire gets the rest. The drain holds the pin for at least 40 ps after
# its mean clock, which the return buffers' minimum input delay counts on.
set commit_budget [expr {$core_period - 30 - 300}]
set_output_delay {*}$core_clock -max $commit_budget [get_ports wc_commit]
set_output_delay {*}$core_clock -min -40 [get_ports wc_commit]

# Budget the ports wired straight to the top's pins
# Allocation, bank busy and register write pass the top without a register, so they take
# the top's own budgets plus 40 ps for the top's wire and buffers between pin and partition.
set wire_allowance 40
set input_budget [expr {max($port_budget, 410 + $wire_allowance)}]
set output_budget [expr {max($port_budget, 455 + $wire_allowance)}]
set direct_inputs [get_ports {alloc_valid alloc_warp* alloc_dst* alloc_chmask* alloc_fmt* alloc_lanes* rf_busy*}]
set direct_outputs [get_ports {alloc_ready alloc_slot* rf_wr_*}]
set_input_delay {*}$core_clock -max $input_budget $direct_inputs
set_input_delay {*}$core_clock -min [expr {-$hold_margin}] $direct_inputs
set_output_delay {*}$core_clock -max $output_budget $direct_outputs
set_output_delay {*}$core_clock -min 0 $direct_outputs

# Scan enable left free in the flow
if {$free_scan_enable} {
  set_input_delay {*}$core_clock -max [expr {round(0.45 * $core_period)}] [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}
