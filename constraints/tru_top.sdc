# Cobaltite-TRU top-level constraints

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "tru_top.sdc: unknown mode $mode"
}

# Core clock
set core_period [expr {$mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $core_period [get_ports clk]

# AXI4-Lite clock
# aclk comes from the same generator as clk and rises with every second clk edge, so
# paths between the two are timed as ordinary single-cycle paths.
set axi_period [expr {$mode eq "shift" ? 10000 : 1818}]
create_clock -name aclk -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports aclk]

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
set macro_cells [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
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

# Reference the port budgets to the mean register clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# Quad return
set quad_inputs [get_ports qr_*]
set_input_delay {*}$core_clock -max 365 $quad_inputs
set_input_delay {*}$core_clock -min 0 $quad_inputs

# Slot allocation
set allocation_inputs [get_ports {alloc_valid alloc_warp* alloc_dst* alloc_chmask* alloc_fmt* alloc_lanes*}]
set allocation_outputs [get_ports {alloc_ready alloc_slot*}]
set_input_delay {*}$core_clock -max 410 $allocation_inputs
set_input_delay {*}$core_clock -min 0 $allocation_inputs
set_output_delay {*}$core_clock -max 455 $allocation_outputs
set_output_delay {*}$core_clock -min 0 $allocation_outputs

# Bank busy
set busy_inputs [get_ports rf_busy*]
set_input_delay {*}$core_clock -max 410 $busy_inputs
set_input_delay {*}$core_clock -min 0 $busy_inputs

# Register write
set write_outputs [get_ports rf_wr_*]
set_output_delay {*}$core_clock -max 455 $write_outputs
set_output_delay {*}$core_clock -min 0 $write_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_clock -max 820 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 820 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Scan
# Bits 3 to 0 serve the return-buffer partitions, 5 and 4 the drain and 6 the top's clk chain,
# all on clk. Bit 7 is the top's aclk chain. In the functional mode the scan data is never
# captured, and the ports get a budget only to keep them constrained: 20% of the period, since
# the partitions' own scan ports already take 45% inside, and with 45% outside as well the
# 130 um of wire from the south edge to the drain's scan_in[1] missed by 60 ps after the tree.
set scan_budget [expr {$mode eq "shift" ? 3000 : round(0.20 * $core_period)}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$axi_clock -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[7]}]

# Resets
# rst_n and arst_n are asynchronous at the pins, and each is taken by a two-flop synchronizer
# on its own clock. The zero input delay only ties each to its clock. Bound the wire to one
# period of that clock instead of a budget, and drop the hold check, which has no meaning for
# an input that can change at any time.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock aclk [get_ports arst_n]
set_max_delay $axi_period -ignore_clock_latency -from [get_ports arst_n]
set_false_path -hold -from [get_ports arst_n]

# Scan enable left free in the flow
# Both modes hold scan_en by case analysis, so its own paths are never signed off; the flow
# times them only so that hold repair sees the shift paths. It gives scan_en no input delay:
# with the partitions' 45% of the period, its setup into the clock gates' test enables at the
# functional period, a path that neither mode has, missed by up to 118 ps and took the setup
# repair's effort from real paths.
if {$free_scan_enable} {
  set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
}
