==========================
Prairie-CMB specification
==========================

Prairie-CMB combines the outputs of the experts that a token was routed to.
One instance owns a 64-element slice of the 7,168-wide hidden state, and the
chip arrays 112 instances in seven rows of sixteen. Each instance is one ASAP7
hard macro, ``prairie_cmb``, closed at the slow corner at 1.5 GHz and, with
the same layout, at 1.6 GHz (the speed grades below).

For every token the instance reads the token's four expert rows from a tile
buffer, scales each by its FP32 gate weight and sums the four products. The
result leaves as 64 BF16 values on the north edge. The ports and registers are
specified in the interface document (Prairie-CMB interface).

Design
======

Expert outputs are written through the fill port into one of two tile buffers
while the other is read. A tile buffer holds 32 tokens with four rows each, so
128 rows of 16 words (64 BF16 values, four to a 64-bit word). Descriptors
arrive on the west edge, one per token, with four row indices and four gate
weights. The scheduler reads word ``w`` of all four rows, the lanes scale and
sum them, and one word of results leaves per cycle. A token slice takes 16
cycles when no reads collide.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - unit
     - module
     - job
   * - descriptor link
     - ``cmb_desc_link``
     - west input register, east output register, credit counts
   * - descriptor queue
     - ``cmb_desc_queue``
     - eight entries of tile and last bits, row indices, bank offsets,
       weights and active-slot mask
   * - replay scheduler
     - ``cmb_scheduler``
     - four word pointers, bank check, grant and replay in one cycle
   * - bank pair
     - ``cmb_bank`` (8 copies)
     - bank ``b`` of both tiles, fill and read address muxes, read data
       register
   * - read crossbar
     - ``cmb_read_xbar``
     - eight banks to four row slots
   * - realignment
     - ``cmb_realign``
     - one eight-word FIFO per slot, releases word ``w`` when every slot
       holds it
   * - weight staging
     - ``cmb_weight_pipe``
     - carries a token's weights from the queue head to a copy in each lane
   * - combine lane
     - ``cmb_lane`` (``LANES`` copies)
     - four products, ``(p0+p1)+(p2+p3)``, rounding to BF16
   * - arithmetic
     - ``cmb_fp_mul``, ``cmb_fp_add``, ``cmb_bf16_round``
     - BF16 by FP32 product, FP32 sum, FP32 to BF16
   * - fill port
     - ``cmb_fill_port``
     - input registers, lane to bank routing, tile ownership
   * - output port
     - ``cmb_out_port``
     - output registers on the north edge
   * - registers
     - ``cmb_axil_slave``, ``cmb_csr``
     - AXI4-Lite slave in ``s_axi_aclk``, registers and counters in ``clk``
   * - wrappers
     - ``cmb_sram``, ``cmb_clock_gate``, ``cmb_sync``, ``cmb_reset_sync``,
       ``cmb_cdc_handshake``
     - SRAM, clock gate, synchronizers, clock-domain handshake

``LANES`` is 4. The RTL also supports 2, at which a word takes two cycles and a
slice 32. Three lanes give no gain over two with four values to a word.

Data layout and bank mapping
============================

An SRAM word is 64 bits and holds four BF16 elements, element ``e`` at bits
``[16e+15:16e]``. Word ``w`` (0 to 15) of a row holds slice elements ``4w`` to
``4w+3``.

A tile buffer is eight banks of one ``fakeram_256x64`` each, so sixteen SRAMs
in all. Word ``w`` of row ``r`` is in bank ``(w + r) mod 8`` at address
``{r[6:0], w[3]}``. Rows whose indices differ modulo 8 never meet in a bank at
the same word, so only rows that are equal modulo 8 collide. Bank ``b`` of
tile 0 and bank ``b`` of tile 1 share one ``cmb_bank``, which can write one of
its SRAMs and read the other in the same cycle.

A fill beat carries four words, each with its own 8-bit address. Word ``j``
goes to bank ``2j + fill_odd`` of tile ``fill_tile``, so the four banks of a
beat never clash and each fill word reaches only two bank pairs. Every accepted
beat writes all four words. A row takes four beats and a tile 512.

The shipped SRAM model ORs a write into the old contents. Sign-off corrects
that, and our own simulations use an overwriting model.

Arithmetic
==========

The result is bit-exact to the reference model (``model/cmb_ref.py``), which
implements exactly these rules.

- A BF16 value is widened exactly to FP32 (its bits shifted left by 16).
  A subnormal input, BF16 value or FP32 weight (exponent field 0 and mantissa
  not 0), is flushed to zero of the same sign before use.
- Each product ``p_s`` is the FP32 product of value and weight, rounded to
  nearest even. The sum is ``RNE(RNE(p0 + p1) + RNE(p2 + p3))``, every addition
  rounded to nearest even in FP32.
- The FP32 sum is rounded to nearest even BF16 to give the result.
- Underflow is handled after rounding. Each operation rounds to a 24-bit
  significand as if the exponent range were unbounded below. If the rounded
  magnitude is below 2\ :sup:`-126`, the result is zero with the sign of the
  exact result. The BF16 rounding follows the same rule, since BF16 has the
  same exponent range and its FP32 input is already normal or zero.
- Overflow in rounding gives infinity of the result's sign.
- Any NaN operand, infinity times zero and the difference of two infinities
  give the canonical NaN, FP32 ``0x7FC00000``. A NaN entering the BF16 rounding
  gives ``0x7FC0``. Payload and sign of a NaN are not propagated.
- Infinity times a nonzero finite value is infinity with the exclusive-or of
  the signs. Infinity plus a finite value, and infinity plus infinity of the
  same sign, give that infinity.
- A product of zeros has the exclusive-or of the signs. ``x + (-x)`` is +0,
  ``(+0) + (-0)`` is +0 and ``(-0) + (-0)`` is -0.

A slot is active when its weight's exponent field is not 0, so +0, -0 and
subnormal weights leave the slot inactive. The queue stores an inactive slot's
weight as +0 and the read path supplies the value +0 for it, so its product is
exactly +0. A token with no active slot emits 16 words of +0 (``0x0000`` in
every element), with ``out_last`` on the last beat.

Tile ownership
==============

Each tile is either free, and owned by the fill port, or full, and owned by the
scheduler. Both tiles are free after reset, and ``fill_ready[t]`` is a
registered copy of "tile ``t`` is free".

- A beat into a free tile is written. A beat with ``fill_last`` makes the tile
  full, and its own write is done first, so no read of the tile reaches an
  SRAM before it.
- A beat into a full tile is dropped, with or without ``fill_last``. Nothing
  is written, the tile stays full and ``FILL_DROPS`` counts the beat.
- A tile becomes free again when the token whose descriptor carried
  ``desc_in_last`` for it has issued its last read. Its reads are all issued
  by then, and an SRAM captures a read before any later write can reach it.
- A descriptor at the head of the queue that names a free tile waits, and so
  do the descriptors behind it, until the tile is full.

Descriptors for a tile that is still being filled can therefore be queued. A
tile fills in 512 cycles at one beat a cycle, and 32 tokens without collisions
are read in the same 512 cycles, so the handshake between fill and read is not
hidden. A turnover costs at most the fill source's start delay plus 2 cycles
per tile.

Descriptor link and credits
===========================

``cmb_desc_link`` has a west input register (edge 0) and an east output
register (edge 1), so ``desc_out_*`` is ``desc_in_*`` delayed by exactly two
``clk`` cycles. The link never stalls, because each row relies on every
instance seeing a token on a known cycle. A descriptor is entered into the
queue at edge 1. If the queue already holds eight entries, the descriptor is
dropped, ``DESC_DROPS`` counts it, and it is still forwarded east.

Credits flow west. Each instance keeps two counts of at most eight.

- ``own_count`` holds queue entries freed and not yet credited. It resets to
  8, and an entry is freed when its token issues its last read.
- ``nbr_count`` holds credits received from the east and not yet passed on.
  It resets to 0 and saturates at 8. ``desc_credit_in`` is registered at the
  east input before it counts.

A credit leaves west (``desc_credit_out``, a registered one-cycle pulse) in a
cycle where both counts are above zero and the hold-off is over. Both counts
then decrement, and an arrival or a freed entry in the same cycle is also
counted. So an instance passes a credit west only when it and every instance
east of it have a free entry. The last instance of a row has
``desc_credit_in`` tied high, which fills its neighbour count.

The source starts with no credits, and the row's eight credits reach it only
after every instance has left reset. This avoids a first token that a
still-reset instance would miss.

Hold-off after reset
--------------------

For 128 ``clk`` cycles after the synchronized release of the core reset, no
credit leaves an instance. Credits received meanwhile are counted, only not
passed on. Without it, the last instance, whose tied-high input fills its
neighbour count at once, sends eight credits west within about ten cycles, and
a neighbour still in reset loses them. The row then never gets its credits.

