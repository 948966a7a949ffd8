module ctr_part_ring #(
  parameter VENUES = 4
) (
  input clk,
  input rst_n,

  input ring_in_valid,
  input [47:0] ring_in_data,
  output reg ring_out_valid,
  output reg [47:0] ring_out_data,

  input [127:0] status_head,
  input [3:0] status_head_set,
  input [3:0] status_gap_open,
  input [3:0] status_waiting,
  input [127:0] status_floor,

  output [63:0] bound,
  output [63:0] gap_wait
);

  localparam OP_READ = 3'd1;
  localparam OP_WRITE = 3'd2;
  localparam OP_READ_RESPONSE = 3'd5;
  localparam OP_WRITE_RESPONSE = 3'd6;
  localparam OP_ERROR = 3'd7;
  localparam ADDRESS_VENUES = 10'h040;
  localparam [2:0] VENUE_COUNT = VENUES[2:0];

  // port register
  reg packet_valid;
  reg [47:0] packet;

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= ring_in_valid;
    end
  end

  always @(posedge clk) begin
    packet <= ring_in_data;
  end

  // decode
  wire [2:0] op = packet[47:45];
  wire [2:0] stop = packet[44:42];
  wire [9:0] address = packet[41:32];
  wire [15:0] write_data = packet[15:0];
  wire request = (op == OP_READ) || (op == OP_WRITE);
  wire local_stop = stop == 3'd0;
  wire [1:0] venue = address[5:4];
  wire [3:0] offset = address[3:0];
  wire venue_address = (address[9:6] == 4'd0) && ({1'b0, venue} < VENUE_COUNT);
  wire venues_address = address == ADDRESS_VENUES;
  wire readable = (venue_address && (offset <= 4'd4)) || venues_address;
  wire writable = venue_address && (offset <= 4'd1);
  wire do_read = packet_valid && local_stop && (op == OP_READ) && readable;
  wire do_write = packet_valid && local_stop && (op == OP_WRITE) && writable;

  // venue registers
  genvar v;
  generate
    for (v = 0; v < 4; v = v + 1) begin : venue_registers
      if (v < VENUES) begin : present
        reg [15:0] bound_value;
        reg [15:0] gap_wait_value;

        always @(posedge clk) begin
          if (!rst_n) begin
            bound_value <= 16'd1000;
            gap_wait_value <= 16'd1000;
          end else if (do_write && (venue == v)) begin
            if (offset == 4'd0) begin
              bound_value <= write_data;
            end else begin
              gap_wait_value <= write_data;
            end
          end
        end

        assign bound[v*16 +: 16] = bound_value;
        assign gap_wait[v*16 +: 16] = gap_wait_value;
      end else begin : absent
        assign bound[v*16 +: 16] = 16'd1000;
        assign gap_wait[v*16 +: 16] = 16'd1000;
      end
    end
  endgenerate

  // read data
  reg [31:0] read_data;

  always @(*) begin
    case (offset)
      4'd0: read_data = {16'd0, bound[venue*16 +: 16]};
      4'd1: read_data = {16'd0, gap_wait[venue*16 +: 16]};
      4'd2: read_data = status_head[venue*32 +: 32];
      4'd3: read_data = {29'd0, status_waiting[venue], status_gap_open[venue], status_head_set[venue]};
      default: read_data = status_floor[venue*32 +: 32];
    endcase
    if (venues_address) begin
      read_data = {29'd0, VENUE_COUNT};
    end
  end

  // response
  reg [47:0] response;

  always @(*) begin
    response = packet;
    if (request && !local_stop) begin
      response[44:42] = stop - 3'd1;
    end else if (request) begin
      if (do_read) begin
        response[47:45] = OP_READ_RESPONSE;
        response[31:0] = read_data;
      end else if (do_write) begin
        response[47:45] = OP_WRITE_RESPONSE;
      end else begin
        response[47:45] = OP_ERROR;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= packet_valid;
    end
  end

  always @(posedge clk) begin
    ring_out_data <= response;
  end

endmodule
