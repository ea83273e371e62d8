{
  "top": "lacebark_cce",
  "files": [
    "rtl/cce_sync.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_sram_64x256.sv",
    "rtl/cce_sram_256x256.sv",
    "rtl/cce_rx_lane.sv",
    "rtl/cce_rx_window.sv",
    "rtl/cce_rx_deskew.sv",
    "rtl/cce_rx_fifo.sv",
    "rtl/cce_sensor_port.sv",
    "rtl/cce_frame_ctrl.sv",
    "rtl/cce_column_correction.sv",
    "rtl/cce_sort8.sv",
    "rtl/cce_sort16.sv",
    "rtl/cce_divider.sv",
    "rtl/cce_segment_stat.sv",
    "rtl/cce_output.sv",
    "rtl/cce_row_banding.sv",
    "rtl/cce_apb_slave.sv",
    "rtl/cce_regfile.sv",
    "rtl/lacebark_cce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 0.9999,
      "target_ns": 0.9999
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lacebark_cce_tb",
    "files": [
      "tb/lacebark_cce_ref_pkg.sv",
      "tb/lacebark_cce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1fs",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=overrun +seed=3",
      "+test=skew +seed=4",
      "+test=sync_errors",
      "+test=pixels",
      "+test=apb +seed=7",
      "+test=reset_rx +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_apb +seed=10",
      "+test=reset_all +seed=11",
      "+test=ppm +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cce_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/lacebark_cce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_latency_cycles",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}