=================================
Guillemot-TPF integration notes
=================================

Guillemot-TPF is delivered as one hardened tile, placed once in each of the 48 texture
processors. These notes cover what the integrator of the texture processor needs to place,
clock, reset, connect and power it. The behaviour at the ports is specified in the
Guillemot-TPF interface.

Hand-off views
==============

Eight levels are delivered, each from its layout of run err-1: the signed-off block (``tpf``),
its kit-update ECO on the revised kit (``tpf_eco``), the 1 GHz speed grade on the revised kit
(``tpf_1ghz``), revision B's base layers with spare cells (``tpf_b0``) and its metal-only fix
(``tpf_b1``), revision C in a smaller outline (``tpf_c0``), revision D with a 32 KB staging
buffer (``tpf_d0``) and revision E with more clock gates (``tpf_e0``). ``make signoff`` builds
and checks all eight from a clean checkout. Each set of views comes from its own target (``make
views``, ``make eco-views`` and ``make LEVEL-views`` for the others), with LEF and Liberty
committed in ``views/`` and its folders. Both levels of revision B take the SDC named
``tpf_b0_func.sdc`` and ``tpf_b0_shift.sdc``, and each later level has its own.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - View
     - Signed-off block (``make views``)
     - ECO (``make eco-views``)
     - 1 GHz (``make 1ghz-views``)
   * - GDS
     - ``build/views/tpf.gds``
     - ``build/views-eco/tpf.gds``
     - ``build/1ghz/views/tpf.gds``
   * - LEF abstract
     - ``tpf.lef``, committed in ``views/``
     - ``tpf.lef``, committed in ``views/eco/``
     - ``tpf.lef``, committed in ``views/1ghz/``
   * - Liberty, slow, typical and fast
     - ``tpf_slow.lib``, ``tpf_typical.lib``, ``tpf_fast.lib``, committed
     - the same names, committed, timed with the revised kit
     - the same names, committed, timed with the revised kit at 1 GHz
   * - Netlist
     - ``tpf.v``, after routing, with the scan chains
     - ``tpf.v``
     - ``tpf.v``
   * - SPEF, one per corner
     - ``tpf_slow.spef``, ``tpf_typical.spef``, ``tpf_fast.spef``
     - the same, extracted with the revised rules
     - the same, extracted with the revised rules
   * - SDC, one per mode
     - ``tpf_func.sdc``, ``tpf_shift.sdc``
     - the same
     - ``tpf_1ghz_func.sdc``, ``tpf_1ghz_shift.sdc``

Each Liberty view is written in a session with only its corner loaded, from constraints without
the ports' driving cell, so the fast view carries the fast clock-to-output and the views do not
count a driver that the texture processor adds again. The timing model leaves out the path
exceptions that name ``-through`` or ``-to``, so it can be tighter than the block. Sign-off proves
the committed LEF and Liberty equal to the ones just built (check ``rebuilt``).

Outline and macros
==================

The outline is a rectangle 1.25 times as wide as tall, fixed at RTL freeze with the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core width x height
     - 176.094 x 140.670 um
   * - Core area
     - 24,771 um2
   * - Die width x height
     - 178.254 x 142.830 um (25,460 um2)
   * - Utilization
     - 52.4% at the floorplan, 59.6% after routing (run err-1)

The tile holds 13 macros: four ``fakeram_256x128`` data banks, eight ``fakeram7_64x28`` tag
macros and one ``fakeregfile_128x64`` stream table. They lie inside the outline and need
nothing from the texture processor.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Ports
   * - West
     - ``quad_*`` from the texture address unit, ``dmd_req_*`` from the texture cache
   * - East
     - ``dmd_rsp_*`` to the filter unit
   * - North
     - ``l2_req_*`` on the west half and ``l2_fill_*`` on the east half, to and from L2
   * - South
     - ``core_clk`` and ``core_rst_n`` at the west end, ``apb_*``, ``scan_*``

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges.
``core_clk`` is 4 um from the south-west corner. Signals inside the tile route on M1 to M7.

