{
  "top": "rxa_quad",
  "files": [
    "rtl/common/rxa_clock_gate.v",
    "rtl/common/rxa_ram_64x64.v",
    "rtl/common/rxa_reset_sync.v",
    "rtl/common/rxa_sync.v",
    "rtl/quad/rxa_fifo_read.v",
    "rtl/quad/rxa_hunt_encode.v",
    "rtl/quad/rxa_hunter.v",
    "rtl/quad/rxa_lane_fifo.v",
    "rtl/quad/rxa_lane_rx.v",
    "rtl/quad/rxa_quad_read.v",
    "rtl/quad/rxa_quad_reset.v",
    "rtl/quad/rxa_quad_settings.v",
    "rtl/quad/rxa_quad_status.v",
    "rtl/quad/rxa_quad.v"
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
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "margay_rxa_tb",
    "files": [
      "rtl/top/rxa_cfg_parser.v",
      "rtl/top/rxa_cfg_counter.v",
      "rtl/top/rxa_cfg_regs.v",
      "rtl/top/rxa_cfg_unit.v",
      "rtl/top/rxa_buffer.v",
      "rtl/top/rxa_flit_queue.v",
      "rtl/top/rxa_flit_read.v",
      "rtl/top/rxa_flit_slots.v",
      "rtl/top/rxa_reassembly.v",
      "rtl/top/rxa_stage.v",
      "rtl/top/rxa_xbar.v",
      "rtl/top/rxa_flit_path.v",
      "rtl/top/rxa_link_ctrl.v",
      "rtl/top/margay_rxa.v",
      "model/rxa_model.sv",
      "tb/rxa_tb_env.sv",
      "tb/rxa_tb_if.sv",
      "tb/rxa_tb_watch_if.sv",
      "tb/rxa_tb_checker.sv",
      "tb/margay_rxa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=throughput",
      "+test=lock",
      "+test=ppm",
      "+test=errors",
      "+test=resets",
      "+test=config",
      "+test=backpressure",
      "+test=flush",
      "+test=idle"
    ],
    "instance": "dut.u_quad0"
  },
  "spec": "doc/plan.rst",
  "model": "model/rxa_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxa_quad/setup.tcl",
    "sdc": [
      "constraints/rxa_quad.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
