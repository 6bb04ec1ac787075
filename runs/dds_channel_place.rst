..
   ===========================================================================
   dds_channel_place.rst : placement run of the channel partition
   ===========================================================================

==============================
dds_channel placement run
==============================

1. Design
=========

This run takes the partition ``dds_channel`` from its synthesized netlist
(55,233 standard cells, 8,712 of them registers, and 16 lane SRAMs) through floorplan, supply grid,
scan insertion and placement. It is made by ``make place-dds_channel`` (rules
in ``flow/flow.mk``) on eight threads. The result is timed at SS (0.63 V,
100 C) with the functional constraints, 5% on-chip variation, ideal clocks
and wires estimated from the placement.

The netlist is the synthesis of the channel RTL as it stood in the working
tree, before that RTL was committed. Earlier netlists of the RTL went through
the same floorplan rules, and the first of them is compared in section 4.

2. Floorplan
============

The core holds the netlist's standard cells, each flop counted at the size of
its scan twin, and the SRAMs at 63% utilization, with a width of 1.8 times the
height. The width is rounded to four sites, and the row count is chosen so
that the core's north edge, against which the SRAMs stand, lies on the M4
track grid.

The lanes form four mirrored pairs. The even lane of a pair is placed MY with
its pins to the east, the odd lane R0 with its pins to the west, and the two
face a shared pin strip. Neighbouring pairs stand back to back, and lanes 0
and 7 are flush with the core's sides. Each column holds its sine SRAM above
its cosine SRAM, both against the north edge. The lane of an SRAM is read
from its instance name.

The resulting sizes are listed below.

================================  ==============================================================
Item                              Value
================================  ==============================================================
Die                               202.176 x 113.400 um
Core                              200.016 x 111.240 um (1.80 : 1), margin 1.08 um
Cells with scan flops, SRAMs      8,219 um2 and 5,778 um2
Start utilization                 62.9 % (63.3 % with the taps)
Pair pitch                        50.004 um
Pin strip between a pair          16.56 um, rows 12.56 um wide inside the halos
SRAM halo                         2.0 um (no rows)
Rows                              916 after the cuts, 672 of them under 14 um, each with a tap
Taps                              2,816 (taps every 25 um and tap end caps)
Pins                              496 on M5 along the south edge
Supply                            M1 and M2 rails, M5 and M6 straps at 5.4 um, M5 straps at
                                  2.16 um over each SRAM joined to its M4 rails, pins on M6
================================  ==============================================================

Each lane's 32 sample pins lie in bit order under its own column. The
profile, coefficient, control and clock pins sit at the centre, with
``scan_en`` and ``scan_in`` to their west and ``scan_out`` to their east. Both
supply nets pass ``check_power_grid``.

3. Results
==========

The cell counts and areas after placement are given below. Utilization
counts cells, taps and macros over the core.

================================  ==============
Figure                            Value
================================  ==============
Standard cells (no taps)          57,302
Standard-cell area                8,476.8 um2
Utilization                       64.1 %
Placement target density          0.62
Largest legalization move         18.2 um
Scan chains                       16 of 544 or 545 flops
================================  ==============

No endpoint fails setup. The worst paths are listed below with their
pipeline stages. Logic and wire are the delays of the path, and the wire
share is small on all of them.

==================================================  ===========  ==========  =========  =========
Path                                                Stages       Slack (ps)  Logic      Wire
==================================================  ===========  ==========  =========  =========
``g_lane[6]`` cosine ``x_e9`` to ``u_s2_product``   E9 to E10    +16.7       676.9      18.1
``g_lane[7]`` sine ``s2_e9`` to ``u_s2_product``    E9 to E10    +17.3       661.5      31.0
``g_lane[7]`` cosine ``u_c3_product`` to ``s1_e7``  E6 to E7     +24.5       711.3      15.8
SRAM read to ``u_c3_product`` (lane 4 sine)         E5 to E6     +93.5       ..         ..
Address and write registers to the SRAMs            E4 to E5     +202.6      ..         ..
Scan outputs                                        ..           +187.4      ..         ..
==================================================  ===========  ==========  =========  =========

