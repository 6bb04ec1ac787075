..
   ===========================================================================
   eco_2_release_2.3.rst : ECO 2 derived again on the 2.3 tape-out database
   ===========================================================================

==============================================
ECO 2 on the tape-out database of release 2.3
==============================================

1. Change
=========

Release 2.3 rebuilds the grade's top on the floorplan with 11.976 um
channels (``channel_width.rst``), so ECO 2, the hop overrun clear of
release 2.2 (``eco_2.rst``), is derived again on the new routed and trimmed
database of ``dds_top_1200``. Its function, patches, logic, taps, rules and
goals are those of release 2.2 (the specification, sections 11 and 12).
The stage, ``flow/dds_top_1200/eco.tcl``, no longer names the spare group,
the spares or the chain link. It finds them by query on the database it
reads, checks the released cells and nets it taps against their function
as before, and writes what it chose to ``reports/eco_groups.rpt``,
``eco.spares``, ``eco.connections`` and ``eco.chain``. The spare tests and
the patch picture read those lists. Every figure below is from the release
run at commit ``005c912`` (``release_1.2_2.3.rst``), beside release 2.2's
from ``eco_2.rst``.

2. Spare group and distances
============================

The stage ranks the top's 16 spare groups by the distance from the load
enable's inverter ``_07054_`` to the group's centre and on to the flag's
``AO32`` ``_07323_``, and takes the first on a ``core_clk`` leaf with an
unused flop, NOR2, NAND2 and inverter. Two nearer groups hang from
``fabric_clk``, and the group beside the hop pins, ``spare_15``, from the
hop registers' early clock, so they are passed over. The head of the
ranking is below, in um.

============  ====  ==========  ===========  =============================  ===================
Group         Sum   To the tap  To the flag  Clock net                      Verdict
============  ====  ==========  ===========  =============================  ===================
``spare_00``  36.7  17.3        19.5         ``clknet_leaf_12_fabric_clk``  not on ``core_clk``
``spare_02``  48.3  23.0        25.3         ``clknet_leaf_12_fabric_clk``  not on ``core_clk``
``spare_04``  81.4  48.5        32.8         ``clknet_leaf_60_core_clk``    chosen
``spare_03``  82.0  39.9        42.1         ``clknet_leaf_2_fabric_clk``   not on ``core_clk``
``spare_05``  83.0  40.4        42.6         ``clknet_leaf_63_core_clk``    second
============  ====  ==========  ===========  =============================  ===================

``spare_05``, release 2.2's group, is 1.6 um farther on the new database.
The distances between the cells of the change, before any rewiring
(``reports/eco_distances.rpt``), are below, Manhattan between cell centres,
in um.

=================================  ===========================  ==========  ==========
From                               To                           2.2         2.3
=================================  ===========================  ==========  ==========
``u_command.busy``                 ``u_hop.overrun``            19.8        20.2
``u_command.captured_address[4]``  ``u_hop.overrun``            34.1        37.0
load-enable inverter ``_07054_``   clear register               35.4        49.8
``u_command.captured_address[4]``  clear register               47.9        66.1
clear register                     flag's ``AO32`` ``_07323_``  36.4        31.8
flag inverter ``_07281_``          clear register               35.4        31.4
chain neighbour before             clear register               4.1         3.2
clear register                     chain neighbour after        1.9         2.4
=================================  ===========================  ==========  ==========

Every stage of new wire stays far below the 120 um of M4 that an x1 gate
drives within the 320 ps transition limit at SS, so no repeater is needed,
as in release 2.2.

3. Spare assignment and chain link
==================================

The cones are release 2.2's, and the stage checked every released cell and
net that it taps against its function before it rewired (the ``AND3`` of
``busy`` and the type bits, the two inverters and the ``AO32``). The four
spares of ``spare_04`` carry the change.