The row resets as a unit (all instances and the source), and their releases
must lie within 64 ``clk`` cycles of each other. The earliest instance then
sends its first credit at least 64 cycles after the latest release, which
leaves margin for the two-flop synchronizers and the credit register. A core
reset of one instance alone leaves the row's credits wrong until the next row
reset.

Replay scheduler
================

The scheduler serves one token at a time, the queue head. Slot ``s`` (0 to 3)
has a word pointer ``ptr[s]`` (0 to 16) and a bank offset
``off[s] = row[s][2:0]``, which is computed when the descriptor is queued and
not in the decision cycle. Slot ``s`` is active when its weight's exponent
field is not 0.

Each slot has a realignment FIFO of eight words. ``occ[s]`` counts the words in
that FIFO plus the words issued and not yet written into it (in flight). The
slot has room when ``occ[s] < 8``, judged from registered state only, so a
release in the same cycle does not make room.

In each cycle:

- An active slot requests its bank when ``ptr[s] < 16``, it has room, and
  ``ptr[s] <= min_active + 3``, where ``min_active`` is the lowest pointer over
  the active slots (a finished active slot has pointer 16). Its bank is
  ``(ptr[s][2:0] + off[s]) mod 8`` and its address ``{row[s], ptr[s][3]}``.
- Each bank grants oldest first, that is the lowest pointer, with ties to the
  lowest slot. A refused request is simply made again in the next cycle.
- An inactive slot issues a phantom read whenever ``ptr[s] < 16`` and it has
  room. The phantom uses no bank, carries +0, and travels the same in-flight
  pipeline and FIFO, so it counts in ``occ``. Inactive slots take no part in
  ``min_active`` and have no lead limit.
- A granted slot, phantom or real, advances its pointer by one.

When all four pointers reach 16 the token has issued its last read, and the
next head may issue from the following cycle. One edge after the last grant is
registered, the token's queue entry is freed (``own_count`` rises and the queue
occupancy falls), and its tile becomes free if its descriptor carried
``last``. The check, grant, pointer update and bank enables are one cycle of
logic into registers, because an extra decision cycle would cost every
instance of a row. ``REPLAYS`` adds the number of refused requests in each
cycle (0 to 3).

The FIFO depth follows from the read latency. A word issued at edge 2 is
released at edge 6 at the earliest, so a collision-free stream has four words
outstanding in every slot. The lead of three words adds three more, and eight
entries cover the seven. Phantom words keep inactive slots paced like active
ones, so a token without active slots, or a slot at ``LANES = 2``, cannot run
ahead of the lanes.

Throughput
----------

A token takes 16 cycles without collisions. Four rows in one bank (rows 0, 8,
16 and 24) take 19, because each slot starts one cycle behind the one before
it and the lead rule then lets all four stream. Two rows in one bank (rows 0,
8, 2 and 4) take 17 for the same reason.

