..
   ===========================================================================
   release_2.0.1.rst : release run with the mended top bench
   ===========================================================================

================================================
Release 2.0.1: the top bench mended at 0.833 ns
================================================

1. Run
======

Release 2.0.1 is commit ``7706cbd``. It changes the top bench and its
ECO patch, the grade's sign-off configuration and pending list, and no RTL,
constraint or layout script, so every level's layout is built by the same
scripts as in release 2.0. A fresh clone of that commit, with an empty
``build/`` and the lock beside it, ran ``make signoff SIGNOFF_FLAGS=--record``
and then ``make handoff``. ``make signoff`` rebuilt release 1.0 at both
levels, ECO 1 and the 1.2 GHz grade, signed off all five levels and ran every
own check. It ended with exit 0 after 8,698 s (145.0 minutes). A CI run of
the same commit, in a clone of its own, shared the machine for the first 35
minutes. ``make handoff`` then built the views of release 1.1 and of the
grade in 181 s.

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
``dds_channel_1200``  SIGNOFF PASS  28 passed   +75.6 ps  +11.8 ps  0.72%    124.1 mW
``dds_top_1200``      SIGNOFF PASS  30 passed   +19.6 ps  +6.0 ps   0.92%    521.0 mW
====================  ============  ==========  ========  ========  =======  ========

Every figure equals release 2.0's, and ``--record`` left ``signoff.csv``
unchanged. The synthesized netlist and routed DEF of all five levels equal
release 2.0's byte for byte, and so does the partitions' GDS. The tops'
merged GDS differ only in the dates of their library and structure headers,
by a comparison of every record with those dates left out.

The excerpts of the five runs are in ``dds_channel_signoff.txt``,
``dds_top_signoff.txt``, ``dds_top_eco_signoff.txt``,
``dds_channel_1200_signoff.txt`` and ``dds_top_1200_signoff.txt``, and the
recorded figures in ``signoff.csv``, all in this folder. The top of the grade
now passes the four checks that release 2.0 left open, and its faults check:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 443 s
   PASS  gatesim      24 of 24 items passed, 464 s
   PASS  coverage     3 of 3 items passed, 506 s
   PASS  mutants      2 of 2 items passed, 1503 s
   PASS  faults       3 of 3 items passed, 241 s
   SIGNOFF PASS dds_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, record

3. The two mends
================

3.1 Wait for the re-entry train (finding B1)
--------------------------------------------

The re-entry sweep chains core resets at the minimum low time. Each release
starts a train of AHB transfers, and before the next point posts its own
staging writes the bench waited for the last train to end, at most
``TRAIN_DEADLINE`` = 60 core cycles after the reset's ``A``. The train runs
in fabric cycles, so the wait was 13.6 fabric cycles at 0.909 ns but 12.5 at
0.833 ns. A scratch copy of the bench that printed the end of every train
showed the longest one ending 13.6 fabric cycles after the fall at both
periods (high time 1, where the whole train meets the open ERROR window), so
at 0.833 ns eleven waits ran out. Release 2.0's run of the grade's top
failed with the lines below.

.. code-block:: text

   ERROR at 12283000 ps, core cycle 14745, fabric cycle 3070: H 1, phase 0: transfers still
         in flight at A + 60, so the next point has none
   phase 0: errors at H 1, 24, 29
   phase 1: errors at H 1, 17, 26, 31
   phase 2: errors at H 1, 3, 27, 32
   BENCH FAIL: 11 errors in test reset_minimum

The mend, in ``eco/reset_reentry_tb.patch``, counts the wait in fabric edges
after the fall and derives it from the bus rules. A command write is taken
only if its address phase ended before the fall (specification, section
6.3), and it holds the bus for at most 16 wait cycles (interface
specification, section 3.1), so it ends by the 17th fabric edge. Behind it
the train has at most the profile command and four reads, alternately of
``STATUS`` and ``CTRL``, which the open ERROR window answers in 2, 1, 2, 1
and 2 edges, and the bus is idle one edge later. Where the profile command
is posted behind a fifth read, the long command's address phase ended at
least two edges earlier, so the train still ends within 26 edges. Those 104
ns leave the next point its four staging writes and the fabric alignment
before its release, 133.3 ns after the fall at 0.833 ns and 145.4 ns at
0.909 ns. A train that does not end still fails its point. In the release
run the same run on release 1.1's RTL ends as below, in the sign-off of
``dds_top_1200`` at 0.833 ns and of ``dds_top_eco`` at 0.909 ns.

.. code-block:: text

   0.833 ns:
   phase 0, first fabric edge 0.667 ns after each release: window closed for H 11 to 130;
         run word taken for H 16 to 130; hop latency measured for H 45 to 130
   hops accepted 1273, ignored 802, overrun strobes 17, acks 1273; longest command wait 4
         fabric cycles
   BENCH PASS
   0.909 ns:
   phase 0, first fabric edge 0.667 ns after each release: window closed for H 10 to 130;
         run word taken for H 14 to 130; hop latency measured for H 43 to 130
   BENCH PASS

3.2 Hop-latency measurement (finding B2)
----------------------------------------

With the wait mended in a scratch copy, the same run stopped at one more
error at 0.833 ns, in the check of every profile entry after phase 0 of the
sweep:

.. code-block:: text

   ERROR at 36890000 ps, core cycle 44286, fabric cycle 9157: phase 0, profile check: hop
         at 44255: first sample on channel 1 lane 1 after 12 cycles, expected 18

