..
   ===========================================================================
   eco_1.rst : ECO 1, core reset re-entry, and release 1.1
   ===========================================================================

==========================================
ECO 1: core reset re-entry (release 1.1)
==========================================

1. Cause
========

Release 1.0 asserts the core's internal reset from the last stage of the
128-stage drain line, at every edge at which the synchronized
``core_rst_n`` was registered low 2 and 130 edges before. A second reset
that starts ``H`` cycles after the first ended, with ``H`` under 128,
therefore asserts the internal reset at its own ``A + 2`` for ``128 - H``
cycles, releases it for ``H`` cycles and asserts it again at ``A + 130``.
The hop strobe taken at ``A + 2`` and the fabric commands that the core had
received are cut off without their drain. The 1.0 integration notes asked
for 128 high cycles between resets, which a chip's reset supervisor can't
always give.

2. Change
=========

``eco/reset_reentry_rtl.patch`` changes one line of the core reset: the
internal reset is asserted only once the synchronized pin and all 128 drain
stages read low, so every reset asserts it at its own ``A + 130`` and not
before (the specification, section 6.3). ``eco/reset_reentry_tb.patch``
moves the top bench's reset model to that rule, adds the sweep of ``H``
from 1 to 130 at three clock phases (run by ``reset_minimum`` with
``+reentry``, and alone as ``reset_reentry``), and adds core resets of 132
and 159 low edges. make applies both to a copy of ``rtl/`` and ``tb/`` in
``build/dds_top_eco/src``, and ``rtl/`` and ``tb/`` stay as released.

The sweep fails on the released RTL for every ``H`` from 4 to 127 at every
phase, and passes on the patched RTL. ``make reentry-on-released`` runs the
patched bench on the released RTL and must see the ``reset_minimum,reentry``
run fail. In the release run it printed the lines below (a selection of the
first 20, which it prints in full). The first three come from the two resets
122 and 100 cycles apart, where 1.0 cuts off the strobe at ``A + 2``; the
sweep's own lines follow, and its per-phase summaries list errors at ``H``
4 to 127 only. The other eleven runs pass on the released RTL.

.. code-block:: text

   reentry-on-released: failing lines on the released RTL: 1514
   ERROR at 9674000 ps, core cycle 10643, fabric cycle 2418: hop_ack = 0, expected 1
   ERROR at 9675000 ps, core cycle 10644, fabric cycle 2418: mixC_valid = 0000, expected 1111
   ERROR at 10221000 ps, core cycle 11245, fabric cycle 2555: hop_ack = 0, expected 1
   ERROR at 11958000 ps, core cycle 13156, fabric cycle 2987: H 4, phase 0: hop_ack = 0, expected 1
   ERROR at 12067000 ps, core cycle 13276, fabric cycle 3014: H 4, phase 0: hop_ack launched at none, expected at A + 19
   ERROR at 12108000 ps, core cycle 13321, fabric cycle 3024: H 5, phase 0: hop_ack = 0, expected 1
   ERROR at 12257000 ps, core cycle 13485, fabric cycle 3061: H 6, phase 0: hop_ack = 0, expected 1
   ERROR at 12368000 ps, core cycle 13607, fabric cycle 3088: H 6, phase 0: hop_ack launched at none, expected at A + 17, A + 19
   BENCH FAIL: 6478 errors in test reset_minimum

3. ECO stage
============

``flow/dds_top/eco.tcl`` reads the routed top of release 1.0, which make
rebuilds from the 1.0 scripts, and writes ``build/dds_top_eco/route.odb``.
It finds the 128 drain stages and the stage-1 reset register by name, and
checks that the net on each stage's ``D`` pin carries the previous stage's
value (an odd number of inverters behind the ``QN`` output). The OR tree
reads those 127 nets and the released gate's output, so that no released
cell is removed: 31 ``OR4x1`` and one ``OR3x1`` on the stages, then 8 and 2
``OR4x1``, and an ``OR3x1`` root that drives the stage-1 register. Each cell
takes the nearest run of abutting fill and decap to the stages that it
reads. The table gives the stage's figures.

