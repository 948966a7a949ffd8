module ctr_hub_output (
  input clk,
  input rst_n,
  input scan_enable,

  input [1:0] a_kind,
  input [3:0] a_venue,
  input [127:0] a_record,
  output a_pop,

  input [1:0] b_kind,
  input [3:0] b_venue,
  input [127:0] b_record,
  output b_pop,

  output reg head_valid,
  output reg head_gap,
  output reg [3:0] head_venue,
  output reg [127:0] head_record,
  input head_pop
);

  localparam ENTRY_WIDTH = 133;

  reg tail_valid;
  reg tail_gap;
  reg [3:0] tail_venue;
  reg [127:0] tail_record;

  // compare and select
  wire [51:0] a_key = {a_record[127:80], a_venue};
  wire [51:0] b_key = {b_record[127:80], b_venue};
  wire take_b = b_key < a_key;
  wire [1:0] chosen_kind = take_b ? b_kind : a_kind;
  wire [ENTRY_WIDTH-1:0] a_entry = {a_kind[1], a_venue, a_record};
  wire [ENTRY_WIDTH-1:0] b_entry = {b_kind[1], b_venue, b_record};
  wire [ENTRY_WIDTH-1:0] chosen = take_b ? b_entry : a_entry;
  wire chosen_valid = chosen_kind != 2'd0;

  // room from the registered state only
  wire room = !tail_valid;

  assign a_pop = room && !take_b && (a_kind != 2'd0);
  assign b_pop = room && take_b && (b_kind != 2'd0);

  // head
  // A watermark is never stored, so an invalid head loads the next entry as a popped one does.
  // The record bits sit behind a clock gate, so that the pop reaches only the gate enable and
  // three flops instead of a select in front of every bit.
  wire advance = head_pop || !head_valid;
  wire [ENTRY_WIDTH-1:0] tail_entry = {tail_gap, tail_venue, tail_record};
  wire [ENTRY_WIDTH-1:0] next_entry = tail_valid ? tail_entry : chosen;
  wire next_valid = tail_valid || chosen_valid;
  wire head_clk;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_gap <= 1'b0;
    end else if (advance) begin
      head_valid <= next_valid;
      head_gap <= next_entry[ENTRY_WIDTH-1];
    end
  end

  ctr_clock_gate u_head_gate (
    .clk(clk),
    .enable(advance && next_valid),
    .force_on(!rst_n),
    .scan_enable(scan_enable),
    .gated_clk(head_clk)
  );

  always @(posedge head_clk) begin
    {head_venue, head_record} <= next_entry[131:0];
  end

  // tail, written while the head holds a record and the tail does not
  wire tail_write = head_valid && !tail_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
    end else begin
      tail_valid <= !advance && next_valid;
    end
  end

  always @(posedge clk) begin
    if (tail_write) begin
      {tail_gap, tail_venue, tail_record} <= chosen;
    end
  end

endmodule
