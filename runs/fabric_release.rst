..
   ===========================================================================
   fabric_release.rst : fabric reset right after a release, every top
   ===========================================================================

=================================================
Fabric reset right after a release (1.3 and 2.4)
=================================================

1. Cause
========

The AHB slave formed the fabric domain's internal reset as the OR of
``ahb_hresetn`` and its two-flop synchronized copy, so that the assertion
went through the synchronizer and the release came from the pin. For the
two fabric edges after a release the copy still reads the reset that has
just ended. A fall of the pin between the first and the second edge after
a release therefore reached the synchronous resets of ``command_wait``,
``command_request``, the error flags, ``read_valid``, ``staging_write`` and
the run bits, and the enables of the staging clock gates, with no
synchronizer. In simulation the fall cleared ``command_wait`` at the second
edge, before the request could rise, so the command taken at the first edge
was lost. The specification requires that a command whose request rose by
the second fabric edge after the fall completes in the core with its full
data, and ``ahb_hresetn`` has no minimum high time.

Sign-off passed over it. The top's crossing entry of scheme ``other`` from
``ahb_hresetn`` to ``u_ahb.*`` gave the OR as its reason, and the crossings
check lists such an entry as not verified.

2. Fix
======

A register of the pin, ``u_ahb.hresetn_seen``, is a third term of the OR.
From the first edge after a release it holds the internal reset off until
the synchronizer reads the pin high, so every fall, also one right after a
release, is asserted through the synchronizer two or three edges later. The
transfer at the first edge after the release is still taken. The register
can go metastable at a fall only at an edge at which the synchronizer
reads the pin high from the edge before and holds the OR high alone. The
crossing entry now names the 214 register crossings behind the OR and gives
that reason. Every top of both grades carries the change: ``dds_top`` and
``dds_top_eco`` of release 1.3, and ``dds_top_1200`` and
``dds_top_1200_eco`` of release 2.4.

3. Bench
========

``eco/release_fall_tb.patch`` adds rounds to the ``fabric_reset_alone`` run
under ``+release_fall``. It is applied after the ECOs' bench patches, and for
the released top to a copy of its bench, so the released bench and the two
ECO bench patches stay as they are. Each round holds the pin low for the
minimum of 8 edges, queues a command for the first edge after the release,
drops the pin again at 0.05, 1.02, 2.00, 2.97 or 3.95 ns after that edge,
releases it after 8 more edges, and checks the outcome:

* a ``PROF_CMD`` must load the all-zero profile that the cleared staging
  words give, seen in the first samples of a phase-reset hop to it;
* a ``COEF_CMD`` with every channel stopped must leave the entry zero, seen
  when the sweep profile reads it;
* a ``CTRL`` write must leave the run bits at zero in ``STATUS`` and ``CTRL``;
* with ``+release_clear`` (``dds_top_1200_eco`` alone), a ``CTRL`` write with
  bit 4 set must clear the overrun flag that two strobes on consecutive
  edges set before it.

The planted fault ``tests/cases/faults/release_fall_unmended.patch`` removes
the register, and every top's sign-off configuration requires the run to
fail on it. The runs below were made at commit ``ab1993e`` in the working
build (``signoff run ... --only lock,design,bench,faults``).

=====================  =====================  ==========================================
Level                  Mended RTL             RTL with the planted fault
=====================  =====================  ==========================================
``dds_top``            15 of 15 rounds pass   10 errors, every ``PROF_CMD`` and
                                              ``COEF_CMD`` round at all five phases
``dds_top_1200_eco``   20 of 20 rounds pass   stops at the bench's limit of 12 errors,
                                              every ``PROF_CMD``, ``COEF_CMD`` and bit 4
                                              round from 0.05 to 2.97 ns
=====================  =====================  ==========================================

The first lines of the failing run on the grade's ECO 2 sources read:

.. code-block:: text

   ERROR at 18954000 ps, core cycle 22754, fabric cycle 4738: release fall 0: PROF_CMD to profile 154
     of channel 0, taken at the first edge after a release and cut 0.05 ns later: the hop loaded the old profile
   ERROR at 19334000 ps, core cycle 23209, fabric cycle 4833: release fall 1: COEF_CMD to table entry 42,
     taken at the first edge after a release and cut 0.05 ns later: the entry kept its old word
   ERROR at 19951000 ps, core cycle 23951, fabric cycle 4987: release fall 3: CTRL write with bit 4 set,
     taken at the first edge after a release and cut 0.05 ns later: the overrun flag stayed set

The plain ``CTRL`` rounds pass on both RTLs. After the second release the
core holds its run word clear until software writes ``CTRL`` again, so a
run word that completed in the core and one that was lost look the same, and
those rounds check only that the run bits read zero and that the bus takes
the next transfers. The planted fault runs at all four levels in the
release run (``release_1.3_2.4.rst``).

4. Layout
=========

The new register moved the placement of every top. The rebuilt grade top
showed four faults of its flow and one hold miss that only sign-off saw,
each fixed before the release run.

