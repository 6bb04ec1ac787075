..
   ===========================================================================
   closure.rst : scan views, margins and worst paths of both levels
   ===========================================================================

=====================================
Closure of both levels
=====================================

1. Scan arcs in the partition's views
=====================================

The last top run before this one (layout of ``e52918a``) ended SIGNOFF OPEN
on three rows, all from the chain outputs. Each partition gates its 16
``scan_out`` pins with ``scan_en``, and its timing views were written in
functional mode with ``scan_en`` held at 0, so the views had no arc to
``scan_out``. The sign-off report read:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed
         fail paths: 1 of 9 exceptions match no path in any mode: set_false_path at constraints/dds_top/common.sdc:131
   OPEN  constrained  17 of 19 items passed
         fail endpoints/func: 64 endpoints are unconstrained: scan_out[10], scan_out[11], ... and 59 more
         fail endpoints/shift: 64 endpoints are unconstrained: scan_out[10], scan_out[11], ... and 59 more

The views are now written from ``constraints/dds_channel/view.sdc``, the
functional constraints with ``scan_en`` free and no input drivers. Each view
gains 260 tables: the clock and ``scan_en`` arcs to every ``scan_out`` pin and
the setup and hold checks of ``scan_en``. ``make compare-views-dds_channel``
writes a second set of views with ``scan_en`` held at 0 and compares every
table that both share.

======  ==============  ===============  ==========
Corner  Shared tables   Largest change   New tables
======  ==============  ===============  ==========
SS      2,952           0.00 ps          260
TT      2,952           0.00 ps          260
FF      2,952           0.01 ps          260
======  ==============  ===============  ==========

The tolerance is 0.5 ps, and ``make test-compare-views`` shows a table moved
by 1 ps failing. The functional timing of the top therefore does not move.

With the new views the top's functional false path to ``scan_out[*]`` was
removed. It no longer has a reason, because the partitions' chain outputs
now meet the 200 ps functional scan budget at the top. The static crossing
entry that named the partitions' ``scan_out`` pins was removed from the
top's sign-off configuration too, since the views now clock those pins and
the paths are timed on ``core_clk``. The top keeps eight exceptions, each
with its reason in ``constraints/dds_top/common.sdc``.

The sign-off figures of the top before and after are given below. The
layout is the same apart from the repair's own changes, so setup and hold
hardly move.

=====================  =======================  =======================
Top sign-off           Before (``e52918a``)     Release (``32f1e49``)
=====================  =======================  =======================
Verdict                OPEN, 27 passed          PASS, 29 passed
``constrained``        17 of 19                 19 of 19
``exceptions``         2 of 3, 9 exceptions     3 of 3, 8 exceptions
``crossings``          11 of 11                 10 of 10
Setup at SS            +8.8 ps                  +9.6 ps
Hold at FF             +6.9 ps                  +9.0 ps
Timed endpoints        13,362                   13,490
=====================  =======================  =======================

Flat timing across both levels, run again on the release layouts and the
sign-off runs' parasitics, reads +8.6 ps of setup at SS and +9.1 ps of hold
at FF in functional mode, against +56.1 ps and +3.1 ps on the top layout
before the supply-mesh change. Its budgets now count from a reference
register that the project's own code picks among the top's registers (the
mean arrival of ``core_clk`` is 531.5 ps at SS over 1,710 registers). The
clock skew check finds each partition copy's registers within 3.3 ps of the
top's mean at SS, TT and FF, against a bound of 45.5 ps.

2. Worst paths
==============

``make worst-paths`` times both levels in both modes at SS and FF on the
sign-off run's netlists and parasitics, one corner a session, and lists the
ten worst setup and the ten worst hold endpoints of each. Launch and capture
are the clock arrivals at the two registers, midway between early and late.
The full tables are in section 5, and their classes and causes are below.

The partition's setup paths at SS are all inside the lanes and the
accumulator: the second and first products of the Horner evaluators
(``u_s1_product``, ``u_s2_product``) and the restoring division's
compare-and-subtract (``fraction_modulus`` to ``partial_remainder``). They
run through 10 to 16 cells, mostly full adders, and the clock reaches both
ends within 7 ps, so the margin is set by the logic depth that the
specification's pipeline gives each stage, not by the layout. The data
delays of 564 to 638 ps hold no long wire and no detour, and no change was
made.

The partition's hold paths at FF are scan links from one flop's ``QN``
straight to the next flop's ``SI`` inside a lane, and one write-data pin of a
lane SRAM. A direct link has no logic, so its hold is what the capture
clock's lateness (2 to 5 ps), the 8 ps uncertainty and the derate leave.
Their 13 ps is above the 4 to 6 ps by which hold inside a block reads worse
flat than alone. The shift mode has the same hold list, and its setup paths
have over 7.6 ns at the 10 ns shift period. The functional setup at FF
starts at the ports, led by ``rst_n``, with over 290 ps.

