=====================================
Scheduler policy simulation
=====================================

We simulated the replay scheduler cycle by cycle with ``model/policy_sim.py``
(``ReplayScheduler`` in ``model/cmb_ref.py``), over 20,000 tokens with seed 1.
The model follows the specification's rule: a row asks for its bank while it is
at most three words ahead of the slowest active row and its realignment FIFO
has room, counting reads in flight, with room judged from registered state.
Requests to one bank are granted lowest pointer first.

Results
=======

.. list-table::
   :header-rows: 1

   * - workload
     - lanes
     - FIFO depth
     - average cycles
     - worst
     - longest wait
   * - four distinct random rows of 128
     - 4
     - 8
     - 16.636
     - 19
     - 3
   * - four distinct random rows of 128
     - 4
     - 4
     - 22.52
     - 32
     - 3
   * - sorted experts (256 experts, top four, 32 tokens a tile)
     - 4
     - 8
     - 16.628
     - 19
     - 3
   * - random, a quarter of the slots at zero weight
     - 4
     - 8
     - 16.37
     - 19
     - 3
   * - four distinct random rows of 128
     - 2
     - 8
     - 32.000
     - 35
     - 3

Over all 4,096 bank-offset patterns a lone token averages 16.66 cycles and
takes at most 19. Rows 0, 8, 16 and 24 take 19 cycles and rows 0, 8, 2 and 4
take 17 at depth 8. Measured as the bench measures it, from the first
descriptor capture to the last output word over 512 tokens, the model gives
16.697 cycles a token for random rows and 16.652 for sorted experts at four
lanes, against the specification's 18.

Decision
========

A four-word FIFO does not hold the three-word lead on top of the four words
that the read pipeline keeps in flight. With room judged from registered state
even a collision-free token then takes 19 cycles, and the random average is
22.5. We made the FIFO eight words deep. At depth 8 the model never has more
than seven words of one slot issued and not yet released at four lanes, and
eight at two lanes.

Tile turnover has little margin. A tile of 32 collision-free tokens is read in
512 cycles, as long as its fill. With the fill source starting 10 cycles after
``fill_ready``, the sorted workload waited 3 cycles in 20,000 tokens. With 20
cycles, random rows waited 791 cycles (16.68 a token). The interface therefore
asks the fill source to start within about 10 cycles of ``fill_ready``. The
refill timing in the model (first beat one cycle plus the source's delay after
the tile frees, first read decision two cycles after the last beat) is an
assumption of the model, to be compared with the RTL by the bench.
