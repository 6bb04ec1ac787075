..
   ===========================================================================
   release_2.0.rst : release run of the 1.2 GHz grade
   ===========================================================================

=====================================
Release 2.0: the 1.2 GHz grade's run
=====================================

1. Run
======

Release 2.0 is commit ``9c5d380``. A fresh clone of that commit, with an
empty ``build/`` and the lock beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff``. ``make signoff`` rebuilt
release 1.0 at both levels and signed it off with its own checks, then
built ECO 1 on it and signed it off, then built the 1.2 GHz grade at both
levels, signed it off and ran its own checks. It ended with exit 0 after
8,795 s (146.6 minutes). A CI run of a later commit shared the machine for
35 of those minutes, so the time is longer than the run alone would take.
``make handoff`` built the views of release 1.1 and of the grade in 210 s.

The sign-off excerpts of the grade are in ``dds_channel_1200_signoff.txt``
and ``dds_top_1200_signoff.txt``, the recorded figures of all five runs in
``signoff.csv``, the grade's worst-path tables in ``grade_worst_paths.rst``
and its SLVT report in ``vt_check_2.0.txt``, all in this folder. The
excerpts, the figures and the worst-path tables have since been replaced by
those of the release 2.1 run, and release 2.0's stand in the files as of
commit ``9c5d380``.

2. Sign-off
===========

The verdict and main figures of each level are given below. Setup is at
SS and hold at FF in functional mode, and power is at TT on the
``workload`` test.

====================  ===============  ==========  ========  ========  =======  ========
Level                 Verdict          Checks      Setup     Hold      IR drop  Power
====================  ===============  ==========  ========  ========  =======  ========
``dds_channel``       SIGNOFF PASS     28 passed   +98.2 ps  +13.0 ps  1.11%    116.7 mW
``dds_top`` (1.0)     SIGNOFF PASS     29 passed   +9.6 ps   +9.0 ps   0.86%    490.2 mW
``dds_top_eco``       SIGNOFF PASS     30 passed   +8.2 ps   +9.1 ps   0.86%    490.2 mW
``dds_channel_1200``  SIGNOFF PASS     28 passed   +75.6 ps  +11.8 ps  0.72%    124.1 mW
``dds_top_1200``      SIGNOFF OPEN     25 passed,  +19.6 ps  +6.0 ps   0.92%    521.0 mW
                                       4 open
====================  ===============  ==========  ========  ========  =======  ========

Releases 1.0 and 1.1 give their recorded figures, so the grade's scripts
and the shared files that the grade changed (the top's crossings, moved to
a file of their own, and the flat checks' settings) leave them as they were
(finding G4). The grade's partition passes every check, with the bench,
gate-level runs, 100% of lines and branches and 30 of 30 and 20 of 20
mutants at 0.833 ns.

The grade's top passes every layout, timing, logic and deck check. Its four
open checks all come from one run of the locked bench, as the top's
excerpt shows:

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 508 s
           fail run/test=reset_minimum,reentry,verilator+rand+reset+2,verilator+seed+5:
           BENCH FAIL: 11 errors in test reset_minimum, after: ERROR at 12283000 ps,
           core cycle 14745, fabric cycle 3070: H 1, phase 0: transfers still in flight
           at A + 60, so the next point has none
   OPEN  gatesim      22 of 24 items passed, 523 s
   OPEN  coverage     1 of 2 items passed, 484 s
   OPEN  mutants      0 of 1 items passed, 988 s
   SIGNOFF OPEN dds_top_1200 (not signed off): 25 passed; open: bench, coverage,
   mutants, gatesim

The re-entry sweep waits at most 60 core cycles after each reset for its
last AHB train (``TRAIN_DEADLINE``), which runs in fabric cycles. At 0.833
ns that is 12.5 fabric cycles, against 13.6 at 0.909 ns, and nine of the
sweep's points run over it. The specification lets a command hold the bus
for 16 fabric cycles, and the same RTL passes the run at 0.909 ns. Coverage
and mutants need every run to pass, so they do not run. The bench is locked
for this job, so the run stays failing and the four items stand in
``signoff/pending``. A scratch copy of the bench with the wait at 66 cycles
(55 ns, its 1.1 GHz length in time) cleared these errors at 0.833 ns and
stopped at one later error of the same run, "phase 0, profile check: first
sample on channel 1 lane 1 after 12 cycles, expected 18". The same copy
passes at 0.909 ns. A second copy that also waits 60 core cycles in place
of 30 before the check's first hop, and prints that lane's samples, gives
the same error and shows its cause: the lane's sample 12 cycles after the
strobe, still from the old profile, equals the new profile's first pair
(``f23380c0``) by chance, and the new profile's first sample follows at
18 cycles, as specified. The later error is therefore a false match of the
bench's latency measurement on a 16-bit sine and cosine pair, not a late or
early hop. Neither copy is part of the project.

3. Own checks of the grade
==========================

Every own check passed on the grade's layouts. The results are given below.

========================================  ===================================================
Check                                     Result
========================================  ===================================================
Scan shift                                16 chains of the partition and all 72 of the top
                                          pass, 609 cycles at 10 ns
Unknown outputs after reset               synthesized and layout netlists of both levels
                                          pass
Equivalence to the RTL                    equivalent at both levels (8,721 and 2,095
                                          registers), the top against the ECO's RTL
Partition views against held views        pass at SS, TT and FF
SLVT                                      none in the netlists, DEFs and GDS of both levels
Partition floorplan                       die 202.392 x 113.400 um as in release 1.1, start
                                          utilization 63.4% (63.8% with the taps), SRAM
                                          columns, pins and 16 chains of 544 or 545 flops
Top floorplan and pins                    1,280 ports with the layer, edge and place of
                                          release 1.1's routed top, channels 12.024 um and
                                          free of cells, 8 chains by domain
Flat timing, ``func``                     setup +19.5 ps at SS (``hop_profile[5]``), hold
                                          +6.0 ps at FF (``hop_profile[2]``), crossings
                                          +112.9 ps
Flat timing inside the partitions         setup +80.9 ps, hold +11.8 ps, in all four copies
Flat timing, ``shift``                    setup over 7 ns, hold +6.0 ps
Clock skew between the levels             within 8.2 ps of the top's mean at SS, TT and FF
                                          (bound 41.7 ps)
========================================  ===================================================

4. Hand-off
===========

``make handoff`` built both sets of views, each with its plain SDC checked
against the source constraints in both modes and its SLVT report. The
grade's views are listed in the integration notes, section 13.

5. Not run or not checked
=========================

The grade's top bench, gate-level runs, coverage and mutants stay open, as
section 2 says. No crosstalk, dynamic drop or electromigration analysis is
run, the DRC deck samples windows, and the SRAM figures are estimates, as
for the releases before.
