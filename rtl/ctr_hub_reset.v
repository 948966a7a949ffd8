module ctr_hub_reset (
  input clk,
  input rst_n_sync,
  output hub_rst_n,
  output [3:0] partition_rst_n
);

  reg [4:0] hub_stage;
  reg [3:0] partition_stage;

  // hub release after five more edges, kept apart from the partition copies
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n_sync) begin
      hub_stage <= 5'd0;
    end else begin
      hub_stage <= {hub_stage[3:0], 1'b1};
    end
  end

  assign hub_rst_n = hub_stage[4];

  // one register per partition, placed at its notch, so identical copies must not be merged
  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : partition
      (* keep *)
      always @(posedge clk) begin
        partition_stage[part] <= rst_n_sync;
      end
    end
  endgenerate

  assign partition_rst_n = partition_stage;

endmodule
