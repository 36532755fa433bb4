{
  "top": "loches_irc",
  "files": [
    "rtl/irc_pkg.sv",
    "rtl/irc_qr_schedule_pkg.sv",
    "rtl/irc_axil_regs.sv",
    "rtl/irc_clock_gate.sv",
    "rtl/irc_combiner.sv",
    "rtl/irc_cordic_gain.sv",
    "rtl/irc_cordic_rotate.sv",
    "rtl/irc_cordic_round.sv",
    "rtl/irc_cordic_scale.sv",
    "rtl/irc_cordic_stage.sv",
    "rtl/irc_cordic_vector.sv",
    "rtl/irc_core_ctrl.sv",
    "rtl/irc_deskew.sv",
    "rtl/irc_error_power.sv",
    "rtl/irc_out_fifo.sv",
    "rtl/irc_passthrough.sv",
    "rtl/irc_qr_array.sv",
    "rtl/irc_qr_operand_mux.sv",
    "rtl/irc_regressor.sv",
    "rtl/irc_reset_sync.sv",
    "rtl/irc_sequencer.sv",
    "rtl/irc_slicer.sv",
    "rtl/irc_solver_multiplier.sv",
    "rtl/irc_solver_reciprocal.sv",
    "rtl/irc_solver_saturate.sv",
    "rtl/irc_solver_snapshot.sv",
    "rtl/irc_solver_weights.sv",
    "rtl/irc_stream_fifo.sv",
    "rtl/irc_weight_solver.sv",
    "rtl/loches_irc.sv"
  ],
  "inc": [],
  "defines": [
    "IRC_IHP",
    "IRC_ROTATORS=1"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.208,
      "target_ns": 5.208
    },
    {
      "port": "reg_clk",
      "period_ns": 10.416,
      "target_ns": 10.416
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "loches_irc_tb",
    "files": [
      "rtl/irc_pkg.sv",
      "rtl/irc_qr_schedule_pkg.sv",
      "rtl/irc_axil_regs.sv",
      "rtl/irc_clock_gate.sv",
      "rtl/irc_combiner.sv",
      "rtl/irc_cordic_gain.sv",
      "rtl/irc_cordic_rotate.sv",
      "rtl/irc_cordic_round.sv",
      "rtl/irc_cordic_scale.sv",
      "rtl/irc_cordic_stage.sv",
      "rtl/irc_cordic_vector.sv",
      "rtl/irc_core_ctrl.sv",
      "rtl/irc_deskew.sv",
      "rtl/irc_error_power.sv",
      "rtl/irc_out_fifo.sv",
      "rtl/irc_passthrough.sv",
      "rtl/irc_qr_array.sv",
      "rtl/irc_qr_operand_mux.sv",
      "rtl/irc_regressor.sv",
      "rtl/irc_reset_sync.sv",
      "rtl/irc_sequencer.sv",
      "rtl/irc_slicer.sv",
      "rtl/irc_solver_multiplier.sv",
      "rtl/irc_solver_reciprocal.sv",
      "rtl/irc_solver_saturate.sv",
      "rtl/irc_solver_snapshot.sv",
      "rtl/irc_solver_weights.sv",
      "rtl/irc_stream_fifo.sv",
      "rtl/irc_weight_solver.sv",
      "rtl/loches_irc.sv",
      "tb/irc_tb_pkg.sv",
      "tb/loches_irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "IRC_IHP",
      "IRC_ROTATORS=1"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=random",
      "+test=skew",
      "+test=backpressure",
      "+test=regs",
      "+test=restart",
      "+test=config",
      "+test=fullscale",
      "+test=branchloss",
      "+test=midperiod",
      "+test=shortframe"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gen_cases.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/irc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
