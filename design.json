{
  "top": "irec",
  "files": [
    "rtl/irec_pkg.sv",
    "rtl/irec_sync.sv",
    "rtl/irec_clock_gate.sv",
    "rtl/irec_sram.sv",
    "rtl/irec_skid_buffer.sv",
    "rtl/irec_register_port.sv",
    "rtl/irec_metal_tie.sv",
    "rtl/irec_registers.sv",
    "rtl/irec_residual.sv",
    "rtl/irec_line_buffer.sv",
    "rtl/irec_left_column.sv",
    "rtl/irec_edge_sums.sv",
    "rtl/irec_reference.sv",
    "rtl/irec_window.sv",
    "rtl/irec_edge_stats.sv",
    "rtl/irec_lane.sv",
    "rtl/irec_reconstruct.sv",
    "rtl/irec_sequencer.sv",
    "rtl/irec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "irec_tb",
    "files": [
      "tb/irec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=sustained +ctu_rows=1 +turnaround_case=turnaround_kinds",
      "+test=modes +case=modes,long_modes",
      "+test=splits +case=splits,asymmetric",
      "+test=review +case=both_edges,corner,long_sides,wide_cu",
      "+test=backpressure +case=writeback +seed=1",
      "+test=core_reset +case=pictures +seed=1",
      "+test=reg_reset +case=pictures +seed=1",
      "+test=reset_edges",
      "+test=edges +case=edges,availability,tall_cu",
      "+test=illegal +case=illegal +error=f",
      "+test=realign +case=pictures +seed=1",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/irec_model.h",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/irec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
