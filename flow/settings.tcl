# PLATFORM
set top tpf
set site asap7sc7p5t
set vt_flavours {L R SL}
set liberty_groups {AO INVBUF OA SEQ SIMPLE}
set macro_masters {fakeram_256x128 fakeram7_64x28 fakeregfile_128x64}
set tap_master TAPCELL_ASAP7_75t_R
set dont_use_cells {*_SL DFFHQx4_* DFFLQ* SDF*_R DFF*_R ICG*_R}
set power_net VDD
set ground_net VSS

# FLOORPLAN
set core_utilization 0.52
set core_aspect 1.25                  ;# width over height
set core_margin 1.08                  ;# die edge to core, four rows
set frozen_core {176.094 140.670}     ;# core width and height in um, fixed at RTL freeze
set bank_master fakeram_256x128
set tag_master fakeram7_64x28
set table_master fakeregfile_128x64
set bank_pattern {u_stage_banks*}
set demand_tag_pattern {u_stage_tags*demand*}
set prefetch_tag_pattern {u_stage_tags*prefetch*}
set table_pattern {u_stream_pred*}
set east_strip 20.0                   ;# B3 pins to the east core edge
set bank_channel 20.0                 ;# between B1 and B2
set tag_channel 18.0                  ;# tag columns to B0
set tag_floor 16.0                    ;# south core edge to the demand tags
set tag_gap 0.096                     ;# between stacked tags, two M4 tracks
set table_gap 18.0                    ;# prefetch tags to the register file
set min_channel 15.0
set macro_halo 1.08                   ;# rows kept clear around macros
set macro_pin_layer M4
set tap_distance 25.0

# PINS
set pin_hor_layers M4
set pin_ver_layers M5
set clock_pin_offset 4.0              ;# core_clk from the south-west corner
set signal_min_layer M2
set signal_max_layer M7

# POWER
# Derived from the currents in the specification's grid section. Every macro is crossed by at least one M7 strap
# of each net, and M8 and M9 carry no signals, so they are wide.
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set macro_m5_pitch 2.16
set macro_m6_pitch 2.7
set m7_width 0.288
set m7_spacing 2.412
set m7_pitch 5.4
set m8_width 1.6
set m8_spacing 1.1
set m8_pitch 5.4
set m9_width 2.0
set m9_spacing 3.4
set m9_pitch 10.8
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# STATIC DROP
# Ohms per square and per cut, as the sign-off drop check takes them, and the fixed power that it adds to each
# macro on top of the workload's.
set ir_supply 0.7
set ir_resistance {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
}
set macro_power_mw {fakeram_256x128 5.0 fakeregfile_128x64 2.0 fakeram7_64x28 0.6}

# SCAN
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set async_flop_pattern {*reset_sync*}
set async_flop_count 4
set sync_first_stage_pattern {*_sync?meta*}
set scan_enable_port scan_en
set mode_ports {scan_en scan_mode}   ;# held by case analysis in every mode
set mode_tree_slew_margin 30          ;# percent, for the routed wires of the mode port trees
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_count 32
set scan_max_length 600
set scan_domains {apb_pclk 0 core_clk 1}   ;# clock and first chain

# PLACEMENT
set port_buffer BUFx2_ASAP7_75t_L
set place_density 0.62
set max_placed_utilization 0.65

# CLOCK TREE
set clock_wire_layer M5
set trunk_buffer BUFx24_ASAP7_75t_L
set trunk_step 90.0                   ;# um between trunk buffers
set trunk_layers M6-M7
set trunk_rule_layers M6:M7
set trunk_width 0.16                  ;# um, the first width of the M6 and M7 width tables over twice the least
set tree_buffer BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_pad_margin 20.0              ;# ps
set leaf_pad_buffer BUFx2_ASAP7_75t_L
set hold_margin 10.0                    ;# ps, for every hold repair, the last on extracted wires
set clock_insertion_limit 350.0        ;# ps, every sink, every corner
set clock_skew_limit 80.0              ;# ps
set clock_slew_limit 60.0              ;# ps, register and macro clock pins
set corner_processes {slow SS typical TT fast FF}

# ROUTING
set clock_min_layer M4
set route_iterations 64

# FINISH
set fill_cells {
  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
  FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
}
set gds_cells {asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds}
set setup_target_ps -56.0
set gds_allow_empty {fake*}             ;# the SRAM abstracts have no layout

# LEVEL
# A level other than tpf changes some of these settings in a file of its own.
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  source $::env(LEVEL_SETTINGS)
}
