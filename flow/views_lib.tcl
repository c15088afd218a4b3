source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 6_final
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set view [expr {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne "" ? $::env(VIEW_NAME) : "prairie_cmb"}]

# CONSTRAINTS
# The SDC's driving cell would hide the input transition, so it is left out while the SDC is
# read. The model's arcs then start from a plain 10 ps edge, as the check's flat timing does.
set ::clock_tree_built 1
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_input_transition 10 [all_inputs]

# Sign-off times each input pin of a gate alone, also where two pins share one net. The
# router's timer must do the same before it writes the model, so its own setting is sourced.
source $::env(ROUTER_TIMING_TCL)

# MODEL
# Without -for_timing the extracted wires reach only the SPEF, and the model would be timed without them.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${view}_$corner -cell_name prairie_cmb $views/${view}_$corner.lib
