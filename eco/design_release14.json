{
  "top": "mapusa_htg",
  "files": [
    "build/release14/src/rtl/htg_pkg.sv",
    "build/release14/src/rtl/htg_align_deskew.sv",
    "build/release14/src/rtl/htg_analysis.sv",
    "build/release14/src/rtl/htg_bin_counter.sv",
    "build/release14/src/rtl/htg_clock_gate.sv",
    "build/release14/src/rtl/htg_elastic_buffer.sv",
    "build/release14/src/rtl/htg_front.sv",
    "build/release14/src/rtl/htg_front_counter.sv",
    "build/release14/src/rtl/htg_hist_mapper.sv",
    "build/release14/src/rtl/htg_histogram.sv",
    "build/release14/src/rtl/htg_lane_lock.sv",
    "build/release14/src/rtl/htg_lane_receive.sv",
    "build/release14/src/rtl/htg_match_popcount.sv",
    "build/release14/src/rtl/htg_matcher.sv",
    "build/release14/src/rtl/htg_output_stage.sv",
    "build/release14/src/rtl/htg_ram_128x64.sv",
    "build/release14/src/rtl/htg_ram_256x32.sv",
    "build/release14/src/rtl/htg_ram_64x64.sv",
    "build/release14/src/rtl/htg_regs.sv",
    "build/release14/src/rtl/htg_regs_word.sv",
    "build/release14/src/rtl/htg_release_control.sv",
    "build/release14/src/rtl/htg_reset_sync.sv",
    "build/release14/src/rtl/htg_ring.sv",
    "build/release14/src/rtl/htg_scan.sv",
    "build/release14/src/rtl/htg_sync.sv",
    "build/release14/src/rtl/htg_timestamp.sv",
    "build/release14/src/rtl/htg_trigger.sv",
    "build/release14/src/rtl/mapusa_htg.sv"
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
      "build/release14/src/model/htg_ref_matcher.sv",
      "build/release14/src/model/htg_ref_histogram.sv",
      "build/release14/src/model/htg_ref_analysis.sv",
      "build/release14/src/tb/htg_tb_source.sv",
      "build/release14/src/tb/htg_tb_lane_tx.sv",
      "build/release14/src/tb/htg_tb_ready.sv",
      "build/release14/src/tb/htg_tb_clock_gate_cell.sv",
      "build/release14/src/tb/htg_tb_inverter_cell.sv",
      "build/release14/src/tb/htg_tb_and_or_cell.sv",
      "build/release14/src/tb/htg_tb_ring_host.sv",
      "build/release14/src/tb/htg_tb.sv"
    ],
    "inc": [
      "build/release14/src/tb"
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
  "model": "build/release14/src/model/",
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
