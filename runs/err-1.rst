err-1: every level laid out again after the error bit lost its reset
=====================================================================

Cause
-----

The locked testbench's ``reset_core`` run gained a case in which ``core_rst_n`` falls in each ``apb_pclk`` cycle of
a read and of a write of 0x040, an address outside the register map. On the RTL of commit 510d89c it failed four
times, at falls in cycles 2 and 3::

   BENCH ERROR 18248000: core reset in cycle 2 of an APB  read of an unmapped address: completed 1 pslverr 0
   BENCH ERROR 18358000: core reset in cycle 2 of an APB write of an unmapped address: completed 1 pslverr 0
   BENCH ERROR 18478000: core reset in cycle 3 of an APB write of an unmapped address: completed 1 pslverr 0
   BENCH ERROR 18598000: core reset in cycle 3 of an APB  read of an unmapped address: completed 1 pslverr 0
   BENCH FAIL 4 errors

The error bit of ``tpf_regs`` had a synchronous reset, so the first core edge after the fall cleared it while the
acknowledge was still in the bridge's synchronizer, and the bridge then loaded ``apb_pslverr`` low. Commit 2e8ba20
takes the reset off, so the bit loads only when the registers take an access, as the read data beside it does
(design review, SO-2). The other values that the bridge takes from the core domain are that read data, which has
no reset, and the acknowledge and ``core_alive``, which pass through synchronizers. All eleven bench runs then
pass on the RTL, and all twelve on revision B1's patched copy (``make b1-bench``, with ``dist_cap``). Every level
carries the register unit, so every level was laid out again.

Build
-----

The build folder started empty on a new machine. ``make finish views`` built ``tpf`` and the other levels ran
in three streams side by side (the ECO then ``tpf_b0`` and ``tpf_b1``; ``tpf_c0`` then ``tpf_e0``; ``tpf_d0``
then ``tpf_1ghz``), 8 layout threads each, ``THREADS=14``, from commit 5636dcc for the base layouts and commit
fa4ecb2 for the ECO. A rebuild of release 1.5's ``tpf`` (commit 3df9936) on this machine gave the final DEF
SHA-1 8834bc33 of releases 1.4 and 1.5, so the machine reproduces the released layouts.

Attempts
--------

#. ``tpf`` from the changed RTL reached the final database (flow setup +32.3 ps, hold +11.3 ps), but the pin
   placer had moved most signal pins: its LEF view differed from the released one in 5,012 lines. Every other
   level takes its pins from ``tpf``'s final DEF, so ``tpf_d0`` stopped at its pin map (``l2_fill_data[500]
   lands at 160.092 um, outside its span 87.996 to 159.996``). The pins of the tile are part of its release, so
   ``tpf`` now places every signal pin from a list generated from release 1.5's LEF view
   (``flow/pins_from_lef.py``, ``flow/levels/tpf_pins.tcl``), at the floorplan and again after the first
   placement.
#. ``tpf_d0`` had first stopped at its floorplan: its core follows from the cell area at 52%, and the new netlist
   (6,794.5 um2 of cells) gave a core 217.350 um wide against the value set's 217.188. Its released outline is now
   kept as the frozen block's is (52.0% at the floorplan).
#. A change to ``tpf_d0``'s settings had started ``tpf``'s layout again, because the layout stages of ``tpf``
   matched every ``flow/levels/tpf_*.tcl``. A level's stages now depend on its own settings, macro plan and pin
   list only. The streams running at the time were stopped and started again.
#. With the released pins, ``tpf`` gave a LEF equal to the committed one, and its PINS section equals release
   1.5's final DEF but for ``PLACED`` becoming ``FIXED``; the macro places are the released ones (``macro-places``
   against that DEF). Every level then reached GDS. Every LEF view is unchanged, and the Liberty views carry the
   new timing.
#. Sign-off's routing check on the ECO found 10 DRC items on M2 (9 ``Lef58EolKeepOut``, 1
   ``Lef58SpacingEndOfLine``), where the ECO's route stage had counted 7 router markers and gone on. At three
   places the swap had put an ``OAI31xp67`` in place of a banned ``OAI31xp33`` against a flipped ``SDFHx1``, and
   the end of the new cell's A1 wire had no room beside the flop's M2 pin. Routing the three nets again from
   their guides left the same 7 markers. The route stage now moves the cells of each marked net that abut the
   marked cell, with a site of padding, routes the nets they touch again, and fails if any marker is left. One
   round moved 3 cells, rerouted 15 nets and left none; setup and hold stayed at +23.7 ps and +10.8 ps (flow
   figures).

Results
-------

Figures of the final databases: the flow's own slack after routing, then sign-off's from runs with the groups
size, placement, routing, power, corners, parasitics, slack, constrained and exceptions and ``--record``
(``build/signoff/record-LEVEL``). Those runs renewed each level's rows of ``runs/signoff.csv``. The full sign-off
of every level is run release-8.

Slack in ps at the slow corner for setup and over both corners for hold; power at the workload.

============  ==========  =========  =====  =====  ======  ============  ========  ============
Level         Flow setup  Flow hold  Setup  Hold   Cells   Routed util.  Power mW  Std cells mW
============  ==========  =========  =====  =====  ======  ============  ========  ============
``tpf``       +42.9       +12.7      +49.6  +12.4  53,978  59.6%         77.6      14.83
``tpf_eco``   +23.4       +10.8      +38.2  +10.1  54,025  59.7%         78.0      15.19
``tpf_1ghz``  +8.6        +11.2      +13.2  +7.9   53,598  59.9%         86.8      17.30
``tpf_b0``    +9.7        +10.9      +29.8  +9.4   54,699  60.1%         78.5      15.72
``tpf_b1``    +9.7        +10.9      +29.7  +9.4   54,699  60.1%         78.5      15.72
``tpf_c0``    +24.1       +11.7      +38.1  +7.8   54,436  70.8%         78.1      15.38
``tpf_d0``    +23.3       +12.7      +29.7  +12.3  60,705  57.8%         126.4     18.14
``tpf_e0``    +48.4       +11.3      +59.0  +11.3  54,908  70.9%         74.9      12.18
============  ==========  =========  =====  =====  ======  ============  ========  ============

Stages after routing, as the flow printed them:

* ``tpf_eco``: cells added 47, removed 0, resized 5,796, moved 229; 255 fan-outs split (249 before), copied into
  the frozen exception list of its configuration.
* ``tpf_b1``: the patch took 50 spares (4 flops) and rewired 6 changed registers, 155 connections; cells added,
  removed, resized and moved 0; 122 nets rerouted.
* ``tpf_d0``: the ECO stage left hold at +12.73 ps with no slew violation.
* ``tpf_e0``: the sizing stage resized 2,803 cells (setup +78.0 ps before, +48.9 ps after, flow figures), and
  the ECO stage left hold at +11.31 ps.

Not checked here
----------------

* The groups not listed above (function, equivalence, crossings, frozen, decks, IR drop, clocks, electrical,
  goals, faults) were not run in this working checkout. Run release-8 ran every check on the same netlists and
  DEFs (equal hashes), and every level passed.
* ``make eco-views`` passes ``-o`` for the ECO database to its sub-make, so a changed ECO database does not remake
  the views in a build folder that already holds them. Here the ECO's LEF was removed by hand to rebuild them; a
  clean build is not affected.
* The router's exact solver gives up on windows by its own limits; the ECO's markers were the same in two runs
  here, but whether its outcome depends on the machine's load was not tested.
