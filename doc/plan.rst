..
   ===========================================================================
   plan.rst : Dunefield-DDS specification and implementation plan
   ===========================================================================

=============================
Dunefield-DDS specification
=============================

1. Design
=========

Dunefield-DDS is the four-channel polynomial sine and cosine synthesizer of a
direct-RF DAC. Each channel is one hardened partition, ``dds_channel``, placed
four times (``u_channel0`` to ``u_channel3``) in the top level ``dds_top``.
A channel produces one 16-bit cosine and sine pair per lane in every cycle of
the 1.1 GHz core clock. With eight lanes a channel delivers 8.8 GS/s.

The design is implemented on ASAP7 with RVT and LVT cells only. The product
drops the SLVT implant mask, so no netlist, DEF or GDS of the design may
contain an SLVT cell or an SLVT-layer shape.

The top level contains a 32-bit AHB-Lite slave on the fabric clock with the
register file and the table loader, the hop sequencer with one profile SRAM
per channel, and the output alignment registers that drive the four mixers.
Ports and registers are listed in the interface specification
(*Dunefield-DDS interface*).

2. Levels, clocks and modes
===========================

The names below are used by the constraints, the flow and the sign-off
configuration.

============================  =====================  ===========================================
Item                          Name                   Value
============================  =====================  ===========================================
Partition level               ``dds_channel``        instances ``u_channel0`` to ``u_channel3``
Top level                     ``dds_top``            the delivered block
Core clock                    ``core_clk``           0.909 ns in ``func``, 10 ns in ``shift``
Fabric clock                  ``fabric_clk``         4.0 ns in ``func``, 10 ns in ``shift``
Functional mode               ``func``               ``scan_en`` held at 0
Scan shift mode               ``shift``              ``scan_en`` held at 1
============================  =====================  ===========================================

The two clocks are asynchronous. The rules hold at the periods of the table,
and other periods are not specified. Uncertainty is 30 ps (setup) and 8 ps
(hold) on ``core_clk``, and 120 ps and 8 ps on ``fabric_clk``, in both modes.
Setup is closed at SS (0.63 V, 100 C) and hold at FF, with 5% on-chip
variation on cells and nets. The SRAM views are typical only, so their arcs
carry a 10% derate and every figure that depends on them is an estimate.

3. Arithmetic
=============

3.1 Profile
-----------

A profile holds four fields. The same layout is used in the profile SRAM
word, in the AHB staging registers and at the partition's profile port.

=========  =========  =============  ===============================================
Field      Width      Word bits      Meaning
=========  =========  =============  ===============================================
``FTW``    48         ``[47:0]``     frequency word, turns per sample x 2^48
``N``      32         ``[79:48]``    fractional numerator
``M``      32         ``[111:80]``   fractional modulus
``POW``    16         ``[127:112]``  phase offset, turns x 2^16
=========  =========  =============  ===============================================

The output frequency of a channel is ``(FTW + N/M) / 2^48`` times the sample
rate (8.8 GS/s). The fraction is enabled only when ``M != 0`` and ``N < M``.
A profile with ``M != 0`` and ``N >= M`` runs without the fraction and sets
the sticky ``sts_fraction_error`` flag of its channel.

3.2 Phase accumulator
---------------------

``L`` is the lane count (``LANES``, 8). The accumulator holds the phase
``P`` (48 bits) and the residue ``R`` (32 bits). When a profile is loaded, the
channel computes

* ``INC = (L * FTW) mod 2^48``,
* ``OFF[k] = (k * FTW + POW * 2^32) mod 2^48`` for each lane ``k``,
* ``Q = floor(L * N / M)`` and ``S = (L * N) mod M`` (zero while the fraction
  is disabled).

``Q`` and ``S`` come from three restoring division steps, which take two
register stages, so the fraction joins the loop two cycles after the load.
While the channel runs, every core cycle updates

* ``W = 1`` if ``R + S >= M``, else ``0``,
* ``R' = R + S - W * M``,
* ``P' = (P + INC + Q + W) mod 2^48``.

At the load edge the old profile makes its last update. At the next two
edges, and whenever the fraction is disabled, ``Q``, ``S`` and ``W`` are
zero. The fraction pipeline counts edges, not updates, so a profile loaded
while the channel is stopped has its fraction from the first update after
the start. The exact phase is ``P + R/M``. It falls short of the ideal
accumulation by less than ``2 * L`` units of 2^-48 turn, and the shortfall
does not grow, so ``P`` alone lies below the ideal value by less than
``2 * L + 1`` units.
Every profile load clears ``R``, so ``R < M`` holds in every cycle even when
the new modulus is smaller than the old residue. A load with the phase-reset
flag also sets ``P`` to zero.

Lane ``k`` takes the phase ``PHI[k] = (P + OFF[k]) mod 2^48``. The residue
and ``k * N/M`` are not added per lane, so a lane's phase lies below the
ideal value by less than ``3 * L + 1`` units of 2^-48 turn, without
accumulating.

3.3 Quadrant folding
--------------------

Only ``PHI[47:23]`` is used. For the sine, the quadrant is ``QS = PHI[47:46]``
and the in-quadrant offset ``U = PHI[45:23]`` (23 bits). In the second and
fourth quadrants (``QS`` odd) the offset is mirrored by its ones' complement,
``U = ~U``, which evaluates the table one step of 2^-25 turn short of the
exact mirror point. The segment is ``SEG = U[22:16]`` and the in-segment
offset ``X = U[15:0]``. The result is negated in the third and fourth
quadrants (``QS >= 2``).

The cosine is the sine of ``PHI + 2^46``. Its quadrant is ``QC = QS + 1
(mod 4)``. Its offset is mirrored when ``QC`` is odd, and its result is negated
when ``QC >= 2``. The cosine therefore reads a different table entry from the
sine in every cycle, so each lane has two SRAMs with the same contents.

3.4 Coefficient table
---------------------

The table holds 128 segments of a quarter sine wave of amplitude
``A = 32767``. Segment ``SEG`` covers the angles ``(SEG + x) * pi / 256`` for
``x`` in ``[0, 1)``, and holds four signed integer coefficients in one 64-bit
word.

==========  ===========  ===========  =======  =====================================
Field       Bits         Format       Scale    Approximate range in the table
==========  ===========  ===========  =======  =====================================
``C0``      ``[18:0]``   unsigned     2^4      0 to 524,233
``C1``      ``[39:19]``  signed       2^11     10,106 to 823,525
``C2``      ``[53:40]``  signed       2^11     -5,053 to 0
``C3``      ``[63:54]``  signed       2^15     -331 to -2
==========  ===========  ===========  =======  =====================================

The table generator (``model/gen_table.py``) fits a cubic in ``x`` to each
segment and rounds the coefficients to the scales above. Its output,
``tests/cases/sine_table.hex``, is committed with the generator. Any word in
the table is evaluated by the same arithmetic, so a testbench may load other
coefficients.

3.5 Horner evaluation
---------------------

With ``XH = X >> 8`` (8 bits) and ``XM = X >> 4`` (12 bits), each function is
evaluated in integers, where ``>>`` is an arithmetic shift that rounds towards
minus infinity:

* ``S1 = C2 + ((C3 * XH) >> 12)``, scale 2^11,
* ``S2 = C1 + ((S1 * XM) >> 12)``, scale 2^11,
* ``V = C0 * 2^23 + S2 * X``, scale 2^27,
* ``MAG = min(max((V + 2^26) >> 27, 0), 32767)``.

The sample is ``MAG`` or ``-MAG`` by the sign rule of section 3.3, as a
16-bit two's complement number. The products are exact, so ``V`` does not
depend on how the multiplications are split into register stages.

The error of every sample against ``A * sin(2 * pi * PHI / 2^48)`` (and the
cosine alike) is below 0.6 LSB over the whole circle with the generated
table. The reference model checks every value of ``PHI[47:23]`` and finds a
worst case of 0.534 LSB for both functions.

3.6 Sample bus
--------------

Lane ``k`` of a channel drives 32 bits of the sample bus. The same order is
used on ``smp_data`` of the partition and on ``mixC_data`` of the top.

===================  =====================================
Bits                 Content
===================  =====================================
``[32k+15:32k]``     cosine of lane ``k`` (I)
``[32k+31:32k+16]``  sine of lane ``k`` (Q)
===================  =====================================

While a channel is stopped, its samples are not valid, and the sample bus and
the valid bit are zero.

4. Partition pipeline
=====================

