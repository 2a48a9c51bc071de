# times in ps
create_clock -name clk_core -period 1000 [get_ports core_clk]
set_input_delay -clock clk_core 300 [all_inputs]
set_output_delay -clock clk_core 300 [all_outputs]
