# OUTLINE
# The largest outline within 90 % of release 1.0's die under its rules: a 2.16 um margin, a core of
# whole sites and rows, and a height of exactly 1.25 times the width
set die_width 150.120
set die_height 187.650
set start_utilization 70.5

# POWER GRID
# The core is 27 M5 pitches wide, so an offset of half a pitch leaves 2.7 um at both core edges.
# Rows that end at an SRAM keep-out get an M5 strap next to the end, and the centre's top rows get
# an M6 strap along the core's north side.
set m5_offset 2.7
set m6_offset 2.0
set m7_offset 4.0
set rail_end_straps 1
set rail_end_inset 0.5
set m6_top_inset 1.0
set rail_overhang_max 3.0

# PLACEMENT
# Padding in sites on each side of a cell
set place_density 0.75
set place_padding 1
