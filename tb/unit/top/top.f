rtl/bex_pkg.sv
rtl/bex_skid.sv
rtl/bex_sync.sv
rtl/bex_reset_sync.sv
rtl/bex_rev_bit.sv
rtl/bex_lockup.sv
rtl/bex_clock_gate.sv
rtl/bex_bist_collar.sv
rtl/bex_sram_sp.sv
rtl/bex_sram_rf.sv
rtl/macros/fakeram7_256x256.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_32x46.sv
rtl/macros/fakeregfile_64x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/bex_def_cache.sv
rtl/bex_stepper.sv
rtl/bex_orient.sv
rtl/bex_strip_cut.sv
rtl/bex_heap.sv
rtl/bex_sorter.sv
rtl/bex_lane.sv
rtl/bex_in_buffer.sv
rtl/bex_dealer.sv
rtl/bex_skid_open.sv
rtl/bex_crossbar.sv
rtl/bex_skid_select.sv
rtl/bex_out_stage.sv
rtl/bex_status_snap.sv
rtl/bex_ahb_regs.sv
rtl/bex_tap.sv
rtl/bex_mbist_ctrl.sv
rtl/bex_top.sv
tb/unit/top/tb_top.sv
