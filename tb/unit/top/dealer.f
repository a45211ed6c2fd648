rtl/bex_pkg.sv
rtl/bex_skid.sv
rtl/bex_sync.sv
rtl/bex_dealer.sv
tb/unit/top/tb_dealer.sv
