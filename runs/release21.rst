===========
Release 2.1
===========

Release 2.1 mends the AXI4-Lite slave's use of the link reset and builds
both views full-mask from the mended RTL. Release commit 40d6c8d, run
``release21``.

The fault
=========

``rst_link_axi`` comes from ``cmb_reset_sync``, so it is asserted
asynchronously when either reset pin falls and released in step with
``s_axi_aclk``. The slave read it as data in ``core_open``, in the answer and
refusal terms, in ``answer_good`` and in the ``waiting`` register, and none of
the registers behind those terms was reset by it. With ``rst_n`` falling alone
just before an edge while a write waits for the core, the reset can reach the
D pin of ``waiting`` before the edge and those of ``s_axi_bvalid`` and
``s_axi_bresp`` after it. ``waiting`` then clears while BVALID stays low, and
the write is never answered. In the reverse order BVALID rises with SLVERR
while ``waiting`` stays set, and the next edge answers the write again. Reads
split the same way, and so does the accept cycle through ``core_open``.

An RTL simulation shows every register the change at one instant, so the
bench could not see this. The new run ``make reset-split`` synthesizes the
slave alone to generic gates, turns every flop into a plain D flop with its
reset and enable in its D cone, and delays each flop's D input by an amount of
its own. Three arrival sets are used: all zero, 0 to 40 ps in order of the
register names (``forward``), and the mirror of that. The testbench sweeps
``rst_link`` from 59.5 ps before to 19.5 ps after the edge in 1 ps steps, 80
points, once while a write or read waits for the core (``waiting``) and once
around the handshake edge of a new access (``accept``). Each point needs
exactly one response, SLVERR, within 8 edges, then 20 quiet cycles, then a
new access answered OKAY once.

Failing points out of 80, the slave before the change (``make
reset-split-bad``) against the slave of release 2.1 (``make reset-split``):

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - arrivals
     - sweep
     - before
     - release 2.1
   * - zero
     - all four
     - 0
     - 0
   * - forward
     - waiting write, accept write
     - 36 each, two responses
     - 0
   * - forward
     - waiting read, accept read
     - 3 each, two responses
     - 0
   * - mirror
     - waiting write, accept write
     - 37 each: 36 with no response, 1 answered OKAY
     - 0
   * - mirror
     - waiting read, accept read
     - 4 each: 3 with no response, 1 answered OKAY
     - 0

.. code-block:: text

   ERROR forward waiting write offset -37.5 ps: two (SLVERR at +1, SLVERR at +2)
   ERROR mirror waiting write offset -37.5 ps: none
   ERROR mirror accept write offset -5.5 ps: none

The zero set passes on both, so the arrivals alone decide the outcome. Reads
fail on fewer points because ``s_axi_rvalid``, ``s_axi_rresp`` and
``waiting`` lie close together in name order and so get close delays. The
sweep's generic netlist first came from an open synthesis tool and then from
the project's synthesis, stopped before mapping. Both gave the same logs line
for line.

The change
==========

``link_meta`` alone samples ``rst_link_axi``, which sets it, and
``link_down`` is its retimed copy. Every other register of the slave, the
core-ready synchronizer included, reads ``link_down``, so all of them see the
reset at one edge. The handshake halves in ``s_axi_aclk`` keep
``rst_link_axi``, which resets them.

The rule that no register reads an asynchronously asserted reset as data
unless that reset also resets it was checked on the RTL by reading every use
of ``rst``, ``rst_core``, ``rst_axi``, ``rst_link_core`` and ``rst_link_axi``
and by a scan of every ``always_ff`` block for a register that its reset
branch leaves out. The slave's five terms were the only reads as data. Every
other use is a synchronous reset of the registers that read it.

The rule is then checked on the whole design's generic netlist, which
synthesis dumps before mapping (``make reset-reads``). The Q nets of the reset
synchronizers are the sources. For every flop, SRAM pin and clock gate pin
whose next-state logic reaches a source, that logic is evaluated in three
values with the source at 1 and every other input unknown, and a constant
means the register is reset by it:

