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
