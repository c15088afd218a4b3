============
Release 2.0
============

Release 2.0 adds the compact derivative: release 1.4's RTL, unchanged, built
full-mask in a 150.120 by 187.650 um outline, 89.9% of release 1.0's die
(Prairie-CMB specification, section Compact derivative). One layout is judged
at 1.5 GHz under ``signoff/prairie_cmb_compact.toml`` and at 1.6 GHz under
``signoff/prairie_cmb_compact_1600.toml``. Release 1.4 is built and judged as
before, beside it.

.. image:: layout_compact.png
   :width: 300
   :alt: routed layout of the compact derivative

Release build
=============

Commit 4046786 was cloned with an empty ``build/``. ``make synth`` and then
``make -j 2 gds compact-gds`` built both layouts side by side. The release
1.3 base matched its fingerprint, the release 1.4 DEF (``f00e32a5...``) and
the compact DEF (``8df63bb5...``) are byte for byte the working builds', and
``make signoff`` judged all four levels and ran every project and view check
of both layouts, all of which passed (``signoff/release20_checks.txt``):

::

    SIGNOFF PASS prairie_cmb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN prairie_cmb_1600 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prairie_cmb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN prairie_cmb_compact_1600 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The 1.6 GHz levels are open only on the bench's listed ``flags`` run and the
coverage, mutant and gatesim items that need it (``tb/pending``,
``runs/release14.rst``). ``signoff run --release`` for each level, each with
its own ``--out``, then gave:

::

    SIGNOFF PASS prairie_cmb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL prairie_cmb_1600 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prairie_cmb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL prairie_cmb_compact_1600 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The runs' outputs are in ``signoff/release20_*``. A second clean clone of
4857036 (the same design files and the README) ran ``.ci/run`` with an empty
``HOME`` beside these runs: all 9 steps passed in 63 min 56 s, against CI's
3-hour limit.

Outline
=======

Under release 1.0's rules (2.16 um margin, whole 0.054 um sites and 0.27 um
rows, height exactly 1.25 times the width) the width moves in 0.216 um steps.
The largest outline within 90% of 31,335 um\ :sup:`2` is 150.120 by
187.650 um (28,170 um\ :sup:`2`), and the next, 150.336 by 187.920 um, is
28,251 um\ :sup:`2`. With the SRAM columns against the core's north side on
the 48 nm pitch, the band below them has 31 rows (2.16 to 10.632 um), and the
centre column is 42.18 um wide between the keep-outs. The outline, the strap
offsets, the rail-end straps, the overhang bound, the placement density and
the padding are the inputs in ``flow/outline_compact.tcl``. Everything else
comes from the same stage scripts as release 1.0's outline.

Floorplan runs
==============

Both builds ran from synthesis of release 1.4's RTL (47,918 cells) to GDS in
about four minutes at eight threads, and were judged at placement and global
route before anything else.

``compact1`` placed at a target density of 0.72 with one site of padding. The
placer's minimum feasible density was 0.7057 and global routing had one gcell
edge one track over its adjusted capacity, with free tracks left, and +6.6 ps
at 625 ps. After detailed routing the ECO stage's hold repair took setup from
+8.6 to -0.72 ps, on the port path ``desc_in_weight[19]`` to
``u_desc_link.west_weight[19]``, where the repair had made the port buffer a
delay cell (HB1xp67, 214.8 ps of slew into 9.3 fF) behind which a second one
stood. The power recovery then refused the layout, as it must with negative
slack. The new floorplan check read the same build and failed it twice:

- the padded utilization at placement was 0.728, above the 0.72 target, since
  the spares, port buffers and repair come after global placement, and
- 1,296 VDD and 1,296 VSS rail ends ran 4.9 to 5.1 um past their last via,
  all at the two ends of the centre's rows. The grid script had taken a strap
  of the pitch that stands inside the keep-out, past the rail's end, as
  serving that end.

``compact2`` changed only these two causes. The target density became 0.75,
which covers the padded utilization with room for repair, and a strap of the
pitch now serves a rail end only from the rails' own side, within 1.08 um.
Pairs were then added at the ends at 19.960, 35.064, 53.944, 96.120 and
115.000 um, and the pitch serves 130.104 um. Global routing was as before, one
edge one track over with free tracks, at +7.0 ps, and the ECO stage took setup
from +3.0 to +7.2 ps with hold at +6.9 ps at FF. The recovery kept 31.25 ps on
every path it touched (worst 31.26 ps before, 31.27 after) and saved 1.26 mW
in the flow's estimate. The floorplan check passed:

