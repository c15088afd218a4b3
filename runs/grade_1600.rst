=====================
Speed grade 1.6 GHz
=====================

The 1.6 GHz grade is the same macro with the core clock at 625 ps. The
outline, pins, RTL function and cycle timing are those of release 1.0, and
one layout must sign off under both ``signoff/prairie_cmb.toml`` (1.5 GHz)
and ``signoff/prairie_cmb_1600.toml`` (1.6 GHz). The grade's period and
budgets are set once, in ``constraints/grade.sdc``.

First timing of release 1.0 at 625 ps
=====================================

The released routed layout (commit 1263e65, DEF SHA-256 ``07fd85a3...``)
was timed unchanged with the grade's constraints, in a sign-off run limited
to timing (``g16_first``). ``scripts/slack_classes.py`` sorts the failing
endpoints of that run's own endpoint table by class.

::

    FAIL  slack        41 of 42 items passed, 140 s
            fail setup/func/SS: -0.03298 ns (at least 0), fill_valid to
            u_fill_port.in_data[69]$_DFFE_PP_/D; 312 of 22964 endpoints miss, by 2.797 ns in all

.. list-table:: Setup at SS, mode ``func``, 312 of 23,309 endpoints failing
   :header-rows: 1
   :widths: 46 12 14 14

   * - class
     - count
     - worst (ps)
     - total (ps)
   * - fill input
     - 112
     - -33.0
     - -1,237.3
   * - register to register, lanes (multiplier and adder stage 2)
     - 173
     - -27.6
     - -1,401.9
   * - SRAM pins (fill word registers to SRAM address)
     - 3
     - -22.7
     - -46.2
   * - register to register, weight fan-out to lanes
     - 3
     - -16.2
     - -29.3
   * - register to register, realignment to lanes
     - 2
     - -12.8
     - -15.6
   * - register to register, scheduler decision
     - 7
     - -9.7
     - -47.7
   * - descriptor link input
     - 12
     - -4.9
     - -19.2
   * - north output, read crossbar, crossings
     - 0
     - 
     - 

Hold at FF passes in both modes (worst +6.3 ps, unchanged from 1.5 GHz),
and shift mode passes setup. The lanes have the most failing endpoints, but
the fill input is the worst class, and its path explains why.

The worst fill path runs from ``fill_valid`` through its input buffer and a
four-stage fanout tree into the AO32 load-enable mux of each of the 292 fill
input registers (``in_tile``, ``in_odd``, ``in_last``, ``in_addr``,
``in_data``). Behind the mux, three hold buffers (113 ps at SS) sit on the D
pin, and a fourth (31 ps) sits inside the tree. The D pin is shared by the
hold-critical path (``fill_data`` through the mux) and the setup-critical
path (``fill_valid`` through the tree and the mux select), so the hold
buffers land on both.

What sets the fill registers' hold
----------------------------------

``scripts/fill_hold.tcl`` loads the routed layout with the FF libraries and
sign-off's FF parasitics, reads the grade's constraints and reports:

::

    port budgets count from: u_desc_queue.entry_row[0][14]$_DFFE_PP_/CLK
    mean clock arrival at FF: 136.0 ps
    (clk ^) r 125.36:146.68 f ---:---
    hold buffers in the fan-in of the fill input registers: 811
    as routed (extracted): worst hold 19.8 ps, 0 of 292 failing
    hold buffers removed (placement estimate): worst hold -18.8 ps, 269 of 292 failing

The minimum input delay counts from the register that sign-off's SDC procedure
takes as the mean clock arrival, which is the same pin in sign-off's own FF
timing. Its early arrival is 125.4 ps, while a fill register's late arrival
is about 150 ps, so with the 8 ps hold uncertainty and 6.6 ps of hold time a
fill input needs about 40 ps of path at FF. The direct path (pin, input
buffer, AO32) gives 21 ps. Hold therefore binds, and the buffers are needed,
but only about 19 ps of them at FF and only on the ``fill_data`` side. The
router put 811 of them on the D pins, 20 ps beyond its 5 ps margin at FF.

Closure
=======

Synthesis and every layout stage now work to 1.6 GHz (``constraints/layout.sdc``),
since each timing budget of 1.5 GHz is looser. The runs below were judged by
sign-off's timing at both corners. Runs ``grade-a`` and ``grade-b`` used four
threads and no ECO stage; the others use the Makefile's eight.

