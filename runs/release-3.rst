release-3: make signoff from a clean checkout, five levels (release 1.2)
========================================================================

A fresh clone of commit b20d691, with ``build/`` a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--release THREADS=10`` (8 threads for the layout, 10 for sign-off) in 111 minutes:
synthesis, the layout to GDS and the views of ``tpf``, the revised kit, the ECO and its views, the 1 GHz speed
grade, ``tpf_b0`` with its placed design proved before routing, the metal-only fix ``tpf_b1`` from ``tpf_b0``'s
final database and the patches of ``eco/``, and the views of both, then the sign-off command with the release bars
and our own checks on each level. All five levels took the release bars. The make target ended with exit 0::

   SIGNOFF PASS tpf: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/layout/final.v
   PASS slvt-share: 0.1% SLVT (48 of 54694 standard cells, LVT 14329, RVT 40317), limit 32%
   PASS xcheck: four-state run of 2606 cycles, BENCH PASS
   PASS clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 23.8 ps
   PASS eco-frozen-list: the except list holds the 249 names of build/eco/split_fanout.txt
   SIGNOFF PASS tpf_eco: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/eco/final.v
   PASS slvt-share: 0.1% SLVT (48 of 54788 standard cells, LVT 14363, RVT 40377), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/eco/final.v, BENCH PASS
   PASS eco-clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 24.6 ps
   PASS banned-cells: 0 banned instances among 54788 standard cells in build/eco/final.v
   PASS kit-compare: 105 Liberty files, 486 banned cells removed ...
   PASS equiv-eco: ECO netlist equivalent to the RTL
   SIGNOFF PASS tpf_1ghz: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/1ghz/layout/final.v
   PASS slvt-share: 5.2% SLVT (2791 of 53567 standard cells, LVT 16705, RVT 34071), limit 32%
   PASS xcheck-netlist: four-state run of 2706 cycles on build/1ghz/layout/final.v, BENCH PASS
   PASS clock-report: tpf_1ghz_shift fast apb_pclk: 102 tree pins, worst slew 23.5 ps
   PASS banned-cells: 0 banned instances among 53567 standard cells in build/1ghz/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   SIGNOFF PASS tpf_b0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11368 flops, seed 1 in build/b0/layout/final.v
   PASS slvt-share: 2.3% SLVT (1227 of 54469 standard cells, LVT 15479, RVT 37763), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/b0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_b0_shift fast apb_pclk: 103 tree pins, worst slew 22.9 ps
   PASS banned-cells: 0 banned instances among 54469 standard cells in build/b0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   PASS spare-report: 580 spares, 48 complete groups, reach 16.8 um (limit 20)
   SIGNOFF PASS tpf_b1: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11368 flops, seed 1 in build/b1/layout/final.v
   PASS slvt-share: 2.3% SLVT (1227 of 54469 standard cells, LVT 15479, RVT 37763), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/b1/layout/final.v, BENCH PASS
   PASS b1-clock-report: tpf_b0_shift fast apb_pclk: 103 tree pins, worst slew 22.9 ps
   PASS banned-cells: 0 banned instances among 54469 standard cells in build/b1/layout/final.v
   PASS b1-equiv-final: RTL to resynthesized netlist and fixed netlist to resynthesized netlist: both EQUIVALENT
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   PASS spare-use: 54 spares used in 20 groups, 477 left

The record check passed on all five levels, and the faults check passed five of five on ``tpf``, two of two on
``tpf_eco`` and ``tpf_1ghz``, and three of three on ``tpf_b0`` and ``tpf_b1``. ``rebuilt`` passed on every level:
the committed LEF and Liberty equal the views just built. The lock check is not applicable in the clone, because
the locked files are compared with a folder beside the project that the clone does not have. In the working
checkout it passed in runs b0-1 and b1-1 (``lock 3 of 3 items passed``).

Released levels unchanged
-------------------------

The files that this run built, compared by SHA-1 with the build of release 1.1 (run release-2) on the same
machine, and the revision B levels with the builds of runs b0-1 and b1-1:

==========================  ==========================================  =====================
File                        SHA-1                                       Compared with
==========================  ==========================================  =====================
tpf, synthesized netlist    42136406134a69ce9acf4aa6f318d569af550c82    release-2, same
tpf, final DEF              8834bc338633072c6c7ed2ae00aa86367fc325da    release-2, same
tpf_eco, final DEF          41ce4af47692fab1b45a1a2fbb7f7ce3c0cfa323    release-2, same
tpf_eco, netlist            978edc780f77f365754a620ce8499ba00f446998    release-2, same
tpf_1ghz, synthesized       0db08a40d0e2e567be305b2cdb9d6cdb321a89ef    release-2, same
tpf_1ghz, final DEF         978d906e83c87a673c2f7529f9135efb26c0ff2c    release-2, same
tpf_b0, synthesized         42136406134a69ce9acf4aa6f318d569af550c82    b0-1, same
tpf_b0, final DEF           74676c512b8d80c9c689dc3262c6f01ee95a487b    b0-1, same
tpf_b1, synthesized         ca7152bb7fb76fc5dec188e75d05aef256e00379    b1-1, same
tpf_b1, final DEF           e64188b69ae2c83e98374fd0784e88f9f32f7c14    b1-1, same
tpf_b1, netlist             a76b502902b9605e5c3069771048687c186470e3    b1-1, same
==========================  ==========================================  =====================

``tpf_b0``'s synthesized netlist is tpf's: synthesis on the revised kit gives the same netlist, since tpf's
synthesis already bars the cells of fractional drive that the kit update removes.

Figures
-------

=======================  ==============  ==============  ==============  ==============  ==============
Figure                   tpf             tpf_eco         tpf_1ghz        tpf_b0          tpf_b1
=======================  ==============  ==============  ==============  ==============  ==============
Clock                    900 MHz         900 MHz         1 GHz           900 MHz         900 MHz
Setup slack, SS          +30.9 ps        +23.0 ps        +21.5 ps        +29.9 ps        +29.9 ps
Hold slack               +10.8 ps        +10.8 ps        +10.8 ps        +11.1 ps        +11.1 ps
Static drop              0.93%           0.93%           1.03%           0.93%           0.93%
Power at the workload    77.7 mW         78.1 mW         86.6 mW         78.1 mW         78.2 mW
=======================  ==============  ==============  ==============  ==============  ==============

The record check compared this run's main figures with ``runs/signoff.csv`` within 2% on every level (38 of 38
items each). Slack, power and drop rest on the SRAMs' typical-only views and are estimates.
