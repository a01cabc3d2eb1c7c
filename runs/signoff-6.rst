signoff-6: sign-off passes on the rebuilt grid
===============================================

Three changes went into this layout, each for a finding of an earlier run:

* The power grid of run grid-1 (M5 to M8 every 5.4 um per net, M9 every 10.8 um), for the static drop of
  19.5% in signoff-5.
* The reset bypass as one kept AO22 cell in each reset synchronizer, for the crossing report of signoff-2, in
  which synthesis had folded the bypass into an OA222 whose consensus term carried ``core_rst_n`` to 2,209
  synchronous resets. The configuration no longer lists ``core_rst_n`` as ``other`` in functional mode, and the
  crossing check finds the port only at ``u_core_reset_sync.meta`` and ``.stable``. Synthesis gives 4% more
  cells with the new RTL (41,254 against 39,627), spread over the units.
* A second hold repair after detailed routing, on extracted wires, for the hold slack of +2.8 ps in
  signoff-4. Global-route estimates had placed clock pins on different tree branches up to 10 ps apart from
  extraction, so paths repaired to 10 ps on the estimate came out at 2.8 ps. The scan shift paths from one
  flop's QN to the next flop's SI were the worst. The flow now reads +11.0 ps after that repair.

``signoff run signoff/tpf.toml --record`` ran in the working checkout on the layout of commit a3c5c1d
(``make finish``, 8 threads), in 21 minutes at 10 threads::

   PASS  slack        45 of 45 items passed
   PASS  crossings    8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       5 of 5 items passed
   PASS  rebuilt      4 of 4 items passed
   N/A   record       36 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpf: 30 passed; not applicable: frozen, antenna, levels, record

``make own-checks SCAN_NETLIST=build/layout/final.v`` on the same layout::

   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/layout/final.v
   PASS slvt-share: 0.1% SLVT (48 of 54694 standard cells, LVT 14329, RVT 40317), limit 32%
   PASS xcheck: four-state run of 2606 cycles, BENCH PASS
   PASS clock-report: tpf_shift fast apb_pclk: 100 tree pins, worst slew 23.8 ps

=========================  ==================  ==================
Figure                     signoff-4           signoff-6
=========================  ==================  ==================
Setup slack (SS)           +54.1 ps            +30.9 ps
Hold slack (FF)            +2.8 ps             +10.8 ps
Hold slack (SS)            +6.3 ps             +30.4 ps
Static drop VDD / VSS      19.5% / 17.4%       0.93% / 0.78%
Core clock insertion (SS)  310 ps              305 ps (own script)
Core clock skew (SS)       46 ps               35 ps (own script)
Synthesized cells          39,627              41,254
Placed cells               51,802              54,694
Cell area                  7,934 um2           8,112 um2
Utilization after routing  59%                 59.8%
Wire length                378,294 um          381,192 um
Power at the workload      77.6 mW             77.7 mW
=========================  ==================  ==================

