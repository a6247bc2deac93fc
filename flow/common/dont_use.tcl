# withdrawn by the kit update, where it costs little now
set dont_use_cells {
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
  sg13g2_buf_1 sg13g2_inv_1 sg13g2_buf_16
}

# the platform's own: clock gates only by instance, and the flop that has no scan twin
lappend dont_use_cells sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
