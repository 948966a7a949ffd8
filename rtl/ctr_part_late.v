module ctr_part_late (
  input clk,
  input rst_n,

  input [3:0] late_valid,
  input [511:0] late_record,
  output [3:0] late_take,

  output reg lat_valid,
  output reg [1:0] lat_venue,
  output reg [127:0] lat_data,
  input lat_credit
);

  reg credit_return;
  reg [2:0] credits;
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

  // one whole record for each credit
  // The take reaches the venue's late register in the same cycle, so that the register can load
  // the next late record at the edge at which this one leaves.
  wire credit_available = (credits != 3'd0) || credit_return;
  wire send = (late_valid != 4'd0) && credit_available;

  assign late_take = {3'd0, send} << pick;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'd4;
      last_served <= 2'd3;
    end else begin
      credit_return <= lat_credit;
      credits <= credits + {2'd0, credit_return} - {2'd0, send};
      if (send) begin
        last_served <= pick;
      end
    end
  end

  // late record register
  always @(posedge clk) begin
    if (!rst_n) begin
      lat_valid <= 1'b0;
      lat_venue <= 2'd0;
    end else begin
      lat_valid <= send;
      lat_venue <= pick;
    end
  end

  always @(posedge clk) begin
    lat_data <= late_record[pick*128 +: 128];
  end

endmodule
