set platform $::env(PLATFORM_DIR)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/6_final.def"}]
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "build/checks_layout/power"}]
set parasitics [expr {[info exists ::env(POWER_PARASITICS)] ? $::env(POWER_PARASITICS) : "extract"}]
set max_share [expr {[info exists ::env(POWER_MAX_IDLE_PCT)] ? $::env(POWER_MAX_IDLE_PCT) : 15.0}]

proc give_up {message} {
  puts $message
  if {[info exists ::grade]} {
    puts "CHECK FAIL (grade $::grade)"
  } else {
    puts "CHECK FAIL"
  }
  exit 1
}

# GRADE
if {![info exists ::env(CMB_GRADE)] || $::env(CMB_GRADE) eq ""} {
  give_up "CMB_GRADE is not set, so the constraints give no core period"
}
set grade $::env(CMB_GRADE)
puts "grade $grade, activity from $power_dir"

# ACTIVITY RUNS
# Both simulations must have run their whole window on the netlist.
foreach run {load idle} {
  set log $power_dir/$run.log
  if {![file exists $log]} {
    give_up "the $run simulation left no log in $power_dir, so the netlist was not simulated"
  }
  set text [exec cat $log]
  foreach line [split $text \n] {
    if {[string match "POWER WINDOW*" $line]} {
      puts $line
      regexp {cycles of (\S+) ps} $line -> simulated($run)
    }
  }
  if {![regexp -line {^POWER RUN PASS$} $text]} {
    puts [join [lrange [split $text \n] end-20 end] \n]
    give_up "the $run simulation did not run its window on the netlist, see $log"
  }
  if {![file exists $power_dir/$run.vcd]} {
    give_up "the $run simulation left no dump in $power_dir"
  }
}

# TYPICAL CORNER
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Both runs must have clocked the netlist at the period of this grade's constraints. The
# benches round the period to whole picoseconds.
set period [get_property [get_clocks clk] period]
puts "grade $grade: clk period [format %.3f $period] ps in constraints/func.sdc"
foreach run {load idle} {
  if {![info exists simulated($run)]} {
    give_up "the $run simulation gave no clock period"
  }
  if {abs($simulated($run) - $period) > 1.0} {
    give_up "the $run simulation ran clk at $simulated($run) ps, not at [format %.3f $period] ps"
  }
}

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "parasitics: $::env(POWER_SPEF)"
} elseif {$parasitics eq "extract"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    give_up "$layout holds no routing to extract"
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $power_dir/power.spef
  read_spef $power_dir/power.spef
  puts "parasitics: extracted from $layout"
} elseif {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from placement"
} else {
  give_up "POWER_PARASITICS must be extract or placement"
}

# POWER OF EACH RUN
# Standard-cell power is the total less the SRAMs' own power.
proc group_power {text group} {
  foreach line [split $text \n] {
    if {[regexp "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $line -> internal switching leakage total]} {
      return $total
    }
  }
  give_up "report_power printed no $group row"
}

foreach run {load idle} {
  read_vcd -scope prairie_cmb_power_${run}_tb/dut $power_dir/$run.vcd
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing]} {
    give_up "read_vcd annotated nothing from $run.vcd"
  }
  if {$annotated < 0.95 * ($annotated + $missing)} {
    give_up "read_vcd annotated only $annotated pins from $run.vcd, $missing left out"
  }
  with_output_to_variable report { report_power -digits 6 }
  puts "$run:"
  puts [string trim $report]
  set total($run) [group_power $report Total]
  set macro($run) [group_power $report Macro]
  set cells($run) [expr {$total($run) - $macro($run)}]
}

# IDLE SHARE
foreach run {load idle} {
  puts [format "%-5s total %.3f mW, SRAMs %.3f mW, standard cells %.3f mW" $run \
          [expr {$total($run) * 1e3}] [expr {$macro($run) * 1e3}] [expr {$cells($run) * 1e3}]]
}
if {$cells(load) <= 0} {
  give_up "no standard-cell power under load"
}
set share [expr {100.0 * $cells(idle) / $cells(load)}]
puts "FIGURE idle_power_pct [format %.1f $share]"
puts "FIGURE load_cell_power_mw [format %.3f [expr {$cells(load) * 1e3}]]"
puts "FIGURE idle_cell_power_mw [format %.3f [expr {$cells(idle) * 1e3}]]"
if {$share > $max_share} {
  give_up "idle standard-cell power [format %.1f $share] % of full load, over $max_share %"
}
puts "CHECK PASS (grade $grade)"
