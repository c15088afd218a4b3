============
Release 1.3
============

Release 1.3 is a new full-mask base that lowers the standard-cell power by
local clock gates, hold repair at its cause and a recovery step on the routed
layout, with spare clusters that cover area. It keeps release 1.0's outline
and pins, the function cycle for cycle under the locked bench, and ``ID`` at
0x434D0104. The breakdown of release 1.2 that the measures rest on is in
``power_breakdown.rst``, and the estimates in the specification (section
Power).

Closure
=======

Each build below is a row of ``runs.rst``. The trial builds ran before the
estimates were written into the specification, and their figures are
sign-off's standard-cell power at 1.6 GHz (``--only slack,power``).

- ``h1``: release 1.2's netlist with the chains grouped by root branch and
  the delay cells freed for hold repair. Hold cells fell from 4,240 to 1,864,
  the stitch class from 1,861 to 276, and the power from 60.02 to 58.35 mW.
  Setup +13.8 ps, hold +8.1 ps.
- ``f13b``: the local gates in the RTL, with the clock tree script moving
  only the root gates. The tree builder put each gate in series above a
  subtree of its own, because a gate's registers spread over the bit-sliced
  datapath (a FIFO entry's 64 flops over 40 by 20 um, a lane's weight copy
  over 25 by 150 um). ``make check-clock`` failed: insertion 268.8 ps, pair
  bound 60.9 ps.
- ``f13c``: the tree builder copies each local gate to its register clusters
  (244 copies), so each copy drives a cluster in place of a leaf buffer.
  Power 53.00 mW, but ``make check-clock`` failed again at 273.0 ps and
  63.9 ps. A copy's ICG clock pin is 2.1 fF against a buffer's 0.6 fF and
  slows the level above it.
- ``f13d``: as ``f13c`` with the tree in SLVT. ``make check-clock`` passed
  at 223.2 ps and 53.1 ps, for 53.16 mW.
- ``r13a``: with the spares that cover area, which also moved the placement
  (730 spares, 274 of them clocked flops). Sign-off passed at 1.5 GHz with
  every check but the record. Power 50.76 and 54.13 mW (sign-off), and the
  power check's load figure 51.10 and 54.52 mW, which missed the goal's
  51.06 and 54.47 mW by 0.04 and 0.05 mW.
- ``r13-base``: with the recovery stage. Its first three builds failed the
  stage's own check on an endpoint (``desc_out_row[6]``, 31.39 to 31.24 ps)
  and a slew (``net8341``, a hold cell driving two SRAM inputs), both moved
  by the router's rerouting with no changed cell on or near their paths.
  Taking back the changes on their paths, and then those whose nets cross
  their paths' area, did not move them, so the check now reports such points
  as moved by the router and fails only on points with a changed cell near.
  The fourth build passed and is the base.

Against release 1.2
===================

From the sign-off runs and project checks of ``r13-base``, which the release
build repeats byte for byte, against release 1.2's (``release12.rst``,
``power_breakdown.rst``). Power is at TT on the workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - standard cells, power check, 1.5 and 1.6 GHz
     - 56.73, 60.53 mW
     - 50.63, 54.02 mW (-10.8%, -10.8%)
   * - standard cells, sign-off, 1.5 and 1.6 GHz
     - 56.28, 60.02 mW
     - 50.29, 53.64 mW
   * - idle standard cells, power check
     - 4.54, 4.83 mW (8.0%)
     - 4.21, 4.48 mW (8.3%)
   * - clock tree buffers and gates, 1.5 GHz
     - 8.77 mW
     - 8.43 mW
   * - flops' clock pins, 1.5 GHz
     - 16.67 mW
     - 12.55 mW
   * - register internal and output switching, 1.5 GHz
     - 9.13 mW
     - 9.96 mW
   * - combinational logic, 1.5 GHz
     - 15.25 mW
     - 14.78 mW
   * - setup and port repair buffers, 1.5 GHz
     - 4.30 mW
     - 3.71 mW
   * - hold buffers, 1.5 GHz
     - 2.07 mW
     - 0.76 mW
   * - leakage, 1.5 GHz
     - 0.093 mW
     - 0.093 mW
   * - setup at SS, 1.5 and 1.6 GHz
     - +55.9, +14.2 ps
     - +44.0, +11.1 ps
   * - hold at FF, both grades
     - +7.4 ps
     - +6.5 ps
   * - cells after synthesis, placed cells
     - 51,866, 62,207
     - 47,184, 55,634
   * - placed cell area, utilization
     - 9,259 um\ :sup:`2`, 69.2%
     - 8,691 um\ :sup:`2`, 67.3%
   * - clock insertion, spread over all sinks, pair bound
     - 248.8, 21.4, 56.9 ps
     - 222.2, 22.3, 50.4 ps
   * - clock gates
     - 4
     - 4 root gates, 38 local gates and 244 copies
   * - SLVT share
     - 10.6%
     - 9.4%
   * - static IR drop (estimate), 1.5 and 1.6 GHz
     - 2.00%, 2.14%
     - 1.63%, 1.73%
   * - spares
     - 678 in 41 clusters (1.10%)
     - 730 in 38 clusters (1.33%)
   * - units' registers within 16 um of a cluster on their branch
     - 35% to 100%, clusters of their own unit only
     - 96.2% to 100%, any cluster

