{
  "top": "node_fetcher",
  "files": [
    "rtl/nf_sync.sv",
    "rtl/nf_reset_sync.sv",
    "rtl/nf_clock_gate.sv",
    "rtl/nf_bank_ram.sv",
    "rtl/nf_line_ram.sv",
    "rtl/nf_match_ram.sv",
    "rtl/nf_bank.sv",
    "rtl/nf_config_crossing.sv",
    "rtl/nf_control_ring.sv",
    "rtl/nf_credit.sv",
    "rtl/nf_drain_buffer.sv",
    "rtl/nf_event_counters.sv",
    "rtl/nf_generation_queue.sv",
    "rtl/nf_head_compare.sv",
    "rtl/nf_intake.sv",
    "rtl/nf_line_fetcher.sv",
    "rtl/nf_line_lane.sv",
    "rtl/nf_match_queue.sv",
    "rtl/nf_merge.sv",
    "rtl/nf_pairing.sv",
    "rtl/nf_prefetch_fifo.sv",
    "rtl/nf_ray_sorter.sv",
    "rtl/nf_requester.sv",
    "rtl/nf_ring_node.sv",
    "rtl/nf_ring_registers.sv",
    "rtl/nf_run_former.sv",
    "rtl/nf_snapshot_crossing.sv",
    "rtl/node_fetcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "node_fetcher_tb",
    "files": [
      "tb/node_fetcher_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=orders",
      "+test=bursts",
      "+test=backpressure",
      "+test=core_reset",
      "+test=idle_lowered+run_length_skid+snapshot_edge+ring_reset",
      "+test=ring",
      "+test=ties",
      "+test=empty",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=models"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nf_reference.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/node_fetcher_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_rate",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}