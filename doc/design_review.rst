..
   ===========================================================================
   design_review.rst : review findings and the runs that cover them
   ===========================================================================

=============================
Dunefield-DDS design review
=============================

1. Findings
===========

The findings below were raised against the plan before design work, R1 to
R10 in a first review and S1 to S5 in a second, each with a failing case, and
each was accepted. The table gives the case, its severity, the fix now in the
specification, and the test or run that covers it. Bench runs are named as
``bench:run``, with ``channel`` for the partition's testbench and ``top`` for
the top's. Every bench run named in this section, and every sign-off check,
passed in the release sign-off run, one ``make signoff`` from a clean
checkout at both levels, recorded in ``runs/release_1.0.rst``.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight lanes synthesize to about 80,000 cells and seven to about 71,300,
       so a rule of "nearest to 70,000 cells" picks seven lanes. Throughput
       drops to 7.70 GS/s and 32 bits of each sample bus have no source.
     - blocker
     - ``LANES = 8``. It is lowered only if a partition exceeds what one
       sign-off level holds (about 110,000 cells), and the planned size is
       corrected to the measured count.
     - synthesized count in the release sign-off run (size check);
       ``channel:workload`` and ``top:workload`` print 8 pairs a cycle and 1
       pair a lane-cycle
   * - R2
     - Three serial 33-bit compare-and-subtract steps for ``Q`` and ``S`` take
       about 900 ps at SS against about 745 ps available.
     - blocker
     - The division runs over two register stages beside the load, and the
       fraction joins the loop at the third update. The hop latency stays 18.
     - SS setup of the fraction stages in the release sign-off run (the
       division's paths are among the partition's ten worst, with over
       90 ps); ``channel:fraction_q7`` and ``top:fraction_q7``
       (``N`` = 2,999,999,999, ``M`` = 3,000,000,000)
   * - R3
     - With hops in every cycle, a pending profile write either never lands
       or delays one channel's profile read by a cycle, so that channel's
       latency differs.
     - major
     - A hop is accepted at most once in two cycles. A strobe in the cycle
       after an accepted hop is ignored and sets the overrun flag. Writes take
       the free cycle.
     - ``top:hop_write_stream``
   * - R4
     - Four separate run-bit synchronizers can start channel 3 one cycle after
       channel 0, which no zero-delay simulation shows.
     - major
     - The run bits cross as one word by handshake and are applied at one
       edge. Resets and run bits reach the partitions through equal depths.
     - crossings check of the release sign-off run (run word as a qualified
       crossing); ``top:start_stop_phases`` and ``top:core_reset_alone``
   * - R5
     - A synchronizer on the fabric reset releases the slave one cycle after
       the master's first transfer, which is lost while OKAY is returned.
     - major
     - ``ahb_hresetn`` releases the fabric domain directly. The first accepted
       hop after a core reset and the stop latency after a fabric reset are
       specified.
     - ``top:fabric_reset_alone``, ``top:core_reset_alone``,
       ``top:reset_minimum`` (first access after each release)
   * - R6
     - The fabric side learns of a core reset after the core is already in
       reset, so a profile write is forwarded into a core that never answers.
     - major
     - The ERROR window opens before the core's registers enter reset, and
       closes after the release has crossed back.
     - ``top:core_reset_alone``
   * - R7
     - ``fabric_clk`` entering on the north edge runs 106 um through the empty
       middle channel, which gives 144 ps of clock slew at SS.
     - major
     - ``fabric_clk`` enters on the south edge beside the AHB slave.
     - clocks and electrical checks of the release sign-off run, clock
       slew at every corner on the routed top
   * - R8
     - A residue near 2.9e9 carried into a modulus of 3 wraps for about 2.9e9
       cycles.
     - minor
     - Every profile load clears ``R``.
     - ``channel:residue_shrink``
   * - R9
     - A throughput window that includes the pipeline fill reads 7.986 pairs a
       cycle, below the goal.
     - minor
     - Pairs are counted from each channel's first valid sample, and the top
       reports the channel with the fewest.
     - ``channel:workload``, ``top:workload``
   * - R10
     - The top's 8 chains can't balance within one flop across two clock
       domains without mixing them.
     - minor
     - Chains are balanced within each domain, split in proportion to the
       flop counts.
     - floorplan and scan target check on the placed top (CI), and the
       scan shift through all 72 chains in the release sign-off run
   * - S1
     - A fabric reset while a profile write crosses clears the crossing's
       address and data, so the core writes a mixed word, possibly to entry 0.
     - major
     - The crossing's address and data registers are not reset, stay stable
       until the core has finished, and the reset's minimum length covers it.
     - ``top:fabric_reset_alone`` (reset swept over every cycle of a
       transfer)
   * - S2
     - ``ahb_hresetn`` may fall asynchronously, and some fabric registers see
       it a cycle before others.
     - major
     - The fabric reset is asserted by a synchronized copy of the pin and
       released by the pin. A register of the pin holds it off from the
       first edge after a release until the synchronizer reads the pin
       high (finding W1).
     - ``top:fabric_reset_alone`` (asynchronous assertion, and with
       ``+release_fall`` a second fall within two edges of a release)
   * - S3
     - A write withdrawn by a core reset answers ERROR after it has already
       taken effect.
     - major
     - Nothing is withdrawn. The core drains every received request for 128
       cycles before its reset, and each gets its true response.
     - ``top:core_reset_alone`` (reset swept over every cycle of a
       transfer)
   * - S4
     - After a core reset alone, the fabric's run bits and the core's run word
       disagree.
     - major
     - The fabric clears its run bits when the ERROR window opens. Software
       sets them again.
     - ``top:core_reset_alone``
   * - S5
     - A hop to stopped channels has no defined load or acknowledge, so a
       controller waiting for ``hop_ack`` can hang.
     - major
     - Every accepted hop loads its profile and is acknowledged at the fixed
       latency, running or not, except during a core reset.
     - ``top:hop_while_stopped``

