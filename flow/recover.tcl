# Sign-off prices power at the typical corner, so this stage loads it beside the flow's two.
set power_corner TT
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 5_3_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(ROUTER_TIMING_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC* *_SRAM}

set block [ord::get_db_block]
set db [ord::get_db]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set typical [sta::find_scene typical]

proc extract_routed {} {
  global platform build
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    error "recover: extraction found open or shorted nets ($message)"
  }
  write_spef $build/5_4_recover.spef
  read_spef $build/5_4_recover.spef
}

# TOUCHED PATHS
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# A change of a cell moves the paths through its own pins, those through the drivers of its
# inputs, whose load changes, and those through the outputs of its loads, since the timer gives
# an output the worst slew of all its inputs. For a flop it also moves the paths of every sink
# on its clock net, because the clock buffer's load changes too.
proc touched_pins {inst} {
  set pins {}
  foreach iterm [signal_pins $inst] {
    set net [$iterm getNet]
    lappend pins $iterm
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pins $output
            }
          }
        }
      }
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$net getSigType] eq "CLOCK"} {
        if {[$other getInst] ne $inst && [$other isInputSignal]} {
          lappend pins {*}[signal_pins [$other getInst]]
        }
      } elseif {[$other isOutputSignal]} {
        lappend pins $other
      }
    }
  }
  return $pins
}

proc worst_slack {pins} {
  set setup inf
  set hold inf
  foreach iterm $pins {
    set pin [sta::db_to_sta_pin $iterm]
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $setup} {
      set setup $slack
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && $slack < $hold} {
      set hold $slack
    }
  }
  list $setup $hold
}

