..
   ===========================================================================
   channel_width.rst : routing channels of every top, releases 1.2 and 2.3
   ===========================================================================

==================================================
Routing channel width in every top (1.2 and 2.3)
==================================================

1. Cause
========

The top's floorplan (``flow/dds_top/floorplan.tcl``) steps the four
partitions by their width plus 12 um, rounded to the 48 nm pitch of M5, on
which the partitions' pins lie, so that those pins land on the top's
tracks. Releases 1.0 to 2.2 rounded the step up. The partition is
202.392 um wide, which is 4,216.5 pitches, so the step came out at
214.416 um and every channel at 12.024 um, 0.024 um above the
specification's bound of at most 12 um (the specification, section 7). The
placement record of release 1.0 gives this figure (``dds_top_place.rst``,
section 2).

The top floorplan check compared each channel with 12.0 um within 0.1 um
either way, so it passed the channels, and the README's table gave them as
12.0 um. Every top built on this floorplan carries them: ``dds_top`` and
``dds_top_eco`` of releases 1.0 and 1.1, and ``dds_top_1200`` and
``dds_top_1200_eco`` of releases 2.0 to 2.2.

2. Fix
======

The step is now rounded down to the pin grid. The floorplan stage of the
rebuilt top reads:

.. code-block:: text

   floorplan: partition 202.392 x 113.400 um, step 214.368 um (channel 11.976 um)
   floorplan: die 849.852 x 210.060 um, core 845.532 x 205.740 um, aspect 4.05

Both grades take the rule, since they share the floorplan. The figures
before and after are listed below, from release 2.2's routed DEFs and those
of the release run at commit ``005c912`` (``release_1.2_2.3.rst``).

==========================  =========================  =========================
Figure                      Releases 1.0 to 2.2        Releases 1.2 and 2.3
==========================  =========================  =========================
Partition step              214.416 um                 214.368 um
Channels                    12.024 um, three           11.976 um, three
Core width                  845.640 um                 845.532 um
Die                         849.960 x 210.060 um       849.852 x 210.060 um
Die area                    178,543 um2                178,520 um2
Aspect                      4.046                      4.046
Partitions' x               2.160, 216.576, 430.992,   2.160, 216.528, 430.896,
                            645.408 um                 645.264 um
==========================  =========================  =========================

The core width is three steps and a partition, 845.496 um, rounded up to
the 54 nm site, so the die loses 0.108 um, two sites. The partitions' pins
stay on M5 tracks. The top's pins keep their layers, edges and order and
move west by at most 0.144 um: 1,008 of the 1,278 signal pins move, by the
partition's shift under its sample bus (0, 48, 96 and 144 nm), by 64 or
96 nm above the middle channel, and by 108 nm on the east edge.
``scripts/compare_pins.py`` wrote the list, ``pin_moves.csv``, from the
routed tops of ECO 1 in releases 1.1 and 1.2, and finds the grade's pins
moved by the same amounts from release 2.2 to 2.3.

The floorplan check now bounds every channel at 12.000 um with no tolerance
above it, compares in whole DEF units, and prints the widths to 1 nm. A
floor of 11.900 um stays to catch a broken step and is no target. Release
2.2's routed tops fail it, and each top's spoiled copy, made by
``scripts/spoil_floorplan_top.py --widen-channels``, moves partitions 1 to 3
east by one, two and three M5 pitches and must fail on the channel width
alone (``make test-channels-dds_top`` and the same for the other three
tops):

.. code-block:: text

   release 2.2, dds_top and dds_top_1200_eco routed DEFs:
   FAIL  channel width          gaps 12.024 12.024 12.024 um (at most 12.000, at least 11.900)
   top floorplan check failed: channel width

   release run, every top:
   PASS  channel width          gaps 11.976 11.976 11.976 um (at most 12.000, at least 11.900)
   FAIL  channel width          gaps 12.024 12.024 12.024 um (at most 12.000, at least 11.900)
   test-channels-dds_top_1200_eco: ok: the wider channels fail on channel width

Copies with 12.000 and 11.900 um channels pass and copies with 12.001 and
11.899 um fail, checked by hand on the narrowed copy of a release 2.2 top.

3. Bounds of the own checks
===========================

