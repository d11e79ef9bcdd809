{
  "top": "kestrel_sf",
  "files": [
    "rtl/ksf_pkg.sv",
    "rtl/ksf_clock_gate.sv",
    "rtl/ksf_sync.sv",
    "rtl/ksf_sram_256x64.sv",
    "rtl/ksf_sram_256x32.sv",
    "rtl/ksf_sram_256x128.sv",
    "rtl/ksf_sram_32x46.sv",
    "rtl/bank/ksf_bank_fifo.sv",
    "rtl/bank/ksf_bank_input_queue.sv",
    "rtl/bank/ksf_bank_move_out.sv",
    "rtl/bank/ksf_bank_tag_check.sv",
    "rtl/bank/ksf_bank_update.sv",
    "rtl/bank/ksf_bank.sv",
    "rtl/top/ksf_reset_ctrl.sv",
    "rtl/top/ksf_req_port.sv",
    "rtl/top/ksf_route.sv",
    "rtl/top/ksf_victim.sv",
    "rtl/top/ksf_bi_queue.sv",
    "rtl/top/ksf_rsp_merge.sv",
    "rtl/top/ksf_apb_regs.sv",
    "rtl/top/ksf_cfg_sync.sv",
    "rtl/top/kestrel_sf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kestrel_sf_tb",
    "files": [
      "tb/ksf_ref_model.sv",
      "tb/kestrel_sf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=10",
      "+test=walk +seed=4",
      "+test=bi_queue +seed=5",
      "+test=eviction_order +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=replacement +seed=11",
      "+test=spill_hold +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ksf_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "ksf_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kestrel_sf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
