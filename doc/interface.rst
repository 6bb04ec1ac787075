..
   ===========================================================================
   interface.rst : ports, registers and ordering rules
   ===========================================================================

=========================
Dunefield-DDS interface
=========================

1. Top-level ports
==================

All ports of ``dds_top`` are listed below. Arithmetic, pipeline and hop
latency are specified in *Dunefield-DDS specification*.

=====================  =====  ======  =====================  =================================================
Port                   Dir    Width   Clock                  Description
=====================  =====  ======  =====================  =================================================
``core_clk``           in     1       ``core_clk``           core clock, 1.1 GHz
``core_rst_n``         in     1       asynchronous           core reset, active low
``hop_strobe``         in     1       ``core_clk``           hop request, one cycle
``hop_profile``        in     8       ``core_clk``           profile index of the hop
``hop_phase_reset``    in     1       ``core_clk``           hop also clears the phase
``hop_ack``            out    1       ``core_clk``           first sample at the new profile is on the buses
``fabric_clk``         in     1       ``fabric_clk``         AHB clock, 250 MHz
``ahb_hresetn``        in     1       ``fabric_clk``         AHB reset, active low
``ahb_hsel``           in     1       ``fabric_clk``         slave select
``ahb_haddr``          in     16      ``fabric_clk``         byte address
``ahb_htrans``         in     2       ``fabric_clk``         transfer type
``ahb_hwrite``         in     1       ``fabric_clk``         write
``ahb_hsize``          in     3       ``fabric_clk``         transfer size
``ahb_hwdata``         in     32      ``fabric_clk``         write data
``ahb_hready``         in     1       ``fabric_clk``         bus ready
``ahb_hrdata``         out    32      ``fabric_clk``         read data
``ahb_hreadyout``      out    1       ``fabric_clk``         slave ready
``ahb_hresp``          out    1       ``fabric_clk``         ERROR response
``mixC_data``          out    256     ``core_clk``           samples of channel C (C = 0 to 3)
``mixC_valid``         out    1       ``core_clk``           samples of channel C are valid
``scan_en``            in     1       both                   scan shift enable
``scan_in``            in     72      both                   scan chain inputs
``scan_out``           out    72      both                   scan chain outputs
=====================  =====  ======  =====================  =================================================

Chains 0 to 7 belong to the top and are split between the core and fabric
domains in proportion to their flip-flop counts. Chain ``8 + 16*C + J`` is
chain ``J`` of channel ``C``. Every chain output is gated by ``scan_en``, so ``scan_out`` is held low in
functional mode at both levels, as the RTL ties it.

Each sample bus leaves the south edge under its own partition, ``mix0``
under ``u_channel0`` at the west end and ``mix3`` under ``u_channel3`` at the
east end, in the mixers' bit order. Within a bus the 257 pins run from west
to east in bit order, ``mixC_data[0]`` first and ``mixC_data[255]`` last,
with ``mixC_valid`` east of bit 255. Lane ``k`` therefore holds the ``k``-th
group of 32 pins from the west, its cosine bits (``[32k+15:32k]``) west of
its sine bits (``[32k+31:32k+16]``), the bit order of *Dunefield-DDS
specification*, section 3.6.

2. Partition ports
==================

``dds_channel`` has the ports below, all on its south edge. All are on
``core_clk`` and registered next to their pins.

==========================  =====  ==========  ==================================================
Port                        Dir    Width       Description
==========================  =====  ==========  ==================================================
``core_clk``                in     1           core clock
``rst_n``                   in     1           synchronous reset, active low
``prof_load``               in     1           load the profile on the profile inputs
``prof_phase_reset``        in     1           the load also clears the phase
``prof_ftw``                in     48          frequency word
``prof_num``                in     32          fractional numerator
``prof_mod``                in     32          fractional modulus
``prof_pow``                in     16          phase offset
``coef_we``                 in     1           write one table word in every lane
``coef_addr``               in     7           table segment
``coef_data``               in     64          table word
``ctl_run``                 in     1           run the channel
``sts_fraction_error``      out    1           a profile with ``N >= M`` was loaded (sticky)
``smp_data``                out    LANES*32    samples (bit order in the specification, section 3.6)
``smp_valid``               out    1           samples are valid
``scan_en``                 in     1           scan shift enable
``scan_in``                 in     16          scan chain inputs
``scan_out``                out    16          scan chain outputs
==========================  =====  ==========  ==================================================

