==========================
First whole sign-off runs
==========================

Both runs are whole ``signoff run`` passes on a routed, filled and merged
layout, in both modes (``func`` and ``shift``) at SS, TT and FF. ``full2``
ran on the layout built from commit 6de01e8, and its report lines are in
``signoff/full2.txt``.

full1
=====

``full1`` ran on the layout before the STATUS fix. It failed bench, coverage,
mutants and gate-level simulation on two runs (``tiles`` and ``axil``), in
which STATUS showed busy while the head token waited for its tile to fill.
The scheduler now sets busy only once that tile is full. It also failed
structure on 35 unread AXI4-Lite inputs, and crossings on five crossings with
no entry:

::

    FAIL  structure    5 of 6 items passed, 46 s
            fail unread_input: 35 unread inputs not listed under [[allow]] what = "unread_input": ...
    FAIL  crossings    2 of 3 items passed, 528 s
            fail unlisted/func: 51 crossings with no [[crossing]] entry: ...

The unread inputs are the two low address bits, data bits 31 to 4 and strobes
3 to 1, where no register has a writable bit. They are listed with that
reason. The handshake toggles and the core-ready flag are listed as
synchronizers gated by the link resets, and the held request and answer words
as qualified.

full2
=====

::

    PASS  slack        42 of 42 items passed, 203 s
    PASS  crossings    5 of 5 items passed, 221 s
    PASS  coverage     3 of 3 items passed, 439 s
            note: lines: 99.1% by the design's own bench alone, which is what binds at a release
            note: branches: 98.7% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      22 of 22 items passed, 746 s
    PASS  drc          3 of 3 items passed, 846 s
    PASS  ir           2 of 2 items passed, 856 s
    SIGNOFF FAIL prairie_cmb (not signed off): 27 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - full1
     - full2
   * - setup slack, func, SS (ps)
     - +14.8
     - +8.7
   * - hold slack, FF (ps)
     - +0.5
     - +6.3
   * - clock latency at SS (ps)
     - 225.4
     - 225.5
   * - clock skew (ps)
     - 22.0
     - 23.6
   * - IR drop (%)
     - 1.72
     - 2.05
   * - power on the workload, TT (mW)
     - 150.7
     - 154.5
   * - synthesized cells
     - 51,358
     - 52,159

In ``full2`` the power window follows the workload run's own figures
(``workload_start_ns`` to ``workload_end_ns``), which accounts for most of the
change in power and IR drop.

Mutants
=======

``full2`` could not build the two-lane bench, which was then listed as an
extra bench: sign-off builds the mutants from the RTL as Yosys reads it, with
``LANES`` fixed at 4. The two-lane bench now runs as its own simulation
(``make sim-lanes2``). A mutants run alone (``mutants1``) then caught 25 of 30
over all modules, one short of the bar of 26, and passed the control draw.
The survivors over all modules were a rounding sticky bit in the BF16
rounding, the request synchronizer's first stage, a bound in the adder's
alignment sticky, the multiplier's guard bit stuck at 1, and one bit of a
pointer in the lead rule.

full3
=====

``full3`` ran on the same layout (the DEF rebuilt from the later commits is
byte for byte the one of ``full2``) with the bench of commit d9664ee, whose
masks run carries rounding probes and whose reset runs start with accesses
that a phantom request would upset. Every check passed or had nothing to
judge, and the run wrote ``runs/signoff.csv``:

::

    PASS  mutants      2 of 2 items passed, 954 s
            note: survivor 32 (all): rtl/cmb_scheduler.sv:51: bit 0 of 'ptr[t]' inverted, in the logic of u_scheduler.lead
            note: survivor 93 (control): rtl/cmb_sync.sv:13: u_answer_cdc.u_toggle_sync.out_sync inverted
            note: survivor 112 (control): rtl/cmb_csr.sv:114: u_csr.fill_drops[22] stuck at 0
    SIGNOFF PASS prairie_cmb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three survivors stay listed here as weaknesses of the bench:

- Survivor 32 changes one comparison of the lead rule (slot 3 against
  slot 1). A copy of the reference scheduler with the same change never
  differed from the right one over all 512 relative bank-offset patterns with
  16 active-slot masks and over 20,000 random three-token streams, so no test
  was found that shows it.
- Survivor 93 inverts the answer synchronizer's output. The phantom answer
  that it makes after a link reset arrives before any new request can start,
  because the core-ready flag crosses later, so it always meets an idle slave.
  This rests on reasoning, not on a proof.
- Survivor 112 holds bit 22 of the fill-drop counter at 0, which no short
  test reaches.

clean
=====

``make signoff`` then ran end to end from a clean checkout of commit 96b353d:
synthesis, the layout to GDS, the whole sign-off run, the project checks, the
hand-off views and the model check. The layout came out the same DEF, byte for
byte, as for ``full2`` and ``full3``. The run compared its figures with
``runs/signoff.csv`` (``record``) and gave SIGNOFF PASS with 29 checks passed
(``signoff/clean.txt``), and every project check passed with the figures of
``checks.rst`` and ``views.rst``.
