1ghz-1: the 1 GHz speed grade from synthesis to sign-off
=========================================================

Level ``tpf_1ghz`` is the RTL of ``tpf`` built at 1.0 ns on the revised kit, in tpf's outline with tpf's pins
and macro places. This first attempt applies the two fixes of the specification's speed-grade section that
need no RTL change: synthesis at the level's own period, and SLVT logic cells in the layout repair. Everything
else (floorplan, grid, scan, clock tree, routing, hold repair to 10 ps on extracted wires, fill) is tpf's flow.
The layout was built in the working checkout from the inputs of commit 26ddb25, and signed off at commit 1386ff8,
8 threads for the layout and 10 for sign-off::

   make 1ghz-finish 1ghz-views 1ghz-place-report 1ghz-own-checks
   signoff run signoff/tpf_1ghz.toml --record

The layout took under three minutes from floorplan to GDS.

Stages
------

Setup at the slow corner and hold over both corners, from the flow's own timer. The placement gate is 5% of the
period (-50 ps).

=================  ===========  =========  ================================================
Stage              Setup (ps)   Hold (ps)  Note
=================  ===========  =========  ================================================
synthesis          +1            \-        41,353 cells, 4.9% SLVT, estimate of the layout
placement          +35.4         \-        gate met; 44,672 cells, 57% utilization
clock tree         +19.1         +10.0     core clock insertion 324 ps, skew 30 ps (slow)
global route       +8.5          +10.1
final              +8.9          +11.7     53,567 standard cells, 5.2% SLVT
sign-off           +21.5         +10.8     SIGNOFF PASS
=================  ===========  =========  ================================================

One build before this one ran its layout stages against tpf's constraints at 1,111 ps, because the exported
``LAYOUT_SDC`` of the calling make won over the level's default. Its figures are not used. The level's make call
now passes both mode files on its command line.

Paths by class
--------------

``make plan-paths`` on the placed and routed databases of this run (``LAYOUT_BUILD=build/1ghz/layout``), beside
the same classes on tpf's layout at 1 GHz (run plan-1ghz). Nothing fails on ``tpf_1ghz``, so the table gives
each named class its worst slack.

================================  ==========  ==========  ==========  ============================
Class                             tpf routed  placed      routed      Cells / wires, routed (ps)
================================  ==========  ==========  ==========  ============================
event counters                    -107.2      +83.2       +72.8       828.1 / 8.0
address lanes                     -97.8       +86.2       +31.5       876.5 / 14.2
candidate block                   -80.6       +46.9       +19.1       895.2 / 2.5
bank write data                   -46.9       +170.6      +69.9       804.8 / 14.3
``l2_req_ready``                  -18.3       +52.4       +59.8       196.6 / 9.4
reset at port gates               -11.0       +35.4       +45.1       368.1 / 17.1
hit data to east port             +33.8       +180.3      +97.9       319.6 / 8.1
hit data to D5                    +491.1      +710.9      +624.2      246.7 / 13.6
every other endpoint              -98.5       \-          +8.9
================================  ==========  ==========  ==========  ============================

Sign-off's worst setup path is the squared axis length of the quad intake (``q2_length_x``), with 903 ps of
cells and 3 ps of wire. The cancel compare no longer gives any slot register its worst path, so its class holds
only scan-input endpoints here and is left out.

Release 1.0 unchanged
---------------------

The shared constraints, flow scripts and make rules were generalized for the level. After that, tpf and its ECO
were rebuilt in the working checkout and compared by SHA-1 with the build of release 1.0 (commit 38b2361) made
on this machine for run release-1:

=====================================  ==========================================  =========
File                                   SHA-1                                       Release 1.0
=====================================  ==========================================  =========
tpf, synthesized netlist               42136406134a69ce9acf4aa6f318d569af550c82    same
tpf, final DEF                         8834bc338633072c6c7ed2ae00aa86367fc325da    same
tpf_eco, final DEF                     41ce4af47692fab1b45a1a2fbb7f7ce3c0cfa323    same
tpf_eco, netlist                       978edc780f77f365754a620ce8499ba00f446998    same
=====================================  ==========================================  =========

tpf was compared again after the guard on the driving cell in the mode constraints, with the same hashes, and
its rebuilt LEF and three Liberty views equal the committed ones. The ECO was not rebuilt after that guard, so
the release 1.1 run from a clean checkout repeats the comparison for all four files.

Sign-off
--------

``signoff run signoff/tpf_1ghz.toml --record``, 17 minutes::

   PASS  frozen       4 of 4 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       2 of 2 items passed
   SIGNOFF PASS tpf_1ghz: 31 passed; not applicable: antenna, levels, record

A run without ``--record`` just before it ended SIGNOFF FAIL on ``record`` alone (no row for the level yet) and
otherwise gave the same figures. The static drop at the macro powers scaled to 1 GHz (5.556, 2.222 and
0.667 mW) is 1.03% on VDD (7.2 mV) and 0.87% on VSS (6.1 mV), worst at the prefetch tag macros. ``frozen``
compares the outline, ports, pins and pin order with tpf's final DEF.

