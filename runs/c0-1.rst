c0-1: revision C, the compact derivative
========================================

Level ``tpf_c0`` is revision B1's RTL (the patched copy that ``make b1-src`` writes) with revision B's spare plan,
built at 900 MHz on the revised kit in a die of 164.16 x 131.76 um (specification, section "Revision C: a
compact derivative"). The floorplan files, the specification section and the value set were committed at
e76b030. The first floorplan and placement ran in the working checkout a few minutes before that commit, from the
same files; the layout below was built there with 8 threads from them, and signed off at commit 651e031 with::

   make c0-finish c0-views-commit c0-own-checks
   signoff run signoff/tpf_c0.toml --record

``make c0-finish`` proves the placed netlist equal to the RTL before it routes. The layout took about six
minutes from floorplan to GDS. One attempt was made, since it closed, so the fallback outline of the plan was not
needed.

Outline
-------

The floorplan script took the die target and gave::

   outline: die target 21650 um2, 480 rows, core 162.000 x 129.600 um, 61.8% full
   channel east_strip      15.03 um
   channel bank_channel    15.05 um
   channel tag_channel     15.09 um
   channel west_of_tags    35.32 um
   channel under_tags      15.93 um
   channel between_tags    15.40 um
   channel under_table     16.09 um

The first floorplan stopped on its own width budget (``east_strip is 14.978 um wide, under 15.0``), because
the banks snap to the site grid. The channel settings were raised by 0.03 um for that, and the tag channel by
0.1 um for the tags' sideways shift; the west logic took the difference.

First placement
---------------

Placed timing at the slow corner was +46.3 ps (gate -55.6 ps), at 68% utilization with 45,390 cells and 628
spares. ``make c0-place-congestion`` and ``make b0-place-congestion`` route each placed design globally before
the clock tree:

=====================================  ===============  ===============
Global route of the placement          ``tpf_b0``       ``tpf_c0``
=====================================  ===============  ===============
Overflow after the router's rounds     0                0
Tightest area (router's GRT-9011)      121%             123%
Share of the die above 100%            4.0%             4.4%
Track usage, M2 to M7                  15.5%            18.6%
Setup at the slow corner, ps           +22.6            +46.0
=====================================  ===============  ===============

Peak and mean bin density of each region (5.4 um bins, ``flow/region_density.py`` on the placed DEF, and on
``tpf_b0``'s routed DEF for the plan's comparison):

=============  ================  ================  ================  ================
Region         b0 placed, peak   c0 placed, peak   b0 placed, mean   c0 placed, mean
=============  ================  ================  ================  ================
west logic     75.1%             73.5%             46.0%             52.1%
tag column     71.2%             67.7%             41.6%             41.2%
tag channel    69.9%             70.2%             45.9%             50.6%
bank channel   83.5%             77.6%             34.0%             46.5%
east strip     93.1%             86.8%             33.3%             47.7%
north strip    73.4%             75.3%             40.6%             57.3%
=============  ================  ================  ================  ================

``tpf_b0`` routed reaches a peak of 89.4% and a mean of 44.7% in the north strip. The plan judges by the peak,
and ``tpf_c0``'s north strip peaks at 75.3%, beside 73.4% for ``tpf_b0`` at the same stage and below its
routed 89.4%, so the fill buffer's slices were left where the placer put them. The mean rose as the plan
expected (57.3% placed against an expected 62% routed). The global route had no overflow and the tightest area
was where ``tpf_b0``'s is, at the east strip and the bank channel next to the bank pins, so detailed routing
started from this placement.

.. image:: c0-place-congestion.png
   :width: 400
   :alt: Demand of the global route's guides over the signal tracks of the placed tpf_c0

Demand of the global route's guides over the M2 to M7 tracks in 2.7 um bins (``flow/congestion_map.py``): blue
is free, green about half, yellow 70%, red 90%, white full; macros are greyed and count M5 to M7 only. The map
is an estimate from the guides. Its fullest bins lie along the south edge over B2 and B3, where the guides of the
bank pins and the east strip cross the macros on M5 to M7 only; the router's own figures above are the
judgement. ``tpf_b0``'s map at the same stage is ``b0-place-congestion.png``.

Stages
------

=================  ===========  =========  ================================================
Stage              Setup (ps)   Hold (ps)  Note
=================  ===========  =========  ================================================
synthesis          +8            \-        41,301 cells, 11,325 registers; same netlist as tpf_b1's resynthesis
placement          +46.3         \-        gate met; 45,390 cells, 68% utilization
equivalence        \-            \-        placed netlist equal to the patched RTL (own proof)
clock tree         +34.7         +10.0     core clock insertion 316 ps, skew 35 ps (slow)
global route       +51.4         +10.0     after repair, no overflow
detailed route     +56.1         +6.1      0 violations
final              +56.0         +11.7     hold repaired on extracted wires; 54,479 standard cells, 4.5% SLVT
sign-off           +62.8         +11.5     SIGNOFF PASS (31 passed)
=================  ===========  =========  ================================================

Setup is at the slow corner and hold over both corners, from the flow's own timer up to ``final``.

Sign-off
--------

::

   SIGNOFF PASS tpf_c0: 31 passed; not applicable: antenna, levels, record

The record check is not applicable in a ``--record`` run, which writes the level's rows into
``runs/signoff.csv``. The goals check passed the die area (21,629.7 um2, at most 21,650) and the throughput
(63.97 bank bytes a cycle). The frozen check keeps tpf's ports and pin order along each edge; its cell figures
only show that ``tpf_c0`` is a new build. Faults passed 4 of 4 in that run, among them
``fill_pin_over_west_logic``, which moves one ``l2_fill_`` pin to 20 um from the west die edge and is caught by
the floorplan rules check. Four more faults were then added at commit d7fdf6c, so that every own check has one
(a skipped scan link, ``l2_req_valid`` left undriven, a clock leaf with ten times its wire capacitance, and the
buffer of ``apb_prdata[1]`` turned into an inverter, which the equivalence check finds ``NOT-EQUIVALENT``), and
``signoff run signoff/tpf_c0.toml --only faults`` passed 8 of 8 on this layout. DRC:
0 violations (48,563 markers in the 13 rules that stock blocks break too, not judged).

Own checks (``make c0-own-checks``), all passing::

   PASS scan-sim: 32 chains, 11372 flops, seed 1 in build/c0/layout/final.v
   PASS slvt-share: 4.5% SLVT (2427 of 54479 standard cells, LVT 16234, RVT 35818), limit 32%
   PASS xcheck-netlist: four-state run of 2606 cycles on build/c0/layout/final.v, BENCH PASS
   PASS clock-report: core_clk slow 11297 sinks, insertion 315.7 ps, skew 34.7 ps
   PASS banned-cells: 0 banned instances among 54479 standard cells in build/c0/layout/final.v
   PASS equiv-final: Verdict: EQUIVALENT (exit 0)
   PASS floorplan-rules: build/c0/layout/place.def
   PASS spare-report: 628 spares, 48 complete groups, reach 15.6 um (limit 20)

The clock report's line is shortened here to the core clock at the slow corner. The floorplan rules check
printed ``die 164.160 x 131.760 um, 21630 um2``, ``core 162.00 x 129.60 um, aspect 1.250, cells and macros
67.0%`` and ``width: west logic 35.32, tag channel 15.08, bank channel 15.05, east strip 15.03 um``.

Against tpf_b0
--------------

``tpf_b0`` from run b0-1 and ``tpf_c0`` from this run, both from sign-off's reports unless noted:

===================================  ==================  ==================
Figure                               ``tpf_b0`` (b0-1)   ``tpf_c0`` (c0-1)
===================================  ==================  ==================
Die area, um2                        25,460              21,630 (-15.0%)
Core, um                             176.094 x 140.670   162.000 x 129.600
Starting utilization (floorplan)     52.4%               61.8%
Routed utilization                   60.0%               70.8%
Standard cells                       54,469              54,479
Spares                               580                 628
Wire length, mm                      375.0               367.4
Hold buffers (flow's count)          1,522               1,519
Core clock insertion, skew (own)     314 ps, 39 ps       316 ps, 35 ps
Setup, hold, ps                      +29.9, +11.1        +62.8, +11.5
Static drop                          0.93%               0.85%
Power at the workload, mW            78.15               78.26
  clock tree                         3.55                3.63
  registers                          7.81                7.80
  logic                              4.02                4.10
  macros                             62.76               62.73
===================================  ==================  ==================

The power split comes from ``make power-split POWER_RUNS="tpf_b0 tpf_c0"``. The wires are 2% shorter, and the
drop is lower with the same grid pitches over a smaller die. The worst setup path of both levels is the quad
intake's length product (``q0_d*`` to ``q2_length_*``), limited by its cells with 3.5 ps of wire in both; its
cells take 970 ps at ``tpf_c0`` against 1,008 ps at ``tpf_b0``, and the level has 4.5% SLVT cells against 2.3%.
We did not trace which repair step made the difference.

Routed density by region (``flow/region_density.py`` on the final DEFs) against the plan's expectation:

=============  =================  ==================  ============
Region         b0 routed, mean    c0 routed, mean     Expected
=============  =================  ==================  ============
west logic     48.4%              55.1%               54%
tag column     44.7%              43.5%               54%
tag channel    47.3%              52.1%               55%
bank channel   41.5%              57.6%               54%
east strip     37.7%              54.7%               49%
north strip    44.9%              62.7%               62%
=============  =================  ==================  ============

Paths by class
--------------

``make class-paths PATHS_RUN=build/signoff/tpf_c0``, the classes of endpoints that revision B1 touches, beside
``tpf_b0`` and ``tpf_b1`` (runs b0-1 and b1-1), functional mode at the slow corner:

===================  ==========  ==========  ==========  ==========================================================
Class                b0-1 (ps)   b1-1 (ps)   c0-1 (ps)   Worst path at ``tpf_c0``
===================  ==========  ==========  ==========  ==========================================================
candidate blocks     +77.2       +77.2       +79.5       ``q4_conf[2]`` to ``cand_bx[57]``
Q3 match             +43.8       +43.4       +93.1       register-file read data to ``q3_match``
Q2 forwarding        +640.6      +589.1      +714.9      ``q2_from_q3`` to ``q3_prior_conf[1]``
capped confidence    +695.5      +589.1      +691.5      ``q3_prior_conf[0]`` to ``q4_conf[2]``
register read data   +214.7      +59.5       +246.7      ``cfg_addr[5]`` to ``cfg_rdata[16]``
===================  ==========  ==========  ==========  ==========================================================

At ``tpf_b1`` the register read data class is the read-back of ``DIST_CAP`` through seven spares; synthesized
with the rest of the RTL it keeps the margin of the other read-back bits.

Worst paths
-----------

``make worst-paths PATHS_RUN=build/signoff/tpf_c0``, five a mode, corner and check:

===============  =====  =====================================================  =====================================================  ==========  ==========  ==========
Mode and corner  Check  Start                                                  End                                                    Slack (ps)  Cells (ps)  Wires (ps)
===============  =====  =====================================================  =====================================================  ==========  ==========  ==========
func SS          setup  ``u_quad_intake.q0_dudx[1]$_DFF_P_/QN``                ``u_quad_intake.q2_length_x[28]$_DFF_P_/D``            +62.8       970.0       3.5
func SS          setup  ``u_quad_intake.q0_dudx[1]$_DFF_P_/QN``                ``u_quad_intake.q2_length_x[27]$_DFF_P_/D``            +67.7       967.5       3.5
func SS          setup  ``u_quad_intake.q0_dvdx[0]$_DFF_P_/QN``                ``u_quad_intake.q2_length_x[24]$_DFF_P_/D``            +69.4       962.2       3.6
func SS          setup  ``u_quad_intake.q0_dvdy[2]$_DFF_P_/QN``                ``u_quad_intake.q2_length_y[28]$_DFF_P_/D``            +70.5       959.4       5.0
func SS          setup  ``u_quad_intake.q0_dudx[1]$_DFF_P_/QN``                ``u_quad_intake.q2_length_x[35]$_DFF_P_/D``            +72.2       962.2       3.7
func SS          hold   ``scan_in[26]``                                        ``u_fill.g_entry[3].data[379]$_DFF_P_/SI``             +27.3       56.8        28.4
func SS          hold   ``u_stage_banks.g_bank[1].read_data[82]$_DFF_P_/QN``   ``u_stage_banks.g_bank[0].read_data[81]$_DFF_P_/SI``   +30.8       64.9        0.4
func SS          hold   ``u_stage_banks.g_bank[1].read_data[49]$_DFF_P_/QN``   ``u_stage_banks.g_bank[0].read_data[62]$_DFF_P_/SI``   +31.5       66.2        0.6
func SS          hold   ``g_lane[0].u_addr_gen.a1_valid$_SDFF_PP0_/QN``        ``g_lane[1].u_addr_gen.a1_tile_x[11]$_DFF_P_/SI``      +31.8       59.0        0.0
func SS          hold   ``u_dup_filter.g_cam[6].addr[12]$_DFF_P_/QN``          ``g_lane[1].u_addr_gen.out_addr[9]$_DFF_P_/SI``        +31.8       64.9        0.2
func FF          setup  ``l2_req_ready``                                       ``u_issue_queue.slot_live[12]$_SDFF_PP0_/D``           +279.3      129.0       24.8
func FF          setup  ``l2_req_ready``                                       ``u_issue_queue.slot_live[31]$_SDFF_PP0_/D``           +279.6      140.3       14.8
func FF          setup  ``l2_req_ready``                                       ``u_issue_queue.slot_discard[12]$_SDFF_PP0_/D``        +281.2      127.0       25.0
func FF          setup  ``l2_req_ready``                                       ``u_issue_queue.slot_dtag_done[12]$_SDFF_PP0_/D``      +281.3      127.1       24.9
func FF          setup  ``l2_req_ready``                                       ``u_issue_queue.slot_dtag_done[31]$_SDFF_PP0_/D``      +281.5      138.4       14.8
func FF          hold   ``u_stage_banks.g_bank[1].read_data[71]$_DFF_P_/QN``   ``u_stage_banks.g_bank[1].read_data[63]$_DFF_P_/SI``   +11.5       31.5        0.4
func FF          hold   ``u_stage_banks.g_bank[3].read_data[103]$_DFF_P_/QN``  ``u_stage_banks.g_bank[2].read_data[113]$_DFF_P_/SI``  +11.5       32.3        0.1
func FF          hold   ``u_demand.dmd_rsp_data[462]$_DFF_P_/QN``              ``u_demand.dmd_rsp_data[456]$_DFF_P_/SI``              +11.6       31.7        0.1
func FF          hold   ``u_issue_queue.g_slot[21].sidx[2]$_DFF_P_/QN``        ``u_issue_queue.g_slot[22].addr[5]$_DFF_P_/SI``        +11.7       31.5        0.1
func FF          hold   ``u_fill.g_entry[5].data[199]$_DFF_P_/QN``             ``u_fill.g_entry[5].data[94]$_DFF_P_/SI``              +11.7       30.4        0.1
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[16]$_DFFE_PP_/D``                   +246.7      808.4       32.0
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[3]$_DFFE_PP_/D``                    +248.9      806.7       31.6
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[12]$_DFFE_PP_/D``                   +257.5      804.5       25.5
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[17]$_DFFE_PP_/D``                   +257.9      798.9       30.4
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[1]$_DFFE_PP_/D``                    +273.3      790.1       31.7
shift SS         hold   ``scan_in[26]``                                        ``u_fill.g_entry[3].data[379]$_DFF_P_/SI``             +27.3       56.8        28.4
shift SS         hold   ``u_stage_banks.g_bank[1].read_data[82]$_DFF_P_/QN``   ``u_stage_banks.g_bank[0].read_data[81]$_DFF_P_/SI``   +30.8       64.9        0.4
shift SS         hold   ``u_stage_banks.g_bank[1].read_data[49]$_DFF_P_/QN``   ``u_stage_banks.g_bank[0].read_data[62]$_DFF_P_/SI``   +31.5       66.2        0.6
shift SS         hold   ``g_lane[0].u_addr_gen.a1_valid$_SDFF_PP0_/QN``        ``g_lane[1].u_addr_gen.a1_tile_x[11]$_DFF_P_/SI``      +31.8       59.0        0.0
shift SS         hold   ``u_dup_filter.g_cam[6].addr[12]$_DFF_P_/QN``          ``g_lane[1].u_addr_gen.out_addr[9]$_DFF_P_/SI``        +31.8       64.9        0.2
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[16]$_DFFE_PP_/D``                   +669.6      394.7       34.7
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[3]$_DFFE_PP_/D``                    +672.5      392.3       34.4
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[17]$_DFFE_PP_/D``                   +675.9      390.2       33.0
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[12]$_DFFE_PP_/D``                   +681.3      390.6       27.4
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``              ``u_regs.cfg_rdata[1]$_DFFE_PP_/D``                    +685.7      373.1       40.5
shift FF         hold   ``u_stage_banks.g_bank[1].read_data[71]$_DFF_P_/QN``   ``u_stage_banks.g_bank[1].read_data[63]$_DFF_P_/SI``   +11.5       31.5        0.4
shift FF         hold   ``u_stage_banks.g_bank[3].read_data[103]$_DFF_P_/QN``  ``u_stage_banks.g_bank[2].read_data[113]$_DFF_P_/SI``  +11.5       32.3        0.1
shift FF         hold   ``u_demand.dmd_rsp_data[462]$_DFF_P_/QN``              ``u_demand.dmd_rsp_data[456]$_DFF_P_/SI``              +11.6       31.7        0.1
shift FF         hold   ``u_issue_queue.g_slot[21].sidx[2]$_DFF_P_/QN``        ``u_issue_queue.g_slot[22].addr[5]$_DFF_P_/SI``        +11.7       31.5        0.1
shift FF         hold   ``u_fill.g_entry[5].data[199]$_DFF_P_/QN``             ``u_fill.g_entry[5].data[94]$_DFF_P_/SI``              +11.7       30.4        0.1
===============  =====  =====================================================  =====================================================  ==========  ==========  ==========

Hold at the fast corner is the margin that the flow repairs to (10 ps on extracted wires). The worst hold path at
the slow corner starts at the ``scan_in[26]`` port, whose budget the shift constraints set.

Picture
-------

.. image:: c0-final.png
   :width: 472
   :alt: Placement of tpf_c0 with the spare groups marked

Standard cells in blue, macros in orange, signal pins in red, each spare group as a green square of 4 um
(``make c0-picture``, run c0-1), at the scale of tpf's picture (645 pixels for 164.16 um, 700 for 178.254).

Not checked here: slack, power and drop rest on the SRAMs' typical-only views and are estimates, as for the
other levels, and flat timing at the texture processor has not been run.
