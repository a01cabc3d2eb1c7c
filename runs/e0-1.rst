e0-1: revision E, power recovery on the compact tile
====================================================

Level ``tpf_e0`` is ``tpf_c0`` with 47 more clock gates, from revision E's RTL patch (``reve/rtl.patch``) on
revision B1's copy, in ``tpf_c0``'s outline, pins, macro places, value set and spare plan (specification,
section "Revision E"). The analysis and levers of that section were committed at 0a8acc0 and the level's files at
329b534; the first layout ran from 329b534 at 06:16 on 2026-12-27, three minutes after that commit. The layout
signed off here was built with 8 threads from the inputs of commit 597579a (the tree fix stood unchanged in the
working checkout before that commit) and signed off at commit 3df9936::

   make e0-finish e0-views-commit e0-own-checks
   signoff run signoff/tpf_e0.toml --record      # then once more without --record

The last run ended ``SIGNOFF PASS tpf_e0: 32 passed; not applicable: antenna, levels`` with faults 9 of 9.
Standard-cell power at the workload is 12.10 mW against the 13.5 mW goal and ``tpf_c0``'s 15.53 mW.

Attempts
--------

==========  =====================================================  ==================================================
Layout      Change                                                 Outcome
==========  =====================================================  ==================================================
1           the RTL patch as first written (commit 1d0ad82)        closed at the first try; sign-off's trial run read
                                                                   12.35 mW of standard cells but failed ``rtl``: its
                                                                   RTL reader turned the victim pointers, an unpacked
                                                                   array now written from one process a set, into a
                                                                   memory (``$mem_v2``)
2           victim pointers as a packed array (a9c9a7e); sizing    the final netlist was NOT-EQUIVALENT (own proof)
            stage and ECO stage after routing                      and the four-state netlist run saw unknown outputs:
                                                                   one demand tag's clock buffer had joined an
                                                                   ``apb_pclk`` leaf, the nearest ungated leaf to it
3           the tree script takes only ``core_clk`` leaves for      signed off (this record)
            the macros (597579a)
==========  =====================================================  ==================================================

In layout 2 the floorplan rules check also failed: placement repair had put a clock inverter (``CKINVDCx16``)
into one scan chain, and the rule's trace passed only buffers, ``HB`` cells and ``INV`` cells. ``scan-sim`` on the
routed netlist shifts that chain correctly; the trace now passes ``CKINV`` cells too (47b53ac). The first sign-off
of layout 3 failed one fault, whose script expected a BUFx2 at ``apb_prdata[1]`` where sizing had left an HB1
cell; the script takes either now (3df9936), and sign-off's faults then passed 9 of 9.

Function against revision B1
----------------------------

The whole-design proof of this level's resynthesized RTL against revision B1's RTL gave no answer within its
1,200 s budget: 23 points of ``u_quad_intake.q2_length_y``, a unit that the patch does not touch, stayed open once
the synthesis stages no longer described the golden RTL. A second try with ``tpf_c0``'s synthesis stages as hints
was removed before its end, so its result was not kept; a third with both sets of hints found no relation between
the registers. The proof was therefore split (``make e0-equiv-units``): each of the five units that the patch
changes is synthesized alone and proved against revision B1's unit, registers free, the other units must be
unchanged, and the top may differ only by the tag unit's test enable::

   unit tpf_regs: Verdict: EQUIVALENT, 8 s
   unit tpf_stream_pred: Verdict: EQUIVALENT, 3 s
   unit tpf_dup_filter: Verdict: EQUIVALENT, 18 s
   unit tpf_stage_tags: Verdict: EQUIVALENT, 1 s
   unit tpf_issue_queue: Verdict: EQUIVALENT, 5 s
   PASS e0-equiv-units: 5 units of build/e0/src equivalent to revision B1's

With one descriptor write a cycle late (``tests/faults/late_desc_write.py``), ``tpf_regs`` reads
NOT-EQUIVALENT; that is sign-off fault ``descriptor_write_late``. The lockstep compare (``make e0-lockstep``) runs
both RTLs on all 12 runs of the locked bench, the three reset runs also from a random start, and compares every
output port at every clock edge: 15 of 15 equal. It sees a line-valid set moved a cycle late in 8 of 15 runs, but
misses the late descriptor write, since no run reads a descriptor within a cycle of writing it; that miss is the
case of design review RE-1, and only the unit proof covers it.

