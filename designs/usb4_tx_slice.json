{
  "top": "usb4_tx_slice",
  "files": [
    "rtl/usb4_tx_pkg.sv",
    "rtl/clk_buf.sv",
    "rtl/clk_gate.sv",
    "rtl/ring_node.sv",
    "rtl/slice_config_sync.sv",
    "rtl/slice_gearbox.sv",
    "rtl/slice_in_fifo.sv",
    "rtl/slice_marker_gen.sv",
    "rtl/slice_regs.sv",
    "rtl/slice_rs_encoder.sv",
    "rtl/slice_scrambler.sv",
    "rtl/slice_skew_line.sv",
    "rtl/sync_2ff.sv",
    "rtl/usb4_tx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_div2",
      "period_ns": 1.367,
      "target_ns": 1.367
    },
    {
      "port": "clk_div4",
      "period_ns": 2.734,
      "target_ns": 2.734
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_div",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "usb4_tx_tb",
    "files": [
      "rtl/clk_delay.sv",
      "rtl/clk_mux.sv",
      "rtl/sram_256x128.sv",
      "rtl/tx_cfg_receive.sv",
      "rtl/tx_clock_div.sv",
      "rtl/tx_ingress_fifo.sv",
      "rtl/tx_lane_map.sv",
      "rtl/tx_port.sv",
      "rtl/tx_port_ctrl.sv",
      "rtl/tx_port_regs.sv",
      "rtl/tx_reset_seq.sv",
      "rtl/tx_stripe_buffer.sv",
      "rtl/tx_striper.sv",
      "rtl/usb4_tx.sv",
      "model/usb4_tx_model_pkg.sv",
      "tb/usb4_tx_tb_pkg.sv",
      "tb/usb4_tx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +period_ns=0.6835",
      "+test=two_lane +period_ns=0.6835",
      "+test=latency +period_ns=0.6835",
      "+test=lane_change +period_ns=0.6835",
      "+test=reset_tx +period_ns=0.6835",
      "+test=reset_ring +period_ns=0.6835",
      "+test=reset_both +seed=7 +period_ns=0.6835",
      "+test=ring +period_ns=0.6835",
      "+test=stripe_buffer +period_ns=0.6835",
      "+test=skew +period_ns=0.6835",
      "+test=skew_range +period_ns=0.6835",
      "+test=protocol +period_ns=0.6835"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/usb4_tx_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/usb4_tx_slice/config.mk",
    "sdc": [
      "constraints/usb4_tx_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
