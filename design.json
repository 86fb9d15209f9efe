{
  "top": "marengo_tjd",
  "files": [
    "rtl/tjd_pkg.sv",
    "rtl/tjd_sync.sv",
    "rtl/tjd_reset_sync.sv",
    "rtl/tjd_clock_gate.sv",
    "rtl/tjd_sram.sv",
    "rtl/tjd_passthrough.sv",
    "rtl/tjd_acs.sv",
    "rtl/tjd_burst_position.sv",
    "rtl/tjd_reestimator.sv",
    "rtl/tjd_bmu.sv",
    "rtl/tjd_detector.sv",
    "rtl/tjd_decoder_acs.sv",
    "rtl/tjd_decoder.sv",
    "rtl/tjd_job_input.sv",
    "rtl/tjd_result_output.sv",
    "rtl/tjd_mbist.sv",
    "rtl/tjd_sequencer.sv",
    "rtl/marengo_tjd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.69, "target_ns": 7.69},
    {"port": "fe_clk", "period_ns": 9.615, "target_ns": 9.615}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "marengo_tjd_tb",
    "files": ["tb/marengo_tjd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=config", "+test=iterations", "+test=malformed", "+test=backpressure",
                 "+test=reset_job", "+test=reset_packet", "+test=reset_result", "+test=mbist", "+test=mbist_during_job",
                 "+test=refit_shift8", "+test=taps_held"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tjd_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_job_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