The flops' clock pins lost 4.1 mW, most of it under the read root gate
(4.88 to 1.71 mW), whose FIFO entries are now gated. Register internal
power and output switching rose by 0.8 mW, which we did not trace. The
worst setup path at 1.5 GHz is now the port budget of a scan input
(``scan_in[10]``, +44.0 ps; the worst setup was +43.4 ps in ``r13a``,
before the recovery), and the lanes' paths follow at +52.7 ps.

Estimates against measured savings
==================================

Sign-off's standard-cell power at 1.6 GHz, from the builds above. The
estimates are those of the specification, at 1.5 GHz; at 1.6 GHz the shares
are the same.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - measure
     - estimate, 1.5 GHz
     - measured, 1.6 GHz
     - builds
   * - hold repair at its cause
     - -1.1 mW
     - -1.67 mW
     - release 1.2 to ``h1``, on release 1.2's netlist
   * - local gates, with copies in an SLVT tree
     - -4.2 and +0.1 mW
     - -5.19 mW
     - ``h1`` to ``f13d`` (the SLVT tree alone: +0.15 mW, ``f13c`` to
       ``f13d``)
   * - spares that cover area
     - +0.3 mW
     - +0.97 mW
     - ``f13d`` to ``r13a``, with a new placement beside the spares
   * - power recovery
     - -0.5 mW
     - -0.49 mW
     - ``r13a`` to ``r13-base`` (-0.47 mW at 1.5 GHz)
   * - all
     - -5.4 mW
     - -6.38 mW
     - release 1.2 to ``r13-base``

Hold repair saved more than its estimate because the delay cells also
replaced buffer chains at the port inputs, which the estimate did not count.
The local gates saved more because the 2,816 load multiplexers went with the
clock pins: synthesis gives 4,682 fewer cells. The spares cost more than the
164 additional clocked spare flops alone (about 0.3 mW); the rest came with
the new placement and its tree, which ``r13a`` does not separate.

Local clock gates and the tree
==============================

The 38 local gates and their 244 copies stand at the leaf level of the tree:
in ``r13a`` their clock pins see the clock at 165 to 195 ps at SS, where the
registers below them see it at about 215 ps, and a copy drives a cluster of
11 to 16 registers directly. The tree script placed only the four root gates
at the clock root, and every other gate stayed where placement put it, with
its registers. The worst enable path of a local gate, from the realignment
FIFO's count register through the store logic to an entry's gate, met its
setup with 99.1 ps to spare at 625 ps (enable budget 506 ps, specification
section Local clock gates).

``make check-clock`` in the release build, at both grades (1.6 GHz shown):

.. code-block:: text

   func SS: tree 511 buffers and inverters, 286 clock gates, widest net clknet_leaf_5__011985_ with 63 loads
   func SS: sinks port registers      682     201.6     214.2
   func SS: sinks other registers   10405     199.9     221.2
   func SS: sinks SRAM clock pins      16     207.0     222.2
   func SS: sinks all sinks         11103     199.9     222.2
   FIGURE clock_insertion_ps 222.2
   FIGURE clock_skew_ps 22.3
   FIGURE clock_pair_skew_ps 50.4
   CHECK PASS (grade 1600)

