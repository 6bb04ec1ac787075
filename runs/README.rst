..
   ===========================================================================
   README.rst : table of layout runs
   ===========================================================================

=====================
Dunefield-DDS runs
=====================

1. Runs
=======

Every layout run that decided something is listed below, failed ones too,
with the stage it reached. Slacks are at SS for setup and at FF for hold, in
ps, with ideal clocks before the clock tree. Each run has a record of its
own in this folder.

.. list-table:: Layout runs
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - ``dds_channel``
     - placement, first netlist
     - -7.3
     - -16.9
     - not judged
     - not run
     - not run
     - not recorded
     - ``dds_channel_place.rst``
   * - 2
     - ``dds_channel``
     - placement, carry-save Horner products
     - +16.7
     - 0
     - not judged
     - not run
     - not run
     - 8,477
     - ``dds_channel_place.rst``
   * - 3
     - ``dds_top``
     - placement, stand-in partition views
     - +119.5
     - 0
     - not judged
     - not run
     - not run
     - 1,219
     - ``dds_top_place.rst``
   * - 4
     - ``dds_channel``
     - placement, synthesis with a 150 ps setup margin
     - +90.6
     - 0
     - not judged
     - not run
     - not run
     - 8,470
     - this table (``make place-dds_channel`` at commit 0426323)
   * - 5
     - ``dds_channel``
     - clock tree, bare SRAM clock pins above the leaves
     - +9.6
     - 0
     - +15.0 (5,092 hold buffers)
     - not run
     - not run
     - 9,020
     - ``dds_channel_route.rst``
   * - 6
     - ``dds_channel``
     - clock tree, a buffer for each SRAM clock
     - +69.7
     - 0
     - +15.0 (1,786 hold buffers)
     - not run
     - not run
     - 8,716
     - ``dds_channel_route.rst``
   * - 7
     - ``dds_channel``
     - detailed route, abutting SRAMs
     - +79.3 (global routes)
     - 0
     - +15.0
     - 0
     - 26
     - not recorded
     - ``dds_channel_route.rst``
   * - 8
     - ``dds_channel``
     - detailed route, SRAMs apart, extracted
     - +85.6
     - 0
     - +12.2 (1,972 hold buffers)
     - 0
     - 0
     - 8,722
     - ``dds_channel_route.rst``
   * - 9
     - ``dds_channel``
     - detailed route, scan outputs gated by ``scan_en``, extracted
     - +93.8
     - 0
     - +13.5 (1,715 hold buffers)
     - 0
     - 0
     - 8,701
     - ``dds_channel_route.rst``
   * - 10
     - ``dds_top``
     - detailed route, partition views of commit 867dcad, crosstalk cures and hold padding on
     - +7.5
     - 0
     - +9.1 (1,188 hold buffers in the route)
     - 0
     - 0
     - not recorded
     - ``dds_top_route.rst``
   * - 11
     - ``dds_top``
     - detailed route, same views, chains split 6 and 2, port buffers, no cures or padding
     - +21.7 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0
     - not recorded
     - ``dds_top_route.rst``
   * - 12
     - ``dds_top``
     - detailed route, partition views of commit fb3b23c, gated scan outputs, balance on extracted wires, mesh centred on the partitions
     - +8.8 (sign-off)
     - 0
     - +6.9 (sign-off, 294 hold buffers)
     - 0
     - 0
     - 1,133
     - ``dds_top_route.rst``
   * - 13
     - ``dds_top``
     - detailed route, partition views with the scan arcs (commit 348350c)
     - +9.6 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     - 1,151
     - ``closure.rst``
   * - 14
     - ``dds_top``
     - detailed route, hop inputs repaired to 3 ps after the 10 ps hold pass (taken back)
     - +9.4 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - not recorded
     - ``closure.rst``
   * - 15
     - ``dds_top``
     - detailed route, hop inputs repaired on the global routes to 5 ps (taken back)
     - +9.0 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - not recorded
     - ``closure.rst``
   * - 16
     - both
     - release run at commit f5d392a from an empty build, stopped at the partition's gatesim check
     - +98.2 (partition)
     - 0
     - +13.0 (partition)
     - 0
     - 0
     - 8,619 (partition)
     - ``release_1.0.rst``
   * - 17
     - both
     - release run at commit 32f1e49 from an empty build, SIGNOFF PASS at both levels
     - +98.2 and +9.6
     - 0
     - +13.0 and +9.0
     - 0
     - 0
     - 8,619 and 1,151
     - ``release_1.0.rst``
   * - 18
     - ``dds_top`` ECO 1
     - trial of the ECO stage on the 1.0 top, frozen and goals checks alone: frozen failed on the 59 removed fill instances listed as exceptions, which sign-off does not count as changes
     - +13.6 (stage)
     - 0
     - +8.9 (stage)
     - 0
     - 0
     - 1,155
     - ``eco_1.rst``
   * - 19
     - both and ``dds_top`` ECO 1
     - release 1.1 run at commit 8f9066a from an empty build, SIGNOFF PASS for both levels of 1.0 and for the ECO
     - +98.2, +9.6 and +8.2
     - 0
     - +13.0, +9.0 and +9.1
     - 0
     - 0
     - 8,619, 1,151 and 1,155
     - ``eco_1.rst``
   * - 20
     - ``dds_top`` ECO 1
     - sign-off of the release 1.1 database at commit 1fb74ad, with core reset pulses of 129 to 131 edges in the bench, SIGNOFF PASS
     - +8.2
     - 0
     - +9.1
     - 0
     - 0
     - 1,155
     - ``short_reset_pulses.rst``
   * - 21
     - ``dds_channel_1200``
     - placement and route of the grade at release 1.1's outline, 63.4% at start; flow's route stage
     - +72.7 (placed +80.0)
     - 0
     - +13.0
     - 0
     - 0
     - 8,676
     - ``grade_placed.rst``
   * - 22
     - ``dds_top_1200``
     - route with the tree builder as in release 1.1, then the whole sign-off: FAIL on the locked bench's re-entry run at the grade's clock ratio and its gate-level, coverage and mutant items, every layout and timing check passing
     - +14.3 (sign-off)
     - 0
     - +2.6 (sign-off)
     - 0
     - 0
     - 1,174
     - ``grade_clock.rst``
   * - 23
     - ``dds_top_1200``
     - three designed trunks to the partitions' pins, routed (GRADE_TOP_CLOCK=trunk): pins reached at 363 to 413 ps against 315 to 332 ps, not taken
     - +10.1 (third)
     - 0
     - +8.5 (third)
     - 0
     - 0
     - not recorded
     - ``grade_clock.rst``
   * - 24
     - ``dds_top_1200``
     - tree builder with the hop input registers clocked early; sign-off of the timing, layout and logic checks
     - +19.6 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0
     - 1,174
     - ``grade_clock.rst``
   * - 25
     - ``dds_channel_1200``
     - whole sign-off with the figures recorded, SIGNOFF PASS
     - +75.6
     - 0
     - +11.8
     - 0
     - 0
     - 8,676
     - ``grade_placed.rst``
   * - 26
     - all five
     - release 2.0 run at commit 9c5d380 from an empty build: SIGNOFF PASS for dds_channel, dds_top, dds_top_eco and dds_channel_1200, SIGNOFF OPEN for dds_top_1200 (the locked bench's re-entry run)
     - +98.2, +9.6, +8.2, +75.6 and +19.6
     - 0
     - +13.0, +9.0, +9.1, +11.8 and +6.0
     - 0
     - 0
     - 8,619, 1,151, 1,155, 8,676 and 1,160
     - ``release_2.0.rst``
   * - 27
     - all five
     - release 2.0.1 run at commit 7706cbd from an empty build, with the mended top bench and the same layouts: SIGNOFF PASS at every level, every own check passed
     - +98.2, +9.6, +8.2, +75.6 and +19.6
     - 0
     - +13.0, +9.0, +9.1, +11.8 and +6.0
     - 0
     - 0
     - 8,619, 1,151, 1,155, 8,676 and 1,160
     - ``release_2.0.1.rst``
   * - 28
     - dds_top_1200
     - development build with the spare groups and the partition's new views: the route stage read +0.4 ps on ``hop_strobe`` against a reference register picked before extraction, +20.4 ps with the constraints read again on extracted wires; the trim stage, reading them so, removed one hold buffer, and a sign-off timing run read +36.0 ps and +8.9 ps
     - +0.4, then +36.0
     - 0
     - +10.5, then +8.9
     - 0
     - 0
     - 1,230
     - ``spares.rst``
   * - 29
     - all five
     - first release 2.1 run at commit 3b36598 from an empty build: SIGNOFF PASS at every level, but the grade's flat timing stopped on the spares' open outputs, which have no net, mended in commit 2d8d349
     - +98.2, +9.6, +8.2, +80.0 and +36.0
     - 0
     - +13.0, +9.0, +9.1, +11.9 and +8.9
     - 0
     - 0
     - 8,619, 1,151, 1,155, 8,733 and 1,230
     - ``release_2.1.rst``
   * - 30
     - all five
     - release 2.1 run at commit 2d8d349 from an empty build, with spare groups and decoupling in the grade: SIGNOFF PASS at every level, every own check passed
     - +98.2, +9.6, +8.2, +80.0 and +36.0
     - 0
     - +13.0, +9.0, +9.1, +11.9 and +8.9
     - 0
     - 0
     - 8,619, 1,151, 1,155, 8,733 and 1,230
     - ``release_2.1.rst``
   * - 31
     - all five
     - repeat of the release 2.1 run at commit 040939a (documents only after 2d8d349) from an empty build: SIGNOFF PASS at every level, every own check passed, outputs equal to run 30's but for GDS header dates and one sourced path
     - +98.2, +9.6, +8.2, +80.0 and +36.0
     - 0
     - +13.0, +9.0, +9.1, +11.9 and +8.9
     - 0
     - 0
     - 8,619, 1,151, 1,155, 8,733 and 1,230
     - ``release_2.1.rst``
   * - 32
     - ``dds_top_1200_eco``
     - ECO 2 stage in development builds of its script (committed in bd775c3), on the 2.1 database rebuilt from the frozen scripts: four spares of ``spare_05`` rewired, 11 nets rerouted on M2 to M5, router DRC 0, the stage's worst slacks equal to 2.1's; partial sign-off runs (timing, layout, equivalence, frozen) passed before the release run
     - +36.3 (stage), +36.1 (sign-off)
     - 0
     - +10.5 (stage), +8.9 (sign-off)
     - 0
     - 0
     - 1,230
     - ``eco_2.rst``
   * - 33
     - all six
     - release 2.2 run at commit 13a0b12 from an empty build: SIGNOFF PASS at every level, every own check passed, the five released levels' outputs equal to a build of 040939a but for GDS header dates
     - +98.2, +9.6, +8.2, +80.0, +36.0 and +36.1
     - 0
     - +13.0, +9.0, +9.1, +11.9, +8.9 and +8.9
     - 0
     - 0
     - 8,619, 1,151, 1,155, 8,733, 1,230 and 1,230
     - ``release_2.2.rst``
   * - 34
     - four tops
     - development build of the tops on the floorplan with the partition step rounded down (11.976 um channels), ECO 1's stage on the new base and ECO 2 with its spare group and chain link found by query (``spare_04``, chain 1); the stages' own figures, before the release run
     - +18.1 (``dds_top`` route), +28.6 (ECO 2 stage)
     - 0
     - +7.2 (``dds_top`` route), +6.2 (ECO 2 stage)
     - 0
     - 0
     - not read
     - ``channel_width.rst``, ``eco_2_release_2.3.rst``
   * - 35
     - all six
     - release run of 1.2 and 2.3 at commit 005c912 from an empty build: SIGNOFF PASS at every level, every own check passed, the partitions' files equal to release 2.2's
     - +98.1, +23.2, +23.2, +79.9, +28.5 and +28.1
     - 0
     - +13.0, +4.0, +4.5, +11.8, +4.9 and +4.9
     - 0
     - 0
     - 8,619, 1,144, 1,149, 8,733, 1,169 and 1,169
     - ``release_1.2_2.3.rst``
   * - 36
     - all six
     - repeat of the release run of 1.2 and 2.3 at commit 5e8959f (records and documents only after 005c912) from an empty build on a new machine: SIGNOFF PASS at every level, every own check passed, ``signoff.csv`` equal to run 35's
     - +98.1, +23.2, +23.2, +79.9, +28.5 and +28.1
     - 0
     - +13.0, +4.0, +4.5, +11.8, +4.9 and +4.9
     - 0
     - 0
     - 8,619, 1,144, 1,149, 8,733, 1,169 and 1,169
     - ``release_1.2_2.3.rst``
   * - 37
     - ``dds_top_1200``, ``dds_top_1200_eco``
     - working build of commit ``ab1993e`` with the mended RTL: trim failed FF hold at the 10 hop inputs, the spare check failed on ``spare_02``'s clock, and ECO 2 stopped on its generated names, then on shift hold at its chain link; each mended in the grade top's flow
     - +22.2
     - 0
     - -1.8
     - 0
     - 0
     - not recorded
     - ``fabric_release.rst``
   * - 38
     - ``dds_top_1200``, ``dds_top_1200_eco``
     - sign-off slack of the working build at ``e8261f2``: hold at FF -3.2 and -3.1 ps at ``u_slice2.u_profile.u_macro/wd_in[82]``, where the trim stage read +6.4 ps; the SRAM inputs padded at ``0309196``, then +2.9 and +2.8 ps
     - +13.0 and +11.7
     - 0
     - -3.2 and -3.1
     - 0
     - 0
     - 1,264.6 (after)
     - ``fabric_release.rst``
   * - 39
     - all six
     - release run of 1.3 and 2.4 at commit ``0309196``: SIGNOFF PASS at every level, every own check passed, ``make handoff`` passed; two earlier starts stopped by hand (``release_1.3_2.4.rst``, section 1)
     - +98.1, +14.0, +14.0, +79.9, +13.0 and +11.7
     - 0
     - +13.0, +8.3, +8.3, +11.8, +2.9 and +2.8
     - 0
     - 0
     - 8,619, 1,153, 1,157, 8,732, 1,264 and 1,264
     - ``release_1.3_2.4.rst``
