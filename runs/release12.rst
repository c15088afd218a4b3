============
Release 1.2
============

Release 1.2 is a new base: the same macro, outline and pins, with 678 spare
cells in 41 clusters and a metal-programmable revision field, closed again at
both grades from synthesis. It also carries the descriptor link change of
review row G7. The metal-only ECO stage that uses the spares, and its two
test changes, are recorded in ``eco_metal.rst``.

Closure with the spares
=======================

The flow inserts the clusters after the incremental global placement that
follows scan stitching, so spare flops never join a chain. Three builds led
to the base (rows ``spares-a`` to ``r12-base`` of ``runs.rst``):

- ``spares-a`` (36 clusters, 596 spares) reached GDS with +8.6 ps setup and
  +7.4 ps hold in the flow's own reports, but sign-off's netlist reader
  refused the routed netlist: each tie net had taken its cell's name, and
  Verilog allows no wire and cell of one name. The spare check, run on the
  same DEF, found the 92 spare flops with no clock, since their ``CLK`` pins
  are of clock type and the insertion skipped them.
- ``spares-b`` fixed both. The spare check passed, with every register group
  within 0.4 to 10.2 um of its cluster, but only 0%, 11% and 20% of the output
  port's, link's and weight copies' registers lay within the 16 um cluster
  distance, because those registers spread along an edge or over the die.
- ``r12-base`` gives those units 3, 4 and 3 clusters, which raises the shares
  to 61%, 81% and 35%. The flow reported +7.4 ps setup and +7.5 ps hold at
  625 ps after routing and the ECO stage. Sign-off passed at 1.6 GHz with
  the record compared, and at 1.5 GHz with every check but the record, whose
  setup slack moved from +42.5 to +55.9 ps. Both grades were then recorded
  with ``--record``.

Against release 1.1
===================

From the sign-off runs and project checks of ``r12-base``, which the
release build below repeats byte for byte, against release 1.1's
(``release11.rst``, ``grade_1600.rst``):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, 1.5 and 1.6 GHz
     - +42.5, +16.8 ps
     - +55.9, +14.2 ps
   * - hold at FF, both grades
     - +7.9 ps
     - +7.4 ps
   * - cells after synthesis, placed cells
     - 51,695, 60,518
     - 51,866, 62,207
   * - placed cell area, utilization
     - 9,138 um\ :sup:`2`, 68.8%
     - 9,259 um\ :sup:`2`, 69.2%
   * - spare cells (ties besides)
     - none
     - 678 in 41 clusters
   * - clock insertion, spread over all sinks, pair bound
     - 250.6, 19.4 (10,835 sinks), 55.1 ps
     - 248.8, 21.4 (10,935 sinks), 56.9 ps
   * - idle standard-cell power, 1.5 GHz
     - 7.8% (4.44 of 56.62 mW)
     - 8.0% (4.54 of 56.73 mW)
   * - idle standard-cell power, 1.6 GHz
     - 7.8% (4.72 of 60.40 mW)
     - 8.0% (4.83 of 60.53 mW)
   * - SLVT share
     - 10.4%
     - 10.6%
   * - static IR drop (estimate), 1.5 and 1.6 GHz
     - 1.79%, 1.91%
     - 2.00%, 2.14%
   * - power on the workload (TT), 1.5 and 1.6 GHz
     - 155.2, 165.5 mW
     - 155.3, 165.7 mW
   * - shift setup at SS, 1.5 and 1.6 GHz
     - +446, +404 ps
     - +450, +408 ps

The clock check counts 100 more sinks than in release 1.1, and the spread
rose by 2 ps. The spare cells' leakage lifts the idle share by 0.2 points.
The IR drop rose by 0.2 points at the same power. We have not traced its
cause, and the figure stands as measured.

Worst paths
===========

``scripts/worst_paths.py`` on the sign-off runs of ``r12-base``:

