{
  "top": "qdec_tile",
  "files": [
    "rtl/qdec_clock_gate.sv",
    "rtl/qdec_slot.sv",
    "rtl/qdec_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "qdec_tb",
    "instance": "dut.g_tile[0].u_tile",
    "files": [
      "rtl/qdec_sync.sv",
      "rtl/qdec_reset_sync.sv",
      "rtl/qdec_fifo.sv",
      "rtl/qdec_sram_64x28.sv",
      "rtl/qdec_sram_256x32.sv",
      "rtl/qdec_apb_bridge.sv",
      "rtl/qdec_regs.sv",
      "rtl/qdec_bist.sv",
      "rtl/qdec_event_encoder.sv",
      "rtl/qdec_extractor.sv",
      "rtl/qdec_distributor.sv",
      "rtl/qdec_collector.sv",
      "rtl/qdec_readout.sv",
      "rtl/qdec_top.sv",
      "tb/qdec_tb_model_pkg.sv",
      "tb/qdec_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 25,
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
      "windows_short": "+test=windows +seed=11 +rows=800"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/qdec_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/qdec_tile/config.mk", "sdc": ["constraints/qdec_tile_func.sdc"]},
  "goal": {"figure": "bench_round_overhead_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
