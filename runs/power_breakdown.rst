============================
Standard-cell power, by part
============================

Release 1.2's standard cells draw 56.276 mW at 1.5 GHz and 60.022 mW at
1.6 GHz on sign-off's workload at the typical corner, beside the SRAMs. The
next release is to take 10% off that figure, so we split it by kind of cell,
by unit, and for the hold buffers by the pins they protect. We also looked at
how often the SRAMs are enabled and how rarely the large register groups
load. Every figure below comes from ``scripts/power_breakdown.tcl`` on the
sign-off runs of release 1.2 (run r12-base), ``build/signoff/prairie_cmb`` and
``build/signoff/prairie_cmb_1600``, with the routed DEF that sign-off read.

Method
======

The script repeats sign-off's own power session in OpenROAD and then takes
it apart:

- It reads the typical Liberty in sign-off's order, the SRAM model that the
  sign-off run wrote, the routed DEF (``layout/final.def`` of the run, the
  same file as the release build's ``6_final.def``), the run's ``TT.spef``,
  ``ports.sdc``
  and ``activity/activity.tcl``, and asks the timer for each instance's power
  as sign-off does. Every instance matches sign-off's ``instances.tsv``
  exactly (largest difference 0.000000 uW) at both grades, and the
  standard-cell sum equals ``power_mw`` less ``macro_power_mw`` in the run's
  ``report.json``. The script stops with ``BREAKDOWN FAIL`` if either differs
  by more than 0.1%.
- The flops' clock-pin power comes from a second evaluation in the same
  session, with every flop pin but the clock set to zero toggles and its
  duty kept. Duties stay because the clock pin's Liberty tables depend on
  the state of the other pins. What is left of a flop's internal power is
  its clock pin's. The 446 flops whose other pins never toggle keep their
  whole internal power in the second evaluation, which the script checks.
- The clock tree is traced back from every flop and SRAM clock pin through
  buffers, inverters and clock gates to ``clk`` and ``s_axi_aclk``. It holds
  416 buffers and inverters and the 4 root gates, over 11,040 sinks. With
  leakage they draw 8.775 mW at 1.5 GHz and 9.360 mW at 1.6 GHz, exactly
  sign-off's ``clock_power_mw``. Sign-off's clock figure therefore leaves out
  the flops' clock pins, which it counts as sequential power.
- Leakage is taken out of every class and given by threshold voltage. Hold
  buffers are the router's ``hold<N>`` cells. Setup and port repair buffers
  are ``rebuffer<N>``, ``input<N>``, ``output<N>`` and ``load_slew<N>``.
  Synthesis's own buffers count as logic.
- Registers and SRAMs go to a unit by the name prefixes of
  ``flow/spare_units.txt``, spare cells by their cluster's name. Tree cells
  go to the unit of the sinks they clock. Every other cell goes to the unit
  of the registers and SRAMs that its output reaches through logic, to
  ``top`` if it reaches only output ports, and to ``shared`` if it reaches
  more than one unit. Tree cells above more than one unit are ``shared``
  too.
- A hold buffer's chain is followed to its endpoints. Chains that start at an
  input port, through buffers only, count as port inputs whatever they
  reach.
- A flop's load enable is found in the logic in front of its D, one to three
  levels deep. Cone inputs shared by 16 or more flops of the group are taken
  as controls and the others as data, and a flop loads in a cycle when its
  controls make D independent of the flop's own output. The share of such
  cycles follows from the controls' duties in ``activity.tcl``.

Classes
=======

.. csv-table:: Standard-cell power by class
   :header: "class", "1.5 GHz mW", "share %", "1.6 GHz mW", "share %"
   :widths: 40 15 15 15 15

   "clock tree buffers and inverters", "8.758", "15.6", "9.342", "15.6"
   "clock gates", "0.016", "0.0", "0.017", "0.0"
   "flop clock pins", "16.665", "29.6", "17.775", "29.6"
   "clock network, the three above", "25.438", "45.2", "27.134", "45.2"
   "register internal, less clock pins", "5.404", "9.6", "5.764", "9.6"
   "register output switching", "3.722", "6.6", "3.970", "6.6"
   "combinational logic", "15.248", "27.1", "16.264", "27.1"
   "setup and port repair buffers", "4.301", "7.6", "4.587", "7.6"
   "hold buffers", "2.072", "3.7", "2.210", "3.7"
   "leakage, LVT", "0.018", "0.0", "0.018", "0.0"
   "leakage, SLVT", "0.070", "0.1", "0.070", "0.1"
   "leakage, RVT", "0.005", "0.0", "0.005", "0.0"
   "standard cells", "56.276", "100.0", "60.022", "100.0"

The 1,356 spare cells and their ties leak 0.84 uW, 0.9% of all leakage. The
104 spare flops are clocked, and their clock pins draw 0.1841 mW at 1.5 GHz
and 0.1962 mW at 1.6 GHz, all of the spares' dynamic power.

The root gates are open through nearly all of the workload, except the
queue's:

.. csv-table:: Root clock gates
   :header: "gate", "flops below", "enable high %", "flop clock pins below, mW at 1.5 GHz", "at 1.6 GHz"
   :widths: 30 15 15 25 15

   "u_gate_fill.u_icg", "304", "90.4", "0.471", "0.503"
   "u_gate_lanes.u_icg", "4990", "100.0", "8.689", "9.274"
   "u_gate_queue.u_icg", "1300", "6.0", "0.131", "0.140"
   "u_gate_read.u_icg", "2943", "99.9", "4.875", "5.200"

At 1.6 GHz the fill and read gates' enables are high 90.3% and 99.8% of the
time.

Units
=====

Columns are in mW at 1.5 GHz, with the total at 1.6 GHz last. The crossbar
unit holds the realignment FIFOs. Flops include the spare flops.

.. csv-table:: Standard-cell power by unit
   :header: "unit", "flops", "clock network", "register", "comb", "hold", "leakage", "total", "total at 1.6 GHz"
   :widths: 12 9 11 11 11 11 11 11 13

   "crossbar", "2663", "6.075", "1.269", "2.689", "0.109", "0.011", "10.152", "10.828"
   "shared", "0", "4.518", "0.000", "2.476", "0.177", "0.004", "7.175", "7.652"
   "lane1", "1047", "2.122", "1.509", "3.200", "0.066", "0.016", "6.913", "7.374"
   "lane0", "1067", "2.095", "1.539", "3.142", "0.097", "0.014", "6.887", "7.347"
   "lane3", "1047", "2.069", "1.535", "3.177", "0.025", "0.015", "6.822", "7.277"
   "lane2", "1047", "2.045", "1.523", "3.144", "0.029", "0.014", "6.755", "7.206"
   "fill", "606", "1.522", "0.841", "0.289", "0.632", "0.002", "3.286", "3.505"
   "weights", "782", "1.407", "0.070", "0.148", "0.023", "0.004", "1.652", "1.763"
   "link", "344", "0.708", "0.035", "0.030", "0.029", "0.001", "0.803", "0.856"
   "scheduler", "172", "0.355", "0.180", "0.226", "0.007", "0.002", "0.771", "0.822"
   "bank0", "68", "0.216", "0.069", "0.079", "0.213", "0.000", "0.578", "0.616"
   "bank4", "68", "0.212", "0.061", "0.080", "0.208", "0.000", "0.562", "0.599"
   "bank5", "68", "0.194", "0.089", "0.082", "0.140", "0.000", "0.505", "0.539"
   "bank1", "68", "0.195", "0.049", "0.087", "0.171", "0.000", "0.502", "0.535"
   "bank3", "68", "0.215", "0.067", "0.103", "0.012", "0.000", "0.397", "0.423"
   "bank6", "68", "0.196", "0.062", "0.091", "0.041", "0.000", "0.390", "0.416"
   "bank7", "68", "0.194", "0.064", "0.103", "0.025", "0.000", "0.386", "0.412"
   "bank2", "68", "0.183", "0.068", "0.081", "0.029", "0.000", "0.361", "0.385"
   "output", "72", "0.179", "0.077", "0.041", "0.017", "0.000", "0.314", "0.335"
   "registers", "152", "0.294", "0.004", "0.006", "0.001", "0.001", "0.305", "0.326"
   "queue", "1317", "0.233", "0.015", "0.030", "0.022", "0.003", "0.302", "0.322"
   "top", "0", "0.000", "0.000", "0.244", "0.000", "0.004", "0.248", "0.265"
   "crossings", "118", "0.168", "0.000", "0.000", "0.000", "0.001", "0.168", "0.176"
   "axil", "46", "0.042", "0.000", "0.000", "0.000", "0.000", "0.042", "0.042"
   "all", "11024", "25.438", "9.126", "19.548", "2.072", "0.092", "56.276", "60.022"

Hold buffers
============

The router's hold repair left 4,240 buffers (2,862 BUFx2 and 1,378 BUFx4).
Power is dynamic; all of them together leak 0.40 uW. Area is the LEF size.

.. csv-table:: Hold buffers by endpoint
   :header: "endpoint", "cells", "endpoints", "area um2", "mW at 1.5 GHz", "mW at 1.6 GHz"
   :widths: 20 14 14 14 19 19

   "SRAM addr_in", "20", "11", "1.7", "0.016", "0.017"
   "SRAM wd_in", "532", "453", "40.7", "0.688", "0.734"
   "SRAM we_in", "4", "4", "0.3", "0.003", "0.003"
   "SRAM ce_in", "0", "0", "0.0", "0.000", "0.000"
   "scan stitch (flop SI)", "1861", "1283", "155.6", "0.565", "0.602"
   "port inputs", "1185", "463", "100.2", "0.454", "0.485"
   "other", "638", "535", "50.8", "0.345", "0.368"
   "all", "4240", "2742", "349.3", "2.072", "2.210"

Notes on the classes:

- ``fakeram_256x64`` has no ``w_mask_in`` pin, so that group does not appear.
- Of the port-fed buffers, 1,146 end at other pins and 39 at scan inputs.
- The other endpoints are mostly flop D pins (259) and logic inputs, such as
  OAI22x1 pins A2, B1 and B2 (55, 41 and 37) and INVx5 inputs (54).
- 25 buffers reach endpoints of more than one class. They count under the
  first class of the table.

SRAM enables
============

Rates are per core clock cycle, from ``activity.tcl`` at 1.5 GHz. At 1.6 GHz
every figure is the same to 0.1 point, since the bench runs the same cycles.

.. csv-table:: SRAM enables
   :header: "SRAM", "ce_in high %", "ce_in toggles per cycle", "we_in high %", "we_in toggles per cycle"
   :widths: 36 16 16 16 16

   "g_bank[0].u_bank.u_tile0.u_ram", "45.1", "0.447", "21.1", "0.207"
   "g_bank[0].u_bank.u_tile1.u_ram", "48.1", "0.491", "24.0", "0.242"
   "g_bank[1].u_bank.u_tile0.u_ram", "45.1", "0.443", "21.0", "0.207"
   "g_bank[1].u_bank.u_tile1.u_ram", "48.1", "0.491", "24.0", "0.242"
   "g_bank[2].u_bank.u_tile0.u_ram", "45.1", "0.447", "21.1", "0.207"
   "g_bank[2].u_bank.u_tile1.u_ram", "48.1", "0.491", "24.0", "0.242"
   "g_bank[3].u_bank.u_tile0.u_ram", "45.1", "0.445", "21.0", "0.207"
   "g_bank[3].u_bank.u_tile1.u_ram", "48.1", "0.492", "24.0", "0.242"
   "g_bank[4].u_bank.u_tile0.u_ram", "45.1", "0.446", "21.1", "0.207"
   "g_bank[4].u_bank.u_tile1.u_ram", "48.1", "0.488", "24.0", "0.242"
   "g_bank[5].u_bank.u_tile0.u_ram", "45.1", "0.447", "21.0", "0.207"
   "g_bank[5].u_bank.u_tile1.u_ram", "48.1", "0.491", "24.0", "0.242"
   "g_bank[6].u_bank.u_tile0.u_ram", "45.1", "0.446", "21.1", "0.207"
   "g_bank[6].u_bank.u_tile1.u_ram", "48.1", "0.494", "24.0", "0.242"
   "g_bank[7].u_bank.u_tile0.u_ram", "45.1", "0.444", "21.0", "0.207"
   "g_bank[7].u_bank.u_tile1.u_ram", "48.1", "0.490", "24.0", "0.242"
   "mean", "46.6", "0.468", "22.5", "0.225"

An SRAM is enabled in under half of the cycles and written in under a
quarter. Note that sign-off's limits add a fixed power for each SRAM at full
rate (``macro_mw``), which this duty does not reduce.

Rarely loaded registers
=======================

The four groups named for local clock gates come first, then every other
group of 128 flops or more. Load rates are per core clock cycle at 1.5 GHz,
and at 1.6 GHz they are the same to 0.1 point. The last columns are the
clock-pin power spent in cycles in which the group does not load, which a
local gate could save at most, before the gate's own power.

.. csv-table:: Register groups, loads and clock-pin power
   :header: "group", "flops", "D changes %", "load enable active %", "clock pin uW per flop", "clock pins mW", "of it in cycles without load", "clock pins mW at 1.6 GHz", "of it without load"
   :widths: 28 8 8 10 9 9 10 9 9

   "u_weight_pipe.record", "256", "1.2", "3.0", "1.684", "0.431", "0.418", "0.460", "0.446"
   "u_weight_pipe.lane_weight", "512", "2.4", "6.0", "1.750", "0.896", "0.842", "0.956", "0.899"
   "u_realign.fifo", "2048", "2.2", "4.4", "1.648", "3.376", "3.226", "3.601", "3.441"
   "u_desc_queue.entry_*", "1296", "0.3", "0.7", "0.101", "0.131", "0.130", "0.140", "0.139"
   "g_bank[*].u_bank.rd_data[*]", "512", "24.0", "48.1", "1.649", "0.844", "0.438", "0.900", "0.468"
   "g_lane[*].u_lane.g_slot[*].u_mul.out_product[*]", "512", "47.6", "none, loads every cycle", "1.733", "0.887", "", "0.947", ""
   "g_lane[*].u_lane.g_slot[*].u_mul.stage1_sum[*]", "512", "44.0", "none, loads every cycle", "1.693", "0.867", "", "0.925", ""
   "g_lane[*].u_lane.g_slot[*].u_mul.stage1_carry[*]", "432", "29.8", "none, loads every cycle", "1.739", "0.751", "", "0.802", ""
   "g_lane[*].u_lane.g_slot[*].u_mul.stage2_product[*]", "400", "46.8", "none, loads every cycle", "1.694", "0.678", "", "0.723", ""
   "u_fill_port.in_data[*]", "256", "45.1", "none, loads every cycle", "1.717", "0.440", "", "0.469", ""
   "u_fill_port.word_data[*]", "256", "45.1", "none, loads every cycle", "1.550", "0.397", "", "0.423", ""
   "u_read_xbar.out_data[*]", "256", "48.1", "96.2", "1.647", "0.422", "0.016", "0.450", "0.017"
   "u_realign.lane_value[*]", "256", "48.1", "96.2", "1.766", "0.452", "0.017", "0.482", "0.019"
   "g_lane[*].u_lane.g_slot[*].u_mul.stage1_exponent[*]", "160", "37.6", "none, loads every cycle", "1.682", "0.269", "", "0.287", ""
   "g_lane[*].u_lane.g_slot[*].u_mul.stage2_exponent[*]", "160", "37.6", "none, loads every cycle", "1.688", "0.270", "", "0.288", ""
   "g_lane[*].u_lane.u_add_high.out_sum[*]", "128", "47.4", "none, loads every cycle", "1.739", "0.223", "", "0.238", ""
   "g_lane[*].u_lane.u_add_low.out_sum[*]", "128", "47.4", "none, loads every cycle", "1.790", "0.229", "", "0.245", ""
   "g_lane[*].u_lane.u_add_total.out_sum[*]", "128", "44.4", "none, loads every cycle", "1.659", "0.212", "", "0.227", ""
   "u_desc_link.desc_out_weight[*]", "128", "2.4", "6.0", "1.741", "0.223", "0.209", "0.238", "0.224"
   "u_desc_link.west_weight[*]", "128", "2.4", "none, loads every cycle", "1.703", "0.218", "", "0.233", ""

An enable was found for every flop of the groups that have one. In the four
named groups, clock pins spend 4.617 mW (4.925 mW at 1.6 GHz) in cycles
without a load, 8.2% of the standard cells at both grades. Over every listed
group with an enable it is 5.298 mW (5.653 mW), 9.4%. The descriptor queue's
entries already sit behind the queue's root gate, which is open 6.0% of the
time, so their clock pins draw only 0.101 uW each. The west descriptor
registers load in every cycle by design since release 1.1, and their D
changes in 2.4% of the cycles.

Where the power is
==================

The clock network takes 45.2% of the standard-cell power at both grades, and
two thirds of that is the flops' own clock pins (16.665 mW at 1.5 GHz). The
lane and read root gates are open in all but a few cycles of the workload, so
under load they save nothing. Logic takes 27.1%, repair buffers 7.6% and hold
buffers 3.7%, while leakage is 0.092 mW and no threshold-voltage change can
recover a tenth. The registers that load rarely are the best target: the
realignment FIFOs, weight records, lane weight copies and descriptor queue
entries spend 8.2% of the standard-cell power on clock pins in cycles in which
they do not load. Local gates there can save at most that, less their own
power, and more where a gate also stops leaf buffers of the tree. The
rest of the 10% would have to come from the tree, the repair and hold buffers
or the logic. By unit the crossbar with its FIFOs leads (10.152 mW), then the
four lanes (6.755 to 6.913 mW each) and the upper clock tree and logic shared
by several units (7.175 mW).

Full-load figures of the idle check
===================================

The README and the release record give full-load standard-cell power as
56.73 and 60.53 mW. These are not sums of the sign-off runs' figures. They
are the load figures of ``make check-power`` on the same layout, from its own
simulation of a 2,000-cycle window of the workload bench (``load.vcd``) with
parasitics that OpenROAD extracted from the DEF:

.. code-block:: text

   load  total 123.582 mW, SRAMs 66.852 mW, standard cells 56.730 mW
   FIGURE load_cell_power_mw 56.730
   load  total 131.696 mW, SRAMs 71.171 mW, standard cells 60.525 mW
   FIGURE load_cell_power_mw 60.525

The idle share of 8.0% is taken against these, not against sign-off's
56.276 and 60.022 mW.

Checks and open points
======================

- Two bad inputs were run, and both stopped the script with exit code 1. A
  copy of the 1.5 GHz run without ``activity/activity.tcl`` stopped at once
  (``missing or empty input .../activity/activity.tcl``). A copy whose
  ``activity.tcl`` lacked the lines of cells named ``_05*`` annotated
  240,735 pins and ports instead of 255,972, gave 57.0897 mW against
  sign-off's 56.2764 mW and failed the 0.1% comparison.
- One run of the second copy read ``build/flow/6_final.def`` just after a
  later flow run had rewritten it. It found 11,194 registers and stopped,
  since ``spare_c0_flop_clk_0/D`` had no activity from the sign-off run. The
  commands below therefore read the sign-off run's own copy of the DEF.
- Where a flop has several controls (741 FIFO flops, all 512 bank read data
  flops, 49 crossbar flops and 3 queue flops), their duties are taken as
  independent, which is only an estimate. Single-control groups, such as
  the lane weight copies at 6.0%, are exact.
- Unit assignment by forward reach puts 7.175 mW under ``shared``, mostly the
  upper clock tree. Cells that drive nothing (582, the spare gates among
  them) go by their name or to ``top``.
- The figures hold for sign-off's workload bench only. Idle power is the
  check's, above.

Commands
========

From the project root, with the build's sign-off runs in ``build/signoff``:

.. code-block:: sh

   make power-breakdown

It runs ``scripts/power_breakdown.tcl`` for each grade on the sign-off run's
own copy of the DEF (``layout/final.def``), takes about three minutes a grade
and ends each with ``BREAKDOWN PASS``. The tables are written to
``breakdown.txt`` and ``breakdown.rst`` in ``build/power_breakdown/grade_1500``
and ``grade_1600``, and ``scripts/power_breakdown.py`` can be run again alone
on a folder's dumps with ``BREAKDOWN_OUT`` and ``BREAKDOWN_RUN`` set.
