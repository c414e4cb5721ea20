{
  "top": "windflower_anc",
  "files": [
    "rtl/wf_pkg.sv",
    "rtl/wf_clock_gate.sv",
    "rtl/wf_clock_mux.sv",
    "rtl/wf_sync.sv",
    "rtl/wf_reset_sync.sv",
    "rtl/wf_reset_bridge.sv",
    "rtl/wf_sram_2p_256x32.sv",
    "rtl/wf_sram_2p_256x16.sv",
    "rtl/wf_cdc_pulse.sv",
    "rtl/wf_cdc_handshake.sv",
    "rtl/wf_cdc_bus.sv",
    "rtl/wf_ahb_slave.sv",
    "rtl/wf_regs.sv",
    "rtl/wf_mbist.sv",
    "rtl/wf_sample_in.sv",
    "rtl/wf_noise_lfsr.sv",
    "rtl/wf_fbc_norm.sv",
    "rtl/wf_add.sv",
    "rtl/wf_lane_sum.sv",
    "rtl/wf_lane.sv",
    "rtl/wf_sequencer.sv",
    "rtl/windflower_anc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_scan0", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "clk_scan1", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "clk_scan2", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "clk_scan3", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "clk_scan4", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "clk_scan5", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "windflower_anc_tb",
    "files": ["tb/wf_model.sv", "tb/wf_ahb_master.sv", "tb/windflower_anc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 100,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=strobes",
      "+test=ahb",
      "+test=resets",
      "+test=testmode",
      "+test=workload",
      "+test=impulse",
      "+test=bist",
      "+test=canceller",
      "+test=readback",
      "+test=errhold",
      "+test=rbreserved",
      "+test=bistgrant"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/wf_model.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/windflower_anc/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
