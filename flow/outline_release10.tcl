# OUTLINE
# Height 1.25 times the width, sized for 63 % starting utilization at RTL freeze
set die_width 158.328
set die_height 197.910
set start_utilization 63.0

# POWER GRID
# Strap offsets from the core's lower left corner. Rail ends are bounded by what release 1.0 built.
set m5_offset 0.30
set m6_offset 2.0
set m7_offset 4.0
set rail_end_straps 0
set m6_top_inset {}
set rail_overhang_max 5.4

# PLACEMENT
# Padding in sites on each side of a cell
set place_density 0.62
set place_padding 1
