release-5: make signoff from a clean checkout, seven levels (attempt for release 1.4, failed)
==============================================================================================

A fresh clone of commit 5f9f69f, with ``build/`` a link to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--release THREADS=14`` (8 threads for the layout, 14 for sign-off). It built every
level to GDS with its views in about 23 minutes, and the make target ended after 9,710 s with exit 2. **Release
1.4 is not declared.** The machine's disk filled during the run: besides this run's build folder, the folders of
earlier releases and CI trials (about 45 GB, ours) were still on it, and the sign-off copies each project for its
faults. The folders were removed after the failure (44 GB free).

::

   SIGNOFF PASS tpf: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS tpf_eco: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS tpf_1ghz: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS tpf_b0: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS tpf_b1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF FAIL tpf_c0 (not signed off): 30 passed; failed: faults; not applicable: lock, antenna, levels
           error scan_link_skipped: the project could not be copied: [Errno 28] No space left on device ...
   (tpf_d0: the sign-off command stopped in its drc check with a traceback)
           RuntimeError: Write error on file: .../signoff/tpf_d0/drc//window66.gds (errno=28)

Every own check passed on all seven levels, ``tpf_d0``'s included (scan shift, SLVT share, four-state run, clock
report, banned cells, equivalence of the final netlist, floorplan rules, spare report). At ``tpf_c0`` every check
but faults passed, record 38 of 38 among them; all eight of its faults failed to copy the project, none ran. At
``tpf_d0`` these checks had passed before the stop: rebuilt, placement, size, structure, grid, coverage,
crossings, bench, macros, design, equiv, parasitics, electrical, frozen, slack and corners.

After the disk was cleared, two runs in the same clone, outside the release bars (the command refuses
``--release`` with ``--only``):

* ``signoff run signoff/tpf_c0.toml --only faults``: ``PASS faults 8 of 8 items passed``.
* ``signoff run signoff/tpf_d0.toml --only drc,ir,faults,record,goals``: drc (3 of 3), ir (2 of 2) and faults
  (9 of 9) passed; goals and record failed only because a run of some checks measures none of their figures
  (``this run measured no figure die_area_um2``), so it ended SIGNOFF FAIL. Not rerun at ``tpf_d0``: lock,
  gatesim, rtl, routing, lvs, power, clocks, sdc, constrained, exceptions and mutants, which the stopped run had not
  reached (all passed in run d0-1 in the working checkout).

These runs are not a release: the release bars need one whole run.

Hashes
------

The netlists and final DEFs of the six released levels came out with release-4's SHA-1s, and ``tpf_d0``'s with
run d0-1's (first eight hex digits):

======================================  ==========  ======================  ==========
File                                    This run    release-4 or d0-1       Same
======================================  ==========  ======================  ==========
tpf ``synth/tpf.v``                     42136406    42136406 (release-4)    yes
tpf ``layout/final.def``                8834bc33    8834bc33 (release-4)    yes
tpf ``layout/final.v``                  62dce4ed    62dce4ed (release-4)    yes
tpf_eco ``eco/final.def``               41ce4af4    41ce4af4 (release-4)    yes
tpf_eco ``eco/final.v``                 978edc78    978edc78 (release-4)    yes
tpf_1ghz ``1ghz/synth/tpf.v``           0db08a40    0db08a40 (release-4)    yes
tpf_1ghz ``1ghz/layout/final.def``      978d906e    978d906e (release-4)    yes
tpf_1ghz ``1ghz/layout/final.v``        e7122f61    e7122f61 (release-4)    yes
tpf_b0 ``b0/synth/tpf.v``               42136406    42136406 (release-4)    yes
tpf_b0 ``b0/layout/final.def``          74676c51    74676c51 (release-4)    yes
tpf_b0 ``b0/layout/final.v``            c514f270    c514f270 (release-4)    yes
tpf_b1 ``b1/synth/tpf.v``               ca7152bb    ca7152bb (release-4)    yes
tpf_b1 ``b1/layout/final.def``          e64188b6    e64188b6 (release-4)    yes
tpf_b1 ``b1/layout/final.v``            a76b5029    a76b5029 (release-4)    yes
tpf_c0 ``c0/synth/tpf.v``               ca7152bb    ca7152bb (release-4)    yes
tpf_c0 ``c0/layout/final.def``          63e3ce9e    63e3ce9e (release-4)    yes
tpf_c0 ``c0/layout/final.v``            81993b3f    81993b3f (release-4)    yes
tpf_d0 ``d0/synth/tpf.v``               f0de2f35    f0de2f35 (d0-1)         yes
tpf_d0 ``d0/layout/final.def``          16e98338    16e98338 (d0-1)         yes
tpf_d0 ``d0/layout/final.v``            0fc6b422    0fc6b422 (d0-1)         yes
======================================  ==========  ======================  ==========

The released levels are unchanged by revision D's work, which touched shared scripts (floorplan, pin placement,
clock tree, finish, floorplan rules, the synthesis, equivalence and layout make includes, constraints) only where a
level without a macro plan, span map, ECO stage or own memories takes the old path.

Open
----

``make signoff SIGNOFF_FLAGS=--release`` has to run again from a clean checkout, with the disk cleared, for
release 1.4 to be declared.
