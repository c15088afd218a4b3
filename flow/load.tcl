# LIBRARIES AND CORNERS
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(FLOW_BUILD)

proc corner_libs {corner} {
  global lib_dir
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs $lib_dir/fakeram_256x64.lib
  return $libs
}

# The flow times the slow and fast corners together; a view is written with one corner alone.
set flow_corners {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set flow_corners [list $::env(VIEW_CORNER) $::env(VIEW_CORNER)]
}
# A stage that estimates power sets power_corner, and the corner is timed as typical beside the others.
if {[info exists power_corner]} {
  dict set flow_corners typical $power_corner
}
define_corners {*}[dict keys $flow_corners]
dict for {corner kit_corner} $flow_corners {
  foreach lib [corner_libs $kit_corner] {
    read_liberty -corner $corner $lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

proc load_stage {name} {
  global build
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

proc read_constraints {} {
  global platform
  set ::clock_tree_built [expr {[info exists ::clock_tree_built] ? $::clock_tree_built : 0}]
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
}
