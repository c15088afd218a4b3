set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set view_sdc $::env(VIEW_SDC)
set view [expr {[info exists ::env(VIEW_NAME)] && $::env(VIEW_NAME) ne "" ? $::env(VIEW_NAME) : "prairie_cmb"}]
if {![info exists ::env(CMB_GRADE)]} {
  error "set CMB_GRADE to the grade of this SDC"
}

# LIBRARIES OF BOTH CORNERS
set lib_dir $platform/lib/NLDM
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
}

# ROUTED MACRO
read_verilog $views/$view.v
link_design prairie_cmb
foreach corner {SS FF} {
  read_spef -corner $corner $views/$view.spef
}

# SCAN ENABLE IN SHIFT MODE
# Held at the port, the scan enable would also hold the clock gates' SE pins at 1. The kit's
# ICG then has a fall-only CLK to GCLK arc whose condition is true, OpenSTA disables the
# default arc beside it, and no rising edge reaches the registers behind the four gates.
# The value is therefore held at the registers' own pins, and the gates' SE pins are left
# free, which passes the clock as an open gate does. The enable is static during shift, so
# no path from it is timed.
proc scan_enable_loads {port} {
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set held {0 {} 1 {}}
  set free {}
  set nets [list [get_nets [get_full_name $port]] 0]
  while {[llength $nets]} {
    set next {}
    foreach {net inverted} $nets {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -of_objects $cell]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $lib_cell is_buffer]} {
          lappend next [get_nets -of_objects $output] $inverted
        } elseif {[get_property $lib_cell is_inverter]} {
          lappend next [get_nets -of_objects $output] [expr {!$inverted}]
        } elseif {[dict exists $registers [get_full_name $cell]]} {
          dict lappend held $inverted $pin
        } else {
          lappend free $pin
        }
      }
    }
    set nets $next
  }
  list $held $free
}

set held_pins {}
set free_pins {}
if {$mode eq "shift"} {
  rename set_case_analysis project_case_analysis
  proc set_case_analysis {value objects} {
    global held_pins free_pins
    if {[get_full_name $objects] ne "scan_en"} {
      project_case_analysis $value $objects
      return
    }
    lassign [scan_enable_loads $objects] held free_pins
    foreach inverted {0 1} {
      set pins [dict get $held $inverted]
      if {[llength $pins]} {
        project_case_analysis [expr {$inverted ? !$value : $value}] $pins
        lappend held_pins {*}$pins
      }
    }
    set_false_path -from $objects
  }
}

# MODE CONSTRAINTS
# The port budgets' reference pin is the register whose clock arrival lies nearest the mean
# at both corners. It is chosen here by the timer that sign-off uses, because the router's
# timer picked a gated register that this timer leaves unclocked in shift mode, and every
# core input of the shift SDC then went untimed.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Every pin left free must be a clock gate's, or the SDC would time logic that sign-off holds.
if {$mode eq "shift" && ![llength $held_pins]} {
  error "constraints/shift.sdc no longer holds scan_en at its port"
}
foreach pin $free_pins {
  set cell [get_cells -of_objects $pin]
  set gated 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set gated [expr {$gated || [sta::is_clock $output]}]
  }
  if {!$gated} {
    error "scan_en reaches [get_full_name $pin], which is neither a register nor a clock gate"
  }
}
write_sdc -no_timestamp $view_sdc

# The driving cell is written with the name of the slow corner's library, which a session
# at another corner lacks, so the library is left to the cell's name alone.
set file [open $view_sdc]
set text [read $file]
close $file
set text [regsub -all -- {-library \S+ } $text ""]
if {$mode eq "shift"} {
  set note "# Shift mode at grade $::env(CMB_GRADE). scan_en is held at 1 on the SE pins of the [llength $held_pins] scan\n"
  append note "# flops, not at the port. The SE pins of the clock gates are left free, because OpenSTA\n"
  append note "# passes no rising edge through an ICG whose SE is held at 1:\n"
  foreach pin $free_pins {
    append note "#   [get_full_name $pin]\n"
  }
  append note "# scan_en is static during shift, so paths from it are false.\n"
  set text $note$text
  puts "scan_en held on [llength $held_pins] scan flops, left free on [llength $free_pins] clock gates"
}
set file [open $view_sdc w]
puts -nonewline $file $text
close $file
puts "wrote $view_sdc"
