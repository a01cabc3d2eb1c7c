=================================
Guillemot-TPF integration notes
=================================

Guillemot-TPF is delivered as one hardened tile, placed once in each of the 48 texture
processors. These notes cover what the integrator of the texture processor needs to place,
clock, reset, connect and power it. The behaviour at the ports is specified in the
Guillemot-TPF interface.

Hand-off views
==============

Two sets of views are delivered, one for the signed-off design and one for its ECO on the
revised kit. The Makefile builds each set from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - Layout of the tile with the macros merged in
   * - LEF
     - Abstract with outline, signal pins, obstructions and the supply pins on M9
   * - Liberty
     - Timing model of the tile, one file per corner (slow and fast), each written with one
       corner loaded and without the driving cell of the port constraints
   * - Netlist
     - Verilog netlist after routing, with scan stitched
   * - SPEF
     - Extracted parasitics, one file per corner
   * - SDC
     - Constraints for the functional and the shift mode

Timing numbers that rest on the three SRAM macros are estimates, because the kit gives them
typical-only Liberty. The views of the tile derate the macros by 10%.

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
     - 52.0% at the floorplan, 59% after routing (run signoff-2)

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

- ``core_clk`` runs at 900 MHz and enters at the south-west corner from the clock spine of the
  texture processor. Insertion inside the tile is at most 350 ps at the slow corner, and skew
  at most 80 ps.
- ``apb_pclk`` runs at 100 MHz and is asynchronous to ``core_clk``. It clocks only the APB
  bridge.
- In shift mode both clocks run at 100 MHz.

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
layout, on top of the 8 ps hold uncertainty. At sign-off (run signoff-6) the least hold slack
inside the tile is +10.8 ps at the fast corner and +30.4 ps at the slow corner, in both modes.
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

The tile has 32 chains on ``scan_in`` and ``scan_out``. Chain 0 is clocked by ``apb_pclk`` and
chains 1 to 31 by ``core_clk``, each with at most 600 flops. The chains are stitched by
location, and their order is in the delivered netlist.

Power
=====

- The supply pins (VDD, VSS) are straps on M9. M8 and M9 carry only power.
- The grid of the texture processor connects to the M9 pins from above.
- The tile keeps its static drop within 2% of the supply on each rail, measured with its M9
  pins as ideal sources. The drop of the grid above adds to it, so the budget of the texture
  processor must leave room for the 2% inside the tile.
- The macros draw 26.8 mW, of which 20 mW sits in the data banks at the south-east of the
  tile. The power of the tile comes from the workload run of the final netlist.