The sustained workload with uniformly random routing must average 18 cycles
per token or fewer (the specification's limit). We simulated this rule with
the read latency and eight-word FIFOs in ``model/policy_sim.py`` over 20,000
tokens with four random rows out of 128. A token took 16.6 cycles on average
and 19 at most, and the run is recorded in ``runs/policy.rst``. The testbench
measures the same average on the RTL (``FIGURE cycles_per_token``).

At ``LANES = 2`` the lanes set the pace, and the sustained workload takes 32
cycles a token, the specification's figure for two lanes.

Realignment and lanes
=====================

A slot has word ``w`` when its FIFO holds it or the crossbar register delivers
it in this cycle (bypass). Word ``w`` is released when every slot has it, and a
release and a write in the same cycle are allowed.

At ``LANES = 4`` one word is released per cycle, and lane ``k`` takes element
``k`` of all four slot words. At ``LANES = 2`` a word is held for two cycles.
Beat 0 gives the lanes elements 0 and 1, beat 1 gives elements 2 and 3, and the
word leaves the FIFOs after beat 1.

The token's weights and ``last`` bit leave the queue head when the token starts
issuing. ``cmb_weight_pipe`` keeps them in a two-record FIFO, which is enough
because at most eight words per slot are outstanding, fewer than a token's 16.
They are copied into every lane's weight register when the token's word 0 is
released. Only these lane copies fan out to the multipliers, so the weights do
not travel from the west edge to every multiplier.

Pipeline and latency
====================

Edges count from the edge that captures a descriptor at the west pin, for an
idle instance and a token without collisions.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - edge
     - stage
   * - 0
     - west input register
   * - 1
     - queue entry written, east output register
   * - 2
     - scheduler decision registered (bank enables and addresses, slot valid
       and bank select)
   * - 3
     - SRAM captures the address
   * - 4
     - read data register in the bank pair
   * - 5
     - crossbar output register, which is the FIFO write port
   * - 6
     - realignment release into the lane input registers
   * - 7 to 9
     - product (``cmb_fp_mul``)
   * - 10 to 12
     - first sums (``cmb_fp_add``)
   * - 13 to 15
     - final sum (``cmb_fp_add``)
   * - 16
     - BF16 rounding register
   * - 17
     - output register (``cmb_out_port``)

The north neighbour samples ``out_valid`` high at edge 18, so the first word
leaves 18 cycles after the descriptor was sampled, inside the specification's
limit of 20. The
bench reports this as ``FIGURE first_word_cycles``. The two spare cycles are
kept for timing closure.

Clocks and resets
=================

``clk`` runs at 1.5 GHz (666.667 ps), or at 1.6 GHz (625 ps) in the faster
speed grade, and ``s_axi_aclk`` at 750 MHz. The two are asynchronous. The AXI4-Lite slave lives in ``s_axi_aclk``. All registers,
counters and the rest of the core live in ``clk``. A request crosses into
``clk`` and its answer back through one ``cmb_cdc_handshake`` each way, a
toggle request and toggle acknowledge with held data (address, write flag,
data and strobes, then read data and response). So the only crossings are
synchronizers, resets and qualified data.

Each reset pin is asserted asynchronously and released through
``cmb_reset_sync``, two flops that are the only asynchronous-reset cells and
are on no scan chain. Every other flop uses its domain's synchronized reset
synchronously, because no ASAP7 scan flop has an asynchronous reset.

- ``rst_core`` comes from ``rst_n`` and resets the core.
- ``rst_axi`` comes from ``s_axi_aresetn`` and resets the slave.
- The link reset is taken from either pin. ``rst_link_core`` and
  ``rst_link_axi`` are the OR of both resets, synchronized into ``clk`` and
  ``s_axi_aclk``. Both assert as soon as either pin is low and clear both
  halves of both handshakes, so a request or answer in flight is dropped on
  both sides whichever reset it was.
- The slave reads ``rst_link_axi`` only through a synchronizer of its own,
  the ``cmb_sync`` instance ``u_link_sync`` with its reset tied low. Its wait
  and response registers are not reset by the link reset, and an asynchronous
  assertion could reach their D pins on both sides of one edge, leaving a
  waiting access with no response or two. Every other register of the slave
  reads the synchronizer's output ``link_down``, so all of them see the reset
  at one edge, two ``s_axi_aclk`` edges after ``rst_link_axi``. The handshake
  halves in ``s_axi_aclk`` stay on ``rst_link_axi``, which resets them. No
  register of the design reads a synchronizer's output as data unless that
  reset also resets it, which ``make reset-reads`` checks on the generic
  netlist. No register outside ``cmb_sync`` and ``cmb_reset_sync`` samples
  another clock's register, other than a handshake's held word under its
  synchronized enable, or copies a reset synchronizer's output for any
  register but a synchronizer's first stage, and the layout flow's synchronizer patterns match exactly the
  wrappers' flops, which ``make sync-rule`` checks on the same netlist.
- ``core_ready`` is a ``clk`` flag, 0 while ``rst_link_core`` lasts and 1
  after, synchronized into ``s_axi_aclk`` by a ``cmb_sync`` that
  ``link_down`` resets. While it reads 0 the slave answers every access with
  SLVERR and no effect, and an access that waits when ``link_down`` rises is
  answered SLVERR at the next edge. No access is forwarded until the core is
  seen ready again.
- When ``rst_n`` falls alone, ``link_down`` is first sampled high at the third
  ``s_axi_aclk`` edge after the fall, or the fourth where the fall comes too
  close before an edge to be seen at it. Until then the slave still sees the
  core ready, so an access accepted at an earlier edge is forwarded into the
  request handshake, which ``rst_link_axi`` already holds in reset, and waits.
  It is answered SLVERR together with an access that was already waiting, with
  ``s_axi_bvalid`` or ``s_axi_rvalid`` first sampled high at the fourth edge
  after the fall (the fifth). From the third edge (the fourth) every access is
  refused at once (interface document, section Resets).

What each reset alone does:

- A core reset clears the pipeline, queue, counters, credit counts, tile
  states (both free) and ``CTRL``. While it lasts no credit is sent,
  descriptors and fill beats are ignored, ``fill_ready`` and ``out_valid`` are
  low, and accesses get SLVERR with no effect. The row's credits are right
  again only after a row reset.
- An AXI4-Lite reset returns the slave to idle and drops any unanswered
  request on both sides. The core keeps running and keeps its register values.

Minimum reset lengths
---------------------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - reset
     - held low for at least
     - covers
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``s_axi_aclk`` cycles
     - synchronizer, gate enables, deepest gated pipeline, link reset
   * - ``s_axi_aresetn``
     - 4 ``s_axi_aclk`` cycles and 8 ``clk`` cycles
     - slave, both handshake halves

The core length is built up as follows. The synchronizer takes 2 cycles. The
root gates are held open by enable registers that reset to 1, which takes one
edge for the register and one for the gate's latch. The deepest gated pipeline,
from the decision register at edge 2 to the output register at edge 17 plus the
weight staging, is about 18 stages, and every one of them must be clocked with
the reset applied so that nothing in flight at assertion leaves after release.
That makes 22 cycles, and we round up to 32 for margin.

Because ``rst_n`` also asserts the link reset, it must last long enough in
``s_axi_aclk`` too. One edge clears the handshake half, up to one more is lost
to the phase between the clocks, and we keep two for margin, so 4 cycles. The
slave's retimed copy ``link_down`` stays high for as many edges as
``rst_link_axi``, two edges later, so it clears the ready synchronizer within
the same length. The AXI4-Lite reset needs the same 4
``s_axi_aclk`` cycles for the slave and its half, and 8 ``clk`` cycles, the
same time at the nominal ratio, for the link reset on the core side. At the
nominal clocks 32 ``clk`` cycles (21.3 ns) already exceed 4 ``s_axi_aclk``
cycles (5.3 ns).

After both pins are high, ``rst_link_axi`` falls at the second ``s_axi_aclk``
edge, ``link_down`` two edges later, and the ready synchronizer shows the core
ready two edges after that, at the sixth edge. ``core_ready`` has risen by
then, at the third ``clk`` edge after release. An access whose valid is first
sampled at the sixth edge is accepted at the seventh and forwarded. A release
that comes too close before an edge costs one more edge, so an access that
starts 8 or more ``s_axi_aclk`` cycles after both pins are high is answered
normally, which the interface document gives in section Resets. These counts
are read from the RTL. No bench run measures them, and the bench's reset runs
only allow SLVERR before the first normal answer.

Clock gating
============

Instances sit idle through attention layers, and an idle instance may draw at
most 15% of the full-load standard-cell power. Four root gates
(``cmb_clock_gate``, an ``ICGx2_ASAP7_75t_L`` inside) sit next to the clock
root.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - gate
     - clocks
     - enable, registered one cycle ahead
   * - ``gate_lanes``
     - lane pipelines, weight copies, output stages behind the lane inputs
     - read path busy or any lane stage valid
   * - ``gate_read``
     - bank read data registers, crossbar registers, realignment FIFOs
     - scheduler issuing or words in flight
   * - ``gate_fill``
     - fill stage behind the fill input registers
     - fill input register valid
   * - ``gate_queue``
     - queue entry storage
     - west input register valid

Every enable comes from a register on the free-running clock, one cycle ahead
of the gated stage's first capture, because a port cannot reach a gate near
the root in time. Every enable register resets to 1, so the gates are open
while the core reset lasts and the gated flops see it. The test enable of every
gate is ``scan_en``. The port input registers, descriptor link, scheduler
control, tile states, registers and SRAM clock pins stay on the free clock, and
an idle SRAM has ``ce_in`` low. From release 1.3 the weight records, the lane
weight copies and the realignment FIFO entries have local gates below the root
gates (section Local clock gates).

Scan
====

Every flop is on a scan chain except the two reset synchronizers and the
unused spare flops (section Spare cells and metal-only ECO). A spare flop that
a metal-only release wires in joins a chain by metal (section Functional
metal-only release). Sixteen chains
run in ``clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one in
``s_axi_aclk`` (``scan_in[16]`` to ``scan_out[16]``), with lengths balanced
within each clock. ``scan_en`` is the shift enable and the test enable of every
clock gate, so gated flops shift like the others. The ``shift`` mode runs both
clocks at 200 MHz (5 ns) with ``scan_en`` high.

A chain stays in one clock. The gated branches of ``clk`` come from the same
root as the free branch and are transparent in shift, so no chain needs a
lockup latch. Within its stripe a chain takes the registers of one root branch
(free ``clk`` or a root gate, through any local gate) after the other, since a
stitch between branches needs a hold delay (section Hold repair by class). A chain that had to change clock would get a lockup latch at that
point. In the RTL ``scan_in`` is unread and ``scan_out`` is tied low. The
layout flow swaps the flops for scan flops after the floorplan and stitches the
chains by location after a first global placement.

Floorplan
=========

Size
----

The plan sized the outline from an estimate of 80,000 cells, which the design
does not reach at the top of its sizing range. The planned size is now the
synthesized one: about 52,000 cells at ``LANES = 4``, with the specification's
ceiling of 104,000 cells (``cells``) at twice that count, and the outline
derived at RTL freeze from the synthesized area, held as the specification's
goal of at most 31,335 um\ :sup:`2` (``die_area_um2``). The floorplan script
takes these figures.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - area
   * - standard cells at RTL freeze, 52,159 cells
     - 7,615 um\ :sup:`2`
   * - SRAMs, 16 of 16.72 by 42.0 um
     - 11,236 um\ :sup:`2`
   * - total
     - 18,851 um\ :sup:`2`
   * - core at 63% starting utilization
     - 29,922 um\ :sup:`2`

The core lies 2.16 um inside the die on every side, and the die's height is
exactly 1.25 times its width. The core is 154.008 by 193.590 um (29,814
um\ :sup:`2`, on the placement grid), so the die is 158.328 by 197.910 um
(``die_area_um2`` 31,335) and the starting utilization is 63.2%. Scan flops,
the clock tree and timing repair take the placed utilization to about 68%.

Placement
---------

- The SRAMs stand upright in two columns, banks 0 to 3 against the west edge
  and banks 4 to 7 against the east edge, with banks 0 and 4 at the south end.
  Each column is four bank pairs stacked with 1.92 um between them, 173.76 um
  tall, against the north side of the core. Every SRAM origin lies on the
  48 nm M4 pitch, so that its pins meet the M4 tracks.
- In each pair tile 0 is mirrored (``MY``) and tile 1 unmirrored (``R0``), so
  the SRAM pins, which lie along one long edge, of both face a shared channel
  that holds that ``cmb_bank``. The channel is 17.28 um wide. After the 1.08 um
  keep-out on each side its rows are still longer than 14 um, which the tap
  insertion needs. A column is then about 50.7 um wide.
- The band of about 20 um under each column takes the fill pins and input
  registers. Fill words 0 and 1 enter under the west column and words 2 and 3
  under the east column, matching the banks they write.
- The centre column holds, from south to north, the fill control, AXI4-Lite
  logic and clock root, then the queue and scheduler on its west side, then
  the crossbar and realignment, and the lanes under the output pins.

Descriptor pins
---------------

The west and east descriptor pins are on M6 at identical y offsets, each west
pin level with its east twin, so two abutted instances join with no wire
between them. The wires cross the SRAM columns on M6 (about 54 um with the
core margin and keep-out), on tracks clear of the M6 straps, and are buffered and registered at
the columns' inner edges. Every other port has a buffer and a register next to
its pin, on M5 along the south and north edges.

Power grid
==========

- M1 and M2 rails follow the standard-cell rows.
- M5 straps run north to south over the whole block. Over the SRAMs they land
  on the SRAMs' M4 supply pins, which run across the full width of each macro.
- M6 straps run east to west and tie the M5 straps to M7.
- M7 straps run north to south and are the block's supply pins, ``VDD`` and
  ``VSS``. The chip's M8 and M9 grid lands on them.

Signals use M1 to M7 only. Static IR drop is at most 3% on each rail, measured
from the M7 pins with each SRAM taken at 2 mW at full rate. The sixteen SRAMs
alone draw 32 mW, about 46 mA at 0.7 V. The drop in the chip's grid above adds
to the block's, so the chip must plan its own share of the limit.

Timing budgets
==============

Port budgets
------------

Port delays count from the mean clock arrival at the registers, so a port's
budget inside the block is the period less the outside delay, the 20 ps setup
uncertainty and the register's own time. A scan flop at the slow corner (LVT)
needs about 45 ps of setup and gives its output about 70 ps after the clock.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - path
     - outside
     - left inside
   * - west or east input to register
     - 333 ps
     - 269 ps for the pin buffer, the M6 crossing and the register's clock
       lateness against the mean
   * - register to west or east output
     - 333 ps
     - 244 ps for the crossing and the output buffer
   * - fill input to register
     - 333 ps
     - 269 ps, with the register next to the pin
   * - register to ``fill_ready``
     - 333 ps
     - 244 ps
   * - register to north output
     - 300 ps
     - 277 ps
   * - AXI4-Lite input to register
     - 666.7 ps
     - about 600 ps
   * - register to AXI4-Lite output
     - 666.7 ps
     - about 575 ps

The west and east budgets of two abutted instances add up to one period, so the
link between them closes if both clock trees meet their insertion-delay target
and the chip delivers the clock to both with equal latency. Inputs have a
minimum delay of 0, so a pin-to-register path needs a delay of at least the
hold time, the 8 ps hold uncertainty and the register's clock lateness against
the mean (up to half the 60 ps skew). The M6 crossing gives that on the west and
east edges, elsewhere the router adds hold buffers.

Insertion delay
---------------

The core clock's insertion delay is at most 380 ps at the slow corner, and the
root gates share it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - segment
     - budget
   * - ``clk`` pin to the root gates
     - 20 ps
   * - root gate (``ICGx2``)
     - 40 ps
   * - gate output to leaf
     - 320 ps

Ungated branches take the same path with a buffer in place of the gate, so
gated and free leaves balance within the 60 ps skew limit. A local gate's
copies stand at the leaf level below the root gate and take a leaf buffer's
place, so they add no segment. The enable registers
are leaves (up to 380 ps), while a gate sees the clock at about 20 ps. An
enable path therefore has 666.7 + 20 - 380 - 70 - 45 - 20, about 170 ps, for
its wire, and the enable registers are placed next to the clock root.

Speed grades
------------

One layout signs off at two grades of the core clock, so the chip can take
either. The 1.6 GHz grade is the clock that HBM3 at 6.4 Gb/s gives over four.
Only the core period and the budgets that follow it change, and
``constraints/grade.sdc`` sets them for both grades. The layout is built and
repaired at 1.6 GHz, since every timing budget of 1.5 GHz is looser.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.5 GHz
     - 1.6 GHz
   * - core period, setup and hold uncertainty
     - 666.7 ps, 20 and 8 ps
     - 625 ps, 20 and 8 ps
   * - west and east descriptor link
     - 333 ps
     - 312.5 ps (half the period)
   * - fill port
     - 333 ps
     - 333 ps (the chip's fill source)
   * - north results
     - 300 ps
     - 300 ps (the chip's path to the collector)
   * - AXI4-Lite, scan shift
     - half of 1.333 ns, 5 ns
     - unchanged
   * - crossings and reset inputs
     - 666.7 ps
     - 625 ps
   * - SRAM power at full rate, for IR drop
     - 2.0 mW
     - 2.14 mW

Insertion delay, skew, the idle power share and the SLVT share keep their
limits (380 ps, 60 ps, 15% and 32%) at both grades. The idle share is
measured at both, because it falls as the clock rises. The cycle counts do not
change with the grade: at most 18 cycles per token on the sustained workload,
and the first word after exactly 18 cycles, inside the limit of 20.

At 625 ps an internal path keeps 625 - 20 = 605 ps less the register's own
times, 41.7 ps less than at 1.5 GHz, and a fill input keeps 625 - 333 - 20 =
272 ps. A fill input also needs about 40 ps of path at FF for hold, because
its minimum delay counts from the register nearest the mean clock arrival and
OCV separates that register's early arrival from a fill register's late one.
The fill input registers therefore load in every cycle, and ``in_valid``
alone marks a beat. ``fill_valid`` reaches two registers instead of a load
enable on each of the 292 bits, and the hold delay sits on each input's own
path, where it costs no setup. Until release 1.0 the registers loaded under
``fill_valid``, and the hold buffers behind each load mux sat on the path from
``fill_valid`` too. The registers' contents are read only with ``in_valid``,
and the words they pass on are written only with ``bank_write``, so no cycle
and no output changes.

Since release 1.2 the descriptor link's west input registers load in the same
way, and ``west_valid`` alone marks a descriptor. Release 1.1's layout timed
at 625 ps had its worst port path (+21.3 ps) from ``desc_in_valid`` through a
tree of five buffers and inverters to the 158 load muxes (AO32), with two hold
buffers (59 ps) behind each mux. The east output registers load only under
``west_valid`` and the queue reads the west registers only while
``west_valid`` is high, so ``desc_out_*`` carries what it did and no cycle
moves.

SRAM and decision paths
-----------------------

The SRAM figures below rest on the kit's typical-only SRAM model, with no view
at the slow or fast corner, and are estimates. The constraints add 10% to the
SRAM's own delays and checks for this reason.

- Read data leaves ``rd_out`` 218 ps after the SRAM clock, 240 ps with the
  margin. The read data register sits in the channel beside the pins and has
  about 360 ps left for the tile mux and the wire.
- Address, enable and write data need 50 ps of setup and 50 ps of hold. The
  decision register that drives a bank's address has about 520 ps to reach the
  pins, so it can sit next to the scheduler. Where it ends up close to the
  pins, its fast-corner clock-to-output does not cover the 50 ps hold, and hold
  buffers are added.
- The scheduler's decision (requests, arbitration of every bank, pointer
  update, bank enables) has about 530 ps from register to register. That is
  the path the one-cycle decision rule makes critical, so the decision
  registers are placed with the scheduler.

Power
=====

The package's power budget counts every instance, so release 1.3 lowers the
standard-cell power on the workload as a full-mask base. The goal's figures are
those of the power check (``make check-power``): its own 2,000-cycle window of
the workload bench on the routed netlist at the typical corner, with
parasitics extracted from the layout, and standard-cell power as the total
less the SRAMs' own. SRAM power is not part of the goal, because its model is
typical only. Sign-off's power check on its own workload run gives figures
about 0.5 mW lower, and we report both.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - release 1.2, 1.5 GHz
     - release 1.2, 1.6 GHz
     - specification's goal
   * - standard-cell power on the workload, power check
     - 56.73 mW
     - 60.53 mW
     - at most 51.06 and 54.47 mW
   * - the same, sign-off
     - 56.28 mW
     - 60.02 mW
     -
   * - idle standard-cell power, power check
     - 4.54 mW
     - 4.83 mW
     - no higher, and at most 15% of the load figure
   * - placed cell area, spares included
     - 9,259 um\ :sup:`2`
     - 9,259 um\ :sup:`2`
     - no higher

The goal is 10% below release 1.2 at both grades, and every other figure of
release 1.2 stays met at both grades.

Breakdown
---------

Release 1.2's power on the workload splits as follows at 1.5 GHz
(``scripts/power_breakdown.tcl`` on sign-off's own power session, recorded in
``runs/power_breakdown.rst``). The shares at 1.6 GHz are the same to 0.1
point.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - class
     - mW
     - share
   * - clock tree buffers and inverters
     - 8.76
     - 15.6%
   * - flops' clock pins
     - 16.67
     - 29.6%
   * - register internal power, clock pins left out, and output switching
     - 9.13
     - 16.2%
   * - combinational logic
     - 15.25
     - 27.1%
   * - setup and port repair buffers
     - 4.30
     - 7.6%
   * - hold buffers
     - 2.07
     - 3.7%
   * - leakage
     - 0.09
     - 0.2%

The clock network is 45% of the total, and a flop's clock pin costs about
1.65 uW whether or not the flop loads. Leakage is small at the typical corner,
so a threshold-voltage move saves little, and the measures go after the clock
pins of registers that rarely load, the hold buffers and the sizing of paths
with slack.

Measures and estimates
----------------------

Each estimate was written from the breakdown before the recorded closure runs
of release 1.3, and ``runs/release13.rst`` sets the measured saving beside it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - measure
     - estimate, 1.5 GHz
     - basis
   * - local gates on the weight records, the lane weight copies and the
       realignment FIFO entries
     - -4.2 mW
     - Their clock pins draw 4.49 mW in cycles without a load (0.42, 0.84 and
       3.23 mW). The 2,816 load multiplexers go as well. The gates' own clock
       pins take back about 0.3 mW.
   * - hold repair at its cause
     - -1.1 mW
     - Scan stitches between root branches carry 1,690 of the 1,861 stitch
       hold buffers (0.57 mW), and grouping each chain by branch removes most
       of them. SRAM, port and other hold buffers (1.49 mW) get one delay cell
       in place of a chain, about half the cells.
   * - power recovery on the routed layout
     - -0.5 mW
     - Cells off every path below 31.25 ps of slack are downsized or moved to
       a higher threshold voltage. The combinational and repair classes are
       19.5 mW, and most of their cells sit on paths with less slack.
   * - clock tree in SLVT
     - +0.1 mW
     - The tree buffers' leakage and internal power rise slightly. The change
       keeps the pair bound under 60 ps with the local gates (section Local
       clock gates).
   * - spares that cover area
     - +0.3 mW
     - About 160 more spare flops on root branches, each a clock pin.
   * - all
     - -5.4 mW
     - 51.3 mW by the power check against the goal's 51.06 mW, so the
       recovery must find more than its estimate. At 1.6 GHz the same shares
       give 54.8 mW against 54.47 mW.

The data that toggles for nothing is small already. The realignment values,
crossbar data and bank read data load only under their valid, and an SRAM's
``ce_in`` is high in 46.6% of the cycles on the workload, which is the share
of reads and writes. These classes get no measure.

Local clock gates
-----------------

A register group that loads rarely gets its own ``cmb_clock_gate`` below the
root gates. Each gate's enable is the group's load condition, so no cycle
moves, and its test enable is ``scan_en``. None of these registers takes a
reset, so no gate needs to be open during the core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - registers
     - gates
     - clock
     - enable
   * - weight record ``i`` (128 flops each)
     - 2
     - ``clk``
     - ``token_start`` with the record's write select
   * - lane ``k``'s weight copy (128 flops each)
     - 4
     - ``clk_lanes``
     - ``weight_load``
   * - realignment FIFO entry ``e`` of slot ``s`` (64 flops each)
     - 32
     - ``clk_read``
     - a store into slot ``s`` with the write pointer at ``e``

The gates are named ``u_local_gate`` and the four root gates are listed by name
in the layout settings, so the clock tree script moves only those to the
clock root. A group's registers spread over a bit-sliced datapath, so a gate
in series above them would add a stage of about 40 ps and lift the derated
pair bound past 60 ps. The tree builder therefore copies each local gate to
the clusters of its registers, and every copy drives its cluster in place of
a leaf buffer. The copies load the level above them with an ICG clock pin of
2.1 fF against a buffer's 0.6 fF, and the tree is built in SLVT to keep the
insertion delay where it was.

A local gate is a tree node, so its enable meets the gate's setup at the
gate's own clock arrival, one leaf level ahead of its registers. The enable
path from a register has

   *T* + *t*\ :sub:`gate` - *t*\ :sub:`launch` - *t*\ :sub:`setup` - *t*\ :sub:`unc` + *t*\ :sub:`crpr`

for the register's clock-to-output, its logic and its wire. With the copies'
arrival of 165 to 195 ps, the launching register's 215 ps, the ICG's derated
setup of 58.5 ps, the 20 ps setup uncertainty and the 22.5 ps of common path
credit, that is about 506 ps at 625 ps and 548 ps at 666.7 ps. The enables
are shallow (the FIFO's store logic and pointer compare, the weight load and
the token start), and the worst one keeps 99 ps of slack at 1.6 GHz (run
r13a, before the power recovery).

Hold repair by class
--------------------

A hold miss is fixed where it comes from before any buffer is added.

- Scan stitches. A stitch between two root branches crosses the whole
  uncommon tree, whose derate alone can exceed a flop's 29 ps clock-to-output
  at FF. Each chain therefore takes the registers of one root branch after
  the other (section Scan), and only a few stitches per chain cross
  branches.
- SRAM inputs. An SRAM input needs 50 ps of hold, which no register's
  clock-to-output covers, and the skew limit leaves no room for a later SRAM
  clock. The hold repair uses the kit's delay cells (``HB1xp67`` to
  ``HB4xp67``), so an input gets its delay from one cell rather than a chain
  of buffers.
- Ports and other paths. The same delay cells serve them.

The delay cells share the weak-drive pattern of the layout's do-not-use list,
and are freed for the hold repair alone. The layout settings give the reason
for every other entry of that list, and none of them keeps out a delay cell.

Power recovery
--------------

After the routed layout meets timing at both grades, a recovery step
downsizes cells or moves them to a higher threshold voltage, with 625 ps
binding. It touches no cell on a path with less than 31.25 ps of setup slack,
and every path through a changed cell keeps at least 31.25 ps. That margin is
the wire allowance of the cluster distance (section Cluster distance), so a
metal fix through a spare still meets timing after recovery. Its final rounds,
up to ten, extract the wires once more and take back every changed cell that
then misses a margin itself, threshold swaps included, as well as the changes
around any endpoint or slew that the extraction moved past its limit. The step reports
what it changed, the slack by path group before and after, and the power it
saved.

The step leaves SRAMs, taps and ties, the clock network, port cells and the
synchronizer flops as they are. A synchronizer flop keeps its threshold
flavor, since a slower flop resolves metastability more slowly. The step
finds those flops by the wrappers' register names, with the patterns
``recover_kept_cells`` in ``flow/settings.tcl``, and ``make sync-rule``
checks that the patterns match every flop of ``cmb_sync`` and
``cmb_reset_sync`` in the generic netlist and no other flop.

Spare cells and metal-only ECO
==============================

From release 1.2 the base layout holds spare cells and a revision field, so
that a later release can change the function on the metal layers alone,
with every base layer unchanged. A release built that way is a metal-only
release, and its base is the full-mask release it starts from.

Spare kit
---------

Spares are grouped in clusters. Every cluster holds the same gates, all in
LVT (``_ASAP7_75t_L``), and spare flops for the clock branches around it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - cell
     - count in a cluster
   * - ``NAND2x1``
     - 3
   * - ``NOR2x1``
     - 2
   * - ``INVx1``, ``INVx4``, ``BUFx2``, ``BUFx4``
     - 1 each
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x1``
     - 1 each
   * - ``SDFHx1``
     - 2 on each root clock branch of the registers near the cluster

Each spare has its own ``TIELOx1`` beside it, which holds every input of the
spare low, ``D``, ``SE`` and ``SI`` of the flops included. No spare output is
connected. The spare flops are on no scan chain. The spare gates and the tie
cells are dont-touch. The flops are not, because the tree builder must be
free to connect their clock pins. Every spare and tie cell is locked in
place (FIXED in the DEF). The spares must make 0.8% to 1.5% of the placed
standard cells, ties, fill, decap, taps and SRAMs not counted. The kit holds
one ``NAND2x1`` and one ``NOR2x1`` fewer than in release 1.2, because
clusters that cover area carry more branches than clusters of one unit did.

Clock branches
--------------

A register's clock branch is its root: the clock port (``clk``,
``s_axi_aclk``) or the root gate above it. The four root gates are
``u_gate_fill``, ``u_gate_lanes``, ``u_gate_queue`` and ``u_gate_read``
(branches ``gate_fill`` and so on), each with its ICG in ``u_icg``. They are
listed by name in ``flow/settings.tcl`` (``root_gates``), which the
placement and the check both read. The root is found through clock buffers
and inverters and through local clock gates, which are all other ICGs
(``*.u_local_gate.u_icg``), from their ``CLK`` pin. A spare flop's ``CLK``
is on the root's own net (the port's net, or the net right below the root
gate) and never below a local gate, so that a fix can use it for any register
of the branch.

