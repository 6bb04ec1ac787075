..
   ===========================================================================
   dds_top_route.rst : clock tree, routing and GDS run of the top level
   ===========================================================================

================================
dds_top clock tree and route run
================================

1. Design
=========

This run takes the top level ``dds_top`` from its placement through the
clock trees, timing repair, routing, fill and the merged GDS. It is made by
``make route-dds_top gds-dds_top`` (rules in ``flow/dds_top/top.mk``) on eight
threads, from the netlist of 4,446 standard cells with 2,087 flops and 8 clock
gates. Setup is timed at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), both
in one session, with 5% on-chip variation.

The partition ``dds_channel`` is read through its own views, made by the
partition's flow from its routed layout (commit fb3b23c, with its scan outputs
gated by ``scan_en``): the SS and FF Liberty models, the abstract LEF of
202.392 x 113.400 um and the GDS. Every figure below rests on these views. The
views give the clock tree inside the partition as below, at a clock slew of
10 ps.

===========  ====================  ====================
Corner       min_clock_tree_path   max_clock_tree_path
===========  ====================  ====================
SS           181.8 ps              213.0 ps
FF           107.9 ps              127.5 ps
===========  ====================  ====================

2. Flow
=======

The stages after placement are listed below. Each writes its database and
DEF to ``build/dds_top`` and its reports to ``build/dds_top/reports``.

==========  ==========================================================================
Stage       Steps
==========  ==========================================================================
``cts``     scan outputs gated by ``scan_en``, ``core_clk`` tree from the west pin and
            ``fabric_clk`` tree from the south pin (LVT buffers), SDC read again with
            the tree built, setup repair, hold repair with ``scan_en`` free (10 ps
            margin), legalization
``route``   global route on M2 to M7 (clocks M4 to M7), repair on the global routes,
            antenna check, detailed route, partition balance on extracted wires,
            fill, final router check, extraction at both corners
``gds``     routed DEF streamed with the RVT and LVT cell layouts and the partition's
            GDS by ``flow/lib/merge_gds.py``, then the SLVT check
==========  ==========================================================================

3. Results
==========

The timing of each stage is given below, setup at SS and hold at FF, in ps.
The placement is timed with ideal clocks. The tree stage uses placement
estimates, the global route its own estimates, and the route the extracted
wires. No endpoint of ``fabric_clk`` or of the bounded crossings fails after
the tree.

==========================  ============  ============  ==========  =========  ============
Stage                       core_clk WNS  core_clk TNS  max_delay   Hold core  Hold fabric
==========================  ============  ============  ==========  =========  ============
place                       -158.4        -2,982.5      +401.1      not timed  not timed
cts, tree built             -235.5        -5,634.9      -214.8      -53.8      +1.1
cts, repaired               -170.1        -2,082.1      -22.6       +7.4       +10.2
global route                -26.7         -46.9         +73.3       -4.8       +7.0
global route, repaired      +6.0          0             +40.1       +0.3       +7.0
route, extracted            +6.9          0             +138.0      +9.6       +9.0
==========================  ============  ============  ==========  =========  ============

The setup slack of ``fabric_clk`` stays above +1,080 ps at every stage. The
cost of each stage is listed below.

==========  ==========  ============  ==========================================
Stage       Wall time   Peak memory   Cells added
==========  ==========  ============  ==========================================
floorplan   0.9 s       under 0.2 GB
pdn         1.9 s       0.2 GB
place       5.4 s       0.6 GB        100 port buffers
cts         20.9 s      1.0 GB        203 tree cells, 8 scan output gates,
                                      108 by setup repair, 294 by hold repair
route       19.4 s      1.7 GB        none by hold repair, 146 fewer after
                                      repair on the global routes, 3 clock
                                      buffers taken out for the balance
gds         about 45 s  not measured  none
==========  ==========  ============  ==========================================

The route's time runs to the database and DEF, and extraction and reports
take about 15 s more.

