{
  "top": "mac_quad",
  "files": [
    "rtl/chol_pkg.sv",
    "rtl/booth_encode.sv",
    "rtl/carry_save_adder.sv",
    "rtl/booth_multiplier.sv",
    "rtl/mac_unit.sv",
    "rtl/preload_align.sv",
    "rtl/readout_magnitude.sv",
    "rtl/readout_round.sv",
    "rtl/mac_quad.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "chol_tb",
    "files": [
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
      "rtl/chol.sv",
      "tb/chol_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_quad_nw",
    "plusargs": [
      "+test=workload",
      "+test=numerics",
      "+test=gaps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chol_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings/mac_quad.tcl",
    "sdc": [
      "constraints/mac_quad.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
