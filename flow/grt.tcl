source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access, so they keep the most room in reserve.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
# The router writes a congestion report only where it finds congestion, so an old one must not stand.
file delete -force $build/5_route_congestion.rpt $build/5_route_congestion_final.rpt
global_route -congestion_report_file $build/5_route_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_delay_cells
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/5_route_congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 5_1_grt
