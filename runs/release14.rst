============
Release 1.4
============

Release 1.4 adds the sticky drop flags ``FILL_DROPPED`` and ``DESC_DROPPED``
(``STATUS`` bits 10 and 11) and moves ``ID[15:8]`` to 0x02, as the first
functional metal-only release. Its base is release 1.3 exactly as released:
``make base`` builds the release 1.3 tree from release commit 5f2da9f in
``build/base13``, and its routed DEF (sha256 ``fdb4b678...``) matches
``flow/fingerprint_release13.txt``. The change uses 13 spare cells of
clusters 2 and 6 and new wiring on 44 nets, and changes no cell. Both grades
sign off on the one metal-only layout under ``signoff/prairie_cmb.toml`` and
``signoff/prairie_cmb_1600.toml``, with ``[frozen]`` against the base.

Release build
=============

Release commit 6213a7d was cloned with an empty ``build/``. In the clone,
``make base`` extracted the release 1.3 tree from commit 5f2da9f and built it
from synthesis to GDS, and its routed DEF (``fdb4b678...``) matched the
fingerprint and release 1.3's DEF byte for byte. ``make gds`` applied the
change list, and the release DEF (``e7bec874...``) equals the working build's.
``make signoff`` gave SIGNOFF PASS for ``prairie_cmb`` and
``prairie_cmb_1600``, 30 checks each (``frozen`` among them; antenna, rebuilt,
levels and faults not applicable), and every project check passed
(``signoff/release14_make.txt``, ``release14_1600_make.txt``,
``release14_checks.txt``). ``signoff run --release`` for each grade, each with
its own ``--out``, gave SIGNOFF PASS with the release bars set and no check
left unrun (``signoff/release14.txt``, ``release14_1600.txt``).

::

    SIGNOFF PASS prairie_cmb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prairie_cmb_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

After the release runs, ``signoff run --record`` at each grade in the same
clone (SIGNOFF PASS, 29 checks with ``record`` itself not applicable) renewed
``runs/signoff.csv`` with release 1.4's figures.

A second clean clone ran ``.ci/run`` with an empty ``HOME`` beside the release
runs: ``test: 8 passed, 0 failed`` in 37 min 48 s.

Change list
===========

``flow/release14_logic.txt`` and ``flow/release14_scan.txt`` are joined into
``build/flow/release14_changes.txt``, 54 lines on 44 nets.

- Revision: bit 0's net moves from its tie-high cell to its tie-low cell and
  bit 1's the other way, so ``ID[15:8]`` reads 0x02.
- ``FILL_DROPPED`` in cluster 6. The flop ``spare_c6_flop_clk_0`` on the free
  ``clk`` branch holds the flag, as synthesis gives the register, and drives
  its complement. ``spare_c6_oai22_0`` gives its next state from the core
  reset (``net3048``), the complement of ``fill_drop_q`` and a hold term. The
  hold term is ``rst || clear[2]``: ``spare_c6_buf2_0`` takes the CLEAR write
  decode (``_013573_``, active low) onto a net of its own, ``spare_c6_nor2_0``
  joins it with write data bit 2 (``dst_data[3]``, active low) into
  ``clear[2]``, ``spare_c6_nor2_1`` with the reset, and ``spare_c6_inv1_0``
  inverts the result.
- ``DESC_DROPPED`` in cluster 2, built the same way with ``desc_drop_q``, write
  data bit 3 (``dst_data[4]``) and the reset net ``net3627``. Its ``NOR2``
  reads cluster 6's buffered decode.
- Read data. Each answer register bit loads through an ``OA33x2`` whose third
  input held ``!valid`` (``net173``) for the idle case. That pin now takes
  ``!valid || (STATUS selected && flag)`` from an ``AOI22x1`` over ``valid``
  (``_013338_``), ``STATUS`` not selected (``_013341_``) and the flag's
  complement: ``spare_c6_aoi22_0`` for bit 10 and ``spare_c2_aoi22_0`` for
  bit 11. The paths through the other two inputs keep their cells.
- Scan: each flag flop joins a shortest ``clk`` chain (``runs/scan14.rst``).
  ``spare_c6_flop_clk_0`` goes between ``u_request_cdc.dst_data[1]`` and
  ``u_csr.count_enable`` in chain 8, and ``spare_c2_flop_clk_0`` between
  ``u_csr.desc_drops[10]`` and ``u_csr.desc_drops[9]`` in chain 6. Each
  flop's ``SE`` moves from its tie cell to the nearest ``scan_en`` net
  (``net2871``, ``net2974``).

