====
Runs
====

One row for each layout run that decided something. Slacks are the flow's
own reports at the slow corner (setup) and fast corner (hold) unless the row
names sign-off. Overflow counts global-route cells over capacity, DRC counts
the router's violations, and area is the placed standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 10 10 10 10

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial
     - placement
     - -24.0
     - -48.6
     - n/a
     - n/a
     - n/a
     - 10,533
   * - route1
     - detailed route
     - +10.5 (global route)
     - 0
     - +7.0
     - 13
     - 24
     - 9,046
   * - route2
     - GDS
     - +30.0
     - 0
     - -15.0
     - 0
     - 0
     - 9,046
   * - full1
     - sign-off
     - +14.8
     - 0
     - +0.5
     - 0
     - 0
     - 9,046
   * - full2
     - sign-off
     - +8.7
     - 0
     - +6.3
     - 0
     - 0
     - 9,100
   * - full3
     - sign-off, PASS
     - +8.7
     - 0
     - +6.3
     - 0
     - 0
     - 9,100
   * - clean
     - ``make signoff``, PASS
     - +8.7
     - 0
     - +6.3
     - 0
     - 0
     - 9,100
   * - release-try
     - sign-off ``--release``, PASS
     - +8.7
     - 0
     - +6.3
     - 0
     - 0
     - 9,100
   * - release
     - ``make signoff``, PASS
     - +8.7
     - 0
     - +6.3
     - 0
     - 0
     - 9,100
   * - release
     - sign-off ``--release``, PASS
     - +8.7
     - 0
     - +6.3
     - 0
     - 0
     - 9,100
   * - drc seeds 1 to 13
     - sign-off ``drc`` only, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 9,100
   * - g16_first
     - release 1.0 at 625 ps, sign-off timing, FAIL
     - -33.0
     - -2,797
     - +6.3
     - 0
     - 0
     - 9,100
   * - grade-a
     - layout at 625 ps, sign-off timing, PASS
     - +7.3
     - 0
     - +5.0
     - 0
     - 0
     - n/a
   * - grade-b
     - fill port change, sign-off timing, PASS
     - +12.0
     - 0
     - +5.8
     - 0
     - 0
     - n/a
   * - eco-release
     - ECO on the release route, sign-off slack, PASS
     - +4.5
     - 0
     - +7.4
     - n/a
     - 0
     - n/a
   * - grade-nortl
     - sign-off at 1.6 GHz, PASS
     - +4.8
     - 0
     - +7.5
     - 0
     - 0
     - 9,120
   * - grade-rtl
     - sign-off at 1.6 GHz, FAIL (crossings)
     - +11.4
     - 0
     - +8.9
     - 0
     - 0
     - 9,123
   * - grade-chains
     - sign-off at 1.6 GHz, PASS; check-lef FAIL
     - +6.6
     - 0
     - +7.1
     - 0
     - 0
     - 9,128
   * - grade-final
     - sign-off at 1.6 GHz, PASS
     - +16.8
     - 0
     - +7.9
     - 0
     - 0
     - 9,138
   * - release11
     - ``make signoff``, both grades, PASS
     - +42.5, +16.8
     - 0
     - +7.9
     - 0
     - 0
     - 9,138
   * - release11
     - sign-off ``--release``, both grades, PASS
     - +42.5, +16.8
     - 0
     - +7.9
     - 0
     - 0
     - 9,138
   * - spares-a
     - GDS; sign-off FAIL (netlist unreadable), spare check FAIL
     - +8.6
     - 0
     - +7.4
     - 0
     - 0
     - not kept
   * - spares-b
     - GDS; spare check PASS
     - +8.6
     - 0
     - +7.5
     - 0
     - 0
     - not kept
   * - r12-base
     - sign-off, both grades, PASS (1.5 GHz record moved, then recorded)
     - +55.9, +14.2 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 9,259
   * - release12
     - ``make signoff``, both grades, PASS
     - +55.9, +14.2
     - 0
     - +7.4
     - 0
     - 0
     - 9,259
   * - release12
     - sign-off ``--release``, both grades, PASS
     - +55.9, +14.2
     - 0
     - +7.4
     - 0
     - 0
     - 9,259
   * - metal-revision
     - metal-only build, sign-off 1.5 GHz (17 checks) and 1.6 GHz (9), PASS
     - +55.9, +14.2 (sign-off)
     - 0
     - +7.4 (sign-off)
     - n/a
     - 0
     - 9,259
   * - metal-spare
     - metal-only build, sign-off 1.5 GHz (17 checks) and 1.6 GHz (9), PASS
     - +55.9, +14.2 (sign-off)
     - 0
     - +7.4 (sign-off)
     - n/a
     - 0
     - 9,259
   * - h1
     - GDS on release 1.2's netlist, chains by branch and hold delay cells; sign-off slack and power at 1.6 GHz, PASS
     - +13.8 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 0
     - not kept
   * - f13b
     - GDS with the local gates; check-clock FAIL (pair bound 60.9 ps)
     - +10.2
     - 0
     - +8.6
     - 0
     - 0
     - not kept
   * - f13c
     - GDS, local gates copied to their clusters; check-clock FAIL (63.9 ps)
     - +6.4
     - 0
     - +8.7
     - 0
     - 0
     - not kept
   * - f13d
     - GDS, as f13c with the tree in SLVT; check-clock PASS (53.1 ps)
     - +9.1
     - 0
     - +7.2
     - 0
     - 0
     - not kept
   * - r13a
     - GDS with area-covering spares; sign-off 1.5 GHz PASS but the record, all project checks PASS, power goal missed by 0.04 mW
     - +43.4, +11.0 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 8,712
   * - r13-base
     - GDS with power recovery; sign-off, both grades, PASS (recorded)
     - +44.0, +11.1 (sign-off)
     - 0
     - +6.5 (sign-off)
     - 0
     - 0
     - 8,691
   * - release13
     - ``make signoff``, both grades, PASS
     - +44.0, +11.1
     - 0
     - +6.5
     - 0
     - 0
     - 8,691
   * - release13
     - sign-off ``--release``, both grades, PASS
     - +44.0, +11.1
     - 0
     - +6.5
     - 0
     - 0
     - 8,691
   * - metal13-revision
     - metal-only build on release 1.3, sign-off 1.5 GHz (17 checks) and 1.6 GHz (9), PASS
     - +43.9, +11.1 (sign-off)
     - 0
     - +6.5 (sign-off)
     - n/a
     - 0
     - 8,691
   * - metal13-spare
     - metal-only build on release 1.3, sign-off 1.5 GHz (17 checks) and 1.6 GHz (9), PASS
     - +43.6, +11.1 (sign-off)
     - 0
     - +6.5 (sign-off)
     - n/a
     - 0
     - 8,691
   * - release14
     - metal-only build on the release 1.3 base, ``make signoff``, both grades, PASS
     - +45.1, +11.1 (sign-off)
     - 0
     - +6.5 (sign-off)
     - n/a
     - 0
     - 8,691
   * - release14
     - sign-off ``--release``, both grades, PASS
     - +45.1, +11.1
     - 0
     - +6.5
     - n/a
     - 0
     - 8,691
   * - release141
     - release 1.4's layout with the freed ties on nets, ``make signoff``: 1.5 GHz PASS, 1.6 GHz OPEN (listed ``flags`` run)
     - +45.1, +11.1 (sign-off)
     - 0
     - +6.5 (sign-off)
     - n/a
     - 0
     - 8,691
   * - release141
     - sign-off ``--release`` at 1.6 GHz, FAIL on the listed ``flags`` run only
     - +11.1
     - 0
     - +6.5
     - n/a
     - 0
     - 8,691
   * - compact1
     - compact derivative, target density 0.72, stopped at power recovery
     - +6.6 (global route), -0.72 after ECO
     - -0.7
     - +7.2
     - 1 edge, 1 track
     - 0
     - 8,561
   * - compact2
     - compact derivative, target density 0.75 and rail-end straps, GDS; sign-off 1.5 GHz PASS, 1.6 GHz OPEN (listed ``flags`` run)
     - +7.0 (global route), +7.2 after ECO; +52.8 (sign-off, 1.5 GHz)
     - 0
     - +6.9
     - 1 edge, 1 track
     - 0
     - 8,756
   * - release20
     - clean clone, ``make signoff`` at four levels: both 1.5 GHz PASS, both 1.6 GHz OPEN (listed ``flags`` run)
     - compact +52.8, +11.1; release 1.4 +45.1, +11.1 (sign-off)
     - 0
     - +6.9, +6.5 (sign-off)
     - n/a
     - 0
     - 8,756; 8,691
   * - release20
     - sign-off ``--release`` at four levels: both 1.5 GHz PASS, both 1.6 GHz FAIL on the listed items only
     - as above
     - 0
     - as above
     - n/a
     - 0
     - 8,756; 8,691
   * - release201
     - clean clone of the bench correction, release 2.0's layouts byte for byte, ``make signoff`` at four levels: all four PASS
     - release 1.4 +45.1, +11.1; compact +52.8, +11.1 (sign-off)
     - 0
     - +6.5, +6.9 (sign-off)
     - n/a
     - 0
     - 8,691; 8,756
   * - release201
     - sign-off ``--release`` at four levels: all four PASS
     - as above
     - 0
     - as above
     - n/a
     - 0
     - 8,691; 8,756
   * - full21
     - full-mask ``prairie_cmb`` of release 2.1's RTL in release 1.0's outline, twice: the power recovery's check stopped both (16 offenders at 25.16 ps)
     - +9.82 (flow, 625 ps, before recovery)
     - 0
     - +7.80
     - 13 in the recovery's first incremental route, rerouted
     - 0
     - n/a
   * - release21
     - clean clone of release 2.1 (recovery with up to ten final rounds), both layouts as the working build, ``make signoff`` at four levels: all four PASS
     - ``prairie_cmb`` +50.0, +16.0; compact +44.0, +11.6 (sign-off)
     - 0
     - +7.7, +8.2 (sign-off)
     - n/a
     - 0
     - 8,709; 8,675
   * - release21
     - sign-off ``--release`` at four levels: all four PASS
     - as above
     - 0
     - as above
     - n/a
     - 0
     - 8,709; 8,675
   * - full22
     - release 2.1's ``prairie_cmb`` rebuilt from 133263d: DEF byte for byte release 2.1's; the recovery moved ``link_meta`` and ``link_down`` from LVT to RVT
     - n/a
     - 0
     - +8.85 (recovery check)
     - n/a
     - 0
     - n/a
   * - release22
     - clean clone of release 2.2's RTL (``u_link_sync``), both layouts as the working build; ``--release`` stopped on the record (wire length 4% under); ``--record`` at four levels
     - ``prairie_cmb`` +38.7, +11.1; compact +46.1, +11.1 (sign-off)
     - 0
     - +7.2, +6.8 (sign-off)
     - n/a
     - 0
     - 8,675; 8,680
   * - release22
     - ``make signoff SIGNOFF_FLAGS=--release`` on b8a31a1 at four levels: all four PASS, every project check passed
     - as above
     - 0
     - as above
     - n/a
     - 0
     - 8,675; 8,680

