{
  "top": "osux_top",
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
    "rtl/port/port_resets.sv",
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
    "rtl/top/write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "otu4_clk_0",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "otu4_clk_1",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "otu4_clk_2",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "otu4_clk_3",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "otu4_clk_4",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "otu4_clk_5",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "otu4_clk_6",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "otu4_clk_7",
      "period_ns": 1.1448,
      "target_ns": 1.1448
    },
    {
      "port": "otu2_clk_0",
      "period_ns": 11.953,
      "target_ns": 11.953
    },
    {
      "port": "otu2_clk_1",
      "period_ns": 11.953,
      "target_ns": 11.953
    },
    {
      "port": "otu2_clk_2",
      "period_ns": 11.953,
      "target_ns": 11.953
    },
    {
      "port": "otu2_clk_3",
      "period_ns": 11.953,
      "target_ns": 11.953
    },
    {
      "port": "otu2_clk_4",
      "period_ns": 11.953,
      "target_ns": 11.953
    },
    {
      "port": "otu2_clk_5",
      "period_ns": 11.953,
      "target_ns": 11.953
    },
    {
      "port": "otu2_clk_6",
      "period_ns": 11.953,
      "target_ns": 11.953
    },
    {
      "port": "otu2_clk_7",
      "period_ns": 11.953,
      "target_ns": 11.953
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "line_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osux_tb",
    "files": [
      "tb/osux_ref_pkg.sv",
      "tb/osux_tb_pkg.sv",
      "tb/osux_line_agent.sv",
      "tb/osux_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=align",
      "+test=mixed",
      "+test=oversub",
      "+test=throttle",
      "+test=queue +scan_ns=8",
      "+test=reset_alone",
      "+test=reset_min +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_min +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=rate_switch",
      "+test=ingress_rate",
      "+test=read_rate +pattern=same +seed=14"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/osux_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "osux_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/osux_top_otu4.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_cycles_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}