2. ECO 1
========

ECO 1 (release 1.1) changes the core's internal reset so that it is asserted
only when the synchronized ``core_rst_n`` and all 128 drain stages read low,
and it is made on the signed-off top database. The review of the change read
the change as planned, the specification's section 6.3 as released in 1.0,
and the RTL of the core reset. The table gives each of its
findings, E1 to E4, with the failing case, its severity, the fix and the test
or run that covers it. The ECO's sweep of the high time between two core
resets runs in ``top:reset_minimum,reentry`` of the ECO's sign-off, and
alone as ``top:reset_reentry``. The ECO's run is recorded in
``runs/eco_1.rst``.

.. list-table:: ECO 1 review findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every row of the routed top is filled, so the new cells can only be
       placed where released fill stands. The frozen placement check then
       fails on the removed fill alone.
     - major
     - Fill and decap are removed only in the sites that the new cells take,
       and the rest of each run is refilled. The ECO stage lists the removed
       instances. Sign-off leaves fill and decap out of its placement
       comparison and fails on an exception that matches no change, so the
       frozen table lists none. The goals count logic cells, as sign-off
       does.
     - the ECO's sign-off run, where the frozen check finds no placement
       change, and the list of the fill removed in ``runs/eco_1.rst``
   * - E2
     - The change's rules for short high times were one cycle out, and its
       threshold of 128 consecutive low edges is one edge below what the OR
       needs. At ``H`` = 3 core ready never rises, and a pulse registered
       low on exactly 128 edges asserts no internal reset.
     - minor
     - The internal reset is asserted at the reset's own ``A + 130`` and not
       before. Core ready does not rise for ``H`` of 3 or less, and the case
       that must fail on the 1.0 RTL uses ``H`` from 4 to 127.
     - ``top:reset_minimum,reentry``, which judges the outcome at every ``H`` from 1
       to 130, and the same run recorded failing on the 1.0 RTL
   * - E3
     - The change left the outcome of the ERROR window undecided for ``H``
       from 4 to 10. At ``H`` = 4 core ready is high for about 0.9 ns,
       which no fabric edge sees, and from 6 to 10 the result depends on the
       phase of the clocks.
     - major
     - The specification gives the outcome by ``H``. The window stays open
       for 5 or less and closes for 11 or more. From 6 to 10 it may close
       for one fabric cycle, and either result is correct if it is
       consistent. The second reset's ERROR rows take precedence.
     - ``top:reset_minimum,reentry`` at three phases of the clocks, which
       accepts either outcome only from 6 to 10 and checks that a taken
       transfer completes and one that got ERROR has no effect
   * - E4
     - The incremental route can move nets and clock trunks next to the new
       cells, where the top keeps about 9 ps of margin, and no timing repair
       was planned before the GDS.
     - minor
     - The ECO stage times the released and the changed top at SS and FF on
       extracted wires, and stops on negative slack so that a repair of the
       new cells and nets is added then. None was needed. The ECO's record
       gives the setup and hold margins of the hop inputs and of the top
       before and after the change.
     - the ECO's sign-off run and ``runs/eco_1.rst``

