module ctr_clock_gate (
  input  clk,
  input  enable,
  input  force_on,
  input  scan_enable,
  output gated_clk
);

  ICGx1_ASAP7_75t_R u_cell (
    .CLK(clk),
    .ENA(enable | force_on),
    .SE(scan_enable),
    .GCLK(gated_clk)
  );

endmodule
