..
   ===========================================================================
   release_1.3_2.4.rst : release run of 1.3 and 2.4, fabric release mended
   ===========================================================================

========================================================
Releases 1.3 and 2.4: fabric reset right after a release
========================================================

1. Run
======

Releases 1.3 and 2.4 are commit ``0309196``. They rebuild every top of both
grades with the AHB slave's register of ``ahb_hresetn``, so that a fall of
the pin right after a release is asserted through its synchronizer, and
with the bench rounds and planted fault that cover it
(``fabric_release.rst``). Release 1.3 also bounds the crossings on which the
ERROR window at ``H`` = 11 rests. The partitions, the ECO patches, the
port budgets and the pins are those of releases 1.2 and 2.3. A fresh clone
of the commit, with an empty ``build/`` and the lock beside it, ran
``make signoff SIGNOFF_FLAGS=--record`` and then ``make handoff``, with the
tools at the versions in ``tools/README.rst``. ``make signoff`` rebuilt all
six levels, signed them off and ran every own check. It ended with exit 0
after 9,508 s (158.5 minutes; a CI run shared the machine for 25 of them). ``make handoff`` then built the views of both grades in
149 s, with exit 0.

Two earlier starts of the same run were stopped by hand before their tops
were signed off. The first, at commit ``76717d0``, was stopped after
8 minutes to put the rebuilt layout's figures into two timing-offset
reasons (commit ``e8261f2``). The second, at ``e8261f2``, gave SIGNOFF PASS
at ``dds_channel``, ``dds_top`` and ``dds_top_eco`` with the figures of
section 2, and was stopped when a sign-off slack run of the grade's top in
the working build failed hold at FF by 3.2 ps at a profile SRAM input
(``fabric_release.rst``, section 4), which commit ``0309196`` mends.

2. Sign-off
===========

The verdict and main figures of each level are given below, with releases
1.2 and 2.3 in brackets where the level changed. Setup is at SS and hold at
FF in functional mode, power at TT on the ``workload`` test, and the IR drop
the worse rail. Slacks are cut, not rounded, to 0.1 ps, and drops rounded
up.

====================  ============  =========  ==================  ================  =======  ========
Level                 Verdict       Checks     Setup               Hold              IR drop  Power
====================  ============  =========  ==================  ================  =======  ========
``dds_channel``       SIGNOFF PASS  28 passed  +98.1 ps            +13.0 ps          1.11%    116.7 mW
``dds_top``           SIGNOFF PASS  30 passed  +14.0 ps (+23.2)    +8.3 ps (+4.0)    0.87%    490.4 mW
``dds_top_eco``       SIGNOFF PASS  31 passed  +14.0 ps (+23.2)    +8.3 ps (+4.5)    0.87%    490.4 mW
``dds_channel_1200``  SIGNOFF PASS  28 passed  +79.9 ps            +11.8 ps          1.02%    124.2 mW
``dds_top_1200``      SIGNOFF PASS  30 passed  +13.0 ps (+28.5)    +2.9 ps (+4.9)    1.14%    521.4 mW
``dds_top_1200_eco``  SIGNOFF PASS  31 passed  +11.7 ps (+28.1)    +2.8 ps (+4.9)    1.14%    521.4 mW
====================  ============  =========  ==================  ================  =======  ========

The two 1.1 GHz tops have one check more than in release 1.2, ``faults``,
which holds the planted fault that removes the fabric reset's register. The
grade's tops keep their counts and take it beside their other faults, as
the fourth at ``dds_top_1200`` and the fifth at ``dds_top_1200_eco``. At
every top the ``fabric_reset_alone`` run fails on it, as it must. The two partitions give their
earlier figures to the last digit. Every top keeps positive slack in both
modes at both corners, but with less setup than before: the worst setup
paths are the ``hop_strobe`` input at 1.1 GHz and the scan input of chain 13
into ``u_channel0`` at the grade, and the grade's worst hold path is the
shift link from ``u_core_reset.drain_line[1]`` to the core reset's
synchronizer. The die area is 178,520 um2 at every top.

ECO 1's stage on the new base added its 43 cells and rerouted 171 nets
(goal at most 180), and ECO 2 rerouted 13 nets by sign-off's count with no
cell added, removed, moved or resized. The frozen tables, goals and planted
faults of the tops read:

