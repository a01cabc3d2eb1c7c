# VALUE SET OF LEVEL tpf_e0
# tpf's clock and port budgets in a smaller outline. The floorplan figures are derived in the specification's
# section "Revision C", and the floorplan script and the floorplan rules check read them from here.
set core_period 1111.1       ;# ps; also the one-period bound of the resets and of the paths between the clocks
set scan_port_budget 555     ;# ps, half a period: the core scan ports in functional mode
set macro_power_period 1111.1   ;# ps, the period at which the specification gives the macro powers

# OUTLINE
set die_area_target 21650.0     ;# um2, the largest die allowed
set core_outline {162.000 129.600}   ;# um, the largest 1.25:1 core on the row grid whose die fits
set start_utilization 0.618     ;# first synthesis of revision B1 in that core, cells and macros

# WIDTH BUDGET
# West to east: west logic, tag column, tag channel, B0 and B1, bank channel, B2 and B3, east strip.
set west_logic_budget 35.0      ;# um
set channel_budget 15.0         ;# um, each of the three channels

# PINS
# tpf's pins keep their edges and their order along each edge. A coordinate along an edge maps piecewise linearly
# from tpf's die (first of each pair) to this one, through the core edges, the west edge of the tag column, the
# west edge of B0, the east edge of B3 and the top of the banks, so that each port group stays over the logic that
# it serves. Pins land on their layer's tracks, two tracks apart at least.
set pin_map_x {0 0 1.08 1.08 37.602 36.402 70.274 66.116 157.174 148.048 177.174 163.08 178.254 164.16}
set pin_map_y {0 0 1.08 1.08 85.104 85.104 141.75 130.68 142.83 131.76}
set pin_tracks {0.012 0.048 0.096}   ;# um: offset, pitch, least step
set pin_spans {l2_req_* north 52.5 84.0 l2_fill_* north 85.5 153.8 dmd_rsp_* east 2.0 88.6 quad_* west 47.6 130.3 dmd_req_* west 4.1 47.6 apb_* south 15.4 52.7 scan_* south 14.6 158.2 core_rst_n south 12.4 12.6 core_clk south 4.9 5.0}   ;# um along the edge
