{
  "top": "crowley",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_inv.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_reset.sv",
    "rtl/bclk_out.sv",
    "rtl/pkt_capture.sv",
    "rtl/pkt_fifo.sv",
    "rtl/pkt_assembler.sv",
    "rtl/depacketizer.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/bclk_gen.sv",
    "rtl/tdm_serializer.sv",
    "rtl/sram_bank.sv",
    "rtl/mbist_controller.sv",
    "rtl/coef_loader.sv",
    "rtl/seq_divider.sv",
    "rtl/rate_estimator.sv",
    "rtl/coef_generator.sv",
    "rtl/mac_lane.sv",
    "rtl/frame_scheduler.sv",
    "rtl/frame_buffer.sv",
    "rtl/crowley_core.sv",
    "rtl/crowley.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pkt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "aud_clk",
      "period_ns": 40.69,
      "target_ns": 40.69
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "crowley_tb",
    "files": [
      "tb/crowley_tb_pkg.sv",
      "tb/crowley_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bch",
      "+test=stretch",
      "+test=mirror",
      "+test=tracking",
      "+test=format",
      "+test=spi",
      "+test=resets",
      "+test=mbist",
      "+test=nocoef",
      "+test=stretch16"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
