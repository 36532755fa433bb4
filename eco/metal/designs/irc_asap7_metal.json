{
  "top": "loches_irc",
  "files": [
    "build/metal/src/rtl/irc_pkg.sv",
    "build/metal/src/rtl/irc_qr_schedule_pkg.sv",
    "build/metal/src/rtl/irc_axil_regs.sv",
    "build/metal/src/rtl/irc_clock_gate.sv",
    "build/metal/src/rtl/irc_combiner.sv",
    "build/metal/src/rtl/irc_cordic_gain.sv",
    "build/metal/src/rtl/irc_cordic_rotate.sv",
    "build/metal/src/rtl/irc_cordic_round.sv",
    "build/metal/src/rtl/irc_cordic_scale.sv",
    "build/metal/src/rtl/irc_cordic_stage.sv",
    "build/metal/src/rtl/irc_cordic_vector.sv",
    "build/metal/src/rtl/irc_core_ctrl.sv",
    "build/metal/src/rtl/irc_deskew.sv",
    "build/metal/src/rtl/irc_error_power.sv",
    "build/metal/src/rtl/irc_out_fifo.sv",
    "build/metal/src/rtl/irc_passthrough.sv",
    "build/metal/src/rtl/irc_qr_array.sv",
    "build/metal/src/rtl/irc_qr_operand_mux.sv",
    "build/metal/src/rtl/irc_regressor.sv",
    "build/metal/src/rtl/irc_reset_sync.sv",
    "build/metal/src/rtl/irc_sequencer.sv",
    "build/metal/src/rtl/irc_slicer.sv",
    "build/metal/src/rtl/irc_solver_multiplier.sv",
    "build/metal/src/rtl/irc_solver_reciprocal.sv",
    "build/metal/src/rtl/irc_solver_saturate.sv",
    "build/metal/src/rtl/irc_solver_snapshot.sv",
    "build/metal/src/rtl/irc_solver_weights.sv",
    "build/metal/src/rtl/irc_stream_fifo.sv",
    "build/metal/src/rtl/irc_weight_solver.sv",
    "build/metal/src/rtl/loches_irc.sv"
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
      "build/metal/src/rtl/irc_pkg.sv",
      "build/metal/src/rtl/irc_qr_schedule_pkg.sv",
      "build/metal/src/rtl/irc_axil_regs.sv",
      "build/metal/src/rtl/irc_clock_gate.sv",
      "build/metal/src/rtl/irc_combiner.sv",
      "build/metal/src/rtl/irc_cordic_gain.sv",
      "build/metal/src/rtl/irc_cordic_rotate.sv",
      "build/metal/src/rtl/irc_cordic_round.sv",
      "build/metal/src/rtl/irc_cordic_scale.sv",
      "build/metal/src/rtl/irc_cordic_stage.sv",
      "build/metal/src/rtl/irc_cordic_vector.sv",
      "build/metal/src/rtl/irc_core_ctrl.sv",
      "build/metal/src/rtl/irc_deskew.sv",
      "build/metal/src/rtl/irc_error_power.sv",
      "build/metal/src/rtl/irc_out_fifo.sv",
      "build/metal/src/rtl/irc_passthrough.sv",
      "build/metal/src/rtl/irc_qr_array.sv",
      "build/metal/src/rtl/irc_qr_operand_mux.sv",
      "build/metal/src/rtl/irc_regressor.sv",
      "build/metal/src/rtl/irc_reset_sync.sv",
      "build/metal/src/rtl/irc_sequencer.sv",
      "build/metal/src/rtl/irc_slicer.sv",
      "build/metal/src/rtl/irc_solver_multiplier.sv",
      "build/metal/src/rtl/irc_solver_reciprocal.sv",
      "build/metal/src/rtl/irc_solver_saturate.sv",
      "build/metal/src/rtl/irc_solver_snapshot.sv",
      "build/metal/src/rtl/irc_solver_weights.sv",
      "build/metal/src/rtl/irc_stream_fifo.sv",
      "build/metal/src/rtl/irc_weight_solver.sv",
      "build/metal/src/rtl/loches_irc.sv",
      "build/metal/src/tb/irc_tb_pkg.sv",
      "build/metal/src/tb/loches_irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "defines": [
      "IRC_ASAP7"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/metal/src/tests/cases",
      "+test=resets +cases=build/metal/src/tests/cases",
      "+test=random +cases=build/metal/src/tests/cases",
      "+test=skew +cases=build/metal/src/tests/cases",
      "+test=backpressure +cases=build/metal/src/tests/cases",
      "+test=regs +cases=build/metal/src/tests/cases",
      "+test=restart +cases=build/metal/src/tests/cases",
      "+test=config +cases=build/metal/src/tests/cases",
      "+test=fullscale +cases=build/metal/src/tests/cases",
      "+test=branchloss +cases=build/metal/src/tests/cases",
      "+test=midperiod +cases=build/metal/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/model/gen_cases.py",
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