Nets made and broken: the stage changed the wiring of the 44 nets of the list
and no other (``eco_metal.rpt``). They are 13 new nets, the two revision bit
nets and the two tie nets that they leave (removed), 9 tapped nets, ``net173``
(``!valid``), which loses two loads, 4 scan nets (two stitches and two
``scan_en`` nets), and the 13 tie nets of the used spares, which lose their
loads. It removed no cell and moved none, and sign-off's
``frozen`` check found 0 changes of base layers, pins and outline
(``nets_rerouted`` 42, ``cells_added``, ``_moved`` and ``_resized`` 0, and
``cells_removed`` 2, which this record did not trace; both netlists hold the
same 128,645 instances).

Spares used
-----------

Distances are from the spare's origin to the origin of the cell it joins, on
the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - spare
     - kit cell
     - joins
   * - ``spare_c6_buf2_0``
     - ``BUFx2``
     - CLEAR decode ``_052546_`` 4.2 um, drives ``spare_c2_nor2_0`` 11.9 um
   * - ``spare_c6_nor2_0``
     - ``NOR2x1``
     - ``dst_data[3]`` 3.3 um
   * - ``spare_c6_nor2_1``
     - ``NOR2x1``
     - reset buffer ``rebuffer3048`` 8.7 um
   * - ``spare_c6_inv1_0``
     - ``INVx1``
     - its own cluster only
   * - ``spare_c6_oai22_0``
     - ``OAI22x1``
     - ``rebuffer3048`` 11.3 um, ``fill_drop_q`` 8.4 um
   * - ``spare_c6_flop_clk_0``
     - ``SDFHx1``
     - ``dst_data[1]`` 2.2 um, ``count_enable`` 1.2 um, ``scan_en`` buffer 15.0 um
   * - ``spare_c6_aoi22_0``
     - ``AOI22x1``
     - ``_052311_`` 6.8 um, ``_052314_`` 4.6 um, answer bit 10's ``OA33`` 13.5 um
   * - ``spare_c2_nor2_0``
     - ``NOR2x1``
     - ``dst_data[4]`` 5.9 um, ``spare_c6_buf2_0`` 11.9 um
   * - ``spare_c2_nor2_1``
     - ``NOR2x1``
     - ``rebuffer3627`` 7.7 um
   * - ``spare_c2_inv1_0``
     - ``INVx1``
     - its own cluster only
   * - ``spare_c2_oai22_0``
     - ``OAI22x1``
     - ``rebuffer3627`` 7.0 um, ``desc_drop_q`` 6.3 um
   * - ``spare_c2_flop_clk_0``
     - ``SDFHx1``
     - ``desc_drops[10]`` 1.1 um, ``desc_drops[9]`` 0.7 um, ``scan_en`` buffer 5.6 um
   * - ``spare_c2_aoi22_0``
     - ``AOI22x1``
     - ``_052311_`` 5.6 um, ``_052314_`` 6.5 um, answer bit 11's ``OA33`` 5.0 um

Spares left
-----------

Every cluster but 2 and 6 keeps its whole kit. Clusters 2 and 6 keep three
``NAND2x1``, one ``INVx4``, one ``XOR2x1``, ``BUFx4`` (and ``BUFx2`` in
cluster 2), one free ``clk`` flop each and both flops of each other branch
they carry (``gate_lanes``, ``gate_queue``, ``s_axi_aclk``). For a later fix
in the registers unit, whose registers' centroid lies at (67.6, 12.5) um, the
nearest clusters with a free ``clk`` flop are cluster 2 (3.1 um, one flop),
cluster 6 (13.2 um, one flop), cluster 5 (20.6 um, two) and cluster 8
(29.1 um, two). ``make check-spares`` with the change list passed.

Budget and measured slack
=========================

