=============
Release notes
=============

Prairie-CMB has been released in release 1.0's outline as ``prairie_cmb``
since release 1.0, and from release 2.0 also as the compact derivative,
``prairie_cmb_compact``. The releases from 1.1 to 2.2 follow, oldest first.
Each names its release commit and the run whose figures it gives, and keeps
the open items and caveats that it carried. Release 1.0 is recorded in
``runs/release.rst``, and every run named here has a row in ``runs/runs.rst``.

Release 1.1
===========

Changes
-------

Release 1.1 adds the 1.6 GHz speed grade to the same macro. The layout is
built for 625 ps with a post-route ECO stage and signs off at both grades.
One RTL change was made, in the fill port, with the reason from the reports
of the first timing of release 1.0 at 625 ps (``doc/design_review.rst``,
G2). No stage boundary moved. Every project check ran at both grades, and
each hand-off SDC at each grade matches sign-off's timing endpoint by
endpoint, shift mode included. The LEF equals release 1.0's outline and 827
pins. The first timing at 625 ps, sorted by class, the closure runs and the
ECO stage are in ``runs/grade_1600.rst``.

Release build
-------------

Release commit 465700a, run ``release11`` (``runs/release11.rst``). The
commit was cloned into a new folder with an empty ``build/`` and signed off
there with ``THREADS = 8``. The routed DEF of ``make signoff`` is that of
``grade-final`` byte for byte (SHA-256 ``ba1c6085...``). Sign-off gave
SIGNOFF PASS with 29 checks passed in each configuration and the record of
``runs/signoff.csv`` compared, and all thirteen project checks passed.
``signoff run --release`` for each grade on the same build gave SIGNOFF PASS
with 29 checks passed, nothing left out and ``release`` set in the report,
and ``signoff/pending`` was empty (``runs/signoff/release11*.txt``). A CI run
(``.ci/run``, ``make test``) in another clean clone of the same commit, with
an empty ``HOME``, gave ``test: 8 passed, 0 failed``.

Figures
-------