.. list-table::
   :header-rows: 1
   :widths: 16 40 12 12 20

   * - run
     - change
     - setup SS (ps)
     - hold FF (ps)
     - worst setup path
   * - ``g16_first``
     - release 1.0 layout, unchanged
     - -33.0
     - +6.3
     - ``fill_valid`` to ``in_data[69]``
   * - ``grade-a``
     - layout rebuilt at 625 ps, RTL of release 1.0
     - +7.3
     - +5.0
     - ``desc_in_valid`` to ``west_weight[49]``, fill +9.1
   * - ``grade-b``
     - as ``grade-a``, fill registers load in every cycle
     - +12.0
     - +5.8
     - lane adder, fill +17.2
   * - ``eco-release``
     - ECO stage alone on the release 1.0 route
     - +4.5
     - +7.4
     - 
   * - ``grade-nortl``
     - layout at 625 ps with the ECO stage, RTL of release 1.0
     - +4.8
     - +7.5
     - ``fill_valid`` to ``in_data[6]``, 72 ps of hold buffers on it
   * - ``grade-rtl``
     - as ``grade-nortl``, fill registers load in every cycle
     - +11.4
     - +8.9
     - lane adder, fill +55.2
   * - ``grade-chains``
     - as ``grade-rtl``, scan chains balanced again
     - +6.6
     - +7.1
     - ``desc_in_valid`` to ``west_row[12]``, fill +54.3
   * - ``grade-final``
     - as ``grade-chains``, pins at release 1.0's places
     - +16.8
     - +7.9
     - lane adder, fill +43.2, link +21.3

Run ``grade-nortl`` passed the whole 1.6 GHz sign-off, so the grade closes
without an RTL change. Its worst path was still the fill port's: the layout
flow again placed the fill inputs' hold buffers behind the AO32 load muxes,
where they sit on the path from ``fill_valid`` as well, and the margin at the
chip's fill source was 4.8 ps. The fill input registers therefore load in
every cycle in the final design, and ``in_valid`` alone marks a beat. No cycle
moves: the beat registers are read only under ``in_valid``, and the words that
they pass on reach an SRAM only with ``bank_write``. The bench passes at both
periods, and sign-off's RTL, equivalence and gate-level checks pass on the new
netlist.

``scripts/fill_hold.tcl`` on the layout with the new fill port (``grade-rtl``, FF):

::

    port budgets count from: g_bank[0].u_bank.rd_data[48]$_DFFE_PP_/CLK
    hold buffers in the fan-in of the fill input registers: 713
    as routed (extracted): worst hold 9.1 ps, 0 of 292 failing
    hold buffers removed (placement estimate): worst hold -28.6 ps, 290 of 292 failing

The hold buffers now sit on each input's own path, and the worst fill setup
path has 55.2 ps to spare (43.2 ps in ``grade-final``).

The first try of ``grade-rtl`` failed sign-off's crossings check: scan chain 6
ended on ``u_request_cdc.u_toggle_sync.meta``, whose second stage sits behind
the NOR of a synchronous reset, so the stitcher did not pair them.
``flow/scan.tcl`` now pairs a first stage with the stage behind such a gate
when its D comes from another clock. The extra pair made the chains 674 to 677
flops long, which ``make check-scan`` fails (a spread of two at most), so the
stitcher now counts each pair when it cuts the stripes (``grade-chains``).

``grade-chains`` passed sign-off, but ``make check-lef`` found 463 of its
south and north pins away from release 1.0's places: ``place_pins`` orders the
pins within their regions by the netlist, and the netlist had changed. The
floorplan now places those 505 pins from the table of release 1.0's pins
(``flow/pins_release10.txt``), and all 827 ports of ``grade-final`` equal
release 1.0's. With the pins where the release had them, the worst path is a
lane adder at +16.8 ps.

The descriptor link's west registers still load under ``desc_in_valid``, the
structure that the fill port had (+21.3 ps in ``grade-final``, +6.6 ps in
``grade-chains``). The same change would serve there, since the east output
registers load only under ``west_valid``. It was not made, because the grade
closes without it and each RTL change costs a full sign-off of both grades.

Post-route ECO stage
--------------------