``scripts/eco_budget.tcl`` applied the change list to the base in a timing
session, with wires estimated from placement on both sides, before the
list was used. The measured figures come from the same script on the release
layout with sign-off's own parasitics (``BUDGET_SPEF``). Each row is the
worst path through the net's driver, setup at SS and hold at FF, in ps.
The placement estimate read the setup rows 1 to 20 ps worse than the routed
layout does. On the base with sign-off's parasitics the CLEAR decode's worst
path (``u_csr.replays[23]``) had +37.4 ps at 625 ps, against +30.0 ps on
the release layout.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - net (driver)
     - base estimate, 625 ps
     - budget, 625 ps
     - measured, 625 ps
     - budget, 666.7 ps
     - measured, 666.7 ps
     - hold budget, FF
     - hold measured, FF
   * - ``_013573_`` CLEAR decode (tapped)
     - +20.3
     - +13.3
     - +30.0
     - +55.0
     - +71.7
     - +95.3
     - +96.1
   * - ``_000308_`` ``dst_data[3]`` (tapped)
     - +129.6
     - +107.1
     - +128.4
     - +148.8
     - +170.1
     - +30.4
     - +29.4
   * - ``_000309_`` ``dst_data[4]`` (tapped)
     - +134.7
     - +106.5
     - +115.0
     - +148.1
     - +156.7
     - +32.7
     - +32.5
   * - ``net3048`` reset (tapped)
     - +108.9
     - +69.6
     - +86.8
     - +111.2
     - +128.5
     - +80.5
     - +78.7
   * - ``net3627`` reset (tapped)
     - +108.9
     - +69.6
     - +86.8
     - +111.2
     - +128.5
     - +122.3
     - +121.0
   * - ``_010531_`` ``fill_drop_q`` (tapped)
     - +87.7
     - +61.5
     - +88.9
     - +103.2
     - +130.5
     - +33.2
     - +30.6
   * - ``_010533_`` ``desc_drop_q`` (tapped)
     - +96.1
     - +72.4
     - +81.3
     - +114.1
     - +123.0
     - +28.0
     - +29.0
   * - ``_013338_`` ``valid`` (tapped)
     - +128.4
     - +105.7
     - +106.8
     - +147.4
     - +148.5
     - +131.2
     - +130.0
   * - ``_013341_`` ``STATUS`` not selected (tapped)
     - +133.9
     - +107.4
     - +112.7
     - +149.0
     - +154.4
     - +102.1
     - +98.9
   * - ``eco14_fill_next``, fill flag ``D`` (new)
     - 
     - +213.4
     - +215.5
     - +255.0
     - +257.2
     - +31.2
     - +32.0
   * - ``eco14_desc_next``, descriptor flag ``D`` (new)
     - 
     - +79.3
     - +97.8
     - +121.0
     - +139.5
     - +31.2
     - +30.9
   * - ``eco14_read_fill``, answer bit 10 (new)
     - 
     - +105.7
     - +106.8
     - +147.4
     - +148.5
     - +58.5
     - +55.8
   * - ``eco14_read_desc``, answer bit 11 (new)
     - 
     - +125.4
     - +130.4
     - +167.0
     - +172.1
     - +55.5
     - +54.2
   * - flag ``QN`` nets (new, through the scan stitch at FF)
     - 
     - +383.1, +407.4
     - +385.2, +409.2
     - 
     - 
     - +22.0, +22.2
     - +22.3, +21.4
   * - ``_000306_``, ``_000275_`` (broken stitches)
     - +145.5, +24.2
     - +142.7, +22.3
     - +157.4, +28.9
     - 
     - 
     - +23.1, +27.5
     - +26.1, +27.1

The first change list tapped the CLEAR decode's inverted net (``_013577_``,
an ``INVx1``) with two ``NAND2`` inputs, one of them 8 um away in cluster 2.
Its budget took the counter paths through that net from +20.3 to -2.1 ps at
625 ps, so the decode is now taken once through ``spare_c6_buf2_0``, which
costs those paths 7 ps in the estimate. The read-data merge never used the
``XOR2`` of the release 1.3 test change: the idle term that it replaces had
about 280 ps at 625 ps on the base. No change list missed 625 ps.

Against release 1.3
===================