=====================  =====================  ====================================================
2.2                    2.3                    Function
=====================  =====================  ====================================================
``spare_05_flop0``     ``spare_04_flop0``     clear register (``u_command.overrun_clear``), chain 1
``spare_05_nor0``      ``spare_04_nor0``      clear condition, from ``_04675_`` and ``_00625_``
``spare_05_nand0``     ``spare_04_nand0``     flag and clear ``QN``, inverted
``spare_05_inv0``      ``spare_04_inv0``      flag's hold term, to ``B2`` of ``_07323_``
=====================  =====================  ====================================================

For the chain link the stage ranks the ``core_clk`` leaves by the distance
from the clear register to their nearest register, and on the first leaf
that holds two chain neighbours linked by a plain net from ``QN`` to ``SI``
it takes the pair that adds the least wire. The leaf is
``clknet_leaf_59_core_clk``, beside the clear register's own leaf, and the
pair is the core reset's drain stages ``drain_line[2]`` and
``drain_line[0]``, which adds 2.7 um of wire. The stage then traces the
link back to its scan input and finds chain 1. The clear register is
stitched in as the 181st of its 286 flops (the 200th in release 2.2), so
chain 1 grows from 285 flops, and its output polarity flips. The register's
``SE`` takes the ``scan_en`` buffer net of ``drain_line[0]``, ``net2818``.

4. Route
========

The stage rewired the same 11 nets as in release 2.2: four new nets, the
three tapped nets, the chain link, the ``scan_en`` net and the group's two
tie nets, kept to M2 to M5. The router reported 5 violations after its
first pass and none at the end, and the antenna and wiring checks found
none. Lengths are in um and slews the worst pin at SS in ps.

===============================  =============  =============  ==============
Net                              Length 2.2     Length 2.3     Slew 2.2 / 2.3
===============================  =============  =============  ==============
address bit 4 (``_00625_``)      7.8 to 55.7    8.8 to 74.3    146.8 / 111.4
load enable (``_04675_``)        3.2 to 35.4    0.7 to 49.6    109.3 / 115.3
flag (``_04902_``)               2.0 to 35.4    1.7 to 31.3    86.0 / 81.5
chain link                       8.0 to 6.6     5.2 to 5.5     55.0 / 52.9
``eco2_clear_next`` (new)        0.9            0.9            38.5 / 36.3
``eco2_clear_n`` (new)           2.7            3.1            48.0 / 47.0
``eco2_hold_n`` (new)            2.1            2.1            38.0 / 37.2
``eco2_hold`` (new)              38.3           33.4           79.0 / 60.9
``scan_en`` buffer net           25.3           15.4           6.0 / 13.7
===============================  =============  =============  ==============

The chain link is ``_01931_`` in release 2.2 and ``_01874_`` in 2.3. The
worst slew, 115.3 ps on the load enable, is about a third of the 320 ps
limit. Compared layer by layer with the trimmed DEF
(``make check-layers-dds_top_1200_eco``), exactly the 11 nets changed:

.. code-block:: text

   compare layers: 8771 nets before, 8775 after, 11 with changed wiring
   compare layers: M2      10 nets changed
   compare layers: V1      10 nets changed
   compare layers: M3      10 nets changed
   compare layers: V2      10 nets changed
   compare layers: M4       6 nets changed
   compare layers: V3       6 nets changed
   compare layers: M5       3 nets changed
   compare layers: V4       3 nets changed
   compare layers: PASS, no wiring changed above M5

The layers that changed are M2 to M5 and V1 to V4, as in release 2.2, so
the change needs those masks only. The copy with one M6 wire moved fails on
M6 alone. The picture shows the patch area with the four spares
highlighted and the new and changed nets in yellow.

.. image:: eco_2_patch_2.3.png
   :width: 100%

5. Timing
=========

The stage times the trimmed database and the changed one on its own
extraction and compares the slack of every endpoint. 19 endpoint checks at
12 endpoints moved by more than 5 ps (24 in release 2.2), and each has a
path through a net of the change, so no path that shares nothing with the
change moved by more than 5 ps. The worst setup slack at SS and hold slack
at FF of the paths through each net are below, in ps.

