set platform $::env(PLATFORM_DIR)
set scratch [expr {[info exists ::env(CHECK_SCRATCH)] ? $::env(CHECK_SCRATCH) : "build/check_sdc_views"}]
set views [expr {[info exists ::env(MODELS_DIR)] ? $::env(MODELS_DIR) : "build/views"}]
set modes {func shift}
set limit_ps 0.5
file mkdir $scratch

proc fail {message} {
  puts $message
  puts "CHECK FAIL"
  exit 1
}

if {![info exists ::env(SDC_SESSION)]} {
  # ONE SESSION PER MODE AND SOURCE
  # The project's constraints and the hand-off SDC time the same routed netlist, setup at SS
  # and hold at FF, and must time the same endpoints with the same slacks. Both sessions
  # load the two corners, as the session that wrote the SDC did, because the port budgets'
  # reference pin is chosen from the clock arrivals of the corners loaded.
  set files [list $views/prairie_cmb.v $views/prairie_cmb.spef]
  foreach mode $modes {
    lappend files constraints/$mode.sdc $views/prairie_cmb_$mode.sdc
  }
  foreach file $files {
    if {![file exists $file]} {
      fail "missing $file"
    }
  }
  set jobs {}
  foreach mode $modes {
    foreach source {project handoff} {
      lappend jobs [list $mode $source]
    }
  }
  set running {}
  while {[llength $jobs] || [llength $running]} {
    while {[llength $jobs] && [llength $running] < 4} {
      lassign [lindex $jobs 0] mode source
      set jobs [lrange $jobs 1 end]
      set log $scratch/${mode}_$source.log
      file delete $log.rc $scratch/${mode}_SS_$source.paths $scratch/${mode}_FF_$source.paths
      set command "env SDC_SESSION='$mode $source'"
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

  # COMPARISON
  proc read_paths {mode corner source} {
    global scratch
    set log $scratch/${mode}_$source.log
    set rc [string trim [exec cat $log.rc]]
    set file $scratch/${mode}_${corner}_$source.paths
    if {$rc != 0 || ![file exists $file]} {
      puts "$mode $corner $source: session failed (exit $rc), see $log"
      return ""
    }
    set paths {}
    foreach line [split [string trim [exec cat $file]] \n] {
      if {[llength $line] != 3} {
        puts "$mode $corner $source: unparsed line '$line'"
        return ""
      }
      lappend paths $line
    }
    return $paths
  }

  set failures 0
  foreach mode $modes {
    foreach corner {SS FF} {
      set project [read_paths $mode $corner project]
      set handoff [read_paths $mode $corner handoff]
      if {$project eq "" || $handoff eq ""} {
        incr failures
        continue
      }
      set misses 0
      set others {}
      foreach line $handoff {
        lassign $line group endpoint slack
        dict set others "$group $endpoint" $slack
      }
      set worst ""
      foreach line $project {
        lassign $line group endpoint slack
        set key "$group $endpoint"
        if {$worst eq ""} {
          set worst "[format %.2f $slack] ps at $endpoint"
        }
        if {![dict exists $others $key]} {
          if {[incr misses] <= 5} {
            puts "$mode $corner: $endpoint ($group) is timed by the project's SDC only"
          }
          continue
        }
        set other [dict get $others $key]
        dict unset others $key
        if {abs($slack - $other) > $limit_ps} {
          if {[incr misses] <= 5} {
            puts [format "%s %s: %s (%s) %.2f ps, hand-off %.2f ps" $mode $corner $endpoint $group $slack $other]
          }
        }
      }
      foreach key [dict keys $others] {
        if {[incr misses] <= 5} {
          puts "$mode $corner: $key is timed by the hand-off SDC only"
        }
      }
      puts "$mode $corner: [llength $project] endpoints compared, worst [expr {$corner eq "SS" ? "setup" : "hold"}] $worst, $misses differ"
      if {$misses} {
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

# LIBRARIES OF BOTH CORNERS
lassign $::env(SDC_SESSION) mode source
set lib_dir $platform/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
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
read_verilog $views/prairie_cmb.v
link_design prairie_cmb
foreach corner {SS FF} {
  read_spef -corner $corner $views/prairie_cmb.spef
}
set ::clock_tree_built 1
if {$source eq "project"} {
  read_sdc constraints/$mode.sdc
} else {
  read_sdc $views/prairie_cmb_$mode.sdc
}

# EVERY TIMED ENDPOINT
proc clock_name {path property} {
  set clock [get_property $path $property]
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

foreach {corner kind} {SS max FF min} {
  set out [open $scratch/${mode}_${corner}_$source.paths w]
  set paths [find_timing_paths -corner $corner -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $kind path at $corner"
  }
  foreach path $paths {
    set group "[clock_name $path startpoint_clock]>[clock_name $path endpoint_clock]"
    puts $out [list $group [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]]
  }
  close $out
}
