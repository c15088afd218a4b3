source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl

# FOLDERS
# The stage reads the routed base and never writes into its folder.
set base $::env(ECO_BASE)
set eco $::env(ECO_BUILD)
if {[file normalize $eco] eq [file normalize $base]} {
  error "eco_metal: ECO_BUILD must not be the base's folder $base"
}
file mkdir $eco
set step $::env(ECO_STEP)

proc instance_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc pin_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}
}

if {$step eq "patch"} {
  read_def $base/6_final.def
  set block [ord::get_db_block]

  # CELLS BEFORE
  foreach inst [$block getInsts] {
    set before([$inst getName]) [instance_state $inst]
  }

  remove_fillers

  # CHANGE LIST
  # Only connections change. A cell that would move, change size, appear or go needs new base layers.
  proc change_error {line_number message} {
    error "eco_metal: $::env(ECO_CHANGES) line $line_number: $message"
  }

  proc find_pin {line_number inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      change_error $line_number "no instance $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
      change_error $line_number "$inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
    }
    if {[$pin getSigType] in {POWER GROUND}} {
      change_error $line_number "$inst_name/$pin_name is a supply pin"
    }
    return $pin
  }

  set changed_nets {}
  set broken_pins {}
  set changes 0
  set file [open $::env(ECO_CHANGES)]
  set line_number 0
  while {[gets $file line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
    if {[llength $words] == 0} {
      continue
    }
    set command [lindex $words 0]
    if {$command eq "break" && [llength $words] == 3} {
      set pin [find_pin $line_number [lindex $words 1] [lindex $words 2]]
      set old [$pin getNet]
      if {$old eq "NULL"} {
        change_error $line_number "[lindex $words 1]/[lindex $words 2] is on no net"
      }
      $pin disconnect
      dict set changed_nets [$old getName] 1
      lappend broken_pins $pin $line_number
    } elseif {$command eq "make" && [llength $words] == 4} {
      set pin [find_pin $line_number [lindex $words 1] [lindex $words 2]]
      set net_name [lindex $words 3]
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
        change_error $line_number "$net_name is a supply net, so the pin must go to a tie cell's net"
      }
      set old [$pin getNet]
      if {$old ne "NULL"} {
        if {$old eq $net} {
          change_error $line_number "[lindex $words 1]/[lindex $words 2] is already on $net_name"
        }
        $pin disconnect
        dict set changed_nets [$old getName] 1
      }
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "eco_metal: new net $net_name"
      }
      $pin connect $net
      dict set changed_nets [$net getName] 1
    } elseif {$command in {break make}} {
      change_error $line_number "expected 'break INSTANCE PIN' or 'make INSTANCE PIN NET', read '[string trim $line]'"
    } else {
      change_error $line_number "'$command' refused: a metal-only change may not move, resize, add or remove a cell, only break and make connections"
    }
    incr changes
  }
  close $file
  if {$changes == 0} {
    error "eco_metal: $::env(ECO_CHANGES) holds no change"
  }

  # DRIVERS
  # A list that moves a driver without taking the old one off would short two tie cells.
  set faults 0
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    set drivers {}
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin getIoType] in {OUTPUT INOUT}} {
        lappend drivers [[$pin getInst] getName]/[[$pin getMTerm] getName]
      } else {
        incr loads
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] in {INPUT INOUT}} {
        lappend drivers [$port getName]
      } else {
        incr loads
      }
    }
    if {[llength $drivers] > 1} {
      puts "eco_metal: net $name has [llength $drivers] drivers: $drivers"
      incr faults
    } elseif {[llength $drivers] == 0 && $loads > 0} {
      puts "eco_metal: net $name has $loads loads and no driver"
      incr faults
    }
  }
  # A freed output keeps a net of its own, as the base's unused ties do: a cell written with no
  # connection reads as removed from the netlist.
  foreach {pin line_number} $broken_pins {
    if {[$pin getNet] eq "NULL"} {
      set kind [expr {[$pin getIoType] eq "OUTPUT" ? "output" : "input"}]
      puts "eco_metal: line $line_number leaves $kind [[$pin getInst] getName]/[[$pin getMTerm] getName] on no net"
      incr faults
    }
  }
  if {$faults > 0} {
    error "eco_metal: the change list leaves $faults nets or pins badly driven"
  }

  # WIRES OF THE CHANGED NETS
  # A net left without pins is removed; one with a single pin keeps no wire.
  set nets_file [open $eco/eco_nets.txt w]
  foreach name [lsort [dict keys $changed_nets]] {
    set net [$block findNet $name]
    set pins [pin_count $net]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$pins == 0} {
      odb::dbNet_destroy $net
      set state removed
    } elseif {$pins == 1} {
      set state open
    } else {
      set state route
    }
    puts $nets_file "$name $state"
    puts "eco_metal: $name $state, $pins pins"
  }
  close $nets_file

  # CELLS AFTER
  # Fill is placed again at the end; every other cell keeps master, place, orientation and status.
  set changed_cells 0
  set filler_count 0
  foreach {name state} [array get before] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {[[[ord::get_db] findMaster [lindex $state 0]] isFiller]} {
        incr filler_count
        continue
      }
      puts "eco_metal: $name was removed"
      incr changed_cells
    } elseif {[instance_state $inst] ne $state} {
      puts "eco_metal: $name changed from $state to [instance_state $inst]"
      incr changed_cells
    }
  }
  if {[llength [$block getInsts]] + $filler_count != [array size before]} {
    puts "eco_metal: [expr {[llength [$block getInsts]] + $filler_count - [array size before]}] cells were added"
    incr changed_cells
  }
  if {$changed_cells > 0} {
    error "eco_metal: $changed_cells cells changed"
  }
  puts "eco_metal: $changes changes on [dict size $changed_nets] nets, $filler_count fill cells removed, no other cell changed"

  write_def $eco/eco_patched.def

} elseif {$step eq "finish"} {
  read_def $eco/eco_spliced.def
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  # FILL
  # The same list as the flow's own fill, so that the gaps left by the base get the same cells.
  set fillers {}
  foreach flavor {L SL R} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fillers

  # A design read from DEF has lost the supply rules of the power grid stage, so they are set again
  # before the new fill is connected.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement

  # WIRING CHECKS
  # The spliced wires meet the held ones here for the first time in one database.
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set faults [check_wiring]
  if {$faults != 0} {
    error "eco_metal: check_wiring found $faults faults"
  }
  set drc_file $eco/6_final_drc.rpt
  file delete -force $drc_file
  detailed_route -check_only -output_drc $drc_file
  if {![file exists $drc_file] || [file size $drc_file] > 0} {
    error "eco_metal: the routed result has violations, or no report, in $drc_file"
  }

  # FINAL VIEWS
  write_db $eco/6_final.odb
  write_def $eco/6_final.def
  write_verilog $eco/6_final.v
  write_verilog -include_pwr_gnd $eco/6_final_pg.v

  # REPORTS
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $eco/6_final.spef
  read_spef $eco/6_final.spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns

} else {
  error "eco_metal: ECO_STEP must be patch or finish, not '$step'"
}
