{
  "top": "engine",
  "files": [
    "rtl/engine/engine.sv",
    "rtl/engine/estimator.sv",
    "rtl/engine/pass_sequencer.sv",
    "rtl/engine/regenerator.sv",
    "rtl/engine/replay_reader.sv",
    "rtl/engine/sincos_lookup.sv",
    "rtl/engine/sincos_table.sv",
    "rtl/engine/symbol_sync.sv",
    "rtl/engine/tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_separator",
    "files": [
      "rtl/separator/ahb_slave.sv",
      "rtl/separator/capture.sv",
      "rtl/separator/clock_gate.sv",
      "rtl/separator/formatter.sv",
      "rtl/separator/handshake_ahb.sv",
      "rtl/separator/handshake_core.sv",
      "rtl/separator/read_register.sv",
      "rtl/separator/register_file.sv",
      "rtl/separator/replay_crossbar.sv",
      "rtl/separator/reset_sync.sv",
      "rtl/separator/separator.sv",
      "rtl/separator/slot_bank.sv",
      "rtl/separator/slot_manager.sv",
      "rtl/separator/sram_512x32.sv",
      "rtl/separator/sync_2ff.sv",
      "rtl/separator/write_register.sv",
      "tb/tb_separator.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=registers",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=full_queue",
      "+test=wrong_length",
      "+test=frames",
      "+test=bch",
      "+test=passes"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/specification.rst",
  "model": "model/separator_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "flow/engine/engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst"
    ]
  }
}