Every port of the partition is registered next to its pin. The stages below
are counted from the edge that registers the inputs (``E0``).

=======  ==========================================================
Edge     Stage
=======  ==========================================================
E0       input registers (profile, coefficient write, run, reset)
E1       accumulator update or load, offsets, run flag
E2       lane phase sum ``P + OFF[k]``
E3       lane phase copy in the lane's column
E4       quadrant fold, SRAM address and offset registers
E5       coefficient SRAM read (the SRAM registers the address)
E6-E11   Horner evaluation, two stages per multiply-add
E12      sign, zeroing of stopped samples, output registers
=======  ==========================================================

A profile whose ``prof_load`` is registered at ``E0`` is loaded at ``E1``,
whether or not the channel runs. The first sample that uses it (phase
``P + OFF[k]`` with the new offsets) leaves the partition at ``E12``.
``ctl_run`` is registered at ``E0`` into the run flag at ``E1``. The phase
advances at an edge only if the run flag was set before it, so the first valid
sample after a start uses the phase that was held while stopped, and phase is
continuous across a stop and start. ``smp_valid`` follows ``ctl_run`` by 13
edges, like the samples.

A coefficient write registered at ``E0`` is distributed to the lane columns at
``E1`` and written into both SRAMs of every lane at ``E2``. A read in the
cycle of a write returns the old word of the written address. Writes are made
only while the channel has been stopped long enough for its pipeline to
drain, which the top enforces (section 6.4).

``sts_fraction_error`` is the output register of a sticky flag, set at the
``E1`` edge that loads a profile with ``M != 0`` and ``N >= M``, and cleared
only by ``rst_n``. ``rst_n`` is synchronous and active low, registered at
``E0`` like every input, and acts at ``E1``. One cycle low is enough. It
clears the phase, residue, loaded profile, offset, run and valid registers,
the flag and the output registers. The input registers and the coefficient
write stages are not reset, so inputs driven in the cycle in which ``rst_n``
returns high take effect, and a write presented during reset completes. The
coefficient SRAMs keep their contents.

5. Hop latency
==============

A hop loads, in all four channels, the profile at the index ``hop_profile``
of each channel's own profile SRAM. The latency is the number of core cycles
from the cycle in which ``hop_strobe`` is presented (ending with the edge
``H`` that registers it) to the cycle in which the first sample at the new
profile is present on ``mixC_data``. A strobe in cycle ``c`` gives that
sample in cycle ``c + 18``. The table gives the register stages on the way.

===================================================  =========  ========
Stage                                                Level      Cycles
===================================================  =========  ========
Hop input registers at the pins (edge ``H``)         top        1
Hop distribution along the spine                     top        2
Profile SRAM read, address registered by the SRAM    top        1
Profile input registers (``E0``)                     partition  1
Accumulator load (``E1``)                            partition  1
Lane phase sum and copy                              partition  2
Quadrant fold and SRAM address                       partition  1
Coefficient SRAM read                                partition  1
Horner evaluation                                    partition  6
Sign, zeroing and output registers                   partition  1
Output alignment registers at the south edge         top        1
Total                                                           18
===================================================  =========  ========

The hop latency is exactly 18 cycles on every channel and lane, within the
specified 19. The first sample at the new profile is launched by edge
``H + 17``, and ``hop_ack`` is high in the same cycle, for one cycle.

The top testbench measures the latency of phase-reset hops on every lane.
The first sample at the new profile is the first one that differs from the
old profile's sample of that cycle, taken from the model run on without the
hop, and equals the new profile's first pair, and the next three samples
must be the new profile's. A sample equal to both is not taken, because an
old-profile sample can equal the new first pair (channel 1 lane 1 does 12
cycles after one strobe of the re-entry run at 0.833 ns).

6. Top level
============

6.1 Hop acceptance and profile writes
-------------------------------------

Each profile SRAM has a single port, so a hop is accepted at most once in two
core cycles. A strobe registered in the cycle after an accepted hop is
ignored, gets no ``hop_ack``, and sets the sticky overrun flag. Every
accepted hop is loaded in all channels and acknowledged at the fixed latency,
whether or not any channel runs. A profile write waits for a cycle in which
no hop reads the SRAM, so it waits at most two core cycles, and never changes
the latency of a hop. A hop that reads an index in the cycle after a write to
that index has completed sees the new profile.

6.2 Run control
---------------

The four run bits of the control register cross to the core domain together
as one word by a request and acknowledge handshake, are applied at one core
edge, and reach the four partitions through register stages of equal depth.
Every channel therefore starts and stops in the same cycle.

6.3 Resets
----------

Each clock domain has its own reset, and both clocks run during reset. A low
time is counted in edges of the domain's own clock that register the pin low.
No port takes a transfer while the logic behind it is in reset.

``ahb_hresetn`` is the bus's HRESETn. Its release is synchronous to
``fabric_clk``, and it is timed like the other AHB inputs. Its assertion may
be asynchronous, so the fabric domain's internal reset is asserted by a
two-flop synchronized copy of the pin and released by the pin itself. The
pin is also registered once, and from the first fabric edge after a release
that register holds the internal reset off until the synchronizer reads the
pin high. A fall within two edges of a release is therefore asserted
through the synchronizer alone, two or three fabric edges after the fall,
as any other fall is. The pin has no minimum high time. While the slave is
in reset it drives ``ahb_hreadyout`` high and ``ahb_hresp`` low and takes no
transfer. It takes the transfer whose address phase ends at the first
fabric edge after the release.

``core_rst_n`` is asynchronous. It passes through a two-flop synchronizer.
After the synchronized assertion, the core completes every request from the
fabric that it has received, for a drain time of 128 core cycles, and then
its internal reset is asserted. The internal reset reaches the four partitions
and the spine through register stages of equal depth, so every channel leaves
reset on the same edge. The core edges of a reset are listed below, with
``A`` the first core edge that registers ``core_rst_n`` low and ``E`` the
first that registers it high again.

==============================================================  ==========
Event                                                           Core edge
==============================================================  ==========
Last hop strobe taken, completed with its ``hop_ack``           ``A + 2``
Internal reset asserted                                         ``A + 130``
``mixC_data`` and ``mixC_valid`` zero                           ``A + 134``
Internal reset released in every partition and the spine        ``E + 2``
Core ready rises                                                ``E + 5``
First hop strobe taken                                          ``E + 6``
==============================================================  ==========

Until edge ``A + 134`` the channels run on with the run word they had, and
after the release every channel is stopped until software sets its run bit.
The strobes registered from ``A + 3`` to ``E + 5`` are ignored and set no
overrun flag, even right after the hop taken at ``A + 2``. These edges cover
the whole internal reset.

The fabric side sees the reset as the ERROR window. A transfer to ``CTRL``,
``COEF_CMD`` or ``PROF_CMD`` is judged at the fabric edge that ends its
address phase, as below. A write is judged again at the edge at which its
request would rise, one edge later, or once the acknowledge of the previous
command has fallen.

=======================================================  ====================================
Transfer to a command register                           Address phase ends at
=======================================================  ====================================
Write gets ERROR and has no effect                       second fabric edge after
                                                         ``core_rst_n`` falls, or later
Read gets ERROR                                          third fabric edge after the fall,
                                                         or later
``STATUS`` reads core ready (bit 5) again                second fabric edge after core ready
                                                         rises, or later
Write and read are taken again                           third fabric edge after core ready
                                                         rises, or later
=======================================================  ====================================

A write whose request rose before the window opened completes in the core
and gets its true response.

The minimum reset lengths are given below.

=================  ==================  =========================================
Reset              Minimum low time    Reason
=================  ==================  =========================================
``core_rst_n``     160 core cycles     synchronizer, 128-cycle drain, reset
``ahb_hresetn``    8 fabric cycles     handshakes in flight settle
=================  ==================  =========================================

The drain is a 128-stage delay line of the synchronized pin. The internal
reset is asserted only at an edge at which the synchronized pin and all 128
stages read low. Every reset therefore asserts it at its own edge ``A + 130``
and not before, whatever the high time that preceded it, and releases it with
the pin at ``E + 2``. A low pulse too short to reach ``A + 130`` asserts no
internal reset, as in release 1.0, so a pulse registered low on exactly 128
edges asserts none. A pulse registered low on 129 to 159 edges asserts it
from ``A + 130`` until ``E + 2``, for 128 edges fewer than its low time.
From 132 edges on it clears the core as a longer one does. The cleared run
word reaches the partitions four edges after their reset, so after a pulse
of 129 to 131 edges their run inputs come back for 132 cycles less the low
time. Every channel that was running then gives that many more cycles of
samples from its cleared state (phase zero, so cosine ``0x7FFF`` and sine 0
on every lane), launched from ``E + 17`` to ``A + 148``. Only the minimum low
time makes sure that the fabric transfers in flight settle.

