===========================
Guillemot-TPF design review
===========================

The architecture plan was reviewed before design work by reviewers who had no part in it and
read only the requirements and the plan. They worked cases through the plan by hand and
recomputed its budgets. Each finding below was fixed in the plan before any RTL was written,
except DR-11, which needs no change, and the part of DR-12 that was rejected. The fixes are
part of the Guillemot-TPF specification.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A registered ``dmd_req_ready`` cannot free the demand tags in time for the tag write of
       an allocation. If the write loses to a demand read, the way keeps the tag of the evicted
       block A, and after the new fill a lookup of A returns the new data. An F1 read and an F3
       write collide alike on the prefetch copy.
     - serious
     - Demand-copy tag writes wait in a 2-entry buffer, whose registered count drives
       ``dmd_req_ready`` low to free a D1 slot for each write. A fill does not drain before
       the tag write of its line. F1 holds while F3 writes the prefetch copy.
     - Murphi pipeline model, dr_cases (lookups of one set every cycle while an allocation
       evicts a VALID way of that set)
   * - DR-2
     - With the recent-issue CAM loaded at F3, a stream that moves one block every two quads
       offers each block about four times to the tag lookup. Only about one block in five
       cycles allocates, and prefetching falls behind the stream.
     - serious
     - Candidates enter the CAM at F0 and leave it when F3 drops them. The allocation rate is
       stated as one block every two cycles, and the workload prints allocations and L2
       requests per cycle.
     - workload, dr_cases (one stream, tag lookups per allocated block)
   * - DR-3
     - A slot waits in the ``l2_req_`` output register with ready low. A demand miss cancels
       it, the slot is reused for another block, L2 still takes the old request, and its fill
       lands in the row of the new block.
     - serious
     - A slot turns SENT when it loads the output register, and SENT slots are not cancelled.
     - Murphi message model, dr_cases (ready held low while a demand miss and a redirect hit
       the waiting slot)
   * - DR-4
     - ``core_rst_n`` alone while L2 holds unused credits and accepted requests. The block grants
       its credits again, L2 holds more credits than buffer entries, fills are lost, and a stale
       fill on a reused slot stages wrong data.
     - serious
     - ``core_rst_n`` resets both sides of the L2 ports. L2 drops its outstanding requests and
       resets its credits, and the block ignores fills while in reset.
     - reset_core (mid-traffic, fills and credits outstanding), Murphi message model (reset at
       any step)
   * - DR-5
     - A reset asserted shortly before an edge. The synchronously reset port flops still show
       ready or valid at that edge, so a transfer is taken by logic in reset and not
       answered.
     - serious
     - Each ready and valid output is ANDed with the reset port of its domain.
     - reset_core, reset_apb, reset_both (each reset just before an edge with valid high at
       every port)
   * - DR-6
     - ``apb_presetn`` alone during a write clears the address and data while the core already
       sees the request, so a wrong register is written. ``core_rst_n`` alone during a read
       clears the read data while the bridge still sees the acknowledge.
     - serious
     - The payload registers of the bridge have no reset and load only when the request or the
       acknowledge rises.
     - reset_core, reset_apb (each reset in each ``apb_pclk`` cycle of a read and of a write)
   * - DR-7
     - Clock gates add 40 to 50 ps at the slow corner and the tree builder balances gated and
       free branches only coarsely. Skew reaches 70 to 90 ps, and padding on top of the earlier
       120 + 200 ps budget gives 365 ps of insertion.
     - serious
     - One gate level only, inside a 220 ps tree below a 100 ps trunk (320 ps against 350).
       Ungated leaf nets are padded to the gated arrival, and port registers stay within 55 ps
       of the mean arrival.
     - clock latency and skew script, at every corner
   * - DR-8
     - The credit loop is at least 5 cycles, so 4 credits cap fills at 0.8 a cycle.
     - minor
     - 6 credits and 6 fill buffer entries, with the loop counted in the specification.
     - dr_cases (fill burst with the banks free, no credit stall)
   * - DR-9
     - After a redirect, the older candidates of the stream between Q4 and F3 (about 10 cycles)
       still allocate along the old trend.
     - minor
     - A 1-bit epoch per stream flips on a redirect. Candidates carry it, and F3 drops those
       with an old epoch.
     - dr_cases (redirect with old candidates in each stage, no request along the old trend
       after it)
   * - DR-10
     - The stream register file powers up unknown, so the first match and ``l2_req_valid`` are
       unknown in a four-state simulation after reset.
     - minor
     - 128 valid flops, cleared by reset, qualify each read.
     - four-state reset simulation
   * - DR-11
     - ``scan_out`` is tied low in the RTL and driven by the chains after stitching, so
       equivalence with the frozen RTL fails on those bits.
     - minor
     - No change. The scan ports are listed as inserted and taken off the reference, and
       equivalence runs with ``scan_en`` and ``scan_mode`` at 0.
     - CI equivalence run after stitching
   * - DR-12
     - Clearing the line state of up to 32 cancelled slots in one cycle costs about 5,000 cells
       that no unit carried, and reset gates on data flops and hold buffers on the SRAM inputs
       were not counted. The 100,000-cell limit was also read as too high.
     - serious, partly rejected
     - PENDING comes from the set and way in the queue, so a cancel touches no line state.
       Data registers have no reset, and repair is counted at 4,000 to 7,000 cells. The
       100,000 ceiling stands at twice the estimate, because synthesis settings alone move the
       count by half. ``LANES`` stays the sizing parameter.
     - first synthesis record (cells by unit)
   * - DR-13
     - The trunk was aimed east of the centre while most flops lie in the west third. A
       corner-to-corner path through an east tap spends 20 ps of the insertion margin.
     - minor
     - The trunk ends at the sink centroid, computed after the first global placement.
     - clock latency and skew script

