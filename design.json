{
  "top": "utx",
  "files": [
    "rtl/utx_pkg.sv",
    "rtl/utx_sync.sv",
    "rtl/utx_reset_sync.sv",
    "rtl/utx_clock_gate.sv",
    "rtl/utx_async_fifo.sv",
    "rtl/utx_handshake.sv",
    "rtl/utx_sram_512x32.sv",
    "rtl/utx_sram_256x32.sv",
    "rtl/utx_axis_ingress.sv",
    "rtl/utx_queue_manager.sv",
    "rtl/utx_ring_node.sv",
    "rtl/utx_plan_fifo.sv",
    "rtl/utx_grant_scheduler.sv",
    "rtl/utx_frame_reader.sv",
    "rtl/utx_mac_framer.sv",
    "rtl/utx_pcs.sv",
    "rtl/utx_fec.sv",
    "rtl/utx_burst_framer.sv",
    "rtl/utx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_line", "period_ns": 12.8, "target_ns": 12.8},
    {"port": "clk_client", "period_ns": 12.0, "target_ns": 12.0},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_line_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_client_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "utx_tb",
    "files": ["tb/utx_tb_pkg.sv", "tb/utx_tb_line_monitor.sv", "tb/utx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_line",
      "+test=reset_client",
      "+test=reset_ring",
      "+test=grants",
      "+test=start_edges",
      "+test=drops",
      "+test=codewords",
      "+test=ring",
      "+test=fit_edges",
      "+test=resets_alone",
      "+test=drops +seed=15"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/utx_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/utx_func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
