set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
read_liberty $env(SYNTH_LIBS)

# DFFHQx4 has no scan twin, so flops stay DFFHQNx* for the scan swap in layout.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $env(SYNTH_THREADS)

# DESIGN
read_rtl -top $top -parameter $env(SYNTH_PARAMETERS) $env(SYNTH_FILES)
set_reset_inputs {rst_n s_axi_aresetn}

# Only the report of cells by unit keeps the modules, since the flat build times better.
if {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)} {
    set_keep_hierarchy -all -across
}

# Registers keep their RTL names and values, so equivalence and the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates and revision tie cells
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical {*u_high *u_low}]
set_dont_touch [get_nets -hierarchical {*g_bit*high *g_bit*low}]

# Port budgets count from the mean clock arrival at the registers, so the estimate must not
# credit inputs with the depth of the clock tree. Paths get 5% more than the layout's derate
# as room for placement and routing.
set_layout_estimate -figures {latency 0 derate 0.05}

# BUILD
synthesize -effort high -stages $out/stages -removed $out/removed.txt

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt

# Cells by flavor and by top-level unit
set flavors [dict create L 0 SL 0 R 0 other 0]
set units [dict create]
set total 0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [expr {[regexp {^([^/.\[]+)[^/.]*[/.]} $name -> head] ? $head : "top"}]
    dict incr units $unit
    if {[get_property $cell is_macro]} continue
    incr total
    if {[regexp {_ASAP7_75t_(L|SL|R)$} [get_property $cell ref_name] -> flavor]} {
        dict incr flavors $flavor
    } else {
        dict incr flavors other
    }
}

set report [open $out/flavors.txt w]
dict for {flavor count} $flavors {
    puts $report [format "%-6s %7d %6.2f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $report [format "%-6s %7d" total $total]
close $report

# SLVT limit of 32% of cells
set slvt_share [expr {100.0 * [dict get $flavors SL] / max($total, 1)}]
if {$slvt_share > 32.0} {
    flow_warning [format "SLVT in %.1f%% of cells, over 32%%" $slvt_share]
}

set report [open $out/units.txt w]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    puts $report [format "%-16s %7d" $unit $count]
}
close $report

# NETLIST
write_netlist -flat -paths $out/$top.v
