module ctr_venue_leaf (
  input          clk,
  input          rst_n,
  input          scan_enable,
  input          a_valid,
  input          a_last,
  input  [63:0]  a_data,
  input          b_valid,
  input          b_last,
  input  [63:0]  b_data,
  input          rcv_valid,
  input  [127:0] rcv_record,
  output         rcv_ready,
  input          time_valid,
  input  [47:0]  time_now,
  input  [15:0]  bound,
  input  [15:0]  gap_wait,
  output [31:0]  status_head,
  output         status_head_set,
  output         status_gap_open,
  output         status_waiting,
  output [31:0]  status_floor,
  output [1:0]   offer_kind,
  output [127:0] offer_record,
  input          offer_pop,
  output         late_valid,
  output [127:0] late_record,
  input          late_take,
  output         event_dup,
  output         event_gap,
  output         event_late,
  output [2:0]   event_drop
);

  // f2 selection
  reg          select_a;
  reg          select_b;
  reg          select_r;
  reg          head_moved;

  // recovery holding register
  reg          r_valid;
  reg          r_waiting;
  reg          rcv_ready_q;
  reg  [127:0] r_record;

  // f3 stage
  reg          f3_write;
  reg          f3_bypass;
  reg          f3_late;
  reg          f3_first;
  reg          f3_jump;
  reg          f3_mark_replaced;
  reg  [127:0] f3_record;
  reg  [31:0]  f3_head;
  reg          f3_skip_all;

  // window state
  reg  [31:0]  head;
  reg  [15:0]  head_row;
  reg  [15:0]  head_column;
  reg          head_set;
  reg  [8:0]   pending;
  reg  [8:0]   previous_head;
  reg          head_passed;
  reg          passed_alias;
  reg          mark_request;
  reg  [8:0]   mark_number;
  reg          read_inflight;

  // gap timer and release
  reg  [15:0]  gap_timer;
  reg          release_active;
  reg  [31:0]  release_first;
  reg  [31:0]  release_count;
  reg          marker_valid;
  reg          marker_keyed;
  reg  [47:0]  marker_key;
  reg          peek_inflight;

  // watermark limit
  reg  [47:0]  time_limit;

  // late register and events
  reg          late_valid_q;
  reg  [127:0] late_record_q;
  reg          event_dup_q;
  reg          event_gap_q;
  reg          event_late_q;
  reg  [2:0]   event_drop_q;
  reg  [3:0]   drop_sources;

  wire         a_load;
  wire         a_complete;
  wire         a_hold_valid;
  wire         a_hold_waiting;
  wire [127:0] a_hold_record;
  wire         a_drop;
  wire         b_load;
  wire         b_complete;
  wire         b_hold_valid;
  wire         b_hold_waiting;
  wire [127:0] b_hold_record;
  wire         b_drop;

  wire         lookup_valid;
  wire         lookup_mark;
  wire         lookup_tag;
  wire         head_valid;
  wire         head_tag;

  wire [127:0] read_data;
  wire [47:0]  offer_time;
  wire [1:0]   queue_count;
  wire         divert;
  wire [127:0] divert_record;

  wire         r_clk;
  wire         f3_clk;
  wire         late_clk;
  wire         release_clk;
  wire         key_clk;

  wire         f2_consume;
  wire         f2_defer;
  wire         late_from_stage;
  wire         stage_clear_mark;

  // f3 loads the head for the first record and for a skip. f2 does not wait for it, because a
  // record held back in f2 keeps its line's holding register full. in that cycle the window
  // compare takes the head being loaded. the bypass and the release step wait for the load, so
  // the head test and the head register's own path stay on the head register.
  wire head_load = f3_first | f3_jump;
  wire [31:0] f2_head = head_load ? f3_head : head;
  wire f2_head_set = head_set | f3_first;

  // feed lines
  ctr_leaf_line u_line_a (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .beat_valid(a_valid),
    .beat_last(a_last),
    .beat_data(a_data),
    .selected(select_a),
    .consumed(f2_consume),
    .deferred(f2_defer),
    .load(a_load),
    .complete(a_complete),
    .hold_valid(a_hold_valid),
    .hold_waiting(a_hold_waiting),
    .hold_record(a_hold_record),
    .drop(a_drop)
  );

  ctr_leaf_line u_line_b (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .beat_valid(b_valid),
    .beat_last(b_last),
    .beat_data(b_data),
    .selected(select_b),
    .consumed(f2_consume),
    .deferred(f2_defer),
    .load(b_load),
    .complete(b_complete),
    .hold_valid(b_hold_valid),
    .hold_waiting(b_hold_waiting),
    .hold_record(b_hold_record),
    .drop(b_drop)
  );

  // recovery holding register
  wire r_take = rcv_valid & rcv_ready_q;
  wire r_valid_next = r_take | (r_valid & ~(select_r & f2_consume));

  always @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_waiting <= 1'b0;
      rcv_ready_q <= 1'b0;
    end else begin
      r_valid <= r_valid_next;
      rcv_ready_q <= ~r_valid_next;
      if (r_take | (select_r & f2_consume)) begin
        r_waiting <= 1'b0;
      end else if (select_r & f2_defer) begin
        r_waiting <= 1'b1;
      end
    end
  end

  ctr_clock_gate u_r_gate (
    .clk(clk),
    .enable(r_take),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(r_clk)
  );

  always @(posedge r_clk) begin
    r_record <= rcv_record;
  end

  // next f2 source
  // the source in f2 now is left out of the next choice, because it either leaves or starts to
  // wait. waiting records are tried again first after a head move, otherwise in idle cycles.
  wire a_leaving = select_a;
  wire b_leaving = select_b;
  wire r_leaving = select_r;
  wire a_fresh = a_load | (a_hold_valid & ~a_hold_waiting & ~a_leaving);
  wire b_fresh = b_load | (b_hold_valid & ~b_hold_waiting & ~b_leaving);
  wire r_fresh = r_take | (r_valid & ~r_waiting & ~r_leaving);
  wire a_retry = ~a_load & a_hold_valid & a_hold_waiting & ~a_leaving;
  wire b_retry = ~b_load & b_hold_valid & b_hold_waiting & ~b_leaving;
  wire r_retry = r_valid & r_waiting & ~r_leaving;

  wire lines_fresh = a_fresh | b_fresh;
  wire a_moved = ~lines_fresh & a_retry & head_moved;
  wire b_moved = ~lines_fresh & ~a_moved & b_retry & head_moved;
  wire lines_moved = a_moved | b_moved;
  wire r_pick = ~lines_fresh & ~lines_moved & (r_fresh | r_retry);
  wire a_idle = ~lines_fresh & ~lines_moved & ~r_pick & a_retry;
  wire b_idle = ~lines_fresh & ~lines_moved & ~r_pick & ~a_retry & b_retry;

  always @(posedge clk) begin
    if (!rst_n) begin
      select_a <= 1'b0;
      select_b <= 1'b0;
      select_r <= 1'b0;
    end else begin
      select_a <= a_fresh | a_moved | a_idle;
      select_b <= (~a_fresh & b_fresh) | b_moved | b_idle;
      select_r <= r_pick;
    end
  end

  // f2 record
  wire [127:0] f2_record = ({128{select_a}} & a_hold_record) | ({128{select_b}} & b_hold_record) | ({128{select_r}} & r_record);
  wire [31:0] f2_sequence = f2_record[79:48];
  wire f2_active = select_a | select_b | select_r;
  wire f2_ordinary = f2_active & f2_head_set;
  wire [7:0] f3_slot = f3_record[55:48];

  // window classification
  // the window test avoids a full subtract: the record is within 255 of the head when its upper
  // 24 bits equal the head's, or the head's plus one if its low byte is below the head's.
  wire [23:0] head_upper_next = f2_head[31:8] + 24'd1;
  wire upper_equal = f2_sequence[31:8] == f2_head[31:8];
  wire upper_next_equal = f2_sequence[31:8] == head_upper_next;
  wire lower_below = f2_sequence[7:0] < f2_head[7:0];
  wire in_window = lower_below ? upper_next_equal : upper_equal;
  wire [31:0] distance = f2_sequence - f2_head;
  wire behind = distance[31];
  wire behind_recent = &distance[31:9];
  wire beyond = ~in_window & ~behind;
  wire at_head = f2_sequence == head;

  // slot state seen by f2, with the updates still in flight
  wire stage_hits_record = f3_write & (f3_slot == f2_sequence[7:0]);
  wire clear_hits_record = head_passed & (previous_head[7:0] == f2_sequence[7:0]);
  wire slot_taken = (lookup_valid & ~clear_hits_record) | stage_hits_record;
  wire head_taken = head_valid | (f3_write & (f3_slot == head[7:0]));

  wire mark_forward = mark_request & (mark_number == f2_sequence[8:0]);
  wire mark_cleared = stage_clear_mark & (f3_slot == f2_sequence[7:0]);
  wire mark_passed = head_passed & (previous_head == f2_sequence[8:0]);
  wire mark_held = lookup_mark & (lookup_tag == f2_sequence[8]) & ~mark_cleared & ~mark_passed;

  // the marks of a skip are set as f3 loads the head. in that cycle a slot in the skipped range
  // counts as marked for the last 256 numbers below the new head, and its older mark is void.
  wire [7:0] jump_span = f3_head[7:0] - head[7:0];
  wire [7:0] jump_offset = f2_sequence[7:0] - head[7:0];
  wire jump_hit = f3_jump & (f3_skip_all | (jump_offset < jump_span));
  wire jump_marked = jump_hit & distance[8];

  // a mark names its number only by slot and bit 8, so a copy more than 512 behind the head
  // could match a newer release of the same slot
  wire released = (mark_forward | (mark_held & ~jump_hit) | jump_marked) & behind_recent;

  // room and window occupancy
  wire [2:0] reserved = {1'b0, queue_count} + {2'b0, f3_bypass} + {2'b0, read_inflight} + {2'b0, marker_valid};
  wire room = reserved < 3'd3;
  wire window_empty = (pending == 9'd0) & ~f3_write;
  wire jump_ok = window_empty & ~release_active & ~marker_valid;
  wire bypass_ok = jump_ok & room & ~head_load;

  // f2 outcome
  wire first_record = f2_active & ~f2_head_set;
  wire head_bypass = f2_ordinary & at_head & ~head_taken & bypass_ok;
  wire f2_new = f2_ordinary & in_window & ~slot_taken;
  wire f2_jump = f2_ordinary & beyond & jump_ok;
  wire f2_bypass = head_bypass | (first_record & bypass_ok);
  wire f2_write = (f2_new & ~head_bypass) | (first_record & ~bypass_ok) | f2_jump;
  wire f2_late = f2_ordinary & behind & released;
  wire f2_dup = f2_ordinary & ((in_window & slot_taken) | (behind & ~released));
  assign f2_defer = f2_ordinary & beyond & ~jump_ok;
  assign f2_consume = f2_active & ~f2_defer;

  // head loads, prepared in f2 so that f3 only selects them
  // the first record sets the head to its own number, or one past it when it bypasses. a skip
  // moves the head to the record's number minus 255 and releases every slot when it passes 256
  // numbers or more (distance 511 and up).
  wire [31:0] sequence_next = f2_sequence + 32'd1;
  wire [31:0] skip_head = {f2_sequence[31:8] - {23'd0, f2_sequence[7:0] != 8'hff}, f2_sequence[7:0] + 8'd1};
  wire [31:0] first_head = bypass_ok ? sequence_next : f2_sequence;
  wire [31:0] load_head = f2_head_set ? skip_head : first_head;
  wire skip_all = (distance[30:9] != 22'd0) | (distance[8:0] == 9'h1ff);

  // f3 stage
  always @(posedge clk) begin
    if (!rst_n) begin
      f3_write <= 1'b0;
      f3_bypass <= 1'b0;
      f3_late <= 1'b0;
      f3_first <= 1'b0;
      f3_jump <= 1'b0;
      f3_mark_replaced <= 1'b0;
    end else begin
      f3_write <= f2_write;
      f3_bypass <= f2_bypass;
      f3_late <= f2_late;
      f3_first <= first_record;
      f3_jump <= f2_jump;
      f3_mark_replaced <= mark_request & (mark_number[7:0] == f2_sequence[7:0]) & (mark_number[8] != f2_sequence[8]);
    end
  end

  ctr_clock_gate u_f3_gate (
    .clk(clk),
    .enable(f2_active),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(f3_clk)
  );

  always @(posedge f3_clk) begin
    f3_record <= f2_record;
    f3_head <= load_head;
    f3_skip_all <= skip_all;
  end

  // sram port
  // the f3 write always has the port. a head read waits for a free cycle and for room in the
  // head queue, counting entries, reads and markers on their way in.
  wire read_go = head_set & head_valid & ~f3_write & ~head_load & ~release_active & ~marker_valid & room;

  // a release marker is keyed at the next pending record, so the head slot is read once, without
  // moving the head, before the marker enters the queue
  wire peek_go = marker_valid & ~marker_keyed & ~peek_inflight & head_valid & ~f3_write & ~head_load;

  ctr_sram_256x128 u_sram (
    .clk(clk),
    .enable(f3_write | read_go | peek_go),
    .write(f3_write),
    .address(f3_write ? f3_slot : head[7:0]),
    .write_data(f3_record),
    .read_data(read_data)
  );

  // late register claims
  // a late record from f3 has the register before one diverted at the head of the queue. the one
  // that finds it occupied is dropped, and a diverted one keeps its number marked. the register
  // is free again in the cycle that the partition takes its record.
  wire late_free = ~late_valid_q | late_take;
  assign late_from_stage = f3_late & late_free;

  // a late record clears its number's mark, so that a later copy is a duplicate. a mark that
  // was set for the number 256 away in the record's f2 cycle is not its own and stays.
  assign stage_clear_mark = late_from_stage & ~f3_mark_replaced;
  wire late_from_queue = divert & late_free & ~f3_late;
  wire drop_from_stage = f3_late & ~late_free;
  wire drop_from_queue = divert & ~late_from_queue;

  // gap timer
  wire gap_open = head_set & ~window_empty & ~head_taken & ~head_load;
  wire any_waiting = a_hold_waiting | b_hold_waiting | r_waiting;
  wire timer_done = gap_timer >= gap_wait;
  wire release_start = gap_open & ~release_active & ~marker_valid & (timer_done | any_waiting);

  always @(posedge clk) begin
    if (!rst_n) begin
      gap_timer <= 16'd0;
    end else if (~gap_open | release_active) begin
      gap_timer <= 16'd0;
    end else if (gap_timer != 16'hffff) begin
      gap_timer <= gap_timer + 16'd1;
    end
  end

  // release step
  // the release ends only at a taken head slot, or one that f2 claims in this cycle, so that the
  // marker can be keyed from it. a late record dropped from the queue needs the mark port, so it
  // holds the step for that cycle without ending the release.
  wire release_end = release_active & (head_taken | (f2_ordinary & at_head));
  wire release_step = release_active & ~release_end & ~drop_from_queue;
  wire release_marker = release_end & (release_count != 32'd0);
  wire marker_emit = release_marker | f3_jump;
  wire marker_write = marker_valid & marker_keyed & ~read_inflight & ~f3_bypass & (queue_count != 2'd3);
  wire [31:0] jump_count = f3_head - head;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_active <= 1'b0;
      marker_valid <= 1'b0;
      marker_keyed <= 1'b0;
      peek_inflight <= 1'b0;
    end else begin
      peek_inflight <= peek_go;
      if (f3_jump | peek_inflight) begin
        marker_keyed <= 1'b1;
      end else if (marker_emit) begin
        marker_keyed <= 1'b0;
      end
      if (release_start) begin
        release_active <= 1'b1;
      end else if (release_end) begin
        release_active <= 1'b0;
      end
      if (marker_emit) begin
        marker_valid <= 1'b1;
      end else if (marker_write) begin
        marker_valid <= 1'b0;
      end
    end
  end

  ctr_clock_gate u_release_gate (
    .clk(clk),
    .enable(release_start | f3_jump | release_step),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(release_clk)
  );

  always @(posedge release_clk) begin
    if (release_start | f3_jump) begin
      release_first <= head;
    end
    if (release_start) begin
      release_count <= 32'd0;
    end else if (f3_jump) begin
      release_count <= jump_count;
    end else begin
      release_count <= release_count + 32'd1;
    end
  end

  // head
  wire advance = read_go | head_bypass | release_step;

  always @(posedge clk) begin
    if (!rst_n) begin
      head <= 32'd0;
      head_set <= 1'b0;
      head_moved <= 1'b0;
    end else begin
      if (head_load) begin
        head <= f3_head;
      end else if (advance) begin
        head <= head + 32'd1;
      end
      if (f3_first) begin
        head_set <= 1'b1;
      end
      head_moved <= advance | head_load;
    end
  end

  // the head slot is also kept decoded, as one-hot row and column, to shorten the head lookup
  // that every advance depends on
  always @(posedge clk) begin
    if (!rst_n) begin
      head_row <= 16'd1;
      head_column <= 16'd1;
    end else if (head_load) begin
      head_row <= 16'd1 << f3_head[7:4];
      head_column <= 16'd1 << f3_head[3:0];
    end else if (advance) begin
      head_column <= {head_column[14:0], head_column[15]};
      if (head_column[15]) begin
        head_row <= {head_row[14:0], head_row[15]};
      end
    end
  end

  // pending records
  always @(posedge clk) begin
    if (!rst_n) begin
      pending <= 9'd0;
      read_inflight <= 1'b0;
      head_passed <= 1'b0;
      passed_alias <= 1'b0;
      mark_request <= 1'b0;
      previous_head <= 9'd0;
    end else begin
      pending <= pending + {8'd0, f3_write} - {8'd0, read_go};
      read_inflight <= read_go;
      head_passed <= read_go | head_bypass;
      passed_alias <= (read_go | head_bypass) & (head_tag == head[8]);
      mark_request <= release_step | drop_from_queue;
      previous_head <= head[8:0];
    end
  end

  always @(posedge clk) begin
    if (release_step) begin
      mark_number <= head[8:0];
    end else if (drop_from_queue) begin
      mark_number <= divert_record[56:48];
    end
  end

  // marker key
  // a skip marker takes the timestamp of the record that caused it, straight from f3
  ctr_clock_gate u_key_gate (
    .clk(clk),
    .enable(f3_jump | peek_inflight),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(key_clk)
  );

  always @(posedge key_clk) begin
    marker_key <= f3_jump ? f3_record[127:80] : read_data[127:80];
  end

  // slot bitmaps
  ctr_leaf_slots u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_slot(f2_sequence[7:0]),
    .lookup_valid(lookup_valid),
    .lookup_mark(lookup_mark),
    .lookup_tag(lookup_tag),
    .head_row(head_row),
    .head_column(head_column),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .stage_slot(f3_slot),
    .stage_set_valid(f3_write),
    .stage_clear_mark(stage_clear_mark),
    .passed_slot(previous_head[7:0]),
    .passed(head_passed),
    .passed_alias(passed_alias),
    .mark_request(mark_request),
    .mark_number(mark_number),
    .jump_set_mark(f3_jump),
    .jump_low(head[7:0]),
    .jump_high(f3_head[8:0]),
    .jump_all(f3_skip_all)
  );

  // watermark limit
  wire [47:0] bound_wide = {32'd0, bound};
  wire [47:0] time_less_bound = time_now - bound_wide;

  always @(posedge clk) begin
    if (!rst_n) begin
      time_limit <= 48'd0;
    end else if (time_valid & (time_now >= bound_wide)) begin
      time_limit <= time_less_bound;
    end else begin
      time_limit <= 48'd0;
    end
  end

  // head queue
  wire holding_active = (a_hold_valid & ~a_hold_waiting) | (b_hold_valid & ~b_hold_waiting) | (r_valid & ~r_waiting);
  wire arriving = a_complete | b_complete | r_take;
  wire pipeline_active = f3_write | f3_bypass | head_load | ~window_empty | read_inflight | marker_valid | release_active;
  wire [127:0] marker_record = {marker_key, release_first, release_count, 16'd0};

  ctr_leaf_head_queue u_head_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_enable(scan_enable),
    .bypass_valid(f3_bypass),
    .bypass_record(f3_record),
    .read_valid(read_inflight),
    .read_record(read_data),
    .marker_valid(marker_write),
    .marker_record(marker_record),
    .watermark_hold(holding_active | arriving | pipeline_active),
    .watermark_limit(time_limit),
    .offer_pop(offer_pop),
    .offer_kind(offer_kind),
    .offer_record(offer_record),
    .offer_time(offer_time),
    .count(queue_count),
    .divert(divert),
    .divert_record(divert_record)
  );

  // late register
  wire late_load = late_from_stage | late_from_queue;

  always @(posedge clk) begin
    if (!rst_n) begin
      late_valid_q <= 1'b0;
    end else begin
      late_valid_q <= late_load | (late_valid_q & ~late_take);
    end
  end

  ctr_clock_gate u_late_gate (
    .clk(clk),
    .enable(late_load),
    .force_on(~rst_n),
    .scan_enable(scan_enable),
    .gated_clk(late_clk)
  );

  always @(posedge late_clk) begin
    late_record_q <= f3_late ? f3_record : divert_record;
  end

  // events
  // both lines, the stage and the queue can each drop a record in one cycle, so the drop event
  // carries their count. the sources are registered before they are added.
  wire [2:0] drop_count = {2'd0, drop_sources[0]} + {2'd0, drop_sources[1]} + {2'd0, drop_sources[2]} + {2'd0, drop_sources[3]};

  always @(posedge clk) begin
    if (!rst_n) begin
      event_dup_q <= 1'b0;
      event_gap_q <= 1'b0;
      event_late_q <= 1'b0;
      event_drop_q <= 3'd0;
      drop_sources <= 4'd0;
    end else begin
      drop_sources <= {a_drop, b_drop, drop_from_stage, drop_from_queue};
      event_dup_q <= f2_dup;
      event_gap_q <= marker_emit;
      event_late_q <= late_load;
      event_drop_q <= drop_count;
    end
  end

  // outputs
  assign rcv_ready = rcv_ready_q;
  assign status_head = head;
  assign status_head_set = head_set;
  assign status_gap_open = gap_open;
  assign status_waiting = any_waiting;
  assign status_floor = offer_time[31:0];
  assign late_valid = late_valid_q;
  assign late_record = late_record_q;
  assign event_dup = event_dup_q;
  assign event_gap = event_gap_q;
  assign event_late = event_late_q;
  assign event_drop = event_drop_q;

endmodule
