source flow/common/setup.tcl
read_design_db $build/2_scan.odb

source flow/$level/pdn.tcl
pdngen

save_stage 3_pdn
