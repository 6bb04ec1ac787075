..
   ===========================================================================
   grade_clock.rst : core clock of the 1.2 GHz grade's top
   ===========================================================================

=====================================
1.2 GHz grade: core clock of the top
=====================================

1. Result
=========

The grade's top clocks ``core_clk`` with the tree builder over every sink,
as release 1.1 does, and then moves the ten hop input registers onto a
buffer of their own that hangs from a tree net about 60 ps (estimated)
ahead of the mean at SS. Sign-off lists them under ``timing.offset``. A
designed trunk to the partitions' clock pins was built and measured as the
plan asks, and was not taken, because it reached the partitions' pins later
than the tree builder does and gave a later mean insertion and six times
the hold buffers (section 3). The insertion delay therefore stays near
release 1.1's, and the hop inputs are closed by the early registers instead
(section 4).

The figures below come from the runs named in each table, on the grade's
netlists at commit ``9c5d380`` or the commit that first held the script
named. The flow's figures are its route stage's, on its own extraction.
Sign-off's are from ``signoff run`` on the same layout.

2. Insertion delay
==================

Each sink of ``core_clk`` at the top is balanced against the partitions'
registers, which the clock reaches at their pin's arrival plus the
partition's own tree (about 199 ps at SS and 118 ps at FF in the grade's
partition view). The farthest pin, that of ``u_channel3``, lies about 840
um of Manhattan wire from the ``core_clk`` pin at the south end of the west
edge. At SS a stage of ``BUFx16f_ASAP7_75t_L`` and about 105 um of wire
takes 36 to 38 ps, with the wire on M6 at twice the width or with the tree
builder's own wires, so the partitions' registers cannot be clocked much
before 310 + 199 ps at SS, and every other sink is balanced to them.

The table gives the mean arrival at the top's registers (the insertion
delay), as sign-off reads it.

=============================================  ===========  ===========  ===========
Layout                                         SS (ps)      TT (ps)      FF (ps)
=============================================  ===========  ===========  ===========
Release 1.1, ECO top at 0.909 ns               531.3        413.4        345.4
Grade, tree builder as in release 1.1          520.8        400.9        332.3
Grade, tree builder and early hop registers    528.4        405.9        336.2
=============================================  ===========  ===========  ===========

The early hop registers are not counted out of the mean, so it rises by
7.6 ps at SS, within the spread of the tree's registers.

3. The designed trunk
=====================

3.1 Design
----------

The trunk (``flow/dds_top_1200/trunk_cts.tcl``, built by ``make
route-dds_top_1200 GRADE_TOP_CLOCK=trunk`` in ``build/dds_top_1200_trunk``)
runs from the ``core_clk`` pin north along the west edge to the top rows of
the spine, and east to an H over the four partitions' clock pins: a middle
buffer halfway between two quarter points, each halfway between a pair of
pins, so that every pin is the same wire length from the middle. Every
segment is cut by ``BUFx16f_ASAP7_75t_L`` repeaters about 105 um apart, the
trunk nets carry a rule of twice the width and spacing on M6 and M7, and the
cells are kept from every later repair. The tree builder builds the rest of
``core_clk`` beside the trunk. The registers are balanced against the
partitions on a trial route that is then taken back, because placement and
global-route estimates read the register tree about 60 ps slower than its
routed wires, and the route stage balances again on extracted wires and
repairs hold there.

3.2 Runs
--------

Three trunk designs were routed and compared with the tree builder on the
grade's netlist. The figures are the flow's route stage at SS (setup and
arrivals) and FF (hold).

============================  ==============  ==========  =========  ========  ========  ==========
Clock                         Pins (ps)       Partitions  Registers  Setup     Hold      Hold cells
============================  ==============  ==========  =========  ========  ========  ==========
Tree builder                  315.0 to 332.4  525.4       517.2      +11.4     +9.5      400
Trunk, taps beside the SRAMs  365 to 369      not kept    not kept   not kept  not kept  not kept
Trunk, 170 um stages, BUFx24  408 to 413      615.9       541.6      +0.5      -34.7     not kept
Trunk, 105 um stages          363.0 to 367.0  570.1       563.2      +10.1     +8.5      2,620
============================  ==============  ==========  =========  ========  ========  ==========

