{
  "top": "usb4_tx",
  "files": [
    "rtl/usb4_tx_pkg.sv",
    "rtl/clk_buf.sv",
    "rtl/clk_delay.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/ring_node.sv",
    "rtl/slice_config_sync.sv",
    "rtl/slice_gearbox.sv",
    "rtl/slice_in_fifo.sv",
    "rtl/slice_marker_gen.sv",
    "rtl/slice_regs.sv",
    "rtl/slice_rs_encoder.sv",
    "rtl/slice_scrambler.sv",
    "rtl/slice_skew_line.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_2ff.sv",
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
    "rtl/usb4_tx_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.6835,
      "target_ns": 0.6835
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_tx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "usb4_tx_tb",
    "files": [
      "model/usb4_tx_model_pkg.sv",
      "tb/usb4_tx_tb_pkg.sv",
      "tb/usb4_tx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=two_lane",
      "+test=latency",
      "+test=lane_change",
      "+test=reset_tx",
      "+test=reset_ring",
      "+test=reset_both +seed=7",
      "+test=ring",
      "+test=stripe_buffer",
      "+test=skew",
      "+test=skew_range",
      "+test=protocol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/usb4_tx_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "usb4_tx_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/usb4_tx/config.mk",
    "sdc": [
      "constraints/usb4_tx.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
