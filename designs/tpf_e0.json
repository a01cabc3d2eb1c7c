{
  "top": "tpf",
  "files": [
    "build/e0/src/rtl/tpf_sync.sv",
    "build/e0/src/rtl/tpf_reset_mux.sv",
    "build/e0/src/rtl/tpf_reset_sync.sv",
    "build/e0/src/rtl/tpf_clock_gate.sv",
    "build/e0/src/rtl/tpf_sram_256x128.sv",
    "build/e0/src/rtl/tpf_sram_64x28.sv",
    "build/e0/src/rtl/tpf_rf_128x64.sv",
    "build/e0/src/rtl/tpf_apb_bridge.sv",
    "build/e0/src/rtl/tpf_regs.sv",
    "build/e0/src/rtl/tpf_quad_intake.sv",
    "build/e0/src/rtl/tpf_stream_pred.sv",
    "build/e0/src/rtl/tpf_addr_gen.sv",
    "build/e0/src/rtl/tpf_dup_filter.sv",
    "build/e0/src/rtl/tpf_stage_tags.sv",
    "build/e0/src/rtl/tpf_issue_queue.sv",
    "build/e0/src/rtl/tpf_fill.sv",
    "build/e0/src/rtl/tpf_stage_banks.sv",
    "build/e0/src/rtl/tpf_demand.sv",
    "build/e0/src/rtl/tpf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpf_tb",
    "files": [
      "build/e0/src/tb/cells/AO22x1_ASAP7_75t_L.v",
      "build/e0/src/tb/cells/ICGx1_ASAP7_75t_L.v",
      "build/e0/src/tb/macros/fakeram_256x128.v",
      "build/e0/src/tb/macros/fakeram7_64x28.v",
      "build/e0/src/tb/macros/fakeregfile_128x64.v",
      "build/e0/src/tb/tpf_tb_pkg.sv",
      "build/e0/src/tb/tpf_tb_l2.sv",
      "build/e0/src/tb/tpf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=confidence",
      "+test=reset_core +seed=1 +apb_phase_ns=3.217 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_apb +seed=2 +apb_phase_ns=7.771 +verilator+rand+reset+2 +verilator+seed+23",
      "+test=reset_both +seed=3 +apb_phase_ns=5.393 +verilator+rand+reset+2 +verilator+seed+37",
      "+test=dr_cases",
      "+test=invalidate",
      "+test=case +case=steady_x,edges_and_mips,interleaved_redirect",
      "+test=directed",
      "+test=murphi",
      "+test=epoch_wrap",
      "+test=dist_cap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/e0/src/model/tpf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tpf_e0_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
