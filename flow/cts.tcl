source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 3_place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT CLOCK GATES
# The four root gates stand in a row just north of the clk pin, so they take almost none of the
# insertion budget. They are never copied.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {$core_margin + 2.0}]
set gates {}
foreach name $root_gates {
  set inst [$block findInst $name.u_icg]
  if {$inst eq "NULL"} {
    error "cts: no root clock gate $name.u_icg"
  }
  lappend gates $inst
}
set offset [expr {-1.5 * [llength $gates] / 2.0}]
foreach gate $gates {
  $gate setLocation [expr {round(($root_x + $offset) * $dbu)}] [expr {round($root_y * $dbu)}]
  $gate setPlacementStatus PLACED
  set offset [expr {$offset + 1.5}]
}
detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
  $gate setDoNotTouch 1
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks run. A local gate's registers spread
# over a bit-sliced datapath, so the gate is copied to each cluster of them, where a copy drives
# its registers in place of a leaf buffer instead of standing in series above the leaves.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers 0] -max_skew $cts_max_skew -clone_clock_gates
set_propagated_clock [all_clocks]

# TIMING AFTER THE TREE
# Port budgets follow the tree's mean arrival, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_delay_cells
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk > $build/4_cts_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build/4_cts_hold.rpt

save_stage 4_cts
