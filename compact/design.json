{
  "top": "cft",
  "files": [
    "build/cft_1200_compact/src/rtl/cft_sync.v",
    "build/cft_1200_compact/src/rtl/cft_clock_gate.v",
    "build/cft_1200_compact/src/rtl/cft_sram_256x64.v",
    "build/cft_1200_compact/src/rtl/cft_sram_256x32.v",
    "build/cft_1200_compact/src/rtl/cft_passthru.v",
    "build/cft_1200_compact/src/rtl/cft_hdr_port.v",
    "build/cft_1200_compact/src/rtl/cft_extract.v",
    "build/cft_1200_compact/src/rtl/cft_hash.v",
    "build/cft_1200_compact/src/rtl/cft_feistel_round.v",
    "build/cft_1200_compact/src/rtl/cft_sid_decode.v",
    "build/cft_1200_compact/src/rtl/cft_session.v",
    "build/cft_1200_compact/src/rtl/cft_tuple.v",
    "build/cft_1200_compact/src/rtl/cft_backend.v",
    "build/cft_1200_compact/src/rtl/cft_verdict.v",
    "build/cft_1200_compact/src/rtl/cft_ctrl.v",
    "build/cft_1200_compact/src/rtl/cft_regs.v",
    "build/cft_1200_compact/src/rtl/cft_bridge.v",
    "build/cft_1200_compact/src/rtl/cft_ahb.v",
    "build/cft_1200_compact/src/rtl/cft.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "cft_tb",
    "files": ["build/cft_1200_compact/src/tb/macros/fakeram_256x64.v", "build/cft_1200_compact/src/tb/macros/fakeram7_256x32.v", "build/cft_1200_compact/src/model/cft_model_pkg.sv", "build/cft_1200_compact/src/tb/cft_tb.sv"],
    "inc": ["build/cft_1200_compact/src/tb", "build/cft_1200_compact/src/model"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=parse +seed=2",
      "+test=decode +seed=3",
      "+test=collide +seed=4",
      "+test=ageing +seed=5",
      "+test=ahb +seed=6",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=reset_xfer +seed=9",
      "+test=both_resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=backpressure +seed=11",
      "+test=no_backend +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/cft_1200_compact/src/model/cft_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/cft_1200_func.sdc"]},
  "goal": {"figure": "throughput_mhps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Gannett-CFT plan", "Gannett-CFT interface"]}
}