Second review
=============

A second reading of the plan found four more cases. Each held for the plan and is settled in
the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two blocks of one set follow each other through F2 and F3 while the set has one INVALID
       way. The second samples the line state before the first allocation shows, takes the
       same way, and both live slots own one row. A lookup of the second block then returns the
       data of the first.
     - serious
     - F2 treats the set and way that F3 allocates in the same cycle, and the allocation of the
       previous edge until the queue shows it, as PENDING.
     - Murphi pipeline model, dr_cases (two blocks of one set back to back, one INVALID way)
   * - 2
     - Software rewrites a texture and invalidates the texture cache, but a VALID line in the
       staging buffer still matches and returns the old texels. A request already sent can
       also bring in old data.
     - serious
     - ``CTRL.INV`` clears the line valid flops, cancels waiting requests and marks sent ones
       for discard. ``STATUS.INV_BUSY`` shows when the last discarded fill has come back.
     - invalidate
   * - 3
     - The L2 side leaves reset after the block. The six initial credit pulses arrive while the
       credit counter of L2 is held at zero and are lost, all slots end up SENT with no fill,
       and prefetching stops until the next reset.
     - serious
     - The credit counter of L2 resets to 6, and the block pulses ``l2_fill_credit`` only when
       an entry drains. Either release order is then safe.
     - reset_core (L2 side released later than the block, and earlier)
   * - 4
     - With one set of two ways and two block addresses, the protocol model cannot evict a
       VALID line or drop a candidate for all ways PENDING, so a fault in replacement
       passes it.
     - minor
     - The models use three block addresses with the two ways and are checked to reach both
       cases.
     - Murphi pipeline model, Murphi message model

Protocol model findings
=======================