The top's setup at SS in functional mode is led by the nine hop inputs
(``hop_strobe``, ``hop_profile[*]``, ``hop_phase_reset``), each through its
port buffer and four hold buffers to its first register in ``u_hop``
(section 3). Behind them come the partitions' chain outputs to the top's
``scan_out`` ports and the top's ``scan_in`` ports to the partitions' chain
inputs, which functional mode times against the 200 ps scan budget, with
over 22 ps. The worst of these, ``u_channel0/scan_out[4]`` to
``scan_out[12]`` with +22.5 ps, crosses the whole die: the top's scan ports
sit on the east edge near its south end, and channel 0 at the west end, so
the path takes 374 ps through 12 cells. Placing each partition's scan ports
beside it would shorten these paths, and was not done in this run. Setup in
shift mode is led by the bounded crossings: the
asynchronous ``core_rst_n`` into its two synchronizers with over 215 ps, and
the partitions' ``sts_fraction_error`` into the fabric synchronizers.

The top's hold at FF is led by the AHB write data into
``u_ahb.command_address`` on ``fabric_clk`` (+9.4 ps, no hold buffer, the
data behind the port's ``BUFx2`` driver and port buffer) and by direct scan
links in the AHB staging registers and the core reset's drain line. At SS
the same classes have over 32 ps.

3. The hop inputs
=================

The top's worst setup paths are the hop inputs, whose 590 ps budget leaves
the least room on the die (the specification's known risk for the sync
path). Each passes a port buffer and four ``BUFx4`` hold buffers to its
register. The hold need is real: at FF the budget's reference register is
reached at 321.0 ps early, the capturing register at 362.6 ps late, and
with 8 ps of uncertainty and 7.0 ps of library hold time the data needs
about 57 ps after the port. The port buffer gives 12 ps, and each hold
buffer 16.5 ps at FF but 40 ps at SS. The gap between the two clock arrivals
is the 5% derate on two clock paths of about 340 ps, which gets no
reconvergence credit, because an input's reference pin and the capturing
register do not share a timed clock path.

Two changes to the hold repair of these inputs were tried on the route
(figures from ``signoff run --only slack``):

=============================================================  ==========  =========
Run                                                            Setup SS    Hold FF
=============================================================  ==========  =========
tree stage, 10 ps hold margin for every endpoint (kept)        +9.6 ps     +9.0 ps
hop inputs repaired to 3 ps after the 10 ps pass               +9.4 ps     +8.6 ps
hop inputs left to the global-route repair, 5 ps margin        +9.0 ps     +8.6 ps
=============================================================  ==========  =========

Both estimates put the hold need of these inputs about 20 ps above the
routed figure, so neither saved a buffer, and the second used five smaller
ones. Both were taken back. A lower insertion delay would shrink the derate
term, but the top's registers must meet the partitions' registers at the
mean arrival of about 526 ps at SS, so the tree cannot be shortened for
these registers alone. The hop inputs therefore keep about 10 ps of setup
at SS.

4. Not analysed
===============

No crosstalk or noise analysis is run at either level. The top's repair runs
with its crosstalk cures and its hold padding for coupling turned off, so
the hold margins above are the only room left for coupling. The hold margin kept at FF is +13.0 ps in the partition and +9.0 ps at the
top, by sign-off.

5. Tables
=========

The tables are written by ``scripts/worst_paths_table.py`` from the release
run's ``make worst-paths``. Slacks, clock arrivals and data delays are in ps.
The session reads the routed database with the sign-off SPEF, and its worst
setup path of the top reads 1.0 ps below sign-off's.

.. Generated by scripts/worst_paths_table.py from the release run at commit 32f1e49 (make signoff, worst-paths); do not edit by hand.

``dds_channel``, func, setup at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ====================  ============================================  ============================================  ======  =======  =====  =====  =========
#   Slack  Class                 Start                                         End                                           Launch  Capture  Data   Cells  Hold bufs
==  =====  ====================  ============================================  ============================================  ======  =======  =====  =====  =========
1   98.2   register to register  g_lane[0].u_lane.offset_e7[15]/QN             ....u_cosine.u_s1_product.sum_register[17]/D  202.4   196.6    560.0  10     0
2   101.7  register to register  ...u_sine.u_s2_product.carry_register[23]/QN  g_lane[7].u_lane.u_sine.magnitude[13]/D       197.0   195.2    618.0  16     0
3   102.7  register to register  u_accumulator.fraction_modulus[24]/QN         u_accumulator.partial_remainder[28]/D         202.3   196.0    619.8  14     0
4   102.8  register to register  g_lane[0].u_lane.u_sine.s2_e9[3]/QN           ...ne.u_sine.u_s2_product.sum_register[11]/D  201.9   197.4    606.4  15     0
5   103.0  register to register  u_accumulator.fraction_modulus[24]/QN         u_accumulator.partial_remainder[27]/D         202.3   196.0    619.2  14     0
6   103.1  register to register  g_lane[6].u_lane.u_cosine.x_e9[6]/QN          ....u_cosine.u_s2_product.sum_register[24]/D  200.5   195.7    607.5  14     0
7   104.7  register to register  g_lane[4].u_lane.u_cosine.s2_e9[8]/QN         ....u_cosine.u_s2_product.sum_register[12]/D  198.1   195.6    602.3  14     0
8   105.0  register to register  g_lane[4].u_lane.u_sine.s2_e9[2]/QN           ...ne.u_sine.u_s2_product.sum_register[16]/D  196.5   200.1    631.1  17     0
9   105.6  register to register  g_lane[1].u_lane.u_cosine.s2_e9[11]/QN        ....u_cosine.u_s2_product.sum_register[25]/D  203.1   198.1    575.5  12     0
10  106.0  register to register  g_lane[0].u_lane.u_cosine.s2_e9[2]/QN         ....u_cosine.u_s2_product.sum_register[12]/D  202.5   198.1    590.5  16     0
==  =====  ====================  ============================================  ============================================  ======  =======  =====  =====  =========

``dds_channel``, func, hold at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ====================  ======================================  ============================================  ======  =======  ====  =====  =========
#   Slack  Class                 Start                                   End                                           Launch  Capture  Data  Cells  Hold bufs
==  =====  ====================  ======================================  ============================================  ======  =======  ====  =====  =========
1   37.5   register to register  u_accumulator.partial_remainder[26]/QN  u_accumulator.fraction_modulus[27]/SI         196.3   201.2    0.1   1      0
2   37.7   register to register  g_lane[7].u_lane.sample[31]/QN          g_lane[7].u_lane.u_cosine.c0_e10[4]/SI        196.5   196.6    0.2   1      0
3   38.0   register to register  ftw_e0[11]/QN                           ...[3].g_lower_register.lower_register[5]/SI  196.5   201.2    0.3   1      0
4   38.1   register to register  g_lane[5].u_lane.sample[24]/QN          g_lane[6].u_lane.valid_pipe[4]/SI             200.9   200.9    0.3   1      0
5   38.5   register to register  g_lane[4].u_lane.offset_e7[13]/QN       g_lane[4].u_lane.offset_e7[11]/SI             198.5   198.4    0.0   1      0
6   38.9   register to register  g_lane[6].u_lane.u_cosine.s2_e9[3]/QN   ...e.u_sine.u_s2_product.sum_register[17]/SI  195.2   196.5    0.1   1      0
7   39.1   register to register  g_lane[2].u_lane.sample[12]/QN          g_lane[2].u_lane.sample[11]/SI                196.6   195.4    0.1   1      0
8   39.1   register to register  g_lane[6].u_lane.sample[11]/QN          g_lane[5].u_lane.sample[22]/SI                200.9   200.4    0.3   1      0
9   39.3   register to register  g_lane[5].u_lane.u_sine.s2_e9[2]/QN     g_lane[6].u_lane.offset_e6[7]/SI              202.7   202.3    0.1   1      0
10  39.4   register to register  g_lane[2].u_lane.u_cosine.s2_e9[3]/QN   g_lane[1].u_lane.offset_e7[1]/SI              197.0   197.0    0.1   1      0
==  =====  ====================  ======================================  ============================================  ======  =======  ====  =====  =========

``dds_channel``, func, setup at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ================  =============  ==============================  ======  =======  =====  =====  =========
#   Slack  Class             Start          End                             Launch  Capture  Data   Cells  Hold bufs
==  =====  ================  =============  ==============================  ======  =======  =====  =====  =========
1   291.2  port to register  rst_n          write_enable_e0/D               -       118.4    101.3  6      4
2   298.9  port to register  rst_n          load_e0/D                       -       115.4    91.1   6      4
3   300.9  port to register  rst_n          run_e0/D                        -       115.9    89.4   6      4
4   318.7  port to register  coef_addr[3]   write_address_e0[3]/D           -       119.2    75.0   3      2
5   319.1  port to register  coef_addr[4]   write_address_e0[4]/D           -       120.2    75.4   3      2
6   319.6  port to register  coef_data[13]  write_data_e0[13]/D             -       119.2    74.1   4      3
7   320.7  port to register  coef_data[56]  write_data_e0[56]/D             -       119.5    73.0   3      2
8   321.0  port to register  scan_in[10]    g_lane[4].u_lane.sample[21]/SI  -       119.4    79.6   4      3
9   322.2  port to register  scan_in[14]    g_lane[6].u_lane.sample[30]/SI  -       121.6    79.9   3      2
10  322.5  port to register  rst_n          reset_n_e0/D                    -       120.8    74.5   4      3
==  =====  ================  =============  ==============================  ======  =======  =====  =====  =========

``dds_channel``, func, hold at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ====================  ============================================  ============================================  ======  =======  ====  =====  =========
#   Slack  Class                 Start                                         End                                           Launch  Capture  Data  Cells  Hold bufs
==  =====  ====================  ============================================  ============================================  ======  =======  ====  =====  =========
1   13.0   register to register  ....u_sine.u_s2_product.carry_register[7]/QN  g_lane[0].u_lane.u_cosine.c0_e10[2]/SI        118.9   123.1    0.1   1      0
2   13.4   register to register  g_lane[6].u_lane.u_cosine.s2_e9[3]/QN         ...e.u_sine.u_s2_product.sum_register[17]/SI  117.9   119.3    0.1   1      0
3   13.5   register to SRAM      g_lane[3].u_lane.write_data_e1[32]/QN         ...].u_lane.u_cosine_table.u_macro/wd_in[32]  120.4   113.1    36.1  4      1
4   13.7   register to register  g_lane[1].u_lane.u_sine.c1_e7[1]/QN           g_lane[1].u_lane.u_cosine.c1_e7[7]/SI         123.5   123.5    0.1   1      0
5   13.9   register to register  u_accumulator.partial_remainder[26]/QN        u_accumulator.fraction_modulus[27]/SI         118.5   116.3    0.1   1      0
6   13.9   register to SRAM      g_lane[2].u_lane.address_e4[0]/QN             ....u_lane.u_cosine_table.u_macro/addr_in[0]  119.5   113.3    30.2  2      0
7   14.3   register to register  g_lane[3].u_lane.offset_e6[11]/QN             ....u_cosine.u_c3_product.sum_register[9]/SI  119.2   121.4    0.1   1      0
8   14.4   register to register  g_lane[4].u_lane.u_sine.x_e9[15]/QN           g_lane[4].u_lane.u_cosine.x_e9[15]/SI         119.4   120.6    0.1   1      0
9   14.4   register to register  g_lane[1].u_lane.u_cosine.c1_e7[17]/QN        g_lane[1].u_lane.u_cosine.s1_e7[2]/SI         123.3   122.6    0.1   1      0
10  14.5   register to register  g_lane[4].u_lane.write_data_e1[4]/QN          ...ne.u_sine.u_c3_product.sum_register[9]/SI  123.4   121.0    0.1   1      0
==  =====  ====================  ============================================  ============================================  ======  =======  ====  =====  =========

