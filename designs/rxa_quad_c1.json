{
  "top": "rxa_quad",
  "files": [
    "build/c1/source/rtl/common/rxa_clock_gate.v",
    "build/c1/source/rtl/common/rxa_ram_64x64.v",
    "build/c1/source/rtl/common/rxa_reset_sync.v",
    "build/c1/source/rtl/common/rxa_sync.v",
    "build/c1/source/rtl/quad/rxa_fifo_read.v",
    "build/c1/source/rtl/quad/rxa_hunt_encode.v",
    "build/c1/source/rtl/quad/rxa_hunter.v",
    "build/c1/source/rtl/quad/rxa_lane_fifo.v",
    "build/c1/source/rtl/quad/rxa_lane_rx.v",
    "build/c1/source/rtl/quad/rxa_quad_read.v",
    "build/c1/source/rtl/quad/rxa_quad_reset.v",
    "build/c1/source/rtl/quad/rxa_quad_settings.v",
    "build/c1/source/rtl/quad/rxa_quad_status.v",
    "build/c1/source/rtl/quad/rxa_quad.v"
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
      "build/c1/source/rtl/top/rxa_cfg_parser.v",
      "build/c1/source/rtl/top/rxa_cfg_counter.v",
      "build/c1/source/rtl/top/rxa_cfg_regs.v",
      "build/c1/source/rtl/top/rxa_cfg_unit.v",
      "build/c1/source/rtl/top/rxa_buffer.v",
      "build/c1/source/rtl/top/rxa_flit_queue.v",
      "build/c1/source/rtl/top/rxa_flit_read.v",
      "build/c1/source/rtl/top/rxa_flit_slots.v",
      "build/c1/source/rtl/top/rxa_reassembly.v",
      "build/c1/source/rtl/top/rxa_stage.v",
      "build/c1/source/rtl/top/rxa_xbar.v",
      "build/c1/source/rtl/top/rxa_flit_path.v",
      "build/c1/source/rtl/top/rxa_link_ctrl.v",
      "build/c1/source/rtl/top/margay_rxa.v",
      "build/c1/source/model/rxa_model.sv",
      "build/c1/source/tb/rxa_tb_env.sv",
      "build/c1/source/tb/rxa_tb_if.sv",
      "build/c1/source/tb/rxa_tb_watch_if.sv",
      "build/c1/source/tb/rxa_tb_checker.sv",
      "build/c1/source/tb/margay_rxa_tb.sv"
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
      "+test=idle",
      "+test=respin"
    ],
    "instance": "dut.u_quad0"
  },
  "spec": "doc/plan.rst",
  "model": "build/c1/source/model/rxa_model.sv",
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