Cluster distance
----------------

A metal fix takes a wire from the logic to a cluster and back, so it adds
about 2\ *D* of wire for a cluster at distance *D*. That wire may add at most
5% of the 625 ps period at SS (31.25 ps). We take the added delay as the
Elmore delay of an M3 wire of length *L* = 2\ *D* driven by the weakest kit
gate into one input::

    R_d c L + r L (c L / 2 + C_in) = 31.25 ps

``scripts/spare_distance.py`` reads the figures from the platform's RC
settings and the SS LVT Liberty and solves for *L*:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - term
     - value
   * - ``r``, ``c`` of M3
     - 36.33 ohm/um, 0.1540 fF/um
   * - ``R_d``, ``NAND2x1`` at SS
     - 5.099 kohm (slope of the ``B`` to ``Y`` rise against load, at
       40 ps input slew)
   * - ``C_in``, the largest kit input (``INVx4``, pin ``A``)
     - 2.253 fF
   * - detour ``L``
     - 32.62 um
   * - cluster distance *D*
     - 16 um

Clusters
--------

Clusters cover the placed area, and any cluster serves the registers of
every unit near it. At least 90% of every unit's registers must lie within
16 um, centre to centre, of a cluster that carries their clock branch. The
units are groups of registers by name prefix, listed in
``flow/spare_units.txt``, and every register must belong to one.

