{
  "top": "dds_top",
  "files": ["rtl/common/dds_clock_gate.sv",
            "rtl/common/dds_sync2.sv",
            "rtl/common/dds_sram_128x64.sv",
            "rtl/common/dds_sram_256x128.sv",
            "rtl/channel/dds_prefix_adder.sv",
            "rtl/channel/dds_carry_save_tree.sv",
            "rtl/channel/dds_carry_save_multiplier.sv",
            "rtl/channel/dds_restoring_division.sv",
            "rtl/channel/dds_phase_accumulator.sv",
            "rtl/channel/dds_lane_phase.sv",
            "rtl/channel/dds_horner.sv",
            "rtl/channel/dds_lane.sv",
            "rtl/channel/dds_channel.sv",
            "build/dds_top_eco/src/rtl/top/dds_core_reset.sv",
            "build/dds_top_eco/src/rtl/top/dds_command.sv",
            "build/dds_top_eco/src/rtl/top/dds_hop.sv",
            "build/dds_top_eco/src/rtl/top/dds_slice.sv",
            "build/dds_top_eco/src/rtl/top/dds_ahb_slave.sv",
            "build/dds_top_eco/src/rtl/top/dds_top.sv"],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
             {"port": "fabric_clk", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {"top": "dds_top_tb",
            "files": ["build/dds_top_eco/src/tb/models/fakeram7_128x64.sv",
                      "build/dds_top_eco/src/tb/models/fakeram_256x128.sv",
                      "build/dds_top_eco/src/tb/dds_top_tb_pkg.sv",
                      "build/dds_top_eco/src/tb/dds_top_tb.sv"],
            "inc": [],
            "data": ["tests/cases"],
            "seconds": 30,
            "plusargs": ["+test=workload",
                         "+test=hop_write_stream",
                         "+test=fraction_q7",
                         "+test=start_stop_phases",
                         "+test=core_reset_alone +verilator+rand+reset+2 +verilator+seed+2",
                         "+test=fabric_reset_alone +release_fall +verilator+rand+reset+2 +verilator+seed+3",
                         "+test=both_resets +verilator+rand+reset+2 +verilator+seed+4",
                         "+test=table_write_running",
                         "+test=hop_while_stopped",
                         "+test=ahb_protocol",
                         "+test=reset_minimum +reentry +verilator+rand+reset+2 +verilator+seed+5",
                         "+test=horner_probe"]},
  "spec": "doc/plan.rst",
  "model": "model/dds_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x128", "dds_channel"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dds_top/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
