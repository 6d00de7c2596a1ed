{
  "top": "txs",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/lib_sync.sv",
    "rtl/lib_reset_sync.sv",
    "rtl/lib_port_reset.sv",
    "rtl/lib_clock_gate.sv",
    "rtl/lane_ingest.sv",
    "rtl/lane_gain_config.sv",
    "rtl/lane_section.sv",
    "rtl/lane_booth_mul.sv",
    "rtl/lane_gain.sv",
    "rtl/lane_bfp.sv",
    "rtl/lane_packer.sv",
    "rtl/lane_wq.sv",
    "rtl/lane_bank_port.sv",
    "rtl/txs_lane.sv",
    "rtl/lib_bank_ram.sv",
    "rtl/lib_schedule_ram.sv",
    "rtl/lib_fifo_ram.sv",
    "rtl/top_write_stage.sv",
    "rtl/top_bank_tracker.sv",
    "rtl/top_strobe_queue.sv",
    "rtl/top_sequencer.sv",
    "rtl/top_read_loop.sv",
    "rtl/top_read_mux.sv",
    "rtl/top_frame_builder.sv",
    "rtl/top_credit.sv",
    "rtl/top_core.sv",
    "rtl/top_egress_pointer_sync.sv",
    "rtl/top_egress_length_queue.sv",
    "rtl/top_egress_reader.sv",
    "rtl/top_egress_port.sv",
    "rtl/top_egress.sv",
    "rtl/top_config_commit_check.sv",
    "rtl/top_config_decoder.sv",
    "rtl/top_config_registers.sv",
    "rtl/top_config.sv",
    "rtl/txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "lane0_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane1_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane2_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane3_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane4_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane5_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane6_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "lane7_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "eth_clk",
      "period_ns": 3.103,
      "target_ns": 3.103
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "eth_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txs_tb",
    "files": [
      "tb/txs_tb_pkg.sv",
      "tb/txs_tb_lane_source.sv",
      "tb/txs_tb_mac_sink.sv",
      "tb/txs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=reset_phases",
      "+test=config",
      "+test=mtu",
      "+test=tlast",
      "+test=backpressure",
      "+test=review",
      "+test=downlink",
      "+test=vectors",
      "+test=vectors_gaps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/txs_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "txs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/txs.mk",
    "sdc": [
      "flow/sdc/txs_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