The count of clusters is derived from the floorplan. Cells are placed in
16,978 um2 of the core: the two SRAM channels, the centre column and the
band under the SRAM columns. A 16 um disk covers 665 um2 in a hexagonal
layout (3√3/2 *D*\ :sup:`2`), which would give 26 clusters, but the strips
are too narrow for that layout. A row of disks covers a strip of width *w*
at a pitch of 2 √(*D*\ :sup:`2` − (*w*/2)\ :sup:`2`), and the centre column
takes two such rows side by side:

.. list-table::
   :header-rows: 1
   :widths: 34 26 12 14 14

   * - strip
     - size, um
     - rows
     - pitch, um
     - clusters
   * - SRAM channel, each of two
     - 15.10 x 174.85
     - 1
     - 28.2
     - 7
   * - centre column
     - 50.38 x 174.85
     - 2
     - 19.7
     - 18
   * - band under the columns
     - 154.01 x 18.74
     - 1
     - 25.9
     - 6
   * - all
     - 16,978 um2
     -
     -
     - 38

``flow/settings.tcl`` computes this count (``spare_clusters``). The
clusters are made after global placement, once the chains are stitched, and
fixed before the port buffers and repair. Their centres are chosen by a
greedy cover of the registers' places. The candidates are the register
places on a 2 um grid, and each next centre is the one that reaches the most
registers not yet covered, each weighted by the inverse of its unit's
register count. Choice stops once every unit has 95% of its registers
within 16 um and at least 38 clusters are placed, so a layout whose register
groups are irregular gets more clusters. The aim is above the rule's 90%
because repair and legalisation still move registers. For the same reason a
cluster gets two flops on each branch of the registers within 18 um of its
centre, 2 um beyond the cluster distance. The placement stage prints every
cluster with its branches and the planned share of each unit.