A reset of one domain alone leaves the other consistent:

* A fabric reset clears the register file, including the run bits and the
  staging words. The fabric side's synchronizers of the core flags are not
  reset, and ``STATUS`` and the ERROR window follow the core through the
  reset. The core domain sees the reset through a synchronizer and holds its
  run word clear while the pin is low. Every channel therefore stops, and
  stays stopped after the release until software sets its run bit. The
  table contents, profiles and sticky flags are kept, and hop strobes are
  taken as usual. A command whose request rose by the second fabric edge
  after the fall completes in the core with its full data, because the
  crossing's address and data registers are not reset and stay unchanged
  until the core has finished with them, and it gets no response on the bus.
  A command whose request had not risen is dropped.
* A core reset opens an ERROR window on the fabric side before the core's
  registers enter reset. The window closes only after the core's release has
  crossed back. While it is open, every access to a core resource (control,
  coefficient and profile command registers) gets an ERROR response and has no
  effect. An access that reached the core before the window opened completes
  and gets its true response. When the window opens, the fabric side clears
  its run bits, so every channel stays stopped until software sets them
  again. The reset clears the phase, residue, loaded profile and sticky flags
  of every channel. The table and profile SRAMs keep their contents.

A second core reset may follow the first after any high time. ``H`` is the
number of core edges that register ``core_rst_n`` high between the two
resets, so the second reset's ``A`` is the first reset's ``E + H``. From its
own ``A + 2`` on, the second reset follows the event table above, counted
from its own ``A``. The outcome before that depends on ``H`` as below.

===========  ============================  ============================  ============================
``H``        Core ready                    Hop strobes                   ERROR window
===========  ============================  ============================  ============================
3 or less    does not rise between the     none taken from the first     stays open
             resets                        reset's ``A + 3`` to the
                                           second reset's ``E + 5``
4 and 5      rises at the first reset's    taken from the first reset's  stays open
             ``E + 5`` and falls after     ``E + 6`` to the second
             the second reset's ``A + 2``  reset's ``A + 2``, each
                                           completed with its
                                           ``hop_ack``
6 to 10      as for 4 and 5                as for 4 and 5                stays open or closes for one
                                                                         fabric cycle, depending on
                                                                         the phase of the clocks
11 or more   as for 4 and 5                as for 4 and 5                closes, and opens again with
                                                                         the second reset
===========  ============================  ============================  ============================

Where a fabric edge meets both the second reset's ERROR rows of the window
table and the first reset's "taken again" row, the ERROR rows take
precedence. For ``H`` from 6 to 10 either outcome is correct, provided that a
transfer that was taken completes with its effect and one that got ERROR has
none. The row for 11 or more rests on the crossing bounds that section 10.5
derives at both core periods, and at the 1.2 GHz grade the window closes
from ``H`` = 12.

Release 1.0 asserted the internal reset from the last drain stage alone, at
every edge at which the pin had been registered low 2 and 130 edges before.
After a high time ``H`` of less than 128 cycles, the second reset asserted
it at its ``A + 2`` for ``128 - H`` cycles, released it for ``H`` cycles and
asserted it again at ``A + 130``. Requests that the core had received were
cut off without their drain. The integration notes of release 1.0
therefore required ``core_rst_n`` to stay high for at least 128 core cycles
between two resets. Release 1.1 (ECO 1) removes that rule.

6.4 Coefficient table writes
----------------------------

A coefficient write is broadcast to both SRAMs of every lane of every channel.
It is accepted only when every channel has been stopped for at least 16 core
cycles, long enough for every sample in the pipeline to have read its table
entry. Otherwise it gets an ERROR response and has no effect. The cycles are
counted from the core edge after the one that applies the stop, so a write
that acts in the core 17 or more edges after the stop edge is taken, and one
that acts 16 or fewer edges after it is refused.

7. Floorplan and clocking
=========================

The die is a rectangle of about 4:1. The four partitions sit in a row along
the north edge, in channel order from west to east, separated by routing
channels of at most 12 um that hold no cells. The partitions step by their
width plus 12 um, rounded down to the 0.048 um pitch of M5 on which their pins
lie, so every routing channel is 11.976 um wide. The south spine holds the top logic
and the four profile SRAMs, one under the centre of each partition. The hop
logic and the ``core_clk`` pin lie in the south-west corner. The AHB pins are
on the north edge above the middle channel, and ``fabric_clk`` enters on the
south edge under it, beside the AHB slave. The output alignment registers lie
in a row along the south edge, each sample bus under its own channel.

In the partition, the lanes form eight regular columns, lane 0 in the west.
Each column holds its two SRAMs stacked against the north edge, pins facing a
logic strip with the address and write registers, and the lane's Horner logic
below them. The accumulator and the lane phase generator sit at the centre of
the south side beside the profile pins, and each lane's 32 sample pins lie on
the south edge under its own column.

The outline follows from the first synthesis at full size and the starting
utilization of 63%. The derivation is kept in section 8. From release 2.1
both levels of the 1.2 GHz grade also hold groups of spare cells among their
logic, and the grade's partition fills its free sites with decoupling cells
(section 10.7).

8. Sizes
========

8.1 Cell count
--------------

The first synthesis at full size with ``LANES = 8`` gives the counts below
(SS corner, RVT and LVT, registers kept). Both levels lie well below the
plan's estimates of 70,000 and 28,000 cells, and below the 110,000 cells that
one sign-off level holds, so ``LANES`` stays at 8. The planned sizes are
corrected to these counts. No logic was added or removed to reach a size.

==============================  ===============  ===============
Figure                          ``dds_channel``  ``dds_top``
==============================  ===============  ===============
Standard cells                  55,498           4,229
Flip-flops                      8,712            1,966
Clock gates                     9                8
SRAM macros                     16               4
Standard-cell area (um2)        7,626            704
SRAM area (um2)                 5,504            5,504
==============================  ===============  ===============

The design holds 4 x 55,514 + 4,237 = 226,293 cells with its 68 SRAMs,
against the 308,000 first estimated. The top is small because its units are
narrow control logic and registers, while the four profile SRAMs and the
partitions are macros to it.

8.2 Partition outline
---------------------

The core area is the standard-cell area with every flip-flop at the size of
its scan twin (8,219 um2) plus the SRAM area with halos (5,778 um2), divided
by the starting utilization of 63%, which gives 22,218 um2. With a width of
1.8 times the height, so that the die comes out near 4:1, the core is
200.016 x 111.240 um and the partition 202.176 x 113.400 um. Four lane pairs
of 50.0 um fill the width, each with two SRAM columns of 16.72 um and a
shared pin strip of 16.56 um.

8.3 Die outline
---------------

The die is four partitions, three channels of at most 12 um and 2.16 um
margins wide, and a partition, the spine and the margins tall. The spine is
92.34 um, set by the 84 um profile SRAM, its halo and three rows of output
alignment registers along the south edge. With the partition's abstract of
202.392 x 113.400 um and the step of 214.368 um (section 7), the core is
3 x 214.368 + 202.392 = 845.496 um wide, rounded up to the 0.054 um site to
845.532 um. The die is therefore 849.852 x 210.060 um.

9. Verification
===============

9.1 Test plan
-------------

The top testbench checks every output in every core cycle against its own
model of the channels, and every AHB response, ``STATUS`` bit and register
read against the rules of section 6 and of the interface specification.
Sign-off runs it in Verilator once for each run in the design description
(``designs/dds_top.json``), and a run is named by its plusargs. Four runs
start from random contents of every register and SRAM word
(``+verilator+rand+reset+2`` with seeds 2 to 5), so that the first reset of
the run, both resets together at their minimum lengths, acts on a random
state. Every run begins with that reset.

The reset cases are mapped to the runs below, where ``,...`` stands for the
random start of the run, ``A`` and ``E`` are the edges of section 6.3 and
``H`` is the high time between two core resets defined there.

