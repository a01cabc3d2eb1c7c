# VALUE SET OF LEVEL tpf
# core_clk at 900 MHz. Every constraint of the level that follows the period takes it from here.
set core_period 1111.1       ;# ps; also the one-period bound of the resets and of the paths between the clocks
set scan_port_budget 555     ;# ps, half a period: the core scan ports in functional mode
