..
   ===========================================================================
   grade_placed.rst : first placed run of the 1.2 GHz grade
   ===========================================================================

===================================
1.2 GHz grade: first placed run
===================================

1. Projection from release 1.1
==============================

The 1.2 GHz grade builds the release 1.1 design as two new levels,
``dds_channel_1200`` and ``dds_top_1200``, with a 0.833 ns core clock and the
budgets of the specification, section 10.3. Before the grade's first
placement, the timing of the release 1.1 run at commit 8f9066a was projected
to the new period class by class (finding G1 of the design review). That run
gives the sign-off netlists and SPEF of the partition and of the ECO top,
their routed databases, the partition's timing views and the flat timing
across both levels. Functional mode is projected, with setup at SS and hold
at FF. Shift mode keeps its 10 ns clocks in the grade and loses nothing.

The top and partition figures were written by
``scripts/grade_projection.tcl``. It reads one level's database, SPEF and
release 1.1 functional constraints (``PROJECTION_*`` settings, as the
worst-path sessions take theirs), classes the paths by start and end, and
writes the worst path of each class with its loss and projected slack. Each
level was timed at SS for setup and at FF for hold in two timers: the flow's
own session on the routed databases with the libraries of
``make worst-paths``, and OpenROAD on sign-off's final databases with
sign-off's library lists. Every row of section 2 takes the lower of the two
slacks (section 2.3), and counts the clock gate enables with the registers of
their clock. The flat rows were read from the release run's
``build/flat_timing_eco/timing/func/SS/timing.summary`` and
``build/flat_timing_eco/timing/func/FF/timing.summary``, as the worst of the
four partition copies.

2. Classes at 0.833 ns
======================

The table gives the worst setup slack of every class at SS in release 1.1,
the setup that the class loses at 0.833 ns, its projected slack, and its hold
at FF, which the period does not change (section 3). Slacks and losses are in
ps. A row marked as an estimate starts or ends at an SRAM, whose views are
typical only.

=================================================================  ===============  =========  =====  ========  ======  =======  ==========================================================
Class                                                              Level            1.1 setup  Loss   0.833 ns  Result  Hold FF  Lever
=================================================================  ===============  =========  =====  ========  ======  =======  ==========================================================
Registers, profile SRAMs and clock gates, ``core_clk`` (estimate)  ``dds_top``      +195.8     75.8   +120.0    passes  +9.1
Hop inputs                                                         ``dds_top``      +8.2       27.4   -19.2     fails   +15.0    designed top clock trunk with lower insertion delay
``hop_ack``                                                        ``dds_top``      +89.6      27.4   +62.2     passes  +33.6
Sample outputs                                                     ``dds_top``      +164.0     41.6   +122.4    passes  +27.6
Scan inputs to top registers, core chains                          ``dds_top``      +389.0     75.8   +313.2    passes  +22.8
Scan inputs to partition pins                                      ``dds_top``      +93.4      75.8   +17.6     passes  +36.5
Scan outputs from partitions, 200 ps kept                          ``dds_top``      +22.5      75.8   -53.3     fails   +65.9    scan budget derived from the path, or repeaters
Same, budget scaled to 183.3 ps                                    ``dds_top``      +22.5      59.1   -36.6     fails   +65.9    scan budget derived from the path, or repeaters
Same, the grade's 140 ps budget                                    ``dds_top``      +22.5      15.8   +6.7      passes  +65.9
Scan outputs of the top's own chains                               ``dds_top``      no path                             no path
Crossings, ``core_clk`` to ``fabric_clk``                          ``dds_top``      +512.6     75.8   +436.8    passes  none
Crossings, ``fabric_clk`` to ``core_clk``                          ``dds_top``      +587.7     75.8   +511.9    passes  none
``ahb_hresetn`` to its core synchronizer                           ``dds_top``      +475.1     75.8   +399.3    passes  none
``core_rst_n`` to the fabric synchronizer                          ``dds_top``      +219.0     75.8   +143.2    passes  none
``core_rst_n`` to the core synchronizer                            ``dds_top``      +213.9     75.8   +138.1    passes  none
Core ready crossing, 416 ps                                        ``dds_top``      +704.6     493.0  +211.6    passes  none
Registers and clock gates, ``fabric_clk``                          ``dds_top``      +1380.6    0      +1380.6   passes  +9.9
AHB inputs                                                         ``dds_top``      +1223.0    0      +1223.0   passes  +13.1
AHB outputs                                                        ``dds_top``      +1125.9    0      +1125.9   passes  +89.6
Scan inputs, chains 6 and 7 (``fabric_clk``)                       ``dds_top``      +3238.4    0      +3238.4   passes  +115.6
Horner product trees                                               ``dds_channel``  +98.2      75.8   +22.4     passes  +13.4
Horner sums, sign and rounding                                     ``dds_channel``  +101.7     75.8   +25.9     passes  +13.0
Accumulator remainder (restoring division)                         ``dds_channel``  +102.6     75.8   +26.8     passes  +13.8
Accumulator lane offsets                                           ``dds_channel``  +116.0     75.8   +40.2     passes  +15.0
Accumulator phase and residue loop                                 ``dds_channel``  +126.7     75.8   +50.9     passes  +15.3
Lane phase generator                                               ``dds_channel``  +140.4     75.8   +64.6     passes  +14.9
Lane SRAM read (estimate)                                          ``dds_channel``  +150.0     75.8   +74.2     passes  +165.5
Lane SRAM address and write data (estimate)                        ``dds_channel``  +288.8     75.8   +213.0    passes  +13.4
Other registers and clock gates                                    ``dds_channel``  +214.7     75.8   +138.9    passes  +14.6
Input ports, 450 ps                                                ``dds_channel``  +151.0     75.8   +75.2     passes  +18.7
``scan_in`` ports, 450 ps                                          ``dds_channel``  +210.1     75.8   +134.3    passes  +19.8
Output ports, 450 ps                                               ``dds_channel``  +270.8     75.8   +195.0    passes  +29.3
``scan_out`` ports                                                 ``dds_channel``  no path                             no path
Partition internal, four copies                                    flat             +98.2      75.8   +22.4     passes  +13.0
Top to partition                                                   flat             +313.1     75.8   +237.3    passes  +63.0
Partition to top                                                   flat             +578.3     75.8   +502.5    passes  +18.3
Scan ports to partition, 200 ps kept                               flat             +89.7      75.8   +13.9     passes  +35.5
Same, budget scaled to 183.3 ps                                    flat             +89.7      59.1   +30.6     passes  +35.5
Same, the grade's 140 ps budget                                    flat             +89.7      15.8   +73.9     passes  +35.5
=================================================================  ===============  =========  =====  ========  ======  =======  ==========================================================

