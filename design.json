{
  "top": "atomic_cache",
  "files": [
    "rtl/atc_pkg.sv",
    "rtl/common/atc_clock_gate.sv",
    "rtl/common/atc_reset_sync.sv",
    "rtl/common/atc_reset_stage.sv",
    "rtl/common/atc_sync.sv",
    "rtl/mem/atc_bank_bist.sv",
    "rtl/mem/atc_data_ram.sv",
    "rtl/mem/atc_pending_ram.sv",
    "rtl/mem/atc_tag_ram.sv",
    "rtl/alu/atc_alu.sv",
    "rtl/alu/atc_alu_lane.sv",
    "rtl/alu/atc_fp32_add_align.sv",
    "rtl/alu/atc_fp32_add_round.sv",
    "rtl/bank/atc_bank_pkg.sv",
    "rtl/bank/atc_bank_bist_control.sv",
    "rtl/bank/atc_bank_data.sv",
    "rtl/bank/atc_bank_input.sv",
    "rtl/bank/atc_bank_lookup.sv",
    "rtl/bank/atc_bank_out_queue.sv",
    "rtl/bank/atc_bank_pending.sv",
    "rtl/bank/atc_bank_scrub.sv",
    "rtl/bank/atc_bank_slots.sv",
    "rtl/bank/cache_bank.sv",
    "rtl/ctl/atc_ahb_slave.sv",
    "rtl/ctl/atc_bist_seq.sv",
    "rtl/ctl/atc_config_sync.sv",
    "rtl/ctl/atc_control.sv",
    "rtl/ctl/atc_fourphase_requester.sv",
    "rtl/ctl/atc_lease_clock.sv",
    "rtl/ctl/atc_tap.sv",
    "rtl/top/atc_bank_gate.sv",
    "rtl/top/atc_bank_queue.sv",
    "rtl/top/atc_clock_ctrl.sv",
    "rtl/top/atc_column_buffer.sv",
    "rtl/top/atc_fill_port.sv",
    "rtl/top/atc_fill_stage.sv",
    "rtl/top/atc_input_skid.sv",
    "rtl/top/atc_l2_epoch.sv",
    "rtl/top/atc_l2_port.sv",
    "rtl/top/atc_merge_chain.sv",
    "rtl/top/atc_merge_stage.sv",
    "rtl/top/atc_output_fifo.sv",
    "rtl/top/atc_request_arbiter.sv",
    "rtl/top/atc_response_path.sv",
    "rtl/top/atc_round_robin.sv",
    "rtl/top/atomic_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "jtag_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atc_tb",
    "files": [
      "tb/atc_ref_model.sv",
      "tb/atc_tb_pkg.sv",
      "tb/atc_scoreboard.sv",
      "tb/atc_lsu_driver.sv",
      "tb/atc_lsu_monitor.sv",
      "tb/atc_l2_model.sv",
      "tb/atc_ahb_master.sv",
      "tb/atc_jtag_driver.sv",
      "tb/atc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=latency",
      "+test=scopes",
      "+test=misses",
      "+test=expiry",
      "+test=resets",
      "+test=ahb_tap",
      "+test=bist",
      "+test=bist_fault +sram_fault=g_bank[1].u_bank.u_tag_ram3,9,30,0:g_bank[5].u_bank.u_data_ram1,200,100,1:g_bank[6].u_bank.u_pending_ram,40,12,1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/atc_ref_model.sv",
  "macros": [
    "cache_bank",
    "fakeram_32x46",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atomic_cache/config.mk",
    "sdc": [
      "constraints/atomic_cache/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
