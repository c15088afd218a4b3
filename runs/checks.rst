==============
Project checks
==============

These are the project's own checks of what the sign-off command does not
measure. Each ran on the layout of ``full2`` (commit 6de01e8), and each was
once given a bad input on which it failed. The scan and four-state checks use
the simulator with the kit's cell models and no delays; the others run in
OpenROAD or Python.

.. list-table::
   :header-rows: 1
   :widths: 20 28 26 26

   * - check
     - figure on the full2 layout
     - bad input
     - result on it
   * - ``check-floorplan``
     - outline 158.328 x 197.910 um, aspect 1.2500; 16 SRAMs in place;
       pins on their edges; west and east pins mirrored; 17 chains of
       676 (15), 675 and 97 registers; nothing above M7
     - placed layout with one tile-0 SRAM turned to R0
     - FAIL, "is R0, tile 0 stands MY"
   * - ``check-scan``
     - every chain shifts a random sequence; lengths add up to the
       10,912 scan flops of the netlist
     - netlist with one SI pin cut, and one with an SI pin moved so that a
       flop is skipped
     - FAIL on both (chain 2 silent; 675 against 676)
   * - ``check-xprop``
     - no control output unknown after the resets, on the RTL and the
       routed netlist, with traffic on every gated pipeline
     - RTL with the reset of a FIFO count removed; netlist with a gate
       enable that is 0 during reset
     - FAIL on both (``out_valid`` unknown)
   * - ``check-clock``
     - SS: insertion 250.4 ps, spread over all sinks 26.5 ps, derated
       pair bound 57.3 ps; TT 185.3 ps; FF 149.2 ps
     - layout without a clock tree; layout with one flop moved 140 um
     - FAIL on both (no tree; 383.3 ps insertion, 123.6 ps spread)
   * - ``check-vt``
     - SLVT 12.9% of 60,276 cells (LVT 23.9%, RVT 63.2%)
     - layout with the LVT masters renamed to SLVT
     - FAIL at 33.8%
   * - ``check-abutment``
     - 160 of 160 pins join, no short
     - layout with ``desc_out_row[5]`` moved up 0.512 um
     - FAIL (offset differs, short to ``desc_in_row[7]``, no partner)
   * - ``check-power``
     - idle standard-cell power 7.5% of full load at TT
     - the load activity given as the idle activity
     - FAIL at 100%

Notes
=====

- The clock figures count every register and SRAM clock pin as a sink. The
  pair bound is the latest late arrival minus the earliest early arrival with
  the 5% derates and no credit for the shared path, because the timer's own
  worst pair is always an enable register against its root clock gate, which
  is no skew between registers. It is pessimistic and close to the 60 ps
  limit.
- In shift mode the clock check releases ``scan_en``, since the timer passes
  no edge through a clock gate whose test enable is held at 1.
- Power windows are 2,000 core cycles (1,333 ns), after 300 cycles of warm-up
  for the load run. The SRAMs' Liberty gives them the same power idle as
  busy, which does not enter the standard-cell figure.
- The first structural chain trace in ``check-floorplan`` reported broken
  chains on the placed layout because it stopped at the first buffer that was
  not on a chain. It now follows buffers and inverters breadth first, and
  agrees with the shift simulation.

Checks at two grades
====================

From release 1.1 the clock and idle power checks run once for each grade
(``GRADES = 1500 1600``), each reading the constraints of its grade into a
folder of its own, and ``check-models`` and ``check-sdc`` do the same. The
floorplan, scan, four-state, SLVT and abutment checks read no constraints and
run once. On the layout of ``grade-final`` (``runs/grade_1600.rst``):

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - check
     - 1.5 GHz
     - 1.6 GHz
     - bad input and result
   * - ``check-clock``
     - insertion 250.6 ps, spread over the 10,835 sinks 19.4 ps (the 682
       port registers at 231.2 to 241.3 ps), pair bound 55.1 ps
     - the same, since the grade moves no clock arrival
     - a skew bound of 20 ps failed at both grades (release 1.0's 26.5 ps);
       an unset or unknown grade failed
   * - ``check-power``
     - 7.8% (4.44 of 56.62 mW)
     - 7.8% (4.72 of 60.40 mW)
     - release 1.0's 1.5 GHz simulations judged at 1.6 GHz failed ("ran clk
       at 667.000 ps, not at 625.000 ps"); a missing idle log failed
   * - ``check-vt``
     - SLVT 10.4%
     - the same
     - as before
   * - ``check-scan``
     - 17 chains of 676 (15), 675 and 97
     - the same
     - a build with chains of 674 to 677 flops failed (spread over two)

The clock check now finds its sinks twice, by tracing the tree from the clk
pin and from the timer's register list, and fails if the two differ. That
comparison was not seen to fail, since no layout at hand breaks it.
