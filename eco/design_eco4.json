{
  "top": "expander",
  "files": [
    "build/eco4/rtl/expander_pkg.sv",
    "build/eco4/rtl/synchronizer.sv",
    "build/eco4/rtl/reset_synchronizer.sv",
    "build/eco4/rtl/clock_gate.sv",
    "build/eco4/rtl/wrapper_cell.sv",
    "build/eco4/rtl/wrapper_bank.sv",
    "build/eco4/rtl/tap_controller.sv",
    "build/eco4/rtl/mbist_controller.sv",
    "build/eco4/rtl/sram_descriptor.sv",
    "build/eco4/rtl/sram_regfile.sv",
    "build/eco4/rtl/apb_registers.sv",
    "build/eco4/rtl/core_registers.sv",
    "build/eco4/rtl/launch_intake.sv",
    "build/eco4/rtl/store_arbiter.sv",
    "build/eco4/rtl/generator_setup.sv",
    "build/eco4/rtl/generator_lane.sv",
    "build/eco4/rtl/index_generator.sv",
    "build/eco4/rtl/packet_builder.sv",
    "build/eco4/rtl/dispatch_crossbar.sv",
    "build/eco4/rtl/dispatch_buffer.sv",
    "build/eco4/rtl/retire_merge.sv",
    "build/eco4/rtl/refcount_slots.sv",
    "build/eco4/rtl/refcount_bank.sv",
    "build/eco4/rtl/release_sequencer.sv",
    "build/eco4/rtl/expander.sv"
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
      "build/eco4/tb/expander_tb.sv"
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
