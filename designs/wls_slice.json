{
  "top": "wls_slice",
  "files": [
    "rtl/common/wls_clock_gate.sv",
    "rtl/common/wls_reset_sync.sv",
    "rtl/common/wls_sram.sv",
    "rtl/common/wls_sync.sv",
    "rtl/slice/wls_slice.sv",
    "rtl/slice/wls_slice_ages.sv",
    "rtl/slice/wls_slice_classify.sv",
    "rtl/slice/wls_slice_hit_pairs.sv",
    "rtl/slice/wls_slice_newest.sv",
    "rtl/slice/wls_slice_output.sv",
    "rtl/slice/wls_slice_place.sv",
    "rtl/slice/wls_slice_queue.sv",
    "rtl/slice/wls_slice_unreleased.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wls_tb",
    "files": [
      "rtl/top/wls_ahb_slave.sv",
      "rtl/top/wls_completion.sv",
      "rtl/top/wls_core_regs.sv",
      "rtl/top/wls_crc32.sv",
      "rtl/top/wls_dispatch.sv",
      "rtl/top/wls_head_stage.sv",
      "rtl/top/wls_merge_stage.sv",
      "rtl/top/wls_record_fifo.sv",
      "rtl/top/wls_register_block.sv",
      "rtl/top/wls_seal_track.sv",
      "rtl/top/wls_sealer.sv",
      "rtl/top/wls_sequencer.sv",
      "rtl/top/wls_top.sv",
      "rtl/top/wls_tracker.sv",
      "rtl/top/wls_watermark.sv",
      "tb/wls_tb_pkg.sv",
      "tb/wls_ref_pkg.sv",
      "tb/wls_scoreboard.sv",
      "tb/wls_host_agent.sv",
      "tb/wls_link_agent.sv",
      "tb/wls_ahb_master.sv",
      "tb/wls_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload_spread",
      "+test=hot",
      "+test=index +seed=5 +verilator+rand+reset+2",
      "+test=release",
      "+test=crossing",
      "+test=latency",
      "+test=registers",
      "+test=acks",
      "+test=seal",
      "+test=backpressure",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/wls_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "flow/constraints/wls_slice_func.sdc"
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
