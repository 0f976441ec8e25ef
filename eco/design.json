{
  "top": "idetx",
  "files": [
    "build/eco/src/rtl/idetx_clock_gate.sv",
    "build/eco/src/rtl/idetx_sync.sv",
    "build/eco/src/rtl/idetx_reset_sync.sv",
    "build/eco/src/rtl/idetx_sram_256x128.sv",
    "build/eco/src/rtl/idetx_sram_256x64.sv",
    "build/eco/src/rtl/idetx_passthru.sv",
    "build/eco/src/rtl/idetx_tl_rx.sv",
    "build/eco/src/rtl/idetx_tag_queue.sv",
    "build/eco/src/rtl/idetx_cipher.sv",
    "build/eco/src/rtl/idetx_xbar.sv",
    "build/eco/src/rtl/idetx_ghash_lane.sv",
    "build/eco/src/rtl/idetx_ghash_acc.sv",
    "build/eco/src/rtl/idetx_keyload.sv",
    "build/eco/src/rtl/idetx_txbuf.sv",
    "build/eco/src/rtl/idetx_descq.sv",
    "build/eco/src/rtl/idetx_ll_tx.sv",
    "build/eco/src/rtl/idetx_apb.sv",
    "build/eco/src/rtl/idetx_regs.sv",
    "build/eco/src/rtl/idetx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "idetx_tb",
    "files": ["build/eco/src/tb/idetx_tb_pkg.sv", "build/eco/src/tb/idetx_tb.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases/model_vectors.vec"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=vectors",
      "+test=lengths",
      "+test=errors",
      "+test=slots",
      "+test=credit",
      "+test=rate",
      "+test=neighbor",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets +seed=3",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/idetx_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_output_beats_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
