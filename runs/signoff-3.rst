signoff-3: mode-port trees repaired
===================================

The layout was rebuilt from the floorplan with the repair of signoff-2 (the scan-enable and scan-mode trees
repaired with their case analysis lifted, the second time with a 30% slew margin), and held to sign-off's
electrical, slack and clocks checks (``--only electrical,slack,clocks``).

================  ==============  ==============
Figure            signoff-2       signoff-3
================  ==============  ==============
electrical        33 pins over    pass
setup (flow)      +40.1 ps        +46.0 ps
hold (flow)       +7.9 ps         +1.2 ps
================  ==============  ==============

The setup and hold figures of signoff-3 are the flow's own, with extracted parasitics at both corners. The
slack check of sign-off passed on the same layout. The other checks were not repeated on this layout.

Our own checks (``make own-checks`` on the final netlist of this layout) passed:

::

   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/layout/final.v
   PASS slvt-share: 0.4% SLVT (193 of 51802 standard cells, LVT 16210, RVT 35399), limit 32%
   PASS xcheck: four-state run of 2606 cycles, BENCH PASS
   tpf_func slow core_clk: 11245 sinks, insertion 310.2 ps, earliest 263.8 ps, skew 46.4 ps
   tpf_func fast core_clk: 11245 sinks, insertion 181.8 ps, earliest 154.8 ps, skew 27.0 ps

The layout was rebuilt once more with the outline frozen at the same figures, and the final DEF was identical.
