=============
Release 2.0.1
=============

Release 2.0.1 corrects the bench's ``flags`` run, whose CLEAR sweep failed at
625 ps on a correct design, and signs off both views at both grades. RTL,
constraints, flow and both layouts are release 2.0's. The changes are the
bench's ``sweep_clear`` and the two facts it records, two patches that make
the corrected run fail (``make flags-bad``), ``tb/pending``, which is now
empty and removed, and CI, whose steps now run side by side.

The fault
=========

``sweep_clear`` writes ``CLEAR`` for one flag and drops a fill beat or a
descriptor at ``clk`` edge ``ref + offset``, where ``ref`` is the first
``clk`` edge after the access starts, for offsets 2 to 9. It expected exactly
one offset to give flag 1 and counter 0. The request reaches the core through
the two-flop synchronizer of the request handshake, so its cycle follows the
first ``clk`` edge after the ``s_axi_aclk`` edge of the AW and W handshake.
That edge lies two ``s_axi_aclk`` periods (2,666 ps) after ``ref``'s
``s_axi_aclk`` edge. At 1.5 GHz that is four ``clk`` periods less 2 ps, so the
sampling edge is ``ref + 4`` in every try. At 625 ps it is 4.27 periods, so
the sampling edge is ``ref + 4`` or ``ref + 5``, depending on the phase of
the two clocks in that try, and the 60 to 600 ps window at the start of each
try does not fix it. Offsets 4 and 5 both met the CLEAR, each with the
interface's outcome.

The fix
=======