The protocol models were written from the plan and its decisions before the queue, filter and
tag RTL. They found the cases below. Each was checked against the RTL as built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - PM-1
     - An invalidate cancels slot 0 (block B, way 1) while B's demand-copy tag write still
       waits in the buffer. B is predicted again and takes slot 0 in way 0. The stale write sets
       slot 0's done flag, B's fill drains into way 0 under the demand tag of A, and a lookup
       of A returns B's texels.
     - serious
     - The filter empties the write buffer on an invalidate, and drops a buffered entry whose
       slot number is handed out again, so no stale entry can set a reused slot's flag. The
       queue also sets the flag only when the slot holds that block.
     - Murphi message model (with the stale entry dropped); invalidate
   * - PM-2
     - A candidate of stream S is in F3 in the cycle in which S is redirected. Its epoch still
       matches, so it allocates on the redirect edge, and the cancel compares only the slots
       that existed before that edge. A block along the old trend is then fetched.
     - minor
     - The queue cancels the slot that an allocation takes on the same edge as a redirect of
       its stream (or a demand miss on its block). No port change was needed.
     - Murphi pipeline model; dr_cases (redirect)
   * - PM-3
     - The epoch was one bit. Two redirects of one stream can come five quads apart, and a
       candidate can spend up to about 15 cycles between Q4 and F3, so a candidate from two
       trends back found its epoch current again and allocated. The bench case built from the
       model showed 3 requests along an old trend in 6 sweeps.
     - minor
     - The epoch is now 3 bits and advances by one at each redirect. It wraps only after 8
       redirects, at least 36 cycles, which is more than a candidate can spend in the pipeline.
     - epoch_wrap

Sign-off findings
=================

The cases below were found after RTL freeze, SO-1 by the crossing report of sign-off run
signoff-2 and SO-2 by a case of the locked testbench's ``reset_core`` run. Each is the reason for
the RTL change that fixes it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SO-1
     - In functional mode the crossing search found 2,209 crossings from ``core_rst_n`` to
       synchronous resets of the core domain. Synthesis had merged the shift-mode bypass of
       ``tpf_reset_sync`` (``scan_mode ? rst_in_n : stable``) into an OA222 whose consensus term
       (``core_rst_n | stable``) carries the raw reset. The term is closed while ``scan_mode``
       is 0, but the search cannot see that. The configuration listed all functional crossings
       from ``core_rst_n`` as ``other`` instead, so a real crossing from that port added later
       would not have been reported.
     - minor
     - The bypass is now ``tpf_reset_mux``, one kit cell (``AO22x1``, LVT) with ``scan_mode``
       and its complement on separate terms, and synthesis keeps the instance. Both reset
       synchronizers use it. The functional-mode ``other`` entry for ``core_rst_n`` is removed,
       and the shift-mode one for both resets stays.
     - crossing check on the synthesized netlist in its floorplan: ``core_rst_n`` reaches only
       its two synchronizer flops and no crossing is unlisted. The previous RTL without the
       entry gives 2,209 unlisted crossings.
   * - SO-2
     - ``core_rst_n`` falls while the acknowledge of an access to an address outside the
       register map crosses the bridge's synchronizer. The synchronous reset of the error bit
       of ``tpf_regs`` clears it first, so the bridge loads ``apb_pslverr`` low and the access
       ends OKAY. That 1-to-0 step is also unrelated to ``apb_pclk`` and can meet the
       sampling edge of the ``apb_pslverr`` flop.
     - serious
     - The error bit has no reset and loads only when the registers take an access, as the
       read data beside it does (DR-6). The other values that the bridge takes from the core
       domain are that read data, which has no reset, and the acknowledge and the core's
       state, which pass through synchronizers. The change is in the register unit that every
       level carries, and each level was laid out again from it.
     - reset_core (a read and a write of an unmapped address, ``core_rst_n`` falling in each
       ``apb_pclk`` cycle). The RTL before the change fails it at falls in cycles 2 and 3.

Speed grade review
==================

