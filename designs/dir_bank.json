{
  "top": "dir_bank",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/dir_bank_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/dir_bank.sv",
    "rtl/dir_bank_busy.sv",
    "rtl/dir_bank_cfg.sv",
    "rtl/dir_bank_correct.sv",
    "rtl/dir_bank_ecc_dec.sv",
    "rtl/dir_bank_ecc_enc.sv",
    "rtl/dir_bank_issue.sv",
    "rtl/dir_bank_request.sv",
    "rtl/dir_bank_select.sv",
    "rtl/dir_bank_stock.sv",
    "rtl/dir_bank_update.sv",
    "rtl/dir_bank_victim.sv",
    "rtl/dir_bank_wq.sv",
    "rtl/sram_1rw_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dir_slice_tb",
    "files": [
      "rtl/dir_ack_counter.sv",
      "rtl/dir_cfg_decoder.sv",
      "rtl/dir_conflict_queue.sv",
      "rtl/dir_dispatch.sv",
      "rtl/dir_expected_count.sv",
      "rtl/dir_fifo.sv",
      "rtl/dir_head_fifo.sv",
      "rtl/dir_ingress.sv",
      "rtl/dir_ingress_port.sv",
      "rtl/dir_request_queue.sv",
      "rtl/dir_response_gen.sv",
      "rtl/dir_slice.sv",
      "rtl/dir_snoop_gen.sv",
      "rtl/dir_spine_north.sv",
      "rtl/dir_spine_south.sv",
      "rtl/dir_tag_fold.sv",
      "rtl/dir_tracker_pool.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_2p_64x64.sv",
      "tb/dir_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset",
      "+test=errors",
      "+test=config",
      "+test=contention",
      "+test=trackers",
      "+test=latency",
      "+test=workload",
      "+test=throughput_random",
      "+test=sequential"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dir_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dir_bank/config.mk",
    "sdc": [
      "flow/constraints/dir_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}