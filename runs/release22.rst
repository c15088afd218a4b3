===========
Release 2.2
===========

Release 2.2 puts the AXI4-Lite slave's link reset synchronizer behind the
``cmb_sync`` wrapper and builds both views full-mask from that RTL. Release
commit b8a31a1, run ``release22``.

The fault
=========

Release 2.1 retimed the link reset in the slave through two registers
written in line, ``link_meta``, which samples ``rst_link_axi``, and
``link_down``. ``rst_link_axi`` is asserted asynchronously, so the two form a
synchronizer, but they were not a wrapper instance. The layout flow finds
synchronizer flops by the wrappers' register names (``recover_kept_cells`` in
``flow/settings.tcl``: ``*.meta$*``, ``*.out_sync$*``, ``u_*_reset.rst$*``),
and keeps them at their threshold flavor in the power recovery, since a
slower flop resolves metastability more slowly. ``u_axil_slave.link_meta``
and ``u_axil_slave.link_down`` match none of the patterns, so the recovery
took both as candidates for a higher threshold, and any other rule that finds
synchronizers by their wrapper misses them too.

To see what the recovery did with them, release 2.1's ``prairie_cmb`` layout
was built again from commit 133263d in a folder of its own (``make synth``,
``make gds`` at four threads). Its DEF came out byte for byte release 2.1's
(``c12e39d8...``). The recovery left 14 synchronizer flops and moved both of
the slave's from LVT to RVT, while every ``cmb_sync`` flop stayed in LVT:

.. code-block:: text

   routed, before the recovery (5_3_eco.def):
   - u_axil_slave.link_down$_DFF_P_ SDFHx1_ASAP7_75t_L
   - u_axil_slave.link_meta$_DFF_P_ SDFHx1_ASAP7_75t_L
   release 2.1's final layout (6_final.def):
   - u_axil_slave.link_down$_DFF_P_ SDFHx1_ASAP7_75t_R
   - u_axil_slave.link_meta$_DFF_P_ SDFHx1_ASAP7_75t_R
   - u_axil_slave.u_core_ready_sync.meta$_SDFF_PP0_ SDFHx1_ASAP7_75t_L
   - u_axil_slave.u_core_ready_sync.out_sync$_SDFF_PP0_ SDFHx1_ASAP7_75t_L

An RVT flop resolves metastability more slowly than an LVT one, which is
why the flow keeps synchronizer flops at their flavor. No failure was seen or
is expected in use, since the reset asserts once per reset with nearly a
cycle to settle.

The same reading of the slave found that the interface document's answer
time was wrong for an access accepted in the first two ``s_axi_aclk`` edges
after ``rst_n`` falls alone. The slave sees the link reset only through
``link_down``, which is first sampled high at the third edge after the fall,
so such an access is forwarded into the request handshake, which the link
reset already holds, and answered SLVERR at the fourth edge after the fall,
not at the first edge after its handshake. The behaviour serves the master as
well, so only the documents changed.

The change
==========

``u_link_sync`` is a ``cmb_sync`` with its reset tied low, fed by
``rst_link_axi``, and its output is ``link_down``. The two flops have the
same function and the same cycle counts as before: the first stage takes the
reset at the first edge after it rises and ``link_down`` follows one edge
later. ``make reset-split`` gives the same answer times as in release 2.1,
and ``make reset-split-bad`` fails the slave before release 2.1's mend on
78 and 82 of 322 points as before (its patch was rebased on the new slave and
yields the same file). ``make reset-reads`` finds 354 of 354 reset reads
reset by their source.

``make sync-rule`` synthesizes the whole design to generic gates, as
``make reset-reads`` does, and finds the wrappers' flops by the instances of
``cmb_sync`` and ``cmb_reset_sync`` in the RTL. For every register outside
them (flop bits, SRAM pins and clock gate pins) it takes the clock from the
clock pin through buffers and clock gates, and fails a register that:

- reads a register of the other clock, unless it is a flop that loads that
  word only under an enable of its own clock that reads a wrapper's output
  and nothing of the other clock (a handshake's held word);
- reads ``rst_n`` or ``s_axi_aresetn``;
- reads a reset synchronizer's output other than as a reset (with that
  output at 1 and every other input unknown, its next value is unknown);
- copies reset synchronizer outputs (with all of them at 0 its next value is
  a constant) and is read by any register but a wrapper's first stage.

It also matches the recovery's patterns against every flop name and fails a
wrapper flop that no pattern matches, or a matched flop outside the
wrappers. On this RTL:

.. code-block:: text

   NOTE u_csr.core_ready copies u_core_reset.rst and u_link_core_reset.rst and is read only by a wrapper's first stage
   SUMMARY 12162 registers outside 16 wrapper flops (7 wrapper instances) on clocks clk, s_axi_aclk: 48 held-word flops loaded under a synchronized enable, 349 reads of 8 reset synchronizer flops, 1 copies of a reset, 0 violations
   CHECK PASS