Enable mutants
--------------

Sign-off's mutant check passed. Our own check of the new enables (``make e0-enable-mutants``, 43 mutants, 839 s)
proved all 16 held-open mutants to change no output and saw 21 killed by the locked bench, but 6 survive the
locked bench while changing an output of their unit, so the check fails:

===============================  ===========================================================================
Survivor                         What the locked bench never does
===============================  ===========================================================================
counter 0 and 1, no clear term   clear a counter that holds 256 or more
epoch gate, no reset term        show an epoch's start value after reset at a port
line valid rows 240 to 255,      invalidate while rows of sets 60 to 63 are valid
no invalidate term
age row of slot 0, shut or       order slot 0 against an upper slot (8 to 31)
without the upper take
===============================  ===========================================================================

First placement and tree
------------------------

Placed setup at the slow corner was +31.6 ps (gate -55.6 ps) with 45,473 cells at 68% utilization; the placed
netlist was proved equal to this level's RTL before routing. The route stage's global route ended without
overflow, tightest area 121% (``tpf_c0``: 121%).

The own estimate (``make power-estimate``: typical corner, the workload's window, activity from the RTL's
workload run, wires from the placement) on the same stages of both levels:

=========================  =========  =========  =========  =========
mW                         c0 placed  e0 placed  c0 tree    e0 tree
=========================  =========  =========  =========  =========
clock                      0.549      0.525      3.761      3.056
registers                  8.051      5.397      7.966      5.311
logic                      5.701      5.761      5.878      5.892
standard cells             14.301     11.683     17.605     14.258
=========================  =========  =========  =========  =========

With ideal clocks the placed figures hold no tree, so only the tree-stage columns judge the tree: 3.35 mW less,
of which 2.66 mW in the registers and 0.71 mW in the clock. The estimate reads logic about 1.8 mW above
sign-off's figure on both levels, since it propagates activity through the logic instead of simulating it.

