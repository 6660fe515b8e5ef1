{
  "top": "sfs",
  "files": [
    "build/dither_static/src/rtl/sfs_reset_sync.sv",
    "build/dither_static/src/rtl/sfs_clock_gate.sv",
    "build/dither_static/src/rtl/sfs_event_hold.sv",
    "build/dither_static/src/rtl/sfs_sram_256x128.sv",
    "build/dither_static/src/rtl/sfs_sram_256x256.sv",
    "build/dither_static/src/rtl/sfs_regs.sv",
    "build/dither_static/src/rtl/sfs_pix_gearbox.sv",
    "build/dither_static/src/rtl/sfs_coef_fifo.sv",
    "build/dither_static/src/rtl/sfs_issue.sv",
    "build/dither_static/src/rtl/sfs_frontend.sv",
    "build/dither_static/src/rtl/sfs_threshold.sv",
    "build/dither_static/src/rtl/sfs_lane.sv",
    "build/dither_static/src/rtl/sfs_lane_array.sv",
    "build/dither_static/src/rtl/sfs_packer_offset.sv",
    "build/dither_static/src/rtl/sfs_packer.sv",
    "build/dither_static/src/rtl/sfs_scheduler.sv",
    "build/dither_static/src/rtl/sfs_output_fifo.sv",
    "build/dither_static/src/rtl/sfs_backend.sv",
    "build/dither_static/src/rtl/sfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "clk_reg",
      "period_ns": 1.4815,
      "target_ns": 1.4815
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfs_tb",
    "files": [
      "build/dither_static/src/tb/sfs_model.sv",
      "build/dither_static/src/tb/sfs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +verilator+rand+reset+2",
      "+test=random_resets +seed=3 +verilator+rand+reset+2",
      "+test=frames +seed=4",
      "+test=enable +seed=5",
      "+test=framing +seed=6",
      "+test=framing_split +seed=11",
      "+test=registers +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_reg +seed=9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/dither_static/src/tb/sfs_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sfs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