``dds_channel``, shift, setup at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  ======  ================  =========================================  =====================  ======  =======  =====  =====  =========
#   Slack   Class             Start                                      End                    Launch  Capture  Data   Cells  Hold bufs
==  ======  ================  =========================================  =====================  ======  =======  =====  =====  =========
1   7692.1  port to register  rst_n                                      write_enable_e0/D      -       196.1    222.4  6      4
2   7706.7  register to port  g_lane[2].u_lane.cosine_negate_pipe[7]/QN  scan_out[4]            196.3   -        123.5  3      0
3   7715.8  port to register  rst_n                                      load_e0/D              -       196.6    200.2  6      4
4   7718.7  port to register  rst_n                                      run_e0/D               -       197.3    197.8  6      4
5   7742.1  register to port  g_lane[0].u_lane.sample[15]/QN             scan_out[0]            197.4   -        133.3  3      0
6   7744.6  register to port  g_lane[1].u_lane.sample[8]/QN              scan_out[2]            200.0   -        125.8  3      0
7   7745.0  register to port  g_lane[1].u_lane.sample[0]/QN              scan_out[1]            198.7   -        129.1  3      0
8   7750.1  port to register  prof_ftw[11]                               ftw_e0[11]/D           -       196.5    168.0  4      3
9   7750.3  port to register  prof_ftw[13]                               ftw_e0[13]/D           -       196.8    167.5  4      3
10  7750.6  port to register  coef_addr[4]                               write_address_e0[4]/D  -       200.3    157.4  3      2
==  ======  ================  =========================================  =====================  ======  =======  =====  =====  =========

