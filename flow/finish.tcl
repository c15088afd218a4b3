source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 5_4_recover
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# FILL
# Each threshold flavor has its own implant, so gaps are filled with cells of the neighbours' flavor.
set fillers {}
foreach flavor {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement

# FINAL VIEWS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# REPORTS
# The extracted parasitics reach the timer only through a SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