3. 1.2 GHz grade
================

The 1.2 GHz grade (release 2.0) closes the block of release 1.1 at a core
period of 0.833 ns as two sign-off levels of its own, ``dds_channel_1200``
and ``dds_top_1200``. Its review read the requirements and the whole plan,
with the plan of the grade under review, and recomputed the grade's budgets.
It confirmed the period, the port budgets, the hop room of 289.1 and
261.7 ps, the derate terms, the partition's projected +22.4 ps, the
throughput, the rise in power and the IR drop. The table gives each of its
findings, G1 to G5, with the failing case, its severity, the fix and the run
or record that covers it. The grade's specification is *Dunefield-DDS
specification*, section 10.

.. list-table:: 1.2 GHz grade review findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The top's limiter was taken from the ranking of release 1.1, which the
       shorter period reorders, because a path loses only what its own budget
       gives up. A register-to-register, partition boundary or fixed-budget
       port path loses 75.8 ps, a sample port 41.6 ps and a hop port 27.4 ps.
       A path with +40 ps at 0.909 ns ends at -35.8 ps, and the functional
       scan-port path goes from +22.5 to -53.3 ps, so the hop inputs' -19.2 ps
       is no longer the worst.
     - major
     - The grade's first placed run projects the top and flat reports of
       release 1.1 by class, with the loss of each class, and lists every
       failing class with the lever that closes it.
     - the grade's first placed-run record, ``runs/grade_placed.rst``
       (projection table and the measured worst path of each class)
   * - G2
     - The grade was taken for a drop-in part, but the chip's side of each
       interface and its clock balance do not get faster with the clock. A
       hop route of 560 ps from the chip's timing controller meets 590 ps
       but misses 541.7 ps by 18.3 ps. A chip balanced to the 531 ps
       insertion of release 1.1 clocks a grade with about 454 ps some 77 ps
       early, which costs hold at the sample and ``hop_ack`` captures.
     - major
     - The grade keeps the outline and the top's pins, so the chip's
       floorplan stays. The integration notes give the grade's budgets and
       its measured insertion delay, to which the chip closes its paths and
       balances ``core_clk`` again.
     - the grade's integration notes, section on the 1.2 GHz grade, against
       the grade's sign-off run; the measured insertion is 528.4 ps at SS,
       within 3 ps of release 1.1's, not 454 ps (``runs/grade_clock.rst``),
       and 504.6 ps in release 2.1
   * - G3
     - The path from a chain output of ``u_channel0`` to its ``scan_out``
       port on the east edge uses 656.6 ps. With the functional scan-port
       budget scaled with the period to 183.3 ps, the room is 620.0 ps, a
       miss of 36.6 ps.
     - minor
     - The budget is derived from that path, at most 146.4 ps, and set to
       140 ps (*Dunefield-DDS specification*, section 10.3). The scan ports
       carry no data in ``func`` mode, because ``scan_en`` holds every
       chain's output gate low.
     - the grade's top sign-off, functional setup at SS, and the grade's
       worst-path tables
   * - G4
     - A setting of the grade that leaks into the released floorplan or
       clock tree changes the rebuilt top of release 1.0, so its recorded
       figures and the frozen comparison of ECO 1 move. At the fixed outline
       the faster netlist also starts above 63%.
     - minor
     - The grade's partition floorplan and the top's clock tree are set in
       the grade's own scripts. The top's floorplan and pins must equal
       release 1.1's, so the released script runs unchanged on the grade's
       netlist in the grade's folder. No released script is edited. The
       grade holds the outline and reports its starting utilization as
       measured (63.4%).
     - the release 2.0 ``make signoff``, in which release 1.0 and ECO 1 give
       their recorded figures, and the grade's floorplan check
   * - G5
     - Five core cycles are 4.165 ns at the grade against the 4.0 ns fabric
       period, so the row that closes the ERROR window between two core
       resets for ``H`` of 11 or more keeps only 165 ps for the crossings
       into the fabric synchronizers, their sampling window and the clocks'
       skew. Core ready's clock-to-output alone takes most of it at SS.
     - minor
     - The specification derives the row again at the grade's clock ratio
       (section 10.5). At the grade the window closes for ``H`` of 12 or
       more, and ``H`` = 11 joins the band that may close for one fabric
       cycle. Core ready's crossing is bounded to 416 ps, and
       ``core_rst_n`` keeps its bound of one core period, which leaves its
       wire and logic under 300 ps.
     - the crossing bounds in the grade's sign-off, and the re-entry sweep of
       the ECO bench at the grade's period (bench of ``dds_top_1200``),
       which passes since the bench was mended (finding B1)

