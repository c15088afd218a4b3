===========
Release 1.0
===========

The release commit 1263e65 was cloned into a new folder with an empty
``build/`` and signed off there in two runs, one after the other, with
``THREADS = 8``:

- ``make signoff`` (33 minutes): synthesis, the layout to GDS, the whole
  sign-off run, the project checks, the hand-off views and their checks. The
  routed DEF is the one of every earlier clean run, byte for byte (SHA-256
  ``07fd85a3...``). Sign-off gave SIGNOFF PASS with 29 checks passed
  (``signoff/release_make.txt``), and all eleven project checks passed
  (``signoff/release_checks.txt``).
- ``signoff run signoff/prairie_cmb.toml --release -j 8 --out
  build/signoff/release`` (16 minutes) on the same build: SIGNOFF PASS with
  29 checks passed and ``release`` set in its report
  (``signoff/release.txt``). ``signoff/pending`` is empty, so nothing was
  open.

::

    PASS  slack        42 of 42 items passed, 190 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  drc          3 of 3 items passed, 790 s
            note: the deck ran on 64 of the die's 320 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 907 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS prairie_cmb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A first ``--release`` run on the working checkout of commit 35796f5, with
the layout built earlier (``release-try`` in the table of runs), had passed
the same way. Both runs of the release give the same items, notes and
figures: setup +8.7 ps in ``func``
at SS, hold +6.3 ps at FF, ``die_area_um2`` 31,335 against the goal of
31,335, and 52,159 cells against the ceiling of 104,000.

Worst paths
===========

``scripts/worst_paths.py`` reads the release run's own timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``). For a path from an
input port, the launch clock is that of the register which sign-off's SDC
takes as the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 12 9 43 14 22

   * - mode, corner
     - slack
     - start and end
     - unit
     - clocks (launch, capture)
   * - func SS setup
     - +8.7 ps
     - ``fill_valid`` to ``u_fill_port.in_data[69]``
     - fill port
     - 244, 207 ps
   * - func SS setup
     - +8.9 ps
     - ``fill_valid`` to ``u_fill_port.in_data[49]``
     - fill port
     - 244, 206 ps
   * - func SS setup
     - +9.9 ps
     - ``fill_valid`` to ``u_fill_port.in_data[63]``
     - fill port
     - 244, 206 ps
   * - func SS setup
     - +10.6 ps
     - ``fill_valid`` to ``u_fill_port.in_data[61]``
     - fill port
     - 244, 206 ps
   * - func SS setup
     - +12.7 ps
     - ``fill_valid`` to ``u_fill_port.in_data[125]``
     - fill port
     - 244, 207 ps
   * - func FF hold
     - +6.3 ps
     - ``u_fill_port.in_data[6]`` to ``u_fill_port.word_data[7]`` (SI)
     - fill port
     - 128, 140 ps
   * - func FF hold
     - +6.5 ps
     - ``s_axi_arvalid`` to ``u_axil_slave.read_ready``
     - AXI slave
     - 28, 33 ps
   * - func FF hold
     - +6.8 ps
     - ``u_realign.lane_value[3]`` to ``u_realign.lane_value[5]`` (SI)
     - realignment
     - 122, 143 ps
   * - func FF hold
     - +6.8 ps
     - ``u_realign.lane_value[0]`` to ``u_realign.lane_value[1]`` (SI)
     - realignment
     - 123, 142 ps
   * - func FF hold
     - +7.0 ps
     - ``u_desc_link.west_weight[72]`` to ``u_desc_queue.entry_weight[7][121]`` (SI)
     - descriptor queue
     - 121, 152 ps
   * - shift SS setup
     - +462.2 ps
     - ``u_answer_cdc.src_held[7]`` to ``u_answer_cdc.dst_data[7]``
     - answer handshake
     - 0 ps, none (maximum delay)
   * - shift FF hold
     - +6.3 ps
     - ``u_fill_port.in_data[6]`` to ``u_fill_port.word_data[7]`` (SI)
     - fill port
     - 128, 140 ps

What limits each of them:

- The setup paths are limited by the port budget. ``fill_valid`` arrives
  333 ps after the mean clock arrival, and the fill port's input registers
  sit on an early branch of the tree, clocked 37 ps before that mean. The
  logic is one ``AO32`` gate behind four buffers and inverters of the input's
  fanout tree, and the three or four hold buffers that the zero minimum input
  delay needs at FF take 145 ps of the worst path. No SRAM pin, clock gate or
  wire across an SRAM column lies on these paths.
- Four of the five hold paths are scan stitches, a register's output wired
  straight to the next register's scan input. Each ends behind a clock gate
  whose branch arrives 12 to 31 ps after the launching register's clock
  (``u_gate_fill``, ``u_gate_lanes``, ``u_gate_queue``), and the stitch's
  delay covers that skew with 6 to 7 ps to spare. The fifth is the AXI
  read-valid input, held by its zero minimum input delay.
- In ``shift`` at SS the worst setup path is the answer word's crossing from
  ``clk`` to ``s_axi_aclk``, bounded by its 666.7 ps maximum delay in both
  modes, with 462 ps to spare. The shift paths proper have over 2.1 ns at
  200 MHz.
- In ``shift`` at FF the worst hold path is the same scan stitch as in
  ``func``, since the tree and the stitches do not change with the mode.

Surviving mutants
=================

After the release runs, survivors 32 and 93 were taken to formal proofs on
their own units, each against a copy carrying the mutation (``make survivors``, files in
``formal/survivors``). The mutated copies are written at build time by sed
rules that stop if a pattern no longer matches, so no mutated RTL is
committed.

