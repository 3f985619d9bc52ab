# isp_top functional mode (ps, fF)

# Clocks
create_clock -name clk -period 740.7 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test inputs
# Scan is off in functional mode. The layout flow sets TEST_INPUTS_FREE and
# leaves scan_en free, so that its repair also fixes hold on the shift paths.
# scan_mode stays low in the flow too. It only selects the reset bypass, whose
# path from rst_n to every flop has no hold check and ten nanoseconds in the
# shift mode, but under the functional bound it spans the die at two lanes.
if {![info exists ::env(TEST_INPUTS_FREE)]} {
    # scan_en low: clock gates follow their enables, flops take D
    set_case_analysis 0 [get_ports scan_en]
}
# scan_mode low: resets come through their synchronizers
set_case_analysis 0 [get_ports scan_mode]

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

# Samples in
set_input_delay {*}$clk_edge -max 296 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$clk_edge -max 296 [get_ports smp_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports smp_ready]

# Job descriptors in
set_input_delay {*}$clk_edge -max 370 [get_ports {job_valid job_data[*]}]
set_input_delay {*}$clk_edge -min 0 [get_ports {job_valid job_data[*]}]
set_output_delay {*}$clk_edge -max 370 [get_ports job_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports job_ready]

# Results out
set_input_delay {*}$clk_edge -max 333 [get_ports res_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports res_ready]
set_output_delay {*}$clk_edge -max 333 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {res_valid res_data[*]}]

# APB
set_input_delay {*}$pclk_edge -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$pclk_edge -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Scan chains, idle in this mode; chain 15 holds the pclk registers
set clk_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_edge -max 370 $clk_chains
set_input_delay {*}$clk_edge -min 0 $clk_chains
set_output_delay {*}$clk_edge -max 333 $clk_chain_ends
set_output_delay {*}$clk_edge -min 0 $clk_chain_ends
set_input_delay {*}$pclk_edge -max 370 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_edge -max 333 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_edge -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
# rst_n and presetn are asynchronous and enter through two-flop synchronizers.
# Their paths are bounded to one core period rather than timed to a clock.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A hold check against either clock has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing is a synchronized level or data
# held stable under a synchronized qualifier, so it is bounded to one core period.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound from the APB side (shadow table, commit request) into the core.
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks is not a real check; the synchronizers cover it.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the reverse direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
