{
  "top": "giraffa_rpu",
  "files": [
    "build/eco1/src/rtl/rpu_pkg.sv",
    "build/eco1/src/rtl/giraffa_rpu.sv",
    "build/eco1/src/rtl/rpu_ahb_regs.sv",
    "build/eco1/src/rtl/rpu_clock_gate.sv",
    "build/eco1/src/rtl/rpu_landmark_store.sv",
    "build/eco1/src/rtl/rpu_mult.sv",
    "build/eco1/src/rtl/rpu_mult_array.sv",
    "build/eco1/src/rtl/rpu_obs_store.sv",
    "build/eco1/src/rtl/rpu_operand_network.sv",
    "build/eco1/src/rtl/rpu_packer.sv",
    "build/eco1/src/rtl/rpu_pose_store.sv",
    "build/eco1/src/rtl/rpu_recip.sv",
    "build/eco1/src/rtl/rpu_reduce.sv",
    "build/eco1/src/rtl/rpu_reset_tree.sv",
    "build/eco1/src/rtl/rpu_sequencer.sv",
    "build/eco1/src/rtl/rpu_sram_256x64.sv",
    "build/eco1/src/rtl/rpu_sram_64x256.sv",
    "build/eco1/src/rtl/rpu_stream_decoder.sv",
    "build/eco1/src/rtl/rpu_sync.sv"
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
      "build/eco1/src/tb/giraffa_rpu_tb.sv"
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
      "+test=reset_compute",
      "+test=reset_compute_bp",
      "+test=reset_fabric",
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