The bench records the ``s_axi_aclk`` edge of every write's AW and W
handshake, which it sees at the ports, and the ``clk`` edge that first
samples the request after it. Each try of the sweep is repeated where that
edge lies within 60 ps of the handshake's edge, since the sampling cycle is
then a race in the simulation, and the run stops with a bench fault after
eight tries. Each outcome is judged by the drop's distance from the sampling
edge, and the nearest distance whose drop sets the flag is the meeting:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - drop against the meeting
     - flag
     - counter
   * - before it
     - 0
     - 0
   * - at it (the clear's cycle)
     - 1
     - 0
   * - after it
     - 1
     - 1

One distance must give the meeting in every try of a sweep, every outcome
must agree with it, and each sweep must reach all three outcomes. The check
that the drop landed at its offset (``bench fault``) stays. The meeting's
distance comes from the outcomes, so the run does not check how many ``clk``
cycles the crossing takes, which the interface document does not fix. No
other run changed, and the CLEAR sweep's offsets, the other ``flags`` cases
and the order-free meetings are as before.

The sweep before and after
==========================

Release 2.0 (``run.test=flags.log`` of its 1.5 GHz and 1.6 GHz sign-off
runs, offset:flag counter):

::

    1.5 GHz  FLAGS FILL_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:10 5:11 6:11 7:11 8:11 9:11
    1.5 GHz  FLAGS DESC_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:10 5:11 6:11 7:11 8:11 9:11
    1.6 GHz  FLAGS FILL_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:10 5:10 6:11 7:11 8:11 9:11
    1.6 GHz  ERROR edge 1559 (974640): FILL_DROPPED against its CLEAR: drop at offset 5 against its CLEAR gave flag 1 and counter 0 after state 1
    1.6 GHz  FLAGS DESC_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:10 5:10 6:11 7:11 8:11 9:11
    1.6 GHz  ERROR edge 2105 (1315888): DESC_DROPPED against its CLEAR: drop at offset 5 against its CLEAR gave flag 1 and counter 0 after state 1

Release 2.0.1 (run ``release201``, its sign-off runs of ``prairie_cmb`` and
``prairie_cmb_1600``; the compact levels' logs are the same):

::

    1.5 GHz  FLAGS FILL_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:10 5:11 6:11 7:11 8:11 9:11
    1.5 GHz  FLAGS FILL_DROPPED against its CLEAR, CLEAR sampled at (offset:edge) 2:4 3:4 4:4 5:4 6:4 7:4 8:4 9:4, meeting 0 edges after it, 0 tries repeated
    1.5 GHz  FLAGS DESC_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:10 5:11 6:11 7:11 8:11 9:11
    1.5 GHz  FLAGS DESC_DROPPED against its CLEAR, CLEAR sampled at (offset:edge) 2:4 3:4 4:4 5:4 6:4 7:4 8:4 9:4, meeting 0 edges after it, 0 tries repeated
    1.6 GHz  FLAGS FILL_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:10 5:10 6:11 7:11 8:11 9:11
    1.6 GHz  FLAGS FILL_DROPPED against its CLEAR, CLEAR sampled at (offset:edge) 2:4 3:4 4:4 5:5 6:4 7:4 8:4 9:5, meeting 0 edges after it, 0 tries repeated
    1.6 GHz  FLAGS DESC_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:10 5:10 6:11 7:11 8:11 9:11
    1.6 GHz  FLAGS DESC_DROPPED against its CLEAR, CLEAR sampled at (offset:edge) 2:4 3:4 4:4 5:5 6:4 7:4 8:4 9:5, meeting 0 edges after it, 1 tries repeated

The outcome lines are unchanged at both grades. At 625 ps the CLEAR was
sampled one edge later in the tries of offsets 5 and 9, so offset 5 is at
the meeting there, as offset 4 is in the other tries. The new line gives the
sampling edge of each try, the meeting's distance (0 at both grades) and the
tries that were repeated.

At both grades the other eleven runs' logs equal release 2.0's, line for
line, leaving out the simulator's closing report (its time, memory and the
bench file's line of ``$finish``). The same holds for all twelve runs in the
project's own simulator (``make sim`` with seed 1), against release 2.0's
bench at both grades, once the sampling process was moved to the end of the
bench (Release build, below). At 1.5 GHz the ``flags`` log adds the two
sampling lines and is otherwise equal, its summary included (12,039 ``clk``
cycles, 0 errors). At 625 ps it ends with 0 errors in 12,232 cycles (release
2.0: 2 errors in 12,168), since one try was repeated. The eight ``flags``
runs of sign-off's gatesim at 625 ps (three random starts and all ones, on
each netlist) gave the same sampling edges and passed.

Bad inputs
==========

``make flags-bad`` copies ``rtl/`` into ``build/flags_bad``, applies each
patch and runs the ``flags`` run on the copy at each grade's clock period. It
stops unless every run fails on an outcome of the CLEAR sweep with no bench
fault. ``tests/cases/flags_bad_flag.patch`` lets a CLEAR win over a drop in
its cycle for both flags, and ``flags_bad_counter.patch`` leaves the counter
at 1 after such a meeting. All four runs failed, in the release clone and in
the working checkout alike (the outcome lines and the first error of each):

::

    flags_bad_counter at 0.666667 ns:
      FLAGS FILL_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:11 5:11 6:11 7:11 8:11 9:11
      FLAGS DESC_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:11 5:11 6:11 7:11 8:11 9:11
      BENCH FAIL flags: 4 errors, first: FILL_DROPPED against its CLEAR: drop at offset 4, 0 edges from the meeting, gave flag 1 and counter 1, expected 1 and 0
    flags_bad_counter at 0.625 ns:
      FLAGS FILL_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:11 5:11 6:11 7:11 8:11 9:11
      FLAGS DESC_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:11 5:11 6:11 7:11 8:11 9:11
      BENCH FAIL flags: 6 errors, first: FILL_DROPPED against its CLEAR: drop at offset 4, 0 edges from the meeting, gave flag 1 and counter 1, expected 1 and 0
    flags_bad_flag at 0.666667 ns:
      FLAGS FILL_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:00 5:11 6:11 7:11 8:11 9:11
      FLAGS DESC_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:00 5:11 6:11 7:11 8:11 9:11
      BENCH FAIL flags: 4 errors, first: FILL_DROPPED against its CLEAR: drop at offset 5, 0 edges from the meeting, gave flag 1 and counter 1, expected 1 and 0
    flags_bad_flag at 0.625 ns:
      FLAGS FILL_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:00 5:00 6:11 7:11 8:11 9:11
      FLAGS DESC_DROPPED against its CLEAR (offset:flag counter) 2:00 3:00 4:00 5:00 6:11 7:11 8:11 9:11
      BENCH FAIL flags: 4 errors, first: FILL_DROPPED against its CLEAR: drop at offset 6, 0 edges from the meeting, gave flag 1 and counter 1, expected 1 and 0

With the flag patch, a drop in the clear's cycle gives flag 0 and counter 0,
so the nearest drop that sets the flag is one or two edges later. The run
takes that as the meeting, fails it on its counter of 1, and fails the sweep
for having no drop in the clear's cycle. With the counter patch the meeting
gives flag 1 and counter 1. ``make flags-bad`` prints every error line.

A patch that changes only a blank line stopped the target, which is the
target's own check seen to fail:

::

    FLAGS BAD INPUT NOT CAUGHT: flags_bad_none at 0.666667 ns (build/flags_bad/flags_bad_none/flags_0.666667.log)

Mutants and coverage
====================

Coverage and mutants now run at 1.6 GHz too. At both grades sign-off's draw
is release 2.0's, and every mutant has the verdict it had there: 48 caught,
4 equivalent, 2 set aside by rule and redrawn, and 2 survivors (32 and 93),
which gives 96.7% over all modules and 95.0% in control logic. Lines and
branches are covered at 99.42% and 99.14% at both grades.

No mutant of release 1.4's or release 2.0's draw names the ``flags`` run as
the one that caught it. The fill flag mutant that release 1.4's notes name
was drawn on the RTL of the bench's first ``flags`` commit (6cd3f2c), before
the flag registers took the file's begin-end form. Sign-off's mutants on a
checkout of that commit with the corrected bench drew it again as mutant 11
(the fill flag's set term stuck at 0), and caught it, with the same 48, 4, 2
and 2 as above. Its build of that mutant, run by hand with ``+test=flags``,
fails at both grades on the first flag check:

::

    0.666667 ns  ERROR edge 672 (448105): fill drop with COUNT_EN off: STATUS 00000082, expected DESC_DROPPED 0 and FILL_DROPPED 1
    0.625 ns     ERROR edge 679 (424111): fill drop with COUNT_EN off: STATUS 00000082, expected DESC_DROPPED 0 and FILL_DROPPED 1

Release build
=============

A first clean clone, of 3e02040, built both layouts byte for byte as
release 2.0's, and ``make signoff`` gave SIGNOFF PASS at all four levels with
every project and view check passing. Its check excerpts, compared line for
line with release 2.0's, showed one change. ``make check-power`` read 50.622
and 54.008 mW for ``prairie_cmb`` against 50.632 and 54.018, and 50.145 and
53.499 mW for the derivative against 50.154 and 53.509. The power check's
load run includes the bench, and the project's simulator seeds each process
from the module's generator in the order of declaration. The sampling process
that the sweep added sat ahead of the AXI and run processes, so their random
draws moved, the workload started at 404.7 ns against 400.0 ns, and the
power window with it. Sign-off's simulator seeds its processes otherwise, so
its logs were equal. Commit 0344a35 moves the process to the end of the
bench. That clone's ``--release`` runs (SIGNOFF PASS at ``prairie_cmb``,
``prairie_cmb_1600`` and ``prairie_cmb_compact``, the fourth stopped) are not
the release's.

Commit 0344a35 is the release commit. Its clean clone with an empty
``build/`` ran ``make synth`` and then ``make -j 2 gds compact-gds``, which
built both layouts side by side. The release 1.3 base matched its
fingerprint, and the layouts are byte for byte release 2.0's: release 1.4
DEF ``f00e32a5...`` and GDS ``14943057...``, compact DEF ``8df63bb5...`` and
GDS ``4452c4be...``. ``make signoff`` then judged the four levels
(``signoff/release201_*make.txt``):

::

    SIGNOFF PASS prairie_cmb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prairie_cmb_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prairie_cmb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prairie_cmb_compact_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project and view check of both layouts passed
(``signoff/release201_checks.txt``). Its lines equal
release 2.0's excerpt, ``check-power`` included (50.632 and 54.018 mW, and
50.154 and 53.509 mW for the derivative), and it also keeps the
fingerprint and spare distance results. ``signoff run --release`` at
each level, each with its own ``--out``, gave (``signoff/release201.txt``,
``release201_1600.txt``, ``release201_compact.txt`` and
``release201_compact_1600.txt``):

