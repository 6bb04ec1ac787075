..
   ===========================================================================
   release_notes.rst : releases of the block and their open points
   ===========================================================================

============================
Dunefield-DDS release notes
============================

1. Releases
===========

The block has been released ten times. Releases 1.0 to 1.3 are the 1.1 GHz
grade, and releases 2.0 to 2.4 add the 1.2 GHz grade beside them with the
same outline and pins. Release 2.1 is the grade's tape-out database, and
release 2.2 adds a clear of the hop overrun flag to it by a metal-only ECO.
Releases 1.2 and 2.3 rebuild every top of both grades with routing channels
of 11.976 um, within the specification's bound of 12 um. Releases 1.3 and
2.4 rebuild every top with a fabric reset that a fall right after a release
asserts through its synchronizer. Each release is one commit at which a single
``make signoff`` from an empty build rebuilt and signed off every level,
and ``make handoff`` built the views. The table lists them, newest first.

=======  ===========  ===========================================  ==============================
Release  Commit       Content                                      Record
=======  ===========  ===========================================  ==============================
2.4      ``0309196``  fabric reset right after a release           ``runs/release_1.3_2.4.rst``
1.3      ``0309196``  fabric reset right after a release, and      ``runs/release_1.3_2.4.rst``
                      bounds of the ERROR window at ``H`` = 11
2.3      ``005c912``  routing channels of 11.976 um in the grade   ``runs/release_1.2_2.3.rst``
1.2      ``005c912``  routing channels of 11.976 um                ``runs/release_1.2_2.3.rst``
2.2      ``13a0b12``  ECO 2, hop overrun clear in the grade        ``runs/release_2.2.rst``
2.1      ``2d8d349``  spare cells and decoupling in the grade      ``runs/release_2.1.rst``
2.0.1    ``7706cbd``  top bench mended at the grade's clock ratio  ``runs/release_2.0.1.rst``
2.0      ``9c5d380``  1.2 GHz grade, ``dds_channel_1200`` and      ``runs/release_2.0.rst``
                      ``dds_top_1200``
1.1      ``8f9066a``  ECO 1, core reset re-entry                   ``runs/eco_1.rst``
1.0      ``32f1e49``  first release                                ``runs/release_1.0.rst``
=======  ===========  ===========================================  ==============================

The RTL was frozen at commit ``5aa73f3`` from release 1.0 to 2.3. Releases
1.3 and 2.4 change it once, at commit ``ab1993e``, with the fabric reset's
register of the pin in the AHB slave (section 2). ECO 1 changes it only
through ``eco/reset_reentry_rtl.patch``, and ECO 2 through
``eco/overrun_clear_rtl.patch`` applied after it, each to a copy made by
make. The outline is held by the locked limits: partition
202.392 x 113.400 um (22,951 um2) and die 849.852 x 210.060 um
(178,520 um2) from releases 1.2 and 2.3, derived in the specification,
section 8. Releases 1.0 to 2.2 have a die of 849.960 x 210.060 um
(178,543 um2).

2. Releases 1.3 and 2.4, fabric reset right after a release
============================================================

Releases 1.3 and 2.4 rebuild every top of both grades with one change to
the AHB slave. Its fabric reset was the OR of ``ahb_hresetn`` and the pin's
synchronized copy, which for two fabric edges after a release still reads
the reset that has ended. A fall of the pin between the first and the second
edge after a release then reached the registers' synchronous resets and
the staging clock gates with no synchronizer, and in simulation the command
taken at the first edge was lost (design review, finding W1). A register of
the pin now holds the reset off until the synchronizer reads the pin high,
so every fall is asserted through the synchronizer (specification, section
6.3). The top bench's ``fabric_reset_alone`` run gains rounds that drop the
pin again at five phases after a release with a ``PROF_CMD``, a
``COEF_CMD``, a ``CTRL`` write and, in the grade's ECO 2 level, a ``CTRL``
write with bit 4 set, and a planted fault that removes the register must
fail them at every top level. The sign-off crossing entry that exempted
the pin names the registers behind the OR with a reason that holds for the
new logic.

Release 1.3 also bounds the crossings on which the ERROR window at ``H`` =
11 rests at 0.909 ns: core ready's crossing to 200 ps and the path of
``core_rst_n`` into the core's synchronizer to 150 ps (specification,
section 10.5; design review, finding W2). The row for ``H`` = 11 stays in
the band in which the window closes.

The partitions and their views, the ECO patches, the port budgets and the
pins are those of releases 1.2 and 2.3. The grade top's flow finds ECO 2's
cells by query, votes its spare flops' clocks on the repaired placement,
and pads hold at the hop inputs and the profile SRAMs' inputs where it falls
short (``runs/fabric_release.rst``). A chip that integrated release 1.2 or
2.3 must take the top's new views (GDS, LEF, Liberty, netlists, SPEF and
SDC), the new flops and order of the top's chains, the grade's new spare
list and the new insertion delays (integration notes, section 17).

Releases 1.3 and 2.4 are commit ``0309196``. At that commit one
``make signoff`` from an empty build in a fresh clone gave SIGNOFF PASS at
all six levels, and ``make handoff`` built the views of both grades
(``runs/release_1.3_2.4.rst``). Their results are listed below, with
releases 1.2 and 2.3 in brackets.

* ``dds_top``: SIGNOFF PASS with 30 checks, setup +14.0 ps at SS and hold
  +8.3 ps at FF (+23.2 and +4.0 ps).
* ``dds_top_eco``: SIGNOFF PASS with 31 checks, setup +14.0 ps and hold +8.3 ps
  (+23.2 and +4.5 ps), power 490.4 mW at TT and a static drop of 0.87%.
* ``dds_top_1200``: SIGNOFF PASS with 30 checks, setup +13.0 ps and hold
  +2.9 ps (+28.5 and +4.9 ps), power 521.4 mW and a static drop of 1.14%.
