..
   ===========================================================================
   release_1.0.rst : release sign-off and hand-off run
   ===========================================================================

==============================
Release 1.0 sign-off run
==============================

1. Run
======

Release 1.0 is commit ``32f1e49``. From a clone of that commit with an empty
``build/``, one ``make signoff SIGNOFF_FLAGS=--record`` synthesized both
levels, took them through layout to GDS, ran ``signoff run`` in full at both
levels and then the project's own checks, and ``make handoff`` built the
views of both levels. The figures of both runs were written to
``runs/signoff.csv``. The layout stages ran on eight threads, and CI ran in
a fresh clone beside the top's sign-off run. The two steps took the times
below.

=====================  ==========  ===================================================
Step                   Wall time   Result
=====================  ==========  ===================================================
``make signoff``       53.4 min    both levels rebuilt to GDS, SIGNOFF PASS at both,
                                   every own check passed, worst-path tables written
``make handoff``       1.8 min     every view of both levels, the SDC checks and the
                                   SLVT check passed
=====================  ==========  ===================================================

2. Sign-off
===========

Both levels give SIGNOFF PASS. The partition's run took 17.4 minutes and
the top's 31.1 minutes, most of it in DRC and the mutant runs. The verdicts
and figures read:

.. code-block:: text

   SIGNOFF PASS dds_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_cycles=4767 synth_cells=55498 die_area_um2=22951 cell_area_um2=8619.3 power_mw=116.73
            setup_slack_ns=0.098163 hold_slack_ns=0.013015 timed_endpoints=37702 exceptions=1
   SIGNOFF PASS dds_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_hop_latency_cycles=18 synth_cells=4446 die_area_um2=1.7854e+05 cell_area_um2=1151
            power_mw=490.19 setup_slack_ns=0.009571 hold_slack_ns=0.009035 timed_endpoints=13490
            exceptions=8 excepted_endpoints=638 channel_gsps=8.8009

``record`` is not applicable because the runs wrote their figures to
``runs/signoff.csv`` (``--record``), which is committed from this run. The
full excerpts are ``runs/dds_channel_signoff.txt`` and
``runs/dds_top_signoff.txt``. The notes that the reports print stay as
limits of the analysis: DRC samples 51 of the partition's 252 windows and
374 of the top's 1,870, LVS traces metal and vias to the cells' pins without
a device deck, and every figure that involves an SRAM is an estimate.

The top's mutant run caught 30 of 30 and 19 of 20. Its one survivor,
``division_pending`` stuck at 1 in channel 0, is proved to change no port
with ``scan_en`` at 0 by ``make mutant-equiv`` (k-induction on z3 in 5 min
33 s, run at commit ``15b356b`` on the same RTL), and
``make test-mutant-equiv`` fails that proof on an accumulator that takes its
quotient early.

3. Own checks
=============

The project's own checks ran after the two sign-off runs, on their
netlists and parasitics, and all passed.

=============================  ===========================================================
Check                          Result
=============================  ===========================================================
Scan shift                     all 16 chains of the partition and all 72 of the top pass,
                               609 cycles at 10 ns
Unknown outputs after reset    every control output known in every cycle, synthesized and
                               layout netlists of both levels
Equivalence to the RTL         both routed netlists equivalent (partition 8,721 registers,
                               top 2,095), with ``scan_en`` at 0
Views against held views       2,952 shared tables at each corner, largest change 0.01 ps
Flat timing                    func setup +8.6 ps at SS, hold +9.1 ps at FF, shift setup
                               over 7.3 ns, hold +9.1 ps
Clock skew                     each partition copy within 3.3 ps of the top's mean at SS,
                               TT and FF, bound 45.5 ps
=============================  ===========================================================

The worst paths of both levels, with their classes and causes, are in
``runs/closure.rst``.

4. Extracted timing
===================

``runs/extracted_timing.txt`` gives, for each level, mode and corner, the
worst setup and hold slack, the total negative slack and the failing
endpoint count of each clock and of the bounded crossings, with each one's
worst path. Nothing fails at either corner. The worst figures are below,
in ps.

===============  ======  ============  ============  ============  ============
Level            Mode    Setup at SS   Hold at FF    Setup at FF   Hold at SS
===============  ======  ============  ============  ============  ============
``dds_channel``  func    +98.2         +13.0         +291.2        +37.5
``dds_channel``  shift   +7,692.1      +13.0         +7,832.2      +37.5
``dds_top``      func    +8.6          +9.1          +142.7        +32.9
``dds_top``      shift   +214.2        +9.1          +464.4        +32.9
===============  ======  ============  ============  ============  ============

The top's figures here come from the worst-path sessions, which read the
sign-off SPEF on the routed database, and read up to 1.0 ps below the
sign-off run's own (+9.6 ps and +9.0 ps). The top's shift setup is led by
the ``core_rst_n`` crossing bound.

5. Vt check
===========

``runs/vt_check.txt`` lists every netlist, DEF and GDS of the release: the
synthesized netlists and routed DEFs of both levels, and the hand-off's
netlists and merged GDS. None holds an SLVT cell, and neither merged GDS
holds a shape on the SLVT layer (97/0). The top's routed DEF has 220,012
RVT and 19,327 LVT cells, and the partition's 228,401 and 72,851, fill and
taps included. ``make test-vt`` keeps the check's failing cases in CI.

6. Hand-off
===========

``make handoff`` built, for both levels, the GDS, the LEF, Liberty and SPEF
at SS, TT and FF, the netlist with every cell and without the physical-only
cells, and the plain SDC of each mode. The four SDC checks passed, each
worst slack of the plain SDC equal to the source constraints' to 0.1 ps.
The views and what each rests on are listed in the integration notes,
section 2. The top's Liberty and SPEF rest on the SRAMs' typical-only views
and are estimates. The make output reads:

.. code-block:: text

   netlist dds_channel: 241833 instances of 5 physical-only masters left out of dds_channel/dds_channel_logic.v
   netlist dds_top: 232363 instances of 15 physical-only masters left out of dds_top/dds_top_logic.v
   sdc dds_channel func: PASS, every slack within 0.1 ps
   sdc dds_channel shift: PASS, every slack within 0.1 ps
   sdc dds_top func: PASS, every slack within 0.1 ps
   sdc dds_top shift: PASS, every slack within 0.1 ps
   make handoff: exit 0 after 107 s

7. Failed attempt
=================

The first release run, at commit ``f5d392a``, stopped at the partition's
sign-off with SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 760 s
         fail synth/test=horner_edges: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: cycle 49 lane 0: cosine expected 0 (0000) got -16154 (c0e6)
         fail final/test=horner_edges: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: cycle 49 lane 0: cosine expected 0 (0000) got -16015 (c171)

The new carry-edge cases of ``horner_edges`` wrote only the table segments
that they use. Placing the phase runs the channel for one cycle with a
random phase offset, which read an unwritten segment. The RTL simulation
starts the SRAM models at zero, which matched the bench's table, but the
gate-level runs start from random contents and all ones. The cases now
write all 128 segments, zeros beyond the cases (commit ``eb928ca``). The
partition's bench and gate-level runs then passed 24 of 24 from every start,
and the second release run was started. Every other check of that first
partition run passed with the figures of the second.