The first four rows are those of run ``release11``, which are the figures of
``grade-final`` (``runs/release11.rst``). The rest are release 1.1's column
in ``runs/release12.rst``, section Against release 1.1, taken from the records
of the same layout (``runs/release11.rst``, ``runs/grade_1600.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - release 1.1
   * - setup in ``func`` at SS, 1.5 and 1.6 GHz
     - +42.5, +16.8 ps
   * - hold at FF
     - +7.9 ps
   * - cells after synthesis
     - 51,695, against the ceiling of 104,000
   * - ``die_area_um2``
     - 31,335, against its goal
   * - placed cells
     - 60,518
   * - placed cell area, utilization
     - 9,138 um\ :sup:`2`, 68.8%
   * - clock insertion, spread over all sinks, pair bound
     - 250.6, 19.4 (10,835 sinks), 55.1 ps
   * - idle standard-cell power, 1.5 GHz
     - 7.8% (4.44 of 56.62 mW)
   * - idle standard-cell power, 1.6 GHz
     - 7.8% (4.72 of 60.40 mW)
   * - SLVT share
     - 10.4%
   * - static IR drop (estimate), 1.5 and 1.6 GHz
     - 1.79%, 1.91%
   * - power on the workload (TT), 1.5 and 1.6 GHz
     - 155.2, 165.5 mW
   * - shift setup at SS, 1.5 and 1.6 GHz
     - +446, +404 ps

The worst paths of each grade are those of ``grade-final``, since the layout
is the same (``runs/grade_1600.rst``, section Worst paths of the grade).

Open items and caveats
----------------------

- The DRC deck ran on its 64 of the die's 320 windows in each run. No
  further seeded DRC runs were made on this layout, unlike release 1.0.
- The CI run ran beside the release build, so its 33 minutes say little about
  its time alone.

Release 1.2
===========

Changes
-------

Release 1.2 is a new base of the same macro, outline and pins, with 678
spare cells in 41 clusters and a metal-programmable revision field, closed
again at both grades from synthesis. It also carries the descriptor link
change of review row G7 (``doc/design_review.rst``). The flow inserts the
clusters after the incremental global placement that follows scan stitching,
so spare flops never join a chain. The three builds that led to the base
(``spares-a``, ``spares-b`` and ``r12-base``) are in ``runs/release12.rst``,
section Closure with the spares. The metal-only ECO stage that uses the
spares, its two test changes and the bad inputs it stops on are recorded in
``runs/eco_metal.rst``.

Release build
-------------

Release commit 69302ec, run ``release12`` (``runs/release12.rst``, section
Release build). The commit was cloned into a new folder with an empty
``build/`` and built there with ``THREADS = 8``. The routed DEF of ``make
signoff`` equals that of ``r12-base`` byte for byte (SHA-256
``1c864f57...``), so ``scripts/fingerprint.py`` finds it equal to the
committed fingerprint. Both configurations gave SIGNOFF PASS with 29 checks
passed and the record compared, and every project check passed at both
grades, scan shift with the 104 spare flops named as the exception.
``signoff run --release`` for each grade on the same build gave SIGNOFF PASS
with 29 checks passed, nothing left out and ``release`` set in the report,
and ``signoff/pending`` was empty (``runs/signoff/release12*.txt``). The two
metal-only test changes were then built on the same clean build.

Figures
-------

From the sign-off runs and project checks of ``r12-base``, which the release
build repeats byte for byte (``runs/release12.rst``, section Against release
1.1).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - release 1.2
   * - setup at SS, 1.5 and 1.6 GHz
     - +55.9, +14.2 ps
   * - hold at FF, both grades
     - +7.4 ps
   * - cells after synthesis, placed cells
     - 51,866, 62,207
   * - placed cell area, utilization
     - 9,259 um\ :sup:`2`, 69.2%
   * - spare cells (ties besides)
     - 678 in 41 clusters
   * - clock insertion, spread over all sinks, pair bound
     - 248.8, 21.4 (10,935 sinks), 56.9 ps
   * - idle standard-cell power, 1.5 GHz
     - 8.0% (4.54 of 56.73 mW)
   * - idle standard-cell power, 1.6 GHz
     - 8.0% (4.83 of 60.53 mW)
   * - SLVT share
     - 10.6%
   * - static IR drop (estimate), 1.5 and 1.6 GHz
     - 2.00%, 2.14%
   * - power on the workload (TT), 1.5 and 1.6 GHz
     - 155.3, 165.7 mW
   * - shift setup at SS, 1.5 and 1.6 GHz
     - +450, +408 ps

The clock check counts 100 more sinks than in release 1.1, and the spread
rose by 2 ps. The spare cells' leakage lifts the idle share by 0.2 points.
Thirteen seeded ``drc`` runs on the GDS of ``r12-base`` checked 225 distinct
windows with the sign-off run, against 224 on release 1.0, and none had a
marker in a judged rule (``runs/release12.rst``, section DRC over more of the
die).

Open items and caveats
----------------------

- The IR drop rose by 0.2 points at the same power. Release 1.2's record did
  not trace its cause, and the figure stands as measured. Release 1.3's IR
  trace later put the rise on one leaf clock buffer (``runs/release13.rst``,
  section IR drop).
- Of the 95 windows that no DRC run checked, 92 lie mostly over an SRAM, a
  black box that the deck sees only by its LEF pins, and three lie in the
  channels and the centre column.

Release 1.3
===========

Changes
-------

Release 1.3 is a new full-mask base that lowers the standard-cell power by
local clock gates, hold repair at its cause and a recovery step on the routed
layout, with spare clusters that cover area. It keeps release 1.0's outline
and pins, the function cycle for cycle under the locked bench, and ``ID`` at
0x434D0104. The breakdown of release 1.2 that the measures rest on is in
``runs/power_breakdown.rst``, and the builds from ``h1`` to ``r13-base`` are
in ``runs/release13.rst``, section Closure. From release 1.2 to
``r13-base`` the measures changed sign-off's standard-cell power at 1.6 GHz
by -6.38 mW, against the specification's estimate of -5.4 mW at 1.5 GHz,
whose shares are the same at 1.6 GHz (``runs/release13.rst``, section
Estimates against measured savings).

Release build
-------------

Release commit 5f2da9f, run ``release13`` (``runs/release13.rst``, section
Release build). The commit was cloned with an empty ``build/``. ``make gds``
ran there first, at commit 13c233d, three commits earlier, which differ only
in records, the breakdown and IR-trace scripts and the Makefile's targets for
them. ``make signoff`` after the pull of the release commit rebuilt nothing,
since every stage's inputs matched by content.

- ``make signoff`` gave SIGNOFF PASS for both configurations, 29 checks each
  with the record compared, and every project check passed at both grades.
  The routed DEF (``fdb4b678...``) is byte for byte that of ``r13-base`` and
  matches ``flow/fingerprint_release13.txt``.
- ``signoff run --release`` for each grade, with its own ``--out``, gave
  SIGNOFF PASS for both, with release set and nothing not run
  (``runs/signoff/release13*.txt``).
- ``make metal-tests`` and ``make metal-bad`` on the same clean build: both
  test changes kept the base layers, pins and outline, proved equal to their
  patched RTL and passed 17 checks at 1.5 GHz and 9 at 1.6 GHz, and both bad
  inputs stopped the stage (``runs/eco_metal.rst``).
- Thirteen seeded ``drc`` runs on the working build's GDS of ``r13-base``,
  whose routed DEF the release build repeats byte for byte, checked 224 of
  the 320 windows with the sign-off run, and none had a judged marker.

Figures
-------

From the sign-off runs and project checks of ``r13-base``, which the release
build repeats byte for byte (``runs/release13.rst``, section Against release
1.2). Power is at TT on the workload.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - release 1.3
   * - standard cells, power check, 1.5 and 1.6 GHz
     - 50.63, 54.02 mW (-10.8%, -10.8%)
   * - standard cells, sign-off, 1.5 and 1.6 GHz
     - 50.29, 53.64 mW
   * - idle standard cells, power check
     - 4.21, 4.48 mW (8.3%)
   * - setup at SS, 1.5 and 1.6 GHz
     - +44.0, +11.1 ps
   * - hold at FF, both grades
     - +6.5 ps
   * - cells after synthesis, placed cells
     - 47,184, 55,634
   * - placed cell area, utilization
     - 8,691 um\ :sup:`2`, 67.3%
   * - clock insertion, spread over all sinks, pair bound
     - 222.2, 22.3, 50.4 ps
   * - clock gates
     - 4 root gates, 38 local gates and 244 copies
   * - SLVT share
     - 9.4%
   * - static IR drop (estimate), 1.5 and 1.6 GHz
     - 1.63%, 1.73%
   * - spares
     - 730 in 38 clusters (1.33%)
   * - units' registers within 16 um of a cluster on their branch
     - 96.2% to 100%, any cluster

The worst setup path at 1.5 GHz is the port budget of a scan input
(``scan_in[10]``, +44.0 ps), and the lanes' paths follow at +52.7 ps. Shift
setup at SS is +452.3 ps at 1.5 GHz and +410.6 ps at 1.6 GHz
(``runs/release13.rst``, section Worst paths).

Open items and caveats
----------------------

From ``runs/release13.rst``, section Not run or open, and the record's own
notes:

- ``make equiv-routed`` gave no answer (exit 2) on the routed netlist: 1,204
  registers behind the tree builder's copies of the local gates found no
  partner, with copies of gates allowed, with library gates read as enables
  and with the reset named. ``make equiv`` proves the synthesized netlist, and
  sign-off's ``equiv`` passes on the routed netlist at both grades.
- The local gates' cycle-for-cycle equality rests on the bench (eleven logs
  identical to those before the change) and on the enables being the old
  load conditions. A proof against the old RTL gave no answer.
