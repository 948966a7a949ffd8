module ctr_part_events (
  input clk,
  input rst_n,

  input [3:0] leaf_dup,
  input [3:0] leaf_gap,
  input [3:0] leaf_late,
  input [3:0] leaf_drop,
  input [3:0] recovery_drop,

  output reg [3:0] event_dup,
  output reg [3:0] event_gap,
  output reg [3:0] event_late,
  output reg [3:0] event_drop
);

  always @(posedge clk) begin
    if (!rst_n) begin
      event_dup <= 4'd0;
      event_gap <= 4'd0;
      event_late <= 4'd0;
      event_drop <= 4'd0;
    end else begin
      event_dup <= leaf_dup;
      event_gap <= leaf_gap;
      event_late <= leaf_late;
      event_drop <= leaf_drop | recovery_drop;
    end
  end

endmodule