Clocks
======

- ``core_clk`` runs at 900 MHz and enters at the south-west corner, 4 um from the corner, from
  the clock spine of the texture processor. Skew inside the tile is at most 80 ps.
- ``apb_pclk`` runs at 100 MHz and is asynchronous to ``core_clk``. It clocks only the APB
  bridge.
- In shift mode both clocks run at 100 MHz.

The top balances its clock to the tile's insertion delay. Our own clock report gives it from the
clock pin to the register clock pins, at each corner (run err-1):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock and level
     - Slow
     - Typical
     - Fast
     - Skew, slow
   * - ``core_clk``, signed-off block
     - 275 to 331 ps
     - 202 to 239 ps
     - 160 to 188 ps
     - 57 ps
   * - ``core_clk``, ECO
     - 286 to 345 ps
     - 210 to 249 ps
     - 166 to 195 ps
     - 59 ps
   * - ``apb_pclk``, signed-off block
     - 87 to 89 ps
     - 61 to 63 ps
     - 47 to 49 ps
     - 2 ps
   * - ``apb_pclk``, ECO
     - 90 to 92 ps
     - 63 to 65 ps
     - 48 to 50 ps
     - 2 ps

The ranges run from the earliest to the latest register clock pin. Sign-off's mean arrival of
``core_clk`` on the signed-off block is 272 ps (slow), 204 ps (typical) and 166 ps (fast) (run
release-8, on the databases of run err-1).

The port budgets count from the mean arrival of the clock at the registers of the tile, so the
integrator times the ports against that arrival. Each port path is one register deep at its
pin.

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Inside the tile
   * - ``quad_*``, ``dmd_req_*``
     - ``core_clk``
     - 444 ps
     - 444 ps
     - 634 ps
   * - ``dmd_rsp_*``
     - ``core_clk``
     -
     - 500 ps
     - 578 ps
   * - ``l2_req_*``, ``l2_fill_*``
     - ``core_clk``
     - 611 ps
     - 555 ps
     - 467 ps in, 523 ps out
   * - ``apb_*``
     - ``apb_pclk``
     - 4 ns
     - 4 ns
     - 5,967 ps
   * - all, shift mode
     - test clock, 10 ns
     - 4 ns
     - 4 ns
     - 5,967 ps

The tile was closed with a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.

Hold margin
===========

Hold inside the tile is repaired to 10 ps of slack on the extracted wires of the routed
layout, on top of the 8 ps hold uncertainty. At sign-off (run err-1) the least hold slack
inside the tile is +12.4 ps at the fast corner and +31.4 ps at the slow corner, in both modes,
and the ECO has +10.1 ps at the fast corner (run err-1).
The worst paths run from one flop's output straight to the next flop's scan input, between two
branches of the clock tree. Flat timing at the texture processor can therefore move clock
arrivals inside the tile against each other by about 10 ps before a hold path inside the tile
fails. Flat timing of the tile inside the texture processor has not been run here.

Resets
======

- ``core_rst_n`` and ``apb_presetn`` are active low, asserted asynchronously and released
  through synchronizers inside the tile. Each must be held low for at least 40 ns, with both
  clocks running.
- The resets are independent. Either may be asserted alone, at any time, also in mid-traffic.
- ``core_rst_n`` must also reset the L2 side of the ``l2_req_`` and ``l2_fill_`` ports.
- In functional mode ``scan_mode`` and ``scan_en`` are tied to 0.

L2 connection
=============

The L2 side of the ports must follow these rules (Guillemot-TPF interface, section L2 ports):

- L2 holds 6 credits after reset, without any grant from the tile, and sends a fill only while
  it holds a credit. Each cycle with ``l2_fill_credit`` high returns one credit.
- Each fill carries on ``l2_fill_id`` the slot number from bits 36:32 of its request word.
  Fills may come in any order.
