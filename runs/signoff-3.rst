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
