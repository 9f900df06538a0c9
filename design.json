{
  "top": "cistus",
  "files": [],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.714, "target_ns": 0.714}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {"top": "cistus_tb", "files": ["tb/cistus_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/cistus.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64", "fakeram7_2048x39", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_round_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