# SLEWS AND LOADS
# Load and fanout faults by the timer's limits, which the design meets before the stage.
proc load_faults {} {
  expr {[sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Sign-off's slews ran 6% above this timer's on release 1.2, so no slew at a standard cell may
# rise above the worst one before the stage. The SRAM inputs have no slew limit and are left out.
proc slew_kept {pin} {
  global slew_cap
  expr {[get_property $pin slew_max] <= $slew_cap
        || [[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]}
}

proc net_slews_kept {inst} {
  foreach iterm [signal_pins $inst] {
    foreach other [[$iterm getNet] getITerms] {
      if {![slew_kept [sta::db_to_sta_pin $other]]} {
        return 0
      }
    }
  }
  return 1
}

# Nets with a pin whose slew rose too far.
proc slew_faults {} {
  global cell_pins
  set nets {}
  foreach pin $cell_pins {
    if {![slew_kept $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# The cells that set the slews of these nets: the cells on them, and the drivers up to two
# levels before theirs, whose slews pass on.
proc slew_neighbours {nets} {
  set cells {}
  dict for {name net} $nets {
    set level [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
      set next {}
      foreach each $level {
        foreach iterm [$each getITerms] {
          set inst [$iterm getInst]
          if {$depth == 0 || [$iterm isOutputSignal]} {
            dict set cells [$inst getName] 1
          }
          if {[$iterm isOutputSignal]} {
            foreach input [signal_pins $inst] {
              if {[$input isInputSignal] && [[$input getNet] getSigType] ne "CLOCK"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set level $next
    }
  }
  return $cells
}

proc flavor {master_name} {
  regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavor
  return $flavor
}

proc cell_type {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name ""
}

# ACTIVITY
# RECOVER_ACTIVITY names sign-off's workload activity, a line for each pin:
# set "::so::activity(PIN)" {toggles_per_second duty}. Without it the timer's default
# activity at the inputs is propagated through the logic.
set activity_file [expr {[info exists ::env(RECOVER_ACTIVITY)] ? $::env(RECOVER_ACTIVITY) : ""}]
set activity_note "none given, the timer's default activity propagated from the inputs"
if {$activity_file ne ""} {
  set file [open $activity_file]
  set rows 0
  while {[gets $file line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} {
      continue
    }
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]
        || ![string is double -strict $rate] || ![string is double -strict $duty]} {
      close $file
      error "recover: $activity_file has a line that is not an activity: $line"
    }
    set activity([subst -nocommands -novariables $name]) [list [expr {$rate * 1e-12}] $duty]
    incr rows
  }
  close $file
  if {$rows == 0} {
    error "recover: $activity_file holds no activity"
  }

  # Pins of equal activity are set together, since one call for each pin takes minutes.
  set pin_count 0
  set annotated 0
  foreach pin [get_pins -hierarchical *] {
    incr pin_count
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      lappend equal($activity($name)) $pin
      incr annotated
    }
  }
  foreach key [array names equal] {
    lassign $key density duty
    set_power_activity -pins $equal($key) -density $density -duty $duty
  }
  foreach port [all_inputs -no_clocks] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[info exists activity($name)]} {
      lassign $activity($name) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  # Sign-off asks for the activity of 95% of the pins, and so does this estimate.
  if {$annotated < 0.95 * $pin_count} {
    error "recover: $activity_file gives the activity of only $annotated of $pin_count pins"
  }
  set activity_note "$activity_file, $annotated of $pin_count pins"
  array unset activity
  array unset equal
}

# TIMING AND POWER SUMMARIES
set slack_units {
  u_scheduler "scheduler decision" u_read_xbar "read crossbar" u_realign realignment g_lane lanes
  u_weight_pipe "weight fan-out" u_out_port "north port register" u_fill_port "fill port"
  u_desc_link "descriptor link" u_desc_queue "descriptor queue" g_bank banks
  u_axil_slave "AXI4-Lite slave" u_csr registers
}
set crossing_units {u_request_cdc u_answer_cdc u_link_core_reset u_link_axi_reset u_core_reset u_axi_reset}

proc unit_of {pin} {
  set head [lindex [split $pin .] 0]
  set head [lindex [split $head /] 0]
  lindex [split $head {[}] 0
}

proc unit_name {unit} {
  global slack_units
  expr {[dict exists $slack_units $unit] ? [dict get $slack_units $unit] : $unit}
}

proc is_port {pin} {
  expr {[string first . $pin] < 0 && [string first / $pin] < 0}
}

# The classes of the sign-off slack report (scripts/slack_classes.py), buses taken whole.
proc endpoint_class {start end} {
  global crossing_units
  if {[is_port $start]} {
    switch -glob -- $start {
      fill_* {return "fill input"}
      desc_in_* - desc_credit_in* {return "descriptor link input"}
      rst_n* - s_axi_aresetn* {return "crossing: reset input"}
      s_axi_* {return "AXI4-Lite input"}
      scan_* {return "scan input"}
      default {return "input [regsub {\[.*} $start {}]"}
    }
  }
  if {[is_port $end]} {
    switch -glob -- $end {
      out_* {return "north output"}
      desc_out_* - desc_credit_out* {return "descriptor link output"}
      fill_* {return "fill output"}
      default {return "output [regsub {\[.*} $end {}]"}
    }
  }
  set first [unit_of $start]
  set last [unit_of $end]
  if {$first in $crossing_units || $last in $crossing_units} {
    return crossing
  }
  if {[string first u_ram/ $start] >= 0 || [string first u_ram/ $end] >= 0} {
    return "SRAM pins"
  }
  if {$first ne $last} {
    return "register: [unit_name $first] to [unit_name $last]"
  }
  return "register: [unit_name $first]"
}

# Worst setup slack at the slow corner for each endpoint: slack, startpoint, clock, end pin.
proc endpoint_slacks {} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    dict set endpoints [get_full_name $end] [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [expr {$clock eq "" ? "unclocked" : [get_name $clock]}] $end]
  }
  return $endpoints
}

# Worst slack and endpoints under the margin, by clock and by class.
proc slack_groups {endpoints} {
  global recover_setup_margin
  set groups {}
  dict for {end values} $endpoints {
    lassign $values slack start clock
    foreach group [list "clock $clock" [endpoint_class $start $end]] {
      set worst $slack
      set under [expr {$slack < $recover_setup_margin}]
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] worst_before under_before
        set worst [expr {min($worst, $worst_before)}]
        incr under $under_before
      }
      dict set groups $group [list $worst $under]
    }
  }
  return $groups
}

# Endpoints that lost the setup margin, fell below the worst slack before (at the report's
# 0.01 ps), or miss the hold margin, as {pin side} pairs.
proc lost_endpoints {} {
  global endpoints_before recover_setup_margin recover_hold_margin
  set worst_before [tcl::mathfunc::min {*}[lmap values [dict values $endpoints_before] {lindex $values 0}]]
  set lost {}
  dict for {end values} [endpoint_slacks] {
    lassign $values slack start clock pin
    if {![dict exists $endpoints_before $end]} {
      continue
    }
    set slack_was [lindex [dict get $endpoints_before $end] 0]
    if {($slack_was >= $recover_setup_margin && $slack < $recover_setup_margin) || $slack < $worst_before - 0.005} {
      lappend lost [list $pin max]
    }
  }
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max [expr {$recover_hold_margin - 1e-3}]] {
    lappend lost [list [get_property $path endpoint] min]
  }
  return $lost
}

# Standard cells and macros apart, in mW: internal, switching, leakage, total.
proc power_groups {} {
  global typical
  set values [lmap value [sta::design_power $typical] {expr {$value * 1e3}}]
  set groups {}
  foreach {group index} {sequential 4 combinational 8 clock 12 macro 16} {
    dict set groups $group [lrange $values $index [expr {$index + 3}]]
  }
  set cells {}
  foreach i {0 1 2 3} {
    lappend cells [expr {[lindex $values $i] - [lindex $values [expr {16 + $i}]] - [lindex $values [expr {20 + $i}]]}]
  }
  dict set groups "standard cells" $cells
  return $groups
}

# TIMING AND POWER BEFORE
extract_routed
set setup_before [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
if {$setup_before < 0 || $hold_before < 0} {
  error "recover: the routed design misses timing (setup $setup_before ps at slow, hold $hold_before ps at fast), so no cell may give up slack"
}
set endpoints_before [endpoint_slacks]
set groups_before [slack_groups $endpoints_before]
set power_before [power_groups]
set faults_before [load_faults]
set slew_cap 0
set cell_pins {}
foreach pin [get_pins -hierarchical *] {
  if {![[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    lappend cell_pins $pin
    set slew_cap [expr {max($slew_cap, [get_property $pin slew_max])}]
  }
}
puts [format "recover: before, setup %.2f ps, hold %.2f ps, standard cells %.3f mW, worst cell slew %.1f ps" \
  $setup_before $hold_before [lindex [dict get $power_before "standard cells"] 3] $slew_cap]

# HAND CHANGES
# RECOVER_CHANGES lists changes made by hand (resize INSTANCE MASTER). They go in after the
# automatic sizes, before the router, and the check judges them as the others but never takes
# them back.
set hand_changes {}
set changes_file [expr {[info exists ::env(RECOVER_CHANGES)] ? $::env(RECOVER_CHANGES) : ""}]
if {$changes_file ne ""} {
  set file [open $changes_file]
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 0] ne "resize"} {
      error "recover: $changes_file line $line_number: expected resize INSTANCE MASTER"
    }
    lassign $line verb name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "recover: $changes_file line $line_number: no instance $name or no master $master_name"
    }
    lappend hand_changes $inst $master
  }
  close $file
}

# PORT REFERENCE
# The port budgets count from the clock pin of one register of each clock, which the constraints
# chose as reference when they were read. A flop on that register's clock net loads the clock
# buffer and so moves every port path, so these flops keep their masters. The timer's own copy
# of the constraints names the reference pins.
write_sdc $build/5_4_recover.sdc
set reference_nets {}
set file [open $build/5_4_recover.sdc]
while {[gets $file line] >= 0} {
  if {![regexp {\-reference_pin \[get_pins \{([^\}]+)/([^/\}]+)\}\]} $line -> inst_name pin_name]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    close $file
    error "recover: the constraints take $inst_name/$pin_name as reference, which the design lacks"
  }
  dict set reference_nets [[[$inst findITerm $pin_name] getNet] getName] 1
}
close $file

# CANDIDATES
# Cells of the clock network, dont_touch cells (spares, revision field, ties), macros, taps,
# synchronizer flops and the cells on port nets keep their masters. A port cell's delay is part
# of the port timing that the hand-off models state, so it stays as released.
set port_nets {}
foreach bterm [$block getBTerms] {
  dict set port_nets [[$bterm getNet] getName] 1
}
set kept_cells {}
set left {}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set clock_driver [string match ICG* [$master getName]]
  set on_port 0
  set on_reference 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
    if {[dict exists $reference_nets [$net getName]]} {
      set on_reference 1
    }
    if {[dict exists $port_nets [$net getName]]} {
      set on_port 1
    }
  }
  set synchronizer 0
  foreach pattern $recover_kept_cells {
    if {[string match $pattern $name]} {
      set synchronizer 1
    }
  }
  if {[$master getType] eq "BLOCK"} {
    set reason SRAM
  } elseif {[$master getType] ne "CORE"} {
    set reason "tap or tie"
  } elseif {$clock_driver} {
    set reason "clock network"
  } elseif {[$inst isDoNotTouch]} {
    set reason dont_touch
  } elseif {$synchronizer} {
    set reason synchronizer
  } elseif {$on_port} {
    set reason "port cell"
  } elseif {$on_reference} {
    set reason "port reference clock"
  } else {
    lappend candidates $inst
    continue
  }
  dict incr left $reason
  dict set kept_cells $name [$master getName]
}

# SLACK BEFORE
# Only cells whose touched paths all keep the margins are tried. Untimed cells, such as the scan
# enable tree, cannot be judged here and stay. Busy cells go first, so that the slack shared
# along a path goes where it saves the most.
foreach inst [concat $candidates [dict keys $hand_changes]] {
  set slack_before([$inst getName]) [worst_slack [touched_pins $inst]]
}
set ranked {}
foreach inst $candidates {
  lassign $slack_before([$inst getName]) setup hold
  if {[lindex [worst_slack [signal_pins $inst]] 0] == inf} {
    dict incr left untimed
    continue
  }
  if {$setup < $recover_setup_margin || $hold < $recover_hold_margin} {
    dict incr left "under the margin"
    continue
  }
  set power [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $typical] 3]
  lappend ranked [list $power $inst]
}
set ranked [lmap pair [lsort -real -decreasing -index 0 $ranked] {lindex $pair 1}]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
puts "recover: [llength $candidates] candidates, [llength $ranked] within the margins"

