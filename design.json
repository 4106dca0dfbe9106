{
  "top": "evp",
  "files": [
    "rtl/evp_sync.sv",
    "rtl/evp_reset_sync.sv",
    "rtl/evp_clock_gate.sv",
    "rtl/evp_sram_256x32.sv",
    "rtl/evp_sram_512x32.sv",
    "rtl/evp_control.sv",
    "rtl/evp_regs.sv",
    "rtl/evp_apb.sv",
    "rtl/evp_pixel_in.sv",
    "rtl/evp_tables.sv",
    "rtl/evp_correct.sv",
    "rtl/evp_common_mode.sv",
    "rtl/evp_window.sv",
    "rtl/evp_bin.sv",
    "rtl/evp_bank.sv",
    "rtl/evp_readout.sv",
    "rtl/evp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "evp_tb",
    "files": [
      "tb/evp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=format",
      "+test=row31",
      "+test=busy",
      "+test=done_reset",
      "+test=apb_reset",
      "+test=window",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +seed=7",
      "+test=tables",
      "+test=bins",
      "+test=abort"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/evp_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/evp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