Every other bound of the project's own checks was read against the
specification's words in the same way: a stated maximum or minimum admits
no tolerance beyond it, and a printed figure is rounded so that it cannot
hide a miss. The table gives each check, its bound, the words that it
holds, and what changed. Release 2.2's outputs pass every changed check but
the channel width.

.. list-table:: Bounds of the own checks
   :header-rows: 1
   :widths: 16 26 28 8 22

   * - Check
     - Bound
     - Specification
     - Kind
     - Change
   * - Channel width, ``check_floorplan_top.py``
     - at most 12.000 um, in DEF units, printed to 1 nm
     - channels of at most 12 um (sections 7 and 12)
     - maximum
     - was 12.0 um within 0.1 um either way
   * - Top aspect, ``check_floorplan_top.py``
     - 4.0 within 0.2
     - a rectangle of about 4:1 (section 7)
     - target
     - none, 4.05
   * - Partition utilization, ``check_floorplan.py``
     - 63% within 1.5 points at the start
     - a starting utilization of 63% (section 8.2)
     - target
     - none
   * - Partition aspect, ``check_floorplan.py``
     - 1.8 within 0.1
     - a width of 1.8 times the height (section 8.2)
     - target
     - none
   * - Pin sides, both floorplan checks
     - on the named edge within one DEF unit, in the named span
     - section 7
     - exact
     - none
   * - Routing layers, both floorplan checks
     - signals up to M6 and M7, supply pins on M9
     - M1 to M6 and M1 to M7, M8 and M9 for power (section 10.1)
     - maximum
     - none
   * - Scan chains, both floorplan checks
     - 16 a partition, 8 in the top by domain, lengths within one flop
     - 72 chains (section 10.1)
     - exact
     - none
   * - Clock skew, ``check_clock_skew.py``
     - 5% of the period, 45.45 ps and 41.65 ps, printed to 0.01 ps
     - within 5% of the period (section 10.6)
     - maximum
     - the 30 ps floor, never reached at these periods, removed; printed
       to 0.1 ps before
   * - Clock slew
     - no own check, sign-off's 60 ps at TT
     - no clock slew limit in the constraints (section 10.6)
     - maximum
     - none
   * - Static IR drop
     - no own check, sign-off's 1.5% a level
     - 3% for both levels, shared out (integration notes, section 8)
     - maximum
     - none
   * - Spare reach, ``check_spares.py``
     - 25.0 um, printed to 1 nm
     - a group within 25 um of all logic (section 10.7)
     - maximum
     - printed to 0.1 um before
   * - Spare counts, ``check_spares.py``
     - at least 26 groups in the partition, 14 to 18 in the top
     - the placement rules of section 10.7
     - minimum
     - none
   * - ECO 2 unrelated paths, ECO stage
     - endpoint slack moved by more than 5 ps, unrounded, with no path
       through the change, stops the stage
     - within 5 ps (section 11.3)
     - maximum
     - none
   * - ECO 2 layers, ``compare_layers.py``
     - any changed wire or via above M5 fails
     - M1 to M5 and their vias (section 11.2)
     - maximum
     - none
   * - Route slack, ``check_route.py``
     - a worst slack written with a minus sign fails
     - slack at least 0 (sections 2 and 11.3)
     - minimum
     - ``-0.0`` passed before
   * - Flat timing, ``check_flat_timing.py``
     - negative slack or a failing endpoint fails, ``-0.0`` included,
       printed to 0.01 ps
     - slack at least 0 (section 2)
     - minimum
     - printed to 0.1 ps before
   * - Alignment registers, ``check_floorplan_top.py``
     - 3 south rows placed, 8 routed, within 5 um of the pin
     - three rows along the south edge (section 8.3)
     - target
     - none; three rows would fail release 2.2's routed tops, whose route
       stage legalizes the registers around repair cells

4. Slack by path class
======================

The placement of every top changed, so each top's worst slack was taken by
path class in functional mode, setup at SS and hold at FF, on the routed
database and the sign-off run's parasitics (``make classes-tops``), for
release 2.2's run and for the release run of 1.2 and 2.3. The classes are
those of the grade's projection (``grade_placed.rst``). A class without a
path in either run is left out. Figures are in ps.

The tables give each class's worst slack as release 2.2's run read it on
the earlier top of each level and as the release run of 1.2 and 2.3 reads
it, before and after the slash.