# TRIALS
proc keeps_margins {inst} {
  global recover_setup_margin recover_hold_margin
  lassign [worst_slack [touched_pins $inst]] setup hold
  expr {$setup >= $recover_setup_margin && $hold >= $recover_hold_margin}
}

# The touched pin that misses a margin by most, and whether setup (max) or hold (min).
proc failing_pin {inst} {
  global recover_setup_margin recover_hold_margin
  set worst 0
  set failing {}
  foreach iterm [touched_pins $inst] {
    set pin [sta::db_to_sta_pin $iterm]
    foreach {side margin} [list max $recover_setup_margin min $recover_hold_margin] {
      set slack [get_property $pin slack_$side]
      if {$slack ne "INF" && $slack - $margin < $worst} {
        set worst [expr {$slack - $margin}]
        set failing [list $pin $side]
      }
    }
  }
  return $failing
}

# The cells that can move the worst path through a pin: those on it, the drivers of its side
# inputs and of their inputs, whose slews the timer carries along the path, and the flops on
# the clock nets of its registers.
proc path_neighbours {pin side} {
  set cells {}
  set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  foreach point [get_property $path points] {
    set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
    if {$inst eq "NULL"} {
      continue
    }
    dict set cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set driver [$other getInst]
        if {[$net getSigType] eq "CLOCK"} {
          dict set cells [$driver getName] $driver
          continue
        }
        if {![$other isOutputSignal]} {
          continue
        }
        dict set cells [$driver getName] $driver
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ne "CLOCK"} {
            foreach source [[$input getNet] getITerms] {
              if {[$source isOutputSignal]} {
                dict set cells [[$source getInst] getName] [$source getInst]
              }
            }
          }
        }
      }
    }
  }
  return $cells
}

