{
  "top": "prasiolite_uci",
  "files": [
    "rtl/polar_tables_pkg.sv",
    "rtl/rate_recovery_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/ram_256x32.sv",
    "rtl/pulse_sync.sv",
    "rtl/desc_queue.sv",
    "rtl/apb_regs.sv",
    "rtl/uci_params.sv",
    "rtl/re_demux_div.sv",
    "rtl/re_demux_pick.sv",
    "rtl/re_demux_plan.sv",
    "rtl/re_demux_classify.sv",
    "rtl/re_demux_route.sv",
    "rtl/re_demux_lane.sv",
    "rtl/re_demux_pack.sv",
    "rtl/re_demux_track.sv",
    "rtl/re_demux.sv",
    "rtl/rate_recovery_lane.sv",
    "rtl/rate_recovery_buffer.sv",
    "rtl/rate_recovery.sv",
    "rtl/rm_decoder.sv",
    "rtl/polar_pe.sv",
    "rtl/polar_classify.sv",
    "rtl/polar_psum_fetch.sv",
    "rtl/polar_select.sv",
    "rtl/polar_decoder.sv",
    "rtl/uci_result.sv",
    "rtl/iq_pipe.sv",
    "rtl/prasiolite_uci.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_apb", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_iq", "period_ns": 2.0345, "target_ns": 2.0345}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_apb_n", "active": "low", "sync": false},
    {"port": "rst_iq_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "prasiolite_uci_tb",
    "files": ["tb/prasiolite_uci_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rm_sizes",
      "+test=polar_sizes",
      "+test=part2_rank",
      "+test=errors",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_short",
      "+test=reset_apb",
      "+test=reset_iq",
      "+test=apb_regs +case=errors",
      "+test=standard_codes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uci.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_polar1024_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
