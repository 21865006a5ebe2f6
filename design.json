{
  "top": "deodar_uls",
  "files": [
    "rtl/deodar_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_generator.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/south_ingress.sv",
    "rtl/bypass_buffer.sv",
    "rtl/section_aligner.sv",
    "rtl/north_output_register.sv",
    "rtl/egress_framer.sv",
    "rtl/local_beat_buffer.sv",
    "rtl/local_ingress.sv",
    "rtl/block_free_list.sv",
    "rtl/reorder_buffer.sv",
    "rtl/command_fifo.sv",
    "rtl/descriptor_store.sv",
    "rtl/queue_head.sv",
    "rtl/smallest_key_select.sv",
    "rtl/urgency_ranking_tree.sv",
    "rtl/deadline_scheduler.sv",
    "rtl/deodar_uls.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_in",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_in_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_half_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_qtr_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deodar_uls_tb",
    "files": [
      "tb/axis_checker.sv",
      "tb/deodar_uls_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=cut_through +then=port_pick,port_reset,port_refill,port_gap,port_latency",
      "+test=deadlines +then=port_owed_walk",
      "+test=stalls +then=port_walks",
      "+test=errors +then=port_room,port_half_reset,port_time_step",
      "+test=symbol +then=port_walk_handover",
      "+test=one_beat +then=port_pause",
      "+test=ring +then=ring_reset",
      "+test=dividers +then=reset_hold",
      "+test=resets_alone +then=port_discard",
      "+test=resets_together +then=port_hidden",
      "+test=reset_phases +then=port_late_end,port_dropped_symbol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/deodar_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_north_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