* ``dds_top_1200_eco``: SIGNOFF PASS with 31 checks, setup +11.7 ps and hold
  +2.8 ps (+28.1 and +4.9 ps), 13 nets rerouted by sign-off's count (the
  stage touches 11, as in release 2.3), and wires and vias changed on M2 to
  M5 and V1 to V4 only. ECO 2 takes the four spares of ``spare_02`` and
  links the clear register into chain 1.
* The ``core_clk`` insertion delay is 504.7 ps at SS in release 1.3 (524.6)
  and 546.4 ps in release 2.4 (513.1), and the partitions lie within 9.07
  and 7.38 ps of the top's mean.
* ``dds_channel`` and ``dds_channel_1200``: SIGNOFF PASS with the figures of
  releases 1.2 and 2.3.
* ``scripts/compare_pins.py`` finds no pin moved from releases 1.2 and 2.3.

3. Release 2.3, routing channels of the grade's top
===================================================

Release 2.3 rebuilds the 1.2 GHz grade's top with routing channels of
11.976 um between the partitions (specification, section 12). Releases 2.0
to 2.2, like 1.0 and 1.1, stepped the partitions by their width plus 12 um
rounded up to the 0.048 um pitch of M5, which gave a step of 214.416 um and
channels of 12.024 um, above the bound of 12 um. The top floorplan check
compared each channel with 12.0 um within 0.1 um and passed them (design
review, finding V1). The step is now rounded down to 214.368 um, and the die
is 849.852 x 210.060 um, 0.108 um narrower. The check bounds every channel
at 12.000 um with no tolerance above, and a spoiled copy with 12.024 um
channels fails it.

Both top levels of the grade are built again on the new floorplan.
``dds_top_1200`` is the grade's tape-out database, with its spare cells,
decoupling and the hop inputs' hold trim. ``dds_top_1200_eco`` is ECO 2
derived again on that database, with the function, logic, taps and mask
targets of release 2.2. Its stage finds the spare group and the chain link
by query, where release 2.2 named ``spare_05`` and chain 1. On the 2.3
database it took the four spares of ``spare_04`` and stitched the clear
register into chain 1 again, which grows to 286 flops
(``runs/eco_2_release_2.3.rst``).

The partition ``dds_channel_1200`` and its views, the RTL and the ECO
patches, the constraints, the port budgets and the benches are those of
release 2.2. The top's pins keep their layers, edges and order, and move
along their edges by at most 0.144 um, by the same amounts as in release
1.2 (``runs/pin_moves.csv``). A chip that integrated release 2.2 must take
the grade top's new views (GDS, LEF, Liberty, netlists, SPEF and SDC), the
new flops and order of the top's chains in its test program, the new spare
list, and the new insertion delay for its clock balance (integration
notes, section 16). Releases 2.0 to 2.2 stay buildable from their own
commits.

Release 2.3 is commit ``005c912``. At that commit one ``make signoff``
from an empty build in a fresh clone gave SIGNOFF PASS at all six levels,
and ``make handoff`` built the views of both grades
(``runs/release_1.2_2.3.rst``). Its results are listed below.

* ``dds_top_1200``: SIGNOFF PASS with 30 checks, setup +28.5 ps at SS and
  hold +4.9 ps at FF (release 2.2: +36.0 and +8.9 ps), power 521.4 mW at TT
  and a static drop of 0.92%.
* ``dds_top_1200_eco``: SIGNOFF PASS with 31 checks, setup +28.1 ps and
  hold +4.9 ps (release 2.2: +36.1 and +8.9 ps), flat timing +28.49 ps and
  +4.92 ps, frozen base layers, clock tree, pins and outline, 11 nets
  rerouted, and wires and vias changed on M2 to M5 and V1 to V4 only.
* The new paths on the ECO stage's extraction: into the clear register
  +461.5 ps at SS and +59.1 ps at FF, and from it to the flag +534.7 ps and
  +66.3 ps (release 2.2: +473.3 and +44.7 ps into it, +66.9 ps at FF from
  it).
* The grade's ``core_clk`` insertion delay is 513.1, 392.7 and 324.2 ps at
  SS, TT and FF (release 2.2: 504.6, 386.5 and 319.2 ps), and the
  partitions lie within 11.29 ps of the top's mean against the bound of
  41.65 ps.
* The top floorplan check finds 11.976 um channels on both routed tops of
  the grade, and fails on their copies with 12.024 um channels.
* ``scripts/compare_pins.py`` finds 1,008 of the 1,278 signal pins moved
  from release 2.2, by at most 0.144 um, with no change of layer, edge or
  order.
* ``dds_channel_1200``: SIGNOFF PASS with release 2.2's figures, and its
  files and views byte for byte as release 2.2's.

4. Release 1.2, routing channels of the 1.1 GHz grade's top
===========================================================

Release 1.2 rebuilds the 1.1 GHz grade's top on the floorplan of release
2.3 (section 3), with routing channels of 11.976 um and a die of
849.852 x 210.060 um. ``dds_top`` is the new base, built by the scripts of
release 1.0 with the step rounded down, and ``dds_top_eco`` is ECO 1's
stage run on that base, which adds its 43 cells and reroutes 171 nets
(release 1.1: 172). The partition ``dds_channel`` and its views, the RTL,
the ECO patch, the constraints, the port budgets and the benches are those
of release 1.1. The top's pins move along their edges by at most 0.144 um,
with no change of layer, edge or order (``runs/pin_moves.csv``, from the
routed tops of ECO 1 in releases 1.1 and 1.2). A chip that integrated
release 1.1 must take the top's new views, the new flops and order of the
top's chains and the new insertion delay (integration notes, section 16).
Releases 1.0 and 1.1 stay buildable from their own commits.

Release 1.2 is commit ``005c912``, the commit of release 2.3, and the same
run gave its results, listed below.

* ``dds_top``: SIGNOFF PASS with 29 checks, setup +23.2 ps at SS and hold
  +4.0 ps at FF (release 1.0: +9.6 and +9.0 ps).