.. code-block:: text

   SUMMARY 12170 registers checked (10844 flop bits, 1326 macro and clock gate pins), 354 resets found in cones, 354 reset by them, 0 violations in 0 registers
   CHECK PASS

On the slave before the change (``make reset-reads-bad``) it fails:

.. code-block:: text

   VIOLATION u_axil_slave.s_axi_bvalid reads u_link_axi_reset.rst as data
   VIOLATION u_axil_slave.s_axi_rdata bits 0-31 reads u_link_axi_reset.rst as data
   VIOLATION u_axil_slave.waiting_write reads u_link_axi_reset.rst as data
   VIOLATION u_request_cdc.src_held bits 0-14 reads u_link_axi_reset.rst as data
   SUMMARY 12168 registers checked (10842 flop bits, 1326 macro and clock gate pins), 408 resets found in cones, 356 reset by them, 52 violations in 7 registers
   CHECK FAIL

The other three registers are ``s_axi_bresp``, ``s_axi_rvalid`` and
``s_axi_rresp``. ``waiting`` read the reset too but was forced to 0 by it, and
the request crossing's held word read it through its load enable. The check
runs before mapping, so it does not see the mapped, scanned or routed
netlist, and three-valued evaluation can only err towards a false violation.
It was added after the release commit and the CI rehearsal, and CI's function
step runs it.

Answer times, from the ``FIGURE`` lines of ``make reset-split`` (edges of
``s_axi_aclk``, the same for writes and reads):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - before
     - release 2.1
   * - waiting access: first edge after ``rst_link`` rises to the first
       edge that samples BVALID or RVALID high
     - 1 (zero set), 1 to 2
     - 3 (zero set), 3 to 4
   * - reset at the accept edge: handshake edge to that edge
     - 1 to 2
     - 3 to 4
   * - access refused during the reset: handshake edge to that edge
     - 1
     - 1

So a waiting access hit by ``rst_n`` alone is answered at the fourth edge
after the pin falls, or the fifth where the fall is too close to an edge, and
a refused access still at the first edge after its handshake. The bench's
``resets``, ``axil``, ``minreset`` and ``flags`` runs passed on the new RTL
before the layouts were built.

Layouts
=======

Release 1.4's ``prairie_cmb`` layout was release 1.3's netlist with a change
list wired in by metal, and its ``rtl`` and ``equiv`` checks compare that
layout with ``rtl/``. The change in the slave would have needed two spare
flops on ``s_axi_aclk`` and a new change list for every gate that read the
link reset. Both views were instead built full-mask from the new RTL with the
same stage scripts, ``prairie_cmb`` in release 1.0's outline with its pins and
grid (``make gds``, into ``build/flow``) and the derivative in its own
(``make compact-gds``), both at six threads side by side.

The first build of ``prairie_cmb`` stopped in the power recovery stage, whose
own check found 16 offenders on the paths into
``u_realign.lane_value[176]`` to ``[242]``:

.. code-block:: text

   check: 5691 changed cells, worst setup before 31.28 ps, after 25.16 ps, worst hold after 8.85 ps
   OFFENDER rebuffer2330 (BUFx5_ASAP7_75t_L to BUFx2_ASAP7_75t_R): setup 25.16 ps after
   OFFENDER endpoint u_realign.lane_value[242]$_DFFE_PP_/D: setup 25.16 ps, 106.15 ps before
   CHECK FAIL

