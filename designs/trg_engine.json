{
  "top": "trg_engine",
  "files": ["rtl/trg_engine.v", "rtl/trg_engine_seq.v", "rtl/trg_engine_pair.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 9.259, "target_ns": 9.259}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "sky130hd",
  "flow": {"config": "flow/engine.mk", "sdc": ["constraints/trg_engine.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
