{
  "top": "aniso_accumulator",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2port_32x46.sv",
    "rtl/probe_product.sv",
    "rtl/reciprocal_table.sv",
    "rtl/normalizer.sv",
    "rtl/descriptor_intake.sv",
    "rtl/probe_port.sv",
    "rtl/probe_steering.sv",
    "rtl/accumulator_bank.sv",
    "rtl/completion_queue.sv",
    "rtl/slot_credit.sv",
    "rtl/texel_output.sv",
    "rtl/register_chain.sv",
    "rtl/register_file.sv",
    "rtl/aniso_accumulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "aniso_accumulator_tb",
    "files": [
      "model/aniso_model_pkg.sv",
      "tb/aniso_accumulator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=latency",
      "+test=arithmetic",
      "+test=hazards",
      "+test=backpressure",
      "+test=protocol",
      "+test=resets",
      "+test=registers",
      "+test=enable",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aniso_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/aniso_accumulator.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Faithful Single-Precision Floating-Point Tangent for FPGAs (M. Langhammer, B. Pasca)"
    ]
  }
}
