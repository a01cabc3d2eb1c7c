synth-1: first full synthesis
=============================

This is the first synthesis of the complete RTL, every unit at full size, at ``LANES = 2``. It ran with
``make synth`` at the slow corner (SS) under the functional-mode constraints, with registers kept as written and
every flop mapped to a QN flop that has a scan twin. The same RTL was also built at ``LANES = 1`` and ``3`` to
measure the cost of a lane. The netlist was proved equal to the RTL with ``make equiv``.

Cells by unit
-------------

Units are kept as named groups, so each cell is counted under the unit that holds it. The row ``shared`` holds
cells that serve several units: inverters behind QN outputs read across units, and the descriptor lookup that all
lanes share. The macros are counted in their units (four banks, eight tag macros, one register file).

==========================  =================  ==========
Unit                        Estimate (plan)    synth-1
==========================  =================  ==========
quad intake                 6,000              2,090
stream predictor            5,000              2,440
address generators (2)      6,000              1,413
duplicate filter            5,400              6,229
staging tags                2,500              1,157
staging banks               2,500              2,087
issue and cancel queue      8,000              8,475
fill path                   6,000              4,224
demand path                 4,000              1,803
registers                   4,000              4,228
APB bridge                  1,000              227
reset synchronizers         \-                 6
shared                      \-                 2,538
**total**                   **50,400**         **36,917**
==========================  =================  ==========

The estimates are those of the specification (Units and pipeline) at two lanes; its table adds up to 50,400. The
queue, filter and registers land near their estimates. The quad intake, predictor, address lanes and demand path
come in at a third to a half, so the block synthesizes about 13,500 cells short of the table.

* Registers: 10,756. All are DFFHQNx1 or DFFHQNx2, apart from the four reset synchronizer flops (DFFASRHQNx1).
* Clock gates: 78, all instantiated by the RTL and kept.
* Area: 12,187.5 um2, of which 6,380.9 um2 are the 13 macros and 5,806.6 um2 standard cells (the specification
  estimates 6,500 and 6,600).
* SLVT: 893 cells, 2.4% of the standard cells (limit 32%).
* Runtime: about 10 s wall time, 14 s CPU, 540 MB, on 4 threads.

Timing
------

Synthesis times the netlist in two ways, and we give both:

* By its estimate of the layout (wires, clock tree and buffers at the ports), the 1111 ps clock is met with 2 ps
  to spare. The latest path runs from the stream predictor's Q4 confidence register ``q4_conf[2]`` to the lane
  candidate register ``cand_by[18]``.
* With ideal clocks and wires by fan-out alone, before buffering, the worst slack is -135.9 ps and the total
  negative slack -40.5 ns. The worst path is in the duplicate filter, from ``f3_candidate[11]`` to ``f3_way[1]``
  (arrival 1,207 ps against 1,071 ps required), and most failing endpoints are the queue's ``slot_live`` flags
  (about -119 ps). These paths carry nets of 30 to 40 loads that layout buffers.

No path is far over the period, so nothing was sent back to the RTL. The filter's victim choice, the queue's
``slot_live`` update and its cancel count (``ev_cancel_count``, from the demand miss address through the cancel
compare) are the tightest logic, and should be watched at placement.

Number of lanes
---------------

==========  ===========  ===========
``LANES``   Cells        Per lane
==========  ===========  ===========
1           35,319
2           36,917       +1,598
3           38,835       +1,918
==========  ===========  ===========

A lane costs about 1,600 to 1,900 synthesized cells, against 4,700 in the specification. With ``LANES = 1`` the
address generator counts 1,791 cells. From two lanes on, the descriptor lookup is shared and counted under
``shared``, and each lane keeps about 710.

Placement adds cells that synthesis does not count. We measured two of them on a trial floorplan of this netlist,
with the outline at 52% utilization and 1.25:1 (171.0 x 136.8 um) and the macros where the specification places
them. Taps and end caps were 3,778 cells, and one buffer at each port bit was 1,350 cells. We take the clock tree
as about 600 buffers for 10,750 flops behind 78 gates, and repair with scan as the specification's 4,000 to 7,000.

==========  ==============  ===================  =====================
``LANES``   Synthesized     Before repair        Placed (estimate)
==========  ==============  ===================  =====================
1           35,319          41,047               45,047 to 48,047
2           36,917          42,645               46,645 to 49,645
3           38,835          44,563               48,563 to 51,563
==========  ==============  ===================  =====================

``LANES = 3`` comes nearest to 50,000 unless repair and scan add more than about 6,400 cells, which is near the top
of the estimated range. We recommend ``LANES = 3``. The estimate at three lanes still meets the clock (1 ps to
spare), and the netlist grows by 1,918 cells and 274 um2.

Equivalence
-----------

The synthesized netlist was proved equal to the RTL in functional mode (``scan_en`` and ``scan_mode`` held at 0,
``scan_out`` left out, both clocks listed), in 15 s. A copy of the netlist with one gate of the register block
changed was found different at ``apb_prdata[1]``, and the make target failed, as it must.

The same flow was tried on a layout-like netlist made from synth-1: taps and end caps inserted, a buffer on every
port, every flop swapped to its SDFH twin and a chain stitched to ``scan_out[1]``. It was proved equal in 17 s.
This stands in for ``make equiv-place`` until the layout writes its placed netlist.

What failed or was not checked
------------------------------

* The first attempt at equivalence, on an earlier state of the address generator, ended without an answer after
  9 minutes. That netlist held a register bit ``a1_mip_terms[0]`` with a constant input, one bit below the RTL
  vector ``a1_mip_terms[25:1]``, which has no partner in the RTL. The RTL changed before synth-1, and the bit is
  gone there. A register of this kind would also trouble sign-off's register comparison, and the equivalence
  run is where it shows.
* The RTL was still changing during this run. Cell counts moved by about 800 between builds a few minutes apart,
  mostly in the issue queue, so the recommendation should be checked again once the units settle.
* The placed estimates rest on a trial floorplan, not on a placement. Clock tree and repair counts are estimates.
* Constraints were read in a static timer on the synthesized netlist in both modes. In shift mode the timer leaves
  the registers behind the clock gates unclocked (4,916 endpoints), because a gate whose test enable is held at 1
  passes no rising edge there. Sign-off times them.
* An early sign-off run on this netlist (``--early``, ideal clocks) passed the lock, sdc and constrained checks in
  both modes. It failed the exceptions check on the four scan-port bounds of functional mode
  (``constraints/tpf_func.sdc``, lines 80 to 83), which match no path until the chains are stitched.

Decision
--------

We set ``LANES = 3`` as the RTL default, because it comes nearest 50,000 placed cells. The first synthesis at
three lanes, after the registers' counter read was made a bounded select, gave 38,780 cells (11,033 registers,
area 12,456 um2). Its first placement (place-1) holds 43,135 standard cells, 3,780 taps and end caps and 13
macros, 46,928 instances in all, before the clock tree and timing repair. Two lanes would have left the block
near 45,000 after repair. The functional-mode scan ports now carry input and output delays in place of the
bounds above, so the exceptions check no longer depends on the chains.
