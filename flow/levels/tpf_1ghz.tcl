# PERIOD
source constraints/tpf_1ghz_values.sdc

# CELLS
# Repair may use SLVT logic cells. The revised kit has no SLVT flop, latch or clock gate to bar.
set dont_use_cells {DFFHQx4_* DFFLQ* SDF*_R DFF*_R ICG*_R}

# PLACEMENT GATE
# Placed setup slack at the slow corner, with scan, clock gates, OCV and uncertainty, that allows detailed routing.
set setup_target_ps [expr {-0.05 * $core_period}]

# STATIC DROP
# The specification's macro powers are given at 900 MHz and scale with the clock.
set macro_power_mw [dict map {master power} $macro_power_mw {expr {$power * $macro_power_period / $core_period}}]
