source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name apb_pclk -period 40.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift mode bypasses the reset synchronizers, so the tester drives the resets directly.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is held high, so every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CORE CLOCK PORTS
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {smp_valid smp_data[*] ang_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {ang_valid ang_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB CLOCK PORTS
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# The tester drives both resets asynchronously, past the bypassed synchronizers, and each also reaches the other
# clock's level synchronizer. Their late delay is zero on their own clock, with a wire bound like a crossing, as in
# functional mode; a 10 ns budget on the core clock would be held against the 8.5 ns bound into the APB clock.
set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -max 0.0 [get_ports apb_presetn]
set_max_delay 8.5 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
# The bypassed resets clear every chain flop directly, so their removal checks stay timed from an early delay of
# zero, and the tester must release each reset no earlier than a rising edge of its clock. The early delay can't
# exceed the late one, which the layout tool would then swap with it.
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside -min 0.0 [get_ports apb_presetn]

# CLOCK CROSSINGS
# No chain crosses the clocks, so only the functional handshake and reset levels reach the other clock, through
# two-flop synchronizers. Bound them as in functional mode.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The acknowledge and the core reset level return through two-flop synchronizers on the APB clock.
set_max_delay 8.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The tester drives the clocks without a phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
