{
  "top": "dds_channel",
  "files": ["rtl/common/dds_clock_gate.sv",
            "rtl/common/dds_sram_128x64.sv",
            "rtl/channel/dds_prefix_adder.sv",
            "rtl/channel/dds_carry_save_tree.sv",
            "rtl/channel/dds_carry_save_multiplier.sv",
            "rtl/channel/dds_restoring_division.sv",
            "rtl/channel/dds_phase_accumulator.sv",
            "rtl/channel/dds_lane_phase.sv",
            "rtl/channel/dds_horner.sv",
            "rtl/channel/dds_lane.sv",
            "rtl/channel/dds_channel.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "dds_channel_tb",
            "files": ["tb/models/fakeram7_128x64.sv",
                      "tb/dds_channel_tb_model.sv",
                      "tb/dds_channel_tb.sv"],
            "inc": [], "data": ["tests/cases"], "timescale": "1ns/1ps", "seconds": 3,
            "plusargs": ["+test=workload",
                         "+test=fraction_q7",
                         "+test=residue_shrink",
                         "+test=fraction_error",
                         "+test=phase_reset",
                         "+test=start_stop",
                         "+test=reset_mid_traffic",
                         "+test=random_table",
                         "+test=back_to_back_loads",
                         "+test=table_write",
                         "+test=horner_edges",
                         "+test=random +seed=1"]},
  "spec": "doc/plan.rst",
  "model": "model/dds_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dds_channel_1200/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