- ``desc_out_row[6]`` keeps 31.24 ps at 625 ps after recovery, 0.01 ps under
  the margin, moved by the router with no changed cell near it.
- The spares' own cost and that of the new placement they brought are not
  separated, and the rise of the SRAM address and enable hold class and the
  397 remaining stitch delay cells were not traced.
- Register internal power and output switching rose by 0.8 mW, which was not
  traced.
- ``make formal``, ``make model`` and ``make survivors`` were not run again,
  since their modules did not change.
- CI (``.ci/run``) was not rehearsed in a clean clone before landing. Its
  equivalence step now runs ``make equiv`` and sign-off's ``equiv``, tried on
  the working build (both passed).

Release 1.4
===========

Changes
-------

Release 1.4 is the first functional metal-only release. Its base is release
1.3 exactly as released, and the change uses 13 spare cells of clusters 2
and 6 and new wiring on 44 nets, and changes no cell. Both grades sign off on
the one metal-only layout under ``signoff/prairie_cmb.toml`` and
``signoff/prairie_cmb_1600.toml``, with ``[frozen]`` against the base.

Release 1.4 adds two sticky flags to ``STATUS``. ``FILL_DROPPED`` (bit 10)
is set by every fill beat dropped into a full tile and ``DESC_DROPPED``
(bit 11) by every descriptor dropped at a full queue, whatever ``COUNT_EN``
is, so a drop can no longer go unseen behind a stopped or wrapped counter.
Writing 1 to ``CLEAR`` bit 2 or 3 clears the flag with its counter, a drop in
the cycle of the clear leaves the flag set, core reset clears both, and the
AXI4-Lite reset and reads leave them. ``ID`` reads 0x434D0204, with
``ID[15:8]`` moved to 0x02 by metal.

Since release 1.3:

- ``rtl/``, the model, the bench (a twelfth run, ``flags``) and
  ``design.json`` hold release 1.4. The layout is built from release 1.3's
  own tree (``make base``), so the base is never a full-mask build of the
  new RTL, and a checkout without that commit stops with a message.
- The change list (``flow/release14_logic.txt``, ``flow/release14_scan.txt``)
  uses 13 spares of clusters 2 and 6. Each flag is a spare flop on the free
  ``clk`` branch behind one ``OAI22``, and each read-data bit enters the
  answer register through the term that held it while idle, so no existing
  read-data path gained a cell (``runs/release14.rst``).
- ``scripts/eco_budget.tcl`` times a change list on the base before it is
  used, and measures it on the built layout. Every new and tapped path kept
  positive slack in the budget and measures at least +28.9 ps at 625 ps
  (setup) and +21.4 ps at FF (hold).
- Both flag flops join a shortest ``clk`` chain by metal
  (``scripts/scan_stitch.tcl``, ``runs/scan14.rst``), and the floorplan check
  (``make check-chains``) and the scan shift test read the change list.
- ``make equiv-routed`` and the two metal-only test changes are retired. The
  release's change list holds both test cases, and sign-off's ``rtl`` and
  ``equiv`` checks stand for the routed-netlist proof.
- The layout picture marks the spares in use.

Release build
-------------

Release commit 6213a7d, run ``release14`` (``runs/release14.rst``, section
Release build). The commit was cloned with an empty ``build/``. In the clone,
``make base`` extracted the release 1.3 tree from commit 5f2da9f and built it
from synthesis to GDS, and its routed DEF (``fdb4b678...``) matched the
fingerprint and release 1.3's DEF byte for byte. ``make gds`` applied the
change list, and the release DEF (``e7bec874...``) equals the working
build's. ``make signoff`` gave SIGNOFF PASS for ``prairie_cmb`` and
``prairie_cmb_1600``, 30 checks each (``frozen`` among them), and every
project check passed. ``signoff run --release`` for each grade, each with
its own ``--out``, gave SIGNOFF PASS with the release bars set and no check
left unrun (``runs/signoff/release14*.txt``). ``signoff run --record`` at
each grade in the same clone then renewed ``runs/signoff.csv`` with release
1.4's figures. A second clean clone ran ``.ci/run`` with an empty ``HOME``
beside the release runs and gave ``test: 8 passed, 0 failed`` in 37 min
48 s.

Figures
-------

From the sign-off runs and project checks of the metal-only layout of run
``release14`` (``runs/release14.rst``, section Against release 1.3). Power is
at TT on the workload.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - release 1.4
   * - setup at SS, 1.5 and 1.6 GHz
     - +45.1, +11.1 ps
   * - hold at FF
     - +6.5 ps
   * - shift setup at SS, 1.5 and 1.6 GHz
     - +452, +411 ps
   * - standard-cell power, power check, 1.5 and 1.6 GHz
     - 50.63, 54.02 mW
   * - idle power, 1.5 and 1.6 GHz
     - 4.21, 4.48 mW (8.3%)
   * - total power, sign-off
     - 149.3, 159.3 mW
   * - IR drop, 1.5 and 1.6 GHz (estimate)
     - 1.63%, 1.73%
   * - placed cells, area
     - 55,634, 8,691 um2 (the base's)
   * - cells after synthesis of the RTL
     - 47,918 (the release 1.4 RTL, for ``rtl`` and ``equiv``)
   * - clock insertion, pair bound
     - 222.3, 50.5 ps
   * - scan flops on chains
     - 10,914
   * - ``ID``
     - 0x434D0204
   * - LEF
     - equal to release 1.0's
   * - Liberty against sign-off, port arcs
     - 0.31% worst (SS), 0.30% (TT), 0.16% (FF)
   * - hand-off SDCs against sign-off
     - 0 of 94,262 checks differ (two more scan flops)

Open items and caveats
----------------------

- Release 1.4's own record at 1.6 GHz (commit 6213a7d) ran eleven bench runs,
  because the grade's design description had not been written again for the
  ``flags`` run, so ``runs/signoff/release14_1600.txt`` shows 15 bench items
  and 22 gatesim items against 16 and 24 at 1.5 GHz. Release 1.4.1 put the
  record right.
- ``cells_removed`` 2 in the ``frozen`` check was not traced. Base layers,
  pins and outline show 0 changes, and both netlists hold the same 128,645
  instances. Release 1.4.1 found the cause.
- ``make formal``, ``make model`` and ``make survivors`` were not run again.
  The flags are in ``cmb_csr``, which none of them covers, and the
  survivors' modules (``cmb_scheduler``, ``cmb_sync``) did not change.
- The bench on the final netlist is sign-off's ``gatesim`` (24 items at each
  grade). Sign-off's ``rtl`` and ``equiv`` checks stand for the retired
  ``make equiv-routed``, and the project's own checker was not run on the
  release layout.
