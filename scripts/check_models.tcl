set platform $::env(PLATFORM_DIR)
set scratch [expr {[info exists ::env(CHECK_SCRATCH)] ? $::env(CHECK_SCRATCH) : "build/check_models"}]
set views [expr {[info exists ::env(MODELS_DIR)] ? $::env(MODELS_DIR) : "build/views"}]
set corners [expr {[info exists ::env(MODELS_CORNERS)] ? $::env(MODELS_CORNERS) : "SS TT FF"}]
set grades [expr {[info exists ::env(MODELS_GRADES)] ? $::env(MODELS_GRADES) : "1500 1600"}]
set view [expr {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne "" ? $::env(VIEW_NAME) : "prairie_cmb"}]
set netlist $views/$view.v
set spef $views/$view.spef
set limit_pct 3.0
set floor_ps 2.0
# Arcs shorter than this are held to floor_ps instead of limit_pct.
set scale_ps [expr {100.0 * $floor_ps / $limit_pct}]
file mkdir $scratch

# Port arcs compared, bit by bit, by clock. Resets are bounded by set_max_delay alone, and
# the scan ports are timed in shift mode, so neither is part of the comparison.
set port_clocks {
  clk {desc_in_* desc_credit_in fill_* desc_out_* desc_credit_out out_*}
  s_axi_aclk {s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid
              s_axi_wready s_axi_bresp s_axi_bvalid s_axi_bready s_axi_araddr s_axi_arvalid
              s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready}
}

proc fail {message} {
  puts $message
  puts "CHECK FAIL"
  exit 1
}

if {![info exists ::env(MODELS_CORNER)]} {
  # ONE SESSION PER GRADE, CORNER AND SIDE
  # One model serves both grades, so it is compared with flat timing under the constraints of each.
  if {![llength $grades] || ![llength $corners]} {
    fail "no grade or corner to compare"
  }
  foreach file [concat $netlist $spef [lmap corner $corners { string cat $views/${view}_$corner.lib }]] {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }
  set jobs {}
  set cases {}
  foreach grade $grades {
    foreach corner $corners {
      lappend jobs [list $grade $corner flat] [list $grade $corner model]
      lappend cases $grade $corner
    }
  }
  set start [clock seconds]
  set running {}
  while {[llength $jobs] || [llength $running]} {
    while {[llength $jobs] && [llength $running] < 4} {
      lassign [lindex $jobs 0] grade corner side
      set jobs [lrange $jobs 1 end]
      set log $scratch/${grade}_${corner}_$side.log
      file delete $log.rc $scratch/${grade}_${corner}_$side.arcs
      set command "env CMB_GRADE=$grade MODELS_CORNER=$corner MODELS_SIDE=$side"
      append command " timeout 600 sta -no_splash -threads 1 -exit [info script] > $log 2>&1; echo \$? > $log.rc"
      exec sh -c $command &
      lappend running $log
    }
    after 2000
    set still {}
    foreach log $running {
      if {![file exists $log.rc]} {
        lappend still $log
      }
    }
    set running $still
  }
  puts "sessions took [expr {[clock seconds] - $start}] s"

  # COMPARISON
  proc read_arcs {grade corner side} {
    global scratch
    set log $scratch/${grade}_${corner}_$side.log
    set rc [string trim [exec cat $log.rc]]
    set file $scratch/${grade}_${corner}_$side.arcs
    if {$rc != 0 || ![file exists $file]} {
      puts "$grade $corner $side: session failed (exit $rc), see $log"
      return ""
    }
    set arcs [dict create]
    foreach line [split [string trim [exec cat $file]] \n] {
      lassign $line port kind value
      dict set arcs "$port $kind" $value
    }
    return $arcs
  }

  set failures 0
  set worst_pct 0.0
  foreach {grade corner} $cases {
    set label "$grade $corner"
    set flat [read_arcs $grade $corner flat]
    set model [read_arcs $grade $corner model]
    if {$flat eq "" || $model eq ""} {
      incr failures
      continue
    }
    set compared 0
    set misses 0
    set rows {}
    dict for {arc reference} $flat {
      if {![dict exists $model $arc]} {
        puts "$label: $arc is timed flat ([format %.1f $reference] ps) but has no arc in the model"
        incr misses
        continue
      }
      set value [dict get $model $arc]
      set error_ps [expr {abs($value - $reference)}]
      set pct [expr {100.0 * $error_ps / max(abs($reference), $scale_ps)}]
      lappend rows [list $pct $error_ps $arc $value $reference]
      if {$pct > $limit_pct} {
        incr misses
      }
      incr compared
    }
    dict for {arc value} $model {
      if {![dict exists $flat $arc]} {
        puts "$label: $arc is in the model ([format %.1f $value] ps) but not timed flat"
        incr misses
      }
    }
    set table $scratch/${grade}_${corner}_compare.txt
    set out [open $table w]
    puts $out [format "%-24s %-10s %10s %10s %9s %8s" port arc model_ps flat_ps error_ps error_pct]
    foreach row [lsort -real -decreasing -index 0 $rows] {
      lassign $row pct error_ps arc value reference
      puts $out [format "%-24s %-10s %10.2f %10.2f %9.2f %8.2f" {*}$arc $value $reference $error_ps $pct]
    }
    close $out
    set corner_pct 0.0
    set pct_arc "none"
    set corner_ps 0.0
    set ps_arc "none"
    if {[llength $rows]} {
      lassign [lindex [lsort -real -decreasing -index 0 $rows] 0] corner_pct - pct_arc
      lassign [lindex [lsort -real -decreasing -index 1 $rows] 0] - corner_ps ps_arc
    }
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
      lassign $row pct error_ps arc value reference
      if {$pct > $limit_pct} {
        puts [format "%s: %s model %.1f ps, flat %.1f ps, error %.1f ps (%.1f %%)" $label $arc $value $reference $error_ps $pct]
      }
    }
    if {$compared == 0} {
      puts "$label: no arc compared"
      incr misses
    }
    puts [format "%s: %d arcs compared, worst %.2f %% at %s, worst %.2f ps at %s, %d failing, table in %s" \
            $label $compared $corner_pct $pct_arc $corner_ps $ps_arc $misses $table]
    puts [format "FIGURE model_arc_error_pct_%s_%s %.2f" $corner $grade $corner_pct]
    set worst_pct [expr {max($worst_pct, $corner_pct)}]
    if {$misses} {
      incr failures
    }
  }
  puts [format "FIGURE model_arc_error_pct %.2f" $worst_pct]
  if {$failures} {
    puts "CHECK FAIL"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

# LIBRARIES OF ONE CORNER
set corner $::env(MODELS_CORNER)
set side $::env(MODELS_SIDE)
set grade $::env(CMB_GRADE)
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# DESIGN
if {$side eq "flat"} {
  read_verilog $netlist
  link_design prairie_cmb
  read_spef $spef
} else {
  read_liberty $views/${view}_$corner.lib
  set cell [lindex [get_lib_cells ${view}_$corner/prairie_cmb] 0]
  if {$cell eq ""} {
    fail "${view}_$corner.lib holds no cell prairie_cmb in a library ${view}_$corner"
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set name [$port name]
    set range ""
    regexp {\[\d+:\d+\]} [$port bus_name] range
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set wrapper $scratch/model_top_${grade}_$corner.v
  set out [open $wrapper w]
  puts $out "module model_top ([join $names {, }]);"
  puts $out [join $declarations \n]
  puts $out "  prairie_cmb u_macro ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design model_top
}

# CONSTRAINTS
# Both sides keep the SDC's derates, so the model is timed as the top will time it.
# The views were written with a 10 ps edge on every input in place of the SDC's driving cell,
# which OpenSTA would otherwise keep beside set_input_transition. The SDC is read without it.
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc constraints/func.sdc
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
set_input_transition 10 [all_inputs]

# The port budgets are replaced by zero delays at the clock port, and uncertainty is removed,
# so that each port's slack turns straight into the model's arc. Reading the SDC before the
# tree keeps the budgets free of reference pins, which OpenSTA can't replace.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set inputs {}
set outputs {}
dict for {clock patterns} $port_clocks {
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
      lappend inputs [list $port [get_property [get_clocks $clock] period]]
    } else {
      set_output_delay 0 -clock $clock $port
      lappend outputs [list $port [get_property [get_clocks $clock] period]]
    }
  }
}

