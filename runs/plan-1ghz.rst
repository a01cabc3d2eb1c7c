plan-1ghz: the paths of release 1.0 at 1 GHz on the revised kit
===============================================================

The placed and routed databases of signoff-6 (``build/layout/place.odb`` and ``final.odb``, release 1.0)
were timed at 1.0 ns with the revised kit and the functional constraints of ``tpf_1ghz``, working checkout on
commit 988b69a with the new level's constraint files, 4 threads each::

   make plan-paths PLAN_STAGE=place
   make plan-paths PLAN_STAGE=final

Each run reads the database, gives each of the xp33 cells its allowed twin in memory (5,378 placed; 5,851 routed,
and 31 gates rebuilt from two cells by the procedures of the kit-update ECO), estimates the placed wires or extracts the routed ones with the
revised rules, and times setup at the slow corner with the SDC's derates. Nothing is written under
``build/layout``. The logs and tables are in ``build/plan/paths_place.log``, ``paths_final.log`` and the ``.tsv``
of each. The failing paths are sorted into classes by start and end. Every failing endpoint that no class names
is listed by unit pair, and the run stops if the failing slacks do not add up to the timer's TNS::

   revised cells: 5851 swapped to twins, 31 rebuilt from two cells
   worst slack max -107.2
   tns max -17543.2
   failing endpoints: 548, slack sum -17543.2 ps, total negative slack -17543.2 ps

Both checks were seen to fail once: with the path search cut to 20 paths a group the run stopped on a slack sum
of -805.3 against -1055.4 ps, and with the swap skipped it stopped on 5,378 cells without Liberty.

Placed
------

Ideal clocks and placement-estimated wires. Cells include the launching register's clock-to-output delay.

=========================================  =========  ==========  =========  =========  ======  =======
Class                                      Endpoints  Worst (ps)  Cells ps   Wires ps   Stages  Span um
=========================================  =========  ==========  =========  =========  ======  =======
event counters                             5          -72.0       997.1      12.9       31      89
address lanes (A1 add to a2_block_offset)  5          -56.3       993.4      1.4        23      11
core_rst_n to port gates                   2          -45.0       407.4      66.1       9       247
other: u_stream_pred to u_stream_pred      6          -40.7       973.8      1.2        26      11
other: u_dup_filter to u_dup_filter        2          -32.9       948.4      27.2       27      94
candidate block                            4          -28.4       970.1      1.7        25      14
other: u_quad_intake to u_quad_intake      19         -24.3       955.6      2.7        29      26
cancel compare (redirect)                  4          -14.3       916.7      33.0       13      100
l2_req_ready                               0          +4.7        291.0      14.6       10      45
bank write data                            0          +110.4      762.0      44.6       8       109
hit data, D5 to east port                  0          +159.6      291.8      15.6       5       64
hit data, banks to D5                      0          +685.0      218.9      12.9       3       76
=========================================  =========  ==========  =========  =========  ======  =======

Routed
------

Propagated clocks, port budgets at the mean clock arrival, wires extracted with ``rcx_patterns.rules`` of the
revised kit.

==============================================  =========  ==========  =========  =========  ======  =======
Class                                           Endpoints  Worst (ps)  Cells ps   Wires ps   Stages  Span um
==============================================  =========  ==========  =========  =========  ======  =======
event counters                                  41         -107.2      1039.9     2.3        32      25
other: u_quad_intake to u_quad_intake           38         -98.5       1030.3     3.9        24      18
address lanes (cand_desc to a1_mip_terms)       93         -97.8       1020.9     11.9       19      78
other: u_stream_pred to u_stream_pred           20         -84.8       1006.3     7.5        22      10
candidate block                                 13         -80.6       989.1      1.7        21      13
other: u_fill to u_stage_tags                   182        -61.7       959.2      21.3       17      123
other: g_lane[0].u_addr_gen to u_dup_filter     27         -51.1       969.0      13.3       22      48
other: u_dup_filter to u_dup_filter             8          -47.0       813.4      23.3       22      89
bank write data                                 26         -46.9       936.7      26.0       12      113
other: u_issue_queue to u_issue_queue           41         -39.5       948.4      16.4       16      45
other: g_lane[2].u_addr_gen to u_dup_filter     9          -27.1       829.4      13.7       14      68
l2_req_ready                                    20         -18.3       293.9      11.1       8       48
other: u_fill to u_fill                         1          -11.7       926.2      12.3       17      62
core_rst_n to port gates                        1          -11.0       412.0      28.5       9       247
other: u_issue_queue to u_dup_filter            28         -9.4        927.4      9.3        19      20
cancel compare                                  0          +24.3       885.7      14.4       14      63
hit data, D5 to east port                       0          +33.8       375.2      17.8       3       84
hit data, banks to D5                           0          +491.1      380.3      39.3       4       71
==============================================  =========  ==========  =========  =========  ======  =======

Every class that fails is cell-bound. The deepest are carry chains (event counters, quad intake lengths,
candidate block, the Q3 delta) and wide selects behind buffer trees (fill drain, filter, queue, bank write data).
Wire RC stays under 27 ps in every class. A long wire shows up as the delay of its driver instead, as at the
``BUFx2`` that carries hit data across the bank field into 31 fF (128 ps). The hit data that eco-1's capacitance
hit hardest still meets: +491 ps into D5, and +33.8 ps from D5 to the east pins.

SLVT trial
----------

After the tables, the same run moves every logic cell on a failing path to its SLVT twin in memory and times
again, until nothing fails::

   slvt trial round 1: 548 failing endpoints, 2185 cells to SLVT (2185 in all), worst slack -65.8 ps, tns -1461.9 ps
   slvt trial round 2: 64 failing endpoints, 217 cells to SLVT (2402 in all), worst slack -19.8 ps, tns -32.6 ps
   slvt trial round 6: 1 failing endpoints, 11 cells to SLVT (2488 in all), worst slack 0.1 ps, tns 0.0 ps

2,488 cells (4.5% of 54,694) close setup on the routed design with no margin, and 329 on the placed one
(+4.7 ps). The fix for each class, at its cause, is in the specification, section Speed grade at 1 GHz.

The tables were made again after the cell swap and rebuild moved into the procedures that the kit-update ECO
uses, which give each rebuilt gate the orientation of the cell that it replaces. The routed TNS moved from
-17,548.8 to -17,543.2 ps and one class by 0.1 ps, and the placed tables stayed the same.

Not run
-------

- Hold at the fast corner, shift mode, the typical corner, and the electrical checks (slew, capacitance). Setup at
  SS in functional mode only.
- The SLVT trial checked setup only: hold, leakage and the SLVT share after repair were not measured.
- The 31 new nets of the rebuilt gates have no routed wire, so the routed run gives them no parasitics.
- Nothing was synthesized, placed or repaired at 1 GHz. The tables are of the 900 MHz layouts, which synthesis
  and repair closed against 1111 ps. The bank and tag paths rest on typical-only SRAM views and are estimates.
- The sign-off command was not run at ``tpf_1ghz``.
