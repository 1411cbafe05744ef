{
  "top": "dcmp",
  "files": [
    "rtl/dcmp_pkg.sv",
    "rtl/dcmp_clock_gate.sv",
    "rtl/dcmp_reset_sync.sv",
    "rtl/dcmp_rf_128x64.sv",
    "rtl/dcmp_sram_256x32.sv",
    "rtl/dcmp_sram_256x64.sv",
    "rtl/dcmp_slice_in.sv",
    "rtl/dcmp_refill.sv",
    "rtl/dcmp_code_tables.sv",
    "rtl/dcmp_slice_ctrl.sv",
    "rtl/dcmp_bit_aligner.sv",
    "rtl/dcmp_huff_decode.sv",
    "rtl/dcmp_symbol_expand.sv",
    "rtl/dcmp_row_fifo.sv",
    "rtl/dcmp_med_predict.sv",
    "rtl/dcmp_lane.sv",
    "rtl/dcmp_slice_out.sv",
    "rtl/dcmp_slice.sv",
    "rtl/dcmp_sync.sv",
    "rtl/dcmp_link_in.sv",
    "rtl/dcmp_beat_buffer.sv",
    "rtl/dcmp_distributor.sv",
    "rtl/dcmp_gatherer.sv",
    "rtl/dcmp_ahb_slave.sv",
    "rtl/dcmp_cfg_bridge.sv",
    "rtl/dcmp_cfg_regs.sv",
    "rtl/dcmp_frame_sync.sv",
    "rtl/dcmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dcmp_tb",
    "files": [
      "tb/dcmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 34,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=spacing",
      "+test=rowends",
      "+test=frames",
      "+test=holds",
      "+test=padding",
      "+test=errors +code_error_slices=08",
      "+test=ahb",
      "+test=framesync",
      "+test=core_reset",
      "+test=fabric_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dcmp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32",
    "fakeram_256x64",
    "dcmp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dcmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Layout Decompression Chip for Maskless Lithography",
      "Parallel compression/decompression-based datapath architecture for multibeam mask writers"
    ]
  }
}