======================================  ================  ================  ================  ================
Paths through                           2.2 before        2.2 after         2.3 before        2.3 after
======================================  ================  ================  ================  ================
load enable (``_04675_``)               +423.9 / +68.5    +377.5 / +71.5    +434.3 / +87.7    +380.9 / +85.3
address bit 4 (``_00625_``)             +236.1 / +21.0    +176.8 / +39.6    +275.6 / +29.9    +223.0 / +46.7
flag to its synchronizer (``_04902_``)  +655.2 / +56.7    +612.5 / +105.4   +643.2 / +61.6    +604.3 / +104.6
flag's next state (``_04944_``)         +382.4 / +56.7    +382.4 / +66.9    +356.3 / +54.7    +356.4 / +54.7
chain link                              +343.2 / +27.7    +343.1 / +27.8    +486.3 / +25.9    +485.6 / +17.7
``eco2_clear_next`` (new)               none              +473.3 / +44.7    none              +461.5 / +59.1
``eco2_clear_n`` (new)                  none              +528.0 / +23.9    none              +534.7 / +22.4
``eco2_hold`` (new)                     none              +469.9 / +66.9    none              +475.5 / +66.3
======================================  ================  ================  ================  ================

The two new paths are the clear condition into the clear register, +461.5
ps at SS from ``busy`` and +59.1 ps at FF from ``captured_address[4]``, and
the clear register to the overrun register, +534.7 ps at SS and +66.3 ps at
FF. The worst path through ``eco2_hold`` at SS, +475.5 ps, starts at the
flag's own register. The chain link from the clear register to
``drain_line[0]`` keeps +22.4 ps of hold at FF. The top's worst slacks did
not move in the stage's timing:

.. code-block:: text

   SS  setup      28.6 ps before,     28.6 ps after
   SS  hold       29.3 ps before,     29.3 ps after
   FF  setup     136.7 ps before,    136.7 ps after
   FF  hold        6.2 ps before,      6.2 ps after

The hop registers' clock leads the mean arrival of the top's registers by
49.5 ps at SS on these extracted wires (``reports/eco.hop_lead``), against
62.7 ps on release 2.2's database. Both the grade top's and the ECO's
offset reasons now give this figure. The ECO changes no clock net.

6. Sign-off
===========

The release run signed off the level from an empty ``build/`` in a fresh
clone of commit ``005c912``, after the five other levels. It read:

.. code-block:: text

   SIGNOFF PASS dds_top_1200_eco: 31 passed; not applicable: antenna, rebuilt, record
   figures: bench_pairs_per_cycle=8 bench_pairs_per_lane_cycle=1 bench_hop_latency_cycles=18
            synth_cells=4485 die_area_um2=1.7852e+05 core_area_um2=76250 cell_area_um2=1169.4
            wire_length_um=3.7891e+05 power_mw=521.44 period_ns=0.833 setup_slack_ns=0.028162
            hold_slack_ns=0.004971 timed_endpoints=13494 exceptions=9 excepted_endpoints=640
            max_delays_ns=4.082 channel_gsps=9.6038

Setup is +28.1 ps at SS and hold +4.9 ps at FF (release 2.2: +36.1 and
+8.9 ps), against +28.5 and +4.9 ps for ``dds_top_1200`` in the same run.
The change's rule for paths that share nothing with it is judged against
the new trimmed database, whose own slack moved with the new placement
(``channel_width.rst``, section 4). The checks that judge the change read
as below, from the run's ``report.json``.

=====================  =========================================================
Check                  Result
=====================  =========================================================
``frozen``             15 of 15 items pass with 0 changes each: base layers,
                       clock tree, ports, pins, pin order, outline, and V5 and
                       M6 to V9 against the 2.3 trimmed DEF
``goals``              9 of 9: cells added, removed, moved and resized 0 (goal
                       0 each), nets rerouted 11 (goal at most 20)
