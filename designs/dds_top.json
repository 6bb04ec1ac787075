{
  "top": "dds_top",
  "files": [],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
             {"port": "fabric_clk", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {"top": "dds_top_tb", "files": ["tb/models/fakeram7_128x64.sv", "tb/models/fakeram_256x128.sv", "tb/dds_top_tb.sv"], "inc": [],
            "data": ["tests/cases"], "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/dds_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x128", "dds_channel"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/dds_top/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
