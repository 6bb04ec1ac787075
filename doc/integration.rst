..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

===============================
Dunefield-DDS integration notes
===============================

1. Design
=========

``dds_top`` is delivered as a hard macro of about 850 x 210 um, with the four
``dds_channel`` partitions in a row along the north edge and the spine below
them. Its ports are listed in *Dunefield-DDS interface*, section 1. Signal
pins lie on M4, M5 and M7 at the die edge, and the ``VDD`` and ``VSS`` pins
are on M9. The block is timed at the three corners below, with 5% on-chip
variation on cells and nets in every mode.

======  =======  ===========  ==========================
Corner  Supply   Temperature  Closed for
======  =======  ===========  ==========================
SS      0.63 V   100 C        setup
TT      0.70 V   25 C         power
FF      0.77 V   0 C          hold
======  =======  ===========  ==========================

2. Hand-off views
=================

2.1 Views of the top
--------------------

The hand-off of the 1.1 GHz grade is release 1.1, described in sections 2 to
12. The 1.2 GHz grade, release 2.0, has views of its own (section 13).
ECO 1 changes the top's core reset
(*Dunefield-DDS specification*, section 6.3) by adding cells to the routed
top of release 1.0, and leaves the partition untouched. Every view of the
top (GDS, LEF, Liberty, both netlists, SPEF and SDC) is therefore built from
the ECO's database and belongs to release 1.1. The partition's views are
those of release 1.0, and the top's GDS and timing models contain them
unchanged.

``make handoff`` collects the views below in ``build/handoff/dds_top/``. The
partition's own set is written beside them in ``build/handoff/dds_channel/``
for reference, since the top's GDS and timing models already contain the
four partitions. The last column names what each view rests on, where the
routed database is the ECO's. Views that rest on the SRAMs' typical-only
models are estimates (section 9).

=============================  =======================  =============================================
File                           Built by                 Rests on
=============================  =======================  =============================================
``dds_top.gds``                ``make eco-dds_top``     routed DEF, RVT and LVT cell layouts, the
                                                        partition's GDS, SRAMs as empty cells
``dds_top.lef``                ``make views-dds_top``   routed database, every used layer blocked,
                                                        the M8 and M9 grid included
``dds_top_SS.lib`` (TT, FF)    ``make views-dds_top``   routed database extracted in the session,
                                                        the partition's view of the same corner,
                                                        functional constraints with ``scan_en``
                                                        free and no input drivers, so the scan
                                                        arcs are kept; the SRAMs' typical views
                                                        (estimate)
``dds_top.v``                  ``make handoff``         routed database, every cell
``dds_top_logic.v``            ``make handoff``         routed database, physical-only cells left out
``dds_top_SS.spef`` (TT, FF)   ``make views-dds_top``   extraction of the routed database, top-level
                                                        nets only
``dds_top_func.sdc`` (shift)   ``make handoff``         constraints of the mode, resolved on the
                                                        hand-off netlist and SPEF (section 2.3)
=============================  =======================  =============================================

The platform has one set of extraction rules, so the three SPEF files of a
level carry the same wire parasitics. Each partition copy takes the
partition's SPEF under its own instance name. Every timing model is written
in a session with only its own corner loaded.

2.2 Netlists
------------

Both netlists are written from the routed database in one session. The
netlist without physical-only cells leaves out the masters that have no
signal pin, because they carry no logic and have no timing model. Tie cells
drive a net and stay. The masters left out of the current layouts are listed
below.

===============  ======================================================================
Level            Masters left out (RVT ``_R`` and LVT ``_L``)
===============  ======================================================================
``dds_top``      ``TAPCELL``, ``FILLER``, ``FILLERxp5``, ``DECAPx1``, ``DECAPx2``,
                 ``DECAPx4``, ``DECAPx6``, ``DECAPx10``
``dds_channel``  ``TAPCELL``, ``FILLER``, ``FILLERxp5``
===============  ======================================================================

The netlist with every cell is the one to compare against the GDS. The other
is the one to time, since a timer reads the cells without a model as empty
boxes and warns about each master.

2.3 Constraints
---------------

The project's constraints count the port budgets from the clock arrival at
the registers, which a helper of the sign-off installation finds once the
clock tree is built. The hand-off SDC has no such helper. Each mode's
constraints are read in a session on the hand-off netlist without
physical-only cells, its SPEF and the Liberty of SS, TT and FF, and every SDC
command that they run is written out with literal values and object names.
The result sources no file and holds no Tcl variable or expansion. Units are
ps and fF.

Each port budget names its clock and a reference pin, the clock pin of the
register nearest the clock's mean arrival at all three corners. The head of
each SDC gives that pin's arrival and the mean at every corner, and each
budget repeats its reference in a comment. Sign-off picks the reference
register at each corner alone. On the current layout the two choices differ
by at most 0.4 ps of arrival.