The plan for the 1 GHz speed grade (level ``tpf_1ghz``) was reviewed before its work began. The
findings below were settled in the work order and are covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - SG-1
     - The ``core_clk`` port budgets were scaled by 0.9. The tile is a drop-in, so the wires to
       its neighbours keep their length, and ``l2_req_ready`` into the slot registers could
       close against 550 ps outside and miss at integration against the unchanged 611 ps.
     - serious
     - The level keeps tpf's budgets (444, 611, 555 and 500 ps). The integration notes list the
       budgets that the texture processor must meet at 1 GHz.
     - sign-off's ``slack`` port items at ``tpf_1ghz``, and the integration notes
   * - SG-2
     - The period, the budgets, the SLVT permission and an RTL fix would sit in files that
       ``tpf`` builds from. A change there moves tpf's layout and makes tpf_eco's ``[frozen]``
       except list stale, and the record check's 2% tolerance can hide it.
     - serious
     - Every difference of ``tpf_1ghz`` is in files of its own: its value set and mode files in
       ``constraints/``, its settings in ``flow/levels/``, its design JSON in ``designs/``. The
       shared scripts were generalized, and tpf's synthesized netlist and final DEF and
       tpf_eco's netlist and DEF were compared by hash with the release 1.0 build.
     - hash comparison in the records of runs 1ghz-1 and release-2
   * - SG-3
     - An RTL fix behind a parameter is never checked at ``tpf_1ghz``, because the bench does
       not override parameters. The locked bench also takes each demand response exactly 5
       cycles after acceptance, so an added demand stage fails it.
     - serious
     - The level selects its RTL through its own design JSON. No RTL change was needed: the
       level's design JSON names the RTL files of ``tpf``, so every check at the level reads
       the RTL that it builds.
     - bench, coverage, mutants and equivalence at ``tpf_1ghz`` in its sign-off run
   * - SG-4
     - Values derived from 1,111 ps stay behind: the one-period reset and crossing bounds in
       both modes, the 555 ps scan port budget, the design JSON's clock, the simulation period
       of the own checks, the placement gate, the grid trial's macro powers and the
       port-register window of the clock tree.
     - serious
     - The level's value set holds the period and the scan port budget, and the mode
       constraints, the flow settings (placement gate, macro powers) and the simulation
       period of the own checks take them from there. The design JSON's clock is 1.0 ns. The
       clock tree script has no period-dependent window, so nothing there was left at
       1,111 ps.
     - sign-off at ``tpf_1ghz``, and the level's files
   * - SG-5
     - The fallback lets ``tpf_1ghz`` stay open after three attempts, but ``--release`` allows
       nothing open. The locked pending row ``*`` would also let a regression of ``tpf`` or
       ``tpf_eco`` be listed.
     - serious
     - ``make signoff`` gives the speed grade its own flags (``G1_SIGNOFF_FLAGS``). No pending
       row may name ``tpf`` or ``tpf_eco``.
     - release run record

Revision B review
=================

