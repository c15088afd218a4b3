proc give_up {message} {
  puts $message
  puts "BREAKDOWN FAIL"
  exit 1
}

# INPUTS
foreach name {PLATFORM_DIR BREAKDOWN_DEF BREAKDOWN_RUN BREAKDOWN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set layout $::env(BREAKDOWN_DEF)
set run $::env(BREAKDOWN_RUN)
set out $::env(BREAKDOWN_OUT)
set spef $run/parasitics/TT.spef
set activity $run/activity/activity.tcl
set ports $run/power/ports.sdc
set macro_lib $run/power/macro0.lib
foreach file [list $layout $spef $activity $ports $macro_lib $run/power/instances.tsv $run/report.json] {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "missing or empty input $file"
  }
}
file mkdir $out
foreach name {cells.tsv nets.tsv instances.tsv clock_pins.tsv breakdown.txt breakdown.rst} {
  file delete $out/$name
}
puts "layout $layout, sign-off run $run"

# LIBRARIES AND LAYOUT
# Typical Liberty in sign-off's own order, and the SRAM model that the sign-off run wrote.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      give_up "expected one $group $vt TT library in $lib_dir, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $macro_lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $layout
set block [ord::get_db_block]

# PARASITICS, PORTS, ACTIVITY
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity
if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
  give_up "$activity set no activity"
}
puts "activity of [array size ::so::activity] pins and ports"

# MASTERS
set file [open $out/cells.tsv w]
puts $file "cell\tarea_um2\tliberty\tbuffer\tinverter\tpins"
set per_micron [$block getDbUnitsPerMicron]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set area [expr {double([$master getWidth]) * [$master getHeight] / $per_micron / $per_micron}]
  set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$lib_cell eq ""} {
    puts $file [join [list $name $area 0 0 0 ""] \t]
    continue
  }
  set pins {}
  set ports_iter [$lib_cell liberty_port_iterator]
  while {[$ports_iter has_next]} {
    set port [$ports_iter next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set direction [get_property $port direction]
    if {$direction eq "internal"} {
      continue
    }
    lappend pins "[get_name $port]:$direction:[get_property $port is_clock]:[$port function]"
  }
  $ports_iter finish
  puts $file [join [list $name $area 1 [$lib_cell is_buffer] [$lib_cell is_inverter] [join $pins ";"]] \t]
}
close $file

# CONNECTIVITY
set file [open $out/nets.tsv w]
puts $file "net\tinstance\tpin\tdirection"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  foreach term [$net getITerms] {
    puts $file [join [list $name [[$term getInst] getName] [[$term getMTerm] getName] [$term getIoType]] \t]
  }
  foreach port [$net getBTerms] {
    puts $file [join [list $name "" [$port getName] [$port getIoType]] \t]
  }
}
close $file

# POWER AS SIGN-OFF COMPUTES IT
set scene [sta::cmd_scene]
set file [open $out/instances.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $file [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst $scene]] \t]
  set lib_cell [$inst liberty_cell]
  if {$lib_cell eq "NULL"} {
    continue
  }
  set clocked 0
  set stored 0
  set ports_iter [$lib_cell liberty_port_iterator]
  while {[$ports_iter has_next]} {
    set port [$ports_iter next]
    if {[get_property $port is_clock]} {
      set clocked 1
    } elseif {[get_property $port direction] eq "output" && [$port function] ne ""} {
      set stored 1
    }
  }
  $ports_iter finish
  if {$clocked && $stored} {
    lappend registers $inst
  }
}
close $file
puts "[llength $registers] registers"
if {[llength $registers] == 0} {
  give_up "the layout holds no register"
}

# CLOCK PIN OF EACH REGISTER
# The flops are evaluated again with every pin but the clock at zero toggles and its own duty
# kept, so that the state-dependent clock-pin tables are weighted as in the first evaluation.
# The output goes to zero too, since its internal power follows its own toggles. What is left
# of a flop's internal power is its clock pin's. Every duty is read before the first change,
# because reading one after a change propagates the whole design's activity again.
set quiet {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[get_property [$pin liberty_port] is_clock]} {
      continue
    }
    lassign [get_property $pin activity] density duty source
    if {$source ne "user"} {
      give_up "[get_full_name $pin] has no activity from the sign-off run ($source)"
    }
    lappend quiet $pin $duty
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}
puts "[expr {[llength $quiet] / 2}] register pins set to zero toggles"
set file [open $out/clock_pins.tsv w]
puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst $registers {
  puts $file [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $file

# TABLES
set script [file join [file dirname [file normalize [info script]]] power_breakdown.py]
if {[catch {exec python3 $script >@ stdout 2>@ stderr}]} {
  give_up "the breakdown tables failed"
}
