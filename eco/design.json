{
  "top": "lcu",
  "files": [
    "build/eco/rtl/lcu_pkg.sv",
    "build/eco/rtl/lcu.sv",
    "build/eco/rtl/lcu_cfg_core.sv",
    "build/eco/rtl/lcu_clkgate.sv",
    "build/eco/rtl/lcu_compare.sv",
    "build/eco/rtl/lcu_cstate.sv",
    "build/eco/rtl/lcu_ctrl.sv",
    "build/eco/rtl/lcu_delay.sv",
    "build/eco/rtl/lcu_delay_flag.sv",
    "build/eco/rtl/lcu_ingress.sv",
    "build/eco/rtl/lcu_ldq.sv",
    "build/eco/rtl/lcu_recorder.sv",
    "build/eco/rtl/lcu_reset_sync.sv",
    "build/eco/rtl/lcu_ring.sv",
    "build/eco/rtl/lcu_secded_dec57.sv",
    "build/eco/rtl/lcu_secded_dec72.sv",
    "build/eco/rtl/lcu_secded_enc57.sv",
    "build/eco/rtl/lcu_secded_enc72.sv",
    "build/eco/rtl/lcu_sram_128x64.sv",
    "build/eco/rtl/lcu_sram_64x64.sv",
    "build/eco/rtl/lcu_stagger.sv",
    "build/eco/rtl/lcu_stbuf.sv",
    "build/eco/rtl/lcu_sync.sv",
    "build/eco/rtl/lcu_trc.sv",
    "build/eco/rtl/lcu_trc_tree.sv",
    "build/eco/rtl/lcu_wblog.sv"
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
      "+test=eco/selftest",
      "+test=ecc",
      "+test=reset",
      "+test=hold",
      "+test=eco/order",
      "+test=credit",
      "+test=filter",
      "+test=eco/device"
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
