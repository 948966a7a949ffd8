`timescale 1ns/1ps

module ctr_top_tb;

  import ctr_tb_pkg::*;
  import ctr_model_pkg::*;

  localparam int LINE_A = 0;
  localparam int LINE_B = 1;
  localparam int RECOVERY = 2;

  localparam bit [2:0] OP_READ = 3'd1;
  localparam bit [2:0] OP_WRITE = 3'd2;
  localparam bit [2:0] OP_READ_RESPONSE = 3'd5;
  localparam bit [2:0] OP_WRITE_RESPONSE = 3'd6;
  localparam bit [2:0] OP_ERROR = 3'd7;

  localparam bit [9:0] TIME_LO = 10'h000;
  localparam bit [9:0] TIME_HI = 10'h001;
  localparam bit [9:0] HUB_STATUS = 10'h002;
  localparam bit [9:0] EVENT_BASE = 10'h100;
  localparam bit [9:0] VENUES_REGISTER = 10'h040;

  localparam int REG_BOUND = 0;
  localparam int REG_GAP_WAIT = 1;
  localparam int REG_HEAD = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_FLOOR = 4;

  localparam int KIND_DUPLICATE = 0;
  localparam int KIND_GAP = 1;
  localparam int KIND_LATE = 2;
  localparam int KIND_DROP = 3;

  localparam real RING_HALF_NS = 5.0035;
  localparam real RING_PHASE_NS = 3.3;

  string test_name;
  int unsigned seed;
  real period_ns;
  longint watchdog_ns;
  prng random;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [15:0] feed_a_valid;
  logic [15:0] feed_a_last;
  logic [1023:0] feed_a_data;
  logic [15:0] feed_b_valid;
  logic [15:0] feed_b_last;
  logic [1023:0] feed_b_data;
  logic recovery_valid;
  logic recovery_last;
  logic [3:0] recovery_venue;
  logic [63:0] recovery_data;
  wire recovery_ready;
  wire out_valid;
  wire out_gap;
  wire [3:0] out_venue;
  wire [127:0] out_record;
  logic out_ready;
  wire late_valid;
  wire late_last;
  wire [3:0] late_venue;
  wire [63:0] late_data;
  logic late_ready;
  logic ring_in_valid;
  logic [47:0] ring_in_data;

  // the ring request reaches the port 1 ns after the ring_clk edge that launches it, so that no
  // simulator can let the design sample it at that same edge
  wire ring_in_valid_port;
  wire [47:0] ring_in_data_port;
  assign #1 ring_in_valid_port = ring_in_valid;
  assign #1 ring_in_data_port = ring_in_data;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic scan_enable;
  logic test_mode;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  ctr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .feed_a_valid(feed_a_valid),
    .feed_a_last(feed_a_last),
    .feed_a_data(feed_a_data),
    .feed_b_valid(feed_b_valid),
    .feed_b_last(feed_b_last),
    .feed_b_data(feed_b_data),
    .recovery_valid(recovery_valid),
    .recovery_last(recovery_last),
    .recovery_venue(recovery_venue),
    .recovery_data(recovery_data),
    .recovery_ready(recovery_ready),
    .out_valid(out_valid),
    .out_gap(out_gap),
    .out_venue(out_venue),
    .out_record(out_record),
    .out_ready(out_ready),
    .late_valid(late_valid),
    .late_last(late_last),
    .late_venue(late_venue),
    .late_data(late_data),
    .late_ready(late_ready),
    .ring_in_valid(ring_in_valid_port),
    .ring_in_data(ring_in_data_port),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks

  longint cycle_count;
  longint ring_cycle_count;
  longint ring_rises;

  initial begin
    string text;
    period_ns = 1.0;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    clk = 1'b0;
    cycle_count = 1;
    current_cycle = 1;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      cycle_count = cycle_count + 1;
      current_cycle = cycle_count;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_cycle_count = 1;
    ring_rises = 0;
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      ring_rises = ring_rises + 1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      ring_cycle_count = ring_cycle_count + 1;
      #(RING_HALF_NS);
    end
  end

  // model and scoreboard

  time_model times;
  venue_model model [NUM_VENUES];
  venue_score score [NUM_VENUES];
  bit [51:0] last_key;
  bit key_valid;
  byte expect_where [bit [35:0]];
  longint out_at [bit [35:0]];
  longint completed_at [bit [35:0]];

  localparam byte WHERE_OUT = 1;
  localparam byte WHERE_LATE = 2;
  localparam byte WHERE_NOWHERE = 3;

  initial begin
    times = new();
    for (int v = 0; v < NUM_VENUES; v++) begin
      model[v] = new(v, times);
      score[v] = new(v);
    end
  end

  function automatic bit [35:0] number_key(int venue, bit [31:0] seq);
    bit [3:0] venue_field;
    venue_field = venue[3:0];
    return {venue_field, seq};
  endfunction

  function automatic void expect_delivery(int venue, bit [31:0] seq, byte where);
    expect_where[number_key(venue, seq)] = where;
  endfunction

  // reset bookkeeping

  longint edges_after_release;
  bit reset_checks_on;
  longint reset_asserted_cycle;
  bit first_reset_done;
  longint ring_edges_after_release;

  function automatic void clear_epoch();
    times.reset();
    for (int v = 0; v < NUM_VENUES; v++) begin
      model[v].reset();
      score[v].clear();
    end
    key_valid = 0;
    last_key = 0;
    expect_where.delete();
    completed_at.delete();
    out_at.delete();
  endfunction

  // feed lanes, lane 2v for line A of venue v and lane 2v+1 for line B

  typedef struct packed {
    longint cycle;
    bit last;
    bit [63:0] data;
  } beat_t;

  beat_t lane_beats [2 * NUM_VENUES][$];
  bit idle_junk;

  function automatic void put_beat(int lane, longint cycle, bit last, bit [63:0] data);
    beat_t beat;
    int position;
    beat.cycle = cycle;
    beat.last = last;
    beat.data = data;
    position = lane_beats[lane].size();
    while (position > 0 && lane_beats[lane][position - 1].cycle > cycle)
      position--;
    if (position > 0 && lane_beats[lane][position - 1].cycle == cycle)
      fail($sformatf("bench: two beats scheduled on lane %0d in cycle %0d", lane, cycle));
    if (cycle <= cycle_count)
      fail($sformatf("bench: beat on lane %0d scheduled in the past (%0d)", lane, cycle));
    lane_beats[lane].insert(position, beat);
  endfunction

  function automatic void send_record(int venue, int line, bit [127:0] record, longint last_cycle, int spacing = 1);
    put_beat(2 * venue + line, last_cycle - spacing, 1'b0, record[127:64]);
    put_beat(2 * venue + line, last_cycle, 1'b1, record[63:0]);
  endfunction

  function automatic bit lanes_empty();
    for (int lane = 0; lane < 2 * NUM_VENUES; lane++)
      if (lane_beats[lane].size() != 0)
        return 0;
    return 1;
  endfunction

  always @(posedge clk) begin
    logic [15:0] a_valid;
    logic [15:0] a_last;
    logic [1023:0] a_data;
    logic [15:0] b_valid;
    logic [15:0] b_last;
    logic [1023:0] b_data;
    a_valid = '0;
    a_last = '0;
    b_valid = '0;
    b_last = '0;
    a_data = idle_junk ? {16{random.next()}} : feed_a_data;
    b_data = idle_junk ? {16{random.next()}} : feed_b_data;
    for (int v = 0; v < NUM_VENUES; v++) begin
      for (int line = 0; line < 2; line++) begin
        int lane;
        lane = 2 * v + line;
        while (lane_beats[lane].size() != 0 && lane_beats[lane][0].cycle <= cycle_count) begin
          fail($sformatf("bench: stale beat on lane %0d for cycle %0d", lane, lane_beats[lane][0].cycle));
          void'(lane_beats[lane].pop_front());
        end
        if (lane_beats[lane].size() != 0 && lane_beats[lane][0].cycle == cycle_count + 1) begin
          if (line == LINE_A) begin
            a_valid[v] = 1'b1;
            a_last[v] = lane_beats[lane][0].last;
            a_data[64 * v +: 64] = lane_beats[lane][0].data;
          end else begin
            b_valid[v] = 1'b1;
            b_last[v] = lane_beats[lane][0].last;
            b_data[64 * v +: 64] = lane_beats[lane][0].data;
          end
          void'(lane_beats[lane].pop_front());
        end else if (idle_junk) begin
          if (line == LINE_A)
            a_last[v] = random.next() & 1;
          else
            b_last[v] = random.next() & 1;
        end
      end
    end
    feed_a_valid <= a_valid;
    feed_a_last <= a_last;
    feed_a_data <= a_data;
    feed_b_valid <= b_valid;
    feed_b_last <= b_last;
    feed_b_data <= b_data;
  end

  // recovery port

  localparam int BEATS_BOTH = 0;
  localparam int BEATS_FIRST = 1;
  localparam int BEATS_SECOND = 2;

  typedef struct packed {
    int venue;
    bit [127:0] record;
    longint not_before;
    int split;
    int beats;
  } recovery_t;

  recovery_t recovery_queue [$];
  int recovery_state;
  int recovery_wait;
  logic recovery_lone;
  bit recovery_back_to_back;
  int unsigned recovery_beats_taken;
  longint recovery_taken_at;

  function automatic void recover(int venue, bit [127:0] record, longint not_before = 0, int split = 0,
                                  int beats = BEATS_BOTH);
    recovery_t item;
    int position;
    item.venue = venue;
    item.record = record;
    item.not_before = not_before;
    item.split = split;
    item.beats = beats;
    position = recovery_queue.size();
    while (position > 1 && recovery_queue[position - 1].not_before > not_before)
      position--;
    recovery_queue.insert(position, item);
  endfunction

  always @(posedge clk) begin
    bit accepted;
    accepted = recovery_valid && recovery_ready;
    if (!rst_n) begin
      recovery_state <= 0;
      recovery_valid <= 1'b0;
      recovery_lone <= 1'b0;
    end else begin
      case (recovery_state)
        0: begin
          if (recovery_queue.size() != 0 && recovery_queue[0].not_before <= cycle_count + 1) begin
            recovery_valid <= 1'b1;
            recovery_venue <= recovery_queue[0].venue[3:0];
            if (recovery_queue[0].beats == BEATS_SECOND) begin
              recovery_last <= 1'b1;
              recovery_lone <= 1'b1;
              recovery_data <= recovery_queue[0].record[63:0];
              recovery_state <= 3;
            end else begin
              recovery_last <= 1'b0;
              recovery_lone <= 1'b0;
              recovery_data <= recovery_queue[0].record[127:64];
              recovery_state <= 1;
            end
          end else begin
            recovery_valid <= 1'b0;
          end
        end
        1: begin
          if (accepted) begin
            if (recovery_queue[0].beats == BEATS_FIRST) begin
              void'(recovery_queue.pop_front());
              recovery_valid <= 1'b0;
              recovery_state <= 0;
            end else if (recovery_queue[0].split > 0) begin
              recovery_valid <= 1'b0;
              recovery_wait <= recovery_queue[0].split;
              recovery_state <= 2;
            end else begin
              recovery_last <= 1'b1;
              recovery_data <= recovery_queue[0].record[63:0];
              recovery_state <= 3;
            end
          end
        end
        2: begin
          if (recovery_wait <= 1) begin
            recovery_valid <= 1'b1;
            recovery_last <= 1'b1;
            recovery_data <= recovery_queue[0].record[63:0];
            recovery_state <= 3;
          end else begin
            recovery_wait <= recovery_wait - 1;
          end
        end
        3: begin
          if (accepted) begin
            void'(recovery_queue.pop_front());
            // next record with no idle cycle between
            if (recovery_back_to_back && recovery_queue.size() != 0 && recovery_queue[0].not_before <= cycle_count + 1
                && recovery_queue[0].beats == BEATS_BOTH && recovery_queue[0].split == 0) begin
              recovery_venue <= recovery_queue[0].venue[3:0];
              recovery_last <= 1'b0;
              recovery_lone <= 1'b0;
              recovery_data <= recovery_queue[0].record[127:64];
              recovery_state <= 1;
            end else begin
              recovery_valid <= 1'b0;
              recovery_state <= 0;
            end
          end
        end
        default: recovery_state <= 0;
      endcase
    end
  end

  // consumer ready signals

  int out_ready_percent;
  int late_ready_percent;
  bit out_ready_forced_low;
  bit late_ready_forced_low;

  always @(posedge clk) begin
    out_ready <= !out_ready_forced_low && (out_ready_percent >= 100 || random.chance(out_ready_percent));
    late_ready <= !late_ready_forced_low && (late_ready_percent >= 100 || random.chance(late_ready_percent));
  end

  // monitors

  typedef struct packed {
    longint cycle;
    int venue;
    bit gap;
    bit [127:0] record;
  } out_event_t;

  out_event_t out_log [$];
  bit out_logging;
  longint window_start;
  longint window_end;
  int unsigned window_records;
  int unsigned total_out_records;
  int unsigned total_late_records;
  bit hold_pending;
  logic [133:0] hold_value;
  bit late_first_held;
  bit [63:0] late_first_data;
  bit [3:0] late_first_venue;
  bit lane_first_held [2 * NUM_VENUES];
  bit [63:0] lane_first_data [2 * NUM_VENUES];
  bit recovery_first_held;
  bit [63:0] recovery_first_data;
  bit [3:0] recovery_first_venue;
  longint last_activity;
  int outcome_count [6];
  int trace_venue = -1;

  // +trace=V prints every completion and delivery of venue V
  initial
    void'($value$plusargs("trace=%d", trace_venue));

  function automatic void trace(int venue, string message);
    if (venue == trace_venue)
      note($sformatf("venue %0d %s", venue, message));
  endfunction

  function automatic void completed(int venue, int source, bit [127:0] record);
    outcome_t outcome;
    bit [35:0] key;
    key = number_key(venue, record_seq(record));
    score[venue].add_copy(record);
    if (!completed_at.exists(key))
      completed_at[key] = cycle_count;
    outcome = model[venue].classify(record_seq(record), record_time(record), source, cycle_count);
    trace(venue, $sformatf("line %0d number %0d time %0d: %s", source, record_seq(record), record_time(record),
                           outcome.name()));
    outcome_count[outcome]++;
    last_activity = cycle_count;
  endfunction

  function automatic void handle_out(bit is_marker, int venue, bit [127:0] record);
    bit [51:0] key;
    bit [3:0] venue_field;
    out_event_t entry;
    venue_field = venue[3:0];
    key = {record[127:80], venue_field};
    if (key_valid && key < last_key)
      fail($sformatf("out: key %h (venue %0d %s %0d) below the previous key %h", key, venue,
                     is_marker ? "gap marker" : "record", record[79:48], last_key));
    last_key = key;
    key_valid = 1;
    if (is_marker) begin
      score[venue].on_marker(record);
    end else begin
      score[venue].on_out_record(record);
      total_out_records++;
      if (cycle_count >= window_start && cycle_count < window_end)
        window_records++;
    end
    trace(venue, $sformatf("out %s %0d count %0d key %0d", is_marker ? "gap marker" : "record", record[79:48],
                           is_marker ? record[47:16] : 0, record[127:80]));
    model[venue].observe_out(is_marker, record, cycle_count);
    if (!is_marker)
      out_at[number_key(venue, record[79:48])] = cycle_count;
    if (out_logging) begin
      entry.cycle = cycle_count;
      entry.venue = venue;
      entry.gap = is_marker;
      entry.record = record;
      out_log.push_back(entry);
    end
    last_activity = cycle_count;
  endfunction

  function automatic void handle_late(int venue, bit [127:0] record);
    trace(venue, $sformatf("late %0d", record_seq(record)));
    score[venue].on_late_record(record);
    model[venue].observe_late(record_seq(record), cycle_count);
    total_late_records++;
    last_activity = cycle_count;
  endfunction

  function automatic bit unknown_control();
    return $isunknown({out_valid, late_valid, recovery_ready});
  endfunction

  always @(posedge clk) begin
    current_cycle = cycle_count;
    if (!rst_n)
      edges_after_release <= 0;
    else
      edges_after_release <= edges_after_release + 1;

    if (reset_checks_on && cycle_count >= reset_asserted_cycle) begin
      if (unknown_control())
        fail("control output unknown after reset");
      if ((!rst_n || edges_after_release + 1 < 8)
          && (out_valid || late_valid || recovery_ready))
        fail($sformatf("out_valid %b late_valid %b recovery_ready %b high in reset or before edge 8 (edge %0d)",
                       out_valid, late_valid, recovery_ready, rst_n ? edges_after_release + 1 : 0));
    end

    for (int v = 0; v < NUM_VENUES; v++)
      model[v].tick(cycle_count);

    // out stream
    if (rst_n && hold_pending) begin
      if (!out_valid || {out_gap, out_venue, out_record} != hold_value)
        fail("out_* changed while out_valid was high and out_ready low");
    end
    if (rst_n && out_valid && out_ready)
      handle_out(out_gap, out_venue, out_record);
    hold_pending = rst_n && out_valid && !out_ready;
    hold_value = {out_gap, out_venue, out_record};

    // late stream
    if (rst_n && late_valid && late_ready) begin
      if (!late_last) begin
        if (late_first_held)
          fail("late: first beat after a first beat");
        late_first_held = 1;
        late_first_data = late_data;
        late_first_venue = late_venue;
      end else begin
        if (!late_first_held)
          fail("late: second beat with no first beat");
        else if (late_venue != late_first_venue)
          fail($sformatf("late: second beat venue %0d differs from first beat venue %0d", late_venue, late_first_venue));
        else
          handle_late(late_venue, {late_first_data, late_data});
        late_first_held = 0;
      end
    end

    // feed lines, line A before line B of each venue
    for (int v = 0; v < NUM_VENUES; v++) begin
      for (int line = 0; line < 2; line++) begin
        int lane;
        logic valid;
        logic last;
        logic [63:0] data;
        lane = 2 * v + line;
        valid = (line == LINE_A) ? feed_a_valid[v] : feed_b_valid[v];
        last = (line == LINE_A) ? feed_a_last[v] : feed_b_last[v];
        data = (line == LINE_A) ? feed_a_data[64 * v +: 64] : feed_b_data[64 * v +: 64];
        if (!(rst_n && edges_after_release + 1 >= 8)) begin
          lane_first_held[lane] = 0;
        end else if (valid) begin
          if (!last) begin
            lane_first_held[lane] = 1;
            lane_first_data[lane] = data;
          end else if (lane_first_held[lane]) begin
            lane_first_held[lane] = 0;
            completed(v, line, {lane_first_data[lane], data});
          end else begin
            score[v].strays++;
            model[v].stray_second_beat();
            last_activity = cycle_count;
          end
        end
      end
    end

    // recovery port, after both lines
    if (rst_n && recovery_valid && recovery_ready) begin
      recovery_beats_taken++;
      recovery_taken_at = cycle_count;
    end
    if (!rst_n) begin
      recovery_first_held = 0;
    end else if (recovery_valid && recovery_ready) begin
      if (!recovery_last) begin
        recovery_first_held = 1;
        recovery_first_data = recovery_data;
        recovery_first_venue = recovery_venue;
      end else if (recovery_lone) begin
        note($sformatf("recovery: lone second beat for venue %0d taken", recovery_venue));
        last_activity = cycle_count;
      end else begin
        if (!recovery_first_held || recovery_first_venue != recovery_venue)
          fail("bench: recovery beats out of order");
        else
          completed(recovery_venue, RECOVERY, {recovery_first_data, recovery_data});
        recovery_first_held = 0;
      end
    end
  end

  always @(negedge rst_n) begin
    reset_asserted_cycle = first_reset_done ? cycle_count : cycle_count + 2;
    first_reset_done = 1;
    clear_epoch();
    hold_pending = 0;
    late_first_held = 0;
  end

  // register ring

  typedef struct packed {
    bit [47:0] data;
    longint ring_cycle;
    longint clk_cycle;
    longint launched_ps;
  } ring_response_t;

  ring_response_t ring_responses [$];
  bit ring_checks_on;
  bit ring_outstanding;
  bit ring_busy;
  longint ring_request_ring_cycle;
  longint ring_request_clk_cycle;
  longint ring_response_clk_cycle;
  int ring_latency_max;
  int ring_latency_min;
  longint ring_edge_ps;
  longint ring_response_ps;
  longint ring_rises_seen;
  longint ring_request_rise;
  bit ring_valid_sampled;
  bit ring_taken_early;
  event ring_edge_seen;

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_edges_after_release <= 0;
    else
      ring_edges_after_release <= ring_edges_after_release + 1;
    if (ring_checks_on && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    if (ring_checks_on && ring_out_valid === 1'b1 && ring_valid_sampled)
      fail($sformatf("ring: ring_out_valid high at two edges in a row (ring edge %0d)", ring_cycle_count));
    if (ring_checks_on && ring_out_valid === 1'b1) begin
      ring_response_t response;
      response.data = ring_out_data;
      response.ring_cycle = ring_cycle_count;
      response.clk_cycle = cycle_count;
      response.launched_ps = ring_edge_ps;
      if (!ring_outstanding)
        fail($sformatf("ring: response %h with no request outstanding (ring edge %0d, ring_rst_n %b, %0d edges after its release)",
                       ring_out_data, ring_cycle_count, ring_rst_n, ring_edges_after_release));
      else if (!ring_taken_early)
        ring_responses.push_back(response);
      ring_outstanding = 0;
      ring_taken_early = 0;
      ring_response_ps = now_ps();
    end
    ring_valid_sampled = (ring_out_valid === 1'b1);
    // ring_out_* is driven on a ring_clk edge, so a response seen here was launched at the previous one
    ring_edge_ps = now_ps();
    ring_rises_seen = ring_rises;
    -> ring_edge_seen;
  end

  // a real in between, since Verilator rounds $realtime to the time unit when it is scaled in place
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit [47:0] ring_packet(bit [2:0] op, bit [2:0] stop, bit [9:0] address, bit [31:0] data);
    return {op, stop, address, data};
  endfunction

  // a request that follows a response goes out at once, so that the edge after the response's
  // launch samples it
  task automatic ring_send(input bit [47:0] packet);
    if (ring_response_ps != now_ps())
      @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= packet;
    @(posedge ring_clk);
    // a response sampled at this edge belongs to the request before
    wait (ring_rises_seen == ring_rises);
    ring_request_ring_cycle = ring_cycle_count;
    ring_request_clk_cycle = cycle_count;
    ring_request_rise = ring_rises;
    ring_outstanding = 1;
    ring_in_valid <= 1'b0;
    ring_in_data <= random.next();
  endtask

  task automatic ring_wait(output bit got, output ring_response_t response, input int limit = 24);
    got = 0;
    while (ring_cycle_count <= ring_request_ring_cycle + limit) begin
      if (ring_responses.size() != 0) begin
        response = ring_responses.pop_front();
        got = 1;
        ring_response_clk_cycle = response.clk_cycle;
        break;
      end
      @(ring_edge_seen);
    end
  endtask

  // the response is taken as it is launched, and the monitor still checks it at the next edge
  // without queueing it again
  task automatic ring_wait_launch(output bit got, output ring_response_t response, input int limit = 24);
    got = 0;
    forever begin
      if (ring_responses.size() != 0) begin
        response = ring_responses.pop_front();
        ring_response_clk_cycle = response.clk_cycle;
        got = 1;
        break;
      end
      if (ring_out_valid === 1'b1 && ring_rises > ring_request_rise && ring_rises_seen == ring_rises
          && !ring_valid_sampled) begin
        response.data = ring_out_data;
        response.ring_cycle = ring_cycle_count + 1;
        response.clk_cycle = cycle_count;
        response.launched_ps = now_ps();
        ring_taken_early = 1;
        ring_response_ps = now_ps();
        ring_response_clk_cycle = cycle_count;
        got = 1;
        break;
      end
      if (ring_cycle_count > ring_request_ring_cycle + limit)
        break;
      @(posedge ring_out_valid or ring_edge_seen);
    end
  endtask

  task automatic ring_access(input bit [2:0] op, input bit [2:0] stop, input bit [9:0] address, input bit [31:0] data,
                             input bit [2:0] expect_op, output bit [31:0] read_data);
    bit got;
    ring_response_t response;
    int latency;
    if (ring_busy)
      fail("bench: two ring accesses at once");
    ring_busy = 1;
    ring_send(ring_packet(op, stop, address, data));
    ring_wait_launch(got, response);
    ring_busy = 0;
    read_data = response.data[31:0];
    if (!got) begin
      fail($sformatf("ring: no response to op %0d stop %0d address %h", op, stop, address));
      ring_outstanding = 0;
      return;
    end
    latency = int'(response.ring_cycle - ring_request_ring_cycle);
    if (latency > 16)
      fail($sformatf("ring: response %0d ring_clk cycles after the request", latency));
    ring_latency_max = int'(max2(ring_latency_max, latency));
    ring_latency_min = (ring_latency_min == 0) ? latency : int'(min2(ring_latency_min, latency));
    if (response.data[47:45] != expect_op)
      fail($sformatf("ring: op %0d stop %0d address %h data %h answered with op %0d, expected %0d", op, stop, address,
                     data, response.data[47:45], expect_op));
    if (response.data[44:42] != stop || response.data[41:32] != address)
      fail($sformatf("ring: response stop %0d address %h for request stop %0d address %h", response.data[44:42],
                     response.data[41:32], stop, address));
    if (expect_op == OP_WRITE_RESPONSE && response.data[31:0] != data)
      fail($sformatf("ring: write response data %h for written %h", response.data[31:0], data));
  endtask

  task automatic ring_read(input bit [2:0] stop, input bit [9:0] address, output bit [31:0] value);
    ring_access(OP_READ, stop, address, 32'd0, OP_READ_RESPONSE, value);
  endtask

  task automatic ring_write(input bit [2:0] stop, input bit [9:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    ring_access(OP_WRITE, stop, address, value, OP_WRITE_RESPONSE, ignored);
  endtask

  task automatic ring_expect_error(input bit [2:0] op, input bit [2:0] stop, input bit [9:0] address,
                                   input bit [31:0] data);
    bit [31:0] ignored;
    ring_access(op, stop, address, data, OP_ERROR, ignored);
  endtask

  function automatic bit [2:0] venue_stop(int venue);
    return 3'(1 + venue / 4);
  endfunction

  function automatic bit [9:0] venue_address(int venue, int register);
    return 10'(16 * (venue % 4) + register);
  endfunction

  task automatic set_time(input longint value);
    bit got;
    ring_response_t response;
    ring_write(3'd0, TIME_LO, value[31:0]);
    ring_busy = 1;
    ring_send(ring_packet(OP_WRITE, 3'd0, TIME_HI, {16'd0, value[47:32]}));
    times.begin_write(value, ring_request_clk_cycle);
    ring_wait(got, response);
    ring_busy = 0;
    if (!got || response.data[47:45] != OP_WRITE_RESPONSE) begin
      fail("ring: TIME_HI write not answered");
      times.abandon_write();
    end else begin
      times.end_write(response.clk_cycle);
    end
  endtask

  task automatic read_time(output longint value);
    bit [31:0] low;
    bit [31:0] high;
    ring_read(3'd0, TIME_LO, low);
    ring_read(3'd0, TIME_HI, high);
    value = {high[15:0], low};
  endtask

  task automatic set_bound(input int venue, input int value);
    longint old_value;
    old_value = model[venue].bound_low;
    model[venue].bound_low = min2(old_value, value);
    model[venue].bound_high = max2(old_value, value);
    ring_write(venue_stop(venue), venue_address(venue, REG_BOUND), value);
    model[venue].bound_low = value;
    model[venue].bound_high = value;
  endtask

  task automatic set_gap_wait(input int venue, input int value);
    // the write lands somewhere between the request and the response
    model[venue].gap_wait = min2(model[venue].gap_wait, value);
    model[venue].gap_wait_high = max2(model[venue].gap_wait_high, value);
    ring_write(venue_stop(venue), venue_address(venue, REG_GAP_WAIT), value);
    model[venue].gap_wait = value;
    model[venue].gap_wait_high = value;
  endtask

  task automatic read_venue(input int venue, input int register, output bit [31:0] value);
    ring_read(venue_stop(venue), venue_address(venue, register), value);
  endtask

  task automatic read_event(input int venue, input int kind, output int unsigned value);
    bit [31:0] data;
    ring_read(3'd0, EVENT_BASE + 10'(4 * venue + kind), data);
    value = data[11:0];
  endtask

  // timestamps

  bit [31:0] next_seq [NUM_VENUES];
  longint last_time [NUM_VENUES];

  // a timestamp that no floor of the venue can have reached when the record completes at the cycle
  function automatic longint fresh_time(int venue, longint cycle, int margin = 8);
    longint stamp;
    stamp = times.now_high(cycle) + FEED_DELAY + WATERMARK_LAG + margin - model[venue].bound_low;
    stamp = max2(stamp, model[venue].floor_high + 1);
    stamp = max2(stamp, last_time[venue]);
    if (stamp < 0)
      stamp = 0;
    return stamp;
  endfunction

  function automatic bit [127:0] new_record(int venue, longint stamp);
    bit [127:0] record;
    record = make_record(stamp, next_seq[venue], random.next());
    next_seq[venue]++;
    last_time[venue] = max2(last_time[venue], stamp);
    return record;
  endfunction

  function automatic bit [127:0] numbered_record(int venue, bit [31:0] seq, longint stamp);
    return make_record(stamp, seq, {seq[15:0], 8'(venue), 24'h5a_0000 ^ seq[23:0]});
  endfunction

  // waiting

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input longint cycle);
    while (cycle_count < cycle)
      @(posedge clk);
  endtask

  function automatic bit models_quiet();
    for (int v = 0; v < NUM_VENUES; v++)
      if (!model[v].quiet())
        return 0;
    return 1;
  endfunction

  function automatic longint lost_quiet_cycles();
    longint cycles;
    cycles = 0;
    for (int v = 0; v < NUM_VENUES; v++)
      if (model[v].lost)
        cycles = max2(cycles, model[v].gap_wait + model[v].bound_high + 300);
    return cycles;
  endfunction

  task automatic drain(input int limit, input string label);
    longint start;
    longint needed;
    start = cycle_count;
    while (cycle_count - start < limit) begin
      needed = max2(32, lost_quiet_cycles());
      if (lanes_empty() && recovery_queue.size() == 0 && recovery_state == 0 && models_quiet()
          && !out_valid && !late_valid && cycle_count - last_activity > needed)
        break;
      @(posedge clk);
    end
    if (cycle_count - start >= limit) begin
      fail($sformatf("%s: not drained after %0d cycles, last port activity at %0d, out_valid %b out_ready %b late_valid %b",
                     label, limit, last_activity, out_valid, out_ready, late_valid));
      for (int v = 0; v < NUM_VENUES; v++)
        if (!model[v].quiet())
          note($sformatf("  venue %0d: %0d items, gap %0d at %0d, holds %0d %0d, late expected %0d", v,
                         model[v].items.size(), model[v].gap, model[v].head, model[v].hold[0].valid,
                         model[v].hold[1].valid | model[v].hold[2].valid, model[v].late_expect.size()));
    end
    for (int v = 0; v < NUM_VENUES; v++)
      model[v].settle(cycle_count);
  endtask

  // event counters against the ports and the model
  task automatic check_accounts(input string label, input bit every_venue = 0);
    int unsigned counts [4];
    int unsigned unexplained;
    for (int v = 0; v < NUM_VENUES; v++) begin
      if (!every_venue && !score[v].active())
        continue;
      for (int k = 0; k < 4; k++)
        read_event(v, k, counts[k]);
      unexplained = score[v].check_coverage();
      if (score[v].accounting_off)
        continue;
      if (score[v].copies + score[v].strays != score[v].out_records + score[v].late_records + counts[KIND_DUPLICATE]
          + counts[KIND_DROP])
        fail($sformatf("%s: venue %0d completed %0d and stray %0d, but out %0d + late %0d + duplicate %0d + drop %0d",
                       label, v, score[v].copies, score[v].strays, score[v].out_records, score[v].late_records,
                       counts[KIND_DUPLICATE], counts[KIND_DROP]));
      if (counts[KIND_GAP] != score[v].markers)
        fail($sformatf("%s: venue %0d gap counter %0d, gap markers on out %0d", label, v, counts[KIND_GAP],
                       score[v].markers));
      if (counts[KIND_LATE] < score[v].late_records || counts[KIND_LATE] > score[v].late_records + counts[KIND_DROP])
        fail($sformatf("%s: venue %0d late counter %0d, late records %0d, drops %0d", label, v, counts[KIND_LATE],
                       score[v].late_records, counts[KIND_DROP]));
      if (unexplained > counts[KIND_DROP])
        fail($sformatf("%s: venue %0d has %0d numbers neither on out, late nor in a marker, with %0d drops", label, v,
                       unexplained, counts[KIND_DROP]));
      if (!model[v].lost) begin
        if (counts[KIND_DUPLICATE] != model[v].duplicates)
          fail($sformatf("%s: venue %0d duplicate counter %0d, model %0d", label, v, counts[KIND_DUPLICATE],
                         model[v].duplicates));
        if (counts[KIND_DROP] != model[v].drops)
          fail($sformatf("%s: venue %0d drop counter %0d, model %0d", label, v, counts[KIND_DROP], model[v].drops));
        if (counts[KIND_GAP] != model[v].markers)
          fail($sformatf("%s: venue %0d gap counter %0d, model %0d", label, v, counts[KIND_GAP], model[v].markers));
        if (model[v].late_drops == 0 && counts[KIND_LATE] != score[v].late_records)
          fail($sformatf("%s: venue %0d late counter %0d, late records %0d", label, v, counts[KIND_LATE],
                         score[v].late_records));
      end
    end
    foreach (expect_where[key]) begin
      int venue;
      bit [31:0] seq;
      byte seen;
      venue = int'(key[35:32]);
      seq = key[31:0];
      seen = score[venue].delivered.exists(seq) ? score[venue].delivered[seq] : WHERE_NOWHERE;
      if (seen != expect_where[key])
        fail($sformatf("%s: venue %0d number %0d delivered %s, expected %s", label, venue, seq,
                       seen == WHERE_OUT ? "on out" : seen == WHERE_LATE ? "on late" : "nowhere",
                       expect_where[key] == WHERE_OUT ? "on out" : expect_where[key] == WHERE_LATE ? "on late" : "nowhere"));
    end
    expect_where.delete();
  endtask

  // resets

  task automatic core_reset(input int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length);
    @(posedge ring_clk);
    #(RING_HALF_NS * 0.6);
    ring_rst_n = 1'b0;
    ring_outstanding = 0;
    repeat (length) @(posedge ring_clk);
    #(RING_HALF_NS * 0.7);
    ring_rst_n = 1'b1;
    ring_in_valid <= 1'b0;
  endtask

  task automatic wait_core_open();
    while (!(rst_n && edges_after_release >= 12))
      @(posedge clk);
  endtask

  task automatic start_up(input longint time_value = -1);
    core_reset(80);
    wait_core_open();
    repeat (6) @(posedge ring_clk);
    if (time_value >= 0)
      set_time(time_value);
  endtask

  task automatic test_workload();
    int delay [NUM_VENUES];
    int skews [5] = '{-2, -1, 0, 1, 2};
    longint first_cycle;
    longint last_cycle;
    int records_per_venue;
    int unsigned figure;
    start_up(48'h0000_4000_0000 + random.below(1 << 20));
    for (int v = 0; v < NUM_VENUES; v++)
      delay[v] = 16 * random.range(6, 38) + 5;
    records_per_venue = 290;
    first_cycle = cycle_count + 40;
    for (int k = 0; k < records_per_venue; k++) begin
      for (int v = 0; v < NUM_VENUES; v++) begin
        longint last_beat;
        bit [127:0] record;
        bit lose_a;
        bit lose_b;
        last_beat = first_cycle + 16 * k + v;
        record = new_record(v, times.now_high(last_beat) - delay[v]);
        lose_a = random.chance(3);
        lose_b = !lose_a && random.chance(3);
        if (!lose_a)
          send_record(v, LINE_A, record, last_beat, random.range(1, 2));
        if (!lose_b)
          send_record(v, LINE_B, record, last_beat + skews[random.below(5)], random.range(1, 2));
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end
    end
    last_cycle = first_cycle + 16 * records_per_venue;
    window_start = first_cycle + 1600;
    window_end = window_start + 3000;

    // a short stall ahead of the window leaves a backlog, so the window measures what the output
    // sustains rather than the offered load
    wait_until_cycle(window_start - 200);
    out_ready_forced_low = 1;
    wait_cycles(64);
    out_ready_forced_low = 0;
    wait_until_cycle(window_end + 1);
    figure = window_records * 1000 / 3000;
    note($sformatf("workload: %0d records out in cycles %0d to %0d", window_records, window_start, window_end - 1));
    wait_until_cycle(last_cycle);
    drain(3000, "workload");
    check_accounts("workload", 1);
    if (outcome_count[OUTCOME_LATE] != 0 || total_late_records != 0)
      fail("workload: late records in a workload stamped inside the bound");
    $display("FIGURE records_per_kilocycle %0d", figure);
  endtask

  task automatic wait_delivered(input int venue, input bit [31:0] seq, input int limit, output longint cycle);
    bit [35:0] key;
    key = number_key(venue, seq);
    cycle = -1;
    for (int i = 0; i < limit; i++) begin
      if (out_at.exists(key)) begin
        cycle = out_at[key];
        return;
      end
      @(posedge clk);
    end
  endtask

  // every other venue offers a record later than the sample's, so the sample decides the merge
  task automatic offer_others(input int venue);
    longint start;
    start = cycle_count + 6;
    for (int u = 0; u < NUM_VENUES; u++)
      if (u != venue)
        send_record(u, LINE_A, new_record(u, times.now_high(start) + 400), start + u % 3, 1);
    wait_until_cycle(start + 24);
  endtask

  // stream latency
  // lines A and B take turns at one record a cycle, and the first record of the stream is held to
  // the bound of a lone record, although the records behind it claim the window in every cycle.
  task automatic stream_latency(input int venue, input int length);
    longint sampled;
    longint latency;
    longint stamp;
    bit [31:0] first;
    offer_others(venue);
    sampled = cycle_count + 3;
    stamp = times.now_high(sampled) - 500;
    first = next_seq[venue];
    for (int k = 0; k < length; k++) begin
      bit [127:0] record;
      record = new_record(venue, stamp);
      send_record(venue, (k % 2 == 0) ? LINE_A : LINE_B, record, sampled + k, 1);
      expect_delivery(venue, record_seq(record), WHERE_OUT);
    end
    wait_delivered(venue, first, 60, latency);
    if (latency < 0) begin
      fail($sformatf("stream latency: venue %0d record %0d not on out within 60 cycles", venue, first));
    end else begin
      latency -= sampled;
      note($sformatf("stream latency: venue %0d, %0d records, first last beat at edge %0d, on out %0d cycles later",
                     venue, length, sampled, latency));
      if (latency > 13)
        fail($sformatf("stream latency %0d cycles above 13", latency));
    end
    set_time(times.now_high(cycle_count) + 100000);
    drain(600, "stream latency sample");
  endtask

  task automatic test_idle_latency();
    int sample_venues [6] = '{0, 7, 10, 15, 4, 13};
    int stream_venues [2] = '{3, 8};
    int worst;
    worst = 0;
    start_up(48'h0000_0100_0000 + random.below(1 << 16));
    for (int s = 0; s < 6; s++) begin
      int v;
      int line;
      longint sampled;
      longint seen;
      bit [127:0] record;
      v = sample_venues[s];
      offer_others(v);
      sampled = cycle_count + 3;
      record = new_record(v, times.now_high(sampled) - 500);
      line = s % 2;
      send_record(v, line, record, sampled, 1 + s / 3);
      if (s >= 3)
        send_record(v, 1 - line, record, sampled + s - 3, 1);
      expect_delivery(v, record_seq(record), WHERE_OUT);
      wait_delivered(v, record_seq(record), 60, seen);
      if (seen < 0) begin
        fail($sformatf("idle latency: venue %0d record %0d not on out within 60 cycles", v, record_seq(record)));
      end else begin
        note($sformatf("idle latency: venue %0d line %s, last beat at edge %0d, on out at edge %0d: %0d cycles", v,
                       line == LINE_A ? "A" : "B", sampled, seen, seen - sampled));
        worst = int'(max2(worst, seen - sampled));
        if (seen - sampled > 13)
          fail($sformatf("idle latency %0d cycles above 13", seen - sampled));
      end
      set_time(times.now_high(cycle_count) + 100000);
      drain(600, "idle latency sample");
    end
    foreach (stream_venues[i])
      stream_latency(stream_venues[i], 16);
    check_accounts("idle latency", 1);
    $display("FIGURE idle_latency_cycles %0d", worst);
  endtask

  function automatic void send_copies(int venue, bit [127:0] record, longint last_cycle, bit on_a, bit on_b,
                                      int skew = 0, int spacing = 1);
    if (on_a)
      send_record(venue, LINE_A, record, last_cycle, spacing);
    if (on_b)
      send_record(venue, LINE_B, record, last_cycle + skew, spacing);
  endfunction

  task automatic set_all_bounds(input int value);
    for (int v = 0; v < NUM_VENUES; v++)
      set_bound(v, value);
  endtask

  task automatic set_all_gap_waits(input int value);
    for (int v = 0; v < NUM_VENUES; v++)
      set_gap_wait(v, value);
  endtask

  // one delivered record per venue, so later numbers are classified against a set head
  task automatic prime_venues(input bit [15:0] venues);
    longint start;
    start = cycle_count + 8;
    for (int v = 0; v < NUM_VENUES; v++)
      if (venues[v])
        send_copies(v, new_record(v, fresh_time(v, start + v)), start + v, 1, 1, v % 3);
  endtask

  function automatic byte where_delivered(int venue, bit [31:0] seq);
    return score[venue].delivered.exists(seq) ? score[venue].delivered[seq] : WHERE_NOWHERE;
  endfunction

  function automatic string where_name(byte where);
    return (where == WHERE_OUT) ? "on out" : (where == WHERE_LATE) ? "on late" : "not delivered";
  endfunction

  // until every number has left on out or late, or a gap marker has reported it
  task automatic wait_reported(input bit [35:0] keys [$], input int limit);
    for (int k = 0; k < limit; k++) begin
      bit open;
      open = 0;
      foreach (keys[i])
        if (where_delivered(int'(keys[i][35:32]), keys[i][31:0]) == WHERE_NOWHERE
            && !score[int'(keys[i][35:32])].in_marker(keys[i][31:0]))
          open = 1;
      if (!open)
        break;
      @(posedge clk);
    end
  endtask

  // line B's next record after the venue's first record
  // the two lines together complete at most one record a cycle, and each is classified as it
  // completes, so line B's copy or neighbour of the first record after rst_n and line B's next
  // record two cycles later are both classified, and neither is dropped. venues take four
  // arrangements: both copies in one cycle, n on A with n+1 on B, B's copy one cycle after A's with
  // A's next record between, and B's first beat three cycles ahead of A's.
  task automatic first_record_pairs();
    int probed [4] = '{0, 5, 10, 15};
    longint start;
    bit [35:0] checked [$];
    start_up(times.now_high(cycle_count) + 5000);
    start = cycle_count + 20;
    for (int v = 0; v < NUM_VENUES; v++) begin
      longint t;
      longint stamp;
      bit [31:0] n;
      t = start + 8 * v;
      n = next_seq[v];
      stamp = fresh_time(v, t + 10);
      case (v % 4)
        0: begin
          send_record(v, LINE_A, numbered_record(v, n, stamp), t);
          send_record(v, LINE_B, numbered_record(v, n, stamp), t);
          send_record(v, LINE_B, numbered_record(v, n + 1, stamp), t + 2);
          next_seq[v] = n + 2;
        end
        1: begin
          send_record(v, LINE_A, numbered_record(v, n, stamp), t);
          send_record(v, LINE_B, numbered_record(v, n + 1, stamp), t);
          send_record(v, LINE_B, numbered_record(v, n + 2, stamp), t + 2);
          next_seq[v] = n + 3;
        end
        2: begin
          send_record(v, LINE_A, numbered_record(v, n, stamp), t);
          send_record(v, LINE_B, numbered_record(v, n, stamp), t + 1);
          send_record(v, LINE_A, numbered_record(v, n + 1, stamp), t + 2);
          send_record(v, LINE_B, numbered_record(v, n + 2, stamp), t + 3);
          next_seq[v] = n + 3;
        end
        default: begin
          send_record(v, LINE_B, numbered_record(v, n, stamp), t, 3);
          send_record(v, LINE_A, numbered_record(v, n, stamp), t);
          send_record(v, LINE_B, numbered_record(v, n + 1, stamp), t + 2);
          next_seq[v] = n + 2;
        end
      endcase
      for (bit [31:0] k = n; k != next_seq[v]; k++) begin
        expect_delivery(v, k, WHERE_OUT);
        checked.push_back(number_key(v, k));
      end
      last_time[v] = stamp;
    end
    wait_until_cycle(start + 8 * NUM_VENUES + 20);
    wait_reported(checked, 2000);
    foreach (checked[i]) begin
      int v;
      string seen;
      v = int'(checked[i][35:32]);
      seen = score[v].in_marker(checked[i][31:0]) ? "reported by a gap marker" : "not on out";
      if (where_delivered(v, checked[i][31:0]) != WHERE_OUT)
        fail($sformatf("first record pairs: venue %0d number %0d, completed beside the first record (arrangement %0d), %s",
                       v, checked[i][31:0], v % 4, seen));
    end
    foreach (probed[i]) begin
      int unsigned drops;
      read_event(probed[i], KIND_DROP, drops);
      if (drops != 0)
        fail($sformatf("first record pairs: venue %0d drop counter %0d (arrangement %0d), expected 0", probed[i], drops,
                       probed[i] % 4));
    end
    drain(2000, "first record pairs");
  endtask

  // completion order after the first record
  // line A completes the venue's first record n after rst_n, line B completes n+1 in the same cycle
  // (even venues) or one cycle later (odd venues), and line A completes n+257 two cycles after n.
  // n+1 completes first, so it is classified first and taken, and n+257 is then at most 256 ahead
  // of the head. whether n+257 waits for n to leave or not, n+1 must merge, one gap marker must
  // report n+2 to n+256, and n+257 must merge. classified the other way round, n+257 would find
  // the window empty, skip over n+1 and send it late.
  task automatic first_record_order();
    int merged [3] = '{0, 1, 257};
    longint start;
    bit [31:0] first [NUM_VENUES];
    bit [35:0] checked [$];
    start_up(times.now_high(cycle_count) + 5000);
    start = cycle_count + 20;
    for (int v = 0; v < NUM_VENUES; v++) begin
      longint t;
      longint stamp;
      bit [31:0] n;
      t = start + 6 * v;
      n = next_seq[v];
      first[v] = n;
      stamp = fresh_time(v, t + 10);
      send_record(v, LINE_A, numbered_record(v, n, stamp), t);
      send_record(v, LINE_B, numbered_record(v, n + 1, stamp), t + v % 2);
      send_record(v, LINE_A, numbered_record(v, n + 257, stamp), t + 2);
      foreach (merged[i]) begin
        expect_delivery(v, n + merged[i], WHERE_OUT);
        checked.push_back(number_key(v, n + merged[i]));
      end
      checked.push_back(number_key(v, n + 2));
      next_seq[v] = n + 258;
      last_time[v] = stamp;
    end
    wait_until_cycle(start + 6 * NUM_VENUES + 20);
    wait_reported(checked, 3000);
    for (int v = 0; v < NUM_VENUES; v++) begin
      bit [31:0] n;
      n = first[v];
      if (where_delivered(v, n + 1) != WHERE_OUT)
        fail($sformatf("first record order: venue %0d number n+1 (%0d), completed on line B %0d cycles after n and %0d before n+257 on line A, %s, expected on out",
                       v, n + 1, v % 2, 2 - v % 2, where_name(where_delivered(v, n + 1))));
      if (!score[v].in_marker(n + 2) || !score[v].in_marker(n + 256) || score[v].markers != 1)
        fail($sformatf("first record order: venue %0d has %0d gap markers, expected one for n+2 to n+256", v,
                       score[v].markers));
      if (where_delivered(v, n + 257) != WHERE_OUT)
        fail($sformatf("first record order: venue %0d number n+257 (%0d) not on out", v, n + 257));
    end
    drain(2000, "first record order");
  endtask

  // line B's next record after a skip
  // line A completes a record 300 ahead with the window empty, so it skips at once, and line B
  // completes a copy of it in the same cycle. two cycles later line B completes another copy (even
  // venues) or a copy of the number below the old head (odd venues). every copy on line B is a
  // duplicate, and none is dropped. the gap below the record is released by the timer.
  task automatic skip_pairs();
    int probed [4] = '{0, 5, 10, 15};
    longint start;
    bit [31:0] jump [NUM_VENUES];
    bit [35:0] checked [$];
    start = cycle_count + 20;
    for (int v = 0; v < NUM_VENUES; v++) begin
      longint t;
      longint stamp;
      bit [127:0] record;
      bit [127:0] old;
      t = start + 4 * v;
      jump[v] = next_seq[v] + 300;
      stamp = fresh_time(v, t + 10);
      record = numbered_record(v, jump[v], stamp);
      old = score[v].injected[next_seq[v] - 1];
      send_record(v, LINE_A, record, t);
      send_record(v, LINE_B, record, t);
      send_record(v, LINE_B, (v % 2 == 0) ? record : old, t + 2);
      expect_delivery(v, jump[v], WHERE_OUT);
      checked.push_back(number_key(v, jump[v]));
      next_seq[v] = jump[v] + 1;
      last_time[v] = stamp;
    end
    wait_until_cycle(start + 4 * NUM_VENUES + 20);
    wait_reported(checked, 2000);
    foreach (probed[i]) begin
      int unsigned drops;
      read_event(probed[i], KIND_DROP, drops);
      if (drops != 0)
        fail($sformatf("skip pairs: venue %0d drop counter %0d after copies on line B beside its skip to %0d, expected 0",
                       probed[i], drops, jump[probed[i]]));
    end
    drain(3000, "skip pairs");
  endtask

  // duplicate counts
  // right after rst_n every venue takes eight records on line A, three to six cycles apart, and
  // line B carries copies of the first one to six of them, one cycle ahead of line A or up to three
  // behind, at the same spacing. once the records have merged, line B sends the first number once
  // more. each copy after the first of a number is a duplicate, so the counters, cleared by the
  // reset, must read the number of copies on line B, which differs between neighbouring venues.
  task automatic duplicate_counts();
    int unsigned expected [NUM_VENUES];
    bit [127:0] first_record [NUM_VENUES];
    longint start;
    start = cycle_count + 20;
    for (int v = 0; v < NUM_VENUES; v++) begin
      int spacing;
      int skew;
      int copied;
      longint t;
      spacing = 3 + v % 4;
      skew = v % 5 - 1;
      copied = 1 + v % 6;
      t = start + v;
      for (int k = 0; k < 8; k++) begin
        bit [127:0] record;
        record = new_record(v, fresh_time(v, t + spacing * k + 20));
        send_record(v, LINE_A, record, t + spacing * k);
        if (k < copied)
          send_record(v, LINE_B, record, t + spacing * k + skew);
        if (k == 0)
          first_record[v] = record;
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end
      expected[v] = copied + 1;
    end
    wait_until_cycle(start + 120);
    drain(2000, "duplicate counts");
    start = cycle_count + 10;
    for (int v = 0; v < NUM_VENUES; v++)
      send_record(v, LINE_B, first_record[v], start + 3 * v);
    wait_until_cycle(start + 3 * NUM_VENUES + 20);
    for (int v = 0; v < NUM_VENUES; v++) begin
      int unsigned count;
      read_event(v, KIND_DUPLICATE, count);
      if (count != expected[v])
        fail($sformatf("duplicate counts: venue %0d duplicate counter %0d, expected %0d for %0d copies on line B and one repeat",
                       v, count, expected[v], expected[v] - 1));
    end
  endtask

  task automatic test_ab_skew();
    int skews [5] = '{-2, -1, 0, 1, 2};
    longint first;
    start_up(48'h0000_0800_0000 + random.below(1 << 20));
    duplicate_counts();
    idle_junk = 1;

    // both lines, skews of -2 to 2 beats, beats back to back or split
    first = cycle_count + 30;
    for (int k = 0; k < 40; k++)
      for (int v = 0; v < NUM_VENUES; v++) begin
        longint last_beat;
        bit [127:0] record;
        last_beat = first + 16 * k + v;
        record = new_record(v, fresh_time(v, last_beat));
        send_copies(v, record, last_beat, 1, 1, skews[(k + v) % 5], 1 + (k / 5) % 2);
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end

    // one line missing
    first += 16 * 40;
    for (int k = 0; k < 20; k++)
      for (int v = 0; v < NUM_VENUES; v++) begin
        longint last_beat;
        bit [127:0] record;
        last_beat = first + 16 * k + v;
        record = new_record(v, fresh_time(v, last_beat));
        send_copies(v, record, last_beat, v < 8, v >= 8);
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end

    // crossed pairs, line A completing n+1 in the cycle line B completes n
    first += 16 * 20;
    for (int k = 0; k < 8; k++)
      for (int v = 0; v < NUM_VENUES; v++) begin
        longint last_beat;
        bit [127:0] lower;
        bit [127:0] upper;
        last_beat = first + 32 * k + 2 * v;
        lower = new_record(v, fresh_time(v, last_beat));
        upper = new_record(v, fresh_time(v, last_beat));
        send_record(v, LINE_A, upper, last_beat);
        send_record(v, LINE_B, lower, last_beat);
        send_record(v, LINE_A, lower, last_beat + 8);
        send_record(v, LINE_B, upper, last_beat + 8);
        expect_delivery(v, record_seq(lower), WHERE_OUT);
        expect_delivery(v, record_seq(upper), WHERE_OUT);
      end

    // wide skews in both directions, and one number carried by line B alone 300 cycles late
    first += 32 * 8 + 16;
    for (int k = 0; k < 10; k++)
      for (int v = 0; v < NUM_VENUES; v++) begin
        longint last_beat;
        bit [127:0] record;
        last_beat = first + 16 * k + v + 60;
        record = new_record(v, fresh_time(v, last_beat));
        if (v == 3)
          send_copies(v, record, last_beat, k != 4, 1, 300);
        else
          send_copies(v, record, last_beat, 1, 1, (v < 8) ? 40 : -40);
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end

    wait_until_cycle(first + 16 * 10 + 400);
    drain(3000, "ab_skew");
    check_accounts("ab_skew", 1);
    if (total_late_records != 0)
      fail("ab_skew: late records");
    skip_pairs();
    first_record_pairs();
    first_record_order();
  endtask

  // one single-number gap per venue, filled by a copy that completes near the release cycle
  task automatic gap_sweep(input int source, input int offsets [NUM_VENUES], input int first_venue);
    longint base;
    longint open_cycle [NUM_VENUES];
    bit [127:0] missing [NUM_VENUES];
    longint offset_seen [NUM_VENUES];
    byte outcome [NUM_VENUES];
    int venue_count;
    int threshold;
    bit ordered;
    venue_count = NUM_VENUES - first_venue;
    base = cycle_count + 10;
    for (int i = 0; i < venue_count; i++) begin
      int v;
      longint last_beat;
      bit [127:0] earlier;
      bit [127:0] later;
      v = first_venue + i;
      last_beat = base + 12 * i;
      earlier = new_record(v, fresh_time(v, last_beat));
      missing[v] = new_record(v, fresh_time(v, last_beat + 8));
      later = new_record(v, fresh_time(v, last_beat + 8));
      send_copies(v, earlier, last_beat, 1, 1);
      send_copies(v, later, last_beat + 8, 1, 1, 1);
      open_cycle[v] = last_beat + 8;
    end
    for (int i = 0; i < venue_count; i++) begin
      int v;
      longint target;
      v = first_venue + i;
      target = open_cycle[v] + model[v].gap_wait + offsets[v];
      if (source == RECOVERY)
        recover(v, missing[v], target);
      else
        send_record(v, LINE_B, missing[v], target);
    end
    wait_until_cycle(base + 12 * venue_count + model[first_venue].gap_wait + 80);
    drain(2000, "gap sweep");
    for (int i = 0; i < venue_count; i++) begin
      int v;
      bit [35:0] key;
      v = first_venue + i;
      key = number_key(v, record_seq(missing[v]));
      offset_seen[v] = completed_at.exists(key) ? completed_at[key] - open_cycle[v] - model[v].gap_wait : -999;
      outcome[v] = where_delivered(v, record_seq(missing[v]));
      if (outcome[v] == WHERE_NOWHERE)
        fail($sformatf("gap sweep: venue %0d number %0d neither merged nor late", v, record_seq(missing[v])));
    end
    // merged below a threshold offset, late from it on
    threshold = 999;
    ordered = 1;
    for (int i = 0; i < venue_count; i++) begin
      int v;
      v = first_venue + i;
      if (outcome[v] == WHERE_LATE && offset_seen[v] < threshold)
        threshold = int'(offset_seen[v]);
    end
    for (int i = 0; i < venue_count; i++) begin
      int v;
      v = first_venue + i;
      note($sformatf("gap sweep (%s): venue %0d copy %0d cycles after open + GAP_WAIT: %s",
                     source == RECOVERY ? "recovery" : "line B", v, offset_seen[v],
                     outcome[v] == WHERE_OUT ? "merged" : outcome[v] == WHERE_LATE ? "late" : "lost"));
      if (outcome[v] == WHERE_OUT && offset_seen[v] >= threshold)
        ordered = 0;
    end
    if (!ordered)
      fail("gap sweep: a copy merged after a copy that completed earlier went late");
    if (threshold == 999 || threshold <= offsets[first_venue])
      fail($sformatf("gap sweep: the release threshold (%0d) is not inside the swept offsets", threshold));
  endtask

  task automatic test_gaps();
    int sweep_offsets [NUM_VENUES] = '{0, 0, 0, 0, -8, -4, -2, -1, 0, 1, 2, 3, 4, 6, 10, 16};
    longint start;
    bit [127:0] kept [4][$];
    start_up(48'h0000_1000_0000 + random.below(1 << 20));
    set_all_bounds(100);
    set_all_gap_waits(150);

    // released numbers on both sides of a multiple of 256, so that release marks carry both tags
    next_seq[0] = 32'h0000_2160;
    next_seq[1] = 32'h0000_21f7;
    next_seq[2] = 32'h0000_2260;
    next_seq[3] = 32'h0000_22f0;
    prime_venues(16'hffff);
    wait_cycles(200);
    drain(1000, "gaps prime");

    // venue 0 has one gap released, then its recovery goes late and a second recovery and a line copy
    // are duplicates, venue 1 has gaps at +5, +7 to +9 and +20 released one after another, venue 2 a
    // recovery inside the wait that merges, and venue 3 gaps at +10 and +50
    start = cycle_count + 10;
    for (int v = 0; v < 4; v++) begin
      int length;
      length = (v == 0) ? 5 : (v == 1) ? 31 : (v == 2) ? 4 : 61;
      kept[v].delete();
      for (int k = 0; k < length; k++) begin
        bit lost;
        bit [127:0] record;
        record = new_record(v, fresh_time(v, start + 4 * k + v));
        kept[v].push_back(record);
        case (v)
          0: lost = (k == 2);
          1: lost = (k == 5 || (k >= 7 && k <= 9) || k == 20);
          2: lost = (k == 1);
          default: lost = (k == 10 || k == 50);
        endcase
        if (!lost) begin
          send_copies(v, record, start + 4 * k + v, 1, 1, k % 3);
          expect_delivery(v, record_seq(record), WHERE_OUT);
        end else if (v == 2) begin
          recover(v, record, start + 4 * k + 70);
          expect_delivery(v, record_seq(record), WHERE_OUT);
        end else begin
          expect_delivery(v, record_seq(record), WHERE_LATE);
        end
      end
    end
    wait_until_cycle(start + 300);
    drain(3000, "gaps released");
    start = cycle_count + 10;
    recover(0, kept[0][2], start);
    recover(0, kept[0][2], start + 40);
    send_record(0, LINE_B, kept[0][2], start + 80);
    recover(1, kept[1][5], start + 120);
    recover(1, kept[1][8], start + 160);
    recover(1, kept[1][8], start + 200);
    send_record(1, LINE_B, kept[1][7], start + 240);
    recover(1, kept[1][9], start + 280);
    recover(1, kept[1][20], start + 320);
    recover(3, kept[3][10], start + 360);
    recover(3, kept[3][50], start + 400);
    wait_until_cycle(start + 420);
    drain(2000, "gaps recovered");

    gap_sweep(RECOVERY, sweep_offsets, 4);
    gap_sweep(LINE_B, sweep_offsets, 4);
    recovery_starvation();
    beyond_waits();
    line_b_waits();

    // a record stamped below its venue's floor goes late, the next one merges
    start = cycle_count + 10;
    for (int v = 0; v < 4; v++) begin
      bit [127:0] record;
      record = new_record(v, model[v].floor_low > 600 ? model[v].floor_low - 500 : 0);
      send_copies(v, record, start + 4 * v, 1, 1, 2);
      expect_delivery(v, record_seq(record), WHERE_LATE);
      record = new_record(v, fresh_time(v, start + 4 * v + 40));
      send_copies(v, record, start + 4 * v + 40, 1, 1, 1);
      expect_delivery(v, record_seq(record), WHERE_OUT);
    end
    wait_cycles(200);
    drain(2000, "gaps floor");
    read_ahead_sweep();
    stalled_defer();
    recovery_beside_waiting();
    late_drop_in_release();
    late_drops_beside_release(0, '{-3, -1, 1, 3, 5});
    late_drops_beside_release(13, '{-1, 2, 5});
    check_accounts("gaps", 1);
  endtask

  // deferred record and its copy after a skip
  // line A completes a record one cycle after line B completes one that skips, so it reaches f2
  // after the skip's stall and is deferred in the cycle its copy completes on line A. one of the two
  // copies is dropped and counted.
  task automatic stalled_defer();
    int lags [4] = '{1, 0, 2, 1};
    longint start;
    start = cycle_count + 10;
    for (int v = 0; v < 8; v++) begin
      longint t;
      bit [31:0] jump;
      bit [127:0] record;
      t = start + 8 * v;
      jump = next_seq[v] + 300;
      model[v].lose("copies of a deferred record");
      send_record(v, LINE_B, numbered_record(v, jump, fresh_time(v, t)), t);
      record = numbered_record(v, jump + 5, fresh_time(v, t));
      send_record(v, LINE_A, record, t + lags[v % 4]);
      send_record(v, LINE_A, record, t + lags[v % 4] + 2);
      expect_delivery(v, jump, WHERE_OUT);
      expect_delivery(v, jump + 5, WHERE_OUT);
      next_seq[v] = jump + 6;
      last_time[v] = record_time(record);
    end
    wait_cycles(200);
    drain(2000, "deferred record copies");
  endtask

  // recoveries held back by lines at full rate
  // one venue in each partition completes a record every cycle while six of its recoveries wait, so
  // that every partition's recovery buffer fills and the hub runs out of beat credits.
  task automatic recovery_starvation();
    int venues [4] = '{0, 5, 10, 15};
    bit [127:0] missing [4][$];
    longint start;
    start = cycle_count + 10;
    for (int i = 0; i < 4; i++) begin
      int v;
      longint stamp;
      v = venues[i];
      stamp = fresh_time(v, start + 40, 60);
      missing[i].delete();
      for (int k = 0; k < 80; k++) begin
        bit [127:0] record;
        record = new_record(v, stamp);
        if (k >= 60 && k < 66)
          missing[i].push_back(record);
        else
          send_record(v, (k % 2 == 0) ? LINE_A : LINE_B, record, start + k);
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end
    end
    for (int j = 0; j < 6; j++)
      for (int i = 0; i < 4; i++)
        recover(venues[i], missing[i][j], start + 4 * j + i);
    wait_until_cycle(start + 200);
    drain(2000, "recovery starvation");
  endtask

  // read-ahead hazard
  // with GAP_WAIT 8, line A completes n and n+3, and the recovery of n+2 completes from 2 cycles
  // before to 10 cycles after n+3, which puts it in f2 from 4 to 12 cycles after the gap opens. each
  // point either merges n+2 after a marker for n+1, or releases both and sends n+2 late.
  task automatic read_ahead_sweep();
    localparam int POINTS = 13;
    int venue_count;
    bit [31:0] first [8][POINTS];
    int offset [8][POINTS];
    venue_count = 8;
    for (int v = 0; v < venue_count; v++) begin
      set_gap_wait(v, 8);
      model[v].lose("read-ahead sweep near the release cycle");
    end
    for (int point = 0; point < POINTS; point++) begin
      longint round;
      round = cycle_count + 10;
      for (int v = 0; v < venue_count; v++) begin
        longint t;
        bit [31:0] n;
        longint stamp;
        t = round + 14 * v;
        n = next_seq[v];
        stamp = fresh_time(v, t);
        first[v][point] = n;
        offset[v][point] = (point + 3 * v) % POINTS - 2;
        send_record(v, LINE_A, numbered_record(v, n, stamp), t);
        send_record(v, LINE_A, numbered_record(v, n + 3, stamp), t + 2);
        recover(v, numbered_record(v, n + 2, stamp), t + 2 + offset[v][point] - 1);
        expect_delivery(v, n, WHERE_OUT);
        expect_delivery(v, n + 3, WHERE_OUT);
        next_seq[v] = n + 4;
        last_time[v] = stamp;
      end
      wait_until_cycle(round + 14 * venue_count + 40);
    end
    drain(2000, "read-ahead sweep");

    for (int v = 0; v < venue_count; v++) begin
      int threshold;
      threshold = 99;
      for (int point = 0; point < POINTS; point++) begin
        bit [31:0] n;
        bit [35:0] key;
        byte seen;
        int achieved;
        n = first[v][point];
        key = number_key(v, n + 2);
        achieved = completed_at.exists(key) ? int'(completed_at[key] - completed_at[number_key(v, n + 3)]) : 99;
        if (achieved != offset[v][point])
          fail($sformatf("read-ahead sweep: venue %0d recovery of %0d completed %0d cycles after %0d, planned %0d", v,
                         n + 2, achieved, n + 3, offset[v][point]));
        seen = where_delivered(v, n + 2);
        if (!score[v].in_marker(n + 1))
          fail($sformatf("read-ahead sweep: venue %0d number %0d reported by no gap marker", v, n + 1));
        if (seen == WHERE_NOWHERE)
          fail($sformatf("read-ahead sweep: venue %0d recovered %0d neither merged nor late", v, n + 2));
        else if ((seen == WHERE_LATE) != score[v].in_marker(n + 2))
          fail($sformatf("read-ahead sweep: venue %0d number %0d %s", v, n + 2,
                         seen == WHERE_LATE ? "late without a marker" : "merged inside a marker"));
        if (seen == WHERE_LATE)
          threshold = (achieved < threshold) ? achieved : threshold;
      end
      for (int point = 0; point < POINTS; point++) begin
        if (where_delivered(v, first[v][point] + 2) == WHERE_OUT && offset[v][point] >= threshold)
          fail($sformatf("read-ahead sweep: venue %0d recovery at %0d merged although one at %0d went late", v,
                         offset[v][point], threshold));
      end
      note($sformatf("read-ahead sweep: venue %0d recoveries at %0d and later go late", v, threshold));
    end
  endtask

  // skip geometry
  // between them the three skips of a venue put the ends of the range in most rows, with bit 8 of
  // the old head at both levels, since that bit inverts the range decode, and with ranges inside one
  // row and across slot 255. only a first skip finds the slots below its range unmarked.
  function automatic bit [31:0] skip_start(int venue);
    if (venue == 2)
      return 32'h0000_30f3;
    if (venue == 3)
      return 32'h0000_0085;
    if (venue == 4)
      return 32'h8000_1359;
    return 32'(4096 * (venue + 1)) + ((venue % 2 == 0) ? 32'h139 + 32'(32 * (venue / 4)) : 32'h0f9);
  endfunction

  function automatic int skip_length(int venue, int step);
    int lengths [4][3] = '{'{12, 17, 16}, '{12, 40, 12}, '{24, 154, 12}, '{12, 241, 12}};
    if (venue < 4)
      return lengths[venue][step];
    return lengths[venue % 2][step];
  endfunction

  // copies of the numbers up to 512 behind the head
  // a copy is expected late where the model holds a release mark for its slot and bit 8. late copies
  // are spaced so that every venue's late register is free again, and only those that the last skip
  // released are sent.
  task automatic probe_marks(input int venue, input bit [31:0] low, input bit [31:0] head, input bit all_slots,
                             input longint first, input int spacing, output longint done);
    bit [127:0] late_probes [$];
    bit [127:0] other_probes [$];
    int position;
    int next_late;
    for (int k = 1; k <= 512; k++) begin
      bit [31:0] number;
      bit [127:0] record;
      bit [3:0] row;
      number = head - k;
      row = number[7:4];
      if (!all_slots && row != low[7:4] && row != head[7:4])
        continue;
      if (score[venue].injected.exists(number))
        record = score[venue].injected[number];
      else
        record = numbered_record(venue, number, 0);
      if (model[venue].mark[number[7:0]] && model[venue].mark_bit8[number[7:0]] == number[8]) begin
        if (int'(number - low) >= 0) begin
          late_probes.push_back(record);
          expect_delivery(venue, number, WHERE_LATE);
        end
      end else begin
        other_probes.push_back(record);
        if (!score[venue].delivered.exists(number))
          expect_delivery(venue, number, WHERE_NOWHERE);
      end
    end
    next_late = 4 + 3 * venue;
    position = 0;
    while (late_probes.size() != 0 || other_probes.size() != 0) begin
      if (late_probes.size() != 0 && position >= next_late) begin
        send_record(venue, (position % 2 == 0) ? LINE_A : LINE_B, late_probes.pop_front(), first + position + 1);
        next_late = position + spacing;
      end else if (other_probes.size() != 0) begin
        send_record(venue, (position % 2 == 0) ? LINE_A : LINE_B, other_probes.pop_front(), first + position + 1);
      end
      position++;
    end
    done = first + position + 1;
  endtask

  // skip marks
  // each skip leaves a gap up to its record, which the next skip's record releases at once as it
  // waits beyond the window. the first skip is probed in every slot and the later ones in the rows
  // of the two ends of the range. the timer releases the last gap.
  task automatic skip_probe();
    longint start;
    longint last_probe;
    bit [31:0] low [NUM_VENUES];
    bit [31:0] new_head [NUM_VENUES];
    for (int step = 0; step < 3; step++) begin
      start = cycle_count + 10;
      for (int v = 0; v < NUM_VENUES; v++) begin
        bit [31:0] number;
        bit [127:0] record;
        low[v] = (step == 0) ? next_seq[v] : new_head[v] + 256;
        new_head[v] = low[v] + skip_length(v, step);
        number = new_head[v] + 255;
        record = numbered_record(v, number, fresh_time(v, start + v));
        send_record(v, LINE_A, record, start + v);
        expect_delivery(v, number, WHERE_OUT);
        next_seq[v] = number + 1;
        last_time[v] = record_time(record);
      end
      wait_cycles(50);
      for (int k = 0; k < 1000; k++) begin
        bit skipped;
        skipped = 1;
        for (int v = 0; v < NUM_VENUES; v++)
          if (!model[v].lost && (model[v].head != new_head[v] || model[v].holding()))
            skipped = 0;
        if (skipped)
          break;
        @(posedge clk);
      end
      wait_cycles(20);
      last_probe = cycle_count;
      for (int v = 0; v < NUM_VENUES; v++) begin
        longint done;
        if (model[v].lost)
          continue;
        if (model[v].head != new_head[v] || model[v].holding())
          fail($sformatf("skip marks: venue %0d has not skipped to %0d", v, new_head[v]));
        probe_marks(v, low[v], new_head[v], step == 0, cycle_count + 10, 36, done);
        last_probe = max2(last_probe, done);
      end
      wait_until_cycle(last_probe + 20);
    end
    drain(3000, "skip marks");

    // release marks of the last gap
    last_probe = cycle_count;
    for (int v = 0; v < NUM_VENUES; v++) begin
      longint done;
      if (!model[v].lost) begin
        probe_marks(v, next_seq[v], next_seq[v], 1, cycle_count + 10, 48, done);
        last_probe = max2(last_probe, done);
      end
    end
    wait_until_cycle(last_probe + 20);
    drain(3000, "release marks");
  endtask

  task automatic test_overflow();
    longint start;
    longint stamp;
    bit [31:0] head;
    bit [127:0] record;
    bit [127:0] skipped_late;
    bit [127:0] second_range;
    int markers_before;
    start_up(48'h0000_2000_0000 + random.below(1 << 20));

    // venue 3 across the wrap of the sequence number, venue 4 far from the reset head
    for (int v = 0; v < NUM_VENUES; v++)
      next_seq[v] = skip_start(v) - 1;
    next_seq[3] = 32'hffff_fff8;
    prime_venues(16'hffff);
    wait_cycles(100);
    drain(1000, "overflow prime");
    start = cycle_count + 10;
    for (int k = 0; next_seq[3] != skip_start(3); k++) begin
      record = new_record(3, fresh_time(3, start + 2 * k));
      send_copies(3, record, start + 2 * k, 1, 1, 1);
      expect_delivery(3, record_seq(record), WHERE_OUT);
    end
    wait_cycles(100);
    drain(1000, "overflow wrap");
    skip_probe();

    set_gap_wait(0, 4000);
    set_gap_wait(1, 200);
    set_gap_wait(2, 200);
    set_gap_wait(5, 200);

    // venue 0 with a gap at the head, 255 numbers pending behind it, then one number beyond the window
    head = next_seq[0];
    markers_before = score[0].markers;
    start = cycle_count + 10;
    stamp = fresh_time(0, start + 300);
    record = numbered_record(0, head, stamp);
    expect_delivery(0, head, WHERE_LATE);
    for (int k = 1; k <= 256; k++) begin
      bit [127:0] pending;
      pending = numbered_record(0, head + k, stamp);
      send_record(0, (k % 2 == 1) ? LINE_A : LINE_B, pending, start + k + ((k == 256) ? 6 : 0));
      expect_delivery(0, head + k, WHERE_OUT);
    end
    next_seq[0] = head + 257;
    last_time[0] = stamp;
    wait_until_cycle(start + 256 + 200);
    if (score[0].markers != markers_before + 1)
      fail($sformatf("overflow: venue 0 gap not released at once by the record beyond the window (%0d markers)",
                     score[0].markers - markers_before));
    recover(0, record);

    // a record 1000 ahead skips the head of venue 1 with one marker, and one 300 ahead that of venue 2
    head = next_seq[1];
    start = cycle_count + 10;
    record = numbered_record(1, head + 1000, fresh_time(1, start));
    send_copies(1, record, start, 1, 1, 1);
    expect_delivery(1, head + 1000, WHERE_OUT);
    // the skip marks head+489 to head+744, and the release of head+745 to head+999 then overwrites
    // every one of those slots but that of head+744
    skipped_late = numbered_record(1, head + 744, 0);
    second_range = numbered_record(1, head + 800, 0);
    next_seq[1] = head + 1001;
    record = numbered_record(2, next_seq[2] + 300, fresh_time(2, start + 4));
    send_copies(2, record, start + 4, 1, 1, 0);
    expect_delivery(2, next_seq[2] + 300, WHERE_OUT);
    next_seq[2] += 301;
    wait_cycles(400);
    drain(2000, "overflow skip");
    recover(1, numbered_record(1, head + 10, 0));
    recover(1, numbered_record(1, head + 600, 0), cycle_count + 20);
    recover(1, skipped_late, cycle_count + 60);
    recover(1, second_range, cycle_count + 100);
    expect_delivery(1, head + 10, WHERE_NOWHERE);
    expect_delivery(1, head + 600, WHERE_NOWHERE);
    expect_delivery(1, head + 744, WHERE_LATE);
    expect_delivery(1, head + 800, WHERE_LATE);
    wait_cycles(150);
    drain(1000, "overflow late copies");

    // venue 5 holds a full window of records stamped ahead, one more number at the window edge on line A,
    // one far beyond on line B that waits, and one more on line B that finds the holding register occupied
    head = next_seq[5];
    start = cycle_count + 10;
    stamp = times.now_high(start) + 3000;
    for (int k = 0; k < 256; k++) begin
      send_record(5, (k % 2 == 0) ? LINE_A : LINE_B, numbered_record(5, head + k, stamp), start + k);
      expect_delivery(5, head + k, WHERE_OUT);
    end
    send_record(5, LINE_B, numbered_record(5, head + 600, stamp), start + 270);
    send_record(5, LINE_B, numbered_record(5, head + 601, stamp), start + 280);
    send_record(5, LINE_A, numbered_record(5, head + 256, stamp), start + 290);
    expect_delivery(5, head + 256, WHERE_OUT);
    expect_delivery(5, head + 600, WHERE_OUT);
    expect_delivery(5, head + 601, WHERE_NOWHERE);
    wait_until_cycle(start + 300);
    if (total_out_records != 0 && out_at.exists(number_key(5, head)))
      fail("overflow: venue 5 records stamped ahead left before the time allowed");
    set_time(times.now_high(cycle_count) + 20000);
    wait_cycles(700);
    drain(3000, "overflow full window");
    record = numbered_record(5, head + 602, fresh_time(5, cycle_count + 10));
    send_copies(5, record, cycle_count + 10, 1, 1, 1);
    expect_delivery(5, head + 602, WHERE_OUT);
    next_seq[5] = head + 603;
    wait_cycles(300);
    drain(1000, "overflow dropped number");
    line_drop_choice();
    mark_reuse_probe(20);
    lone_second_beats();
    check_accounts("overflow", 1);
  endtask

  // copies of m-256 beside the release of m
  // a record 700 ahead skips the head to h and marks h-256 to h-1, the last 256 numbers of the
  // skipped range. GAP_WAIT later the timer releases h to h+254, one number a cycle, and the
  // release of each m marks its slot again, for m. copies of sixteen numbers m-256 complete five
  // cycles apart, from shift-10 to shift-25 cycles after the nominal release of m (the skip's last
  // beat, GAP_WAIT and m-h cycles), two cycles later on venue 10 than on venue 2. a copy of each m
  // follows once the gap has been reported. m-256 may go late or be a duplicate, as it is
  // classified before or after the release of m, but m keeps its mark in either order, so every
  // copy of m must go late.
  task automatic mark_reuse_probe(input int shift);
    int venues [2] = '{2, 10};
    bit [31:0] head [2];
    longint start;
    longint merged;
    foreach (venues[i]) begin
      set_gap_wait(venues[i], 200);
      model[venues[i]].lose("copies beside the release of the number 256 above");
    end
    start = cycle_count + 10;
    foreach (venues[i]) begin
      int v;
      longint t;
      bit [31:0] jump;
      bit [127:0] record;
      v = venues[i];
      t = start + 3 * i;
      jump = next_seq[v] + 700;
      head[i] = jump - 255;
      record = numbered_record(v, jump, fresh_time(v, t + 10));
      send_record(v, LINE_A, record, t);
      expect_delivery(v, jump, WHERE_OUT);
      next_seq[v] = jump + 1;
      last_time[v] = record_time(record);
      for (int k = 0; k < 16; k++) begin
        bit [31:0] number;
        number = head[i] + 10 + 6 * k - 256;
        send_record(v, (k % 2 == 0) ? LINE_A : LINE_B, numbered_record(v, number, 0), t + 200 + shift + 2 * i + 5 * k);
      end
    end
    wait_until_cycle(start + 600);
    foreach (venues[i])
      wait_delivered(venues[i], next_seq[venues[i]] - 1, 1000, merged);

    start = cycle_count + 10;
    foreach (venues[i])
      for (int k = 0; k < 16; k++)
        send_record(venues[i], (k % 2 == 0) ? LINE_A : LINE_B, numbered_record(venues[i], head[i] + 10 + 6 * k, 0),
                    start + 3 * i + 8 * k);
    wait_until_cycle(start + 8 * 16 + 60);
    foreach (venues[i]) begin
      int v;
      string pattern;
      v = venues[i];
      pattern = "";
      for (int k = 0; k < 16; k++) begin
        bit [31:0] number;
        byte older;
        int offset;
        number = head[i] + 10 + 6 * k;
        older = where_delivered(v, number - 256);
        offset = shift + 2 * i - 10 - k;
        pattern = {pattern, (older == WHERE_LATE) ? "L" : (older == WHERE_OUT) ? "O" : "d"};
        if (where_delivered(v, number) != WHERE_LATE)
          fail($sformatf("mark reuse: venue %0d number %0d, released by the timer, %s, expected on late (%0d completed %0d cycles after the nominal release and went %s)",
                         v, number, where_name(where_delivered(v, number)), number - 256, offset, where_name(older)));
        if (older == WHERE_OUT)
          fail($sformatf("mark reuse: venue %0d number %0d, released by the skip, on out", v, number - 256));
      end
      note($sformatf("mark reuse: venue %0d copies of m-256 from %0d to %0d cycles after the nominal release of m: %s", v,
                     shift + 2 * i - 10, shift + 2 * i - 25, pattern));
    end
  endtask

  // lone second beats
  // lines A and B of venue 3 carry a second beat with no first beat held in every cycle for 300
  // cycles. each is a drop, two a cycle, and the drop counter must count all 600 within a few cycles
  // of the last, since no backlog keeps up with more than one drop a cycle for long.
  task automatic lone_second_beats();
    localparam int CYCLES = 300;
    longint start;
    int unsigned drops_before;
    int unsigned drops_after;
    read_event(3, KIND_DROP, drops_before);
    start = cycle_count + 10;
    for (int k = 0; k < CYCLES; k++) begin
      put_beat(2 * 3 + LINE_A, start + k, 1'b1, random.next());
      put_beat(2 * 3 + LINE_B, start + k, 1'b1, random.next());
    end
    wait_until_cycle(start + CYCLES + 40);
    read_event(3, KIND_DROP, drops_after);
    if (drops_after - drops_before != 2 * CYCLES)
      fail($sformatf("lone second beats: venue 3 drop counter rose by %0d for %0d lone second beats", drops_after - drops_before,
                     2 * CYCLES));
  endtask

  // waits beyond the window
  // number 316 waits on line A (even venues) or in the recovery register (odd venues) behind 44 held
  // records and releases the gap at the head at once, so a copy of the missing number goes late
  // well inside GAP_WAIT. numbers complete in order apart from the waiting ones, since a gap behind
  // the head would be released at once as well.
  task automatic beyond_waits();
    longint start;
    start = cycle_count + 10;
    for (int v = 0; v < 4; v++) begin
      longint t;
      longint held_stamp;
      longint later_stamp;
      longint far_stamp;
      bit [31:0] head;
      bit [127:0] waiting;
      head = next_seq[v];
      t = start + 5 * v;
      held_stamp = fresh_time(v, t, 200);
      later_stamp = max2(held_stamp, fresh_time(v, t + 200, 100));
      far_stamp = max2(later_stamp, fresh_time(v, t + 400));
      waiting = numbered_record(v, head + 316, far_stamp);
      for (int k = 1; k <= 44; k++)
        send_record(v, LINE_B, numbered_record(v, head + k, held_stamp), t + 2 * k);
      // line A is tried again every other cycle, so two recoveries five cycles apart meet both phases
      if (v % 2 == 0) begin
        send_record(v, LINE_A, waiting, t + 92);
        recover(v, numbered_record(v, head + 45, later_stamp), t + 100);
        recover(v, numbered_record(v, head + 46, later_stamp), t + 105);
        recover(v, waiting, t + 115);
      end else begin
        recover(v, numbered_record(v, head + 45, later_stamp), t + 90);
        recover(v, numbered_record(v, head + 46, later_stamp), t + 95);
        recover(v, waiting, t + 105);
        send_record(v, LINE_A, waiting, t + 160);
      end
      send_record(v, LINE_B, numbered_record(v, head, 0), t + 135);
      for (int k = 47; k <= 60; k++)
        send_record(v, LINE_B, numbered_record(v, head + k, later_stamp), t + 200 + 4 * (k - 47));
      for (int k = 1; k <= 60; k++)
        expect_delivery(v, head + k, WHERE_OUT);
      expect_delivery(v, head + 316, WHERE_OUT);
      expect_delivery(v, head, WHERE_LATE);
      next_seq[v] = head + 317;
      last_time[v] = far_stamp;
    end

    wait_cycles(600);
    drain(3000, "waits beyond the window");
  endtask

  // waits on line B
  // a number 300 ahead waits on line B behind a one-number gap and the record after it. it releases
  // the gap at once, and the window drains a few cycles later. meanwhile line A completes copies of
  // a delivered number every other cycle, duplicates that move no head, and the second round shifts
  // them by one cycle. in both rounds the waiting record must skip once the window has drained,
  // although the last head move may come in a cycle that line A claims.
  task automatic line_b_waits();
    for (int round = 0; round < 2; round++) begin
      longint start;
      start = cycle_count + 10;
      for (int v = 0; v < NUM_VENUES; v++) begin
        bit [31:0] head;
        longint stamp;
        bit [127:0] copy;
        head = next_seq[v];
        stamp = fresh_time(v, start + 10);
        copy = score[v].injected.exists(head - 1) ? score[v].injected[head - 1] : numbered_record(v, head - 1, 0);
        send_record(v, LINE_A, numbered_record(v, head + 1, stamp), start);
        send_record(v, LINE_B, numbered_record(v, head + 301, stamp), start + 4);
        for (int k = -4; k <= 4; k++)
          send_record(v, LINE_A, copy, start + 13 + round + 2 * k);
        expect_delivery(v, head + 1, WHERE_OUT);
        expect_delivery(v, head + 301, WHERE_OUT);
        next_seq[v] = head + 302;
        last_time[v] = stamp;
      end
      wait_cycles(300);
      drain(3000, "waits on line B");
    end
  endtask

  // recoveries beside a waiting record
  // venue 0 takes n to n+3, n+5 and n+6, stamped 3000 ns ahead, so the head queue holds n to n+2
  // and the head stays at n+3 with its slot taken and no gap open. n+400 then completes on line A
  // and waits beyond the window, tried again in every other cycle. the recovery of n+4 completes
  // about 20 cycles later, one cycle later in the second round, so in one of the two rounds it
  // reaches the leaf in a cycle in which line A is tried again. n+4 is in the window with its slot empty, so it must merge in sequence order
  // once the time is moved past the records, and n+400 after its skip.
  task automatic recovery_beside_waiting();
    localparam int VENUE = 0;
    bit [31:0] recovered [2];
    model[VENUE].lose("recoveries beside a waiting record");
    for (int round = 0; round < 2; round++) begin
      longint start;
      longint stamp;
      longint merged;
      bit [31:0] n;
      bit [31:0] value;
      n = next_seq[VENUE];
      start = cycle_count + 10;
      stamp = times.now_high(start) + 3000;
      for (int k = 0; k <= 6; k++) begin
        if (k != 4)
          send_record(VENUE, (k % 2 == 0) ? LINE_A : LINE_B, numbered_record(VENUE, n + k, stamp), start + k);
        expect_delivery(VENUE, n + k, WHERE_OUT);
      end
      send_record(VENUE, LINE_A, numbered_record(VENUE, n + 400, stamp), start + 12);
      recover(VENUE, numbered_record(VENUE, n + 4, stamp), start + 32 + round);
      recovered[round] = n + 4;
      expect_delivery(VENUE, n + 400, WHERE_OUT);
      next_seq[VENUE] = n + 401;
      last_time[VENUE] = stamp;

      wait_until_cycle(start + 20);
      read_venue(VENUE, REG_STATUS, value);
      if (value[2:1] != 2'b10)
        fail($sformatf("recoveries beside a waiting record: venue %0d STATUS %h, expected a record waiting and no gap open",
                       VENUE, value));
      read_venue(VENUE, REG_HEAD, value);
      if (value != n + 3)
        fail($sformatf("recoveries beside a waiting record: venue %0d HEAD n+%0d, expected n+3", VENUE, int'(value - n)));
      set_time(times.now_high(cycle_count) + 5000);
      wait_delivered(VENUE, n + 400, 2000, merged);
      if (merged < 0)
        fail($sformatf("recoveries beside a waiting record: venue %0d number %0d not merged after its skip", VENUE, n + 400));
    end
    drain(2000, "recoveries beside a waiting record");
    foreach (recovered[round])
      if (where_delivered(VENUE, recovered[round]) != WHERE_OUT)
        fail($sformatf("recoveries beside a waiting record: venue %0d recovered %0d (round %0d) %s, expected on out", VENUE,
                       recovered[round], round, where_delivered(VENUE, recovered[round]) == WHERE_LATE ? "late" : "lost"));
  endtask

  // late drop during a release
  // every record of venue 8 is stamped far below its floor, so each goes late at the head. with
  // late_ready low, 36 of them fill the late queue and take the partition's credits, and the next
  // one stays in the venue's late register. n+6 is lost and n+1000 waits on line B, which releases
  // the gaps at n+6 and after n+8 at once. the marker for n+6 waits at the head of the queue for
  // the watermark of venue 9, its neighbour in the tree, and when it leaves, n+7 and n+8 are dropped
  // at the occupied late register while the second gap is being released. the release must go on
  // and the waiting record skip.
  task automatic late_drop_in_release();
    localparam int VENUE = 8;
    localparam int FILL = 36;
    localparam int MISSING = 200;
    longint start;
    longint base;
    longint origin;
    bit [31:0] first;
    bit [31:0] n;
    bit [31:0] value;
    bit [31:0] others [VENUE + 1 : VENUE + 3];
    set_bound(VENUE, 0);
    set_gap_wait(VENUE, 2000);
    first = next_seq[VENUE];
    n = first + FILL;
    start = cycle_count + 10;
    base = start + FILL + 4;
    origin = times.now_low(start) - 20000;
    late_ready_forced_low = 1;

    for (int k = 0; k < FILL; k++)
      send_record(VENUE, (k % 2 == 0) ? LINE_A : LINE_B, numbered_record(VENUE, first + k, origin - FILL + k), start + k);
    for (int k = 0; k < 6; k++)
      send_record(VENUE, LINE_A, numbered_record(VENUE, n + k, origin + k), base + 2 * k);
    send_record(VENUE, LINE_A, numbered_record(VENUE, n + 7, origin + 7), base + 12);
    send_record(VENUE, LINE_A, numbered_record(VENUE, n + 8, origin + 8), base + 14);
    send_record(VENUE, LINE_A, numbered_record(VENUE, n + 9 + MISSING, origin + 9 + MISSING), base + 16);
    send_record(VENUE, LINE_B, numbered_record(VENUE, n + 1000, origin + 1000), base + 18);
    next_seq[VENUE] = n + 1001;

    // the skip leaves the gap below n+1000 open for GAP_WAIT
    wait_until_cycle(base + 800);
    read_venue(VENUE, REG_STATUS, value);
    if (value[2])
      fail($sformatf("late drop in a release: venue %0d STATUS %h, n+1000 still waits beyond the window", VENUE, value));
    read_venue(VENUE, REG_HEAD, value);
    if (value != n + 745)
      fail($sformatf("late drop in a release: venue %0d HEAD n+%0d, expected n+745 after the skip", VENUE,
                     int'(value - n)));

    late_ready_forced_low = 0;
    set_gap_wait(VENUE, 150);
    foreach (others[v]) begin
      bit [127:0] record;
      record = new_record(v, fresh_time(v, cycle_count + 20));
      others[v] = record_seq(record);
      send_copies(v, record, cycle_count + 20 + 2 * v, 1, 1, 1);
      expect_delivery(v, others[v], WHERE_OUT);
    end
    expect_delivery(VENUE, n + 1000, WHERE_LATE);
    wait_cycles(300);
    drain(2000, "late drop in a release");
    foreach (others[v])
      if (where_delivered(v, others[v]) != WHERE_OUT)
        fail($sformatf("late drop in a release: venue %0d record %0d not merged after the releases of venue %0d", v,
                       others[v], VENUE));
    if (!score[VENUE].in_marker(n + 6) || !score[VENUE].in_marker(n + 9) || !score[VENUE].in_marker(n + 8 + MISSING)
        || !score[VENUE].in_marker(n + 745) || !score[VENUE].in_marker(n + 999))
      fail($sformatf("late drop in a release: venue %0d gaps at n+6, n+9 and n+745 not all reported by gap markers",
                     VENUE));
    // the queue and the credits hold 36 records and the late register one more, so n+7 and n+8 are lost
    for (int k = 7; k <= 8; k++)
      if (where_delivered(VENUE, n + k) != WHERE_NOWHERE)
        fail($sformatf("late drop in a release: venue %0d n+%0d delivered, expected a drop at the occupied late register",
                       VENUE, k));
  endtask


  // late drops beside a release, second sequence
  // with BOUND 300 and GAP_WAIT 150 the venue takes n, then n+6 to n+9 keyed 77 ns below, 31 ns
  // above, 4 ns and 26 ns below n's timestamp, then n+18 and n+1548, all on line A. ahead of them
  // 36 late records of the venue take the late queue's free entries and the partition's credits
  // while late_ready is low, so n+6 stays in the late register and n+8 and n+9 are dropped there.
  // n+1548 waits beyond the window and releases n+1 to n+5 at once, and n+10 to n+17 as soon as
  // n+8 and n+9 have been read. n+8 reaches the head of the queue when n+7 merges, which the other
  // venues' watermarks hold back until about lead cycles after n+1548 completes, so the rounds move
  // the drops across the second release. in every round both gaps must be released, the venue
  // must skip to n+1548 and deliver it, and at the end a record of the neighbouring venue must
  // merge. the other venues' BOUND must be 100.
  task automatic late_drops_beside_release(input int venue, input int leads [$]);
    localparam int FILL = 36;
    int offsets [6] = '{6, 7, 8, 9, 18, 1548};
    int keys [6] = '{-77, 31, -4, -26, 40, 40};
    byte where [6] = '{WHERE_LATE, WHERE_OUT, WHERE_NOWHERE, WHERE_NOWHERE, WHERE_OUT, WHERE_OUT};
    int released [4][2] = '{'{1, 5}, '{10, 17}, '{19, 1292}, '{1293, 1547}};
    longint bound;
    longint gap_wait;
    int rounds;
    int unsigned drops_before;
    int unsigned drops_after;
    bit [31:0] neighbour;
    bit [127:0] record;
    bound = model[venue].bound_high;
    gap_wait = model[venue].gap_wait_high;
    set_bound(venue, 300);
    set_gap_wait(venue, 150);
    read_event(venue, KIND_DROP, drops_before);
    model[venue].lose("late drops beside a release");
    rounds = 0;
    foreach (leads[round]) begin
      longint start;
      longint last_beat;
      longint origin;
      longint stamp;
      bit [31:0] n;
      bit [31:0] value;
      bit [35:0] keys_left [$];
      n = next_seq[venue] + FILL;
      start = cycle_count + 10;
      last_beat = start + FILL + 30;
      origin = times.now_low(start) - 20000;
      late_ready_forced_low = 1;
      for (int k = 0; k < FILL; k++) begin
        send_record(venue, (k % 2 == 0) ? LINE_A : LINE_B, numbered_record(venue, n - FILL + k, origin + k), start + k);
        expect_delivery(venue, n - FILL + k, WHERE_LATE);
      end

      // n+7 merges once the other venues' watermarks, 100 ns behind the time base, pass its key
      stamp = times.now_high(last_beat + 20) + leads[round] - 131;
      send_record(venue, LINE_A, numbered_record(venue, n, stamp), last_beat - 6);
      expect_delivery(venue, n, WHERE_OUT);
      foreach (offsets[i]) begin
        send_record(venue, LINE_A, numbered_record(venue, n + offsets[i], stamp + keys[i]),
                    (offsets[i] == 1548) ? last_beat + 20 : last_beat + 2 * i);
        expect_delivery(venue, n + offsets[i], where[i]);
        if (where[i] != WHERE_NOWHERE)
          keys_left.push_back(number_key(venue, n + offsets[i]));
      end
      next_seq[venue] = n + 1549;
      last_time[venue] = stamp + 40;

      // the skip comes within about 60 cycles, and the timer starts to release the gap below
      // n+1548 150 cycles later
      wait_until_cycle(last_beat + 130);
      read_venue(venue, REG_STATUS, value);
      if (value[2]) begin
        fail($sformatf("late drops beside a release: venue %0d lead %0d STATUS %h, n+1548 still waits beyond the window",
                       venue, leads[round], value));
        read_venue(venue, REG_HEAD, value);
        note($sformatf("late drops beside a release: venue %0d HEAD n+%0d", venue, int'(value - n)));
        late_ready_forced_low = 0;
        break;
      end
      rounds++;

      // the late queue drains before the next round, so the partition's credits are back
      late_ready_forced_low = 0;
      wait_reported(keys_left, 1500);
      wait_cycles(20);
      foreach (offsets[i])
        if (where_delivered(venue, n + offsets[i]) != where[i])
          fail($sformatf("late drops beside a release: venue %0d lead %0d number n+%0d %s, expected %s", venue,
                         leads[round], offsets[i], where_name(where_delivered(venue, n + offsets[i])), where_name(where[i])));
      foreach (released[i])
        if (!score[venue].in_marker(n + released[i][0]) || !score[venue].in_marker(n + released[i][1]))
          fail($sformatf("late drops beside a release: venue %0d lead %0d, n+%0d to n+%0d not reported by gap markers",
                         venue, leads[round], released[i][0], released[i][1]));
    end

    record = new_record(venue ^ 1, fresh_time(venue ^ 1, cycle_count + 20));
    neighbour = record_seq(record);
    send_copies(venue ^ 1, record, cycle_count + 20, 1, 1, 1);
    expect_delivery(venue ^ 1, neighbour, WHERE_OUT);
    wait_cycles(60);
    drain(2000, "late drops beside a release");
    if (where_delivered(venue ^ 1, neighbour) != WHERE_OUT)
      fail($sformatf("late drops beside a release: record %0d of venue %0d not merged after the rounds of venue %0d",
                     neighbour, venue ^ 1, venue));
    read_event(venue, KIND_DROP, drops_after);
    if (drops_after - drops_before != 2 * rounds)
      fail($sformatf("late drops beside a release: venue %0d drop counter rose by %0d in %0d rounds, expected %0d", venue,
                     drops_after - drops_before, rounds, 2 * rounds));

    // the venue's BOUND of 300 would hold back the rounds of another venue
    set_bound(venue, int'(bound));
    set_gap_wait(venue, int'(gap_wait));
  endtask

  // consecutive out transfers for the records of a burst
  task automatic check_back_to_back(input string label, input int venue, input int expected);
    longint previous;
    int count;
    previous = -1;
    count = 0;
    foreach (out_log[i]) begin
      if (venue >= 0 && out_log[i].venue != venue)
        continue;
      if (previous >= 0 && out_log[i].cycle != previous + 1)
        fail($sformatf("%s: bubble of %0d cycles on out after %0d records of the burst", label,
                       out_log[i].cycle - previous - 1, count));
      previous = out_log[i].cycle;
      count++;
    end
    if (count != expected)
      fail($sformatf("%s: %0d records of the burst on out, expected %0d", label, count, expected));
    note($sformatf("%s: %0d records of the burst on out", label, count));
  endtask

  task automatic test_bursts();
    int stall_venues [4] = '{2, 7, 8, 13};
    longint start;
    longint stamp;
    start_up(48'h0000_3000_0000 + random.below(1 << 20));
    prime_venues(16'hffff);
    wait_cycles(100);
    set_time(times.now_high(cycle_count) + 5000);
    drain(2000, "bursts prime");

    // one venue, 250 records with one timestamp, held back and then released together
    start = cycle_count + 10;
    stamp = times.now_high(start) + 2000;
    for (int k = 0; k < 250; k++) begin
      bit [127:0] record;
      record = new_record(5, stamp);
      send_record(5, (k % 2 == 0) ? LINE_A : LINE_B, record, start + k);
      expect_delivery(5, record_seq(record), WHERE_OUT);
    end
    wait_until_cycle(start + 260);
    out_log.delete();
    out_logging = 1;
    set_time(times.now_high(cycle_count) + 5000);
    wait_cycles(400);
    drain(2000, "single venue burst");
    check_back_to_back("single venue burst", 5, 250);
    out_logging = 0;

    // burst after a stall longer than BOUND, twelve records of one venue on consecutive cycles
    out_ready_forced_low = 1;
    start = cycle_count + 10;
    stamp = 0;
    foreach (stall_venues[i])
      stamp = max2(stamp, fresh_time(stall_venues[i], start));
    foreach (stall_venues[i])
      for (int k = 0; k < 12; k++) begin
        bit [127:0] record;
        record = new_record(stall_venues[i], stamp);
        send_record(stall_venues[i], (k % 2 == 0) ? LINE_A : LINE_B, record, start + k);
        expect_delivery(stall_venues[i], record_seq(record), WHERE_OUT);
      end
    wait_cycles(1100);
    out_log.delete();
    out_logging = 1;
    out_ready_forced_low = 0;
    wait_cycles(100);
    drain(2000, "burst after a stall");
    foreach (stall_venues[i])
      check_back_to_back("burst after a stall", stall_venues[i], 12);
    out_logging = 0;

    // fifteen venues with twelve records each at one timestamp leave in venue order, then sequence order,
    // and venue 15 stays idle so that its watermark holds the burst until the time moves on
    start = cycle_count + 10;
    stamp = times.now_high(start) + 1500;
    for (int k = 0; k < 12; k++)
      for (int v = 0; v < NUM_VENUES - 1; v++) begin
        bit [127:0] record;
        record = new_record(v, stamp);
        send_copies(v, record, start + 2 * k + (v % 2), 1, 1, 2 * (v % 3));
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end
    wait_until_cycle(start + 40);
    out_log.delete();
    out_logging = 1;
    set_time(times.now_high(cycle_count) + 5000);
    wait_cycles(400);
    drain(2000, "equal timestamps");
    check_burst_order("equal timestamps", 180);
    out_logging = 0;

    // timestamps common to several venues in small groups
    start = cycle_count + 10;
    stamp = times.now_high(start) + 1500;
    for (int k = 0; k < 8; k++)
      for (int v = 0; v < NUM_VENUES - 1; v++) begin
        bit [127:0] record;
        record = new_record(v, stamp + k / 2 + (v % 3));
        send_copies(v, record, start + 2 * k + (v % 2), 1, 1, -(v % 3));
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end
    wait_until_cycle(start + 40);
    out_log.delete();
    out_logging = 1;
    set_time(times.now_high(cycle_count) + 5000);
    wait_cycles(300);
    drain(2000, "mixed timestamps");
    check_burst_order("mixed timestamps", 120);
    out_logging = 0;

    // one venue at one record every two cycles with copies on line B, passed as they arrive,
    // then at one record a cycle with different numbers on the two lines
    for (int rate = 2; rate >= 1; rate--) begin
      longint worst;
      longint last_done;
      longint first_done;
      bit [31:0] first_seq;
      start = cycle_count + 10;
      stamp = fresh_time(9, start, 2);
      first_seq = next_seq[9];
      for (int k = 0; k < 100; k++) begin
        bit [127:0] record;
        record = new_record(9, stamp);
        if (rate == 2)
          send_copies(9, record, start + 2 * k, 1, 1, 1);
        else
          send_record(9, (k % 2 == 0) ? LINE_A : LINE_B, record, start + k);
        expect_delivery(9, record_seq(record), WHERE_OUT);
      end
      wait_until_cycle(start + 100 * rate);
      wait_cycles(200);
      drain(2000, "streaming venue");
      worst = 0;
      last_done = 0;
      first_done = -1;
      for (int k = 0; k < 100; k++) begin
        bit [35:0] key;
        key = number_key(9, first_seq + k);
        if (out_at.exists(key) && completed_at.exists(key)) begin
          worst = max2(worst, out_at[key] - completed_at[key]);
          last_done = max2(last_done, out_at[key] - completed_at[key]);
          if (first_done < 0)
            first_done = out_at[key] - completed_at[key];
          if (k == 99)
            last_done = out_at[key] - completed_at[key];
        end
      end
      note($sformatf("streaming venue at one record every %0d cycles: first record %0d cycles, longest wait %0d cycles, last record %0d cycles",
                     rate, first_done, worst, last_done));
      // the first records wait for the other venues' watermarks; a venue that keeps up gives the
      // last record no longer a wait than the first
      if (rate == 2 && (first_done < 0 || last_done > first_done + 8))
        fail("streaming venue: the venue does not keep up with one record every two cycles");
    end
    recovery_burst();
    check_accounts("bursts", 1);
  endtask

  // recovery at full rate
  // 64 recovered records for the four venues of partition nw, offered back to back. the hub holds
  // four beat credits for each partition, enough for one beat a cycle, so the 128 beats take about
  // 128 cycles.
  task automatic recovery_burst();
    localparam int RECORDS = 64;
    longint start;
    longint stamp;
    longint first_taken;
    longint span;
    int unsigned taken_before;
    start = cycle_count + 10;
    stamp = 0;
    for (int v = 0; v < 4; v++)
      stamp = max2(stamp, fresh_time(v, start + 200));
    for (int k = 0; k < RECORDS; k++) begin
      bit [127:0] record;
      record = new_record(k % 4, stamp);
      recover(k % 4, record, start);
      expect_delivery(k % 4, record_seq(record), WHERE_OUT);
    end
    recovery_back_to_back = 1;
    taken_before = recovery_beats_taken;
    while (recovery_beats_taken == taken_before && cycle_count < start + 100)
      @(posedge clk);
    first_taken = recovery_taken_at;
    while ((recovery_queue.size() != 0 || recovery_state != 0) && cycle_count < start + 1000)
      @(posedge clk);
    recovery_back_to_back = 0;
    span = recovery_taken_at - first_taken + 1;
    note($sformatf("recovery burst: %0d beats for partition nw taken in %0d cycles", recovery_beats_taken - taken_before,
                   span));
    if (recovery_beats_taken - taken_before != 2 * RECORDS || span > 2 * RECORDS + 8)
      fail($sformatf("recovery burst: %0d beats for partition nw offered back to back took %0d cycles, expected about %0d",
                     recovery_beats_taken - taken_before, span, 2 * RECORDS));
    wait_cycles(200);
    drain(2000, "recovery burst");
  endtask

  // the whole burst in key order, with the cycles lost between venues reported but not failed
  task automatic check_burst_order(input string label, input int expected);
    int bubbles;
    bubbles = 0;
    if (out_log.size() != expected)
      fail($sformatf("%s: %0d records of the burst on out, expected %0d", label, out_log.size(), expected));
    foreach (out_log[i])
      if (i > 0) begin
        if (out_log[i].venue < out_log[i - 1].venue && out_log[i].record[127:80] == out_log[i - 1].record[127:80])
          fail($sformatf("%s: venue %0d after venue %0d at one timestamp", label, out_log[i].venue,
                         out_log[i - 1].venue));
        bubbles += int'(out_log[i].cycle - out_log[i - 1].cycle - 1);
      end
    note($sformatf("%s: %0d records in key order over %0d cycles", label, out_log.size(),
                   out_log.size() + bubbles));
  endtask

  // steady traffic on every venue with losses, recoveries and records stamped below the floor
  task automatic mixed_traffic(input longint first, input int length, input int period, input int loss_percent,
                               input int late_percent, input bit [15:0] venues);
    for (int k = 0; k * period < length; k++)
      for (int v = 0; v < NUM_VENUES; v++) begin
        longint last_beat;
        bit [127:0] record;
        int skew;
        if (!venues[v])
          continue;
        last_beat = first + k * period + v * (period / NUM_VENUES > 0 ? period / NUM_VENUES : 1) + random.below(3);
        if (random.chance(late_percent) && model[v].floor_low > 2000)
          record = make_record(model[v].floor_low - 1500 + random.below(500), next_seq[v]++, random.next());
        else
          record = new_record(v, fresh_time(v, last_beat, 8 + random.below(200)));
        skew = random.range(-3, 3);
        if (random.chance(loss_percent)) begin
          if (random.chance(50))
            recover(v, record, last_beat + random.range(20, 3 * model[v].gap_wait), random.below(3));
        end else if (random.chance(loss_percent)) begin
          send_record(v, LINE_B, record, last_beat + skew, random.range(1, 3));
        end else if (random.chance(loss_percent)) begin
          send_record(v, LINE_A, record, last_beat, random.range(1, 3));
        end else begin
          send_copies(v, record, last_beat, 1, 1, skew, random.range(1, 3));
        end
      end
  endtask

  task automatic test_backpressure();
    longint start;
    start_up(48'h0000_5000_0000 + random.below(1 << 20));
    set_all_gap_waits(150);
    prime_venues(16'hffff);
    wait_cycles(100);
    set_time(times.now_high(cycle_count) + 3000);
    drain(2000, "backpressure prime");

    out_ready_percent = 60;
    late_ready_percent = 40;
    start = cycle_count + 20;
    mixed_traffic(start, 1600, 32, 2, 4, 16'hffff);

    // one record far below the floor per venue as the late stall begins
    // each partition's late channel then runs out of credits between the two beats of a record.
    for (int v = 0; v < NUM_VENUES; v++) begin
      bit [127:0] record;
      record = make_record(1 + v, next_seq[v]++, random.next());
      send_copies(v, record, start + 1610 + 2 * v, 1, 1, 1);
    end
    mixed_traffic(start + 1660, 1340, 32, 2, 4, 16'hffff);

    // long stalls on each stream while traffic runs
    wait_until_cycle(start + 800);
    out_ready_forced_low = 1;
    wait_cycles(250);
    out_ready_forced_low = 0;
    wait_until_cycle(start + 1600);
    late_ready_forced_low = 1;
    wait_cycles(300);
    late_ready_forced_low = 0;
    wait_until_cycle(start + 3000);
    set_time(times.now_high(cycle_count) + 3000);
    drain(4000, "backpressure");
    out_ready_percent = 100;
    late_ready_percent = 100;
    check_accounts("backpressure", 1);
  endtask

  task automatic test_random();
    longint start;
    start_up(48'h0000_6000_0000 + random.below(1 << 24));
    idle_junk = random.chance(50);
    for (int v = 0; v < NUM_VENUES; v++) begin
      if (random.chance(50))
        set_bound(v, random.range(150, 1200));
      set_gap_wait(v, random.range(60, 300));
    end
    prime_venues(16'(random.next()) | 16'h0001);
    wait_cycles(50);
    out_ready_percent = random.range(50, 100);
    late_ready_percent = random.range(30, 100);
    start = cycle_count + 20;
    for (int phase = 0; phase < 4; phase++) begin
      int period;
      period = 16 * random.range(1, 4);
      mixed_traffic(start, 1500, period, random.range(0, 8), random.range(0, 6), 16'(random.next()) | 16'h8001);

      // a burst from one venue with one timestamp
      if (random.chance(60)) begin
        int v;
        longint stamp;
        v = random.below(NUM_VENUES);
        stamp = fresh_time(v, start + 1500, random.below(300));
        for (int k = 0; k < 20; k++)
          send_copies(v, new_record(v, stamp), start + 1500 + 4 * k + 40, 1, random.chance(80), random.range(0, 2));
      end
      start += 1650;
      wait_until_cycle(start - 100);
      if (random.chance(50)) begin
        out_ready_forced_low = 1;
        wait_cycles(random.range(10, 200));
        out_ready_forced_low = 0;
      end
      start = max2(start, cycle_count + 20);
    end
    wait_until_cycle(start);
    set_time(times.now_high(cycle_count) + 5000);
    drain(6000, "random");
    out_ready_percent = 100;
    late_ready_percent = 100;
    check_accounts("random", 1);
  endtask

  `include "ctr_late_cases.svh"

  task automatic test_review();
    longint start;
    longint stamp;
    longint origin;
    bit [127:0] record;
    bit [127:0] held [$];
    bit [31:0] value;
    start_up(-1);

    // venue 9 with BOUND 500 and GAP_WAIT 3000 loses record 10, gets 11 at time 1200 and 10 again at 2500
    set_bound(9, 500);
    set_gap_wait(9, 3000);
    set_gap_wait(10, 4000);
    set_gap_wait(11, 150);
    set_time(700);
    origin = cycle_count;
    wait_until_cycle(origin + 180);
    send_copies(9, numbered_record(9, 9, 900), cycle_count + 5, 1, 1, 1);
    expect_delivery(9, 9, WHERE_OUT);
    while (times.now_low(cycle_count) < 1200)
      @(posedge clk);
    send_copies(9, numbered_record(9, 11, 1100), cycle_count + 3, 1, 1, 0);
    expect_delivery(9, 11, WHERE_OUT);
    while (times.now_low(cycle_count) < 2500)
      @(posedge clk);
    recover(9, numbered_record(9, 10, 1000));
    expect_delivery(9, 10, WHERE_OUT);
    wait_cycles(200);
    if (!out_at.exists(number_key(9, 10)))
      fail("review b: venue 9 record 10 not merged on out 200 cycles after its recovery");
    else if (out_at.exists(number_key(9, 11)) && out_at[number_key(9, 11)] < out_at[number_key(9, 10)])
      fail("review b: venue 9 record 11 left before record 10");

    // venue 10 loses record 10 at its head, holds 11 to 265, and 266 beyond the window reuses slot 10
    start = cycle_count + 10;
    stamp = fresh_time(10, start);
    send_copies(10, numbered_record(10, 9, stamp), start, 1, 1, 1);
    expect_delivery(10, 9, WHERE_OUT);
    wait_cycles(1200);
    start = cycle_count + 10;
    stamp = fresh_time(10, start + 300);
    for (int k = 11; k <= 266; k++) begin
      send_record(10, (k % 2 == 1) ? LINE_A : LINE_B, numbered_record(10, k, stamp), start + k + ((k == 266) ? 8 : 0));
      expect_delivery(10, k, WHERE_OUT);
    end
    wait_until_cycle(start + 266 + 200);
    if (score[10].markers != 1)
      fail($sformatf("review a: venue 10 gap at 10 not released at once (%0d markers after 200 cycles)",
                     score[10].markers));
    recover(10, numbered_record(10, 10, 0));
    recover(10, numbered_record(10, 10, 0), cycle_count + 60);
    expect_delivery(10, 10, WHERE_LATE);

    // venue 11 line A loses 100 to 119, they are released, and line B then delivers them back to back
    start = cycle_count + 10;
    for (int k = 80; k <= 140; k++) begin
      if (k >= 100 && k < 120)
        continue;
      send_record(11, LINE_A, numbered_record(11, k, fresh_time(11, start + 2 * (k - 80))), start + 2 * (k - 80));
      expect_delivery(11, k, WHERE_OUT);
    end
    wait_until_cycle(start + 130 + 150 + 200);
    if (score[11].markers != 1)
      fail($sformatf("review c: venue 11 expected one gap marker for 100 to 119, got %0d", score[11].markers));
    start = cycle_count + 10;
    for (int k = 100; k < 120; k++)
      send_record(11, LINE_B, numbered_record(11, k, 0), start + 2 * (k - 100));
    wait_until_cycle(start + 60);
    drain(2000, "review a to c");
    held.delete();
    for (int k = 100; k < 120; k++)
      if (where_delivered(11, k) == WHERE_NOWHERE)
        held.push_back(numbered_record(11, k, 0));
      else if (where_delivered(11, k) != WHERE_LATE)
        fail($sformatf("review c: venue 11 number %0d delivered on out", k));
    if (held.size() != 0)
      fail($sformatf("review c: %0d of 20 late records delivered, %0d dropped", 20 - held.size(), held.size()));
    else
      check_late_order("review c", 11, 100, 20);
    start = cycle_count + 10;
    foreach (held[i]) begin
      recover(11, held[i], start + 30 * i);
      expect_delivery(11, record_seq(held[i]), WHERE_LATE);
    end
    recover(11, numbered_record(11, 100, 0), start + 30 * held.size() + 30);
    wait_until_cycle(start + 30 * held.size() + 100);
    drain(2000, "review c recoveries");

    // a copy 512 behind a released number shares its slot and bit 8, and is still a duplicate
    set_gap_wait(8, 150);
    start = cycle_count + 10;
    for (int k = 1000; k <= 1100; k++) begin
      if (k == 1001)
        continue;
      send_record(8, LINE_A, numbered_record(8, k, fresh_time(8, start + 2 * (k - 1000))), start + 2 * (k - 1000));
      expect_delivery(8, k, WHERE_OUT);
    end
    wait_until_cycle(start + 200 + 150 + 200);
    if (score[8].markers != 1)
      fail($sformatf("review e: venue 8 expected one gap marker for 1001, got %0d", score[8].markers));
    recover(8, numbered_record(8, 489, 0));
    wait_cycles(100);
    if (where_delivered(8, 489) != WHERE_NOWHERE)
      fail("review e: venue 8 copy of 489, 512 below the released 1001, was delivered");
    recover(8, numbered_record(8, 1001, 0));
    expect_delivery(8, 1001, WHERE_LATE);
    recover(8, numbered_record(8, 1001, 0), cycle_count + 60);
    wait_cycles(200);
    drain(2000, "review e");

    // time 0x0001_ffff_ff00 corrected to 0x0002_0000_0100 through TIME_LO then TIME_HI
    set_time(48'h0001_ffff_ff00);
    ring_write(3'd0, TIME_LO, 32'h0000_0100);
    ring_read(3'd0, TIME_LO, value);
    if ({16'h0001, value} < times.now_low(cycle_count) - 200 && {16'h0002, value} > times.now_high(cycle_count) + 200)
      fail($sformatf("review d: TIME_LO reads %h after staging, the running time was replaced", value));
    ring_busy = 1;
    ring_send(ring_packet(OP_WRITE, 3'd0, TIME_HI, 32'h0000_0002));
    times.begin_write(48'h0002_0000_0100, ring_request_clk_cycle);
    begin
      bit got;
      ring_response_t response;
      ring_wait(got, response);
      ring_busy = 0;
      if (!got)
        fail("review d: TIME_HI write not answered");
      times.end_write(response.clk_cycle);
    end
    start = cycle_count + 10;
    for (int v = 12; v < 16; v++)
      for (int k = 0; k < 4; k++) begin
        record = new_record(v, fresh_time(v, start + 8 * k + v, 8 + 300 * (k % 2)));
        send_copies(v, record, start + 8 * k + v, 1, 1, 1);
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end
    wait_cycles(100);
    set_time(times.now_high(cycle_count) + 5000);
    drain(3000, "review d");
    late_bursts();
    check_accounts("review", 1);
  endtask

  task automatic expect_register(input int venue, input int register, input bit [31:0] expected, input string label);
    bit [31:0] value;
    read_venue(venue, register, value);
    if (register <= REG_GAP_WAIT ? value[15:0] != expected[15:0] : value != expected)
      fail($sformatf("%s: venue %0d register %0d reads %0d, expected %0d", label, venue, register, value, expected));
  endtask

  task automatic expect_hub(input bit [9:0] address, input bit [31:0] mask, input bit [31:0] expected,
                            input string label);
    bit [31:0] value;
    ring_read(3'd0, address, value);
    if ((value & mask) != expected)
      fail($sformatf("%s: hub register %h reads %h, expected %h under mask %h", label, address, value, expected, mask));
  endtask

  function automatic int register_pattern(int venue, int register);
    bit [15:0] pattern;
    pattern = 16'hfc17 ^ {2'(venue / 4), 2'(venue % 4), 1'(register), 11'd0};
    return int'(pattern);
  endfunction

  // copies of one delivered number, one a cycle across both lines
  task automatic duplicate_stream(input int venue, input bit [127:0] record, input longint first, input int count);
    for (int k = 0; k < count; k++)
      send_record(venue, (k % 2 == 0) ? LINE_A : LINE_B, record, first + k);
  endtask

  // counter clears by kind
  // each of the four counters of a venue is brought to a nonzero count, then the kinds are cleared
  // one at a time and all four read after each clear. venues 0 and 10 clear in kind order and
  // venues 5 and 15 in reverse, so that a clear reaching any other kind is seen.
  task automatic counter_clears();
    int venues [4] = '{0, 5, 10, 15};
    int unsigned expected [4][4];
    longint start;
    foreach (venues[i])
      set_gap_wait(venues[i], 30);
    start = cycle_count + 10;
    foreach (venues[i]) begin
      int v;
      longint t;
      longint stamp;
      bit [31:0] n;
      v = venues[i];
      t = start + 4 * i;
      n = next_seq[v];
      stamp = fresh_time(v, t + 10);
      send_copies(v, numbered_record(v, n, stamp), t, 1, 1, 1);
      send_copies(v, numbered_record(v, n + 2, stamp), t + 8, 1, 1, 1);
      send_record(v, LINE_B, numbered_record(v, n + 1, stamp), t + 200);
      for (int k = 0; k < 3; k++)
        put_beat(2 * v + LINE_A, t + 30 + 2 * k, 1'b1, random.next());
      expect_delivery(v, n, WHERE_OUT);
      expect_delivery(v, n + 2, WHERE_OUT);
      expect_delivery(v, n + 1, WHERE_LATE);
      next_seq[v] = n + 3;
      last_time[v] = stamp;
    end
    // the other venues' bounds still hold every record back, so the time moves past them
    set_time(times.now_high(cycle_count) + 70000);
    wait_until_cycle(start + 300);
    drain(2000, "counter clears");

    foreach (venues[i]) begin
      int v;
      v = venues[i];
      for (int k = 0; k < 4; k++) begin
        read_event(v, k, expected[i][k]);
        if (expected[i][k] == 0)
          fail($sformatf("counter clears: venue %0d counter %0d reads 0 before its clear", v, k));
      end
      for (int step = 0; step < 4; step++) begin
        int cleared;
        cleared = (i % 2 == 0) ? step : 3 - step;
        ring_write(3'd0, EVENT_BASE + 10'(4 * v + cleared), 0);
        expected[i][cleared] = 0;
        for (int k = 0; k < 4; k++) begin
          int unsigned count;
          read_event(v, k, count);
          if (count != expected[i][k])
            fail($sformatf("counter clears: venue %0d counter %0d reads %0d after the clear of counter %0d, expected %0d",
                           v, k, count, cleared, expected[i][k]));
        end
      end
    end
  endtask

  task automatic test_ring();
    int bad_ops [6] = '{0, 3, 4, 5, 6, 7};
    bit [9:0] bad_hub [4] = '{10'h003, 10'h0ff, 10'h140, 10'h3ff};
    bit [9:0] bad_partition [5] = '{10'h005, 10'h00f, 10'h03f, 10'h041, 10'h3ff};
    bit [9:0] upper_bits [3] = '{10'h080, 10'h100, 10'h200};
    bit [31:0] value;
    bit [31:0] previous;
    longint start;
    longint now;
    int unsigned count;
    bit [127:0] record;
    bit got;
    ring_response_t response;
    start_up(-1);

    // reset values
    expect_hub(HUB_STATUS, 32'h1, 32'h0, "reset");
    for (int stop = 1; stop <= 4; stop++) begin
      ring_read(3'(stop), VENUES_REGISTER, value);
      if (value != 4)
        fail($sformatf("ring: VENUES of stop %0d reads %0d", stop, value));
    end
    for (int v = 0; v < NUM_VENUES; v++)
      if (v < 4 || v % 5 == 0) begin
        expect_register(v, REG_BOUND, 1000, "reset");
        expect_register(v, REG_GAP_WAIT, 1000, "reset");
      end
    for (int v = 0; v < NUM_VENUES; v += 5) begin
      expect_register(v, REG_HEAD, 0, "reset");
      expect_register(v, REG_STATUS, 0, "reset");
      expect_register(v, REG_FLOOR, 0, "reset");
    end

    // error responses
    for (int stop = 5; stop <= 7; stop++) begin
      ring_expect_error(OP_READ, 3'(stop), 10'h000, 0);
      ring_expect_error(OP_WRITE, 3'(stop), 10'h001, 32'h5);
    end
    foreach (bad_ops[i]) begin
      ring_expect_error(3'(bad_ops[i]), 3'd0, TIME_LO, 0);
      ring_expect_error(3'(bad_ops[i]), 3'd2, 10'h000, 0);
    end
    foreach (bad_hub[i])
      ring_expect_error(OP_READ, 3'd0, bad_hub[i], 0);
    foreach (bad_partition[i]) begin
      ring_expect_error(OP_READ, 3'(1 + i % 4), bad_partition[i], 0);
      ring_expect_error(OP_WRITE, 3'(1 + i % 4), bad_partition[i], 32'h77);
    end

    // upper address bits at every partition stop
    for (int stop = 1; stop <= 4; stop++)
      foreach (upper_bits[i])
        ring_expect_error(OP_READ, 3'(stop), upper_bits[i] | 10'(16 * (stop - 1) + (stop + i) % 5), 0);

    ring_expect_error(OP_WRITE, 3'd0, HUB_STATUS, 1);
    ring_expect_error(OP_WRITE, 3'd1, venue_address(0, REG_HEAD), 7);
    ring_expect_error(OP_WRITE, 3'd2, venue_address(5, REG_STATUS), 7);
    ring_expect_error(OP_WRITE, 3'd3, venue_address(10, REG_FLOOR), 7);
    ring_expect_error(OP_WRITE, 3'd4, VENUES_REGISTER, 3);

    // a request sent before the previous response is ignored
    ring_busy = 1;
    ring_send(ring_packet(OP_READ, 3'd0, HUB_STATUS, 0));
    ring_send(ring_packet(OP_WRITE, 3'd1, venue_address(0, REG_BOUND), 55));
    ring_wait(got, response);
    if (!got || response.data[47:45] != OP_READ_RESPONSE || response.data[41:32] != HUB_STATUS)
      fail("ring: the first of two overlapping requests was not answered");
    repeat (24) @(posedge ring_clk);
    ring_busy = 0;
    expect_register(0, REG_BOUND, 1000, "overlapping request");

    // nothing leaves before the time base is written
    start = cycle_count + 10;
    for (int v = 0; v < 8; v++)
      for (int k = 0; k < 3; k++) begin
        record = new_record(v, 6000 + 50 * k + v);
        send_copies(v, record, start + 8 * k + v, 1, 1, 1);
        expect_delivery(v, record_seq(record), WHERE_OUT);
      end
    wait_cycles(300);
    if (total_out_records != 0)
      fail("ring: records left before the time base was written");
    expect_register(0, REG_STATUS, 1, "time not written");
    expect_register(12, REG_FLOOR, 0, "time not written");
    read_venue(0, REG_FLOOR, value);
    if (value > 6100)
      fail($sformatf("ring: venue 0 FLOOR %0d above every key it holds before the time base is written", value));
    read_venue(0, REG_HEAD, value);
    if (int'(value - (next_seq[0] - 3)) < 0 || int'(value - (next_seq[0] - 3)) > 3)
      fail($sformatf("ring: venue 0 HEAD %0d with %0d to %0d pending", value, next_seq[0] - 3, next_seq[0] - 1));
    set_time(6500);
    expect_hub(HUB_STATUS, 32'h1, 32'h1, "time written");
    wait_cycles(200);
    drain(1000, "ring time written");
    if (total_out_records != 24)
      fail($sformatf("ring: %0d of 24 records left after the time base was written", total_out_records));

    // reads of the time and the capture of its upper bits
    read_time(now);
    if (now < times.now_low(ring_request_clk_cycle) - 200 || now > times.now_high(cycle_count))
      fail($sformatf("ring: time reads %0d, expected %0d to %0d", now, times.now_low(ring_request_clk_cycle),
                     times.now_high(cycle_count)));

    // captured upper halves 0x5a5a, 0x5a5b and 0xa5a5
    set_time(48'h5a5a_ffff_ff00);
    ring_read(3'd0, TIME_LO, value);
    if (value < 32'hffff_ff00)
      fail($sformatf("ring: TIME_LO %h read after 0x5a5a_ffff_ff00 was written", value));
    wait_cycles(300);
    expect_hub(TIME_HI, 32'hffff_ffff, 32'h5a5a, "captured upper time");
    expect_hub(TIME_HI, 32'hffff_ffff, 32'h5a5a, "captured upper time, read again");
    read_time(now);
    if (now[47:32] != 16'h5a5b)
      fail($sformatf("ring: time %h after the carry", now));

    // TIME_LO stages and TIME_HI loads both halves at once
    ring_write(3'd0, TIME_LO, 32'h1234_5678);
    ring_read(3'd0, TIME_LO, value);
    if (value[31:16] == 16'h1234)
      fail($sformatf("ring: TIME_LO reads %h, the staged value reached the time base", value));
    ring_busy = 1;
    ring_send(ring_packet(OP_WRITE, 3'd0, TIME_HI, 32'h0000_a5a5));
    times.begin_write(48'ha5a5_1234_5678, ring_request_clk_cycle);
    ring_wait(got, response);
    ring_busy = 0;
    times.end_write(response.clk_cycle);
    read_time(now);
    if (now < 48'ha5a5_1234_5678 || now > 48'ha5a5_1234_5678 + 400)
      fail($sformatf("ring: time %h after the two-part write of 0xa5a5_1234_5678", now));

    // time written backwards, floors hold and records stamped below them go late
    start = cycle_count + 10;
    for (int v = 0; v < 3; v++) begin
      record = new_record(v, fresh_time(v, start + 4 * v));
      send_copies(v, record, start + 4 * v, 1, 1, 1);
      expect_delivery(v, record_seq(record), WHERE_OUT);
    end
    wait_cycles(100);
    drain(1500, "ring before backwards write");
    read_venue(0, REG_FLOOR, previous);
    set_time(times.now_high(cycle_count) - 100000);
    wait_cycles(50);
    read_venue(0, REG_FLOOR, value);
    if (int'(value - previous) < 0)
      fail($sformatf("ring: venue 0 floor went from %h to %h after the time was written backwards", previous, value));
    start = cycle_count + 10;
    for (int v = 0; v < 3; v++) begin
      record = new_record(v, times.now_high(start) - 300);
      send_copies(v, record, start + 4 * v, 1, 1, 1);
      expect_delivery(v, record_seq(record), WHERE_LATE);
    end
    record = new_record(3, model[3].floor_high + 50);
    send_copies(3, record, start + 20, 1, 1, 1);
    expect_delivery(3, record_seq(record), WHERE_OUT);
    wait_cycles(200);
    if (out_at.exists(number_key(3, record_seq(record))))
      fail("ring: a record above the floor left although the time was written back below it");
    set_time(times.now_high(cycle_count) + 110000);
    wait_cycles(100);
    drain(1500, "ring backwards write");

    // counter read, clear, and a clear meeting a stream of duplicates
    read_event(0, KIND_LATE, count);
    if (count != score[0].late_records)
      fail($sformatf("ring: venue 0 late counter %0d, late records %0d", count, score[0].late_records));
    ring_write(3'd0, EVENT_BASE + 10'(4 * 0 + KIND_LATE), 0);
    read_event(0, KIND_LATE, count);
    if (count != 0)
      fail($sformatf("ring: venue 0 late counter %0d after a clear", count));
    score[0].accounting_off = 1;

    record = new_record(6, fresh_time(6, cycle_count + 10));
    send_copies(6, record, cycle_count + 10, 1, 0);
    wait_cycles(100);
    start = cycle_count + 10;
    duplicate_stream(6, record, start, 400);
    wait_until_cycle(start + 100);
    ring_write(3'd0, EVENT_BASE + 10'(4 * 6 + KIND_DUPLICATE), 0);
    begin
      longint clear_request;
      longint clear_response;
      longint most;
      longint least;
      clear_request = ring_request_clk_cycle;
      clear_response = ring_response_clk_cycle;
      wait_until_cycle(start + 430);
      read_event(6, KIND_DUPLICATE, count);
      // a duplicate reaches its counter some cycles after it completes
      most = start + 400 - (clear_request - 24);
      least = start + 400 - (clear_response + 8);
      if (count > most || count < least)
        fail($sformatf("ring: duplicate counter %0d after a clear during a stream, expected %0d to %0d", count, least,
                       most));
    end

    // a single duplicate near the clear leaves a count of 0 or 1, never the old count plus one
    for (int offset = 0; offset <= 48; offset += 8) begin
      duplicate_stream(6, record, cycle_count + 10, 5);
      wait_cycles(40);
      fork
        ring_write(3'd0, EVENT_BASE + 10'(4 * 6 + KIND_DUPLICATE), 0);
        begin
          wait_cycles(2);
          send_record(6, LINE_A, record, cycle_count + 2 + offset);
        end
      join
      wait_cycles(60);
      read_event(6, KIND_DUPLICATE, count);
      if (count > 1)
        fail($sformatf("ring: duplicate counter %0d after a clear met a duplicate %0d cycles in", count, offset));
    end
    score[6].accounting_off = 1;

    // saturation at 4095, with register patterns under traffic
    record = new_record(7, fresh_time(7, cycle_count + 10));
    send_copies(7, record, cycle_count + 10, 1, 0);
    wait_cycles(50);
    start = cycle_count + 10;
    duplicate_stream(7, record, start, 4100);
    mixed_traffic(start + 10, 4000, 32, 0, 0, 16'hff00);

    // the patterns complement the reset value but for the bits that tell venues and registers apart.
    // GAP_WAIT is written first, so that a BOUND write that disturbs it is seen.
    for (int v = 0; v < NUM_VENUES; v++) begin
      set_gap_wait(v, register_pattern(v, REG_GAP_WAIT));
      set_bound(v, register_pattern(v, REG_BOUND));
    end
    for (int v = 0; v < NUM_VENUES; v++) begin
      expect_register(v, REG_BOUND, register_pattern(v, REG_BOUND), "written");
      expect_register(v, REG_GAP_WAIT, register_pattern(v, REG_GAP_WAIT), "written");
    end
    expect_register(9, REG_STATUS, 1, "traffic");
    begin
      longint low;
      low = model[9].floor_low;
      read_venue(9, REG_FLOOR, value);
      if (int'(value - low[31:0]) < -8 || int'(model[9].floor_high[31:0] - value) < -8)
        fail($sformatf("ring: venue 9 FLOOR %h outside %h to %h", value, low[31:0], model[9].floor_high[31:0]));
    end
    wait_until_cycle(start + 4120);
    read_event(7, KIND_DUPLICATE, count);
    if (count != 4095)
      fail($sformatf("ring: duplicate counter %0d after 4100 duplicates, expected 4095", count));
    score[7].accounting_off = 1;

    // bounds up to 0xfc17 hold the records back until the time moves past them
    set_time(times.now_high(cycle_count) + 70000);
    drain(3000, "ring");
    check_accounts("ring", 1);
    counter_clears();
  endtask

  // feed beats around edge 8 after the release, and a recovery waiting for recovery_ready
  task automatic reset_with_probes(input int length, output bit [127:0] probes [4]);
    longint edge_one;
    probes[0] = numbered_record(4, 500, 0);
    probes[1] = numbered_record(5, 600, 0);
    probes[2] = numbered_record(6, 700, 0);
    probes[3] = numbered_record(7, 800, 0);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    edge_one = cycle_count + 1;
    put_beat(2 * 4 + LINE_A, edge_one + 6, 1'b0, probes[0][127:64]);
    put_beat(2 * 4 + LINE_A, edge_one + 7, 1'b1, probes[0][63:0]);
    put_beat(2 * 5 + LINE_A, edge_one + 7, 1'b0, probes[1][127:64]);
    put_beat(2 * 5 + LINE_A, edge_one + 8, 1'b1, probes[1][63:0]);
    put_beat(2 * 6 + LINE_B, edge_one + 5, 1'b0, probes[2][127:64]);
    put_beat(2 * 6 + LINE_B, edge_one + 6, 1'b1, probes[2][63:0]);
    put_beat(2 * 7 + LINE_B, edge_one + 6, 1'b0, make_record(0, 799, 0) >> 64);
    put_beat(2 * 7 + LINE_B, edge_one + 7, 1'b0, probes[3][127:64]);
    put_beat(2 * 7 + LINE_B, edge_one + 8, 1'b1, probes[3][63:0]);
  endtask

  // recovery cut by rst_n
  // the source sends the first beat before rst_n asserts and the second after the release. the
  // recoveries behind the lone beat in the same partition must still be served. the interface does
  // not say how a lone recovery beat is counted, so its venue carries nothing else and is left out
  // of the accounts.
  task automatic recovery_cut_by_reset(input longint time_value);
    int venues [3] = '{1, 3, 0};
    bit [127:0] cut;
    longint start;
    cut = numbered_record(2, 40, 0);
    recover(2, cut, cycle_count + 2, 0, BEATS_FIRST);
    for (int k = 0; k < 200 && (recovery_queue.size() != 0 || recovery_state != 0); k++)
      @(posedge clk);
    if (recovery_queue.size() != 0)
      fail("recovery cut by rst_n: first beat not taken");
    wait_cycles(12);
    core_reset(64);
    wait_core_open();
    repeat (6) @(posedge ring_clk);
    set_time(time_value);

    start = cycle_count + 10;
    recover(2, cut, start, 0, BEATS_SECOND);
    foreach (venues[i]) begin
      bit [31:0] number;
      number = 32'(100 * (i + 1));
      recover(venues[i], numbered_record(venues[i], number, fresh_time(venues[i], start + 40, 200)), start + 4);
      expect_delivery(venues[i], number, WHERE_OUT);
    end
    wait_cycles(100);
    drain(2000, "recovery cut by rst_n");
    check_accounts("recovery cut by rst_n", 0);
  endtask

  // recovery buffers across rst_n
  // one venue of each partition holds 20 records stamped ahead, so its window stays occupied, and a
  // recovered record 300 ahead waits in the venue. three more recoveries for each partition then
  // fill its recovery channel, and the first partition's last beat holds recovery_ready low, when
  // rst_n asserts for its minimum length. nothing of them may be delivered, counted or classified
  // after the release, and new recoveries to the same venues must merge.
  task automatic recovery_buffers_reset(input longint time_value);
    int venues [4] = '{1, 6, 11, 12};
    longint start;
    bit [31:0] value;
    set_time(time_value);
    start = cycle_count + 10;
    foreach (venues[i]) begin
      int v;
      bit [31:0] n;
      longint stamp;
      v = venues[i];
      n = next_seq[v];
      stamp = times.now_high(start) + 3000;
      for (int k = 0; k < 20; k++)
        send_record(v, LINE_B, numbered_record(v, n + k, stamp), start + 2 * k + i);
      recover(v, numbered_record(v, n + 300, stamp), start + 60);
      recover(v, numbered_record(v, n + 20, stamp), start + 70);
      recover(v, numbered_record(v, n + 21, stamp), start + 80);
      recover(v, numbered_record(v, n + 22, stamp), start + 90);
      next_seq[v] = n + 301;
    end
    wait_until_cycle(start + 150);
    foreach (venues[i]) begin
      read_venue(venues[i], REG_STATUS, value);
      if (!value[2])
        fail($sformatf("recovery buffers across rst_n: venue %0d STATUS %h, its recovered record does not wait",
                       venues[i], value));
    end
    if (!recovery_valid || recovery_ready)
      fail("recovery buffers across rst_n: recovery_ready is not held low by full recovery channels");
    recovery_queue.delete();
    core_reset(64);
    wait_core_open();
    repeat (6) @(posedge ring_clk);
    set_time(time_value + 20000);
    wait_cycles(100);
    foreach (venues[i]) begin
      expect_register(venues[i], REG_STATUS, 0, "recovery buffers across rst_n");
      for (int k = 0; k < 4; k++) begin
        int unsigned count;
        read_event(venues[i], k, count);
        if (count != 0)
          fail($sformatf("recovery buffers across rst_n: venue %0d counter %0d reads %0d", venues[i], k, count));
      end
    end

    start = cycle_count + 10;
    foreach (venues[i]) begin
      int v;
      bit [31:0] n;
      longint stamp;
      v = venues[i];
      n = next_seq[v];
      stamp = fresh_time(v, start + 60, 100);
      for (int k = 0; k < 2; k++) begin
        recover(v, numbered_record(v, n + k, stamp), start + 4 * i + 2 * k);
        expect_delivery(v, n + k, WHERE_OUT);
      end
      next_seq[v] = n + 2;
      last_time[v] = stamp;
    end
    wait_cycles(200);
    drain(2000, "recovery buffers across rst_n");
    check_accounts("recovery buffers across rst_n", 0);
  endtask

  task automatic test_resets_core();
    int waiting_venues [4] = '{3, 6, 9, 12};
    longint stamp;
    longint start;
    longint time_guess;
    bit [31:0] value;
    bit [127:0] probes [4];
    bit [127:0] record;
    int unsigned count;
    start_up(48'h0000_7000_0000 + random.below(1 << 20));
    set_all_gap_waits(200);
    set_bound(0, 300);
    set_gap_wait(0, 5000);
    set_gap_wait(1, 5000);
    prime_venues(16'hffff);
    wait_cycles(100);

    // dirty state with traffic, an open gap, a late record held by late_ready and a stalled output
    start = cycle_count + 10;
    mixed_traffic(start, 1600, 32, 0, 0, 16'hedb7);
    record = new_record(1, fresh_time(1, start + 40));
    record = new_record(1, fresh_time(1, start + 40));
    send_copies(1, record, start + 40, 1, 1, 1);
    record = new_record(3, model[3].floor_low > 2000 ? model[3].floor_low - 1000 : 0);
    late_ready_forced_low = 1;
    send_copies(3, record, start + 60, 1, 1, 1);

    // records waiting beyond the window on both lines
    foreach (waiting_venues[i]) begin
      int v;
      bit [31:0] head;
      v = waiting_venues[i];
      head = next_seq[v];
      stamp = times.now_high(start) + 3000;
      for (int k = 1; k <= 40; k++)
        send_record(v, LINE_B, numbered_record(v, head + k, stamp), start + 100 + 2 * k);
      send_record(v, LINE_A, numbered_record(v, head + 300, stamp), start + 190);
      send_record(v, LINE_B, numbered_record(v, head + 301, stamp), start + 200);
    end
    wait_until_cycle(start + 500);
    out_ready_forced_low = 1;
    wait_cycles(60);

    // rst_n alone for its minimum length in mid-traffic, with a ring request while it is low
    time_guess = times.now_high(cycle_count);
    fork
      core_reset(64);
      begin
        wait (rst_n == 1'b0);
        repeat (3) @(posedge ring_clk);
        ring_expect_error(OP_READ, 3'd0, HUB_STATUS, 0);
      end
    join
    out_ready_forced_low = 0;
    late_ready_forced_low = 0;
    wait_core_open();
    begin
      int served;
      served = -1;
      for (int k = 0; k < 24 && served < 0; k++) begin
        bit got;
        ring_response_t response;
        ring_busy = 1;
        ring_send(ring_packet(OP_READ, 3'd0, HUB_STATUS, 0));
        ring_wait(got, response);
        ring_busy = 0;
        if (got && response.data[47:45] == OP_READ_RESPONSE) begin
          served = k;
          if (response.data[0] != 0)
            fail("resets_core: time base marked written after rst_n");
        end
      end
      note($sformatf("resets_core: %0d ring requests refused once the core was open", served));
      if (served < 0)
        fail("resets_core: ring requests still refused long after rst_n was released");
    end
    expect_register(0, REG_BOUND, 1000, "after rst_n");
    expect_register(0, REG_GAP_WAIT, 1000, "after rst_n");
    expect_register(1, REG_GAP_WAIT, 1000, "after rst_n");
    expect_register(3, REG_HEAD, 0, "after rst_n");
    foreach (waiting_venues[i])
      expect_register(waiting_venues[i], REG_STATUS, 0, "after rst_n");
    expect_register(3, REG_FLOOR, 0, "after rst_n");
    for (int k = 0; k < 4; k++) begin
      read_event(3, k, count);
      if (count != 0)
        fail($sformatf("resets_core: venue 3 counter %0d reads %0d after rst_n", k, count));
    end
    set_time(time_guess + 2000);
    wait_until_cycle(start + 1700);
    drain(4000, "traffic across rst_n");
    check_accounts("resets_core mid-traffic", 0);

    // accesses in the first cycles after the release
    recover(8, numbered_record(8, 900, 0));
    reset_with_probes(64, probes);
    expect_delivery(4, 500, WHERE_NOWHERE);
    expect_delivery(5, 600, WHERE_OUT);
    expect_delivery(6, 700, WHERE_NOWHERE);
    expect_delivery(7, 800, WHERE_OUT);
    expect_delivery(8, 900, WHERE_OUT);
    wait_core_open();
    repeat (6) @(posedge ring_clk);
    set_time(time_guess + 10000);
    wait_cycles(200);
    drain(2000, "first cycles after rst_n");
    check_accounts("resets_core first cycles", 0);
    recovery_cut_by_reset(time_guess + 30000);

    // a ring write in flight when rst_n asserts is answered with an error
    for (int offset = 2; offset <= 32; offset += 6) begin
      bit got;
      ring_response_t response;
      ring_busy = 1;
      ring_send(ring_packet(OP_WRITE, 3'd1, venue_address(0, REG_BOUND), 321));
      fork
        ring_wait(got, response);
        begin
          wait_cycles(offset);
          core_reset(64);
        end
      join
      ring_busy = 0;
      if (!got)
        fail($sformatf("resets_core: no response to a write in flight when rst_n asserted %0d cycles in", offset));
      else if (response.clk_cycle > reset_asserted_cycle && response.data[47:45] != OP_ERROR)
        fail($sformatf("resets_core: write in flight when rst_n asserted %0d cycles in answered with op %0d", offset,
                       response.data[47:45]));
      wait_core_open();
      repeat (8) @(posedge ring_clk);
      expect_register(0, REG_BOUND, 1000, "after a write cut by rst_n");
    end
    response_cut_by_reset();
    recovery_buffers_reset(time_guess + 60000);
  endtask

  // rst_n as a response falls due
  // rst_n asserts 70 to 100 ns after the edge that samples a request, which brackets the launch of
  // its response nine ring_clk cycles after that edge. the request is still in flight when rst_n
  // asserts before the launch, so every response launched after the assertion is an error.
  task automatic response_cut_by_reset();
    for (int step = 0; step <= 12; step++) begin
      bit got;
      bit [2:0] op;
      ring_response_t response;
      real delay;
      longint asserted_ps;
      op = (step % 4 == 3) ? OP_WRITE : OP_READ;
      delay = 70.0 + 2.5 * step;
      ring_busy = 1;
      ring_send(ring_packet(op, 3'd1, venue_address(0, REG_BOUND), 321));
      fork
        ring_wait(got, response);
        begin
          #(delay);
          rst_n = 1'b0;
          asserted_ps = now_ps();
          repeat (64) @(posedge clk);
          #(period_ns * 0.4);
          rst_n = 1'b1;
        end
      join
      ring_busy = 0;
      if (!got)
        fail($sformatf("response cut by rst_n: no response to op %0d with rst_n asserted %.1f ns after the request",
                       op, delay));
      else if (response.launched_ps > asserted_ps && response.data[47:45] != OP_ERROR)
        fail($sformatf("response cut by rst_n: op %0d answered with op %0d launched %.3f ns after rst_n asserted (%.1f ns after the request)",
                       op, response.data[47:45], (response.launched_ps - asserted_ps) / 1000.0, delay));
      wait_core_open();
      repeat (8) @(posedge ring_clk);
    end
  endtask

  // ring_rst_n for four ring_clk cycles, optionally with a request sampled at edge 1 or 2 after the release
  task automatic ring_reset_probe(input int probe_edge, input bit [47:0] packet);
    @(posedge ring_clk);
    #(RING_HALF_NS * 0.6);
    ring_rst_n = 1'b0;
    ring_outstanding = 0;
    repeat (4) @(posedge ring_clk);
    if (probe_edge == 1) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= packet;
    end
    #(RING_HALF_NS * 0.7);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    if (probe_edge >= 2) begin
      repeat (probe_edge - 2) @(posedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= packet;
      @(posedge ring_clk);
      ring_request_ring_cycle = ring_cycle_count;
      ring_request_clk_cycle = cycle_count;
      ring_outstanding = 1;
      ring_in_valid <= 1'b0;
    end
  endtask

  task automatic ring_still_works(input string label);
    bit [31:0] value;
    ring_read(3'd0, HUB_STATUS, value);
    read_venue(13, REG_GAP_WAIT, value);
  endtask

  task automatic test_resets_ring();
    longint start;
    bit [31:0] value;
    bit got;
    ring_response_t response;
    start_up(48'h0000_8000_0000 + random.below(1 << 20));
    set_all_gap_waits(300);
    prime_venues(16'hffff);
    start = cycle_count + 100;
    mixed_traffic(start, 9000, 32, 1, 1, 16'hffff);
    wait_until_cycle(start);

    // ring_rst_n alone with a write in flight gets no response, leaves traffic untouched and the ring usable
    ring_busy = 1;
    ring_send(ring_packet(OP_WRITE, 3'd1, venue_address(3, REG_BOUND), 777));
    model[3].bound_low = 777;
    ring_reset(4);
    ring_busy = 0;
    repeat (30) @(posedge ring_clk);
    ring_read(3'd1, venue_address(3, REG_BOUND), value);
    if (value != 777 && value != 1000)
      fail($sformatf("resets_ring: BOUND reads %0d after a write cut by ring_rst_n", value));
    note($sformatf("resets_ring: a write cut by ring_rst_n one ring cycle in %s", value == 777 ? "took effect" :
                   "was lost"));
    model[3].bound_low = value;
    model[3].bound_high = value;

    // requests at the first and second rising edge of ring_clk after the release are ignored
    ring_reset_probe(1, ring_packet(OP_READ, 3'd0, HUB_STATUS, 0));
    repeat (24) @(posedge ring_clk);
    ring_busy = 1;
    ring_reset_probe(2, ring_packet(OP_READ, 3'd0, HUB_STATUS, 0));
    ring_wait(got, response);
    ring_busy = 0;
    if (got)
      fail("resets_ring: request at the second ring_clk edge after the release was served");
    repeat (24) @(posedge ring_clk);

    // a request at the third edge is served
    ring_busy = 1;
    ring_reset_probe(3, ring_packet(OP_READ, 3'd0, HUB_STATUS, 0));
    ring_wait(got, response);
    ring_busy = 0;
    if (!got || response.data[47:45] != OP_READ_RESPONSE)
      fail("resets_ring: request at the third ring_clk edge after the release not served");
    ring_still_works("after ring_rst_n");
    // ring_rst_n asserted at every point of a transfer
    for (int step = 0; step < 20; step++) begin
      real delay;
      longint asserted;
      delay = 2.5 * step;
      ring_busy = 1;
      ring_send(ring_packet(OP_READ, 3'd2, venue_address(4, REG_GAP_WAIT), 0));
      #(delay);
      asserted = ring_cycle_count;
      ring_rst_n = 1'b0;
      // a response already on the port when the reset asserts is still taken at the next edge
      if (ring_responses.size() != 0)
        void'(ring_responses.pop_front());
      ring_outstanding = (ring_out_valid === 1'b1);
      repeat (4) @(posedge ring_clk);
      #(RING_HALF_NS * 0.7);
      ring_rst_n = 1'b1;
      repeat (3) @(posedge ring_clk);
      ring_responses.delete();
      ring_outstanding = 0;
      ring_busy = 0;
      ring_still_works("after ring_rst_n in a transfer");
    end

    // both resets, ring first and core released first, then both at once
    fork
      ring_reset(6);
      begin
        repeat (2) @(posedge ring_clk);
        core_reset(70);
      end
    join
    wait_core_open();
    repeat (6) @(posedge ring_clk);
    expect_hub(HUB_STATUS, 32'h1, 32'h0, "after both resets");
    set_all_gap_waits(300);
    set_time(times.now_high(cycle_count) + 48'h0000_8000_0000);
    wait_cycles(1500);
    fork
      ring_reset(4);
      core_reset(64);
    join
    wait_core_open();
    repeat (6) @(posedge ring_clk);
    expect_register(13, REG_GAP_WAIT, 1000, "after both resets");
    set_all_gap_waits(300);
    set_time(48'h0000_9000_0000 + cycle_count);
    wait_until_cycle(start + 9000);
    set_time(times.now_high(cycle_count) + 5000);
    drain(3000, "resets_ring");
    check_accounts("resets_ring", 1);
  endtask


  initial begin
    longint started;
    string text;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new({32'h1234_5678, seed} ^ {test_name.len(), 24'd0});

    // gate-level runs start every variable at random, the bench's own included
    error_count = 0;
    reset_checks_on = 0;
    ring_checks_on = 0;
    first_reset_done = 0;
    reset_asserted_cycle = 0;
    edges_after_release = 0;
    ring_edges_after_release = 0;
    idle_junk = 0;
    recovery_state = 0;
    recovery_wait = 0;
    recovery_back_to_back = 0;
    recovery_beats_taken = 0;
    recovery_taken_at = 0;
    ring_edge_ps = 0;
    ring_response_ps = -1;
    ring_rises_seen = -1;
    ring_request_rise = 0;
    ring_valid_sampled = 0;
    ring_taken_early = 0;
    out_ready_forced_low = 0;
    late_ready_forced_low = 0;
    out_logging = 0;
    total_out_records = 0;
    total_late_records = 0;
    window_records = 0;
    hold_pending = 0;
    late_first_held = 0;
    recovery_first_held = 0;
    last_activity = 0;
    key_valid = 0;
    last_key = 0;
    ring_busy = 0;
    ring_outstanding = 0;
    ring_latency_max = 0;
    ring_latency_min = 0;
    foreach (lane_first_held[lane])
      lane_first_held[lane] = 0;
    foreach (outcome_count[i])
      outcome_count[i] = 0;
    for (int v = 0; v < NUM_VENUES; v++)
      last_time[v] = 0;

    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    feed_a_valid = '0;
    feed_a_last = '0;
    feed_a_data = '0;
    feed_b_valid = '0;
    feed_b_last = '0;
    feed_b_data = '0;
    recovery_valid = 1'b0;
    recovery_lone = 1'b0;
    recovery_last = 1'b0;
    recovery_venue = '0;
    recovery_data = '0;
    out_ready_percent = 100;
    late_ready_percent = 100;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    window_start = -1;
    window_end = -1;
    for (int v = 0; v < NUM_VENUES; v++)
      next_seq[v] = 32'(1000 * v + random.below(100));
    #(0.3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_checks_on = 1;
    repeat (2) @(posedge ring_clk);
    ring_checks_on = 1;
    repeat (4) @(posedge ring_clk);
    #(1.7);
    ring_rst_n = 1'b1;
    started = cycle_count;
    case (test_name)
      "workload": test_workload();
      "idle_latency": test_idle_latency();
      "ab_skew": test_ab_skew();
      "gaps": test_gaps();
      "overflow": test_overflow();
      "bursts": test_bursts();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "resets_core": test_resets_core();
      "resets_ring": test_resets_ring();
      "review": test_review();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s: %0d cycles, %0d records out, %0d late, ring latency %0d to %0d ring cycles", test_name,
             cycle_count - started, total_out_records, total_late_records, ring_latency_min, ring_latency_max);
    if (error_count != 0) begin
      $display("BENCH FAIL %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    watchdog_ns = 400000;
    if ($value$plusargs("watchdog_ns=%d", watchdog_ns))
      ;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
