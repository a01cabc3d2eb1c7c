grid-1: power grid from a drop budget
=====================================

Runs signoff-2 to signoff-5 failed the static drop check at 19.5% on VDD and 17.4% on VSS, against 2%. We
split that drop level by level with ``flow/ir_split.py``, which rebuilds node voltages from sign-off's segment
currents (``ir/NET.current.csv``) and matches sign-off's pin voltages to within a few millivolts.

Where the drop went
-------------------

The worst path of each sink, in mV, from the M9 pins down (signoff-5's layout, VDD):

=====================  =============  =============  =============  ======================
Level                  Bank 3         Register file  Worst tag      Worst cells (x 40-50,
                                                                    y 100-110 um)
=====================  =============  =============  =============  ======================
V8, M8                 3.3            0.1            3.6            0.1
V7, M7                 48.1           10.4           22.5           0.4
V6                     11.6           9.5            2.4            0.1
M6                     71.1           87.1           5.5            0.2
V5, M5                 3.8            23.9           3.2            0.1
V4, M4 pin             1.6            6.6            4.0            0.1
V1 to V3, rails        \-             7.7            \-             30.5
Rebuilt (sign-off)     139.6 (136.3)  145.5 (135.0)  41.2 (42.1)    31.5 (39.5)
=====================  =============  =============  =============  ======================

The split follows the path with the least summed drop, so where paths run side by side it can give one level
what another carries. M7 stood 21.6 um apart per net, so bank 3 and the register file had no M7 strap of their net over them. Each
fed its whole current (10.8 and 10.0 mA) along one macro-grid M6 strap into a single V6 array of six cuts at
the macro's edge. The standard cells lost their drop in the 0.018 um rails, which ran up to 10.8 um to an M5
strap. VSS showed the same pattern (111.0 and 121.5 mV).

Grids tried
-----------

Each grid was judged on signoff-5's placement with ``make grid-trial``: the layout tool's drop analysis, at
sign-off's sheet and cut resistances (M8 and M9 included) and signoff-5's instance powers with the fixed
macro powers added, then global routing. Only the grid changed between trials.

=====  =================================================================  ===========  ===========  =========  ===========
Trial  Grid                                                               VDD drop     VSS drop     Overflow   Wire length
=====  =================================================================  ===========  ===========  =========  ===========
t0     signoff-5's: M5 0.12 and M6 0.288 every 10.8 um, M7 0.544,          47.6%        44.3%        0          461,985 um
       M8 and M9 1.6 every 21.6 um
t1     M7 0.288 every 5.4 um, M8 1.6 every 5.4 um, M9 2.0 every 10.8 um    1.56%        1.49%        0          462,432 um
t2     t1, with M5 0.216 and M6 0.288 every 5.4 um                         0.83%        0.66%        0          464,279 um
t3     t1, with M5 0.312 and M6 0.416 every 10.8 um                        1.17%        1.10%        0          467,209 um
=====  =================================================================  ===========  ===========  =========  ===========

The trial reads t0 worse than sign-off read the routed layout at bank 3 and the register file (333 mV against
136 mV), because those macros hung on a few V6 cuts whose count differed between the two databases. At every
other macro and at the cells the two agreed within 1 mV. Under t1, the worst cells sat in the east strip and
drew 0.5 mA through single V5 connections of the 10.8 um row grid. t2 halves the rail and M5 runs and was
kept. It takes 9% of the M5 tracks and 6% of M6 and M7 for supply, where global routing used 13%, 18% and 10%
of them.

Sign-off on the routed t2 layout
--------------------------------

The flow ran to GDS with the t2 grid (``build/layout-g2``, the same netlist as signoff-5), and detailed
routing ended with no violation. ``signoff run --only power,ir,grid,routing,drc`` passed everything but the
stale pending row::

   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   pass drop/VDD: 0.92729 % (at most 2), 6.49 mV at u_stage_tags.g_way[2].u_prefetch_tag.u_macro (44.917, 81.216)
   pass drop/VSS: 0.78443 % (at most 2), 5.49 mV at u_stage_tags.g_way[3].u_prefetch_tag.u_macro (44.917, 86.928)

The trial read 0.83% and 0.66% on the placed design, so sign-off reads about 0.7 mV more. The split of the new
worst paths, in mV:

=====================  ===========  =============  ===========  ===========
Level                  Bank 2       Register file  Worst tag    Worst cells
=====================  ===========  =============  ===========  ===========
V8, M8                 0.1          0.3            0.7          0.0
V7, M7                 0.0          0.9            1.6          0.0
V6, M6                 0.2          0.9            1.2          0.0
V5, M5                 0.1          0.7            0.2          0.9
V4, M4 pin             0.7          0.9            3.5          0.6
V2, V3, rails          \-           \-             \-           1.7
Rebuilt (sign-off)     1.0 (0.9)    3.7 (3.0)      7.1 (6.5)    3.2 (3.1)
=====================  ===========  =============  ===========  ===========

Half of a tag's drop is now in its own M4 pins, which the grid can't widen. The pending row ``tpf:ir`` was
removed. Not checked in this run: timing, scan and the other groups, which the next full sign-off covers.
