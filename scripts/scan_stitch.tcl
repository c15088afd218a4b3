set platform $::env(PLATFORM_DIR)
set layout [expr {[info exists ::env(STITCH_DEF)] ? $::env(STITCH_DEF) : "build/flow/6_final.def"}]
set scratch [expr {[info exists ::env(STITCH_SCRATCH)] ? $::env(STITCH_SCRATCH) : "build/scan_stitch"}]
set flops [expr {[info exists ::env(STITCH_FLOPS)] ? $::env(STITCH_FLOPS) : "spare_c6_flop_clk_0 spare_c2_flop_clk_0"}]
set radius [expr {[info exists ::env(STITCH_RADIUS_UM)] ? $::env(STITCH_RADIUS_UM) : 20.0}]
set margin [expr {[info exists ::env(STITCH_HOLD_MARGIN_PS)] ? $::env(STITCH_HOLD_MARGIN_PS) : 10.0}]
set grades {1500 1600}
set core_chains 16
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

proc centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

# CHAIN TRACE
# As in the floorplan check: from each scan input through buffers, inverters and delay cells
# to the next SI pin. Each step keeps the net on that SI pin, which a new flop would share.
proc next_in_chain {net out_name} {
  set frontier [list $net]
  set seen [dict create]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {[$port getName] eq $out_name} {
        return [list port $port $net]
      }
    }
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
        return [list flop [$term getInst] $net]
      }
    }
    foreach term [$net getITerms] {
      set master_name [[[$term getInst] getMaster] getName]
      if {[$term isInputSignal] && [regexp {^(BUF|HB|INV)} $master_name]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return [list none {} {}]
}

proc trace_chains {} {
  global core_chains
  set block [ord::get_db_block]
  set chains {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set order {}
    while {$net ne "NULL"} {
      lassign [next_in_chain $net "scan_out\[$chain\]"] kind inst si_net
      if {$kind ne "flop"} {
        break
      }
      lappend order [list $inst $si_net]
      set net [[$inst findITerm QN] getNet]
    }
    if {$kind ne "port"} {
      error "scan_stitch: chain $chain does not reach scan_out\[$chain\]"
    }
    lappend chains $order
  }
  return $chains
}

if {![info exists ::env(STITCH_GRADE)]} {
  # EXTRACTION
  # Parasitics come from the routed layout once, and each grade is timed in a session of its own.
  if {![file exists $layout]} {
    puts "no layout $layout"
    puts "STITCH FAIL"
    exit 1
  }
  read_layout
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $scratch/stitch.spef
  write_spef $spef

  set running {}
  foreach grade $grades {
    set log $scratch/stitch_$grade.log
    file delete $log.rc
    exec sh -c "env STITCH_GRADE=$grade CMB_GRADE=$grade STITCH_SPEF=$spef timeout 3600 openroad -no_splash -threads 1 -exit [info script] > $log 2>&1; echo \$? > $log.rc" &
    lappend running $log
  }
  while {1} {
    set done 1
    foreach log $running {
      if {![file exists $log.rc]} {
        set done 0
      }
    }
    if {$done} {
      break
    }
    after 2000
  }

  # CANDIDATES OF BOTH GRADES
  set failures 0
  set rows [dict create]
  set lengths {}
  foreach grade $grades {
    set log $scratch/stitch_$grade.log
    set rc [string trim [exec cat $log.rc]]
    set text [exec cat $log]
    if {$rc != 0 || ![regexp -line {^RESULT done$} $text]} {
      puts "grade $grade: session failed (exit $rc), see $log"
      incr failures
      continue
    }
    foreach line [split $text \n] {
      if {[regexp {^LENGTHS (.*)$} $line -> found]} {
        if {$lengths ne "" && $lengths ne $found} {
          puts "grade $grade: chain lengths $found differ from $lengths"
          incr failures
        }
        set lengths $found
      }
      if {![regexp {^CANDIDATE (\S+) (\d+) (\d+) (.*)$} $line -> flop chain position fields]} {
        continue
      }
      set key [list $flop $chain $position]
      set fields [dict create {*}$fields]
      if {[dict exists $rows $key]} {
        set row [dict get $rows $key]
        foreach name {in out} {
          dict set row $name [expr {min([dict get $row $name], [dict get $fields $name])}]
        }
        dict lappend row timed $grade
      } else {
        set row $fields
        dict set row timed $grade
      }
      dict set rows $key $row
    }
  }
  if {$failures > 0 || $lengths eq ""} {
    puts "STITCH FAIL"
    exit 1
  }
  puts "layout $layout, grades $grades, FF, shift mode, parasitics extracted"
  puts "clk chain lengths before: $lengths"

  # PICK
  # Flop by flop, a stitch of a chain that is still the shortest, with both new paths at or
  # above the margin at both grades, and the least wire added. The margin stands above the
  # base's worst hold slack (+6.5 ps on SI pins), so that a new stitch never becomes the worst.
  set picks {}
  foreach flop $flops {
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts ""
    puts "$flop: candidates within $radius um in chains of $shortest flops (ps at FF, worse of the two grades; wire in um)"
    puts [format "  %-5s %-4s %-44s %-44s %7s %7s %7s %7s %7s %7s %6s  %s" chain pos previous next clk_prev clk_new clk_next \
      hold_old hold_in hold_out wire delay_cell]
    set best ""
    dict for {key row} $rows {
      lassign $key name chain position
      if {$name ne $flop || [lindex $lengths $chain] != $shortest} {
        continue
      }
      dict with row {
        puts [format "  %-5d %-4d %-44s %-44s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f  %s" $chain $position $previous $next \
          $clock_previous $clock_flop $clock_next $base $in $out $wire [expr {$delay eq "" ? "-" : $delay}]]
        if {[llength $grades] != [llength $timed]} {
          continue
        }
        if {min($in, $out) < $margin} {
          continue
        }
        if {$best eq "" || $wire < [dict get $best wire] ||
            ($wire == [dict get $best wire] && min($in, $out) > min([dict get $best in], [dict get $best out]))} {
          set best $row
          dict set best chain $chain
          dict set best position $position
        }
      }
    }
    if {$best eq ""} {
      puts "$flop: no stitch keeps $margin ps of hold slack on both new paths; a spare buffer would be needed"
      incr failures
      continue
    }
    dict with best {
      puts "$flop: picked chain $chain position $position, $previous -> $next, hold [format %.1f $in] and [format %.1f $out] ps, wire +[format %.1f $wire] um"
      lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    }
    dict set best flop $flop
    dict set best length $shortest
    lappend picks $best
  }
  if {$failures > 0} {
    puts "STITCH FAIL"
    exit 1
  }

  # SCAN ENABLE
  # The nearest SE pin of a chained flop gives the buffered scan_en net of that area. The
  # scan_en tree holds inverters, so the net must lie behind an even number of them.
  set enable_of [dict create]
  foreach pick $picks {
    set flop [$block findInst [dict get $pick flop]]
    set here [centre [$flop findITerm SE]]
    set nearest ""
    set nearest_distance 1e9
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm SE] getNet]
      if {$net eq "NULL"} {
        continue
      }
      set distance [manhattan $here [centre [$inst findITerm SE]]]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest $net
      }
    }
    set walk $nearest
    set inversions 0
    while {$walk ne "NULL" && [llength [$walk getBTerms]] == 0} {
      set driver [driver_of $walk]
      set master_name [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
      if {![regexp {^(BUF|HB|INV)} $master_name]} {
        set walk NULL
        break
      }
      incr inversions [string match INV* $master_name]
      set walk [[[$driver getInst] findITerm A] getNet]
    }
    if {$walk eq "NULL" || [[lindex [$walk getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
      puts "[dict get $pick flop]: the nearest SE net [$nearest getName] is no true copy of scan_en"
      puts "STITCH FAIL"
      exit 1
    }
    dict set enable_of [dict get $pick flop] [list [$nearest getName] $nearest_distance]
    puts "[dict get $pick flop]: SE to [$nearest getName], [format %.1f $nearest_distance] um away"
  }
  puts ""
  puts "clk chain lengths after: $lengths"

  # CHANGE LIST FRAGMENT
  set fragment [expr {[info exists ::env(STITCH_OUT)] ? $::env(STITCH_OUT) : "$scratch/release14_scan.txt"}]
  set file [open $fragment w]
  puts $file "# Generated by scripts/scan_stitch.tcl from [file tail $layout]; not edited by hand"
  foreach pick $picks {
    dict with pick {
      set qn_net ${flop}_qn
      lassign [dict get $enable_of $flop] enable_net
      puts $file "# $flop joins chain $chain ($length flops, a shortest clk chain) in the stitch from"
      puts $file "# $previous to $next, [expr {$delay eq "" ? "which has no delay cell" : "after its delay cell $delay"}]."
      puts $file "# At FF both new stitches keep hold ([format %+.1f $in] and [format %+.1f $out] ps, margin $margin ps). The clock"
      puts $file "# reaches the previous, new and next flop at $clock_previous, $clock_flop and $clock_next ps, and [format %.1f $wire] um of wire are added."
      puts $file "make $flop SI $si_net"
      puts $file "make $flop QN $qn_net"
      puts $file "make $next SI $qn_net"
      puts $file "make $flop SE $enable_net"
    }
  }
  close $file
  puts "change list fragment: $fragment"
  puts "STITCH PASS"
  exit 0
}

# ONE GRADE AT FF
set grade $::env(STITCH_GRADE)
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_layout
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
# The timer passes no rising edge through a clock gate whose test enable is held, as in the
# clock tree check, so the case value is released. SI paths do not depend on it.
unset_case_analysis [get_ports scan_en]
read_spef $::env(STITCH_SPEF)

set chains [trace_chains]
set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "LENGTHS $lengths"
set shortest [tcl::mathfunc::min {*}$lengths]

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc min_arrival {iterm} {
  get_property [get_pins [pin_name $iterm]] arrival_min_rise
}

proc hold_slack {iterm} {
  get_property [get_pins [pin_name $iterm]] slack_min
}

# CANDIDATES
# The flop is put into a stitch in memory and both new SI pins are timed. The changed nets
# lose their extracted parasitics and keep only pin loads, so the new wire, which adds delay,
# is left out of the hold estimate.
foreach flop_name $flops {
  set flop [$block findInst $flop_name]
  if {$flop eq "NULL" || ![string match SDFH* [[$flop getMaster] getName]]} {
    puts "no spare scan flop $flop_name"
    exit 1
  }
  set flop_si [$flop findITerm SI]
  set flop_qn [$flop findITerm QN]
  set tie_net [$flop_si getNet]
  if {[$flop_qn getNet] ne "NULL"} {
    puts "$flop_name/QN is already on [[$flop_qn getNet] getName]"
    exit 1
  }
  set here [centre $flop_si]
  set clock_flop [min_arrival [$flop findITerm CLK]]
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    if {[lindex $lengths $chain] >= $shortest + [llength $flops]} {
      continue
    }
    set order [lindex $chains $chain]
    for {set position 1} {$position < [llength $order]} {incr position} {
      set previous [lindex $order [expr {$position - 1}] 0]
      lassign [lindex $order $position] next si_net
      if {[manhattan $here [centre [$previous findITerm QN]]] > $radius || [manhattan $here [centre [$next findITerm SI]]] > $radius} {
        continue
      }
      set next_si [$next findITerm SI]
      set source [driver_of $si_net]
      set delay [expr {[$source getInst] eq $previous ? "" : [[$source getInst] getName]}]
      set wire [expr {[manhattan [centre $source] $here] + [manhattan $here [centre $next_si]] - [manhattan [centre $source] [centre $next_si]]}]
      set base [hold_slack $next_si]

      set qn_net [odb::dbNet_create $block scan_stitch_trial]
      $flop_si disconnect
      $flop_si connect $si_net
      $flop_qn connect $qn_net
      $next_si disconnect
      $next_si connect $qn_net
      set in [hold_slack $flop_si]
      set out [hold_slack $next_si]
      $next_si disconnect
      $next_si connect $si_net
      $flop_qn disconnect
      $flop_si disconnect
      $flop_si connect $tie_net
      odb::dbNet_destroy $qn_net

      set fields [list previous [$previous getName] next [$next getName] si_net [$si_net getName] delay $delay \
        clock_previous [format %.1f [min_arrival [$previous findITerm CLK]]] clock_flop [format %.1f $clock_flop] \
        clock_next [format %.1f [min_arrival [$next findITerm CLK]]] base [format %.2f $base] \
        in [format %.2f $in] out [format %.2f $out] wire [format %.1f $wire]]
      puts "CANDIDATE $flop_name $chain $position $fields"
    }
  }
}
puts "RESULT done"
