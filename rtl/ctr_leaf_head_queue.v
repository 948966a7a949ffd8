module ctr_leaf_head_queue (
  input          clk,
  input          rst_n,
  input          scan_enable,
  input          bypass_valid,
  input  [127:0] bypass_record,
  input          read_valid,
  input  [127:0] read_record,
  input          marker_valid,
  input  [127:0] marker_record,
  input          watermark_hold,
  input  [47:0]  watermark_limit,
  input          offer_pop,
  output [1:0]   offer_kind,
  output [127:0] offer_record,
  output [47:0]  offer_time,
  output [1:0]   count,
  output         divert,
  output [127:0] divert_record
);

  localparam KIND_RECORD = 2'd1;
  localparam KIND_MARKER = 2'd2;

  reg  [1:0]   count_q;
  reg  [1:0]   kind0_q;
  reg  [1:0]   kind1_q;
  reg  [1:0]   kind2_q;
  reg          late0_q;
  reg  [127:0] data0_q;
  reg  [127:0] data1_q;
  reg  [127:0] data2_q;
  reg          offer_select_q;
  reg  [1:0]   offer_kind_q;
  reg  [47:0]  watermark_q;

  wire         data0_clk;
  wire         data1_clk;
  wire         data2_clk;

  // incoming entry
  wire write = bypass_valid | read_valid | marker_valid;
  wire [1:0] write_kind = marker_valid ? KIND_MARKER : KIND_RECORD;
  wire [127:0] write_record = ({128{bypass_valid}} & bypass_record) | ({128{read_valid}} & read_record) | ({128{marker_valid}} & marker_record);

  // floor checks against the current offer
  // an entry is checked only when it becomes the head, against the time offered in that cycle,
  // which is the floor. records below it are marked late, and markers are raised to it.
  assign offer_time = offer_select_q ? data0_q[127:80] : watermark_q;

  wire write_below = write_record[127:80] < offer_time;
  wire next_below = data1_q[127:80] < offer_time;

  wire write_late = write_below & ~marker_valid;
  wire [127:0] write_head = (marker_valid & write_below) ? {offer_time, write_record[79:0]} : write_record;
  wire next_late = (kind1_q == KIND_RECORD) & next_below;
  wire [127:0] next_head = ((kind1_q == KIND_MARKER) & next_below) ? {offer_time, data1_q[79:0]} : data1_q;

  // queue state
  wire empty = count_q == 2'd0;
  wire full = count_q == 2'd3;
  wire several = count_q[1];

  assign divert = ~empty & late0_q;
  wire shift = offer_pop | divert;

  wire [1:0] count_shifted = count_q - 2'd1 + {1'b0, write};
  wire [1:0] count_kept = count_q + {1'b0, write};

  // head entry for both outcomes of the pop
  wire head_valid_shifted = several | write;
  wire head_late_shifted = several ? next_late : write_late;
  wire [1:0] head_kind_shifted = several ? kind1_q : write_kind;
  wire [127:0] head_data_shifted = several ? next_head : write_head;

  wire head_valid_kept = ~empty | write;
  wire head_late_kept = empty ? write_late : late0_q;
  wire [1:0] head_kind_kept = empty ? write_kind : kind0_q;
  wire [127:0] head_data_kept = empty ? write_head : data0_q;

  wire head_valid_next = shift ? head_valid_shifted : head_valid_kept;
  wire head_late_next = shift ? head_late_shifted : head_late_kept;
  wire [1:0] head_kind_next = shift ? head_kind_shifted : head_kind_kept;
  wire [127:0] head_data_next = shift ? head_data_shifted : head_data_kept;
  wire offer_select_next = head_valid_next & ~head_late_next;

  // second and third entries
  wire [1:0] kind1_shifted = full ? kind2_q : write_kind;
  wire [127:0] data1_shifted = full ? data2_q : write_record;
  wire [1:0] kind1_kept = several ? kind1_q : write_kind;
  wire [127:0] data1_kept = several ? data1_q : write_record;
  wire [1:0] kind2_next = (full & ~shift) ? kind2_q : write_kind;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      kind0_q <= 2'd0;
      kind1_q <= 2'd0;
      kind2_q <= 2'd0;
      late0_q <= 1'b0;
      offer_select_q <= 1'b0;
      offer_kind_q <= 2'd0;
    end else begin
      count_q <= shift ? count_shifted : count_kept;
      kind0_q <= head_kind_next;
      late0_q <= head_late_next;
      kind1_q <= shift ? kind1_shifted : kind1_kept;
      kind2_q <= kind2_next;
      offer_select_q <= offer_select_next;
      offer_kind_q <= offer_select_next ? head_kind_next : 2'd0;
    end
  end

  ctr_clock_gate u_data0_gate (
    .clk(clk),
    .enable(write | several),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(data0_clk)
  );

  ctr_clock_gate u_data1_gate (
    .clk(clk),
    .enable(write | full),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(data1_clk)
  );

  ctr_clock_gate u_data2_gate (
    .clk(clk),
    .enable(write),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(data2_clk)
  );

  always @(posedge data0_clk) begin
    data0_q <= head_data_next;
  end

  always @(posedge data1_clk) begin
    data1_q <= shift ? data1_shifted : data1_kept;
  end

  always @(posedge data2_clk) begin
    data2_q <= write_record;
  end

  // watermark
  // while anything is queued or in flight the watermark repeats the time on offer, so it can never
  // pass a record that is still to be offered.
  wire watermark_still = watermark_hold | ~empty | write;
  wire limit_above = watermark_limit > watermark_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      watermark_q <= 48'd0;
    end else if (watermark_still) begin
      watermark_q <= offer_time;
    end else if (limit_above) begin
      watermark_q <= watermark_limit;
    end
  end

  assign offer_kind = offer_kind_q;
  assign offer_record = offer_select_q ? data0_q : {watermark_q, 80'd0};
  assign count = count_q;
  assign divert_record = data0_q;

endmodule
