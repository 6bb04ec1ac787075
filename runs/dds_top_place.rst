..
   ===========================================================================
   dds_top_place.rst : placement run of the top level
   ===========================================================================

==========================
dds_top placement run
==========================

1. Design
=========

This run takes the top level ``dds_top`` from its synthesized netlist (4,228
standard cells, 1,966 flops, 8 clock gates, top RTL of commit 9a6a505)
through floorplan, supply grid, scan insertion and placement. The result is
timed at SS (0.63 V, 100 C) with the functional constraints and ideal clocks.
It is made by ``make place-dds_top`` (rules in ``flow/dds_top/top.mk``) on
four threads.

The partition ``dds_channel`` had no views yet. Its abstract is the
placeholder written from the partition's floorplan of the same day (201.960 x
113.400 um, pins on M5 along the south edge, supply straps on M6), and its
timing is the budget view of its ports (450 ps outside the partition on every
port but the scan inputs, which it leaves without arcs). Every figure below
rests on these two stand-ins.

2. Floorplan
============

The outline follows from the partition's size. The die is four partitions,
three channels and two 2.16 um margins wide. It is as tall as a partition,
the 92.34 um spine (342 rows) and two margins. The partitions step by 12 um
more than their width, rounded up to the 48 nm pitch of M5 on which their
pins lie, so the channels are 12.024 um wide. The spine holds the 84 um
profile SRAM, 4.32 um below it for the three rows of alignment registers and
the SRAM halo, and 4.02 um above it under the partitions.

The resulting sizes are listed below.

================================  ==============================================================
Item                              Value
================================  ==============================================================
Die                               848.232 x 210.060 um (4.04 : 1)
Core                              843.912 x 205.740 um
Partition step                    213.984 um (channel 12.024 um)
Partitions, south-west corners    (2.160, 94.500), (216.144, 94.500), (430.128, 94.500),
                                  (644.112, 94.500)
Profile SRAMs                     (94.770, 6.480) MY, (308.772, 6.480) MY, (522.774, 6.480) R0,
                                  (736.722, 6.480) R0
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
Standard cells (no taps)          5,821
Taps and end caps                 7,858
Standard-cell area                1,219.3 um2
Macro area                        97,227.0 um2
Utilization                       56.7 %
Cell density in the spine rows    9.0 %
Largest legalization move         11.2 um
================================  ==============

The placed timing at SS is listed below by the clock that captures. The
crossings bounded by ``set_max_delay`` form their own group. No endpoint
fails.

============  ==================  ============  =========
Group         Worst slack (ps)    TNS (ps)      Failing
============  ==================  ============  =========
core_clk      +119.5              0             0
fabric_clk    +1077.9             0             0
max_delay     +404.0              0             0
============  ==================  ============  =========

The worst core path ends at ``u_slice3.ram_write``, and the next ones at the
profile SRAM address of slice 0 (+134.1 ps). The port paths are listed below.

=======================================  ==========
Path                                     Slack (ps)
=======================================  ==========
``hop_strobe`` to its pin register       +215.9
``hop_profile`` to its pin registers     +244.8
``hop_ack`` register to the port         +144.0
``mix*`` registers to the ports          +154.9
Registers to ``ahb_hrdata``              +1077.9
Top registers to the partitions' inputs  +170.2
Partition samples to ``mix_valid``       +290.4
=======================================  ==========

The top's chains are listed below. The core takes six chains and the fabric
domain two, in proportion to their 1,589 and 377 flops. Chains 8 to 71 pass
the top as wire between the port and the partition's pin.

=========  ===========  ======  ============
Chains     Clock        Flops   Lengths
=========  ===========  ======  ============
0 to 5     core_clk     1,589   264 to 265
6 and 7    fabric_clk   377     188 to 189
=========  ===========  ======  ============

The stage times and the peak memory of the placement are given below.

==========  ======================
Stage       Wall time
==========  ======================
floorplan   0.9 s
pdn         1.6 s
place       7.5 s (550 MB peak)
==========  ======================

``make check-floorplan-dds_top`` passes all 17 checks, and
``make test-floorplan-dds_top`` fails a spoiled copy of the DEF on exactly the
seven checks that its changes break. The picture
(``runs/dds_top_placed.png``) was drawn by ``make picture-dds_top`` at 0.14 um
a pixel, the coarsest at which cells still show, and scaled down to 1800
pixels wide.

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

The partitions' scan inputs are not timed here, because the budget view has
no arcs on them and the functional constraints cut the setup at
``scan_out``. Their wires, repaired for slew only, reach ``u_channel0`` at
1,254.8 ps after the clock and ``u_channel3`` at 335.8 ps, the 200 ps port
delay included. Once the partition's own view times those pins against its
input budget of 450 ps, chains 8 to 55 are likely to fail in functional mode
(250 ps are left for the wire) unless those paths are cut there too or get a
budget of their own.

An earlier netlist shared one profile address multiplexer among the four
slices and missed by 56 ps on slices 2 and 3. A setup repair in a scratch
session closed it (worst +0.3 ps). The present netlist meets with 119.5 ps.

The early sign-off run on this DEF passed all five of its checks (lock,
placement taps, exceptions, constrained, sdc), the best verdict it gives
(SIGNOFF PARTIAL). It could not judge paths at the partitions, which have no
Liberty there yet. Not judged in this run at all: hold (SS only, with ideal
clocks), the clock tree, routing, IR drop and the real partition views.