A class loses the period change less whatever its own budget gives back. The
budgets of the two releases give the losses below, from the exact periods of
1.1 and 1.2 GHz (909.1 and 833.3 ps).

===================================================  ==============  ==========  =====
Budget                                               Release 1.1     Grade       Loss
===================================================  ==============  ==========  =====
Register to register, partition boundary             one period      one period  75.8
Partition ports                                      450 ps          450 ps      75.8
Functional scan ports, core chains                   200 ps          140 ps      15.8
Same, if kept                                        200 ps          200 ps      75.8
Same, if scaled with the period                      200 ps          183.3 ps    59.1
Hop/sync ports                                       590 ps          541.7 ps    27.4
Sample bus ports                                     410 ps          375.8 ps    41.6
Crossing bounds                                      one period      one period  75.8
Core ready's crossing                                909 ps          416 ps      493.0
AHB ports and ``fabric_clk`` paths                   2.0 ns, 4.0 ns  unchanged   0
===================================================  ==============  ==========  =====

The constraints write the periods and bounds as 909 and 833 ps, which takes
0.2 ps more from every class that loses setup, and 0.3 ps more from the hop
ports. No result moves. Scan chains 6 and 7 run on ``fabric_clk`` and gain 60
ps under the grade's 140 ps budget, which the table does not count.

2.1 Failing classes
-------------------

The hop inputs keep +8.2 ps in release 1.1 and lose 27.4 ps, so they end at
-19.2 ps. Each has a port buffer and four hold buffers in its path (Closure
of both levels, section 3), and the 5% derate on its two clock paths of about
533 ps at SS costs it about 53 ps. The designed top clock trunk closes them
by a lower insertion delay. Each 100 ps less insertion at SS gives back about
10 ps of setup derate, and about 6 ps of hold need at FF, which is about 15
ps of hold-buffer delay at SS at the buffers' 40 to 16.5 ps ratio. The trunk
must therefore bring the mean insertion about 77 ps below the 531 ps of
release 1.1 before these inputs reach zero, and further for margin. Their
hold at FF is +15.0 ps, less than the 16.5 ps that one hold buffer gives
there, so no buffer can come out until the trunk has lowered their hold need.
Clocking the hop registers early within their allowed skew is the second
lever.

