rtl/common/dds_clock_gate.sv
rtl/common/dds_sram_128x64.sv
rtl/channel/dds_prefix_adder.sv
rtl/channel/dds_carry_save_tree.sv
rtl/channel/dds_carry_save_multiplier.sv
rtl/channel/dds_restoring_division.sv
rtl/channel/dds_phase_accumulator.sv
rtl/channel/dds_lane_phase.sv
rtl/channel/dds_horner.sv
rtl/channel/dds_lane.sv
rtl/channel/dds_channel.sv