::

    padded utilization 0.728 (cells 8583 um2 with 294 fixed, padding 1519 um2 on 52107 movable cells, rows 13871 um2), place_density 0.75
    global placement: target density 0.7500, minimum feasible density 0.7057, utilization 70.433 %, final overflow 0.0996
    band: 31 rows, 8.472 um up to the keep-outs, 4624 cells, 747 of 1220 um2, density 0.612
    VDD: 1976 rails, worst end 2.916 um past its last via at M2 (2.160, 10.530)
    VSS: 1976 rails, worst end 2.700 um past its last via at M2 (2.160, 10.260)

The worst rail ends are now the band's rows at the core's west edge, where
the pitch leaves 2.7 um by design. The same build at four threads gave the
same DEF byte for byte. ``compact2`` is the derivative of this release.

Against release 1.4 and a full-mask build
=========================================

Three layouts of the same RTL: release 1.4 (release 1.3's netlist with
thirteen spares wired in by metal, run ``release141``), the derivative
(``compact2``), and the full-mask flow of release 1.4's RTL in release 1.0's
outline (``make full-gds``, run ``full``). Timing, power and IR come from
sign-off (for ``full`` from ``--only`` runs of placement, routing, slack,
power and ir), standard-cell power and idle from ``make check-power`` (TT, the
workload), clock, threshold voltage and spares from the project checks.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.4
     - compact derivative
     - full-mask, release 1.0's outline
   * - die area
     - 31,335 um\ :sup:`2`
     - 28,170 um\ :sup:`2`
     - 31,335 um\ :sup:`2`
   * - placed cells, area
     - 55,634, 8,690.6 um\ :sup:`2`
     - 56,548, 8,756.1 um\ :sup:`2`
     - 56,443, 8,736.5 um\ :sup:`2`
   * - utilization of the core, SRAMs included
     - 67.3%
     - 75.3%
     - 67.5%
   * - wire length
     - 429,418 um
     - 413,686 um
     - 431,368 um
   * - setup at SS, 1.5 GHz
     - +45.1 ps
     - +52.8 ps
     - +53.1 ps
   * - setup at SS, 1.6 GHz
     - +11.1 ps
     - +11.1 ps
     - +11.4 ps
   * - hold at FF, both grades
     - +6.5 ps
     - +6.9 ps
     - +7.4 ps
   * - scan shift setup at SS, 1.5 and 1.6 GHz
     - +452.3, +410.6 ps
     - +446.5, +404.8 ps
     - +444.4, +402.7 ps
   * - clock insertion, skew over all sinks, derated pair bound (SS)
     - 222.3, 22.4, 50.5 ps
     - 214.7, 19.1, 48.7 ps
     - 224.3, 21.3, 51.4 ps
   * - standard-cell power on the workload, 1.5 GHz (``make check-power``)
     - 50.63 mW
     - 50.15 mW
     - 50.62 mW
   * - the same at 1.6 GHz
     - 54.02 mW
     - 53.51 mW
     - 54.00 mW
   * - idle share, 1.5 and 1.6 GHz
     - 8.3%, 8.3%
     - 8.2%, 8.2%
     - 8.6%, 8.6%
   * - total power on the workload (sign-off, TT), 1.5 and 1.6 GHz
     - 149.3, 159.3 mW
     - 148.9, 158.8 mW
     - 149.3, 159.3 mW
   * - static IR drop, worst rail, 1.5 and 1.6 GHz
     - 1.63%, 1.73%
     - 1.62%, 1.73%
     - 1.98%, 2.11%
   * - SLVT cells
     - 9.4%
     - 8.2%
     - 8.9%
   * - spares
     - 730 (1.33%) in 38 clusters, 13 used, at least 96.2% covered
     - 678 (1.21%) in 35 clusters, at least 97.3% covered
     - 730 (1.31%) in 38 clusters, at least 95.0% covered
   * - global routing
     - release 1.3's base, no overflow
     - one gcell edge one track over, free tracks left
     - no gcell over its capacity

The derivative's standard-cell power is below the full-mask build's at both
grades (50.15 against 50.62 mW, 53.51 against 54.00 mW), so the area was not
bought with power. Its wires are 3.7% shorter than release 1.4's and 4.1%
shorter than the full-mask build's, and its clock insertion is 7.6 to 9.6 ps
shorter, because the centre column is 8.2 um narrower. The setup slack at 1.5 GHz is 7.7 ps better than release
1.4's and 0.3 ps below the full-mask build's; at 1.6 GHz the three lie within
0.3 ps.

