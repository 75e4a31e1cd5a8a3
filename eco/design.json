{
  "top": "maglic_cce",
  "files": [
    "build/eco2/src/rtl/cce_sync.sv",
    "build/eco2/src/rtl/cce_clock_gate.sv",
    "build/eco2/src/rtl/cce_clock_mux.sv",
    "build/eco2/src/rtl/cce_sram_256x256.sv",
    "build/eco2/src/rtl/cce_sram_256x128.sv",
    "build/eco2/src/rtl/cce_sram_256x64.sv",
    "build/eco2/src/rtl/cce_sram_256x34.sv",
    "build/eco2/src/rtl/cce_sram_128x64.sv",
    "build/eco2/src/rtl/cce_secded.sv",
    "build/eco2/src/rtl/cce_bank.sv",
    "build/eco2/src/rtl/cce_host_port.sv",
    "build/eco2/src/rtl/cce_dirty_queue.sv",
    "build/eco2/src/rtl/cce_release_gate.sv",
    "build/eco2/src/rtl/cce_crc32.sv",
    "build/eco2/src/rtl/cce_streamer.sv",
    "build/eco2/src/rtl/cce_log.sv",
    "build/eco2/src/rtl/cce_flit_packer.sv",
    "build/eco2/src/rtl/cce_link_tx.sv",
    "build/eco2/src/rtl/cce_link_rx.sv",
    "build/eco2/src/rtl/cce_ack_parser.sv",
    "build/eco2/src/rtl/cce_commit.sv",
    "build/eco2/src/rtl/cce_ring.sv",
    "build/eco2/src/rtl/cce_regs.sv",
    "build/eco2/src/rtl/maglic_cce.sv"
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
      "build/eco2/src/tb/sram/sram_faults.sv",
      "build/eco2/src/tb/sram/fakeram7_256x256.v",
      "build/eco2/src/tb/sram/fakeram_256x128.v",
      "build/eco2/src/tb/sram/fakeram_256x64.v",
      "build/eco2/src/tb/sram/fakeram7_256x34.v",
      "build/eco2/src/tb/sram/fakeregfile_128x64.v",
      "build/eco2/src/tb/maglic_cce_tb.sv",
      "build/eco2/src/tb/maglic_cce_directed_tb.sv"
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
      "+test=cases +simplex",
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
