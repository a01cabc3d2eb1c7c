release-8: make signoff from a clean checkout, eight levels (release 1.6)
=========================================================================

A fresh clone of commit 6d0f373, with ``build/`` a link to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release THREADS=14`` (8 threads for the layout, 14 for sign-off) from 23:44 to 02:12 UTC, 8,865 s:
synthesis, the layout to GDS and the views of ``tpf`` with its released pins, the revised kit, the ECO with its
router-marker step, the 1 GHz speed grade, ``tpf_b0``, ``tpf_c0`` and ``tpf_e0`` with their placed designs proved
before routing, the metal-only fix ``tpf_b1``, ``tpf_d0`` and ``tpf_e0`` with their ECO stages (``tpf_e0`` after
its sizing stage), and the views of each, then the sign-off command with the release bars and our own checks on
each level. It is the first release of the RTL in which the error bit of the registers has no reset (run err-1).
Our own clock-report runs in the working checkout ended in its first minutes. Excerpt of
the log (times and long lines cut)::

   SIGNOFF PASS tpf: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/layout/final.v
   PASS slvt-share: 0.3% SLVT (141 of 53978 standard cells, LVT 16325, RVT 37512), limit 32%
   PASS xcheck: four-state run of 2606 cycles, BENCH PASS
   PASS clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 24.7 ps (clkbuf_0_apb_pclk/A), no clock-pa
   PASS eco-frozen-list: the except list holds the 255 names of build/eco/split_fanout.txt
   SIGNOFF PASS tpf_eco: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/eco/final.v
   PASS slvt-share: 0.3% SLVT (141 of 54025 standard cells, LVT 16345, RVT 37539), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/eco/final.v, BENCH PASS
   PASS eco-clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 25.8 ps (clkbuf_0_apb_pclk/A), no cloc
   PASS banned-cells: 0 banned instances among 54025 standard cells in build/eco/final.v
   PASS kit-compare: 105 Liberty files, 486 banned cells removed (SLVT clock gates 30, SLVT flops 54, SLVT latches 
   PASS equiv-eco: ECO netlist equivalent to the RTL
   SIGNOFF PASS tpf_1ghz: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/1ghz/layout/final.v
   PASS slvt-share: 3.7% SLVT (1982 of 53598 standard cells, LVT 16712, RVT 34904), limit 32%
   PASS xcheck-netlist: four-state run of 2706 cycles on build/1ghz/layout/final.v, BENCH PASS
   PASS clock-report: tpf_1ghz_shift fast apb_pclk: 104 tree pins, worst slew 23.5 ps (clkbuf_0_apb_pclk/A), no clo
   PASS banned-cells: 0 banned instances among 53598 standard cells in build/1ghz/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with 
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   SIGNOFF PASS tpf_b0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11368 flops, seed 1 in build/b0/layout/final.v
   PASS slvt-share: 3.8% SLVT (2083 of 54699 standard cells, LVT 16351, RVT 36265), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/b0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_b0_shift fast apb_pclk: 103 tree pins, worst slew 25.1 ps (clkbuf_0_apb_pclk/A), no clock
   PASS banned-cells: 0 banned instances among 54699 standard cells in build/b0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with 
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   PASS spare-report: 580 spares, 48 complete groups, reach 16.8 um (limit 20)
   SIGNOFF PASS tpf_b1: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11368 flops, seed 1 in build/b1/layout/final.v
   PASS slvt-share: 3.8% SLVT (2083 of 54699 standard cells, LVT 16351, RVT 36265), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/b1/layout/final.v, BENCH PASS
   PASS b1-clock-report: tpf_b0_shift fast apb_pclk: 103 tree pins, worst slew 25.1 ps (clkbuf_0_apb_pclk/A), no cl
   PASS banned-cells: 0 banned instances among 54699 standard cells in build/b1/layout/final.v
   PASS b1-equiv-final: RTL to resynthesized netlist and fixed netlist to resynthesized netlist: both EQUIVALENT
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   PASS spare-use: 50 spares used in 18 groups, 481 left
   SIGNOFF PASS tpf_c0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11372 flops, seed 1 in build/c0/layout/final.v
   PASS slvt-share: 2.7% SLVT (1452 of 54436 standard cells, LVT 15843, RVT 37141), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/c0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_c0_shift fast apb_pclk: 103 tree pins, worst slew 20.6 ps (clkbuf_0_apb_pclk/A), no clock
   PASS banned-cells: 0 banned instances among 54436 standard cells in build/c0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with 
   PASS floorplan-rules: build/c0/layout/place.def
   PASS spare-report: 628 spares, 48 complete groups, reach 15.6 um (limit 20)
   SIGNOFF PASS tpf_d0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11864 flops, seed 1 in build/d0/layout/final.v
   PASS slvt-share: 5.0% SLVT (3011 of 60705 standard cells, LVT 15272, RVT 42422), limit 32%
   PASS xcheck-netlist: four-state run of 2615 cycles on build/d0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_d0_shift fast apb_pclk: 103 tree pins, worst slew 29.9 ps (clkbuf_0_apb_pclk/A), no clock
   PASS banned-cells: 0 banned instances among 60705 standard cells in build/d0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with 
   PASS floorplan-rules: build/d0/layout/place.def
   PASS spare-report: 1148 spares, 88 complete groups, reach 15.5 um (limit 20)
   SIGNOFF PASS tpf_e0: 31 passed; not applicable: lock, antenna, levels
   PASS scan-sim: 32 chains, 11372 flops, seed 1 in build/e0/layout/final.v
   PASS slvt-share: 3.9% SLVT (2131 of 54908 standard cells, LVT 15562, RVT 37215), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/e0/layout/final.v, BENCH PASS
   PASS clock-report: tpf_e0_shift fast apb_pclk: 103 tree pins, worst slew 22.0 ps (clkbuf_0_apb_pclk/A), no clock
   PASS banned-cells: 0 banned instances among 54908 standard cells in build/e0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with 
   PASS floorplan-rules: build/e0/layout/place.def
   PASS spare-report: 628 spares, 48 complete groups, reach 15.6 um (limit 20)
   PASS e0-equiv-units: PASS e0-equiv-units: 5 units of build/e0/src equivalent to revision B1's
   PASS e0-lockstep: PASS lockstep b1 against e0: 15 of 15 runs equal at every port and edge, 6 s

Every report reads ``"release": true`` with nothing not run, and every own check passed (61 over the eight
levels). The lock check is not applicable in a clone; ``signoff lock`` passed in the working checkout.

Figures
-------

Sign-off's figures of each level; the drop is the static drop on each rail, the faults those of the level's
configuration that were caught:

============  ========  =======  =============  ========  ======
Level         Setup ps  Hold ps  Drop VDD, VSS  Power mW  Faults
============  ========  =======  =============  ========  ======
``tpf``       +49.6     +12.4    0.93%, 0.78%   77.6      5 of 5
``tpf_eco``   +38.2     +10.1    0.93%, 0.78%   78.0      2 of 2
``tpf_1ghz``  +13.2     +7.9     1.03%, 0.87%   86.8      2 of 2
``tpf_b0``    +29.8     +9.4     0.93%, 0.78%   78.5      3 of 3
``tpf_b1``    +29.7     +9.4     0.93%, 0.78%   78.5      3 of 3
``tpf_c0``    +38.1     +7.8     0.85%, 0.83%   78.1      8 of 8
``tpf_d0``    +29.7     +12.3    1.24%, 0.73%   126.4     9 of 9
``tpf_e0``    +59.0     +11.3    0.85%, 0.83%   74.9      9 of 9
============  ========  =======  =============  ========  ======

Hashes
------

The synthesized netlists, final DEFs and final netlists against those of run err-1, built in the working
checkout (first eight hex digits):

=====================  ========  ========  ====
File                   This run  err-1     Same
=====================  ========  ========  ====
synth/tpf.v            55aa4223  55aa4223  yes
layout/final.def       fc5346ac  fc5346ac  yes
layout/final.v         62b4db29  62b4db29  yes
eco/final.def          0e4eeca5  0e4eeca5  yes
eco/final.v            dae209ef  dae209ef  yes
1ghz/synth/tpf.v       bedb1402  bedb1402  yes
1ghz/layout/final.def  ef389c6e  ef389c6e  yes
1ghz/layout/final.v    ba3527e5  ba3527e5  yes
b0/synth/tpf.v         55aa4223  55aa4223  yes
b0/layout/final.def    ddcc9c7e  ddcc9c7e  yes
b0/layout/final.v      6f5ff786  6f5ff786  yes
b1/synth/tpf.v         683a7cab  683a7cab  yes
b1/layout/final.def    9ed2eef3  9ed2eef3  yes
b1/layout/final.v      c3bd764d  c3bd764d  yes
c0/synth/tpf.v         683a7cab  683a7cab  yes
c0/layout/final.def    daf1f770  daf1f770  yes
c0/layout/final.v      d1ed717d  d1ed717d  yes
d0/synth/tpf.v         1c7e8d35  1c7e8d35  yes
d0/layout/final.def    9da40cee  9da40cee  yes
d0/layout/final.v      6c8ec6c7  6c8ec6c7  yes
e0/synth/tpf.v         39132a6a  39132a6a  yes
e0/layout/final.def    b3e484ab  b3e484ab  yes
e0/layout/final.v      e82d479d  e82d479d  yes
=====================  ========  ========  ====

Not checked
-----------

* The bench rows of the README tables are sign-off's bench figures of this run, equal to those of the earlier
  runs.
* The paths by class of ``tpf_b1``'s patch and the tree-stage clock estimates were not run again.
