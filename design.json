{
  "top": "coadd",
  "files": [
    "rtl/coadd_pkg.sv",
    "rtl/lane_coeffs.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p.sv",
    "rtl/coadd_axi.sv",
    "rtl/coadd_regs.sv",
    "rtl/coadd_dispatch.sv",
    "rtl/coadd_reference.sv",
    "rtl/lag_unit.sv",
    "rtl/lane_correlator.sv",
    "rtl/lane_peak_fit.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_spike.sv",
    "rtl/lane_accum.sv",
    "rtl/lane_outbuf.sv",
    "rtl/lane_ingest.sv",
    "rtl/lane_ctrl.sv",
    "rtl/coadd_lane.sv",
    "rtl/coadd_merge.sv",
    "rtl/coadd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.667, "target_ns": 6.667},
    {"port": "aclk", "period_ns": 15.384, "target_ns": 15.384}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "coadd_tb",
    "files": [
      "tb/memory_watch.sv",
      "tb/coadd_model.sv",
      "tb/coadd_stimulus.sv",
      "tb/axi_master.sv",
      "tb/coadd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=6.667",
      "+test=stall +seed=2",
      "+test=spread +seed=3",
      "+test=truncate +seed=4",
      "+test=flush +seed=5",
      "+test=direction +seed=6",
      "+test=pixels +seed=7",
      "+test=peaks +seed=8",
      "+test=axi +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=backlog +seed=11",
      "+test=spike_zero +seed=13 +aclk_ns=15.384 +period_ns=7.692"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/coadd_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]
  },
  "goal": {"figure": "bench_interferogram_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