4. Bench faults found by the grade's release run
================================================

The release 2.0 sign-off of ``dds_top_1200`` failed one run of the top
bench, ``reset_minimum`` with ``+reentry`` at seed 5, on release 1.1's RTL,
which passes the same run at 0.909 ns. Both causes are faults of the bench,
not of the design. They are kept here so that the review table names every
fault that a release run found. The benches were mended in release 2.0.1,
and the layouts are unchanged.

.. list-table:: Bench faults
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The re-entry sweep waits a fixed 60 core cycles after each reset for
       the AHB train of the point before, a train that runs in fabric
       cycles. 60 core cycles are 13.6 fabric cycles at 0.909 ns and 12.5
       at 0.833 ns, against the 16 fabric cycles for which a command may
       hold the bus. At 0.833 ns nine points of the sweep report "transfers
       still in flight at A + 60".
     - major
     - The wait is counted in fabric edges after the fall, 26 edges derived
       from the bus rules: a command taken before the fall ends by the 17th
       edge, and at most the profile command and four reads follow it in
       8 edges of the open ERROR window. A train that does not end still
       fails the point.
     - the re-entry run at 0.833 and 0.909 ns on release 1.1's RTL, the same
       run failing on release 1.0's RTL (``reentry-on-released``), and the
       planted fault ``bus_stall_after_reset`` of the grade's top sign-off
   * - B2
     - The hop-latency measurement takes the first sample after the strobe
       that equals the new profile's first pair, which an old-profile
       sample can equal. At 0.833 ns channel 1 lane 1 gives ``f23380c0``
       from the old profile 12 cycles after the strobe, so the bench reports
       12 against 18, although the new profile's first sample comes at 18.
     - major
     - The switch is the first sample that leaves the old profile's samples,
       taken from the reference model run on without the hop, and equals
       the new first pair, and the next samples must be the new profile's.
       A sample equal to both profiles is never the switch.
     - the re-entry run at seed 5, which passes at 0.833 ns with the switch
       of channel 1 lane 1 at 18, and the planted faults ``lane_hop_early``
       and ``lane_hop_late`` of the grade's top sign-off

5. Spare cells and decoupling of the grade
==========================================

The plan for the grade's tape-out database (spare-cell groups in both levels
and decoupling cells in the partition) was reviewed in the same way, from the
requirements and the plan alone. The table gives its five findings.

