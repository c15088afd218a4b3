# Hold of the fill input registers at FF on a routed database, as routed and with the hold
# buffers in their fan-in removed, and the reference pin that the port budgets count from.
# Usage: CMB_GRADE=1600 FILL_DEF=... FILL_SPEF=.../FF.spef openroad -no_splash -exit scripts/fill_hold.tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {FILL_DEF FILL_SPEF CMB_GRADE} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
foreach file [list $::env(FILL_DEF) $::env(FILL_SPEF)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# LIBRARIES AND LAYOUT
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(FILL_DEF)
read_spef $::env(FILL_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# REFERENCE
set reference [at_mean_arrival clk]
set reference_pin [lindex $reference end]
puts "port budgets count from: [get_full_name $reference_pin]"
puts [format "mean clock arrival at FF: %.1f ps" [mean_clock_arrival clk]]
report_arrival $reference_pin

# FILL REGISTERS
set fill_pins [get_pins -of_objects [get_cells {u_fill_port.in_*}] -filter "name == D"]
if {![llength $fill_pins]} {
  fail "no fill input registers"
}
proc fill_hold {pins} {
  set worst 1e9
  set failing 0
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack < $worst} { set worst $slack }
    if {$slack < 0} { incr failing }
  }
  return [list $worst $failing]
}

# HOLD BUFFERS IN THE FAN-IN
# The cone is walked back from each D pin through combinational cells to the ports.
proc driver_cell {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { return "" }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $driver]
  }
  return ""
}
set hold_buffers {}
set seen {}
set pending $fill_pins
while {[llength $pending]} {
  set pin [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set cell [driver_cell $pin]
  if {$cell eq ""} continue
  set name [get_full_name $cell]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  if {[string match "*DFF*" [get_property $cell ref_name]] || [string match "SDF*" [get_property $cell ref_name]] || [string match "ICG*" [get_property $cell ref_name]]} continue
  if {[string match hold* $name]} {
    lappend hold_buffers $name
  }
  lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
}
puts "hold buffers in the fan-in of the fill input registers: [llength $hold_buffers]"

lassign [fill_hold $fill_pins] worst failing
puts [format "as routed (extracted): worst hold %.1f ps, %d of %d failing" $worst $failing [llength $fill_pins]]
estimate_parasitics -placement
lassign [fill_hold $fill_pins] worst failing
puts [format "as routed (placement estimate): worst hold %.1f ps, %d of %d failing" $worst $failing [llength $fill_pins]]
remove_buffers {*}$hold_buffers
estimate_parasitics -placement
lassign [fill_hold $fill_pins] worst failing
puts [format "hold buffers removed (placement estimate): worst hold %.1f ps, %d of %d failing" $worst $failing [llength $fill_pins]]
set worst_pin ""
set worst 1e9
foreach pin $fill_pins {
  set slack [get_property $pin slack_min]
  if {$slack < $worst} { set worst $slack; set worst_pin $pin }
}
report_checks -path_delay min -to $worst_pin -format full_clock_expanded -digits 1
