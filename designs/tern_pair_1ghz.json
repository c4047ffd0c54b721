{
  "top": "tern_pair",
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
    "rtl/tern_sa.sv",
    "rtl/tern_pair.sv"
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
    "port": "rst0_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn0",
      "active": "low",
      "sync": true
    },
    {
      "port": "hresetn1",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tern_pair_tb",
    "files": [
      "model/tern_model_pkg.sv",
      "tb/tern_bench_pkg.sv",
      "tb/tern_ahb_master.sv",
      "tb/tern_ahb_checker.sv",
      "tb/tern_load_agent.sv",
      "tb/tern_link_agent.sv",
      "tb/tern_pair_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "TERN_SYNC_LATEST"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=load +seed=1 +period_ns=1.0",
      "+test=ladder +seed=2 +period_ns=1.0",
      "+test=skew +seed=11 +period_ns=1.0",
      "+test=linkreset +seed=3 +period_ns=1.0",
      "+test=shift +seed=4 +period_ns=1.0",
      "+test=live +seed=5 +period_ns=1.0",
      "+test=steps +seed=6 +period_ns=1.0",
      "+test=initreset +seed=7 +period_ns=1.0",
      "+test=restart +seed=8 +period_ns=1.0",
      "+test=waits +seed=14 +period_ns=1.0",
      "+test=regs +seed=10 +period_ns=1.0",
      "+test=ends +seed=15 +period_ns=1.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tern_model_pkg.sv",
  "macros": [
    "tern_sa",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tern_pair_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
