module ctr_part_reset #(
  parameter VENUES = 4
) (
  input clk,
  input rst_n,
  output [3:0] rst_n_leaf,
  output rst_n_core
);

  // the port asserts every stage at the next edge and releases through all four
  reg stage1;
  reg stage2;
  reg stage3;

  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= rst_n && stage1;
    stage3 <= rst_n && stage2;
  end

  // last stage, one copy per leaf channel and one for the core
  reg stage4_core;
  reg stage4_leaf_0;
  reg stage4_leaf_1;
  reg stage4_leaf_2;

  (* keep *)
  always @(posedge clk) begin
    stage4_core <= rst_n && stage3;
  end

  (* keep *)
  always @(posedge clk) begin
    stage4_leaf_0 <= rst_n && stage3;
  end

  (* keep *)
  always @(posedge clk) begin
    stage4_leaf_1 <= rst_n && stage3;
  end

  (* keep *)
  always @(posedge clk) begin
    stage4_leaf_2 <= rst_n && stage3;
  end

  generate
    if (VENUES > 3) begin : leaf_3
      reg stage4_leaf_3;

      (* keep *)
      always @(posedge clk) begin
        stage4_leaf_3 <= rst_n && stage3;
      end

      assign rst_n_leaf[3] = stage4_leaf_3;
    end else begin : no_leaf_3
      assign rst_n_leaf[3] = 1'b0;
    end
  endgenerate

  assign rst_n_leaf[2:0] = {stage4_leaf_2, stage4_leaf_1, stage4_leaf_0};
  assign rst_n_core = stage4_core;

endmodule
