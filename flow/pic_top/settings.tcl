# synthesis
set clock_period_ps 7234

# floorplan; the engine channel is the widest whole number of rows within 25 um
set core_margin_x 10.08
set core_margin_y 11.34
set engine_gap 22.68
set corridor_width 300.0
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
set setup_margin 0.05
set congestion_iterations 10

# Rebuffering put chains of thirty buffers in series on the hub's longest paths and lost 0.6 ns, so setup
# repair here only sizes, swaps pins, removes buffers and clones.
set repair_sequence unbuffer,sizeup,swap,clone

# routing
set signal_layers Metal2-TopMetal2
set clock_layers Metal3-TopMetal2