==========================  ===================================  ==================================================
Case                        Run                                  What the run checks
==========================  ===================================  ==================================================
Core reset alone in         ``test=core_reset_alone,``           37 resets of ``core_rst_n`` at the minimum length
mid-traffic                 ``verilator+rand+reset+2,``          (two 90 cycles longer) while the channels run and
                            ``verilator+seed+2``                 hops arrive every 2 to 10 cycles, each meeting a
                                                                 profile write, a table write or a run word, with
                                                                 the profile entries and table words read back
                                                                 through the samples afterwards
Fabric reset alone in       ``test=fabric_reset_alone,``         36 resets of ``ahb_hresetn`` (every third of 8
mid-traffic                 ``verilator+rand+reset+2,``          edges, the others 9) while hops arrive and samples
                            ``verilator+seed+3``                 flow, each cutting a profile write, a table write
                                                                 with the channels stopped, a table write refused
                                                                 because they run, or a run word. A cut entry holds
                                                                 the whole old or the whole new word, and the
                                                                 channels stop within 22 core cycles
AHB access in the first     ``test=reset_minimum,``              the first transfer after every core release ends
cycle after a core reset    ``verilator+rand+reset+2,``          its address phase at the first fabric edge after
                            ``verilator+seed+5``                 it. ``CTRL`` and ``PROF_CMD`` writes get ERROR, a
                                                                 staging write is taken and ``STATUS`` shows core
                                                                 ready low. ``STATUS`` and ``CTRL`` reads then
                                                                 find the edge at which the window closes
AHB access in the first     ``test=reset_minimum,...``,          the first transfer after every fabric release is
cycle after a fabric reset  ``test=fabric_reset_alone,...``      sampled at the first fabric edge after it and
                                                                 taken, a ``CTRL`` write applies its run word, and
                                                                 the registers read their reset values
Hop strobe in the first     ``test=reset_minimum,...``           strobes registered at ``E`` to ``E + 5`` are
cycle after a core reset                                         ignored with no ``hop_ack``, and the strobe at
                                                                 ``E + 6`` loads its profile in every channel
Hop strobe in the first     ``test=reset_minimum,...``           the strobe at the first core edge after the
cycle after a fabric reset                                       release loads its profile and gets ``hop_ack``
                                                                 after 18 cycles
Each reset alone at its     ``test=reset_minimum,...``           ``core_rst_n`` low for 160 core edges and
minimum length                                                   ``ahb_hresetn`` for 8 fabric edges, four times
                                                                 each, after the sticky flags, run bits and staging
                                                                 words were set. The core reset clears the flags,
                                                                 phase and loaded profiles, the fabric reset the
                                                                 registers, and each keeps what section 6.3 keeps
Both resets together at     ``test=reset_minimum,...``,          asserted in the same fabric cycle, and released
their minimum lengths       the start of every run               within a fabric cycle of each other. Every run
                                                                 starts with both asserted at time zero
Both resets from a random   the four runs with                   every register and SRAM word random before the
start state                 ``verilator+rand+reset+2``           first reset, seeds 2 to 5, with every output
                                                                 checked from the release on
Core reset in each cycle    ``test=core_reset_alone,...``        ``core_rst_n`` asserted at every core cycle from 8
of a transfer                                                    before the address phase of a command to 26 after
                                                                 it, past the acknowledge of a second profile
                                                                 write. Each response is judged against the window
                                                                 edges of section 6.3
Fabric reset in each cycle  ``test=fabric_reset_alone,...``      ``ahb_hresetn`` asserted one core cycle later in
of a transfer                                                    each round, from the address phase of the command
                                                                 over 36 core cycles, through its request, crossing,
                                                                 action in the core, acknowledge and error flag
Core resets closer than     ``test=reset_minimum,...``           two resets 122 and 100 core cycles apart, with the
128 cycles                                                       channels running again between them. Each internal
                                                                 reset is asserted at its own ``A + 130`` and not
                                                                 before, the outputs follow the run word until
                                                                 ``A + 134`` and are zero from there, and the sticky
                                                                 flags are cleared
Core reset re-entry after   ``test=reset_minimum,reentry,...``   chains of resets of 160 core edges with high times
every high time             in the ECO's sign-off, and           ``H`` of 1 to 130 core cycles, repeated with the
                            ``test=reset_reentry`` alone         first fabric edge 0.667, 2.000 and 3.333 ns after
                                                                 each release. Each release starts ``STATUS`` and
                                                                 ``CTRL`` reads, a ``CTRL`` write and a ``PROF_CMD``
                                                                 write sampled just after the next fall. Strobes
                                                                 come at ``E + 5`` and ``E + 6`` and at the next
                                                                 ``A + 2`` and ``A + 3``. Core ready, the strobes
                                                                 and the ERROR window follow the table of the
                                                                 outcome by ``H``, a transfer that was taken has
                                                                 its effect and one that got ERROR has none, and
                                                                 the outputs are zero from the second reset's
                                                                 ``A + 134``. The last train must end within 26
                                                                 fabric edges of the fall, the bound of the bus
                                                                 rules. The run fails on the 1.0 RTL for ``H``
                                                                 from 4 to 127
Core reset of 129 to 159    ``test=reset_minimum,...``           ``core_rst_n`` low for 129, 130, 131, 132 and 159
edges                                                            core edges, each after at least 130 high, with the
                                                                 sticky flags set, every channel running (channels
                                                                 1 and 2 alone for 130 edges), strobes up to
                                                                 ``A + 2`` and no transfer in flight. The internal
                                                                 reset lasts 1 to 4 and 31 cycles, from ``A + 130``
                                                                 to ``E + 2``. The outputs and valid bits are zero
                                                                 from ``A + 134`` until the run bits are set again,
                                                                 except that after 129 to 131 edges the running
                                                                 channels give samples at phase zero from
                                                                 ``E + 17`` to ``A + 148``. The flags are cleared.
                                                                 The strobe at ``E + 5`` is ignored, and the one at
                                                                 ``E + 6`` loads its profile
Both resets at random       ``test=both_resets,``                three rounds with both asserted at varied phases,
phases                      ``verilator+rand+reset+2,``          161 and 9 edges low, with a ``CTRL`` write queued
                            ``verilator+seed+4``                 for the fabric release
==========================  ===================================  ==================================================

In the release 1.0 run no reset case failed, with the close resets judged
by the 1.0 rule. The cases of release 1.1 are judged by the ECO's sign-off
run. The pulses of 129 to 131 edges were added to the ECO's bench after
release 1.1, and pass in its sign-off run at commit ``1fb74ad``.

9.2 Mutants
-----------

The last draw of top-level mutants left the five survivors below. Four are
now caught by a run, and the fifth is proved to change no port in functional
mode.

======================================  ==================================================
Mutant                                  Now
======================================  ==================================================
``u_ahb.u_core_ready_sync`` output      caught at the start of every run and by
stuck at 1, so the window closes about  ``test=reset_minimum,...``, which judge core ready in
one fabric cycle early                  ``STATUS`` and every command register access at the
                                        edges of section 6.3
Bit 5 of the multiplicand in row 2 of   caught by ``test=horner_probe``, whose table words
the C3 product, cosine of lane 2,       put all three floors of the Horner evaluation on a
channel 0, inverted                     rounding edge at the lane offsets that a profile
                                        without increment holds still
Carry generate of bit 37, level 4, of   caught by ``test=horner_probe``, whose table words
the final adder of V, sine of lane 7,   give the final adder a carry from bits 6 to 21
channel 2, stuck at 0                   that runs through bits 22 to 37
Reset of the valid pipe of channel 1    caught by ``test=reset_minimum,...``. In release 1.0
lost                                    two core resets 122 cycles apart gave the partitions a
                                        reset of 6 cycles. In 1.1 a core reset of 132 low
                                        edges gives them 4 cycles, after which the pipe still
                                        holds valid bits and ``mix1_valid`` rises where the
                                        outputs must be zero
``division_pending`` of channel 0       no port changes while ``scan_en`` is low. The
stuck at 1                              mutant takes the division result in every cycle
                                        after one without a load, where the original keeps
                                        its quotient. A proof by k-induction on both phase
                                        accumulators shows that the kept quotient and
                                        remainder equal that result, so the two modules stay
                                        equal from reset (``make mutant-equiv``, see
                                        ``tools/``). Only scan shift, which opens the
                                        profile clock gate without a load, shows the mutant
======================================  ==================================================

10. 1.2 GHz grade
=================

The 1.2 GHz grade (release 2.0) is the block of release 1.1 closed at a core
period of 0.833 ns, for DACs that sample at 9.6 GS/s a channel. It is built
from the same RTL, the frozen RTL with the ECO 1 change of section 6.3, and
from the same benches, as two sign-off levels of its own. The released levels
stay as they are, with their figures. The grade's floorplan, pin placement and
clock tree are set by its own scripts, so that neither the rebuilt database of
release 1.0 nor the frozen start of ECO 1 moves.

