{
  "top": "vdl2_demod",
  "files": [
    "rtl/cdc_sync.v",
    "rtl/rst_sync.v",
    "rtl/clk_gate.v",
    "rtl/sram_512x64.v",
    "rtl/sram_512x32.v",
    "rtl/sram_512x16.v",
    "rtl/sram_64x64.v",
    "rtl/smp_if.v",
    "rtl/cap_pipe.v",
    "rtl/apb_if.v",
    "rtl/metal_rev.v",
    "rtl/reg_bank.v",
    "rtl/frame_seq.v",
    "rtl/pfb_filter.v",
    "rtl/pfb_fft.v",
    "rtl/bb_ctrl.v",
    "rtl/sync_corr.v",
    "rtl/dopp_est.v",
    "rtl/demod_dp.v",
    "rtl/chan_state.v",
    "rtl/sym_out.v",
    "rtl/vdl2_demod.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "smp_clk", "period_ns": 19.531, "target_ns": 19.531},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "smp_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "vdl2_demod_tb",
    "files": ["tb/vdl2_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=levels +discard=11", "+test=resync", "+test=timing",
                 "+test=trailing", "+test=resets", "+test=reset_all +seed=7", "+test=apb",
                 "+test=overflow +case=peaks +discard=12", "+test=backpressure", "+test=enable",
                 "+test=saturation"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdl2_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
