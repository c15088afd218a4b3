set platform $::env(PLATFORM_DIR)
set scratch [expr {[info exists ::env(CHECK_SCRATCH)] ? $::env(CHECK_SCRATCH) : "build/check_sdc_views"}]
set views [expr {[info exists ::env(MODELS_DIR)] ? $::env(MODELS_DIR) : "build/views"}]
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/6_final.def"}]
set view [expr {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne "" ? $::env(VIEW_NAME) : "prairie_cmb"}]
set grades [string map {: " "} [expr {[info exists ::env(SDC_GRADES)] ? $::env(SDC_GRADES) : "1500:prairie_cmb 1600:prairie_cmb_1600"}]]
set limit_ps 0.5
file mkdir $scratch

proc fail {message} {
  puts $message
  puts "CHECK FAIL"
  exit 1
}

# Sign-off names a run after its configuration, as the views are named after their grade.
proc signoff_run {grade} {
  global grades
  if {[info exists ::env(SIGNOFF_RUN_$grade)]} {
    return $::env(SIGNOFF_RUN_$grade)
  }
  return build/signoff/[dict get $grades $grade]
}

proc read_lines {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  return $lines
}

if {![info exists ::env(SDC_SESSION)]} {
  # INPUTS
  # In func, the project's constraints and the hand-off SDC time the views' netlist and SPEF,
  # setup at SS and hold at FF, and must give every endpoint the same slack. Both sessions
  # load the two corners, as the session that wrote the SDC did, because the port budgets'
  # reference pin is chosen from the clock arrivals of the corners loaded.
  # In shift, the project's constraints leave the registers behind the clock gates untimed in
  # OpenSTA, so the hand-off SDC is held to a sign-off run of the same grade and layout
  # instead, timed on that run's netlist and parasitics, one corner at a time.
  if {![dict size $grades]} {
    fail "no grade to check"
  }
  set files [list $views/$view.v $views/$view.spef constraints/func.sdc]
  dict for {grade prefix} $grades {
    lappend files $views/${prefix}_func.sdc $views/${prefix}_shift.sdc
    set run [signoff_run $grade]
    lappend files $run/layout/final.def $run/layout/final.v
    foreach corner {SS FF} {
      lappend files $run/parasitics/$corner.spef $run/timing/shift/$corner/sta.tsv $run/timing/shift/$corner/sta.tcl
    }
  }
  foreach file $files {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }
  dict for {grade prefix} $grades {
    set run [signoff_run $grade]
    if {[catch {exec cmp -s $run/layout/final.def $layout}]} {
      fail "$run judged another layout than $layout"
    }
    foreach corner {SS FF} {
      set facts $run/timing/shift/$corner
      if {![regexp "\"CMB_GRADE\" \"$grade\"" [join [read_lines $facts/sta.tcl] \n]]} {
        fail "$facts was not timed at grade $grade"
      }
      if {[lindex [read_lines $facts/sta.tsv] end] ne "end"} {
        fail "$facts/sta.tsv is incomplete"
      }
    }
  }

  # SESSIONS
  set jobs {}
  dict for {grade prefix} $grades {
    lappend jobs [list $grade func project both] [list $grade func handoff both]
    lappend jobs [list $grade shift handoff SS] [list $grade shift handoff FF]
  }
  set start [clock seconds]
  set running {}
  while {[llength $jobs] || [llength $running]} {
    while {[llength $jobs] && [llength $running] < 4} {
      lassign [lindex $jobs 0] grade mode source corners
      set jobs [lrange $jobs 1 end]
      set name ${grade}_${mode}_${source}_$corners
      set log $scratch/$name.log
      file delete $log.rc
      foreach corner [expr {$corners eq "both" ? "SS FF" : $corners}] {
        file delete $scratch/${grade}_${mode}_${corner}_$source.paths
      }
      set command "env CMB_GRADE=$grade SIGNOFF_RUN=[signoff_run $grade] SDC_SESSION='$grade $mode $source $corners'"
      append command " timeout 900 sta -no_splash -threads 1 -exit [info script] > $log 2>&1; echo \$? > $log.rc"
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
  # Each line of a paths file: group, endpoint, slack in ps, whether the path starts or ends
  # at a port, and the allowance in ps that the port budgets' reference pin adds on it.
  proc read_paths {grade mode corner source corners} {
    global scratch
    set log $scratch/${grade}_${mode}_${source}_$corners.log
    set rc [string trim [exec cat $log.rc]]
    set file $scratch/${grade}_${mode}_${corner}_$source.paths
    if {$rc != 0 || ![file exists $file]} {
      puts "$grade $mode $corner $source: session failed (exit $rc), see $log"
      return ""
    }
    set paths {}
    foreach line [read_lines $file] {
      if {[llength $line] != 5} {
        puts "$grade $mode $corner $source: unparsed line '$line'"
        return ""
      }
      lappend paths $line
    }
    return $paths
  }

  # Sign-off's own endpoints, with the slack of each path group in ps.
  proc read_signoff {grade corner} {
    set side [expr {$corner eq "SS" ? "max" : "min"}]
    set slacks {}
    foreach line [read_lines [signoff_run $grade]/timing/shift/$corner/sta.tsv] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side} {
        dict lappend slacks [lindex $fields 5] [expr {1000.0 * [lindex $fields 4]}]
      }
    }
    return $slacks
  }

  proc report {message} {
    upvar misses misses
    if {[incr misses] <= 5} {
      puts $message
    }
  }

  set failures 0
  dict for {grade prefix} $grades {
    foreach corner {SS FF} {
      set check [expr {$corner eq "SS" ? "setup" : "hold"}]

      # func: the project's constraints against the hand-off SDC
      set project [read_paths $grade func $corner project both]
      set handoff [read_paths $grade func $corner handoff both]
      if {$project eq "" || $handoff eq ""} {
        incr failures
      } else {
        set misses 0
        set others {}
        foreach line $handoff {
          lassign $line group endpoint slack
          dict set others "$group $endpoint" $slack
        }
        foreach line $project {
          lassign $line group endpoint slack
          set key "$group $endpoint"
          if {![dict exists $others $key]} {
            report "$grade func $corner: $endpoint ($group) is timed by the project's SDC only"
            continue
          }
          set other [dict get $others $key]
          dict unset others $key
          if {abs($slack - $other) > $limit_ps} {
            report [format "%s func %s: %s (%s) %.2f ps, hand-off %.2f ps" $grade $corner $endpoint $group $slack $other]
          }
        }
        foreach key [dict keys $others] {
          report "$grade func $corner: $key is timed by the hand-off SDC only"
        }
        lassign [lindex $project 0] - endpoint slack
        puts [format "%s func %s: %d endpoint checks compared, worst %s %.2f ps at %s, %d differ" \
                $grade $corner [llength $project] $check $slack $endpoint $misses]
        if {$misses} {
          incr failures
        }
      }

      # shift: the hand-off SDC against sign-off
      set handoff [read_paths $grade shift $corner handoff $corner]
      if {$handoff eq ""} {
        incr failures
        continue
      }
      set signoff [read_signoff $grade $corner]
      set mine {}
      foreach line $handoff {
        lassign $line group endpoint slack port allowance
        dict lappend mine $endpoint [list $slack $port $allowance]
      }
      set misses 0
      set compared 0
      set largest {0 0.0 1 0.0}
      dict for {endpoint theirs} $signoff {
        if {![dict exists $mine $endpoint]} {
          report "$grade shift $corner: $endpoint is timed by sign-off only"
          continue
        }
        set ours [lsort -real -index 0 [dict get $mine $endpoint]]
        dict unset mine $endpoint
        set theirs [lsort -real $theirs]
        if {[llength $ours] != [llength $theirs]} {
          report "$grade shift $corner: $endpoint has [llength $theirs] path groups at sign-off, [llength $ours] with the hand-off SDC"
          continue
        }
        foreach pair $ours slack $theirs {
          lassign $pair other port allowance
          set difference [expr {abs($slack - $other)}]
          dict set largest $port [expr {max([dict get $largest $port], $difference)}]
          incr compared
          if {$difference > $limit_ps + $allowance} {
            report [format "%s shift %s: %s sign-off %.2f ps, hand-off %.2f ps" $grade $corner $endpoint $slack $other]
          }
        }
      }
      foreach endpoint [dict keys $mine] {
        report "$grade shift $corner: $endpoint is timed by the hand-off SDC only"
      }
      foreach line [read_lines $scratch/${grade}_shift_handoff_$corner.log] {
        if {[string match "* ps apart" $line]} {
          puts "$grade shift $corner: $line"
        }
      }
      set total [tcl::mathop::+ 0 {*}[lmap {name slacks} $signoff { llength $slacks }]]
      lassign [lindex $handoff 0] - endpoint slack
      puts [format "%s shift %s: %d endpoint checks at sign-off (%s), %d with the hand-off SDC, worst %s %.2f ps at %s, %d differ" \
              $grade $corner $total [signoff_run $grade] [llength $handoff] $check $slack $endpoint $misses]
      puts [format "%s shift %s: largest difference %.3f ps between registers, %.3f ps on port paths" \
              $grade $corner [dict get $largest 0] [dict get $largest 1]]
      if {$misses || !$compared} {
        incr failures
      }
    }
  }
  if {$failures} {
    puts "CHECK FAIL"
    exit 1
  }
  puts "CHECK PASS"
  exit 0
}