The plan for revision B (levels ``tpf_b0`` and ``tpf_b1``) was reviewed once before its work
began, by reading only. The findings below were settled in the work order and are covered as
listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RB-1
     - The cap sat in front of the candidate-block adders in Q4, or in new spare flops that
       launch the shift. That path meets 900 MHz by about 30 ps on the revised kit, and a
       minimum built from fixed-size spares, or a spare flop up to 20 um away driving the
       adders' select, costs more than that. A metal-only fix cannot resize or move anything to
       win it back.
     - serious
     - The existing ``q4_conf[3:2]`` flops load the capped value at Q3, so Q4's launch is
       unchanged. Two spare flops hold the uncapped bits for the Q2 forwarding only, so the
       one-cycle confidence update still holds for back-to-back quads.
     - sign-off setup at ``tpf_b1``, with the worst candidate-block and forwarding paths beside
       ``tpf_b0``'s in run b1-1; the locked confidence test and the back-to-back part of the
       ``dist_cap`` run at ``tpf_b1``
   * - RB-2
     - The model, bench and RTL changes were one patch, so a misreading of ``DIST_CAP`` written
       into all three would pass bench, coverage, mutants and both equivalence checks, and the
       patch could also change a revision A test.
     - serious
     - Two patches. The bench and model patch is written first, from the interface's
       ``DIST_CAP`` row, by another author than the RTL patch, lands before it, and only adds.
     - commit order in ``eco/`` (bench patch a3c56cd before RTL patch 717090e); the ``dist_cap``
       run fails on revision A RTL; mutants at ``tpf_b1`` (run b1-1)
   * - RB-3
     - A CTRL write while a stream runs: with the cap taken at Q3, the quad in Q4 at the write
       edge still uses the old cap, against "from the edge of its write on".
     - minor
     - The interface lets quads in Q3 or Q4 at the write take either cap, as for descriptor and
       ``PF_EN`` writes, and the test of a write during a stream allows it.
     - the write-during-a-stream part of the ``dist_cap`` run at ``tpf_b1``
   * - RB-4
     - Every spare flop was on ``core_clk``, so a fix in the APB bridge had none, and a core
       spare on chain 0 would mix clocks on one chain.
     - minor
     - Three ``apb_pclk`` spare flops beside the bridge, stitched into chain 0.
     - spare report at ``tpf_b0``; scan shift own check
   * - RB-5
     - The kit-update ECO stages remove and re-place fill and run detailed placement; reused for
       ``tpf_b1``, they change the base layers, which include fill.
     - minor
     - The metal-only stages keep fill and every instance in place and route only the touched
       nets. The patch stage fails if any cell changes.
     - sign-off ``frozen`` with ``base_layers`` at ``tpf_b1``; the locked no-cell-change goals
   * - RB-6
     - About fifty constant spare flops with no RTL partner may leave the equivalence proof of
       ``tpf_b0`` undecided.
     - minor
     - Equivalence runs on the placed ``tpf_b0`` before routing, and ``make b0-finish`` routes
       only after it passes.
     - own equivalence of the placed and the final ``tpf_b0``; sign-off ``equiv`` and ``rtl``
   * - RB-7
     - ``tpf_b0`` starts from tpf's macro places, but its own checks lacked the macro-place
       comparison that the speed grade has.
     - minor
     - Macro places are among the own checks of both new levels.
     - own checks at ``tpf_b0`` and ``tpf_b1``

Revision C review
=================

The plan for revision C (level ``tpf_c0``) was reviewed once before its work began, by reading
and recomputing only. The findings below were settled in the work order and are covered as
listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RC-1
     - The plan held both a 62% starting utilization and a die of at most 21,650 um2. The
       largest 1.25:1 core on the row grid under that die has 480 rows (162.0 x 129.6 um), which
       at 62% takes only 40 um2 more synthesized area than tpf's, so a netlist 1% larger fails
       one rule or the other.
     - serious
     - The die area is the target. The core is the largest 1.25:1 core whose die fits, and
       the starting utilization is what the first synthesis of revision B1 gives there
       (61.8%), recorded in the value set. The floorplan script stops if either differs.
     - sign-off ``die_area_um2`` at ``tpf_c0``; the floorplan rules check, which reads the
       value set (runs c0-1 and release-4)
   * - RC-2
     - Averaged over the area beside the macros the routed cells fill about 57%, but the
       channels hold only bank and port registers, so the west logic and the north strip carry
       most of the rise, and the north strip loses 28% of its area while it keeps the fill
       buffer and fill port register.
     - serious
     - The first global placement is judged by each region's peak bin density beside
       ``tpf_b0``'s at the same stage, with a global route of the placement; the fill buffer's
       per-bank slices go beside their banks if the north strip runs denser than ``tpf_b0``
       routed.
     - run c0-1: region densities of both levels, overflow and the congestion map of the
       placement
   * - RC-3
     - After three failed attempts the plan built "the smallest outline that closes", but the
       floorplan rules check held 62% and would fail every run of that layout, with no way to
       list it.
     - serious
     - The floorplan rules check reads outline and utilization from the level's value set; a
       fallback outline would be chosen from the attempts' results, the value set changed
       with it, and the die area listed as pending with its figure.
     - floorplan rules check at ``tpf_c0`` and its fault ``fill_pin_over_west_logic``; the
       fallback was not needed (run c0-1)
   * - RC-4
     - Pins spread evenly over each shorter edge put about 127 ``l2_fill_`` pins over the west
       logic and tag column, and their port registers where the issue queue was planned.
     - minor
     - Each pin keeps tpf's edge and order, and its coordinate maps through points that follow
       the macros, so each group stays over the logic that it serves. The value set holds each
       group's span, and the pin rule checks it.
     - floorplan rules check (pin sides and spans) and its fault; sign-off ``frozen`` with
       ``ports`` and ``pin_order``
   * - RC-5
     - The core loses 14.1 um of width; the channels at their 15 um floor give 13 um, so the
       west logic loses the rest, and with every channel at its floor any later widening would
       come silently out of the west logic.
     - minor
     - The width budget (west logic 35 um, each channel 15 um) is in the value set, and the
       floorplan script fails if a channel or the west logic falls below it.
     - the floorplan script's own stop (seen at the first floorplan, east strip 14.98 um);
       floorplan rules check

