{
  "top": "cmt_top",
  "files": [
    "rtl/common/cmt_pkg.sv",
    "rtl/common/cmt_sync.sv",
    "rtl/common/cmt_reset_sync.sv",
    "rtl/common/cmt_clock_gate.sv",
    "rtl/bank/cmt_bank_pkg.sv",
    "rtl/bank/cmt_bank_events.sv",
    "rtl/bank/cmt_bank_fill.sv",
    "rtl/bank/cmt_bank_inject.sv",
    "rtl/bank/cmt_bank_lru.sv",
    "rtl/bank/cmt_bank_miss.sv",
    "rtl/bank/cmt_bank_pipeline.sv",
    "rtl/bank/cmt_bank_queue.sv",
    "rtl/bank/cmt_bank_replay.sv",
    "rtl/bank/cmt_bank_row.sv",
    "rtl/bank/cmt_bank_sweep.sv",
    "rtl/bank/cmt_bank_writeback.sv",
    "rtl/bank/cmt_hsiao_correct.sv",
    "rtl/bank/cmt_hsiao_encode.sv",
    "rtl/bank/cmt_hsiao_syndrome.sv",
    "rtl/bank/cmt_sram_check.sv",
    "rtl/bank/cmt_sram_data.sv",
    "rtl/bank/cmt_sram_table.sv",
    "rtl/bank/cmt_sram_tag.sv",
    "rtl/bank/cmt_bank.sv",
    "rtl/top/cmt_skid.sv",
    "rtl/top/cmt_fifo.sv",
    "rtl/top/cmt_rr_arbiter.sv",
    "rtl/top/cmt_ingress.sv",
    "rtl/top/cmt_station.sv",
    "rtl/top/cmt_response_buffer.sv",
    "rtl/top/cmt_response_xbar.sv",
    "rtl/top/cmt_host_arbiter.sv",
    "rtl/top/cmt_cfg_port.sv",
    "rtl/top/cmt_registers.sv",
    "rtl/top/cmt_bank_clock.sv",
    "rtl/top/cmt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cmt_tb",
    "files": [
      "tb/cmt_ref_model.sv",
      "tb/cmt_tb_requester.sv",
      "tb/cmt_tb_host.sv",
      "tb/cmt_tb_cfg_master.sv",
      "tb/cmt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=errors",
      "+test=commands",
      "+test=registers",
      "+test=contention",
      "+test=ordering",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cmt_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "cmt_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cmt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