Hold cells by class
===================

From ``make power-breakdown`` on the derivative's sign-off run at 1.5 GHz, by
the endpoint that a chain of delay cells reaches, against release 1.3's base
(``runs/release13.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - endpoint class
     - cells, release 1.3
     - cells, compact
     - area um\ :sup:`2`, compact
   * - SRAM write data (``wd_in``)
     - 347
     - 333
     - 21.6
   * - SRAM address, write and chip enables
     - 102
     - 52
     - 3.1
   * - scan stitches
     - 418
     - 642
     - 37.5
   * - port inputs
     - 614
     - 645
     - 50.7
   * - other
     - 467
     - 435
     - 27.1
   * - all
     - 1,948
     - 2,107
     - 140.0

Hold repair works at each class's cause as in release 1.3: one delay cell at
the SRAM input, at the stitch's ``SI`` pin and behind the port buffer. The
scan stitches take 224 more cells. The derivative's flops stand closer
together, so a stitch has less wire to hide the clock skew between two
branches, and more stitches need a delay cell; we did not sort them further.
The SRAM enables need half the cells of release 1.3.

IR drop
=======

From ``make ir-trace`` with release 1.4's sign-off run at 1.5 GHz as the
earlier run. Both rails' worst places moved to the band under the east
column, near x 131 um, where the fill port's word registers of words 2 and 3
and their buffers sit between the SRAMs' south edge and the core's. The rows
there are fed by M5 straps at the 5.4 um pitch, and the nearest M6 strap that
takes their current to M7 runs at 4.16 um.

::

    VDD: worst 10.55 mV (1.508 %) at (131.44, 9.99) on _051911_
    VSS: worst 11.35 mV (1.622 %) at (131.46, 9.72) on _051945_

Release 1.4's worst places were VDD at (34.61, 42.39) in the west channel,
at the end of the rails that ran 5.37 um past their last via, and VSS at
(104.08, 194.40) among the top rows of the centre, above the last M6 strap.
Both places are gone in the derivative, whose grid has straps at those rail
ends and along the north edge.

Worst paths
===========

From ``scripts/worst_paths.py`` on the two sign-off runs. The worst setup
paths are the lanes' adders, as in release 1.4, and the worst hold paths are
scan stitches.

::

    func SS setup, 1.5 GHz
       +52.8 ps  g_lane[3].u_lane.u_add_high.stage1_small[0] -> ...u_add_high.stage2_leading_zeros[2]
       +53.7 ps  g_lane[0].u_lane.g_slot[0].u_mul.out_product[24] -> ...u_add_low.stage1_small[5]
       +55.3 ps  desc_in_weight[59] -> u_desc_link.west_weight[59], 1 hold buffer
    func SS setup, 1.6 GHz
       +11.1 ps  g_lane[3].u_lane.u_add_high.stage1_small[0] -> ...u_add_high.stage2_leading_zeros[2]
       +12.1 ps  g_lane[0].u_lane.g_slot[0].u_mul.out_product[24] -> ...u_add_low.stage1_small[5]
    func FF hold, both grades
        +6.9 ps  g_lane[1].u_lane.g_slot[1].u_mul.out_product[23] -> ...u_add_low.stage1_total_zero (SI)
        +7.0 ps  u_realign.lane_value[66] -> u_realign.lane_value[68] (SI)
    shift SS setup
      +446.5 ps  u_request_cdc.src_held[1] -> u_request_cdc.dst_data[1]

What was not run
================

- ``make formal``, ``make model`` and ``make survivors`` were not run: the
  RTL is release 1.4's, unchanged. The bench, mutants and coverage ran at
  sign-off on the same RTL at 1.5 GHz; at 1.6 GHz the ``flags`` run, and the
  coverage and mutants that need it, are listed in ``tb/pending`` (a fault of
  the bench's CLEAR sweep at the 2.13 clock ratio, ``runs/release14.rst``).
- No seeded DRC runs beyond sign-off's own ``drc`` (61 of 304 windows at
  each level) were made on the derivative.
- No metal-only change was tried on the derivative, so its spares are placed
  and checked but not used.
- The scan stitches' hold cells (642) were not sorted by cause, and the
  band's delay cells after hold repair were not counted against its rows.
- The IR trace was run at 1.5 GHz only; sign-off's ``ir`` gives 1.73% at
  1.6 GHz.
- The full-mask build in release 1.0's outline was judged by ``--only`` runs
  (placement, routing, slack, power, ir) and the project's clock, threshold
  voltage, spare and power checks, not by a whole sign-off run.
