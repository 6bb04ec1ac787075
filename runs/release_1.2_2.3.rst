..
   ===========================================================================
   release_1.2_2.3.rst : release run of 1.2 and 2.3, channels of 11.976 um
   ===========================================================================

==========================================================
Releases 1.2 and 2.3: every top with 11.976 um channels
==========================================================

1. Run
======

Releases 1.2 and 2.3 are commit ``005c912``. They rebuild every top of both
grades on the floorplan whose partition step is rounded down to the M5
pitch, which gives routing channels of 11.976 um against the
specification's bound of at most 12 um (``channel_width.rst``). ECO 1's
stage runs on the new 1.1 GHz base as scripted, and ECO 2 is derived again
on the grade's new tape-out database (``eco_2_release_2.3.rst``). The
partitions, RTL, ECO patches, constraints and benches are those of release
2.2. A fresh clone of the commit, with an empty ``build/`` and the lock
beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` and then
``make handoff``, with the tools at the versions in ``tools/README.rst``.
``make signoff`` rebuilt all six levels, signed them off and ran every own
check. It ended with exit 0 after 8,952 s (149.2 minutes). A CI run of the
same commit ran beside it for its first 25 minutes. ``make handoff`` then
built the views of both grades in 171 s, with exit 0.

2. Sign-off
===========

The verdict and main figures of each level are given below, with release
2.2's run in brackets where the level changed. Setup is at SS and hold at FF
in functional mode, power at TT on the ``workload`` test, and the IR drop
the worse rail. Slacks are cut, not rounded, to 0.1 ps, and drops rounded
up.

====================  ============  =========  ==================  ================  =======  ========
Level                 Verdict       Checks     Setup               Hold              IR drop  Power
====================  ============  =========  ==================  ================  =======  ========
``dds_channel``       SIGNOFF PASS  28 passed  +98.1 ps            +13.0 ps          1.11%    116.7 mW
``dds_top``           SIGNOFF PASS  29 passed  +23.2 ps (+9.6)     +4.0 ps (+9.0)    0.87%    490.3 mW
``dds_top_eco``       SIGNOFF PASS  30 passed  +23.2 ps (+8.2)     +4.5 ps (+9.1)    0.87%    490.3 mW
``dds_channel_1200``  SIGNOFF PASS  28 passed  +79.9 ps            +11.8 ps          1.02%    124.2 mW
``dds_top_1200``      SIGNOFF PASS  30 passed  +28.5 ps (+36.0)    +4.9 ps (+8.9)    0.92%    521.4 mW
``dds_top_1200_eco``  SIGNOFF PASS  31 passed  +28.1 ps (+36.1)    +4.9 ps (+8.9)    0.92%    521.4 mW
====================  ============  =========  ==================  ================  =======  ========

The two partitions give release 2.2's figures to the last digit. Every top
keeps positive slack in both modes at both corners. The new placement moved
each top's worst paths: the worst setup path of the 1.1 GHz grade, the hop
inputs, gained about 15 ps, that of the grade lost about 8 ps, and the worst
hold path of every top lost 4 to 5 ps. Section 4 of ``channel_width.rst``
gives the slack of every path class before and after. The die area is
178,520 um2 at every top (goal at most 179,000 um2).

ECO 1's stage on the new base added its 43 cells and rerouted 171 nets
(172 in release 1.1, goal at most 180), and ECO 2 rerouted 11 nets with no
cell added, removed, moved or resized. The frozen tables, goals and planted
faults of the ECO levels and the grade's top read:

.. code-block:: text

   dds_top_eco       PASS  frozen       6 of 6 items passed, 83 s
                     PASS  goals        9 of 9 items passed, 0 s
   dds_top_1200      PASS  faults       3 of 3 items passed, 329 s
   dds_top_1200_eco  PASS  frozen       15 of 15 items passed, 92 s
                     PASS  goals        9 of 9 items passed, 0 s
                     PASS  faults       4 of 4 items passed, 429 s

The excerpts of the six runs are the files ``*_signoff.txt`` in this folder,
refreshed from this run, and the figures are in ``signoff.csv``, where
``--record`` replaced the four tops' rows and left the partitions' as they
were.

3. Partitions that stay
=======================

The partitions' synthesized netlists, stage DEFs and databases, SPEF,
Liberty, LEF, SDC and GDS in ``build/dds_channel`` and
``build/dds_channel_1200``, and the partition views of both hand-off
folders, were compared file by file with those of release 2.2's run: 120 of
122 files are equal byte for byte. The other two, ``views_held/held.sdc`` of
each partition, are one-line wrappers whose only line names the
checkout's absolute path, which differs between the two clones. The
partitions are therefore release 2.2's.

4. Own checks
=============

Every own check that ``make signoff`` runs after the six sign-off runs
passed:

* scan shift through all 16 chains of each partition and all 72 chains of
  each top, 609 cycles at 10 ns, chain 1 of ``dds_top_1200_eco`` with 286
  flops;
* the unknown-output check on the synthesized and layout netlists of all
  six levels, and equivalence of every level's routed netlist to its RTL,
  the ECO levels' to the patched RTL;
* the SLVT check on every netlist, DEF and GDS, with 0 SLVT cells and
  shapes (``vt_check_1.2_2.3.txt``);
* the floorplan checks on every routed top, with 11.976 um channels, and
  each top's copy with 12.024 um channels failing on the channel width
  alone (``make test-channels-LEVEL``), the grade tops' pins equal to
  those of ``dds_top_eco`` at the same commit;
* the spare checks of both grade levels, the ECO's used-spare rules, the
  layer comparison of ECO 2 and their spoiled copies, each failing on its
  target;
* ``reentry-on-released`` (1,664 failing lines on release 1.0's RTL) and
  ``overrun-clear-on-released`` (31 on the 2.1 RTL), which fail as they
  must;
* flat timing across both levels, in both modes, at SS and FF.

Flat timing and clock skew read as below. The skew is the widest gap
between a partition copy's register mean and the top's at SS, TT and FF,
and the bound is 5% of the period.

==========================  ===============  ==============  ================  ==========
Tops with their partitions  Setup at SS      Hold at FF      Widest skew gap   Bound
==========================  ===============  ==============  ================  ==========
``dds_top``                 +24.13 ps        +4.45 ps        6.20 ps           45.45 ps
``dds_top_eco``             +23.34 ps        +4.01 ps        6.18 ps           45.45 ps
``dds_top_1200``            +28.35 ps        +4.92 ps        11.28 ps          41.65 ps
``dds_top_1200_eco``        +28.49 ps        +4.92 ps        11.29 ps          41.65 ps
==========================  ===============  ==============  ================  ==========

The insertion delay of ``core_clk``, the mean arrival at the top's port
registers as sign-off reads it, is 524.6, 405.4 and 337.4 ps at SS, TT and
FF for release 1.2 (1.1: 531.3, 413.4, 345.4 ps) and 513.1, 392.7 and
324.2 ps for release 2.3 (2.2: 504.6, 386.5, 319.2 ps). For ``fabric_clk``
it is 250.5, 183.9 and 147.3 ps (1.1: 249.0, 182.9, 146.6 ps) and 234.6,
172.6 and 138.2 ps (2.2: 213.7, 156.7, 125.2 ps).

5. Hand-off
===========

``make handoff`` built the views of release 1.2 from ECO 1's database and
those of release 2.3 from ECO 2's, with the partitions' views of release
2.2. The plain SDC of every mode matched the source constraints, every
slack within 0.1 ps, and the SLVT check passed on every hand-off netlist and
GDS. The top's spare list, ``build/handoff_1200/dds_top/dds_top_spares.csv``,
holds its 224 spares and names the four used ones, now of ``spare_04``:

.. code-block:: text

   spare_04_flop0  SDFHx1   "overrun clear register (u_command.overrun_clear), chain 1"
   spare_04_inv0   INVx1    overrun hold term to the overrun register's next state
   spare_04_nand0  NAND2x1  "overrun hold term, inverted"
   spare_04_nor0   NOR2x1   clear condition: run word load and captured address bit 4

The grade top's hand-off netlist holds 240,189 instances and 1.2's 240,213.
The pins' moves for an integrator of 1.1 or 2.2 are listed in the
integration notes, section 16, and ``pin_moves.csv``.

6. CI
=====

At commit ``005c912`` CI passed with 73 steps, 0 failed, in 1,473 s (24.6
minutes) in a fresh clone with an empty ``HOME``, beside the release run.
The four new steps are the channel tests of the four tops. At commit ``911cf55``,
which changes only records, documents and the tool notes after
``005c912``, CI passed again with 73 steps, 0 failed, in 1,624 s (27.1
minutes), alone on the machine.

7. Not checked
==============

Releases 1.0 to 2.2 were not rebuilt by this run. They stay buildable
from their own commits, and their records keep their figures, with the
12.024 um channels of their floorplan. The new tops' GDS were not compared
with release 2.2's, since every top changed by design. The hold margins of
the tops dropped from about 9 ps to 4 to 5 ps with the new placement and
were not raised, because they pass with the 8 ps hold uncertainty already
in the constraints.

8. Repeat at 5e8959f
====================

The machine of the release run was replaced, and its build folders went
with it. A fresh clone of commit ``5e8959f`` (records, documents and tool
notes only after ``005c912``), with an empty ``build/`` and the lock beside
it, ran ``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``
on the new machine, with the tools at the versions in ``tools/README.rst``.
``make signoff`` ended with exit 0 after 10,240 s (170.7 minutes; a CI run
shared the machine for its first 30 minutes) and gave SIGNOFF PASS at all
six levels with 28, 29, 30, 28, 30 and 31 checks, as in section 2. Every
own check passed, and every spoiled copy and planted fault failed on its
target. The run rewrote ``signoff.csv`` and left it equal to the committed
file, so every recorded figure (slacks, power, IR drop, areas, cell and
endpoint counts, wire lengths) is the release run's to the last digit.
``make handoff`` passed in 161 s. The grade top's spare list again names
the four used spares of ``spare_04``, and the views of the partition at SS,
TT and FF have mean rise delays of 336.8, 240.4 and 186.1 ps, so the fast
view does not carry the slow corner's delays.

The old build was gone, so no output file was compared byte for byte with
the release run's, and ``pin_moves.csv`` was not written again, since that
needs a build of release 1.1. CI of ``5e8959f`` passed in a fresh clone with
an empty ``HOME``: 73 steps, 0 failed, in 1,829 s (30.5 minutes), beside
the repeat.