The profile inputs are sampled only in the cycle in which ``prof_load`` is
registered. The partition's ``LANES`` parameter is 8 and the top does not
override it.

3. AHB-Lite slave
=================

3.1 Transfers
-------------

The slave takes 32-bit transfers (``ahb_hsize`` = 2) to word-aligned
addresses. A transfer of another size, to an unaligned or unmapped address,
or a write to a read-only register, gets an ERROR response with no wait
state, also at a command register, and has no effect. ERROR is the usual
two-cycle response: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then high
with ``ahb_hresp`` high. IDLE and BUSY transfers get a zero-wait OKAY.
Fabric-side registers answer with no wait state. A write to a command
register or to ``CTRL`` holds ``ahb_hreadyout`` low until the core domain has
answered, for at most 16 fabric cycles.

3.2 Register map
----------------

The registers are listed below. Reset values are those after ``ahb_hresetn``.

==========  ================  ======  ==========  ==========================================================
Offset      Name              Access  Reset       Content
==========  ================  ======  ==========  ==========================================================
``0x0000``  ``ID``            RO      0x44445331  identification
``0x0004``  ``CTRL``          RW      0           ``[3:0]`` run bit of each channel, ``[4]`` overrun clear
``0x0008``  ``STATUS``        RO      core flags  see below
``0x0010``  ``COEF_LO``       RW      0           table word bits ``[31:0]``
``0x0014``  ``COEF_HI``       RW      0           table word bits ``[63:32]``
``0x0018``  ``COEF_CMD``      WO      0           ``[6:0]`` segment: writes the table word to every lane,
                                                  ``[31:7]`` ignored
``0x0020``  ``PROF_W0``       RW      0           profile bits ``[31:0]``
``0x0024``  ``PROF_W1``       RW      0           profile bits ``[63:32]``
``0x0028``  ``PROF_W2``       RW      0           profile bits ``[95:64]``
``0x002C``  ``PROF_W3``       RW      0           profile bits ``[127:96]``
``0x0030``  ``PROF_CMD``      WO      0           ``[7:0]`` index, ``[9:8]`` channel: writes the profile,
                                                  ``[31:10]`` ignored
==========  ================  ======  ==========  ==========================================================

Reads of ``COEF_CMD`` and ``PROF_CMD`` return zero. The ``CTRL`` bits are
listed below.

==========  ==========================================  ==========================================
Bits        Write                                       Read
==========  ==========================================  ==========================================
``[3:0]``   run bit of each channel, sent to the core   The run bits last written, cleared by a
            as the run word                             fabric reset and at the third fabric edge
                                                        after ``core_rst_n`` falls, from which a
                                                        ``CTRL`` read gets ERROR, even with a
                                                        ``CTRL`` write in flight. A read whose
                                                        address phase ends at the second edge
                                                        therefore returns the old bits, and every
                                                        read after the window closes returns 0
                                                        until the next ``CTRL`` write.
``[4]``     1 clears the hop overrun flag in release    0
            2.2 of the 1.2 GHz grade (section 3.4),
            ignored in releases 1.0, 1.1 and 2.1
``[31:5]``  ignored                                     0
==========  ==========================================  ==========================================

The ``STATUS`` bits are synchronized copies of core-domain flags.
``ahb_hresetn`` does not reset them, and a change reaches ``STATUS`` within
three fabric cycles, counted from the change in the core domain to the end of
the read's data phase.