A chip that integrates release 1.1 keeps its floorplan. Its own side of each
interface does not get faster with the clock, so the chip must close it to the
budgets of section 10.3 and balance ``core_clk`` to the grade's insertion
delay, which the integration notes give.

10.1 Levels
-----------

The grade's levels are named below. Clock, mode and port names are those of
section 2 and of the interface specification.

=================  ======================  ==================================================
Item               Name                    Value
=================  ======================  ==================================================
Partition level    ``dds_channel_1200``    module ``dds_channel``, instances ``u_channel0``
                                           to ``u_channel3`` of the grade's top
Top level          ``dds_top_1200``        module ``dds_top`` with the ECO 1 change
=================  ======================  ==================================================

The grade keeps the items below from release 1.1.

======================  ==============================================================
Item                    As in release 1.1
======================  ==============================================================
Function                sections 3 to 6, with the core reset of section 6.3
RTL                     the frozen RTL with the ECO 1 change applied to a copy
Lanes                   8 (``LANES``, not overridden by the top)
SRAMs                   68: 16 ``fakeram7_128x64`` in each partition and four
                        ``fakeram_256x128`` in the spine
Partition outline       202.392 x 113.400 um, the partition's abstract
Die outline             that of release 1.1, about 848 x 210 um
Top pins                the same edges, order and places
Routing layers          M1 to M6 in the partition and M1 to M7 in the top, with M8 and
                        M9 for power only
Threshold voltages      RVT and LVT, with no SLVT cell or shape
Scan                    72 chains: 8 of the top split by clock domain and 16 in each
                        partition, every chain output gated by ``scan_en``
======================  ==============================================================

The partition's pins stay on its south edge and may move along it where the
grade's clock tree or data flow needs it. At the fixed outline the partition,
synthesized again for the shorter period, starts above the 63% of section 8,
and its starting utilization is reported as measured.

10.2 Clocks and targets
-----------------------

The grade's clocks and timing corners are listed below.

===========================  ================================================================
Item                         Value
===========================  ================================================================
``core_clk`` in ``func``     0.833 ns (1.2 GHz)
``fabric_clk`` in ``func``   4.0 ns, asynchronous to ``core_clk``
Both clocks in ``shift``     10 ns
Uncertainty                  30 ps setup and 8 ps hold on ``core_clk``, 120 ps and 8 ps on
                             ``fabric_clk``, in both modes
Setup                        closed at SS (0.63 V, 100 C)
Hold                         closed at FF
On-chip variation            5% on cells and nets, 10% on the SRAM arcs
Clock ratio                  4.8 core cycles a fabric cycle (4.4 in release 1.1)
===========================  ================================================================

The grade's rules hold at the periods of the table, and other periods are not
specified.

The targets are given below. Throughput is counted from each channel's first
valid sample, as the benches' workload runs count it, because 8 pairs a cycle
passes 9.6 GS/s by only 0.04%.

==========================  ========================================  ==========================
Figure                      Grade                                     Required
==========================  ========================================  ==========================
Throughput of a channel     8 pairs a cycle, 9.6038 GS/s              at least 9.6 GS/s
Pairs a lane a cycle        1                                         at least 1
Hop latency                 18 cycles (15.0 ns), the same on every    at most 19 cycles
                            channel and lane
==========================  ========================================  ==========================

The output frequency of section 3.1 scales with the sample rate, so a profile
gives 9.1% more output frequency at the grade than at release 1.1.

10.3 Port budgets
-----------------

The port budgets of ``func`` mode are listed below. Every minimum budget is
0 ps, and in ``shift`` mode every port of both levels has 2000 ps in both
directions.

=================================================  ==============  ===========  ===========
Ports                                              Clock           Input max    Output max
=================================================  ==============  ===========  ===========
``hop_strobe``, ``hop_profile``                    ``core_clk``    541.7 ps
``hop_phase_reset``                                ``core_clk``    541.7 ps
``hop_ack``                                        ``core_clk``                 541.7 ps
``mixC_data``, ``mixC_valid``                      ``core_clk``                 375.8 ps
AHB inputs, ``ahb_hresetn`` included               ``fabric_clk``  2000 ps
AHB outputs                                        ``fabric_clk``               2000 ps
``scan_en``, scan ports of chains 0 to 5, 8 to 71  ``core_clk``    140 ps       140 ps
Scan ports of chains 6 and 7                       ``fabric_clk``  140 ps       140 ps
Partition, every functional and scan port          ``core_clk``    450 ps       450 ps
=================================================  ==============  ===========  ===========

The hop/sync budgets keep the share of the period that 590 ps has of 909 ps
(64.9%, taken as 65%), which is 541.7 ps of the 1.2 GHz period. The sample bus
keeps the share that 410 ps has, 45.1%, which is 375.8 ps. Both are taken of
833.3 ps and rounded up to 0.1 ps, so they lie a fraction of a picosecond
above the same shares of the 833 ps that the constraints use. The AHB budgets
stay at 2.0 ns, because the fabric clock is unchanged.

The partition's budgets stay at 450 ps in and out. They are the profile SRAM's
derated clock-to-output of 240 ps, about 150 ps of spine and 60 ps of margin,
none of which scales with the clock. They leave 353 ps inside the partition,
after the 30 ps uncertainty, for the port buffer and the register at the pin.

The scan ports carry no data in ``func`` mode, because ``scan_en`` holds the
output gate of every chain low, but they stay constrained. In release 1.1 the
path from a chain output of ``u_channel0`` across the die to its ``scan_out``
port on the east edge uses 656.6 ps. The room of 833 ps less 30 ps and the
budget must be at least that, so the budget can be at most 146.4 ps, and it is
set to 140 ps. The 200 ps of release 1.1 scaled with the period, 183.3 ps,
would miss by 36.6 ps.

``core_rst_n`` has no port budget. Its paths and the crossings between the
clocks are bounded as section 10.5 gives. The path of ``ahb_hresetn`` into
the core's synchronizer is bounded to 2833 ps, its AHB budget plus one core
period.

10.4 Reset and crossing figures
-------------------------------

The reset and crossing rules of section 6 and of the interface specification
are counted in clock cycles, and stay as they are at the grade. The table
gives the figures in time at both core periods.

================================================  ==========  ==========================  ==========================
Figure                                            Cycles      Release 1.1 (0.909 ns)      Grade (0.833 ns)
================================================  ==========  ==========================  ==========================
Drain line before the internal reset              128 core    116.4 ns, 29.1 fabric       106.6 ns, 26.7 fabric
                                                              cycles                      cycles
Minimum low time of ``core_rst_n``                160 core    145.4 ns, 36.4 fabric       133.3 ns, 33.3 fabric
                                                              cycles                      cycles
Internal reset asserted, from ``A``               130 core    118.2 ns                    108.3 ns
Core ready rises, from ``E``                      5 core      4.5 ns                      4.2 ns
First hop strobe taken, from ``E``                6 core      5.5 ns                      5.0 ns
Minimum low time of ``ahb_hresetn``               8 fabric    32 ns, 35.2 core cycles     32 ns, 38.4 core cycles
Command held on the bus, at most                  16 fabric   64 ns                       64 ns
Channels stopped after a fabric reset, at most    22 core     20.0 ns                     18.3 ns
================================================  ==========  ==========================  ==========================

The drain of 26.7 fabric cycles still outlasts a command that was raised
before the ERROR window opened, which is answered within 16 fabric cycles. A
command request cut by a fabric reset stays high for at least one fabric
cycle, which is 4.8 core cycles at the grade, so the core's synchronizer
registers it as in release 1.1. Among the rules of section 6.3, the outcome
of the ERROR window between two close core resets is the one whose margin
rests on the ratio of the clocks, and section 10.5 derives it again.

10.5 Second core reset after a high time
----------------------------------------

The outcome of a second core reset by its high time ``H`` (section 6.3) is
counted in core cycles for core ready and the hop strobes, so those rows stay
as they are. The ERROR window is different, because it closes between the
resets only if a single fabric edge registers both the pin and core ready
high.