Generated files
===============

Every committed file that a script writes is written again and compared in
CI: ``design_1600.json`` (``scripts/grade_design.py``), the bench cases in
``tests/cases`` (``model/gen_cases.py``) and the survivors' table
``formal/survivors/lead_spread.svh`` (``lead_spread.py``) by ``make
check-generated``, the first CI step, and the fingerprints of both layouts
(``scripts/fingerprint.py``) by ``make check-generated-layout`` once both
layouts are built. Five are not compared, because no target builds the
layout they come from: the release 1.0 pin table ``flow/pins_release10.txt``
(``scripts/record_pins.py`` on release 1.0's routed DEF), the fingerprints of
release 1.2's and release 1.3's bases and of release 2.0's derivative
(``flow/fingerprint_release12.txt``, ``fingerprint_release13.txt`` and
``fingerprint_compact20.txt``), and release 1.4's scan stitches
(``flow/release14_scan.txt``), which commit 721638e compares. The
hand-off SDCs and views are written into ``build/`` and never committed.

Records
=======

- ``first_synthesis.rst``: size by unit and the choice of ``LANES``.
- ``first_layout.rst``: the trial placement and the routes that set the
  SRAM placement grid and gaps.
- ``signoff_full2.rst``: the first whole sign-off runs, up to the pass of
  ``full3``.
- ``checks.rst``: the project's own checks on the ``full2`` layout, and the
  bad inputs each was seen to fail on.
- ``views.rst``: the hand-off views and their match with sign-off timing.
- ``policy.rst``: the scheduler policy simulation that set the FIFO depth.
- ``release.rst``: release 1.0 from a clean checkout, the worst paths, the
  DRC windows of further seeded runs and the proofs of two surviving mutants.
- ``grade_1600.rst``: the 1.6 GHz grade, from the first timing of release 1.0
  at 625 ps to the layout that signs off at both grades, and the ECO stage.
- ``release11.rst``: release 1.1 from a clean checkout, at both grades.
- ``release12.rst``: release 1.2's base with spare cells, closed at both
  grades, against release 1.1, with its worst paths and the seeded DRC runs.
- ``eco_metal.rst``: the metal-only ECO stage, its two test changes and the
  bad inputs it stops on.
- ``power_breakdown.rst``: release 1.2's standard-cell power by class, unit
  and hold-buffer endpoint, before any change of release 1.3.
- ``release13.rst``: release 1.3's base with local clock gates, hold repair at
  its cause, power recovery and spares that cover area, against release 1.2.
- ``scan14.rst``: the scan stitches of release 1.4's flag flops, chosen by
  clock arrival and hold at FF, and the scan checks reading the change list.
- ``release14.rst``: release 1.4, the sticky drop flags as a metal-only
  release of release 1.3, with the path budget beside the measured slack.
- ``release20.rst``: release 2.0, the compact derivative: the outline, the
  floorplan runs that decided it, and the derivative against release 1.4 and
  a full-mask build of the same RTL in release 1.0's outline.
- ``release201.rst``: release 2.0.1, the bench's CLEAR sweep corrected for
  any clock ratio, its bad inputs, sign-off at all four levels and CI's
  steps side by side.
- ``release21.rst``: release 2.1, the slave's link reset read through two
  flops, the sweep that shows the fault and its mend, both views built
  full-mask, the power recovery's final rounds, and sign-off at all four
  levels.
- ``release22.rst``: release 2.2, the slave's link reset synchronizer behind
  ``cmb_sync``, what release 2.1's recovery did to the two flops, the
  synchronizer rule check, both views built full-mask, the record renewed,
  and sign-off at all four levels.
- ``release_notes.rst``: releases 1.1 to 2.2, each with its changes, build,
  figures and open items.