``equiv``, ``rtl``     the routed netlist equal to the patched RTL's netlist
                       and to the RTL: 1,063 of 1,063 outputs and 2,088 of
                       2,088 registers, 1,444 macro inputs, with ``scan_en``
                       at 0
``crossings``          10 of 10
``structure``          7 of 7
``bench``              16 of 16, the clear's checks in
                       ``test=hop_while_stopped,overrun_clear``
``gatesim``            24 of 24 on the synthesized and layout netlists
``coverage``           lines 365 of 365 and branches 136 of 136
``mutants``            all 30 of 30, control 19 of 20; the survivor is 109,
                       as in release 2.2
``faults``             4 of 4 planted faults caught by the clear's run, with
                       74, 31, 6 and 10 errors (any ``CTRL`` write, no clear,
                       no type, clear over a new overrun), as in release 2.2
=====================  =========================================================

7. Own checks
=============

Every own check of ``dds_top_1200`` ran on the ECO's layout after its
sign-off run, and all passed.

=============================  ===========================================================
Check                          Result
=============================  ===========================================================
Scan shift                     all 72 chains pass, 609 cycles at 10 ns, chain 1 with 286
                               flops and its output polarity flipped
Unknown outputs after reset    every control output known in every cycle, synthesized and
                               layout netlists
Equivalence to the RTL         equal to the patched RTL, 1,063 outputs and 1,444 box pins,
                               with ``scan_en`` at 0
SLVT                           none in the patched netlist (4,493 instances), the routed
                               DEF (240,189) or the GDS
Floorplan and scan targets     every target passes, channels 11.976 um, pins equal to
                               ``dds_top_eco``'s; the copy with 12.024 um channels fails on
                               the channel width alone
Layers                         11 nets changed on M2 to M5 and V1 to V4; the copy with one
                               M6 wire moved fails on M6 alone
Spares                         16 groups; 4 used spares of ``spare_04``, their 8 inputs off
                               the tie nets with one driver each, their 4 outputs loaded,
                               the flop at 181 of 286 in chain 1; the 220 unused spares
                               held to the 2.1 rules
Flat timing                    func setup +28.49 ps at SS, hold +4.92 ps at FF
Clock skew                     each partition's register mean within 11.29 ps of the
                               top's at SS, TT and FF, bound 41.65 ps
Bench on the 2.1 RTL           fails, as it must, with 31 failing lines in the clear's run
=============================  ===========================================================

Each rule of the spare check fails on its spoiled copy of the ECO's DEF,
used list or chain list, now made from the stage's derived list:

.. code-block:: text

   FAIL  used ties   spare_04_flop0/SE on spare_04_tied_low driven by spare_04_tie_low/L
   FAIL  used loads  spare_04_inv0/Y on eco2_hold with 0 loads, driven by spare_04_inv0/Y
   FAIL  used chain  spare_04_flop0 in 0 chains
   FAIL  used list   spare_04_nand2 is no spare cell of the DEF
   FAIL  ties        spare_04_nand0/A on _04902_ driven by _07281_/Y; ...
   FAIL  no load     spare_04_nand0/Y on eco2_hold_n with 1 more pins

8. Not checked, and weaknesses
==============================

* The group ranking measures straight-line distance between cell centres,
  not routed length. ``spare_04`` and ``spare_05`` differ by 1.6 um, so a
  small change of placement can swap them.
* The chain-link query takes the leaf of the nearest register, which is the
  neighbour of the clear register's own leaf here, not that leaf itself.
  Shift hold through the link keeps +22.4 ps at FF on the stage's
  extraction.
* The new paths' figures in section 5 are the stage's, on its own
  extraction, and the path from the clear register to the flag was timed
  once more on that extraction after the run. Sign-off gives no figure for
  these paths.
* The clear's checks share one bench item with ``hop_while_stopped``, as in
  release 2.2.
* Only ``spare_05`` in release 2.2 and ``spare_04`` in 2.3 have carried a
  change. The partition's spares and the other top groups remain untested
  by one.