The 286 clock gates are the four root gates, the 38 local gates and their
244 copies. The tree is 26.6 ps shorter than release 1.2's, since it is
built in SLVT, and the pair bound has 9.6 ps left under the 60 ps limit.

Hold cells by class
===================

From ``make power-breakdown`` on the sign-off run of each release at
1.5 GHz. A chain's cells count under the class of the endpoint they reach.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - endpoint class
     - cells, 1.2
     - cells, 1.3
     - area um2, 1.2
     - area um2, 1.3
     - mW, 1.2
     - mW, 1.3
   * - SRAM write data (``wd_in``)
     - 532
     - 347
     - 40.7
     - 21.2
     - 0.688
     - 0.395
   * - SRAM address, write and chip enables
     - 24
     - 102
     - 2.0
     - 6.3
     - 0.019
     - 0.079
   * - scan stitches
     - 1,861
     - 418
     - 155.6
     - 24.5
     - 0.565
     - 0.032
   * - port inputs
     - 1,185
     - 614
     - 100.2
     - 45.4
     - 0.454
     - 0.108
   * - other
     - 638
     - 467
     - 50.8
     - 28.6
     - 0.345
     - 0.149
   * - all
     - 4,240
     - 1,948
     - 349.3
     - 126.0
     - 2.072
     - 0.763

Release 1.2's cells were all ``BUFx2`` and ``BUFx4``. In release 1.3 most are
the delay cells ``HB1xp67`` and ``HB3xp67``, so an SRAM input gets its delay
from one cell. The SRAM address and enable class grew by 78 cells, which
we did not trace. 397 stitches still need a delay cell, against 1,283 in
release 1.2, more than the branch changes of the chains alone (a few per
chain) account for; we did not sort them by cause.

Power recovery
==============

The stage's report (``build/flow/5_4_recover.rpt`` of ``r13-base``) lists
6,444 changed cells: 4,824 moved from LVT to RVT, 542 from SLVT to LVT and
469 from SLVT to RVT, and the rest downsized (mostly buffers and inverters of
setup repair, to the next drive down). 557 sizes and 24 swaps were taken back
after routing. 16,649 cells were left because a path through them had less
than 31.25 ps, and the clock network, port, dont-touch, synchronizer and
untimed cells were left by rule. Setup by path group at 625 ps, SS, before
and after, as the stage reports it:

.. code-block:: text

   setup at slow (ps)                                before     after <margin   after
   clock clk                                           7.85      7.89     454     454
   register: lanes                                     7.85      7.89     424     423
   register: registers                                10.85     10.86       7       7
   fill input                                         12.88     13.34       1       1
   register: scheduler decision                       16.38     16.48       5       5
   register: weight fan-out to lanes                  17.56     17.53      14      14
   descriptor link output                             26.85     26.70       1       2
   register: realignment to lanes                     28.57     28.67       2       2
   SRAM pins                                          33.23     31.88       0       0
   register: realignment                              54.06     31.29       0       0
   register: read crossbar                            58.51     31.33       0       0
   worst hold at fast (ps)                             6.86      7.02
   NOTE moved by the router, no changed cell near: endpoint desc_out_row[6]: setup 31.24 ps, 31.39 ps before
   NOTE moved by the router, no changed cell near: net net8341: a slew over 299.6 ps
   standard cells save 0.921 mW (0.91%)
   CHECK PASS

Groups that had more than 31.25 ps were brought down to it (the realignment,
the crossbar), and no group under it lost more than 0.15 ps. The power figure
is the timer's at TT with its default activity, since the flow runs without
a workload; sign-off measured 0.47 and 0.49 mW. ``make recover-bad`` runs the
stage with a hand swap of ``_061735_`` (``AND2x2``, LVT to RVT) on the worst
path, and the check refused it:

.. code-block:: text

   OFFENDER _061735_ (AND2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_R): setup 7.85 ps before, setup 0.23 ps after
   OFFENDER endpoint g_lane[3].u_lane.u_add_high.out_sum[0]$_DFF_P_/D: setup 0.23 ps, 7.85 ps before
   CHECK FAIL
   RECOVER BAD INPUT: the check stopped the stage

The ``desc_out_row[6]`` note means that one output path has 31.24 ps, 0.01 ps
under the margin, with no recovered cell on it or near it. A metal fix on that
path would have 0.01 ps less than the cluster distance allows.