Survivor 93 inverts the output of the answer synchronizer
(``u_answer_cdc.u_toggle_sync``). The unit is the reset and register-link
part of ``prairie_cmb``: the reset synchronizers, the AXI4-Lite slave, both
handshakes and the register block, with the answer data a free word shared
by both copies. Both clocks are free, the resets keep the low times of the
interface document, and the AXI master holds its valid signals and payload
until ready. Every AXI output and every request signal on the core side is
compared in every step. abc pdr proved the two copies equal in 20 to 35 s. A cover
run reached the phantom answer inside the unit, so the assumptions do not
hide it, and the same miter with the inversion moved to the request
synchronizer failed at step 1 in about 1 s. **Survivor 93 is proven
equivalent.**

Survivor 32 flips bit 0 of the ``ptr[1]`` read in one comparison of the lead
rule, slot 3 against slot 1. The mutated netlist shows that read feeding only
that comparison. The unit is ``cmb_scheduler`` under the assumptions of the
existing proof harness, and the proof has two steps:

- The miter step compares every output of both copies, and the scheduler's
  state, in every cycle. It assumes the lead bound below and was proven by
  smtbmc with z3 (k-induction, depth 2) in 94 to 140 s. ``rd_addr`` has no reset,
  so it is excused in the one cycle after the power-up reset, where the proof
  shows ``rd_ce`` low in both copies. A copy with the whole (3,1) comparison
  inverted failed this miter at step 1.
- The lead bound states that, whenever slot 3 could request with slots 1 and
  3 active, the flipped bit cannot change the comparison. abc pdr left it
  undecided after up to 50 minutes in four runs, and k-induction with
  pairwise and then three-slot invariants on the pointer spread failed on
  states that are unreachable as a whole. It closed with 22 assertions proven
  together by smtbmc with yices (k-induction, depth 1) in 6 s: equal count
  offsets in every slot, so that room, the finished test and the lead test cut
  the pointers at one level, and a table of the 311 reachable spreads of the
  active pointers above the slowest one, with their row offsets. The table is
  generated by ``formal/survivors/lead_spread.py`` from the request and grant
  rules, and the proof checks it. It gives slot 3 a lead of at most one
  pointer step over slot 1, where the mutant differs only at three or four.
  With one table entry removed, induction failed on the table's assertion.

``make survivors`` ran end to end in 2 minutes and passed all three proofs:

::

    SBY [link] engine_0: Property proved.  Time =    20.10 sec
    SBY [link] DONE (PASS, rc=0)
    SBY [scheduler] summary: successful proof by k-induction.
    SBY [scheduler] DONE (PASS, rc=0)
    SBY [lead] summary: successful proof by k-induction.
    SBY [lead] DONE (PASS, rc=0)

**Survivor 32 is proven equivalent**: the miter holds under the lead bound,
and the lead bound holds under the harness's assumptions alone. Neither
survivor gave a counterexample, so no bench test was added. Survivor 112
stays listed as it was.

DRC over more of the die
========================

A sign-off run checks 64 of the die's 320 windows, about 9.9 um square.
Thirteen further ``drc`` runs, each with its own ``--seed`` and ``--out``,
drew other windows. They read the GDS of the working build, which differs
from the release build's only in the date stamps of its headers. ``scripts/drc_windows.py`` places each run's
windows on the die from their clipped upper metal and counts them:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - not checked before
     - judged markers
     - stock markers
   * - release runs, default draw
     - 64
     - 64
     - 0
     - 24,804
   * - seed 1
     - 64
     - 40
     - 0
     - 24,443
   * - seed 2
     - 64
     - 33
     - 0
     - 24,786
   * - seed 3
     - 64
     - 25
     - 0
     - 24,379
   * - seed 4
     - 64
     - 13
     - 0
     - 25,043
   * - seed 5
     - 64
     - 10
     - 0
     - 24,889
   * - seed 6
     - 64
     - 14
     - 0
     - 23,453
   * - seed 7
     - 64
     - 4
     - 0
     - 25,577
   * - seed 8
     - 64
     - 6
     - 0
     - 24,445
   * - seed 9
     - 64
     - 2
     - 0
     - 24,023
   * - seed 10
     - 64
     - 3
     - 0
     - 24,739
   * - seed 11
     - 64
     - 7
     - 0
     - 23,053
   * - seed 12
     - 64
     - 3
     - 0
     - 24,155
   * - seed 13
     - 64
     - 0
     - 0
     - 24,204

In all, 224 distinct windows were checked, and none had a marker in a judged
rule. The stock markers lie in the 14 rules that stock blocks break too,
which sign-off counts and does not judge. The draws seldom take a window that
lies mostly over an SRAM (16 of 108 such windows were drawn), so the last
seeds added none to seven windows each. Of the 96 windows that no run
checked, 92 lie mostly over an SRAM, a black box that the deck sees only by
its LEF pins, and four lie in the channels and the centre column (columns 3,
5 and 10 of the map, counted from 0 at the west edge). The map shows the die
with north up and ``#`` for a checked window:

::

    #.##.######.##..
    ..##.######.##.#
    ..##.#####.###..
    ..##.#########..
    ####.######.##..
    .###.######.##..
    ..##.######.##..
    ..##.######.##..
    .####.#####.##.#
    .###.######.##..
    ###..######.##..
    #.##.######.##..
    ..##.######.##..
    ..##.######.##..
    #.##.######.##..
    ..##.#####..##..
    ..##.######.##..
    .###.######.##..
    ################
    ################