The first global route overflows on 2,277 gcell edges. The router's own
rounds clear it, and the final route has no overflow, with the fullest gcell
at 103% of what detailed routing can fill (beside the SRAM of slice 2). The
detailed route falls from 469 violations to 0 in five rounds, the balance's
reroute ends with none, and the router's check after fill finds none. No net
is left without wire, and the antenna check finds nothing (the ASAP7
technology LEF has no antenna rules).

4. Clock trees
==============

The clock tree builder takes the partitions' clock pins as sinks that carry
their views' insertion delay (``max_clock_tree_path``), so it clocks the pins
about 200 ps ahead of the top's registers. Arrivals are taken midway between
early and late, and a partition's registers arrive at its pin's arrival plus
the middle of its view's two values. On the tree's own estimates the
partitions come 3.2 ps after the top's registers at SS, but routed they come
14.3 ps after, because the long trunks to the partition pins read slower
extracted than estimated. The route stage therefore judges the balance on
extracted wires. Each partition pin had a buffer of its own at the end of
the tree, and taking it out brought three of them to 5 ps early. The
arrivals after routing are listed below.

==============  ======  ==========  ==========  ==========
Sinks           Corner  Mean (ps)   Spread      Count
==============  ======  ==========  ==========  ==========
top registers   SS      511.1       20.1        1,710
partitions      SS      510.2       16.7        4
profile SRAMs   SS      512.9       10.5        4
top registers   FF      325.6       15.4        1,710
partitions      FF      326.3       8.3         4
profile SRAMs   FF      325.0       6.9         4
fabric_clk      SS      202.6       19.4        377
fabric_clk      FF      120.3       16.5        377
==============  ======  ==========  ==========  ==========

The partitions' registers come 0.9 ps before the top's on the mean at SS and
0.7 ps after at FF. By partition they range from 5.1 ps early to 11.6 ps late
at SS. ``u_channel1`` keeps the buffer at its pin and stays 11.6 ps late,
because that buffer is slower than the partition is late. The partition pins
arrive at 299 to 324 ps at SS. The profile SRAMs sit on the register tree.
Sign-off reads a latency of 521 ps and a skew of 22.1 ps on ``core_clk`` at
SS, 12.3 ps of port skew and 26.1 ps of clock slew.

5. Cause and fix
================

The partitions' views time their scan inputs against an input budget, and
the tree clocks the partitions about 200 ps early. The 64 partition chains
enter at the east edge, up to 750 um from ``u_channel0``, and missed by up to
390 ps after the tree on placement estimates. Repair on the global routes,
whose estimates take the upper layers' resistance, closes them with repeater
chains, so the route starts from a met design.

The first routed layout on the partition's views failed sign-off in three
ways. The longer core reset drain had raised the core domain to 1,710 flops,
and the stitch's proportional split gave it seven chains where the SDC times
chains 6 and 7 on ``fabric_clk``, so shift mode failed by 1.37 ns. The split
is now fixed at six and two. 45 AHB inputs met gates with no buffer, which
the electrical check refuses, and they now get a fixed BUFx2 at the pin. One
of them, ``ahb_hwdata[4]``, also missed hold by 9.8 ps at SS, because
sign-off picks the ports' reference register for each corner alone. The tree
stage now repairs hold to a margin of 10 ps.

The repairs also cured nets that neighbours might throw (2,992 buffers on
nets over the partitions) and padded hold for coupling (1,306 buffers at a
margin of 3 ps). Sign-off judges neither, so both are off. The partition
balance was first set on placement estimates with buffers in front of the
partition pins, which only made the partitions later once routed. It is now
judged on extracted wires, as described in section 4.

