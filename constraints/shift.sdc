# GRADE
# The crossing bounds follow the core period: constraints/grade.sdc.
source constraints/grade.sdc

# CLOCKS
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name s_axi_aclk -period 5000 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its scan input
# and every clock gate is forced open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays and checks carry a 10% margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival s_axi_aclk]

# Core clock ports
set core_inputs [get_ports {desc_in_* desc_credit_in fill_valid fill_tile fill_odd fill_last fill_addr fill_data scan_en}]
set core_outputs [get_ports {desc_out_* desc_credit_out fill_ready out_valid out_last out_data}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2500 [concat $core_inputs [get_ports $core_scan_in]]
set_input_delay {*}$core -min 0 [concat $core_inputs [get_ports $core_scan_in]]
set_output_delay {*}$core -max 2500 [concat $core_outputs [get_ports $core_scan_out]]
set_output_delay {*}$core -min 0 [concat $core_outputs [get_ports $core_scan_out]]

# AXI clock ports
set axi_inputs [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid
                           s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready scan_in[16]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid
                            s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid scan_out[16]}]
set_input_delay {*}$axi -max 2500 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 2500 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
# Both reset pins assert the synchronizers' flops asynchronously and are released through
# two flops, so the pins carry no clock. The path is bounded to one core period instead.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# CLOCK CROSSINGS
# The tester may run the two clocks at any phase, so the functional crossings keep the bounds
# of functional mode. Scan chains never cross, since each chain stays on one clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks s_axi_aclk] -to [get_clocks clk]
