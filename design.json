{
  "top": "rge",
  "files": [
    "rtl/rge_pkg.sv",
    "rtl/rge.sv",
    "rtl/rge_clock_gate.sv",
    "rtl/rge_clock_mux.sv",
    "rtl/rge_config.sv",
    "rtl/rge_credit.sv",
    "rtl/rge_ingress.sv",
    "rtl/rge_outq.sv",
    "rtl/rge_postq.sv",
    "rtl/rge_ram_1p.sv",
    "rtl/rge_ram_2p.sv",
    "rtl/rge_reassembly.sv",
    "rtl/rge_rotator.sv",
    "rtl/rge_splitter.sv",
    "rtl/rge_sync.sv",
    "rtl/rge_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rge_tb",
    "files": [
      "model/rge_model.sv",
      "tb/rge_messages.sv",
      "tb/rge_scoreboard.sv",
      "tb/rge_bench.sv",
      "tb/rge_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=power_virus",
      "+test=short_fragments+bad_buffer_rate+error_rate+descriptor_bursts+page_bursts+line_fifo_bursts+walker_buffer_bursts+context_slot_rate+closing_bursts",
      "+test=staging_full+staging_interleaved",
      "+test=descriptor_density",
      "+test=post_prefetch+descriptor_triples",
      "+test=walker_buffer_reserve",
      "+test=spill+context",
      "+test=backpressure+post_empty",
      "+test=credits+errors+config",
      "+test=chains+reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rge_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rge_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
