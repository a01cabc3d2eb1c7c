release-1: make signoff from a clean checkout, both levels
==========================================================

A fresh clone of commit 38b2361, with ``build/`` a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--release`` (8 threads) in 43 minutes: synthesis, the layout to GDS, the views,
the revised kit, the ECO and its views, then the sign-off command with the release bars and our own checks on
the frozen block and on the ECO. The make target ended with exit 0::

   SIGNOFF PASS tpf: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/layout/final.v
   PASS slvt-share: 0.1% SLVT (48 of 54694 standard cells, LVT 14329, RVT 40317), limit 32%
   PASS xcheck: four-state run of 2606 cycles, BENCH PASS
   PASS clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 23.8 ps
   PASS eco-frozen-list: the except list holds the 249 names of build/eco/split_fanout.txt
   SIGNOFF PASS tpf_eco: 30 passed; not applicable: lock, antenna, levels, faults
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/eco/final.v
   PASS slvt-share: 0.1% SLVT (48 of 54788 standard cells, LVT 14363, RVT 40377), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/eco/final.v, BENCH PASS
   PASS eco-clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 24.6 ps
   PASS banned-cells: 0 banned instances among 54788 standard cells in build/eco/final.v
   PASS kit-compare: 105 Liberty files, 486 banned cells removed ...
   PASS equiv-eco: ECO netlist equivalent to the RTL

The record check passed on both levels: every main figure lay within 2% of ``runs/signoff.csv``, and the
figures equal those of signoff-6 and eco-1 to the last digit (setup +30.9 and +23.0 ps, hold +10.8 ps on both,
drop 0.93%, power 77.7 and 78.1 mW, 54,694 and 54,788 cells).

The lock check is not applicable in the clone, because the locked files are compared with a folder beside the
project that the clone does not have. In the working checkout it passed in signoff-6 and eco-1 (``lock 2 of 2
items passed``). The ECO level lists no fault of its own; the frozen level's five faults passed.
