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
# The kit update's 8% on Metal1 to Metal5 cost the routed databases of run r28 0.16 ns (engine) and
# 0.19 ns (top) of setup at the slow corner, so every setup repair keeps 0.2 ns for it.
set setup_margin 0.2

# clock tree and its repair
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set bank_clock_lead 0.4
set hold_margin 0.08
set slew_margin 20

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set supply_pin_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