.. list-table::
   :header-rows: 1
   :widths: 14 18 44 24

   * - mode, corner
     - slack (1.5, 1.6 GHz)
     - start and end
     - note
   * - func SS setup
     - +55.9, +14.2 ps
     - ``u_fill_port.word_tile[0]`` to ``addr_in[3]`` of bank 0's tile 0 SRAM
     - five hold buffers on the path, for the SRAM pin's hold
   * - func SS setup
     - +56.7, +15.0 ps
     - ``u_add_low.stage1_small[1]`` to ``stage2_leading_zeros[0]``, lane 0
     - lane adder behind the lanes' root gate
   * - func SS setup
     - +56.7, +15.1 ps
     - ``u_mul.stage1_sum[5]`` to ``stage2_product[30]``, lane 2 slot 0
     - lane multiplier
   * - func FF hold
     - +7.4 ps
     - ``u_desc_queue.free_ptr[3]`` to ``write_ptr[3]``, at ``SI``
     - scan stitch, capture clock 18 ps later
   * - func FF hold
     - +7.9 ps
     - ``u_realign.lane_value[82]`` to lane 1's ``stage1_nan``, at ``SI``
     - scan stitch behind the lanes' gate
   * - shift SS setup
     - +449.6, +408.0 ps
     - ``u_request_cdc.src_held[1]`` to ``dst_data[1]``
     - the crossing's maximum-delay bound
   * - shift FF hold
     - +7.4 ps
     - the scan stitch of func
     - the same tree and stitches

The worst setup path at both grades now ends on an SRAM address pin, with the
lanes' adders and multipliers within 1 ps of it. The descriptor link no longer
appears: timed at 625 ps on this base, ``desc_in_valid`` has +118.6 ps to
the west valid register and the west registers' worst input +77.9 ps, where
release 1.1 had +21.3 ps (review row G7).

Release build
=============

Commit 69302ec was cloned into a new folder with an empty ``build/`` and
built there with ``THREADS = 8``:

- ``make signoff``: synthesis, the layout to GDS, the whole sign-off run of
  both configurations, every project check at both grades, the hand-off views
  and their checks. The routed DEF equals that of ``r12-base`` byte for byte
  (SHA-256 ``1c864f57...``), so ``scripts/fingerprint.py`` finds it equal to
  the committed fingerprint. Both configurations gave SIGNOFF PASS with 29
  checks passed and the record compared (``signoff/release12_make.txt``,
  ``signoff/release12_1600_make.txt``).
- Every project check passed at both grades: the placed-layout checks, scan
  shift with the 104 spare flops named as the exception, the four-state runs,
  the clock tree, threshold voltages, abutment, idle power, the spare check,
  and the views' Liberty models, LEF and SDCs (``signoff/release12_checks.txt``).
- ``signoff run signoff/prairie_cmb.toml --release -j 8 --out
  build/signoff/release12`` and then the same with
  ``signoff/prairie_cmb_1600.toml`` and ``--out build/signoff/release12_1600``
  on the same build: SIGNOFF PASS for each, with 29 checks passed, nothing
  left out and ``release`` set in the report (``signoff/release12.txt``,
  ``signoff/release12_1600.txt``). ``signoff/pending`` is empty.

::

    PASS  slack        42 of 42 items passed, 154 s
    PASS  drc          3 of 3 items passed, 681 s
    SIGNOFF PASS prairie_cmb_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two metal-only test changes were then built on the same clean build
(``eco_metal.rst``).

DRC over more of the die
========================

