module ctr_part_crossing (
  input clk,
  input rst_n,

  input [1:0] head_kind,
  input [1:0] head_venue,
  input [127:0] head_record,
  output head_pop,

  output reg win_valid,
  output reg [1:0] win_kind,
  output reg [1:0] win_venue,
  output reg [127:0] win_record,
  input win_credit
);

  reg credit_return;
  reg [2:0] credits;

  // a returned credit is spent in the cycle it is registered, which closes the loop in four
  wire credit_available = (credits != 3'd0) || credit_return;
  wire send = (head_kind != 2'd0) && credit_available;

  assign head_pop = send;

  // credit count
  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'd4;
    end else begin
      credit_return <= win_credit;
      credits <= credits + {2'd0, credit_return} - {2'd0, send};
    end
  end

  // winner register
  always @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_kind <= 2'd0;
    end else begin
      win_valid <= 1'b1;
      win_kind <= send ? head_kind : 2'd0;
    end
  end

  // an unsent record goes out as a watermark at its own key
  always @(posedge clk) begin
    win_venue <= head_venue;
    win_record <= head_record;
  end

endmodule