Setup at SS, release 2.2's run against the release run of 1.2 and 2.3:

=================================================  =================  =====================  ======================  ==========================
Class (group)                                      dds_top 1.0 / 1.2  dds_top_eco 1.1 / 1.2  dds_top_1200 2.1 / 2.3  dds_top_1200_eco 2.2 / 2.3
=================================================  =================  =====================  ======================  ==========================
register to register (core_clk)                    +195.8 / +209.6    +195.8 / +209.6        +128.8 / +185.2         +128.8 / +185.2
register to register (fabric_clk)                  +3300.0 / +3259.3  +3299.9 / +3259.3      +3265.1 / +3248.0       +3265.1 / +3248.0
clock gate enables (core_clk)                      +501.6 / +480.0    +501.6 / +479.9        +407.5 / +406.3         +407.5 / +406.3
clock gate enables (fabric_clk)                    +1380.6 / +1360.4  +1380.6 / +1360.4      +1361.0 / +1379.1       +1361.0 / +1378.2
hop inputs (core_clk)                              +8.6 / +24.1       +8.6 / +23.6           +36.1 / +28.5           +36.1 / +28.4
hop_ack output (core_clk)                          +89.6 / +126.6     +89.6 / +90.2          +67.1 / +68.3           +67.2 / +68.3
sample outputs (core_clk)                          +164.0 / +154.4    +164.0 / +167.8        +120.9 / +116.4         +120.9 / +116.4
AHB inputs (fabric_clk)                            +1223.0 / +1226.5  +1223.0 / +1226.5      +1230.5 / +1243.6       +1230.5 / +1242.7
AHB outputs (fabric_clk)                           +1125.9 / +1130.5  +1125.9 / +1130.5      +1119.5 / +1012.7       +1119.5 / +1025.9
scan inputs to top registers (core_clk)            +389.3 / +378.5    +389.3 / +378.0        +335.9 / +353.5         +335.9 / +353.5
scan inputs to top registers (fabric_clk)          +3238.6 / +3245.6  +3238.6 / +3245.6      +3300.5 / +3223.4       +3300.5 / +3222.5
scan inputs to partitions (core_clk)               +93.9 / +97.3      +93.9 / +96.7          +36.6 / +62.1           +36.6 / +62.1
scan outputs from partitions (core_clk)            +22.5 / +77.5      +22.5 / +63.5          +47.5 / +70.2           +47.5 / +70.2
top to partition pins (core_clk)                   +312.0 / +261.7    +312.0 / +261.7        +249.3 / +252.1         +249.3 / +252.1
partition pins to top (core_clk)                   +576.5 / +594.4    +576.6 / +594.4        +512.2 / +494.6         +512.2 / +494.6
crossings core to fabric (max_delay)               +512.6 / +548.6    +512.6 / +548.6        +238.3 / +235.4         +238.3 / +235.4
crossings fabric to core (max_delay)               +587.7 / +590.4    +587.7 / +590.4        +529.9 / +531.6         +529.9 / +531.6
ahb_hresetn to core synchronizer (max_delay)       +475.1 / +457.3    +475.1 / +457.3        +408.2 / +402.4         +408.2 / +401.5
core_rst_n to the fabric synchronizer (max_delay)  +219.3 / +224.2    +219.3 / +223.6        +170.7 / +143.4         +170.7 / +143.4
core_rst_n to the core synchronizer (max_delay)    +214.2 / +223.1    +214.2 / +222.5        +175.0 / +141.0         +175.0 / +141.0
core ready crossing, 416 ps (max_delay)            +704.7 / +730.4    +704.6 / +730.1        +238.3 / +235.4         +238.3 / +235.4
every endpoint (core_clk)                          +8.6 / +24.1       +8.6 / +23.6           +36.1 / +28.5           +36.1 / +28.4
every endpoint (fabric_clk)                        +1125.9 / +1130.5  +1125.9 / +1130.5      +1119.5 / +1012.7       +1119.5 / +1025.9
every endpoint (max_delay)                         +214.2 / +223.1    +214.2 / +222.5        +170.7 / +141.0         +170.7 / +141.0
=================================================  =================  =====================  ======================  ==========================

