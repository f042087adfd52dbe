{
  "top": "osux_port",
  "files": [
    "rtl/common/osux_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux2.sv",
    "rtl/common/clock_or2.sv",
    "rtl/common/pulse_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/port/cdc_fifo.sv",
    "rtl/port/eg_frame.sv",
    "rtl/port/eg_unpack.sv",
    "rtl/port/event_sync.sv",
    "rtl/port/header_crc_tree.sv",
    "rtl/port/ig_frame.sv",
    "rtl/port/ig_pack.sv",
    "rtl/port/osux_port.sv",
    "rtl/port/port_resets.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "port_clk",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osux_tb",
    "files": [
      "rtl/top/apb_bridge.sv",
      "rtl/top/apb_regs.sv",
      "rtl/top/buffer_bank.sv",
      "rtl/top/cal_sched.sv",
      "rtl/top/core_regs.sv",
      "rtl/top/link_arb.sv",
      "rtl/top/lookup.sv",
      "rtl/top/mux_enable_sync.sv",
      "rtl/top/osux_top.sv",
      "rtl/top/port_clk_mux.sv",
      "rtl/top/port_in.sv",
      "rtl/top/port_out.sv",
      "rtl/top/queue_engine.sv",
      "rtl/top/queue_mgr.sv",
      "rtl/top/read_arb.sv",
      "rtl/top/read_xbar.sv",
      "rtl/top/slot_alloc.sv",
      "rtl/top/sram_1p_256x32.sv",
      "rtl/top/sram_2p_128x64.sv",
      "rtl/top/write_arb.sv",
      "rtl/top/write_xbar.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeram7_256x32.sv",
      "tb/osux_ref_pkg.sv",
      "tb/osux_tb_pkg.sv",
      "tb/osux_line_agent.sv",
      "tb/osux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=throttle",
      "+test=reset_alone",
      "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=rate_switch"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/osux_ref_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/osux_port_otu4.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}