The chain outputs of ``u_channel0`` cross the die to the ``scan_out`` ports
at the east edge. The worst, ``u_channel0/scan_out[4]`` to ``scan_out[12]``,
keeps +22.5 ps against the 200 ps functional scan budget, so it uses 656.5 ps
of the 679.0 ps that the constraints' 909 ps leave. With the budget kept it
ends at -53.3 ps, and scaled to 183.3 ps at -36.6 ps. The grade's 140 ps
budget, derived from this path (the specification, section 10.3), leaves +6.7
ps. That is thin for routes that the grade's top lays out again, so repeaters
on these routes remain the lever if the placed run reads less.

``core_rst_n`` is timed from the clock arrival of the port budgets'
reference register (568.4 ps in OpenROAD, 579.3 ps in the flow's session in
release 1.1), which ``-ignore_clock_latency`` does not remove, and its own
wire and logic take 80.8 ps. It keeps the bound of one core period at the
grade, which leaves it about 200 ps of wire and logic, within the 416 ps that
the specification, section 10.5, allows the pin's path into the core's
synchronizer.

2.2 Passing classes
-------------------

Every other class passes. The narrowest are the partition's Horner product
trees (+22.4 ps), Horner sign and rounding (+25.9 ps) and accumulator
remainder path (+26.8 ps) on the 1.1 netlist. The grade's partition is
synthesized at 0.833 ns, which re-makes them. The flat scan inputs keep +13.9
ps with the 200 ps budget and +73.9 ps with the grade's. No top
register-to-register or boundary path is near its loss. The worst keep +120.0
ps (the command data into the profile SRAM of channel 0), +237.3 ps from top
to partition (the run bit of ``u_channel3``, where the other three copies
keep at least +393.3 ps in 1.1) and +502.5 ps from partition to top. The
top's own timing of the partition pins on the views reads 1.1 and 1.7 ps
below these flat figures, and passes as well. The top's own chain outputs and
the partition's ``scan_out`` ports have no functional path, because
``scan_en`` gates them.

Core ready's crossing, from ``u_core_reset.core_ready`` to
``u_ahb.u_core_ready_sync.first_stage``, takes 161.0 ps at SS with 130.1 ps
of clock-to-output, and keeps +211.6 ps against its 416 ps bound. Both paths
of ``core_rst_n`` pass the same four inverters and reach their synchronizers
80.8 ps after the pin in the flow's session, so in release 1.1 the pin's path
into the fabric side's synchronizer is no longer than its path into the
core's.

2.3 The two timers
------------------

The two timers read the output ports differently. An output budget counts
from a reference register at the mean clock arrival, which each timer picks
for itself. The flow's session takes that register's early arrival with
common-path credit as the required edge, and OpenROAD takes its late arrival.
On the scan path, the flow's session reads:

