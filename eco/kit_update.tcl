# withdrawn cells
set withdrawn_cells {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_buf_1 sg13g2_inv_1 sg13g2_buf_16
}

# wire capacitance
set wire_cap_scale 1.08
set wire_cap_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
