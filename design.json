{
  "top": "expander",
  "files": [
    "rtl/expander_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/wrapper_cell.sv",
    "rtl/wrapper_bank.sv",
    "rtl/tap_controller.sv",
    "rtl/mbist_controller.sv",
    "rtl/sram_descriptor.sv",
    "rtl/sram_regfile.sv",
    "rtl/apb_registers.sv",
    "rtl/core_registers.sv",
    "rtl/launch_intake.sv",
    "rtl/store_arbiter.sv",
    "rtl/generator_setup.sv",
    "rtl/generator_lane.sv",
    "rtl/index_generator.sv",
    "rtl/packet_builder.sv",
    "rtl/dispatch_crossbar.sv",
    "rtl/dispatch_buffer.sv",
    "rtl/retire_merge.sv",
    "rtl/refcount_slots.sv",
    "rtl/refcount_bank.sv",
    "rtl/release_sequencer.sv",
    "rtl/expander.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "expander_tb",
    "files": [
      "tb/expander_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=launch_rate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stall",
      "+test=resets",
      "+test=errors +macro_fault=u_store.u_macro",
      "+test=borrow",
      "+test=bist",
      "+test=tap +macro_fault=g_bank_ram[3].u_ram.u_macro",
      "+test=large",
      "+test=slots"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/expander_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "groups_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
