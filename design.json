{
  "top": "lfu",
  "files": [
    "rtl/lfu_pkg.sv",
    "rtl/lfu_crc12.sv",
    "rtl/lfu_sync.sv",
    "rtl/lfu_reset_sync.sv",
    "rtl/lfu_clock_gate.sv",
    "rtl/lfu_bank_ram.sv",
    "rtl/lfu_track_ram.sv",
    "rtl/lfu_tx_stage.sv",
    "rtl/lfu_replay_bank.sv",
    "rtl/lfu_egress.sv",
    "rtl/lfu_spare_bus.sv",
    "rtl/lfu_sequencer.sv",
    "rtl/lfu_tracker.sv",
    "rtl/lfu_poison.sv",
    "rtl/lfu_rx_queue.sv",
    "rtl/lfu_rx_bus.sv",
    "rtl/lfu_rx_stage.sv",
    "rtl/lfu_rx_path.sv",
    "rtl/lfu_regs.sv",
    "rtl/lfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lfu_tb",
    "files": [
      "model/lfu_ref_model.sv",
      "tb/lfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=failover +seed=3",
      "+test=multi_fault +seed=4",
      "+test=tracker +seed=5",
      "+test=ack_loss +seed=6",
      "+test=registers +seed=7",
      "+test=reset_traffic +seed=8",
      "+test=reset_min +seed=9 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_alone +seed=12 +verilator+rand+reset+2",
      "+test=random +seed=45",
      "+test=directed +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/lfu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/lfu_func.sdc",
      "flow/sdc/lfu_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