``make sync-rule-bad`` runs it on three bad inputs, and it fails each:

.. code-block:: text

   release 2.1's slave:
   VIOLATION u_axil_slave.link_meta copies u_link_axi_reset.rst, so it passes the reset's edge on as a synchronizer stage, and 1 registers outside a wrapper's first stage read it: u_axil_slave.link_down
   a handshake whose held word loads under an enable that reads the other clock:
   VIOLATION u_request_cdc.dst_data[0] (clk) reads a register of s_axi_aclk outside a synchronizer
   (48 violations, both handshakes)
   settings without the pattern *.out_sync$*:
   VIOLATION u_axil_slave.u_link_sync.out_sync$_DFF_P_ is a wrapper's flop that no kept-cell pattern of the power recovery matches
   (4 violations, every second stage of cmb_sync)

On release 2.1's RTL the patterns matched its 14 wrapper flops and no
other, so the check's pattern half alone would not have found the fault;
the rule on copies of a reset does. What the check does not cover:

- It reads the generic netlist before mapping, not the mapped, scanned or
  routed one, and names in the routed layout carry the mapped type after
  ``$`` (``meta$_SDFF_PP0_`` where the reset is used), which the patterns
  match the same way but which the check does not read.
- A register that a reset synchronizer's output resets may change at the
  edge where the reset is asserted, and its readers then see that edge. The
  check accepts that for every reset, as the reset holds for cycles, and
  does not follow such outputs further.
- Input ports other than the two reset pins are taken as synchronous to no
  clock and are not judged. Sign-off's ``crossings`` check takes an input
  that the SDC times against a clock as synchronous to it.

Layouts
=======

Both views were built full-mask from the new RTL with the same stage
scripts, ``prairie_cmb`` in release 1.0's outline with its pins and grid
(``make gds``) and the derivative in its own (``make compact-gds``), at six
threads side by side, in 6 min 23 s in the release clone. The power recovery
left 16 synchronizer flops in each view, the two of ``u_link_sync`` among
them as ``SDFHx1_ASAP7_75t_L``, like the other ``cmb_sync`` flops:

.. code-block:: text

   prairie_cmb: 6444 changed cells, worst setup before 31.29 ps, after 31.25 ps, worst hold after 7.16 ps; final rounds 4
   compact:     5321 changed cells, worst setup before 31.31 ps, after 31.26 ps, worst hold after 8.67 ps; final rounds 2
   both:        synchronizer 16, CHECK PASS

The routed layouts, the same in the working build and the release clone:

.. code-block:: text

   ce8d9fdfff0aa83d37714739745bb41f7901c70ee96b10c386e0025aa4c79e4d  build/flow/6_final.def
   af64bffac17de53b8d8167f98fcc80ed20099b2ebfaa6a5dc62cb5334a43f9a0  build/compact/6_final.def

Synthesis names the cells as before, but the placement moved throughout, so
the fingerprints are new (``flow/fingerprint_release22.txt``,
``flow/fingerprint_compact22.txt``). ``make recover-bad`` on the
``prairie_cmb`` build saw the check stop the stage with ``_067673_`` at
13.25 ps before its swap, under the 31.25 ps margin. Sign-off's placement,
grid, macros, slack and routing checks passed at all four levels on the
working build before the release run.

Release build
=============

Commit 6fd7eb5 was cloned into a new folder with an empty ``build/``. The
two layouts, built side by side at six threads in 6 min 23 s, came out byte
for byte those of the working build (the hashes above). ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` then stopped after 12 min 47 s at the
first level's record check:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail wire_length_um: 4.1233e+05, recorded as 4.2942e+05 (within 8.59e+03)
   SIGNOFF FAIL prairie_cmb (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` still held the figures of release 2.0's layouts, which
release 2.1's had stayed within. Each level was run with ``--record`` on the
same build (two levels at a time, six threads each, about 15 min a level),
each gave SIGNOFF PASS with 27 checks and the record written, and the new
rows were committed as b8a31a1. A first try at this ran beside the CI
rehearsal, and the kernel ended two of its processes when memory ran out;
both were stopped and the record runs started again without CI beside them.

