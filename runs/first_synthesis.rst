================
First synthesis
================

The first synthesis of the full RTL (four lanes, sixteen SRAMs, an
eight-entry queue) at the slow corner gave 51,374 cells, 16 of them SRAMs,
with 10,920 flip-flops and 7,590 um2 of standard cells. A second build that
keeps the modules gave the split below (53,150 cells in all, because module
borders keep some inverters).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - four lanes (``cmb_lane``)
     - 31,000
   * - realignment (``cmb_realign``)
     - 6,277
   * - top-level glue
     - 3,075
   * - descriptor queue
     - 2,687
   * - weight staging
     - 2,591
   * - bank pairs with their SRAMs
     - 1,776
   * - read crossbar
     - 1,684
   * - fill port
     - 1,202
   * - scheduler
     - 993
   * - descriptor link
     - 728
   * - registers and the AXI4-Lite side
     - 1,049

Lanes
=====

The count lies well under the plan's estimate of 80,000 and under the 110,000
at which the sizing parameter would have to come down, so ``LANES`` stays at
its planned 4, the top of its range. A lane is about 7,750 cells, so two
lanes would take the block to about 36,000 cells and double the cycles a
token.

Outline
=======

The outline was derived from this synthesis: 7,590 um2 of cells and
11,236 um2 of SRAM (the LEF outline) at 63% of the core, with the height 1.25
times the width, gives a core of 154.008 x 193.590 um inside a 2.16 um margin,
so a die of 158.328 x 197.910 um. The synthesis at RTL freeze (52,159 cells,
7,615 um2) puts the same outline at 63.2%.

SLVT cells are 10.7% of the first netlist and 13.0% of the netlist at freeze.