.. list-table:: Spare-cell findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A metal-only change that needs a register (a sticky flag or a delay
       stage) takes a plain spare flop, which has no scan input or enable,
       so the changed design holds a working register that no chain
       reaches, against full scan.
     - serious
     - The spare flops are the chains' scan flop (``SDFHx1``) with scan
       input, scan enable and D tied low. A used spare is stitched by metal
       into the nearest chain of its domain (integration notes, section 14).
     - the spare check's cell types, ties and chains on both levels, which
       failed on a spoiled copy with a spare flop's scan input on a
       register's output, and in the first metal-only change the
       scan-shift run through every chain
   * - T2
     - A hop input re-registered on a spare clocked from the mean needs
       280.9 ps at SS against 261.7 ps of room (833.3 - 541.7 - 30), and
       misses hold at FF by about 57 ps without hold buffers, while a
       metal-only change cannot move a clock.
     - serious
     - The group beside the hop pins hangs its flops from the hop input
       registers' early clock net (``hop_clock_lead_net``), and the grade's
       sign-off configuration lists them with the hop registers' offset.
     - the spare check's flop clocks on the top (the hop group on the hop
       registers' own net), and the grade top's sign-off timing
   * - T3
     - The plan called the next change metal-only, but ECO 1's OR of 129
       inputs takes about 45 wide cells (128 two-input gates) at the drain
       line, against at most seven usable two-input gates a group and about
       16 groups over 800 um of spine.
     - serious
     - The core reset synchronizer and drain line get two groups of their
       own, and a change too large for the spares within reach is a patch
       and a scripted stage on the 2.1 database with new cells in
       decoupling and filler sites, as ECO 1 was.
     - the spare check's clusters on the top (two groups at the reset
       logic), and the rule for later changes in the specification
   * - T4
     - "Every spare input tied" fails on every spare flop's clock pin (62
       in the partition, 32 in the top), so the check fails on a correct
       database and its spoiled-database test proves nothing.
     - minor
     - Every spare input is tied except a flop's clock pin, which must be on
       an ungated branch of its own domain's tree (the early hop net for
       the hop group).
     - the spare check passing on both final databases and failing on the
       spoiled copies of ``test-spares-dds_channel_1200`` and
       ``test-spares-dds_top_1200``
   * - T5
     - An LVT NAND2 up to 25 um from a Horner or accumulator path adds 9 to
       18 ps of wire at SS (37 ps a 100 um) for a gain of a few picoseconds.
     - minor
     - Every spare is RVT.
     - the spare check's cell types, which failed on a spoiled copy with
       one spare NAND2 in LVT, and the cell column of the hand-off's spare
       lists

6. Overrun clear of the grade (ECO 2)
=====================================

The plan of ECO 2 (release 2.2), a metal-only change on the grade's top that
lets a ``CTRL`` write with bit 4 set clear the hop overrun flag, was reviewed
in the same way, from the requirements and the plan with the released
design's handshake. The review found the priority rule, the responses in the
ERROR window and at a fabric reset, the frozen figures, equivalence against
the synthesized patched RTL, hold at FF and the bench's view of the clear's
edge sound. The table gives its four findings. The change is specified in
*Dunefield-DDS specification*, section 11.

.. list-table:: Overrun clear findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The plan held every path of release 2.1 to its slack within 5 ps.
       Tapping the executing, type and bit 4 registers adds a NAND2 input
       and about 10 um of wire to each, about 17 ps at SS on every path
       through them, the run word's load among them, and the clear enters
       the flag's released cone through a spare gate of 30 to 50 ps.
     - serious
     - Paths that share no net or cell with the change keep their 2.1 slack
       within 5 ps. Paths through a tapped net, the rewritten cones, the
       chain link and rerouted neighbours are held to slack at least 0,
       each with its 2.1 and 2.2 figures. The clear taps as few released
       nets as it can.
     - the timing tables of the ECO 2 run record, and sign-off timing of
       ``dds_top_1200_eco``
   * - U2
     - The review took the command block to lie about 400 um from the hop
       logic at the west end. On M4, since M5 runs vertically, an x1 gate
       meets the 320 ps transition limit at about 120 um and a BUFx2 at
       about 250 um. With one repeater a single-cycle clear takes about
       820 ps with derate against about 730 ps, and with three it keeps
       0 to 25 ps.
     - serious
     - The clear is registered once in a spare scan flop of a ``core_clk``
       group and acts one core edge after the run word's load. The flop is
       stitched into the nearest top chain, and the wire lengths are
       measured on the 2.1 database before the route. Measured there, the
       overrun register sits beside the command block in the spine, about
       15 to 30 um from it, and only the hop pin registers are at the west
       end, so no repeater is needed. The flop stays, because the
       specified edge of the clear and its priority against a new overrun
       rest on it, and it adds timing margin.
     - sign-off timing of ``dds_top_1200_eco``, the scan-shift run through
       all 72 chains with the longer chain, and the spare check's rule for
       used flops
   * - U3
     - Every ``CTRL`` write of the planned run set bit 4, so a fault that
       clears the flag on every ``CTRL`` write passed. A clear decoded
       without the command type clears the flag on a profile write to any
       index with bit 4 set (16 to 31, for example), which the run never
       made while the flag was set.
     - serious
     - While the flag is set the run also makes a ``CTRL`` write with bit 4
       clear, a profile write whose index has bit 4 set and a table write
       whose segment has bit 4 set, each followed by a ``STATUS`` read that
       expects the flag set. The fault without the command type is planted
       beside the other three.
     - ``top:hop_while_stopped`` with ``+overrun_clear`` and the four
       planted faults of the ECO's sign-off, each of which fails the run
   * - U4
     - The plan had the clear and the acknowledge reach their synchronizers
       together. They leave the core one core edge apart, and the two first
       stages resolve independently, so a fabric edge between the two
       arrivals takes the acknowledge and not the clear.
     - minor
     - The bound is derived from the edges (*Dunefield-DDS interface*,
       section 3.4). The flag's first stage takes the clear at most one
       fabric edge after the acknowledge's, and the read right after the
       OKAY returns the value that it registered one edge later still.
     - ``top:hop_while_stopped`` with ``+overrun_clear``, with a ``STATUS``
       read right after each OKAY across the sweep

