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
  reg  [2:0]   head_q;
  reg          late_q;
  reg  [1:0]   kind0_q;
  reg  [1:0]   kind1_q;
  reg  [1:0]   kind2_q;
  reg  [127:0] data0_q;
  reg  [127:0] data1_q;
  reg  [127:0] data2_q;
  reg  [1:0]   offer_kind_q;
  reg  [47:0]  offer_time_q;
  reg  [1:0]   next_kind_q;
  reg  [47:0]  next_time_q;

  wire         data0_clk;
  wire         data1_clk;
  wire         data2_clk;

  // incoming entry
  wire write = bypass_valid | read_valid | marker_valid;
  wire [1:0] write_kind = marker_valid ? KIND_MARKER : KIND_RECORD;
  wire [127:0] write_record = ({128{bypass_valid}} & bypass_record) | ({128{read_valid}} & read_record) | ({128{marker_valid}} & marker_record);

  // queue state
  // entries stay in their slots, and head_q points at the oldest one in one-hot form
  wire empty = count_q == 2'd0;
  wire several = count_q[1];
  wire full = count_q == 2'd3;
  wire [2:0] second_slot = {head_q[1:0], head_q[2]};
  wire [2:0] third_slot = {head_q[0], head_q[2:1]};
  wire [2:0] tail = count_q[1] ? third_slot : (count_q[0] ? second_slot : head_q);

  assign divert = ~empty & late_q;
  wire shift = offer_pop | divert;

  wire [127:0] head_record = ({128{head_q[0]}} & data0_q) | ({128{head_q[1]}} & data1_q) | ({128{head_q[2]}} & data2_q);
  wire [1:0] third_kind = ({2{third_slot[0]}} & kind0_q) | ({2{third_slot[1]}} & kind1_q) | ({2{third_slot[2]}} & kind2_q);
  wire [47:0] third_time = ({48{third_slot[0]}} & data0_q[127:80]) | ({48{third_slot[1]}} & data1_q[127:80]) | ({48{third_slot[2]}} & data2_q[127:80]);

  // floor checks against the current offer
  // an entry is checked only when it becomes the head, against the time offered in that cycle,
  // which is the floor. records below it are marked late, and markers are raised to it.
  wire [47:0] floor = offer_time_q;

  // each source is checked on its own, so that the source select stays off the compare path
  wire bypass_below = bypass_record[127:80] < floor;
  wire read_below = read_record[127:80] < floor;
  wire marker_below = marker_record[127:80] < floor;
  wire write_below = (bypass_valid & bypass_below) | (read_valid & read_below) | (marker_valid & marker_below);
  wire next_below = next_time_q < floor;

  wire write_late = write_below & ~marker_valid;
  wire next_late = (next_kind_q == KIND_RECORD) & next_below;

  // a late record leaves a watermark at the floor on offer and a low marker is raised to it, so
  // the offered time is the floor whenever the entry is below it, whatever its kind
  wire [47:0] write_time = write_below ? floor : write_record[127:80];
  wire [47:0] next_time = next_below ? floor : next_time_q;

  // watermark
  // while anything is queued or in flight the watermark repeats the time on offer, so it can never
  // pass a record that is still to be offered.
  wire watermark_still = watermark_hold | ~empty | write;
  wire limit_above = watermark_limit > floor;
  wire [47:0] watermark_time = (~watermark_still & limit_above) ? watermark_limit : floor;

  // next offer for both outcomes of the pop
  // a shift needs a queued entry, so the watermark stands still then and any empty offer is the floor
  wire head_late_shifted = several ? next_late : write_late;
  wire head_late_kept = empty ? write_late : late_q;

  wire [1:0] kind_shifted = several ? ({2{~next_late}} & next_kind_q) : ({2{write & ~write_late}} & write_kind);
  wire [47:0] time_shifted = several ? next_time : (write ? write_time : floor);
  wire [1:0] kind_kept = empty ? ({2{write & ~write_late}} & write_kind) : offer_kind_q;
  wire [47:0] time_kept = empty ? (write ? write_time : watermark_time) : floor;

  wire [1:0] kind_held = divert ? kind_shifted : kind_kept;
  wire [47:0] time_held = divert ? time_shifted : time_kept;

  // the pop comes late from the node's compare, so it only picks one of the two prepared offers
  // and steps the count, the head pointer and the late bit
  always @(posedge clk) begin
    if (!rst_n) begin
      offer_kind_q <= 2'd0;
      offer_time_q <= 48'd0;
    end else if (offer_pop) begin
      offer_kind_q <= kind_shifted;
      offer_time_q <= time_shifted;
    end else begin
      offer_kind_q <= kind_held;
      offer_time_q <= time_held;
    end
  end

  // second entry
  // the kind and time of the entry behind the head are kept in their own register, so that its
  // floor check starts from a flip-flop. the pop picks between the second and the third entry.
  // the time has no reset because it is read only while two entries are queued.
  wire [1:0] next_kind_shifted = full ? third_kind : write_kind;
  wire [47:0] next_time_shifted = full ? third_time : write_record[127:80];
  wire [1:0] next_kind_kept = several ? next_kind_q : write_kind;
  wire [47:0] next_time_kept = several ? next_time_q : write_record[127:80];

  always @(posedge clk) begin
    if (!rst_n) begin
      next_kind_q <= 2'd0;
    end else begin
      next_kind_q <= shift ? next_kind_shifted : next_kind_kept;
    end
  end

  always @(posedge clk) begin
    next_time_q <= shift ? next_time_shifted : next_time_kept;
  end

  wire [1:0] count_shifted = count_q - 2'd1 + {1'b0, write};
  wire [1:0] count_kept = count_q + {1'b0, write};

  always @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      head_q <= 3'b001;
      late_q <= 1'b0;
    end else begin
      count_q <= shift ? count_shifted : count_kept;
      head_q <= shift ? second_slot : head_q;
      late_q <= shift ? head_late_shifted : head_late_kept;
    end
  end

  // entry slots
  wire [2:0] slot_write = {3{write}} & tail;

  always @(posedge clk) begin
    if (!rst_n) begin
      kind0_q <= 2'd0;
      kind1_q <= 2'd0;
      kind2_q <= 2'd0;
    end else begin
      if (slot_write[0]) begin
        kind0_q <= write_kind;
      end
      if (slot_write[1]) begin
        kind1_q <= write_kind;
      end
      if (slot_write[2]) begin
        kind2_q <= write_kind;
      end
    end
  end

  ctr_clock_gate u_data0_gate (
    .clk(clk),
    .enable(slot_write[0]),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(data0_clk)
  );

  ctr_clock_gate u_data1_gate (
    .clk(clk),
    .enable(slot_write[1]),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(data1_clk)
  );

  ctr_clock_gate u_data2_gate (
    .clk(clk),
    .enable(slot_write[2]),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(data2_clk)
  );

  always @(posedge data0_clk) begin
    data0_q <= write_record;
  end

  always @(posedge data1_clk) begin
    data1_q <= write_record;
  end

  always @(posedge data2_clk) begin
    data2_q <= write_record;
  end

  // only the kind and the key time are registered for the node's compare. the rest of an offered
  // record is read from its slot, which stays put while it is offered.
  wire offer_valid = offer_kind_q != 2'd0;

  assign offer_kind = offer_kind_q;
  assign offer_record = {offer_time_q, {80{offer_valid}} & head_record[79:0]};
  assign offer_time = floor;
  assign count = count_q;
  assign divert_record = head_record;

endmodule