- No further seeded DRC runs were made on the metal layers. Sign-off's own
  ``drc`` passed at both grades.
- The budget used wires estimated from placement. For setup it read every
  row worse than the routed layout (by up to 20 ps), but for hold at FF five
  rows were up to 2.7 ps better in the estimate than measured, so the
  estimate is not a bound.

Release 1.4.1
=============

Changes
-------

Release 1.4.1 is the layout of release 1.4 (the first functional metal-only
release, two sticky flags in ``STATUS`` and metal revision 0x02 on the
release 1.3 base) with its 1.6 GHz record put right. One layout is judged
under ``signoff/prairie_cmb.toml`` (1.5 GHz) and
``signoff/prairie_cmb_1600.toml`` (1.6 GHz), each with a ``[frozen]`` check
against the base. Release 1.4's sign-off at 1.6 GHz had run eleven bench
runs, not twelve, because the committed ``design_1600.json`` had not been
written again from ``design.json`` when release 1.4 added ``+test=flags``.
The copy is now written again.

Since release 1.4:

- The change list gives the two revision ties that it frees a load-free net
  each, as every unused tie of the base has, and the metal-only stage refuses
  a list that leaves a pin on no net. Sign-off's ``frozen`` check had counted
  the two as removed cells.
- The GDS is written without time stamps, so one DEF gives one GDS.
- ``make check-generated`` (the first CI step) and ``make
  check-generated-layout`` write every generated file again and compare it:
  the 1.6 GHz design description, the bench cases, the survivors' table, the
  base's fingerprint and the scan stitches.

Once the ``flags`` run is in the 1.6 GHz description, it fails. Its CLEAR
sweep assumes the 2 to 1 clock ratio of 1.5 GHz, and at 625 ps the ratio is
2.13, so offsets 4 and 5 both meet the clear, each with the interface's
outcome.
The design is right and the bench's timing assumption is not. The cause and
the traces are in ``runs/release14.rst``, section Release 1.4.1.

Release build
-------------