Revision D review
=================

The plan for revision D (level ``tpf_d0``) was reviewed once before its work began, by reading
and recomputing only. The findings below were settled in the work order and are covered as
listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RD-1
     - The need was stated as twice the blocks in flight, but 32 queue slots and the 5-bit
       ``l2_fill_id`` stay, so only the blocks held double.
     - serious
     - The need is stated as blocks held; the queue and ``l2_fill_id`` stay, and the workload
       run prints the mean lines held and slots live.
     - the workload figures of revision D's bench beside revision B1's (run d0-1: 328.6
       lines held against 178.6, 5.4 slots live in both)
   * - RD-2
     - With the upper pair's clock pins at the top of the stack and registers up the east edge,
       the farthest sink lay about 390 um from the entry, and insertion would reach 341 to
       350 ps against the 350 ps cap.
     - serious
     - Upper pair mirrored about X (MX, R180), so all four clock pins meet at the stack's
       middle; ``dmd_rsp_`` pins low on the east edge and ``l2_fill_`` pins west of the far
       corner; no register beyond a sink distance that the specification derives with its
       insertion budget (330 um, 339 ps); the first tree judged before routing.
     - floorplan rules check (sink distance) and its fault ``sink_in_far_corner``; run d0-1's
       first-tree record; the own clock report at sign-off
   * - RD-3
     - The plan said no kit macro has a write mask, but ``fakeregfile_128x64`` has one.
     - minor
     - The reason is stated truly: a masked register file would change the tag ports and the
       schedule that the protocol model checked.
     - specification section "Revision D", subsection "Memories"
   * - RD-4
     - Tests whose blocks share one of 64 sets stop conflicting at 128 sets; "a hit waits for
       the other pair" cannot happen.
     - minor
     - Conflict tests take their stride from the set count; the case became a fill held back
       by back-to-back hits, then written to the other pair.
     - revision D's bench: eviction counts of the conflict tests at 128 sets equal those at 64
       (bench patch); the tests fail with the old stride
   * - RD-5
     - The kit's 256x256 simulation model ORs write data into the old word and drives X with
       chip enable low.
     - minor
     - The bench uses our own model behind the wrapper.
     - revision D's bench and the four-state run on the final netlist (own check
       ``xcheck-netlist`` at ``tpf_d0``)
   * - RD-6
     - The crossing over the pair was planned on M5 to M7, but over the macros only M6 runs
       horizontally; the die ceiling allows 11.5%, not 12%, above the cell estimate.
     - minor
     - Stated as M6 and about 11%.
     - run d0-1: the placed design's congestion map and the router's layer use
   * - RD-7
     - About 550 more flops on the frozen 32 scan chains.
     - minor
     - 11,372 plus 550 flops in 32 chains is about 372 a chain, under the 600 limit.
     - scan stitch of run d0-1 (379 or 380 flops a core chain) and the own scan-shift check

