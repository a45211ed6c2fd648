tb/gate/bex_scan_check.sv
tb/gate/bex_top_gate_tb.sv
rtl/macros/fakeram7_256x256.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeregfile_32x46.sv
rtl/macros/fakeregfile_64x64.sv
rtl/macros/fakeregfile_128x64.sv
