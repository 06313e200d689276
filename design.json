{
  "top": "catmint_l2",
  "files": [
    "rtl/l2_pkg.sv",
    "rtl/l2_voter.sv",
    "rtl/l2_copy_reg.sv",
    "rtl/l2_sync.sv",
    "rtl/l2_reset_sync.sv",
    "rtl/l2_clock_gate.sv",
    "rtl/l2_cdc_handshake.sv",
    "rtl/l2_tag_ram.sv",
    "rtl/l2_data_ram.sv",
    "rtl/l2_ahb_port.sv",
    "rtl/l2_apb_regs.sv",
    "rtl/l2_arbiter.sv",
    "rtl/l2_lb_entry.sv",
    "rtl/l2_line_buffer.sv",
    "rtl/l2_interlock.sv",
    "rtl/l2_miss_ctrl.sv",
    "rtl/l2_scrub.sv",
    "rtl/l2_lookup.sv",
    "rtl/catmint_l2.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "catmint_l2_tb",
    "files": [
      "tb/l2_sram_sim_pkg.sv",
      "tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "model/l2_ref_pkg.sv",
      "tb/l2_bench_pkg.sv",
      "tb/l2_axi_memory.sv",
      "tb/l2_ahb_master.sv",
      "tb/catmint_l2_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_evict",
      "+test=stores",
      "+test=collide",
      "+test=lb_full",
      "+test=axi_error",
      "+test=apb_counters +clk_ns=25",
      "+test=scrub",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=lock",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/l2_ref_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": 5
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Fault-Tolerant Microarchitecture for Safety-Related Automotive Control"
    ]
  }
}
