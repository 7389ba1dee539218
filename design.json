{
  "top": "cyanite_enc",
  "files": [
    "rtl/cyanite_pkg.sv",
    "rtl/front_pkg.sv",
    "rtl/number_pkg.sv",
    "rtl/back_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_256x34.sv",
    "rtl/lib/sram_32x46.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/align.sv",
    "rtl/align_escape.sv",
    "rtl/backfill.sv",
    "rtl/backfill_bank.sv",
    "rtl/backfill_dispatch.sv",
    "rtl/backfill_docs.sv",
    "rtl/backfill_out.sv",
    "rtl/backfill_queue.sv",
    "rtl/classify.sv",
    "rtl/cyanite_enc.sv",
    "rtl/egress.sv",
    "rtl/front_skid.sv",
    "rtl/hold.sv",
    "rtl/hold_long.sv",
    "rtl/ingress.sv",
    "rtl/number.sv",
    "rtl/number_compress.sv",
    "rtl/number_digits.sv",
    "rtl/number_lane.sv",
    "rtl/number_lzc.sv",
    "rtl/number_multiply.sv",
    "rtl/number_prefix.sv",
    "rtl/number_scan.sv",
    "rtl/number_window.sv",
    "rtl/packer.sv",
    "rtl/packer_fragment.sv",
    "rtl/packer_store.sv",
    "rtl/ring.sv",
    "rtl/ring_core.sv",
    "rtl/ring_fifo.sv",
    "rtl/ring_node.sv",
    "rtl/ring_snapshot.sv",
    "rtl/scan.sv",
    "rtl/scope.sv",
    "rtl/scope_emit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "cyanite_tb",
    "files": [
      "tb/cyanite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "model/pow10_table.hex"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=2",
      "+test=drops +seed=3",
      "+test=numbers +seed=4",
      "+test=long +seed=5",
      "+test=stall +seed=6",
      "+test=resets +seed=7",
      "+test=ring +seed=8"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/encoder.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_32x46",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_doc_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}