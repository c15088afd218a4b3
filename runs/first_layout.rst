============
First layout
============

Trial placement
===============

The first placement of the full netlist, with the scan flops swapped in and
the chains stitched, reported a worst setup slack of -24.0 ps and a total of
-48.6 ps at the slow corner (``3_place.log``). The worst path ended in the
leading-zero count of a lane's second adder (``u_add_high.stage2_leading_zeros``),
the next in the scheduler's in-flight count. That is within 5% of the period,
so no RTL change followed. After the clock tree the flow read +2.5 ps. The
clock tree builder then reported 238 to 249 ps of latency to the registers
and 11.5 ps of skew.

The first tree pass also showed -195 ps on paths from ``scan_en`` to the scan
enable pins, because the flow's constraints leave the scan enable free so that
the scan inputs get hold repair. The scan enable is static in functional mode
and shifts at 200 MHz, where sign-off's shift mode times it, so the flow's own
constraints now cut paths from that port alone.

SRAM pins
=========

The first detailed route stopped with no access point for any of the 2,224
SRAM pins. The SRAM column started 27.75 um up, which is not on
the 48 nm M4 pitch, so no pin lay on an M4 track. The floorplan now puts each
SRAM origin on that pitch.

The next route left 24 violations, all on M4 at the edges where two SRAMs of
a column abut: wires into the lowest pins of one SRAM came within spacing of
the SRAM below. A 1.92 um gap between stacked SRAMs cleared all of them, and
the route since then ends with no violation.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - router violations
   * - route0
     - SRAM origins off the M4 pitch
     - stopped, 2,224 pins without access
   * - route1
     - origins on the M4 pitch, SRAMs abutted
     - 24 (12 spacing, 12 short)
   * - route2
     - 1.92 um between stacked SRAMs
     - 0

Global routing of route1 left 6 cells one track over capacity, at the edge
of the second SRAM of the west column. With the gap between stacked SRAMs
(route2 and after) global routing ends with no overflow. The route stage
first kept an older congestion report when a run found none, which made the
overflow look unchanged; it now removes the old reports before it routes.
