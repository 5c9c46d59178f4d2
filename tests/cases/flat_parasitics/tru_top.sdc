# Constraints of the flat timing case

create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 365 -clock clk [get_ports d_in]
set_output_delay 455 -clock clk [get_ports q_out]
