# SPEED GRADES
# The macro signs off at two grades of the core clock with one layout. Every figure that
# follows the grade is set here, once; the mode files read these variables and no other copy.
# The grade comes from the variable CMB_GRADE: sign-off sets it for each mode, the layout
# flow and the checks take it from the environment. There is no default, so a session that
# names no grade stops here instead of timing against the wrong period.
#
#   item (ps)                    1500      1600
#   core period                666.667    625
#   descriptor link, in/out      333      312.5   half the period; the neighbour owns the rest
#   fill port, in/out            333      333     the chip's fill source, not scaled
#   north results, out           300      300     the chip's path to the collector, not scaled
#   crossings and resets       666.667    625     one core period
#   AXI4-Lite period          1333.333  1333.333  unchanged; its ports take half of it

if {[info exists ::CMB_GRADE]} {
    set cmb_grade $::CMB_GRADE
} elseif {[info exists ::env(CMB_GRADE)]} {
    set cmb_grade $::env(CMB_GRADE)
} else {
    error "constraints/grade.sdc: set CMB_GRADE to 1500 or 1600"
}

switch -- $cmb_grade {
    1500 {
        set core_period 666.667
        set link_budget 333
        set crossing_bound 666.667
    }
    1600 {
        set core_period 625
        set link_budget 312.5
        set crossing_bound 625
    }
    default {
        error "constraints/grade.sdc: unknown grade '$cmb_grade'"
    }
}
set fill_budget 333
set north_budget 300
set axi_period 1333.333