A sign-off run checks 64 of the die's 320 windows, about 9.9 um square.
Thirteen further ``drc`` runs, each with its own ``--seed`` and ``--out``
(``build/signoff/drc12-seedN``), drew other windows, as release 1.0's runs
did. They read the GDS of ``r12-base``, whose routed DEF the release build
repeats byte for byte. ``scripts/drc_windows.py`` places each run's windows
on the die and counts them:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - not checked before
     - judged markers
     - stock markers
   * - sign-off run, default draw
     - 64
     - 64
     - 0
     - 26,419
   * - seed 1
     - 64
     - 42
     - 0
     - 25,405
   * - seed 2
     - 64
     - 32
     - 0
     - 26,270
   * - seed 3
     - 64
     - 25
     - 0
     - 25,950
   * - seed 4
     - 64
     - 11
     - 0
     - 25,631
   * - seed 5
     - 64
     - 10
     - 0
     - 26,104
   * - seed 6
     - 64
     - 16
     - 0
     - 23,800
   * - seed 7
     - 64
     - 7
     - 0
     - 26,247
   * - seed 8
     - 64
     - 4
     - 0
     - 26,218
   * - seed 9
     - 64
     - 3
     - 0
     - 24,833
   * - seed 10
     - 64
     - 3
     - 0
     - 25,990
   * - seed 11
     - 64
     - 5
     - 0
     - 23,732
   * - seed 12
     - 64
     - 3
     - 0
     - 25,004
   * - seed 13
     - 64
     - 0
     - 0
     - 25,273

In all, 225 distinct windows were checked, against 224 on release 1.0, and
none had a marker in a judged rule. The stock markers lie in the 14 rules
that stock blocks break too, which sign-off counts and does not judge. Of
the 95 windows that no run checked, 92 lie mostly over an SRAM, a black box
that the deck sees only by its LEF pins, and three lie in the channels and
the centre column (column 3 of row 9, and column 10 of rows 4 and 17, counted
from 0 at the west and south edges). The map shows the die with north up and
``#`` for a checked window:

::

    #.##.######.##..
    ..##.######.##.#
    ..##.#####..##..
    ..##.#########..
    ####.######.##..
    ..##.######.##..
    ..##.######.##..
    ..##.######.##..
    .##########.##.#
    .###.######.##..
    ###..#########..
    #.##.#########..
    ..##.######.##..
    ..##.######.##..
    #.##.######.##..
    ..##.#####..##..
    ..##.######.##..
    .###.######.##..
    ################
    ################

Spare check and fingerprint on bad inputs
=========================================

``scripts/check_spares_bad.py build/flow/6_final.def build/spares_bad`` on
``r12-base`` makes a bad copy of the layout for each rule and runs the spare
check or the fingerprint on it. The good layout passed, and every bad copy
failed with its rule:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad copy
     - failure
   * - the fill cluster's ``gate_fill`` flops moved to ``clk``
     - ``unit fill cluster 0 has no spare flop on branch gate_fill``
   * - a link cluster's ``clk`` flops removed
     - ``unit link cluster 0 has no spare flop on branch clk``
   * - the AXI4-Lite cluster moved 100 um
     - ``spare_axil_0 ... is 99.9 um from its 44 registers' centroid ..., over 16 um``
   * - an unused spare's output wired to a net
     - ``spare_axil_0_nand2_0/Y drives net _000001_ ...``
   * - a spare input untied
     - ``spare_axil_0_nor2_1/B is on no net``
   * - a spare of the wrong size
     - ``spare_axil_0_nand2_2 is NAND2x2_ASAP7_75t_L, not NAND2x1_ASAP7_75t_L``
   * - spares removed to 0.78%
     - ``476 spares are 0.78% of 61327 placed standard cells, outside 0.8% to 1.5%``
   * - a revision pair pulled into two rows
     - ``bit 3: cells are in rows at 12.42 and 12.69 um``
   * - a revision bit's net on both cells
     - ``bit 5: the bit's net is on 2 of its two cells``
   * - an unparsed change list, an unparsed unit table, a missing layout
     - each fails, naming the line or the file
   * - one cell moved one site, for the fingerprint
     - ``row y 66.96 um differs``
   * - one cell of another master, for the fingerprint
     - ``master NAND2x2_ASAP7_75t_L: 1 instances, the base 0``

The copy with an unused spare's output wired passes once a change list names
that spare, as it should. The check of the first build (``spares-a``) failed
on the real layout, on the 92 flops with no clock.
