source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
set eco $::env(ECO_BUILD)

read_def $eco/eco_patched.def
set block [ord::get_db_block]

set nets_file [open $eco/eco_nets.txt]
set to_route {}
foreach line [split [read $nets_file] \n] {
  if {![regexp {^(\S+) (\S+)$} $line -> name state]} {
    continue
  }
  dict set listed $name $state
  if {$state eq "route"} {
    lappend to_route $name
  }
}
close $nets_file
if {[llength $to_route] == 0} {
  error "eco_metal: no net of the change list has two pins or more"
}

# HELD WIRING
# The router moves neighbouring wires and clock trunks to make way, and FIXED wiring or dont_touch
# does not stop it. Every other net is made special here, its wire copied shape for shape into
# special wiring, which the router leaves alone. This session is thrown away after routing.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "eco_metal: $held nets held as special wiring, [llength $to_route] nets to route"

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set drc_file $eco/eco_metal_drc.rpt
file delete -force $drc_file
global_route -congestion_report_file $eco/eco_metal_congestion.rpt
detailed_route -output_drc $drc_file -verbose 1

# ROUTING CHECKS
if {![file exists $drc_file]} {
  error "eco_metal: the router wrote no DRC report"
}
if {[file size $drc_file] > 0} {
  error "eco_metal: the router left violations in $drc_file"
}
set unrouted {}
foreach name $to_route {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "eco_metal: [llength $unrouted] nets of the change list have no wire: [lrange $unrouted 0 9]"
}

write_def $eco/eco_routed.def
