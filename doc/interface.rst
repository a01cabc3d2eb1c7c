=======================
Guillemot-TPF interface
=======================

Guillemot-TPF takes quads on the west edge, answers demand lookups from the west edge on the
east edge, exchanges requests and fills with L2 on the north edge, and has its registers on an
APB port on the south edge. All ports except APB and scan are synchronous to ``core_clk``.

Conventions used below:

- Signals are sampled at the rising edge of their clock. Edge ``n`` is a rising edge of
  ``core_clk``, and a value registered at edge ``n`` is seen on its port in the cycle after it.
- On a valid/ready port a transfer takes place at an edge at which valid and ready are both
  high. The source keeps valid high and the data stable until then. Valid does not wait for
  ready, and ready may depend on valid.
- Bit 0 is the least significant bit of a field.

Ports
=====

The budgets are the external delays (maximum) counted from the mean clock arrival at the
registers of the block. The minimum external delay is 0. The driver of each input is a
``BUFx4_ASAP7_75t_R`` and the load of each output is 5 fF. In shift mode all ports have 4 ns
each way on the 10 ns test clock.

.. list-table::
   :header-rows: 1
   :widths: 19 7 7 10 9 10 38

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south, west end
     -
     - Core clock, 900 MHz (1111 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south, west end
     -
     - Core reset, active low. Also resets the L2 side of the L2 ports.
   * - ``quad_valid``
     - in
     - 1
     - core
     - west
     - in 444 ps
     - A quad is offered
   * - ``quad_ready``
     - out
     - 1
     - core
     - west
     - out 444 ps
     - Quad accepted when high. High whenever the core is out of reset.
   * - ``quad_data``
     - in
     - 160
     - core
     - west
     - in 444 ps
     - Quad fields (section Quad fields)
   * - ``dmd_req_valid``
     - in
     - 1
     - core
     - west
     - in 444 ps
     - A demand lookup is offered
   * - ``dmd_req_ready``
     - out
     - 1
     - core
     - west
     - out 444 ps
     - Demand lookup accepted when high
   * - ``dmd_req_addr``
     - in
     - 32
     - core
     - west
     - in 444 ps
     - Block address (byte address bits 37:6)
   * - ``dmd_req_tag``
     - in
     - 8
     - core
     - west
     - in 444 ps
     - Tag of the lookup, returned with the response
   * - ``dmd_rsp_valid``
     - out
     - 1
     - core
     - east
     - out 500 ps
     - A response, high for one cycle per accepted lookup
   * - ``dmd_rsp_hit``
     - out
     - 1
     - core
     - east
     - out 500 ps
     - The block was staged, and ``dmd_rsp_data`` holds it
   * - ``dmd_rsp_tag``
     - out
     - 8
     - core
     - east
     - out 500 ps
     - ``dmd_req_tag`` of the lookup
   * - ``dmd_rsp_data``
     - out
     - 512
     - core
     - east
     - out 500 ps
     - The 64-byte block on a hit
   * - ``l2_req_valid``
     - out
     - 1
     - core
     - north, west half
     - out 555 ps
     - A prefetch request is offered
   * - ``l2_req_ready``
     - in
     - 1
     - core
     - north, west half
     - in 611 ps
     - L2 takes the request when high
   * - ``l2_req_data``
     - out
     - 48
     - core
     - north, west half
     - out 555 ps
     - Request word (section L2 request word)
   * - ``l2_fill_valid``
     - in
     - 1
     - core
     - north, east half
     - in 611 ps
     - A fill arrives in this cycle
   * - ``l2_fill_id``
     - in
     - 5
     - core
     - north, east half
     - in 611 ps
     - Slot number of the request that the fill answers
   * - ``l2_fill_data``
     - in
     - 512
     - core
     - north, east half
     - in 611 ps
     - The 64-byte block
   * - ``l2_fill_credit``
     - out
     - 1
     - core
     - north, east half
     - out 555 ps
     - One credit returned to L2 per cycle high
   * - ``apb_pclk``
     - in
     - 1
     -
     - south
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - south
     -
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - APB
     - south
     - in 4 ns
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - APB
     - south
     - in 4 ns
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - APB
     - south
     - in 4 ns
     - Write when high
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - south
     - in 4 ns
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - south
     - in 4 ns
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - south
     - out 4 ns
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - APB
     - south
     - out 4 ns
     - Access completes when high
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - south
     - out 4 ns
     - Access failed, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - shift 4 ns
     - Scan shift enable, also the test enable of the clock gates. 0 in functional mode.
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     -
     - Scan mode, bypasses the reset synchronizers. 0 in functional mode.
   * - ``scan_in``
     - in
     - 32
     - both
     - south
     - shift 4 ns
     - Chain inputs. Bit 0 on ``apb_pclk``, bits 1 to 31 on ``core_clk``.
   * - ``scan_out``
     - out
     - 32
     - both
     - south
     - shift 4 ns
     - Chain outputs, low until the chains are stitched

Quad fields
===========

.. list-table::
   :header-rows: 1
   :widths: 15 12 73

   * - ``quad_data`` bits
     - Field
     - Meaning
   * - 19:0
     - QID
     - ``{STREAM_KEY[11:0], SEQ[7:0]}``. SEQ is carried for the texture pipeline and not read.
   * - 47:20
     - U
     - Texel u at LOD 0, unsigned 20.8 fixed point. Bits below one block (the fraction and
       ``U[9:8]``) are not read.
   * - 75:48
     - V
     - Texel v, unsigned 20.8, read like U
   * - 93:76
     - DUDX
     - Signed 10.8, two's complement
   * - 111:94
     - DVDX
     - Signed 10.8
   * - 129:112
     - DUDY
     - Signed 10.8
   * - 147:130
     - DVDY
     - Signed 10.8
   * - 155:148
     - LOD
     - Unsigned 4.4. The level is ``LOD[7:4]``, and the fraction is not read.
   * - 159:156
     - DESC
     - Descriptor index, 0 to 15

The use of the fields (stream index, footprint, block coordinates, tiled address) is given in
the Guillemot-TPF specification, sections Quad and prediction path and Tiled address generator.

Demand port
===========

A lookup names a block by its block address. After ``core_rst_n`` rises, ``quad_ready`` and
``dmd_req_ready`` rise at the edge given in section Resets, and a valid offered earlier waits
for them.

- A lookup accepted at edge ``n`` gets its response from edge ``n + 5``. ``dmd_rsp_valid`` is
  high for that one cycle, and the receiver samples the response at edge ``n + 6``. Responses
  come in the order of the lookups, whether they hit or miss, and the port has no back-pressure.
- On a hit, ``dmd_rsp_hit`` is high and ``dmd_rsp_data`` equals the ``l2_fill_data`` of the fill
  that staged the block, bit for bit.
- On a miss, ``dmd_rsp_hit`` is low and ``dmd_rsp_data`` holds the data of the last hit.
  It is unknown from power-up, and from each assertion of ``core_rst_n``, until the first hit
  that follows, because the data registers have no reset and may take a hit that was in flight
  when the reset asserted. A miss on a block that waits for L2 cancels
  its request (section Where requests meet).
- ``dmd_rsp_tag`` returns ``dmd_req_tag``.

A lookup hits when the block is staged (its fill has been written into the banks) and has not
been evicted or invalidated since. A block is staged in at most one line. The lookup sees the
staging buffer as it stands after edge ``n + 1``.

``dmd_req_ready`` goes low outside reset for two reasons only:

- while a demand-copy tag write of an allocation waits for the tags, at most two cycles for
  each write,
- for one cycle when the oldest fill in the fill buffer has lost 8 bank cycles to lookups.

L2 ports
========

L2 request word
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``l2_req_data`` bits
     - Field
   * - 31:0
     - Block address (byte address bits 37:6)
   * - 36:32
     - Slot number, returned on ``l2_fill_id``
   * - 43:37
     - Stream index
   * - 47:44
     - Descriptor index

``l2_req_data`` holds its last value while ``l2_req_valid`` is low. It is unknown from
power-up, and from each assertion of ``core_rst_n``, until the first request that follows.

Requests
--------

- The block offers at most one new request per cycle, in allocation order. A request that is
  offered stays offered until L2 takes it.
- Each request has a slot number that no other outstanding request has. A slot number is
  reused only after its fill has been taken.
- The block needs no credit to send a request. L2 may hold ``l2_req_ready`` low for any time.

Fills and credits
-----------------

- L2 returns one fill for each request that it has taken, with ``l2_fill_id`` set to the slot
  number of the request, in any order, one cycle or more after L2 takes the request.
- L2 sends a fill only while it holds a credit, and each fill uses one. Each cycle in which
  ``l2_fill_credit`` is high returns one credit. L2 holds 6 credits after reset, and its count
  stays between 0 and 6.
- The block takes a fill in any cycle in which ``l2_fill_valid`` is high. It has no ready.
- Fills leave the fill buffer in the order they arrive, written into the banks or, after an
  invalidate, discarded. ``l2_fill_credit`` is high for one cycle after each, so the ``k``-th
  credit pulse after reset marks the ``k``-th fill received.
- A fill with an id that has no outstanding request is a protocol error, and the block then
  gives no guarantee.

L2 reset rule
-------------

``core_rst_n`` resets the L2 side of these ports as well as the block:

- While ``core_rst_n`` is low, L2 drops every request it has taken and not yet filled, sets
  its credit count to 6, and sends no fill.
- After ``core_rst_n`` rises, L2 returns fills only for requests taken after it.
- The two sides may leave reset in either order. L2 has nothing outstanding, and the block
  sends no initial credits, so nothing is lost.
- The block ignores ``l2_fill_valid`` while it is in reset.

Registers
=========

APB access
----------

The port is APB with ``apb_pready`` and ``apb_pslverr`` and 32-bit accesses. An access has a
setup phase (``apb_psel`` high, ``apb_penable`` low) and an access phase that lasts until
``apb_pready`` is high. The registers live in the core domain, so each access waits for a
handshake with the core and completes within 10 ``apb_pclk`` cycles of its setup phase.

An access fails, with ``apb_pslverr`` high and no effect, when:

- its address is not in the table below (a read returns 0),
- it starts while the APB side sees the core in reset, or the core enters reset before it
  completes (section APB access and resets).

After a failure caused by a reset, ``apb_prdata`` is undefined.

Register map
------------

All registers are 32 bits, reset to 0 by ``core_rst_n``, and not touched by ``apb_presetn``.
Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 56

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - [0] PF_EN, prefetch enable. [1] INV, write 1 to invalidate the staging buffer, reads 0.
       [3:2] DIST_CAP, revision B1 only (level ``tpf_b1``): a cap on the issue distance of
       the stream predictor. 0, no cap; 1, at most 4 quads ahead; 2 or 3, at most 2 quads
       ahead. Resets to 0 and reads back as written; writing it leaves PF_EN and INV as the
       same write sets them. In revision A and B0 these bits read 0 and ignore writes.
   * - 0x004
     - STATUS
     - RO
     - [0] INV_BUSY, an invalidate waits for fills. [13:8] LIVE_SLOTS, 0 to 32.
       [18:16] FILLS_HELD, fill buffer entries in use, 0 to 6. Writes are ignored without
       error.
   * - 0x010
     - CNT_QUADS
     - counter
     - Quads accepted
   * - 0x014
     - CNT_CANDIDATES
     - counter
     - In-bounds candidates from the predictor, all lanes
   * - 0x018
     - CNT_DROPPED
     - counter
     - Candidates dropped for lack of room (candidate FIFO full, queue full, demand-copy
       write buffer full, all four ways PENDING)
   * - 0x01C
     - CNT_ALLOCS
     - counter
     - Allocations
   * - 0x020
     - CNT_ISSUES
     - counter
     - Requests taken by L2
   * - 0x024
     - CNT_FILLS
     - counter
     - Fills written into the banks (discarded fills are not counted)
   * - 0x028
     - CNT_HITS
     - counter
     - Demand hits
   * - 0x02C
     - CNT_MISSES
     - counter
     - Demand misses
   * - 0x030
     - CNT_CANCELS
     - counter
     - Slots cancelled by a demand miss, a redirect or an invalidate, including allocations
       cancelled at once. Slots marked discard are not counted.
   * - 0x034
     - CNT_REDIRECTS
     - counter
     - Stream redirects
   * - 0x100 + 8n
     - DESC_BASE[n]
     - RW
     - Block address of level 0 of texture ``n`` (0 to 15)
   * - 0x104 + 8n
     - DESC_CFG[n]
     - RW
     - [3:0] W_LOG2, [7:4] H_LOG2, [11:8] MAX_LOD, [31] VALID

A counter counts up by the number of events per cycle and wraps at 2^32. Any write clears it,
whatever the data.

Resets
======

Both resets are active low and may be asserted at any time, independent of the clocks. Both
clocks must run while either reset is low. ``apb_pclk`` may stop between APB accesses while both
resets are high. No port accepts or offers a transfer while the logic behind it is in reset,
from the instant the reset falls.

.. list-table::
   :header-rows: 1
   :widths: 14 50 22 14

   * - Reset
     - Alone it does
     - Ports while low
     - Minimum length
   * - ``core_rst_n``
     - Clears all core state: stream table valid flops and epochs, queue, line valid flops, fill
       buffer, pipelines, counters, control and descriptor registers. Lookups accepted before it
       get no response. L2 resets its side of the L2 ports. The APB bridge is not reset.
     - ``quad_ready``, ``dmd_req_ready``, ``dmd_rsp_valid``, ``l2_req_valid`` and
       ``l2_fill_credit`` low, ``l2_fill_valid`` ignored
     - 40 ns (36 ``core_clk`` cycles, 4 ``apb_pclk`` cycles)
   * - ``apb_presetn``
     - Clears the control state of the bridge (request level, state machine, acknowledge
       synchronizer). The core state and the registers are not touched.
     - ``apb_pready`` low
     - 40 ns (4 ``apb_pclk`` cycles)
   * - both
     - Both of the above
     - all of the above
     - 40 ns each

The minimum lengths are derived in the Guillemot-TPF specification, section Resets.

``quad_ready`` and ``dmd_req_ready`` are high from the fourth ``core_clk`` edge after
``core_rst_n`` rises (the fifth when the rise meets the first edge), so a transfer can take place
at that edge.

An access that starts in the first cycle after ``apb_presetn`` rises waits with ``apb_pready``
low until the bridge has left reset (three ``apb_pclk`` cycles at most). It then ends as section
APB access and resets gives for the state of the core.

APB access and resets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Access starts while the APB side sees the core in reset
     - Ends with ``apb_pslverr`` high and no effect
   * - ``core_rst_n`` falls during an access
     - Ends with ``apb_pslverr`` high at the latest on the fifth ``apb_pclk`` edge after the
       assertion, and the request to the core is low before the core leaves reset. At the
       minimum reset length the access may end just after ``core_rst_n`` rises. A write that the core had already performed is cleared by the
       reset. No register is written with the wrong address or data, and nothing is written
       after the reset.
   * - Access completes at the fall of ``core_rst_n``
     - May complete normally when the acknowledge of the core had already reached the bridge.
       Its effect is then cleared by the reset. An access to an address outside the register
       map still ends with ``apb_pslverr`` high.
   * - Access starts in the first 4 ``apb_pclk`` cycles after ``core_rst_n`` rises
     - Ends with ``apb_pslverr`` high and no effect, or completes normally, depending on when
       the APB side sees the core leave reset. The order is free.
   * - Access starts 4 or more ``apb_pclk`` cycles after ``core_rst_n`` rises
     - Completes normally
   * - ``apb_presetn`` falls during a write
     - ``apb_pready`` falls at once. The write takes effect once or not at all, with its own
       address and data.
   * - ``apb_presetn`` falls during a read
     - ``apb_pready`` falls at once. The read has no effect.
   * - Access starts in the first cycle after ``apb_presetn`` rises
     - Waits until the bridge has left reset, then ends as the rows above give for the state
       of the core

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource. For a
lookup accepted at edge ``n``, its tag read is at edge ``n + 1``, its hit is decided between
edges ``n + 1`` and ``n + 2``, and its bank read is at edge ``n + 3``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Demand read and fill write in one cycle on the banks
     - The demand read takes the banks and the fill waits. The lookup latency does not change.
       After the oldest fill has waited 8 cycles, ``dmd_req_ready`` is low for one cycle, so a
       bank cycle comes free and the fill is written.
   * - Lookup of block B and the write of the fill of B
     - The lookup hits when the fill was written at edge ``n + 1`` or earlier, and misses
       otherwise. A lookup for B is not answered with other data while B is being fetched.
   * - Allocation that evicts block B and a lookup of B
     - The lookup hits with the data of B when the allocation edge is ``n + 2`` or later, and
       misses otherwise. The old data stays in the banks until the new fill is written, at
       least four cycles after the allocation. A lookup accepted at or after the edge at which
       L2 sees the request of the new block misses on B.
   * - Allocation and a demand tag read of one set
     - They do not meet on the tag macros. The demand-copy tag write waits in a buffer for a
       cycle that ``dmd_req_ready`` keeps free. The line is not VALID before that write, so a
       lookup of the new block misses until its fill is written.
   * - Demand miss on block B and the issue of the request of B at the same edge
     - The issue goes ahead. The slot turns SENT as it loads the output register, and the
       cancel has no effect. A miss on B cancels the request of B only while it waits in the
       queue, one edge after the decision (edge ``n + 3``).
   * - Redirect of a stream and the issue of one of its requests at the same edge
     - As above. The request loaded at that edge is sent, and the other waiting requests of the
       stream are cancelled.
   * - Redirect of a stream and an allocation for that stream at the same edge
     - The allocation is cancelled at once and counted in CNT_CANCELS. No candidate of the old
       trend allocates at or after the redirect edge.
   * - Demand miss on block B and the allocation of B at the same edge
     - The allocation is cancelled at once and counted in CNT_CANCELS, and B is not fetched.
   * - A request held by ``l2_req_ready`` low and a cancel of its block
     - No effect. A request in the output register is already sent and is not withdrawn.
   * - Fill and cancel of one slot
     - They cannot meet. Cancels touch only requests that L2 has not taken, and fills come only
       for requests that L2 has taken.
   * - Invalidate and a lookup
     - The lookup misses on all blocks staged before the invalidate when the invalidate edge
       is ``n + 1`` or earlier, and may hit otherwise. A lookup accepted after the APB write
       of ``CTRL.INV`` completes returns no block staged before it.
   * - Invalidate and waiting requests
     - All waiting requests are cancelled and are not sent.
   * - Invalidate and requests taken by L2
     - L2 still returns their fills. Each such fill, whether it arrives later or waits in the
       fill buffer, frees its slot and returns its credit without being staged.
       ``STATUS.INV_BUSY`` is high until the last of them has been taken. Until then the block
       of such a request is not fetched again.
   * - Invalidate and the write of a fill at the same edge
     - The invalidate wins. The block is not staged. The fill is counted in CNT_FILLS.
   * - Invalidate and an allocation at the same edge
     - No allocation takes place.
   * - Write of a descriptor or of ``PF_EN`` and candidates in flight
     - Applies from the core edge of the write. Candidates in the address generators at that
       edge may use the old or the new descriptor. The order is free.
   * - Write of ``CTRL.DIST_CAP`` (revision B1) and quads in flight
     - Applies from the core edge of the write. A quad in Q3 or Q4 of the stream predictor at
       that edge may take the old or the new cap; every later quad takes the new one. The
       stream table and the forwarding between quads keep the uncapped confidence, so a
       cap never slows the confidence steps of a stream.
   * - Write to a counter and an event at the same edge
     - The counter is cleared and the event is not counted.
   * - Read of a counter or of STATUS and a change at the same edge
     - The read returns the value before or after the change. The order is free.
   * - APB access and either reset
     - Section APB access and resets
   * - Quad and lookup of one block
     - They do not interact. A quad only predicts blocks.

Throughput
==========

The bank array does one 64-byte access per cycle, a fill write or a hit read. The workload run
prints ``FIGURE bank_bytes_per_cycle`` over a sustained window in which lookups and fills keep
the banks busy, and it must reach 60.8 (95% of 64 bytes per cycle). It also prints quads,
predictions, allocations and L2 requests per cycle. At most two allocations fall in any four
consecutive cycles. Two can fall on consecutive edges, never two edges apart.

Revision D
==========

Level ``tpf_d0`` has the ports, widths, protocols, registers and outcomes above, with the CTRL field
``DIST_CAP`` as in ``tpf_b1``. What changes for the integrator:

- The staging buffer holds 512 lines (32 KB, four ways of 128 sets), so a block fetched far
  ahead of its lookup is evicted later under the same stream. A lookup still hits, misses or
  cancels as described above, with the same 5-cycle hit.
- The queue keeps 32 slots and ``l2_fill_id`` stays 5 bits, so at most 32 blocks are
  outstanding at L2 and the L2 side sees the same request and fill rates.
- An invalidate (``CTRL.INV``) clears all 512 lines in the same way and time.
- The die, the pin coordinates and the SRAMs are new; the integration notes, section
  "Revision D", give them.

Revision E
==========

Level ``tpf_e0`` is a drop-in for ``tpf_c0``. Its ports, widths, protocols, registers and
outcomes are revision B1's, as at ``tpf_c0``, and every output port behaves as ``tpf_c0``'s in
every cycle, including the one-cycle confidence update, the 5-cycle demand hit and the timing of
APB accesses and invalidates. What changes for the integrator:

- The standard cells draw less power at the workload, because more registers are clock gated.
  The integration notes, section "Revision E", give the figures.
- In shift mode every flop is clocked, as before, since each new gate is opened by ``scan_en``.

The die, pin coordinates, pin order and SRAMs are ``tpf_c0``'s.