The final rounds of the stage take back the changes around every point that
the last extraction moved past a limit and route the taken-back sizes again.
They took back sizes that missed a margin but never a threshold swap that
did, and they stopped after five rounds, the fifth of which still took back
85 sizes and routed them. The check then timed wires that no round had
timed. The rounds now also take back every swap that misses its margin, say
what each round took back, and run up to ten.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - recovery run on ``prairie_cmb``
     - final rounds
     - check
   * - 1, as released in 2.0
     - 5, the last with 85 sizes
     - FAIL, 16 offenders at 25.16 ps
   * - 2, swaps taken back too
     - 5, the last with 85 sizes
     - FAIL, the same 16
   * - 3, swaps too and up to ten rounds
     - 8: 165, 260, 328, 228, 85, 15, 5 and 0 sizes
     - PASS, worst changed cell 31.25 ps

The second run shows that the swaps alone did not decide it. In the third the
stage changed 5,622 cells and saved 0.676 mW (0.68%) of the timer's
standard-cell power, with 1,154 sizes and 377 swaps taken back. The
derivative's recovery ended in its first final round in all three runs, and
runs 2 and 3 gave it the same layout (DEF ``d1a94013...``).

The routed layouts of the working build, at six threads:

.. code-block:: text

   c12e39d8eaa12d7cda6cc2c92678567f79ca91baa95c2d743fe32f15c28a1f37  build/flow/6_final.def
   d1a940136fac9a2e3501319a310e8b300e9944e78e5877502358d5158ffc8b4b  build/compact/6_final.def
   8423ffa00956c7c3512f02069a01a48d1b05d589d1e0feea2a9112c07e00f293  build/flow/6_final.gds
   6387d81c49df74015b3fe76c9b7b3c9b8f870fda9e2a1e8e40c6bef7811c2b23  build/compact/6_final.gds

Sign-off's placement, grid, macros, equiv, slack, routing and rtl checks
passed on this build at all four levels before the release run (their
constrained, sdc and exceptions checks were stopped unfinished, to leave the
machine to the release run). ``make check-floorplan`` and ``make
check-generated-layout`` passed, the latter writing the two new fingerprints
(``flow/fingerprint_release21.txt``, ``flow/fingerprint_compact21.txt``).

