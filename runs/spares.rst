..
   ===========================================================================
   spares.rst : spare cells and decoupling of the 1.2 GHz grade
   ===========================================================================

===================================================
Spare cells and decoupling of the 1.2 GHz grade
===================================================

1. Design
=========

Release 2.1 adds spare-cell groups to both levels of the 1.2 GHz grade and
fills the partition's free sites with decoupling cells. Function, netlists,
constraints, outlines, pins, floorplans, grids and clock structure are those
of release 2.0.1. The steps are written once in ``flow/lib/spares.tcl`` and
sourced only by the grade's own scripts, so the released databases of
``dds_channel``, ``dds_top`` and ``dds_top_eco`` are untouched.

A group holds two ``SDFHx1`` scan flops (the chains' flop), two NAND2, two
NOR2, an AOI22, an OAI22, two inverters, an XOR2, a buffer and a tie-high
and a tie-low cell, all RVT at x1 drive, in two abutted rows 6.6 um long and
1.79 um2 in all. Every input is tied to the group's own tie cells except the
flops' clocks (D, SI and SE low), every output is open, and the cells are
named ``spare_NN_CELL``. The cells are placed FIRM, and the gates, ties and
tie nets are dont-touch, so that no repair or legalization removes, resizes,
buffers or moves them. The flops are left free for the tree builder.

The stages that hold the new steps are these.

========================================  ===================================================
Stage                                     Change
========================================  ===================================================
``flow/dds_channel_1200/place.tcl``       the partition's placement, with 31 groups placed
                                          after the chains are stitched and before
                                          legalization
``flow/dds_channel_1200/fill.tcl``        new stage after routing: plain filler out,
                                          decoupling cells ahead of filler in
``flow/dds_top_1200/cts.tcl``             16 groups in free sites before the tree, their
                                          flops hung on leaf nets after it
``flow/dds_top_1200/trim.tcl``            new stage after routing: the hop inputs' hold
                                          buffers removed or sized on extracted wires
========================================  ===================================================

The partition's placement script is a copy of the released one with the
group step added, because the released script is frozen and may not source
the new file. Its other lines are unchanged, and the 16 chains that it
stitches before the groups go in equal release 2.0.1's flop for flop, so its
global placement is the same.

2. Placement of the groups
==========================

2.1 Partition
-------------

The partition's groups are placed by query on the placed design: three
under each lane's SRAM column, at the lower, middle and upper sixths of the
rows below the SRAMs, one in each of the four pin strips between two
columns, one at the centre of the accumulator's cells and one at the centre
of the lane phase generator's. A group then goes wherever logic lies more
than 25 um from every group centre, which added one, at the top of the
strip between lanes 2 and 3. A group takes the nearest two-row slot free of
taps and macros, and the legalizer moves the logic out of it.

Three placements were routed in the development build. Taking each cluster
group at its cells' centre gave +77.0 ps of setup and +12.8 ps of hold in
the route stage's own timing. Snapping it to the cell nearest the centre
moved the lane phase generator's group 8 um, into lane 2's Horner logic, and
gave +55.2 and +9.1 ps. Searching a 6 um reach for the slot that the least
placed logic covers gave +68.6 and +8.5 ps. The partition keeps the first.
The only class that the groups move at placement is the Horner product
trees, from +80.0 to +70.9 ps with ideal clocks (section 5.1), and routing
and repair take it back.

2.2 Top
-------

The top's groups go beside the spine's clusters, two in each of the AHB
slave with its register file, the table loader and the core reset
synchronizer with its drain line, one in the hop sequencer, one at the hop
pins, one at each profile SRAM's control and one in the middle of each
output alignment row. Each group is centred on the cell of its part that is
nearest the part's centre, because the hop sequencer's cells lie in three
places and their centre is empty. A group takes only sites that no cell
holds, so that no register at a pin moves.

A group's flops take the clock of most of the five registers nearest to it.
The AHB slave and the table loader share one area, and the second table
loader group lies among AHB registers, so it is on ``fabric_clk`` with the
two AHB groups. The group at the hop pins hangs from the hop registers'
early clock net, which the sign-off configuration lists with the hop
registers' offset and reason.

2.3 Clocks of the top's spare flops
-----------------------------------

The first top run gave the spare flops to the tree builder. It then built a
``core_clk`` tree whose register spread at FF was 31.6 ps against 22.7 ps,
the tree stage added 707 hold buffers against 379, and the routed flow
timing ended at -5.0 ps of setup and -3.8 ps of hold. In the top the spare
flops therefore hang, once the tree is built, on the leaf net of the
nearest register of their domain that a tree buffer drives with no clock
gate above it. The tree is then the design's own, and a spare runs whatever
a gate's enable does. A first version hung eight flops behind clock gates,
which the spare check then caught (section 4). In the partition the spare
flops remain the tree builder's sinks, since its released tree stage runs
there, and its timing closed.

2.4 Hop inputs
--------------

With the groups in, the top's tree changed. The spares and the partition's
new views move it, and the hop registers' early clock net now hangs from a
deeper tree net, so hold repair in the tree stage gave ``hop_strobe`` two
hold buffers where release 2.0.1 had one. The route stage's report of the
development build read +0.4 ps of setup on ``hop_strobe``, with 25 to 35 ps
of hold at FF on every hop input.

That reading was the stage's own. The constraints pick the reference
register of the port budgets when they are read, and the flow's stages read
them on the database before any wire is extracted. Read again on the
extracted wires, as sign-off reads them, the same routed database gives the
figures below (ps, setup at SS and hold at FF, in one two-corner session).

=====================  ======================  ======================
Port                   Reference as read       Reference read again
                       before extraction       after extraction
=====================  ======================  ======================
``hop_strobe``         +0.4 / +34.9            +20.4 / +23.0
``hop_profile[0]``     +20.8 / +25.7           +40.8 / +13.8
``hop_profile[6]``     +21.9 / +25.3           +42.0 / +13.4
``hop_phase_reset``    +21.4 / +25.5           +41.5 / +13.6
=====================  ======================  ======================

So the routed top had about +20 ps of setup on ``hop_strobe``, above the
floor of +14.6 ps, and 15 ps more hold there than its 8 ps margin needs.
A stage after routing, ``trim``, now works the hop inputs on extracted
wires, with the constraints read again after each extraction. It removes a
hold buffer between a hop pin and its register wherever hold keeps 8 ps at
both corners without it, sizes each buffer left for the most setup within
the same margin, and routes the touched nets again. A first version of the
stage, which kept the first reading, removed eleven buffers and left +4.6 ps
of hold. The stage as released removed one buffer, on ``hop_strobe``, which
then read +37.6 ps of setup and +14.2 ps of hold in the stage, and +36.0 ps
of setup at sign-off (section 5.3). The stage's comment still gives the
first reading's excess of up to 27 ps, where the second reading gives 15.

The tree stage, and the released route stage that the grade shares, also
read the constraints before any wire is estimated, so their repairs work
against a reference register that can lie some picoseconds off the routed
mean. Only the hop inputs are mended on extracted wires, and the route
stage is frozen with release 1.0.

3. Figures
==========

The groups, their area and the decoupling cells of each level are given
below, from the release 2.1 run (the place stage's spare report for the
partition, the tree stage's for the top, and the final DEFs). The share is
taken against the logic cells' area, taps, fill and decoupling cells aside.

===================  ====================  ====================
Figure               ``dds_channel_1200``  ``dds_top_1200``
===================  ====================  ====================
Groups               31                    16
Spare cells          434                   224
Spare area           55.6 um2              28.7 um2
Logic cell area      8,676.5 um2           1,190.3 um2
Share                0.64%                 2.35%
Expected share       about 0.4%            about 0.75%
Farthest logic cell  21.9 um               124.1 um (no target)
Decoupling cells     32,033                218,217
Decoupling area      6,036.8 um2           67,344.3 um2
===================  ====================  ====================

Both shares lie above the estimate, which assumed about 1.3 um2 a group,
against 1.79 um2 for the mix at x1 drive, and for the top a larger logic
area. The partition had no decoupling cells in release 2.0.1. The top had
218,441 cells and 67,422.0 um2, so it lost 77.7 um2 of decoupling, 28.7 um2
of it to the spare groups and the rest to the different tree and repair
buffers. The flops of the top's groups take ``fabric_clk`` in the four
groups of the AHB slave and the table loader and ``core_clk`` in the other
twelve, with the two at the hop pins on ``hop_clock_lead_net``.

4. Checks
=========

``scripts/check_spares.py`` holds each level's final DEF and chain record
to the targets of the specification, section 10.7. It runs in ``make
check-floorplan-dds_channel_1200`` and ``check-floorplan-dds_top_1200``, in
CI and in ``make signoff``, and gave these lines on the release databases:

.. code-block:: text

   PASS  group count            31 groups (at least 26), 26 under the SRAM columns (at least 24), accumulator spare_28 at 0.2 um, lane phase generator spare_29 at 0.4 um (two within 10 um)
   PASS  clusters               groups in lane columns 0 to 7: 3 3 3 4 4 3 3 3 (at least 3 each)
   PASS  reach                  farthest logic cell g_lane[1].u_lane.write_data_e1[56]$_DFF_P_ at (31.40 112.19) is 21.9 um from spare_24 (at most 25 um)
   PASS  cell types             31 groups of 14 cells, 434 of 434 RVT
   PASS  ties                   837 spare inputs on their own group's ties, flop D, SI and SE low
   PASS  flop clocks            62 spare flops on their nearest flops' clock: core_clk 62
   PASS  no load                372 spare outputs open
   PASS  no chain               0 of 62 spare flops in the 16 chains [], 0 with SI off the tie net []

   PASS  group count            16 groups (14 to 18)
   PASS  clusters               16 of 16 places in 13 clusters have a group of their own within 15 um
   INFO  reach                  farthest logic cell port_buffer2386 at (847.56 75.47) is 124.1 um from spare_14
   PASS  cell types             16 groups of 14 cells, 224 of 224 RVT
   PASS  ties                   432 spare inputs on their own group's ties, flop D, SI and SE low
   PASS  flop clocks            32 spare flops on their nearest flops' clock: core_clk 24, fabric_clk 8, spare_15 on the 10 hop registers' hop_clock_lead_net
   PASS  no load                192 spare outputs open
   PASS  no chain               0 of 32 spare flops in the 8 chains [], 0 with SI off the tie net []

The top has no reach target, because its logic lies in clusters along 850 um
of spine, so the check reports its farthest logic cell without a verdict.
The floorplan checks of both levels leave the spare flops out of the chain
coverage, and list them (62 in the partition, 32 in the top).

Each target was seen to fail on a spoiled copy of a level's final DEF,
written by ``scripts/spoil_floorplan_top.py``. ``make
test-spares-dds_channel_1200`` and ``test-spares-dds_top_1200`` write six
copies of each level, each with one change, and pass only where the check
fails on exactly the targets expected. The release run ran all twelve, and
the partition's lines were:

.. code-block:: text

   FAIL  clusters               groups in lane columns 0 to 7: 2 3 3 4 4 3 3 3 (at least 3 each)
   FAIL  reach                  farthest logic cell output1727 at (1.35 1.22) is 35.1 um from spare_01 (at most 25 um)
   test-spares-dds_channel_1200-missing: ok: fails on clusters,reach
   FAIL  ties                   spare_05_nand0/A on spare_05_nand0_A_open driven by nothing
   test-spares-dds_channel_1200-untied: ok: fails on ties
   FAIL  no load                spare_05_nand0/Y on _052967_ with 2 more pins
   test-spares-dds_channel_1200-loaded: ok: fails on no load
   FAIL  flop clocks            spare_05_flop0 on _052967_ from no port (nearest flops on core_clk)
   test-spares-dds_channel_1200-clock: ok: fails on flop clocks
   FAIL  cell types             spare_05_nand0 NAND2x1_ASAP7_75t_L (want NAND2x1_ASAP7_75t_R)
   test-spares-dds_channel_1200-types: ok: fails on cell types
   FAIL  ties                   spare_05_flop0/SI on _008699_ driven by u_accumulator.division_ready$_SDFF_PP0_/QN
   FAIL  no chain               0 of 62 spare flops in the 16 chains [], 1 with SI off the tie net ['spare_05_flop0']
   test-spares-dds_channel_1200-chained: ok: fails on ties,no chain

The top's copies failed in the same way: a dropped group on clusters (none
left for the slice 2 output row), an untied NAND2 input on ties, a loaded
NAND2 output on no load, a flop of the AHB slave's group moved to a
``core_clk`` leaf on flop clocks, the LVT NAND2 on cell types and the
chained flop on ties and no chain.

The scan-shift run through all 72 chains, the unknown-output check, the SLVT
check of every netlist, DEF and GDS, flat timing, the clock-skew check and
the routing checks ran on the grade as in release 2.0.1 (section 6).

5. Timing against release 2.0.1
===============================

The class tables below compare release 2.0.1 with 2.1 at placement and after
routing. Both releases were measured by the same scripts of commit
``2d8d349``: ``make classes-placed-1200`` on each build's placed databases
with placement estimates, and ``make classes-1200 FLAT_SOURCE=signoff`` on
the routed databases with sign-off's SPEF. Release 2.0.1's build was made
again from commit ``7706cbd``, and its two grade levels were timed by
``signoff run --only timing``, which gave its recorded figures again (+75.6
and +11.8 ps in the partition, +19.6 and +6.0 ps at the top). The partition
is placed with ideal clocks, and the top's placement figures come from its
tree stage's database, before the route stage's repair. Slacks are in ps,
setup at SS and hold at FF in functional mode.

5.1 Partition
-------------

The table gives each class of ``dds_channel_1200``.

==================================  =============  =============  =============  =============
Class                               Placed setup   Placed hold    Routed setup   Routed hold
                                    2.0.1 / 2.1    2.0.1 / 2.1    2.0.1 / 2.1    2.0.1 / 2.1
==================================  =============  =============  =============  =============
Horner product trees                80.0 / 70.9    15.0 / 15.1    80.9 / 84.6    14.4 / 13.3
Horner sums, sign and rounding      125.2 / 123.7  15.3 / 15.3    116.7 / 120.6  13.8 / 12.8
Accumulator lane offsets            92.9 / 93.2    15.8 / 15.7    87.7 / 93.5    15.1 / 14.1
Accumulator phase and residue loop  142.5 / 140.1  17.2 / 17.3    125.9 / 129.5  13.7 / 13.4
Accumulator remainder               136.0 / 134.3  15.6 / 15.9    117.3 / 117.9  14.6 / 15.0
Lane SRAM address and write data    292.2 / 290.9  1.7 / 1.7      236.9 / 240.8  11.8 / 11.9
Lane SRAM read                      149.4 / 148.9  189.5 / 189.5  145.9 / 156.9  160.5 / 161.2
Lane phase generator                137.0 / 132.5  21.8 / 21.8    128.4 / 129.6  15.1 / 16.3
Other registers                     136.5 / 133.5  15.8 / 15.5    137.4 / 136.0  13.5 / 13.3
Clock gate enables                  469.8 / 469.9  107.0 / 106.8  325.4 / 330.1  151.9 / 154.3
Input ports                         233.9 / 233.3  -6.4 / -6.4    76.3 / 80.4    15.2 / 17.3
Scan inputs                         225.4 / 226.8  -10.4 / -10.4  154.9 / 151.8  15.6 / 12.5
Output ports                        237.8 / 235.1  35.0 / 35.0    190.6 / 194.5  31.2 / 31.7
Every endpoint                      80.0 / 70.9    -10.4 / -10.4  76.3 / 80.4    11.8 / 11.9
==================================  =============  =============  =============  =============

At placement the groups cost only the Horner product trees, 9.1 ps, because
the groups under the lane columns take sites among that logic. The tree,
repair and routing take it back. Every routed class is within 3.1 ps of
release 2.0.1 or better, the scan inputs losing most (3.1 ps of setup and
of hold), and the worst endpoint gains 4.1 ps of setup. The placed hold misses at the ports are those of
ideal clocks before hold repair, as in release 2.0.1. The scan outputs have
no timed endpoint in functional mode, where ``scan_en`` is held low.

5.2 Top
-------

The table gives each class of ``dds_top_1200``. The partitions are timed by
their views at placement and flat after routing.

=======================================  ===============  =============  ===============  ===========
Class                                    Placed setup     Placed hold    Routed setup     Routed hold
                                         2.0.1 / 2.1      2.0.1 / 2.1    2.0.1 / 2.1      2.0.1 / 2.1
=======================================  ===============  =============  ===============  ===========
Register to register, ``core_clk``       50.8 / 133.4     10.4 / 10.6    196.4 / 128.8    6.4 / 8.9
Register to register, ``fabric_clk``     3256.6 / 3262.7  7.5 / 10.4     3277.1 / 3265.1  9.3 / 10.2
Hop inputs                               -33.6 / 0.4      5.5 / 16.2     19.5 / 36.1      6.0 / 14.9
``hop_ack`` output                       47.6 / 40.2      40.1 / 34.1    84.1 / 67.1      31.9 / 27.1
Sample outputs                           111.8 / 114.3    24.4 / 29.3    126.6 / 120.9    29.8 / 25.1
AHB inputs                               1187.4 / 1184.8  45.4 / 46.8    1234.0 / 1230.5  8.5 / 13.4
AHB outputs                              1088.5 / 1085.9  123.0 / 126.7  1121.0 / 1119.5  91.4 / 97.1
Scan inputs to partitions                -157.3 / -189.4  58.8 / 41.0    71.3 / 36.6      25.7 / 19.7
Scan outputs from partitions             -136.8 / -135.6  108.3 / 119.7  41.3 / 47.5      83.8 / 77.1
Top to partition pins                    204.5 / 186.7    62.7 / 47.0    280.4 / 249.3    51.6 / 47.9
Partition pins to top                    454.0 / 435.4    18.1 / 27.6    505.2 / 512.2    16.3 / 13.4
Core ready crossing, 416 ps              249.7 / 218.0    none           255.4 / 238.3    none
``core_rst_n`` to the core synchronizer  -24.8 / 45.2     none           112.9 / 175.0    none
Every ``core_clk`` endpoint              -157.3 / -189.4  5.5 / 10.6     19.5 / 36.1      6.0 / 8.9
=======================================  ===============  =============  ===============  ===========

The top's placement figures are read on the tree stage's database before
its ports are repaired on global routes, so their negative classes close in
the route stage in both releases. After routing, the hop inputs gained
16.6 ps of setup and 8.9 ps of hold from the trim (section 2.4), and they
are no longer the top's smallest hold margin. Three classes lost 30 ps or
more against 2.0.1 and keep wide margins: register to register on
``core_clk`` (from +196.4 to +128.8 ps), the scan inputs to the partition
pins in functional mode (from +71.3 to +36.6 ps, through a longer chain of
repair inverters across the die to channel 0), and ``top to partition pins``
(from +280.4 to +249.3 ps). These follow the new tree of the top, which the
partition's new views and the spares moved (section 6). Both paths of
``core_rst_n`` still reach their synchronizers at the same time, 81.1 ps
after the pin at SS through the same four buffers, as the specification,
section 10.5, requires.

5.3 Both modes at sign-off
--------------------------

The figures below are sign-off's worst slacks of each level and mode, from
the release 2.0.1 and release 2.1 runs. Each level stays above its 2.0.1
figure less 5 ps.

=====================  ======  =================  =================  =============================
Level                  Mode    Setup at SS        Hold at FF         Floor, setup and hold
                               2.0.1 / 2.1        2.0.1 / 2.1
=====================  ======  =================  =================  =============================
``dds_channel_1200``   func    +75.6 / +80.0      +11.8 / +11.9      +70.6 / +6.8
``dds_channel_1200``   shift   +7692.6 / +7697.0  +11.8 / +11.9
``dds_top_1200``       func    +19.6 / +36.0      +6.0 / +8.9        +14.6 / +1.0
``dds_top_1200``       shift   +113.0 / +170.7    +6.0 / +8.9
Flat, both levels      func    +19.5 / +36.1      +6.0 / +8.9        +14.5 / +1.0
=====================  ======  =================  =================  =============================

The top's worst setup path is ``hop_strobe`` into its register, and its
worst hold path a shift link of the command block in both modes
(``u_command.u_request_sync.data_out`` to ``u_command.captured_type[1]``),
where release 2.0.1's were the hop inputs. In shift mode the worst setup of
the top is ``core_rst_n`` into its synchronizers under their bound.

6. Sign-off on the spares
=========================

Sign-off treats the spares as cells without function, and its reports on
the release 2.1 run say the following of them.

* Structure found no constant output, unread input or undriven pin at either
  level, so the spares need no allowance. The specification asks for the
  spares' constant outputs and tied inputs to be listed by prefix with the
  reason, but sign-off fails an allowance that matches no finding (the top's
  ``listed`` item), so no such entry stands in the configurations.
* Equivalence proved the routed netlists equal to the synthesized ones, with
  8,712 registers in the partition and 2,087 in the top, the synthesized
  netlists' counts. The spare flops, which have no counterpart there and
  drive nothing, are not among them and gave no finding.
* Crossings found no unlisted crossing and no register whose clock takes no
  clock of the constraints, so every spare flop's clock was traced to
  ``core_clk`` or ``fabric_clk``.
* Power annotated 100% of 223,304 pins in the partition and 25,970 in the
  top. The partition gives 124.2 mW against release 2.0.1's 124.1 mW, and the
  whole top 521.5 mW against 521.0 mW.
* Static IR drop rose in the partition, to 0.69% on VDD and 1.02% on VSS
  against 0.72% for the worst rail in release 2.0.1, both worst at the leaf
  buffer ``clkbuf_leaf_40_core_clk`` in the pin strip between lanes 0 and 1.
  The decoupling cells draw no current in this analysis, and the partition's
  tree changed from 496 to 378 clock buffers with the spare flops as sinks,
  which gathered more leaf current at that buffer. The top reads 0.92%
  against 0.92%. The two levels add to 1.94%, within the 3% of the supply.
* The top's clock slew check reads its worst pin at ``spare_00_flop0/CLK``,
  34.3 ps at TT against the limit of 60 ps.
* The scan-shift and unknown-output runs use the synthesized and routed
  netlists, and pass with the spare flops outside every chain.

7. Not done or not checked
==========================

* A metal-only change that uses the spares has not been made. The spare
  list, the tie nets and the section of the integration notes on using a
  spare flop are untested by any such change.
* The structure allowances that the specification asks for are not written,
  because sign-off finds nothing to allow and fails an entry that matches
  nothing.
* The top's spare share is 2.35%, against the 0.75% that the review
  expected, because its logic area is 1,190 um2 and a group of the mix at x1
  takes 1.79 um2. The partition's is 0.64% against 0.4%.
* The partition's static drop on VSS rose from 0.72% to 1.02% (section 6).
* The grade's ``core_clk`` insertion delay at SS fell from 528.4 ps to
  504.6 ps as sign-off reads it, because the partition's new tree and views
  and the spares moved the top's tree. A chip that integrates release 2.0.1
  must balance to the new figure (integration notes, section 13.2).
* The top's tree stage and the released route stage read the constraints
  before any wire is estimated, so their port paths are repaired against a
  reference register some picoseconds off the routed mean (section 2.4).
  Only the hop inputs are trimmed on extracted wires.
* The top's placement figures come from its tree stage's database on
  placement estimates, before the route stage's repair, and are no guide to
  the routed result on their own (section 5).
