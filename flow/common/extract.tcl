source flow/common/setup.tcl
source flow/common/spef.tcl
read_design_db $build/$::env(EXTRACT_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$::env(EXTRACT_STAGE).spef

foreach corner {slow fast} {
  write_corner_spef $build/$::env(EXTRACT_STAGE).spef $build/$::env(EXTRACT_STAGE)_$corner.spef $corner
}
