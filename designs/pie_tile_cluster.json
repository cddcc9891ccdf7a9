{
  "top": "pie_tile",
  "files": [
    "rtl/pie_pkg.sv",
    "rtl/pie_clock_gate.sv",
    "rtl/pie_far_issue.sv",
    "rtl/pie_filter.sv",
    "rtl/pie_input_fifo.sv",
    "rtl/pie_leg_port.sv",
    "rtl/pie_narrow_table.sv",
    "rtl/pie_near_table.sv",
    "rtl/pie_pair_full.sv",
    "rtl/pie_pair_narrow.sv",
    "rtl/pie_pair_queue.sv",
    "rtl/pie_pair_test.sv",
    "rtl/pie_slots.sv",
    "rtl/pie_tile_registers.sv",
    "rtl/pie_window.sv",
    "rtl/pie_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pie_bench_top",
    "files": [
      "rtl/pie_crossbar.sv",
      "rtl/pie_near_counter.sv",
      "rtl/pie_feeder.sv",
      "rtl/pie_fifo.sv",
      "rtl/pie_gated_register.sv",
      "rtl/pie_load_unit.sv",
      "rtl/pie_port_buffer.sv",
      "rtl/pie_reduction.sv",
      "rtl/pie_reg_port.sv",
      "rtl/pie_reset_sync.sv",
      "rtl/pie_shift_fifo.sv",
      "rtl/pie_sram.sv",
      "rtl/pie_sum_unit.sv",
      "rtl/pie_sync.sv",
      "rtl/oolong_pie.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/pie_bench_pkg.sv",
      "tb/pie_bench_hold_check.sv",
      "tb/pie_bench_stream_window.sv",
      "tb/oolong_pie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "instance": "bench.dut.u_tile_5",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=registers +seed=3",
      "+test=reset_clk +seed=4",
      "+test=reset_cfg +seed=5",
      "+test=cluster",
      "+test=sorted",
      "+test=back_to_back +seed=6",
      "+test=sweeps +seed=7",
      "+test=edges",
      "+test=faces"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pie_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pie_tile/setup.tcl",
    "sdc": [
      "constraints/pie_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_atoms_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}