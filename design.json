{
  "top": "pushkar_tdb",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sine_table.sv",
    "rtl/popcount.sv",
    "rtl/sector_select.sv",
    "rtl/stave_writer.sv",
    "rtl/stave_bank.sv",
    "rtl/crossbar.sv",
    "rtl/steering_table.sv",
    "rtl/lane_sequencer.sv",
    "rtl/mac_lane.sv",
    "rtl/lane_merge.sv",
    "rtl/filter_state.sv",
    "rtl/separation_filter.sv",
    "rtl/beam_fifo.sv",
    "rtl/beam_output.sv",
    "rtl/transmit_scheduler.sv",
    "rtl/reg_port.sv",
    "rtl/ring_node.sv",
    "rtl/core_regs.sv",
    "rtl/rx_regs.sv",
    "rtl/pushkar_tdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "rx_clk",
      "period_ns": 78.125,
      "target_ns": 78.125
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pushkar_tdb_tb",
    "files": [
      "tb/pushkar_tdb_model.sv",
      "tb/pushkar_tdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +lanes=4",
      "+test=scheduler +lanes=4",
      "+test=resets +lanes=4",
      "+test=rx_resets +lanes=4",
      "+test=ring_resets +lanes=4",
      "+test=backpressure +lanes=4",
      "+test=swaths +lanes=4",
      "+test=ring +lanes=4",
      "+test=backpressure +seed=3 +lanes=4",
      "+test=ring_timeout +lanes=4",
      "+test=ring_timeout +seed=2 +lanes=4",
      "+test=full_rate +lanes=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pushkar_tdb_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Real-Time Hardware-Based Scheduler For Next-Generation Optical Burst Switches"
    ]
  }
}
