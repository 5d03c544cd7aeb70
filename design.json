{
  "top": "vtu",
  "files": [
    "rtl/vtu_front_pkg.sv",
    "rtl/vtu_reset_sync.sv",
    "rtl/vtu_clock_gate.sv",
    "rtl/vtu_regfile_32x46.sv",
    "rtl/vtu_ram_128x64.sv",
    "rtl/vtu_axi_slave.sv",
    "rtl/vtu_csr.sv",
    "rtl/vtu_ptlb_bank.sv",
    "rtl/vtu_page_tlb.sv",
    "rtl/vtu_queue.sv",
    "rtl/vtu_sequencer.sv",
    "rtl/vtu_lane.sv",
    "rtl/vtu_page_detector.sv",
    "rtl/vtu_range_tlb.sv",
    "rtl/vtu_walker_if.sv",
    "rtl/vtu_xlate_path.sv",
    "rtl/vtu_seg_check.sv",
    "rtl/vtu_seg_runs.sv",
    "rtl/vtu_seg_output.sv",
    "rtl/vtu_trim_report.sv",
    "rtl/vtu_seg_former.sv",
    "rtl/vtu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vtu_tb",
    "files": [
      "tb/vtu_tb_pkg.sv",
      "tb/vtu_ref_op.sv",
      "tb/vtu_ref_model.sv",
      "tb/vtu_walker_model.sv",
      "tb/vtu_axi_master.sv",
      "tb/vtu_ready_source.sv",
      "tb/vtu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walks",
      "+test=fof",
      "+test=flush",
      "+test=backpressure",
      "+test=range_write",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/vtu_ref_model.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_range_hit_latency",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
