module ctr_hub_input_queue (
  input clk,
  input rst_n,
  input scan_enable,

  input win_valid,
  input [1:0] win_kind,
  input [1:0] win_venue,
  input [127:0] win_record,
  output reg win_credit,

  output reg [1:0] head_kind,
  output reg [1:0] head_venue,
  output reg [127:0] head_record,
  input head_pop
);

  localparam HEAD_WIDTH = 132;
  localparam ENTRY_WIDTH = 131;

  reg [2:0] count;
  reg [1:0] watermark_venue;
  reg [47:0] watermark_time;
  reg [ENTRY_WIDTH-1:0] entry_1;
  reg [ENTRY_WIDTH-1:0] entry_2;
  reg [ENTRY_WIDTH-1:0] entry_3;

  // arrivals
  wire arrive_entry = win_valid && (win_kind != 2'd0);
  wire arrive_watermark = win_valid && (win_kind == 2'd0);
  wire [HEAD_WIDTH-1:0] incoming = {win_kind, win_venue, win_record};
  wire [ENTRY_WIDTH-1:0] incoming_entry = {win_kind[1], win_venue, win_record};
  wire [HEAD_WIDTH-1:0] watermark_head = {2'd0, watermark_venue, watermark_time, 80'd0};
  wire [HEAD_WIDTH-1:0] refill = win_valid ? incoming : watermark_head;

  // head register, popped by the node only while it holds a record or marker
  wire [HEAD_WIDTH-1:0] head = {head_kind, head_venue, head_record};
  wire [HEAD_WIDTH-1:0] entry_1_head = {entry_1[130], !entry_1[130], entry_1[129:0]};
  wire [HEAD_WIDTH-1:0] head_popped = (count == 3'd1) ? refill : entry_1_head;
  wire [HEAD_WIDTH-1:0] head_kept = (count == 3'd0) ? refill : head;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_kind <= 2'd0;
      head_venue <= 2'd0;
      head_record <= 128'd0;
    end else begin
      {head_kind, head_venue, head_record} <= head_pop ? head_popped : head_kept;
    end
  end

  // entries behind the head
  wire [2:0] entry_clk;

  ctr_clock_gate u_gate_1 (
    .clk(clk),
    .enable((count > 3'd1) || (arrive_entry && (count == 3'd1))),
    .force_on(!rst_n),
    .scan_enable(scan_enable),
    .gated_clk(entry_clk[0])
  );

  ctr_clock_gate u_gate_2 (
    .clk(clk),
    .enable((count > 3'd2) || (arrive_entry && (count == 3'd2))),
    .force_on(!rst_n),
    .scan_enable(scan_enable),
    .gated_clk(entry_clk[1])
  );

  ctr_clock_gate u_gate_3 (
    .clk(clk),
    .enable((count > 3'd3) || (arrive_entry && (count == 3'd3))),
    .force_on(!rst_n),
    .scan_enable(scan_enable),
    .gated_clk(entry_clk[2])
  );

  wire [ENTRY_WIDTH-1:0] entry_1_popped = (count > 3'd2) ? entry_2 : incoming_entry;
  wire [ENTRY_WIDTH-1:0] entry_1_kept = (count == 3'd1) ? incoming_entry : entry_1;
  wire [ENTRY_WIDTH-1:0] entry_2_popped = (count > 3'd3) ? entry_3 : incoming_entry;
  wire [ENTRY_WIDTH-1:0] entry_2_kept = (count == 3'd2) ? incoming_entry : entry_2;
  wire [ENTRY_WIDTH-1:0] entry_3_kept = (count == 3'd3) ? incoming_entry : entry_3;

  always @(posedge entry_clk[0]) begin
    entry_1 <= head_pop ? entry_1_popped : entry_1_kept;
  end

  always @(posedge entry_clk[1]) begin
    entry_2 <= head_pop ? entry_2_popped : entry_2_kept;
  end

  always @(posedge entry_clk[2]) begin
    entry_3 <= head_pop ? incoming_entry : entry_3_kept;
  end

  // occupancy and credit
  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      win_credit <= 1'b0;
    end else begin
      count <= count + {2'd0, arrive_entry} - {2'd0, head_pop};
      win_credit <= head_pop;
    end
  end

  // watermark register
  always @(posedge clk) begin
    if (!rst_n) begin
      watermark_venue <= 2'd0;
      watermark_time <= 48'd0;
    end else if (arrive_watermark) begin
      watermark_venue <= win_venue;
      watermark_time <= win_record[127:80];
    end
  end

endmodule