::

    SIGNOFF PASS prairie_cmb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prairie_cmb_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS prairie_cmb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prairie_cmb_compact_1600: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check passed at every level (19 of 19 items against
``runs/signoff.csv``). No figure moved, so ``--record`` was not run and
``runs/signoff.csv`` is unchanged. ``make flags-bad`` failed the ``flags``
run on both patches at both grades, as above.

CI
==

A clean clone of 0e5c218, the CI change, ran ``.ci/run`` with an empty
``HOME`` on this machine (15 cores) and nothing else running: all 9 steps
passed in 21 min 57 s (1,317 s), against the 30-minute aim and release 2.0's
63 min 56 s. The commits from there to the release commit are listed under
What was not run. ``make test`` printed:

::

    step             result  start (s)  time (s)
    test-generated   passed          0        10
    test-layout      passed          0       365
    test-model       passed         10         2
    test-function    passed         12       274
    test-lanes2      passed        286         4
    test-early       passed        365       185
    test-equiv       passed        365       151
    test-floorplan   passed        365       210
    test-routed      passed        365       949
    test: 9 passed, 0 failed

The RTL steps (bench, mutants, coverage, two lanes and the bad inputs, on 3
threads) ended at 290 s, inside the layout builds' 365 s, so they no longer
add to the time. The routed step is now the longest: its four sign-off runs
side by side took 949 s, where the first of them alone took 689 s on the
working build, most of it in the ``constrained``, ``sdc`` and ``exceptions``
group. Release 2.0's CI ran these four runs one after another, and the four
early runs too, which took 333 s one after another on the working build and
185 s side by side here. The rehearsal of release 2.0 ran beside its release
runs, so the two totals are not measured alike.

