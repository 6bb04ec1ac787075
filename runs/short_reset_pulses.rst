..
   ===========================================================================
   short_reset_pulses.rst : core reset pulses of 129 to 131 edges
   ===========================================================================

===========================================
Core reset pulses of 129 to 131 low edges
===========================================

1. Cause
========

A ``core_rst_n`` pulse registered low on 129 to 131 edges is shorter than
the 160-edge minimum, but long enough to assert the internal reset from
``A + 130`` to ``E + 2``, for 1 to 3 cycles. The specification gave its
outcome only loosely ("up to 3 more cycles of samples", with the run word
said to arrive two register stages after the reset), and no bench case
applied such a pulse in either release. Release 1.1 was signed off with
this gap listed as a known weakness.

A probe run of the 1.1 bench with pulses of 129, 130, 131 and 132 edges on
the 1.1 RTL failed on the first three only. The bench's model expected the
outputs to stay zero from ``A + 134`` until the next run word, and the
design gave more samples, every lane at cosine ``0x7FFF`` and sine 0.

.. code-block:: text

   ERROR at 5454000 ps, core cycle 6001, fabric cycle 1363: mixC_valid = 1111, expected 0000
   ERROR at 5475000 ps, core cycle 6023, fabric cycle 1368: core reset of 129 low edges:
         outputs last nonzero at A + 148, expected zero from A + 134

The ports, launch by launch relative to ``A``, were as below.

==========  ==========================  ==============================
Low edges   Internal reset (cycles)     Extra samples at the ports
==========  ==========================  ==============================
129         1                           ``A + 146`` to ``A + 148``
130         2                           ``A + 147`` to ``A + 148``
131         3                           ``A + 148``
132         4                           none
==========  ==========================  ==============================

2. Diagnosis
============

The slices drive a partition's reset from the register after the drain's
OR, and its run input from the run word, which the internal reset clears
two stages later and which then passes two more registers. The cleared run
word therefore reaches a partition four edges after its reset. A partition
reset of ``k`` cycles under 4 ends while the partition still reads its old
run bit, and the channel runs for ``4 - k`` cycles from its cleared state
(phase, residue and profile zero). Those samples leave the south edge 15
cycles after the release, up to ``A + 148``. The design behaves as it was
written, and the same in release 1.0, so nothing in the RTL changes. Only
the minimum low time is a supported reset.

3. Change
=========

The specification, section 6.3, now gives the outcome exactly: after a
pulse of 129 to 131 edges every channel that was running gives 132 cycles
less the low time of samples at phase zero, launched from ``E + 17`` to
``A + 148``. The bench patch of ECO 1 (commit ``1fb74ad``) expects them.
Its output model takes the run word from before a reset of 1 to 3 cycles
for the launches from the release + 15 to the assertion + 18, checks the
valid bits and every lane against its cleared channel there, and
``reset_minimum`` applies pulses of 129, 130 and 131 edges (the 130-edge
one with channels 1 and 2 running alone) beside the 132 and 159 of release
1.1. The released bench in ``tb/`` is unchanged.

A partition whose run input was gated one edge longer (``run_e0`` also
held off by its registered reset, a scratch copy that was never committed)
makes the new cases fail with 13 errors, for example
``mixC_valid = 0000, expected 0110 from the run word before a short core
reset``. Every one of the twelve top bench runs passed on the 1.1 RTL
before sign-off.

4. Sign-off
===========

``make signoff-eco`` on the release 1.1 database (the build of the 1.1
release run, with only the bench patch changed) ran at commit ``1fb74ad``.
The sign-off took 29 minutes and the own checks 6 more. Its lines for the
function group and its verdict were as below.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 405 s
   PASS  gatesim      24 of 24 items passed, 468 s
   PASS  coverage     3 of 3 items passed, 489 s
   PASS  mutants      2 of 2 items passed, 1417 s
   PASS  frozen       6 of 6 items passed, 92 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS dds_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures below compare it with the release 1.1 run.

==============================  ======================  ======================
Item                            Release 1.1 run         Run at ``1fb74ad``
==============================  ======================  ======================
Verdict                         SIGNOFF PASS, 30        SIGNOFF PASS, 30
                                passed, 4 N/A           passed, 4 N/A
Bench                           16 of 16                16 of 16
Gate-level runs                 24 of 24                24 of 24
Coverage, lines and branches    100% and 100%           100% and 100%
Mutants, all and control        30 of 30, 19 of 20      30 of 30, 19 of 20
Setup at SS, hold at FF         +8.2 ps, +9.1 ps        +8.2 ps, +9.1 ps
Cells added, nets rerouted      43, 172                 43, 172
``reset_minimum`` run           12.9 s                  11.5 s
==============================  ======================  ======================

The control mutants' one survivor is still ``division_pending`` stuck at 1
in channel 0, which is proved to change no port in functional mode. The
layout, and so every layout and timing figure, is the release's.

The own checks that ``make signoff-eco`` runs after sign-off all passed
again, as listed below.

=============================  ===========================================================
Check                          Result
=============================  ===========================================================
Scan shift                     all 72 chains pass, 609 cycles at 10 ns
Unknown outputs after reset    every control output known in every cycle, synthesized and
                               layout netlists
Equivalence to the RTL         equivalent, 2,095 registers, with ``scan_en`` at 0
SLVT                           none among the 4,490 instances of the patched netlist
Floorplan and scan targets     every target passes on the routed DEF
Flat timing                    func setup +8.6 ps at SS, hold +9.2 ps at FF
Clock skew                     partition registers within 3.3 ps of the top's mean at SS,
                               TT and FF, bound 45.5 ps
Re-entry on the released RTL   fails, as it must, with the 1,514 error lines and 6,478
                               errors of the release run, none in the new pulse cases
=============================  ===========================================================

The last row also shows that the released RTL gives the same outcome for
pulses of 129 to 131 edges, since the patched bench finds no error there.

5. Not checked
==============

* The released bench of release 1.0 does not apply these pulses. The 1.0
  RTL gives the same outcome, because its partitions and slices are the
  same.
* Pulses of 133 to 158 edges are covered only by the 132 and 159 cases,
  whose internal resets of 4 and 31 cycles bracket them.
