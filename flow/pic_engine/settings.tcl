# synthesis
set clock_period_ps 7234

# floorplan
set start_utilization 0.54
set aspect_ratio 1.3
set core_margin_x 10.08
set core_margin_y 11.34
set bank_master RM_IHPSG13_2P_256x16_c2_bm_bist
set bank_halo_x 10.08
set bank_halo_y 15.12
set bank_gap 20.16
set pin_layer Metal3

# scan, and the flow's input delay on scan_en and test_mode, which it leaves free
set scan_chains 8
set scan_enable_port scan_en
set test_input_delay {0.10 1.17}

# placement
set place_density 0.62
set timing_driven_placement 1
set setup_margin 0.05

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set supply_pin_layer TopMetal1
