Runs
====

Every run is on the three-lane netlist (38,780 synthesized cells) in the block's floorplan. Timing is at the slow
corner for setup and over both corners for hold, with the figures of the step named. WNS and hold are in ps,
area in um2 of standard cells and macros without fill. A record (.rst) of the same name explains each run that
decided something.

=========  ================  =======  =====  ========  ===========  ==========  ========  =========================================
Run        Stage reached     WNS      TNS    Hold WNS  Overflow     Router      Area      Note
                                                                    markers
=========  ================  =======  =====  ========  ===========  ==========  ========  =========================================
synth-1    synthesis         +2       0      \-        \-           \-          12,456    estimate of the layout by synthesis
place-1    placement         +54.4    0      \-        0            \-          13,874    estimated parasitics, 57% utilization
cts-1      clock tree        +32.0    0      +12.3     \-           \-          \-        one tree per net, 274 ps of skew
cts-1      routed            +46.2    0      +7.1      0            94          14,325    balanced tree, macros on a shared leaf
cts-1      routed            +45.1    0      +2.7      0            94          14,325    a buffer per macro, 35 ps of skew
route-1    detailed route    \-       \-     \-        0            not routed  \-        1,794 macro pins off the M4 tracks
route-1    detailed route    \-       \-     \-        0            262         \-        dense macro pins entered from M5
route-1    final             +100.2   0      +4.7      0            6           \-        tags one track apart, still too near
route-1    final             +49.8    0      -0.2      0            0           \-        tags two tracks apart, clean
route-1    final             +59.9    0      +8.9      0            0           \-        hold margin 10 ps
signoff-1  final             +41.8    0      +9.9      0            0           14,268    shift mode repaired, scan_en tree shrunk
signoff-1  final             +71.0    0      +10.3     0            0           14,281    scan_en tree kept, sign-off passes
signoff-1  final             +32.4    0      +6.3      0            0           14,448    flops LVT, one slew over after hold
signoff-1  final             +79.6    0      +7.2      0            0           14,492    sign-off: +91.3 setup, +8.6 hold, passes
signoff-2  final             +40.1    0      +7.9      0            0           14,532    full sign-off; IR drop and mode-tree slew fail
signoff-3  final             +46.0    0      +1.2      0            0           \-        mode-port trees repaired; electrical passes
=========  ================  =======  =====  ========  ===========  ==========  ========  =========================================
