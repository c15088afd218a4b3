# One corner is loaded alone, so that the model carries that corner's clock-to-output delays.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 6_final
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The SDC drives every input with a buffer of the slow library; the model's arcs must not
# carry that buffer's delay, so the inputs are given a plain edge instead.
set_input_transition 10 [all_inputs]

# Without -for_timing the extracted wires reach only the SPEF, and the model would be timed without them.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name prairie_cmb_$corner -cell_name prairie_cmb $views/prairie_cmb_$corner.lib
