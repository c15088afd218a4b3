source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 1_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows, M5 and M6 carry the rails to the M7 straps, which are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $strap_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $strap_spacing -pitch $m6_pitch -offset $m6_offset

# RAIL ENDS
# Rows that end at an SRAM keep-out get a VDD and VSS strap pair just inside the end, unless a
# strap of the pitch already stands there, so no rail hangs far past its last via.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set pair_width [expr {2 * $m5_width + $strap_spacing}]
if {$rail_end_straps} {
  set ends {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set left [expr {[$box xMin] / $dbu - $core_x0}]
    set right [expr {[$box xMax] / $dbu - $core_x0}]
    if {$left > $rail_end_inset + $pair_width} {
      lappend ends [list $left west]
    }
    if {$core_x1 - $core_x0 - $right > $rail_end_inset + $pair_width} {
      lappend ends [list $right east]
    }
  }
  foreach end [lsort -real -index 0 $ends] {
    lassign $end edge side
    # The rails lie on the given side of the keep-out edge; a pair of the pitch serves the end
    # only if it stands on that side, within a strap pitch's fifth of the edge.
    set nearest [expr {$m5_offset + round(($edge - $m5_offset) / $m5_pitch) * $m5_pitch}]
    if {$side eq "west"} {
      set target [expr {$edge - $rail_end_inset - $pair_width}]
      set gap [expr {$edge - $nearest - $pair_width}]
      set clash [expr {$nearest - $pair_width - $strap_spacing}]
    } else {
      set target [expr {$edge + $rail_end_inset}]
      set gap [expr {$nearest - $edge}]
      set clash [expr {$nearest + $pair_width + $strap_spacing}]
    }
    if {$gap >= 0 && $gap <= $m5_pitch / 5} {
      puts "pdn: the pitch's straps serve the rail end at [format %.3f [expr {$edge + $core_x0}]] um"
      continue
    }
    if {abs($target - $nearest) < $pair_width + $strap_spacing} {
      set target $clash
    }
    set target [expr {round($target / 0.048) * 0.048}]
    puts "pdn: M5 straps for the rail end at [format %.3f [expr {$edge + $core_x0}]] um, at [format %.3f [expr {$target + $core_x0}]] um"
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $strap_spacing -pitch $m5_pitch -offset $target -number_of_straps 1
  }
}

# NORTH EDGE
# The centre's top rows would otherwise lie above the last M6 strap of the pitch.
if {$m6_top_inset ne ""} {
  set core_height [expr {[$core dy] / $dbu}]
  set offset [expr {$core_height - $m6_top_inset - 2 * $m6_width - $strap_spacing}]
  puts "pdn: M6 straps along the north edge at [format %.3f [expr {$offset + [$core yMin] / $dbu}]] um"
  add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $strap_spacing -pitch $m6_pitch -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $strap_spacing -pitch $m7_pitch -offset $m7_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts must stand 45 nm apart, wider than the generator's default array.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The M5 straps cross each SRAM and land on its M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 2_pdn
