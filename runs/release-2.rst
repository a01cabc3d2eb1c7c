release-2: make signoff from a clean checkout, three levels (release 1.1)
=========================================================================

A fresh clone of commit 1c7441d, with ``build/`` a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--release`` (8 threads for the layout, 10 for sign-off) in 63 minutes: synthesis,
the layout to GDS and the views of ``tpf``, the revised kit, the ECO and its views, the 1 GHz speed grade from
synthesis to GDS and its views, then the sign-off command with the release bars and our own checks on each level.
The speed grade passed, so it took the release bars as well. The make target ended with exit 0::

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

The record check passed on all three levels, and the faults check passed five of five on ``tpf``, two of two on
``tpf_eco`` and two of two on ``tpf_1ghz``. The lock check is not applicable in the clone, because the locked
files are compared with a folder beside the project that the clone does not have. In the working checkout it
passed in run 1ghz-1 (``lock 3 of 3 items passed``).

Release 1.0 unchanged
---------------------

The files that this run built, compared by SHA-1 with the build of release 1.0 (commit 38b2361, run release-1)
on the same machine, and the speed grade with run 1ghz-1:

==========================  ==========================================  =====================
File                        SHA-1                                       Compared with
==========================  ==========================================  =====================
tpf, synthesized netlist    42136406134a69ce9acf4aa6f318d569af550c82    release-1, same
tpf, final DEF              8834bc338633072c6c7ed2ae00aa86367fc325da    release-1, same
tpf_eco, final DEF          41ce4af47692fab1b45a1a2fbb7f7ce3c0cfa323    release-1, same
tpf_eco, netlist            978edc780f77f365754a620ce8499ba00f446998    release-1, same
tpf_1ghz, synthesized       0db08a40d0e2e567be305b2cdb9d6cdb321a89ef    1ghz-1, same
tpf_1ghz, final DEF         978d906e83c87a673c2f7529f9135efb26c0ff2c    1ghz-1, same
==========================  ==========================================  =====================

The LEF and Liberty views of all three levels equal the committed ones (``rebuilt`` passed on each).

Figures
-------

=======================  ==============  ==============  ==============
Figure                   tpf             tpf_eco         tpf_1ghz
=======================  ==============  ==============  ==============
Clock                    900 MHz         900 MHz         1 GHz
Setup slack, SS          +30.9 ps        +23.0 ps        +21.5 ps
Hold slack               +10.8 ps        +10.8 ps        +10.8 ps
Static drop VDD / VSS    0.93% / 0.78%   0.93% / 0.78%   1.03% / 0.87%
Power at the workload    77.7 mW         78.1 mW         86.6 mW
=======================  ==============  ==============  ==============

Sign-off's power by part (``make power-split`` on this run's reports):

==========  ==========  ==========  ==========
mW                 tpf     tpf_eco    tpf_1ghz
==========  ==========  ==========  ==========
clock tree        3.43        3.52        3.90
registers         7.74        7.77        8.59
logic             3.79        4.04        4.54
macros           62.73       62.78       69.54
total            77.69       78.10       86.57
==========  ==========  ==========  ==========

The speed grade's drop is taken at the macro powers scaled to 1 GHz. Slack, power and drop rest on the SRAMs'
typical-only views and are estimates.