Our own checks (``make 1ghz-own-checks``)::

   PASS scan-sim: 32 chains, 11317 flops, seed 1 in build/1ghz/layout/final.v
   PASS slvt-share: 5.2% SLVT (2791 of 53567 standard cells, LVT 16705, RVT 34071), limit 32%
   PASS xcheck-netlist: four-state run of 2706 cycles on build/1ghz/layout/final.v, BENCH PASS
   PASS clock-report: tpf_1ghz_shift fast apb_pclk: 102 tree pins, worst slew 23.5 ps
   PASS banned-cells: 0 banned instances among 53567 standard cells in build/1ghz/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS macro-places: 13 macros with the master, place and orientation of build/layout/final.def

The four-state run uses the bench at 1.0 ns. Macro-places was added after the other checks and run on its own.

Power
-----

Sign-off's power at the workload (``make power-split``), with the fixed macro powers, for tpf (run signoff-6),
tpf_eco (run eco-1) and this run. The macros draw 10.9% more at 1 GHz, and the logic 20% more, with its SLVT
cells.

==========  ==========  ==========  ==========
mW                 tpf     tpf_eco    tpf_1ghz
==========  ==========  ==========  ==========
clock tree        3.43        3.52        3.90
registers         7.74        7.77        8.59
logic             3.79        4.04        4.54
macros           62.73       62.78       69.54
total            77.69       78.10       86.57
==========  ==========  ==========  ==========

Worst paths
-----------

The five worst setup and hold paths of the signed-off run in each mode and corner (``make worst-paths
PATHS_RUN=build/signoff/tpf_1ghz``):

