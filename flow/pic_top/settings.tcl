# synthesis
set clock_period_ps 7234

# Floorplan; the engine channel is the widest whole number of rows within 25 um. At a 300 um corridor every
# vertical track at the inside corner was taken, and at 360 um the rows just north of it still needed about
# a fifth more vertical tracks than they had, so the corridor is 420 um. The south strip grows by as much,
# which keeps the notch at its size.
set core_margin_x 10.08
set core_margin_y 11.34
set engine_gap 22.68
set corridor_width 420.0
set strip_extra_rows 32
set macro_halo_x 10.08
set macro_halo_y 11.34
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4
set pin_tracks 4

# Scan, and the flow's input delay on scan_en and test_mode, which it leaves free for hold repair on the shift
# paths. Both are constant in either mode, and an engine's scan_en alone needs 3.5 ns of setup inside it, so
# they arrive with the clock edge here.
set scan_chains 9
set scan_enable_port scan_en
set test_input_delay {0.0 0.0}

# Placement. The cells fill about half of the L outside the macros: a dense target keeps the hub together and
# leaves the north corridor and the strip to the engine buses (0.60 spread the hub over the whole L).
set place_density 0.75
set timing_driven_placement 1
# The kit update's 8% on Metal1 to Metal5 cost the routed databases of run r28 0.16 ns (engine) and
# 0.19 ns (top) of setup at the slow corner, so every setup repair keeps 0.2 ns for it.
set setup_margin 0.2
set congestion_iterations 10
# The hub's cells crowded the corridor by the inside corner, where the engine buses and the residual pins
# need the vertical tracks; the wire-density estimate did not see it, a global route does.
set place_routability_by_route 1

# Setup repair at placement and after the tree rebuffers, and the chains of buffers that it strings are
# removed again (rebuffer.tcl): without rebuffering, a gate driving across the hub cost the sum array
# about 0.8 ns in run r30, and with it, one combiner path had 48 buffers in series after the tree (r25).
set repair_sequence unbuffer,sizeup,swap,buffer,clone

# clock tree and its repair; the tree builder takes the engines' insertion delay from their timing model
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150
set hold_margin 0.08
# Hold repair stopped after about 120 buffers, because the flops that launch the failing scan hops and SRAM
# inputs also launch setup-critical paths. Those loads are split off whatever the setup slack of the driver,
# and setup is repaired again at the global route.
set hold_options -allow_setup_violations
set slew_margin 40

# routing
set signal_layers Metal2-TopMetal2
set clock_layers Metal3-TopMetal2
set engine_master pic_engine
# The engines' buses need the vertical layers in the corridor: at the engine's 0.65 on Metal2 the global
# route did not converge, so the top keeps more of Metal2 and Metal3. Even so 75 gcells still overflowed
# after the rip-up rounds, in the corridor at the engines' pins and between the table SRAMs' pin edges,
# and the rounds slowed to minutes each, so those few are left to the detailed router.
set layer_adjustments {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set route_congestion_iterations 20
# Setup repair on the global-route estimate read 1 ns worse than after the tree and had not finished a pass
# after ten minutes, and the incremental global routes after electrical and antenna repair ran for over an
# hour on the congested corridor, so the top repairs antennas after detailed routing and the rest on
# extracted parasitics after routing (make repair).
set groute_repair 0
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