These lines are taken from ``reports/place.timing``::

   tns max 0.0
   wns max 0.0
   worst slack max 16.7
   worst slack min -7.6

Hold fails at 108 endpoints (TNS -422 ps) with ideal clocks. Every one is a
path from an input port, whose minimum delay is 0 ps, to its register next to
the pin: 106 at D pins (``coef_data``, ``prof_num``, ``prof_mod`` and a few
more) and 2 at scan inputs. The SRAM inputs meet hold with 61.6 ps.

The congestion estimate routes a copy of the placed design. It reports::

   The design will route. The tightest area, (33.1, 86.6) (35.3, 88.9) um,
   asks for 105% of what detailed routing fills with ease; 0% of the die
   asks for over 100%

That spot lies in the pin strip of lanes 0 and 1, where the cosine SRAMs'
address pins meet the sine SRAMs' read pins. The placer's own estimate puts
the top 5% of the die at 0.52 of the horizontal and 0.70 of the vertical
capacity.

The stage times are given below.

==========  ======================
Stage       Wall time
==========  ======================
floorplan   2.5 s (243 MB peak)
place       16.0 s (604 MB peak)
==========  ======================

``make check-floorplan-dds_channel`` passes all 16 of its checks, and
``make test-floorplan`` fails the bad case of ``tests/cases/floorplan`` on
exactly the eight checks that it breaks. The chain lists are in
``build/dds_channel/scan_chains.json``, in shift order. Every link from a
scan output (QN) to the next scan input is direct, so each flop inverts the
shifted data once.

The early sign-off run on the placed DEF passes all five of its checks (lock,
taps, exceptions, constrained, sdc), the best verdict it gives (SIGNOFF
PARTIAL).

4. Cause and fix
================

The worst paths are set by logic, not by the floorplan. Wire is 15 to 33 ps
of each, against about 700 ps of gates, so no move of the SRAMs, pins or
strips would gain more than a few picoseconds. The floorplan was left as
first built. The two long stages are the products of the Horner evaluation:
``s2 * x`` from E9 to E10 (660 to 680 ps of logic) and ``c3 * x_high`` with
the add of ``c2`` from E6 to E7 (about 710 ps). They leave 17 to 25 ps before
the clock tree, its skew and the timing repair.

The first netlist of the RTL missed on the E7 to E8 product. The present RTL,
whose Horner products are carry-save stages, met on the same floorplan rules.
The figures of both runs are compared below.

========================================  ====================  ==========
Figure                                    First netlist         Present
========================================  ====================  ==========
Standard cells in the netlist             46,709                55,233
Scan flops                                8,677                 8,712
Core area                                 21,110.9 um2          22,249.8 um2
Worst setup slack (ps)                    -7.3                  +16.7
Setup TNS (ps)                            -16.9                 0
Worst path                                E7 to E8              E9 to E10
========================================  ====================  ==========

A ``-cut_pitch`` on the M5 to M6 connection was dropped from the grid. The
via rule of V5 already spaces the cuts by 0.308 um in one direction, so the
given pitch was ignored with a warning on every grid. The partition has no
V6, to which the spacing limit of the sign-off deck applies.

5. Open points
==============

Not judged in this run: hold with a clock tree, the FF corner, the shift mode
(only the functional constraints were read), routing, IR drop and power. The
fakeram inputs need 50 ps of hold at every corner, which the strips must take
as buffers once the tree is built. The 12.56 um rows of the strips hold the
address and write registers today; their room for hold buffers is not yet
known.

The via spacing of the grid (V4 and V5 cuts 34 nm apart, against 33 nm in the
deck) was read from the DEF, not checked by a DRC run. No register of the
partition is a synchronizer, so the rule that no chain ends on a first stage
is met without a case to test it. The chains were not shifted in simulation.
