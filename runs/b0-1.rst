b0-1: revision B base layers with spare cells
==============================================

Level ``tpf_b0`` is the RTL of release 1.0 built at 900 MHz on the revised kit from synthesis on, with the speed
grade's flow, tpf's value set, outline, pins and macro places, and a spare-cell stage after the first global
placement (specification, section "Spare plan"). The layout was built in the working checkout with 8 threads at
commit 833f3f8 (the spare stage and its settings of commit 7e623fe, the tie nets renamed in commit 501dbb3), and
signed off there with 8 threads::

   make b0-finish b0-views b0-own-checks
   signoff run signoff/tpf_b0.toml --record

``make b0-finish`` proves the placed netlist equal to the RTL before it routes. The layout took about four minutes
from floorplan to GDS, with one more for the proof.

Stages
------

Setup at the slow corner and hold over both corners, from the flow's own timer. The placement gate is 5% of the
period (-55.6 ps).

=================  ===========  =========  ================================================
Stage              Setup (ps)   Hold (ps)  Note
=================  ===========  =========  ================================================
synthesis          +1            \-        41,267 cells, 11,321 registers, estimate of the layout
spare stage        \-            \-        48 groups and 3 APB flops placed and fixed, 580 cells
placement          +24.0         \-        gate met; 45,329 cells, 57% utilization
equivalence        \-            \-        placed netlist equal to the RTL (own proof, 51 constant spare flops)
clock tree         +23.7         +10.0     core clock insertion 314 ps, skew 39 ps (slow)
route, repaired    +21.6         +11.8     1,522 hold buffers on extracted wires
final              +21.5         +11.8     54,469 standard cells, 2.3% SLVT
sign-off           +29.9         +11.1     SIGNOFF PASS (31 passed)
=================  ===========  =========  ================================================

Only one attempt was made, since it closed.

A first build of the level named each group's tie net after its tie cell (``spare_g00_tie`` for both). Sign-off's
netlist reader refused an instance and a net of one name, so gate simulation, equivalence, structure, crossings,
power and drop could not run, and its extraction left those 49 nets without parasitics. The nets are now
``spare_gNN_low``, and the figures above come from the second build.

Spares
------

``make b0-spare-report`` on the final DEF:

=====================  =====  =====================================================
Cell                   Count  Note
=====================  =====  =====================================================
INVx2_ASAP7_75t_R      96     two a group
NAND2x1, NOR2x1        48     each, one a group
AOI22x1, OAI22x1       48     each
AO22x1, XOR2x1         48     each
BUFx2, BUFx6f          48     each
SDFHx1_ASAP7_75t_L     51     48 on ``core_clk``, 3 on ``apb_pclk`` beside the bridge
TIELOx1_ASAP7_75t_R    49     one a group and one for the APB flops
total                  580    1.06% of the 54,469 standard cells
=====================  =====  =====================================================

::

   complete groups: 48 of 48; spare flops on apb_pclk: 3, 73.9 um2, 0.211 uW leakage at TT
   largest distance from a site to a complete group: 16.8 um, at (177.1, 94.6)
   PASS spare-report: 580 spares, 48 complete groups, reach 16.8 um (limit 20)

The leakage is the mean over the input states that the typical Liberty lists, for each cell. Groups whose grid
point fell on a macro moved up to 17.1 um to the nearest free row, and the farthest site lies on the east edge.
The spare flops are in the chains of their clock: 11,368 scan flops in 32 chains, chain 0 holding the three APB
spares with the bridge's 88 flops.

.. image:: b0-spares.png
   :width: 520
   :alt: Placement of tpf_b0 with the spare groups marked

Standard cells in blue, macros in orange, signal pins in red, and each spare group as a green square of 4 um
(run b0-1).

Paths by class
--------------

``make class-paths PATHS_RUN=build/signoff/tpf_b0``, the worst setup path into each class of endpoints that
revision B1 touches, functional mode at the slow corner, on sign-off's own files:

===================  ==========  ===============================================================
Class                Slack (ps)  Worst path
===================  ==========  ===============================================================
candidate blocks     +77.2       ``q4_trend_x[3]`` to ``cand_bx[57]``
Q3 match             +43.8       register-file read data to ``q3_match``
Q2 forwarding        +640.6      ``q3_prior_conf[0]`` to ``q3_prior_conf[1]``
capped confidence    +695.5      ``q3_prior_conf[0]`` to ``q4_conf[1]``
register read data   +214.7      ``cfg_addr[3]`` to ``cfg_rdata[10]``
===================  ==========  ===============================================================

