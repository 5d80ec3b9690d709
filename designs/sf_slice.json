{
  "top": "sf_slice",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_age_order.sv",
    "rtl/sf_oldest.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_bist_collar.sv",
    "rtl/sf_way_ram.sv",
    "rtl/sf_input_queue.sv",
    "rtl/sf_tracker.sv",
    "rtl/sf_issue.sv",
    "rtl/sf_lookup.sv",
    "rtl/sf_decide.sv",
    "rtl/sf_write.sv",
    "rtl/sf_response.sv",
    "rtl/sf_bank_ports.sv",
    "rtl/sf_bank.sv",
    "rtl/sf_sync.sv",
    "rtl/sf_reset_sync.sv",
    "rtl/sf_event_sync.sv",
    "rtl/sf_apb_registers.sv",
    "rtl/sf_core_registers.sv",
    "rtl/sf_mbist.sv",
    "rtl/sf_tap.sv",
    "rtl/sf_tap_link.sv",
    "rtl/sf_ctrl.sv",
    "rtl/sf_skid_buffer.sv",
    "rtl/sf_round_robin.sv",
    "rtl/sf_request_router.sv",
    "rtl/sf_release_buffer.sv",
    "rtl/sf_release_arbiter.sv",
    "rtl/sf_message_buffer.sv",
    "rtl/sf_egress_picker.sv",
    "rtl/sf_crossbar.sv",
    "rtl/sf_egress_ram.sv",
    "rtl/sf_egress_queue.sv",
    "rtl/sf_bist_stage.sv",
    "rtl/sf_bisnp_output.sv",
    "rtl/sf_birsp_return.sv",
    "rtl/sf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sf_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "model/sf_reference_model.sv",
      "tb/sf_check_pkg.sv",
      "tb/sf_host_pkg.sv",
      "tb/sf_tb.sv",
      "tb/sf_tb_apb.sv",
      "tb/sf_tb_tap.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=flows",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collisions",
      "+test=backpressure",
      "+test=stray",
      "+test=resets",
      "+test=ecc",
      "+test=mbist",
      "+test=tap",
      "+test=latency",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sf_reference_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "sf_bank"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "flow": {
    "config": "flow/sf_slice/settings.tcl",
    "sdc": [
      "constraints/sf_slice.sdc",
      "constraints/sf_slice.func.sdc",
      "constraints/sf_slice.shift.sdc",
      "constraints/sf_slice.mbist.sdc"
    ]
  }
}
