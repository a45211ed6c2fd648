tb/bex_tb_strip.sv
tb/bex_tb.sv