Once the partition's own sign-off gave its power (116.7 mW), the top's static
drop rose to 5.1% on VDD and 5.2% on VSS at the partitions, against 1.5%.
The solver draws each partition's current at the middle of its M6 supply
pins, so the drop lay in the few microns of M6, M7 and M8 between that column
and the nearest straps of the 10.8 um and 21.6 um mesh. The mesh now has an
M7 pair (8.934 um pitch) and an M9 pair (17.868 um) centred on every
partition, both pitches dividing the partition step of 214.416 um, and an M8
pair at 5.4 um over each pair of the partition's M6 pins. The drop fell to
0.86%.

The effect of these changes is shown below. The first column comes from the
first two routes on the partition's views of commit 867dcad (the repair
counts from the first, the sign-off figures from the second), the second
from the present run on those of commit fb3b23c.

==========================================  ==================  =============
Figure                                      Before              After
==========================================  ==================  =============
Sign-off setup, shift at SS (ps)            -1,373              +135.3
Sign-off hold, func at FF (ps)              -4.5 (-9.8 at SS)   +6.9
Ports that meet logic without a buffer      45                  0
Cells added by repair on the global routes  3,883               -146
Hold buffers in the route stage             1,188               0
Static drop at the partitions (%)           5.2                 0.86
Partition registers after the top's, SS     +14.3 ps            -0.9 ps
Partition registers after the top's, FF     +9.5 ps             +0.7 ps
==========================================  ==================  =============

The drop row compares the mesh before and after on the same views, and the
balance rows the present route before and after its balance. Sign-off's
setup slack in functional mode at SS is +8.8 ps.

6. Sign-off
===========

The whole sign-off run on this layout (``build/signoff_top_full``, figures
recorded in ``runs/signoff.csv``) ends with SIGNOFF OPEN. 27 checks pass, and
the partition's own whole run passes on the same GDS and RTL, so ``levels``
passes. Its main figures are listed below.

====================================  ==============
Figure                                Value
====================================  ==============
Setup slack, func at SS               +8.8 ps
Hold slack, func at FF                +6.9 ps
Setup slack, shift at SS              +135.3 ps
Router violations, DRC markers        0, 0
Power (four partitions 485.3 mW)      490.3 mW
Static drop                           0.86% (6.0 mV)
Cell area (no fill or taps)           1,133.0 um2
Wire length                           377,858 um
====================================  ==============

Two checks stay open on the pending list. The partition's views are written
in functional mode, and now that its chain outputs leave through an AND with
``scan_en`` they hold ``scan_out`` at 0 with no arc. The 64 top ports of the
partitions' chains are therefore unconstrained in both modes
(``constrained``). For the same reason the functional-mode false path to
``scan_out[*]`` matches no path any more (``exceptions``). The partitions'
chain outputs are listed as a static crossing in functional mode. The
partitions' chains are still followed end to end by the shift simulation of
the layout netlists.

7. Open points
==============

The partition is timed by its Liberty views alone. Flat timing across the
hierarchy, the views against the partition's layout and the agreement of the
two levels' port budgets are not judged. Setup (+8.8 ps, at the hop inputs)
and hold (+6.9 ps at FF) leave little room, and a new set of views may take
either below zero. The profile SRAMs have
only a typical view, so their paths carry a 10% derate and are estimates, and
they have no layout, so the GDS holds them as empty cells that sign-off takes
as black boxes. The lane SRAMs inside the partition are empty cells too. The
picture (``runs/dds_top_routed.png``) was drawn by ``make
picture-route-dds_top`` at 0.48 um a pixel and cut to a palette of 64 colours.

8. Release layout
=================

The release run (commit ``32f1e49``) rebuilt this layout from an empty
build on the partition's views with the scan arcs, and gave setup +9.6 ps
at SS and hold +9.0 ps at FF at sign-off. The ten worst setup and hold
paths of each mode at SS and FF, with their classes and causes, and the
attempts on the hop inputs are in ``closure.rst``. Flat timing across the
hierarchy, open above, reads +8.6 ps of setup at SS and +9.1 ps of hold at
FF on that run, and the routed picture was drawn again from it.
