create_clock -name clk -period 740 [get_ports clk]
set_input_delay 100 -clock clk [get_ports {rst strip_* qp_* pred_* orig_*}]
set_output_delay 100 -clock clk [get_ports {lvl_* inv_*}]
