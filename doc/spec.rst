===========================
Guillemot-TPF specification
===========================

Guillemot-TPF is the texture-block prefetcher of one texture processor. It reads the quad
stream from the texture address unit, predicts which tiled 64-byte blocks the next quads will
touch along the major axis of their footprint, fetches those blocks from L2 into a 16 KB
staging buffer, and answers the demand lookups of the texture cache from that buffer. The GPU
has 48 texture processors, so the block is one repeated tile.

We build it as one flat hardened block (``tpf``) on ASAP7 at 900 MHz, with about 50,000
standard cells and 13 SRAM macros. A partition inside it would add abstracts and budgets
without shortening any run, because the whole block lays out in minutes.

The targets come from the Guillemot-TPF requirements (sections Function, Clocks, interfaces,
floorplan, and Targets). Everything seen at the ports and registers, including the field
layouts and the outcome of colliding requests, is specified in the Guillemot-TPF interface.
This document covers the design behind it.

Data flow
=========

One quad enters per cycle and moves through these steps:

- The quad intake registers the quad, decodes its fields and derives the footprint, the
  anisotropy ratio, the major axis and the block coordinates at the LOD of the quad.
- The stream predictor looks up the stream of the quad in a 128-entry table, updates its
  trend and 4-bit confidence, and emits up to ``LANES`` candidate blocks ahead of the quad.
- One tiled address generator per lane turns the block coordinates into a 32-bit block
  address (byte address bits 37:6).
- The duplicate filter drops blocks that were issued recently, are already staged or are in
  flight, then allocates a line for each survivor and enters it into the issue queue.
- The issue queue sends the requests to L2 in allocation order. The fill path takes the
  returning 64-byte blocks into a fill buffer and writes them into the data banks.
- The demand path looks up each demand request in the tags and returns a hit with its data,
  or a miss, five cycles after accepting it.

The bank array does one 64-byte access per cycle, a fill write or a hit read, which is
64 B x 900 MHz = 57.6 GB/s. The workload run must show at least 95% of that, 60.8 bytes per
cycle, over a window in which demand hits and fills keep the banks busy.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Parameter
     - Value
     - Use
   * - ``LANES``
     - 2 (1 to 3)
     - Prediction lanes. It moves the cell count most and is set after the first synthesis.
   * - ``SCAN_CHAINS``
     - 32
     - Width of ``scan_in`` and ``scan_out``. Chain 0 is the ``apb_pclk`` domain, chains 1 to
       31 are the ``core_clk`` domain.

Units
=====