Spares
======

The placement stage derived 38 clusters from the floorplan's strips and the
greedy cover reached 95% in every unit with them, so no cluster was added.
730 spares (456 gates and 274 flops on 137 branches) are 1.33% of the 54,904
placed standard cells that the check counts. ``make check-spares`` on the
routed base, by unit (within D: share of the unit's registers within 16 um of
a cluster that carries their root branch):

.. code-block:: text

   unit        registers within D worst um  branches
   link              336    99.1%     20.2  clk
   queue            1309    99.3%     16.4  clk gate_queue
   scheduler         170   100.0%     14.7  clk
   crossbar         2651   100.0%     15.9  gate_lanes gate_read
   lane0            1061    98.0%     18.9  gate_lanes
   lane1            1041    97.9%     18.9  gate_lanes
   lane2            1041    96.5%     19.1  gate_lanes
   lane3            1041    98.1%     17.9  gate_lanes
   weights           770    99.9%     16.2  clk gate_lanes
   fill              598    96.2%     20.1  clk gate_fill
   output             66   100.0%     15.8  clk
   registers         150   100.0%     15.0  clk
   axil               44   100.0%     11.5  s_axi_aclk
   crossings         114   100.0%     13.3  clk s_axi_aclk
   bank0 to bank7     66    97.0% to 100.0%  gate_read
   spares 730 in 38 clusters, 1.33% of 54904 placed standard cells, allowed 0.8% to 1.5%
   SPARES PASS

Release 1.2 had 35% of the weight copies' registers and 39% to 68% of each
lane's within the distance. The local gates' registers count under the root
branch above their gate (``gate_lanes`` for the copies, ``gate_read`` for
the FIFO entries, ``clk`` for the records), and the check traced every
register through the gate copies to it. ``scripts/check_spares_bad.py`` on the routed base passed the good layout and
the copy with extra local gates, and failed every bad copy, the new coverage
rule among them:

.. code-block:: text

   good                   exit 0: SPARES PASS
   clusters_far           exit 1: FAIL coverage: unit bank1: 0.0% of 66 registers lie within 16 um of a cluster with their branch, under 90%
   flop_local_gate        exit 1: FAIL branches: spare_c0_flop_gate_lanes_0 is clocked through the local gate u_weight_pipe.g_record[1].u_local_gate.u_icg, below branch gate_lanes
   flops_removed          exit 1: FAIL branches: spare_c0 has no spare flop on branch clk, which 126 registers within 16 um use
   too_few                exit 1: FAIL count: 436 spares are 0.798% of 54610 placed standard cells, outside 0.8% to 1.5%
   settings_no_roots      exit 1: spares: build/spares_bad13/settings_no_roots.tcl sets no root_gates list
   every bad copy failed and the good layouts passed

IR drop
=======

