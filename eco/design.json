{
  "top": "pushkar_tdb",
  "files": [
    "build/reserved_eco/src/rtl/sync_bit.sv",
    "build/reserved_eco/src/rtl/reset_sync.sv",
    "build/reserved_eco/src/rtl/clock_gate.sv",
    "build/reserved_eco/src/rtl/sine_table.sv",
    "build/reserved_eco/src/rtl/popcount.sv",
    "build/reserved_eco/src/rtl/sector_select.sv",
    "build/reserved_eco/src/rtl/stave_writer.sv",
    "build/reserved_eco/src/rtl/stave_bank.sv",
    "build/reserved_eco/src/rtl/crossbar.sv",
    "build/reserved_eco/src/rtl/steering_table.sv",
    "build/reserved_eco/src/rtl/lane_sequencer.sv",
    "build/reserved_eco/src/rtl/mac_lane.sv",
    "build/reserved_eco/src/rtl/lane_merge.sv",
    "build/reserved_eco/src/rtl/filter_state.sv",
    "build/reserved_eco/src/rtl/separation_filter.sv",
    "build/reserved_eco/src/rtl/beam_fifo.sv",
    "build/reserved_eco/src/rtl/beam_output.sv",
    "build/reserved_eco/src/rtl/transmit_scheduler.sv",
    "build/reserved_eco/src/rtl/reg_port.sv",
    "build/reserved_eco/src/rtl/ring_node.sv",
    "build/reserved_eco/src/rtl/core_regs.sv",
    "build/reserved_eco/src/rtl/rx_regs.sv",
    "build/reserved_eco/src/rtl/pushkar_tdb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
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
      "build/reserved_eco/src/tb/pushkar_tdb_model.sv",
      "build/reserved_eco/src/tb/pushkar_tdb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=scheduler",
      "+test=resets",
      "+test=rx_resets",
      "+test=ring_resets",
      "+test=backpressure",
      "+test=swaths",
      "+test=ring",
      "+test=scheduler +seed=2",
      "+test=backpressure +seed=3",
      "+test=ring_timeout",
      "+test=ring_timeout +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/reserved_eco/src/tb/pushkar_tdb_model.sv",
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
