tb/gate/bex_scan_check.sv
tb/gate/bex_lane_scan_tb.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_32x46.sv
rtl/macros/fakeregfile_64x64.sv
rtl/macros/fakeregfile_128x64.sv
