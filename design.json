{
  "top": "mapusa_htg",
  "files": [
    "rtl/htg_pkg.sv",
    "rtl/htg_align_deskew.sv",
    "rtl/htg_analysis.sv",
    "rtl/htg_bin_counter.sv",
    "rtl/htg_clock_gate.sv",
    "rtl/htg_elastic_buffer.sv",
    "rtl/htg_front.sv",
    "rtl/htg_front_counter.sv",
    "rtl/htg_hist_mapper.sv",
    "rtl/htg_histogram.sv",
    "rtl/htg_lane_lock.sv",
    "rtl/htg_lane_receive.sv",
    "rtl/htg_match_popcount.sv",
    "rtl/htg_matcher.sv",
    "rtl/htg_output_stage.sv",
    "rtl/htg_ram_128x64.sv",
    "rtl/htg_ram_256x32.sv",
    "rtl/htg_ram_64x64.sv",
    "rtl/htg_regs.sv",
    "rtl/htg_regs_word.sv",
    "rtl/htg_release_control.sv",
    "rtl/htg_reset_sync.sv",
    "rtl/htg_ring.sv",
    "rtl/htg_scan.sv",
    "rtl/htg_sync.sv",
    "rtl/htg_timestamp.sv",
    "rtl/htg_trigger.sv",
    "rtl/mapusa_htg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9411,
      "target_ns": 0.9411
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.9996,
      "target_ns": 1.9996
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.9996,
      "target_ns": 1.9996
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.9996,
      "target_ns": 1.9996
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.9996,
      "target_ns": 1.9996
    },
    {
      "port": "ring_clk",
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "htg_tb",
    "files": [
      "model/htg_ref_matcher.sv",
      "model/htg_ref_histogram.sv",
      "model/htg_ref_analysis.sv",
      "tb/htg_tb_source.sv",
      "tb/htg_tb_lane_tx.sv",
      "tb/htg_tb_ready.sv",
      "tb/htg_tb_clock_gate_cell.sv",
      "tb/htg_tb_inverter_cell.sv",
      "tb/htg_tb_and_or_cell.sv",
      "tb/htg_tb_ring_host.sv",
      "tb/htg_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_fast",
      "+test=resets",
      "+test=reset_random",
      "+test=align",
      "+test=errors",
      "+test=backpressure",
      "+test=histogram",
      "+test=matcher",
      "+test=ring",
      "+test=test_mode",
      "+test=lock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mapusa_htg/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