The bench took the first sample after the strobe that equalled the new
profile's first pair. Channel 1 lane 1 gives ``f23380c0`` from the old
profile 12 cycles after that strobe, the new profile's first pair, and the
new profile's first sample follows at 18 cycles. The mend, in
``tb/dds_top_tb.sv``, runs the reference model on from the hop's load
without the load, which gives the old profile's sample of every cycle. The
switch is the first sample that differs from that sample and equals the new
first pair, and the next three samples must be the new profile's (fewer
when another hop follows sooner). A sample equal to both profiles is never
the switch, and is reported once the switch is found. In the release run the
re-entry run passes at 0.833 ns with the line below, and the ``workload``
runs of all three tops give a hop latency of 18.

.. code-block:: text

   [44286] hop at 44255: channel 1 lane 1 gave the new first pair on the old profile after
         12 cycles, and switched after 18

The two files changed only by these mends. The commit message of each names
the lines that it changes, and the patch's hunk headers moved with the lines
that the second mend added.

4. The sweep on release 1.0's RTL
=================================

``make reentry-on-released`` runs the patched bench on release 1.0's RTL at
0.909 ns, where the re-entry run must fail. It still fails for every high
time from 4 to 127 at every phase, and for no other, as in release 1.1.
The printed failing lines rose from 1,514 to 1,664, as the table shows by
message, and the errors that the bench counts, printed or not, from 6,478 to
8,966. The run's first 20 lines are the same as in release 2.0.

==================================================================  ===========  =============
Message                                                             Release 2.0  Release 2.0.1
==================================================================  ===========  =============
transfers still in flight at the wait, so the next point has none   104          32
first sample ... after -1 cycles / no switch to the new profile     149          221
``mixC_valid`` differs from the model                               190          262
outputs last nonzero at the wrong edge                              179          251
``hreadyout`` low for 18 cycles                                     6            12
``hop_ack`` differs from the model                                  784          784
other lines                                                         102          102
Total                                                               1,514        1,664
==================================================================  ===========  =============

The wait of 26 fabric edges (104 ns) is longer than the 60 core cycles
(54.5 ns) of release 2.0 at 0.909 ns, so 72 more points of the sweep get a
train of their own on release 1.0's RTL. Each of them is judged in full and
adds its own lines: the run word it starts, the outputs it keeps live, and
the hop at ``A + 2`` that release 1.0 drops, which the mended measurement
reports as no switch to the new profile, where it was a latency of -1
before. Six of those trains meet a command that release 1.0 holds too long.

5. Planted faults
=================

The grade's top sign-off plants three faults of its own
(``signoff/dds_top_1200.toml``, patches in ``tests/cases/faults/``), and
each must fail the re-entry run. All three were caught in the release run.

=========================  ==============================================  ==========================================
Fault                      Planted change                                  First lines of its kind in the failing run
=========================  ==============================================  ==========================================
``bus_stall_after_reset``  once the ERROR window reopened within eight     ``H 12, phase 0: transfers still in flight
                           fabric cycles of closing, the slave holds a     26 fabric cycles after the fall, so the
                           command that meets the window until it closes   next point has none``
``lane_hop_early``         at a phase-reset hop just before a core reset,  ``H 45, phase 0: hop at 22761: first
                           channel 1 lane 1 gives the first sample one     sample on channel 1 lane 1 after 17
                           cycle early                                     cycles, expected 18``
``lane_hop_late``          as above, one cycle late                        ``H 45, phase 0: hop at 22761: first
                                                                           sample on channel 1 lane 1 after 19
                                                                           cycles, expected 18``
=========================  ==============================================  ==========================================

The hop faults act only on hops taken just before a core reset, because the
run's earlier cases stop at 12 errors, and a fault on every phase-reset hop
ended the run there before any hop was measured. The faults check took
241 s of the grade top's run.

6. Mutants
==========

The top bench catches at least what it caught before at both periods. The
one surviving control mutant, ``division_pending`` stuck at 1 in channel 0,
is the one that the specification, section 9.2, proves to change no port in
functional mode.

===================  ======  ==================  ==================
Level                Period  Release 2.0         Release 2.0.1
===================  ======  ==================  ==================
``dds_top``          0.909   30 of 30, 19 of 20  30 of 30, 19 of 20
``dds_top_eco``      0.909   30 of 30, 19 of 20  30 of 30, 19 of 20
``dds_top_1200``     0.833   not run (open)      30 of 30, 19 of 20
===================  ======  ==================  ==================

7. Own checks
=============

Every own check that ``make signoff`` runs after the five sign-off runs
passed, as in release 2.0:
scan shift through all 16 and 72 chains of each level at 609 cycles, the
unknown-output check on the synthesized and layout netlists of all five
levels, equivalence of every level's routed netlist to its RTL, the
partition views against views with ``scan_en`` held, flat timing across the
hierarchy (the grade at +19.5 ps setup at SS and +6.0 ps hold at FF,
``hop_profile[5]`` and ``hop_profile[2]``), clock skew between the levels
(the grade's partitions within 8.2 ps of the top's mean at SS, TT and FF,
against a bound of 41.7 ps), the SLVT check on every netlist, DEF and GDS,
the floorplan checks, and ``reentry-on-released``. ``make handoff`` checked
the plain SDC of every mode against the source constraints at both grades,
every slack within 0.1 ps.

8. Not run or not checked
=========================

No crosstalk, dynamic drop or electromigration analysis is run, the DRC deck
samples windows, and the SRAM figures are estimates, as for the releases
before. Sign-off runs the re-entry sweep on release 1.0's RTL at 0.909 ns
only. A scratch run at 0.833 ns, outside the release run, also failed for
every high time from 4 to 127, and its stalled commands left 17 points
without the fabric alignment that the next release needs, which the bench
reports as an error of its own.
