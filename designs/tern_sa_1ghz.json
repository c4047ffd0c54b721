{
  "top": "tern_sa",
  "files": [
    "rtl/tern_sync.sv",
    "rtl/tern_reset_sync.sv",
    "rtl/tern_clock_gate.sv",
    "rtl/tern_exp_table.sv",
    "rtl/tern_sram_coupling.sv",
    "rtl/tern_sram_variable.sv",
    "rtl/tern_sram_tree.sv",
    "rtl/tern_random.sv",
    "rtl/tern_carry_save.sv",
    "rtl/tern_weight_lane.sv",
    "rtl/tern_weight.sv",
    "rtl/tern_tree.sv",
    "rtl/tern_walker.sv",
    "rtl/tern_residence.sv",
    "rtl/tern_state.sv",
    "rtl/tern_update.sv",
    "rtl/tern_chain.sv",
    "rtl/tern_exchange_decide.sv",
    "rtl/tern_exchange.sv",
    "rtl/tern_load.sv",
    "rtl/tern_coupling_store.sv",
    "rtl/tern_host_ahb.sv",
    "rtl/tern_host_crossing.sv",
    "rtl/tern_host_regs.sv",
    "rtl/tern_sa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tern_sa_tb",
    "files": [
      "model/tern_model_pkg.sv",
      "tb/tern_bench_pkg.sv",
      "tb/tern_ahb_master.sv",
      "tb/tern_ahb_checker.sv",
      "tb/tern_load_agent.sv",
      "tb/tern_link_agent.sv",
      "tb/tern_sa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "TERN_SYNC_LATEST"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +odd=1 +period_ns=1.0",
      "+test=reweight +seed=2 +period_ns=1.0",
      "+test=ahb +seed=3 +period_ns=1.0",
      "+test=load +seed=4 +period_ns=1.0",
      "+test=resets +seed=5 +verilator+rand+reset+2 +period_ns=1.0",
      "+test=hosterr +seed=6 +period_ns=1.0",
      "+test=pause +seed=7 +period_ns=1.0",
      "+test=linkreset +seed=8 +period_ns=1.0",
      "+test=fabricreset +seed=9 +period_ns=1.0",
      "+test=corereset +seed=10 +period_ns=1.0",
      "+test=threshold +seed=11 +period_ns=1.0",
      "+test=pairing +seed=12 +period_ns=1.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tern_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tern_sa/config.mk",
    "sdc": [
      "constraints/tern_sa_func.sdc"
    ]
  },
  "goal": {
    "figure": "chain_flip_rate_mhz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
