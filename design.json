{
  "top": "sfe",
  "files": [
    "rtl/sfe_reset_sync.sv",
    "rtl/sfe_clock_gate.sv",
    "rtl/sfe_regfile.sv",
    "rtl/sfe_lane.sv",
    "rtl/sfe_crossbar.sv",
    "rtl/sfe_queue_group.sv",
    "rtl/sfe_prefix_adder.sv",
    "rtl/sfe_bank.sv",
    "rtl/sfe_sweep.sv",
    "rtl/sfe_slice.sv",
    "rtl/sfe_readout.sv",
    "rtl/sfe_config.sv",
    "rtl/sfe_compressor.sv",
    "rtl/sfe_multiplier.sv",
    "rtl/sfe_square.sv",
    "rtl/sfe_reciprocal.sv",
    "rtl/sfe_square_root.sv",
    "rtl/sfe_feature.sv",
    "rtl/sfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sfe_tb",
    "files": [
      "model/sfe_model.sv",
      "tb/sfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=forwarding",
      "+test=contention",
      "+test=config",
      "+test=limits",
      "+test=reset_traffic +seed=3",
      "+test=reset_event +seed=4",
      "+test=random +seed=2",
      "+test=workload +seed=5",
      "+test=random +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sfe_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sfe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
