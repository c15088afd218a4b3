set platform $::env(PLATFORM_DIR)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/6_final.def"}]
set scratch [expr {[info exists ::env(CHECK_SCRATCH)] ? $::env(CHECK_SCRATCH) : "build/checks_layout"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "extract"}]
set max_insertion [expr {[info exists ::env(CLOCK_MAX_INSERTION_PS)] ? $::env(CLOCK_MAX_INSERTION_PS) : 380.0}]
set max_skew [expr {[info exists ::env(CLOCK_MAX_SKEW_PS)] ? $::env(CLOCK_MAX_SKEW_PS) : 60.0}]
set modes {func shift}
set corners {SS TT FF}
set binding_corner SS
file mkdir $scratch

proc read_layout {} {
  global platform layout
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_def $layout
}

if {![info exists ::env(CLOCK_CORNER)]} {
  # GRADE
  # The sessions inherit CMB_GRADE, which the constraints need for the core period.
  if {![info exists ::env(CMB_GRADE)] || $::env(CMB_GRADE) eq ""} {
    puts "CMB_GRADE is not set, so the constraints give no core period"
    puts "CHECK FAIL"
    exit 1
  }
  set grade $::env(CMB_GRADE)
  puts "grade $grade"

  # ONE SESSION PER MODE AND CORNER
  # Each mode and corner is timed in a session of its own, as sign-off does, so that
  # no latency mixes corners and each mode reads its own constraints.
  if {![file exists $layout]} {
    puts "no layout $layout"
    puts "CHECK FAIL"
    exit 1
  }
  set spef ""
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef $::env(CLOCK_SPEF)
    set parasitics spef
  } elseif {$parasitics eq "extract"} {
    read_layout
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      puts "$layout holds no routing to extract"
      puts "CHECK FAIL"
      exit 1
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $scratch/clock_tree.spef
    write_spef $spef
  } elseif {$parasitics ne "placement"} {
    puts "CLOCK_PARASITICS must be extract or placement"
    puts "CHECK FAIL"
    exit 1
  }
  puts "layout $layout, parasitics: [expr {$parasitics eq "placement" ? "estimated from placement" : $spef}]"

  set jobs {}
  foreach mode $modes {
    foreach corner $corners {
      lappend jobs [list $mode $corner]
    }
  }
  set running {}
  while {[llength $jobs] || [llength $running]} {
    while {[llength $jobs] && [llength $running] < 3} {
      lassign [lindex $jobs 0] mode corner
      set jobs [lrange $jobs 1 end]
      set log $scratch/clock_${mode}_$corner.log
      file delete $log.rc
      set command "env CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_SPEF=$spef CLOCK_PARASITICS=$parasitics"
      append command " timeout 3600 openroad -no_splash -threads 1 -exit [info script] > $log 2>&1; echo \$? > $log.rc"
      exec sh -c $command &
      lappend running [list $mode $corner $log]
    }
    after 2000
    set still {}
    foreach job $running {
      if {![file exists [lindex $job 2].rc]} {
        lappend still $job
      }
    }
    set running $still
  }

  # SUMMARY OVER MODES AND CORNERS
  set failures 0
  set func_period ""
  set worst_insertion 0.0
  set worst_spread 0.0
  set worst_pair 0.0
  puts [format "%-6s %-6s %10s %10s %10s %10s %10s" mode corner min_ps max_ps spread_ps pair_ps slew_ps]
  foreach mode $modes {
    foreach corner $corners {
      set log $scratch/clock_${mode}_$corner.log
      set text [exec cat $log]
      set rc [string trim [exec cat $log.rc]]
      set found {}
      foreach line [split $text \n] {
        if {[regexp {^RESULT (\S+) (\S+)} $line -> key value]} {
          dict set found $key $value
        }
      }
      if {$rc != 0 || ![dict exists $found done]} {
        puts "$mode $corner: session failed (exit $rc), see $log"
        incr failures
        continue
      }
      dict with found {
        puts [format "%-6s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f" $mode $corner $min_latency $max_latency $spread $pair_skew $slew]
      }
      set shown 0
      foreach line [split $text \n] {
        if {[regexp {^(NOTE|MISS) } $line] && [incr shown] <= 12} {
          puts "$mode $corner: $line"
        }
      }
      if {$mode eq "func"} {
        set func_period [dict get $found period]
      }
      if {$corner eq $binding_corner} {
        set worst_insertion [expr {max($worst_insertion, [dict get $found max_latency])}]
        set worst_spread [expr {max($worst_spread, [dict get $found spread])}]
        set worst_pair [expr {max($worst_pair, [dict get $found pair_skew])}]
        if {[dict get $found misses] > 0} {
          incr failures
        }
      }
    }
  }
  puts "sinks, buffers and slowest sinks: see $scratch/clock_*_$binding_corner.log"
  set report $scratch/clock_func_$binding_corner.log
  if {[file exists $report]} {
    foreach line [split [exec cat $report] \n] {
      if {[regexp {^(early|late|tree|sinks|slew|left) } $line]} {
        puts "func $binding_corner: $line"
      }
    }
  }
  if {$func_period ne ""} {
    puts "grade $grade: clk period [format %.3f $func_period] ps in func mode"
  }
  puts "FIGURE clock_insertion_ps [format %.1f $worst_insertion]"
  puts "FIGURE clock_skew_ps [format %.1f $worst_spread]"
  puts "FIGURE clock_pair_skew_ps [format %.1f $worst_pair]"
  if {$failures} {
    puts "CHECK FAIL (grade $grade)"
    exit 1
  }
  puts "CHECK PASS (grade $grade)"
  exit 0
}

