Runs
====

Every run is on the three-lane netlist in the block's floorplan (38,780 synthesized cells up to signoff-5, 41,254
with the reset bypass cells of signoff-6). Timing is at the slow corner for setup and over both corners for hold,
with the figures of the step named. WNS and hold are in ps, area in um2 of standard cells and macros without fill.
A record (.rst) of the same name explains each run that decided something.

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
signoff-4  final             +54.1    0      +2.8      0            0           14,535    make signoff from a clean checkout; ir open
signoff-5  final             +54.1    0      +2.8      0            0           14,535    clean checkout after recording: OPEN, ir only
grid-1     placement         \-       \-     \-        0            \-          \-        four grids on signoff-5's placement, t2 kept
grid-1     final             +31.9    0      +7.0      0            0           \-        t2 grid routed; sign-off drop 0.93%
signoff-6  final             +30.9    0      +10.8     0            0           14,713    new grid, reset bypass cell, extracted hold
eco-1      ECO, final        +23.0    0      +10.8     0            0           14,733    revised kit, 0 banned cells, 94 cells added
release-1  clean clone       +30.9    0      +10.8     0            0           14,713    make signoff --release: both levels pass
plan-1ghz  routed, 1 GHz     -107.2   \-     \-        \-           \-          \-        signoff-6 at 1 GHz, revised kit, TNS -17.5 ns
1ghz-1     placement         +35.4    0      \-        0            \-          14,106    tpf_1ghz: synthesis at 1 GHz, SLVT in repair
1ghz-1     final             +21.5    0      +10.8     0            0           \-        sign-off of tpf_1ghz passes, 5.2% SLVT
release-2  clean clone       +21.5    0      +10.8     0            0           \-        make signoff --release: three levels pass
b0-1       placement         +24.0    0      \-        0            \-          \-        tpf_b0: 580 spares placed, placed design proved
b0-1       final             +29.9    0      +11.1     0            0           14,742    sign-off of tpf_b0 passes, reach 16.8 um
b1-1       fix, attempt 1    -126.5   -127   +11.8     \-           0           \-        tpf_b1: spares by nearest one, slew faults
b1-1       fix, attempt 4    +21.3    0      +11.8     \-           0           \-        timing met, stored confidence lost
b1-1       fix, attempt 5    +29.9    0      +11.1     \-           0           14,742    sign-off of tpf_b1; 0 cells changed
release-3  clean clone       +29.9    0      +11.1     0            0           \-        make signoff --release: five levels pass
c0-1       placement         +46.3    0      \-        0            \-          \-        tpf_c0: 21,630 um2 die, 68% placed, peaks as b0
c0-1       final             +62.8    0      +11.5     0            0           14,756    sign-off of tpf_c0 passes, 70.8% routed
release-4  clean clone       +62.8    0      +11.5     0            0           \-        make signoff --release: six levels pass
d0-1       placement         +20.0    0      \-        0            \-          \-        tpf_d0: 38,614 um2 die, 52% start, corner cut
d0-1       clock tree        +26.9    0      +10.0     \-           \-          \-        eighth tree, SLVT: 358 ps estimated, 334 routed
d0-1       final             +104.5   0      +12.5     0            0           21,744    sign-off of tpf_d0 passes after an ECO stage
release-5  clean clone       +104.5   0      +12.5     0            0           \-        seven levels: five pass, disk full at c0 and d0
release-6  clean clone       +104.5   0      +12.5     0            0           \-        make signoff --release: seven levels pass
e0-1       placement         +31.6    0      \-        0            \-          \-        tpf_e0: 47 more gates, placed and proved
e0-1       clock tree        +25.0    0      +10.0     \-           \-          \-        348 ps estimated (c0: 337), no leaf pads
e0-1       final             +36.2    0      +10.3     0            0           14,793    tpf_e0 passes: 12.10 mW of standard cells
release-7  clean clone       +36.2    0      +10.3     0            0           \-        make signoff --release: eight levels pass
err-1      flow, tpf         +32.3    0      +11.3     \-           \-          \-        error bit without reset; the pin placer moved pins
err-1      final, tpf        +49.6    0      +12.4     0            0           14,662    released pins kept; LEF equal to the released one
err-1      ECO, final        +38.2    0      +10.1     0            0           14,678    tpf_eco: 7 router markers cleared, 3 cells moved
err-1      final, 1 GHz      +13.2    0      +7.9      0            0           14,719    tpf_1ghz from the changed RTL
err-1      final, b0         +29.8    0      +9.4      0            0           14,778    tpf_b0 from the changed RTL
err-1      fix, b1           +29.7    0      +9.4      0            0           14,778    tpf_b1: 50 spares, 0 cells changed
err-1      final, c0         +38.1    0      +7.8      0            0           14,764    tpf_c0 from the changed RTL
err-1      final, d0         +29.7    0      +12.3     0            0           21,684    tpf_d0 in its released outline
err-1      final, e0         +59.0    0      +11.3     0            0           14,775    tpf_e0: 12.18 mW of standard cells
release-8  clean clone       +59.0    0      +11.3     0            0           \-        make signoff --release: eight levels pass
=========  ================  =======  =====  ========  ===========  ==========  ========  =========================================

The picture ``final.png`` beside this table is generated by ``flow/floorplan_picture.py`` (``make picture``) from
the final DEF of run err-1. It shows the standard cells, the macros and the signal pins, without wires.

The picture ``1ghz-final.png`` is drawn the same way (``make 1ghz-picture``) from the final DEF of run err-1.

The picture ``b0-spares.png`` is drawn the same way (``make b0-picture``) from the final DEF of run err-1, with
each spare group marked by a green square.

The picture ``c0-final.png`` is drawn the same way (``make c0-picture``) from the final DEF of run err-1, at the
scale of ``final.png``. The maps ``c0-place-congestion.png`` and ``b0-place-congestion.png`` are drawn by
``flow/congestion_map.py`` (``make c0-place-congestion``, ``make b0-place-congestion``) from the global route of
the placed designs of runs c0-1 and b0-1.

The picture ``d0-final.png`` is drawn the same way (``make d0-picture``) from the final DEF of run err-1, at the
scale of ``final.png``, and the map ``d0-place-congestion.png`` by ``make d0-place-congestion`` from the global
route of its first placement.

The picture ``e0-final.png`` is drawn the same way (``make e0-picture``) from the final DEF of run err-1, at the
scale of ``final.png``.
