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
- The same macro also signs off at 1.6 GHz (625 ps), the core clock of HBM3
  at 6.4 Gb/s. The outline, pins, views other than the SDCs, and cycle timing
  are the same at both grades, so a chip built for one takes the other. At
  1.6 GHz the descriptor link's budget is half the period (312.5 ps), while
  the fill port keeps 333 ps and the north port 300 ps.
- In scan shift both clocks run at 200 MHz with ``scan_en`` high. The chains
  are ``scan_in[15:0]`` to ``scan_out[15:0]`` on ``clk`` and ``scan_in[16]``
  to ``scan_out[16]`` on ``s_axi_aclk``. Each scan flop has only an inverted
  output, so a chain of odd length inverts its data.

Scan chains
===========

Each ``clk`` chain holds the flops of one vertical stripe of the core and
takes one root clock branch after the other. The order is that of the view's
routed netlist (``prairie_cmb.v`` or ``prairie_cmb_compact.v``), which the
chip's test patterns must follow. Both views of release 2.2 are stitched by
the layout flow in their own builds, so the patterns must come from release
2.2's netlists. Every flop of the RTL is on a chain except the eight flops of
the four reset synchronizers, and the spare flops are on none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chain
     - ``prairie_cmb``
     - ``prairie_cmb_compact``
   * - ``clk`` 0 to 15
     - 676 each, 677 in chain 7
     - 676 each, 677 in chain 7
   * - ``s_axi_aclk`` 16
     - 99
     - 99
   * - all
     - 10,916 flops
     - 10,916 flops

The figures are those of release 2.2 (run ``release22``), from the chain and
scan checks that ``make checks`` and ``make compact-checks`` run on each
view's routed layout. A chain of odd length inverts its data.

Power
=====

- The block's supply pins are its M7 straps, ``VDD`` and ``VSS``. The chip's
  M8 and M9 grid lands on them, and signals stay on M1 to M7.
- The specification's 3% static IR-drop limit applies to each rail of the
  macro, measured from its M7 pins inward with each SRAM at 2 mW (2.14 mW at
  1.6 GHz). The drop in
  the chip's M8 and M9 grid is the chip's own budget and comes on top.
- Idle instances (attention layers) stop their pipelines with four root clock
  gates. The SRAMs stay clocked with chip enable low.
- For the chip's power budget, the ``prairie_cmb`` view of release 2.2
  draws the figures below at the typical corner (run ``release22``). The SRAM
  figures are the specification's allowance of 2 mW (2.14 mW at 1.6 GHz) per
  SRAM over its typical-only Liberty, so they are estimates.

  .. list-table::
     :header-rows: 1
     :widths: 52 24 24

     * - figure, one instance
       - 1.5 GHz
       - 1.6 GHz
     * - standard cells on the workload, power check
       - 50.53 mW
       - 53.91 mW
     * - standard cells on the workload, sign-off
       - 50.19 mW
       - 53.53 mW
     * - standard cells, idle
       - 4.19 mW
       - 4.46 mW
     * - total on the workload, sign-off, SRAMs included
       - 149.2 mW
       - 159.2 mW

  The standard-cell power of ``prairie_cmb_compact`` on the workload must
  not exceed that of ``prairie_cmb`` (Prairie-CMB specification, section
  Compact derivative).

Hand-off views
==============

Release 2.2 hands off two physical views of ``prairie_cmb``, both full-mask
builds of the same RTL. ``prairie_cmb`` has release 1.0's outline (158.328 by
197.910 um) with every pin at release 1.0's place, and
``prairie_cmb_compact`` has the compact derivative's outline (section Compact
derivative). A chip takes one of them for all its instances.

``make views`` writes every view of ``prairie_cmb`` into ``build/views`` from
the routed macro. Each Liberty model is written in a session with its corner
alone, so the fast view keeps the fast clock-to-output delays, and each SDC in
a session with one mode at one grade. The layout, netlist, parasitics and
Liberty models serve both grades. The SDCs of a grade differ only in the core
period and the budgets that follow it (``constraints/grade.sdc``), and the
1.5 GHz pair keeps the names of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - view
     - corner, mode or grade
     - check that covers it
   * - ``prairie_cmb.gds``
     - none
     - A copy of the GDS that sign-off's ``drc`` and ``lvs`` read.
   * - ``prairie_cmb.lef``
     - none
     - ``make check-lef``: the abstract's size is the die, on which sign-off
       measures the outline goal (``die_area_um2``), and all 827 ports have
       the routed layout's shapes, on which ``make check-abutment`` joins the
       descriptor pins of two instances. The outline and every pin (name,
       layer, shape and offset, supply pins on M7) must also equal those of
       release 1.0 in ``flow/pins_release10.txt``, so the view drops into
       a chip built around that release.
   * - ``prairie_cmb.v``
     - none
     - Written from the routed database. Sign-off's ``equiv`` and ``rtl``
       checks prove it equal to the RTL.
   * - ``prairie_cmb.spef``
     - all corners
     - Extracted with the platform's rules. ``make check-models`` and the
       ``func`` part of ``make check-sdc`` time the netlist with it.
       Sign-off extracts its own.
   * - ``prairie_cmb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - ``make check-models``: every port arc within 3% (or 2 ps) of flat
       timing of the routed netlist, under the ``func`` constraints of each
       grade.
   * - ``prairie_cmb_func.sdc``, ``prairie_cmb_1600_func.sdc``
     - ``func`` at 1.5 and 1.6 GHz
     - ``make check-sdc``: the SDC and the project's own ``func``
       constraints at the same grade give every timed endpoint the same
       slack within 0.5 ps, setup at SS and hold at FF.
   * - ``prairie_cmb_shift.sdc``, ``prairie_cmb_1600_shift.sdc``
     - ``shift`` at 1.5 and 1.6 GHz
     - ``make check-sdc``: with the SDC and the kit's Liberty, OpenSTA times
       the same endpoints as the sign-off run of that grade on the same
       layout, with the same slack, setup at SS and hold at FF.

