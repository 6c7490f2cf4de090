{
  "top": "jbe_chip",
  "files": [
    "rtl/jbe_async_fifo.sv",
    "rtl/jbe_byte_fifo.sv",
    "rtl/jbe_byte_out.sv",
    "rtl/jbe_chip.sv",
    "rtl/jbe_clk_div2.sv",
    "rtl/jbe_clk_mux.sv",
    "rtl/jbe_coder.sv",
    "rtl/jbe_core.sv",
    "rtl/jbe_ctx_former.sv",
    "rtl/jbe_dec_fifo.sv",
    "rtl/jbe_lane.sv",
    "rtl/jbe_lane_bist.sv",
    "rtl/jbe_lane_feed.sv",
    "rtl/jbe_mq_code.sv",
    "rtl/jbe_mq_interval.sv",
    "rtl/jbe_pix_in.sv",
    "rtl/jbe_prefix_adder.sv",
    "rtl/jbe_qe_table.sv",
    "rtl/jbe_regs.sv",
    "rtl/jbe_reset_ctrl.sv",
    "rtl/jbe_row_store.sv",
    "rtl/jbe_scan_mux.sv",
    "rtl/jbe_spi_slave.sv",
    "rtl/jbe_sram_check.sv",
    "rtl/jbe_sram_row.sv",
    "rtl/jbe_sram_state.sv",
    "rtl/jbe_state_forward.sv",
    "rtl/jbe_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "pix_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jbe_tb",
    "files": [
      "tb/jbe_tb_faults.sv",
      "tb/jbe_tb_spi_host.sv",
      "tb/jbe_tb_pixel_source.sv",
      "tb/jbe_tb_byte_sink.sv",
      "tb/jbe_tb_mq_decoder.sv",
      "tb/jbe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=pages",
      "+test=hazards",
      "+test=carry",
      "+test=widths",
      "+test=boundary",
      "+test=stall",
      "+test=resets",
      "+test=bist",
      "+test=spi"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/jbe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jbe_chip.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