The window is the OR of two synchronized lows: ``core_rst_n`` through
``u_ahb.u_core_rst_n_sync`` and core ready through
``u_ahb.u_core_ready_sync``. Both synchronizers have two stages, so the window
is closed after a fabric edge exactly when their first stages registered both
signals high at the edge before. Core ready is launched high by
``u_core_reset.core_ready`` at the first reset's edge ``E + 5`` and launched
low at the second reset's ``A + 2``. The pin is registered high by the core's
own synchronizer, ``u_core_reset.u_sync``, at ``E + H - 1`` and low at
``A = E + H``, so it falls at the input of that synchronizer's first stage
between those two edges. The quantities that decide the row are listed below.

=========  ===========================================================================
Symbol     Meaning
=========  ===========================================================================
``T``      core period, 0.833 ns
``F``      fabric period, 4.0 ns
``d_r``    core ready's crossing, from the clock pin of ``u_core_reset.core_ready``
           to the D pin of ``u_ahb.u_core_ready_sync.first_stage``, clock-to-output
           included
``d_c``    from the ``core_rst_n`` port to the D pin of
           ``u_core_reset.u_sync.first_stage``
``d_f``    from the ``core_rst_n`` port to the D pin of
           ``u_ahb.u_core_rst_n_sync.first_stage``
``s_c``    clock arrival at ``u_core_reset.core_ready`` less the arrival at
           ``u_core_reset.u_sync.first_stage``
``t_s``    setup time of ``u_core_reset.u_sync.first_stage`` for a falling input
``W``      sampling window of the two fabric first stages: setup for a rising
           input (about 40 ps at SS), hold for a falling one (about 10 ps) and
           20 ps of ``fabric_clk`` skew between them, 70 ps in all
``D``      crossing skew, ``d_r + s_c + d_c - d_f``
=========  ===========================================================================

Time at the fabric first stages is counted from the core edges as they reach
``u_core_reset.u_sync.first_stage``, shifted by ``d_f - d_c``. Core ready then
rises ``D`` after edge ``E + 5``, and the pin falls between the edges
``E + H - 1`` and ``E + H``, at least ``t_s`` before the later one. Both
therefore read high for at least ``(H - 6) * T - D`` and for at most
``(H - 5) * T - D - t_s``. The window closes at every phase of the clocks when
the shorter time holds ``F + W``, and at none when the longer one is below
``-W``.

For ``H`` = 5 the longer time is ``-D - t_s``, so no fabric edge registers
both when ``D`` is at least ``W - t_s``, about 30 ps. Core ready's own
clock-to-output gives this whenever the pin reaches the fabric side's
synchronizer no later than the core's (``d_f`` no larger than ``d_c``) and
``u_core_reset.core_ready`` is clocked no more than 10 ps before the core's
first stage. The condition does not depend on the clock ratio, and the rows
for ``H`` of 5 or less hold at the grade as in release 1.1, provided that the
layout keeps it.

The time that the closing condition leaves for ``D`` and ``W``,
``(H - 6) * T - F``, is given below at both core periods.

=======  ======================  ======================
``H``    Release 1.1 (0.909 ns)  Grade (0.833 ns)
=======  ======================  ======================
10       -364 ps                 -668 ps
11       +545 ps                 +165 ps
12       +1454 ps                +998 ps
=======  ======================  ======================

At ``H`` = 11 the grade leaves 165 ps, and ``W`` takes 70 ps of it, so ``D``
would have to stay under 95 ps at SS with no allowance for the clocks' period
variation. Core ready's clock-to-output alone is 60 to 100 ps at SS, by the
flop's threshold voltage and drive, which leaves almost nothing for the wire,
the pin's paths and the period variation, so the row of release 1.1 cannot be
promised at the grade. For example, with equal pin paths and 30 ps of wire
after 90 ps of clock-to-output, ``D`` is 120 ps. At the phase where a fabric
edge meets core ready inside the setup time of its first stage, and that stage
resolves low, the next fabric edge falls only 5 ps before the pin's fall
reaches the other first stage, inside its hold time, and may register the pin
low. The window then stays open at ``H`` = 11.

The grade therefore closes the window for ``H`` of 12 or more, and ``H`` = 11
joins the band in which it may close for one fabric cycle. At ``H`` = 12 the
998 ps are divided as below.

=========================================================================  =========
Item                                                                       Time
=========================================================================  =========
Six core periods less one fabric period                                    998 ps
Core ready's crossing ``d_r``, bound                                       416 ps
Excess of the pin's path into the core's synchronizer, ``d_c - d_f``,      416 ps
bound
Core clock skew ``s_c``                                                    20 ps
Sampling window ``W``                                                      70 ps
Left for the period variation of six core cycles and one fabric cycle      76 ps
=========================================================================  =========

Each crossing is bounded to half a core period, rounded down, so that together
they take one core period, and the row at ``H`` = 12 keeps about the 165 ps
that ``H`` = 11 would keep with no crossing delay at all. The outcome of the
ERROR window at the grade is given below. The rows for core ready and the hop
strobes, and the precedence of the second reset's ERROR rows, are those of
section 6.3.

==============  ========================================================================
``H``           ERROR window at the grade
==============  ========================================================================
5 or less       stays open
6 to 11         stays open or closes for one fabric cycle, depending on the phase of
                the clocks
12 or more      closes, and opens again with the second reset
==============  ========================================================================

For ``H`` from 6 to 11 either outcome is correct, provided that a transfer
that was taken completes with its effect and one that got ERROR has none.

The grade's constraints bound core ready's crossing, from
``u_core_reset.core_ready`` to ``u_ahb.u_core_ready_sync.first_stage``, to 416
ps, counted from the launching register's clock pin with clock latency left
out. The path of ``core_rst_n`` into ``u_core_reset.u_sync.first_stage`` keeps
the bound of one core period, 833 ps, that every asynchronous input has. That
input is timed from the clock arrival of the port budgets' reference register,
about 520 ps at SS, so the bound leaves its wire and logic less than 300 ps,
well inside the 416 ps that the row allows, and as ``d_f`` cannot be negative
it also holds ``d_c - d_f``. The other crossings between the clocks keep the
bound of one core period, 833 ps, since they do not enter the row. So does the path of ``core_rst_n`` into
``u_ahb.u_core_rst_n_sync.first_stage``, because a longer ``d_f`` only
lengthens the time in which both signals read high. The rule that ``d_f`` is
no larger than ``d_c`` cannot be written as a bound, and is read from the
grade's timing reports, which list both paths of the pin.

At 0.909 ns the row for ``H`` = 11 keeps 545 ps, which the 1.1 GHz grade
divides as below. Core ready crosses the spine from the core reset block to
the AHB slave, so it takes the larger share, while the pin's path runs only
from its port to the core's synchronizer.

=========================================================================  =========
Item                                                                       Time
=========================================================================  =========
Five core periods less one fabric period                                   545 ps
Core ready's crossing ``d_r``, bound                                       200 ps
Excess of the pin's path into the core's synchronizer, ``d_c - d_f``,      150 ps
bound
Core clock skew ``s_c``                                                    20 ps
Sampling window ``W``                                                      70 ps
Left for the period variation of five core cycles and one fabric cycle     105 ps
=========================================================================  =========

The 1.1 GHz constraints bound core ready's crossing, from
``u_core_reset.core_ready`` to ``u_ahb.u_core_ready_sync.first_stage``, to 200
ps, and the path of ``core_rst_n`` into ``u_core_reset.u_sync.first_stage`` to
150 ps. Both are counted with clock latency left out and with the first
stage's setup time inside the bound, so the crossings themselves keep about
35 ps more. That grade times ``core_rst_n`` from the edge of ``core_clk``
and not from the port budgets' reference register, so the bound on its path
covers wire and logic alone. As ``d_f`` cannot be negative, the bound on
``d_c`` also holds ``d_c - d_f``. With both bounds met, the window closes
from ``H`` = 11 at every phase of the clocks, as section 6.3 gives.

Neither clock's insertion delay enters the row. ``H`` is counted at the core's
own synchronizer, which shares the core tree with ``u_core_reset.core_ready``,
and both fabric first stages are clocked by the same fabric edge, so the two
insertion delays only shift the phase between the clocks, which is arbitrary.
Only the skew within each domain enters, as ``s_c`` and as part of ``W``, and
the budget above allows 20 ps for each. The grade's core insertion, about
505 ps at SS in release 2.1 (528 ps in release 2.0.1 and 531 ps in release
1.1), therefore changes neither the row nor the bounds. The clocks are taken at their nominal periods, and the 76 ps
left at ``H`` = 12 covers the period variation of six core cycles and one
fabric cycle together.