The clone was then brought to b8a31a1, whose tree differs from 6fd7eb5 only
in the record and in the comment of ``tests/cases/recover_bad.txt``, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` found the layouts up to
date and ran in 86 min 36 s:

.. code-block:: text

   SIGNOFF PASS prairie_cmb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prairie_cmb_1600: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prairie_cmb_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS prairie_cmb_compact_1600: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each report has ``release`` set and nothing left out. The clone's runs give
the lock check as not applicable, so ``signoff run --only lock`` was run from
the working tree at each level, and each passed
(``runs/signoff/release22_lock.txt``). Every project, view and floorplan
check that ``make signoff`` runs on both layouts passed. The four reports are
in ``runs/signoff/release22.txt``, ``release22_1600.txt``,
``release22_compact.txt`` and ``release22_compact_1600.txt``, and the project
checks' lines in ``runs/signoff/release22_checks.txt``. ``signoff/pending``
does not exist.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (1.5 GHz, then 1.6 GHz)
     - ``prairie_cmb``
     - ``prairie_cmb_compact``
   * - setup at SS (sign-off)
     - +38.7, +11.1 ps
     - +46.1, +11.1 ps
   * - hold at FF (sign-off)
     - +7.2 ps
     - +6.8 ps
   * - scan shift setup at SS
     - +439.0, +397.3 ps
     - +438.1, +396.5 ps
   * - total power on the workload (sign-off, TT)
     - 149.2, 159.2 mW
     - 148.8, 158.8 mW
   * - standard-cell power on the workload (``check-power``)
     - 50.53, 53.91 mW
     - 50.10, 53.45 mW
   * - idle share
     - 8.3%
     - 8.2%
   * - static IR drop, worst rail
     - 1.55%, 1.65%
     - 1.56%, 1.67%
   * - clock insertion, skew, derated pair bound (SS)
     - 224.2, 20.0, 50.2 ps
     - 221.3, 23.4, 52.5 ps
   * - SLVT cells
     - 10.1%
     - 7.5%
   * - placed cells, area
     - 55,651, 8,675 um\ :sup:`2`
     - 55,545, 8,680 um\ :sup:`2`
   * - wire length
     - 412,326 um
     - 410,055 um
   * - spares
     - 716 (1.30%) in 38 clusters, at least 96.1%
     - 676 (1.23%) in 35 clusters, at least 97.5%
   * - rail run past the last via, padded utilization against the target
     - 5.370 um (bound 5.4 um), 0.594 against 0.62
     - 2.916 um (bound 3.0 um), 0.724 against 0.75
   * - scan chains
     - 16 of 676 or 677 flops, 1 of 99
     - the same
   * - Liberty port arcs against sign-off, worst
     - 0.31%
     - 0.30%
   * - hand-off SDC endpoint checks that differ
     - 0 of 94,218
     - 0 of 94,274

Both grades share the RTL, so bench, coverage and mutants are the same at
all four levels: 16 of 16 bench items on RTL and netlist, lines 99.4%,
branches 99.1%, mutants 96.7% and control mutants 95.0%. The survivors are
32 and 93, as in earlier releases (93 inverts the output of
``u_answer_cdc.u_toggle_sync``, not the new instance). Synthesis gives 47,378
cells with 10,924 flip-flops, as in release 2.1. The compact view's
standard-cell power stays below ``prairie_cmb``'s at both grades, as the
specification asks. The 1.6 GHz setup slack of ``prairie_cmb`` fell from
+16.0 to +11.1 ps against release 2.1's layout: the placement moved
throughout with the new cell names, and no path was studied further.

CI rehearsal
============

Commit b8a31a1 was cloned into a new folder and ``.ci/run`` was run with an
empty ``HOME`` and a minimal environment, beside the release build's project
checks:

.. code-block:: text

   step             result  start (s)  time (s)
   test-generated   passed          0         8
   test-layout      passed          0       247
   test-model       passed          8         1
   test-function    passed          9       310
   test-early       passed        247       174
   test-equiv       passed        247       127
   test-floorplan   passed        247        67
   test-routed      passed        247       807
   test-lanes2      passed        319         8
   test: 9 passed, 0 failed

It took 17 min 37 s. ``test-function`` ran ``make sync-rule-bad`` with the
other reset checks. Memory peaked at 32 GB with the project checks beside
it.

What was not run
================

- ``make formal``, ``make model`` and ``make survivors`` cover modules that
  releases 2.1 and 2.2 did not change and were not run.
- No seeded DRC runs were made beyond sign-off's own ``drc`` on either
  layout.
- The hold delay cells of the scan stitches were not counted or sorted by
  cause on either layout.
- The project's own equivalence checker was not tried on the routed
  netlists. CI's ``make equiv`` proves the synthesized netlist, and
  sign-off's ``rtl`` and ``equiv`` checks prove the routed ones.
- No bench run measures the ``s_axi_aclk`` edges from reset release to the
  first forwarded access, and the reset sweep does not put a handshake at the
  second edge after ``rst_n`` falls.
- ``make recover-bad`` ran on the working build, not in the release clone,
  and neither CI nor ``make signoff`` runs it.
