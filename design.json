{
  "top": "maglic_cce",
  "files": [
    "rtl/cce_sync.sv",
    "rtl/cce_clock_gate.sv",
    "rtl/cce_clock_mux.sv",
    "rtl/cce_sram_256x256.sv",
    "rtl/cce_sram_256x128.sv",
    "rtl/cce_sram_256x64.sv",
    "rtl/cce_sram_256x34.sv",
    "rtl/cce_sram_128x64.sv",
    "rtl/cce_secded.sv",
    "rtl/cce_bank.sv",
    "rtl/cce_host_port.sv",
    "rtl/cce_dirty_queue.sv",
    "rtl/cce_release_gate.sv",
    "rtl/cce_crc32.sv",
    "rtl/cce_streamer.sv",
    "rtl/cce_log.sv",
    "rtl/cce_flit_packer.sv",
    "rtl/cce_link_tx.sv",
    "rtl/cce_link_rx.sv",
    "rtl/cce_ack_parser.sv",
    "rtl/cce_commit.sv",
    "rtl/cce_ring.sv",
    "rtl/cce_regs.sv",
    "rtl/maglic_cce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "link_tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "link_rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "link_tx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "link_rx_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "maglic_cce_directed_tb",
    "files": [
      "tb/sram/sram_faults.sv",
      "tb/sram/fakeram7_256x256.v",
      "tb/sram/fakeram_256x128.v",
      "tb/sram/fakeram_256x64.v",
      "tb/sram/fakeram7_256x34.v",
      "tb/sram/fakeregfile_128x64.v",
      "tb/maglic_cce_tb.sv",
      "tb/maglic_cce_directed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +rx_period_ns=1.280128",
      "+test=random +seed=2",
      "+test=hotline",
      "+test=replay",
      "+test=core_reset",
      "+test=link_reset",
      "+test=ecc",
      "+test=ring +lookup",
      "+test=release",
      "+test=cases +simplex +mends",
      "+test=aging"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cce_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
