signoff-2: first whole sign-off run, and the fixes that followed
================================================================

This was the first run of every check (``signoff run signoff/tpf.toml``, with 8 cores) on a layout rebuilt from
the committed scripts, after the three-bit epoch and the renamed clock nets. It ended SIGNOFF FAIL on three
checks. Two were fixed by signoff-3 and one configuration change, and one (static IR drop) is open.

What passed
-----------

Every check but the three below passed: lock, design, bench (11 runs), coverage, size, structure, equiv, rtl
(67 of 35,569 points rest on 20,000 random cycles, the queue's cancel count), gatesim, placement, macros,
grid, routing, drc, lvs, corners, parasitics, slack and power. Figures from the report:

==========================  ===========
Figure                      Value
==========================  ===========
setup slack (sign-off)      +40.1 ps
hold slack (sign-off)       +7.9 ps
power at the workload       77.6 mW
standard cells (placed)     51,376
cell area                   7,931 um2
core area                   24,771 um2
wire length                 378,130 um
==========================  ===========

The SRAMs have typical-only timing and power views, so the slack, power and drop figures are estimates.

Slew on the scan-enable tree
----------------------------

::

   fail slew/func/SS: 33 pins over; worst rebuffer72/A 0.4175 ns (at most 0.32), rebuffer103/A 0.4175 ns

The pins lie on the buffer tree of ``scan_en``. Timing-driven placement built the tree while the functional
constraints held ``scan_en`` at 0, so no repair ever saw its slew, and the clock-tree stage then froze it as it
was. Placement now repairs the design with the mode ports' case analysis lifted, and the clock-tree stage
repairs once more with a 30% slew margin before it freezes the trees. In signoff-3 the electrical and slack
checks pass on the rebuilt layout.

Crossings
---------

The first crossing search found 16,957 crossings with no entry. The configuration now lists the APB request,
acknowledge and core-alive levels as synchronizers, the held address, write data, direction, read data and
error as qualified words, and both resets as reset chains in functional mode (with an ``other`` entry for shift
mode, where the reset ports bypass the synchronizers). After that, 2,209 crossings remained, all from
``core_rst_n`` to synchronous resets. Synthesis maps the shift-mode bypass ``scan_mode ? core_rst_n : stable`` to
an OA222 whose consensus term ``(core_rst_n | stable)`` carries the raw reset. That term is logically closed
while ``scan_mode`` is 0, but the structural search cannot see it. It is listed as ``other`` with that reason,
which the check prints as not verified. The crossing check then passes.

Static IR drop (open)
---------------------

::

   fail drop/VDD: 19.467 % (at most 2), 136 mV at u_stage_banks.g_bank[3].u_sram.u_macro (148.814, 43.008)
   fail drop/VSS: 17.354 % (at most 2), 121 mV at u_stream_pred.u_table.u_macro (41.788, 124.704)

The check feeds each net over its eight M9 straps along their whole length, at 77.6 mW. Of 121,953 supply
pins, 112,154 see under 10 mV of drop, about 3,500 see 20 to 40 mV (3 to 6%), and the worst two are the
supply pins of bank 3 and of the register file, at 136 and 135 mV. The standard-cell drop is set by the M1
and M2 rails between the M5 straps, which stand 10.8 um apart, and by the via stacks from M2 to M5. The macro
drop comes from 7 mA (bank) and 2.9 mA (register file) entering through the V4 cuts between the macro grid's
M5 straps and the macros' M4 pins. The grid has to be rebuilt (closer M5 straps and more cuts onto the macro
pins) and checked again. It stays in the open items with its figure.

What was not checked
--------------------

* The whole run has not been repeated on the layout of signoff-3. There, only electrical, slack and clocks were
  run.
* The hand-off views were written by the flow (``make views``) but are not compared by a ``[[rebuilt]]`` entry.
