..
   ===========================================================================
   release_2.1.rst : release run with spare cells in the grade
   ===========================================================================

====================================================
Release 2.1: spare cells and decoupling in the grade
====================================================

1. Run
======

Release 2.1 is commit ``2d8d349``. It adds spare-cell groups to both levels
of the 1.2 GHz grade, decoupling cells to the grade's partition and a hold
trim of the top's hop inputs after routing (``runs/spares.rst``). No RTL,
bench, constraint or script of releases 1.0 and 1.1 changed. A fresh clone
of that commit, with an empty ``build/`` and the lock beside it, ran ``make
signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``. ``make signoff``
rebuilt release 1.0 at both levels, ECO 1 and the 1.2 GHz grade, signed off
all five levels and ran every own check. It ended with exit 0 after
5,100 s (85.0 minutes). A CI run of the same commit, in a clone of its own, shared the
machine for its first 20 minutes. ``make handoff`` then built the
views of release 1.1 and of the grade in 105 s.

Two earlier runs of the release did not stand. The first, at commit
``8c31116``, was stopped in its first hour, once a development build with
the partition's new views showed the top's route stage at +0.4 ps on
``hop_strobe``. That reading rested on a reference register picked before
extraction, and the trim stage was mended to read the constraints as
sign-off does (``runs/spares.rst``, section 2.4). The second, at commit
``3b36598``, gave SIGNOFF PASS at all five levels with the figures below,
and then stopped in the grade's flat timing, whose first session ended with
an error on line 11 of ``flow/lib/flat_timing.tcl``. The flat sessions list
every driver without parasitics and ask for the load count of its net, and
the grade's 1,680 open spare outputs have no net.
Commit ``2d8d349`` lists such a pin as on no net and passes over it. In the
stopped run's build the mended flat timing, clock skew, worst paths, class
tables and ``make handoff`` then passed, before the release run began.

2. Sign-off
===========

The verdict and main figures of each level are given below. Setup is at SS
and hold at FF in functional mode, and power is at TT on the ``workload``
test.

====================  ============  ==========  ========  ========  =======  ========
Level                 Verdict       Checks      Setup     Hold      IR drop  Power
====================  ============  ==========  ========  ========  =======  ========
``dds_channel``       SIGNOFF PASS  28 passed   +98.2 ps  +13.0 ps  1.11%    116.7 mW
``dds_top`` (1.0)     SIGNOFF PASS  29 passed   +9.6 ps   +9.0 ps   0.86%    490.2 mW
``dds_top_eco``       SIGNOFF PASS  30 passed   +8.2 ps   +9.1 ps   0.86%    490.2 mW
``dds_channel_1200``  SIGNOFF PASS  28 passed   +80.0 ps  +11.9 ps  1.02%    124.2 mW
``dds_top_1200``      SIGNOFF PASS  30 passed   +36.0 ps  +8.9 ps   0.92%    521.5 mW
====================  ============  ==========  ========  ========  =======  ========

The three released levels give release 2.0.1's figures. The grade's levels
are compared with release 2.0.1 below. Both stay above the floor of their
2.0.1 figures less 5 ps, setup and hold, at sign-off and in flat timing.

====================  ===================  ===================  =================
Level                 Setup, 2.0.1 / 2.1   Hold, 2.0.1 / 2.1    Floor
====================  ===================  ===================  =================
``dds_channel_1200``  +75.6 / +80.0 ps     +11.8 / +11.9 ps     +70.6 / +6.8 ps
``dds_top_1200``      +19.6 / +36.0 ps     +6.0 / +8.9 ps       +14.6 / +1.0 ps
Flat, both levels     +19.5 / +36.1 ps     +6.0 / +8.9 ps       +14.5 / +1.0 ps
====================  ===================  ===================  =================

The top's worst setup path is ``hop_strobe`` into its register, and its
worst hold a shift link of the command block in functional mode
(``u_command.u_request_sync.data_out`` to ``u_command.captured_type[1]``).
The hop inputs keep +14.9 ps of hold. The grade's ``core_clk`` insertion
delay, as sign-off reads it, is 504.6 ps at SS, 386.5 ps at TT and
319.2 ps at FF, against 528.4, 405.9 and 336.2 ps in release 2.0.1.