* ``dds_top_eco``: SIGNOFF PASS with 30 checks, setup +23.2 ps and hold
  +4.5 ps (release 1.1: +8.2 and +9.1 ps), flat timing +23.34 ps and
  +4.01 ps, power 490.3 mW at TT and a static drop of 0.87%.
* The ``core_clk`` insertion delay is 524.6, 405.4 and 337.4 ps at SS, TT
  and FF (release 1.1: 531.3, 413.4 and 345.4 ps), and the partitions lie
  within 6.20 ps of the top's mean against the bound of 45.45 ps.
* The top floorplan check finds 11.976 um channels on both routed tops, and
  fails on their copies with 12.024 um channels.
* ``scripts/compare_pins.py`` finds 1,008 of the 1,278 signal pins moved
  from release 1.1, by at most 0.144 um, with no change of layer, edge or
  order.
* ``dds_channel``: SIGNOFF PASS with release 1.1's figures, and its files
  and views byte for byte as release 2.2's.

5. Release 2.2, hop overrun clear (ECO 2)
=========================================

Release 2.2 lets a ``CTRL`` write with bit 4 set clear the hop overrun flag,
``STATUS[4]``, in the 1.2 GHz grade, where it was sticky until a core reset
(specification, section 11). The bit reads 0, and bits ``[3:0]`` of the
same write are the run word as before. The edge of the clear and the rule
for a ``STATUS`` read after the write are given in the interface
specification, section 3.4. In releases 1.0, 1.1 and 2.1 the flag stays
sticky until a core reset.

ECO 2 is made in the metal layers of the grade top's routed database of
release 2.1 and signed off as the new level ``dds_top_1200_eco``. The clear
is built from spare cells: its register is a spare scan flop stitched into
top chain 1, which grows by one flop and inverts its output, and
the flag's cone is rewritten with spare gates. No cell is added, removed,
moved or resized, and the target is a change of the M1 to M5 masks and
their vias alone. The layers that changed are the wires of M2 to M5 and
the vias V1 to V4 between them. The RTL and bench changes are patches
applied after ECO 1's. The bench gains the checks of
the clear (``+overrun_clear``), run with ``hop_while_stopped`` because the
level's design description already holds its limit of 12 runs, and four
planted faults must fail that run.

The partition ``dds_channel_1200`` and its views, the grade top's outline,
pins, port budgets and clock tree, and releases 1.0, 1.1 and 2.1 are
unchanged. A chip that integrated release 2.1 must take the grade top's new
views (GDS, LEF, Liberty, netlists, SPEF and SDC), the new length and
polarity of chain 1 in its test program, and the new spare list
(integration notes, section 15).

Release 2.2 is commit ``13a0b12``. At that commit one ``make signoff``
from an empty build in a fresh clone gave SIGNOFF PASS at all six levels,
and ``make handoff`` built the views of both grades. The run is recorded in
``runs/release_2.2.rst`` and the change in ``runs/eco_2.rst``, and its
results are listed below.

* ``dds_top_1200_eco``: SIGNOFF PASS with 31 checks, +36.1 ps of setup at
  SS and +8.9 ps of hold at FF (release 2.1: +36.0 and +8.9 ps), frozen
  base layers, clock tree, pins and outline, and no change on V5 and above.
* The new paths, from the tapped registers to the clear register and from
  the clear register to the flag, on the ECO stage's extraction: +473.3 ps
  and +469.9 ps of setup at SS, +44.7 ps and +66.9 ps of hold at FF.
* Spares used: four of group ``spare_05`` (a flop, a NOR2, a NAND2 and an
  inverter). Nets rerouted: 11, the nets of the change alone.
* ``dds_channel``, ``dds_top``, ``dds_top_eco``, ``dds_channel_1200`` and
  ``dds_top_1200``: SIGNOFF PASS with release 2.1's figures, and netlists,
  routed DEFs and GDS equal to those of a build of release 2.1 (GDS apart
  from header dates).

6. Release 2.1, the grade's tape-out database
=============================================

Release 2.1 adds spare-cell groups to both levels of the 1.2 GHz grade and
fills the partition's free sites with decoupling cells, so that a later fix
of the grade's function can be made in the metal layers alone
(specification, section 10.7). The partition holds 31 groups and the top 16,
each of two scan flops of the chains' type, eight gates, a buffer and two
tie cells, all RVT. Function, netlists, constraints, outlines, pins,
floorplans, grids and clock structure are those of release 2.0.1, and the
layouts of releases 1.0 and 1.1 are untouched. From this release on the
grade's layout scripts are frozen, as those of release 1.0 are.

A new stage after the top's routing, ``trim``, removes or resizes the hold
buffers of the hop inputs on extracted wires, where the tree stage's repair
had padded them on estimates. It reads the constraints again after each
extraction, because the port budgets' reference register is picked when
they are read. The project's own spare check holds both levels to the
targets of section 10.7 of the specification and is seen to fail on six
spoiled copies of each level, and ``make handoff`` writes a spare list of
each level into the grade's views.

Release 2.1 is commit ``2d8d349``. At that commit one ``make signoff``
from an empty build in a fresh clone gave SIGNOFF PASS at all five levels,
with every own check passing, and ``make handoff`` built the views of both
grades. The results are listed below, with the run in
``runs/release_2.1.rst`` and the spare design in ``runs/spares.rst``.

* ``dds_channel_1200``: SIGNOFF PASS, +80.0 ps of setup at SS and +11.9 ps
  of hold at FF (release 2.0.1: +75.6 and +11.8 ps), 124.2 mW, and a static
  drop of 1.02% (0.72%).
* ``dds_top_1200``: SIGNOFF PASS, +36.0 ps and +8.9 ps (+19.6 and +6.0 ps),
  with flat timing at +36.1 and +8.9 ps, 521.5 mW and 0.92%. The hop inputs
  are no longer the top's smallest hold margin.
