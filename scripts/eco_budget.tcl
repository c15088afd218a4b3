set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set layout $::env(BUDGET_DEF)
set changes $::env(BUDGET_CHANGES)
set corner $::env(BUDGET_CORNER)
set mode $::env(BUDGET_MODE)
set report $::env(BUDGET_REPORT)
set side [expr {$corner eq "FF" ? "min" : "max"}]
# With BUDGET_SPEF the layout already carries the change, and the nets are timed on its parasitics.
set measured [expr {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""}]

proc fail {message} {
  puts "eco_budget: $message"
  puts "CHECK FAIL"
  exit 1
}

foreach input [list $layout $changes constraints/$mode.sdc] {
  if {![file exists $input]} {
    fail "no file $input"
  }
}
if {![info exists ::env(CMB_GRADE)] || $::env(CMB_GRADE) eq ""} {
  fail "CMB_GRADE is not set, so the constraints give no core period"
}

# LAYOUT AT ONE CORNER
foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl

# CHANGE LIST
# Both sides are timed with wires estimated from placement, so that the difference is the change's
# own cost: the kit cells it inserts, their detour and the load that it adds to the tapped nets.
set edits {}
set nets {}
set file [open $changes]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  lassign $words command inst_name pin_name net_name
  if {$command eq "break" && [llength $words] == 3} {
    lappend edits break $inst_name $pin_name {}
    set old [get_nets -quiet -of_objects [get_pins -quiet $inst_name/$pin_name]]
    if {!$measured && $old ni {"" NULL}} {
      set old_name [string map {[ \\[ ] \\]} [get_full_name $old]]
      if {$old_name ni $nets} {
        lappend nets $old_name
      }
    }
  } elseif {$command eq "make" && [llength $words] == 4} {
    lappend edits make $inst_name $pin_name $net_name
    if {$net_name ni $nets} {
      lappend nets $net_name
    }
  } else {
    fail "$changes line $line_number: unread line '[string trim $line]'"
  }
}
close $file
if {[llength $edits] == 0} {
  fail "$changes holds no change"
}

proc driver_pin {net_name} {
  set net [get_nets -quiet $net_name]
  if {$net eq ""} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

proc worst_through {pin} {
  global side
  # One path comes back for each path group, so the worst is taken over all of them.
  set worst ""
  foreach path [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
    if {$path eq "NULL"} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$measured} {
  read_spef $::env(BUDGET_SPEF)
  set before [dict create]
} else {
  # BEFORE
  estimate_parasitics -placement
  set before [dict create]
  foreach net_name $nets {
    set pin [driver_pin $net_name]
    if {$pin ne ""} {
      dict set before $net_name [worst_through $pin]
    }
  }

  # EDITS
  set block [ord::get_db_block]
  foreach {command inst_name pin_name net_name} $edits {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      fail "no pin $inst_name/$pin_name"
    }
    set pin [$inst findITerm $pin_name]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    if {$command eq "make"} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      $pin connect $net
    }
  }
}

# AFTER
if {!$measured} {
  estimate_parasitics -placement
}
set out [open $report w]
puts $out "net\tdriver\tbefore_ps\tafter_ps\tchange_ps"
set worst ""
foreach net_name $nets {
  set pin [driver_pin $net_name]
  if {$pin eq ""} {
    fail "net $net_name has no driver after the change"
  }
  set after [worst_through $pin]
  set was [expr {[dict exists $before $net_name] ? [dict get $before $net_name] : ""}]
  set change [expr {$after ne "" && $was ne "" ? [format %.1f [expr {$after - $was}]] : "new"}]
  set shown [lmap value [list $was $after] { expr {$value eq "" ? "-" : [format %.1f $value]} }]
  puts $out [join [list $net_name [get_full_name $pin] {*}$shown $change] \t]
  puts [format "%-34s %-34s %8s %8s %8s" $net_name [get_full_name $pin] {*}$shown $change]
  if {$after ne "" && ($worst eq "" || $after < $worst)} {
    set worst $after
  }
}
close $out

if {$worst eq ""} {
  fail "no timed path through any net of the change"
}
puts [format "worst %s slack through the change at %s, %s, grade %s: %.1f ps" \
        [expr {$side eq "max" ? "setup" : "hold"}] $corner $mode $::env(CMB_GRADE) $worst]
if {$worst < 0} {
  puts "CHECK FAIL"
  exit 1
}
puts "CHECK PASS"
