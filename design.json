{
  "top": "mps",
  "files": [
    "rtl/mps_pkg.sv",
    "rtl/mps_sync.sv",
    "rtl/mps_reset_sync.sv",
    "rtl/mps_clock_gate.sv",
    "rtl/mps_sram_512x64.sv",
    "rtl/mps_sram_512x32.sv",
    "rtl/mps_sram_256x16.sv",
    "rtl/mps_capture.sv",
    "rtl/mps_codegen.sv",
    "rtl/mps_replay.sv",
    "rtl/mps_lane.sv",
    "rtl/mps_lane_array.sv",
    "rtl/mps_power.sv",
    "rtl/mps_cancel.sv",
    "rtl/mps_seq.sv",
    "rtl/mps_report.sv",
    "rtl/mps_regs.sv",
    "rtl/mps_ring_crossing.sv",
    "rtl/mps_ring_node.sv",
    "rtl/mps.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.68, "target_ns": 8.68},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mps_tb",
    "files": ["tb/mps_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=r4_dump",
      "+test=ring +ring_phase=11.9",
      "+test=resets +ring_phase=17.3",
      "+test=saturation +ring_phase=29.1",
      "+test=r13_no_users",
      "+test=r1_seg_offset +ring_phase=0.77",
      "+test=r2_stall",
      "+test=r3_settings",
      "+test=r11_code_change +ring_phase=35.5",
      "+test=r6_tail_busy",
      "+test=random_ready +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mps_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/mps_func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "The Design of Multipath Searcher by Using VHDL Code, Appendix G",
    "3GPP TS 25.213, Spreading and modulation (FDD), section 4.3.2.2"
  ]}
}
