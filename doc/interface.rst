=====================
Prairie-CMB interface
=====================

This is what an instance of ``prairie_cmb`` shows at its ports and registers.
A token's descriptor enters on the west edge and leaves on the east edge two
cycles later, the fill port on the south edge writes the tile buffers, and the
combined results leave on the north edge. The registers sit behind an
AXI4-Lite slave on the south edge. The design behind the ports is described in
the specification (Prairie-CMB specification).

Ports
=====

Budgets are the delays outside the block, counted from the mean clock arrival
at the registers. Every input has a minimum delay of 0. In the ``shift`` mode
every port has half of the 5 ns period. ``LANES`` is 4, or 2 where stated.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 11 7 10 39

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - core clock, 1.5 GHz (666.667 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     -
     - core reset, active low
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - south
     -
     - AXI4-Lite clock, 750 MHz, asynchronous to ``clk``, may stop while no
       access is open. The core runs on without it, and each reset still
       needs its ``s_axi_aclk`` cycles
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - south
     -
     - AXI4-Lite reset, active low
   * - ``desc_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - 333 ps
     - a descriptor (one token) is present
   * - ``desc_in_tile``
     - in
     - 1
     - ``clk``
     - west
     - 333 ps
     - tile that holds the token's rows
   * - ``desc_in_last``
     - in
     - 1
     - ``clk``
     - west
     - 333 ps
     - last token of that tile
   * - ``desc_in_row``
     - in
     - 28
     - ``clk``
     - west
     - 333 ps
     - four 7-bit row indices, slot ``s`` at ``[7s+6:7s]``
   * - ``desc_in_weight``
     - in
     - 128
     - ``clk``
     - west
     - 333 ps
     - four FP32 gate weights, slot ``s`` at ``[32s+31:32s]``
   * - ``desc_credit_out``
     - out
     - 1
     - ``clk``
     - west
     - 333 ps
     - one-cycle pulse, one credit to the west
   * - ``desc_out_valid``, ``desc_out_tile``, ``desc_out_last``,
       ``desc_out_row``, ``desc_out_weight``
     - out
     - as in
     - ``clk``
     - east
     - 333 ps
     - the descriptor, ``desc_in_*`` delayed by exactly two cycles. The
       fields have no meaning while ``desc_out_valid`` is low
   * - ``desc_credit_in``
     - in
     - 1
     - ``clk``
     - east
     - 333 ps
     - one-cycle credit pulses from the east, tied high on the last instance
       of a row
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - south
     - 333 ps
     - a fill beat is present
   * - ``fill_tile``
     - in
     - 1
     - ``clk``
     - south
     - 333 ps
     - tile written
   * - ``fill_odd``
     - in
     - 1
     - ``clk``
     - south
     - 333 ps
     - 0 writes banks 0, 2, 4, 6 and 1 writes banks 1, 3, 5, 7
   * - ``fill_last``
     - in
     - 1
     - ``clk``
     - south
     - 333 ps
     - last beat of the tile, which becomes full
   * - ``fill_addr``
     - in
     - 32
     - ``clk``
     - south
     - 333 ps
     - four 8-bit SRAM addresses, word ``j`` at ``[8j+7:8j]``
   * - ``fill_data``
     - in
     - 256
     - ``clk``
     - south
     - 333 ps
     - four 64-bit words, word ``j`` at ``[64j+63:64j]`` goes to bank
       ``2j + fill_odd``
   * - ``fill_ready``
     - out
     - 2
     - ``clk``
     - south
     - 333 ps
     - bit ``t`` high while tile ``t`` is free
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``s_axi_aclk``
     - south
     - 50%
     - byte address, bits ``[1:0]`` ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``, ``s_axi_bready``,
       ``s_axi_rready``
     - in
     - 1
     - ``s_axi_aclk``
     - south
     - 50%
     - AXI4-Lite handshakes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``,
       ``s_axi_rvalid``
     - out
     - 1
     - ``s_axi_aclk``
     - south
     - 50%
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``
     - in
     - 32
     - ``s_axi_aclk``
     - south
     - 50%
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - south
     - 50%
     - byte strobes
   * - ``s_axi_rdata``
     - out
     - 32
     - ``s_axi_aclk``
     - south
     - 50%
     - read data
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``s_axi_aclk``
     - south
     - 50%
     - ``00`` OKAY or ``10`` SLVERR
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - north
     - 300 ps
     - a result beat is present, with no backpressure
   * - ``out_last``
     - out
     - 1
     - ``clk``
     - north
     - 300 ps
     - last beat of a token
   * - ``out_data``
     - out
     - ``LANES*16``
     - ``clk``
     - north
     - 300 ps
     - BF16 results, element ``k`` of the beat at ``[16k+15:16k]``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - 333 ps
     - scan shift enable and test enable of every clock gate, low in
       functional mode
   * - ``scan_in``
     - in
     - 17
     - ``clk``, bit 16 ``s_axi_aclk``
     - south
     - 333 ps
     - chain inputs, ``[15:0]`` in ``clk`` and ``[16]`` in ``s_axi_aclk``
   * - ``scan_out``
     - out
     - 17
     - ``clk``, bit 16 ``s_axi_aclk``
     - south
     - 333 ps
     - chain outputs, as ``scan_in``

The 50% budget of the AXI4-Lite ports is half of the ``s_axi_aclk`` period,
666.7 ps. The west and east pins are on M6, each ``desc_out_*`` or
``desc_credit_in`` pin at the same y offset as its ``desc_in_*`` or
``desc_credit_out`` twin. Two instances placed side by side therefore join west
to east with no routing between them, and their 333 ps budgets add up to one
period.

Descriptor link
===============

A descriptor is one token. ``desc_in_row`` gives the four expert rows (0 to
127) in tile ``desc_in_tile``, and ``desc_in_weight`` the four FP32 gate
weights. A slot whose weight has an exponent field of 0 is inactive and adds
nothing to the result. ``desc_in_last`` marks the last token that reads the
tile.

Every descriptor sampled at the west pins while the core is out of reset
appears at the east pins exactly two cycles later, unchanged, whether it was
queued or not. The link never stalls.

Credits
-------

- The source starts with no credits after reset. It may send a descriptor
  only while it holds a credit, and each credit allows one descriptor.
- Each pulse on ``desc_credit_out`` of the first instance is one credit.
  Pulses may come in consecutive cycles.
- An instance sends no credit for 128 cycles after its core reset is released.
  It then sends the row's eight credits as every instance east of it frees
  queue entries.
- The last instance of a row has ``desc_credit_in`` tied high.
- The row resets as a unit. Every instance of a row and its source must
  release their resets within 64 ``clk`` cycles of each other. A core reset of
  one instance alone leaves the row's credits wrong until the next row reset.

A source that honours its credits never fills a queue. A descriptor that meets
a full queue (eight entries) is dropped, counted in ``DESC_DROPS`` and flagged
in ``DESC_DROPPED``, and is still forwarded east.

Fill port
=========

A tile buffer holds 128 rows of 16 words. Word ``w`` of row ``r`` must be
written to bank ``(w + r) mod 8`` at address ``{r[6:0], w[3]}``, that is in a
beat with ``fill_odd`` equal to bit 0 of the bank, as word ``j`` equal to the
bank divided by two. Every accepted beat writes all four of its words. A tile
takes 512 beats, in any order, and the last one carries ``fill_last``.

- Both tiles are free after reset and ``fill_ready`` reads ``11``.
- A beat into a free tile is written. The beat with ``fill_last`` makes the
  tile full however many beats came before it, and ``fill_ready[t]`` is first
  sampled low at the second edge after the edge that samples that beat. A word
  written twice holds the later write, and a word not written keeps its old
  contents.
- A beat into a full tile is dropped, with or without ``fill_last``. Nothing
  is written, the tile stays full, ``FILL_DROPS`` counts the beat and
  ``FILL_DROPPED`` is set.
- A tile becomes free again once the last token whose descriptor names it
  with ``desc_in_last`` has read it, and ``fill_ready[t]`` rises.
- A beat sampled at or after the first edge at which ``fill_ready[t]`` is
  sampled high is written. A beat sampled in the cycle before may be written or
  dropped (the order is free), because the tile frees inside before
  ``fill_ready[t]`` shows it.
- The fill source is expected to start a tile within about 10 cycles of
  ``fill_ready[t]`` and to send one beat a cycle. A later start can leave
  tokens waiting for their tile.

Output port
===========

A token's results leave in descriptor order, one beat per cycle when no reads
collide, and beats of one token may have idle cycles between them. At
``LANES = 4`` a token gives 16 beats, and beat ``w`` carries slice elements
``4w`` to ``4w+3``. At ``LANES = 2`` it gives 32 beats, beat ``2w`` carrying
elements ``4w`` and ``4w+1`` and beat ``2w+1`` elements ``4w+2`` and ``4w+3``.
``out_last`` is high on a token's final beat. ``out_data`` has no meaning
while ``out_valid`` is low. A token with no active slot gives its beats with
every element ``0x0000``.

For an idle instance and a token without collisions, ``out_valid`` is first
sampled high 18 cycles after the edge that sampled ``desc_in_valid``, inside
the specification's limit of 20.

Registers
=========

The slave has a 12-bit byte address with bits ``[1:0]`` ignored and 32-bit
data. It serves one access at a time. A write needs both ``AW`` and ``W``, in
any order, and both are accepted in the same cycle once both are valid. The
registers live in ``clk`` and every access crosses to it and back, so an
access has no fixed latency.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 16 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x434D0204``
     - bits ``[31:16]`` ``0x434D``, bits ``[15:8]`` metal revision, bits
       ``[7:0]`` ``LANES``
   * - ``0x004``
     - ``CTRL``
     - RW
     - ``0x00000001``
     - bit 0 ``COUNT_EN``, counters count while 1. Other bits read 0
   * - ``0x008``
     - ``STATUS``
     - RO
     - none
     - bit 0 ``fill_ready[0]``, bit 1 ``fill_ready[1]``, bits ``[7:4]``
       queue occupancy (0 to 8), bit 8 credit hold-off active, bit 9 busy (the
       head token with its tile full, or a word in the read path or lanes),
       bit 10 ``FILL_DROPPED``, bit 11 ``DESC_DROPPED``. Bits ``[3:2]`` and
       ``[31:12]`` read 0
   * - ``0x00C``
     - ``CLEAR``
     - WO, reads 0
     - none
     - writing 1 to bit ``n`` clears counter ``n`` (0 ``REPLAYS``,
       1 ``TOKENS``, 2 ``FILL_DROPS``, 3 ``DESC_DROPS``). Bits 2 and 3 also
       clear ``FILL_DROPPED`` and ``DESC_DROPPED``
   * - ``0x010``
     - ``REPLAYS``
     - RO
     - 0
     - refused read requests, 0 to 3 added per cycle
   * - ``0x014``
     - ``TOKENS``
     - RO
     - 0
     - tokens completed (beats with ``out_last``)
   * - ``0x018``
     - ``FILL_DROPS``
     - RO
     - 0
     - fill beats into a full tile
   * - ``0x01C``
     - ``DESC_DROPS``
     - RO
     - 0
     - descriptors that met a full queue

``ID`` is 0x434D0204 at four lanes and 0x434D0202 at two. A metal-only
release, which changes only the metal layers of a released layout, sets the
metal revision to the next value on that layout, so the field tells such a
release apart from its base on silicon (Prairie-CMB specification, section
Spare cells and metal-only ECO). The metal revision is 0x01 in releases 1.0
to 1.3 and 0x02 in release 1.4, a metal-only release on the layout of
release 1.3.

Release 2.1 has two views, ``prairie_cmb`` and the compact derivative. Both
are full-mask builds and read metal revision 0x02, the value that the
testbench expects and that both views of release 2.0 read. ``ID`` therefore
cannot tell release 2.1 from release 2.0 on silicon, nor one view from the
other, and a chip holds only one view. Metal revisions come from one sequence
across both views, so the next metal-only release of either takes 0x03 and no
value is used on both (Prairie-CMB specification, section Revision field).

``FILL_DROPPED`` and ``DESC_DROPPED`` are sticky flags beside the drop
counters. A flag is set by every drop that its counter sees (a fill beat into
a full tile, a descriptor at a full queue), in the cycle the counter would
count it, and also while ``COUNT_EN`` is 0. It is cleared by writing 1 to its
bit of ``CLEAR``, which clears the counter as well, and by the core reset. A
read never clears it, and neither does a ``CLEAR`` of another bit or one
without the strobe of byte 0.

``STATUS`` is taken at one ``clk`` edge. Bits ``[9:0]`` show their state one
cycle earlier, and bits 10 and 11 are set at the edge at which their counters
count the drop, the third after the edge that samples the fill beat or
descriptor.

Counters are 32 bits wide and wrap. Any other offset reads 0, ignores writes
and answers OKAY. A write to a read-only register is ignored and answered OKAY.
Byte lanes with ``s_axi_wstrb`` low are not written, and only byte 0 of
``CTRL`` and ``CLEAR`` holds fields.

Resets
======

Both resets are asserted asynchronously and released through synchronizers.
``rst_n`` must be held low for at least 32 ``clk`` cycles and 4 ``s_axi_aclk``
cycles, and ``s_axi_aresetn`` for at least 4 ``s_axi_aclk`` cycles and 8
``clk`` cycles. No port accepts a transfer while the logic behind it is in
reset.

- While the core reset lasts, and until the instance has left it, descriptors
  are neither queued nor forwarded, fill beats are ignored and not counted,
  and ``desc_out_valid``, ``desc_credit_out``, ``fill_ready`` and
  ``out_valid`` are low at the latest from the second ``clk`` edge after
  ``rst_n`` falls.
  Every register returns to its reset value, and both drop flags are
  cleared.
- While the AXI4-Lite reset lasts, the ready and valid outputs of the slave are
  driven low at the latest by the second ``s_axi_aclk`` edge after
  ``s_axi_aresetn`` falls. The core keeps running and its registers keep
  their values, the drop flags included.
- Either reset drops an access in flight on both sides of the clock crossing.
  A write in flight either took effect before the reset reached the core or
  never does, and it never takes effect after the reset.
- From the third ``s_axi_aclk`` edge after ``rst_n`` falls (the fourth where
  the fall comes too close before an edge to be seen at it), or not yet seen
  ready after either reset, the slave answers every access with SLVERR and
  no effect, and ``s_axi_bvalid`` or ``s_axi_rvalid`` is sampled high at the
  first ``s_axi_aclk`` edge after the handshake.
- An access that was waiting for the core when ``rst_n`` fell, or that was
  accepted at an earlier edge while the core was seen ready, is answered
  exactly once, with SLVERR unless the core's answer reached the slave first.
  ``s_axi_bvalid`` or ``s_axi_rvalid`` is then first sampled high at the fourth
  ``s_axi_aclk`` edge after ``rst_n`` falls, or at the fifth where the fall
  comes too close before an edge to be seen at it.
- An access that starts 8 or more ``s_axi_aclk`` cycles after both reset pins
  are high is answered normally. One that starts earlier, the first cycle after
  a reset included, gets either SLVERR with no effect or a normal answer.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - fill beat into a full tile
     - dropped, counted and flagged, tile stays full
   * - fill beat with ``fill_last`` into a full tile
     - dropped, counted and flagged, tile stays full
   * - fill beat in the cycle a tile frees
     - order free, written, or dropped, counted and flagged in
       ``FILL_DROPPED``
   * - fill of one tile while the other is read
     - both proceed, each bank pair writes one SRAM and reads the other
   * - descriptor with the queue full
     - dropped, counted in ``DESC_DROPS``, flagged in ``DESC_DROPPED``,
       forwarded east
   * - descriptor with the queue full in the cycle an entry frees
     - order free, queued, or dropped, counted and flagged in
       ``DESC_DROPPED``
   * - descriptor naming a free tile
     - waits at the head of the queue, with every descriptor behind it, until
       the tile is full, then issues from the following cycle
   * - two slots wanting one bank
     - the slot with the lower word pointer first, ties to the lower slot,
       the other asks again next cycle
   * - credit arriving and credit leaving in one cycle
     - both counted
   * - write and read of one register pending in the same cycle
     - the write goes first, the read returns the new value
   * - write before its partner channel (``AW`` without ``W`` or the reverse)
       and a read
     - the read goes first, even if the missing channel arrives before the
       read is accepted, and the write waits for both channels
   * - counter event and ``CLEAR`` of it in one cycle
     - the clear wins, the counter reads 0 after
   * - drop and ``CLEAR`` of its flag in one cycle
     - the drop wins for the flag, which stays set, while the counter reads 0
       after
   * - read of ``STATUS`` with a drop flag set
     - the flag stays set
   * - counter event and a write of ``COUNT_EN``
     - order free, the write's cycle in ``clk`` is not visible at the slave
   * - access during either reset or just after
     - SLVERR with no effect, as above
