{
  "top": "nfa_cluster",
  "files": [
    "rtl/nfa_pkg.sv",
    "rtl/nfa_clock_gate.sv",
    "rtl/nfa_match_ram.sv",
    "rtl/nfa_report_ram.sv",
    "rtl/nfa_tile_config.sv",
    "rtl/nfa_global_select.sv",
    "rtl/nfa_state_array.sv",
    "rtl/nfa_counter.sv",
    "rtl/nfa_boolean.sv",
    "rtl/nfa_hit_fifo.sv",
    "rtl/nfa_report_encoder.sv",
    "rtl/nfa_report_queue.sv",
    "rtl/nfa_tile.sv",
    "rtl/nfa_sync.sv",
    "rtl/nfa_reset_sync.sv",
    "rtl/nfa_stream_serializer.sv",
    "rtl/nfa_tile_feed.sv",
    "rtl/nfa_stream_control.sv",
    "rtl/nfa_tile_control.sv",
    "rtl/nfa_rx_buffer.sv",
    "rtl/nfa_report_merger.sv",
    "rtl/nfa_apb_slave.sv",
    "rtl/nfa_config_engine.sv",
    "rtl/nfa_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low"}],
  "bench": {
    "top": "nfa_cluster_tb",
    "files": ["tb/nfa_cluster_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=elements", "+test=reload", "+test=match_ram", "+test=backpressure", "+test=report_rate", "+test=core_reset", "+test=apb_reset", "+test=core_clock_stop", "+test=reset_between_edges", "+test=config_errors", "+test=flows"]
  },
  "spec": "doc/plan.rst",
  "model": "model/nfa_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28", "nfa_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/nfa_cluster/config.mk", "sdc": ["constraints/nfa_cluster.func.sdc"]},
  "goal": {"figure": "bench_stream_bytes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Demystifying Automata Processing: GPUs, FPGAs or Micron's AP?"]}
}
