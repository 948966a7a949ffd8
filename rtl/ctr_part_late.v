module ctr_part_late (
  input clk,
  input rst_n,

  input [3:0] late_valid,
  input [511:0] late_record,
  output [3:0] late_take,

  output reg lat_valid,
  output reg lat_last,
  output reg [1:0] lat_venue,
  output reg [63:0] lat_data,
  input lat_credit
);

  reg credit_return;
  reg [1:0] credits;
  reg second_pending;
  reg [1:0] held_venue;
  reg [1:0] last_served;

  // round robin after the last venue served
  wire [1:0] next_1 = last_served + 2'd1;
  wire [1:0] next_2 = last_served + 2'd2;
  wire [1:0] next_3 = last_served + 2'd3;
  reg [1:0] pick;

  always @(*) begin
    if (late_valid[next_1]) begin
      pick = next_1;
    end else if (late_valid[next_2]) begin
      pick = next_2;
    end else if (late_valid[next_3]) begin
      pick = next_3;
    end else begin
      pick = last_served;
    end
  end

  // beat selection
  wire credit_available = (credits != 2'd0) || credit_return;
  wire start = !second_pending && (late_valid != 4'd0) && credit_available;
  wire finish = second_pending && credit_available;
  wire send = start || finish;
  wire [1:0] beat_venue = second_pending ? held_venue : pick;
  wire [127:0] beat_record = late_record[beat_venue*128 +: 128];
  wire [63:0] beat_data = second_pending ? beat_record[63:0] : beat_record[127:64];

  assign late_take = {3'd0, finish} << held_venue;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 2'd2;
      second_pending <= 1'b0;
      held_venue <= 2'd0;
      last_served <= 2'd3;
    end else begin
      credit_return <= lat_credit;
      credits <= credits + {1'b0, credit_return} - {1'b0, send};
      if (start) begin
        second_pending <= 1'b1;
        held_venue <= pick;
        last_served <= pick;
      end else if (finish) begin
        second_pending <= 1'b0;
      end
    end
  end

  // late beat register
  always @(posedge clk) begin
    if (!rst_n) begin
      lat_valid <= 1'b0;
      lat_last <= 1'b0;
      lat_venue <= 2'd0;
    end else begin
      lat_valid <= send;
      lat_last <= finish;
      lat_venue <= beat_venue;
    end
  end

  always @(posedge clk) begin
    lat_data <= beat_data;
  end

endmodule
