# Constraints of the clock report case

create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 365 -clock clk [get_ports in_d]
set_output_delay 455 -clock clk [get_ports out_q]
