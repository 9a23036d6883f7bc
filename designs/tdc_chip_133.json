{
  "top": "tdc_chip",
  "files": [
    "rtl/acquisition_control.v",
    "rtl/calibration_engine.v",
    "rtl/cdc_fifo.v",
    "rtl/channel_frontend.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/correction_pipeline.v",
    "rtl/ddr_input.v",
    "rtl/ddr_output.v",
    "rtl/event_arbiter.v",
    "rtl/event_fifo.v",
    "rtl/histogram_bank.v",
    "rtl/link_rx.v",
    "rtl/link_tx.v",
    "rtl/pad_input.v",
    "rtl/pad_output_16ma.v",
    "rtl/pad_output_30ma.v",
    "rtl/pad_supply_iovdd.v",
    "rtl/pad_supply_iovss.v",
    "rtl/pad_supply_vdd.v",
    "rtl/pad_supply_vss.v",
    "rtl/register_file.v",
    "rtl/reset_synchronizer.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_512x16.v",
    "rtl/sram_2p_512x16.v",
    "rtl/synchronizer.v",
    "rtl/tdc_chip.v",
    "rtl/tdc_core.v",
    "rtl/tdc_line.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "dl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tdc_chip_bench",
    "files": [
      "model/tdc_reference_pkg.sv",
      "tb/tdc_chip_bench.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=calibration",
      "+test=link",
      "+test=resets",
      "+test=crossing",
      "+test=line_fast",
      "+test=line_slow",
      "+test=correction",
      "+test=histogram",
      "+test=uplink +link_ppm=0",
      "+test=control"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdc_reference_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