The SDCs hold the port budgets as input and output delays against one
register's clock pin, the one whose arrival lies nearest the mean arrival of
the port registers at SS and FF. Sign-off picks that pin again in each
session, so its budgets can differ from the SDC's by the few picoseconds
between two such registers. ``make check-sdc`` allows a path from an input or
to an output that difference, measured between the two pins, on top of
0.5 ps. On the ``prairie_cmb`` layout of release 2.2 the core clock's two pins
lie 2.16 ps apart at SS and 1.15 ps at FF (run ``release22``).

Shift mode holds ``scan_en`` high. The shift SDCs hold it at the ``SE`` pin of
every scan flop rather than at the port, leave the ``SE`` pins of the four
root clock gates free and make paths from ``scan_en`` false, since it is
static during shift. Held at the port, the value would reach the gates'
``SE`` pins as well. The kit's ICG has a fall-only ``CLK`` to ``GCLK`` arc
with the condition ``(ENA) + (!ENA * SE)``, and once that condition is true
OpenSTA disables the unconditional arc beside it, which is the only one that
passes a rising edge. The registers behind the gates (the lanes, most of the
banks and the realignment FIFOs) would then go untimed. With the port held,
OpenSTA timed 2,963 setup endpoints, against 23,309 at sign-off, whose timer
reads a copy of the SEQ Liberty without that condition. A free gate passes
the clock as an open one does, so no enable value is needed.

``flow/pins_release10.txt`` is generated from the DEF of release 1.0 by
``scripts/record_pins.py`` (``openroad -python`` with ``PLATFORM_DIR`` set)
and is not edited by hand.

Metal-only releases
===================

From release 1.2 a later release may change only the metal layers of a
released layout, its base, by connecting spare cells that the base already
holds (Prairie-CMB specification, section Spare cells and metal-only ECO).
Such a release sets ``ID[15:8]``, the metal revision, to the next value on its
base (Prairie-CMB interface, section Registers). Release 1.4 was a metal-only
release on the release 1.3 base, read 0x02 and added the ``STATUS`` flags
``FILL_DROPPED`` and ``DESC_DROPPED``.

Release 2.2 holds no metal-only layout. Both of its views are full-mask
builds and read metal revision 0x02, as both views of releases 2.1 and 2.0
did, so ``ID`` cannot tell these releases apart, and the chip's records must
say which release and view it holds. Spare cells are placed in both views.
The next metal-only release of either view takes 0x03 and is built on that
view's release 2.2 layout. After such a release the chip team reads ``ID``
from each instance to tell which layout it carries. ``ID[31:16]`` and
``ID[7:0]`` keep their meaning.

A metal-only release hands off the same views as its base, and they change
as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - in a metal-only release
   * - ``prairie_cmb.gds``
     - metal and via layers may change, base layers are the base's
   * - ``prairie_cmb.v``
     - may change, with spare cells connected
   * - ``prairie_cmb.spef``
     - may change on the rerouted nets
   * - ``prairie_cmb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - port arcs may change
   * - ``prairie_cmb.lef``
     - unchanged, outline and every pin are the base's
   * - SDCs of both grades
     - unchanged

The chip's floorplan, pin plan and constraints therefore stay as they are.
The chip's GDS merge and its timing must take the new GDS, netlist,
parasitics and Liberty models.

Compact derivative
==================

The compact derivative is the second physical view of the module, the same
RTL as ``prairie_cmb`` built full-mask in a 150.120 by 187.650 um outline
(Prairie-CMB specification, section Compact derivative). It was added in
release 2.0. A chip takes one of the two views for all its instances, and the
two are not interchangeable. Their outlines differ, and so do the x places of
the south and north pins, which keep their edges, layers and order. The west
and east descriptor pins keep the same y offsets in both, so instances of the
derivative abut west to east as those of ``prairie_cmb`` do, and the array
pitch shrinks to the derivative's width and height. Function, cycles,
registers and ``ID`` (0x434D0204) are the same, so software cannot tell the
two apart, and the chip's records must say which view it holds.

``make compact-views`` writes the derivative's views into
``build/compact_views`` under the name ``prairie_cmb_compact``. The cell in
every view stays ``prairie_cmb``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``prairie_cmb`` view
     - compact derivative view
   * - ``prairie_cmb.gds``, ``.lef``, ``.v``, ``.spef``
     - ``prairie_cmb_compact.gds``, ``.lef``, ``.v``, ``.spef``
   * - ``prairie_cmb_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``prairie_cmb_compact_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - ``prairie_cmb_func.sdc``, ``prairie_cmb_shift.sdc``
     - ``prairie_cmb_compact_func.sdc``, ``prairie_cmb_compact_shift.sdc``
   * - ``prairie_cmb_1600_func.sdc``, ``prairie_cmb_1600_shift.sdc``
     - ``prairie_cmb_compact_1600_func.sdc``, ``prairie_cmb_compact_1600_shift.sdc``

The derivative's views are checked as those of ``prairie_cmb`` are
(``make compact-check-models``, ``compact-check-sdc``,
``compact-check-abutment``). ``make compact-check-lef`` holds its abstract to
that of ``prairie_cmb``, with the same ports, directions, edges, layers and
order of pins along each edge. Its scan chains are stitched by the same flow,
in the order of its own routed netlist (section Scan chains).
