{
  "top": "qdec_top",
  "files": [
    "build/lp/src/rtl/qdec_sync.sv",
    "build/lp/src/rtl/qdec_reset_sync.sv",
    "build/lp/src/rtl/qdec_clock_gate.sv",
    "build/lp/src/rtl/qdec_fifo.sv",
    "build/lp/src/rtl/qdec_sram_64x28.sv",
    "build/lp/src/rtl/qdec_sram_256x32.sv",
    "build/lp/src/rtl/qdec_slot.sv",
    "build/lp/src/rtl/qdec_tile.sv",
    "build/lp/src/rtl/qdec_apb_bridge.sv",
    "build/lp/src/rtl/qdec_regs.sv",
    "build/lp/src/rtl/qdec_bist.sv",
    "build/lp/src/rtl/qdec_event_encoder.sv",
    "build/lp/src/rtl/qdec_extractor.sv",
    "build/lp/src/rtl/qdec_distributor.sv",
    "build/lp/src/rtl/qdec_collector.sv",
    "build/lp/src/rtl/qdec_readout.sv",
    "build/lp/src/rtl/qdec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qdec_tb",
    "files": [
      "build/lp/src/tb/qdec_tb_model_pkg.sv",
      "build/lp/src/ref/qdec_ref_sync.sv",
      "build/lp/src/ref/qdec_ref_reset_sync.sv",
      "build/lp/src/ref/qdec_ref_clock_gate.sv",
      "build/lp/src/ref/qdec_ref_fifo.sv",
      "build/lp/src/ref/qdec_ref_sram_64x28.sv",
      "build/lp/src/ref/qdec_ref_sram_256x32.sv",
      "build/lp/src/ref/qdec_ref_slot.sv",
      "build/lp/src/ref/qdec_ref_tile.sv",
      "build/lp/src/ref/qdec_ref_apb_bridge.sv",
      "build/lp/src/ref/qdec_ref_regs.sv",
      "build/lp/src/ref/qdec_ref_bist.sv",
      "build/lp/src/ref/qdec_ref_event_encoder.sv",
      "build/lp/src/ref/qdec_ref_extractor.sv",
      "build/lp/src/ref/qdec_ref_distributor.sv",
      "build/lp/src/ref/qdec_ref_collector.sv",
      "build/lp/src/ref/qdec_ref_readout.sv",
      "build/lp/src/ref/qdec_ref_top.sv",
      "build/lp/src/tb/qdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 50,
    "timescale": "1ns/1ps",
    "plusargs": {
      "workload": "+test=workload +seed=1",
      "stream": "+test=stream +seed=2",
      "repeat": "+test=repeat +seed=3",
      "cases": "+test=cases +cases=basic,r2_backlog,r3_counts,r7_rounds,overflow,flush,multi,full_windows",
      "first_window": "+test=first_window +seed=5",
      "reset_sweep": "+test=reset_sweep +seed=6",
      "bist": "+test=bist +seed=7",
      "registers": "+test=registers +seed=8",
      "resets": "+test=resets +seed=9",
      "windows": "+test=windows +seed=10",
      "windows_short": "+test=windows +seed=11 +rows=800",
      "lockstep": "+test=lockstep +seed=13"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/qdec_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x32",
    "qdec_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qdec_top_lp/config.mk",
    "sdc": [
      "constraints/qdec_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_overhead_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
