..
   ===========================================================================
   dds_channel_route.rst : clock tree, routing and sign-off of the channel
   ===========================================================================

==========================================
dds_channel clock tree and routing runs
==========================================

1. Design
=========

These runs take the placed partition ``dds_channel`` (55,498 synthesized
cells, 8,712 scan flops in 16 chains, 16 lane SRAMs) through the clock tree,
timing repair, routing, GDS and the timing views of the top. They are made by
``make route-dds_channel``, ``make gds-dds_channel`` and ``make
views-dds_channel`` on eight threads, with the rules in ``flow/flow.mk``.

From the clock tree on, every stage loads SS and FF as two timing corners, and
the SRAM's typical view serves in both. Setup is repaired with 10 ps and hold
with 15 ps of margin. The flow times ``scan_en`` as free, so that hold repair
also sees the shift paths into the SI pins, and its own setup is left to the
shift mode at sign-off (10 ns).

2. Flow
=======

The stages and their settings are listed below.

==========  ==================================================================
Stage       Steps
==========  ==================================================================
cts         buffers on every switching port, tree of ``core_clk`` from the
            south pin in LVT buffers (``-max_skew 30``), port budgets read
            again at the tree's mean arrival, setup and hold repair at SS and
            FF, detailed placement
route       global route (a quarter of M2 to M6 held back), repair on global
            routes, detailed route on M2 to M6, fillers, ``global_connect``,
            database and DEF written, then extraction and timing
gds         routed DEF merged with the platform's RVT and LVT cell GDS by
            ``flow/dds_channel/gds.py``, SRAMs kept as empty cells
views       one session a corner (SS, TT, FF) on the routed design with its
            own extraction, Liberty from a copy of the SDC without
            ``set_driving_cell``, abstract LEF from the SS session
==========  ==================================================================

Each SRAM clock pin leaves ``core_clk`` while the tree is built, and then gets
a BUFx4 of its own on the net two levels above the nearest ungated leaf
buffer. The SRAMs are so clocked about one level ahead of the registers
around them, on the register tree.

3. Results
==========

The figures after each step are given below. Slacks are in ps, setup at SS
and hold at FF, from placement estimates up to the tree, global routes for
the route rows and extracted wires for the last row.

==============================  ==============  ==============  ============
Step                            Setup WNS/TNS   Hold WNS/TNS    Hold buffers
==============================  ==============  ==============  ============
Placement, ideal clocks         +105.7 / 0      -9.6 (SS)       0
Tree built, before repair       +82.9 / 0       -25.0 / -6,639  0
Tree, repaired                  +78.3 / 0       +15.0 / 0       1,868
Global route                    +79.2 / 0       +13.0 / 0       1,868
Global route, repaired          +79.3 / 0       +15.0 / 0       1,972
Detailed route, extracted       +85.6 / 0       +12.2 / 0       1,972
==============================  ==============  ==============  ============

Of the 1,972 hold buffers (1,408 BUFx2 and 564 BUFx4), the chains end at 733
SRAM inputs (719 of them ``wd_in``), 384 SI pins, 206 D pins and 239 inputs
of other gates and buffers. The tree and the routes are described below.

================================  ============================================
Figure                            Value
================================  ============================================
Clock buffers                     283 (204 BUFx8, 48 BUFx12f, 31 BUFx6f, LVT)
                                  and 16 SRAM clock buffers (BUFx4, LVT)
Port buffers                      220 inputs and 274 outputs (BUFx3, LVT)
Tree at SS, as built              latency 213.4 to 226.2 ps, skew 12.8 ps,
                                  largest slew at a register 46.0 ps
Global route overflow             13,361 tracks on 2,391 gcell edges in the
                                  first routes, none at the end
Layer use after global route      M2 13.2%, M3 28.3%, M4 20.3%, M5 19.9%,
                                  M6 11.8%, tightest gcell 94%
Router violations                 0, no net without wire
Fillers                           238,309
Cell area (no fill)               8,639.7 um2
Wire length                       256,110 um
================================  ============================================

The stage times and peaks are listed below.

==========  ==========  ===========
Stage       Wall time   Peak memory
==========  ==========  ===========
floorplan   2.3 s       239 MB
place       18.6 s      631 MB
cts         20.6 s      922 MB
route       29.9 s      1,443 MB
gds         23.3 s      383 MB
views       6 to 7 s    670 MB
            a corner
==========  ==========  ===========

The detailed route took 12.2 s of the route stage. With other runs on the
machine, cts took up to 36 s. Every stage gives the same DEF when run again.

4. Cause and fix
================

4.1 The scan enable
-------------------

Once ``scan_en`` left its case analysis, setup failed by 1,471 ps at the SE
pins of ``g_lane[5].u_lane.write_data_e1``. The enable reaches them through
14 BUFx3 and BUFx5 in series, which the placement's ``repair_design -
case_ports`` built for slew alone::

   450.0  680.2 ^ input external delay
   ...
   135.4 2462.5 ^ load_slew1533/Y (BUFx5_ASAP7_75t_R)
   19.0 2481.5 ^ g_lane[5].u_lane.write_data_e1[19]$_DFF_P_/SE

