release-4: make signoff from a clean checkout, six levels (release 1.3)
=======================================================================

A fresh clone of commit a2f9cf7, with ``build/`` a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--release THREADS=10`` (8 threads for the layout, 10 for sign-off) in 120 minutes:
synthesis, the layout to GDS and the views of ``tpf``, the revised kit, the ECO and its views, the 1 GHz speed
grade, ``tpf_b0`` with its placed design proved before routing, the metal-only fix ``tpf_b1``, ``tpf_c0`` with its
placed design proved before routing, and the views of each, then the sign-off command with the release bars and
our own checks on each level. All six levels took the release bars, with every own check passing on each. The
make target ended with exit 0::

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
   SIGNOFF PASS tpf_c0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11372 flops, seed 1 in build/c0/layout/final.v
   PASS slvt-share: 4.5% SLVT (2427 of 54479 standard cells, LVT 16234, RVT 35818), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/c0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_c0_shift fast apb_pclk: 105 tree pins, worst slew 20.5 ps
   PASS banned-cells: 0 banned instances among 54479 standard cells in build/c0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS floorplan-rules: build/c0/layout/place.def
   PASS spare-report: 628 spares, 48 complete groups, reach 15.6 um (limit 20)

Each level's sign-off also passed its record check (38 of 38 figures within 2% of ``runs/signoff.csv``), its
``rebuilt`` check (committed LEF and Liberty equal to the ones just built) and its faults: 5 at ``tpf``, 2 at
``tpf_eco`` and ``tpf_1ghz``, 3 at ``tpf_b0`` and ``tpf_b1``, and 8 at ``tpf_c0``. The lock check is not
applicable in a clone without the locked files beside it; it passed in the working checkout (run c0-1). The goals
check of ``tpf_c0`` passed the die area (21,629.7 um2, at most 21,650) and the throughput.

Earlier attempts
----------------

* From commit 2d56b27: stopped by us after the layouts were built, to take in the four faults of ``tpf_c0`` that
  commit d7fdf6c added, so that the release would run them.
* From commit d7fdf6c: ``tpf`` failed its faults check, 4 of 5::

     ERROR faults       4 of 5 items passed, 30 s
             error bank_in_channel: the command prints 'bank channel' without the fault too

  The floorplan rules check had gained a line of channel widths for revision C, and the fault of a bank moved
  into its channel is known by the words ``bank channel`` of its failure. The line was reworded (commit a2f9cf7),
  the faults check passed 5 of 5 at ``tpf``, 3 of 3 at ``tpf_b0`` and 8 of 8 at ``tpf_c0`` in the working
  checkout, and the run was stopped and started again from a clean clone. Every other check of ``tpf`` had
  passed in that attempt.

Hashes
------

SHA-1 of the netlists and final DEFs that this run built, against run release-3 (release 1.2) and, for
``tpf_c0``, against run c0-1 in the working checkout:

======================================  ==========  ======================  ==========
File                                    This run    release-3 or c0-1       Same
======================================  ==========  ======================  ==========
tpf ``synth/tpf.v``                     42136406    42136406                yes
tpf ``layout/final.def``                8834bc33    8834bc33                yes
tpf ``layout/final.v``                  62dce4ed    62dce4ed                yes
tpf_eco ``eco/final.def``               41ce4af4    41ce4af4                yes
tpf_eco ``eco/final.v``                 978edc78    978edc78                yes
tpf_1ghz ``1ghz/synth/tpf.v``           0db08a40    0db08a40                yes
tpf_1ghz ``1ghz/layout/final.def``      978d906e    978d906e                yes
tpf_1ghz ``1ghz/layout/final.v``        e7122f61    e7122f61                yes
tpf_b0 ``b0/synth/tpf.v``               42136406    42136406                yes
tpf_b0 ``b0/layout/final.def``          74676c51    74676c51                yes
tpf_b0 ``b0/layout/final.v``            c514f270    c514f270                yes
tpf_b1 ``b1/synth/tpf.v``               ca7152bb    ca7152bb                yes
tpf_b1 ``b1/layout/final.def``          e64188b6    e64188b6                yes
tpf_b1 ``b1/layout/final.v``            a76b5029    a76b5029                yes
tpf_c0 ``c0/synth/tpf.v``               ca7152bb    ca7152bb (c0-1)         yes
tpf_c0 ``c0/layout/final.def``          63e3ce9e    63e3ce9e (c0-1)         yes
tpf_c0 ``c0/layout/final.v``            81993b3f    81993b3f (c0-1)         yes
======================================  ==========  ======================  ==========

The five released levels are unchanged by revision C's work, which touched shared scripts (floorplan, pin
placement, floorplan rules, the layout and own-check make includes) only where a level without a die target,
pin map or width budget takes the old path, and named the period of the macro powers in the value sets.
``tpf_c0``'s synthesized netlist is ``tpf_b1``'s.
