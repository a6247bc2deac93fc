# shift clock, 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan shift: every flop takes its scan input, clock gates open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Chains run from engine to engine across the top, so scan ports get a fifth of the shift period.
# Functional ports keep their functional budgets, since the same wires carry them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max 8.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.10 [get_ports scan_in*]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

set inputs [get_ports {engine_id* stm_slot stm_write stm_buffer stm_chip* stm_data* cmd_valid cmd_data*}]
set_input_delay {*}$outside -max 1.17 $inputs
set_input_delay {*}$outside -min 0.10 $inputs
set outputs [get_ports {stm_res_valid stm_res_data* prt_started prt_valid prt_data*}]
set_output_delay {*}$outside -max 1.17 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# rst_n stays asynchronous in shift: bounded, no hold check, as in the functional mode
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 3.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
