rtl/bex_pkg.sv
rtl/bex_skid.sv
rtl/bex_skid_open.sv
rtl/bex_crossbar.sv
tb/unit/top/tb_crossbar.sv