``dds_channel``, shift, hold at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ====================  ======================================  ============================================  ======  =======  ====  =====  =========
#   Slack  Class                 Start                                   End                                           Launch  Capture  Data  Cells  Hold bufs
==  =====  ====================  ======================================  ============================================  ======  =======  ====  =====  =========
1   37.5   register to register  u_accumulator.partial_remainder[26]/QN  u_accumulator.fraction_modulus[27]/SI         196.3   201.2    0.1   1      0
2   37.7   register to register  g_lane[7].u_lane.sample[31]/QN          g_lane[7].u_lane.u_cosine.c0_e10[4]/SI        196.5   196.6    0.2   1      0
3   38.0   register to register  ftw_e0[11]/QN                           ...[3].g_lower_register.lower_register[5]/SI  196.5   201.2    0.3   1      0
4   38.1   register to register  g_lane[5].u_lane.sample[24]/QN          g_lane[6].u_lane.valid_pipe[4]/SI             200.9   200.9    0.3   1      0
5   38.5   register to register  g_lane[4].u_lane.offset_e7[13]/QN       g_lane[4].u_lane.offset_e7[11]/SI             198.5   198.4    0.0   1      0
6   38.9   register to register  g_lane[6].u_lane.u_cosine.s2_e9[3]/QN   ...e.u_sine.u_s2_product.sum_register[17]/SI  195.2   196.5    0.1   1      0
7   39.1   register to register  g_lane[2].u_lane.sample[12]/QN          g_lane[2].u_lane.sample[11]/SI                196.6   195.4    0.1   1      0
8   39.1   register to register  g_lane[6].u_lane.sample[11]/QN          g_lane[5].u_lane.sample[22]/SI                200.9   200.4    0.3   1      0
9   39.3   register to register  g_lane[5].u_lane.u_sine.s2_e9[2]/QN     g_lane[6].u_lane.offset_e6[7]/SI              202.7   202.3    0.1   1      0
10  39.4   register to register  g_lane[2].u_lane.u_cosine.s2_e9[3]/QN   g_lane[1].u_lane.offset_e7[1]/SI              197.0   197.0    0.1   1      0
==  =====  ====================  ======================================  ============================================  ======  =======  ====  =====  =========