==========  ======================================================================
Bits        Content
==========  ======================================================================
``[3:0]``   fraction error of each channel (sticky until a core reset)
``[4]``     hop overrun (sticky until a core reset, or in release 2.2 of the 1.2 GHz
            grade until a ``CTRL`` write with bit 4 set)
``[5]``     core ready: the ERROR window of a core reset is closed
``[11:8]``  run word applied in the core domain
==========  ======================================================================

3.3 Commands
------------

A write to ``CTRL`` sends the run word, a write to ``COEF_CMD`` sends the
staged table word, and a write to ``PROF_CMD`` sends the staged profile to the
core domain. One command is in flight at a time. The core answers each
command as below, and the AHB response follows the answer.

=================  ====================================================  ==================
Command            Core action                                           Response
=================  ====================================================  ==================
``CTRL``           applies the run word to all channels at one edge,     OKAY
                   and in release 2.2 of the grade clears the hop
                   overrun flag one edge later if bit 4 is set
``COEF_CMD``       writes every lane SRAM, if every channel has been     OKAY
                   stopped for at least 16 core cycles, counted from
                   the core edge after the one that applies the stop
``COEF_CMD``       otherwise nothing                                     ERROR
``PROF_CMD``       writes the profile SRAM of the channel at the index   OKAY
=================  ====================================================  ==================

3.4 Clearing the hop overrun flag
---------------------------------

In release 2.2 of the 1.2 GHz grade a ``CTRL`` write with bit 4 set clears
the hop overrun flag. The write is taken and answered like any other
``CTRL`` write, and the core clears the flag one core edge after it applies
the run word. In releases 1.0, 1.1 and 2.1 the bit is ignored, and the flag
stays set until a core reset.

The events of one write and of a ``STATUS`` read issued right behind it are
listed below. Core edges are counted from ``L``, the edge at which the run
word is applied, and fabric edges from ``G``, the first fabric edge at which
``u_ahb.u_ack_sync.first_stage`` registers the acknowledge high.

=========  ====================================================================
Edge       Event
=========  ====================================================================
``L``      run word applied, ``u_command.overrun_clear`` and
           ``u_command.command_ack`` set
``L + 1``  flag ``u_hop.overrun`` cleared, unless an overrun is registered at
           the same edge
``G``      acknowledge registered by its synchronizer's first stage
``G + 1``  acknowledge at its synchronizer's output
``G + 2``  the slave drops the request and the wait state, and
           ``u_ahb.u_hop_overrun_sync.first_stage`` registers the value that
           the read returns
``G + 3``  the write ends with OKAY, the read's address phase ends, and the
           flag's synchronizer output is loaded from its first stage
``G + 4``  the read's data phase ends with ``STATUS``, formed from that output
=========  ====================================================================

The acknowledge and the cleared flag leave the core one core edge apart and
cross to two first stages that resolve independently. The quantities that
bound how far apart the two are registered are listed below.

=========  ===============================================================  ==============
Symbol     Meaning                                                          Value
=========  ===============================================================  ==============
``T``      core period                                                      833 ps
``F``      fabric period                                                    4000 ps
``d_a``    from the clock pin of ``u_command.command_ack`` to the D pin of  833 ps at most
           ``u_ahb.u_ack_sync.first_stage``, clock-to-output included
``d_o``    from the clock pin of ``u_hop.overrun`` to the D pin of          833 ps at most
           ``u_ahb.u_hop_overrun_sync.first_stage``, clock-to-output
           included
``s``      clock arrival at ``u_hop.overrun`` less the arrival at           20 ps at most
           ``u_command.command_ack``
``W``      sampling window of the two fabric first stages: setup, hold and  70 ps
           ``fabric_clk`` skew between them
=========  ===============================================================  ==============

