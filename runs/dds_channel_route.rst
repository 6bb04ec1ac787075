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
cts         an AND with ``scan_en`` at the tail of each chain, buffers on
            every switching port, tree of ``core_clk`` from the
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

The figures after each step of the last run are given below. Slacks are in
ps, setup at SS and hold at FF, from placement estimates up to the tree,
global routes for the route rows and extracted wires for the last row.

==============================  ==============  ==============  ============
Step                            Setup WNS/TNS   Hold WNS/TNS    Hold buffers
==============================  ==============  ==============  ============
Placement, ideal clocks         +105.7 / 0      -9.6 (SS)       0
Tree built, before repair       +83.3 / 0       -26.3 / -3,815  0
Tree, repaired                  +82.6 / 0       +15.0 / 0       1,570
Global route                    +83.9 / 0       +6.4 / 0        1,570
Global route, repaired          +83.9 / 0       +15.0 / 0       1,715
Detailed route, extracted       +93.8 / 0       +13.5 / 0       1,715
==============================  ==============  ==============  ============

Of the 1,715 hold buffers (1,301 BUFx2 and 414 BUFx4), the chains end at 658
SRAM inputs (650 of them ``wd_in``), 409 SI pins, 222 D pins and 257 inputs
of other gates and buffers. The tree and the routes are described below.

================================  ============================================
Figure                            Value
================================  ============================================
Clock buffers                     286 (209 BUFx8, 59 BUFx12f, 18 BUFx6f, LVT)
                                  and 16 SRAM clock buffers (BUFx4, LVT)
Port buffers                      221 inputs and 274 outputs (BUFx3, LVT)
Tree at SS, as built              latency 218.5 to 231.1 ps, skew 12.6 ps,
                                  largest slew at a register 45.1 ps
Global route overflow             13,974 tracks on 2,280 gcell edges in the
                                  first routes, none at the end
Layer use after global route      M2 13.2%, M3 28.2%, M4 20.3%, M5 19.9%,
                                  M6 11.8%, tightest gcell 93%
Router violations                 0, no net without wire
Fillers                           239,017
================================  ============================================

The stage times and peaks are listed below.

==========  ==========  ===========
Stage       Wall time   Peak memory
==========  ==========  ===========
floorplan   2.3 s       239 MB
place       18.6 s      631 MB
cts         22.6 s      909 MB
route       23.0 s      1,439 MB
gds         23.3 s      383 MB
views       9 to 10 s   670 MB
            a corner
==========  ==========  ===========

The detailed route took 9.8 s of the route stage. With other runs on the
machine, cts took up to 36 s. Every stage gives the same DEF when run again
from the same inputs.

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
the layout tool keeps its estimates until a SPEF is read. The stage now
writes the SPEF and reads it for each corner. Hold at FF then fell from
+15.0 to +12.2 ps, and sign-off reads +11.8 ps.

4.5 The scan outputs
--------------------

The first whole sign-off failed every gate-level run of the routed netlist
at its first check of ``scan_out``, and power and IR drop had no workload::

   fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL,
   after: cycle 2: scan_out expected 0000 got ff7f

In layout each chain ends at its ``scan_out`` through a buffer, while the
RTL ties the port low and the bench checks it. The interface specification
(*Dunefield-DDS interface*, section 1) now gates every chain output by
``scan_en``. The tree stage therefore replaces each tail buffer by an AND2
of the chain's tail and ``scan_en``, before the port buffers go in. The
route was repeated from the tree, and its figures are compared below.

==============================  ==============  ==============
Figure                          Tail buffer     Tail AND2
==============================  ==============  ==============
Setup at SS, extracted (ps)     +85.6           +93.8
Hold at FF, extracted (ps)      +12.2           +13.5
Hold buffers                    1,972           1,715
Router violations               0               0
==============================  ==============  ==============

The 16 chains still shift in simulation (``make scan-shift-dds_channel``),
and the routed netlist is still proved equal to the RTL with ``scan_en`` at 0
(``make equiv-dds_channel``).

5. Sign-off
===========

The whole run on the routed DEF and the merged GDS passes every check that
applies (SIGNOFF PASS, 28 checks). It took 16.8 minutes, with 45 GB free at
its start and at most 22 GB in use on the machine. It was made with
``--record``, which wrote the partition's row of ``runs/signoff.csv``. Its
timing figures are given below, in ps.

======================  =========  =========  =========
Figure                  SS         TT         FF
======================  =========  =========  =========
Setup slack, func       +98.2      +245.2     +291.4
Hold slack, func        +37.5      +23.0      +13.0
Mean clock arrival      199.8      148.5      119.9
======================  =========  =========  =========

Clock skew is 18.7 ps, the registers at the ports lie within 5.4 ps of the
mean arrival, and the clock slew at TT is 32.4 ps. The workload draws
116.7 mW, 89.6 mW of it in the SRAMs, and the static drop is 1.11% (7.7 mV)
against the limit of 1.5%. The router's checker and the DRC deck (51 of 252
windows) find no violation, and LVS traces every pin and port.

The first whole run, before the scan outputs were gated, failed the
gate-level runs, power, IR drop and the record, as told in section 4.5. The
excerpts of all runs are in ``runs/dds_channel_signoff.txt``.

6. Open points
==============

The SRAMs are empty cells in the GDS, as no layout of ``fakeram7_128x64``
exists, so the deck and LVS checked only their pins, and their power is the
configured 2.5 mW each on top of Liberty's. The timing views were not
compared with flat timing at the top, where hold inside a block can read a
few picoseconds worse. In sessions with both corners loaded, the FF arcs A
to Y of XOR2x2, XNOR2x1 and XNOR2x2 differ from the SS library's (STA-1122),
so the flow's FF hold may differ slightly from a one-corner session. Here
the two agreed within 0.5 ps. The platform has no antenna rules and no
diode cell, so ``check_antennas`` judged nothing and no repair was run.

7. Release layout
=================

The release run (commit ``32f1e49``) rebuilt this layout from an empty
build with the same figures. The ten worst setup and hold paths of each
mode at SS and FF, with their classes and causes, are in ``closure.rst``,
sections 2 and 5.
