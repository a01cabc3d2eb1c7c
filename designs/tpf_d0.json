{
  "top": "tpf",
  "files": [
    "build/d0/src/rtl/tpf_sync.sv",
    "build/d0/src/rtl/tpf_reset_mux.sv",
    "build/d0/src/rtl/tpf_reset_sync.sv",
    "build/d0/src/rtl/tpf_clock_gate.sv",
    "build/d0/src/rtl/tpf_sram_256x256.sv",
    "build/d0/src/rtl/tpf_sram_64x28.sv",
    "build/d0/src/rtl/tpf_rf_128x64.sv",
    "build/d0/src/rtl/tpf_apb_bridge.sv",
    "build/d0/src/rtl/tpf_regs.sv",
    "build/d0/src/rtl/tpf_quad_intake.sv",
    "build/d0/src/rtl/tpf_stream_pred.sv",
    "build/d0/src/rtl/tpf_addr_gen.sv",
    "build/d0/src/rtl/tpf_dup_filter.sv",
    "build/d0/src/rtl/tpf_stage_tags.sv",
    "build/d0/src/rtl/tpf_issue_queue.sv",
    "build/d0/src/rtl/tpf_fill.sv",
    "build/d0/src/rtl/tpf_stage_banks.sv",
    "build/d0/src/rtl/tpf_demand.sv",
    "build/d0/src/rtl/tpf.sv"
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
      "build/d0/src/tb/cells/AO22x1_ASAP7_75t_L.v",
      "build/d0/src/tb/cells/ICGx1_ASAP7_75t_L.v",
      "build/d0/src/tb/macros/fakeram7_256x256.v",
      "build/d0/src/tb/macros/fakeram7_64x28.v",
      "build/d0/src/tb/macros/fakeregfile_128x64.v",
      "build/d0/src/tb/tpf_tb_pkg.sv",
      "build/d0/src/tb/tpf_tb_l2.sv",
      "build/d0/src/tb/tpf_tb.sv"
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
      "+test=invalidate,fill_all",
      "+test=case +case=steady_x,edges_and_mips,interleaved_redirect",
      "+test=directed,victim_upper,fill_other_pair",
      "+test=murphi,reset_upper",
      "+test=epoch_wrap,set_bit6,pair_alternate,prefetch_half",
      "+test=dist_cap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/d0/src/model/tpf_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/tpf_d0_func.sdc"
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
