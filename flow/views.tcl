source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 6_final
set views $::env(VIEWS_DIR)
file mkdir $views

# LAYOUT VIEWS
write_abstract_lef -bloat_occupied_layers $views/prairie_cmb.lef
write_verilog $views/prairie_cmb.v
file copy -force $build/6_final.gds $views/prairie_cmb.gds

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/prairie_cmb.spef