Release commit cef3598, run ``release141`` (``runs/release14.rst``, section
Release 1.4.1), built from a clean checkout with an empty ``build/``. ``make
base`` rebuilt release 1.3 from its release commit and matched its
fingerprint (routed DEF ``fdb4b678...``), ``make gds`` applied the change list
(DEF ``f00e32a5...``, byte for byte the working build's, and GDS
``14943057...``, which a second write of the same DEF repeats), and ``make
signoff`` gave SIGNOFF PASS at 1.5 GHz (30 checks, ``frozen`` with 0 changes
and no cell removed) and SIGNOFF OPEN at 1.6 GHz, where the bench's ``flags``
run and the coverage, mutant and gatesim items that need it are listed in
``tb/pending``. Every other check passed at 1.6 GHz, and every project check
passed at both grades. ``signoff run --release`` at 1.6 GHz failed on those
listed items alone. ``signoff run --record`` at 1.6 GHz then wrote its 17
figures, which equal release 1.4's rows, so ``runs/signoff.csv`` is
unchanged. The outputs are in ``runs/signoff/release141*.txt``. The hand-off
views are rebuilt from the metal-only layout, one Liberty model for each
corner, one SDC for each mode at each grade, the LEF (equal to release
1.0's), netlist, SPEF and GDS, each with the check that covers it in
``doc/integration.rst``.

The 1.5 GHz grade is signed off. The 1.6 GHz grade is not, until the locked
bench's ``flags`` run is corrected.

Figures
-------

The figures come from run ``release141`` on commit cef3598, the release
commit, built in a clean clone with an empty ``build/``. Layout figures that
the change does not touch are the base's.

.. list-table::
   :header-rows: 1
   :widths: 26 20 17 17 20

   * - target
     - specification
     - 1.5 GHz
     - 1.6 GHz
     - run
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 666.7 ps, 625 ps
     - setup +45.1 ps
     - setup +11.1 ps
     - sign-off, slack
   * - hold at FF (and SS, TT)
     - no negative slack
     - +6.5 ps
     - +6.5 ps
     - sign-off, slack
   * - scan shift, both clocks at 200 MHz
     - no negative slack
     - setup +452 ps, hold +6.5 ps
     - setup +411 ps, hold +6.5 ps
     - sign-off, slack
   * - sustained workload, random routing
     - at most 18 cycles a token
     - 16.64
     - 16.64
     - bench ``+test=workload``
   * - descriptor to first combined word
     - at most 20 cycles
     - 18
     - 18
     - bench ``+test=latency``
   * - standard-cell power on the workload (TT)
     - at most 51.06 and 54.47 mW (release 1.3's goal)
     - 50.63 mW
     - 54.02 mW
     - ``make check-power``; sign-off gives 50.29 and 53.64 mW
   * - idle standard-cell power
     - at most 15% of full load, and no higher than release 1.2's
     - 8.3% (4.21 of 50.63 mW)
     - 8.3% (4.48 of 54.02 mW)
     - ``make check-power``
   * - placed cell area, spares included
     - no higher than release 1.2's 9,259 um\ :sup:`2`
     - 8,691 um\ :sup:`2`
     - the same
     - sign-off, placement
   * - core clock insertion delay at SS
     - at most 380 ps
     - 222.3 ps
     - 222.3 ps
     - ``make check-clock``
   * - core clock skew at SS
     - at most 60 ps
     - 22.4 ps over all sinks, 50.5 ps as a derated pair bound
     - the same
     - ``make check-clock``
   * - SLVT cells
     - at most 32%
     - 9.4%
     - 9.4%
     - ``make check-vt``
   * - static IR drop per rail
     - at most 3%, SRAMs at 2 and 2.14 mW
     - 1.63% (estimate)
     - 1.73% (estimate)
     - sign-off, ir
   * - outline
     - release 1.0's, 158.328 x 197.910 um
     - the same, 827 pins at release 1.0's places
     - the same
     - ``make check-lef``, ``make check-floorplan``
   * - die area
     - at most 31,335 um\ :sup:`2`
     - 31,335 um\ :sup:`2`
     - 31,335 um\ :sup:`2`
     - sign-off, goals
   * - cells after synthesis of the RTL
     - at most 104,000
     - 47,918
     - 47,918
     - sign-off, size
   * - spare cells
     - 0.8% to 1.5% of placed cells, 90% of every unit's registers within
       16 um of a cluster on their root clock branch
     - 730 (1.33%) in 38 clusters, 13 of them used, at least 96.2% in every unit
     - the same
     - ``make check-spares`` with the change list
   * - metal-only release on the release 1.3 base
     - base layers, pins and outline kept; every check of a base
     - 0 changes, no cell changed or removed, 44 nets rewired
     - the same
     - sign-off, frozen; ``runs/release14.rst``
   * - ``ID`` and the drop flags
     - 0x434D0204; ``STATUS`` bits 10 and 11 as the interface document
     - bench ``+test=flags`` and ``+test=axil`` pass on RTL and netlist
     - ``+test=axil`` passes; ``+test=flags`` fails by the bench's own
       timing at 625 ps and is listed in ``tb/pending``
     - sign-off, bench and gatesim (``release141``)
   * - signal routing layers
     - M1 to M7
     - M2 to M7
     - M2 to M7
     - sign-off, routing
   * - west and east pins, abutment
     - mirrored, no routing between instances
     - 160 of 160 pins join, no short
     - the same
     - ``make check-abutment``
   * - Liberty models against sign-off timing, port arcs
     - within 3%
     - 0.31% worst (SS), 0.30% (TT), 0.16% (FF)
     - the same
     - ``make check-models``
   * - hand-off SDC for each mode against sign-off and the project's constraints
     - same slack at every endpoint
     - 0 of 94,262 endpoint checks differ
     - 0 of 94,262
     - ``make check-sdc``

The layout is release 1.3's, with 55,634 placed cells, spares and their ties
included, two spare flops now holding the flags. Synthesis of the release 1.4
RTL, which sign-off's ``rtl`` and ``equiv`` checks compare with the layout,
gives 47,918 cells (10,922 flip-flops and 42 clock gates). Total power
on the workload is 149.3 mW at 1.5 GHz and 159.3 mW at 1.6 GHz (TT, sign-off),
of which the SRAMs' Liberty and the specification's allowance give 99.1 and
105.7 mW. Both are estimates, since the SRAM model is typical only.

The 1.6 GHz record of release 1.4 against its rerun in release 1.4.1
(``runs/release14.rst``, section Release 1.4.1):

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

Beyond the sign-off runs:

- The SBY proof of the scheduler's arbiter properties (``make formal``), the
  Murphi models (``make model``) and ``make survivors`` cover modules that this
  release did not change, and were not run again.
- Mutants: 29 of 30 caught over all modules and 19 of 20 in control logic,
  with survivors 32 and 93, which are proven to change no output of their
  units (last run on release 1.0; their modules are unchanged). A mutant of
  the new fill flag was drawn and caught. Coverage: 99.4% of lines and 99.1%
  of branches.

Open items and caveats
----------------------

Release 1.4.1 carried these open items and caveats.

- Figures that rest on the SRAM's typical-only model (IR drop, SRAM power,
  paths through the SRAMs) are estimates.
- The project's own equivalence checker gives no answer on the routed
  netlist since release 1.3 (``tools/README.rst``), so it proves only the
  synthesized netlist (``make equiv``). Sign-off's ``rtl`` and ``equiv``
  checks prove the routed one at both grades.
- The bench's ``flags`` run fails at 1.6 GHz by its own timing: its CLEAR
  sweep assumes the 2 to 1 clock ratio of 1.5 GHz, so two offsets meet the
  clear at 625 ps, each with the interface's outcome. The bench is locked, so
  the run, and the coverage and mutants that need it, are listed in
  ``tb/pending`` at both 1.6 GHz levels; coverage and mutants stand on the
  1.5 GHz runs of the same RTL.
- That the local gates move no cycle rests on the bench, whose eleven runs
  give logs identical to those of the RTL before the gates, and on the
  enables being the old load conditions. A proof of the new netlist against
  the old RTL gave no answer.
- One output path, ``desc_out_row[6]``, has 31.24 ps at 625 ps after the
  power recovery, 0.01 ps under the recovery's margin, with no changed cell
  on or near it; the router moved it while rerouting the changed nets.
- The spares and the new placement they brought cost 0.97 mW at 1.6 GHz,
  against 0.3 mW estimated for the spare flops alone; the two are not
  separated. The SRAM address and enable hold class grew by 78 cells and 397
  scan stitches still take a delay cell; neither was traced to a cause.
- The SDC check compares timing, not text. It passed an SDC without the SRAM
  derates, since no endpoint's worst path runs through an SRAM output.
- The layout flow keeps a false path from ``scan_en`` with a written reason
  and no proof or assertion, and the shift hand-off SDCs take no path from
  ``scan_en``, which sign-off holds constant in that mode. Sign-off times both
  modes without either.
- The metal-only stage's scratch session routes the changed nets without
  timing, and holds every other net as special wiring, which keeps the
  layer's spacing but not the clock nets' wider rule. Sign-off's routing
  check holds those nets to the LEF spacing too.
- ``cmb_revision`` is not kept as a module of its own through synthesis, as the
  plan asks. Both ways of keeping it rebuilt the whole design under stricter
  rules and changed the netlist (``tools/README.rst``), so the build stays flat
  and the wrapper's cells and nets are kept by dont-touch instead. They reach
  the layout with their names, and the release's change list moves them.
- No seeded DRC runs beyond sign-off's own ``drc`` were made on release
  1.4's metal. Release 1.3's thirteen seeded runs covered 224 of the 320
  windows on the base (``runs/release13.rst``).
- The change list's budget uses wires estimated from placement, which read
  hold up to 2.7 ps better than the routed layout on five rows; it is not a
  bound, and the measured figures decide.
- The CLEAR write decode that both flags use now also drives a spare buffer,
  which costs the counters' clear paths about 7 ps at 625 ps (from +37.4 to
  +30.0 ps with sign-off's parasitics).
- The high bit of the fill-drop counter (``u_csr.fill_drops[22]``), whose
  mutant survived in earlier releases, is no longer drawn; no test reaches it.

Release 2.0
===========

Changes
-------

Release 2.0 adds the compact derivative, release 1.4's RTL unchanged and
built full-mask in a 150.120 x 187.650 um outline, 89.9% of release 1.0's die,
so that the chip's 112 instances give up about 10% of their area. A chip takes
one of the two views (``prairie_cmb`` and ``prairie_cmb_compact``), which
share ports, function and ``ID`` but not their outline or pin places
(``doc/integration.rst``). The band under the SRAM columns keeps 31 rows at a
placed density of 0.612, the placement target of 0.75 covers the padded
utilization of 0.728, and the power grid adds straps at rail ends and along
the north edge, so no rail runs more than 3.0 um past its last via. The same
stage scripts build both outlines from their input files
(``flow/outline_*.tcl``).

One layout is judged at 1.5 GHz under ``signoff/prairie_cmb_compact.toml``
and at 1.6 GHz under ``signoff/prairie_cmb_compact_1600.toml``, and release
1.4 is built and judged as before, beside it. The outline, the floorplan runs
``compact1`` and ``compact2`` that decided it, and the derivative against
release 1.4 and a full-mask build of the same RTL in release 1.0's outline
are in ``runs/release20.rst``.

Release build
-------------

Release commit 4046786, run ``release20`` (``runs/release20.rst``, section
Release build), built from a clean checkout with an empty ``build/``. Both
layouts were built side by side and matched the working builds byte for byte
(release 1.4 DEF ``f00e32a5...``, compact DEF ``8df63bb5...``). ``make
signoff`` judged all four levels: SIGNOFF PASS under ``prairie_cmb`` (30
checks) and ``prairie_cmb_compact`` (29 checks), SIGNOFF OPEN under both
1.6 GHz levels, open only on the listed ``flags`` items, and every project,
view and floorplan check of both layouts passed. ``signoff run --release``
gave SIGNOFF PASS at both 1.5 GHz levels and failed at both 1.6 GHz levels on
those listed items alone (``runs/signoff/release20*.txt``). CI (``.ci/run``)
was rehearsed in a second clean clone (commit 4857036, the same design files)
with an empty ``HOME``, beside the release runs: all 9 steps passed in 63 min
56 s, within CI's 3-hour limit.

Figures
-------

The figures come from run ``compact2`` (``runs/release20.rst``) on the design
files of commit 4046786, the release commit, built in a clean clone with an
empty ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 26 20 17 17 20

   * - target
     - specification
     - 1.5 GHz
     - 1.6 GHz
     - run
   * - core clock at SS, 0.63 V, 100 C, 5% OCV
     - 666.7 ps, 625 ps
     - setup +52.8 ps
     - setup +11.1 ps
     - sign-off, slack
   * - hold at FF (and SS, TT)
     - no negative slack
     - +6.9 ps
     - +6.9 ps
     - sign-off, slack
   * - scan shift, both clocks at 200 MHz
     - no negative slack
     - setup +446.5 ps, hold +6.9 ps
     - setup +404.8 ps, hold +6.9 ps
     - sign-off, slack
   * - sustained workload, random routing
     - at most 18 cycles a token
     - 16.64
     - 16.64
     - bench ``+test=workload``
   * - descriptor to first combined word
     - at most 20 cycles
     - 18
     - 18
     - bench ``+test=latency``
   * - die area
     - at most 28,200 um\ :sup:`2`
     - 28,170 um\ :sup:`2`
     - 28,170 um\ :sup:`2`
     - sign-off, goals
   * - standard-cell power on the workload (TT)
     - no higher than the same RTL in release 1.0's outline (50.62 and 54.00 mW)
     - 50.15 mW
     - 53.51 mW
     - ``make check-power`` on both builds
   * - idle standard-cell power
     - at most 15% of full load
     - 8.2% (4.11 of 50.15 mW)
     - 8.2% (4.37 of 53.51 mW)
     - ``make check-power``
   * - core clock insertion delay at SS
     - at most 380 ps
     - 214.7 ps
     - 214.7 ps
     - ``make check-clock``
   * - core clock skew at SS
     - at most 60 ps as a derated pair bound
     - 19.1 ps over all sinks, 48.7 ps as a pair bound
     - the same
     - ``make check-clock``
   * - SLVT cells
     - at most 32%
     - 8.2%
     - 8.2%
     - ``make check-vt``
   * - static IR drop per rail
     - at most 3%, SRAMs at 2 and 2.14 mW
     - 1.62% (estimate)
     - 1.73% (estimate)
     - sign-off, ir
   * - rail run past its last via
     - at most 3.0 um
     - 2.916 um (VDD), 2.700 um (VSS)
     - the same
     - ``make compact-check-floorplan``
   * - placement target against padded utilization
     - target at or above it
     - 0.75 against 0.728
     - the same
     - ``make compact-check-floorplan``
   * - spare cells
     - 0.8% to 1.5% of placed cells, 90% of every unit's registers within
       16 um of a cluster on their root clock branch
     - 678 (1.21%) in 35 clusters, at least 97.3% in every unit
     - the same
     - ``make compact-checks`` (check-spares)
   * - recovery margin
     - 31.25 ps at 625 ps on every path it touches
     - worst 31.27 ps after recovery
     - the same
     - the flow's recovery check
   * - ``ID`` and the drop flags
     - 0x434D0204; ``STATUS`` bits 10 and 11
     - every bench run passes on RTL and netlist
     - ``+test=flags`` listed in ``tb/pending``, as for release 1.4
     - sign-off, bench and gatesim
   * - signal routing layers
     - M1 to M7
     - M2 to M7
     - M2 to M7
     - sign-off, routing
   * - ports against release 1.4's abstract
     - the same ports, edges, layers and order
     - 827 ports, west and east at equal offsets, 160 of 160 join
     - the same
     - ``make compact-check-lef``, ``compact-check-abutment``
   * - Liberty models against sign-off timing, port arcs
     - within 3%
     - 0.25% worst (SS), 0.22% (TT), 0.12% (FF)
     - the same
     - ``make compact-check-models``
   * - hand-off SDC for each mode against sign-off
     - same slack at every endpoint
     - 0 of 94,226 endpoint checks differ
     - 0 of 94,226 endpoint checks differ
     - ``make compact-check-sdc``

Open items and caveats
----------------------

Release 2.0 carried every open item of release 1.4.1 for the ``prairie_cmb``
view, and these of its own (with ``runs/release20.rst``, section What was
not run):

- The compact derivative's 1.6 GHz grade is open on the same listed
  ``flags`` run as release 1.4's, so neither 1.6 GHz level is signed off.
  The run, and the coverage and mutants that need it, are listed in
  ``tb/pending``, a fault of the bench's CLEAR sweep at the 2.13 clock ratio
  (``runs/release14.rst``).
- The compact derivative's spares are placed and checked but no metal-only
  change has used them, and no seeded DRC runs were made on it beyond
  sign-off's own (61 of 304 windows at each level).
- The compact derivative's scan stitches take 642 delay cells against 418 on
  release 1.3's base; they were not sorted by cause, and the band's delay
  cells after hold repair were not counted against its rows.
- ``make formal``, ``make model`` and ``make survivors`` were not run, since
  the RTL is release 1.4's, unchanged. The bench, mutants and coverage ran at
  sign-off on the same RTL at 1.5 GHz.
- The IR trace was run at 1.5 GHz only. Sign-off's ``ir`` gives 1.73% at
  1.6 GHz.
- The full-mask build in release 1.0's outline was judged by ``--only`` runs
  (placement, routing, slack, power, ir) and the project's clock, threshold
  voltage, spare and power checks, not by a whole sign-off run.

Release 2.1
===========

Changes
-------

Release 2.1 mends the AXI4-Lite slave's use of the link reset. The slave read
the asynchronously asserted ``rst_link_axi`` as data in registers that the
link reset does not reset, so ``rst_n`` falling alone near an ``s_axi_aclk``
edge could leave a waiting access unanswered, which hangs the register bus,
or answer it twice. ``link_meta`` now samples the reset and every other
register of the slave reads its retimed copy ``link_down``. A waiting access
hit by ``rst_n`` alone is answered SLVERR at the fourth ``s_axi_aclk`` edge
after the pin falls, two edges later than before, and a refused access still
at the first edge after its handshake (Prairie-CMB interface, section
Resets). ``make reset-split`` sweeps the reset across an edge on the slave's
gate netlist with a delay of its own on each register's D pin, and ``make
reset-split-bad`` must fail on the slave before the change. CI runs both.

Both views are full-mask builds of the new RTL. ``prairie_cmb`` keeps release
1.0's outline, pin places and grid, and is no longer release 1.4's metal-only
layout on the release 1.3 base. The metal-only stage and release 1.4's change
lists stay in the tree and run at commit 721638e. The power recovery's final
rounds take back swaps that miss a margin and run up to ten rounds, which
the ``prairie_cmb`` build needed (``runs/release21.rst``, section Layouts).
The documents give twelve sentences more exactly, with no change of
function.

Release build
-------------

Release commit 40d6c8d, run ``release21`` (``runs/release21.rst``). The commit
was cloned with an empty ``build/``, and both layouts, built side by side at
six threads, came out byte for byte those of the working build
(``prairie_cmb`` DEF ``c12e39d8...``, compact DEF ``d1a94013...``). ``make
signoff`` at eight threads gave SIGNOFF PASS at ``prairie_cmb``,
``prairie_cmb_1600``, ``prairie_cmb_compact`` and
``prairie_cmb_compact_1600``, 29 checks each, and every project, view and
floorplan check of both layouts passed. ``signoff run --release`` at each
level on the same build gave SIGNOFF PASS at all four
(``runs/signoff/release21*.txt``). CI was rehearsed in a clean clone of
1890344 with an empty ``HOME``: 9 of 9 steps passed in 29 min 58 s.

Figures
-------

The figures of both views at both grades are in the README's table, from run
``release21`` on commit 40d6c8d. Against release 2.0.1 (run ``release201``),
at 1.5 GHz and then 1.6 GHz:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``prairie_cmb``, 2.0.1 to 2.1
     - ``prairie_cmb_compact``, 2.0.1 to 2.1
   * - setup at SS
     - +45.1 to +50.0 ps, +11.1 to +16.0 ps
     - +52.8 to +44.0 ps, +11.1 to +11.6 ps
   * - hold at FF
     - +6.5 to +7.7 ps
     - +6.9 to +8.2 ps
   * - standard-cell power on the workload (check-power)
     - 50.63 to 50.51 mW, 54.02 to 53.88 mW
     - 50.15 to 49.95 mW, 53.51 to 53.29 mW
   * - static IR drop, worst rail
     - 1.63% to 1.60%, 1.73% to 1.71%
     - 1.62% to 1.79%, 1.73% to 1.91%
   * - placed cells, area
     - 55,634 to 55,934, 8,691 to 8,709 um\ :sup:`2`
     - 56,548 to 55,825, 8,756 to 8,675 um\ :sup:`2`
   * - spares
     - 730 in 38 clusters, 13 used, to 716 in 38, none used
     - 678 in 35 clusters to 680 in 35, none used

Open items and caveats
----------------------

The README lists what is open. Six caveats of release 1.4.1 rested on its
metal-only layout and describe no shipped view now: ``desc_out_row[6]`` at
31.24 ps after recovery, the spares' cost and the two hold classes on
release 1.3's base, the metal stage's untimed scratch routing, no seeded DRC
on release 1.4's metal, the change list's budget from placed wires, and the
spare buffer on the CLEAR decode. Two rest on the RTL and stay: that the
local gates move no cycle rests on the bench, and no test reaches the high
bit of the fill-drop counter (``u_csr.fill_drops[22]``). Neither was looked
at again for release 2.1.

Release 2.2
===========

Changes
-------

Release 2.2 puts the AXI4-Lite slave's link reset synchronizer behind the
``cmb_sync`` wrapper. Release 2.1 had written it in line as ``link_meta`` and
``link_down``, which the layout flow's synchronizer patterns did not match,
so the power recovery took both flops as candidates for a higher threshold
and moved both from LVT to RVT, against its rule that synchronizer flops keep
their flavor. They are now the ``cmb_sync`` instance ``u_link_sync``, with the
same function and cycle counts, and the recovery keeps them in LVT with the
other 14 synchronizer flops. ``make sync-rule`` checks the whole design's
generic netlist for registers outside the wrappers that sample another clock
or copy an asynchronous reset, and matches the recovery's patterns against
the wrappers' flops. ``make sync-rule-bad`` must fail on release 2.1's slave,
on a handshake whose held word loads under an enable of the other clock and
on settings without a pattern. CI runs both.

The interface document gives the SLVERR time of an access accepted in the
first two ``s_axi_aclk`` edges after ``rst_n`` falls alone: the slave still
sees the core ready, forwards it, and answers it with the waiting accesses at
the fourth edge after the fall (the fifth where the fall comes too close
before an edge). The refusal at the first edge after the handshake holds from
the third edge after the fall (the fourth). The specification's section
Clocks and resets gives the same times, and the RTL's behaviour is unchanged.

Both views are new full-mask builds of this RTL in release 2.1's outlines,
pins and grids, with new fingerprints. The sign-off record
(``runs/signoff.csv``) was renewed at all four levels, since the new
``prairie_cmb`` layout's wire length lay 4% under the recorded figure.

Release build
-------------

Release commit b8a31a1, run ``release22`` (``runs/release22.rst``). Commit
6fd7eb5 was cloned with an empty ``build/``, and both layouts, built side by
side at six threads, came out byte for byte those of the working build
(``prairie_cmb`` DEF ``ce8d9fdf...``, compact DEF ``af64bffa...``). The first
sign-off at the release bars stopped at the record check, and the record was
renewed with ``--record`` at all four levels (b8a31a1). ``make signoff
SIGNOFF_FLAGS=--release`` in the clone brought to b8a31a1 gave SIGNOFF PASS
at ``prairie_cmb``, ``prairie_cmb_1600``, ``prairie_cmb_compact`` and
``prairie_cmb_compact_1600``, 28 checks each with ``release`` set, and every
project, view and floorplan check of both layouts passed. The lock check,
not applicable in the clone, passed at all four levels from the working tree
(``runs/signoff/release22*.txt``). CI was rehearsed in a clean clone of
b8a31a1 with an empty ``HOME``: 9 of 9 steps passed in 17 min 37 s.

Figures
-------

The figures of both views at both grades are in the README's table, from run
``release22`` on commit b8a31a1. Against release 2.1 (run ``release21``), at
1.5 GHz and then 1.6 GHz:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``prairie_cmb``, 2.1 to 2.2
     - ``prairie_cmb_compact``, 2.1 to 2.2
   * - setup at SS
     - +50.0 to +38.7 ps, +16.0 to +11.1 ps
     - +44.0 to +46.1 ps, +11.6 to +11.1 ps
   * - hold at FF
     - +7.7 to +7.2 ps
     - +8.2 to +6.8 ps
   * - standard-cell power on the workload (check-power)
     - 50.51 to 50.53 mW, 53.88 to 53.91 mW
     - 49.95 to 50.10 mW, 53.29 to 53.45 mW
   * - static IR drop, worst rail
     - 1.60% to 1.55%, 1.71% to 1.65%
     - 1.79% to 1.56%, 1.91% to 1.67%
   * - placed cells, area
     - 55,934 to 55,651, 8,709 to 8,675 um\ :sup:`2`
     - 55,825 to 55,545, 8,675 to 8,680 um\ :sup:`2`
   * - clock insertion, derated pair bound (SS)
     - 222.3 to 224.2 ps, 48.1 to 50.2 ps
     - 209.3 to 221.3 ps, 47.4 to 52.5 ps
   * - spares
     - 716 in 38 clusters, none used
     - 680 to 676 in 35 clusters, none used

Open items and caveats
----------------------

The README lists what is open. The two caveats of release 1.4.1 that rest on
the RTL stay: that the local gates move no cycle rests on the bench, and no
test reaches the high bit of the fill-drop counter
(``u_csr.fill_drops[22]``). Neither was looked at again for release 2.2.