Clusters are numbered from south to north. A cluster's gates are
``spare_c<n>_<kind>_<i>`` (``spare_c12_nand2_0``), its flops
``spare_c<n>_flop_<branch>_<i>`` (``spare_c12_flop_gate_lanes_1``), and each
tie cell adds ``_tie`` to its spare's name.

In release 1.3 the cover reached 95% in every unit within the 38 clusters.
They hold 456 gates and 274 flops on 137 branches, 730 spares in all, which
are 1.33% of the 54,904 placed standard cells of the routed layout, and the
routed layout keeps at least 96.2% of every unit's registers within 16 um of a
cluster that carries their branch (``runs/release13.rst``).

``make check-spares`` takes a cluster's centre as the mean of its cells'
centres. For every unit it reports the registers, the share within 16 um of
a cluster that carries their branch, and the worst such distance, and it
fails a unit under 90%. It also checks each cluster against the kit with two
flops on every branch that its flops name, traces every spare flop's clock
to its named branch with no local gate between, fails a cluster that carries
no flop on a branch of the registers within 16 um, and checks that every
spare's inputs are on its own tie cell and its output on no net.

Revision field
--------------

``ID[15:8]`` comes from ``cmb_revision``, a wrapper like ``cmb_sram`` and
``cmb_clock_gate``. Its cells and nets are dont-touch in synthesis, so it
reaches the layout as written. Each bit has a ``TIEHIx1`` and a ``TIELOx1``
side by side, placed at the centre of the bit's loads, and the bit's net is on
one of the two. A metal change moves the net to the other cell over a few
microns.

A metal-only release sets the field to the next value on its base by moving
bit nets between the two cells of their pairs. The field is 0x01 in the
full-mask releases 1.0 to 1.3, and release 1.4, the first metal-only release,
reads 0x02 (``ID`` 0x434D0204 at four lanes). A full-mask base returns to
0x01 unless this specification gives another value.

The testbench expects 0x02, and this specification gives 0x02 to the
full-mask builds that followed release 1.4. Release 2.0's compact derivative
and both views of releases 2.1 and 2.2 read 0x02, so ``ID`` cannot tell
releases 2.2, 2.1 and 2.0 apart on silicon, nor one view from the other.
Metal revisions come from one sequence across both views, and the next
metal-only release of either takes 0x03. The register is specified in the interface document (Prairie-CMB
interface, section Registers).

Base fingerprint
----------------

``scripts/fingerprint.py`` reads the routed base's DEF and writes a digest for
each placement row of every instance's master, location, orientation and
status (fill, decap and taps included), the count of instances by master and
the die area. Each fingerprint is generated by that script and committed.
The layouts of release 2.2 have ``flow/fingerprint_release22.txt``
(``prairie_cmb``) and ``flow/fingerprint_compact22.txt``
(``prairie_cmb_compact``), and ``make check-generated-layout`` writes both
again from the routed layouts and compares them. The fingerprints of earlier
bases stay as records (``flow/fingerprint_release12.txt``,
``flow/fingerprint_release13.txt``, ``flow/fingerprint_compact20.txt``,
``flow/fingerprint_release21.txt`` and ``flow/fingerprint_compact21.txt``).
The metal-only stage stops on a base whose fingerprint differs, so a later
metal-only release checks its base against the release 2.2 fingerprint of
its view and is built on, and frozen against, the layout that was released.

Metal-only ECO
--------------

``flow/eco_metal.tcl`` builds a metal-only release from the base's routed DEF:

- The base's fingerprint is checked first.
- The change list holds lines ``break INSTANCE PIN`` and ``make INSTANCE PIN
  NET``. Any other line is refused, because nothing that moves, resizes, adds
  or removes a cell can be done on metal alone. The stage compares every cell
  before and after the change and fails if one differs.
- The changes are applied and the wiring of the changed nets is removed.
- Only the changed nets are routed, in a scratch session loaded from the DEF
  with every other net held as special wiring. On a routed database the
  router moves neighbouring nets and clock wires to make way, and neither
  fixed wiring nor dont-touch stops it.
- The new wiring is spliced back into the patched DEF. The stage fails if
  any net outside the change list has changed its wiring.
- Fill, GDS and the hand-off views follow as in the base flow.

A metal-only build is signed off under the locked limits of its grade, with
a ``[frozen]`` check against the base's routed DEF that keeps base layers,
pins and outline. Release 1.4 was signed off this way. Both views of release
2.2 are full-mask, so their configurations (``signoff/prairie_cmb.toml``,
``signoff/prairie_cmb_1600.toml`` and the two compact ones) hold no
``[frozen]`` check. ``make check-spares`` reads a change list when one is named
(``CHANGES``), and the spares that it uses are exempt from the tie and output
rules.

Releases 1.2 and 1.3 accepted the stage with two test changes, a revision
move and a spare flop and gate in a register path of the registers unit, each
judged against the RTL patched to match it. Release 1.4's own change list
holds both cases, so the test changes are retired.

The stage (``flow/eco_metal.tcl``, ``flow/eco_metal_route.tcl`` and
``scripts/eco_metal_nets.py``) stays in the tree, but no make target or CI
step of release 2.2 runs it. It runs at commit 721638e, where ``make gds``
builds release 1.4 with it and ``make metal-bad`` gives it its two bad inputs
(a change list that resizes a cell, a base with one cell moved).

Functional metal-only release
-----------------------------

Release 1.4 added the sticky drop flags ``FILL_DROPPED`` and
``DESC_DROPPED`` (``STATUS`` bits 10 and 11, Prairie-CMB interface, section
Registers) as a metal-only release of release 1.3. ``rtl/``, the model, the
bench and ``design.json`` hold release 1.4's function, and releases 2.1 and
2.2 add only the slave's link reset change to the RTL (section Releases 2.1
and 2.2). The
change lists below stay in the tree with the stage.

Base
  The base was release 1.3 exactly as released. At commit 721638e,
  ``make base`` takes the whole release 1.3 tree (RTL, constraints, flow and
  settings) from release commit 5f2da9f, builds it in ``build/base13`` with
  that tree's own Makefile, and checks the routed DEF against
  ``flow/fingerprint_release13.txt``. A checkout without the release commit
  stops with a message and builds nothing. ``make gds`` there runs the
  metal-only stage on that base with the release change list. The current
  Makefile has no ``make base``, and its ``make gds`` builds the current RTL
  full-mask.

Change list
  ``flow/release14_logic.txt`` moves revision bits 0 and 1 and builds the two
  flags, and ``flow/release14_scan.txt`` (written by
  ``scripts/scan_stitch.tcl``) stitches their flops into scan chains. The
  stage reads the two joined. Each flag is a spare ``SDFHx1`` on the free
  ``clk`` branch that holds the flag itself, as synthesis gives the register,
  and drives its complement on ``QN``. Its next state is
  ``!rst && (drop || (flag && !clear))``, one ``OAI22x1`` over the
  complements, with the CLEAR write decode taken through a spare buffer and
  two ``NOR2x1`` and an inverter giving the hold term. Read data bit 10 or 11
  enters the answer register through the term that holds it while no request
  is valid, which becomes ``!valid || (STATUS selected && flag)`` in one
  ``AOI22x1``, so the existing read-data paths keep their cells.