===============  =====  ===================================================  ====================================================  ==========  ==========  ==========
Mode and corner  Check  Start                                                End                                                   Slack (ps)  Cells (ps)  Wires (ps)
===============  =====  ===================================================  ====================================================  ==========  ==========  ==========
func SS          setup  ``u_quad_intake.q0_dvdx[2]$_DFF_P_/QN``              ``u_quad_intake.q2_length_x[32]$_DFF_P_/D``           +21.5       902.7       3.4
func SS          setup  ``u_quad_intake.q0_dvdx[2]$_DFF_P_/QN``              ``u_quad_intake.q2_length_x[33]$_DFF_P_/D``           +25.4       898.1       3.5
func SS          setup  ``u_quad_intake.q0_dvdy[1]$_DFF_P_/QN``              ``u_quad_intake.q2_length_y[35]$_DFF_P_/D``           +27.6       893.8       4.1
func SS          setup  ``u_quad_intake.q0_dvdy[2]$_DFF_P_/QN``              ``u_quad_intake.q2_length_y[33]$_DFF_P_/D``           +28.9       894.5       3.6
func SS          setup  ``u_quad_intake.q0_dvdy[1]$_DFF_P_/QN``              ``u_quad_intake.q2_length_y[34]$_DFF_P_/D``           +29.7       891.6       4.0
func SS          hold   ``u_fill.g_entry[5].data[103]$_DFF_P_/QN``           ``u_fill.g_entry[3].data[79]$_DFF_P_/SI``             +31.4       62.3        0.1
func SS          hold   ``u_fill.g_entry[5].data[50]$_DFF_P_/QN``            ``u_fill.g_entry[3].data[50]$_DFF_P_/SI``             +31.5       62.5        0.1
func SS          hold   ``u_fill.g_entry[5].data[100]$_DFF_P_/QN``           ``u_fill.g_entry[3].data[100]$_DFF_P_/SI``            +31.6       62.1        0.1
func SS          hold   ``u_fill.g_entry[5].data[117]$_DFF_P_/QN``           ``u_fill.g_entry[3].data[117]$_DFF_P_/SI``            +31.7       62.2        0.1
func SS          hold   ``u_stage_banks.g_bank[3].read_data[0]$_DFF_P_/QN``  ``u_stage_banks.g_bank[2].read_data[35]$_DFF_P_/SI``  +31.8       60.4        0.2
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.slot_live[4]$_SDFF_PP0_/D``           +190.1      111.1       18.9
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.slot_discard[4]$_SDFF_PP0_/D``        +191.9      113.7       18.4
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.slot_live[2]$_SDFF_PP0_/D``           +192.8      109.5       17.8
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.slot_live[15]$_SDFF_PP0_/D``          +193.0      110.0       17.6
func FF          setup  ``l2_req_ready``                                     ``u_issue_queue.slot_discard[2]$_SDFF_PP0_/D``        +193.4      112.6       17.4
func FF          hold   ``u_quad_intake.q2_length_x[0]$_DFF_P_/QN``          ``u_quad_intake.q0_desc[1]$_DFF_P_/SI``               +10.8       33.7        0.2
func FF          hold   ``apb_pwdata[12]``                                   ``u_apb_bridge.cfg_wdata[12]$_DFFE_PP_/D``            +11.6       25.3        5.1
func FF          hold   ``u_demand.dmd_rsp_data[457]$_DFF_P_/QN``            ``u_demand.dmd_rsp_data[458]$_DFF_P_/SI``             +11.7       30.2        0.1
func FF          hold   ``u_stream_pred.q4_trend_x[1]$_SDFF_PP0_/QN``        ``u_stream_pred.q4_trend_x[3]$_SDFF_PP0_/SI``         +11.7       27.2        0.1
func FF          hold   ``u_demand.dmd_rsp_data[5]$_DFF_P_/QN``              ``u_demand.dmd_rsp_data[95]$_DFF_P_/SI``              +11.7       33.1        0.3
shift SS         setup  ``u_apb_bridge.cfg_addr[4]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[10]$_DFFE_PP_/D``                  +216.6      737.4       22.2
shift SS         setup  ``u_apb_bridge.cfg_addr[4]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[17]$_DFFE_PP_/D``                  +241.7      714.2       28.0
shift SS         setup  ``u_apb_bridge.cfg_addr[4]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[16]$_DFFE_PP_/D``                  +242.5      710.6       30.6
shift SS         setup  ``u_apb_bridge.cfg_addr[4]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[4]$_DFFE_PP_/D``                   +251.8      705.0       19.9
shift SS         setup  ``u_apb_bridge.cfg_addr[4]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[12]$_DFFE_PP_/D``                  +256.8      694.6       31.6
shift SS         hold   ``u_fill.g_entry[5].data[103]$_DFF_P_/QN``           ``u_fill.g_entry[3].data[79]$_DFF_P_/SI``             +31.4       62.3        0.1
shift SS         hold   ``u_fill.g_entry[5].data[50]$_DFF_P_/QN``            ``u_fill.g_entry[3].data[50]$_DFF_P_/SI``             +31.5       62.5        0.1
shift SS         hold   ``u_fill.g_entry[5].data[100]$_DFF_P_/QN``           ``u_fill.g_entry[3].data[100]$_DFF_P_/SI``            +31.6       62.1        0.1
shift SS         hold   ``u_fill.g_entry[5].data[117]$_DFF_P_/QN``           ``u_fill.g_entry[3].data[117]$_DFF_P_/SI``            +31.7       62.2        0.1
shift SS         hold   ``u_stage_banks.g_bank[3].read_data[0]$_DFF_P_/QN``  ``u_stage_banks.g_bank[2].read_data[35]$_DFF_P_/SI``  +31.8       60.4        0.2
shift FF         setup  ``u_apb_bridge.cfg_addr[4]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[10]$_DFFE_PP_/D``                  +605.7      358.7       23.8
shift FF         setup  ``u_apb_bridge.cfg_addr[6]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[5]$_DFFE_PP_/D``                   +607.7      342.6       37.8
shift FF         setup  ``u_apb_bridge.cfg_addr[6]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[1]$_DFFE_PP_/D``                   +610.2      339.7       38.3
shift FF         setup  ``u_apb_bridge.cfg_addr[4]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[8]$_DFFE_PP_/D``                   +615.1      341.4       31.2
shift FF         setup  ``u_apb_bridge.cfg_addr[6]$_DFFE_PP_/QN``            ``u_regs.cfg_rdata[7]$_DFFE_PP_/D``                   +616.1      333.8       37.1
shift FF         hold   ``u_quad_intake.q2_length_x[0]$_DFF_P_/QN``          ``u_quad_intake.q0_desc[1]$_DFF_P_/SI``               +10.8       33.7        0.2
shift FF         hold   ``apb_pwdata[12]``                                   ``u_apb_bridge.cfg_wdata[12]$_DFFE_PP_/D``            +11.6       25.3        5.1
shift FF         hold   ``u_demand.dmd_rsp_data[457]$_DFF_P_/QN``            ``u_demand.dmd_rsp_data[458]$_DFF_P_/SI``             +11.7       30.2        0.1
shift FF         hold   ``u_stream_pred.q4_trend_x[1]$_SDFF_PP0_/QN``        ``u_stream_pred.q4_trend_x[3]$_SDFF_PP0_/SI``         +11.7       27.2        0.1
shift FF         hold   ``u_demand.dmd_rsp_data[5]$_DFF_P_/QN``              ``u_demand.dmd_rsp_data[95]$_DFF_P_/SI``              +11.7       33.1        0.3
===============  =====  ===================================================  ====================================================  ==========  ==========  ==========

Not run or open
---------------

* Flat timing of the tile in a texture processor has not been run.
* Slack, power and drop rest on the SRAMs' typical-only views and are estimates.
* The plan classes are sorted by each endpoint's own worst path, so a class can hide paths that end at an
  endpoint whose worst path belongs to another class.
