module ctr_tree_node #(
  parameter VENUE_WIDTH = 2
) (
  input clk,
  input rst_n,

  input [1:0] a_kind,
  input [VENUE_WIDTH-1:0] a_venue,
  input [127:0] a_record,
  output a_pop,

  input [1:0] b_kind,
  input [VENUE_WIDTH-1:0] b_venue,
  input [127:0] b_record,
  output b_pop,

  output reg [1:0] head_kind,
  output reg [VENUE_WIDTH-1:0] head_venue,
  output reg [127:0] head_record,
  input head_pop
);

  localparam KEY_WIDTH = 48 + VENUE_WIDTH;
  localparam ENTRY_WIDTH = 2 + VENUE_WIDTH + 128;

  reg tail_valid;
  reg [1:0] tail_kind;
  reg [VENUE_WIDTH-1:0] tail_venue;
  reg [127:0] tail_record;

  // compare and select
  wire [KEY_WIDTH-1:0] a_key = {a_record[127:80], a_venue};
  wire [KEY_WIDTH-1:0] b_key = {b_record[127:80], b_venue};
  wire take_b = b_key < a_key;
  wire [ENTRY_WIDTH-1:0] a_entry = {a_kind, a_venue, a_record};
  wire [ENTRY_WIDTH-1:0] b_entry = {b_kind, b_venue, b_record};
  wire [ENTRY_WIDTH-1:0] chosen = take_b ? b_entry : a_entry;

  // room from the registered state only
  wire head_watermark = head_kind == 2'd0;
  wire tail_watermark = tail_kind == 2'd0;
  wire room = !tail_valid || tail_watermark;

  assign a_pop = room && !take_b && (a_kind != 2'd0);
  assign b_pop = room && take_b && (b_kind != 2'd0);

  // queue shift
  // the parent's pop only picks one of two prepared head values. the tail data loads without
  // it, since a pop leaves the tail empty anyway, which halves the pop's fanout.
  wire [ENTRY_WIDTH-1:0] head_entry = {head_kind, head_venue, head_record};
  wire [ENTRY_WIDTH-1:0] tail_entry = {tail_kind, tail_venue, tail_record};
  wire [ENTRY_WIDTH-1:0] head_popped = (tail_valid && !tail_watermark) ? tail_entry : chosen;
  wire [ENTRY_WIDTH-1:0] head_kept = (!tail_valid && head_watermark) ? chosen : head_entry;
  wire tail_write = tail_valid ? tail_watermark : !head_watermark;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_kind <= 2'd0;
      head_venue <= {VENUE_WIDTH{1'b0}};
      head_record <= 128'd0;
    end else if (head_pop) begin
      {head_kind, head_venue, head_record} <= head_popped;
    end else begin
      {head_kind, head_venue, head_record} <= head_kept;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_kind <= 2'd0;
    end else begin
      if (head_pop) begin
        tail_valid <= 1'b0;
      end else if (tail_write) begin
        tail_valid <= 1'b1;
      end
      if (tail_write) begin
        tail_kind <= chosen[ENTRY_WIDTH-1 -: 2];
      end
    end
  end

  always @(posedge clk) begin
    if (tail_write) begin
      tail_venue <= chosen[128 +: VENUE_WIDTH];
      tail_record <= chosen[127:0];
    end
  end

endmodule
