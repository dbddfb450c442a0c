# Times in ps, capacitance in fF.
create_clock -name clk_core -period 714 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_propagated_clock [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_load 4 [all_outputs]
set_input_delay -clock clk_core -max 300 [get_ports a_in]
set_input_delay -clock clk_core -min 0 [get_ports a_in]
set_output_delay -clock clk_core -max 300 [get_ports q_out]
set_output_delay -clock clk_core -min 0 [get_ports q_out]
