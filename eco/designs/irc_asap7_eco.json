{
  "top": "loches_irc",
  "files": [
    "build/eco/src/rtl/irc_pkg.sv",
    "build/eco/src/rtl/irc_qr_schedule_pkg.sv",
    "build/eco/src/rtl/irc_axil_regs.sv",
    "build/eco/src/rtl/irc_clock_gate.sv",
    "build/eco/src/rtl/irc_combiner.sv",
    "build/eco/src/rtl/irc_cordic_gain.sv",
    "build/eco/src/rtl/irc_cordic_rotate.sv",
    "build/eco/src/rtl/irc_cordic_round.sv",
    "build/eco/src/rtl/irc_cordic_scale.sv",
    "build/eco/src/rtl/irc_cordic_stage.sv",
    "build/eco/src/rtl/irc_cordic_vector.sv",
    "build/eco/src/rtl/irc_core_ctrl.sv",
    "build/eco/src/rtl/irc_deskew.sv",
    "build/eco/src/rtl/irc_error_power.sv",
    "build/eco/src/rtl/irc_out_fifo.sv",
    "build/eco/src/rtl/irc_passthrough.sv",
    "build/eco/src/rtl/irc_qr_array.sv",
    "build/eco/src/rtl/irc_qr_operand_mux.sv",
    "build/eco/src/rtl/irc_regressor.sv",
    "build/eco/src/rtl/irc_reset_sync.sv",
    "build/eco/src/rtl/irc_sequencer.sv",
    "build/eco/src/rtl/irc_slicer.sv",
    "build/eco/src/rtl/irc_solver_multiplier.sv",
    "build/eco/src/rtl/irc_solver_reciprocal.sv",
    "build/eco/src/rtl/irc_solver_saturate.sv",
    "build/eco/src/rtl/irc_solver_snapshot.sv",
    "build/eco/src/rtl/irc_solver_weights.sv",
    "build/eco/src/rtl/irc_stream_fifo.sv",
    "build/eco/src/rtl/irc_weight_solver.sv",
    "build/eco/src/rtl/loches_irc.sv"
  ],
  "inc": [],
  "defines": [
    "IRC_ASAP7"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
      "build/eco/src/rtl/irc_pkg.sv",
      "build/eco/src/rtl/irc_qr_schedule_pkg.sv",
      "build/eco/src/rtl/irc_axil_regs.sv",
      "build/eco/src/rtl/irc_clock_gate.sv",
      "build/eco/src/rtl/irc_combiner.sv",
      "build/eco/src/rtl/irc_cordic_gain.sv",
      "build/eco/src/rtl/irc_cordic_rotate.sv",
      "build/eco/src/rtl/irc_cordic_round.sv",
      "build/eco/src/rtl/irc_cordic_scale.sv",
      "build/eco/src/rtl/irc_cordic_stage.sv",
      "build/eco/src/rtl/irc_cordic_vector.sv",
      "build/eco/src/rtl/irc_core_ctrl.sv",
      "build/eco/src/rtl/irc_deskew.sv",
      "build/eco/src/rtl/irc_error_power.sv",
      "build/eco/src/rtl/irc_out_fifo.sv",
      "build/eco/src/rtl/irc_passthrough.sv",
      "build/eco/src/rtl/irc_qr_array.sv",
      "build/eco/src/rtl/irc_qr_operand_mux.sv",
      "build/eco/src/rtl/irc_regressor.sv",
      "build/eco/src/rtl/irc_reset_sync.sv",
      "build/eco/src/rtl/irc_sequencer.sv",
      "build/eco/src/rtl/irc_slicer.sv",
      "build/eco/src/rtl/irc_solver_multiplier.sv",
      "build/eco/src/rtl/irc_solver_reciprocal.sv",
      "build/eco/src/rtl/irc_solver_saturate.sv",
      "build/eco/src/rtl/irc_solver_snapshot.sv",
      "build/eco/src/rtl/irc_solver_weights.sv",
      "build/eco/src/rtl/irc_stream_fifo.sv",
      "build/eco/src/rtl/irc_weight_solver.sv",
      "build/eco/src/rtl/loches_irc.sv",
      "build/eco/src/tb/irc_tb_pkg.sv",
      "build/eco/src/tb/loches_irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "IRC_ASAP7"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=random +cases=build/eco/src/tests/cases",
      "+test=skew +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=regs +cases=build/eco/src/tests/cases",
      "+test=restart +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=fullscale +cases=build/eco/src/tests/cases",
      "+test=branchloss +cases=build/eco/src/tests/cases",
      "+test=midperiod +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/gen_cases.py",
  "macros": [],
  "platform": "asap7",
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