Budget for new paths
  Every new or loaded path is budgeted on the base before the change list is
  written. The spare cluster distance allows 31.25 ps at 625 ps for wire
  alone, so cells need slack of their own. ``scripts/eco_budget.tcl`` applies
  the change list to the base in a timing session, estimates wires from
  placement on both sides, and reports the worst path through every new and
  tapped net before and after. A change list is used only if every path keeps
  positive setup slack at SS and 625 ps and positive hold slack at FF in both
  modes. A net whose paths have little slack is tapped through a spare buffer.

Scan stitching by metal
  Full scan is a requirement, so each flag flop joins a shortest ``clk``
  chain. ``scripts/scan_stitch.tcl`` lists the stitches within reach, times
  both new stitch paths for hold at FF with the clock arrival at the previous,
  new and next flop, and picks one per flop. The stitch is broken, the new
  flop's ``SI`` takes the previous ``QN`` and its ``QN`` drives the next
  ``SI``, and its ``SE`` moves from its tie cell to the nearest ``scan_en``
  net. The floorplan check and the scan shift test read the change list and
  accept exactly the spare flops that it stitches, and the chains stay within
  their balance rule.

Sign-off
  Release 1.4 got every check that a base gets: the bench, coverage and
  mutants on the new RTL, the bench on the final netlist, ``rtl`` and
  ``equiv`` against the new RTL, timing in both modes at SS, TT and FF, IR
  drop, DRC, LVS, the views and the record, at both grades and under
  ``--release``. Its hand-off views were rebuilt from the metal-only layout.

Compact derivative
==================

The compact derivative is a second physical view of ``prairie_cmb``, the
same RTL built full-mask in a smaller outline. It was added in release 2.0,
built from release 1.4's RTL. The array holds 112 instances, so every square
micron of the macro counts 112 times on the chip. A chip holds one of the two
views, never both.

The derivative is built by the same scripts. ``flow/settings.tcl`` takes the
outline by ``FLOW_OUTLINE``, and each outline file
(``flow/outline_release10.tcl``, ``flow/outline_compact.tcl``) holds the die
with the figures derived from it: strap offsets, rail-end straps, the bound
on rail overhang, placement density and padding. ``make compact-gds`` builds
the derivative into ``build/compact``, and ``make compact-checks`` checks it.

Measured figures in this section come from compact build 2, the second build
of the derivative in release 2.0, unless release 1.4's base is named, and
each is given once with its run. Those of release 2.2 are in
``runs/release22.rst``.

Outline
-------

