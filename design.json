{
  "top": "ilkn_switch",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/port/port_bist.sv",
    "rtl/port/port_buffer.sv",
    "rtl/port/port_cal.sv",
    "rtl/port/port_cfg.sv",
    "rtl/port/port_read_engine.sv",
    "rtl/port/port_remap.sv",
    "rtl/port/port_rx.sv",
    "rtl/port/port_tx.sv",
    "rtl/port/port_voq.sv",
    "rtl/port/ilkn_port.sv",
    "rtl/top/fc_rx_calendar.sv",
    "rtl/top/fc_tx_calendar.sv",
    "rtl/top/switch_ahb.sv",
    "rtl/top/switch_arbiter.sv",
    "rtl/top/switch_cfg_bridge_core.sv",
    "rtl/top/switch_cfg_bridge_fabric.sv",
    "rtl/top/switch_fc_map.sv",
    "rtl/top/switch_reset.sv",
    "rtl/top/switch_table_bist.sv",
    "rtl/top/switch_xbar.sv",
    "rtl/top/ilkn_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ilkn_switch_tb",
    "files": [
      "model/ilkn_model_pkg.sv",
      "tb/ilkn_switch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=latency",
      "+test=random",
      "+test=short",
      "+test=malformed",
      "+test=flowctl",
      "+test=config",
      "+test=resets",
      "+test=bist +mem_fault=u_port2.u_bank1_slice3:stuck0:37:12 +mem_fault2=u_fc_table5:alias:100:20 +mem_fault_end_ns=9000 +bist_expect=420",
      "+test=starve",
      "+test=rate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": [
    "model/ilkn_model_pkg.sv"
  ],
  "macros": [
    "ilkn_port",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ilkn_switch/setup.tcl",
    "sdc": [
      "constraints/ilkn_switch/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
