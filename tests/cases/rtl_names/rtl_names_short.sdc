create_clock -name clk -period 740 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {four_point shift* operand*}]
set_output_delay 100 -clock clk [get_ports result*]
