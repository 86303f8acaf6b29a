{
  "top": "rx_lane_c8",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/stats_ram.sv",
    "rtl/lane/adapt.sv",
    "rtl/lane/adapt_accumulator.sv",
    "rtl/lane/dec8b10b.sv",
    "rtl/lane/descrambler.sv",
    "rtl/lane/lane_ctrl.sv",
    "rtl/lane/lane_input.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/link.sv",
    "rtl/lane/link_align.sv",
    "rtl/lane/stats.sv",
    "rtl/lane/stats_count.sv",
    "rtl/lane/sum_carry_save.sv",
    "rtl/lane/sum_compress.sv",
    "rtl/lane/sum_count.sv",
    "rtl/lane/timing.sv",
    "rtl/lane/rx_lane_c8.sv"
  ],
  "inc": [
    "rtl/lane"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nene_rx_tb",
    "files": [
      "rtl/lib/clock_buffer.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/lib/reset_sync.sv",
      "rtl/lib/linebuf_ram.sv",
      "rtl/top/axi_slave.sv",
      "rtl/top/clk_rst.sv",
      "rtl/top/deskew.sv",
      "rtl/top/deskew_tracker.sv",
      "rtl/top/eye_scan.sv",
      "rtl/top/lane_if.sv",
      "rtl/top/line_event.sv",
      "rtl/top/line_reader.sv",
      "rtl/top/line_slice.sv",
      "rtl/top/nene_ctrl.sv",
      "rtl/top/ol_regs.sv",
      "rtl/top/readout.sv",
      "rtl/top/regfile.sv",
      "rtl/top/sequencer.sv",
      "rtl/top/nene_rx_c8.sv",
      "tb/nrx_model_pkg.sv",
      "tb/tb_channel_pkg.sv",
      "tb/tb_loop_pkg.sv",
      "tb/tb_line_pkg.sv",
      "tb/tb_axi_agent.sv",
      "tb/nene_rx_tb.sv"
    ],
    "inc": [
      "rtl/top"
    ],
    "defines": [
      "NENE_RX_CLASSES=8"
    ],
    "data": [],
    "seconds": 8,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=reset_master",
      "+test=reset_axi",
      "+test=reset_both +seed=3",
      "+test=reset_both +seed=8",
      "+test=eyescan",
      "+test=lanes",
      "+test=line_faults",
      "+test=limits",
      "+test=training",
      "+test=standby"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/nrx_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rx_lane_c8.func.sdc"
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