Hold at FF, release 2.2's run against the release run of 1.2 and 2.3:

=========================================  =================  =====================  ======================  ==========================
Class (group)                              dds_top 1.0 / 1.2  dds_top_eco 1.1 / 1.2  dds_top_1200 2.1 / 2.3  dds_top_1200_eco 2.2 / 2.3
=========================================  =================  =====================  ======================  ==========================
register to register (core_clk)            +9.1 / +9.7        +9.2 / +9.7            +8.9 / +4.9             +8.9 / +4.9
register to register (fabric_clk)          +10.0 / +5.2       +10.0 / +5.2           +10.2 / +8.9            +10.2 / +8.9
clock gate enables (core_clk)              +127.4 / +108.5    +127.4 / +108.5        +121.8 / +118.1         +121.8 / +118.2
clock gate enables (fabric_clk)            +89.4 / +87.5      +89.4 / +87.5          +81.3 / +94.2           +81.3 / +94.2
hop inputs (core_clk)                      +14.7 / +4.4       +15.3 / +4.0           +14.9 / +7.2            +15.0 / +7.4
hop_ack output (core_clk)                  +42.6 / +50.1      +33.6 / +49.7          +27.1 / +30.2           +27.0 / +30.4
sample outputs (core_clk)                  +27.0 / +28.1      +27.6 / +27.7          +25.1 / +25.1           +25.1 / +25.2
AHB inputs (fabric_clk)                    +13.2 / +9.9       +13.2 / +9.9           +13.4 / +12.5           +13.4 / +13.0
AHB outputs (fabric_clk)                   +89.6 / +93.3      +89.6 / +93.3          +97.1 / +100.3          +97.1 / +94.9
scan inputs to top registers (core_clk)    +22.4 / +10.8      +23.1 / +10.4          +34.4 / +23.7           +34.4 / +23.8
scan inputs to top registers (fabric_clk)  +115.7 / +123.4    +115.7 / +123.4        +125.1 / +139.8         +125.1 / +140.2
scan inputs to partitions (core_clk)       +36.2 / +32.1      +36.8 / +31.7          +19.7 / +25.3           +19.7 / +25.5
scan outputs from partitions (core_clk)    +65.2 / +75.5      +65.9 / +75.0          +77.1 / +85.3           +77.1 / +85.4
top to partition pins (core_clk)           +64.5 / +60.2      +64.5 / +60.2          +47.9 / +61.6           +47.9 / +61.6
partition pins to top (core_clk)           +17.5 / +11.9      +17.5 / +11.9          +13.4 / +11.4           +13.4 / +11.4
every endpoint (core_clk)                  +9.1 / +4.4        +9.2 / +4.0            +8.9 / +4.9             +8.9 / +4.9
every endpoint (fabric_clk)                +10.0 / +5.2       +10.0 / +5.2           +10.2 / +8.9            +10.2 / +8.9
=========================================  =================  =====================  ======================  ==========================

No class fails. In the 1.1 GHz grade the hop inputs, the worst setup
class, gained about 15 ps of setup and lost 10 to 11 ps of hold, to +4.0 ps
at FF on ECO 1's top, which is now the worst hold path of that grade. In
the grade the hop inputs lost 7.6 ps of setup and the register-to-register
hold fell from +8.9 to +4.9 ps. The scan output path from the partitions,
the longest crossing of the die in functional mode, gained 23 to 55 ps at
both grades. The flat checks of the release run agree with these figures to
within 0.3 ps, and sign-off's own worst slacks are up to 0.8 ps lower. The
hold figures already hold the constraints' 8 ps hold uncertainty, so no
repair was added. The moved paths were not traced cell by cell to the
placement changes behind them.


5. Layout
=========

The picture shows the routed top of the 1.2 GHz grade from the release run,
with its 11.976 um channels between the partitions along the north edge.

.. image:: dds_top_1200_routed_2.3.png
   :width: 100%

The routed base of the 1.1 GHz grade in release 1.2, from the same run, has
the same floorplan.

.. image:: dds_top_routed_1.2.png
   :width: 100%

6. Not checked
==============

The channels' content was not changed: they hold no cells and no rows, as
before, and only their width moved. The routed tops of releases 1.0 to 2.2
keep 12.024 um channels. The floor of 11.900 um has no source in the
specification.
