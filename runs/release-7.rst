release-7: make signoff from a clean checkout, eight levels (release 1.5)
=========================================================================

A fresh clone of commit 3df9936, with ``build/`` a link to an empty folder on a disk with 59 GB free, ran
``make signoff SIGNOFF_FLAGS=--release THREADS=14`` (8 threads for the layout, 14 for sign-off) from 08:14 to 11:51 UTC,
12,973 s: synthesis, the layout to GDS and the views of ``tpf``, the revised kit, the ECO and its views, the
1 GHz speed grade, ``tpf_b0``, ``tpf_c0`` and ``tpf_e0`` with their placed designs proved before routing, the
metal-only fix ``tpf_b1``, ``tpf_d0`` and ``tpf_e0`` with their ECO stages (``tpf_e0`` after its sizing stage), and
the views of each, then the sign-off command with the release bars and our own checks on each level. CI (run ci-7)
and a function check of ``tpf_e0`` shared the machine for the first 80 minutes. Excerpt of the log (times and
long lines cut)::

   SIGNOFF PASS tpf: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/layout/final.v
   PASS slvt-share: 0.1% SLVT (48 of 54694 standard cells, LVT 14329, RVT 40317), limit 32%
   PASS xcheck: four-state run of 2606 cycles, BENCH PASS
   PASS clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 23.8 ps (clkbuf_0_apb_pclk/A), no clock-path ...
   PASS eco-frozen-list: the except list holds the 249 names of build/eco/split_fanout.txt
   SIGNOFF PASS tpf_eco: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/eco/final.v
   PASS slvt-share: 0.1% SLVT (48 of 54788 standard cells, LVT 14363, RVT 40377), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/eco/final.v, BENCH PASS
   PASS eco-clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 24.6 ps (clkbuf_0_apb_pclk/A), no clock- ...
   PASS banned-cells: 0 banned instances among 54788 standard cells in build/eco/final.v
   PASS kit-compare: 105 Liberty files, 486 banned cells removed (SLVT clock gates 30, SLVT flops 54, SLVT latches 18 ...
   PASS equiv-eco: ECO netlist equivalent to the RTL
   SIGNOFF PASS tpf_1ghz: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/1ghz/layout/final.v
   PASS slvt-share: 5.2% SLVT (2791 of 53567 standard cells, LVT 16705, RVT 34071), limit 32%
   PASS xcheck-netlist: four-state run of 2706 cycles on build/1ghz/layout/final.v, BENCH PASS
   PASS clock-report: tpf_1ghz_shift fast apb_pclk: 102 tree pins, worst slew 23.5 ps (clkbuf_0_apb_pclk/A), no clock ...
   PASS banned-cells: 0 banned instances among 53567 standard cells in build/1ghz/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   SIGNOFF PASS tpf_b0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11368 flops, seed 1 in build/b0/layout/final.v
   PASS slvt-share: 2.3% SLVT (1227 of 54469 standard cells, LVT 15479, RVT 37763), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/b0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_b0_shift fast apb_pclk: 103 tree pins, worst slew 22.9 ps (clkbuf_0_apb_pclk/A), no clock-p ...
   PASS banned-cells: 0 banned instances among 54469 standard cells in build/b0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   PASS spare-report: 580 spares, 48 complete groups, reach 16.8 um (limit 20)
   SIGNOFF PASS tpf_b1: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11368 flops, seed 1 in build/b1/layout/final.v
   PASS slvt-share: 2.3% SLVT (1227 of 54469 standard cells, LVT 15479, RVT 37763), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/b1/layout/final.v, BENCH PASS
   PASS b1-clock-report: tpf_b0_shift fast apb_pclk: 103 tree pins, worst slew 22.9 ps (clkbuf_0_apb_pclk/A), no cloc ...
   PASS banned-cells: 0 banned instances among 54469 standard cells in build/b1/layout/final.v
   PASS b1-equiv-final: RTL to resynthesized netlist and fixed netlist to resynthesized netlist: both EQUIVALENT
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   PASS spare-use: 54 spares used in 20 groups, 477 left
   SIGNOFF PASS tpf_c0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11372 flops, seed 1 in build/c0/layout/final.v
   PASS slvt-share: 4.5% SLVT (2427 of 54479 standard cells, LVT 16234, RVT 35818), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/c0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_c0_shift fast apb_pclk: 105 tree pins, worst slew 20.5 ps (clkbuf_0_apb_pclk/A), no clock-p ...
   PASS banned-cells: 0 banned instances among 54479 standard cells in build/c0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS floorplan-rules: build/c0/layout/place.def
   PASS spare-report: 628 spares, 48 complete groups, reach 15.6 um (limit 20)
   SIGNOFF PASS tpf_d0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11864 flops, seed 1 in build/d0/layout/final.v
   PASS slvt-share: 6.1% SLVT (3784 of 61588 standard cells, LVT 15672, RVT 42132), limit 32%
   PASS xcheck-netlist: four-state run of 2615 cycles on build/d0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_d0_shift fast apb_pclk: 101 tree pins, worst slew 32.8 ps (clkbuf_0_apb_pclk/A), no clock-p ...
   PASS banned-cells: 0 banned instances among 61588 standard cells in build/d0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS floorplan-rules: build/d0/layout/place.def
   PASS spare-report: 1148 spares, 88 complete groups, reach 15.5 um (limit 20)
   SIGNOFF PASS tpf_e0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11372 flops, seed 1 in build/e0/layout/final.v
   PASS slvt-share: 3.9% SLVT (2132 of 54987 standard cells, LVT 16549, RVT 36306), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/e0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_e0_shift fast apb_pclk: 101 tree pins, worst slew 20.2 ps (clkbuf_0_apb_pclk/A), no clock-p ...
   PASS banned-cells: 0 banned instances among 54987 standard cells in build/e0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS floorplan-rules: build/e0/layout/place.def
   PASS spare-report: 628 spares, 48 complete groups, reach 15.6 um (limit 20)
   PASS e0-equiv-units: PASS e0-equiv-units: 5 units of build/e0/src equivalent to revision B1's
   PASS e0-lockstep: PASS lockstep b1 against e0: 15 of 15 runs equal at every port and edge, 8 s

Sign-off figures of this run, from each level's report: setup and hold slack (worst over modes and corners) and
faults caught by the own checks' [[fault]] entries.

==========  ===========  ==========  ===========  =========  ========
Level       Setup (ps)   Hold (ps)   Faults       Release    Verdict
==========  ===========  ==========  ===========  =========  ========
tpf         +30.9        +10.8       5 of 5       true       PASS
tpf_eco     +23.0        +10.8       2 of 2       true       PASS
tpf_1ghz    +21.5        +10.8       2 of 2       true       PASS
tpf_b0      +29.9        +11.1       3 of 3       true       PASS
tpf_b1      +29.9        +11.1       3 of 3       true       PASS
tpf_c0      +62.8        +11.5       8 of 8       true       PASS
tpf_d0      +104.5       +12.5       9 of 9       true       PASS
tpf_e0      +36.2        +10.3       9 of 9       true       PASS
==========  ===========  ==========  ===========  =========  ========

Hashes
------

The netlists and final DEFs of the seven released levels against release-6's SHA-1s, and ``tpf_e0``'s against
run e0-1's (first eight hex digits):

======================================  ==========  ======================  ==========
File                                    This run    release-6 or e0-1       Same
======================================  ==========  ======================  ==========
tpf ``synth/tpf.v``                     42136406    42136406 (release-6)    yes
tpf ``layout/final.def``                8834bc33    8834bc33 (release-6)    yes
tpf ``layout/final.v``                  62dce4ed    62dce4ed (release-6)    yes
tpf_eco ``eco/final.def``               41ce4af4    41ce4af4 (release-6)    yes
tpf_eco ``eco/final.v``                 978edc78    978edc78 (release-6)    yes
tpf_1ghz ``1ghz/synth/tpf.v``           0db08a40    0db08a40 (release-6)    yes
tpf_1ghz ``1ghz/layout/final.def``      978d906e    978d906e (release-6)    yes
tpf_1ghz ``1ghz/layout/final.v``        e7122f61    e7122f61 (release-6)    yes
tpf_b0 ``b0/synth/tpf.v``               42136406    42136406 (release-6)    yes
tpf_b0 ``b0/layout/final.def``          74676c51    74676c51 (release-6)    yes
tpf_b0 ``b0/layout/final.v``            c514f270    c514f270 (release-6)    yes
tpf_b1 ``b1/synth/tpf.v``               ca7152bb    ca7152bb (release-6)    yes
tpf_b1 ``b1/layout/final.def``          e64188b6    e64188b6 (release-6)    yes
tpf_b1 ``b1/layout/final.v``            a76b5029    a76b5029 (release-6)    yes
tpf_c0 ``c0/synth/tpf.v``               ca7152bb    ca7152bb (release-6)    yes
tpf_c0 ``c0/layout/final.def``          63e3ce9e    63e3ce9e (release-6)    yes
tpf_c0 ``c0/layout/final.v``            81993b3f    81993b3f (release-6)    yes
tpf_d0 ``d0/synth/tpf.v``               f0de2f35    f0de2f35 (release-6)    yes
tpf_d0 ``d0/layout/final.def``          16e98338    16e98338 (release-6)    yes
tpf_d0 ``d0/layout/final.v``            0fc6b422    0fc6b422 (release-6)    yes
tpf_e0 ``e0/synth/tpf.v``               b412ea1d    b412ea1d (e0-1)         yes
tpf_e0 ``e0/layout/final.def``          3ed81545    3ed81545 (e0-1)         yes
tpf_e0 ``e0/layout/final.v``            8bad0bb1    8bad0bb1 (e0-1)         yes
======================================  ==========  ======================  ==========

Every report says ``"release": true`` and lists no check as not run. ``tpf_e0`` passed 31 checks here against 32
in run e0-1, since the lock check is not applicable in a clone. The make target ended without an
error, and every own check passed on every level (the excerpt above). The lock check is not applicable in a clone
without the locked files beside it; in the working checkout ``signoff run signoff/LEVEL.toml --only lock`` passed 3
of 3 for each of the eight levels after this run. The free space read 33 to 59 GB during the run.

Open
----

Nothing stands in ``tb/pending`` or ``signoff/pending``. The limits of revision E that the README lists stand as
they were at run e0-1; the extra bench of ``tpf_e0`` and the own enable mutant check came after commit 3df9936
and are not part of this run.
