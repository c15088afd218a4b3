source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 5_2_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(ROUTER_TIMING_TCL)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# Sign-off extracts once with the platform's rules and times every corner on that one SPEF.
# Without -for_timing the extraction stops on an open or a short, so it checks the wiring too.
proc extract_routed {} {
  global platform build
  if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
    error "eco: extraction found open or shorted nets ($message)"
  }
  write_spef $build/5_3_eco.spef
  read_spef $build/5_3_eco.spef
}

proc slack_line {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  format "%-8s %14.2f %14.1f %14.2f" $label \
    [sta::time_sta_ui [sta::worst_slack_scene $slow max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
}

proc net_pins {net} {
  lsort [lmap pin [$net getITerms] { concat [[$pin getInst] getName] [[$pin getMTerm] getName] }]
}

# TIMING BEFORE
extract_routed
set slack_before [slack_line before]
puts $slack_before

# CELLS AND NETS BEFORE
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# REPAIR
# Setup is repaired to a 5 ps margin, as hold is. Without it the repair stops a picosecond
# short of zero, and the reroute can take that back.
global_route -start_incremental
repair_timing -setup -skip_pin_swap -setup_margin 5
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_delay_cells

# LEGALIZE
# Unchanged cells are locked, so that only new, resized and moved cells are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
      && [lrange $before($name) 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# CHANGED CELLS AND NETS
set added 0
set resized 0
set moved 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lrange $before($name) 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  } else {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      dict set changed_nets [$net getName] $net
    }
  }
}
set removed [expr {[array size before] - [llength [$block getInsts]] + $added}]
foreach net [$block getNets] {
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $changed_nets] nets to route again"

# INCREMENTAL ROUTE
dict for {name net} $changed_nets {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set drc_file $build/5_3_eco_drc.rpt
file delete -force $build/5_3_eco_congestion.rpt $drc_file
global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 0

# ROUTING CHECKS
if {![file exists $drc_file]} {
  error "eco: the router wrote no DRC report"
}
if {[file size $drc_file] > 0} {
  error "eco: the router left violations in $drc_file"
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
  error "eco: [llength $unrouted] nets have no wire, among them [lrange $unrouted 0 4]"
}

# TIMING AFTER
extract_routed
set report [open $build/5_3_eco.rpt w]
puts $report [format "%-8s %14s %14s %14s" (ps) "setup SS" "TNS SS" "hold FF"]
puts $report $slack_before
puts $report [slack_line after]
puts $report ""
puts $report "cells added $added, removed $removed, resized $resized, moved $moved"
puts $report "nets routed again [dict size $changed_nets]"
close $report

save_stage 5_3_eco