proc try_master {inst master} {
  global faults_before
  set old [$inst getMaster]
  if {![$inst swapMaster $master]} {
    return 0
  }
  if {[keeps_margins $inst] && [net_slews_kept $inst] && [load_faults] <= $faults_before} {
    return 1
  }
  $inst swapMaster $old
  return 0
}

# The router's incremental session must see the new sizes go in, so the cells are set back
# and changed again inside it. Only the changed cells may move in legalization.
proc route_sizes {changes} {
  global block build
  foreach {inst from to} $changes {
    $inst swapMaster $from
  }
  global_route -start_incremental
  foreach {inst from to} $changes {
    $inst swapMaster $to
    set location([$inst getName]) [$inst getLocation]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists location([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set nets {}
  set moved 0
  foreach {inst from to} $changes {
    if {[$inst getLocation] ne $location([$inst getName])} {
      incr moved
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "recover: [expr {[llength $changes] / 3}] cells resized, $moved moved, [dict size $nets] nets to route again"

  # The incremental session takes the wires off these nets itself, and the router builds on the
  # parts it can keep, which moves the wires beside them less than routing them anew.
  set drc_file $build/5_4_recover_drc.rpt
  file delete -force $build/5_4_recover_congestion.rpt $drc_file
  global_route -end_incremental -congestion_report_file $build/5_4_recover_congestion.rpt
  detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 0

  if {![file exists $drc_file]} {
    error "recover: the router wrote no DRC report"
  }
  if {[file size $drc_file] > 0} {
    error "recover: the router left violations in $drc_file"
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "recover: [llength $unrouted] nets have no wire, among them [lrange $unrouted 0 4]"
  }
  extract_routed
}

# Rerouted wires change the coupling of the wires beside them. The resized cells with a net
# whose pins span an area that meets the cells of the worst path through a pin are those
# whose new wires can run beside it.
proc resized_near {pin side changes} {
  set path [lindex [find_timing_paths -through $pin -path_delay $side -group_path_count 1] 0]
  set boxes {}
  foreach point [expr {$path eq "" ? {} : [get_property $path points]}] {
    set inst [sta::sta_to_db_inst [get_property [get_property $point pin] instance]]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set near {}
  foreach {inst from to} $changes {
    foreach iterm [signal_pins $inst] {
      set span [[$iterm getNet] getTermBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$span xMin] <= $x1 && [$span xMax] >= $x0 && [$span yMin] <= $y1 && [$span yMax] >= $y0} {
          dict set near [$inst getName] 1
        }
      }
    }
  }
  return $near
}

# DOWNSIZING
# Smaller drives of the same cell and flavor, the smallest first. A smaller cell always fits in
# the place of the larger one. Flops keep their size, because their clock net would be routed
# again, which moves the clock at every sink of the net.
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.+?)x(\d+)f?_ASAP7_75t_([A-Z]+)$} $name -> family drive flavor]} {
      continue
    }
    set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$lib_cell eq "" || [get_property $lib_cell dont_use]} {
      continue
    }
    lappend drives($family,$flavor) [list $drive [$master getWidth] $master]
  }
}
set automatic {}
foreach inst $ranked {
  set master [$inst getMaster]
  set clock_nets [lmap iterm [signal_pins $inst] {expr {[[$iterm getNet] getSigType] eq "CLOCK"}}]
  if {![regexp {^(.+?)x(\d+)f?_ASAP7_75t_([A-Z]+)$} [$master getName] -> family drive flavor] || 1 in $clock_nets} {
    continue
  }
  foreach option [lsort -integer -index 0 $drives($family,$flavor)] {
    lassign $option smaller_drive width smaller
    if {$smaller_drive < $drive && $width <= [$master getWidth] && [try_master $inst $smaller]} {
      dict set automatic [$inst getName] 1
      break
    }
  }
}

