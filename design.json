{
  "top": "cistus",
  "files": [
    "rtl/activation_store.sv",
    "rtl/cistus.sv",
    "rtl/clock_gate.sv",
    "rtl/correction_output.sv",
    "rtl/front_end.sv",
    "rtl/handoff.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/lane_site.sv",
    "rtl/operand_window.sv",
    "rtl/output_requantize.sv",
    "rtl/partial_sum_buffer.sv",
    "rtl/predecoder.sv",
    "rtl/regfile_64x64.sv",
    "rtl/reset_sync.sv",
    "rtl/residual_unit.sv",
    "rtl/round_events.sv",
    "rtl/sequencer.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x64.sv",
    "rtl/syndrome_history.sv",
    "rtl/uf_engine.sv",
    "rtl/uf_graph.sv",
    "rtl/weight_store.sv",
    "rtl/window_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cistus_tb",
    "files": [
      "tb/activity_tb.sv",
      "tb/cistus_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "data": [
      "tests/cases/arrival.hex",
      "tests/cases/backpressure.hex",
      "tests/cases/config_swap.hex",
      "tests/cases/density.hex",
      "tests/cases/overrun.hex",
      "tests/cases/requant.hex",
      "tests/cases/reset_phase.hex",
      "tests/cases/reset_ports.hex",
      "tests/cases/reset_traffic.hex",
      "tests/cases/windows.hex",
      "tests/cases/workload.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=config_swap",
      "+test=reset_traffic",
      "+test=reset_phase",
      "+test=reset_ports",
      "+test=backpressure",
      "+test=arrival",
      "+test=overrun",
      "+test=density",
      "+test=requant",
      "+test=windows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cistus.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
