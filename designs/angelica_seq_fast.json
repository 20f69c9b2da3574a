{
  "top": "angelica_seq",
  "files": [
    "rtl/seq_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_invert.sv",
    "rtl/scan_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/sram_512x64.sv",
    "rtl/async_fifo.sv",
    "rtl/spi_slave.sv",
    "rtl/spi_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/stream_ctrl.sv",
    "rtl/seq_ctrl.sv",
    "rtl/mem_port.sv",
    "rtl/gain_offset.sv",
    "rtl/wave_engine.sv",
    "rtl/pattern_engine.sv",
    "rtl/realign.sv",
    "rtl/trigger_unit.sv",
    "rtl/stream_hub.sv",
    "rtl/edge_out.sv",
    "rtl/seq_core.sv",
    "rtl/angelica_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.5106,
      "target_ns": 7.7369
    },
    {
      "port": "clk_sample",
      "period_ns": 10.0,
      "target_ns": 9.0909
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "angelica_seq_tb",
    "files": [
      "tb/seq_model.sv",
      "tb/spi_master.sv",
      "tb/angelica_seq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=triggers +seed=2",
      "+test=dividers +seed=3",
      "+test=registers +seed=4",
      "+test=traffic +seed=5",
      "+test=chip_reset +seed=6",
      "+test=stream_reset +seed=7",
      "+test=start_state +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=errors +seed=9",
      "+test=review +seed=10",
      "+test=frames +seed=11",
      "+test=stream_reset +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/seq_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/angelica_seq_fast/setup.tcl",
    "sdc": [
      "constraints/func_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}