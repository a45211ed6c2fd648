{
  "top": "bex_lane",
  "files": ["rtl/bex_pkg.sv", "rtl/bex_skid.sv", "rtl/bex_lockup.sv", "rtl/bex_clock_gate.sv",
            "rtl/bex_bist_collar.sv", "rtl/bex_sram_sp.sv", "rtl/bex_sram_rf.sv",
            "rtl/bex_stepper.sv", "rtl/bex_def_cache.sv", "rtl/bex_orient.sv", "rtl/bex_strip_cut.sv",
            "rtl/bex_heap.sv", "rtl/bex_sorter.sv", "rtl/bex_lane.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.667, "target_ns": 0.667}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "bex_tb",
    "files": ["rtl/bex_sync.sv", "rtl/bex_reset_sync.sv", "rtl/bex_status_snap.sv",
              "rtl/bex_in_buffer.sv", "rtl/bex_dealer.sv", "rtl/bex_skid_open.sv", "rtl/bex_crossbar.sv", "rtl/bex_skid_select.sv", "rtl/bex_out_stage.sv",
              "rtl/bex_rev_bit.sv", "rtl/bex_ahb_regs.sv", "rtl/bex_tap.sv", "rtl/bex_mbist_ctrl.sv", "rtl/bex_top.sv",
              "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": ["+test=workload", "+test=random", "+test=orient +macro_fault=one +seed=19", "+test=crossing", "+test=swaths", "+test=longref", "+test=overflow", "+test=backpressure", "+test=resets", "+test=ahb +macro_fault=all", "+test=tap_bist", "+test=fence"]
  },
  "spec": "doc/interface.rst",
  "model": "model/bex_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_32x46", "fakeregfile_64x64", "fakeregfile_128x64",
             "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/lane.mk", "sdc": ["constraints/bex_lane.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