Setup lost 23 ps. The worst paths are now the event counters of the register block, whose carry chains take
about 1,000 ps of cells, and not a wire. The five worst paths in each mode at the slow and fast corners, from
``make worst-paths`` on this run (cell delay includes the launching register's clock-to-output):

===============  =====  ====================================================  ====================================================  ==========  ==========  ==========
Mode and corner  Check  Start                                                 End                                                   Slack (ps)  Cells (ps)  Wires (ps)
===============  =====  ====================================================  ====================================================  ==========  ==========  ==========
func SS          setup  ``u_quad_intake.q0_valid$_SDFF_PP0_/QN``              ``u_regs.counter[31]$_SDFF_PP0_/D``                   +30.9       1000.1      3.1
func SS          setup  ``u_stream_pred.ev_redirect$_SDFF_PP0_/QN``           ``u_regs.counter[319]$_SDFF_PP0_/D``                  +31.3       1007.6      3.4
func SS          setup  ``u_fill.ev_fill$_SDFF_PP0_/QN``                      ``u_regs.counter[191]$_SDFF_PP0_/D``                  +38.5       1000.9      3.8
func SS          setup  ``u_issue_queue.ev_issue$_SDFF_PP0_/QN``              ``u_regs.counter[159]$_SDFF_PP0_/D``                  +43.6       978.9       4.5
func SS          setup  ``u_stream_pred.q4_step_x[1]$_DFF_P_/QN``             ``u_stream_pred.cand_bx[38]$_DFF_P_/D``               +45.1       975.7       2.1
func SS          hold   ``u_fill.g_entry[5].data[118]$_DFF_P_/QN``            ``u_fill.g_entry[5].data[242]$_DFF_P_/SI``            +30.4       59.0        0.1
func SS          hold   ``g_lane[0].u_addr_gen.a2_base[2]$_DFF_P_/QN``        ``g_lane[1].u_addr_gen.a2_base[4]$_DFF_P_/SI``        +32.5       68.7        0.1
func SS          hold   ``u_dup_filter.g_cam[2].addr[11]$_DFF_P_/QN``         ``u_dup_filter.g_cam[4].addr[12]$_DFF_P_/SI``         +33.1       63.9        0.3
func SS          hold   ``u_issue_queue.slot_sent[20]$_SDFF_PP0_/QN``         ``u_issue_queue.slot_dtag_done[13]$_SDFF_PP0_/SI``    +33.2       59.0        0.0
func SS          hold   ``u_issue_queue.g_slot[12].addr[18]$_DFF_P_/QN``      ``u_issue_queue.g_slot[13].addr[17]$_DFF_P_/SI``      +33.3       71.1        0.1
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_live[30]$_SDFF_PP0_/D``          +264.8      150.6       18.0
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_sent[30]$_SDFF_PP0_/D``          +265.9      149.8       18.0
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_dtag_done[30]$_SDFF_PP0_/D``     +272.0      148.0       18.0
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_discard[30]$_SDFF_PP0_/D``       +272.2      147.8       17.9
func FF          setup  ``l2_req_ready``                                      ``u_issue_queue.slot_live[0]$_SDFF_PP0_/D``           +274.0      144.3       15.3
func FF          hold   ``u_stage_banks.g_bank[1].read_data[69]$_DFF_P_/QN``  ``u_stage_banks.g_bank[1].read_data[47]$_DFF_P_/SI``  +10.8       30.2        0.2
func FF          hold   ``u_issue_queue.slot_sent[20]$_SDFF_PP0_/QN``         ``u_issue_queue.slot_dtag_done[13]$_SDFF_PP0_/SI``    +11.1       30.2        0.0
func FF          hold   ``apb_pwdata[27]``                                    ``u_apb_bridge.cfg_wdata[27]$_DFFE_PP_/D``            +11.3       26.8        4.6
func FF          hold   ``scan_in[0]``                                        ``u_apb_bridge.apb_prdata[5]$_DFFE_PP_/SI``           +11.3       27.1        4.6
func FF          hold   ``u_stage_banks.g_bank[3].read_data[26]$_DFF_P_/QN``  ``u_stage_banks.g_bank[2].read_data[59]$_DFF_P_/SI``  +11.4       32.7        0.1
shift SS         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[9]$_DFFE_PP_/D``                   +254.1      807.0       26.6
shift SS         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[17]$_DFFE_PP_/D``                  +254.4      792.1       40.5
shift SS         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[8]$_DFFE_PP_/D``                   +254.7      806.9       25.6
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[27]$_DFFE_PP_/D``                  +258.3      801.5       23.4
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[23]$_DFFE_PP_/D``                  +263.9      798.1       24.3
shift SS         hold   ``u_fill.g_entry[5].data[118]$_DFF_P_/QN``            ``u_fill.g_entry[5].data[242]$_DFF_P_/SI``            +30.4       59.0        0.1
shift SS         hold   ``g_lane[0].u_addr_gen.a2_base[2]$_DFF_P_/QN``        ``g_lane[1].u_addr_gen.a2_base[4]$_DFF_P_/SI``        +32.5       68.7        0.1
shift SS         hold   ``u_dup_filter.g_cam[2].addr[11]$_DFF_P_/QN``         ``u_dup_filter.g_cam[4].addr[12]$_DFF_P_/SI``         +33.1       63.9        0.3
shift SS         hold   ``u_issue_queue.slot_sent[20]$_SDFF_PP0_/QN``         ``u_issue_queue.slot_dtag_done[13]$_SDFF_PP0_/SI``    +33.2       59.0        0.0
shift SS         hold   ``u_issue_queue.g_slot[12].addr[18]$_DFF_P_/QN``      ``u_issue_queue.g_slot[13].addr[17]$_DFF_P_/SI``      +33.3       71.1        0.1
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[17]$_DFFE_PP_/D``                  +671.9      383.2       43.6
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[8]$_DFFE_PP_/D``                   +682.1      385.6       31.2
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[9]$_DFFE_PP_/D``                   +683.2      385.0       31.1
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[27]$_DFFE_PP_/D``                  +687.9      385.7       24.7
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``             ``u_regs.cfg_rdata[23]$_DFFE_PP_/D``                  +688.1      385.1       25.7
shift FF         hold   ``u_stage_banks.g_bank[1].read_data[69]$_DFF_P_/QN``  ``u_stage_banks.g_bank[1].read_data[47]$_DFF_P_/SI``  +10.8       30.2        0.2
shift FF         hold   ``u_issue_queue.slot_sent[20]$_SDFF_PP0_/QN``         ``u_issue_queue.slot_dtag_done[13]$_SDFF_PP0_/SI``    +11.1       30.2        0.0
shift FF         hold   ``apb_pwdata[27]``                                    ``u_apb_bridge.cfg_wdata[27]$_DFFE_PP_/D``            +11.3       26.8        4.6
shift FF         hold   ``scan_in[0]``                                        ``u_apb_bridge.apb_prdata[5]$_DFFE_PP_/SI``           +11.3       27.1        4.6
shift FF         hold   ``u_stage_banks.g_bank[3].read_data[26]$_DFF_P_/QN``  ``u_stage_banks.g_bank[2].read_data[59]$_DFF_P_/SI``  +11.4       32.7        0.1
===============  =====  ====================================================  ====================================================  ==========  ==========  ==========

The hold figures in both modes are the same, because the scan shift paths (QN to SI) are timed in both. The
slack, power and drop figures rest on the SRAMs' typical-only views and are estimates. This run was made in the
working checkout, not in a fresh clone.
