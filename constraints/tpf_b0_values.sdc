# VALUE SET OF LEVEL tpf_b0
# tpf's values: core_clk at 900 MHz. Revision B keeps the clock and port budgets of release 1.0.
set core_period 1111.1       ;# ps; also the one-period bound of the resets and of the paths between the clocks
set scan_port_budget 555     ;# ps, half a period: the core scan ports in functional mode
set macro_power_period 1111.1   ;# ps, the period at which the specification gives the macro powers
