// ----------------------------------------------------------------------
// bex_cgate_bind.sv         Clock gate probes on the macro models
// ----------------------------------------------------------------------

bind bex_tb bex_cgate_report u_cgate (
  .clk_core (clk_core)
);

bind fakeregfile_32x46 bex_cgate_probe #(.MACRO("fakeregfile_32x46"), .PIN("rclk")) u_cgate_rclk (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeregfile_32x46 bex_cgate_probe #(.MACRO("fakeregfile_32x46"), .PIN("wclk")) u_cgate_wclk (
  .clock  (wclk),
  .enable (wen_in)
);

bind fakeregfile_64x64 bex_cgate_probe #(.MACRO("fakeregfile_64x64"), .PIN("rclk")) u_cgate_rclk (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeregfile_64x64 bex_cgate_probe #(.MACRO("fakeregfile_64x64"), .PIN("wclk")) u_cgate_wclk (
  .clock  (wclk),
  .enable (wen_in)
);

bind fakeregfile_128x64 bex_cgate_probe #(.MACRO("fakeregfile_128x64"), .PIN("rclk")) u_cgate_rclk (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeregfile_128x64 bex_cgate_probe #(.MACRO("fakeregfile_128x64"), .PIN("wclk")) u_cgate_wclk (
  .clock  (wclk),
  .enable (wen_in)
);

bind fakeram_256x128 bex_cgate_probe #(.MACRO("fakeram_256x128"), .PIN("clk")) u_cgate_clk (
  .clock  (clk),
  .enable (ce_in)
);

bind fakeram7_256x256 bex_cgate_probe #(.MACRO("fakeram7_256x256"), .PIN("clk")) u_cgate_clk (
  .clock  (clk),
  .enable (ce_in)
);
