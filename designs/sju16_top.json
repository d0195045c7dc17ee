{
  "top": "sju_top",
  "files": [
    "rtl/common/sju_clock_gate.sv",
    "rtl/common/sju_reset_mux.sv",
    "rtl/common/sju_reset_sync.sv",
    "rtl/common/sju_sync.sv",
    "rtl/tile/sju_chunk_queue.sv",
    "rtl/tile/sju_column_stop.sv",
    "rtl/tile/sju_compare_exchange.sv",
    "rtl/tile/sju_fold.sv",
    "rtl/tile/sju_job_table.sv",
    "rtl/tile/sju_leaf_pair.sv",
    "rtl/tile/sju_merge_back.sv",
    "rtl/tile/sju_merge_control.sv",
    "rtl/tile/sju_merge_front.sv",
    "rtl/tile/sju_merge_node.sv",
    "rtl/tile/sju_output_queue.sv",
    "rtl/tile/sju_refill_select.sv",
    "rtl/tile/sju_stream_buffer.sv",
    "rtl/tile/sju_tile.sv",
    "rtl/top/sju_column_base.sv",
    "rtl/top/sju_fetch_entry.sv",
    "rtl/top/sju_fetch_port.sv",
    "rtl/top/sju_fetch_state.sv",
    "rtl/top/sju_gated_bank.sv",
    "rtl/top/sju_gated_reset_bank.sv",
    "rtl/top/sju_job_port.sv",
    "rtl/top/sju_job_sequencer.sv",
    "rtl/top/sju_output_lane.sv",
    "rtl/top/sju_refill_queue.sv",
    "rtl/top/sju_response_intake.sv",
    "rtl/top/sju_ring_node.sv",
    "rtl/top/sju_status_counters.sv",
    "rtl/top/sju_toggle_transfer.sv",
    "rtl/top/sju_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "sju_tb",
    "files": [
      "tb/sju_model_pkg.sv",
      "tb/sju_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=latency",
      "+test=single_stream",
      "+test=random +seed=1",
      "+test=directed",
      "+test=lanes",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_ring_status",
      "+test=reset_both",
      "+test=ring",
      "+test=refill_order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sju_model_pkg.sv",
  "macros": [
    "sju_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/sju_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_elements_per_tile_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "SJU_TILES_PER_COLUMN=4"
  ]
}
