{
  "top": "dac_backend",
  "files": [
    "rtl/dac_pkg.sv",
    "rtl/sync2.sv",
    "rtl/clk_gate.sv",
    "rtl/ch_fifo.sv",
    "rtl/ch_remap.sv",
    "rtl/ch_replica.sv",
    "rtl/ch_residual.sv",
    "rtl/ch_corr.sv",
    "rtl/ch_trim.sv",
    "rtl/ch_ctrl.sv",
    "rtl/dac_channel.sv",
    "rtl/mem_tp64x64.sv",
    "rtl/mem_sp256x64.sv",
    "rtl/top_ingress.sv",
    "rtl/top_refdelay.sv",
    "rtl/top_boundary.sv",
    "rtl/top_chanif.sv",
    "rtl/top_learn.sv",
    "rtl/top_packet.sv",
    "rtl/dac_backend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dclk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dclk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dclk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "dclk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dclk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dclk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dclk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "dclk3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dac_backend_tb",
    "files": [
      "tb/dac_backend_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=learn",
      "+test=learn_polarity",
      "+test=receiver_error",
      "+test=reset_cclk",
      "+test=reset_dclk",
      "+test=sysref",
      "+test=packets",
      "+test=store_collision",
      "+test=gain_step",
      "+test=store_exact"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "dac_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dac_backend/config.mk",
    "sdc": [
      "constraints/dac_backend.func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