``make check-handoff-sdc`` times the source constraints and the hand-off SDC
in two fresh sessions and compares, at each corner and for setup and hold,
the worst slack of each clock and of the bounded crossings, over all paths,
from the inputs and to the outputs. It fails where a slack differs by more
than 0.1 ps, or where the constraints that the timer holds differ in any
line. ``make handoff`` runs it for both modes of both levels.
``make test-handoff-sdc`` raises the first input budget of each level's
``func`` SDC by 1 ps and must see the check fail.

The check and sign-off read the kit's clock gates without the condition on
their output arcs. With the kit's Liberty as shipped, the registers behind a
clock gate whose ``SE`` is held at 1 go untimed in ``shift`` mode.

3. Clocks
=========

Both clocks enter as single pins. The entry points and the periods of each
mode are listed below.

==============  ====================================  ===========  ============
Clock           Pin                                   ``func``     ``shift``
==============  ====================================  ===========  ============
``core_clk``    west edge, southmost pin, M4          909 ps       10 ns
``fabric_clk``  south edge under the middle channel,  4.0 ns       10 ns
                M5
==============  ====================================  ===========  ============

The insertion delay is the mean clock arrival at the top's registers,
counted from the pin with the driver of the constraints, midway between
early and late. The table gives it as sign-off reads it on the ECO's layout
in the release 1.1 run (``runs/eco_1.rst``), within 0.01 ps of release 1.0's.
The head of the hand-off
SDC gives the same figure from the hand-off SPEF, which is extracted without
sign-off's own via resistances and reads 15 ps less for ``core_clk`` at SS.

==============  ====================  ====================  ====================
Clock           SS (ps)               TT (ps)               FF (ps)
==============  ====================  ====================  ====================
``core_clk``    531.3                 413.4                 345.4
``fabric_clk``  249.0                 182.9                 146.6
==============  ====================  ====================  ====================

The partitions' registers are balanced against the top's, and
``make clock-skew`` fails where a partition copy's mean arrival lies more
than 45.45 ps (5% of the period) from the top's. The chip's clock tree must
deliver each clock to the block's pin ahead of the chip's own registers by
the insertion delay, so that both sides of every port work from the same
edge.

4. Port budgets
===============

The port budgets of ``func`` mode are listed below. Each counts from the
reference pin of its clock (section 2.3), so a budget is the time that the
chip's side of the path may take from the clock edge at the block's
registers.

==========================================  ==============  ===========  ===========
Ports                                       Clock           Input max    Output max
==========================================  ==============  ===========  ===========
``hop_strobe``, ``hop_profile``             ``core_clk``    590 ps
``hop_phase_reset``                         ``core_clk``    590 ps
``hop_ack``                                 ``core_clk``                 590 ps
``mixC_data``, ``mixC_valid``               ``core_clk``                 410 ps
AHB inputs, ``ahb_hresetn`` included        ``fabric_clk``  2000 ps
``ahb_hrdata``, ``ahb_hreadyout``           ``fabric_clk``               2000 ps
``ahb_hresp``                               ``fabric_clk``               2000 ps
``scan_en``                                 ``core_clk``    200 ps
Scan ports of chains 0 to 5 and 8 to 71     ``core_clk``    200 ps       200 ps
Scan ports of chains 6 and 7                ``fabric_clk``  200 ps       200 ps
==========================================  ==============  ===========  ===========

Every minimum budget is 0 ps. In ``shift`` mode every port has 2000 ps in
both directions. ``core_rst_n`` starts at the edge of ``core_clk`` at 0 ps,
with no reference register, and has no hold check. Its paths to both
synchronizers are bounded to 909 ps, and the one into the core's
synchronizer to 150 ps (*Dunefield-DDS specification*, section 10.5). The
path from ``ahb_hresetn`` into the core domain is bounded to 2909 ps, its
AHB budget plus one core period.

5. Resets
=========

Each clock domain has its own reset, and both clocks must run while either
reset is low. The resets need no order, because a reset of one domain alone
leaves the other consistent. Their minimum lengths are given below.

================  ===================  ====================================================
Reset             Minimum low time     Release
================  ===================  ====================================================
``core_rst_n``    160 core cycles      asynchronous, taken through a two-flop synchronizer
``ahb_hresetn``   8 fabric cycles      synchronous to ``fabric_clk``
================  ===================  ====================================================

A core reset may follow the last one after any high time. Every reset
drains the core for 128 core cycles before its internal reset, and the
outcome of a reset that follows closely is given in *Dunefield-DDS
specification*, section 6.3. After a high time of 3 core cycles or less,
core ready does not rise between the two resets.

