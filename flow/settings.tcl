# OUTLINE
# Release 1.0's outline, or the compact derivative's (FLOW_OUTLINE=compact). Each file holds the
# outline and the figures derived with it: strap offsets, placement density and padding.
set outline [expr {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) ne "" ? $::env(FLOW_OUTLINE) : "release10"}]
if {$outline ni {release10 compact}} {
  error "settings: no outline '$outline'"
}
set core_margin 2.16

# SRAM COLUMNS
# Tile 0 sits mirrored (MY) on the west side of each pair's channel, tile 1 unmirrored (R0) on the east side
set bank_channel 17.28
set macro_halo 1.08
set banks_per_column 4
# Stacked SRAMs keep a gap, or the wires to the pins at one SRAM's edge crowd the next SRAM's M4 shapes
set sram_gap 1.92

# PIN PLACES OF RELEASE 1.0
set pin_table flow/pins_release10.txt

# DESCRIPTOR PINS
# West and east pins share y positions, so abutted instances meet without routing
set desc_pin_layer M6
set desc_pin_y0 70.0
set desc_pin_step 4

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 10.8
set strap_spacing 0.096

# PLACEMENT
set tap_distance 25

# SPARE CELLS
# A cluster holds these gates (name, cell, count) and two flops on each root clock branch of the
# registers near it, every spare with its own tie cell.
set spare_unit_table flow/spare_units.txt
set spare_gates {nand2 NAND2x1 3 nor2 NOR2x1 2 inv1 INVx1 1 inv4 INVx4 1 buf2 BUFx2 1 buf4 BUFx4 1 aoi22 AOI22x1 1 oai22 OAI22x1 1 xor2 XOR2x1 1}
set spare_flop SDFHx1
set spare_flops_per_branch 2
set spare_tie TIELOx1
set spare_flavor _ASAP7_75t_L
set spare_distance 16

# The least cluster count: rows of 16 um disks along the two SRAM channels, two rows in the centre
# column and one in the band under the SRAM columns. The strips are measured on the floorplan.
proc spare_cluster_count {channel_width column_length centre_width core_width band_height} {
  global spare_distance
  set along_channel [expr {2 * sqrt($spare_distance ** 2 - ($channel_width / 2) ** 2)}]
  set along_centre [expr {2 * sqrt($spare_distance ** 2 - ($centre_width / 4) ** 2)}]
  set along_band [expr {2 * sqrt($spare_distance ** 2 - ($band_height / 2) ** 2)}]
  return [expr {int(2 * ceil($column_length / $along_channel) + 2 * ceil($column_length / $along_centre)
                    + ceil($core_width / $along_band))}]
}

# Placement aims above the check's 90 % and gives flops to branches up to 2 um beyond the
# cluster distance, because repair and legalisation still move registers
set spare_coverage 0.95
set spare_branch_margin 2

# CELL CHOICE
# The flow keeps out, for these reasons:
# - weak drives (*x1p*, *xp*), as the platform's own list does,
# - DFFHQx4, which has no scan twin,
# - falling-edge flops (DFFLQ*, SDFL*), since every register of the design is clocked on the rising edge,
# - the clock gates that the clock checks don't model (ICGx*DC*), and
# - the SRAM-flavour cells (*_SRAM), whose library the flow doesn't load.
# The hold delay cells share the weak-drive pattern and are freed for hold repair alone, so that
# an SRAM input gets its delay from one cell in place of a chain of buffers.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC* *_SRAM}
set hold_delay_cells {HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# CLOCK TREE
# The four gates at the clock root, by instance; every other clock gate is local to its registers.
set root_gates {u_gate_fill u_gate_lanes u_gate_queue u_gate_read}
# The tree is built in SLVT. The copies of the local gates load the level above the leaves with
# their larger clock pins, and in LVT that took insertion to 273 ps and the derated pair bound
# past 60 ps.
set cts_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set cts_max_skew 40

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# POWER RECOVERY
# Every path through a recovered cell keeps 5% of the 625 ps period at the slow corner, the wire
# allowance of a metal-only fix through a spare cell
set recover_setup_margin 31.25
set recover_hold_margin 5          ;# the hold margin of the routed ECO
set recover_flavors {SL L R}       ;# lowest threshold first
# Synchronizer flops keep their flavor, since a slower flop resolves metastability more slowly
set recover_kept_cells {*.meta$* *.out_sync$* u_*_reset.rst$*}

source [file join [file dirname [info script]] outline_$outline.tcl]