- While ``core_rst_n`` is low, L2 drops every request it has taken and not filled, sets its
  credit count to 6 and sends no fill. Its side may leave reset before or after the tile.

Scan
====

The tile has 32 chains on ``scan_in`` and ``scan_out``, stitched by location after the first
placement. Their order is in the delivered netlist and in ``build/layout/scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Flops in each chain
   * - 0
     - ``apb_pclk``
     - 88
   * - 1 to 31
     - ``core_clk``
     - 362 or 363 (11,229 in all)

Every ASAP7 scan flop has only a QN output, so each chain inverts from one flop to the next. The
four reset synchronizer flops have an asynchronous clear and stay out of the chains.
``scan_mode`` bypasses both reset synchronizers through one kept AO22 cell each, and must be held
at 0 in functional mode.

Power
=====

- The supply pins (VDD, VSS) are the M9 straps, 2.0 um wide every 10.8 um per net, over the
  whole height of the tile. M8 and M9 carry only power. The grid of the texture processor
  connects to the M9 pins from above.
- The tile's own static drop, with its M9 pins as ideal sources, is 0.93% on VDD (6.5 mV) and
  0.78% on VSS (5.5 mV) at both levels, worst at the tag macros (run release-8). The drop of the grid above adds to it, so the budget of the texture
  processor must leave room for it.
- The workload power is 77.6 mW for the signed-off block and 78.0 mW for the ECO (run err-1).
  The macros draw 62.7 mW and 62.8 mW of it, their views' power at the workload plus the fixed
  powers of the requirements.

Kit-update ECO
==============

The ECO keeps the ports, pins, pin order, outline and logic of the signed-off block, which
sign-off's ``frozen`` check compares with the signed-off database. It changes the following:

- Of the 5,796 xp33 cells, 5,769 are resized to their allowed twin (xp5 or xp67, same Vt). The
  signed-off block has no SLVT flop, latch or clock gate to change.
- The other 27, whose function the revised kit has in no allowed drive, are each rebuilt from
  two cells. Their logic is proved equal to the RTL (run release-8).
