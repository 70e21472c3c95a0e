{
  "top": "rtf_top",
  "files": [
    "rtl/rtf_pkg.sv",
    "rtl/common/rtf_clock_gate.sv",
    "rtl/common/rtf_commit_sync.sv",
    "rtl/common/rtf_reset_sync.sv",
    "rtl/common/rtf_ring_node.sv",
    "rtl/common/rtf_sync.sv",
    "rtl/tile/rtf_border.sv",
    "rtl/tile/rtf_cell.sv",
    "rtl/tile/rtf_local_max.sv",
    "rtl/tile/rtf_peak_readout.sv",
    "rtl/tile/rtf_result_hop.sv",
    "rtl/tile/rtf_row_stage.sv",
    "rtl/tile/rtf_tile.sv",
    "rtl/tile/rtf_tile_config.sv",
    "rtl/top/rtf_event_control.sv",
    "rtl/top/rtf_interpolator.sv",
    "rtl/top/rtf_lane.sv",
    "rtl/top/rtf_lane_fill.sv",
    "rtl/top/rtf_lane_reader.sv",
    "rtl/top/rtf_offset_divider.sv",
    "rtl/top/rtf_peak_collector.sv",
    "rtl/top/rtf_probe_monitor.sv",
    "rtl/top/rtf_reset_tree.sv",
    "rtl/top/rtf_result_receiver.sv",
    "rtl/top/rtf_ring_pass.sv",
    "rtl/top/rtf_ring_return.sv",
    "rtl/top/rtf_sram_256x32.sv",
    "rtl/top/rtf_stub_feeder.sv",
    "rtl/top/rtf_switch_column.sv",
    "rtl/top/rtf_switch_queue.sv",
    "rtl/top/rtf_top.sv",
    "rtl/top/rtf_top_config.sv",
    "rtl/top/rtf_top_counters.sv",
    "rtl/top/rtf_track_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtf_top_tb",
    "files": [
      "tests/rtf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sorted",
      "+test=quarters",
      "+test=stalls +seed=1",
      "+test=corners",
      "+test=limits",
      "+test=commits +seed=1",
      "+test=poweron +seed=1",
      "+test=core_reset +seed=1",
      "+test=ring_reset +seed=1",
      "+test=banks +seed=1",
      "+test=resets +seed=1 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtf_model.py",
  "macros": [
    "fakeram7_256x32",
    "rtf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtf_top/config.mk",
    "sdc": [
      "constraints/rtf_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}