``dds_channel``, shift, setup at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  ======  ================  =========================================  =====================  ======  =======  =====  =====  =========
#   Slack   Class             Start                                      End                    Launch  Capture  Data   Cells  Hold bufs
==  ======  ================  =========================================  =====================  ======  =======  =====  =====  =========
1   7832.2  port to register  rst_n                                      write_enable_e0/D      -       118.4    101.3  6      4
2   7839.9  port to register  rst_n                                      load_e0/D              -       115.4    91.1   6      4
3   7841.9  port to register  rst_n                                      run_e0/D               -       115.9    89.4   6      4
4   7843.8  register to port  g_lane[2].u_lane.cosine_negate_pipe[7]/QN  scan_out[4]            118.1   -        61.6   3      0
5   7854.4  register to port  g_lane[0].u_lane.sample[15]/QN             scan_out[0]            118.8   -        68.6   3      0
6   7855.3  register to port  g_lane[1].u_lane.sample[8]/QN              scan_out[2]            121.2   -        64.1   3      0
7   7857.2  register to port  g_lane[1].u_lane.sample[0]/QN              scan_out[1]            120.2   -        64.3   3      0
8   7859.7  port to register  coef_addr[3]                               write_address_e0[3]/D  -       119.2    75.0   3      2
9   7860.1  port to register  coef_addr[4]                               write_address_e0[4]/D  -       120.2    75.4   3      2
10  7860.6  port to register  coef_data[13]                              write_data_e0[13]/D    -       119.2    74.1   4      3
==  ======  ================  =========================================  =====================  ======  =======  =====  =====  =========

``dds_channel``, shift, hold at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ====================  ============================================  ============================================  ======  =======  ====  =====  =========
#   Slack  Class                 Start                                         End                                           Launch  Capture  Data  Cells  Hold bufs
==  =====  ====================  ============================================  ============================================  ======  =======  ====  =====  =========
1   13.0   register to register  ....u_sine.u_s2_product.carry_register[7]/QN  g_lane[0].u_lane.u_cosine.c0_e10[2]/SI        118.9   123.1    0.1   1      0
2   13.4   register to register  g_lane[6].u_lane.u_cosine.s2_e9[3]/QN         ...e.u_sine.u_s2_product.sum_register[17]/SI  117.9   119.3    0.1   1      0
3   13.5   register to SRAM      g_lane[3].u_lane.write_data_e1[32]/QN         ...].u_lane.u_cosine_table.u_macro/wd_in[32]  120.4   113.1    36.1  4      1
4   13.7   register to register  g_lane[1].u_lane.u_sine.c1_e7[1]/QN           g_lane[1].u_lane.u_cosine.c1_e7[7]/SI         123.5   123.5    0.1   1      0
5   13.9   register to register  u_accumulator.partial_remainder[26]/QN        u_accumulator.fraction_modulus[27]/SI         118.5   116.3    0.1   1      0
6   13.9   register to SRAM      g_lane[2].u_lane.address_e4[0]/QN             ....u_lane.u_cosine_table.u_macro/addr_in[0]  119.5   113.3    30.2  2      0
7   14.3   register to register  g_lane[3].u_lane.offset_e6[11]/QN             ....u_cosine.u_c3_product.sum_register[9]/SI  119.2   121.4    0.1   1      0
8   14.4   register to register  g_lane[4].u_lane.u_sine.x_e9[15]/QN           g_lane[4].u_lane.u_cosine.x_e9[15]/SI         119.4   120.6    0.1   1      0
9   14.4   register to register  g_lane[1].u_lane.u_cosine.c1_e7[17]/QN        g_lane[1].u_lane.u_cosine.s1_e7[2]/SI         123.3   122.6    0.1   1      0
10  14.5   register to register  g_lane[4].u_lane.write_data_e1[4]/QN          ...ne.u_sine.u_c3_product.sum_register[9]/SI  123.4   121.0    0.1   1      0
==  =====  ====================  ============================================  ============================================  ======  =======  ====  =====  =========