.. code-block:: text

   dds_top           PASS  faults       1 of 1 items passed, 123 s
   dds_top_eco       PASS  frozen       6 of 6 items passed, 106 s
                     PASS  goals        9 of 9 items passed, 0 s
                     PASS  faults       1 of 1 items passed, 136 s
   dds_top_1200      PASS  faults       4 of 4 items passed, 309 s
   dds_top_1200_eco  PASS  frozen       15 of 15 items passed, 96 s
                     PASS  goals        9 of 9 items passed, 0 s
                     PASS  faults       5 of 5 items passed, 345 s

The excerpts of the six runs are the files ``*_signoff.txt`` in this folder,
refreshed from this run, and the figures are in ``signoff.csv``, which
``--record`` rewrote.

3. Partitions that stay
=======================

The partitions' synthesized netlists, stage DEFs and databases, SPEF,
Liberty, LEF, SDC and GDS in ``build/dds_channel`` and
``build/dds_channel_1200`` were compared file by file with a build of
commit ``1604ffa`` (release 2.3's sources) made on this machine in the same
session: all 76 files are equal byte for byte, 37 of the partition and 39
of the grade's. The grade partition's flow reads the changed spare library,
but it hangs its spare flops on explicit nets, so nothing in it moved.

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
  shapes (``vt_check_1.3_2.4.txt``);
* the floorplan checks on every routed top, with 11.976 um channels, each
  top's copy with 12.024 um channels failing on the channel width alone,
  and the grade tops' pins equal to those of ``dds_top_eco``;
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
``dds_top``                 +14.13 ps        +8.39 ps        9.07 ps           45.45 ps
``dds_top_eco``             +13.87 ps        +8.39 ps        9.07 ps           45.45 ps
``dds_top_1200``            +12.34 ps        +2.95 ps        7.42 ps           41.65 ps
``dds_top_1200_eco``        +13.06 ps        +2.84 ps        7.38 ps           41.65 ps
==========================  ===============  ==============  ================  ==========

The insertion delay of ``core_clk``, the mean arrival at the top's port
registers as sign-off reads it, is 504.7, 390.5 and 325.3 ps at SS, TT and
FF for release 1.3 (1.2: 524.6, 405.4, 337.4 ps) and 546.4, 422.3 and
351.1 ps for release 2.4 (2.3: 513.1, 392.7, 324.2 ps). For ``fabric_clk``
it is 223.7, 165.3 and 133.0 ps (1.2: 250.5, 183.9, 147.3 ps) and 219.7,
161.9 and 129.9 ps (2.3: 234.6, 172.6, 138.2 ps).

5. Hand-off
===========

``make handoff`` built the views of release 1.3 from ECO 1's database and
those of release 2.4 from ECO 2's, with the partitions' views of release
2.3. The plain SDC of every mode matched the source constraints, every
slack within 0.1 ps, and the SLVT check passed on every hand-off netlist and
GDS. The 1.1 GHz SDC carries both new bounds:

.. code-block:: text

   set_max_delay 200 -ignore_clock_latency -from [get_cells {u_core_reset.core_ready$_SDFF_PP0_}] -to [get_cells {u_ahb.u_core_ready_sync.first_stage$_DFF_P_}]
   set_max_delay 150 -ignore_clock_latency -from [get_ports {core_rst_n}] -to [get_cells {u_core_reset.u_sync.first_stage$_DFF_P_}]

The top's spare list, ``build/handoff_1200/dds_top/dds_top_spares.csv``,
holds its 224 spares and names the four used ones, now of ``spare_02``, with
the clear register ``spare_02_flop0`` on ``clknet_leaf_31_core_clk`` in
chain 1.

6. CI
=====

At commit ``e8261f2`` CI passed with 73 steps, 0 failed, in 1,301 s (21.7
minutes), and at ``0309196``, the release commit, with 73 steps, 0 failed,
in 1,477 s (24.6 minutes), each in a fresh clone with an empty ``HOME``
beside a release run.

7. Not checked
==============

Releases 1.0 to 2.3 were not rebuilt by this run. They stay buildable from
their own commits and keep the fabric reset of ``fabric_release.rst``,
section 1. The new tops' GDS were not compared with release 2.3's, since
every top changed by design. The tops' setup margins fell against releases
1.2 and 2.3 with the new placement (section 2) and were not raised, since
every level passes.
