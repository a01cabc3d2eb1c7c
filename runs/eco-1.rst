eco-1: kit-update ECO on the frozen layout
==========================================

The revised kit (``make kit``) drops the SLVT flops, scan flops, latches and clock gates and every xp33 cell, and
raises the wire capacitance of M1 to M7 by 15% in the layer RC and the extraction rules. ``make eco`` took the
frozen database of signoff-6 (commit a3c5c1d) through four stages with the revised kit, 8 threads, in 1 minute
40 seconds:

* swap: each banned instance takes its allowed twin of the same function and footprint class (xp33 to xp5 or
  xp67 in the same Vt). 31 gates whose function the revised kit has in no allowed drive (A2O1A1I, AOI311, AOI32,
  OAI311, OAI32) are rebuilt from two allowed cells.
* repair: slew, capacitance, setup (to a margin of 15 ps) and hold with allowed cells only, then legalization
  with every unchanged cell locked.
* route: incremental global and detailed routing of the touched nets, then one more round of extraction and
  repair.
* finish: fill, supply connections, a stop if any banned cell is left, and the database, DEF, netlist, SPEF
  and GDS.

The first run ended with +2.0 ps of setup at the slow corner: the swap took 20 ps from the event counters of the
register block (the xp67 twins load their drivers more), and the capacitance another 10 ps. Setup is now
repaired to a margin of 15 ps in the ECO.

Paths that the capacitance hit
------------------------------

Read after the swap and before any repair (``build/eco/capacitance_hits.rpt``):

* The clock: insertion rose by about 10 ps at every unit (core clock 290 to 300 ps at the slow corner).
* The fill data into the banks: the banks' write-data pins lost up to 42 ps (``g_bank[0]`` ``wd_in``).
* The hit data across the bank field to the ``dmd_rsp_data`` registers: up to 44 ps, and the east-port
  outputs' worst slack fell from 174 to 147 ps.
* The cancel compare of the issue queue: its age-order and slot registers lost up to 36 ps.
* The APB read-back and descriptor registers lost about 40 ps, with over 200 ps left.
* The worst endpoint, an event counter of the register block, went from +10.3 to +0.4 ps.

Sign-off
--------

``signoff run signoff/tpf_eco.toml --record`` (working checkout, 10 threads, 16 minutes)::

   PASS  frozen       7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      17 of 17 items passed
   PASS  rebuilt      4 of 4 items passed
   SIGNOFF PASS tpf_eco: 30 passed; not applicable: antenna, levels, faults, record

Our own checks on the ECO layout with the revised kit (``make own-checks-eco kit-compare equiv-eco``)::

   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/eco/final.v
   PASS slvt-share: 0.1% SLVT (48 of 54788 standard cells, LVT 14363, RVT 40377), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/eco/final.v, BENCH PASS
   PASS eco-clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 24.6 ps
   PASS banned-cells: 0 banned instances among 54788 standard cells in build/eco/final.v
   PASS kit-compare: 105 Liberty files, 486 banned cells removed ...
   Verdict: EQUIVALENT (exit 0)