foreach {inst master} $hand_changes {
  if {![$inst swapMaster $master]} {
    error "recover: [$master getName] cannot replace [[$inst getMaster] getName] at [$inst getName]"
  }
}

# ROUTE
# The routed wires of a resized cell differ from those it was tried on, and move the wires
# beside them. Automatic sizes whose touched paths then miss a margin, that set a slew that rose
# too far, or whose nets span the worst path of an endpoint that lost its slack are
# taken back and routed again, in at most five rounds.
set changes {}
foreach inst [$block getInsts] {
  set old $master_before([$inst getName])
  if {[cell_type $old] ne [cell_type [[$inst getMaster] getName]]} {
    lappend changes $inst [$db findMaster $old] [$inst getMaster]
  }
}
set undone_sizes 0
if {[llength $changes] > 0} {
  route_sizes $changes
  for {set round 1} {$round <= 5} {incr round} {
    set near [slew_neighbours [slew_faults]]
    foreach lost [lost_endpoints] {
      set near [dict merge $near [resized_near {*}$lost $changes]]
    }
    set undo {}
    foreach {inst from to} $changes {
      if {[dict exists $automatic [$inst getName]] && [$inst getMaster] eq $to
          && (![keeps_margins $inst] || [dict exists $near [$inst getName]])} {
        lappend undo $inst $to $from
        dict unset automatic [$inst getName]
      }
    }
    if {[llength $undo] == 0} {
      break
    }
    incr undone_sizes [expr {[llength $undo] / 3}]
    route_sizes $undo
  }
}

