module ctr_sync (
  input clk,
  input rst_n,
  input data_in,
  output data_out
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
