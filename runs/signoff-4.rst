signoff-4: make signoff from a clean checkout
=============================================

A fresh clone of main ran ``make signoff`` (8 threads): synthesis, the layout to GDS, the hand-off views, the
sign-off command on every check, and our own checks. It took 24.5 minutes.

::

   SIGNOFF FAIL tpf (not signed off): 27 passed; failed: record; open: ir; not applicable: frozen, antenna,
   rebuilt, levels, faults
   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/layout/final.v
   PASS slvt-share: 0.4% SLVT (193 of 51802 standard cells, LVT 16210, RVT 35399), limit 32%
   PASS xcheck: four-state run of 2606 cycles, BENCH PASS
   PASS clock-report: tpf_shift fast apb_pclk: 104 tree pins, worst slew 19.9 ps

The record check failed because ``runs/signoff.csv`` did not exist yet. A run with ``--record`` on the same
layout writes it, and the file is committed beside this record. Static IR drop is the one open item:

::

   fail drop/VDD: 19.471 % (at most 2), 136 mV at u_stage_banks.g_bank[3].u_sram.u_macro (148.814, 43.008)
   fail drop/VSS: 17.36 % (at most 2), 122 mV at u_stream_pred.u_table.u_macro (41.788, 124.704)

=======================  ==============
Figure                   Value
=======================  ==============
setup slack              +54.1 ps
hold slack               +2.8 ps
power at the workload    77.6 mW
cell area                7,934 um2
die / core area          25,460 / 24,771 um2
synthesized cells        39,627
=======================  ==============

The slack, power and drop figures rest on the SRAMs' typical-only views and are estimates.

signoff-5
---------

With ``runs/signoff.csv`` committed, ``make signoff`` ran again from a fresh clone (12 threads, 22 minutes)::

   SIGNOFF OPEN tpf (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels,
   faults

The own checks passed as in signoff-4. The figures equal those of signoff-4, and the record check passed.