The crossing bounds are those of every path between the clocks, and the
allowances for ``s`` and ``W`` are those of *Dunefield-DDS specification*,
section 10.5. The cleared flag reaches its first stage ``T + s + d_o - d_a``
after the acknowledge reaches its own, which is at most 1686 ps. An
acknowledge registered at ``G`` reached its first stage no later than the end
of that edge's sampling window, so the flag's first stage registers the
clear at ``G + 1`` or earlier whenever 1686 ps plus ``W`` is within ``F``.
That leaves 2244 ps, and the two first stages are at most one fabric edge
apart. The read returns the value registered at ``G + 2``, one fabric edge
later still, so the rule below would hold for a difference of up to
``2F - W``, 7930 ps. In the layout of release 2.1 each of the two launching
registers is placed within 2 um of its synchronizer's first stage.

The rule is that a ``STATUS`` read whose address phase ends at or after the
fabric edge at which the ``CTRL`` write ends with OKAY returns bit 4 as 0,
unless an overrun was registered at ``L + 1`` or later. An overrun at
``L + 1`` leaves the flag set, and the read returns 1. An overrun at a later
edge sets the flag again, and the read may return either value, depending
on the phase of the clocks.

A write refused with ERROR clears nothing. A write cut by a fabric reset has
no OKAY to count from, but its clear acts at ``L + 1`` all the same.

4. Requests that meet
=====================

The outcome of every case in which two requests meet on one address or
resource is given below. The rows on the overrun clear hold for release 2.2
of the 1.2 GHz grade.

===================================================  ===========================================================
Case                                                 Outcome
===================================================  ===========================================================
Hop and profile write in the same cycle              the hop reads first, the write takes the next free cycle
Hop strobes in two consecutive cycles                the first is accepted, the second is ignored, gets no
                                                     ``hop_ack`` and sets the overrun flag
Hop strobe every second cycle                        every hop is accepted, pending writes use the free cycles
Hop after a profile write to its index completed     the hop loads the new profile
Hop while every channel is stopped                   the profile is loaded in every channel, ``hop_ack`` comes
                                                     at the fixed latency
Hop with ``hop_phase_reset``                         the phase is set to zero at the load, so lane ``k``
                                                     starts at ``OFF[k]``
Table write while any channel runs or has been       ERROR, no effect
stopped for under 16 core cycles
``CTRL``, ``COEF_CMD`` or ``PROF_CMD`` while the     ERROR, no effect
core-reset ERROR window is open
Command that reached the core before the window      completes, with its true response
opened
Fabric reset while a command is in flight            the command completes in the core with its full data, no
                                                     response is given on the bus
Hop strobe during a core reset                       ignored, no ``hop_ack``
Overrun clear and a new overrun at the same core     the overrun wins, and the flag stays set
edge (``L + 1`` of section 3.4)
``CTRL`` write with bit 4 set while the core-reset   ERROR, the flag is not cleared
ERROR window is open
Fabric reset while a ``CTRL`` write with bit 4 set   the command completes in the core, clear included, and no
is in flight                                         response is given on the bus
Profile write whose index has bit 4 set, table       the flag is left as it is
write whose segment has bit 4 set, ``CTRL`` write
with bit 4 clear
``STATUS`` read right after a ``CTRL`` write with    bit 4 reads 0 unless an overrun was registered at the
bit 4 set                                            clear's edge or later (section 3.4)
===================================================  ===========================================================

5. Reset timing
===============

The figures below are counted in core cycles for an ideal release, with
``E`` the first core edge that registers ``core_rst_n`` high.

========================================================  ==============
Event                                                     Edge
========================================================  ==============
First hop strobe that can be accepted is registered at    ``E + 6``
First AHB transfer accepted after ``ahb_hresetn`` rises   first fabric edge after the release
========================================================  ==============

A fabric reset stops every channel. The stop reaches ``mixC_valid`` at most 22
core cycles after the first core edge at which ``ahb_hresetn`` is low.
