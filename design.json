{
  "top": "lcu",
  "files": [
    "rtl/lcu_pkg.sv",
    "rtl/lcu.sv",
    "rtl/lcu_cfg_core.sv",
    "rtl/lcu_clkgate.sv",
    "rtl/lcu_compare.sv",
    "rtl/lcu_cstate.sv",
    "rtl/lcu_ctrl.sv",
    "rtl/lcu_delay.sv",
    "rtl/lcu_delay_flag.sv",
    "rtl/lcu_ingress.sv",
    "rtl/lcu_ldq.sv",
    "rtl/lcu_recorder.sv",
    "rtl/lcu_reset_sync.sv",
    "rtl/lcu_ring.sv",
    "rtl/lcu_secded_dec57.sv",
    "rtl/lcu_secded_dec72.sv",
    "rtl/lcu_secded_enc57.sv",
    "rtl/lcu_secded_enc72.sv",
    "rtl/lcu_sram_128x64.sv",
    "rtl/lcu_sram_64x64.sv",
    "rtl/lcu_stagger.sv",
    "rtl/lcu_stbuf.sv",
    "rtl/lcu_sync.sv",
    "rtl/lcu_trc.sv",
    "rtl/lcu_trc_tree.sv",
    "rtl/lcu_wblog.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lcu_tb",
    "files": [
      "tb/lcu_tb_pkg.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/lcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=interval16",
      "+test=latency",
      "+test=rollback",
      "+test=selftest",
      "+test=ecc",
      "+test=reset",
      "+test=hold",
      "+test=order",
      "+test=credit",
      "+test=protocol",
      "+test=filter"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lcu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lcu/setup.tcl",
    "sdc": [
      "constraints/lcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