# ARCS
# Inputs: setup = period - setup slack and hold = -hold slack, for a port edge at the clock
# port's rising edge. Outputs: the latest and earliest arrival after that edge.
proc slack {port property} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

# A port that reaches no check reads a slack of exactly 0 instead of none. Only such ports
# are searched for paths, because a search from every port takes minutes.
proc timed {port} {
  foreach property {slack_max slack_min} {
    set value [slack $port $property]
    if {$value eq "" || $value != 0.0} {
      return 1
    }
  }
  expr {[llength [find_timing_paths -from $port -path_delay min_max]] > 0}
}

set out [open $scratch/${grade}_${corner}_$side.arcs.part w]
set untimed {}
foreach item [concat $inputs $outputs] {
  lassign $item port period
  set name [get_full_name $port]
  if {![timed $port]} {
    lappend untimed $name
    continue
  }
  set input [expr {[get_property $port direction] eq "input"}]
  foreach edge {rise fall} {
    set late [slack $port slack_max_$edge]
    set early [slack $port slack_min_$edge]
    if {$late ne ""} {
      puts $out [format "%s %s_%s %.3f" $name [expr {$input ? "setup" : "max"}] $edge [expr {$period - $late}]]
    }
    if {$early ne ""} {
      puts $out [format "%s %s_%s %.3f" $name [expr {$input ? "hold" : "min"}] $edge [expr {$input ? -$early : $early}]]
    }
  }
}
close $out
file rename -force $scratch/${grade}_${corner}_$side.arcs.part $scratch/${grade}_${corner}_$side.arcs
puts "ports: [llength $inputs] inputs, [llength $outputs] outputs, untimed: $untimed"