Revision E review
=================

The plan for revision E (level ``tpf_e0``) was reviewed once before its work began, by reading
and recomputing only. The findings below were settled in the work order and are covered as
listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - RE-1
     - The locked bench alone cannot show cycle-for-cycle function: it accepts predicted blocks
       in any order and lets a quad in flight at a descriptor write take either descriptor, so
       a descriptor write moved one edge later still passes.
     - serious
     - The acceptance is an equivalence with revision B1's RTL. A whole-design proof gave no
       answer in 20 minutes, so each of the five changed units is proved against revision B1's
       unit (registers free), the other units must be unchanged and the top may differ only by
       the tag unit's test enable. Both RTLs also run on every bench run with every output port
       compared at every edge.
     - ``make e0-equiv-units`` (five units EQUIVALENT; NOT-EQUIVALENT with one descriptor write
       a cycle late, sign-off fault ``descriptor_write_late``); ``make e0-lockstep`` (15 of 15
       runs equal), which sees a late line-valid set but misses the late descriptor write
   * - RE-2
     - Without the leaf pads, skew would reach 75 to 85 ps and the ungated port registers would
       leave their 55 ps window.
     - serious
     - The tree script keeps its balancing step; pads go in only when the tree stage shows the
       gated and ungated leaves more than the margin apart. ``tpf_c0``'s tree had no pads.
     - tree-stage clock report and own clock report at sign-off (run e0-1); sign-off's
       port-register skew
   * - RE-3
     - The hold-cell lever counted the output-port hold cells, whose power is mostly the port
       load.
     - minor
     - No saving is counted on hold cells; the split shows that the 535 cells the plan called
       output-port cells sit on the macros' data pins.
     - power split by class in run e0-1
   * - RE-4
     - The candidate rule admitted the synchronizer and spare flops; a gated ``cfg_req``
       synchronizer never completes an APB access.
     - serious
     - Synchronizer and spare flops are never gated, by name, in the specification and the
       patch.
     - the locked bench's APB and reset tests; unit proofs against revision B1
   * - RE-5
     - The estimated 2 mW from clock enables did not follow from the split.
     - minor
     - The specification derives each lever's saving from the instance split and the
       enables' duties (2.86 mW against the 2.03 mW to save).
     - run e0-1's saving of each lever against its estimate
   * - RE-6
     - The instance split was tpf's, on the installed kit.
     - minor
     - The split is ``tpf_c0``'s own sign-off run on its release hashes.
     - specification, section "Revision E"
   * - RE-7
     - Levers were to be judged before detailed routing, but the early sign-off has no power
       check.
     - minor
     - One own estimate (typical corner, the workload window, RTL activity) on placed and
       tree-stage databases of both levels; sizing and hold judged on routed layouts.
     - ``make power-estimate`` figures in run e0-1
   * - RE-8
     - A gate near the root sees its clock 50 to 70 ps early, so its enable has less time.
     - minor
     - Gates are placed by their registers; each enable is read at the tree stage and at
       sign-off.
     - sign-off's gating checks; paths by class with the new enables (run e0-1)
   * - RE-9
     - An extra bench counts for coverage and mutants but not at a release.
     - minor
     - New enables are written so that the locked bench or a proof answers their mutants. Our
       own mutant check found six survivors of the locked bench; an extra bench kills five, and
       the sixth (the epoch gate without its reset) is listed, since no port can show it.
     - sign-off's mutant check; ``make e0-enable-mutants`` with the extra bench of
       ``tests/extra`` (run e0-1)
