source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/settings.tcl

read_verilog $::env(NETLIST)
link_design prairie_cmb
read_constraints

# OUTLINE
set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# SRAM COLUMNS
# Banks 0 to 3 stand against the west edge and 4 to 7 against the east edge, bank 0 and 4 at the south end.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 16} {
  error "expected 16 SRAMs, found [llength $srams]"
}

set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set column_width [expr {2 * $sram_width + $bank_channel}]

# SRAM pins sit on M4 tracks only when each SRAM's origin lies on the 48 nm M4 pitch.
proc on_pin_grid {value} {
  return [expr {floor($value / 0.048 + 1e-6) * 0.048}]
}

set column_top [expr {$die_height - $core_margin}]
set column_height [expr {$banks_per_column * $sram_height + ($banks_per_column - 1) * $sram_gap}]
set column_bottom [on_pin_grid [expr {$column_top - $column_height}]]
set west_x [on_pin_grid $core_margin]
set east_x [on_pin_grid [expr {$die_width - $core_margin - $column_width}]]

foreach inst $srams {
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+).*tile([01])} $name -> bank tile]} {
    error "cannot tell bank and tile of $name"
  }
  set column_x [expr {$bank < $banks_per_column ? $west_x : $east_x}]
  set level [expr {$bank % $banks_per_column}]
  set y [expr {$column_bottom + $level * ($sram_height + $sram_gap)}]
  if {$tile == 0} {
    set x $column_x
    set orient MY
  } else {
    set x [on_pin_grid [expr {$column_x + $sram_width + $bank_channel}]]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A thin ring around each column half keeps cells off the SRAM pins and edges.
set column_halves {}
foreach inst $srams {
  set box [$inst getBBox]
  set key "[$box xMin]"
  if {![dict exists $column_halves $key]} {
    dict set column_halves $key [list [$box xMin] [$box xMax]]
  }
}
foreach {key span} $column_halves {
  set x0 [expr {[lindex $span 0] - [um $macro_halo]}]
  set x1 [expr {[lindex $span 1] + [um $macro_halo]}]
  set y0 [expr {[um $column_bottom] - [um $macro_halo]}]
  set y1 [expr {[um $column_top]}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# DESCRIPTOR PINS
# Each west pin and its east twin take one M6 track clear of the M6 straps.
proc clear_of_straps {y} {
  global m6_width m6_pitch m6_offset strap_spacing
  set phase [expr {fmod($y - $m6_offset, $m6_pitch)}]
  if {$phase < 0} {
    set phase [expr {$phase + $m6_pitch}]
  }
  set reach [expr {2 * $m6_width + $strap_spacing + 0.2}]
  return [expr {$phase > $reach && $phase < $m6_pitch - 0.2}]
}

set desc_pairs {}
lappend desc_pairs {desc_credit_out desc_credit_in}
foreach field {valid tile last} {
  lappend desc_pairs [list desc_in_$field desc_out_$field]
}
for {set bit 0} {$bit < 28} {incr bit} {
  lappend desc_pairs [list "desc_in_row\[$bit\]" "desc_out_row\[$bit\]"]
}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend desc_pairs [list "desc_in_weight\[$bit\]" "desc_out_weight\[$bit\]"]
}

set track_pitch 0.064
set track_offset 0.016
set track [expr {int(ceil(($desc_pin_y0 - $track_offset) / $track_pitch))}]
foreach pair $desc_pairs {
  while {![clear_of_straps [expr {$track_offset + $track * $track_pitch}]]} {
    incr track
  }
  set y [expr {$track_offset + $track * $track_pitch}]
  place_pin -pin_name [lindex $pair 0] -layer $desc_pin_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $pair 1] -layer $desc_pin_layer -location [list $die_width $y] -force_to_die_boundary
  incr track $desc_pin_step
}

# SOUTH AND NORTH PINS
# Fill words 0 and 1 enter under the west column, words 2 and 3 under the east column, and the
# other south pins and the north results lie between the columns. place_pins chose their order
# within those regions for release 1.0, and every later build keeps those places, so that a
# chip built around that release takes any grade unchanged. The table is written by
# scripts/record_pins.py from the release's routed DEF.
#
# In a narrower outline the pins keep their order and their M5 tracks. Those under the west column
# stay, those under the east column move with it, and those between the columns are spread over
# the narrower centre.
set table [open $pin_table]
set units 0
set placed 0
set moved {}
while {[gets $table line] >= 0} {
  switch -- [lindex $line 0] {
    units {
      set units [lindex $line 1]
    }
    outline {
      set table_width [expr {[lindex $line 1] / double($units)}]
      set table_height [expr {[lindex $line 2] / double($units)}]
      set table_east_x [on_pin_grid [expr {$table_width - $core_margin - $column_width}]]
      set centre_left [um [expr {$west_x + $column_width + $macro_halo}]]
      set table_centre_right [um [expr {$table_east_x - $macro_halo}]]
      set east_shift [expr {[um $table_east_x] - [um $east_x]}]
      set centre_scale [expr {double([um [expr {$east_x - $macro_halo}]] - $centre_left) / ($table_centre_right - $centre_left)}]
      set track [um 0.048]
    }
    pin {
      lassign $line - name layer x0 y0 x1 y1
      if {$name in {VDD VSS} || [string match desc_* $name]} {
        continue
      }
      if {$units == 0 || [$block findBTerm $name] eq "NULL"} {
        error "floorplan: $pin_table does not fit this netlist at $name"
      }
      set x_units [expr {round($x0 * [$block getDbUnitsPerMicron] / double($units))}]
      if {$x_units >= $table_centre_right} {
        set shift $east_shift
      } elseif {$x_units > $centre_left} {
        set shift [expr {round(($x_units - $centre_left) * (1.0 - $centre_scale) / $track) * $track}]
      } else {
        set shift 0
      }
      set x_centre [expr {(($x0 + $x1) / 2.0) / $units - $shift / double([$block getDbUnitsPerMicron])}]
      set y_centre [expr {($y0 + $y1) / 2.0 / $units}]
      if {$y_centre > $table_height / 2} {
        set y_centre [expr {$die_height - ($table_height - $y_centre)}]
      }
      place_pin -pin_name $name -layer $layer -force_to_die_boundary -location [list $x_centre $y_centre] \
        -pin_size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
      lappend moved [list $x_centre [expr {$y_centre > 1 ? "north" : "south"}] $layer $name]
      incr placed
    }
  }
}
close $table

# Pins of one edge and layer keep their order and stand at least three tracks apart.
foreach edge {south north} {
  foreach layer {M5 M7} {
    set row [lsort -real -index 0 [lsearch -all -inline -index 1 [lsearch -all -inline -index 2 $moved $layer] $edge]]
    for {set index 1} {$index < [llength $row]} {incr index} {
      set gap [expr {[lindex $row $index 0] - [lindex $row [expr {$index - 1}] 0]}]
      if {$gap < 3 * 0.048 - 1e-6} {
        error "floorplan: [lindex $row $index 3] stands [format %.3f $gap] um from its neighbour"
      }
    }
  }
}
foreach port [$block getBTerms] {
  if {[llength [$port getBPins]] == 0 && [$port getSigType] ni {POWER GROUND}} {
    error "floorplan: [$port getName] has no place in $pin_table"
  }
}
puts "floorplan: $placed south and north pins placed from $pin_table"

save_stage 1_floorplan