From the sign-off runs and project checks of the metal-only layout against
those of release 1.3 (``release13.rst``). Power is at TT on the workload.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 1.4
   * - setup at SS, 1.5 and 1.6 GHz
     - +44.0, +11.1 ps
     - +45.1, +11.1 ps
   * - hold at FF
     - +6.5 ps
     - +6.5 ps
   * - shift setup at SS, 1.5 and 1.6 GHz
     - +452, +411 ps
     - +452, +411 ps
   * - standard-cell power, power check, 1.5 and 1.6 GHz
     - 50.63, 54.02 mW
     - 50.63, 54.02 mW
   * - idle power, 1.5 and 1.6 GHz
     - 4.21, 4.48 mW (8.3%)
     - 4.21, 4.48 mW (8.3%)
   * - total power, sign-off
     - 149.3, 159.3 mW
     - 149.3, 159.3 mW
   * - IR drop, 1.5 and 1.6 GHz (estimate)
     - 1.63%, 1.73%
     - 1.63%, 1.73%
   * - placed cells, area
     - 55,634, 8,691 um2
     - 55,634, 8,691 um2 (the base's)
   * - cells after synthesis of the RTL
     - 47,184
     - 47,918 (the release 1.4 RTL, for ``rtl`` and ``equiv``)
   * - clock insertion, pair bound
     - 222.2, 50.4 ps
     - 222.3, 50.5 ps
   * - scan flops on chains
     - 10,912
     - 10,914
   * - ``ID``
     - 0x434D0104
     - 0x434D0204
   * - LEF
     - equal to release 1.0's
     - equal to release 1.0's
   * - Liberty against sign-off, port arcs
     - 0.31% worst
     - 0.31% worst (SS), 0.30% (TT), 0.16% (FF)
   * - hand-off SDCs against sign-off
     - 0 of 94,246 checks differ
     - 0 of 94,262 checks differ (two more scan flops)

Worst paths
===========

From ``scripts/worst_paths.py`` on the two sign-off runs. No worst path
runs through a spare cell or a tapped net. At 1.5 GHz the worst setup path is
still the ``scan_in[10]`` port path of release 1.3, 1.1 ps better, and at
1.6 GHz the lane 3 adder path with the same +11.1 ps.

::

    1.5 GHz, func SS setup
      +45.1 ps  scan_in[10] -> u_scheduler.rd_addr[33]$_SDFF_PP0_  [clk; u_scheduler]
      +52.7 ps  g_lane[3].u_lane.u_add_high.stage2_leading_zeros[0]$_DFF_P_ -> g_lane[3].u_lane.u_add_high.out_sum[0]$_DFF_P_
    1.6 GHz, func SS setup
      +11.1 ps  g_lane[3].u_lane.u_add_high.stage2_leading_zeros[0]$_DFF_P_ -> g_lane[3].u_lane.u_add_high.out_sum[0]$_DFF_P_
      +12.2 ps  g_lane[3].u_lane.u_add_high.stage2_leading_zeros[0]$_DFF_P_ -> g_lane[3].u_lane.u_add_high.out_sum[13]$_DFF_P_
    both grades, func and shift FF hold
      +6.5 ps  scan_in[16] -> u_axil_slave.s_axi_rdata[26]$_DFFE_PP_  [s_axi_aclk; u_axil_slave]
      +7.0 ps  u_realign.lane_value[0]$_DFFE_PP_ -> g_lane[3].u_lane.g_slot[1].u_mul.stage1_carry[22]$_DFF_P_
    shift SS setup
      +452.3 ps (1.5 GHz), +410.6 ps (1.6 GHz)  u_request_cdc.src_held[1]$_DFFE_PP_ -> u_request_cdc.dst_data[1]$_DFFE_PP_

The new stitches' ``SI`` pins keep +21.4 ps (``desc_drops[9]``), +22.3 ps
(``count_enable``), +26.1 ps and +27.1 ps (the two flag flops) of hold at FF
in shift mode, and the flag flops' ``D`` pins +30.9 and +32.0 ps (sign-off's
``timing/shift/FF/sta.tsv``).

What was not run
================

- ``make formal``, ``make model`` and ``make survivors`` were not run again.
  The flags are in ``cmb_csr``, which none of them covers, and the
  survivors' modules (``cmb_scheduler``, ``cmb_sync``) did not change.
- The bench on the final netlist is sign-off's ``gatesim`` (24 items at each
  grade). Sign-off's ``rtl`` and ``equiv`` checks stand for the retired
  ``make equiv-routed``; the project's own checker was not run on the release
  layout.
- ``cells_removed`` 2 in the ``frozen`` check was not traced. Base layers,
  pins and outline show 0 changes, and both netlists hold the same 128,645
  instances.
- No further seeded DRC runs were made on the metal layers; sign-off's own
  ``drc`` passed at both grades.
- The budget used wires estimated from placement. For setup it read every
  row worse than the routed layout (by up to 20 ps), but for hold at FF five
  rows were up to 2.7 ps better in the estimate than measured, so the
  estimate is not a bound.

Release 1.4.1: the 1.6 GHz record
=================================