The first trunk put a tap buffer beside each SRAM, and the released route
stage took the taps out as the partitions' own clock drivers when they came
late. The second used longer stages and larger cells at the branches, and
its balance on global-route estimates put two delay buffers in front of the
trunk that the routed wires did not need. The third, which the repository
keeps, balances on a trial route.

3.3 Cause
---------

The third trunk reaches ``u_channel3``'s pin as below (early arrivals at SS
on its extracted wires).

==================================  ========  ==========
Cell                                Out (ps)  Stage (ps)
==================================  ========  ==========
tree builder's root at the pin      27.3      27.3
tree builder's leaf ahead of trunk  46.7      19.4
four run repeaters                  190.5     36.0 each
middle                              231.8     41.3
two branch repeaters                295.4     31.8 each
quarter point, then the pin         338.1     42.7
==================================  ========  ==========

The tree builder reaches the same pin through nine buffers in 310.9 ps. Its
stages cost the same 37 ps or so, and it needs no leaf in front of a sink
of its own and no extra level for the H. A trunk cannot beat the repeated
wire's own delay, so the insertion delay that the plan expected (about 454
ps) is not reachable while the partitions are balanced against the top's
registers, and the trunk's extra levels cost about 40 ps at the pins. Its
routed hold repair also added 2,620 hold cells, against 400 with the tree
builder, most of them on nets into the spine's slices (``u_slice0`` to
``u_slice3``), which were not analysed further.

4. Hop inputs
=============

The hop inputs' hold at FF is set by the derate on two clock paths of
about 330 ps that share no timed clock path: the port budget's reference
register, taken early, and the hop register, taken late. In the grade with
the tree builder alone this took five hold buffers on each input, which
cost about 100 ps of setup at SS. The hop registers now hang from a
``BUFx4_ASAP7_75t_L`` of their own, ``hop_clock_lead``, which the clock
stage moves up the tree, one net at a time from the registers' leaf, until
they come at least 50 ps (estimated) ahead of where they were. On the
extracted wires they come about 85 ps ahead of the mean at SS. The hold
need then falls to two small buffers and the port buffer.

The table compares the worst hop input at both layouts by sign-off
(functional mode, setup at SS, hold at FF).

=============================================  ===============  ====================
Item                                           Tree builder     Early hop registers
=============================================  ===============  ====================
Reference register's clock, late, at SS        555.9 ps         564.8 ps
Hop register's clock, early, at SS             486.4 ps         418.2 ps
Buffers between pin and register               5 hold, 1 port   2 hold, 1 port
Data delay from the pin at SS                  157.6 ps         64.9 ps
Setup slack at SS                              +14.3 ps         +19.6 ps
Reference register's clock, early, at FF       310.6 ps         313.5 ps
Hop register's clock, late, at FF              362.4 ps         323.9 ps
Hold slack at FF                               +2.6 ps          +6.0 ps
=============================================  ===============  ====================

The run with the tree builder alone is the grade's first sign-off of the
top, with every check run. The run with the early registers is a sign-off
run of the timing, layout and logic checks on the layout of commit
``1894c6b``, with the bench, coverage, mutants, power, IR
and DRC left out, and the release run in ``release_2.0.rst`` gives the full
figures. Hold at the hop inputs is the top's worst in both, and the route
stage's repair leaves it near its margin, so the early registers gain more
in setup than in hold.

5. Not checked
==============

The trunk's hold cells were counted by the nets they drive, not traced
path by path. No run tried the trunk with the early hop registers, since
the trunk alone already gave the later insertion. Crosstalk is not analysed
on either tree.