# THRESHOLD SWAPS
# The flavors share footprints and pins, so a swap needs no placement or routing and is tried
# on the extracted wires. The highest threshold is tried first.
set swapped {}
foreach inst $ranked {
  set name [[$inst getMaster] getName]
  set rank [lsearch $recover_flavors [flavor $name]]
  foreach new_flavor [lreverse [lrange $recover_flavors [expr {$rank + 1}] end]] {
    set master [$db findMaster [cell_type $name]_ASAP7_75t_$new_flavor]
    set was [$inst getMaster]
    if {$master ne "NULL" && [try_master $inst $master]} {
      dict set swapped [$inst getName] [list $inst $was]
      break
    }
  }
}

# A later swap can move a slew further down the logic than the cells an earlier one was timed
# on. Once all are made every automatic change is timed again. A swap that misses a margin or
# sets a slew that rose too far is taken back, and so are the swaps around the worst
# path of a resized cell that misses one and of an endpoint that lost its slack, in at most
# five rounds.
set undone_swaps 0
for {set round 1} {$round <= 5} {incr round} {
  set near [slew_neighbours [slew_faults]]
  set undo {}
  dict for {name swap} $swapped {
    lassign $swap inst was
    if {![keeps_margins $inst] || [dict exists $near $name]} {
      dict set undo $name 1
    }
  }
  set failing [lost_endpoints]
  dict for {name flag} $automatic {
    if {![dict exists $swapped $name]} {
      set pin_side [failing_pin [$block findInst $name]]
      if {[llength $pin_side] > 0} {
        lappend failing $pin_side
      }
    }
  }
  foreach pin_side $failing {
    dict for {neighbour inst} [path_neighbours {*}$pin_side] {
      if {[dict exists $swapped $neighbour]} {
        dict set undo $neighbour 1
      }
    }
  }
  dict for {name flag} $undo {
    lassign [dict get $swapped $name] inst was
    $inst swapMaster $was
    dict unset swapped $name
  }
  incr undone_swaps [dict size $undo]
  if {[dict size $undo] == 0} {
    break
  }
}

# FINAL ROUNDS
# The check extracts the wires once more, which can still move an endpoint or a slew past its
# limit by a fraction of a picosecond. The changes around each such point, and every change that
# misses a margin itself, are taken back, swaps in place and sizes with their nets routed again,
# until none is left.
set final_left 1
for {set round 1} {$round <= 10} {incr round} {
  extract_routed
  set faults [slew_faults]
  set near [slew_neighbours $faults]
  foreach pin_side [lost_endpoints] {
    set near [dict merge $near [path_neighbours {*}$pin_side] [resized_near {*}$pin_side $changes]]
  }
  foreach pin $cell_pins {
    if {![slew_kept $pin]} {
      set near [dict merge $near [resized_near $pin max $changes]]
    }
  }
  dict for {name inst} $automatic {
    set inst [$block findInst $name]
    if {![dict exists $swapped $name] && ![keeps_margins $inst]} {
      dict set near $name $inst
    }
  }
  dict for {name swap} $swapped {
    set inst [lindex $swap 0]
    if {![keeps_margins $inst]} {
      dict set near $name $inst
    }
  }
  set swaps_back 0
  dict for {name swap} $swapped {
    if {[dict exists $near $name]} {
      lassign $swap inst was
      $inst swapMaster $was
      dict unset swapped $name
      incr swaps_back
    }
  }
  set undo {}
  foreach {inst from to} $changes {
    if {[dict exists $automatic [$inst getName]] && [$inst getMaster] eq $to && [dict exists $near [$inst getName]]} {
      lappend undo $inst $to $from
      dict unset automatic [$inst getName]
    }
  }
  incr undone_swaps $swaps_back
  incr undone_sizes [expr {[llength $undo] / 3}]
  puts "recover: final round $round, $swaps_back threshold swaps and [expr {[llength $undo] / 3}] sizes taken back"
  if {$swaps_back == 0 && [llength $undo] == 0} {
    set final_left 0
    break
  }
  if {[llength $undo] > 0} {
    route_sizes $undo
  }
}
if {$final_left} {
  puts "recover: the final rounds ended with changes still being taken back"
}
puts "recover: $undone_sizes sizes and $undone_swaps threshold swaps taken back"
if {[load_faults] > $faults_before} {
  error "recover: the changes left [load_faults] load or fanout faults, $faults_before before"
}

