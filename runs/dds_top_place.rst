..
   ===========================================================================
   dds_top_place.rst : placement run of the top level
   ===========================================================================

==========================
dds_top placement run
==========================

1. Design
=========

This run takes the top level ``dds_top`` from its synthesized netlist (4,186
cells, 1,964 flops, RTL of commit 9a6a505) through floorplan, supply grid,
scan insertion and placement, and times the result at SS (0.63 V, 100 C) with
the functional constraints and ideal clocks. It is made by
``make place-dds_top`` (rules in ``flow/dds_top/top.mk``) on four threads.

The partition ``dds_channel`` had no views yet. Its abstract is the
placeholder written from the partition's floorplan of the same day (206.928 x
117.720 um, pins on M5 along the south edge, supply straps on M6), and its
timing is the budget view of its ports (450 ps outside the partition on every
port). Every figure below rests on these two stand-ins.

2. Floorplan
============

The outline follows from the partition's size. The die is four partitions,
three 12 um channels and two 2.16 um margins wide. It is as tall as a
partition, the 92.34 um spine (342 rows) and two margins. The spine holds the
84 um profile SRAM, 4.32 um below it for the three rows of alignment
registers and the SRAM halo, and 4.02 um above it under the partitions.

The resulting sizes are listed below.

================================  ==============================================================
Item                              Value
================================  ==============================================================
Die                               868.050 x 214.380 um (4.05 : 1)
Core                              863.730 x 210.060 um
Partition step                    218.928 um (channel 12.000 um)
Partitions, south-west corners    (2.160, 94.500), (221.088, 94.500), (440.016, 94.500),
                                  (658.944, 94.500)
Profile SRAMs                     (97.254, 6.480) MY, (316.170, 6.480) MY, (535.140, 6.480) R0,
                                  (754.056, 6.480) R0
Rows                              spine only, none under the partitions or in the channels
Supply                            M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 0.544 um at
                                  10.8 um, M8 1.6 um at 10.8 um, M9 1.6 um at 21.6 um, pins on M9
================================  ==============================================================

The SRAM pins face the centre of the spine. Both supply nets pass
``check_power_grid`` (every shape connected, the partitions' M6 straps
included).

3. Results
==========

The cell counts and areas after placement are given below. Utilization
counts cells, taps and macros over the core, so the partitions dominate it.

================================  ==============
Figure                            Value
================================  ==============
Standard cells (no taps)          6,166
Taps and end caps                 7,863
Standard-cell area                1,240.9 um2
Macro area                        103,056.2 um2
Utilization                       57.5 %
Cell density in the spine rows    8.8 %
Largest legalization move         11.1 um
================================  ==============

The placed timing at SS is listed below by the clock that captures. The
crossings bounded by ``set_max_delay`` form their own group.

============  ==================  ============  =========
Group         Worst slack (ps)    TNS (ps)      Failing
============  ==================  ============  =========
core_clk      -461.5              -26,652.8     102
fabric_clk    +1045.2             0             0
max_delay     +13.3               0             0
============  ==================  ============  =========

Of the 102 failing core endpoints, 96 are scan paths through the top to the
partitions (48 ``scan_out`` ports and 16 ``scan_in`` pins of each of
``u_channel0`` to ``u_channel2``, TNS -26,452.9 ps, worst -461.5 ps at
``u_channel1/scan_in[15]``). The other six are the profile SRAM address of
slices 2 and 3 (TNS -198.9 ps, worst -56.0 ps at
``u_slice3.ram_address[1]``). The port paths meet with room, as below.

====================================  ==========
Path                                  Slack (ps)
====================================  ==========
``hop_strobe`` to its pin register    +216.0
``hop_profile`` to its pin registers  +244.8
``hop_ack`` register to the port      +143.0
``mix*`` registers to the ports       +152.7
``ahb_hrdata`` to the ports           +1045.2
Partition samples to ``mix_valid``    +287.8
====================================  ==========

The chains are listed below. The core takes six chains and the fabric domain
two, in proportion to their 1,587 and 377 flops.

=========  ===========  ======  ==============================
Chains     Clock        Flops   Lengths
=========  ===========  ======  ==============================
0 to 5     core_clk     1,587   264 to 265
6 and 7    fabric_clk   377     188 to 189
8 to 71    partitions   -       wire from the port to the pin
=========  ===========  ======  ==============================

The stage times and the peak memory of the placement are given below.

==========  ========
Stage       Wall (s)
==========  ========
floorplan   0.9
pdn         1.4
place       6.4 (550 MB)
==========  ========

``make check-floorplan-dds_top`` passes all 17 checks, and
``make test-floorplan-dds_top`` fails a spoiled copy of the DEF on exactly the
seven checks that its changes break. The picture is
``runs/dds_top_placed.png``.

4. Cause and fix
================

Chains stitched in bands across the spine, the partition's way, began and
ended at the south edge of each band, up to 800 um from the scan pins on the
east edge. With the functional scan budget of 200 ps at the ports, those end
wires failed. The chains are now dealt in turn from one path that leaves the
east edge along the lower half of each domain's flops and comes back along
the upper half, so that every chain starts and ends at the east edge and its
neighbours lie a few flops apart.

The alignment registers were fixed at their pins only for global placement,
and legalization then pushed some of them out of the south rows. They now
stay fixed until the other cells are legal.

The effect of both changes is shown below. The timing was taken on the first
netlist of the RTL, with a partition of 195.696 x 111.240 um and no timing
view of it. The register count comes from the development netlist before it.

========================================  ====================  ==========
Figure                                    Before                After
========================================  ====================  ==========
core_clk WNS (ps)                         -279.1                0
core_clk TNS (ps)                         -555.3                0
core_clk failing endpoints                3                     0
Alignment registers off the south rows    52 of 1,028           0
========================================  ====================  ==========

5. Open points
==============

The scan paths to and from the partitions cannot meet the functional budgets
from the east edge. The partition keeps 450 ps of the period outside itself
and the top's ports take 200 ps, which leaves about 230 ps for up to 700 um of
spine wire. A setup repair in a scratch session left all 96 endpoints
failing. Either these paths get a budget of their own in functional mode,
where ``scan_en`` is held at 0, or the scan pins of the partitions move
nearer to them.

Synthesis shares one address multiplexer (``hop_read`` between the hop index
and the profile index) among the four slices, so its output crosses the
spine in one cycle. A setup repair in a scratch session closed these six
endpoints (worst +0.3 ps), which leaves no margin for the clock tree.

Not judged in this run: hold (SS only, with ideal clocks), the clock tree,
routing, IR drop and the real partition views. The early sign-off run on this
DEF passed the tap rule and the exceptions, and failed ``sdc`` and
``constrained`` on items outside the layout (no port budget for the scan
ports in the configuration, and the partitions' scan inputs cut while they
have no Liberty).
