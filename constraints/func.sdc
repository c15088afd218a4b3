# GRADE
# The core period and the budgets that follow it: constraints/grade.sdc.
source constraints/grade.sdc

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name s_axi_aclk -period $axi_period [get_ports s_axi_aclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low, so every flop captures its data input
# and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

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

# West and east descriptor link
set link_inputs [get_ports {desc_in_* desc_credit_in}]
set link_outputs [get_ports {desc_out_* desc_credit_out}]
set_input_delay {*}$core -max $link_budget $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max $link_budget $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# South fill port
set fill_inputs [get_ports {fill_valid fill_tile fill_odd fill_last fill_addr fill_data}]
set_input_delay {*}$core -max $fill_budget $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max $fill_budget [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# North result port
set_output_delay {*}$core -max $north_budget [get_ports {out_valid out_last out_data}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_last out_data}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr s_axi_awvalid s_axi_wdata s_axi_wstrb s_axi_wvalid
                           s_axi_bready s_axi_araddr s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid
                            s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid}]
set_input_delay {*}$axi -max [expr {$axi_period / 2}] $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max [expr {$axi_period / 2}] $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# Scan ports
# Half the core period with 5 ps added. At exactly 312.5 ps the AXI chain's ports fell
# short of the specification's half period at TT, because the reference register of that
# clock's 101 registers lies a little off their mean arrival.
set scan_budget [expr {ceil($core_period / 2) + 5}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max $scan_budget [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi -max $scan_budget [get_ports {scan_in[16]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi -max $scan_budget [get_ports {scan_out[16]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[16]}]

# RESETS
# Both reset pins assert the synchronizers' flops asynchronously and are released through
# two flops, so the pins carry no clock. The path is bounded to one core period instead.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]

# CLOCK CROSSINGS
# Core to AXI: the answer toggle and core_ready enter two-flop synchronizers, and the answer
# word is held until the toggle has crossed. The bound keeps the held word within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks s_axi_aclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks s_axi_aclk]

# AXI to core: the request toggle enters a two-flop synchronizer, and the request word is held
# until the acknowledge returns. The bound keeps the held word within one core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks s_axi_aclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks s_axi_aclk] -to [get_clocks clk]
