{
  "top": "qfm_top",
  "files": [
    "rtl/qfm_pkg.sv",
    "rtl/qfm_sync.sv",
    "rtl/qfm_reset_sync.sv",
    "rtl/qfm_clock_gate.sv",
    "rtl/qfm_clock_mux.sv",
    "rtl/qfm_rx_capture.sv",
    "rtl/qfm_parse_l2l3.sv",
    "rtl/qfm_parse_quic.sv",
    "rtl/qfm_key_order.sv",
    "rtl/qfm_key_hash.sv",
    "rtl/qfm_rec_fifo.sv",
    "rtl/qfm_port_stats.sv",
    "rtl/qfm_port_config.sv",
    "rtl/qfm_port.sv",
    "rtl/qfm_sram_256x128.sv",
    "rtl/qfm_sram_128x64.sv",
    "rtl/qfm_table_bank.sv",
    "rtl/qfm_arbiter.sv",
    "rtl/qfm_age_scan.sv",
    "rtl/qfm_table_pipe.sv",
    "rtl/qfm_event_fifo.sv",
    "rtl/qfm_regs.sv",
    "rtl/qfm_cfg_bridge.sv",
    "rtl/qfm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "rx_clk1",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "rx_clk2",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "rx_clk3",
      "period_ns": 2.482,
      "target_ns": 2.482
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rx0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qfm_tb",
    "files": [
      "model/qfm_ref_pkg.sv",
      "tb/qfm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=linerate,core_reset",
      "+test=banks",
      "+test=parse,cid",
      "+test=events",
      "+test=aging",
      "+test=rtt,samebucket",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+7",
      "+test=drop_epoch",
      "+test=reset_ack,age_select"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/qfm_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "qfm_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/qfm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
