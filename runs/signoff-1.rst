signoff-1: first sign-off of the routed block
=============================================

These runs held the final layout (``build/layout/final.def``) to sign-off's placement, routing, slack, clocks and
electrical checks (``signoff run signoff/tpf.toml --only slack,clocks,electrical,routing,placement``). The last
one passed all five. Each earlier run found a fault, which was fixed before the next.

Scan port delays
----------------

The first run could not time the layout at all::

   error run: openroad exited with 1: Error: constraints/tpf_func.sdc:89: scan_in[0] already has an input delay
   with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

The functional-mode constraints gave every ``scan_in`` bit a delay on ``core_clk`` and then gave ``scan_in[0]``
another on ``apb_pclk``. The layout tool had only warned (STA-9738). The core-clock scan ports are now listed from
chain 1 upwards, as the shift-mode constraints already did. The same run found the six M4 markers at the abutted
tags that route-1 describes.

Removal in shift mode
---------------------

The second run failed the removal check of the core reset synchronizer in shift mode, at every corner::

   fail removal/shift/SS: -0.037695 ns (at least 0), core_rst_n to u_core_reset_sync.meta$_DFF_PN0_/RESETN
   fail removal/shift/FF: -0.026615 ns (at least 0), core_rst_n to u_core_reset_sync.meta$_DFF_PN0_/RESETN

In shift mode the reset port reaches the synchronizers' clear pins directly, with a least input delay of 0 from
the mean clock arrival. The flow timed only functional mode, where that path has no hold check, so nothing
repaired it. From the clock tree on, every stage now times both modes at both corners (``flow/modes.tcl``: the
shift constraints as a mode of their own, with a scene for each corner), and hold repair pads the path. Every
removal check of shift mode now has at least 15 ps of slack in the flow's extracted timing.

Scan enable tree
----------------

The third run failed on slew at the slow corner (45 pins, worst ``rebuffer242/A`` at 418 ps against 320 ps). All
of them lie on the buffer tree of ``scan_en``. Both modes hold ``scan_en`` and ``scan_mode`` by case analysis, so
timing repair saw no slew on their trees and shrank a buffer of the placed tree to a delay cell (``rebuffer2``
became ``HB1xp67``). The clock-tree stage now marks both trees as not to be touched, and they stay as placement
built them. The run was stopped before its clock check, once the fault was found.

Hold cells
----------

Placement then kept every flop and clock gate LVT, and the clock trunk went down to two buffers (cts-1). The
fourth run, on that layout, failed slew at one pin (``hold11042/A``, 349 ps against 320 ps at the slow corner),
behind a hold cell that was added after the last repair of slews. The routing stage now repairs slews once more
after hold repair. That run too was stopped before its clock check.

Result
------

==============================  ============  ============  =============================================
Figure                          Sign-off      Limit         Where
==============================  ============  ============  =============================================
setup slack, functional         +91.3 ps      0             slow corner
hold slack                      +8.6 ps       0             fast corner, both modes
setup slack, shift              +232 ps       0             slow corner
clock skew                      38.7 ps       80 ps         sign-off's figure
mean clock arrival              227 ps        \-            ``core_clk``, slow corner
port register skew              26.1 ps       55.6 ps       ``quad_ready``, 0 of 1,475 registers over
clock pin slew (typical)        34.7 ps       60 ps         0 of 11,033 pins over
router markers                  0             0             no opens, no shorts, nothing above M7 or M9
utilization                     59.4%         \-            cells 7,781 um2, macros 6,601 um2
==============================  ============  ============  =============================================

The run ended ``SIGNOFF PARTIAL`` with all five groups passed (placement, routing, slack, clocks, electrical).
The clock check took 18 of the run's 20 minutes.

Our own clock measurement (``make clock-report``) on the same layout gives, over every register and macro clock
pin of ``core_clk``:

=========  ================  ==========  ==================
Corner     Insertion (ps)    Skew (ps)   Sink slew (ps)
=========  ================  ==========  ==================
slow       310               44          46
typical    224               30          35
fast       179               25          31
=========  ================  ==========  ==================

``apb_pclk`` reaches its 90 registers in 75 ps at the slow corner, with 1.8 ps of skew. Both modes give the same
figures. The report was seen to fail, with exit status 1, on two bad inputs: a copy of the settings with the
insertion limit at 300 ps (``insertion 309.8 ps over 300.0 ps``), and a copy of the functional constraints with
``set_max_transition 50 -clock_path`` added (``tree slew 68.0 ps over 50.0 ps at
u_stage_banks.g_bank\[1\].u_read_gate.u_icg/CLK``). ``make clock-report`` then stopped with an error.

What failed or was not checked
------------------------------

* Only the five groups above ran. Equivalence of the final netlist, gate simulation, power and IR drop, the
  grid and macro checks, and DRC and LVS of the GDS were not run.
* The merged GDS keeps the three SRAM types as their LEF abstracts, because the kit has no layout for any of
  them.
* The slowest pin of the tree is the clock pin of a bank's read gate, at 68 ps at the slow corner and 59.5 ps at
  the typical corner. The constraints set no clock-path limit, so this is reported and not held.
* About 7,700 hold buffers were added after the tree, most at the SRAM inputs and on scan paths.
