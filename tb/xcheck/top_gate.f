rtl/macros/fakeram7_256x256.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_32x46.sv
rtl/macros/fakeregfile_64x64.sv
rtl/macros/fakeregfile_128x64.sv
tb/xcheck/bex_xcheck_tally.sv
tb/xcheck/bex_xcheck_top.sv
