../../../rtl/bex_pkg.sv
../../../rtl/bex_clock_gate.sv
../../../rtl/bex_bist_collar.sv
../../../rtl/bex_sram_sp.sv
../../../rtl/bex_sram_rf.sv
../../../rtl/bex_heap.sv
../../../rtl/bex_sorter.sv
../../../rtl/macros/fakeram_256x128.sv
../../../rtl/macros/fakeregfile_32x46.sv
../../../rtl/macros/fakeregfile_64x64.sv
../../../rtl/macros/fakeregfile_128x64.sv
