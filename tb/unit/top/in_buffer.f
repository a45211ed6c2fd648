rtl/bex_pkg.sv
rtl/bex_bist_collar.sv
rtl/bex_clock_gate.sv
rtl/bex_sram_sp.sv
rtl/macros/fakeram7_256x256.sv
rtl/macros/fakeram_256x128.sv
rtl/bex_in_buffer.sv
tb/unit/top/tb_in_buffer.sv