All units run on ``core_clk`` except the APB bridge. Each unit is one module in one file.
SRAMs, clock gates and synchronizers sit behind wrappers (``tpf_sram_256x128``,
``tpf_sram_64x28``, ``tpf_rf_128x64``, ``tpf_clock_gate``, ``tpf_sync``, ``tpf_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 17 18 43 10 12

   * - Unit
     - Module
     - Function
     - Stages
     - Cells (estimate)
   * - Quad intake
     - ``tpf_quad_intake``
     - Quad port register, field decode, derivative squares, axis lengths in the log2
       domain, anisotropy ratio, major axis and step, block coordinates
     - Q0 to Q2
     - 6,000
   * - Stream predictor
     - ``tpf_stream_pred``
     - Stream table in the 128x64 register file, valid and epoch flops, match, trend and
       confidence update with forwarding, issue distance, candidates
     - Q1 to Q4
     - 3,000 + 1,000 a lane
   * - Tiled address generator
     - ``tpf_addr_gen`` (one a lane)
     - Descriptor lookup, bounds check, mip offset, tile index, Morton order, block address
     - A0 to A2
     - 3,000 a lane
   * - Duplicate filter
     - ``tpf_dup_filter``
     - Recent-issue CAM (16 entries), candidate FIFO (4 entries), prefetch-copy tag lookup,
       victim choice, allocation, demand-copy tag write buffer (2 entries)
     - F0 to F3
     - 4,000 + 700 a lane
   * - Staging tags
     - ``tpf_stage_tags``
     - Eight 64x28 tag macros (demand copy and prefetch copy, one macro a way), 256 line
       valid flops
     -
     - 2,500
   * - Staging banks
     - ``tpf_stage_banks``
     - Four 256x128 data banks used as one 256 x 512-bit array, one access a cycle, the
       bank read registers
     -
     - 2,500
   * - Issue and cancel queue
     - ``tpf_issue_queue``
     - 32 slots, issue in allocation order, cancel CAM (32 x 32-bit block address and
       32 x 7-bit stream), pending-way compare (32 x 6-bit set), fill slot lookup
     - I0 to I1
     - 8,000
   * - Fill path
     - ``tpf_fill``
     - Fill port register, 6-entry fill buffer, bank write request, credit return
     -
     - 6,000
   * - Demand path
     - ``tpf_demand``
     - Demand port register, demand-copy tag read and compare, bank read, response register
     - D0 to D5
     - 4,000
   * - Registers
     - ``tpf_regs``
     - Control, status, 16 texture descriptors, event counters
     -
     - 4,000
   * - APB bridge
     - ``tpf_apb_bridge``
     - APB slave on ``apb_pclk``, four-phase handshake into the registers
     -
     - 1,000

At ``LANES`` = 2 the estimates add up to about 50,400 cells before hold and timing repair.
Repair of about 1,000 SRAM inputs and full scan adds 4,000 to 7,000 cells. Each lane adds about
4,700, so ``LANES`` = 1 comes to about 45,700 before repair. The first synthesis counts the
cells by unit, and ``LANES`` is then set within 1 to 3 to come nearest 50,000 placed cells. No
logic is added to reach a size.

Data registers (fill buffer, bank read and hit data, stream and queue payloads, the request
word) carry no reset. Control state has a synchronous reset.

Quad and prediction path
========================

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - Q0
     - The quad is registered at the west edge. ``quad_ready`` is high whenever the core is
       out of reset, because the predictor does not stall the quad stream.
   * - Q1
     - Field decode, stream index and stream tag, block coordinates, and the read address
       registered into the register file. The footprint arithmetic continues in parallel.
   * - Q2
     - The stored entry (or a forwarded one) is compared with the quad, and the match result
       is registered.
   * - Q3
     - Confidence, trend and last block are updated from the registered match in one cycle,
       and the entry is written back. A redirect advances the epoch of the stream and cancels
       its waiting slots at the edge that ends Q3.
   * - Q4
     - The updated confidence sets the issue distance, and up to ``LANES`` candidates are
       registered at the edge that ends Q4.

Footprint and major axis
------------------------

The derivatives are signed 10.8 fixed-point values. We compute the squared axis lengths at
full precision::

   Lx2 = DUDX^2 + DVDX^2
   Ly2 = DUDY^2 + DVDY^2

- The major axis is X when ``Lx2 >= Ly2``, else Y.
- With ``msb(x)`` the index of the highest set bit (``msb(0) = 0``), the log2 anisotropy is
  ``aniso = (msb(major2) - msb(minor2)) >> 1``, clamped to 0 to 15.
- The major vector ``(mu, mv)`` is ``(DUDX, DVDX)`` for X and ``(DUDY, DVDY)`` for Y.
- ``step_x = sign(mu)`` when ``2|mu| >= |mv|``, else 0. ``step_y = sign(mv)`` when
  ``2|mv| >= |mu|``, else 0. The step is (0, 0) when ``aniso = 0``.

Texels are 4 bytes, so a 64-byte block holds 4x4 texels. With ``lod = LOD[7:4]`` the block
coordinates of the quad are ``bx = (U[27:8] >> lod) >> 2`` and ``by = (V[27:8] >> lod) >> 2``
(18 bits each).

Stream table
------------

The stream key is ``QID[19:8]``. The stream index and stream tag are::

   sidx = STREAM_KEY[6:0] ^ {DESC[3:0], STREAM_KEY[7], 2'b00}
   tag  = STREAM_KEY[11:8]

Each of the 128 entries is one 64-bit word of the register file, least significant bit first:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 17:0
     - ``last_bx``
     - Block x of the last quad of the stream
   * - 35:18
     - ``last_by``
     - Block y of the last quad
   * - 39:36
     - ``trend_dx``
     - Signed block step per quad in x (-8 to 7)
   * - 43:40
     - ``trend_dy``
     - Signed block step per quad in y (-8 to 7)
   * - 47:44
     - ``conf``
     - Confidence, 0 to 15
   * - 51:48
     - ``desc``
     - Descriptor index
   * - 55:52
     - ``lod``
     - Level of detail
   * - 59:56
     - ``tag``
     - Stream tag
   * - 61:60
     - ``step_x``
     - Signed footprint step in x (-1, 0, 1)
   * - 63:62
     - ``step_y``
     - Signed footprint step in y (-1, 0, 1)

The register file powers up unknown. A valid flop for each entry, cleared by reset, qualifies
each read, so an unwritten entry cannot reach the compare. A 3-bit epoch for each stream, also
cleared by reset, marks the candidates of the current trend. Three bits are needed because a
candidate is allocated or dropped up to 18 core edges after the edge that accepted its quad
(section Duplicate filter and allocation), while a stream can be redirected every 5 quads. An
epoch of 3 bits wraps only after 8 redirects, at least 36 cycles, so a candidate from an older
trend can never find its epoch current again.

Match and update
----------------

Q2 declares a match when the entry is valid, its tag, descriptor and LOD equal those of the
quad, and the block of the quad lies within one block of the predicted one in both axes::

   |bx - (last_bx + trend_dx)| <= 1  and  |by - (last_by + trend_dy)| <= 1

The sums are signed and taken in 20 bits, so they do not wrap. After a miss the trend is zero,
so a stream that moves two or more blocks per quad does not match again and builds no
confidence. At 4x4 texels a block, ordinary streams move less than one block per quad.

Q3 updates the entry in one cycle from the registered match:

- On a match, ``conf`` becomes ``min(conf + 1, 15)``, the trend becomes the difference
  between the new and the last block clamped to -8 to 7 in each axis, ``last`` becomes the
  new block and the step becomes the step of the quad.
- Without a match, or for an invalid entry, the entry is rewritten with ``last`` at the new
  block, zero trend and zero confidence, and the descriptor, LOD, tag and step of the quad.
  The valid flop is set.
- If the entry was valid and its old confidence was 4 or more, a miss is a redirect. The
  epoch of the stream advances by one, and the queue cancels the WAIT slots of the stream at the same
  edge as the write.

The register file returns old data for a read in the cycle of a write to the same word. Q2
therefore takes its entry from Q3 when Q3 holds the same stream, else from the entry written on
the previous edge when that was the same stream, else from the register file. With this
forwarding, back-to-back quads of one stream see each confidence step. The stored step is
written but not read back, because Q4 takes the step of the quad itself.

Candidates
----------

Q4 turns the updated confidence into an issue distance ``d``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``conf``
     - ``d`` (quads ahead)
   * - 0 to 3
     - no candidates
   * - 4 to 7
     - 2
   * - 8 to 11
     - 4
   * - 12 to 15
     - 8

The base block is ``block + d * trend`` in each axis, and lane ``k`` (0 to ``LANES`` - 1)
predicts ``base + k * step``. Lanes 1 and up are not emitted when the step is (0, 0). A
candidate carries signed 20-bit block coordinates, LOD, descriptor, stream index and the epoch
of the stream after the Q3 update. With ``PF_EN`` clear, Q4 emits nothing, but the table still
learns and redirects.

In revision B1 ``CTRL.DIST_CAP`` caps ``d`` at 4 or 2 quads (section "The change of revision
B1"); the confidence itself is not capped.

Tiled address generator
=======================

Each lane has its own generator with stages A0 to A2, registered at the end of A2. The
descriptor of the candidate gives ``BASE`` (block address of level 0), ``W_LOG2``, ``H_LOG2``,
``MAX_LOD`` and ``VALID``. Level 0 is ``2^W_LOG2`` x ``2^H_LOG2`` tiles of 8x8 blocks
(4 KB a tile).

For level ``l``, with ``wl = max(W_LOG2 - l, 0)`` and ``hl = max(H_LOG2 - l, 0)``:

- The candidate is in bounds when ``0 <= bx < (8 << wl)``, ``0 <= by < (8 << hl)``,
  ``l <= MAX_LOD`` and the descriptor is valid. Other candidates are dropped here and are
  not counted as candidates.
- The mip offset in tiles is ``off(l)``, the sum over ``k < l`` of
  ``2^(max(W_LOG2 - k, 0) + max(H_LOG2 - k, 0))``.
- The tile index is ``((by >> 3) << wl) + (bx >> 3)``.
- The block inside the tile is in Morton order,
  ``morton = {by[2], bx[2], by[1], bx[1], by[0], bx[0]}``.
- The block address is ``BASE + ((off(l) + tile) << 6) + morton`` modulo 2^32. The 38-bit
  byte address is the block address followed by six zero bits.

A descriptor written over APB is used from the core edge of the write on.

Duplicate filter and allocation
===============================

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - F0
     - Each lane is compared with the 16 recent issues and with the lanes ahead of it.
       Survivors enter the candidate FIFO in lane order, lane 0 first, and the recent-issue
       CAM at once.
   * - F1
     - The head of the FIFO reads the four prefetch-copy tag macros at its set. F1 also
       compares its block with the one in F2 and drops an equal one. A block equal to the one
       in F3 finds the new tag in its lookup, because F1 holds while F3 writes.
   * - F2
     - Tag and line-state compare. A block that is VALID or PENDING is dropped. The victim
       is chosen.
   * - F3
     - Allocation. A candidate with an old epoch is dropped, as is one that finds the queue
       full, the demand-copy write buffer full or all four ways PENDING.

Entering the CAM at F0, not at allocation, keeps a stream that advances one block every two
quads from offering the same block four times to the one tag lookup per cycle. The CAM holds the
16 most recent entries and replaces the oldest. A block that F3 drops leaves the CAM. A
survivor that finds the FIFO full is dropped and enters neither the FIFO nor the CAM.

A candidate is allocated or dropped at most 18 core edges after the edge that accepted its quad.
With the candidate FIFO empty this takes at most 11 edges, and the four-entry FIFO, which drains
at least two entries in any four cycles, adds at most 7.

Allocation
----------

At F3 the allocation:

- clears the valid flop of the victim,
- writes the tag word into the chosen way of the prefetch copy,
- takes a free queue slot with the block address, set, way, stream index and descriptor,
- puts the demand-copy tag write into the 2-entry write buffer.

F1 holds for the cycle in which F3 writes the prefetch copy, so the sustained allocation rate
is one block every two cycles. The requirements let tag conflicts stall, and the workload run
prints allocations and L2 issues per cycle.

The victim is the lowest-numbered INVALID way of the set. Without one, it is the first VALID
way at or after the round-robin pointer of the set, which then moves to the way after the
victim. The pointers (2 bits for each of the 64 sets) reset to 0. A PENDING way is not
taken. F2 treats the set and way that F3 allocates in the same cycle, and those of the
allocation on the previous edge until the pending compare of the queue shows them, as PENDING.
Two candidates of one set that follow each other therefore take different ways. The F1 compare
only catches equal blocks, so it does not cover this case.

Staging buffer
==============

The staging buffer holds 256 lines of 64 bytes in 64 sets of four ways. A block address splits
into the set (bits 5:0) and the tag (bits 31:6, 26 bits).

Line states
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - State
     - Condition
     - Left by
   * - INVALID
     - Valid flop clear and no live slot holds the set and way
     - Allocation (to PENDING)
   * - PENDING
     - A live slot (WAIT or SENT) holds the set and way
     - Fill drain (to VALID), cancel or discarded fill (to INVALID)
   * - VALID
     - Valid flop set
     - Allocation as victim (to PENDING), invalidate (to INVALID)

The queue finds PENDING ways by comparing a set against its 32 slots. A cancel therefore only
frees its slot, and neither a fill nor a cancel costs a tag port cycle.

Tags
----

The tag macros hold only tags. The 28-bit tag word carries two parity bits::

   word = {^tag[25:13], ^tag[12:0], tag[25:0]}

A lookup hits when all 28 stored bits equal the word computed from the request and the valid
flop of the line is set. A parity mismatch is a miss. The demand copy and the prefetch copy
each have one macro per way, read all four at once, and write one way at a time.

Banks
-----

A line lives at row ``set * 4 + way`` of all four banks. Bank ``b`` holds bits
``128b + 127`` to ``128b`` of the line (bytes ``16b`` to ``16b + 15``). Each cycle the banks do
one access, a fill write of all four banks or a hit read of all four. The demand read has
priority.

Issue and cancel queue
======================

The queue has 32 slots. At one allocation every two cycles they cover an L2 round trip of
64 cycles (71 ns), and at one issue a cycle they cover 32 cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Slot state
     - Meaning
     - Left by
   * - FREE
     - Not in use
     - Allocation (to WAIT)
   * - WAIT
     - Allocated, request not yet in the output register
     - Load into the output register (to SENT), cancel (to FREE)
   * - SENT
     - Request in the output register or taken by L2
     - Fill drain (to FREE)

Each live slot also carries two flags:

- The demand-tag flag is set when the demand-copy tag write of the slot has happened. The
  queue sets it only when the slot is live and still holds the block address of the write,
  so a stale write for a cancelled and reused slot does not set the flag of the new block.
- The discard flag is set on a SENT slot by an invalidate.

Issue
-----

The queue issues WAIT slots in allocation order, one a cycle, over ``l2_req_valid`` and
``l2_req_ready``. I0 selects the oldest WAIT slot, and I1 is the request output register, so a
slot allocated at one edge can be offered to L2 from the next edge on. The request word carries
the slot number, which comes back with the fill. A slot turns SENT on the edge that loads it into the output register, because valid may not be
withdrawn before ready. The output register loads when it is empty or when L2 takes its
request at the same edge.

Cancels
-------

- A demand miss on block B cancels the WAIT slot that holds B, at the edge after D2.
- A redirect of stream S cancels all WAIT slots of S, at the edge that ends Q3.
- An invalidate cancels all WAIT slots.
- An allocation at the edge of a miss on its block or of a redirect of its stream is
  cancelled at once. Its victim line stays INVALID.
- A slot that loads the output register at the edge of a cancel turns SENT and is not
  cancelled.

A cancelled slot is free at once and its line is INVALID. SENT slots are never cancelled,
since L2 has no recall. A slot held in the output register is already SENT.

Fill path
=========

The fill port is registered at the north edge. Each valid fill is written into one of the six
fill buffer entries and drains in arrival order. The head entry drains into the banks when:

- the banks are free in that cycle (no demand read in D3), and
- its slot has the demand-tag flag set, or its slot is marked discard.

At the drain edge the banks write row ``set * 4 + way``, the valid flop of the line is set, the
slot frees and the credit flop pulses. A fill of a discard slot drains at once, without a bank write
and without setting the valid flop, but it frees its slot and returns its credit. A line therefore
cannot turn VALID before its demand-copy tag is written, and a stale demand-copy tag is
harmless while the line is PENDING.

Fills take the bank cycles that no demand hit takes. If the head entry has lost 8 bank cycles
to demand reads, the demand path holds ``dmd_req_ready`` low for one cycle so that a bank cycle
comes free three cycles later. The count wraps, so a head that keeps losing asks again.

Credits
-------

The block holds one credit per fill buffer entry. We count the credit loop from the edge at
which an entry drains until a new fill can drain from that entry:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Credit flop pulses ``l2_fill_credit``
     - 1
   * - L2 registers the credit and launches a fill
     - 1 or more
   * - Fill port register
     - 1
   * - Fill buffer write
     - 1
   * - Drain into the banks
     - 1 or more
   * - Loop
     - 5 or more

Fills can arrive one a cycle only with as many credits as cycles in the loop, so we need at
least 5. We hold 6, which leaves one cycle for a slower L2 launch or a bank cycle lost to a
demand read. Four credits would cap fills at 0.8 a cycle.

L2 holds all six credits after reset without a grant from the block, and the block pulses
``l2_fill_credit`` only when an entry drains. An initial grant would be lost if the L2 side
left reset after the block, and six lost credits would stop prefetching until the next reset.

Demand path
===========

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - D0
     - Request registered at the west edge when ``dmd_req_valid`` and ``dmd_req_ready`` are
       high
   * - D1
     - Set registered into the four demand-copy tag macros
   * - D2
     - Tag compare with the valid flops, hit and way registered. A miss goes to the cancel CAM
       of the queue.
   * - D3
     - Bank row and enable registered into the banks
   * - D4
     - Bank data registered beside each bank
   * - D5
     - Response registered at the east edge

Each stage is one edge, so the response leaves the D5 register five edges after the edge that
accepted the request, with one cycle of margin against the latency cap of six. Responses keep
the order of the requests. Nothing stalls inside the pipeline, because the only conflicts are
settled at the port:

- ``dmd_req_ready`` is a registered output. It is loaded low from the registered count of the
  demand-copy write buffer, which keeps one D1 slot free for each buffered tag write, so no tag
  read meets a tag write.
- The banks give the demand read priority over the fill write.

A write buffer entry made at an F3 edge takes D1 in the next cycle when no lookup was accepted
at that edge. Otherwise it drives ``dmd_req_ready`` low from the next edge, so no request is
accepted at the edge after that, and D1 is free for the write at the third edge. At most two
allocations fall in any four consecutive cycles (Guillemot-TPF interface, section Throughput), so
at most two entries wait at once and two entries suffice.

A line that D2 saw VALID cannot be rewritten before D3 reads it. Its new fill must first be
allocated, sent, returned, written into the fill buffer and wait for its demand-copy tag write,
which takes at least four cycles after the allocation.

Invalidate
==========

Writing 1 to ``CTRL.INV`` invalidates the staging buffer on one core edge, so that blocks staged
before a texture was rewritten are not returned. On that edge:

- all line valid flops clear, taking priority over a fill that sets one at the same edge,
- all WAIT slots are cancelled and all SENT slots are marked discard,
- the recent-issue CAM is emptied, the candidate FIFO and F1 to F3 are flushed, and no
  allocation takes place,
- the demand-copy write buffer is emptied. Its entries all belong to slots that this edge
  cancels or marks discard, and a discard slot drains without its tag write.

Fills of discard slots, whether already in the fill buffer or arriving later, drain without a
bank write. ``STATUS.INV_BUSY`` is high while any slot is marked discard. A discard slot stays
live until its fill arrives, so its way stays PENDING and cannot be allocated.

Registers and APB bridge
========================

The registers live in the core domain. ``tpf_apb_bridge`` runs on ``apb_pclk``. For an access
it holds the address, write data and direction stable, raises a request level, and waits for the
acknowledge level that ``tpf_regs`` returns through a synchronizer. The request falls after the
acknowledge is seen, and the next access waits for the acknowledge to fall. A four-phase
handshake has no toggle to misread after a reset of one side.

Every value that one side samples from the other carries no reset. The bridge's address,
write data and direction load when an access starts, the read data and error bit of
``tpf_regs`` load when the registers take the access, and the read data that the bridge holds
loads when the acknowledge rises. A reset on one side therefore cannot change a value that the
other side is still sampling. The acknowledge and the state of the core domain reach the bridge
through synchronizers. An access that finds the core
in reset ends with an error and has no effect.

Resets
======

Both resets are active low, asserted asynchronously and released through ``tpf_reset_sync``
(two flops with an asynchronous reset, the only such flops in the block). All other flops have
a synchronous reset from the synchronized reset of its domain, or no reset. In shift mode the
reset port bypasses the synchronizer through ``tpf_reset_mux``, which is one kit cell (an AO22,
kept by synthesis) with ``scan_mode`` and its complement on separate terms. With ``scan_mode`` at
0 the reset port then reaches no flop other than the two of its synchronizer. A mux left to
synthesis can share a term between the two inputs, and the crossing check then finds the raw
reset at every synchronous reset of the domain.

Each ready and valid output (``quad_ready``, ``dmd_req_ready``, ``dmd_rsp_valid``,
``l2_req_valid``, ``l2_fill_credit``, ``apb_pready``) is the port flop ANDed with the reset
port of its domain. Because the port flops reset synchronously, this gate is what keeps a port
from accepting or offering a transfer in the cycle in which a reset is asserted.

``core_rst_n`` also resets the L2 side of the L2 ports, and L2 follows the rules of the
Guillemot-TPF interface (section L2 ports).

Minimum lengths
---------------

The minimum length of each reset is set by the slowest clock, pipeline or handshake it must
clear:

- All control flops of a domain reset at the first edge at which the synchronized reset is
  low. The synchronizer asserts at once, so one edge of the clock of the domain suffices for
  the pipelines of that domain, and the release adds two edges.
- A ``core_rst_n`` during an APB access must reach the bridge, which then ends the access and
  drops its request before the core leaves reset. The core state takes one core edge to clear
  and up to three ``apb_pclk`` edges to pass the synchronizer of the bridge, and the bridge
  drops the request at the next edge. That is four ``apb_pclk`` cycles (40 ns, 36 core cycles),
  and the two release edges of the core synchronizer cover the one core edge.
- An ``apb_presetn`` must clear the request level of the bridge (one ``apb_pclk`` edge) and
  let the core see the request fall and drop its acknowledge (two core edges in the
  synchronizer and one to answer, 3.3 ns) before the bridge leaves reset and samples the
  acknowledge again. That needs two ``apb_pclk`` edges. We set four (40 ns), the same as for
  ``core_rst_n``, which keeps one rule for both and a margin of two edges.

Both clocks must run during a reset. The lengths hold when both resets are asserted together.

Scan
====

The modes are functional (``func``, ``scan_mode`` = 0, ``scan_en`` = 0) and scan shift
(``shift``, ``scan_mode`` = 1, ``scan_en`` = 1, both clocks at 100 MHz).

- All flops except the four reset-synchronizer flops have a synchronous reset or none, so they
  can take a scan flop (SDFH, which has no asynchronous reset).
- Chain 0 holds the ``apb_pclk`` domain and chains 1 to 31 the ``core_clk`` domain. A chain
  stays within one clock domain, holds at most 600 flops and does not end on the first stage
  of a synchronizer.
- Chains are stitched by location after the first global placement. ``scan_out`` is tied low
  in the RTL until then.
- In shift mode the ports have 4 ns each way on the 10 ns test clock.

With 31 chains of 600 flops the core domain has room for 18,600 flops, above what the design
needs, and a chain of 600 shifts in 6 us.

Clock gates
===========

Clock gates (``tpf_clock_gate``) sit at one level only, on the wide register groups:

- fill port register and fill buffer,
- hit output and bank read registers,
- quad pipeline,
- address lanes,
- queue payloads,
- event counters.

Their test enable is ``scan_en``, so the gated registers shift in shift mode.

Clock structure
===============

``core_clk`` enters on the south edge at the west end, from the spine of the texture
processor. A pre-placed trunk of large clock buffers on M6 and M7, with double width and
double spacing, carries it to the centroid of the sinks, which a script computes after the
first global placement. Aiming at the centroid avoids spending insertion on a tap away from the
west third, where most flops lie. The tree builder grows the rest below the trunk with a skew
bound. The clock pins of the macros join the register tree after clock tree synthesis.

Budget at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Delay
   * - Trunk, corner to centroid
     - 100 ps
   * - Tree below the trunk, including one clock-gate level (40 to 50 ps)
     - 220 ps
   * - Insertion
     - 320 ps
   * - Cap
     - 350 ps
   * - Margin
     - 30 ps

The tree builder balances gated and free branches only coarsely, so after the tree the
ungated leaf nets are padded to the gated arrival. Without the padding the 40 to 50 ps of the
gate would take most of the 80 ps skew limit. Port registers are kept within 55 ps (5% of the
period) of the mean arrival, from which the port budgets count. A script of our own measures
insertion and skew over all sinks, macros included, at each corner.

``apb_pclk`` enters on the south edge and clocks only the bridge, whose flops lie by the APB
pins. It is asynchronous to ``core_clk``, and the two meet only through the synchronizers.

Port budgets
============

Each port path starts or ends at a register placed by its pin. Budgets count from the mean
clock arrival. With 33 ps of setup uncertainty, the inside of the block has left, for
clock-to-output or pin-to-setup and the wire between pin and register:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Outside
     - Inside, 1111 - 33 - outside
     - Path inside
   * - ``quad_*``, ``dmd_req_*`` inputs
     - 444 ps
     - 634 ps
     - pin to D0 and Q0 registers
   * - ``quad_ready``, ``dmd_req_ready``
     - 444 ps
     - 634 ps
     - flop and reset gate to pin
   * - ``dmd_rsp_*``
     - 500 ps
     - 578 ps
     - D5 register to pin
   * - ``l2_req_*``, ``l2_fill_credit`` outputs
     - 555 ps
     - 523 ps
     - output register and reset gate to pin
   * - ``l2_req_ready``, ``l2_fill_*`` inputs
     - 611 ps
     - 467 ps
     - pin to fill port register, or to the load enable of the request register
   * - ``apb_*``
     - 4 ns
     - 5,967 ps
     - pin to bridge register
   * - all ports in shift mode
     - 4 ns
     - 5,967 ps
     - pin to chain end

``l2_req_ready`` is the tightest input. It must reach the load enable of the 49-bit request
output register and the slot states of the queue (a slot that issues escapes a cancel) within
467 ps, so nothing else may hang on it, event counts included.
The port drivers are ``BUFx4_ASAP7_75t_R`` and the loads 5 fF.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 25 22 8 17 28

   * - Role
     - Macro
     - Count
     - Size (um)
     - Ports
   * - Stream table, 128 x 64
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 1R1W, both clocks on ``core_clk``
   * - Data banks, 256 x 128
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - single port
   * - Tags, 64 x 28
     - ``fakeram7_64x28``
     - 8
     - 14.63 x 6.0
     - single port

Thirteen macros cover 6,601 um2. The banks hold 4 x 256 x 128 bits, 16 KB, which is 256 lines
of 64 bytes. The tags hold 64 sets by 26 tag bits and 2 parity bits, one macro per way and
copy.

All three have typical-only Liberty (0.7 V, 25 C, 218 ps clock to output), so figures that rest
on them are estimates, and sign-off derates them by 10%. The kit has no usable simulation
model for ``fakeram7_64x28`` or the register file. We write models behind the wrappers, with
pins that match their Liberty.

Their signal pins all lie on one edge, on horizontal M4, and they block M1 to M4, so routing
on M5 to M7 passes over them. The pin edge of the banks and of the register file is the long
one, so no macro is rotated by 90 degrees. The pin edge of the tag macros is their 6 um side.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.25 times as wide as tall, sized so that the cell area of the
synthesized netlist plus the macro area is 52% of the core:

- cell area 6,500 um2 (estimate, fixed by the first synthesis), macro area 6,601 um2,
- core area (6,500 + 6,601) / 0.52 = 25,194 um2,
- height sqrt(25,194 / 1.25) = 142 um, width 1.25 x 142 = 178 um.

The first synthesis fixes the figures, and the outline is frozen at RTL freeze.

Macro placement
---------------

The banks stand on the east side, flush with the south edge, as two back-to-back pairs. From
west to east:

.. list-table::
   :header-rows: 1
   :widths: 26 12 16 46

   * - Item
     - Width (um)
     - Orientation
     - Contents
   * - Tag and table column
     - 14.63
     - R0, pins west
     - Demand tags, prefetch tags, stream register file
   * - Channel west of B0
     - 18
     -
     - B0 read and write registers, bank write data from the north strip
   * - B0
     - 16.72
     - R0, pins west
     -
   * - B1
     - 16.72
     - MY, pins east
     -
   * - Shared channel
     - 20
     -
     - B1 and B2 read and write registers
   * - B2
     - 16.72
     - R0, pins west
     -
   * - B3
     - 16.72
     - MY, pins east
     -
   * - East strip
     - 20
     -
     - B3 registers and the 522 ``dmd_rsp_`` output registers, under the east pins

Channels must be at least 15 um wide, because rows under 14 um beside a macro get no taps. The
shared channel and the east strip get 20 um, since each holds the read registers of two banks or
of one bank and the response port. The bank field is 4 x 16.72 + 20 + 20 = 107 um wide and
84 um tall. With the 18 um channel and the column, the macros take the east 139 um of the core,
which at the estimated outline leaves about 38 um for the west logic and a 58 um strip above
the banks.

The column west of B0 holds, from south to north:

- the demand copy, four abutted 64x28 macros (24 um tall), 16 um above the south edge, level
  with the lower half of the banks and toward the demand path,
- the prefetch copy, four abutted macros, 18 um below the register file, toward the filter and
  the queue,
- the stream register file (8.36 x 33.6 um), flush with the north edge.

All three face west, toward the quad intake, predictor, address lanes, filter and demand front
end in the west region. The gaps between them are above 15 um, so their rows get taps.

- The north strip above the banks holds the fill port register and the fill buffer (about
  3,600 flops), under the ``l2_fill_`` pins on the east half of the north edge.
- The issue queue sits at the north-west under the ``l2_req_`` pins.
- The registers and the APB bridge lie along the south edge near their pins.

The die adds a margin of four rows (1.08 um) around the core. Scripts place macros and pins by
query from these rules, with coordinates derived from the outline.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 10 30

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``quad_``, ``dmd_req_``
     - 204
     - M4
   * - East
     - ``dmd_rsp_``
     - 522
     - M4
   * - North
     - ``l2_req_`` (west half), ``l2_fill_`` (east half)
     - 50 + 519
     - M5
   * - South
     - ``core_clk`` (4 um from the west end), ``core_rst_n``, ``apb_``, ``scan_``
     - 151
     - M5

The densest stretch is ``l2_fill_`` with 519 pins on about 89 um, one pin in 0.17 um, which
leaves about 3.5 M5 tracks (0.048 um pitch) for each pin.

Power grid
==========

- M1 and M2 rails follow the rows.
- M5 (vertical, 0.216 um) and M6 (horizontal, 0.288 um) straps of each net run every 5.4 um
  over the whole core.
- Over each macro a macro grid of M5 every 2.16 um and M6 every 2.7 um drops onto the M4
  supply pins and joins the core's M7.
- M7 straps (0.288 um) run every 5.4 um per net, so that even the 8.36 um wide register file
  has one of each net over it. M8 (1.6 um, every 5.4 um) and M9 (2.0 um, every 10.8 um) carry
  no signals and are wide.
- The supply pins of the block (VDD, VSS) are the M9 straps over their whole length.
- Signals route on M1 to M7 only.

The static drop must stay within 2% per rail, 14 mV at the typical 0.7 V. Sign-off takes the
power of the workload run and adds the fixed macro powers of the requirements to what each
macro's view gives, so the grid is sized for the sum:

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current at 0.7 V
     - Area
     - Density
   * - Bank (each of 4)
     - 7.58 mW (5.0 fixed)
     - 10.8 mA
     - 1,404 um2
     - 7.7 uA/um2
   * - Register file
     - 6.97 mW (2.0 fixed)
     - 10.0 mA
     - 281 um2
     - 35 uA/um2
   * - Tag macro (each of 8)
     - 3.16 mW (0.6 fixed)
     - 4.5 mA
     - 88 um2
     - 51 uA/um2
   * - Standard cells
     - 14.9 mW
     - 21.2 mA
     - 17,420 um2 of rows
     - 1.2 uA/um2 on average, 4.4 in the worst 10 um square

The macros draw four fifths of the current, and the tag column (eight tags of 6 um each, stacked
at x 37.6 to 52.2 um) is the densest load. We split the 14 mV as follows, and size each level
for its share at the worst load that it serves:

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - How the level meets it
   * - M9, V8, M8
     - 1 mV
     - M9 is fed over its whole length. An M8 strap reaches a V8 array within 5.4 um, and
       1.6 um of M8 (0.25 ohm/um) carrying a tag's 4.5 mA over half that drops 0.6 mV.
   * - V7, M7
     - 3 mV
     - Every macro has at least one M7 strap of each net over it. M8 crosses each M7 strap
       every 5.4 um, so M7 (1.4 ohm/um) carries at most one tag's share over 2.7 um.
   * - V6, M6
     - 2 mV
     - Each crossing of a macro-grid M6 strap with an M7 strap has a V6 array of four cuts
       (2 ohm), and a tag has four or more such crossings of each net.
   * - V5, M5
     - 1 mV
     - The macro grid's M5 straps are 2.16 um apart, so a tag's M6 strap feeds six of them.
   * - V4 and the M4 pin
     - 5 mV
     - A tag's current enters its eight M4 pins (0.096 um, 5 ohm/um) at their middle and
       leaves through single V4 cuts at the M5 straps, at most 1.1 um away on each side.
   * - Rails and the M2-to-M5 stack
     - 2 mV
     - At 4.4 uA/um2 a rail pair (28 ohm/um) carries 1.2 uA/um over at most 2.7 um to an M5
       strap, about 0.1 mV, and each stack (three cuts in series, 46 ohm) carries about
       15 uA, 0.7 mV.

This sums to 12 mV for a tag and 8 mV for a standard cell. The M4 pins of the tags are the
largest share and cannot be widened, so a tighter grid above them gains little. The grid was
judged on the placed design by the layout tool's drop analysis at sign-off's resistances
before routing, and then by sign-off's own check on the routed layout. Both are in the run
record of the grid.

Protocol model
==============

The staging buffer with its queue, cancels and credits is a memory protocol, so it is
model-checked in Murphi before the queue, filter and tag RTL is written.

- The message model covers request, fill and credit, cancels by demand miss and by redirect,
  the invalidate, line states and slot states. A message that a state does not expect is an
  error.
- The pipeline model runs D1 to D4 and F1 to F3 cycle by cycle against allocation, fill and
  cancel, with only the stalls and forwarding stated here.

Both run at the smallest size at which requests collide: one set of two ways, three block
addresses, two slots, two credits, and a reset of the core domain at any step. With two ways
and three blocks, a candidate can find both ways VALID with other blocks, so the models reach
the eviction of a VALID line and the drop for all ways PENDING. They check that a hit returns
the data of its own block, that no fill is lost or matched to the wrong slot, that credits stay
between 0 and their maximum, and that nothing deadlocks. ``make model`` runs them outside CI.
Each counterexample becomes a bench test.

Kit update ECO
==============

After sign-off the kit loses SLVT flops, latches and clock gates and all xp33 cells, and M1 to
M7 gain 15% wire capacitance. A script derives the revised kit from the installed one, and an
ECO script on the frozen routed database swaps each banned instance for its allowed twin,
re-extracts, repairs and routes incrementally. The clock gates are LVT from the start.

The long paths take the extra capacitance hardest: the trunk and tree to the far banks and the
east strip, bank data across the bank field to the ``dmd_rsp_`` registers, and fill data from
the north strip into the channels. The frozen design keeps slack on those paths and about 5% of
free placement area near them for ECO buffers.

Speed grade at 1 GHz
====================

The level ``tpf_1ghz`` runs the function of ``tpf`` with ``core_clk`` at 1.0 ns, on the revised
kit, in the same outline and with the same pins. The port budgets stay as they are (444, 611,
555 and 500 ps), because the wires to the neighbouring tiles keep their length, so a port path
loses the whole 111 ps of the period inside the block. ``l2_req_ready``, for example, has
1000 - 33 - 611 = 356 ps from its pin to the slot registers.

Before changing anything we timed the placed and routed databases of signoff-6 at 1.0 ns with
the revised kit and the functional constraints of ``tpf_1ghz`` (``make plan-paths``, slow corner,
5% derates). Each xp33 cell took its allowed twin in memory, as in the kit-update ECO, and the
routed wires were extracted with the revised rules. The placed design misses by 72.0 ps at 47
endpoints, and the routed one by 107.2 ps at 548 endpoints (TNS -17.5 ns). The figures in this
section are from the routed design unless marked otherwise.

Every failing class is a cell-delay problem. The wire column below is the RC delay of the nets
alone and stays under 27 ps in every class. The load of a long wire shows up as delay of its
driving cell, and we name it where it matters.

SLVT
----

The synthesis of ``tpf`` could use SLVT up to 32% of the cells, but the layout repair barred
every ``*_SL`` cell (``dont_use_cells`` in the flow settings), and the routed block holds 48 SLVT
cells (0.1%). ``tpf_1ghz`` allows SLVT combinational cells in the layout repair as well.
Registers and clock gates stay LVT, because the revised kit has no SLVT sequential cells.

The plan run also tries this in memory. It moves every logic cell on a failing path to its
SLVT twin and times again, until nothing fails:

========  ====================  ==========================  ==================
Database  Cells moved to SLVT   Share of the 54,694 cells   Worst setup slack
========  ====================  ==========================  ==================
placed    329, in one round     0.6%                        -72.0 to +4.7 ps
routed    2,488, in six rounds  4.5%                        -107.2 to +0.1 ps
========  ====================  ==========================  ==================

SLVT alone therefore closes setup, far within the 32% limit, but with no margin, and it was
checked for setup at SS only (hold at FF, leakage and the SLVT count after repair are open). We
fix the deepest classes at their cause as well, so that SLVT is spent on what is left and the
level keeps a setup margin like the 15 ps to which the kit-update ECO repaired.

Failing classes
---------------

Cells include the launching register's clock-to-output delay. Stages count cell arcs on the
worst path. Span is the half perimeter of the box around the worst path's pins.

================================================  =========  ==========  =======  =======  ======  =======
Class (start, end)                                Endpoints  Worst (ps)  Cells    Wires    Stages  Span um
================================================  =========  ==========  =======  =======  ======  =======
Event counters (``u_regs.counter``)               41         -107.2      1039.9   2.3      32      25
Quad intake lengths (``u_quad_intake``)           38         -98.5       1030.3   3.9      24      18
Address lanes (``g_lane[*].u_addr_gen``)          93         -97.8       1020.9   11.9     19      78
Stream predictor Q2 to Q3 (``u_stream_pred``)     20         -84.8       1006.3   7.5      22      10
Candidate block (``u_stream_pred.cand_``)         13         -80.6       989.1    1.7      21      13
Fill drain to line state (``u_fill`` to tags)     182        -61.7       959.2    21.3     17      123
Lanes to duplicate filter                         36         -51.1       969.0    13.3     22      48
Filter F3 to CAM gate enables (``u_dup_filter``)  8          -47.0       813.4    23.3     22      89
Bank write data (``wd_in``)                       26         -46.9       936.7    26.0     12      113
Queue select to request (``u_issue_queue``)       41         -39.5       948.4    16.4     16      45
``l2_req_ready`` to slot registers                20         -18.3       293.9    11.1     8       48
Fill count (``u_fill.fills_held``)                1          -11.7       926.2    12.3     17      62
``core_rst_n`` to port gates                      1          -11.0       412.0    28.5     9       247
Queue to filter (``buffer_head``)                 28         -9.4        927.4    9.3      19      20
Cancel compare (miss or redirect to queue)        0          +24.3       885.7    14.4     14      63
Hit data, D5 register to east port                0          +33.8       375.2    17.8     3       84
Hit data, bank registers to D5                    0          +491.1      380.3    39.3     4       71
================================================  =========  ==========  =======  =======  ======  =======

Causes and fixes
----------------

RTL fixes keep every port's cycle behaviour exactly, and an equivalence check proves them against the RTL
of ``tpf``. A fix by synthesis structure changes how the tool builds the same logic.

- Event counters. Each of the ten 32-bit counters adds a step of up to 6 bits. Synthesis built
  a ripple carry, an AND and OR chain of about 30 gates at 20 to 45 ps each from bit 0 to bit 31
  (behind five full adders where the step has several bits). The fix is synthesis structure: a parallel-prefix incrementer for
  the upper 26 bits needs five prefix levels, about 10 gates or 400 ps, in place of the 1,040 ps
  chain. SLVT then is not needed here.
- Quad intake lengths. The squared axis lengths (``q2_length_x``, 36 bits) end in a ripple of
  full adders (``FAx1`` carry and sum arcs at 45 to 100 ps). The fix is synthesis structure: a
  compressor tree with a prefix final adder, which also takes the adds of the two squares.
- Address lanes. The worst path runs from ``cand_desc`` to ``a1_mip_terms``. A0 selects the
  candidate's descriptor among 16 (an ``OR3`` with a fanout of 21, 81 ps), forms 15 exponents
  from ``W_LOG2``, ``H_LOG2`` and the level, decodes each to a one-hot term and ORs the 15 terms.
  In the placed design the worst lane path is instead A1's three-operand add into
  ``a2_block_offset`` (-56.3 ps). The fix is RTL: since the exponents fall by two and then by one,
  ``mip_terms`` is a mask of every second bit between two bounds ORed with a contiguous mask,
  which a comparison of each bit position with bounds from ``W_LOG2``, ``H_LOG2`` and the LOD
  gives in about six gates. A1 takes a carry-save stage and a prefix adder by synthesis
  structure.
- Stream predictor Q2 to Q3. The forwarding select ``q2_from_q3`` fans out to about 60 loads
  through two stages (140 ps), and the Q3 delta subtract is a ripple of full adders. The one-cycle
  confidence update leaves no room for a stage. The fix is RTL: Q3 computes the delta from both
  sources in parallel and selects after the subtract, so the select reaches a 2-input mux only.
  Sizing of the select tree and SLVT cover the rest.
- Candidate block. ``cand_bx`` and ``cand_by`` of lane 1 are a three-operand 20-bit add (block,
  lead and step), built as a ripple of 12 full adders (33 to 56 ps each). The fix is synthesis
  structure: one carry-save stage and a prefix adder, about 500 ps in place of 990 ps.
- Fill drain to line state. The drained entry's set and way (``read_select``) are decoded to the
  256 ``line_valid`` flops through trees of fanout 11 to 16, 123 um from the north strip to the
  tags. Registering the decode would make a line VALID one cycle later and move a hit, so it is
  not allowed. The fix is synthesis structure (decode set and way apart and AND them at each
  flop) and placement of the decode beside the ``line_valid`` flops, then SLVT.
- Lanes to duplicate filter, and filter F3 to the CAM gates. Each lane's ``out_addr`` fans out to
  the 16 CAM comparators and the other lanes through buffers of fanout 32 to 35, and the F3 drop
  compare drives the 16 entry clock-gate enables (fanout 48). The fix is sizing: one driver per
  group of four comparators by register duplication in synthesis, then SLVT.
- Bank write data. ``read_select`` of the fill buffer drives the 512-bit read mux of the four banks
  through seven buffer and inverter levels (fanout up to 25, about 490 ps), and two hold cells (``HB4xp67``,
  ``HB3xp67``, 248 ps) stand in front of ``wd_in[10]``. The fix is RTL: four copies of
  ``read_select``, one per bank, loaded with the same value and placed in each bank channel. The
  hold repair at the fast corner must then pad only the bits that need it, within the setup
  slack that remains. The bank pins have a typical-only view, so these figures are estimates.
- Queue select to request. The oldest WAIT slot among 32 selects a 48-bit request word through
  buffers of fanout 11 to 27. The fix is synthesis structure: a one-hot AND-OR select with the
  select buffered per 8-bit slice, then SLVT.
- ``l2_req_ready`` to the slot registers. After 611 ps outside, the pin reaches ``slot_live`` and
  ``slot_sent`` through an input buffer, the accept gate, a buffer of fanout 31 and five gates
  of each slot's next state (294 ps of cells against the 356 ps inside). The fix is synthesis
  structure: each slot's next state computed for ready high and ready low, and a 2-input mux
  selected by the buffered ready, about 150 ps.
- Fill count and queue to filter. ``fills_held`` is a ripple count from ``read_select``, and
  ``buffer_head`` waits for a queue-full compare with a fanout of 45. Both close with SLVT and
  sizing.
- ``core_rst_n`` to the port gates. The reset is bounded to one period, and the output budget
  of 555 ps leaves 445 ps for the 247 um from the south-west corner to the ``l2_fill_credit``
  gate at the north edge. The repair built nine stages (412 ps), three of them ``HB1xp67``
  delay cells used as slew buffers. The fix is placement and sizing: a straight repeater line of large
  buffers on M6 and M7 from the pin to the north-edge gates, with no delay cells.
- Cancel compare (met by 24.3 ps, failing by 14.3 ps in the placed design). ``miss_addr`` reaches
  the 32 slot comparators through an ``HB1xp67`` delay cell (92 ps) and buffers of fanout 47 and
  34, and the compare reduces through two ``OR5x1`` (193 ps, one of them driving 8.4 fF). The
  fix is sizing: a real buffer tree and 2-input reduction gates. Its margin is small enough to
  watch after every change.
- Hit data. The bank registers reach D5 with 491 ps to spare, although the wire across the bank
  field loads one ``BUFx2`` with 31 fF (128 ps, 253 ps slew). The D5 register to the east pin
  meets by only 33.8 ps: ``dmd_rsp_data[39]`` lies 84 um of path from its pin and its
  ``SDFHx1`` drives 16.9 fF (156 ps). The fix is placement of each D5 register by its pin, as
  the port budgets require, and a stronger flop where the wire stays long.

What the level does
-------------------

``tpf_1ghz`` has every target of ``tpf``, at 1.0 ns: setup and hold with 33 and 8 ps of uncertainty in
both modes at SS with OCV (hold also at FF), core clock insertion at most 350 ps and skew at most 80 ps,
SLVT at most 32% of the cells, static drop at most 2% per rail with the macro powers scaled to 1 GHz
(5.556, 2.222 and 0.667 mW), the demand hit latency and the one-cycle confidence update as the bench checks
them at 1 GHz, the bank throughput goal, scan through every flop, equivalence with its RTL and no cell that
the revised kit bans. The port budgets and the outline are those of ``tpf``.

We first applied the two fixes that need no change to the RTL: synthesis at the level's own
period on the revised kit, which maps every class above for 1,000 ps in place of 1,111 ps, and
SLVT logic cells in the layout repair. The flow, floorplan, pins and macro places stay those of
``tpf``. Run 1ghz-1 met every class with these alone, so none of the RTL changes above was made,
and the level builds the RTL of ``tpf`` unchanged. Synthesis gave 41,353 cells with 4.9% SLVT,
and the routed block holds 5.2% SLVT, all of it logic.

The table compares the worst path of each class on the routed databases, both timed by
``make plan-paths`` at 1.0 ns with the revised kit: tpf's layout of release 1.0, and the layout of
run 1ghz-1. A class is the set of endpoints whose own worst path starts and ends as named, so a
class that is met on ``tpf_1ghz`` can show a path other than the one that failed on ``tpf``.

================================  ==============  ==============  ========================
Class                             tpf at 1 GHz    tpf_1ghz        Cells on the worst path
================================  ==============  ==============  ========================
Event counters                    -107.2 ps       +72.8 ps        1039.9 to 828.1 ps
Address lanes                     -97.8 ps        +31.5 ps        1020.9 to 876.5 ps
Candidate block                   -80.6 ps        +19.1 ps        989.1 to 895.2 ps
Bank write data                   -46.9 ps        +69.9 ps        936.7 to 804.8 ps
``l2_req_ready`` to the slots     -18.3 ps        +59.8 ps        293.9 to 196.6 ps
``core_rst_n`` to the port gates  -11.0 ps        +45.1 ps        412.0 to 368.1 ps
Hit data, D5 to the east port     +33.8 ps        +97.9 ps        375.2 to 319.6 ps
Hit data, banks to D5             +491.1 ps       +624.2 ps       380.3 to 246.7 ps
Every other endpoint              -98.5 ps        +8.9 ps
================================  ==============  ==============  ========================

The quad intake lengths, the stream predictor's Q2 to Q3 paths, the fill drain to the line
state and the queue paths are among the other endpoints, all of which meet by at least 8.9 ps.
The cancel compare is in that group too: its class on ``tpf_1ghz`` holds only scan-input
endpoints, because the compare no longer gives any slot register its worst path. Sign-off of
run 1ghz-1 reads +21.5 ps of setup slack.

Revision B: spare cells and a metal-only fix
============================================

Releases 1.0 and 1.1 have no spare cells, so a late functional change of theirs needs new base
layers. Revision B is the 900 MHz tile on the revised kit with spare cells in its base layers
(level ``tpf_b0``), and one functional change, ``CTRL.DIST_CAP``, made on that database in
metal only (level ``tpf_b1``). Levels ``tpf``, ``tpf_eco`` and ``tpf_1ghz`` stay as released.

Spare plan
----------

The plan below was fixed and committed, with the script that creates the spares, before the
RTL of the change was written, so it is sized for a fix of unknown place and kind and does not
favour the one fix that we know of.

*What a fix needs.* A late fix of this block is a few registers with an enable and a
synchronous reset, a compare or decode of a few bits, a change to a read or forwarding mux, and
a gate in an existing enable: a few tens of gates and a few flops, often near one unit, and
sometimes in two units at once (a register in ``tpf_regs`` and its use in a datapath unit).
Mapped onto two-input gates, such logic is about half inverters, NANDs and NORs, a third
AND-OR and OR-AND terms of two pairs (a mux with its select, an enable with a hold), and a
tenth exclusive ORs (compares), plus buffers where a spare stands far from its loads. Each
new flop needs its data logic; a register with an enable and a synchronous reset needs a mux
term and a NOR, and a spare flop has only the inverted output ``QN``.

*Mix of a group.* Every group holds the same twelve cells:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use in a fix
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - polarity, the complement of a select, ``QN`` to ``Q``
   * - ``NAND2x1_ASAP7_75t_R``
     - 1
     - AND terms, decodes
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - OR terms, synchronous reset
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - a mux or an enable with a hold, inverted
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - the dual term, inverted
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - a mux with an inverter for its select
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - compares, parity, conditional inversion
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - a small fan-out, a hold delay
   * - ``BUFx6f_ASAP7_75t_R``
     - 1
     - a long wire or a large fan-out
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - a register bit (scan flop, on ``core_clk``)
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ties every input of the group's logic spares and the flop's ``D``

The logic spares are RVT, for leakage; the flop is LVT like every flop of the block. No cell
of the group is one that the revised kit bans.

*Pitch, count and reach.* The groups stand on a grid of 8 columns and 6 rows over the core
(pitch 22.0 um by 23.4 um), 48 groups. A group whose grid point falls on a macro or its halo
goes to the nearest place in a standard-cell row that fits it, channels between macros
included. In open rows the farthest point from a grid point is 16.1 um away; the spare report
measures the largest distance from any standard-cell site to the nearest complete group, and
the plan holds it to 20 um. 48 groups give 480 logic spares and 48 core spare flops, with 48
ties, 576 cells, about 1.05% of the 54,700 standard cells of the released layouts. A circle of
40 um, the reach of a fix in one unit, holds about eight groups: 16 inverters, 8 of every other
gate and 8 flops, twice what a fix of a few tens of gates takes, so a second fix can still
find spares.

*Spare flops.* Each is a scan flop with ``D`` tied low, clocked from the tree, and stitched into
the scan chains of its clock, so a fix that uses one changes no chain length and the tree
already balances it. 48 stand on ``core_clk``, one in each group. Three more stand on
``apb_pclk`` beside the APB bridge, on chain 0 with the bridge's own flops, so that a fix in the
bridge has flops of its clock. The flops are left free for the tree builder (a dont_touch flop
stops it); their data input stays tied until a fix uses them.

*Ties and dont_touch.* Every input of a logic spare is tied low through its group's tie cell,
and outputs are left open. The logic spares and the tie cells are dont_touch, so no repair
step resizes, buffers or removes them.

*Stage.* A spare stage after the first global placement, before scan stitching and the clock
tree, creates the groups at their grid points, places each on legal sites clear of macros,
halos and taps, and fixes them, so that the incremental placement and every later step place
the other cells around them. Names are ``spare_gNN_CELL`` for the groups (row-major from the
south-west corner) and ``spare_apb_dffN`` for the APB flops.

*Report.* ``make b0-spare-report`` reads the final DEF and prints the count by cell, the
groups found complete, and the largest distance from a standard-cell site to a complete
group. It fails on a missing or incomplete group, a spare out of place, or a reach over
20 um.

The change of revision B1
-------------------------

``CTRL[3:2]`` is ``DIST_CAP`` (interface, register map): a cap on the issue distance ``d`` of
the stream predictor. 0 is no cap; 1 is at most 4 quads ahead; 2 or 3 is at most 2 quads ahead.
It resets to 0 and reads back as written. With ``DIST_CAP`` at 0 the block behaves as revision A.

The cap is taken in Q3, not Q4. Q4's shift by ``q4_conf[3:2]`` feeds the candidate-block
adders, among the slowest paths of the tile, and a metal-only fix can neither resize nor move
the flops that launch them. So the existing ``q4_conf[3:2]`` flops load, at the edge that ends
Q3, the smaller of the updated confidence's upper bits and the cap's limit (3 with no cap, 2
for a cap of 4 quads, 1 for a cap of 2 quads), and Q4 is unchanged. The issue decision is
unchanged, because the capped upper bits are zero only when the uncapped ones are. The
uncapped upper bits load two more flops at the same edge, and only the Q2 forwarding of Q4's
entry reads them, so back-to-back quads of one stream still see every confidence step. The
stream table stores the uncapped confidence, and the forwarding from Q3 reads the uncapped
update. A quad in Q3 or Q4 at the edge of a CTRL write may take either cap (interface,
collision outcomes).

The change adds two register flops with an enable and a synchronous reset, two Q3 flops, the
cap logic on two flop inputs, the forwarding of two bits and the read-back of two bits.

Revision C: a compact derivative
================================

The GPU places 48 copies of the tile, so its area counts 48 times. Revision C is revision B1's
RTL, bench and spare plan in a die of at most 21,650 um2, 15% below tpf's 25,460 um2, on new
base masks (level ``tpf_c0``). It keeps tpf's clock, port budgets, ports, edges and pin order.
The figures below come from the level's value set, which the floorplan script and the
floorplan rules check read.

Outline
-------

The die area is the target and the outline follows from it. With tpf's core margin (1.08 um on
each side) and the 0.27 um row, the largest 1.25:1 core whose die fits has 480 rows:

.. list-table::
   :header-rows: 1

   * - Rows
     - Core (um)
     - Die (um)
     - Die area (um2)
   * - 480
     - 162.000 x 129.600
     - 164.160 x 131.760
     - 21,630, 15.0% below tpf
   * - 481
     - 162.324 x 129.870
     - 164.484 x 132.030
     - 21,717, over the target

The core width is the largest multiple of the 0.054 um site not above 1.25 times the height.
The first synthesis of revision B1's RTL for this level gives 6,383.0 um2 of standard cells
(41,301 cells, the same netlist as ``tpf_b1``'s resynthesis), and the 13 macros take
6,601.1 um2, so the starting utilization is 12,984 / 20,995 = 61.8%. The value set records
the core and this figure, and the floorplan script stops if either differs.

Width budget
------------

The core loses 14.1 um of width against tpf. The banks and the tag column keep their widths,
and the three channels go from 18, 20 and 20 um to their 15 um floor, which gives 13 um, so the
west logic loses the remaining 1.1 um. From west to east:

.. list-table::
   :header-rows: 1

   * - Item
     - tpf (um)
     - ``tpf_c0`` (um)
     - Budget (um)
   * - West logic
     - 36.6
     - 35.3
     - 35.0
   * - Tag and table column
     - 14.63
     - 14.63
     -
   * - Tag channel
     - 18.0
     - 15.1
     - 15.0
   * - B0 and B1
     - 33.44
     - 33.44
     -
   * - Bank channel
     - 20.0
     - 15.05
     - 15.0
   * - B2 and B3
     - 33.44
     - 33.44
     -
   * - East strip
     - 20.0
     - 15.03
     - 15.0

The channel settings are a few hundredths above 15 um, because the banks snap to the site grid
and the tag column moves by less than one track for its pins. The floorplan script fails if
any channel or the west logic falls below its budget, so a later widening cannot come silently
out of the west logic. Vertically the column keeps tpf's 16 um under the demand tags; the gap
below the register file shrinks from 18 to 16 um, which leaves 15.4 um between the two tag
copies, above the 15 um floor.

The banks keep tpf's arrangement: two back-to-back pairs flush with the south edge, 84 um
tall, so the north strip above them shrinks from 56.6 to 45.6 um.

Regions
-------

We expect each region to keep the cell area that it has in ``tpf_b0``'s routed layout, since
the logic and its pins stay on the same side of the same macros. Over the smaller regions that
gives:

.. list-table::
   :header-rows: 1

   * - Region
     - Free area, ``tpf_b0`` (um2)
     - Cells routed, ``tpf_b0`` (um2)
     - Density, ``tpf_b0``
     - Free area, ``tpf_c0`` (um2)
     - Expected density
   * - West logic
     - 5,138
     - 2,478
     - 48%
     - 4,578
     - 54%
   * - Tag column
     - 1,075
     - 492
     - 46%
     - 913
     - 54%
   * - Tag channel
     - 1,516
     - 698
     - 46%
     - 1,267
     - 55%
   * - Bank channel
     - 1,682
     - 683
     - 41%
     - 1,265
     - 54%
   * - East strip
     - 1,680
     - 624
     - 37%
     - 1,263
     - 49%
   * - North strip
     - 7,077
     - 3,166
     - 45%
     - 5,107
     - 62%

Free area is the region less its macros; cell area leaves out taps, fill and decaps. The
north strip loses 28% of its area and keeps the fill port register and the fill buffer, so it
takes the largest rise. The first global placement is judged by each region's peak density
in bins of 5.4 um beside ``tpf_b0``'s at the same stage, by a global route of the placed
design, and by placed timing at the slow corner within 5% of the period. Where the north strip
runs denser than ``tpf_b0``'s routed layout, the fill buffer's per-bank slices go beside their
banks in the channels.

Pins
----

Every pin keeps tpf's edge and its place in tpf's order along that edge. A coordinate along an
edge maps piecewise linearly from tpf's die to this one, through points that follow the
macros: the core edges, the west edge of the tag column, the west edge of B0, the east edge of
B3 and, on the east and west edges, the top of the banks. Each group so stays over the logic
that it serves, as in tpf. The mapped pins go onto their layer's tracks (0.048 um) at least two
tracks apart, in order. The spans that result are in the value set, and the floorplan rules
check holds each group to its span:

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - tpf (um)
     - ``tpf_c0`` (um)
     - Over
   * - ``l2_req_``
     - North
     - 50
     - 55.4 to 89.1
     - 52.6 to 83.9
     - tag channel and B0, the issue queue's corner
   * - ``l2_fill_``
     - North
     - 519
     - 90.9 to 162.6
     - 85.6 to 153.8
     - north strip above B1 to B3
   * - ``dmd_rsp_``
     - East
     - 522
     - 2.0 to 89.4
     - 2.0 to 88.6
     - east strip beside B3
   * - ``dmd_req_``
     - West
     - 42
     - 4.1 to 47.5
     - 4.1 to 47.5
     - west logic
   * - ``quad_``
     - West
     - 162
     - 47.6 to 140.7
     - 47.6 to 130.3
     - west logic
   * - ``apb_``, ``scan_``, ``core_rst_n``
     - South
     - 150
     - 12.9 to 170.6
     - 12.5 to 158.1
     -
   * - ``core_clk``
     - South
     - 1
     - 5.1
     - 5.0
     - south-west corner

``l2_fill_`` is the densest group, 519 pins over 68 um, one pin in 0.13 um or 2.7 M5 tracks.

Power grid
----------

The grid keeps tpf's layers, widths and pitches. The macros draw the same current, and their
share of the drop (12 mV for a tag, from the M4 pins up) depends only on the straps over and
near each macro, which keep their pitch. Every macro still has one M7 strap of each net over
it, since the narrowest, the register file, is 8.36 um wide and the straps of a net repeat
every 5.4 um. The standard cells draw the same 14.9 mW from about 13,800 um2 of rows instead
of 17,420, so their current density rises by a quarter: 1.5 uA/um2 on average and about
5.5 in the worst 10 um square. A rail pair then drops about 0.13 mV and a stack about 0.9 mV,
so a standard cell sees about 8.5 mV of the 14 mV. The M8 and M9 straps are shorter, which
lowers their share.

Spares
------

The spare plan of revision B holds, with the grid laid again over the new core: 8 columns by 6
rows at 20.25 x 21.6 um, 48 groups, so every site lies within about 15 um of a group in open
rows. Revision B1's fix drew 19 of the 48 NAND2 spares, all in the west half, and used no OAI22
or XOR2. One fix is one sample, so we keep every cell of the mix, and each group of
``tpf_c0`` takes a second ``NAND2x1_ASAP7_75t_R``: a NAND2 is the gate that a patch maps to
most, and the fix left only five of the 24 in the west half. The 48 extra cells take about
4 um2. A group then holds 13 cells, and the level has 628 spares with the three APB flops and
their tie.

Revision D: a 32 KB staging buffer
==================================

A second GPU part runs higher resolutions with deeper anisotropy. Its texture processors must
hold twice the prefetched blocks, so that a block fetched far ahead of the demand stream is not
evicted before its quads arrive. Revision D (level ``tpf_d0``) is revision B1's function
(``DIST_CAP``) and revision B's spare plan with a staging buffer of 512 lines of 64 bytes
(32 KB), four-way, 128 sets, built from other memories, on new base masks, at 900 MHz on the
revised kit. Ports, the 32 queue slots, the six fill credits, one bank access a cycle and the
5-cycle hit stay. The need is blocks held, not blocks in flight: 32 slots at one allocation
every two cycles cover an L2 round trip of up to 64 cycles, as in tpf, so the queue and the
5-bit ``l2_fill_id`` stay, and at most 32 blocks are outstanding at L2. The workload run prints
the mean lines held and slots live, so the gain shows as lines held.

Sets, tags and rows
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - tpf to ``tpf_c0``
     - ``tpf_d0``
   * - Lines, sets
     - 256 lines, 64 sets of four ways
     - 512 lines, 128 sets of four ways
   * - Set index
     - block address bits 5:0
     - block address bits 6:0
   * - Tag
     - bits 31:6, 26 bits
     - bits 31:7, 25 bits, held as the 26-bit field ``{0, bits 31:7}``
   * - Tag word
     - ``{^tag[25:13], ^tag[12:0], tag[25:0]}``
     - the same formula over the 26-bit field, so bit 25 of every stored tag is 0
   * - Bank row
     - ``set * 4 + way``, 8 bits
     - ``set * 4 + way``, 9 bits; row bit 8 is set bit 6
   * - Valid flops, round-robin pointers
     - 256, 64
     - 512, 128
   * - Queue pending compare
     - 6-bit set, then the way
     - 7-bit set, then the way

The 28-bit tag word keeps three bits beside the 25-bit tag: the two parity bits, and bit 25 of
the tag field, which this level always writes 0. A stored word with that bit set fails the
compare and reads as a miss, as a parity mismatch does. None of the three bits carries line
state; the line states stay as in the staging buffer section (valid flops and the queue's
pending compare). The demand path rebuilds a block address from a write buffer entry as
``{tag[24:0], set[6:0]}``.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Memory
     - Macros
     - Use
   * - Data banks
     - four ``fakeram7_256x256``, 33.25 x 84.0 um
     - one 512 x 512-bit array: a row is two macros side by side, the west macro of a pair
       holds line bits 0 to 255 and the east macro bits 256 to 511; row bit 8 picks the lower
       pair (rows 0 to 255) or the upper pair (rows 256 to 511); the macro address is row
       bits 7:0
   * - Tags
     - sixteen ``fakeram7_64x28``
     - each copy (prefetch and demand) has one way in two macros: the lower half holds sets 0
       to 63, the upper half sets 64 to 127; set bit 6 picks the half, set bits 5:0 are the
       macro address
   * - Stream table
     - one ``fakeregfile_128x64``
     - as in tpf

Twenty-one SRAMs in all. No kit SRAM is 128 words deep at 28 bits. The ``fakeregfile_128x64``
is 128 deep and has a write mask, so it could hold two ways in a 64-bit word, but a masked
word would change the tag ports and the schedule that the protocol model checked: the demand
copy's free D1 slot for each buffered tag write and F1's hold while F3 writes. A way is
therefore two 64 x 28 macros deep and the tag schedule stays exactly as proven (design review
RD-3).

One access a cycle
------------------

The banks still do one access a cycle, a fill write or a hit read, and the demand read keeps
priority. An access enables the two macros of one pair, chosen by row bit 8; the other pair's
chip enable stays low. A fill writes all 512 bits of its row into the two macros of its pair.
A tag lookup enables one macro of each way, the half that set bit 6 picks, and the other half
stays off; a tag write enables only the macro of its way and half.

The read selects add no stage. Each sits between the macros' outputs and a register that
already exists, and is driven by the set bit registered with the address that the macros took:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Select
     - Driven by
     - Feeds
   * - Pair select (bank data)
     - row bit 8, registered beside the banks at the edge at which they take their row (D3)
     - the D4 bank data registers, bits 0 to 255 beside the west macros and 256 to 511 beside
       the east macros
   * - Prefetch tag half
     - set bit 6 of F2's candidate, registered from F1 at the edge at which the prefetch tags
       take F1's set
     - F2's tag compare
   * - Demand tag half
     - set bit 6 of D1's address, registered from D0 at the edge at which the demand tags
       take D0's set
     - D2's tag compare (the compare in D1 whose result D2 registers)

Only the pair select is a new register. In a cycle after a tag write the compare stage of that
copy holds no valid lookup (F1 holds while F3 writes; a demand-copy write takes a D1 slot that
no request uses), so the tag-half select then decides no result. The D4 register, the D5
response register and the hit latency of five edges stay. A fill that meets a demand read
waits in the fill buffer, as in tpf, and writes its pair at the first cycle without a read,
whichever pair the reads used.

The kit's 256x256 simulation model ORs write data into the old word and drives X on its output
while chip enable is low, so the bench stands its own model of the macro behind the wrapper, a
clean write and a held output, as it does for the tag macros (design review RD-5).

Macro power
-----------

The static drop takes every macro at a fixed power at 900 MHz: 10 mW per
``fakeram7_256x256``, a planning figure of this derivative (twice the requirements' 5 mW per
256 x 128 bank, for twice the bits read or written per access at the same depth), 0.6 mW per
tag macro and 2 mW for the register file, 51.6 mW in all against 26.8 mW in tpf. The analysis
takes every instance at its figure, although only one pair and half of each copy's tag macros
work in a cycle, so the drop that it gives is an upper bound for the macros' share.

Source and bench
----------------

Revision D is two patches on revision B1's patched copy, the bench and model patch first and
the RTL patch second, as revision B1's are; the released levels read their own sources and
rebuild with their hashes. The bench patch keeps every test and check of revision B1's bench.
A test whose blocks were chosen to share a set takes its stride from the set count, so it
still conflicts at 128 sets. It adds:

- ``fill_all``: every one of the 512 lines filled and hit in one run;
- ``set_bit6``: two blocks that differ only in set bit 6 resident together and both hit;
- ``pair_alternate``: back-to-back demand hits alternating between the pairs and between the
  tag halves;
- ``fill_other_pair``: a fill held back by back-to-back hits in one pair, then written to the
  other pair;
- ``victim_upper``: victim choice (INVALID first, then round robin) in sets 64 to 127;
- ``reset_upper``: a core reset with fills outstanding to the upper pair;
- ``prefetch_half``: prefetch candidates that alternate set bit 6 at one tag row, back to back,
  where one of each pair is already staged and must be dropped as a duplicate and the other,
  whose tag the other half holds, must be requested (added after the own mutant check found the
  prefetch copy's half select killed only by older tests);
- in the workload run, the mean lines held (valid flops set) and slots live per cycle.

The mutants of the new logic that the bench must kill are the pair select, the tag-half
select and row bit 8. The protocol models are independent of the set count and stand.

Outline
-------

The requirements' rule sets the outline: 52% starting utilization from the first synthesis of
this level, a 1.25:1 core, tpf's core margin (1.08 um) and the 0.27 um row. The first synthesis
of the revision D RTL with this level's constraints and the revised kit gives 6,780.6 um2 of
standard cells (44,164 cells), beside the plan's estimate of about 6,700:

.. list-table::
   :header-rows: 1

   * - Unit
     - ``tpf_c0`` (um2)
     - ``tpf_d0`` (um2)
     - Change
   * - Address lanes (3)
     - 349.1
     - 349.9
     - as tpf_c0
   * - Top (glue)
     - 245.8
     - 248.6
     -
   * - APB bridge and reset synchronizers
     - 40.0
     - 40.3
     -
   * - Demand path
     - 298.8
     - 354.0
     - 7-bit set, 128-bit one-hot select, 512 valid taps
   * - Duplicate filter
     - 1,020.9
     - 1,145.8
     - 128 round-robin pointers, 7-bit set compares
   * - Fill
     - 1,091.9
     - 1,092.1
     - unchanged width; 9-bit row
   * - Issue queue
     - 1,385.2
     - 1,382.7
     - 7-bit pending compare
   * - Quad intake
     - 285.5
     - 282.2
     -
   * - Registers
     - 609.1
     - 608.3
     -
   * - Staging banks
     - 366.6
     - 427.9
     - pair select and read selects
   * - Staging tags
     - 148.2
     - 305.3
     - 512 valid flops, tag-half selects
   * - Stream predictor
     - 542.1
     - 543.5
     -
   * - Total
     - 6,383.0
     - 6,780.6
     - plan: about 6,700

The 21 macros take 12,857.4 um2 by their LEF outlines (four banks 11,172.0, sixteen tags
1,404.5, the register file 280.9), so the core is 217.188 x 173.880 um (644 rows,
37,765 um2) and the die 219.348 x 176.040 um, 38,614 um2, under the 40,000 um2 ceiling.
The value set records the cell area, the core and the utilization, and the floorplan script
stops where the netlist gives another core.

Width budget
------------

The stack (two 33.25 um macros back to back) and the tag column keep their widths, and the
channels take what their cells and pins need; the west logic takes the rest. From west to east:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Budget (um)
     - Holds
   * - West logic
     - 90.94
     - 80.0
     - quad intake, predictor, address lanes, filter, queue (north-west, under ``l2_req_``),
       demand front end, registers and APB bridge
   * - Tag column
     - 14.63
     -
     - sixteen tags and the register file
   * - Bank channel
     - 20.12
     - 20.0
     - pins of the two west macros; D4 register bits 0 to 255 with the pair select; the fill
       buffer half of bits 0 to 255; the fill port register at its top
   * - Bank stack
     - 66.50
     -
     - four ``fakeram7_256x256``
   * - East strip
     - 25.00
     - 25.0
     - pins of the two east macros; D4 register bits 256 to 511; the fill buffer half of bits
       256 to 511; the D5 response register under the ``dmd_rsp_`` pins

Both channels stay above the plan's 15 um floor. The bank channel carries 1,050 macro pins
at 0.144 um and about 840 um2 of cells; the east strip as many pins and about 860 um2 of
cells, but the far corner (below) takes its northern part, so it is 5 um wider. The floorplan
script stops if a channel or the west logic falls below its budget.

Bank stack and tag column
-------------------------

The banks stand as a 2 x 2 stack flush with the south edge and the east strip. The lower pair
stands R0 (west macro, pins west) and MY (east macro, pins east), back to back; the upper pair
MX and R180 above it, 0.192 um apart before each macro moves by up to one M4 track onto the
tracks. A macro's clock pin lies at the top edge of its unflipped outline, so the four clock
pins and the address and control pins meet at the stack's middle (y about 85 um) (design
review RD-2). The read data of the lower pair leaves at the bottom of the stack and that of the
upper pair at its top; the D4 registers stand between them at the middle of each side, after
the pair select. The stack is 168.2 um tall, which leaves a strip of 5.7 um over it.

The tag column stands west of the bank channel, from the north edge down: the register file
flush north, 15.5 um of gap, the prefetch copy (eight tags, 48.7 um, each way's two halves
abutted, lower half first), 15.5 um of gap, the demand copy, and 11.6 um of floor under
it. The gaps between the copies and under the register file stay above the 15 um floor; the
floor under the demand copy is what the height leaves. One column fits, so the copies need no
second column.

Far corner and insertion budget
-------------------------------

The clock enters at the south-west corner (x 5.10 um). ``tpf_c0``'s first routed layout
(run c0-1), read with ``flow/trunk_rate.tcl`` at the slow corner, gives:

- the trunk: arrival 55.7 ps at the first trunk buffer's output (2 um from the entry) and
  111.0 ps at the second's (125 um), so a repeated trunk stage with its wire costs 0.45 ps/um;
- the sinks: the farthest at 279 um from the entry arrives at 287.4 ps, and the latest sink,
  at 89 um, at 315.7 ps, the level's insertion.

We take the insertion of this level as ``tpf_c0``'s plus the trunk rate times the extra reach
of its farthest sink. The plan's 346 um would give 315.7 + 0.45 x 67 = 346 ps, 4 ps under the
cap. The value set therefore bounds the reach of every clock sink at 330 um (Manhattan, from
the clock entry), which gives an insertion budget of 315.7 + 0.45 x 51 = 339 ps, 11 ps under
the 350 ps cap. The first clock tree on the placed design must come within 339 ps, with skew at
most 80 ps, before routing starts.

Run d0-1 measured the first tree on the placed design with the own clock report at the tree
stage, wires estimated from the placement: 358.0 ps, above this gate. That estimate reads routed
trees lower (``tpf_c0``: 337.2 ps estimated, 315.7 ps routed), so the gate compares an estimate
with a routed budget; routing started on that tree, and the routed tree read 334.3 ps with
41.2 ps of skew. The gate stands as written here, and its miss is listed with the level's known
limits.

The floorplan holds the sinks in: placement blockages in steps of 5.4 um cover the part of the
core beyond 330 um of the entry (the north-east corner, x + y above about 335 um: the
east strip above y 117 to 142 um and the strip over the stack east of x
160 um). The macro clock pins (at most 273 um away), the D4 registers at the
middle of each side, the ``dmd_rsp_`` pins over the lower part of the east edge and the
``l2_fill_`` pins west of the corner keep the registers that serve them inside. The floorplan
rules check fails on any register or clock gate beyond the bound.

Regions
-------

Expected routed cell area and density by region, from the units' synthesized areas, split by
the logic each region holds, times 1.29 (``tpf_c0``'s routed cell area over its synthesized):

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Cells (um2, synthesized)
     - Expected density
   * - West logic
     - 15,812
     - 4,840
     - 39%
   * - Tag column
     - 859
     - 270
     - 41% (``tpf_c0``'s)
   * - Bank channel
     - 3,499
     - 840
     - 31%
   * - East strip
     - 3,142
     - 830
     - 34%

The free area leaves out macros and the far corner's blockages. The west logic is the
sparsest region, since the stack's height, not the cells, sets the outline: about
23,500 um2 of free area for about 8,750 um2 of routed cells. The density therefore sits in
the channels and at the pins, and the first global placement is judged, as for ``tpf_c0``, by
each region's peak and mean density in 5.4 um bins beside ``tpf_c0``'s at the same stage, by a
global route of the placed design (overflow, the congestion map, the bank pins at 0.144 um
and the crossings over the pair), by placed timing at the slow corner within 5% of the period
and by the first clock tree against the budget above.

The read data of bits 0 to 255 for the response crosses the pair, about 70 um, on M6 (the only
horizontal layer over the macros below M7; M5 and M7 run vertically): about 2,600 M6 tracks
over 168 um for about 300 nets (design review RD-6). The D4 register by the macros and the D5
register by the pins keep that hop alone in its cycle.

Pins
----

tpf's ports keep their edges and their order along each edge. Each group takes a span over the
logic that it serves in this floorplan, and the pin script spreads the group's pins over it in
tpf's order, on their layer's tracks (0.048 um) at least two tracks apart. Groups whose pins
interleave along tpf's edge (``apb_`` and ``scan_`` on the south edge) share one span. The value
set holds the spans, and the floorplan rules check holds each pin to its group's span:

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Pins
     - Span (um)
     - Over
   * - ``l2_req_``
     - North
     - 50
     - 37.98 to 85.98
     - the queue at the north-east of the west logic
   * - ``l2_fill_``
     - North
     - 519
     - 88.00 to 160.00
     - tag column, bank channel and the west half of the stack, west of the far corner; 72 um, no less than tpf's 71.7 um, since parts of the group stand at the least step
   * - ``dmd_rsp_``
     - East
     - 522
     - 1.98 to 112.00
     - east strip, below the far corner
   * - ``dmd_req_``
     - West
     - 42
     - 4.09 to 58.00
     - demand front end, lower third
   * - ``quad_``
     - West
     - 162
     - 58.48 to 171.90
     - quad intake
   * - ``apb_``, ``scan_``
     - South
     - 149
     - 14.51 to 210.01
     - one span, since they interleave in tpf's order
   * - ``core_rst_n``
     - South
     - 1
     - 12.40
     - reset synchronizer
   * - ``core_clk``
     - South
     - 1
     - 5.10
     - south-west corner, the clock entry

Power grid
----------

The grid keeps tpf's layers, widths and pitches. A bank draws its 10 mW planning figure plus
its view's own power, about 13 mW over 2,793 um2, 4.7 uA/um2 against 7.7 for a tpf bank, and
its M4 supply pins meet a macro-grid M5 strap every 2.16 um over its 33.25 um width, so its
share of the drop stays within a tag's. The tags, the densest load, keep their power and
their straps. Every macro still has M5, M6 and M7 straps of each net over it. The macros'
current doubles (51.6 mW of fixed figures against 26.8), which falls on M8 and M9: their
share grows from 1 mV to about 2 mV at the banks, within the 14 mV budget with the other
levels' shares unchanged (12 mV for a tag, 8 mV for a standard cell). The static drop is
checked by sign-off on the routed layout.

Spares
------

Revision B's plan with ``tpf_c0``'s group of 13 cells, on a grid laid over the new core at
about the same pitch: 11 columns by 8 rows (19.7 x 21.7 um), 88 groups. A group whose grid
point falls on a macro, its halo or the far corner moves to the nearest free rows. With the
three APB flops and their tie the level has 1,148 spares.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Design
   * - Setup and hold at 900 MHz, SS 0.63 V 100 C with 5% OCV, hold also at FF,
       uncertainty 33 ps setup and 8 ps hold
     - Each port path one register deep at its pin, placed timing within 5% of the period
       before the first full pass
   * - Insertion at most 350 ps, skew at most 80 ps
     - Designed trunk and bounded tree, measured by our script
   * - SLVT at most 32% of cells
     - LVT flops and clock gates, RVT or LVT logic, SLVT swapped in by slack only
   * - Static IR drop at most 2% per rail
     - Grid above, checked with the macro powers of the requirements
   * - Demand hit latency at most 6 cycles
     - 5 by construction, measured on each hit by the bench
   * - One-cycle confidence update
     - Q3 with forwarding, checked step by step on back-to-back quads of one stream
   * - 57.6 GB/s
     - One bank access a cycle, 60.8 bytes per cycle or more in the workload run
   * - About 50,000 cells and 13 SRAMs
     - ``LANES`` set after the first synthesis, cell ceiling 100,000

Revision E: power recovery on the compact tile
==============================================

The tile's power counts 48 times in the GPU. Revision E is ``tpf_c0`` with its standard-cell
power at the workload cut by 13%, from 15.53 mW to at most 13.5 mW (sign-off's clock-tree,
register and logic figures summed), on new base masks: level ``tpf_e0``, a drop-in for
``tpf_c0``. Function, bench, memories, outline, pins, macro places, value set and spare plan are
``tpf_c0``'s. Only the clock gating of registers changes, as a patch of its own applied after
revision B1's RTL patch. The macro power (62.73 mW at ``tpf_c0``) is fixed by the memories and
their planning figures and is recorded beside the goal, not counted in it.

Where the power goes
--------------------

The split below is sign-off's power of each instance (typical corner, the workload's window of
2,000 cycles from 1,798.2 to 4,021.6 ns) in ``tpf_c0``'s sign-off run on the final DEF and
netlist with release 1.4's hashes (63e3ce9e, 81993b3f), grouped by ``make power-groups``. The
groups add up to sign-off's clock, register and logic figures to 0.001 mW.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - mW
     - uW each
   * - Clock buffers above the gates (root, trunk, ungated leaves, macro leaves)
     - 179
     - 2.286
     - 12.8
   * - Clock buffers below the gates
     - 387
     - 1.163
     - 3.0
   * - Clock buffers of ``apb_pclk``
     - 6
     - 0.006
     - 1.1
   * - Clock gates
     - 81
     - 0.177
     - 2.2
   * - Flops on gated branches
     - 8,413
     - 4.360
     - 0.52
   * - Flops on ungated branches of ``core_clk``
     - 2,818
     - 3.366
     - 1.19
   * - Flops of ``apb_pclk``
     - 84
     - 0.011
     - 0.13
   * - Synchronizer flops
     - 10
     - 0.005
     - 0.54
   * - Spare flops
     - 51
     - 0.055
     - 1.08
   * - Hold cells on functional data inputs (flop D pins)
     - 1,821
     - 0.163
     - 0.09
   * - Hold cells on macro data pins (mostly the banks' write data)
     - 535
     - 0.168
     - 0.31
   * - Hold cells on scan links
     - 6,716
     - 0.113
     - 0.02
   * - Hold cells at output ports, and on several classes at once
     - 292
     - 0.036
     - 0.12
   * - Other logic, spare logic included
     - 33,086
     - 3.618
     - 0.11
   * - Standard cells
     -
     - 15.529
     -

The plan's row of 532 hold cells "at output ports" holds the 535 cells on the macros' data pins:
``tpf_c0``'s output pins are driven by the port buffers, which count as logic (the 512
``dmd_rsp_data`` buffers take 0.248 mW), and only 10 delay cells stand at output ports. No
saving is counted on hold cells. An ungated flop costs 1.19 uW whether or not it changes, a
gate held shut 0.57 uW, and a flop behind a shut gate 0.05 to 0.12 uW (the duplicate filter's
CAM entries and the issue slots above slot 7, whose gates never open in the window).

Register groups that hold their value, or are written one row at a time, on ungated branches or
on a gate that is open in every cycle:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - mW
     - Gate now
     - Written when
     - In the window
   * - ``u_regs.desc_base``, ``u_regs.desc_cfg``
     - 720
     - 0.820
     - none
     - APB write to a descriptor, reset
     - never written
   * - ``u_stream_pred.stream_epoch``
     - 384
     - 0.437
     - none
     - redirect of a stream
     - no redirect, 0 toggles
   * - ``u_stream_pred.entry_valid``
     - 128
     - 0.146
     - none
     - every Q3 cycle (sets one bit)
     - every bit already set, 0 toggles
   * - ``u_regs.cfg_rdata``
     - 32
     - 0.036
     - none
     - APB read
     - never written
   * - ``u_issue_queue.older``
     - 496
     - 0.568
     - none
     - allocation of either slot of the pair
     - slots 8 to 31 never allocated
   * - ``u_stage_tags.line_valid``
     - 256
     - 0.290
     - none
     - allocation clears, fill sets, one row
     - two rows a cycle at most
   * - ``u_dup_filter.round_robin``
     - 128
     - 0.138
     - none
     - allocation with eviction, one set
     - one set a cycle at most
   * - ``u_regs.counter``
     - 320
     - 0.371
     - ``u_counter_gate``, open 100%
     - any event
     - upper 24 bits change on a carry out of the low byte

The other large groups are already gated with an enable equal to their write condition
(``u_fill`` entries at 7.3%, ``dmd_rsp_data`` and the bank read data at 56.3%, the fill port at
43.8%), and the predictor's and intake's stage gates are open in every cycle because the
workload sends a quad in every cycle. None of these enables is wider than its writes.

The synchronizer flops (``u_core_reset_sync``, ``u_apb_reset_sync``, ``u_regs.u_req_sync``,
``u_apb_bridge.u_ack_sync``, ``u_apb_bridge.u_alive_sync``) and the 51 spare flops are never
gated. A synchronizer must sample its input in every cycle (a ``cfg_req`` synchronizer behind a
core-side enable never sees the request rise, and the APB access never completes), and a spare
flop must keep a free clock for the metal fix that uses it. The 84 ``apb_pclk`` flops take
0.011 mW together and stay as they are.

Levers
------

Each saving is the group's present power less what it costs behind its new gate: a flop behind a
gate costs 0.1 uW plus 1.1 uW for each cycle in which its gate is open, and each new gate
0.6 to 2.2 uW. The duties come from the write conditions and the enables' activity in the
window (slot allocations: 6.5% for each of slots 0 to 5, 3.3% for slots 6 and 7, none above).

.. list-table::
   :header-rows: 1

   * - Lever
     - Now (mW)
     - Saving expected (mW)
     - Judged at
   * - Gates on the groups that hold through the window: one for the descriptors, one for the
       epochs, one for the entry valid flops (open only for an entry not yet valid), one for the
       APB read data
     - 1.439
     - 1.36
     - tree stage, own estimate
   * - Gates by rows: the age matrix's pairs of two upper slots (276 flops, one gate, shut in the
       window) and each lower slot's pairs with the upper slots (192 flops, 8 gates, 3 to 7%
       open); line valid by 16 rows (16 gates, about 5.5%); victim pointers by eight sets
       (8 gates, about 5.5%)
     - 0.996
     - 0.81
     - tree stage, own estimate
   * - Counters: the upper 24 bits on a gate that opens on a carry out of the low byte, a clear
       or reset (10 gates, under 1%)
     - 0.371
     - 0.24
     - tree stage, own estimate
   * - Clock buffers that stop below the new gates: about 2,100 of the 2,818 ungated flops move
       behind gates, and the 100 ungated leaf buffers take 1.215 mW
     - 1.215
     - 0.3
     - tree stage, own estimate
   * - Downsizing after closure on paths with setup margin
     - 3.618
     - 0.15
     - routed layout, sign-off's power
   * - Sum
     -
     - 2.86
     -

The goal needs 2.03 mW, so the levers leave 0.8 mW of margin on their estimates. The 28 pairs of
two lower slots in the age matrix are written in most cycles and stay on the free clock. The
logic of the 47 new enables adds about 0.02 mW, which the estimates above already include in the
gates' cost.

Enables and gates
-----------------

Every new gate is a ``tpf_clock_gate`` with ``scan_en`` as its test enable, so that shift mode
clocks every flop. Where the registers have a synchronous reset, the enable includes the
synchronized reset, and the line valid gates also include ``inv_pulse``. Every enable comes from
flops through at most a decoder and an OR (the counters' through an 8-bit adder), so it settles
well before the gate's clock at any level of the tree. Each gate is placed by its registers; the
clock-tree stage then reports enable slack at every gate, and an enable with less than 100 ps of
slack keeps its gate at leaf level.

Clock tree
----------

``tpf_c0``'s tree inserted no leaf pads: its tree stage read 286.0 ps at the gated leaves and
278.4 ps at the ungated ones, inside the 20 ps margin. The same tree script runs for
``tpf_e0``, with its balancing step for the ungated branches, and its leaf pads go in only if the
tree-stage report shows the gated and ungated arrivals more than the margin apart. Insertion at
most 350 ps and skew at most 80 ps stand (own clock report), and the first tree is judged
against ``tpf_c0``'s at the same stage (337.2 ps estimated, 315.7 ps routed).

Sizing after closure
--------------------

A scripted stage on the routed layout downsizes cells only on paths that keep at least 50 ps of
setup slack at the slow corner (4.5% of the period, above the 33 ps uncertainty that the slack
already includes), then times every mode and corner again with hold and slew, and repairs hold
to the 10 ps margin on extracted wires.

Function
--------

The locked bench runs unchanged. The acceptance is the equivalence of ``tpf_e0``'s RTL with
revision B1's RTL, with the gated registers matched to the enabled ones: the netlist synthesized
from this level's RTL is proved equal to revision B1's RTL by the equivalence checker. A patch
that moves one descriptor write by a cycle must fail that proof.