Sign-off
--------

::

   SIGNOFF PASS tpf_b0: 31 passed; not applicable: antenna, levels, record

The record check is not applicable in a ``--record`` run, which writes the level's rows into
``runs/signoff.csv``. Main figures: setup +29.9 ps (SS), hold +11.1 ps (FF), static drop 0.93% (6.49 mV),
power 78.1 mW at the workload, clock skew 35 ps and latency 272 ps by sign-off's count, utilization 60.0%,
wire 375 mm, 0 DRC and router violations. The frozen check keeps tpf's ports, pins, pin order and outline;
its cell figures (5,196 added, 5,421 removed against tpf's final DEF) only show that ``tpf_b0`` is a new build.

Own checks (``make b0-own-checks``), all passing::

   PASS scan-sim: 32 chains, 11368 flops, seed 1 in build/b0/layout/final.v
   PASS slvt-share: 2.3% SLVT (1227 of 54469 standard cells, LVT 15479, RVT 37763), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/b0/layout/final.v, BENCH PASS
   PASS clock-report: core_clk slow 11293 sinks, insertion 313.6 ps, skew 39.1 ps
   PASS banned-cells: 0 banned instances among 54469 standard cells in build/b0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def
   PASS spare-report: 580 spares, 48 complete groups, reach 16.8 um (limit 20)

The clock report's line is shortened here to the core clock at the slow corner; the log gives every mode and
corner.

Power split
-----------

``make power-split`` over the sign-off reports of the released levels and this run:

==========  ==========  ==========  ==========  ==========
mW                 tpf     tpf_eco    tpf_1ghz      tpf_b0
==========  ==========  ==========  ==========  ==========
clock tree        3.43        3.52        3.90        3.55
registers         7.74        7.77        8.59        7.81
logic             3.79        4.04        4.54        4.02
macros           62.73       62.78       69.54       62.76
total            77.69       78.10       86.57       78.15
==========  ==========  ==========  ==========  ==========

The spares add no switching power: their inputs are tied, and the spare flops load a constant.

Worst paths
-----------

``make worst-paths PATHS_RUN=build/signoff/tpf_b0``, five a mode, corner and check:

===============  =====  ===================================================  ===================================================  ==========  ==========  ==========
Mode and corner  Check  Start                                                End                                                  Slack (ps)  Cells (ps)  Wires (ps)
===============  =====  ===================================================  ===================================================  ==========  ==========  ==========
func SS          setup  ``u_quad_intake.q0_dvdx[3]$_DFF_P_/QN``              ``u_quad_intake.q2_length_x[34]$_DFF_P_/D``          +29.9       1008.0      3.5
func SS          setup  ``u_quad_intake.q0_dvdy[1]$_DFF_P_/QN``              ``u_quad_intake.q2_length_y[24]$_DFF_P_/D``          +33.6       1004.7      3.4
func SS          setup  ``u_quad_intake.q0_dvdy[1]$_DFF_P_/QN``              ``u_quad_intake.q2_length_y[23]$_DFF_P_/D``          +34.0       1000.8      3.3
func SS          setup  ``u_quad_intake.q0_dvdx[3]$_DFF_P_/QN``              ``u_quad_intake.q2_length_x[35]$_DFF_P_/D``          +36.8       997.1       3.6
func SS          setup  ``u_quad_intake.q0_dvdx[3]$_DFF_P_/QN``              ``u_quad_intake.q2_length_x[32]$_DFF_P_/D``          +38.4       997.0       3.6
func SS          hold   ``u_demand.dmd_rsp_data[308]$_DFF_P_/QN``            ``u_demand.dmd_rsp_data[184]$_DFF_P_/SI``            +33.3       66.5        0.2
func SS          hold   ``u_dup_filter.buffer_tail[6]$_DFFE_PP_/QN``         ``u_dup_filter.buffer_tail[14]$_DFFE_PP_/SI``        +33.4       58.1        0.1
func SS          hold   ``u_dup_filter.g_fifo[2].candidate[36]$_DFF_P_/QN``  ``u_dup_filter.g_fifo[3].candidate[36]$_DFF_P_/SI``  +33.6       60.8        0.2
func SS          hold   ``u_stream_pred.q4_conf[2]$_SDFF_PP0_/QN``           ``u_stream_pred.q4_bx[12]$_DFF_P_/SI``               +34.2       59.2        0.2
func SS          hold   ``u_quad_intake.q0_key[9]$_DFF_P_/QN``               ``u_quad_intake.q2_length_y[3]$_DFF_P_/SI``          +34.2       61.8        0.1
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.slot_live[30]$_SDFF_PP0_/D``         +265.6      156.2       17.2
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.slot_dtag_done[30]$_SDFF_PP0_/D``    +269.8      149.2       17.4
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.u_request_gate.u_icg/ENA``           +271.5      82.8        16.8
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.slot_sent[30]$_SDFF_PP0_/D``         +271.5      149.6       17.1
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.slot_discard[30]$_SDFF_PP0_/D``      +271.8      148.3       17.2
func FF          hold   ``apb_pwdata[1]``                                    ``u_apb_bridge.cfg_wdata[1]$_DFFE_PP_/D``            +11.1       25.8        5.2
func FF          hold   ``apb_pwdata[10]``                                   ``u_apb_bridge.cfg_wdata[10]$_DFFE_PP_/D``           +11.3       25.8        5.4
func FF          hold   ``apb_pwdata[6]``                                    ``u_apb_bridge.cfg_wdata[6]$_DFFE_PP_/D``            +11.4       25.5        5.7
func FF          hold   ``apb_pwdata[2]``                                    ``u_apb_bridge.cfg_wdata[2]$_DFFE_PP_/D``            +11.5       26.0        5.5
func FF          hold   ``apb_pwdata[29]``                                   ``u_apb_bridge.cfg_wdata[29]$_DFFE_PP_/D``           +11.6       25.3        5.0
shift SS         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[10]$_DFFE_PP_/D``                 +214.7      823.1       57.0
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[8]$_DFFE_PP_/D``                  +220.5      851.5       23.2
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[9]$_DFFE_PP_/D``                  +227.2      844.5       23.2
shift SS         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[7]$_DFFE_PP_/D``                  +261.8      777.8       42.3
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[16]$_DFFE_PP_/D``                 +262.9      809.3       22.7
shift SS         hold   ``u_demand.dmd_rsp_data[308]$_DFF_P_/QN``            ``u_demand.dmd_rsp_data[184]$_DFF_P_/SI``            +33.3       66.5        0.2
shift SS         hold   ``u_dup_filter.buffer_tail[6]$_DFFE_PP_/QN``         ``u_dup_filter.buffer_tail[14]$_DFFE_PP_/SI``        +33.4       58.1        0.1
shift SS         hold   ``u_dup_filter.g_fifo[2].candidate[36]$_DFF_P_/QN``  ``u_dup_filter.g_fifo[3].candidate[36]$_DFF_P_/SI``  +33.6       60.8        0.2
shift SS         hold   ``u_stream_pred.q4_conf[2]$_SDFF_PP0_/QN``           ``u_stream_pred.q4_bx[12]$_DFF_P_/SI``               +34.2       59.2        0.2
shift SS         hold   ``u_quad_intake.q0_key[9]$_DFF_P_/QN``               ``u_quad_intake.q2_length_y[3]$_DFF_P_/SI``          +34.2       61.8        0.1
shift FF         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[10]$_DFFE_PP_/D``                 +639.6      401.3       58.1
shift FF         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[7]$_DFFE_PP_/D``                  +663.6      388.4       45.5
shift FF         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[5]$_DFFE_PP_/D``                  +673.8      376.4       47.6
shift FF         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[4]$_DFFE_PP_/D``                  +678.9      376.9       43.4
shift FF         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[6]$_DFFE_PP_/D``                  +679.9      371.1       46.6
shift FF         hold   ``apb_pwdata[1]``                                    ``u_apb_bridge.cfg_wdata[1]$_DFFE_PP_/D``            +11.1       25.8        5.2
shift FF         hold   ``apb_pwdata[10]``                                   ``u_apb_bridge.cfg_wdata[10]$_DFFE_PP_/D``           +11.3       25.8        5.4
shift FF         hold   ``apb_pwdata[6]``                                    ``u_apb_bridge.cfg_wdata[6]$_DFFE_PP_/D``            +11.4       25.5        5.7
shift FF         hold   ``apb_pwdata[2]``                                    ``u_apb_bridge.cfg_wdata[2]$_DFFE_PP_/D``            +11.5       26.0        5.5
shift FF         hold   ``apb_pwdata[29]``                                   ``u_apb_bridge.cfg_wdata[29]$_DFFE_PP_/D``           +11.6       25.3        5.0
===============  =====  ===================================================  ===================================================  ==========  ==========  ==========
