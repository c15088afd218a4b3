# LAYOUT GRADE
# One layout signs off at both grades, so synthesis and the layout flow work to the faster one.
set ::CMB_GRADE 1600
source constraints/func.sdc