Both traces come from ``make ir-trace`` (``scripts/ir_trace``), which finds
each rail's worst point in a sign-off run's voltage files, and splits the drop
there into every instance's share by solving the grid once more with one probe
current at that point (the grid is linear, so the probe's drop at an instance
is that instance's drop at the probe per unit current). The shares add up to
sign-off's figure within 1 uV. The supply wiring of releases 1.1, 1.2 and 1.3
is the same, and VDD is the worst rail in each.

Two places of the grid are weak in every release. In the west SRAM column's
channel the VDD M5 strap at x = 35.08 um lies in the SRAM's keep-out and
reaches the row rails only below the columns, so every channel VDD rail hangs
5.37 um past its last via. At the east end of the centre region the last VSS
via is 4.67 um from the row end, and the top 8 um of rows lie above the last
M6 strap.

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 16 50

   * - release
     - rail
     - drop, 1.5 GHz
     - place (um)
     - what is there
   * - 1.1
     - VDD
     - 1.79%, 12.53 mV
     - 34.86, 193.59
     - end of a hanging VDD rail in the west channel, leaf clock buffer
       ``clkbuf_leaf_90_clk`` (BUFx8, 13.9 uW)
   * - 1.2
     - VDD
     - 2.00%, 14.02 mV
     - 34.29, 195.21
     - the same rail end one row up, leaf clock buffer
       ``clkbuf_leaf_88_clk`` (BUFx12f, 27.3 uW) 4.61 um past the last via
   * - 1.2
     - VSS
     - 1.72%, 12.07 mV
     - 103.52, 194.40
     - east end of the top rows, lane 3's stage-1 adder registers
   * - 1.3
     - VDD
     - 1.63%, 11.38 mV
     - 34.45, 42.39
     - a hanging VDD rail in the west channel of bank 0, 5.35 um below an
       M6 strap, leaf clock buffer ``clkbuf_leaf_7__011945_``
   * - 1.3
     - VSS
     - 1.52%, 10.62 mV
     - 104.08, 194.40
     - the same corner as release 1.2, lane 3's registers and output buffers

Release 1.2's rise of 0.21 points came from that one leaf buffer: at its
place 126 ohm of transfer resistance to the worst point gave it 4.91 mV,
35% of the drop, where release 1.1's buffer at the same distance drew half
the power and gave 2.64 mV. The grid, the SRAMs' share (0.38 mV) and the
total power did not change, and the spares added 0.06 mV. On VSS, 39
stage-1 registers of lane 3 (162 uW) took the place of release 1.1's 17
stage-2 registers (69 uW) in the corner past the last via, and cells within
5 um of the worst point drew 234 uW instead of 158 uW (+1.41 mV). Release 1.1,
rebuilt from its commit for this trace, gave exactly its recorded 1.789% and
1.909%.

Release 1.3's drop fell 0.37 points (1.5 GHz) and 0.41 points (1.6 GHz).
At the 1.2 worst place no large leaf buffer sits past the last via any
more, and the new worst point, in the same channel, gets 6.64 mV from clock
buffers and 2.12 mV from registers. At the VSS corner the registers' share
fell from 7.38 to 4.64 mV, since the lane registers there now draw less, and
the clock buffers', output buffers' and logic's shares rose by 1.2 mV in all.
The hanging rails are still where the drop is set, and a VDD via at the
channel's north end (x = 35.08 um) would remove most of the west channel's
share. The figures are estimates, as the SRAM model is typical only.

Worst paths
===========

From ``scripts/worst_paths.py`` on the sign-off runs of ``r13-base``. At
1.6 GHz the worst setup paths are lane 3's pair sum, as in release 1.2's
second place, with the launch clock 35 ps later than the capture clock. At
1.5 GHz the port budget of ``scan_in[10]`` (a scan input timed beside the
data in functional mode) comes first, then the same lane paths.

.. code-block:: text

   1.6 GHz func SS setup
    +11.1 ps  g_lane[3].u_lane.u_add_high.stage2_leading_zeros[0] -> g_lane[3].u_lane.u_add_high.out_sum[0]
              16 points, launch clock 221 ps, capture clock 186 ps, both through u_gate_lanes
    +12.2 ps  g_lane[3].u_lane.u_add_high.stage2_leading_zeros[0] -> g_lane[3].u_lane.u_add_high.out_sum[13]
    +12.5 ps  g_lane[1].u_lane.u_add_low.stage1_small[0] -> g_lane[1].u_lane.u_add_low.stage2_leading_zeros[3]
   1.5 GHz func SS setup
    +44.0 ps  scan_in[10] -> u_scheduler.rd_addr[33] (SI), 1 hold buffer
    +52.7 ps  g_lane[3].u_lane.u_add_high.stage2_leading_zeros[0] -> g_lane[3].u_lane.u_add_high.out_sum[0]
   func FF hold, both grades
     +6.5 ps  scan_in[16] -> u_axil_slave.s_axi_rdata[26] (SI)
     +7.0 ps  u_realign.lane_value[0] -> g_lane[3].u_lane.g_slot[1].u_mul.stage1_carry[22] (SI)
   shift SS setup
   +452.3 ps  u_request_cdc.src_held[1] -> u_request_cdc.dst_data[1] (1.5 GHz; +410.6 ps at 1.6 GHz)

The worst hold paths are scan stitches and a scan input port, at 6.5 to
7.3 ps, against 7.4 ps in release 1.2.

Release build
=============

Release commit 5f2da9f was cloned into ``/work/rel13`` with an empty
``build/``. ``make gds`` ran there first, at commit 13c233d, three
commits earlier, which differ only in records, the breakdown and IR-trace
scripts and the Makefile's targets for them. ``make signoff`` after the pull
of the release commit rebuilt nothing, since every stage's inputs matched by
content.

- ``make signoff``: SIGNOFF PASS for both configurations, 29 checks each
  with the record compared, and every project check passed at both grades
  (``signoff/release13_make.txt``, ``release13_1600_make.txt`` and
  ``release13_checks.txt``). The routed DEF (``fdb4b678...``) is byte for
  byte that of ``r13-base`` and matches ``flow/fingerprint_release13.txt``.
- ``signoff run --release`` for each grade, with its own ``--out``
  (``build/signoff/release13`` and ``release13_1600``): SIGNOFF PASS for
  both, with release set and nothing not run (``signoff/release13.txt``,
  ``release13_1600.txt``).
- ``make metal-tests`` and ``make metal-bad`` on the same clean build:
  both test changes kept the base layers, pins and outline, proved equal to
  their patched RTL and passed 17 checks at 1.5 GHz and 9 at 1.6 GHz. The
  spare change's new paths keep +93.0 and +51.3 ps at the register that takes
  ``ID[15]``, above the recovery's 31.25 ps, and both bad inputs stopped the
  stage (``eco_metal.rst``).
- Seeded DRC: thirteen ``drc`` runs with seeds 1 to 13, each with its own
  ``--out`` (``build/signoff/drc13-seedN``), on the working build's GDS of
  ``r13-base``, whose routed DEF the release build repeats byte for byte.
  ``scripts/drc_windows.py`` counts the windows:

  .. code-block:: text

     prairie_cmb: pass, 64 windows, 64 not checked before, 0 judged markers, 28624 stock markers
     drc13-seed1: pass, 64 windows, 42 not checked before, 0 judged markers, 27220 stock markers
     drc13-seed2: pass, 64 windows, 30 not checked before, 0 judged markers, 28567 stock markers
     drc13-seed3: pass, 64 windows, 23 not checked before, 0 judged markers, 28110 stock markers
     drc13-seed4: pass, 64 windows, 13 not checked before, 0 judged markers, 27870 stock markers
     drc13-seed5: pass, 64 windows, 9 not checked before, 0 judged markers, 27938 stock markers
     drc13-seed6: pass, 64 windows, 14 not checked before, 0 judged markers, 25485 stock markers
     drc13-seed7: pass, 64 windows, 6 not checked before, 0 judged markers, 28561 stock markers
     drc13-seed8: pass, 64 windows, 8 not checked before, 0 judged markers, 27457 stock markers
     drc13-seed9: pass, 64 windows, 3 not checked before, 0 judged markers, 26106 stock markers
     drc13-seed10: pass, 64 windows, 2 not checked before, 0 judged markers, 27711 stock markers
     drc13-seed11: pass, 64 windows, 5 not checked before, 0 judged markers, 25911 stock markers
     drc13-seed12: pass, 64 windows, 3 not checked before, 0 judged markers, 26573 stock markers
     drc13-seed13: pass, 64 windows, 2 not checked before, 0 judged markers, 27567 stock markers
     windows checked: 224 of 320

  90 of the 96 windows left lie in the window columns over the SRAMs, above
  the band under them, as in release 1.2 (225 windows).
- CI (``.ci/run``) was not rehearsed in a clean clone before landing. Its
  equivalence step now runs ``make equiv`` and sign-off's ``equiv``, tried on
  the working build (both passed).

Not run or open
===============

- ``make equiv-routed`` gave no answer (exit 2) on the routed netlist: 1,204
  registers behind the tree builder's copies of the local gates found no
  partner, with copies of gates allowed, with library gates read as enables
  and with the reset named. ``make equiv`` proves the synthesized netlist, and
  sign-off's ``equiv`` passes on the routed netlist at both grades.
- The local gates' cycle-for-cycle equality rests on the bench (eleven logs
  identical to those before the change) and on the enables being the old
  load conditions; a proof against the old RTL gave no answer.
- ``desc_out_row[6]`` keeps 31.24 ps at 625 ps after recovery, 0.01 ps under
  the margin, moved by the router with no changed cell near it.
- The spares' own cost and that of the new placement they brought are not
  separated, and the rise of the SRAM address and enable hold class and the
  397 remaining stitch delay cells were not traced.
- ``make formal``, ``make model`` and ``make survivors`` were not run again;
  their modules did not change.
