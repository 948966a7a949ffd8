module ctr_part_events (
  input clk,
  input rst_n,

  input [3:0] leaf_dup,
  input [3:0] leaf_gap,
  input [3:0] leaf_late,
  input [11:0] leaf_drop,
  input [3:0] recovery_drop,

  output reg [3:0] event_dup,
  output reg [3:0] event_gap,
  output reg [3:0] event_late,
  output reg [11:0] event_drop
);

  // drops of venue v in bits 3v+2:3v, a recovery for an absent venue counted with its own
  wire [11:0] drop_count;

  genvar venue;
  generate
    for (venue = 0; venue < 4; venue = venue + 1) begin : drops
      assign drop_count[3*venue +: 3] = leaf_drop[3*venue +: 3] + {2'd0, recovery_drop[venue]};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      event_dup <= 4'd0;
      event_gap <= 4'd0;
      event_late <= 4'd0;
      event_drop <= 12'd0;
    end else begin
      event_dup <= leaf_dup;
      event_gap <= leaf_gap;
      event_late <= leaf_late;
      event_drop <= drop_count;
    end
  end

endmodule
