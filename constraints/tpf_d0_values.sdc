# VALUE SET OF LEVEL tpf_d0
# tpf's clock and port budgets with the 32 KB staging buffer. The floorplan figures are derived in the
# specification's section "Revision D", and the floorplan script and the floorplan rules check read them from here.
set core_period 1111.1       ;# ps; also the one-period bound of the resets and of the paths between the clocks
set scan_port_budget 555     ;# ps, half a period: the core scan ports in functional mode
set macro_power_period 1111.1   ;# ps, the period at which the specification gives the macro powers
set typical_macros {*/fakeram7_256x256 */fakeram7_64x28 */fakeregfile_128x64}   ;# SRAMs with a typical view only

# OUTLINE
# The requirements' 52% starting utilization from the first synthesis of this level, a 1.25:1 core on the row grid.
set synth_cell_area 6780.6      ;# um2, standard cells of the first synthesis (44,164 cells)
set start_utilization 0.52      ;# cells and the 21 macros (12,857.4 um2) over the core
set core_outline {217.188 173.880}   ;# um, 644 rows
set die_outline {219.348 176.040}    ;# um, 38,614 um2
set die_area_limit 40000.0      ;# um2, the largest die allowed

# WIDTH BUDGET
# West to east: west logic, tag column, bank channel, the bank stack (two macros), east strip.
set west_logic_budget 80.0      ;# um
set bank_channel_budget 20.0    ;# um, tag column to the stack
set east_strip_budget 25.0      ;# um, stack to the east core edge
set tag_gap_height 15.5         ;# um, register file to the prefetch copy and prefetch copy to the demand copy

# CLOCK SINKS
# No register or clock gate lies farther than this from the clock entry (Manhattan), which bounds the insertion at
# the budget that the specification derives from tpf_c0's routed tree.
set sink_distance_limit 330.0   ;# um
set insertion_budget 339.0      ;# ps, slow corner, first tree on the placed design

# PINS
# Each group over the logic that it serves, tpf's order along each edge; apb_ and scan_ interleave in tpf's order
# and share one span. Pins land on their layer's tracks, two tracks apart at least.
set pin_tracks {0.012 0.048 0.096}   ;# um: offset, pitch, least step
set pin_spans {l2_req_* north 37.980 85.980 l2_fill_* north 87.996 159.996 dmd_rsp_* east 1.980 111.996 dmd_req_* west 4.092 57.996 quad_* west 58.476 171.900 apb_* south 14.508 210.012 scan_* south 14.508 210.012 core_rst_n south 12.396 13.020 core_clk south 5.100 5.148}   ;# um along the edge
