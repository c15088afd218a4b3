# INPUTS
# IR_INPUTS sets odb, net, ohms, sources, watts and out.
source $::env(IR_INPUTS)

read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set supply [$block findNet $net]

# LAYER RESISTANCE
dict for {layer ohms_per_square} $ohms {
  [$tech findLayer $layer] setResistance $ohms_per_square
}

# NET VOLTAGES
foreach other [$block getNets] {
  switch -- [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

# INSTANCE POWER
set applied 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    incr applied
  }
}
if {$applied != [dict size $watts]} {
  error "power given for [dict size $watts] instances, found $applied"
}

# FEED POINTS
# The block pins become plain wires and the M7 straps become the only pin, as sign-off feeds the net.
set wire [odb::dbSWire_create $supply ROUTED]
foreach port [$supply getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$supply getBTerms] 0]
set pin [odb::dbBPin_create $port]
foreach source $sources {
  odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $net -voltage_file $out