============================  =====================================  ==========================================
Finding on the rebuilt top    Cause                                  Fix
============================  =====================================  ==========================================
FF hold -1.1 to -1.8 ps at    the route stage's repair gave each     the trim stage adds up to two buffers
the 10 hop inputs after trim  hop input one hold buffer, and trim    before a register below its 8 ps margin,
                              could only remove or resize            then resizes them with the others
spare check: ``spare_02``     the group voted its clock at           groups that follow their neighbours are
flops on ``fabric_clk``,      placement, before the repairs moved    voted and hung after the clock tree
nearest flops vote            the registers, and counted clock       stage's repairs, and clock gates are no
``core_clk``                  gates as registers                     registers in the vote
ECO 2 stopped on its first    the stage named the released cells     the stage finds them from the RTL
check of the released cells   by synthesis's generated names         registers through the netlist and checks
                                                                     each function and master
ECO 2 shift hold -16 to       the chain link lay on a gated leaf,    gated leaves are left out of the
-37 ps at the chain link      and the spare flops had hung on the    chain link, and a spare flop's leaf is
                              capture gate's upper tree net          never a clock gate's net
sign-off FF hold -3.2 ps at   sign-off reads the SRAM's clock,       the trim stage gives each profile SRAM
``u_slice2.u_profile``        down a leaf net of about 3 kohm and    input below 15 ps of hold a buffer
``.u_macro/wd_in[82]``, +6.4  30 fF, about 9 ps later than the       beside the SRAM (nine on this layout);
ps in the trim stage          flow's timer with the same             the inputs keep over 400 ps of setup
                              parasitics to within 1%
============================  =====================================  ==========================================

The figures of the trim stage on the rebuilt grade top are given below, from
the working build at commit ``ab0d264`` with the mended RTL. With the SRAM
buffers of commit ``0309196`` sign-off's slack check gives ``dds_top_1200``
+13.0 ps of setup and +2.9 ps of hold, where it failed at -3.2 ps before.

=============================  ===================  ===================
Hop inputs                     Before the padding   After
=============================  ===================  ===================
Hold buffers per input         1 (0 on the strobe)  2 (1 on the strobe)
FF hold, worst                 -1.8 ps              +7.9 ps
SS setup, worst                +50.7 ps             +32.0 ps
=============================  ===================  ===================

The spare flops of the grade top now read 26 on ``core_clk`` and 6 on
``fabric_clk``, with ``spare_15`` on the hop registers' early net.
ECO 2 takes ``spare_02``, 45.8 um from the tap and the next-state gate
together, and links the clear register into chain 1 between
``u_command.idle_count[4]`` and ``u_command.command_error`` on
``clknet_leaf_31_core_clk``. It reroutes 11 nets with no cell added,
removed, moved or resized, and no wiring above M5 changes. ECO 1 adds its 43
cells on the new 1.1 GHz base and touches 128 nets. The partitions of both
grades are rebuilt byte for byte as before, since they pass explicit nets
to the spare flops.

5. ERROR window at H = 11, 1.1 GHz
==================================

The 1.1 GHz constraints now bound core ready's crossing to 200 ps and the
path of ``core_rst_n`` into the core's synchronizer to 150 ps, both with
the first stage's setup inside (the specification, section 10.5). The
crossings on the rebuilt 1.1 GHz tops read as below, from the route stage's
database on extracted wires at commit ``76717d0``. ``d_c`` and ``d_f`` count
from the port with the port's own 9.3 ps (SS) or 4.8 ps (FF) of input
delay.

==========================================  ==============  ==============  ============
Path                                        SS              FF              Bound slack
==========================================  ==============  ==============  ============
``d_r``, core ready to the fabric side      70.5 ps         36.1 ps         +104.0 ps
``d_c``, ``core_rst_n`` to the core side    67.8 ps         42.1 ps         +44.3 ps
``d_f``, ``core_rst_n`` to the fabric side  67.9 ps         42.1 ps         +798.1 ps
==========================================  ==============  ==============  ============

``dds_top`` and ``dds_top_eco`` give the same figures, since ECO 1 changes
neither path. ``d_c - d_f`` is -0.1 ps at SS, so the two pin paths are equal
within the timer's resolution, and ``D = d_r + s_c + d_c - d_f`` is about
70 ps plus the core skew, well above the 30 ps that the rows for ``H`` of 5
or less need and well inside the 455 ps that ``H`` = 11 leaves. The window
therefore closes from ``H`` = 11 at 0.909 ns, and no high time moves into
the band in which it may stay open. ECO 1's database of release 1.2,
rebuilt from commit ``1604ffa`` and measured in the same way, has ``d_r`` of
136.7 ps at SS and 84.1 ps of wire and logic on the pin's path into the
core's synchronizer (58.5 ps now). Those also keep the row, but no bound
held ``d_r`` below 909 ps.

6. Not checked
==============

The bench runs without wire delays, so it cannot show the metastability of
section 1 or that the register removes it. That rests on the argument of
section 2 and on the crossing entry's reason, which the crossings check
lists but does not verify. The plain ``CTRL`` rounds cannot tell a completed
command from a lost one (section 3). The 105 ps left at ``H`` = 11 for the
period variation of five core cycles and one fabric cycle is an allowance,
not a measured figure, as the grade's 76 ps is.
