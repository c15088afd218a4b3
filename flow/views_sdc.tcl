set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)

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
read_verilog $views/prairie_cmb.v
link_design prairie_cmb
foreach corner {SS FF} {
  read_spef -corner $corner $views/prairie_cmb.spef
}

# MODE CONSTRAINTS
# The port budgets' reference pin is the register whose clock arrival lies nearest the mean
# at both corners. It is chosen here by the timer that sign-off uses, because the router's
# timer picked a gated register that this timer leaves unclocked in shift mode, and every
# core input of the shift SDC then went untimed.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views/prairie_cmb_$mode.sdc

# The driving cell is written with the name of the slow corner's library, which a session
# at another corner lacks, so the library is left to the cell's name alone.
set file [open $views/prairie_cmb_$mode.sdc]
set text [read $file]
close $file
set file [open $views/prairie_cmb_$mode.sdc w]
puts -nonewline $file [regsub -all -- {-library \S+ } $text ""]
close $file