CI on landing
=============

CI on the landing of ef713e1 (the final commit of the first landing) failed
with exit code 1 after 638 s. The part of its output that was kept shows the
layout build and its fill and GDS passing, then ``=== test-early: FAILED in
91 s``, and is cut off in the first line of the first early run's log, so it
does not show which item failed.

At the start of the next session this machine's disk had 5.0 GB free (97%
used), the rest held by the build folders of earlier releases' clean clones.
A rehearsal of ef713e1 (clean clone, empty ``HOME``, nothing else running)
then passed 9 of 9 steps in 23 min 48 s. A sampler of ``df`` and ``du``
every 5 s showed its ``build/`` at 3.1 GB when the four layout steps started
(402 s after ``.ci/run`` started), past 5 GB at 499 s and at most 6.4 GB;
the machine used at most 35 GB of memory. An early sign-off run given a
20 MB output folder (a ``tmpfs``) ended within 3 s with ERROR on every check
and ``No space left on device``. A disk that filled about 90 s into the
early step fits the failure, so a full disk is the likely cause. It is
inferred: CI's whole log of that run was not available, and the failure was
not reproduced on a full disk of CI's size.

The changes, in 04865be:

- the old build folders were removed (63 GB free when the rehearsal below
  started);
- ``make test`` first runs ``scripts/ci_space.sh``, which stops CI at once
  where ``build/`` has less than ``CI_MIN_FREE_GB`` (12 GB, about twice the
  6.4 GB written) free, and prints the free space and memory. It was seen to
  fail with ``CI_MIN_FREE_GB=100000``, with a minimum that is not a number,
  and on a folder that does not exist;
- a failed step's block ends with the free space and memory at its end, and
  ``make test`` ends with the last 25 lines of each failed step's log, so
  that an output cut off in the middle still shows the cause. Seen on a
  step without a recipe.

A clean clone of 04865be then ran ``.ci/run`` with an empty ``HOME`` and
nothing else running: all 9 steps passed in 24 min 13 s (``make test``
1,449 s), ``build/`` reached 6.4 GB and memory use 32 GB. ``make test``
printed:

::

    ci-space: 63.2 GB free in build (at least 12 needed), 46.4 GB of memory available
    step             result  start (s)  time (s)
    test-generated   passed          0        12
    test-layout      passed          0       408
    test-model       passed         12         2
    test-function    passed         14       306
    test-lanes2      passed        320         4
    test-early       passed        408       209
    test-equiv       passed        408       168
    test-floorplan   passed        408       236
    test-routed      passed        408      1041
    test: 9 passed, 0 failed

The commits after 0344a35 change only CI's ``test`` target and its two
scripts, the README and the records; ``make signoff`` and every recipe it
runs are unchanged, so the sign-off runs above stand for the final commit.

Final commit
============

A clean clone of 210e168 (the CI change and these records) with an empty
``build/`` built both layouts again: release 1.4 DEF ``f00e32a5...``, GDS
``14943057...``, compact DEF ``8df63bb5...``, GDS ``4452c4be...``, byte for
byte as above. ``make signoff THREADS=8`` there exited 0 in 120 min, with
SIGNOFF PASS at ``prairie_cmb`` (30), ``prairie_cmb_1600`` (30),
``prairie_cmb_compact`` (29) and ``prairie_cmb_compact_1600`` (29). Its
four verdict blocks equal the excerpts in ``runs/signoff/release201_*make.txt``
line for line once the checks' order and times are set aside, its
``figures`` lines are equal, and its project and view checks give the same
lines as ``runs/signoff/release201_checks.txt``. ``--release`` was not run
again on it.

What was not run
================

- ``make formal``, ``make model`` and ``make survivors`` were not run, since
  the RTL is release 2.0's, unchanged.
- No seeded DRC runs were made beyond sign-off's own, since the layouts are
  release 2.0's, byte for byte.
- The first CI rehearsal ran on 0e5c218; the second and third ran on
  ef713e1 and 04865be (section CI on landing). ``make signoff`` ran again
  on 210e168 (section Final commit); ``--release`` was not run again after
  0344a35, since the later commits change no recipe that sign-off runs.
- The ``flags`` run does not check the crossing's length in ``clk`` cycles,
  as above. The fill flag mutant of release 1.4's notes was run by hand on
  its own build, since sign-off's draw of the release RTL holds no mutant of
  either flag.