* The grade's ``core_clk`` insertion delay fell from 528.4 to 504.6 ps at
  SS, so a chip that integrated release 2.0.1 must balance its tree again.
* The synthesized netlists of all five levels, and the routed DEFs and GDS
  of ``dds_channel``, ``dds_top`` and ``dds_top_eco``, equal release
  2.0.1's (the tops' GDS apart from their header dates).
* ``signoff/pending`` is empty.

7. Release 2.0.1
================

Release 2.0.1 mends two faults of the top bench that the grade's clock
ratio exposed in the release 2.0 run (design review, findings B1 and B2),
and signs off the grade's top on the same layouts. The re-entry sweep now
waits for its AHB train in fabric edges, 26 after the fall, a bound derived
from the bus rules, where it waited 60 core cycles. The hop-latency
measurement finds the switch against the samples of both profiles, where it
took the first sample equal to the new profile's first pair. The grade's top
sign-off plants three faults that the mended run must catch, a bus stall
after a reset and one lane's hop a cycle early or late. No RTL, constraint
or layout script changed, and ``signoff/pending`` is empty.

Release 2.0.1 is commit ``7706cbd``. At that commit one ``make signoff``
from an empty build in a fresh clone gave SIGNOFF PASS at all five levels,
with every own check passing, in 145.0 minutes, and ``make handoff`` built
the views of both grades. Every recorded figure equals release 2.0's, and
the layouts are the same. The results are listed below, with the run in
``runs/release_2.0.1.rst``.

* ``dds_top_1200``: SIGNOFF PASS, 30 checks passed, with the twelve bench
  runs and their gate-level runs at 0.833 ns, 100% of lines and branches,
  30 of 30 and 19 of 20 mutants, and the three planted faults caught.
* ``dds_channel``, ``dds_top``, ``dds_top_eco`` and ``dds_channel_1200``:
  SIGNOFF PASS with their release 2.0 figures. ``dds_top`` and
  ``dds_top_eco`` ran the mended bench at 0.909 ns with the same mutant
  scores as before.
* The re-entry sweep still fails on release 1.0's RTL for every high time
  from 4 to 127, now with 1,664 printed lines, because 72 more of its points
  get a bus train of their own (``runs/release_2.0.1.rst``, section 4).
* CI passes in a fresh clone with an empty ``HOME``: 56 steps in 35.2
  minutes at ``7706cbd``, while the release run shared the machine.
* ``signoff/pending`` is empty. The insertion-delay row was dropped, because
  the specification reports the grade's insertion delay and sets no bound
  on it.

8. Release 2.0, the 1.2 GHz grade
=================================

8.1 Run
-------

Release 2.0 is commit ``9c5d380``. It adds the 1.2 GHz grade, the block of
release 1.1 (the frozen RTL with ECO 1) closed at a 0.833 ns core clock in
two levels of its own, ``dds_channel_1200`` and ``dds_top_1200``, with
release 1.1's outlines and the top's pins in the same places
(specification, section 10). At that commit one ``make signoff`` from an
empty build in a fresh clone rebuilt and signed off release 1.0 and ECO 1
with their recorded figures, then built the grade and ran its sign-off and
every own check, and ``make handoff`` built the views of release 1.1 and of
the grade. The run is recorded in ``runs/release_2.0.rst``, with the
sign-off excerpts in ``runs/dds_channel_1200_signoff.txt`` and
``runs/dds_top_1200_signoff.txt`` and the figures in ``runs/signoff.csv``.
The grade's figures in section 8.2 come from that run unless another run is
named.

In that run the grade's partition gave SIGNOFF PASS and its top SIGNOFF
OPEN: every layout, timing, logic and deck check passed, and the top
bench's re-entry run failed at the grade's clock ratio on two faults of the
bench (design review, findings B1 and B2). The bench was held fixed for
that release, so the run, the gate-level runs of it, coverage and mutants
stayed in ``signoff/pending``, and the hand-off went on from the grade's
routed databases. Release 2.0.1 mended the bench (section 7).

The results of release 2.0 are listed below.

* ``dds_channel_1200``: SIGNOFF PASS, 28 checks passed and 6 not
  applicable, with the bench, gate-level runs, coverage (100%) and mutants
  at 0.833 ns.
* ``dds_top_1200``: every check passed but the four that the top bench's
  re-entry run took down (bench, gatesim, coverage, mutants), all of them
  listed in ``signoff/pending`` at that commit.