# CHANGED CELLS
set changed {}
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [[$inst getMaster] getName]
  set old $master_before($name)
  if {$new eq $old} {
    continue
  }
  dict set changed $name $inst
  if {[flavor $old] ne [flavor $new]} {
    dict incr kinds "threshold [flavor $old] to [flavor $new]"
  }
  if {[cell_type $old] ne [cell_type $new]} {
    dict incr kinds "downsized [cell_type $old]"
    dict incr downsized_to([cell_type $old]) [cell_type $new]
  }
}
puts "recover: [dict size $changed] cells changed"

# TIMING AND POWER AFTER
extract_routed
set setup_after [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
set endpoints_after [endpoint_slacks]
set groups_after [slack_groups $endpoints_after]
set power_after [power_groups]
set faults_after [load_faults]
set slews_after [slew_faults]

# CHECK
# On the extracted wires, every changed cell must have had the margins before and keep them
# now, and no kept cell may have changed.
set offenders {}
set worst_changed {inf inf inf}
dict for {name inst} $changed {
  lassign $slack_before($name) setup_was
  lassign [worst_slack [touched_pins $inst]] setup hold
  set worst_changed [list [expr {min([lindex $worst_changed 0], $setup_was)}] \
    [expr {min([lindex $worst_changed 1], $setup)}] [expr {min([lindex $worst_changed 2], $hold)}]]
  set faults {}
  if {$setup_was < $recover_setup_margin} {
    lappend faults [format "setup %.2f ps before" $setup_was]
  }
  if {$setup < $recover_setup_margin} {
    lappend faults [format "setup %.2f ps after" $setup]
  }
  if {$hold < $recover_hold_margin} {
    lappend faults [format "hold %.2f ps after" $hold]
  }
  if {[dict exists $kept_cells $name]} {
    lappend faults "a kept cell"
  }
  if {[llength $faults] > 0} {
    lappend offenders "$name ($master_before($name) to [[$inst getMaster] getName]): [join $faults {, }]"
  }
}
# An endpoint or slew that moved with no changed cell on its worst path or near it was moved
# by the router, which also reroutes nets beside the changed ones. It is reported as a note
# and is not an offender, since no path through a changed cell is under the margin.
proc changed_near {names} {
  global changed
  foreach name [dict keys $names] {
    if {[dict exists $changed $name]} {
      return 1
    }
  }
  return 0
}
set router_notes {}
foreach lost [lost_endpoints] {
  lassign $lost pin side
  set name [get_full_name $pin]
  if {$side eq "max"} {
    set line [format "endpoint %s: setup %.2f ps, %.2f ps before" $name \
      [lindex [dict get $endpoints_after $name] 0] [lindex [dict get $endpoints_before $name] 0]]
  } else {
    set line [format "endpoint %s: hold %.2f ps" $name [get_property $pin slack_min]]
  }
  if {[changed_near [dict merge [path_neighbours $pin $side] [resized_near $pin $side $changes]]]} {
    lappend offenders $line
  } else {
    lappend router_notes $line
  }
}
if {$faults_after > $faults_before} {
  lappend offenders "design: $faults_after load or fanout faults, $faults_before before"
}
set slow_pins {}
foreach pin $cell_pins {
  if {![slew_kept $pin]} {
    dict set slow_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
}
dict for {name net} $slews_after {
  set line [format "net %s: a slew over %.1f ps" $name $slew_cap]
  set near [slew_neighbours [dict create $name $net]]
  if {[dict exists $slow_pins $name]} {
    set near [dict merge $near [resized_near [dict get $slow_pins $name] max $changes]]
  }
  if {[changed_near $near]} {
    lappend offenders $line
  } else {
    lappend router_notes $line
  }
}

# REPORT
proc power_line {label values} {
  format "%-16s %10.3f %10.3f %10.4f %10.3f" $label {*}$values
}

set report [open $build/5_4_recover.rpt w]
puts $report "Power recovery on 5_3_eco"
puts $report ""
puts $report "setup margin $recover_setup_margin ps at slow, hold margin $recover_hold_margin ps at fast"
puts $report "flavors from lowest threshold: $recover_flavors"
puts $report [format "slews at standard cells may rise to %.1f ps, the worst before" $slew_cap]
puts $report "activity: $activity_note"
if {$changes_file ne ""} {
  puts $report "hand changes: $changes_file, [expr {[llength $hand_changes] / 2}]"
}
puts $report "taken back after routing: $undone_sizes sizes, after timing afresh: $undone_swaps threshold swaps"
puts $report ""
puts $report [format "%-40s %8s" "cells changed" count]
foreach kind [lsort -dictionary [dict keys $kinds]] {
  set line [format "%-40s %8d" $kind [dict get $kinds $kind]]
  if {[regexp {^downsized (\S+)$} $kind -> type]} {
    append line "   to " [join [lmap {to count} $downsized_to($type) {list $to $count}] ", "]
  }
  puts $report $line
}
puts $report [format "%-40s %8d" "cells in all" [dict size $changed]]
puts $report ""
puts $report [format "%-40s %8s" "cells left" count]
dict for {reason count} $left {
  puts $report [format "%-40s %8d" $reason $count]
}
puts $report ""
puts $report [format "%-46s %9s %9s %7s %7s" "setup at slow (ps)" before after "<margin" after]
set clocks [lsort [lsearch -all -inline [dict keys $groups_before] "clock *"]]
set classes [lsearch -all -inline -not [dict keys $groups_before] "clock *"]
set classes [lmap pair [lsort -real -index 0 [lmap group $classes {list [lindex [dict get $groups_before $group] 0] $group}]] {
  lindex $pair 1
}]
set group_names [concat $clocks $classes]
foreach group $group_names {
  lassign [dict get $groups_before $group] worst under
  lassign [expr {[dict exists $groups_after $group] ? [dict get $groups_after $group] : {inf 0}}] worst_now under_now
  puts $report [format "%-46s %9.2f %9.2f %7d %7d" $group $worst $worst_now $under $under_now]
}
puts $report [format "%-46s %9.2f %9.2f" "worst hold at fast (ps)" $hold_before $hold_after]
set fallen 0
set most 0
dict for {end values} $endpoints_before {
  set slack_was [lindex $values 0]
  if {$slack_was < $recover_setup_margin && [dict exists $endpoints_after $end]} {
    set drop [expr {$slack_was - [lindex [dict get $endpoints_after $end] 0]}]
    if {$drop > 0.005} {
      incr fallen
      set most [expr {max($most, $drop)}]
    }
  }
}
puts $report [format "endpoints under the margin before that lost slack: %d, by %.2f ps at most" $fallen $most]
puts $report ""
puts $report [format "%-16s %10s %10s %10s %10s" "power at TT (mW)" internal switching leakage total]
foreach group {sequential combinational clock macro "standard cells"} {
  puts $report [power_line "$group" [dict get $power_before $group]]
  puts $report [power_line "  after" [dict get $power_after $group]]
}
set cells_before [lindex [dict get $power_before "standard cells"] 3]
set cells_after [lindex [dict get $power_after "standard cells"] 3]
puts $report [format "standard cells save %.3f mW (%.2f%%)" [expr {$cells_before - $cells_after}] \
  [expr {100.0 * ($cells_before - $cells_after) / $cells_before}]]
puts $report "The figures are the timer's power at TT on this stage's extracted wires, at the flow's clock"
puts $report "and with the activity above. Sign-off's power check measures the final layout."
puts $report ""
puts $report [format "check: %d changed cells, worst setup before %.2f ps, after %.2f ps, worst hold after %.2f ps" \
  [dict size $changed] {*}$worst_changed]
foreach line $router_notes {
  puts $report "NOTE moved by the router, no changed cell near: $line"
}
foreach line $offenders {
  puts $report "OFFENDER $line"
}
puts $report [expr {[llength $offenders] == 0 ? "CHECK PASS" : "CHECK FAIL"}]
close $report

if {[llength $offenders] > 0} {
  puts [join [lrange $offenders 0 9] \n]
  error "recover: [llength $offenders] changes break the margins, see $build/5_4_recover.rpt"
}

save_stage 5_4_recover