===============================  =======================  =======================
Figure                           Frozen (signoff-6)       ECO (eco-1)
===============================  =======================  =======================
xp33 cells, LVT / RVT            129 / 5,753              0 / 0
SLVT flops, scan flops           0 / 0                    0 / 0
SLVT latches, clock gates        0 / 0                    0 / 0
Setup, func SS / TT / FF         +30.9 / +209.0 / +264.8  +23.0 / +194.5 / +252.2
Setup, shift SS / FF             +254.1 / +671.9          +221.2 / +655.7
Hold, func and shift SS / TT     +30.4 / +18.7            +30.8 / +18.6
Hold, func and shift FF          +10.8                    +10.8
Core clock insertion, SS         305 ps                   315 ps (own script)
Core clock skew, SS              35 ps                    35 ps (own script)
Static drop VDD / VSS            0.93% / 0.78%            0.93% / 0.78%
Power at the workload            77.7 mW                  78.1 mW
Cells added / removed            \-                       94 / 0
Cells resized / moved            \-                       5,912 / 256
Nets rerouted                    \-                       9,333 (sign-off's count)
===============================  =======================  =======================

Slack is in ps. The 94 added cells are the 31 helper gates of the rebuilt functions and the buffers of the setup,
hold and slew repair. The five worst paths of the ECO level, from ``make worst-paths`` on this run:

===============  =====  ====================================================  =====================================================  ==========  ==========  ==========
Mode and corner  Check  Start                                                 End                                                    Slack (ps)  Cells (ps)  Wires (ps)
===============  =====  ====================================================  =====================================================  ==========  ==========  ==========
func SS          setup  ``u_fill.ev_fill$_SDFF_PP0_/QN``                      ``u_regs.counter[191]$_SDFF_PP0_/D``                   +23.0       1013.6      4.0
func SS          setup  ``u_stream_pred.cand_desc[1]$_DFF_P_/QN``             ``g_lane[0].u_addr_gen.a1_mip_terms[9]$_DFF_P_/D``     +27.3       1001.0      15.3
func SS          setup  ``u_quad_intake.q0_valid$_SDFF_PP0_/QN``              ``u_regs.counter[31]$_SDFF_PP0_/D``                    +27.5       1000.3      3.3
func SS          setup  ``u_demand.d2_hit$_SDFF_PP0_/QN``                     ``u_regs.counter[223]$_SDFF_PP0_/D``                   +27.8       1009.3      3.7
func SS          setup  ``g_lane[1].u_addr_gen.out_valid$_SDFF_PP0_/QN``      ``u_regs.counter[63]$_SDFF_PP0_/D``                    +28.4       983.2       13.3
func SS          hold   ``u_fill.g_entry[5].data[118]$_DFF_P_/QN``            ``u_fill.g_entry[5].data[242]$_DFF_P_/SI``             +30.8       59.6        0.1
func SS          hold   ``g_lane[0].u_addr_gen.a2_base[2]$_DFF_P_/QN``        ``g_lane[1].u_addr_gen.a2_base[4]$_DFF_P_/SI``         +32.6       69.4        0.1
func SS          hold   ``u_issue_queue.slot_sent[20]$_SDFF_PP0_/QN``         ``u_issue_queue.slot_dtag_done[13]$_SDFF_PP0_/SI``     +33.2       59.4        0.0
func SS          hold   ``g_lane[2].u_addr_gen.a2_base[31]$_DFF_P_/QN``       ``g_lane[2].u_addr_gen.out_addr[31]$_DFF_P_/SI``       +33.5       64.1        0.1
func SS          hold   ``g_lane[0].u_addr_gen.a2_base[28]$_DFF_P_/QN``       ``g_lane[1].u_addr_gen.a2_base[25]$_DFF_P_/SI``        +33.5       67.7        0.2
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_live[30]$_SDFF_PP0_/D``           +252.2      153.3       26.6
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_sent[30]$_SDFF_PP0_/D``           +253.4      152.4       26.6
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_dtag_done[30]$_SDFF_PP0_/D``      +260.3      150.5       26.5
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_discard[30]$_SDFF_PP0_/D``        +260.5      150.3       26.4
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_live[29]$_SDFF_PP0_/D``           +265.9      146.8       18.9
func FF          hold   ``u_stage_banks.g_bank[0].read_data[52]$_DFF_P_/QN``  ``u_demand.dmd_rsp_data[52]$_DFF_P_/D``                +10.8       41.9        0.4
func FF          hold   ``u_stage_banks.g_bank[0].read_data[50]$_DFF_P_/QN``  ``u_stage_banks.g_bank[1].read_data[121]$_DFF_P_/SI``  +10.9       34.6        0.7
func FF          hold   ``u_stage_banks.g_bank[1].read_data[69]$_DFF_P_/QN``  ``u_stage_banks.g_bank[1].read_data[47]$_DFF_P_/SI``   +11.0       30.6        0.2
func FF          hold   ``u_issue_queue.slot_sent[20]$_SDFF_PP0_/QN``         ``u_issue_queue.slot_dtag_done[13]$_SDFF_PP0_/SI``     +11.0       30.3        0.0
func FF          hold   ``u_stage_banks.g_bank[0].read_data[79]$_DFF_P_/QN``  ``u_stage_banks.g_bank[0].read_data[4]$_DFF_P_/SI``    +11.1       29.3        0.1
shift SS         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[8]$_DFFE_PP_/D``                    +221.2      838.3       27.7
shift SS         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[17]$_DFFE_PP_/D``                   +222.9      819.7       44.4
shift SS         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[9]$_DFFE_PP_/D``                    +223.2      835.9       28.6
shift SS         setup  ``u_apb_bridge.cfg_addr[4]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[1]$_DFFE_PP_/D``                    +240.9      831.3       24.4
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[27]$_DFFE_PP_/D``                   +247.2      815.0       24.7
shift SS         hold   ``u_fill.g_entry[5].data[118]$_DFF_P_/QN``            ``u_fill.g_entry[5].data[242]$_DFF_P_/SI``             +30.8       59.6        0.1
shift SS         hold   ``g_lane[0].u_addr_gen.a2_base[2]$_DFF_P_/QN``        ``g_lane[1].u_addr_gen.a2_base[4]$_DFF_P_/SI``         +32.6       69.4        0.1
shift SS         hold   ``u_issue_queue.slot_sent[20]$_SDFF_PP0_/QN``         ``u_issue_queue.slot_dtag_done[13]$_SDFF_PP0_/SI``     +33.2       59.4        0.0
shift SS         hold   ``g_lane[2].u_addr_gen.a2_base[31]$_DFF_P_/QN``       ``g_lane[2].u_addr_gen.out_addr[31]$_DFF_P_/SI``       +33.5       64.1        0.1
shift SS         hold   ``g_lane[0].u_addr_gen.a2_base[28]$_DFF_P_/QN``       ``g_lane[1].u_addr_gen.a2_base[25]$_DFF_P_/SI``        +33.5       67.7        0.2
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[17]$_DFFE_PP_/D``                   +655.7      395.3       47.9
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[8]$_DFFE_PP_/D``                    +666.5      398.8       33.6
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[9]$_DFFE_PP_/D``                    +668.2      397.5       33.5
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[22]$_DFFE_PP_/D``                   +678.7      392.1       28.3
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[23]$_DFFE_PP_/D``                   +679.2      392.6       27.6
shift FF         hold   ``u_stage_banks.g_bank[0].read_data[52]$_DFF_P_/QN``  ``u_demand.dmd_rsp_data[52]$_DFF_P_/D``                +10.8       41.9        0.4
shift FF         hold   ``u_stage_banks.g_bank[0].read_data[50]$_DFF_P_/QN``  ``u_stage_banks.g_bank[1].read_data[121]$_DFF_P_/SI``  +10.9       34.6        0.7
shift FF         hold   ``u_stage_banks.g_bank[1].read_data[69]$_DFF_P_/QN``  ``u_stage_banks.g_bank[1].read_data[47]$_DFF_P_/SI``   +11.0       30.6        0.2
shift FF         hold   ``u_issue_queue.slot_sent[20]$_SDFF_PP0_/QN``         ``u_issue_queue.slot_dtag_done[13]$_SDFF_PP0_/SI``     +11.0       30.3        0.0
shift FF         hold   ``u_stage_banks.g_bank[0].read_data[79]$_DFF_P_/QN``  ``u_stage_banks.g_bank[0].read_data[4]$_DFF_P_/SI``    +11.1       29.3        0.1
===============  =====  ====================================================  =====================================================  ==========  ==========  ==========

``make worst-paths`` reads the installed Liberty, whose allowed cells are the revised kit's unchanged, with the
run's own SPEF of the revised extraction rules, and its slacks equal sign-off's. The [frozen] table excepts the
3,391 registers and the four prefetch tag macros behind the rebuilt gates (``make eco-frozen-list``), since their
logic changes in structure, and the equivalence checks prove them. The run was made in the working checkout, not
in a fresh clone. The slack, power and drop figures rest on the SRAMs' typical-only views and are estimates.