The recovery's bad input (``tests/cases/recover_bad.txt``) named a cell of
release 1.3's netlist that the new netlist gives another type, so ``make
recover-bad`` stopped before the check ran. It now swaps ``_067673_``, an
``AO32x1`` on the new worst path (lane 3's low adder, 9.82 ps at 625 ps), from
LVT to RVT, and the check stopped the stage with the cell at -7.87 ps. This
was mended after the release commit, and neither CI nor ``make signoff`` runs
it.

Release build
=============

Commit 40d6c8d was cloned into a new folder with an empty ``build/``. The
two layouts, built side by side at six threads, came out byte for byte those
of the working build (the four hashes above). ``make signoff`` at eight
threads then took 142 min and gave:

.. code-block:: text

   SIGNOFF PASS prairie_cmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prairie_cmb_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prairie_cmb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prairie_cmb_compact_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project, view and floorplan check that it runs on both layouts passed.
The four reports are in ``runs/signoff/release21*_make.txt`` and the project
checks' lines in ``runs/signoff/release21_checks.txt``.

``signoff run --release`` then ran at each level on the same build, each with
its own output folder, at eight threads, in 57 min for the four. Each gave
SIGNOFF PASS with 29 checks passed, ``release`` set in its report and nothing
left out (``runs/signoff/release21.txt``, ``release21_1600.txt``,
``release21_compact.txt`` and ``release21_compact_1600.txt``).
``signoff/pending`` does not exist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (1.5 GHz, then 1.6 GHz)
     - ``prairie_cmb``
     - ``prairie_cmb_compact``
   * - setup at SS (sign-off)
     - +50.0, +16.0 ps
     - +44.0, +11.6 ps
   * - hold at FF (sign-off)
     - +7.7 ps
     - +8.2 ps
   * - scan shift setup at SS
     - +436.2, +394.5 ps
     - +450.7, +409.0 ps
   * - total power on the workload (sign-off, TT)
     - 149.2, 159.2 mW
     - 148.7, 158.6 mW
   * - standard-cell power on the workload (``check-power``)
     - 50.51, 53.88 mW
     - 49.95, 53.29 mW
   * - idle share
     - 8.8%
     - 8.5%
   * - static IR drop, worst rail
     - 1.60%, 1.71%
     - 1.79%, 1.91%
   * - clock insertion, skew, derated pair bound (SS)
     - 222.3, 20.4, 48.1 ps
     - 209.3, 18.3, 47.4 ps
   * - SLVT cells
     - 10.2%
     - 9.5%
   * - placed cells, area
     - 55,934, 8,709 um\ :sup:`2`
     - 55,825, 8,675 um\ :sup:`2`
   * - wire length
     - 427,677 um
     - 410,169 um
   * - spares
     - 716 (1.30%) in 38 clusters, at least 96.5%
     - 680 (1.23%) in 35 clusters, at least 98.5%
   * - rail run past the last via, padded utilization against the target
     - 5.370 um (bound 5.4 um), 0.595 against 0.62
     - 2.916 um (bound 3.0 um), 0.724 against 0.75
   * - scan chains
     - 16 of 676 or 677 flops, 1 of 99
     - the same
   * - Liberty port arcs against sign-off, worst
     - 0.22%
     - 0.25%
   * - hand-off SDC endpoint checks that differ
     - 0 of 94,234
     - 0 of 94,258

Both grades share the RTL, so bench, coverage and mutants are the same at
all four levels: 12 of 12 bench runs on RTL and netlist, lines 99.4%,
branches 99.1%, mutants 96.7% and control mutants 95.0%. The survivors are
32 and 93, as in earlier releases, and none of the draw's mutants in the
slave survived. Synthesis gives 47,378 cells with 10,924 flip-flops. The
compact view's standard-cell power stays below ``prairie_cmb``'s at both
grades, as the specification asks.

CI rehearsal
============

Commit 1890344 (the release commit and the recovery's bad-input fix) was
cloned into a new folder and ``.ci/run`` was run with an empty ``HOME``, beside
the release build's project checks:

.. code-block:: text

   step             result  start (s)  time (s)
   test-generated   passed          0        15
   test-layout      passed          0       522
   test-model       passed         15         3
   test-function    passed         18       394
   test-lanes2      passed        412         5
   test-early       passed        522       296
   test-equiv       passed        522       220
   test-floorplan   passed        522       112
   test-routed      passed        522      1271
   test: 9 passed, 0 failed

It took 29 min 58 s. ``test-routed`` took 1,271 s against 1,041 s in the
rehearsal of release 2.0.1, which ran alone. The build folder peaked at
5.7 GB and memory at 35 GB, and the free-space check saw 102.9 GB free.

The final rehearsal ran on commit 783a5f9, which adds the reset-reads check
to CI's function step, alone on the machine, again in a new clone with an
empty ``HOME``:

.. code-block:: text

   step             result  start (s)  time (s)
   test-generated   passed          0         9
   test-layout      passed          0       340
   test-model       passed          9         2
   test-function    passed         11       290
   test-lanes2      passed        301         4
   test-early       passed        340       201
   test-equiv       passed        340       153
   test-floorplan   passed        340        81
   test-routed      passed        340       928
   test: 9 passed, 0 failed

It took 21 min 11 s. The build folder peaked at 5.7 GB and memory at 32 GB.

What was not run
================

- ``make formal``, ``make model`` and ``make survivors`` cover modules that
  release 2.1 did not change and were not run.
- No seeded DRC runs were made beyond sign-off's own ``drc`` on either
  layout.
- The hold delay cells of the scan stitches were not counted or sorted by
  cause on either layout.
- The project's own equivalence checker was not tried on the routed
  netlists. CI's ``make equiv`` proves the synthesized netlist, and
  sign-off's ``rtl`` and ``equiv`` checks prove the routed ones.
- No bench run measures the ``s_axi_aclk`` edges from reset release to the
  first forwarded access.