``dds_top``, func, setup at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  =====================  ======================  =======================  ======  =======  =====  =====  =========
#   Slack  Class                  Start                   End                      Launch  Capture  Data   Cells  Hold bufs
==  =====  =====================  ======================  =======================  ======  =======  =====  =====  =========
1   8.6    port to register       hop_profile[4]          u_hop.profile_pin[4]/D   -       533.6    190.6  5      4
2   8.8    port to register       hop_profile[0]          u_hop.profile_pin[0]/D   -       533.4    190.1  5      4
3   9.0    port to register       hop_profile[5]          u_hop.profile_pin[5]/D   -       533.6    190.3  5      4
4   9.2    port to register       hop_profile[7]          u_hop.profile_pin[7]/D   -       533.7    189.9  5      4
5   9.6    port to register       hop_profile[3]          u_hop.profile_pin[3]/D   -       533.5    189.5  5      4
6   9.7    port to register       hop_phase_reset         u_hop.phase_reset_pin/D  -       533.7    189.7  5      4
7   9.7    port to register       hop_profile[1]          u_hop.profile_pin[1]/D   -       533.4    189.4  5      4
8   9.9    port to register       hop_profile[6]          u_hop.profile_pin[6]/D   -       533.6    189.4  5      4
9   10.3   port to register       hop_strobe              u_hop.strobe_pin/D       -       533.3    188.4  6      4
10  22.5   partition pin to port  u_channel0/scan_out[4]  scan_out[12]             338.0   -        374.1  12     0
==  =====  =====================  ======================  =======================  ======  =======  =====  =====  =========

``dds_top``, func, hold at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ====================  ===============================  ===============================  ======  =======  ====  =====  =========
#   Slack  Class                 Start                            End                              Launch  Capture  Data  Cells  Hold bufs
==  =====  ====================  ===============================  ===============================  ======  =======  ====  =====  =========
1   32.9   port to register      ahb_hwdata[4]                    u_ahb.command_address[4]/D       -       250.4    66.4  1      0
2   40.1   register to register  u_slice1.mix_data[254]/QN        u_slice1.mix_data[224]/SI        520.1   533.1    1.2   1      0
3   41.7   register to register  u_ahb.g_staging[3].value[30]/QN  u_ahb.g_staging[4].value[30]/SI  248.2   251.0    0.1   1      0
4   42.0   register to register  u_core_reset.drain_line[91]/QN   u_core_reset.drain_line[27]/SI   528.1   535.2    0.2   1      0
5   42.3   register to register  u_ahb.g_staging[0].value[18]/QN  u_ahb.g_staging[4].value[18]/SI  247.3   250.8    0.1   1      0
6   43.4   register to register  u_slice1.mix_data[251]/QN        u_slice1.mix_data[221]/SI        531.4   532.6    1.1   1      0
7   43.4   register to register  u_ahb.command_data[4]/QN         u_ahb.g_staging[5].value[8]/SI   249.9   249.5    0.1   1      0
8   43.5   register to register  u_ahb.command_data[22]/QN        u_ahb.g_staging[4].value[22]/SI  250.4   251.1    0.1   1      0
9   43.6   register to register  u_ahb.g_staging[1].value[8]/QN   u_ahb.command_data[67]/SI        246.8   250.4    0.2   1      0
10  44.0   port to register      ahb_hwdata[8]                    u_ahb.command_address[8]/D       -       250.8    76.8  1      0
==  =====  ====================  ===============================  ===============================  ======  =======  ====  =====  =========

``dds_top``, func, setup at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ================  ===============  =======================  ======  =======  ====  =====  =========
#   Slack  Class             Start            End                      Launch  Capture  Data  Cells  Hold bufs
==  =====  ================  ===============  =======================  ======  =======  ====  =====  =========
1   142.7  port to register  hop_strobe       u_hop.strobe_pin/D       -       344.2    83.1  6      4
2   145.0  port to register  hop_profile[0]   u_hop.profile_pin[0]/D   -       344.3    86.3  5      4
3   145.0  port to register  hop_profile[4]   u_hop.profile_pin[4]/D   -       344.5    86.6  5      4
4   145.3  port to register  hop_profile[5]   u_hop.profile_pin[5]/D   -       344.5    86.4  5      4
5   145.4  port to register  hop_profile[7]   u_hop.profile_pin[7]/D   -       344.6    86.2  5      4
6   145.4  port to register  hop_profile[1]   u_hop.profile_pin[1]/D   -       344.3    85.9  5      4
7   145.5  port to register  hop_profile[3]   u_hop.profile_pin[3]/D   -       344.4    86.0  5      4
8   145.7  port to register  hop_phase_reset  u_hop.phase_reset_pin/D  -       344.6    86.1  5      4
9   145.7  port to register  hop_profile[6]   u_hop.profile_pin[6]/D   -       344.5    86.0  5      4
10  148.3  port to register  hop_profile[2]   u_hop.profile_pin[2]/D   -       344.4    79.6  7      6
==  =====  ================  ===============  =======================  ======  =======  ====  =====  =========

