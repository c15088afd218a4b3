# Prairie-CMB combine engine, compact derivative of the same macro (level prairie_cmb_compact)
# Same RTL, ports and function as prairie_cmb, in an outline of at most 90% of its area.
kind = "block"
kit = "asap7"
cells = 104000                    # ceiling: twice the 52,000 cells that synthesis gives at LANES = 4

[limits]
ir_drop_pct = 3.0                 # static drop per rail

[routing]
top_layer = "M7"                  # signals on M1 to M7; M8 and M9 belong to the chip's grid

[power]
macro_mw.fakeram_256x64 = 2.0     # each SRAM taken at 2 mW, full rate

[timing]
max_delay_ns = 0.666667           # crossings and asynchronous inputs: one core period

# CLOCKS
# scan shift: both clocks at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# functional: core at 1.5 GHz, AXI4-Lite at 750 MHz, asynchronous to each other
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666667
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 1.333333
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

# PORTS
# scan shift: every port at half the 200 MHz period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# west edge: descriptor in, credit out; the neighbor instance owns the other half period
[[timing.port]]
name = ["desc_in_*", "desc_credit_out"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# east edge: the same link, mirrored
[[timing.port]]
name = ["desc_out_*", "desc_credit_in"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# south edge: fill port and tile status
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# south edge: AXI4-Lite, half of its own period
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# north edge: combined results
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# every other port in functional mode (scan pins) at half the core period; one driver and load for all
[[timing.port]]
name = "*"
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_cycles_per_token"     # FIGURE cycles_per_token: sustained workload, uniformly random routing
max = 18.0

[[goal]]
figure = "bench_first_word_cycles"    # FIGURE first_word_cycles: descriptor arrival to first combined word, no collisions
max = 20.0

# OUTLINE
# at most 90% of the 31,335 um2 of prairie_cmb, height 1.25 times width
[[goal]]
figure = "die_area_um2"
max = 28200.0