A ``core_rst_n`` pulse below the minimum is not a supported reset. One of
128 low edges or fewer asserts no internal reset. One of 129 to 131 edges
clears the core, but the channels that were running then give 3 to 1 more
cycles of samples at phase zero, and only the minimum low time lets the
fabric transfers in flight settle. A reset supervisor must therefore hold
the pin low for the full 160 core cycles.

Release 1.0 required ``core_rst_n`` to stay high for at least 128 core cycles
between two resets, because after a shorter high time its internal reset was
asserted at once, without the drain. A chip that uses the views of release
1.0 must keep that rule.

The first hop strobe that can be accepted is registered 6 core edges after
the first edge that registers ``core_rst_n`` high. A transfer is accepted in
the first fabric cycle after ``ahb_hresetn`` rises. After a core reset, every
access to a core resource gets an ERROR response until ``STATUS[5]`` (core
ready) is set, so software must wait for that bit before its first command.

6. Pins
=======

The pins lie on the die edge in the groups below, and the abstract gives
their exact shapes.

=============  ======  ==================================================================
Edge           Layer   Pins, in order
=============  ======  ==================================================================
West           M4      ``core_clk``, ``core_rst_n``, ``hop_strobe``, ``hop_profile[0]`` to
                       ``[7]``, ``hop_phase_reset``, ``hop_ack``, from the south end up
North          M5, M7  AHB pins above the middle channel, in name order, alternating
                       layers
South          M5      ``fabric_clk`` under the middle channel, and the four sample buses
East           M4      ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for each chain
                       from 0 to 71, from the south up
=============  ======  ==================================================================

Each sample bus leaves on the south edge under its own partition, channel 0
at the west end. Its 257 pins are spread evenly over the partition's width
in bit order from west to east, ``mixC_data[0]`` first and ``mixC_valid``
east of ``mixC_data[255]``. With the bit order of the specification
(section 3.6), lane 0 is furthest west, and the cosine bits of each lane lie
west of its sine bits. This order is set by ``flow/dds_top/floorplan.tcl``
and checked on every placed layout by ``scripts/check_floorplan_top.py``
(check ``sample pins``). The partition's ``smp_data`` pins follow the same
order along its own south edge.

7. Scan
=======

The block has 72 chains, shifted at 100 MHz on both clocks with ``scan_en``
high. Their owners and lengths are listed below.

=============================  ===============  ==============  ===============
Chains                         Owner            Clock           Length (flops)
=============================  ===============  ==============  ===============
0 to 5                         top              ``core_clk``    285 each
6                              top              ``fabric_clk``  189
7                              top              ``fabric_clk``  188
8 + 16C + J, J = 0 to 7        channel C        ``core_clk``    545 each
8 + 16C + J, J = 8 to 15       channel C        ``core_clk``    544 each
=============================  ===============  ==============  ===============

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The flops are
stitched in placement order, which the netlist records, and each passes its
``QN`` to the next, so a bit is inverted at every flop and a chain of odd
length delivers its data inverted. Every chain output is gated by
``scan_en``, so ``scan_out`` is held low in functional mode at both levels.
The layout netlists of both levels are shifted through every chain in
simulation (``make scan-shift-dds_top``).

8. Power and IR drop
====================

The power figures come from the whole sign-off runs recorded in
``runs/signoff.csv``. They are taken at TT in ``func`` mode on the
testbenches' ``workload`` test at 909 ps and 4.0 ns, with the activity of a
run without cell delays, so glitch power is left out. At the top this test
runs all four channels with the generated sine table while hops arrive every
2 to 16 core cycles, and in the partition one channel runs through 60 hops
of random profiles.

========================  ==========  ============================================
Block                     Power       Of which
========================  ==========  ============================================
``dds_channel``           116.7 mW    89.6 mW in the 16 lane SRAMs
``dds_top`` (the die)     490.2 mW    466.9 mW in the four partitions, 18.4 mW in
                                      the profile SRAMs, 4.9 mW in the top's cells
========================  ==========  ============================================

Each level is held to a static drop of 1.5% of the 0.7 V supply, from its
own supply pins, with ideal supplies there. The partition is measured from
its M6 pins and the top from its M9 pins, with each partition's current
drawn at its M6 pins, so a cell inside a partition sees the sum of the two.
The chip's grid must deliver the supply at the top's M9 pins within its own
share. The measured drops are given below.

=================  ========================  ==============================
Level              Worst drop                Source
=================  ========================  ==============================
``dds_channel``    1.11% (7.7 mV on VSS)     ``runs/dds_channel_signoff.txt``
``dds_top``        0.86% (6.0 mV on VSS)     ``runs/dds_top_eco_signoff.txt``
Sum                1.97% (13.8 mV)
=================  ========================  ==============================

9. Memories
===========

