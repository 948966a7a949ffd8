module ctr_hub_time_base (
  input clk,
  input rst_n,

  input low_write,
  input high_write,
  input low_read,
  input [31:0] write_data,

  output [31:0] now_low,
  output reg [15:0] captured,
  output reg written,

  output [3:0] partition_time_valid,
  output [191:0] partition_time_now
);

  reg [47:0] now;
  reg [31:0] staged;

  // time base
  always @(posedge clk) begin
    if (!rst_n) begin
      now <= 48'd0;
      written <= 1'b0;
    end else if (high_write) begin
      now <= {write_data[15:0], staged};
      written <= 1'b1;
    end else begin
      now <= now + 48'd1;
    end
  end

  assign now_low = now[31:0];

  // staged low half and captured high half
  always @(posedge clk) begin
    if (!rst_n) begin
      staged <= 32'd0;
      captured <= 16'd0;
    end else begin
      if (low_write) begin
        staged <= write_data;
      end
      if (low_read) begin
        captured <= now[47:32];
      end
    end
  end

  // broadcast, one register per partition at its notch
  genvar part;
  generate
    for (part = 0; part < 4; part = part + 1) begin : broadcast
      reg valid;
      reg [47:0] value;

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= written;
        end
      end

      (* keep *)
      always @(posedge clk) begin
        value <= now;
      end

      assign partition_time_valid[part] = valid;
      assign partition_time_now[part*48 +: 48] = value;
    end
  endgenerate

endmodule