The benches run at the grade's core period, with the runs and seeds of
release 1.1. Two faults of the top bench that the grade's clock ratio showed
were mended in release 2.0.1, the re-entry sweep's wait for its bus train and
the hop-latency measurement (design review, findings B1 and B2). The re-entry sweep runs without wire delays, where ``D`` is
zero, so the window already closes from ``H`` = 11 at every phase there, as
the bench expects. The band limit of 12 rests on the crossing bounds, which
the grade's sign-off checks.

10.6 Clock trees
----------------

Each partition keeps the tree of release 1.1, built by the partition's own
stage, with an insertion delay of about 199 ps at SS. The top's
``core_clk`` tree is built by the tree builder over every sink, as in
release 1.1, and balances the top's registers against the partitions'
registers, which the tree reaches at their pin's arrival plus the
partition's own delay. The farthest partition pin lies about 840 um from
the ``core_clk`` pin, and at SS a stage of repeater and wire costs about
37 ps a 100 um, so the insertion delay cannot fall far below 500 ps while
the partitions are balanced (531 ps in release 1.1, 505 ps in release 2.1,
whose partition tree has fewer buffers). A designed trunk to the
partitions' pins reached them later than the tree builder and was not
taken.

The ten hop input registers (``u_hop.strobe_pin``, ``u_hop.profile_pin``
and ``u_hop.phase_reset_pin``) hang from a clock buffer of their own on a
tree net that clocks them ahead of the mean (about 85 ps at SS in release
2.0.1). Their pins' hold window is then met with one or two small buffers
where the mean needed five,
and the hop input budget keeps more setup. They are the only registers
clocked apart from the mean. The insertion delays at each corner are given
in the integration notes.

Each partition copy's registers must meet the top's on the mean within 5%
of the period, 41.65 ps at the grade against 45.45 ps in release 1.1, at SS,
TT and FF. The other registers at the ports must lie within sign-off's
bound of the mean, and the clock slew at every register pin within its
60 ps at TT. The constraints set no clock slew limit of their own.

10.7 Spare cells and decoupling
-------------------------------

From release 2.1 both levels of the grade hold groups of spare cells, so that
a later change of the grade's function can be made in the metal layers
alone, and the partition fills its free sites with decoupling cells ahead of
plain filler. Each group holds two scan flops of the chains' type, two
NAND2, two NOR2, an AOI22, an OAI22, two inverters, an XOR2, a buffer and a
tie-high and a tie-low cell, all RVT, about 1.8 um2 in two rows. The
integration notes list the cells and their ties (section 14).

The partition's groups are placed after the chains are stitched and before
legalization: three under each lane's SRAM column, at the lower, middle and
upper sixths of the rows below the SRAMs, one in each pin strip between two
columns, one beside the accumulator and one beside the lane phase generator,
and one more wherever logic lies over 25 um from every group centre. The
top's groups go beside the spine's clusters, into free sites only, so that
no register at a pin moves. The table gives the counts, as measured on the
grade's layouts.

=================  ======  ==========  ==================  ========================
Level              Groups  Spare area  Share of the logic  Farthest logic cell
=================  ======  ==========  ==================  ========================
``dds_channel``    31      55.6 um2    0.64%               21.9 um from a group
``dds_top``        16      28.7 um2    2.35%               124 um (no reach target)
=================  ======  ==========  ==================  ========================

The shares are taken against the logic cells' area, taps, fill and
decoupling cells aside. The top's share is above the 0.75% that was
estimated, because its logic is smaller (about 1,200 um2) than the estimate
assumed.

The spare flops of the partition are sinks of the ``core_clk`` tree. In the
top they were first given to the tree builder too, which then built a
``core_clk`` tree with 9 ps more spread at FF and twice the hold buffers, so
they hang instead on the nearest ungated leaf of the clock of the registers
around their group once the tree stands and its repairs are done. That
clock is the one of most of the five flops nearest the group, clock gates
aside, on the placement that routing keeps. The flops at the hop pins share the
hop input registers' early clock net (section 10.6). No spare flop is in a
chain, and a used one is stitched into the nearest chain of its domain by
metal.

A change that the spares within reach cannot make (ECO 1 took about 45 cells
at one place) is made as a patch and a scripted stage on the 2.1 database,
with new cells in decoupling and filler sites, as ECO 1 was. From release
2.1 the grade's layout scripts are frozen, as those of release 1.0 are.

11. Hop overrun clear in the 1.2 GHz grade (ECO 2)
==================================================

The hop overrun flag (``STATUS[4]``, section 6.1) is sticky until a core
reset. A controller that sees it set can only clear it by resetting the
core, which stops every channel's samples and opens the ERROR window.
Release 2.2 of the 1.2 GHz grade lets a ``CTRL`` write with bit 4 set clear
the flag. The change is made as a metal-only ECO (ECO 2) on the routed top
of release 2.1, with the spare cells of section 10.7, and is signed off as
the level ``dds_top_1200_eco``. The partition ``dds_channel_1200`` and its
views are those of release 2.1.

In the 1.1 GHz releases (1.0 and 1.1) and in release 2.1 the flag stays
sticky until a core reset, and bit 4 of a ``CTRL`` write is ignored.
Releases 1.0, 1.1 and 2.1 stay buildable and signed off with their figures.

11.1 Function
-------------

The clear is specified below. ``L`` is the core edge at which the command
block applies the run word of the ``CTRL`` write, the edge at which it is
executing a command of type CONTROL.

================================  ===============================================================
Item                              Behaviour
================================  ===============================================================
``CTRL[4]``                       Write 1 to clear the hop overrun flag. The bit reads 0. Bits
                                  ``[3:0]`` of the same write are the run word as before, so a
                                  write that only clears the flag must carry the run bits that
                                  are to stay.
Clear register                    ``u_command.overrun_clear``, loaded at ``L`` with bit 4 of the
                                  captured address. The slave already carries write data bits
                                  ``[9:0]`` to the core, and the command block captures bits
                                  ``[7:0]`` of them, so the clear needs no crossing of its own.
Edge of the clear                 ``L + 1``, one core edge after the run word
Priority at the flag              core reset, then a new overrun, then the clear. An overrun
                                  registered at ``L + 1`` leaves the flag set.
No clear                          a ``CTRL`` write with bit 4 clear, a profile write whose index
                                  has bit 4 set, a table write whose segment has bit 4 set, and
                                  a ``CTRL`` write refused with ERROR while the core-reset ERROR
                                  window is open
Fabric reset during the command   the command completes in the core, clear included, and gets
                                  no response on the bus
Core reset                        The clear register has no reset. The executing flag that
                                  feeds it is reset, so it holds 0 from the second edge of
                                  the internal reset.
``STATUS[4]`` after the write     a ``STATUS`` read whose address phase ends with the write's
                                  OKAY or later returns 0 unless an overrun was registered at
                                  ``L + 1`` or later (*Dunefield-DDS interface*, section 3.4)
================================  ===============================================================

The RTL change is made in three files. ``dds_command`` gains the output
``overrun_clear``, registered as
``busy && captured_type == CONTROL && captured_address[4]``. ``dds_hop``
gains the input of the same name, and its overrun register is set by a
strobe in the cycle after an accepted hop and otherwise cleared by
``overrun_clear``. ``dds_top`` wires the two. ``CTRL`` reads keep
returning the run bits alone.

11.2 Implementation
-------------------

The frozen RTL and the grade's layout scripts stay as they are, so make
still rebuilds the database of release 2.1. The ECO is a stage on that
database, with its decisions listed below.

=================  ===================================================================
Item               Decision
=================  ===================================================================
Level              ``dds_top_1200_eco``, with its own sign-off configuration: the
                   grade top's limits and offsets unchanged, a ``[frozen]`` table
                   with the 2.1 database as start, and goals on the cells and nets
                   changed
Start              the routed and trimmed database of ``dds_top_1200``, as make
                   rebuilds it from the frozen scripts of release 2.1
Patches            an RTL patch and a bench patch in ``eco/``, applied to a copy
                   after ECO 1's patches. The patched RTL, synthesized by the
                   unchanged synthesis script, is the reference for equivalence.
Logic              The flag's next-state cone and the clear register's D input
                   are built from spare gates. The gates are derived by comparing
                   the patched netlist's cones with those of the 2.1 netlist, and
                   the stage script lists them as spare instance, pin and net. No
                   cell is added, removed, moved or resized.