``--record`` wrote the grade's new figures to ``signoff.csv``, and left
those of the three released levels as they were. The excerpts of the five
runs are in ``dds_channel_signoff.txt``, ``dds_top_signoff.txt``,
``dds_top_eco_signoff.txt``, ``dds_channel_1200_signoff.txt`` and
``dds_top_1200_signoff.txt``, and the grade's worst-path tables in
``grade_worst_paths.rst``, all in this folder. The grade's top gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 15 s
   PASS  equiv        6 of 6 items passed, 26 s
   PASS  crossings    10 of 10 items passed, 27 s
   PASS  slack        36 of 36 items passed, 38 s
   PASS  clocks       16 of 16 items passed, 66 s
   PASS  bench        16 of 16 items passed, 250 s
   PASS  ir           2 of 2 items passed, 554 s
   PASS  mutants      2 of 2 items passed, 992 s
   PASS  drc          3 of 3 items passed, 999 s
   PASS  faults       3 of 3 items passed, 226 s
   SIGNOFF PASS dds_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, record

3. Layouts that stay
====================

The synthesized netlists of all five levels and the routed DEFs of
``dds_channel``, ``dds_top`` and ``dds_top_eco`` equal release 2.0.1's byte
for byte, against a build of commit ``7706cbd`` made in this session. So
does the partition's GDS. The two tops' merged GDS differ only in the dates
of their library and structure headers, by a comparison of every record
with those dates left out. Release 1.0's rebuild and ECO 1 are therefore
unchanged, and the grade's netlists are those of release 2.0.1.

4. Own checks
=============

Every own check that ``make signoff`` runs after the five sign-off runs
passed: scan shift through all 16 and 72 chains of each level, the
unknown-output check on the synthesized and layout netlists of all five
levels, equivalence of every level's routed netlist to its RTL, the
partition views against views with ``scan_en`` held, the SLVT check on
every netlist, DEF and GDS, the floorplan checks, the spare checks of both
grade levels and their twelve spoiled copies, and ``reentry-on-released``.
Flat timing of the grade read +36.1 ps of setup at SS and +8.9 ps of hold
at FF, and the clock-skew check put the partitions' register means within
11.0 ps of the top's at SS, TT and FF, against a bound of 41.7 ps. The class
tables of both releases are compared in ``runs/spares.rst``, section 5.
``make handoff`` wrote the spare lists of both grade levels, 434 cells in
the partition and 224 in the top, and checked the plain SDC of every mode
against the source constraints at both grades. The hand-off netlists hold
every spare cell, and the grade's SLVT report, with the hand-off views
included, is ``vt_check_2.1.txt`` in this folder.

5. CI
=====

At commit ``3b36598`` CI passed with 58 steps in 19.8 minutes in a fresh
clone with an empty ``HOME``. The run before it, at ``8c31116``, failed
``test-model`` on a new machine, whose ``python3`` had no pytest, because
``.ci/run`` checked only the system interpreter. It now installs the model
tests' packages for the interpreter that make runs. At ``2d8d349`` CI
passed with 58 steps in 19.9 minutes, the twelve spoiled spare copies
included, beside the release run.

6. Not run or not checked
=========================

No crosstalk, dynamic drop or electromigration analysis is run, the DRC deck
samples windows, and the SRAM figures are estimates, as for the releases
before. No metal-only change has been made with the spares, so the spare
list and the stitching rule of the integration notes are untested by one.
The structure allowances for the spares are not written, because sign-off
finds nothing to allow on them (``runs/spares.rst``, section 6).

7. Repeat at commit 040939a
===========================

The commits after ``2d8d349`` up to ``040939a`` change only documents, run
records and ``tools/README.rst``. To show that the declared state still
rebuilds, a fresh clone of ``040939a`` with an empty ``build/`` and the lock
beside it ran ``make signoff SIGNOFF_FLAGS=--record`` and then ``make
handoff``, with the tools at the versions in ``tools/README.rst``. ``make
signoff`` ended with exit 0 after 5,527 s (92.1 minutes), alone on the
machine, and ``make handoff`` passed in 145 s.

All five levels gave SIGNOFF PASS with the check counts of section 2, and
``--record`` left ``signoff.csv`` unchanged, so every figure of sections 2
and 4 was read again. Every own check passed as in section 4, the twelve
spoiled spare copies failed on their targets, and ``reentry-on-released``
again printed 1,664 failing lines on the released RTL.

The run's 391 netlists, DEFs, GDS, SPEF, Liberty, LEF, SDC and CSV files
outside the sign-off folders were compared with those of the release run.
All but seven are equal byte for byte. The two ``held.sdc`` files differ
only in the absolute path of the file that they source, and the five GDS of
the three tops and the two top hand-offs are equal record by record once
the dates of the library and structure headers are left out. The spare
lists of both grade levels are among the equal files.
