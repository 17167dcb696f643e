{
  "top": "beas_rre",
  "files": [
    "build/revc1/src/rtl/rre_clock_gate.sv",
    "build/revc1/src/rtl/rre_sync.sv",
    "build/revc1/src/rtl/rre_reset_sync.sv",
    "build/revc1/src/rtl/rre_sram.sv",
    "build/revc1/src/rtl/rre_axis_slice.sv",
    "build/revc1/src/rtl/rre_cir_fifo.sv",
    "build/revc1/src/rtl/rre_ingest.sv",
    "build/revc1/src/rtl/rre_store.sv",
    "build/revc1/src/rtl/rre_lane.sv",
    "build/revc1/src/rtl/rre_tap_fetch.sv",
    "build/revc1/src/rtl/rre_peak.sv",
    "build/revc1/src/rtl/rre_timestamp.sv",
    "build/revc1/src/rtl/rre_record_fifo.sv",
    "build/revc1/src/rtl/rre_sequencer.sv",
    "build/revc1/src/rtl/rre_regs.sv",
    "build/revc1/src/rtl/beas_rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.019,
      "target_ns": 12.019
    },
    {
      "port": "clk_cfg",
      "period_ns": 24.038,
      "target_ns": 24.038
    },
    {
      "port": "clk_rx",
      "period_ns": 16.026,
      "target_ns": 16.026
    },
    {
      "port": "clk_fab",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_beas_rre",
    "files": [
      "build/revc1/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "build/revc1/src/tb/tb_stream_check.sv",
      "build/revc1/src/tb/tb_beas_rre.sv"
    ],
    "inc": [],
    "data": [
      "eco/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=review",
      "+test=framing",
      "+test=rst_rx",
      "+test=rst_core",
      "+test=rst_cfg",
      "+test=rst_fab",
      "+test=fast",
      "+test=backpressure",
      "+test=regs",
      "+test=passthrough",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rre_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/f83/settings.tcl",
    "sdc": [
      "constraints/f83/beas_rre_func.sdc"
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