=============================  ============================================
Item                           Result
=============================  ============================================
Logic cells added              43 (41 ``OR4x1``, 2 ``OR3x1``), all RVT
Fill and decap removed         59 (18 ``DECAPx2``, 15 ``DECAPx4``, 9
                               ``FILLER``, 7 ``FILLERxp5``, 6 ``DECAPx6``,
                               4 ``DECAPx10``), listed in
                               ``reports/eco.cells``
Fill added                     59 instances under the prefix ``ECO1_FILL_``
Released nets given a pin      128 (127 stage nets and the released gate's
                               output), wires removed and routed again
New nets                       43
Router                         2 violations after the first pass, 0 after
                               the second; 0 in the final check
Unrouted nets, antennas        0, 0
Run time                       6.8 s for the stage, about 20 s with the reads and the two extractions
=============================  ============================================

The router moved one neighbour that the patch did not touch, the ``QN``
net of drain stage 55, to clear its two violations. The picture shows the
drain line with the new cells highlighted.

.. image:: eco_1_patch.png
   :width: 100%

4. Frozen release
=================

The ECO's configuration (``signoff/dds_top_eco.toml``) holds placement,
clock tree, ports, pins, pin order and outline to the routed top of 1.0.
Its goals and the release run's figures are below.

===================  ============  ==========
Figure               Goal          Measured
===================  ============  ==========
``cells_added``      at most 43    43
``cells_moved``      0             0
``cells_removed``    0             0
``cells_resized``    0             0
``nets_rerouted``    at most 180   172
===================  ============  ==========

Placement, clock tree, ports, pins, pin order and outline each show 0
changes.

Sign-off leaves fill and decap out of the frozen comparison. Listing the 59
removed instances under ``frozen.except`` failed the check in a trial run
(``59 frozen.except names that match no change``), so the configuration
lists none, and the removed instances stand in the stage's report. The
nets figure counts the 128 released nets, the 43 new ones and the one
neighbour.

5. Margins before and after
===========================

The ECO stage times the released top and the changed one at SS and FF on
its own extraction, and sign-off times both on its own. The figures are in
ps.

================================================  ============  ============
Figure                                            Release 1.0   ECO 1
================================================  ============  ============
Sign-off, setup at SS (``hop_profile[4]``)        +9.6          +8.2
Sign-off, hold at FF (drain stage 91 to 27, SI)   +9.0          +9.1
Sign-off, hold at SS (``ahb_hwdata[4]``)          +32.7         +32.7
Sign-off, setup at FF (``hop_strobe``)            +142.5        +143.0
ECO stage, hop inputs, setup at SS                +13.6         +13.6
ECO stage, hop inputs, hold at FF                 +12.5         +12.5
ECO stage, whole top, setup at SS / hold at FF    +13.6 / +8.9  +13.6 / +8.9
Flat timing, setup at SS / hold at FF             +8.6 / +9.1   +8.6 / +9.2
New cells, setup at SS / hold at FF               none          +394.8 / +57.8
================================================  ============  ============

No check needed a repair, and the stage ran none. The one figure that fell,
sign-off's setup of ``hop_profile[4]``, is the same path with the same
delays. Sign-off counts the port budget from the register nearest the mean
clock arrival, and the mean moved by 0.009 ps at SS (531.301 to 531.310
ps), which took the reference from ``u_slice0.mix_data[140]`` to
``u_hop.ack_line[0]``. The two share different lengths of clock path with
the capturing register, so the on-chip variation credit differs by 1.4 ps.
The flat timing check, which picks its own reference register, reads +8.6
ps before and after. The new cells' paths run from the drain stages to the
stage-1 register: the longest, from stage 51 through three levels of the
tree, keeps +394.8 ps at SS, and the shortest, from stage 127 through the
released gate and the root, +57.8 ps of hold at FF.

6. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty ``build/`` in a
clone of commit ``8f9066a`` and took 97.5 minutes: release 1.0 rebuilt and
signed off at both levels, its own checks, then the ECO, its sign-off and
its own checks. Release 1.0 gave the figures of its own release run to the
last digit (``runs/release_1.0.rst``). The ECO's run took 30.5 minutes, most
of it in DRC and the mutants. Its verdict and figures read:

.. code-block:: text

   SIGNOFF PASS dds_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: bench_pairs_per_cycle=8 bench_pairs_per_lane_cycle=1 bench_hop_latency_cycles=18
            synth_cells=4482 die_area_um2=1.7854e+05 core_area_um2=76260 cell_area_um2=1155.3
            wire_length_um=3.7693e+05 power_mw=490.19 period_ns=0.909 setup_slack_ns=0.008212
            hold_slack_ns=0.009146 timed_endpoints=13490 exceptions=8 excepted_endpoints=638
            max_delays_ns=3.818 channel_gsps=8.8009

The checks that judge the patched RTL read as below. The twelve bench runs
took 34.8 s together.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     lines 361 of 361, branches 135 of 135
   PASS  mutants      all: 30 of 30 caught (5 others proved equivalent, 1 set aside)
                      control: 19 of 20 caught; survivor 109, division_pending stuck at 1
   PASS  frozen       6 of 6 items passed
   PASS  levels       dds_channel: build/signoff_channel_full/report.json says PASS
   PASS  goals        9 of 9 items passed

The survivor is the one that release 1.0 left, proved to change no port
(specification, section 9.2). The mutant that lost the reset of channel 1's
valid pipe, which 1.0 caught through its close resets, is caught by the new
core reset of 132 low edges. The full excerpt is
``runs/dds_top_eco_signoff.txt``, and the figures are in
``runs/signoff.csv`` under ``dds_top_eco``. ``make handoff`` then built the
1.1 views in 95 s, the top's from the ECO's database, and its four SDC
checks and the SLVT check passed (``runs/vt_check_1.1.txt``).

7. Own checks
=============

The project's own checks ran on the ECO's layout after its sign-off run,
and all passed.

=============================  ===========================================================
Check                          Result
=============================  ===========================================================
Scan shift                     all 72 chains pass, 609 cycles at 10 ns, the top's chains
                               as placed in 1.0
Unknown outputs after reset    every control output known in every cycle, synthesized and
                               layout netlists
Equivalence to the RTL         the ECO's routed netlist equal to the patched RTL, 2,095
                               registers, with ``scan_en`` at 0
SLVT                           none in the patched netlist, the routed DEF or the GDS
Floorplan and scan targets     every target passes on the routed DEF (``--routed``)
Flat timing                    func setup +8.6 ps at SS, hold +9.2 ps at FF, shift setup
                               over 7.3 ns, hold +9.2 ps
Clock skew                     each partition copy within 3.3 ps of the top's mean at SS,
                               TT and FF, bound 45.5 ps
Re-entry on the released RTL   fails, as it must (section 2)
=============================  ===========================================================

The floorplan check had read only placed DEFs. It now reads routed ones,
and on the routed top of both releases it finds 26 of the 1,028 alignment
registers one row above the three rows in which placement anchored them,
moved by the route stage's legalization of its repair cells. On a routed
DEF the check holds them to the 8 rows that the floorplan keeps for them
under the SRAMs, and reports the count.

8. Not checked
==============

* Pulses of ``core_rst_n`` of 129 to 131 low edges, after which the
  channels run on for up to 3 cycles (specification, section 6.3), were not
  tested in this run. The behaviour is the same in release 1.0. The bench
  patch applies them since commit ``1fb74ad``, whose sign-off run is in
  ``short_reset_pulses.rst``.
* The removed fill and decap are not listed in the frozen table, for the
  reason given in section 4.
* DRC samples 374 of the die's 1,870 windows. No crosstalk analysis is run.
  Figures that involve an SRAM are estimates.
* CI runs the ECO through its route, equivalence, bench and floorplan
  checks, and leaves its mutants and gate-level runs to ``make signoff``.
