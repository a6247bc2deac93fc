# synthesis
set clock_period_ps 7234

# floorplan
set core_margin_x 10.08
set core_margin_y 11.34
set engine_gap 22.68
set corridor_width 300.0
set macro_halo_x 10.08
set macro_halo_y 11.34
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal4
set pin_tracks 4

# scan, and the flow's input delay on scan_en and test_mode, which it leaves free
set scan_chains 9
set scan_enable_port scan_en
set test_input_delay {0.0 3.3}

# placement
set place_density 0.60
set timing_driven_placement 1
set setup_margin 0.05

# routing
set signal_layers Metal2-TopMetal2
set clock_layers Metal3-TopMetal2
set supply_pin_layer TopMetal2