7. Two-port register-file derivative
====================================

The plan of a derivative with two-port register files was reviewed in the
same way, from the requirements, the plan and the released layouts. Its
finding V1 concerns every released top and is fixed in releases 1.2 and 2.3
(*Dunefield-DDS specification*, section 12). The table gives it.

.. list-table:: Two-port register-file derivative findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The top's floorplan steps the partitions by their width plus 12 um
       rounded up to the 0.048 um M5 pitch of their pins. The partition is
       202.392 um wide, 4,216.5 pitches, so the step is 214.416 um and
       every channel between partitions 12.024 um, against at most 12 um.
       The top floorplan check compared each channel with 12.0 um within
       0.1 um and passed it, and the README gave 12.0 um. Every top from
       release 1.0 to 2.2 has these channels.
     - serious
     - The step is rounded down, to 214.368 um, which gives 11.976 um
       channels with the partitions' pins still on M5 tracks. The check
       bounds every channel at 12.000 um with no tolerance above, and its
       spoiled copy with 12.024 um channels must fail. Every other bound of
       the own checks is read against the specification's wording in the
       same way. Every top is rebuilt, as releases 1.2 and 2.3.
     - the top floorplan check on every routed top, and its spoiled copy
       with 12.024 um channels, in the release run of 1.2 and 2.3 at commit
       ``005c912`` (``runs/release_1.2_2.3.rst``, ``runs/channel_width.rst``)

8. Fabric release and the ERROR window at 0.909 ns
==================================================

The two findings below concern every released top, from release 1.0 to 2.3,
and are fixed in releases 1.3 and 2.4 (*Dunefield-DDS specification*,
sections 6.3 and 10.5). The table gives them.

.. list-table:: Fabric release findings
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The fabric reset is the OR of ``ahb_hresetn`` and its synchronized
       copy, and for two edges after a release the copy still reads the
       reset that has ended. A fall of the pin between the first and the
       second edge after a release then reaches the registers' synchronous
       resets and the staging clock gates without a synchronizer. In
       simulation it drops the ``PROF_CMD``, ``COEF_CMD`` or ``CTRL`` write
       taken at the first edge, against the rule that a command whose
       request rose by the second edge after the fall completes. The
       crossing entry of sign-off that exempts the pin gave the OR as its
       reason.
     - serious
     - A register of the pin is a third term of the OR, so that a fall is
       asserted through the synchronizer alone at every edge. The crossing
       entry names the registers behind the OR and gives the reason that
       holds for the new logic.
     - ``top:fabric_reset_alone`` with ``+release_fall`` at every top
       level, and the planted fault that removes the register, which must
       fail it
   * - W2
     - The 1.1 GHz grade promises that the ERROR window closes between two
       core resets after a high time of 11 cycles, which leaves 545 ps for
       core ready's crossing, the pin's two paths, the skew, the sampling
       window and the period variation. Its constraints bounded core
       ready's crossing to 909 ps and the pin's path into the core's
       synchronizer to about 340 ps, so a layout could lose the row with
       every check passing.
     - major
     - The 1.1 GHz constraints bound core ready's crossing to 200 ps and
       the pin's path into the core's synchronizer to 150 ps.
     - the slack check of sign-off at ``dds_top`` and ``dds_top_eco``

