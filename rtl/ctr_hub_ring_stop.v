module ctr_hub_ring_stop (
  input clk,
  input rst_n,

  input packet_valid,
  input [47:0] packet,

  output reg ring_out_valid,
  output reg [47:0] ring_out_data,

  output time_low_write,
  output time_high_write,
  output time_low_read,
  input [31:0] time_now_low,
  input [15:0] time_captured,
  input time_written,

  output counter_clear,
  input [11:0] counter_value
);

  localparam OP_READ = 3'd1;
  localparam OP_WRITE = 3'd2;
  localparam OP_READ_RESPONSE = 3'd5;
  localparam OP_WRITE_RESPONSE = 3'd6;
  localparam OP_ERROR = 3'd7;

  // decode
  wire [2:0] op = packet[47:45];
  wire [2:0] stop = packet[44:42];
  wire [9:0] address = packet[41:32];
  wire [31:0] data = packet[31:0];
  wire read = op == OP_READ;
  wire write = op == OP_WRITE;
  wire local_stop = stop == 3'd0;
  wire time_low = address == 10'h000;
  wire time_high = address == 10'h001;
  wire status = address == 10'h002;
  wire event_counter = address[9:6] == 4'b0100;
  wire readable = time_low || time_high || status || event_counter;
  wire writable = time_low || time_high || event_counter;
  wire do_read = packet_valid && local_stop && read && readable;
  wire do_write = packet_valid && local_stop && write && writable;

  assign time_low_write = do_write && time_low;
  assign time_high_write = do_write && time_high;
  assign time_low_read = do_read && time_low;
  assign counter_clear = do_write && event_counter;

  // read data
  reg [31:0] read_data;

  always @(*) begin
    if (time_low) begin
      read_data = time_now_low;
    end else if (time_high) begin
      read_data = {16'd0, time_captured};
    end else if (status) begin
      read_data = {31'd0, time_written};
    end else begin
      read_data = {20'd0, counter_value};
    end
  end

  // response, where any op other than read or write ends because the hub stop sees every request first
  reg [2:0] response_op;
  reg [2:0] response_stop;

  always @(*) begin
    response_op = OP_ERROR;
    response_stop = stop;
    if ((read || write) && !local_stop) begin
      response_op = op;
      response_stop = stop - 3'd1;
    end else if (do_read) begin
      response_op = OP_READ_RESPONSE;
    end else if (do_write) begin
      response_op = OP_WRITE_RESPONSE;
    end
  end

  // execute stage, with the packet held by the ring master until its response returns
  reg result_valid;
  reg [2:0] result_op;
  reg [2:0] result_stop;
  reg [31:0] result_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= packet_valid;
    end
  end

  always @(posedge clk) begin
    if (packet_valid) begin
      result_op <= response_op;
      result_stop <= response_stop;
      result_data <= do_read ? read_data : data;
    end
  end

  // output register towards nw
  always @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= result_valid;
    end
  end

  always @(posedge clk) begin
    if (result_valid) begin
      ring_out_data <= {result_op, result_stop, address, result_data};
    end
  end

endmodule
