# VALUE SET OF LEVEL tpf_1ghz
# core_clk at 1 GHz. Every constraint of the level that follows the period takes it from here.
set core_period 1000.0       ;# ps; also the one-period bound of the resets and of the paths between the clocks
set scan_port_budget 500     ;# ps, half a period: the core scan ports in functional mode
set macro_power_period 1111.1   ;# ps, the period at which the specification gives the macro powers
