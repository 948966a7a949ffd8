module ctr_part_recovery #(
  parameter VENUES = 4
) (
  input clk,
  input rst_n,
  input scan_enable,

  input rcv_valid,
  input rcv_last,
  input [1:0] rcv_venue,
  input [63:0] rcv_data,
  output reg rcv_credit,

  output [3:0] leaf_valid,
  output [127:0] leaf_record,
  input [3:0] leaf_ready,

  output [3:0] drop
);

  localparam BEAT_WIDTH = 67;
  localparam [2:0] VENUE_COUNT = VENUES[2:0];

  // beat buffer
  // The slots take rcv_* directly, so a beat can leave in the cycle after it arrives. The slot
  // after the newest beat loads at every edge and port_valid tells whether it took a beat, which
  // keeps rcv_valid off the clock gates. A full buffer loads nothing, as that slot is the head.
  reg port_valid;
  reg [1:0] write_index;
  reg [1:0] read_index;
  reg [2:0] count;
  wire [4*BEAT_WIDTH-1:0] beats;
  wire [3:0] beat_clk;

  wire [1:0] load_index = write_index + {1'b0, port_valid};
  wire full = (count == 3'd4) || ((count == 3'd3) && port_valid);

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : buffer
      reg [BEAT_WIDTH-1:0] entry;

      ctr_clock_gate u_gate (
        .clk(clk),
        .enable(!full && (load_index == slot)),
        .force_on(!rst_n),
        .scan_enable(scan_enable),
        .gated_clk(beat_clk[slot])
      );

      always @(posedge beat_clk[slot]) begin
        entry <= {rcv_last, rcv_venue, rcv_data};
      end

      assign beats[slot*BEAT_WIDTH +: BEAT_WIDTH] = entry;
    end
  endgenerate

  wire [BEAT_WIDTH-1:0] head = beats[read_index*BEAT_WIDTH +: BEAT_WIDTH];
  wire head_valid = (count != 3'd0) || port_valid;
  wire head_last = head[66];
  wire [63:0] head_data = head[63:0];

  // record assembly
  reg first_valid;
  reg [1:0] first_venue;
  reg [63:0] first_data;

  wire first_present = first_valid && ({1'b0, first_venue} < VENUE_COUNT);
  wire second_ready = head_valid && head_last && first_valid;
  wire record_valid = second_ready && first_present;
  wire record_taken = record_valid && leaf_ready[first_venue];
  wire record_dropped = second_ready && !first_present;
  wire stray_second = head_valid && head_last && !first_valid;
  wire take_first = head_valid && !head_last;
  wire pop = take_first || record_taken || record_dropped || stray_second;

  wire first_clk;

  ctr_clock_gate u_first_gate (
    .clk(clk),
    .enable(take_first),
    .force_on(!rst_n),
    .scan_enable(scan_enable),
    .gated_clk(first_clk)
  );

  always @(posedge first_clk) begin
    first_venue <= head[65:64];
    first_data <= head_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else if (take_first) begin
      first_valid <= 1'b1;
    end else if (record_taken || record_dropped) begin
      first_valid <= 1'b0;
    end
  end

  // buffer pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 3'd0;
    end else begin
      port_valid <= rcv_valid;
      write_index <= load_index;
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'd0, port_valid} - {2'd0, pop};
    end
  end

  // leaf request
  genvar venue;
  generate
    for (venue = 0; venue < 4; venue = venue + 1) begin : request
      assign leaf_valid[venue] = record_valid && (first_venue == venue);
    end
  endgenerate

  assign leaf_record = {first_data, head_data};

  assign drop = {3'd0, record_dropped} << first_venue;

  // beat credit
  always @(posedge clk) begin
    if (!rst_n) begin
      rcv_credit <= 1'b0;
    end else begin
      rcv_credit <= pop;
    end
  end

endmodule
