{
  "top": "einbeck",
  "files": [
    "rtl/einbeck_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/cdc_fifo.sv",
    "rtl/bank_column.sv",
    "rtl/clk_rst.sv",
    "rtl/fetch.sv",
    "rtl/fetch_stream.sv",
    "rtl/fetch_window.sv",
    "rtl/line_reader.sv",
    "rtl/line_store.sv",
    "rtl/mbist.sv",
    "rtl/median.sv",
    "rtl/median_exchange.sv",
    "rtl/median_select.sv",
    "rtl/median_sort.sv",
    "rtl/out_fmt.sv",
    "rtl/spi_regs.sv",
    "rtl/spi_slave.sv",
    "rtl/vector_distance.sv",
    "rtl/vector_unit.sv",
    "rtl/vid_in.sv",
    "rtl/einbeck_core.sv",
    "rtl/einbeck.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "vid_clk_i",
      "period_ns": 18.518,
      "target_ns": 18.518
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
    "top": "einbeck_tb",
    "files": [
      "tb/einbeck_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passthrough",
      "+test=idle",
      "+test=conflict",
      "+test=pan",
      "+test=edges",
      "+test=reset_core",
      "+test=reset_video,reset_cut",
      "+test=reset_spi",
      "+test=bist,reset_held",
      "+test=clock_stop",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/einbeck_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}