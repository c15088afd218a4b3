===============
Hand-off views
===============

``make views`` writes the LEF, netlist, SPEF, SDC and GDS of the routed
macro, and one Liberty model for each of SS, TT and FF, each model in a
session with that corner alone. ``make check-models`` times the routed
netlist flat, with its extracted parasitics, against a one-cell top that uses
the model, port arc by port arc (setup and hold on every input bit against
its clock, and the rising-edge delay of every output bit), with the same
constraints on both sides.

.. list-table::
   :header-rows: 1

   * - models
     - SS
     - TT
     - FF
   * - first views, written without extracted wires
     - 115.4%, 185 ps
     - 86.4%
     - 76.1%
   * - with extracted wires (``-for_timing``)
     - 43.0%, 28.7 ps, 177 of 3,004 arcs over 3%
     - 29.3%, 154 over
     - 21.6%, 132 over
   * - each gate input timed alone
     - 0.23%, 0.53 ps, none over
     - 0.22%
     - 0.20%

The first models carried no wires at all, because the extraction reached
only the SPEF. The second set still came out pessimistic on hold for falling
data, by about 14 ps on most fill inputs. The path of ``fill_data[2]`` runs
through an ``AO32x1`` whose ``A2`` and ``A3`` share one net, and the router's
timer took both pins as one edge (22.5 ps from ``A2`` to ``Y``), where sign-off's
timer times each pin alone (36.2 ps). The layout has 8,774 such gates. With
the router set to time each pin alone for the views, every arc matches within
0.23%.

The check was seen to fail on a bad input: an SS model with one setup table
of ``s_axi_awvalid`` scaled by 1.1 took that arc from 1.9% to 7.9%.

The layout flow itself still times these gates jointly. Against sign-off
that is only ever pessimistic, and the layout meets timing at sign-off, so
the flow was left as it is.

Hand-off constraints by mode
============================

The first SDC view was written from the layout flow's constraints, in which
``scan_en`` is left free and cut from timing, so it matched neither sign-off
mode. ``make views`` now writes ``prairie_cmb_func.sdc`` and
``prairie_cmb_shift.sdc`` from ``constraints/func.sdc`` and
``constraints/shift.sdc``, each in a session of its own with the routed
netlist, its SPEF and both corners loaded. ``make check-sdc`` times the
routed netlist twice per mode, once with the project's constraints and once
with the hand-off SDC, and compares the slack of every timed endpoint, setup
at SS and hold at FF, within 0.5 ps.

The first try wrote the SDCs from the router's session. There the port
budgets' reference pin came out as ``u_fill_port.bank_write[0]``, a register
behind a clock gate, where OpenSTA picks an ungated one. In ``shift`` the
gate's test enable is held high, OpenSTA passes no edge through it, and every
core input of the shift SDC went untimed:

::

    shift SS: clk>clk                worst   2178.83 ps, hand-off   4359.88 ps, at u_fill_port.in_data[69]$_DFF
    CHECK FAIL

The SDCs are now written by OpenSTA, the timer that sign-off uses. The router's
session also wrote the driving cell with the slow library's name, which a
fast-corner session lacks, so the library name is dropped. On the routed
macro of commit 35796f5 the check then passed:

::

    func SS: 23309 endpoints compared, worst setup 7.01 ps at u_fill_port.in_data[69]$_DFFE_PP_/D, 0 differ
    func FF: 23250 endpoints compared, worst hold 4.10 ps at u_fill_port.word_data[7]$_DFF_P_/SI, 0 differ
    shift SS: 2963 endpoints compared, worst setup 459.74 ps at u_answer_cdc.dst_data[7]$_DFFE_PP_/D, 0 differ
    shift FF: 2904 endpoints compared, worst hold 6.79 ps at u_axil_slave.read_ready$_SDFF_PP0_/D, 0 differ
    CHECK PASS

These slacks come from OpenSTA on the platform's extraction and differ from
sign-off's by about 2 ps. A ``func`` SDC with its ``set_case_analysis`` line
removed failed the check (10,916 endpoints differ at SS, the scan enables
timed by the hand-off SDC only). A ``func`` SDC without the SRAM derates
passed it: no endpoint's worst path at SS or FF runs through an SRAM output,
so those two lines change no slack that the check compares. This is a
weakness of the check, which compares timing, not the text of the
constraints.

LEF abstract
============

``make check-lef`` reads the LEF view beside the routed DEF. The abstract is
158.328 by 197.910 um, the die, and all 827 ports have the same shapes on the
same layers (the supply ports on M7), so the outline goal and the abutment
check, both measured on the layout, hold for the view. A copy of the LEF with
``desc_in_row[3]`` moved up by 48 nm failed it.

Views at two grades
===================

Release 1.1 writes each mode's SDC at each grade. The shift SDCs now hold
``scan_en`` at the scan flops' ``SE`` pins and leave the four root gates'
``SE`` pins free (``doc/integration.rst``, Hand-off views), and ``make
check-sdc`` compares them with sign-off's own shift timing of the same layout,
since OpenSTA with the project's ``shift.sdc`` still leaves the gated
registers untimed. On release 1.0's layout, before the change, OpenSTA timed
2,963 setup endpoints in shift against sign-off's 23,309. With sign-off's
copies of the SEQ Liberty, which drop the condition of the ICG's fall-only
``CLK`` to ``GCLK`` arc, it timed 23,309 with the same slacks, so the
difference lies in that arc and not in the timer.

On the layout of ``grade-final`` (``runs/grade_1600.rst``):

::

    1600 func SS: 23309 endpoint checks compared, worst setup 11.74 ps at g_lane[0].u_lane.u_add_low.stage1_small[7]$_DFF_P_/D, 0 differ
    1600 shift SS: 23309 endpoint checks at sign-off (build/signoff/prairie_cmb_1600), 23309 with the hand-off SDC, worst setup 404.28 ps at u_answer_cdc.dst_data[4]$_DFFE_PP_/D, 0 differ
    1600 shift FF: 23250 endpoint checks at sign-off (build/signoff/prairie_cmb_1600), 23250 with the hand-off SDC, worst hold 7.90 ps at g_lane[1].u_lane.g_slot[1].u_mul.stage2_product[21]$_DFF_P_/SI, 0 differ
    1600 shift FF: largest difference 0.001 ps between registers, 0.828 ps on port paths
    CHECK PASS

Both grades gave 0 differences in 93,118 endpoint checks each. Paths from an
input or to an output may differ from sign-off's by the gap between two
registers' clock arrivals, since sign-off picks the budgets' reference pin
again in each session; the check measures that gap and allows only it and
0.5 ps. The 1.5 GHz shift SDC with ``scan_en`` held at the port again failed
the check (21,192 endpoints differ), and a 1.6 GHz shift SDC without the false
path from ``scan_en`` failed it at the four gates' ``SE`` pins.

``make check-models`` compares the Liberty models with flat timing under each
grade's ``func`` constraints (3,004 port arcs at each corner, worst 0.28% at
SS), and ``make check-lef`` also compares the LEF with release 1.0's outline
and 827 pins, recorded in ``flow/pins_release10.txt``. A copy of that table
with one pin moved failed the check against release 1.0 alone.