The SRAMs are the kit's ``fakeram7_128x64`` (16 in each partition) and
``fakeram_256x128`` (four profile SRAMs in the spine). The kit ships an
abstract and a typical Liberty view for each, and no layout, so the merged
GDS holds them as empty cells that DRC and LVS take as black boxes. Their
arcs serve all three corners with a 10% derate, and their power is only what
the Liberty view and a stated figure per macro give. Every timing model,
slack, power and drop figure that involves them is an estimate. The chip
must replace them with real memories of the same size and pins, and time
and sign off the block again.

10. Timing model caveats
========================

The timing models leave out the exceptions that name ``-to`` or
``-through`` points, so ``ahb_hresetn`` appears in the model as a plain setup
arc on ``core_clk``. The hand-off constraints must be applied beside the
model, where its path to the core-domain synchronizer is bounded by
``set_max_delay``.

The models are written without input drivers, as a model must be, so the
inputs' hold arcs hold the whole hold requirement at each pin. The block's
own sign-off drives every input with ``BUFx2_ASAP7_75t_R``, and at FF no
input path is among its ten worst hold paths, which reach +11.6 ps
(``runs/closure.rst``). The chip's
driver of each AHB input must give at least that driver's delay, or the
chip timing must meet the model's hold arcs. The margin with an ideal
driver was not measured.

11. Not analysed
================

The points below were not analysed for this block, and the chip must cover
them where they matter.

* Crosstalk and signal integrity. No noise or coupling analysis is run, and
  the top's repair runs with its cures of crosstalk and its coupling hold
  padding turned off. The hold margin that the layouts keep at FF is
  +13.0 ps in the partition and +9.1 ps at the top, by sign-off in the
  release 1.1 run, and +9.2 ps flat across both levels.
* Dynamic drop and electromigration. Only the static drop is computed.
* Glitch power, as the activity comes from a run without cell delays.
* Corners of the wires. One set of RC rules serves every corner.
* Devices in LVS. The kit has no LVS deck, so the metal and vias are traced
  to the cells' pins and no device is extracted. At the top the partitions
  are traced to their pins only, and their insides are checked by their own
  sign-off.
* The whole die in DRC. The deck runs on a sample of windows (374 of 1870 at
  the top, 51 of 252 in the partition), and markers of the rules that the
  kit's stock blocks also break are not judged (13 rules at the top, 11 in
  the partition).
* Antenna rules, which the kit does not have.
* Equivalence in shift mode. The netlists are proven equal to the RTL with
  ``scan_en`` at 0, and the chains are checked by simulation.

12. Rebuilding the views
========================

Every view is rebuilt by make from a clean checkout and the installed tools
(``tools/README.rst``). The commands are listed below in the order in which
they run.

==============================  ==============================================================
Command                         Result
==============================  ==============================================================
``make signoff``                both levels through routing, GDS and the partition's views,
                                signed off, with the project's own layout checks
``make eco-dds_top``            the ECO 1 cells added to the routed top of release 1.0,
                                routed incrementally, refilled and written to GDS
``make handoff``                the top's abstract, timing models and SPEF, both netlists and
                                the plain SDC of each level, the SDC check and the SLVT check,
                                all gathered in ``build/handoff``, and the same for the
                                1.2 GHz grade in ``build/handoff_1200``
``make check-handoff-sdc``      the SDC check alone
``make test-handoff-sdc``       the SDC check on a budget raised by 1 ps, which must fail
==============================  ==============================================================

``make views-dds_channel``, ``make views-dds_top`` and ``make gds-dds_top``
rebuild a single group of views. A view is rebuilt only when one of its
inputs has changed.

13. The 1.2 GHz grade
=====================

13.1 Views
----------

The 1.2 GHz grade (release 2.0) is the block of release 1.1 closed at a
0.833 ns core clock (*Dunefield-DDS specification*, section 10). It has the
same function, outline, pins and pin order, and a chip that integrates
release 1.1 keeps its floorplan. Its views are built from the grade's own
routed databases of both levels and gathered by ``make handoff`` in
``build/handoff_1200/dds_top/`` and ``build/handoff_1200/dds_channel/``,
with the same files, names and checks as sections 2.1 to 2.3. The grade's
top leaves out the same physical-only masters as release 1.1, in RVT and
LVT, and the grade's partition leaves out ``TAPCELL``, ``FILLER`` and
``FILLERxp5``. The grade's views are those of release 2.1, whose layouts
hold the spare cells and decoupling cells of section 14, and they replace
release 2.0.1's. The netlists of both levels hold the spare cells, so a
chip's own checks see them as cells with tied inputs and open outputs. From
release 2.2 the grade's top views are built from the database of ECO 2
(section 15), and the partition's views stay those of release 2.1.

13.2 What the chip must close
-----------------------------