- 47 cells are added and 229 moved, and 7,941 nets are routed again (the ECO's own count).
- Setup at the slow corner falls from +49.6 to +38.2 ps, and the clock insertion rises by 6 to
  14 ps, most at the slow corner. Hold falls from +12.4 to +10.1 ps at the fast corner, and the
  pins and the drop stay as they were.

The ECO's views replace the signed-off block's where the texture processor moves to the
revised kit.

1 GHz speed grade
=================

``tpf_1ghz`` is the same function with ``core_clk`` at 1.0 ns, built on the revised kit from
synthesis on. It is a drop-in for ``tpf``: the outline, the pins and their order on each edge
are those of tpf's final layout, which sign-off's ``frozen`` check compares, and the macros
stand where they stand in ``tpf``. A texture processor that takes it changes nothing in its
floorplan. It changes the following:

- It reads the views of ``views/1ghz/`` in place of ``views/``, and times ``core_clk`` at
  1.0 ns. ``apb_pclk`` stays at 100 MHz, and shift mode at 100 MHz.
- Its side of each port keeps the budget that it has at 900 MHz, because the wires to the
  neighbouring tiles keep their length. The tile has less time inside, as below (1,000 ps less
  33 ps of setup uncertainty less the budget).
- It balances its clock to the tile's insertion delay at 1 GHz (run err-1): 285 to 326 ps slow,
  209 to 240 ps typical and 166 to 192 ps fast, with 42 ps of skew at the slow corner.
- It budgets 86.8 mW for the tile at the workload (77.6 mW at 900 MHz, run err-1).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - Ports at 1 GHz
     - Input delay
     - Output delay
     - Inside the tile
   * - ``quad_*``, ``dmd_req_*``
     - 444 ps
     - 444 ps
     - 523 ps
   * - ``dmd_rsp_*``
     -
     - 500 ps
     - 467 ps
   * - ``l2_req_*``, ``l2_fill_*``
     - 611 ps
     - 555 ps
     - 356 ps in, 412 ps out
   * - ``apb_*``
     - 4 ns
     - 4 ns
     - 5,967 ps

Sign-off of run err-1 gives +13.2 ps of setup slack at the slow corner and +7.9 ps of hold
slack, with the hold repair of ``tpf`` (10 ps on extracted wires), so flat timing at the texture
processor has about 8 ps of hold margin here, against 12 ps at ``tpf`` and 10 ps at its ECO. SLVT
cells are 3.7% of the standard cells, all of them logic.

Revision B
==========

Revision B is a drop-in for ``tpf``: the same outline, pins, pin order, macro places, port
budgets and 900 MHz clock, on the revised kit. ``tpf_b0`` is the function of release 1.0 with
spare cells in its base layers. ``tpf_b1`` changes only metal on ``tpf_b0``'s base layers
(sign-off's ``frozen`` check with ``base_layers``, and no cell added, removed, resized or moved),
so a texture processor that has taped out with ``tpf_b0`` takes ``tpf_b1`` with new metal masks
alone.

``tpf_b1`` adds ``CTRL[3:2] DIST_CAP`` (interface, register map): a cap on how far ahead of a
stream the predictor issues, 0 for none (as revision A), 1 for 4 quads, 2 or 3 for 2 quads. It
resets to 0, so a driver that never writes it sees revision A. A driver that writes CTRL for
``PF_EN`` or ``INV`` writes the cap with the same word. The cap lets a driver keep short-lived
streams from filling the staging buffer with blocks far ahead.

The spares stand in 48 groups on an 8 x 6 grid over the core, each group with two inverters, a
NAND2, a NOR2, an AOI22, an OAI22, an AO22, an XOR2, a BUFx2, a BUFx6f and a scan flop on
``core_clk``, and three more scan flops on ``apb_pclk`` beside the APB bridge; every
standard-cell site is within 16.8 um of a complete group (run err-1, picture in
``runs/b0-spares.png``). The fix of ``tpf_b1`` used 50 of them in 18 groups, all in the west
half of the grid: 4 flops (the two ``DIST_CAP`` bits and two Q4 flops) and 46 gates near the
register block and the stream predictor. 481 are left (31 of the 48 NAND2, 42 NOR2, 44 AO22,
44 OAI22, all AOI22 but two, every XOR2 and buffer, 83 inverters, 44 core flops and the three
APB flops); the 30 other groups, every group of the east half among them, are untouched (run
err-1). ``make spare-use`` lists what is left by group.

Revision C
==========

``tpf_c0`` is revision B1's function (``CTRL[3:2] DIST_CAP``, as ``tpf_b1``) with revision B's
spare plan, on new base masks in a smaller outline, at 900 MHz on the revised kit (run err-1).
It is not a drop-in for the earlier levels: the texture processor's floorplan needs a smaller
hole and new pin coordinates, and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``tpf`` to ``tpf_b1``
     - ``tpf_c0``
   * - Die
     - 178.254 x 142.830 um, 25,460 um2
     - 164.160 x 131.760 um, 21,630 um2
   * - Core, 1.08 um inside the die
     - 176.094 x 140.670 um
     - 162.000 x 129.600 um
   * - Ports, edges, pin order along each edge
     - tpf's
     - the same (sign-off ``frozen`` against tpf's final DEF)
   * - Pin coordinates and layers
     - tpf's
     - new coordinates, same layers (M4 west and east, M5 north and south)
   * - ``core_clk`` pin
     - 5.1 um from the south-west corner
     - 5.0 um from the south-west corner
   * - Port budgets, clocks, modes
     - tpf's
     - the same
   * - Views
     - per level
     - ``make c0-views``: LEF and Liberty committed in ``views/c0/``, SDC ``tpf_c0_func.sdc`` and
       ``tpf_c0_shift.sdc``

Each pin keeps its edge and its place in tpf's order, and its group stays over the logic that
it serves: ``l2_req_`` at 52.6 to 83.9 um and ``l2_fill_`` at 85.6 to 153.8 um from the west die
edge on the north edge, ``dmd_rsp_`` at 2.0 to 88.6 um from the south die edge on the east edge,
``dmd_req_`` and ``quad_`` at 4.1 to 130.3 um on the west edge, and ``apb_``, ``scan_`` and
``core_rst_n`` at 12.5 to 158.1 um on the south edge. The LEF gives each pin's shape. A texture
processor that routes to tpf's pins in their order along each edge keeps its channel order and
shortens the wires.

The clock tree of ``tpf_c0`` reaches its registers 13 to 22 ps earlier than ``tpf_b0``'s
(own clock report, run err-1):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock
     - Slow
     - Typical
     - Fast
     - Skew, slow
   * - ``core_clk``
     - 273 to 314 ps
     - 200 to 229 ps
     - 159 to 184 ps
     - 41 ps
   * - ``apb_pclk``
     - 81 to 84 ps
     - 56 to 60 ps
     - 43 to 47 ps
     - 3 ps

The spares stand in 48 groups on an 8 x 6 grid over the new core (pitch 20.25 x 21.6 um), each
group as in revision B with a second NAND2, and three scan flops on ``apb_pclk`` beside the APB
bridge: 628 cells, every standard-cell site within 15.6 um of a complete group (own spare report,
run err-1). The static drop with the same grid pitches in the smaller outline is 0.85% (run release-8),
and the power at the workload is 78.1 mW, against 78.5 mW for ``tpf_b0`` (sign-off, run err-1).

Revision D
==========

``tpf_d0`` is revision B1's function (``CTRL[3:2] DIST_CAP``, as ``tpf_b1``) with revision B's
spare plan and a staging buffer of 512 lines (32 KB, four-way, 128 sets), on new base masks, at
900 MHz on the revised kit (run err-1). The ports, their protocols, the 32 queue slots, the six
fill credits and the 5-cycle hit are as in tpf; ``l2_fill_id`` stays 5 bits. It is not a
drop-in: the die is larger and the pins have new coordinates.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``tpf`` to ``tpf_b1``
     - ``tpf_d0``
   * - Die
     - 178.254 x 142.830 um, 25,460 um2
     - 219.348 x 176.040 um, 38,614 um2
   * - Core, 1.08 um inside the die
     - 176.094 x 140.670 um
     - 217.188 x 173.880 um
   * - SRAMs
     - 13: four ``fakeram_256x128``, eight ``fakeram7_64x28``, one ``fakeregfile_128x64``
     - 21: four ``fakeram7_256x256``, sixteen ``fakeram7_64x28``, one ``fakeregfile_128x64``
   * - Macro power for the static drop
     - 5 mW per bank (the requirements' figure)
     - 10 mW per ``fakeram7_256x256``, a planning figure of this derivative, not a measured
       one; 0.6 mW per tag macro and 2 mW for the register file as before
   * - Ports, edges, pin order along each edge
     - tpf's
     - the same (sign-off ``frozen`` against tpf's final DEF)
   * - Pin coordinates and layers
     - tpf's
     - new coordinates, same layers (M4 west and east, M5 north and south)
   * - ``core_clk`` pin
     - 5.1 um from the south-west corner
     - 5.1 um from the south-west corner
   * - Port budgets, clocks, modes, registers
     - tpf's, ``DIST_CAP`` from ``tpf_b1`` on
     - the same as ``tpf_b1``
   * - Views
     - per level
     - ``make d0-views``: LEF and Liberty committed in ``views/d0/``, SDC ``tpf_d0_func.sdc`` and
       ``tpf_d0_shift.sdc``

Each pin keeps its edge and its place in tpf's order; each group takes a span over the logic
that it serves in this floorplan (value set of ``tpf_d0``): on the north edge ``l2_req_`` at
38.0 to 86.0 um and ``l2_fill_`` at 88.0 to 160.0 um from the west die edge; on the east edge
``dmd_rsp_`` at 2.0 to 112.0 um from the south die edge; on the west edge ``dmd_req_`` at 4.1 to
58.0 um and ``quad_`` at 58.5 to 171.9 um; on the south edge ``core_clk`` at 5.1 um,
``core_rst_n`` at 12.4 um, and ``apb_`` and ``scan_`` at 14.5 to 210.0 um. The LEF gives each
pin's shape. The banks stand as a 2 x 2 stack at the east side, so the texture processor's
floorplan sees macros behind the east strip of the block, and its own wires over the block
stay on M8 and above as before.

The clock tree of ``tpf_d0`` (own clock report, run err-1):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock
     - Slow
     - Typical
     - Fast
     - Skew, slow
   * - ``core_clk``
     - 267 to 312 ps
     - 199 to 237 ps
     - 165 to 196 ps
     - 46 ps
   * - ``apb_pclk``
     - 90 to 93 ps
     - 64 to 68 ps
     - 50 to 54 ps
     - 4 ps

At the slow corner the ``core_clk`` tree ends 1 ps before ``tpf_c0``'s and starts 6 ps
earlier: a texture processor that balances its tree to this block takes these figures or those
of the Liberty views. The spares stand in 88 groups on an 11 x 8 grid over the core (pitch 19.7 x
21.7 um), each as in ``tpf_c0``, with three scan flops on ``apb_pclk`` beside the APB bridge:
1,148 cells, every standard-cell site within 15.5 um of a complete group (own spare report,
run err-1). No register or clock gate stands farther than 330 um (Manhattan) from the clock
pin; the north-east corner of the core has no rows.

Revision E
==========

``tpf_e0`` is a drop-in for ``tpf_c0``: revision B1's function cycle for cycle at every port,
with more registers clock gated, on new base masks at 900 MHz on the revised kit (run err-1). The
texture processor's floorplan, wiring and constraints for ``tpf_c0`` serve it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``tpf_c0``
     - ``tpf_e0``
   * - Die, core, SRAMs and macro places
     - 164.160 x 131.760 um (21,630 um2), core 162.000 x 129.600 um, 13 SRAMs
     - the same
   * - Ports, pin coordinates, layers and order
     - as in the section above
     - the same (sign-off ``frozen`` against ``tpf_c0``'s final DEF with ``ports``, ``pins``,
       ``pin_order`` and ``outline``); the LEF's 1,448 pin sections are equal to ``tpf_c0``'s
   * - Port budgets, clocks, modes, registers
     - revision B1's
     - the same
   * - Standard-cell power at the workload (typical corner)
     - 15.38 mW (run err-1)
     - 12.18 mW (run err-1), 21% less
   * - Macro power and total at the workload
     - 62.71 mW, 78.09 mW
     - 62.72 mW, 74.90 mW
   * - ``core_clk`` insertion, slow, typical and fast
     - 313.7, 229.4 and 183.9 ps
     - 326.8, 239.6 and 190.4 ps
   * - Spares
     - 628 cells in 48 groups, reach 15.6 um
     - the same plan, 628 cells in 48 groups, reach 15.6 um

The ``core_clk`` tree is about 13 ps later than ``tpf_c0``'s at the slow corner, because 47 more
gates stand in it: a texture processor that balances its tree to this block allows for that, or
takes the figures of the Liberty views. Every new gate is opened by ``scan_en``, so shift mode
clocks every flop as before.

Estimates
=========

The SRAM macros have typical-only Liberty in the kit. The slack, the clock arrival at the
macros, the power and the static drop therefore rest on typical macro timing and power at every
corner, with the macros' cell delays derated by 10% in the constraints, and are estimates.