``dds_top``, func, hold at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ====================  ====================================  ====================================  ======  =======  ====  =====  =========
#   Slack  Class                 Start                                 End                                   Launch  Capture  Data  Cells  Hold bufs
==  =====  ====================  ====================================  ====================================  ======  =======  ====  =====  =========
1   9.1    register to register  u_core_reset.drain_line[91]/QN        u_core_reset.drain_line[27]/SI        345.9   350.0    0.2   1      0
2   9.8    register to SRAM      u_command.captured_data[70]/QN        u_slice1.u_profile.u_macro/wd_in[70]  349.2   341.9    53.1  3      0
3   10.0   register to register  u_ahb.g_staging[3].value[30]/QN       u_ahb.g_staging[4].value[30]/SI       145.7   147.6    0.1   1      0
4   10.5   register to register  u_ahb.g_staging[0].value[18]/QN       u_ahb.g_staging[4].value[18]/SI       145.3   147.4    0.1   1      0
5   10.6   register to register  u_ahb.g_staging[1].value[8]/QN        u_ahb.command_data[67]/SI             145.3   147.6    0.2   1      0
6   10.6   register to register  u_ahb.g_staging[3].value[29]/QN       u_ahb.g_staging[2].value[29]/SI       146.1   146.8    0.2   1      0
7   10.7   register to register  u_ahb.u_hop_overrun_sync.data_out/QN  u_ahb.command_data[36]/SI             148.0   147.7    0.2   1      0
8   11.1   register to register  u_ahb.g_staging[0].value[1]/QN        u_ahb.command_data[65]/SI             145.0   147.8    0.2   1      0
9   11.2   register to register  u_slice1.mix_data[254]/QN             u_slice1.mix_data[224]/SI             341.4   342.7    1.3   1      0
10  11.6   register to register  u_ahb.g_staging[0].value[27]/QN       u_ahb.g_staging[2].value[11]/SI       144.3   146.0    0.2   1      0
==  =====  ====================  ====================================  ====================================  ======  =======  ====  =====  =========

``dds_top``, shift, setup at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ==============  =============================  ============================================  ======  =======  =====  =====  =========
#   Slack  Class           Start                          End                                           Launch  Capture  Data   Cells  Hold bufs
==  =====  ==============  =============================  ============================================  ======  =======  =====  =====  =========
1   214.2  crossing bound  core_rst_n                     u_core_reset.u_sync.first_stage/D             -       535.6    80.8   4      0
2   219.3  crossing bound  core_rst_n                     u_ahb.u_core_rst_n_sync.first_stage/D         -       246.4    80.8   4      0
3   475.1  crossing bound  ahb_hresetn                    u_command.u_fabric_reset_sync.first_stage/D   -       536.2    90.1   1      0
4   512.6  crossing bound  u_channel0/sts_fraction_error  ...nc[0].u_fraction_error_sync.first_stage/D  338.0   244.8    10.0   1      0
5   549.0  crossing bound  u_channel2/sts_fraction_error  ...nc[2].u_fraction_error_sync.first_stage/D  335.2   243.3    0.1    1      0
6   549.5  crossing bound  u_channel1/sts_fraction_error  ...nc[1].u_fraction_error_sync.first_stage/D  340.0   249.8    0.2    1      0
7   549.8  crossing bound  u_channel3/sts_fraction_error  ...nc[3].u_fraction_error_sync.first_stage/D  336.6   241.7    0.1    1      0
8   587.7  crossing bound  u_ahb.command_type[1]/QN       u_command.profile_pending[0]/D                251.1   536.0    173.8  4      0
9   588.3  crossing bound  u_ahb.command_type[1]/QN       u_command.profile_pending[1]/D                251.1   535.9    173.5  4      0
10  600.9  crossing bound  u_ahb.command_type[0]/QN       u_command.profile_pending[2]/D                251.2   535.9    166.1  5      0
==  =====  ==============  =============================  ============================================  ======  =======  =====  =====  =========

