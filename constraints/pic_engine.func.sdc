# core clock
create_clock -name clk -period 7.2338 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# functional mode: scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary
set_load 0.020 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Port budgets. Every engine port faces the top's corridor, and the bus to the hub runs up to about 1.8 mm
# at about 0.4 ns/mm with repeaters, so the wire takes 0.72 ns. An input also carries the clock-to-output
# of the hub's launching register (about 0.45 ns), 1.17 ns in all. An output gives the far side the same,
# the wire and the hub's capture. The minimum is the hub register's fast clock-to-output alone.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [get_ports {engine_id* stm_slot stm_write stm_buffer stm_chip* stm_data* cmd_valid cmd_data* scan_in*}]
set_input_delay {*}$outside -max 1.17 $inputs
set_input_delay {*}$outside -min 0.10 $inputs

set outputs [get_ports {stm_res_valid stm_res_data* prt_started prt_valid prt_data* scan_out*}]
set_output_delay {*}$outside -max 1.17 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# rst_n is asserted asynchronously and released through the engine's own synchroniser: the bound keeps
# the net timed, and hold does not apply because the synchroniser absorbs the release
set_input_delay {*}$outside 0.0 [get_ports rst_n]
set_max_delay 3.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