The chip's own side of each interface does not get faster with the block's
clock, so a chip that moves from release 1.1 to the grade must close its
paths to the grade's budgets and balance ``core_clk`` to the grade's
insertion delay. The budgets of ``func`` mode are given below, with what
each takes from the chip against release 1.1. Every minimum is 0 ps.

==========================================  ==============  =========  ==========  ===========
Ports                                       Clock           Input max  Output max  Less than
                                                                                   release 1.1
==========================================  ==============  =========  ==========  ===========
``hop_strobe``, ``hop_profile``,            ``core_clk``    541.7 ps               48.3 ps
``hop_phase_reset``
``hop_ack``                                 ``core_clk``               541.7 ps    48.3 ps
``mixC_data``, ``mixC_valid``               ``core_clk``               375.8 ps    34.2 ps
AHB ports, ``ahb_hresetn`` included         ``fabric_clk``  2000 ps    2000 ps     0
``scan_en``, scan ports of chains 0 to 5    ``core_clk``    140 ps     140 ps      60 ps
and 8 to 71
Scan ports of chains 6 and 7                ``fabric_clk``  140 ps     140 ps      60 ps
==========================================  ==============  =========  ==========  ===========

``core_rst_n`` keeps its bound of one core period, now 833 ps, and the path
from ``ahb_hresetn`` into the core domain is bounded to 2833 ps. In
``shift`` mode every port keeps 2000 ps at 10 ns.

The insertion delay of the grade's top, measured as in section 3, is given
below for release 2.1 beside releases 2.0.1 and 1.1. The chip's tree must
deliver ``core_clk`` to the block's pin ahead of its own registers by the
grade's figure. The partitions' own trees and the 840 um from the pin to
the farthest partition set it (``runs/grade_clock.rst``). Release 2.1's
partition tree has 378 buffers against 496, and the top's tree was built
again on the new views with the spare flops in, so ``core_clk`` arrives
23.8 ps earlier at SS than in release 2.0.1. A chip that balanced its tree
to release 2.0.1 must balance it again.

==============  =========  =========  =========  ===========================  ===========================
Clock           SS (ps)    TT (ps)    FF (ps)    Release 2.0.1, SS / TT / FF  Release 1.1, SS / TT / FF
==============  =========  =========  =========  ===========================  ===========================
``core_clk``    504.6      386.5      319.2      528.4 / 405.9 / 336.2        531.3 / 413.4 / 345.4
``fabric_clk``  213.7      156.7      125.2      223.5 / 164.8 / 132.4        249.0 / 182.9 / 146.6
==============  =========  =========  =========  ===========================  ===========================

The ten hop input registers are clocked ahead of the mean inside the block,
so that their pins need fewer hold buffers (410.7 ps against the reference
register's 540.6 ps at SS in release 2.1's worst-path session). The hop
budgets still count from the mean arrival, as every port budget does, and
the chip sees no difference at the pins.

13.3 Resets
-----------

The resets keep their rules in clock cycles: ``core_rst_n`` must stay low
for 160 core cycles (133.3 ns at the grade) and ``ahb_hresetn`` for 8 fabric
cycles. The one outcome that moves is that of the ERROR window between two
close core resets: at the grade it closes between them only for a high time
of 12 core cycles or more, where release 1.1 closes it from 11
(*Dunefield-DDS specification*, section 10.5).

13.4 Power and IR drop
----------------------

The figures below come from the grade's sign-off runs, at TT on the
``workload`` test at 833 ps. They are estimates for the reasons of
section 9.

========================  ==========  ===========  ================  ================
Block                     Power       Static drop  Release 2.0.1     Release 1.1
========================  ==========  ===========  ================  ================
``dds_channel``           124.2 mW    1.02%        124.1 mW, 0.72%   116.7 mW, 1.11%
``dds_top`` (the die)     521.5 mW    0.92%        521.0 mW, 0.92%   490.2 mW, 0.86%
========================  ==========  ===========  ================  ================

The drops of the two levels add to 1.94%, within the 3% of the supply.

13.5 Sign-off state
-------------------

Both levels of the grade are signed off in release 2.1, whose run rebuilt
them with the spare and decoupling cells of section 14 from an empty build.
Release 2.0.1 had signed off the layouts of release 2.0 with a mended top
bench. No sign-off item of the grade is open. Release 2.2 rebuilds both
levels and signs off ECO 2 on the grade's top beside them (section 15).

14. Spare cells of the grade
============================

From release 2.1 the grade's layouts hold spare-cell groups, so that a later
fix of the grade's function can be made in the metal layers alone, and the
partition fills its free sites with decoupling cells ahead of plain filler,
as the top already did. Function, pins, outlines, floorplans, grids and
clock structure are those of release 2.0.1.

14.1 Groups
-----------

Each group holds the cells below, all RVT, under the names
``spare_NN_CELL`` of its level, where ``NN`` is the group's number.

