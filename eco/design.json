{
  "top": "potto_mfi",
  "files": [
    "build/eco1/src/rtl/apb_bridge.v",
    "build/eco1/src/rtl/apb_slave.v",
    "build/eco1/src/rtl/cell_table.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/cmd_pipe.v",
    "build/eco1/src/rtl/cmd_tracker.v",
    "build/eco1/src/rtl/dimm_port.v",
    "build/eco1/src/rtl/event_log.v",
    "build/eco1/src/rtl/fault_queue.v",
    "build/eco1/src/rtl/host_port.v",
    "build/eco1/src/rtl/phase_latch.v",
    "build/eco1/src/rtl/potto_mfi.v",
    "build/eco1/src/rtl/range_match.v",
    "build/eco1/src/rtl/read_rewrite.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/sram_256x128.v",
    "build/eco1/src/rtl/sram_256x34.v",
    "build/eco1/src/rtl/sram_256x64.v",
    "build/eco1/src/rtl/sticky_overlay.v",
    "build/eco1/src/rtl/subchannel.v",
    "build/eco1/src/rtl/sync_2ff.v",
    "build/eco1/src/rtl/timestamp.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "clk_phy",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_ts",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ts_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "potto_mfi_tb",
    "files": [
      "build/eco1/src/model/potto_mfi_ref.sv",
      "build/eco1/src/tb/potto_mfi_bench.sv",
      "build/eco1/src/tb/potto_mfi_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_ts",
      "+test=queue",
      "+test=phase",
      "+test=decode",
      "+test=overlay",
      "+test=tables",
      "+test=log",
      "+test=timestamp",
      "+test=inject"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/potto_mfi_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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