* Own checks on the grade's layouts: scan shift through all 72 chains, the
  unknown-output check after reset, equivalence of the routed netlists to
  their RTL (the top's with ECO 1), the partition views' functional arcs,
  flat timing across both levels at SS and FF in both modes, clock skew
  between the levels (bound 41.65 ps), the SLVT check on every netlist, DEF
  and GDS, the partition held to release 1.1's outline and the top's pins
  held to release 1.1's routed top.
* Hand-off views of the grade in ``build/handoff_1200``, with the plain SDC
  of each mode checked against the source constraints.
* Releases 1.0 and 1.1 rebuilt in the same run with their recorded figures,
  which shows that the grade's scripts leave them as they were (finding G4).
* CI passes in a fresh clone with an empty ``HOME``: 56 steps in 31.4
  minutes at commit ``3a4f178``, the grade's lane beside the released one,
  and in 35.0 minutes at ``97c04c2`` while the release run shared the
  machine.

8.2 Targets and results
-----------------------

The table gives each target of the grade with its measured result and the
run that made it. Every figure is from the release 2.0 run at commit
``9c5d380`` (``runs/release_2.0.rst``) unless another run is named.

.. list-table:: Targets and results of the 1.2 GHz grade
   :header-rows: 1
   :widths: 30 22 28 20

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty
     - 833 ps, slack >= 0
     - partition +75.6 ps, top +19.6 ps, flat +19.5 ps
     - sign-off at both levels, ``make flat-timing-1200``
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - partition +11.8 ps, top +6.0 ps, flat +6.0 ps
     - as above
   * - Fabric clock setup at SS
     - 4.0 ns, slack >= 0
     - top, over +1,000 ps
     - ``make worst-paths-1200``
   * - Scan shift (100 MHz), setup and hold
     - slack >= 0
     - partition +7.69 ns and +11.8 ps, top +113 ps (the ``core_rst_n``
       crossing bound) and +6.0 ps
     - sign-off at both levels
   * - Hop latency, identical on every channel and lane
     - at most 19 cycles
     - 18 on every channel and lane
     - top bench, ``workload``
   * - Throughput per channel
     - 9.6 GS/s
     - 8 pairs a cycle, 9.6038 GS/s
     - both benches, ``workload``
   * - Hop/sync budgets (65%), sample bus (45.1%), AHB
     - 541.7 ps, 375.8 ps, 2.0 ns
     - met at SS and FF in both modes, the hop inputs with the least room
       (+19.6 ps at SS, +6.0 ps at FF)
     - top sign-off, ``runs/grade_clock.rst``
   * - Functional scan-port budget (project's)
     - 140 ps, derived from the path from ``u_channel0``
     - met, +41.3 ps at SS on the release run's databases
     - ``make classes-1200``
   * - Insertion delay of ``core_clk`` (integration notes)
     - not specified; 531.3 ps in release 1.1
     - 528.4 ps at SS, 336.2 ps at FF
     - top sign-off
   * - Clock skew between the levels
     - 5% of the period, 41.65 ps
     - partitions within 8.2 ps of the top's mean at SS, TT and FF
     - ``make clock-skew-1200``
   * - SLVT cells and shapes
     - none
     - 0 in every netlist, DEF and GDS of the grade
     - ``make handoff`` (``runs/vt_check_2.0.txt``)
   * - Static IR drop per rail (1.5% a level, 3% in all)
     - 3%
     - partition 0.72%, top 0.92%, sum 1.63%
     - sign-off at both levels
   * - Outline and pins
     - release 1.1's: partition 202.392 x 113.400 um, the die and the top's
       pins as released
     - equal, by the floorplan checks
     - ``make check-floorplan-dds_channel_1200``,
       ``make check-floorplan-dds_top_1200``
   * - Starting utilization of the partition
     - reported as measured
     - 63.4% (63.8% with the taps)
     - grade placed-run record
   * - Routing layers, scan chains
     - as in release 1.1
     - as specified, 16 chains a partition and 8 at the top, all 72 shifted
     - sign-off routing check, ``make scan-shift-*_1200``
   * - DRC and LVS
     - clean
     - clean at both levels (sampled DRC, see section 11)
     - sign-off at both levels
   * - Cells
     - as in release 1.1
     - 55,952 and 4,482 synthesized (release 1.1: 55,498 and 4,482)
     - sign-off size check
   * - Power at TT on the ``workload`` test
     - not specified
     - partition 124.1 mW, die 521.0 mW (estimates, typical-only SRAM
       views)
     - sign-off power check
   * - Bench, gate-level runs, coverage, mutants
     - pass
     - partition: all pass, coverage 100%, mutants 30 of 30 and 20 of 20;
       top: the re-entry run failed on two faults of the bench, and the rest
       stayed open with it (closed in release 2.0.1, section 7)
     - sign-off at both levels, ``signoff/pending``

9. Release 1.1
==============

9.1 Run
-------

Release 1.1 is commit ``8f9066a``. It is release 1.0 with ECO 1, which
changes the core reset so that a reset that follows the last one by fewer
than 128 cycles still drains in full (specification, section 6.3). The
change is made on the signed-off top database: the partition and every
released cell of the top stay where 1.0 put them, and 43 cells are added.
At that commit one ``make signoff`` from a clean checkout rebuilt release
1.0 at both levels and signed it off, then built the ECO and signed it off
under its own configuration, and every one of the project's own checks
passed on both. ``make handoff`` then built the 1.1 views. The run is
recorded in ``runs/eco_1.rst``, with the sign-off excerpt in
``runs/dds_top_eco_signoff.txt`` and the figures in ``runs/signoff.csv``.
The figures of release 1.1 in section 9.2 come from that run unless another
run is named, and the release 2.0 run reproduced them.

After the release, the ECO's bench patch gained ``core_rst_n`` pulses of
129 to 131 low edges, below the specification's minimum, with the outcome
that section 6.3 of the specification now states exactly (commit
``1fb74ad``). ``make signoff-eco`` on the release 1.1 database at that
commit gave SIGNOFF PASS with the release's figures, and every own check
passed (``runs/short_reset_pulses.rst``). The layout and views of release
1.1 are unchanged.

The results of release 1.1 are listed below.

* ``dds_channel``: SIGNOFF PASS, 28 checks passed and 6 not applicable,
  as in release 1.0.
* ``dds_top`` of release 1.0: SIGNOFF PASS, 29 checks passed and 5 not
  applicable, rebuilt from the 1.0 scripts with the same figures.
* ``dds_top_eco`` (ECO 1, the top of release 1.1): SIGNOFF PASS, 30 checks
  passed and 4 not applicable, under ``signoff/dds_top_eco.toml``: the same
  locked limits, the bench, gate-level runs, coverage and mutants on the
  patched RTL, the frozen release (no released cell moved, removed or
  resized, clock tree, pins and outline unchanged), 43 cells added and 172
  nets rerouted against goals of 43 and 180. ``signoff/pending`` is empty.
* Own checks on the layouts of both releases: scan shift through all 72
  chains, the unknown-output check after reset, equivalence of the routed
  netlists to their RTL (the ECO's to the patched RTL), the views'
  functional arcs against views with ``scan_en`` held, flat timing across
  the hierarchy at SS and FF in both modes, clock skew between the levels,
  the SLVT check on every netlist, DEF and GDS, and, on the ECO, the
  floorplan and scan targets on its routed DEF.
* The re-entry case: the sweep of the high time between two core resets
  fails on the released RTL for every high time from 4 to 127 cycles at
  every clock phase, and passes on 1.1.
* Hand-off views of release 1.1 (GDS, LEF, Liberty at SS, TT and FF,
  netlists with and without physical-only cells, SPEF, plain SDC of each
  mode), the top's from the ECO's database and the partition's from 1.0,
  listed in ``doc/integration.rst``.
* Mutants: the top's bench catches 30 of 30 and 19 of 20 on the patched RTL,
  where the one survivor is proved to change no port (specification,
  section 9.2). The partition's catches 30 of 30 and 20 of 20.
* CI passes in a fresh clone with an empty ``HOME``: 31 steps in 26.5
  minutes at commit ``8a4f606``, which includes the ECO bench with the short
  core reset pulses, and in 28.3 minutes at ``df9efd9``.

9.2 Targets and results
-----------------------

The table gives each target of release 1.1 with its measured result and
the run that made it. All figures are from the release 1.1 run at commit
``8f9066a`` (``runs/eco_1.rst``), where the top is the ECO's layout, unless
another run is named. Release 1.0's figures are in ``runs/release_1.0.rst``,
and differ only where the table gives both.

.. list-table:: Targets and results
   :header-rows: 1
   :widths: 30 22 28 20

   * - Target
     - Specification
     - Measured
     - Run
   * - Core clock setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty
     - 909 ps, slack >= 0
     - partition +98.2 ps, top +8.2 ps (1.0: +9.6 ps), flat +8.6 ps
     - sign-off at both levels, ``make flat-timing``
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - partition +13.0 ps, top +9.1 ps (1.0: +9.0 ps), flat +9.2 ps
     - as above
   * - Fabric clock setup at SS
     - 4.0 ns, slack >= 0
     - top, over +1,000 ps
     - ``make worst-paths``
   * - Scan shift (100 MHz), setup and hold
     - slack >= 0
     - partition +7.69 ns and +13.0 ps, top +214 ps (the ``core_rst_n``
       crossing bound) and +9.1 ps
     - sign-off at both levels
   * - Hop latency, identical on every channel and lane
     - at most 19 cycles
     - 18 on every channel and lane
     - top bench, ``workload``
   * - Throughput per channel
     - 8.8 GS/s
     - 8 pairs a cycle, 8.8009 GS/s
     - both benches, ``workload``
   * - Accumulator update in one cycle
     - one cycle
     - one cycle, met at SS
     - partition sign-off
   * - SLVT cells and shapes
     - none
     - 0 in every netlist, DEF and GDS
     - ``make handoff`` (``runs/vt_check_1.1.txt``)
   * - Static IR drop per rail (1.5% a level, 3% in all)
     - 3%
     - partition 1.11%, top 0.86%, sum 1.97%
     - sign-off at both levels
   * - Starting utilization of the partition
     - 63%
     - 62.9%
     - partition placement record
   * - Channels between partitions
     - at most 12 um
     - 12.024 um, no cells, above the bound and passed by the check's
       0.1 um tolerance (design review, finding V1)
     - top floorplan check
   * - Routing layers
     - partition M1 to M6, top M1 to M7, M8 and M9 power
     - as specified, checked by sign-off
     - sign-off routing check
   * - Port budgets (hop 590 ps, mix 410 ps, AHB 2.0 ns)
     - slack >= 0 at mean arrival
     - met at SS and FF in both modes, the hop inputs with the least
       room (+8.2 ps at SS; see ``runs/eco_1.rst``, section 5)
     - top sign-off, ``make worst-paths``
   * - Scan chains
     - 16 a partition, 8 at the top
     - 16 of 544 or 545 flops, 6 core and 2 fabric at the top, all 72
       shifted in simulation
     - ``make scan-shift-*``
   * - DRC and LVS
     - clean
     - clean at both levels (sampled DRC, see section 11)
     - sign-off at both levels
   * - Cells
     - about 70,000 a partition, 28,000 at the top
     - 55,498 and 4,482 synthesized (1.0: 4,446); 244,767 cells and
       macros in the hand-off netlists without physical-only cells
     - sign-off size check, ``make handoff``
   * - Die area (outline goal)
     - at most 23,000 and 179,000 um2
     - 22,951 and 178,543 um2
     - sign-off goals check
   * - Power at TT on the ``workload`` test
     - not specified
     - partition 116.7 mW, die 490.2 mW (estimates, typical-only
       SRAM views)
     - sign-off power check

10. Release 1.0
===============

Release 1.0 is commit ``32f1e49`` (``runs/release_1.0.rst``). Its RTL,
bench and layout scripts stay as they are, so make still rebuilds its
database, and the release 1.1 run gave the same figures for it.

The RTL is frozen at commit ``5aa73f3``, the last change to ``rtl/``. ECO 1
changes it only through ``eco/reset_reentry_rtl.patch``, which make applies
to a copy. The outline is fixed at that commit and held by the locked
limits: partition 202.392 x 113.400 um (22,951 um2), die about 848 x 210 um
(178,543 um2, 4.04:1), derived in the specification, section 8.

11. Known weaknesses
====================

The points below were found by the tests, by the sign-off runs or by
reasoning, and are not closed. The first group belongs to the 1.2 GHz
grade.

* The re-entry sweep chains its resets at the minimum low time, so the
  next point needs the bus back within about 26.5 fabric edges of the fall
  at 0.833 ns (29 at 0.909 ns) for its staging writes and fabric alignment.
  The bench waits 26 edges, the bound that the bus rules give. On release
  1.0's RTL at 0.833 ns, whose commands stall past the 16 cycles of the
  specification, 17 points also report that the fabric clock could not be
  aligned to the next release. Sign-off runs release 1.0's RTL at 0.909 ns
  only, where no such report appears.
* The hop-latency measurement never takes a sample that equals both the
  old and the new profile as the switch. If a design's first new sample
  equalled the old profile's sample of the same cycle, the bench would
  report no switch on that lane, a false failure. No run has shown it.
* The grade's insertion delay is 513.1 ps at SS in release 2.3 (504.6 ps
  in release 2.1, 528.4 ps in release 2.0.1), not the 454 ps that the plan
  expected, and a chip must balance its tree to the release it takes. The partitions' registers
  are balanced against the top's, and they lie at the partitions' own 199 ps
  behind a pin that is at least 310 ps from the ``core_clk`` pin at SS.
  Three designed trunks to the partitions' pins reached them later than the
  tree builder and were not taken (``runs/grade_clock.rst``). A chip that
  moves from release 1.1 must still close its paths to the grade's shorter
  budgets.
* The hop input registers are clocked ahead of the mean and listed as
  clocked apart. In release 2.1 their hold at FF is +14.9 ps and the grade
  top's smallest hold margin is +8.9 ps, on a shift link of the command
  block (release 2.0.1: +6.0 ps on the hop inputs). In release 2.3 they keep
  +7.2 ps, and the top's smallest margin is +4.9 ps, on a path between top
  registers. In release 2.4 the trim stage gives them +7.9 to +8.8 ps by its
  own timing, and the top's smallest margin at sign-off is +2.8 ps, on the
  shift link from the core reset's drain line to its synchronizer.
* The top's tree stage and the released route stage read the constraints
  before any wire is estimated, so they repair the port paths against a
  reference register some picoseconds off the routed mean. The trim stage
  mends this on the hop inputs and the profile SRAMs' inputs alone.
* At the inputs of the grade top's profile SRAMs, sign-off reads up to about
  10 ps less hold than the flow's timer, from a leaf net of about 3 kohm and
  30 fF, with the same parasitics to within 1%. The cause inside the timers
  was not found. The trim stage pads every such input below 15 ps of hold,
  which costs nothing, since they keep over 400 ps of setup.
* ECO 2 is the only metal-only change that has used the grade's spares,
  and only at the top, so the partition's spares, tie nets and stitching
  rule are untested by a change. The spares take 0.64% of the
  partition's logic area and 2.35% of the top's, above the 0.4% and 0.75%
  expected.
* The structure allowances for the spares' constant outputs and tied inputs
  that the specification asks for are not written, because sign-off finds
  nothing to allow on them and fails an allowance that matches nothing.
* The partition's static drop on VSS rose from 0.72% to 1.02% in release
  2.1, at a leaf clock buffer between lanes 0 and 1, where the new tree
  gathers more current. The two levels add to 1.94% against 3%.
* At the grade the ERROR window between two core resets closes for a high
  time of 12 cycles or more, against 11 at 1.1 GHz (specification, section
  10.5). The allowances of that derivation (70 ps of sampling window, 20 ps
  of skew in each domain) are estimates, and the benches, without wire
  delays, still see the window close from 11.
* The grade's partition floorplan and placement and the top's clock stage
  are copies of the released scripts with the grade's changes, because the
  released scripts stay frozen for release 1.0's rebuild.

* The hop overrun flag can be cleared without a core reset only in release
  2.2 of the grade. In releases 1.0, 1.1 and 2.1 it stays set until a core
  reset, and ``ID`` does not tell the releases apart.
* Chain 1 of the grade's top is one flop longer than the top's other
  ``core_clk`` chains from release 2.2, so the top's chains of that domain
  are no longer balanced within one flop.
* The checks of the clear run inside ``hop_while_stopped``, selected by
  ``+overrun_clear``, because the level's design description already holds
  the 12 runs that sign-off takes. A miss in either part fails that one
  bench item, and only the run's log tells which part missed.

The points below hold for both grades unless they name a release.

* Releases 1.0 to 2.2 keep their routing channels of 12.024 um, 0.024 um
  above the specification's bound. A chip that stays on one of them keeps
  that outline, and only releases 1.2, 1.3, 2.3 and 2.4 meet the bound.
* Releases 1.0 to 2.3 keep the fabric reset of section 2, in which a fall of
  ``ahb_hresetn`` within two fabric edges of a release can lose the command
  taken at the first edge and reach registers with no synchronizer. A chip
  that stays on one of them must hold the pin high for at least two fabric
  cycles after each release.
* The fabric release rounds run without wire delays. They show the lost
  command of the old reset, but not the metastability of a fall at an edge,
  so the new register's safety rests on the argument of the specification,
  section 6.3, and on the crossing entry's reason, which sign-off lists and
  does not verify. The plain ``CTRL`` rounds pass on the old RTL too, since
  the core holds its run word clear after the second release, so a run word
  that completed looks like one that was lost.
* The rebuilt tops of releases 1.3 and 2.4 keep less setup than 1.2 and 2.3:
  +14.0 ps at 1.1 GHz on the ``hop_strobe`` input (+23.2 ps) and +11.7 ps at
  the grade on a scan input path of channel 0 (+28.1 ps). Hold at FF rose to
  +8.3 ps at 1.1 GHz (+4.5 ps) and fell to +2.8 ps at the grade (+4.9 ps).
* At 0.909 ns the 105 ps left at ``H`` = 11 for the period variation of five
  core cycles and one fabric cycle is an allowance, as the grade's 76 ps at
  ``H`` = 12 is, and the 70 ps sampling window and 20 ps of skew in each
  domain are estimates.
* In releases 1.0 and 1.1 the hop inputs close with about 8 to 10 ps of
  setup at SS, and in release 1.2 with +23.6 ps, while their hold at FF
  fell from about +15 to +4.0 ps. Their hold at FF needs four buffers, which the 590 ps budget leaves little room for; two
  changes to their hold repair gained nothing (``runs/closure.rst``).
* No crosstalk or noise analysis is run at either level, and the top's
  repair runs with its crosstalk cures and its hold padding for coupling
  turned off. The hold margin kept at FF is +13.0 ps in the partition and
  +9.1 ps at the top in release 1.1, and +11.9 ps and +8.9 ps in the
  grade's release 2.2. The new placement of releases 1.2 and 2.3 leaves
  +4.5 ps and +4.9 ps at the top, and that of releases 1.3 and 2.4 +8.3 ps
  and +2.8 ps.
* The SRAMs are the kit's abstracts with typical-only views and no layout, so
  every figure that involves them is an estimate.
* The sign-off DRC deck samples windows: 51 of the partition's 252 and 374 of
  the top's 1,870.
* The 16-cycle refusal of a coefficient write after a stop can't be reached
  from the AHB at 250 MHz, because a command needs about 18 core cycles to
  cross. The top's bench reaches it only with a 1.5 ns fabric clock.
* In release 1.0, ``core_rst_n`` must stay high for 128 core cycles between
  two resets, because after a shorter high time the core's internal reset
  is asserted without the drain. Release 1.1 removes the rule.
* A ``core_rst_n`` pulse of 129 to 131 low edges, below the 160 of the
  specification, asserts the internal reset for 1 to 3 cycles, and the
  running channels then give 3 to 1 more cycles of samples at phase zero,
  because the cleared run word reaches the partitions four edges after
  their reset (specification, section 6.3). Both releases do this. The
  ECO's bench checks it since commit ``1fb74ad``, and the released bench of
  1.0 does not apply such a pulse.
* The route stage of release 1.0 moved 26 of the 1,028 output alignment
  registers one row above the three rows in which placement anchored them.
  They stay within the rows that the floorplan keeps for them, under their
  pins, and the output budget is met. The ECO keeps them where they are.
* The ECO's frozen table does not list the fill and decap that the ECO
  removed, because sign-off leaves them out of its comparison and fails on an
  exception that matches no change. The stage's report lists them
  (``runs/eco_1.rst``, section 4).
* The top's one surviving control mutant, ``division_pending`` stuck at 1 in
  channel 0, is proved to change no port in functional mode. Only scan
  shift, which the RTL benches do not run, would show it.
* In functional mode the partitions' chain outputs cross the die to the
  top's scan ports on the east edge, so the path from channel 0 keeps only
  +22.5 ps against the 200 ps scan budget (``runs/closure.rst``), and
  +63.5 ps in release 1.2.

12. Repository and commands
===========================

The main folders are listed below.

==================  ================================================================
Folder              Content
==================  ================================================================
``doc/``            specification, interface, design review, integration notes and
                    these release notes
``model/``          reference model, coefficient table generator and model tests
``rtl/``            SystemVerilog of both levels, one module per file
``tb/``             testbenches and the SRAM simulation models
``constraints/``    SDC of each level and mode
``flow/``           layout scripts of each level and the shared Tcl library
``scripts/``        platform copy, checks and netlist helpers
``signoff/``        sign-off configurations, locked limits and the pending list
``designs/``        design descriptions read by sign-off
``tests/cases/``    test inputs written by the project, the planted faults included
``runs/``           run records, layout pictures and sign-off excerpts
``tools/``          the synthesis, layout, simulation and equivalence tools and
                    their versions (see ``tools/README.rst``)
==================  ================================================================

Everything is rebuilt by make from a clean checkout and the installed tools.
The machine's sign-off command, ``signoff``, is needed for the sign-off runs
and is not part of the repository.

==========================  ===================================================
Command                     Result
==========================  ===================================================
``make platform``           run-time copy of the ASAP7 platform without SLVT
``make synth``              netlists of both levels
``make route-dds_channel``  partition through detailed routing
``make views-dds_channel``  partition LEF, GDS and Liberty views
``make route-dds_top``      top through detailed routing
``make gds-dds_top``        merged GDS of the top with the partitions
``make eco-dds_top``        ECO 1 on the routed top of release 1.0, its GDS and the
                            synthesis of the patched RTL
``make signoff``            release 1.0 rebuilt and signed off at both levels with
                            the own checks and worst-path tables, then ECO 1 built,
                            signed off and checked the same way, then the 1.2 GHz
                            grade (``make signoff-1200``) and ECO 2 on its top
                            (``make signoff-1200-eco``)
``make handoff``            hand-off views of release 1.1 in ``build/handoff`` and
                            of the grade in ``build/handoff_1200``, the top's from
                            ECO 2
``make flat-timing``        flat timing across both levels (also ``clock-skew``)
``make worst-paths``        ten worst paths of each level, mode and corner
``make ci``                 the CI steps, as ``.ci/run`` calls them
==========================  ===================================================

The grade has the same targets with ``_1200`` after the level's name
(``make route-dds_channel_1200``, ``make route-dds_top_1200``,
``make views-dds_channel_1200``, ``make signoff-dds_top_1200``), and
``make flat-timing-1200``, ``make clock-skew-1200``, ``make worst-paths-1200``
and ``make classes-1200`` for its own checks. ``make route-dds_top_1200
GRADE_TOP_CLOCK=trunk`` builds the designed trunk that the grade's clock
record compares, in a folder of its own. ECO 2 is ``make
route-dds_top_1200_eco`` (the stage on the grade top's 2.1 route),
``make gds-dds_top_1200_eco``, ``make check-layers-dds_top_1200_eco`` and
``make overrun-clear-on-released``, and ``make signoff-1200-eco`` signs it
off with its own checks.

The test command is ``make ci``. It runs the model tests, the benches, the
flow of both levels through detailed routing, ECO 1 through its incremental
route with its equivalence proof and its bench, the other equivalence
proofs, the gate-level scan and reset checks and the floorplan and
constraint checks, and ends with a line of the form ``N passed, N failed``.
The grade's steps (both levels through detailed routing, their early
sign-off runs, benches at 0.833 ns, equivalence, scan, unknown-output, SLVT
and floorplan checks) run in a second lane beside the released ones, and
ECO 2's stage, bench, equivalence, scan, spare, layer and floorplan checks
follow the grade's top in that lane.
