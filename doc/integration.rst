========================
Prairie-CMB integration
========================

These notes are for the chip team that places 112 instances of ``prairie_cmb``
in seven rows of sixteen. The ports and registers are specified in the
interface document (Prairie-CMB interface), and the outline and grid in the
specification (Prairie-CMB specification, sections Floorplan and Power grid).

Placement in a row
==================

- Instances of a row abut west to east with no routing between them. Each
  ``desc_out_*`` pin on the east edge lies at the same y offset and on the same
  layer (M6) as its ``desc_in_*`` twin on the west edge, and ``desc_credit_in``
  faces ``desc_credit_out`` the same way.
- The descriptor needs exactly two cycles to cross an instance, so the sixteen
  instances of a row see a token on known cycles, two apart.
- The last instance of a row has ``desc_credit_in`` tied high. The first
  instance's ``desc_in_*`` and ``desc_credit_out`` face the row's descriptor
  source.
- Instances are placed unmirrored. The fill, register, clock, reset and scan
  pins are on the south edge and the results on the north edge.

Resets
======

- A row and its descriptor source are reset together, and their reset
  releases must lie within 64 core cycles of each other. Each instance holds
  its first credit for 128 cycles after its release for this reason.
- A core reset of one instance alone leaves the row's credit count wrong until
  the next row reset.
- The source starts with no credits and sends one descriptor per credit.

Fill source
===========

The fill source should start a tile within about 10 cycles of
``fill_ready``. With a later start, tiles read faster than they are filled
and the workload slows (see the scheduler policy record in ``runs/``).

Clocks
======

- ``clk`` runs at 1.5 GHz and ``s_axi_aclk`` at 750 MHz, asynchronous to
  each other. The Liberty views carry the core clock's insertion delay, so
  the chip's tree can be balanced to the instances' registers.
- In scan shift both clocks run at 200 MHz with ``scan_en`` high. The chains
  are ``scan_in[15:0]`` to ``scan_out[15:0]`` on ``clk`` and ``scan_in[16]``
  to ``scan_out[16]`` on ``s_axi_aclk``. Each scan flop has only an inverted
  output, so a chain of odd length inverts its data.

Power
=====

- The block's supply pins are its M7 straps, ``VDD`` and ``VSS``. The chip's
  M8 and M9 grid lands on them, and signals stay on M1 to M7.
- The specification's 3% static IR-drop limit applies to each rail of the
  macro, measured from its M7 pins inward with each SRAM at 2 mW. The drop in
  the chip's M8 and M9 grid is the chip's own budget and comes on top.
- Idle instances (attention layers) stop their pipelines with four root clock
  gates. The SRAMs stay clocked with chip enable low.

Hand-off views
==============

``make views`` writes every view from the routed macro. Each Liberty model is
written in a session with its corner alone, so the fast view keeps the fast
clock-to-output delays, and each SDC in a session with its mode alone.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - view
     - corner or mode
     - check that covers it
   * - ``prairie_cmb.gds``
     - none
     - A copy of the GDS that sign-off's ``drc`` and ``lvs`` read.
   * - ``prairie_cmb.lef``
     - none
     - ``make check-lef``: the abstract's size is the die, on which sign-off
       measures the outline goal (``die_area_um2``), and all 827 ports have
       the routed layout's shapes, on which ``make check-abutment`` joins the
       descriptor pins of two instances.
   * - ``prairie_cmb.v``
     - none
     - Written from the routed database, as is the netlist that ``make
       equiv-routed`` proves equal to the RTL.
   * - ``prairie_cmb.spef``
     - all corners
     - Extracted with the platform's rules. ``make check-models`` and ``make
       check-sdc`` time the netlist with it. Sign-off extracts its own.
   * - ``prairie_cmb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - ``make check-models``: every port arc within 3% (or 2 ps) of flat
       timing of the routed netlist.
   * - ``prairie_cmb_func.sdc``
     - ``func``
     - ``make check-sdc``: the SDC and the project's own ``func``
       constraints give every timed endpoint the same slack, setup at SS and
       hold at FF.
   * - ``prairie_cmb_shift.sdc``
     - ``shift``
     - ``make check-sdc``, as for ``func``.

The SDCs hold the port budgets as input and output delays against one
register's clock pin, the one whose arrival lies nearest the mean arrival of
the port registers at SS and FF. Sign-off picks that pin again in each
session, so its budgets can differ from the SDC's by the few picoseconds
between two such registers.

In ``shift`` mode, OpenSTA passes no clock edge through a clock gate whose
test enable is held high. With ``prairie_cmb_shift.sdc`` it times 2,963
endpoints, against 23,309 with ``prairie_cmb_func.sdc``, and leaves the
registers behind the clock gates (the lanes, most of the banks and the
realignment FIFOs) untimed. Sign-off times them in its own ``shift`` mode.
