{
  "top": "hre_chip",
  "files": [
    "rtl/hre_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/shift_hold.sv",
    "rtl/scan_out_mux.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_1024x16.sv",
    "rtl/hre_clock_root.sv",
    "rtl/spi_slave.sv",
    "rtl/hre_registers.sv",
    "rtl/mbist_sequencer.sv",
    "rtl/cam_fifo.sv",
    "rtl/cam_receiver.sv",
    "rtl/correction.sv",
    "rtl/projection_lane.sv",
    "rtl/projection.sv",
    "rtl/class_mac.sv",
    "rtl/class_scorer.sv",
    "rtl/label_fifo.sv",
    "rtl/object_free_list.sv",
    "rtl/object_merge.sv",
    "rtl/encoder_decoder.sv",
    "rtl/valve_scheduler.sv",
    "rtl/hre_core.sv",
    "rtl/hre_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "cam_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hre_tb",
    "files": [
      "tb/hre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=spi",
      "+test=resets",
      "+test=bist",
      "+test=correction",
      "+test=recipe",
      "+test=objects",
      "+test=encoder",
      "+test=valve_phase",
      "+test=scenes",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/hre_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hre_chip_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
