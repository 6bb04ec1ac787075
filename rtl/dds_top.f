// ============================================================================
// dds_top.f : source files of the top level, partitions included
// ============================================================================
rtl/common/dds_clock_gate.sv
rtl/common/dds_sync2.sv
rtl/common/dds_sram_128x64.sv
rtl/common/dds_sram_256x128.sv
rtl/channel/dds_prefix_adder.sv
rtl/channel/dds_carry_save_tree.sv
rtl/channel/dds_carry_save_multiplier.sv
rtl/channel/dds_restoring_division.sv
rtl/channel/dds_phase_accumulator.sv
rtl/channel/dds_lane_phase.sv
rtl/channel/dds_horner.sv
rtl/channel/dds_lane.sv
rtl/channel/dds_channel.sv
rtl/top/dds_core_reset.sv
rtl/top/dds_command.sv
rtl/top/dds_hop.sv
rtl/top/dds_slice.sv
rtl/top/dds_ahb_slave.sv
rtl/top/dds_top.sv
