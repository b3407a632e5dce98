{
  "top": "wme",
  "files": [
    "rtl/wme_pkg.sv",
    "rtl/wme.sv",
    "rtl/wme_clock_gate.sv",
    "rtl/wme_context.sv",
    "rtl/wme_hub.sv",
    "rtl/wme_ingress.sv",
    "rtl/wme_lane.sv",
    "rtl/wme_mark.sv",
    "rtl/wme_nal_bytes.sv",
    "rtl/wme_nal_loop.sv",
    "rtl/wme_nal_decoder.sv",
    "rtl/wme_nal_fifo.sv",
    "rtl/wme_nal_parser.sv",
    "rtl/wme_packet_delay.sv",
    "rtl/wme_regs.sv",
    "rtl/wme_repacketizer.sv",
    "rtl/wme_reset_sync.sv",
    "rtl/wme_rewriter.sv",
    "rtl/wme_rewriter_escape.sv",
    "rtl/wme_rewriter_fetch.sv",
    "rtl/wme_rewriter_packer.sv",
    "rtl/wme_rewriter_queue.sv",
    "rtl/wme_ring_node.sv",
    "rtl/wme_selector.sv",
    "rtl/wme_slice_buffer.sv",
    "rtl/wme_sram_256x32.sv",
    "rtl/wme_sram_512x32.sv",
    "rtl/wme_sync.sv",
    "rtl/wme_ts_parser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wme_tb",
    "files": [
      "tb/wme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=splice",
      "+test=splice +stalls +seed=11",
      "+test=gaps +gaps=1 +seed=12",
      "+test=params +stalls +seed=13",
      "+test=violations +gaps=1 +seed=14",
      "+test=violations +stalls +seed=19",
      "+test=idle +gaps=2 +seed=15",
      "+test=marks +stalls +seed=16",
      "+test=ring +seed=17",
      "+test=resets +seed=18",
      "+test=corners +stalls +seed=20"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wme_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
