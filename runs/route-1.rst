route-1: first routing of the full block
========================================

This run took the clock-tree database through global and detailed routing (``make route``) and to the final
database with fill (``make finish``). Detailed routing did not close at first, and every cause lay in the
floorplan or the power grid, at the tag macros and the register file.

Global route
------------

Global routing reached no overflow after four extra rounds, with about 15% of the M2 to M7 tracks in use. The
tightest spot is the east strip beside B3, where the dmd_rsp output registers sit::

   [INFO GRT-9038] Overflow of the first routes: 12112 tracks on 3654 gcell edges, 3654 edges short of tracks.
   [INFO GRT-9038] Overflow: 563 tracks on 561 gcell edges, 561 edges short of tracks.
   Total          4182837        639432           15.29%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (149.3, 34.2) (151.6, 36.5) um: 120% of what detailed routing can fill

Repair on global-route parasitics took the slow-corner setup slack from +22.8 to +70.4 ps and hold from -3.0 to
+10.0 ps in both modes, so the design went on to detailed routing.

Detailed route
--------------

* Macro pins off the tracks. The router stopped with DRT-0073: all 1,794 signal pins of the tag macros, the
  register file and the banks lay between M4 tracks, because the macros were placed on the row grid. The
  floorplan now moves each macro by less than one track pitch so that its pins sit on the M4 tracks.
* Pins entered from above. The tag macros and the register file have a pin on every M4 track, and an M5 track
  crossed each pin, so the router dropped a via onto it. The via's M4 reached into the macro and broke spacing
  and end-of-line rules against the macro's obstruction and its M4 supply pins (262 markers). These macros now
  also move sideways, so that their pins lie between two M5 tracks and are entered along M4.
* Duplicate supply vias. Where an M6 strap ends under an M7 strap, the grid generator put a one-row V6 array on
  each edge of the strap inside the full array, 8 nm from its cuts (88 cut spacing markers, at x = 49.5 and
  157.5 um). The power grid step now removes every via array that lies inside another of its net.
* Abutted tags. The lowest pin of a tag lies 36 nm above the macro's edge, nearer to the obstruction of the tag
  below than the 72 nm that wide metal needs (6 markers). With one track between the tags, the two obstructions
  were too close to each other. The tags in each column now stand two M4 tracks (0.096 um) apart.

Hold moved by up to 6 ps between global-route estimates and extraction, and one scan input ended at -0.2 ps. The
hold margin is now 10 ps, and repair_design runs ahead of the timing repairs, so that it cannot undo hold cells.
It runs once more after hold repair, because sign-off later found one hold cell behind a slow edge (349 ps
against 320 ps).

Figures
-------

======================================  ============  ========  ==========  ============
Run                                     Router        WNS (ps)  Hold (ps)   Area (um2)
                                        markers
======================================  ============  ========  ==========  ============
macros on the row grid                  not routed    \-        \-          \-
pins on M4 tracks                       262           \-        \-          \-
pins between M5 tracks                  94            +45.1     +2.7        14,325
tags one track apart, vias removed      6             +100.2    +4.7        \-
tags two tracks apart                   0             +49.8     -0.2        \-
hold margin 10 ps, repair_design first  0             +59.9     +8.9        \-
both modes repaired                     0             +41.8     +9.9        14,268
final (flops LVT, two trunk buffers)    0             +79.6     +7.2        14,492
======================================  ============  ========  ==========  ============

WNS and hold are extracted, over both corners (and both modes in the last two rows). Area is the standard-cell and
macro area without fill, 59% of the core. The routed design has 0 antenna violations (ASAP7 has no antenna
rules, so this is trivially met), 0 overflow and 467,900 um of global-route wire. Setup slack moved between +42
and +100 ps from run to run with small changes upstream of routing, so it reads as a band rather than a trend.

What failed or was not checked
------------------------------

* The floorplan check now allows the banks and the register file one M4 track pitch off the core edge, and the
  tags a gap of two tracks. The plan describes the tag columns as abutted.
* No DRC deck ran on the GDS. The router's own checker and sign-off's routing check are clean.