======================  =======================  =====  ==========================================
Cells                   Master                   Count  Inputs
======================  =======================  =====  ==========================================
``flop0``, ``flop1``    ``SDFHx1_ASAP7_75t_R``   2      D, SI and SE tie-low, CLK on the tree
``nand0``, ``nand1``    ``NAND2x1_ASAP7_75t_R``  2      tie-high
``nor0``, ``nor1``      ``NOR2x1_ASAP7_75t_R``   2      tie-low
``aoi``                 ``AOI22x1_ASAP7_75t_R``  1      tie-high
``oai``                 ``OAI22x1_ASAP7_75t_R``  1      tie-low
``inv0``, ``inv1``      ``INVx1_ASAP7_75t_R``    2      tie-high
``xor``                 ``XOR2x1_ASAP7_75t_R``   1      tie-low
``buf``                 ``BUFx2_ASAP7_75t_R``    1      tie-low
``tie_low``             ``TIELOx1_ASAP7_75t_R``  1      none
``tie_high``            ``TIEHIx1_ASAP7_75t_R``  1      none
======================  =======================  =====  ==========================================

Every output is open. The tie nets are ``spare_NN_tied_low`` and
``spare_NN_tied_high``. The gates, ties and tie nets are dont-touch in the
databases, and the cells are fixed in place.

The partition holds 31 groups: three under each lane's SRAM column, one in
each pin strip between two columns, one beside the accumulator, one beside
the lane phase generator and one more for logic that was left over 25 um
from every group. The top holds 16: two in each of the AHB slave with its
register file, the table loader and the core reset synchronizer with its
drain line, one in the hop sequencer, one at the hop pins, one at each
profile SRAM's control and one in the middle of each output alignment row.
The hand-off lists every spare cell with its group, domain, clock net and
place in ``dds_channel/dds_channel_spares.csv`` and
``dds_top/dds_top_spares.csv`` of the grade's folder.

14.2 Clocks of the spare flops
------------------------------

Every spare flop in the partition is a sink of the ``core_clk`` tree. In the
top, the flops of each group hang on the nearest ungated leaf of the clock of
the registers around the group: ``fabric_clk`` for the four groups of the
AHB slave and the table loader, and ``core_clk`` elsewhere. The two flops at the hop pins share the
hop input registers' early clock net, ``hop_clock_lead_net``, so that a hop
input captured again on a spare keeps those registers' offset from the mean.

14.3 Using a spare flop
-----------------------

A metal-only change that takes a spare flop keeps its clock as placed and
moves D to the new logic. It must also stitch the flop into the nearest
chain of its domain: SI from the chain's link into the flop's nearest
neighbour in the chain, QN on to that neighbour's SI, SE to ``scan_en``,
with the chain list and the scan-shift run of the level updated. A chain
then grows by one and the chains of that level are no longer balanced
within one flop, which the scan pattern set must allow for. Spare gates are
wired in the same way from their tie nets.

A change larger than the spares within reach (ECO 1 took about 45 cells at
one place) is a patch and a scripted stage on the 2.1 database, which puts
new cells in decoupling and filler sites.

14.4 Decoupling cells
---------------------

The table gives the decoupling cells of each level of the grade.

=================  ==========  =============  =====================
Level              Cells       Area           Release 2.0.1
=================  ==========  =============  =====================
``dds_channel``    32,033      6,036.8 um2    none
``dds_top``        218,217     67,344.3 um2   218,441, 67,422.0 um2
=================  ==========  =============  =====================

The top has 77.7 um2 less decoupling than in release 2.0.1, 28.7 um2 of it
given to the spare groups and the rest to the cells that its new tree and
repair placed.

15. Release 2.2: hop overrun clear
==================================

15.1 Function
-------------

In release 2.2 of the 1.2 GHz grade a ``CTRL`` write with bit 4 set clears
the sticky hop overrun flag, ``STATUS[4]``, without a core reset. Bits
``[3:0]`` of the same write are still the run word, so software that clears
the flag writes the run bits that are to stay with it. The bit reads 0. The
timing of the clear and the rule for a ``STATUS`` read right after the write
are given in *Dunefield-DDS interface*, section 3.4.

In releases 1.0, 1.1 and 2.1 the bit is ignored and the flag stays set until
a core reset. ``ID`` reads the same in every release, so software must know
which release it drives.

15.2 Views
----------

The change is made in the metal layers of the routed top of release 2.1
(ECO 2, *Dunefield-DDS specification*, section 11). No cell is added,
removed, moved or resized. The outline, pins and pin order, port budgets
and clock tree are those of release 2.1, so a chip that
integrated release 2.1 keeps its floorplan, budgets and clock balance. It
must update the items below.

