# clocks
create_clock -name clk -period 7.2338 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# clk and pclk are asynchronous. Every crossing goes through a two-flop synchroniser or is held stable
# by the handshake, so its data path is bounded by one core period instead of being cut, and hold is not checked.
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# functional mode: scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary: the RAKE ports see 10 fF, every other output 20 fF
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports {rake_fin_ready rake_res_valid rake_res_first rake_res_data*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# front-end samples, far neighbour
set_input_delay {*}$core -max 3.9 [get_ports {fe_valid fe_first fe_window* fe_data*}]
set_input_delay {*}$core -min 0.0 [get_ports {fe_valid fe_first fe_window* fe_data*}]
set_output_delay {*}$core -max 3.9 [get_ports fe_ready]
set_output_delay {*}$core -min 0.0 [get_ports fe_ready]

# RAKE list and residual, adjacent
set rake_inputs [get_ports {rake_fin_valid rake_fin_first rake_fin_data* rake_res_ready}]
set rake_outputs [get_ports {rake_fin_ready rake_res_valid rake_res_first rake_res_data*}]
set_input_delay {*}$core -max 2.6 $rake_inputs
set_input_delay {*}$core -min 0.0 $rake_inputs
set_output_delay {*}$core -max 2.6 $rake_outputs
set_output_delay {*}$core -min 0.0 $rake_outputs

# decoder
set_input_delay {*}$core -max 3.3 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core -max 3.3 [get_ports {dec_valid dec_last dec_data*}]
set_output_delay {*}$core -min 0.0 [get_ports {dec_valid dec_last dec_data*}]

# APB, on pclk
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 8.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan pins sit on the south edge with the decoder port and take its budget here, where they carry
# the last register of each chain; the pclk chain takes the APB budget.
set_input_delay {*}$core -max 3.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 3.3 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$apb -max 8.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 8.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[8]}]

# Both resets are asserted asynchronously and released through synchronisers in their own domain
# (the engines' own among them): the bound keeps each reset net timed, hold does not apply.
# The reset ports count from the clock edge at the port, not from the registers' mean arrival, because
# the bound ignores clock latency and would otherwise lose the whole insertion delay of the top's tree.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 3.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# In the shift mode, and in the flow, which leaves test_mode free, an engine takes rst_n through its test
# bypass straight to every flip-flop. Its view
# models that as a setup check at its rst_n pin whose value is the inside delay with recovery less the
# engine's own clock insertion (-0.46 ns at the slow corner in run r35), and OpenSTA adds that value to a
# bound that ends at the pin. Against the view, the bound above therefore left the insertion inside the
# engine uncounted: run r35's top passed while flat timing, with the engines as netlists, missed the bound
# by 0.04 ns into engine 2, whose pin rst_n reached at 2.26 ns behind two sg13g2_buf_2. Where the engines
# are views, their rst_n pins get a bound of their own: 1.4 ns plus the view's setup value, 1.86 ns in
# run r35's views, where the engines' inside path (1.38 ns with recovery) left 2.22 ns. Flat timing, where
# the engines are netlists, keeps the 3.6 ns bound from the port to each flip-flop alone.
# The pins are found by name and kept where their instance is a leaf, since cells that the flow adds beside
# an engine can take names that start with the engine's (a tie cell u_engine3_7811 in run r36).
foreach pin [get_pins -quiet u_engine*/rst_n] {
  if {[[$pin instance] is_leaf]} {
    set_max_delay 1.4 -ignore_clock_latency -from [get_ports rst_n] -to $pin
  }
}
set_input_delay -clock pclk 0.0 [get_ports presetn]
set_max_delay 3.6 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