The first tree, by the clock report at the tree stage (``make tree-stage-report`` with the level's folders): insertion 348.2 ps,
earliest 314.7 ps, skew 33.5 ps, against ``tpf_c0``'s 337.2 ps and 28.2 ps at the same stage. The tree stage read
the gated leaves at 290.9 ps and the ungated ones at 273.2 ps, inside the 20 ps margin, so no leaf pad was put
in, as at ``tpf_c0``. Routed, the tree reads 327.3 ps and 42.0 ps of skew (``tpf_c0``: 315.7 and 34.7 ps).

Sizing and ECO stages
---------------------

::

   size routed: worst setup slack 26.13 ps, worst hold slack 11.86 ps, 0 slew violations, 8228.8 um2 of core cells
   size: 2367 cells resized, 2378 cells resized or moved
   size sized: worst setup slack 28.04 ps, worst hold slack 11.22 ps, 0 slew violations, 8187.1 um2 of core cells
   eco routed: worst hold slack 11.23 ps (margin 10.0), 0 slew violations

The worst paths were under the 50 ps margin before sizing, so sizing left them alone; the ECO stage found nothing
to repair. Sizing took most output-port buffers from BUFx2 to HB1 cells, which the power split counts as hold
cells at output ports (653, 0.240 mW).

Power
-----

Sign-off's power of each instance, grouped by ``make power-groups POWER_GROUP_LEVELS="tpf_c0 tpf_e0"``
(typical corner, the workload window; run c0-1's figures from its sign-off run on release 1.4's hashes):

=====================================  ========  =======  ========  =======
Group                                  c0 cells  c0 mW    e0 cells  e0 mW
=====================================  ========  =======  ========  =======
clock buffers above the gates          179       2.286    144       1.608
clock buffers below the gates          387       1.163    560       1.131
clock buffers of apb_pclk              6         0.006    4         0.006
clock gates                            81        0.177    128       0.207
flops on gated branches                8,413     4.360    10,529    4.115
flops on ungated branches of core_clk  2,818     3.366    702       0.955
flops of apb_pclk, synchronizers,      145       0.071    145       0.071
spares
hold cells, flop data inputs and       2,356     0.331    2,264     0.350
macro data pins
hold cells at output ports             10        0.003    653       0.240
hold cells on scan links               6,716     0.113    7,003     0.117
hold cells, other                      282       0.033    336       0.036
other logic                            33,086    3.618    32,519    3.265
standard cells                                   15.529             12.101
macros                                 13        62.730   13        62.720
total                                            78.259             74.821
=====================================  ========  =======  ========  =======

Sign-off's own split: clock 3.632 to 2.953 mW, registers 7.797 to 5.141 mW, logic 4.099 to 4.007 mW.

Each lever against the specification's estimate:

===================================================  ==============  ==========
Lever                                                Estimate (mW)   Saved (mW)
===================================================  ==============  ==========
descriptors, epochs, entry valid, APB read data      1.36            1.44
age matrix, line valid, victim pointers by rows      0.81            0.92
counters' upper bits on a carry                      0.24            0.27
clock buffers that stop below the new gates          0.3             0.71
sizing (logic and port buffers together)             0.15            0.12
new gates' own power                                 in the above    -0.03
hold cells other than port buffers                   0               -0.03
sum                                                  2.86            3.43
===================================================  ==============  ==========

The register levers are each group's flop power at ``tpf_c0`` less at ``tpf_e0``. The clock buffers saved more
than estimated because about 2,100 flops left the ungated leaves, which went from 100 buffers (1.215 mW) to 61
(0.502 mW), and the trunk above the gates from 2.286 to 1.608 mW.

Paths
-----

``make class-paths PATHS_RUN=build/signoff/tpf_e0 PATHS_CLASSES=flow/paths/tpf_e0_classes.tcl LEVEL=tpf_e0``, the worst
setup path into each class, functional mode at the slow corner:

=========================  ==========  ================================================================
Class                      e0-1 (ps)   Worst path
=========================  ==========  ================================================================
descriptor gate enable     +512.2      ``u_regs.cfg_ack`` to ``u_desc_gate``
read data gate enable      +679.1      ``u_regs.cfg_ack`` to ``u_read_gate``
counter gate enables       +357.0      ``u_apb_bridge.cfg_addr[4]`` to ``g_counter[8].u_upper_gate``
entry valid gate enable    +181.6      ``u_stream_pred.q3_sidx[1]`` to ``u_valid_gate``
epoch gate enable          +401.0      ``u_core_reset_sync.stable`` to ``u_epoch_gate``
victim gate enables        +214.3      ``u_dup_filter.f3_candidate[12]`` to ``g_victim[3].u_victim_gate``
line valid gate enables    +135.1      ``u_fill.read_select[4]`` to ``g_valid[6].u_valid_gate``
age gate enables           +156.8      ``u_dup_filter.f3_candidate[12]`` to ``g_age[3].u_age_gate``
counters                   +142.3      ``u_issue_queue.ev_cancel_count[1]`` to ``counter[287]``
age matrix                 +181.2      ``u_dup_filter.f3_candidate[12]`` to ``older[116]``
line valid                 +143.0      ``u_fill.read_select[4]`` to ``line_valid[250]``
=========================  ==========  ================================================================

``make worst-paths PATHS_RUN=build/signoff/tpf_e0``, five a mode, corner and check:

===============  =====  ================================================  ================================================  ==========  ==========  ==========
Mode and corner  Check  Start                                             End                                               Slack (ps)  Cells (ps)  Wires (ps)
===============  =====  ================================================  ================================================  ==========  ==========  ==========
func SS          setup  ``u_quad_intake.q0_dudx[2]$_DFF_P_/QN``           ``u_quad_intake.q2_length_x[32]$_DFF_P_/D``       +36.2       1008.2      3.1
func SS          setup  ``u_quad_intake.q0_dudx[2]$_DFF_P_/QN``           ``u_quad_intake.q2_length_x[28]$_DFF_P_/D``       +36.8       999.8       3.2
func SS          setup  ``u_quad_intake.q0_dudy[3]$_DFF_P_/QN``           ``u_quad_intake.q2_length_y[31]$_DFF_P_/D``       +37.3       996.1       5.1
func SS          setup  ``u_quad_intake.q0_dudy[3]$_DFF_P_/QN``           ``u_quad_intake.q2_length_y[32]$_DFF_P_/D``       +37.3       996.9       5.1
func SS          setup  ``u_quad_intake.q0_dudy[3]$_DFF_P_/QN``           ``u_quad_intake.q2_length_y[27]$_DFF_P_/D``       +38.2       989.3       4.9
func SS          hold   ``u_issue_queue.g_slot[4].addr[10]$_DFF_P_/QN``   ``u_issue_queue.g_slot[23].addr[10]$_DFF_P_/SI``  +29.1       63.6        0.1
func SS          hold   ``u_issue_queue.g_slot[30].sidx[5]$_DFF_P_/QN``   ``u_issue_queue.g_slot[29].sidx[5]$_DFF_P_/SI``   +30.9       65.6        0.1
func SS          hold   ``u_issue_queue.g_slot[20].sidx[4]$_DFF_P_/QN``   ``u_issue_queue.g_slot[21].sidx[4]$_DFF_P_/SI``   +32.4       64.9        0.2
func SS          hold   ``u_stream_pred.q3_prior_conf[0]$_DFF_P_/QN``     ``u_stream_pred.q4_conf_full[2]$_SDFF_PP0_/SI``   +32.9       60.8        0.1
func SS          hold   ``u_issue_queue.g_slot[30].addr[11]$_DFF_P_/QN``  ``u_issue_queue.g_slot[1].addr[11]$_DFF_P_/SI``   +33.0       62.9        0.1
func FF          setup  ``l2_req_ready``                                  ``u_issue_queue.slot_discard[15]$_SDFF_PP0_/D``   +272.2      131.3       24.8
func FF          setup  ``l2_req_ready``                                  ``u_issue_queue.slot_discard[31]$_SDFF_PP0_/D``   +274.5      133.0       22.1
func FF          setup  ``l2_req_ready``                                  ``u_issue_queue.slot_live[31]$_SDFF_PP0_/D``      +275.7      133.0       22.0
func FF          setup  ``l2_req_ready``                                  ``u_issue_queue.slot_live[15]$_SDFF_PP0_/D``      +276.1      130.4       24.8
func FF          setup  ``l2_req_ready``                                  ``u_issue_queue.slot_discard[25]$_SDFF_PP0_/D``   +278.0      128.8       22.4
func FF          hold   ``l2_fill_data[89]``                              ``u_fill.port_data[89]$_DFF_P_/D``                +10.3       35.3        9.9
func FF          hold   ``l2_fill_data[344]``                             ``u_fill.port_data[344]$_DFF_P_/D``               +10.7       37.6        6.8
func FF          hold   ``u_demand.dmd_rsp_data[17]$_DFF_P_/QN``          ``u_demand.dmd_rsp_data[15]$_DFF_P_/SI``          +10.9       30.6        0.2
func FF          hold   ``l2_fill_data[329]``                             ``u_fill.port_data[329]$_DFF_P_/D``               +10.9       38.0        6.2
func FF          hold   ``u_stream_pred.q3_sidx[4]$_DFF_P_/QN``           ``u_stream_pred.u_table.u_macro/waddr_in[4]``     +11.0       102.2       2.3
shift SS         setup  ``u_apb_bridge.cfg_addr[2]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[8]$_DFFE_PP_/D``               +229.9      837.7       25.6
shift SS         setup  ``u_apb_bridge.cfg_addr[4]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[18]$_DFFE_PP_/D``              +263.1      788.1       41.8
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[9]$_DFFE_PP_/D``               +271.1      787.4       32.1
shift SS         setup  ``u_apb_bridge.cfg_addr[2]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[11]$_DFFE_PP_/D``              +301.2      762.8       22.8
shift SS         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[31]$_DFFE_PP_/D``              +304.8      774.4       14.1
shift SS         hold   ``u_issue_queue.g_slot[4].addr[10]$_DFF_P_/QN``   ``u_issue_queue.g_slot[23].addr[10]$_DFF_P_/SI``  +29.1       63.6        0.1
shift SS         hold   ``u_issue_queue.g_slot[30].sidx[5]$_DFF_P_/QN``   ``u_issue_queue.g_slot[29].sidx[5]$_DFF_P_/SI``   +30.9       65.6        0.1
shift SS         hold   ``u_issue_queue.g_slot[20].sidx[4]$_DFF_P_/QN``   ``u_issue_queue.g_slot[21].sidx[4]$_DFF_P_/SI``   +32.4       64.9        0.2
shift SS         hold   ``u_stream_pred.q3_prior_conf[0]$_DFF_P_/QN``     ``u_stream_pred.q4_conf_full[2]$_SDFF_PP0_/SI``   +32.9       60.8        0.1
shift SS         hold   ``u_issue_queue.g_slot[30].addr[11]$_DFF_P_/QN``  ``u_issue_queue.g_slot[1].addr[11]$_DFF_P_/SI``   +33.0       62.9        0.1
shift FF         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[8]$_DFFE_PP_/D``               +644.4      401.8       52.4
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[18]$_DFFE_PP_/D``              +665.6      395.6       37.3
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[11]$_DFFE_PP_/D``              +673.3      387.7       37.6
shift FF         setup  ``u_apb_bridge.cfg_addr[5]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[9]$_DFFE_PP_/D``               +690.1      378.1       32.6
shift FF         setup  ``u_apb_bridge.cfg_addr[3]$_DFFE_PP_/QN``         ``u_regs.cfg_rdata[12]$_DFFE_PP_/D``              +702.7      359.6       36.3
===============  =====  ================================================  ================================================  ==========  ==========  ==========

The worst setup paths are the quad intake's footprint arithmetic, as at ``tpf_c0`` (+62.8 ps there): the patch
does not touch them, and they lost 26.6 ps in this placement. The shift-mode FF hold table repeats functional
mode and is left out. Sign-off's DRC found no violation in its 48 windows.

Before and after
----------------

=========================================  ====================  ====================
Item                                       ``tpf_c0`` (c0-1)     ``tpf_e0`` (e0-1)
=========================================  ====================  ====================
Standard cells placed                      54,479                54,987
Clock buffers, core and APB                572                   708
Clock gates                                81                    128
Hold cells (all classes)                   9,364                 10,256
Cell area                                  8,154.9 um2           8,192.2 um2
Wire length                                367,376 um            382,237 um
core_clk insertion and skew (own, slow)    315.7 ps, 34.7 ps     327.3 ps, 42.0 ps
Setup, hold (sign-off)                     +62.8 ps, +11.5 ps    +36.2 ps, +10.3 ps
Static drop                                0.85%                 0.85%
Clock, registers, logic (sign-off)         3.63, 7.80, 4.10 mW   2.95, 5.14, 4.01 mW
Standard cells, macros, total              15.53, 62.73, 78.26   12.10, 62.72, 74.82
=========================================  ====================  ====================

The hold-cell count of ``tpf_e0`` holds 653 cells at output ports, most of them port buffers that sizing made
HB1 cells (10 at ``tpf_c0``).

After this run an extra bench (``tests/extra/tpf_e0_extra_tb.sv``, ``make e0-extra-bench``, sign-off's
``extra_bench`` of ``tpf_e0`` from commit 1098ad0) was written for the survivors: a counter cleared above 255, an
invalidate of sets 60 to 63, the issue order across slot 0 and the upper slots, and redirects after a reset from
a random start. All four runs pass on the level's RTL. With its runs added, the enable mutant check kills five of
the six survivors (193 s for those six); the epoch gate without its reset term survives. An epoch is only
compared with a copy of the same register, and nothing in flight outlives a reset, so its start value cannot
reach a port; that is reasoned, not proved at the top level, and the check still lists it.

Not checked
-----------

- The extra bench came after the sign-off run of this record; sign-off's function checks of ``tpf_e0`` ran with
  it in the working checkout (``make e0-bench-signoff``).
- The own estimate's logic figure is not calibrated to sign-off's; only differences between levels at one stage
  were read from it.
- The picture ``e0-final.png`` is drawn by ``make e0-picture`` from the final DEF of this run, at the scale of
  ``final.png``.