``flow/eco.tcl`` runs on every build between detailed routing and fill. It
extracts the routed layout, repairs setup and then hold with 5 ps margins at
both corners, legalizes only new and changed cells, reroutes every touched net
and fails on a router violation, an unrouted net or an open in the final
extraction. The equivalence check of the routed netlist (``make
equiv-routed``) and sign-off's ``equiv`` and ``rtl`` checks read the netlist
written after it.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 17 19

   * - layout, timer
     - setup SS (ps)
     - TNS SS (ps)
     - hold FF (ps)
     - cells
   * - release 1.0 route, sign-off, before
     - -33.0
     - -2,797
     - +6.3
     - 
   * - release 1.0 route, sign-off, after
     - +4.5
     - 0
     - +7.4
     - 484 added, 768 resized
   * - final route, the flow's timer, before
     - +12.0
     - 0
     - +5.1
     - 
   * - final route, the flow's timer, after
     - +11.8
     - 0
     - +8.0
     - 283 added, 224 resized

Both rerouted without a violation (995 nets on the final route). The flow's
timer reads setup 3 to 4 ps below sign-off's.

Worst paths of the grade
========================

``scripts/worst_paths.py`` on the 1.6 GHz sign-off run of ``grade-final``
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 12 9 47 14 18

   * - mode, corner
     - slack
     - start and end
     - unit
     - clocks (launch, capture)
   * - func SS setup
     - +16.8 ps
     - ``u_mul.out_product[26]`` to ``u_add_low.stage1_small[7]``, lane 0
     - lane adder
     - 245, 207 ps
   * - func SS setup
     - +17.1 ps
     - ``u_add_low.stage1_large[0]`` to ``stage2_leading_zeros[1]``, lane 0
     - lane adder
     - 244, 206 ps
   * - func SS setup
     - +17.2 ps
     - ``u_add_total.stage1_small[0]`` to ``stage2_leading_zeros[4]``, lane 2
     - lane adder
     - 243, 205 ps
   * - func SS setup
     - +17.3 ps
     - ``u_add_total.stage1_large[0]`` to ``stage2_leading_zeros[2]``, lane 0
     - lane adder
     - 242, 206 ps
   * - func SS setup
     - +17.7 ps
     - ``u_mul.stage1_carry[10]`` to ``stage2_product[30]``, lane 3 slot 3
     - lane multiplier
     - 241, 204 ps
   * - func FF hold
     - +7.9 ps
     - ``stage2_product[31]`` to ``stage2_product[21]`` (SI), lane 1 slot 1
     - scan stitch
     - 127, 148 ps
   * - shift SS setup
     - +404.3 ps
     - ``u_answer_cdc.src_held[4]`` to ``dst_data[4]``
     - answer crossing, maximum delay
     - 
   * - shift FF hold
     - +7.9 ps
     - as in func
     - scan stitch
     - 127, 148 ps

Setup is now limited by the lanes' adders and multipliers, register to
register behind the lanes' root gate, and no longer by a port. Hold is limited
by scan stitches between neighbouring lane registers, as at 1.5 GHz. At
1.5 GHz the same layout has setup +42.5 ps and the same hold.

Figures of the grade
====================

From the sign-off runs of ``grade-final`` (both ``SIGNOFF PASS``, 28 checks
passed) and the project checks on the same build:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.5 GHz
     - 1.6 GHz
   * - setup SS, hold FF
     - +42.5 ps, +7.9 ps
     - +16.8 ps, +7.9 ps
   * - power on the workload (TT)
     - 155.2 mW
     - 165.5 mW
   * - static IR drop (estimate)
     - 1.79%
     - 1.91%
   * - idle standard-cell power
     - 7.8% (4.44 of 56.62 mW)
     - 7.8% (4.72 of 60.40 mW)
   * - insertion, spread over 10,835 sinks, pair bound
     - 250.6, 19.4, 55.1 ps
     - the same
   * - SLVT share
     - 10.4%
     - 10.4%
   * - Liberty models, worst port arc
     - 0.28%
     - 0.28%
   * - hand-off SDCs, endpoint checks that differ
     - 0 of 93,118
     - 0 of 93,118

The idle share falls from 7.84% to 7.82% between the grades, a smaller step
than review G3 expected from a leakage share of 5%. Sign-off gives 2.14 mW
of leakage at TT, under 4% of the standard cells' load power.