The enable switches only in the shift mode, whose period is 10 ns. The flow
therefore gives ``scan_en`` a setup false path of its own and keeps its hold
checks. Sign-off times the shift mode at +7.73 ns of setup slack at SS.

4.2 The SRAM clocks
-------------------

Left to the tree builder, each SRAM was a sink of a leaf buffer and was
clocked at 144 ps at FF, 28 ps after the write registers behind the lane's
clock gate, so that its inputs missed hold by 11.8 ps before repair. Hanging
the bare SRAM clock pins on the net above the nearest leaf buffer made things
worse. Two pins of 25 fF and their wires loaded a BUFx8 of the fifth level to
136 fF (236 ps of slew), which delayed that whole branch::

   11  135.7  236.4   96.3  243.1 ^ clkbuf_5_24__f_core_clk/Y (BUFx8_ASAP7_75t_L)

Setup fell to -1.1 ps at SS, the SRAMs arrived at 219 ps at FF against 117
ps for their write registers, and hold repair added 5,092 buffers. With a
BUFx4 of its own on the net two levels above the leaf, each SRAM arrives
about one level ahead of its registers and loads the tree by one buffer
input. The figures of the three ways are compared below, on the netlist
before the last synthesis.

==========================================  ============  ============
SRAM clock                                  Setup at SS   Hold buffers
==========================================  ============  ============
Sink of a leaf buffer (tree builder)        +71.6         not repaired
Bare pin on the net above the leaf          -1.1          5,092
Own BUFx4 two levels above the leaf         +69.7         1,786
==========================================  ============  ============

4.3 The SRAM abutments
----------------------

The first detailed route ended with 26 violations, all at SRAM edges on M4,
and warned that eight pins could be reached only too near a blockage::

   [WARNING DRT-9934] 8 pins can be entered only through a routing blockage
   or too near one (first: g_lane\[0\].u_lane.u_sine_table.u_macro/rd_out[0]).
   [WARNING DRT-9910] 26 violations are left after 11 rounds; this layout does
   not close.

Back-to-back columns of neighbouring pairs stood 20 nm apart, and each
cosine SRAM abutted the sine SRAM above it, whose ``rd_out[0]`` lies 48 nm
above its lower edge. M4 wants 72 nm from wide metal, and the obstructions
count as wide. The floorplan now keeps back-to-back columns four sites
(0.216 um) apart and the cosine SRAM three M4 tracks (0.144 um) lower, which
keeps its pins on the track grid. The floorplan check follows the new
stacking. The same run also stopped at the fillers (DPL-0050, no filler for
the LVT implant), so the LVT fillers were added. The next route ended with
no violation.

4.4 Extracted timing
--------------------

The first timing after extraction repeated the global-route figures, since
laypnr keeps its estimates until a SPEF is read (LPN-0014). The stage now
writes the SPEF and reads it for each corner. Hold at FF then fell from
+15.0 to +12.2 ps, and sign-off reads +11.8 ps.

5. Sign-off
===========

The whole run on the routed DEF and the merged GDS took 19.9 minutes, with
38 GB free at its start. Its timing figures are given below, in ps.

======================  =========  =========  =========
Figure                  SS         TT         FF
======================  =========  =========  =========
Setup slack, func       +92.1      +269.1     +314.5
Hold slack, func        +34.5      +21.6      +11.8
Mean clock arrival      197.0      145.9      117.1
======================  =========  =========  =========

Clock skew is 18.3 ps, the registers at the ports lie within 7.4 ps of the
mean arrival, and the clock slew at TT is 32.6 ps. Routing, DRC (51 of 252
windows), LVS, placement, grid, macros, equivalence, RTL and the timing
checks pass. The run fails only where the bench runs the routed netlist. The
bench holds ``scan_out`` at 0 as the RTL ties it, while in layout each chain
ends there, so every gate-level run of the final netlist fails at cycle 2,
and power and IR drop have no workload. These items and the missing row of
``runs/signoff.csv`` are listed in ``signoff/pending``.

6. Open points
==============

Power, IR drop and the gate-level runs on the routed netlist are not judged
until the bench compares ``scan_out`` only where the RTL drives it. The
SRAMs are empty cells in the GDS, as no layout of ``fakeram7_128x64``
exists, and the deck checked only their pins. The timing views were not
compared with flat timing at the top. In sessions with both corners loaded,
the FF arcs A to Y of XOR2x2, XNOR2x1 and XNOR2x2 differ from the SS
library's (STA-1122), so the flow's FF hold may differ slightly from the
one-corner view, which agreed here within 0.4 ps. The platform has no
antenna rules, so ``check_antennas`` judged nothing.
