source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 6_final
set views $::env(VIEWS_DIR)
file mkdir $views

# The cell stays prairie_cmb in every view, and only the files take the view's name, because a chip
# instantiates prairie_cmb and holds release 1.4's view or the compact derivative's.
set view [expr {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne "" ? $::env(VIEW_NAME) : "prairie_cmb"}]

# LAYOUT VIEWS
write_abstract_lef -bloat_occupied_layers $views/$view.lef
write_verilog $views/$view.v
file copy -force $build/6_final.gds $views/$view.gds

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$view.spef
