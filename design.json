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
    "rtl/egress_framer.sv",
    "rtl/local_ingress.sv",
    "rtl/reorder_buffer.sv",
    "rtl/deadline_scheduler.sv",
    "rtl/deodar_uls.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_in", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_in_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_half_n", "active": "low", "sync": false},
    {"port": "rst_qtr_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/deodar_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_north_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