.. code-block:: text

    445.0  805.6 v u_channel0/scan_out[4] (dds_channel)
           1179.7   data arrival time
      2.7 1403.8 ^ u_slice2.channel_coef_addr[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -30.0 1373.8   clock uncertainty
     28.4 1402.2   clock reconvergence pessimism
   -200.0 1202.2   output external delay
             22.5   slack (MET)

and OpenROAD on sign-off's database reads:

.. code-block:: text

      0.9 1477.4 ^ u_hop.ack_line[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    -30.0 1447.4   clock uncertainty
      0.0 1447.4   clock reconvergence pessimism
   -200.0 1247.4   output external delay
             67.9   slack (MET)

Sign-off therefore reads the output classes about 45 ps higher
(``scan_out[12]`` +67.9, ``hop_ack`` +134.9, sample outputs +209.4 ps) and
the hop inputs 0.4 ps lower (+8.2 against +8.6 ps). The table's lower figure
is therefore the flow's for the outputs and sign-off's for the hop inputs.
With sign-off's figure the scan outputs would end at -7.9 ps with the budget
kept and pass when it is scaled.

3. Hold
=======

Hold compares launch and capture on the same clock edge, so the period does
not enter it, and every class keeps its release 1.1 hold at FF at 0.833 ns
(the table in section 2). The worst are the top's scan links in the core
reset's drain line (+9.1 ps), the fabric staging registers (+9.9 ps), the AHB
write data (+13.1 ps) and the partition's scan links (+13.0 ps). The bounded
crossings and ``core_rst_n`` have no hold check. Hold moves in the grade only
with its layout. The designed trunk lowers the hop inputs' hold need by about
6 ps at FF for each 100 ps less insertion, and the resynthesized partition
and the new top tree re-make every other figure, so the hold of every class
is measured again on the grade's layout.

4. Not projected
================

Shift mode and the TT corner were not projected, and crosstalk is not
analysed, as in release 1.1. The projection keeps the 1.1 netlists, trees and
routes, so it shows where the grade's own runs must look, not what they will
read. The rule of the specification, section 10.5, that the pin's path into
the fabric side's synchronizer is no longer than its path into the core's,
was read from the 1.1 paths (section 2.2) and must be read again from the
grade's reports.

5. Synthesis at 0.833 ns
========================

Both levels were synthesized at the grade's period by the unchanged
synthesis script, with the same 150 ps of extra setup uncertainty on
``core_clk`` above sign-off's 30 ps. The counts of the first synthesis at
commit ``9c5d380`` are compared with release 1.1's below.

=========================  ===============  ===============  ===============  ===============
Item                       Partition, 1.1   Partition, 1.2   Top, 1.1         Top, 1.2
=========================  ===============  ===============  ===============  ===============
Cells (macros included)    55,514           55,968           4,490            4,490
Flip-flops                 8,712            8,712            2,087            2,087
Buffers, inverters         25, 9,630        315, 9,349       8, 1,963         8, 1,963
RVT, LVT cells             41,209, 14,289   30,700, 25,252   3,025, 1,457     3,404, 1,078
Standard-cell area (um2)   7,626.3          7,716.2          746.0            746.0
=========================  ===============  ===============  ===============  ===============

The partition grows by 0.8% in cells and 1.2% in area, and takes 76% more
LVT cells, so it starts at 63.4% of release 1.1's outline against 63.0%.
The top's logic is the same size, since its own paths had room at 1.1.

6. Measured on the grade's layouts
===================================

The grade's first placement (``make route-dds_channel_1200
route-dds_top_1200``, at the scripts of commit ``9c5d380``) put the partition at +80.0 ps
of setup at SS and the top at -162.7 ps, with ideal clocks. The top's 66
failing endpoints were the partitions' scan ports in functional mode, whose
view arcs carry the partitions' own insertion delay while the top has no
tree yet, as in release 1.1. The clock tree stage and the repair on global
routes closed them.

The table compares each class's projection with its worst path on the
grade's routed layouts of the release 2.0 run, written by ``make
classes-1200 FLAT_SOURCE=signoff`` (the script of section 1 with no loss, on
the grade's databases, sign-off's SPEF and the grade's constraints). Slacks
are in ps, setup at SS and hold at FF.

==========================================  ==========  =========  ========
Class                                       Projected   Measured   Hold FF
==========================================  ==========  =========  ========
Hop inputs                                  -19.2       +19.5      +6.0
``hop_ack``                                 +62.2       +84.1      +31.9
Sample outputs                              +122.4      +126.6     +29.8
Top registers, ``core_clk``                 +120.0      +196.4     +6.4
Scan outputs from partitions, 140 ps        +6.7        +41.3      +83.8
Scan inputs to partition pins               +17.6       +71.3      +25.7
Top to partition pins                       +237.3      +280.4     +51.6
Partition pins to top                       +502.5      +505.2     +16.3
Core ready crossing, 416 ps                 +211.6      +255.4     none
``core_rst_n`` to the core synchronizer     +138.1      +112.9     none
Horner product trees                        +22.4       +80.9      +14.4
Horner sums, sign and rounding              +25.9       +116.7     +13.8
Accumulator remainder                       +26.8       +117.3     +14.6
Accumulator lane offsets                    +40.2       +87.7      +15.1
Partition input ports, 450 ps               +75.2       +76.3      +15.2
==========================================  ==========  =========  ========

Every class passes. The partition's internal classes gained about 50 to 90
ps over the projection, because the grade's netlist is synthesized at 0.833
ns (55,968 cells against release 1.1's 55,514, with 25,252 LVT cells
against 14,289). The hop inputs close through the early hop registers of
the grade's clock record, not through a lower insertion delay. The scan
outputs gain from the grade's 140 ps budget and from routes that the top's
repair buffers. ``core_rst_n`` keeps +112.9 ps against its one-period bound. In
sign-off's timing both of its paths reach their synchronizers 116.1 ps
after the pin, through the same buffers, so the pin reaches the fabric side's synchronizer no later than
the core's, as the specification, section 10.5, requires.
