source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
load_stage 2_pdn
read_constraints

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# SCAN FLOPS
swap_scan_flops

# GLOBAL PLACEMENT
# Ports are fixed already; the first pass gives the locations that the chains follow.
global_placement -timing_driven -density $place_density -pad_left $place_padding -pad_right $place_padding

# SCAN CHAINS
# Sixteen chains in clk and one in s_axi_aclk.
stitch_scan_chains {clk 16 s_axi_aclk 1}
global_placement -timing_driven -incremental -density $place_density -pad_left $place_padding -pad_right $place_padding

# SPARE CELLS AND REVISION FIELD
# Clusters cover the registers' places and are fixed there, off the scan chains.
set spare_sites [insert_spares]
set spare_sites [place_revision_cells $spare_sites]

# PORT BUFFERS AND REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/3_place_paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $build/3_place_worst.rpt
report_design_area

save_stage 3_place
