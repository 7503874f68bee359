# Bad clock tree case

create_clock -name core_clk -period 870 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_input_delay -clock core_clk 100 [get_ports data_in]
set_output_delay -clock fabric_clk 100 [get_ports data_out]