# LIBRARIES
lassign $::env(SDC_SESSION) grade mode source corners
set corner_list [expr {$corners eq "both" ? "SS FF" : $corners}]
set lib_dir $platform/lib/NLDM
define_corners {*}$corner_list
foreach corner $corner_list {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# DESIGN AND CONSTRAINTS
set prefix [dict get $grades $grade]
set sdc $views/${prefix}_$mode.sdc
if {$mode eq "func"} {
  read_verilog $views/$view.v
  link_design prairie_cmb
  foreach corner $corner_list {
    read_spef -corner $corner $views/$view.spef
  }
} else {
  set run $::env(SIGNOFF_RUN)
  read_verilog $run/layout/final.v
  link_design prairie_cmb
  read_spef $run/parasitics/$corners.spef
}
set ::clock_tree_built 1
if {$source eq "project"} {
  read_sdc constraints/$mode.sdc
} else {
  read_sdc $sdc
}

# REFERENCE PINS
# Sign-off picks the port budgets' reference pin again in each session, where the SDC holds
# the pin picked with both corners loaded. A path from an input or to an output may differ
# from sign-off by the two pins' clock arrivals, and by no more.
proc arrivals {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      return {}
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return $times
}

set spread {}
if {$mode eq "shift"} {
  sta::worst_slack_cmd max
  set references {}
  foreach line [read_lines $sdc] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  foreach line [read_lines $run/timing/shift/$corners/sta.tsv] {
    lassign [split $line \t] kind clock pin
    if {$kind ne "reference" || ![dict exists $references $clock]} continue
    set ours [arrivals [dict get $references $clock]]
    set theirs [arrivals $pin]
    if {![llength $ours] || ![llength $theirs]} {
      puts "$clock: no clock reaches the reference pin [dict get $references $clock] or $pin, 0 ps apart"
      dict set spread $clock 0.0
      continue
    }
    set apart [tcl::mathfunc::max {*}[lmap a $ours b $theirs { expr {abs($a - $b)} }]]
    dict set spread $clock $apart
    puts [format "%s: hand-off reference %s, sign-off's %s, %.3f ps apart" $clock [dict get $references $clock] $pin $apart]
  }
  foreach clock [dict keys $references] {
    if {![dict exists $spread $clock]} {
      error "sign-off names no reference pin for $clock"
    }
  }
}

# EVERY TIMED ENDPOINT
proc clock_name {path property} {
  set clock [get_property $path $property]
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

# Whether the path starts or ends at a port, and what the reference pins may add to it.
proc allowance {path start end} {
  global spread
  set port 0
  set extra 0.0
  if {[[get_property $path startpoint] is_top_level_port]} {
    set port 1
    if {[dict exists $spread $start]} {
      set extra [expr {$extra + [dict get $spread $start]}]
    }
  }
  if {[[get_property $path endpoint] is_top_level_port]} {
    set port 1
    if {[dict exists $spread $end]} {
      set extra [expr {$extra + [dict get $spread $end]}]
    }
  }
  return [list $port [format %.3f $extra]]
}

foreach {corner kind} {SS max FF min} {
  if {$corner ni $corner_list} continue
  set out [open $scratch/${grade}_${mode}_${corner}_$source.paths w]
  set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $kind path at $corner"
  }
  foreach path $paths {
    set start [clock_name $path startpoint_clock]
    set end [clock_name $path endpoint_clock]
    puts $out [list $start>$end [get_full_name [get_property $path endpoint]] \
                 [format %.3f [get_property $path slack]] {*}[allowance $path $start $end]]
  }
  close $out
}