# LIBRARIES OF ONE CORNER
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib
read_layout

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]

# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, so shift mode
# would lose every gated register. The tree's delays don't depend on that pin: release it here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "NOTE scan_en released from case analysis, so the clock passes the gates"
}
if {$::env(CLOCK_PARASITICS) eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}

# CLOCK NETWORK
# Walk from the clk port through buffers, inverters and clock gates. Every other cell input
# on the way is a sink of the tree.
set block [ord::get_db_block]
set misses 0
proc miss {message} {
  global misses
  puts "MISS $message"
  incr misses
}

set buffers 0
set gates 0
set widest 0
set widest_net ""
set nets [list [[$block findBTerm clk] getNet]]
set seen {}
set tree_sinks {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] - 1}]
  if {$loads > $widest} {
    set widest $loads
    set widest_net [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} {
      incr gates
    } elseif {[regexp {^(BUF|HB|CKINV|INV)} $name]} {
      incr buffers
    } else {
      dict set tree_sinks [string map {\\ {}} [$iterm getName]] $name
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
puts "tree $buffers buffers and inverters, $gates clock gates, widest net $widest_net with $widest loads"
if {$buffers == 0} {
  miss "clk has no clock tree"
}

# SINKS
# Every register and SRAM clock pin of clk, port registers included. Clock gates drive the
# tree and are no sinks. The timer's list is compared with the walk, so that neither can
# drop a sink unseen.
set clock_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
set any_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set any_clock_pins [get_full_name $pin] 1
}
foreach {name master} $tree_sinks {
  if {[dict exists $clock_pins $name]} continue
  if {[dict exists $any_clock_pins $name]} {
    miss "$name hangs on the clk tree but is not timed by clk"
  } else {
    puts "NOTE clk reaches $name of $master, which is no register"
  }
}
set unwalked {}
foreach name [dict keys $clock_pins] {
  if {![dict exists $tree_sinks $name]} {
    lappend unwalked $name
  }
}
if {[llength $unwalked]} {
  puts "NOTE [llength $unwalked] sinks lie beyond cells the walk does not pass, first [lindex $unwalked 0]"
}

# Port registers capture from a data port or launch to one.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match scan_* $name] && $name ni {clk s_axi_aclk rst_n s_axi_aresetn}} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $data_outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}

set latency {}
set groups [dict create "port registers" {} "other registers" {} "SRAM clock pins" {}]
set worst_slew 0.0
set worst_slew_pin ""
dict for {name pin} $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    miss "$name has no clock arrival"
    continue
  }
  dict set latency $name $arrival
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    dict lappend groups "SRAM clock pins" $arrival
  } elseif {[dict exists $port_cells [get_full_name $cell]]} {
    dict lappend groups "port registers" $arrival
  } else {
    dict lappend groups "other registers" $arrival
  }
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}
if {[dict size $latency] == 0} {
  miss "clk reaches no register"
  set latency [dict create none 0.0]
}
set ranked [lsort -real -stride 2 -index 1 $latency]
set min_latency [lindex $ranked 1]
set max_latency [lindex $ranked end]
set spread [expr {$max_latency - $min_latency}]
dict set groups "all sinks" [dict values $latency]

