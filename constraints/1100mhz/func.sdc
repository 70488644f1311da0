# qrx_dsp 1.1 GHz grade, functional mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

set clk_period 909
set pclk_period 10000

# clk: ADC sample clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk: APB clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Functional mode holds scan_en at 0: the scan flops take D and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAMs have a typical view only, so their delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# ADC interface, west
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 400 [get_ports {adc_xi* adc_xq* adc_yi* adc_yq* adc_valid}]
set_input_delay {*}$clk_outside -min 0 [get_ports {adc_xi* adc_xq* adc_yi* adc_yq* adc_valid}]

# phase code to the ADC clock interpolator, west
set_output_delay {*}$clk_outside -max 450 [get_ports pi_code*]
set_output_delay {*}$clk_outside -min 0 [get_ports pi_code*]

# symbol port, east
set_output_delay {*}$clk_outside -max 550 [get_ports sym_*]
set_output_delay {*}$clk_outside -min 0 [get_ports sym_*]

# APB, north
set pclk_outside [at_mean_arrival pclk]
set_input_delay {*}$pclk_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# scan ports, north. Chains 0 to 6 shift on clk and chain 7 on pclk. With scan_en at 0 the
# inputs reach nothing, and the outputs show the last flop of each chain.
set_input_delay {*}$clk_outside -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$clk_outside -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pclk_outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n and presetn are asserted asynchronously and released through each domain's reset
# synchronizer, so they have no input delay. Their paths to the synchronizers are bounded
# to one clk period.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] $clk_period
# An asynchronous input has no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk crossings
# The clocks are asynchronous. Every path between them ends in a 2-flop synchronizer, or
# in a register that is loaded only after a synchronized handshake has settled, so the
# delay from clk to pclk is bounded to one clk period instead of timed against an edge.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
# The same bound from pclk to clk, for the settings transfer and the history address.
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
# Hold is not checked between the asynchronous clocks, in either direction.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# As above, from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
