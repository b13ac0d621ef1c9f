# Written by scripts/grade_constraints.py from constraints/ihp/func.sdc for the 130 MHz grade; do not edit. The core clock,
# the bounds on crossings and reset inputs, and the transition limits at the end are the grade's; every other
# line is the released mode's.
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.692 [get_ports core_clk]
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the test controls low, which closes the scan muxes and enables the reset synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional mode, so the shift paths through the scan flops are out of this mode.
set_case_analysis 0 [get_ports scan_en]

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SAMPLE INTERFACE
set core_outside [at_mean_arrival core_clk]
set sample_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_outside -max 3.8 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs

# ANGLE INTERFACE
set_input_delay {*}$core_outside -max 3.4 [get_ports ang_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ang_ready]
set angle_outputs [get_ports {ang_valid ang_data[*]}]
set_output_delay {*}$core_outside -max 3.4 $angle_outputs
set_output_delay {*}$core_outside -min 0.0 $angle_outputs

# APB INTERFACE
set apb_outside [at_mean_arrival apb_pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# RESETS
# Both resets are asynchronous and pass two-flop synchronizers, and the core reset's assertion is sampled too. Each
# gets a zero delay on its own clock so that the sampling stage is timed, and a wire bound like a crossing.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports apb_presetn]
set_max_delay 7.6 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
# A synchronizer takes the edge at any phase, so a hold check on the raw reset has no meaning.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# SCAN PORTS
# The scan ports carry nothing in functional mode, but the chain ends also drive functional logic. Both get a
# half-period budget on their chain's clock, so they stay timed and never limit the functional paths.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# The register file handshake passes between the asynchronous clocks through two-flop synchronizers, and its held data is
# sampled only after the request has been synchronized. Bound the wire delay to less than one core cycle.
set_max_delay 7.6 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The acknowledge and the core reset level return through two-flop synchronizers on the APB clock.
set_max_delay 7.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# The clocks have no phase relation, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# TRANSITION LIMITS
# Data pins at most 1.0 ns and clock-path pins at most 0.5 ns, so that no edge in a path takes a
# large share of the shorter period.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]