The outline keeps release 1.0's rules: a 2.16 um margin, a core of whole
0.054 um sites and 0.27 um rows, and a die exactly 1.25 times as high as it
is wide. Four sites of width (0.216 um) give one row of height, so the width
moves in steps of 0.216 um. The die must lie within 90% of release 1.0's
31,335 um\ :sup:`2`, which is 28,201.5 um\ :sup:`2`. The largest outline
inside is 150.120 by 187.650 um (28,170 um\ :sup:`2`, 89.9%), and the next
step, 150.336 by 187.920 um, is 28,251 um\ :sup:`2`. The locked limit of both
compact levels is 28,200 um\ :sup:`2` (``die_area_um2``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - release 1.0's outline
     - compact derivative
   * - die
     - 158.328 x 197.910 um, 31,335 um\ :sup:`2`
     - 150.120 x 187.650 um, 28,170 um\ :sup:`2`
   * - core
     - 154.008 x 193.590 um, 29,814 um\ :sup:`2`
     - 145.800 x 183.330 um, 26,730 um\ :sup:`2`
   * - rows outside the SRAMs and keep-outs
     - 16,956 um\ :sup:`2`, measured on release 1.4's base
     - 13,871 um\ :sup:`2`, measured on compact build 2
   * - band under the SRAM columns
     - 69 rows
     - 31 rows
   * - centre column between the keep-outs
     - 50.38 um
     - 42.18 um
   * - starting utilization from RTL freeze's 7,615 um\ :sup:`2`
     - 63.2%
     - 70.5%
   * - starting utilization measured at the floorplan
     - 62.0% (release 1.4's base)
     - 69.4% (compact build 2)

The SRAM columns set the height and the ratio sets the width, so the area is
taken from the band and the centre column. The compact outline file states
70.5%, the standard cells at RTL freeze with the SRAMs' 11,236 um\ :sup:`2` on
the derivative's core. The floorplan check measures the synthesized netlist
(7,303 um\ :sup:`2` of cells for release 1.4's RTL) and fails a figure more
than 1.5 points from the one stated.

SRAM columns and pins
---------------------

Each column holds four bank pairs of ``fakeram_256x64`` (16.72 by 42.0 um)
with 1.92 um gaps, 173.76 um tall, as in release 1.0, and stands against the
core's north side. Its top is at 185.49 um and its bottom at 11.712 um, on the
48 nm M4 pitch. The west column starts at x 2.16 um and the east column at
97.200 um. The keep-out ring is 1.08 um, so a column with its keep-out is
174.86 um tall. The channels are 15.10 um wide between their keep-outs, and
the centre column runs from 53.944 to 96.120 um (42.18 um).

The ports, their edges, layers and order are those of release 1.0. South and
north pins under the west column keep their x. Those under the east column
move with it, 8.208 um west. Those between the columns are spread over the
narrower centre, each on its own M5 track and at least three tracks from its
neighbour. The west and east descriptor pins keep identical y offsets, so two
derivative instances abut with no routing between them. The outlines and
south and north pins of the two views differ, so one cannot stand in for the
other.

Band
----

The band is the rows below the columns' keep-outs, from 2.16 to 10.632 um,
31 rows across the core. As in release 1.0 it takes the fill pins and their
registers, words 0 and 1 under the west column and words 2 and 3 under the
east column. We counted its cells by kind in the placed layout of compact
build 2 (``build/compact/3_place.def``):

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - cells in the band
     - count
     - area, um\ :sup:`2`
   * - fill port registers of words 0 to 3 (``u_fill_port.*``)
     - 532
     - 194
   * - hold and delay cells (``HB*``)
     - 0
     - 0
   * - buffers
     - 563
     - 46
   * - taps and end caps (``TAPCELL*``)
     - 144
     - 4
   * - other cells
     - 3,385
     - 503
   * - all, on 1,220 um\ :sup:`2` of rows
     - 4,624
     - 747

They fit the 31 rows at a density of 0.612. The 69 rows of release 1.4's base
hold 9,493 cells, 1,443 of 2,869 um\ :sup:`2` (0.503). Hold repair runs after
placement, so the delay cells that it adds to the band come out of the room
that is left. If the band ever needs more, the relief is the gaps between the
SRAM pairs or moving cells out of the band, never a larger outline, since the
next step passes 90%. The floorplan check reports the band's rows, cells and
density at the placed stage and fails a density above 1.

Placement density
-----------------

The placer pads every movable cell with one site on each side. The padded
utilization is the placed cells and their padding over the rows outside the
SRAMs and keep-outs, and the target density must cover it. Both are therefore
derived with the outline and set in its file (``place_density``,
``place_padding``). Release 1.0's outline keeps 0.62, which covers the padded
0.594 of release 1.4's base. The derivative places at 0.75.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - compact build 2
     - value
   * - padded utilization at placement
     - 0.728, from 8,583 um\ :sup:`2` of cells (294 fixed) and
       1,519 um\ :sup:`2` of padding on 52,107 movable cells
   * - global placement's target and minimum feasible density
     - 0.75 and 0.7057
   * - global placement's utilization and final overflow
     - 70.43% and 0.0996
   * - global routing
     - no overflow, one gcell edge one track over its adjusted capacity
       with free tracks left

Compact build 1 placed at 0.72 and failed the floorplan check, because the
padded utilization was above it. At the placed stage the check computes the
padded utilization and fails a ``place_density`` below it. It then reads the
placement log, and fails when the last global placement ran at another
target or needed a density above its target. ``CHECK_PLACE_DENSITY`` stands
in for the setting to try the check.

Power grid
----------

Release 1.0's grid has two weak places. The west channel's M5 strap of the
pitch falls in an SRAM keep-out, so its VDD rails run 5.370 um past their last
via on release 1.4's base, at (35.046, 195.750), with VSS at 4.668 um
elsewhere. The top rows of the centre lie above the last M6 strap. The
``prairie_cmb`` view keeps release 1.0's grid, with M5 straps of the pitch
alone at an offset of 0.30 um, and its outline file bounds the overhang at
5.4 um, as release 1.0 built it. The derivative designs both out:

- M5 straps are 0.12 um wide at a 5.4 um pitch with an offset of 2.7 um. The
  core is 27 pitches wide, so 2.7 um remain at both core edges.
- A row that ends at an SRAM keep-out gets a pair of M5 straps next to its
  end, unless a strap of the pitch already stands within 1.08 um of it on the
  rails' side. In compact build 2 pairs serve the ends at 19.960, 35.064,
  53.944, 96.120 and 115.000 um, and the pitch serves the end at 130.104 um.
- M6 straps run at a 10.8 um pitch, with one more pair along the north edge
  at 183.818 um, so no row of the centre lies above the last M6 strap.

A rail may run at most 3.0 um past its last via to M5
(``rail_overhang_max``). The floorplan check follows every M1 and M2 rail to
its via stacks, reports the worst end of each net and fails an end past the
bound. The IR trace (``make ir-trace``) names the worst place on each rail
and what sets it. In compact build 2 the worst VDD end is 2.916 um, at M2
(2.160, 10.530), and the worst VSS end 2.700 um. The IR drop limit stays 3%
on each rail at both grades.

Spare clusters
--------------

The cluster count is derived again from the derivative's strips, by the rule
of section Clusters: a row of 16 um disks along each channel (15.10 by
174.86 um), two rows in the centre column (42.18 by 174.86 um) and one in the
band (145.800 by 8.472 um). The placement stage measures the strips on the
floorplan and ``spare_cluster_count`` gives 35 clusters. Compact build 2 placed
678 spare cells in 35 clusters, and its placement log puts every unit above
the rule's 90% (the banks at 100%). ``make check-spares`` on the routed layout
gives the figures of record.

Closure
-------

In release 2.0 the derivative was closed with physical levers only
(floorplan, synthesis and placement settings, sizing, threshold voltage, clock
tree, routing and ECO), because release 1.4's ``rtl`` and ``equiv`` checks
compared its frozen layout with the current ``rtl/``. Both views are
full-mask builds of the one ``rtl/``, so an RTL change reaches both and is
signed off in both.

Every other figure of a base holds at both grades, as for release 1.3. The
standard-cell power on the workload may be no higher than that of the
``prairie_cmb`` view, the same RTL built full-mask in release 1.0's outline
(``make gds``), measured the same way, so that the area is not bought with
power.

The derivative reads ``ID`` 0x434D0204, as the ``prairie_cmb`` view does
(section Revision field). The two views cannot be told apart by ``ID``, and a
chip holds only one of them.

Views and sign-off
------------------

Every view file of the derivative is named ``prairie_cmb_compact``
(``prairie_cmb_compact.lef``, ``prairie_cmb_compact.gds``, and the netlist,
parasitics, Liberty and SDC files alike). The cell inside stays
``prairie_cmb``, so a chip instantiates ``prairie_cmb`` with either view. The
one layout is signed off at both grades, at 1.5 GHz under
``prairie_cmb_compact`` and at 1.6 GHz under ``prairie_cmb_compact_1600``.
``make signoff`` covers these two levels and the two of the ``prairie_cmb``
view.

Releases 2.1 and 2.2
====================

Release 2.1 changed the RTL in one place. The AXI4-Lite slave reads the link
reset only through a two-flop synchronizer of its own, so that a waiting
access is answered exactly once whatever the reset's phase against
``s_axi_aclk`` (section Clocks and resets). Release 2.2 puts that
synchronizer behind the ``cmb_sync`` wrapper (``u_link_sync``), so that the
layout flow's synchronizer rules find its two flops and the power recovery
keeps their threshold flavor (section Power recovery). Function and cycle
counts are release 2.1's. The rest of the RTL is release 2.0's, which has
release 1.4's function.

Both views are full-mask builds of release 2.2's RTL from the same stage
scripts, in release 2.1's outlines, pins and grids.

.. list-table::
   :header-rows: 1
   :widths: 20 32 28 20

   * - view
     - outline and pins
     - power grid
     - build
   * - ``prairie_cmb``
     - release 1.0's, 158.328 x 197.910 um, pins at release 1.0's places
       (``flow/outline_release10.tcl``, ``flow/pins_release10.txt``)
     - release 1.0's, rail ends bounded at 5.4 um
     - ``make gds``, ``build/flow``
   * - ``prairie_cmb_compact``
     - the derivative's, 150.120 x 187.650 um
       (``flow/outline_compact.tcl``)
     - the derivative's (section Compact derivative), rail ends bounded
       at 3.0 um
     - ``make compact-gds``, ``build/compact``

The ``prairie_cmb`` view is a new base, and its sign-off has no ``[frozen]``
check. ``make full-gds`` is the same as ``make gds``. Spare clusters are still placed
in both views by the rule of section Clusters, and no metal-only change uses
them.

``ID`` stays 0x434D0204 at four lanes. Both views read metal revision 0x02,
which the testbench expects, so ``ID`` cannot tell releases 2.2, 2.1 and
2.0 apart on silicon (section Revision field). The next metal-only release of
either view takes 0x03.

The metal-only stage and release 1.4's change lists
(``flow/release14_logic.txt``, ``flow/release14_scan.txt``) stay in the tree
but are not part of the build or CI. They run at commit 721638e, with the
release 1.3 base build (``make base``, from release commit 5f2da9f) and
``make metal-bad`` (section Metal-only ECO). The fingerprints of the two new
layouts are ``flow/fingerprint_release22.txt`` and
``flow/fingerprint_compact22.txt``, which ``make check-generated-layout``
checks, and a later metal-only release checks its base against them.

The power recovery's final rounds take back every changed cell that misses a
margin itself, threshold swaps included, in up to ten rounds (section Power
recovery).
Before, a swap that missed its margin after the final extraction was left to
the step's check, which stopped the build of the ``prairie_cmb`` view.

Verification
============

- The reference model writes the vectors in ``tests/cases/`` that the bench
  reads, and the bench compares every result bit for bit.
- The bench asserts the arbiter properties of the reference text on formal
  verification of arbiters (sections on mutual exclusion, deadlock freedom and
  fairness). A bank grants at most one read per cycle (``a_one_read``), never
  grants without a request (``a_grant_req``), and refuses a request in at most
  three consecutive cycles (``a_bound``), the last while the source honours its
  credits and the queue never overflows. The same properties are proved on
  ``cmb_scheduler`` with SBY (``make formal``).
- The bench runs, the design review table and the runs that cover each finding
  are listed in the design review document (Prairie-CMB design review).

Model checking
--------------

The credit link and the replay scheduler are model-checked in Murphi before
their RTL, at the smallest size at which requests collide. ``make model`` runs
both with Rumur. A message that a state does not expect is an error in both
models, and both check ownership, data, order and freedom from deadlock.

- The credit link model has a source and two instances with a queue depth of
  two, and releases their resets in any order within a scaled skew window,
  with a scaled hold-off. It checks that no descriptor or credit reaches a
  block in a state that cannot take it, that credits are conserved, that every
  descriptor reaches both instances in order, and that the row never hangs.
- The replay scheduler model steps cycle by cycle with two slots, two banks
  and short rows, the lead rule, the realignment FIFO with its room count and
  the read latency, and only the stalls and bypasses stated above. It checks
  that a bank serves at most one read a cycle, that every word is read once
  and released in order, and that every token completes.

Both models pass (``make model``, about 20 s). What they found, and what
writing them decided:

- Without the hold-off, an east instance released before its west neighbour
  sends its first credits into the neighbour's reset, and the row hangs. The
  hold-off must be longer than the release skew. At the models' size a
  hold-off one edge shorter than the skew was enough, so 128 cycles against
  64 leaves a wide margin.
- A source that starts with credits sends a descriptor that an instance still
  in reset drops, and the instance then queues the next token first.
- Without phantom words a token with no active slot never completes.
- With room counted without the reads in flight, a FIFO overflows at two
  lanes.
- With the read latency of four, a four-word FIFO allows at most four reads
  in any five cycles, so back-to-back tokens would take 20 cycles.
- A block released at an edge ignores its inputs at that edge. A descriptor
  meets a full queue by the registered count, even if an entry frees at the
  same edge. The next token issues from the cycle after the previous token's
  last grant. At two lanes a word that arrives by the bypass at beat 0 is also
  written into the FIFO. A token's weights leave staging when its word 0 is
  released.

Each counterexample has a bench test (``+test=stagger``, ``+test=masks``,
``+test=collide``, the two-lane bench) and stays in ``make model-broken``,
which passes only when the checker finds the planted fault.

The models leave out the full queue depth, the four slots and eight banks, the
16-word rows, the arithmetic and the fill port. Each model file records its
results and the choices made in writing it, and each counterexample becomes a
bench test.