puts [format "sinks %-16s %6s %9s %9s" group count min_ps max_ps]
dict for {group arrivals} $groups {
  if {[llength $arrivals]} {
    puts [format "sinks %-16s %6d %9.1f %9.1f" $group [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  } else {
    puts [format "sinks %-16s %6d" $group 0]
  }
}
set left_out "$gates clock gates"
foreach clock [all_clocks] {
  if {[get_property $clock name] ne "clk"} {
    append left_out ", [llength [all_registers -clock $clock -clock_pins]] register clock pins of [get_property $clock name]"
  }
}
puts "left out: $left_out"
foreach {pin time} [lrange $ranked 0 9] {
  puts "early [format %7.1f $time] $pin"
}
foreach {pin time} [lrange $ranked end-9 end] {
  puts "late  [format %7.1f $time] $pin"
}
puts "slew  worst clock-pin slew [format %.1f $worst_slew] ps at $worst_slew_pin (no limit applies)"

# REGISTER PAIRS
# A clock gate sees the clock ahead of its registers by design, at the root or one level above
# its leaves, and report_clock_skew pairs each gate with its own enable flop, whatever arcs are
# disabled. When its worst pair is such a gate, the pair skew is bounded instead by the latest
# late arrival against the earliest early arrival over the sinks.
set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gate_cells]} {
  set gate_latency [lmap pin [get_pins -of_objects $gate_cells -filter "name == CLK"] { get_property $pin arrival_max_rise }]
  puts "NOTE clock gates at [format %.1f [tcl::mathfunc::min {*}$gate_latency]] ps, [format %.1f [expr {$max_latency - [tcl::mathfunc::min {*}$gate_latency]}]] ps ahead of the latest sink"
}
with_output_to_variable text { report_clock_skew -setup -digits 2 }
set pair_skew 0.0
set in_clk 0
set uncertainty 0.0
set gate_pair 0
foreach line [split $text \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    set in_clk [expr {$clock eq "clk"}]
  }
  if {!$in_clk} continue
  if {[regexp {^\s*(-?[0-9.]+) clock uncertainty} $line -> value]} {
    set uncertainty $value
  }
  if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
    set pair_skew [expr {$value - $uncertainty}]
  }
  if {[regexp {latency (\S+)/CLK} $line -> inst] && [string match ICG* [get_property [get_cells $inst] ref_name]]} {
    set gate_pair 1
  }
  if {[string trim $line] ne ""} {
    puts "pairs $line"
  }
}
if {$gate_pair} {
  set earliest [tcl::mathfunc::min {*}[lmap pin [dict keys $latency] { get_property [get_pins $pin] arrival_min_rise }]]
  puts "NOTE worst pair [format %.1f $pair_skew] ps ends on a clock gate, judged by the bound [format %.1f $max_latency] - [format %.1f $earliest] ps"
  set pair_skew [expr {$max_latency - $earliest}]
}

# LIMITS
if {$max_latency > $max_insertion} {
  miss "insertion [format %.1f $max_latency] ps over $max_insertion ps"
}
if {$spread > $max_skew} {
  miss "skew over the sinks [format %.1f $spread] ps over $max_skew ps"
}
if {$pair_skew > $max_skew} {
  miss "register-pair skew [format %.1f $pair_skew] ps over $max_skew ps"
}
foreach {key value} [list period $period min_latency $min_latency max_latency $max_latency spread $spread pair_skew $pair_skew slew $worst_slew misses $misses done 1] {
  puts "RESULT $key $value"
}
