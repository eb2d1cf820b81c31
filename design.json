{
  "top": "chol",
  "files": [
    "rtl/chol_pkg.sv",
    "rtl/booth_encode.sv",
    "rtl/carry_save_adder.sv",
    "rtl/booth_multiplier.sv",
    "rtl/mac_unit.sv",
    "rtl/preload_align.sv",
    "rtl/readout_magnitude.sv",
    "rtl/readout_round.sv",
    "rtl/mac_quad.sv",
    "rtl/bank_ctrl.sv",
    "rtl/clock_gate.sv",
    "rtl/core_ctrl.sv",
    "rtl/diag_booth.sv",
    "rtl/diag_factor.sv",
    "rtl/diag_inverse.sv",
    "rtl/diag_leading.sv",
    "rtl/diag_prefix_add.sv",
    "rtl/diag_root.sv",
    "rtl/diag_seed.sv",
    "rtl/diag_unit.sv",
    "rtl/handshake_rx.sv",
    "rtl/handshake_tx.sv",
    "rtl/operand_dist.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_frame.sv",
    "rtl/ring_node.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_panel.sv",
    "rtl/stream_if.sv",
    "rtl/sync_bit.sv",
    "rtl/task_seq.sv",
    "rtl/write_back.sv",
    "rtl/chol.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "chol_tb",
    "files": [
      "tb/chol_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=gaps",
      "+test=numerics",
      "+test=pivot",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_reset",
      "+test=setup",
      "+test=backpressure",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chol_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "mac_quad"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings/chol.tcl",
    "sdc": [
      "constraints/chol.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_factor_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