Taps               three released nets. The run word's load enable is decoded on
                   one net in 2.1 (the AND of ``busy`` and both type bits low),
                   whose inverse is tapped, with the inverted output of
                   ``u_command.captured_address[4]`` and the flag's own output
                   ahead of its next-state gate.
Spare logic        group ``spare_05``, the ``core_clk`` group nearest the command
                   block: a ``NOR2x1`` forms the clear condition, and a
                   ``NAND2x1`` and an ``INVx1`` form the flag's hold term (flag and
                   not clear), which replaces the flag on the released ``AO32``
                   of its next state. The ``AO32`` keeps the priority of reset and
                   a new overrun.
Clear register     ``spare_05_flop0``, an ``SDFHx1`` clocked as placed on a
                   ``core_clk`` leaf, with its SE on a ``scan_en`` buffer net. It
                   is stitched by metal into top chain 1 between two drain
                   stages of the core reset that sit within 5 um of it, so that
                   chain grows by one flop and, as every flop passes ``QN``,
                   delivers its data with the opposite polarity.
Spare ties         A used spare's inputs leave its group's tie nets. Tie cells and
                   the unused spares stay as they are.
Routing            Only the new nets, the nets whose pins changed and the neighbours
                   that the router must move are rerouted. The clock tree, on which
                   the spare flop is already a sink, the ports, pins, pin order,
                   outline and every base layer are frozen.
Masks              target M1 to M5 and the via layers between them. M5 runs
                   vertically, so horizontal runs use M4. A higher layer is used
                   only where a net cannot meet the slew limit or timing on M1 to
                   M5, with the reason in the ECO 2 run record, which lists the
                   layers that changed, compared layer by layer.
Hand-off           The grade's top views come from the ECO's database. The spare
                   list marks each used spare with its new function.
=================  ===================================================================

On the 2.1 database the overrun register ``u_hop.overrun`` is placed at
(394.1, 83.2) um, beside the command block in the spine, whose ``busy``,
``captured_type`` and ``captured_address[4]`` registers lie at x = 407 to
421 um and y = 89.9 to 91.3 um. The command block is therefore 15 to 30 um
from the flag. Only the hop pin registers sit at the west end. The nearest
``core_clk`` groups are ``spare_05`` at (405.4, 58.0) um, ``spare_06`` at
(391.6, 58.6) um and ``spare_04`` at (394.9, 53.5) um. Every net of the
change stays far below the 120 um of M4 that an x1 gate drives within the
slew limit at SS, so no repeater is needed. The spares taken and the
routed wire lengths are given in the ECO 2 run record.

The clear register is kept although the distance is short. The specified
edge of the clear and its priority against a new overrun rest on it, and
it keeps the tapped registers' paths within the command block's
neighbourhood, apart from the flag's cone.

11.3 Timing
-----------

Setup and hold must close in both modes at every corner with extracted
parasitics, at the grade top's limits. Tapping a net adds a gate input and
some wire to every released path through it, the run word's load among
them, and the clear enters the flag's released cone through a spare gate.
The rules are therefore set by path class, as below.

==================================================  ==============================
Paths                                               Rule
==================================================  ==============================
Sharing no net or cell with the change              2.1 slack kept within 5 ps
Through a tapped net, a rewritten cone, the chain   slack at least 0
link or a rerouted neighbour
==================================================  ==============================

The ECO 2 run record gives the 2.1 and 2.2 figures of every path of the
second class. The two new paths are given below, as the ECO stage's timing
on its own extraction read them in the release run of 2.2.

====================================  ==================  =================
Path                                  Setup at SS         Hold at FF
====================================  ==================  =================
Tapped registers to clear register    +473.3 ps           +44.7 ps
Clear register to overrun register    +469.9 ps           +66.9 ps
====================================  ==================  =================

11.4 Verification
-----------------

The bench patch adds the checks of the clear to the top bench, selected by
``+overrun_clear`` and run with ``hop_while_stopped``, since the level's
design description already holds the 12 runs that sign-off takes. The run
must fail on the RTL of release 2.1. It writes ``CTRL`` with bit 4 set and
one run bit changed, so that the clear's edge can be located at the sample
buses through the run word's fixed latency. A hop overrun, two strobes in
consecutive cycles, is swept across that edge one core cycle at a time, and
``STATUS[4]`` is read right after each write's OKAY and judged by the rule
of section 11.1. While the flag is set, the run also makes a ``CTRL`` write
with bit 4 clear and a run bit changed, a profile write whose index has bit
4 set and a table write whose segment has bit 4 set, and each is followed by
a ``STATUS`` read that expects the flag still set.

The ECO's sign-off configuration plants four faults, each of which must fail
the run:

* the clear wins over a new overrun in the same cycle,
* every ``CTRL`` write clears the flag, whatever bit 4,
* the clear is decoded without the command type,
* the flag is never cleared.

Mutants run on the patched RTL with the patched bench. Every own check of
``dds_top_1200`` runs on the ECO's database as well. The scan-shift run goes
through all 72 chains with chain 1 one flop longer, and the spare
check takes the stage's list of used spares. It holds the unused ones to the
rules of section 10.7 and fails on a used spare with an input still on a tie
net, an unloaded output, or a used spare flop outside a chain.
``make signoff`` builds and signs off six levels: ``dds_channel``,
``dds_top``, ``dds_top_eco``, ``dds_channel_1200``, ``dds_top_1200`` and
``dds_top_1200_eco``.

12. Routing channel width in every top (releases 1.2 and 2.3)
=============================================================

Releases 1.0 to 2.2 rounded the partitions' step up to the M5 pitch. The
partition is 202.392 um wide, which is 4,216.5 pitches, so the step came
out at 214.416 um and every routing channel at 12.024 um, above the bound of
section 7. This holds in every top built on that floorplan: ``dds_top`` and
``dds_top_eco`` of releases 1.0 and 1.1, and ``dds_top_1200`` and
``dds_top_1200_eco`` of releases 2.0 to 2.2. The top floorplan check
compared each channel with 12.0 um within 0.1 um either way, and passed
them.

From releases 1.2 and 2.3 the step is rounded down, as section 7 gives. The
change is summarized below.

==================  ========================  ========================
Figure              Releases 1.0 to 2.2       Releases 1.2 and 2.3
==================  ========================  ========================
Partition step      214.416 um                214.368 um
Channel width       12.024 um                 11.976 um
Die                 849.960 x 210.060 um      849.852 x 210.060 um
==================  ========================  ========================

The partitions' pins stay on M5 tracks. The grade's top keeps the floorplan
and pins of the 1.1 GHz grade, now those of release 1.2. The top's pins keep
their layers, edges and order, and move along their edges by at most
0.144 um (the integration notes list the moves). The top floorplan check
bounds every channel at 12.000 um with no tolerance above, and must fail on
a copy of a routed top with 12.024 um channels. Every other bound of the project's
own checks is read against the wording of this specification in the same
way, so that a maximum has no tolerance above it and a minimum none below
it.

Every top is rebuilt on the new floorplan. The table names the levels of the
two releases.

=======  ======================  ==============================================
Release  Level                   Content
=======  ======================  ==============================================
1.2      ``dds_top``             the base of the 1.1 GHz grade
1.2      ``dds_top_eco``         ECO 1's stage on the new base
2.3      ``dds_top_1200``        the grade's tape-out database, with spare
                                 cells, decoupling and the hop inputs' hold
                                 trim
2.3      ``dds_top_1200_eco``    ECO 2 derived again on the new database
=======  ======================  ==============================================

ECO 2 keeps the function, logic, taps, mask targets and timing rules of
section 11. Its stage finds the spare group and the chain link by query on
the new database, where release 2.2 named ``spare_05`` and chain 1. The
group is the nearest ``core_clk`` group with a flop, a NOR2, a NAND2 and an
inverter unused, by the distance from the inverter of the run word's load
enable to the group and on to the flag's next-state gate. The group at the
hop pins is left out. The link joins two neighbouring flops of a top
``core_clk`` chain on the clock leaf nearest the clear register, leaves
behind a clock gate aside, and of the pairs on that leaf it adds the least
wire. The released cells and nets that the change reads are found from the
RTL registers through the netlist, since synthesis renames its own cells
with every RTL change. On the tape-out database of release 2.4 the stage
takes the four spares of ``spare_02`` and the link between
``u_command.idle_count[4]`` and ``u_command.command_error`` in chain 1.

The partitions and their views, the RTL and the ECO patches, the constraints
and the benches do not change. Releases 1.0 to 2.2 stay buildable from their
own commits, with their recorded figures.
