module ctr_hub_recovery (
  input clk,
  input rst_n,
  input scan_enable,

  input recovery_valid,
  input recovery_last,
  input [3:0] recovery_venue,
  input [63:0] recovery_data,
  output reg recovery_ready,

  output reg [3:0] rcv_valid,
  output [3:0] rcv_last,
  output [7:0] rcv_venue,
  output [255:0] rcv_data,
  input [3:0] rcv_credit
);

  // capture register at the south end
  reg held_valid;
  reg held_last;
  reg [3:0] held_venue;
  reg [63:0] held_data;
  wire held_clk;

  wire take = recovery_valid && recovery_ready;

  ctr_clock_gate u_held_gate (
    .clk(clk),
    .enable(take),
    .force_on(!rst_n),
    .scan_enable(scan_enable),
    .gated_clk(held_clk)
  );

  always @(posedge held_clk) begin
    if (!rst_n) begin
      held_last <= 1'b0;
      held_venue <= 4'd0;
    end else begin
      held_last <= recovery_last;
      held_venue <= recovery_venue;
    end
  end

  always @(posedge held_clk) begin
    held_data <= recovery_data;
  end

  // beat credits
  // a returned credit is spent in the cycle it is registered, which closes the loop in four
  reg [3:0] credit_return;
  wire [3:0] send;
  wire [3:0] credit_next;

  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : channel
      reg [2:0] credits;
      reg last;
      reg [1:0] venue;
      reg [63:0] data;
      wire beat_clk;

      wire credit_available = (credits != 3'd0) || credit_return[part];

      assign send[part] = held_valid && (held_venue[3:2] == part) && credit_available;

      wire [2:0] credits_next = credits + {2'd0, credit_return[part]} - {2'd0, send[part]};

      always @(posedge clk) begin
        if (!rst_n) begin
          credits <= 3'd4;
        end else begin
          credits <= credits_next;
        end
      end

      assign credit_next[part] = (credits_next != 3'd0) || rcv_credit[part];

      // partition beat register
      ctr_clock_gate u_beat_gate (
        .clk(clk),
        .enable(send[part]),
        .force_on(!rst_n),
        .scan_enable(scan_enable),
        .gated_clk(beat_clk)
      );

      always @(posedge beat_clk) begin
        if (!rst_n) begin
          last <= 1'b0;
          venue <= 2'd0;
        end else begin
          last <= held_last;
          venue <= held_venue[1:0];
        end
      end

      always @(posedge beat_clk) begin
        data <= held_data;
      end

      assign rcv_last[part] = last;
      assign rcv_venue[part*2 +: 2] = venue;
      assign rcv_data[part*64 +: 64] = data;
    end
  endgenerate

  // one capture register, kept ready while full only if every partition has a credit for the
  // next cycle, so that the held beat is sure to leave as the next one arrives
  wire drain = send != 4'd0;
  wire held_next = take || (held_valid && !drain);

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      recovery_ready <= 1'b0;
      rcv_valid <= 4'd0;
      credit_return <= 4'd0;
    end else begin
      held_valid <= held_next;
      recovery_ready <= !held_next || (credit_next == 4'hF);
      rcv_valid <= send;
      credit_return <= rcv_credit;
    end
  end

endmodule
