{
  "top": "separator",
  "files": [
    "rtl/engine/engine.sv",
    "rtl/engine/estimator.sv",
    "rtl/engine/pass_sequencer.sv",
    "rtl/engine/regenerator.sv",
    "rtl/engine/replay_reader.sv",
    "rtl/engine/sincos_lookup.sv",
    "rtl/engine/sincos_table.sv",
    "rtl/engine/symbol_sync.sv",
    "rtl/engine/tracker.sv",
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
    "rtl/separator/write_register.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ahb_hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_separator",
    "files": [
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/separator_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "engine"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/common/separator.mk",
    "sdc": [
      "flow/separator/separator.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
