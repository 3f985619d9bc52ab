# isp_top scan shift mode (ps, fF)

# Clocks, both at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test inputs
# scan_en high: every flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# scan_mode high: the reset ports bypass their synchronizers
set_case_analysis 1 [get_ports scan_mode]

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have typical views only, so they take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set pclk_edge [at_mean_arrival pclk]

# Core ports and chains 0 to 14
set clk_inputs [get_ports {smp_valid smp_data[*] job_valid job_data[*] res_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {smp_ready job_ready res_valid res_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max 4000 $clk_inputs
set_input_delay {*}$clk_edge -min 0 $clk_inputs
set_output_delay {*}$clk_edge -max 4000 $clk_outputs
set_output_delay {*}$clk_edge -min 0 $clk_outputs

# APB ports and chain 15
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$pclk_edge -max 4000 $pclk_inputs
set_input_delay {*}$pclk_edge -min 0 $pclk_inputs
set_output_delay {*}$pclk_edge -max 4000 $pclk_outputs
set_output_delay {*}$pclk_edge -min 0 $pclk_outputs

# Resets
# The tester holds both reset ports inactive (high) through scan shift, as
# the shift protocol requires. With scan_mode high they would otherwise bypass
# their synchronizers and reach the synchronous reset of every flop of their
# domain. The functional mode times them through their synchronizers.
set_case_analysis 1 [get_ports rst_n]
# Same for the APB reset.
set_case_analysis 1 [get_ports presetn]

# Crossings between clk and pclk
# No chain crosses domains, but the functional crossings are still in the
# netlist. They keep the functional bound of one core period.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound from the APB side into the core.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks is not a real check; the synchronizers cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the reverse direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