Release 1.4's sign-off at 1.6 GHz ran eleven bench runs, not twelve. The
grade's design description, ``design_1600.json``, is written from
``design.json`` by ``scripts/grade_design.py``, and the committed copy had
not been written again when release 1.4 added ``+test=flags``, so
``signoff/release14_1600.txt`` shows 15 bench items and 22 gatesim items
against 16 and 24 at 1.5 GHz. The layout was not in question, but the record
was. The copy is now written again, and ``make check-generated``, the first
step of ``make test``, compares it and every other generated description with
its generator. On release 1.4's stale copy it stopped:

::

    python3 scripts/grade_design.py --check
    design_1600.json differs from what scripts/grade_design.py writes from design.json
    make: *** [Makefile:239: check-generated] Error 1

With the flags run in, the 1.6 GHz bench fails it. The run's ``sweep_clear``
writes ``CLEAR`` and sends a drop a set number of ``clk`` edges after a
reference edge, and expects exactly one offset to meet the clear. At 1.5 GHz
the two clocks stand at almost exactly 2 to 1, and the ``CLEAR`` always
reaches the core seven edges after the reference. At 625 ps the ratio is 2.13,
and the request crosses three or four ``clk`` edges after the reference
depending on the phase, which the bench's 60 to 600 ps window does not pin.
Offsets 4 and 5 then both meet the clear (``4:10 5:10``, flag and counter),
and the run fails. A trace of both offsets at both periods showed the
``CLEAR`` and the drop in the same cycle each time, with the flag set and the
counter at 0, which is the interface's outcome for that meeting, and no cycle
of the run at either period in which a flag disagreed with its counter. The
design is right and the bench's timing assumption is not. The bench is locked,
so the run is listed in ``tb/pending`` at both 1.6 GHz levels, together with
coverage and mutants, which need every run to pass and are measured at
1.5 GHz on the same RTL.

The rerun also settled the ``frozen`` check's ``cells_removed`` 2. The two
cells are the revision ties that release 1.4 frees,
``u_revision.g_bit[0].u_high`` and ``u_revision.g_bit[1].u_low``. The change
list broke their outputs and gave them no net, so the final netlist wrote
them with no connection at all, and the check counted them as removed. Every
unused tie of the base drives a net of its own with no load, so the change
list now gives each freed tie one (``eco14_revision_0_free``,
``eco14_revision_1_free``), and the metal-only stage refuses a list that
leaves any pin on no net. The DEF gains the two nets and nothing else, and
the GDS is the same layout (klayout's layout comparison finds no difference).
The GDS is now written without time stamps, so a DEF always gives the same
bytes.

Commit cef3598 was cloned with an empty ``build/``. ``make base`` built the
release 1.3 tree and matched its fingerprint (``fdb4b678...``), and
``make gds`` gave the release DEF ``f00e32a5...``, byte for byte the working
build's, and the GDS ``14943057...``, which a second write of the same DEF
repeats. ``make signoff`` then gave:

::

    SIGNOFF PASS prairie_cmb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN prairie_cmb_1600 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

``frozen`` now reports ``cells_removed`` 0, with 0 changes of base layers,
pins and outline and 42 nets rerouted. At 1.6 GHz the bench has 16 items and
gatesim 24, and only the ``flags`` items fail (``signoff/release141_make.txt``,
``release141_1600_make.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - 1.6 GHz, ``prairie_cmb_1600``
     - release 1.4 record
     - release 1.4.1 rerun
   * - bench items
     - 15 (no ``flags``)
     - 16, ``flags`` listed
   * - gatesim items
     - 22
     - 24, ``flags`` on both netlists listed
   * - setup at SS
     - +11.1 ps
     - +11.1 ps
   * - hold at FF
     - +6.5 ps
     - +6.5 ps
   * - total power on the workload (TT)
     - 159.3 mW
     - 159.3 mW
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, the listed ``flags`` items

In the same clone, ``signoff run --release`` at 1.6 GHz, with its own
``--out``, failed only on the listed items, since the release bars take no
open item (``signoff/release141_1600.txt``):

::

    SIGNOFF FAIL prairie_cmb_1600 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

``signoff run --record`` at 1.6 GHz then wrote its 17 figures to
``runs/signoff.csv`` (SIGNOFF OPEN on the same four items), and they equal
release 1.4's rows, so the file is unchanged. Every project check and view
check passed at both grades in the clone (``signoff/release141_checks.txt``).
Release 1.4's 1.6 GHz grade is therefore not signed off: its layout, timing,
power and every other check pass, and the bench's ``flags`` run stays open
until the locked bench is corrected. Release 1.4.1 is declared on commit
cef3598, with the layout of release 1.4 and these records.
