..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

===============================
Dunefield-DDS integration notes
===============================

1. Hand-off views
=================

``dds_top`` is delivered as a hard macro with the views below, built by
``make handoff`` into ``build/handoff/dds_top/`` from the routed layout. The
partition's views are built beside them in ``build/handoff/dds_channel/``
for reference, since the top's GDS already contains the four partitions.

==========================  ==============================================================
View                        Content
==========================  ==============================================================
``dds_top.gds``             merged layout with the cells, the partitions and the SRAMs
``dds_top.lef``             abstract, signal pins and supply pins on M9
``dds_top_SS.lib``          timing model at SS (0.63 V, 100 C)
``dds_top_TT.lib``          timing model at TT
``dds_top_FF.lib``          timing model at FF
``dds_top.v``               final netlist with every cell
``dds_top_SS.spef`` (TT,    parasitics of the final layout, one file a corner
FF)
``dds_top_func.sdc``,       constraints of each mode, with their sourced files beside them
``dds_top_shift.sdc``
==========================  ==============================================================

The platform has one set of extraction rules, so the three SPEF files of a
level carry the same wire parasitics. Every timing model is written in a
session with only its own corner loaded, from the constraints without their
driving cells.

2. Clocks and resets
====================

``core_clk`` enters on the west edge at the south end, beside the hop pins.
``fabric_clk`` enters on the south edge under the middle channel. The port
budgets of the specification count from the mean clock arrival at the
block's port registers, so the chip's clock tree must deliver both clocks to
the block's pins balanced against the on-chip logic that meets these ports.
The routed top shows a mean core-clock insertion of about 500 ps at SS and
320 ps at FF, and a fabric-clock insertion of about 240 ps at SS (run record
of the top's route).

``core_rst_n`` is asynchronous and must be held low for at least 160 core
cycles. ``ahb_hresetn`` may be asserted asynchronously, must be released in
step with ``fabric_clk``, and must be held low for at least 8 fabric cycles.
Both clocks must run while either reset is low.

3. Timing model caveats
=======================

The timing models leave out the exceptions that name ``-to`` or
``-through`` points, so ``ahb_hresetn`` appears in the model as a plain setup
arc on ``core_clk``. The hand-off constraints must be applied beside the
model, where its path to the core-domain synchronizer is bounded by
``set_max_delay``.

With an ideal driver, the AHB inputs miss hold by up to 13.5 ps at SS and
9.7 ps at FF in the model (worst ``ahb_haddr[5]`` and ``ahb_hwdata[5]``). The
block's own sign-off drives them with ``BUFx2_ASAP7_75t_R``, which covers it.
The chip's AHB driver must add at least 14 ps of delay, or the chip timing
must meet the model's hold arcs.

4. Pins and scan
================

Pin sides follow the floorplan of the specification: AHB pins on the north
edge above the middle channel, the hop and reset pins on the west edge at the
south end, each sample bus on the south edge under its own channel in the
bit order of the specification, and the 72 scan inputs and outputs on the
east edge. Scan shift runs at 100 MHz on both clocks with ``scan_en`` high.
Every chain output is gated by ``scan_en``.

5. Memories
===========

The SRAMs are the kit's ``fakeram7_128x64`` and ``fakeram_256x128``
abstracts. The kit ships no layout for them, so the merged GDS holds them as
empty cells, and their Liberty views are typical only, so every timing figure
that involves them is an estimate, taken with a 10% derate. The chip must replace them with real memories of the same size
and pins, and time the block again.