==============================  ===================================================================
Item                            Update
==============================  ===================================================================
Top's views                     GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF and the SDC
                                of both modes, rebuilt from the ECO's database by ``make handoff``
                                in ``build/handoff_1200/dds_top/``
Partition's views               none, they stay those of release 2.1
Test program                    the length and output polarity of chain 1 (section 15.3)
Spare list                      ``dds_top/dds_top_spares.csv``, which marks each used spare with
                                its new function
==============================  ===================================================================

15.3 Scan
---------

The clear register is a spare ``SDFHx1`` of a ``core_clk`` group near the
overrun flag. It is stitched by metal into chain 1, the top's
``core_clk`` chain nearest to it, as section 14.3 describes. That chain
grows by one flop to 286 flops. Every flop passes ``QN`` to the
next, so the chain now delivers its data with the opposite polarity to
release 2.1. The other 71 chains are unchanged. The top's ``core_clk``
chains are no longer balanced within one flop, which the pattern set must
allow for.

16. Releases 1.2 and 2.3: routing channel width
===============================================

16.1 Change
-----------

Releases 1.2 and 2.3 rebuild every top of both grades with routing channels
of 11.976 um between the partitions. Releases 1.0 to 2.2 had 12.024 um,
above the bound of 12 um (*Dunefield-DDS specification*, section 12). A chip
that integrated release 1.1 moves to 1.2, and one that integrated release
2.2 moves to 2.3. The function, the partitions, the port budgets, the resets
and the scan ports are those of releases 1.1 and 2.2, and sections 1 to 15
hold for the new releases apart from what this section gives.

The die before and after is given below. The west, south and north edges
and partition 0 stay where they were, and the east edge moves 0.108 um
west.

=================  =========================  =========================
Figure             Releases 1.1 and 2.2       Releases 1.2 and 2.3
=================  =========================  =========================
Die                849.960 x 210.060 um       849.852 x 210.060 um
Die area           178,543 um2                178,520 um2
Routing channels   12.024 um                  11.976 um
=================  =========================  =========================

16.2 Pins
---------

The pins that moved are listed below by group, from the routed top of
release 1.1 to that of release 1.2. Every move is along the pin's own edge,
and a negative move is to the west. The grade's top moves its pins by the
same amounts from release 2.2 to release 2.3, and both grades keep the same
pin places.

===========================================  ======  =====  =====  =========
Pins                                         Edge    Layer  Count  Move (um)
===========================================  ======  =====  =====  =========
``mix1_data``, ``mix1_valid``                south   M5     257    -0.048
``mix2_data``, ``mix2_valid``                south   M5     257    -0.096
``mix3_data``, ``mix3_valid``                south   M5     257    -0.144
``fabric_clk``                               south   M5     1      -0.096
AHB pins on M5                               north   M5     46     -0.096
AHB pins on M7                               north   M7     45     -0.064
``scan_en``, ``scan_in``, ``scan_out``       east    M4     145    -0.108
===========================================  ======  =====  =====  =========

The pins of channel 0's sample bus and the 13 pins of the west edge
(``core_clk``, ``core_rst_n`` and the hop pins) do not move. No pin changes
layer, edge or order. The full list, with every signal pin's centre before
and after, is ``runs/pin_moves.csv``, written by
``scripts/compare_pins.py``. The chip's floorplan keeps the block's place,
and its routes to the moved pins must follow them.

16.3 Views
----------

Placement, routing and the extracted parasitics of every top changed, so
every view of the top must be taken again: GDS, LEF, Liberty at SS, TT and
FF, both netlists, SPEF and the SDC of both modes. ``make handoff`` builds
them in ``build/handoff/dds_top/`` from ECO 1's database of release 1.2 and
in ``build/handoff_1200/dds_top/`` from ECO 2's database of release 2.3.
The partition views of both grades are unchanged, byte for byte as those of
release 2.2.

The top's chains keep their ports and lengths but are stitched again in
placement order on the new layout, so the flops of every top chain and
their order differ from releases 1.1 and 2.2. The test program must take
them from the new netlist. In release 2.3 ECO 2 stitches the clear
register, ``spare_04_flop0``, into chain 1 again as the 181st of its 286
flops (the 200th in release 2.2, section 15.3). The spare list names the
four spares of group ``spare_04`` that it uses in place of those of
``spare_05``.

16.4 Clocks and timing
----------------------

The clock trees of both tops are built again on the new placement, so the
insertion delay at the block's pins changes, and a chip must balance
``core_clk`` and ``fabric_clk`` again to the figures below. They are
measured as in section 3 and come from the release run of 1.2 and 2.3
(``runs/release_1.2_2.3.rst``), with releases 1.1 and 2.2 in brackets. They
replace the figures of sections 3 and 13 for the new releases.

