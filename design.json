{
  "top": "giraffa_rpu",
  "files": [
    "rtl/rpu_pkg.sv",
    "rtl/giraffa_rpu.sv",
    "rtl/rpu_ahb_regs.sv",
    "rtl/rpu_clock_gate.sv",
    "rtl/rpu_landmark_store.sv",
    "rtl/rpu_mult.sv",
    "rtl/rpu_mult_array.sv",
    "rtl/rpu_obs_store.sv",
    "rtl/rpu_operand_network.sv",
    "rtl/rpu_packer.sv",
    "rtl/rpu_pose_store.sv",
    "rtl/rpu_recip.sv",
    "rtl/rpu_reduce.sv",
    "rtl/rpu_reset_tree.sv",
    "rtl/rpu_sequencer.sv",
    "rtl/rpu_sram_256x64.sv",
    "rtl/rpu_sram_64x256.sv",
    "rtl/rpu_stream_decoder.sv",
    "rtl/rpu_sync.sv"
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
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "giraffa_rpu_tb",
    "files": [
      "build/bench/tb/giraffa_rpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=lazy_ready",
      "+test=reset_compute,status_reset,word_cut",
      "+test=reset_compute_bp",
      "+test=reset_fabric,start_cut",
      "+test=status_poll",
      "+test=order",
      "+test=corners",
      "+test=ahb",
      "+test=packets",
      "+test=snapclr"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_loss_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
