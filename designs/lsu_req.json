{
  "top": "lsu_req",
  "files": [
    "rtl/lsu_pkg.sv",
    "rtl/lsu_sync.sv",
    "rtl/lsu_clock_gate.sv",
    "rtl/lsu_apb.sv",
    "rtl/lsu_queue.sv",
    "rtl/lsu_lanes.sv",
    "rtl/lsu_port.sv",
    "rtl/lsu_compare.sv",
    "rtl/lsu_release.sv",
    "rtl/lsu_slots.sv",
    "rtl/lsu_req.sv"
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
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hudson_lsu_tb",
    "files": [
      "rtl/lsu_data_ram.sv",
      "rtl/lsu_tag_ram.sv",
      "rtl/lsu_bank_data.sv",
      "rtl/lsu_bank_fill.sv",
      "rtl/lsu_byte_extract.sv",
      "rtl/lsu_cancel_window.sv",
      "rtl/lsu_bank_pipe.sv",
      "rtl/lsu_bank_tags.sv",
      "rtl/lsu_dirty.sv",
      "rtl/lsu_mirror.sv",
      "rtl/lsu_bank.sv",
      "rtl/lsu_fill_stage.sv",
      "rtl/lsu_fill.sv",
      "rtl/lsu_miss.sv",
      "rtl/lsu_reset.sv",
      "rtl/lsu_result.sv",
      "rtl/hudson_lsu.sv",
      "tb/lsu_reference.sv",
      "tb/hudson_lsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_req",
    "plusargs": [
      "+test=workload",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=miss",
      "+test=fill_race",
      "+test=evict",
      "+test=clash",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lsu_reference.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsu_req.tcl",
    "sdc": [
      "constraints/lsu_req.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