=======  ==============  =============  =============  =============
Release  Clock           SS (ps)        TT (ps)        FF (ps)
=======  ==============  =============  =============  =============
1.2      ``core_clk``    524.6 (531.3)  405.4 (413.4)  337.4 (345.4)
1.2      ``fabric_clk``  250.5 (249.0)  183.9 (182.9)  147.3 (146.6)
2.3      ``core_clk``    513.1 (504.6)  392.7 (386.5)  324.2 (319.2)
2.3      ``fabric_clk``  234.6 (213.7)  172.6 (156.7)  138.2 (125.2)
=======  ==============  =============  =============  =============

The partitions' register means lie within 6.20 ps of the top's in release
1.2 and within 11.29 ps in release 2.3. The port budgets of sections 4 and
13.2 are unchanged, and every top meets them at SS and FF in both modes.
Hold at FF keeps +4.5 ps at the top of release 1.2 and +4.9 ps at that of
release 2.3, against +9.1 and +8.9 ps before. The power at TT on the
``workload`` test and the static drop of the worse rail at the top are
490.3 mW and 0.87% in release 1.2 and 521.4 mW and 0.92% in release 2.3,
within 0.1 mW and 0.01 point of the figures of sections 8 and 13.4.

17. Releases 1.3 and 2.4: fabric reset right after a release
============================================================

17.1 Change
-----------

Releases 1.3 and 2.4 rebuild every top of both grades with a register of
``ahb_hresetn`` in the AHB slave, which holds the fabric reset off after a
release until the pin's synchronizer reads it high (*Dunefield-DDS
specification*, section 6.3). ``ahb_hresetn`` may now fall again at any
time after a release, and the command taken at the first edge completes
as after any other fall. A chip that stays on releases 1.0 to 2.3 must hold
the pin high for at least two fabric cycles after each release. A chip
that integrated release 1.2 moves to 1.3, and one that integrated release
2.3 moves to 2.4. The function otherwise, the partitions, the port budgets,
the resets' minimum lengths and the scan ports are those of releases 1.2
and 2.3, and sections 1 to 16 hold for the new releases apart from what
this section gives.

17.2 Pins and views
-------------------

No pin moves: ``scripts/compare_pins.py`` finds all 1,278 signal pins of
both grades' routed tops at their places of releases 1.2 and 2.3, on the
same layers, edges and order. Placement, routing and the extracted
parasitics of every top changed, so every view of the top must be taken
again: GDS, LEF, Liberty at SS, TT and FF, both netlists, SPEF and the SDC
of both modes. ``make handoff`` builds them in ``build/handoff/dds_top/``
from ECO 1's database of release 1.3 and in ``build/handoff_1200/dds_top/``
from ECO 2's database of release 2.4. The partition views of both grades
are unchanged, byte for byte as those of release 2.3.

The top's chains keep their ports and lengths but are stitched again in
placement order, so the test program must take their flops and order from
the new netlist. In release 2.4 ECO 2 stitches the clear register,
``spare_02_flop0``, into chain 1 as the 207th of its 286 flops, and the
spare list names the four spares of group ``spare_02`` that it uses.

17.3 Clocks and timing
----------------------

The insertion delays at the block's pins are given below, measured as in
section 3, from the release run of 1.3 and 2.4
(``runs/release_1.3_2.4.rst``), with releases 1.2 and 2.3 in brackets. They
replace the figures of section 16.4 for the new releases.

=======  ==============  =============  =============  =============
Release  Clock           SS (ps)        TT (ps)        FF (ps)
=======  ==============  =============  =============  =============
1.3      ``core_clk``    504.7 (524.6)  390.5 (405.4)  325.3 (337.4)
1.3      ``fabric_clk``  223.7 (250.5)  165.3 (183.9)  133.0 (147.3)
2.4      ``core_clk``    546.4 (513.1)  422.3 (392.7)  351.1 (324.2)
2.4      ``fabric_clk``  219.7 (234.6)  161.9 (172.6)  129.9 (138.2)
=======  ==============  =============  =============  =============

In release 1.3 ``core_rst_n`` is timed from the edge of ``core_clk`` with no
reference register, its path into the core's synchronizer is bounded to
150 ps and core ready's crossing to the fabric side to 200 ps (section 4),
and the hand-off SDC carries both bounds. The grade's SDC is unchanged.
The partitions' register means lie within 9.07 ps of the top's in release
1.3 and within 7.38 ps in release 2.4. The port budgets are unchanged, and
every top meets them at SS and FF in both modes. Hold at FF keeps +8.3 ps at
the top of release 1.3 and +2.8 ps at that of release 2.4, against +4.5
and +4.9 ps before. The power at TT on the ``workload`` test and the static
drop of the worse rail at the top are 490.4 mW and 0.87% in release 1.3 and
521.4 mW and 1.14% in release 2.4 (0.92% in release 2.3), so the two levels
of the grade add to 2.16% against 3%.