``dds_top``, shift, hold at SS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ====================  ===============================  ===============================  ======  =======  ====  =====  =========
#   Slack  Class                 Start                            End                              Launch  Capture  Data  Cells  Hold bufs
==  =====  ====================  ===============================  ===============================  ======  =======  ====  =====  =========
1   32.9   port to register      ahb_hwdata[4]                    u_ahb.command_address[4]/D       -       250.4    66.4  1      0
2   40.1   register to register  u_slice1.mix_data[254]/QN        u_slice1.mix_data[224]/SI        520.1   533.1    1.2   1      0
3   41.7   register to register  u_ahb.g_staging[3].value[30]/QN  u_ahb.g_staging[4].value[30]/SI  248.2   251.0    0.1   1      0
4   42.0   register to register  u_core_reset.drain_line[91]/QN   u_core_reset.drain_line[27]/SI   528.1   535.2    0.2   1      0
5   42.3   register to register  u_ahb.g_staging[0].value[18]/QN  u_ahb.g_staging[4].value[18]/SI  247.3   250.8    0.1   1      0
6   43.4   register to register  u_slice1.mix_data[251]/QN        u_slice1.mix_data[221]/SI        531.4   532.6    1.1   1      0
7   43.4   register to register  u_ahb.command_data[4]/QN         u_ahb.g_staging[5].value[8]/SI   249.9   249.5    0.1   1      0
8   43.5   register to register  u_ahb.command_data[22]/QN        u_ahb.g_staging[4].value[22]/SI  250.4   251.1    0.1   1      0
9   43.6   register to register  u_ahb.g_staging[1].value[8]/QN   u_ahb.command_data[67]/SI        246.8   250.4    0.2   1      0
10  44.0   port to register      ahb_hwdata[8]                    u_ahb.command_address[8]/D       -       250.8    76.8  1      0
==  =====  ====================  ===============================  ===============================  ======  =======  ====  =====  =========

``dds_top``, shift, setup at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ==============  =============================  ============================================  ======  =======  ====  =====  =========
#   Slack  Class           Start                          End                                           Launch  Capture  Data  Cells  Hold bufs
==  =====  ==============  =============================  ============================================  ======  =======  ====  =====  =========
1   464.4  crossing bound  core_rst_n                     u_ahb.u_core_rst_n_sync.first_stage/D         -       149.3    53.1  4      0
2   464.7  crossing bound  core_rst_n                     u_core_reset.u_sync.first_stage/D             -       350.6    53.1  4      0
3   669.6  crossing bound  ahb_hresetn                    u_command.u_fabric_reset_sync.first_stage/D   -       351.7    52.9  1      0
4   687.3  crossing bound  u_channel0/sts_fraction_error  ...nc[0].u_fraction_error_sync.first_stage/D  227.9   148.4    9.6   1      0
5   706.6  crossing bound  u_channel3/sts_fraction_error  ...nc[3].u_fraction_error_sync.first_stage/D  227.6   152.2    0.1   1      0
6   707.5  crossing bound  u_channel2/sts_fraction_error  ...nc[2].u_fraction_error_sync.first_stage/D  226.4   153.8    0.1   1      0
7   707.8  crossing bound  u_channel1/sts_fraction_error  ...nc[1].u_fraction_error_sync.first_stage/D  229.6   149.5    0.2   1      0
8   757.3  crossing bound  u_ahb.command_type[1]/QN       u_command.profile_pending[0]/D                148.7   351.5    82.3  4      0
9   757.6  crossing bound  u_ahb.command_type[1]/QN       u_command.profile_pending[1]/D                148.7   351.4    82.2  4      0
10  763.4  crossing bound  u_ahb.command_type[0]/QN       u_command.profile_pending[2]/D                148.8   351.4    76.7  5      0
==  =====  ==============  =============================  ============================================  ======  =======  ====  =====  =========

``dds_top``, shift, hold at FF
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==  =====  ====================  ====================================  ====================================  ======  =======  ====  =====  =========
#   Slack  Class                 Start                                 End                                   Launch  Capture  Data  Cells  Hold bufs
==  =====  ====================  ====================================  ====================================  ======  =======  ====  =====  =========
1   9.1    register to register  u_core_reset.drain_line[91]/QN        u_core_reset.drain_line[27]/SI        345.9   350.0    0.2   1      0
2   9.8    register to SRAM      u_command.captured_data[70]/QN        u_slice1.u_profile.u_macro/wd_in[70]  349.2   341.9    53.1  3      0
3   10.0   register to register  u_ahb.g_staging[3].value[30]/QN       u_ahb.g_staging[4].value[30]/SI       145.7   147.6    0.1   1      0
4   10.5   register to register  u_ahb.g_staging[0].value[18]/QN       u_ahb.g_staging[4].value[18]/SI       145.3   147.4    0.1   1      0
5   10.6   register to register  u_ahb.g_staging[1].value[8]/QN        u_ahb.command_data[67]/SI             145.3   147.6    0.2   1      0
6   10.6   register to register  u_ahb.g_staging[3].value[29]/QN       u_ahb.g_staging[2].value[29]/SI       146.1   146.8    0.2   1      0
7   10.7   register to register  u_ahb.u_hop_overrun_sync.data_out/QN  u_ahb.command_data[36]/SI             148.0   147.7    0.2   1      0
8   11.1   register to register  u_ahb.g_staging[0].value[1]/QN        u_ahb.command_data[65]/SI             145.0   147.8    0.2   1      0
9   11.2   register to register  u_slice1.mix_data[254]/QN             u_slice1.mix_data[224]/SI             341.4   342.7    1.3   1      0
10  11.6   register to register  u_ahb.g_staging[0].value[27]/QN       u_ahb.g_staging[2].value[11]/SI       144.3   146.0    0.2   1      0
==  =====  ====================  ====================================  ====================================  ======  =======  ====  =====  =========


