{
  "top": "nene_rx",
  "files": [
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/lib/clock_buffer.sv",
    "build/eco/src/rtl/lib/sync_2ff.sv",
    "build/eco/src/rtl/lib/reset_sync.sv",
    "build/eco/src/rtl/lib/stats_ram.sv",
    "build/eco/src/rtl/lib/linebuf_ram.sv",
    "build/eco/src/rtl/lane/adapt.sv",
    "build/eco/src/rtl/lane/adapt_accumulator.sv",
    "build/eco/src/rtl/lane/dec8b10b.sv",
    "build/eco/src/rtl/lane/descrambler.sv",
    "build/eco/src/rtl/lane/lane_ctrl.sv",
    "build/eco/src/rtl/lane/lane_input.sv",
    "build/eco/src/rtl/lane/lane_output.sv",
    "build/eco/src/rtl/lane/link.sv",
    "build/eco/src/rtl/lane/link_align.sv",
    "build/eco/src/rtl/lane/stats.sv",
    "build/eco/src/rtl/lane/stats_count.sv",
    "build/eco/src/rtl/lane/sum_carry_save.sv",
    "build/eco/src/rtl/lane/sum_compress.sv",
    "build/eco/src/rtl/lane/sum_count.sv",
    "build/eco/src/rtl/lane/timing.sv",
    "build/eco/src/rtl/lane/rx_lane.sv",
    "build/eco/src/rtl/top/axi_slave.sv",
    "build/eco/src/rtl/top/clk_rst.sv",
    "build/eco/src/rtl/top/deskew.sv",
    "build/eco/src/rtl/top/deskew_tracker.sv",
    "build/eco/src/rtl/top/eye_scan.sv",
    "build/eco/src/rtl/top/lane_if.sv",
    "build/eco/src/rtl/top/line_event.sv",
    "build/eco/src/rtl/top/line_reader.sv",
    "build/eco/src/rtl/top/line_slice.sv",
    "build/eco/src/rtl/top/nene_ctrl.sv",
    "build/eco/src/rtl/top/ol_regs.sv",
    "build/eco/src/rtl/top/readout.sv",
    "build/eco/src/rtl/top/regfile.sv",
    "build/eco/src/rtl/top/sequencer.sv",
    "build/eco/src/rtl/top/nene_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nene_rx_tb",
    "files": [
      "build/eco/src/tb/nrx_model_pkg.sv",
      "build/eco/src/tb/tb_channel_pkg.sv",
      "build/eco/src/tb/tb_loop_pkg.sv",
      "build/eco/src/tb/tb_line_pkg.sv",
      "build/eco/src/tb/tb_axi_agent.sv",
      "build/eco/src/tb/nene_rx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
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
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "rx_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/nene_rx.func.sdc"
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
