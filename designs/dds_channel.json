{
  "top": "dds_channel",
  "files": [],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "dds_channel_tb", "files": ["tb/models/fakeram7_128x64.sv", "tb/dds_channel_tb.sv"], "inc": [],
            "data": ["tests/cases"], "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/dds_model.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dds_channel/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
