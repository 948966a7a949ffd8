`timescale 1ns/1ps

package ctr_model_pkg;

  import ctr_tb_pkg::*;

  localparam int WINDOW = 256;

  // cycles from the sampling edge of a last beat to its classification, at most
  localparam int FEED_DELAY = 6;
  localparam int RECOVERY_DELAY = 16;

  // records of one venue that may have left its window but not yet reached a port
  localparam int FLIGHT = 24;

  // margin on the gap timer and on watermarks travelling to the venue
  localparam int RELEASE_SLACK = 8;
  localparam int WATERMARK_LAG = 24;
  localparam int IDLE_LAG = 8;

  // a venue's late record is lost only at its late register, which stays occupied only while another
  // venue of its partition competes for lat_* or the late queue holds credits back. credits are held
  // back once about 30 records are queued, and the queue can grow by a few records between the
  // classification and the load, so the model allows a loss from 16 outstanding late records on.
  localparam int LATE_CROWD = 16;
  localparam int LATE_CONTENTION = 24;

  localparam byte LATE_MAY_DROP = 8'h01;
  localparam byte LATE_IF_RESOLVED = 8'h02;
  localparam byte LATE_AT_HEAD = 8'h04;
  localparam byte LATE_FOLLOWS = 8'h08;

  typedef enum int {
    ITEM_RECORD,
    ITEM_GAP,
    ITEM_RECORD_OR_LATE,
    ITEM_LATE,
    ITEM_RECORD_OR_GAP
  } item_kind_t;

  typedef struct packed {
    item_kind_t kind;
    int unsigned id;
    bit [31:0] seq;
    bit [31:0] count;
    longint timestamp;
    longint key_low;
    longint key_high;
    bit late_seen;
    bit below_floor;
  } item_t;

  typedef struct packed {
    bit valid;
    bit [31:0] seq;
    longint timestamp;
    longint cycle;
  } hold_t;

  typedef enum int {
    OUTCOME_TAKEN,
    OUTCOME_DUPLICATE,
    OUTCOME_LATE,
    OUTCOME_DROP,
    OUTCOME_WAIT,
    OUTCOME_UNKNOWN
  } outcome_t;

  // time base seen by the partitions, kept as an interval because a ring write executes
  // somewhere between its request and its response
  class time_model;
    bit valid_low;
    bit valid_high;
    longint base_low;
    longint base_high;
    bit pending;
    longint pending_value;
    longint pending_request;

    function new();
      reset();
    endfunction

    function void reset();
      valid_low = 0;
      valid_high = 0;
      base_low = 0;
      base_high = 0;
      pending = 0;
    endfunction

    function longint now_low(longint cycle);
      longint value;
      value = valid_low ? cycle + base_low - 4 : 0;
      if (pending)
        value = min2(value, pending_value);
      return (value < 0) ? 0 : value;
    endfunction

    function longint now_high(longint cycle);
      longint value;
      value = valid_high ? cycle + base_high : 0;
      if (pending)
        value = max2(value, pending_value + cycle - pending_request);
      return value;
    endfunction

    function bit surely_valid();
      return valid_low && !pending;
    endfunction

    function void begin_write(longint value, longint request_cycle);
      pending = 1;
      pending_value = value;
      pending_request = request_cycle;
    endfunction

    function void end_write(longint response_cycle);
      base_low = pending_value - response_cycle;
      base_high = pending_value - pending_request;
      valid_low = 1;
      valid_high = 1;
      pending = 0;
    endfunction

    function void abandon_write();
      // the write may or may not have executed
      if (pending) begin
        valid_high = 1;
        base_high = max2(base_high, pending_value - pending_request);
        pending = 0;
      end
    endfunction
  endclass

  typedef class venue_model;

  // late records of all venues, for the losses that the late path allows
  class late_path_model;
    venue_model venues [int];

    function void add(venue_model venue);
      venues[venue.venue] = venue;
    endfunction

    // a new late record of the venue may hold back the late records of the other venues of its
    // partition that were classified a few cycles before, since the order of classification across
    // venues is not the order of the loads
    function bit crowded(int venue, longint cycle);
      int outstanding;
      bit unknown;
      bit contended;
      outstanding = 0;
      unknown = 0;
      contended = 0;
      foreach (venues[other]) begin
        unknown |= venues[other].lost;
        outstanding += venues[other].late_expect.size();
        if (other != venue && other / 4 == venue / 4 && venues[other].late_recent(cycle))
          contended = 1;
      end
      if (unknown || outstanding >= LATE_CROWD) begin
        foreach (venues[other])
          venues[other].loosen_recent(cycle);
        return 1;
      end
      foreach (venues[other])
        if (other != venue && other / 4 == venue / 4)
          venues[other].loosen_recent(cycle);
      return contended;
    endfunction
  endclass

  late_path_model late_path;

  class venue_model;
    int venue;
    time_model times;
    bit lost;
    string lost_reason;

    // window
    bit head_set;
    bit [31:0] head;
    bit taken [WINDOW];
    bit [31:0] taken_seq [WINDOW];
    longint taken_time [WINDOW];
    int unsigned taken_count;
    bit mark [WINDOW];
    bit mark_bit8 [WINDOW];
    bit mark_unsure [WINDOW];
    longint release_settled;
    hold_t hold [3];
    bit line_unsure [2];
    int unsigned line_unsure_item [2];

    // gap timer
    bit gap;
    longint gap_created;
    longint gap_open_low;
    longint gap_open_high;
    bit gap_wait_item_valid;
    int unsigned gap_wait_item;

    // expected streams
    item_t items [$];
    int unsigned next_id;
    byte late_expect [bit [31:0]];
    int unsigned late_order [bit [31:0]];
    longint late_cycle [bit [31:0]];
    int unsigned late_sequence;
    int late_inflight;

    // floor bounds
    longint floor_low;
    longint floor_high;
    longint idle_since;

    // registers
    longint bound_low;
    longint bound_high;
    longint gap_wait;
    longint gap_wait_high;

    // predicted events
    int unsigned duplicates;
    int unsigned drops;
    int unsigned markers;
    int unsigned late_drops;

    function new(int venue_index, time_model time_base);
      venue = venue_index;
      times = time_base;
      if (late_path == null)
        late_path = new();
      late_path.add(this);
      reset();
    endfunction

    function void reset();
      lost = 0;
      lost_reason = "";
      head_set = 0;
      head = 0;
      taken_count = 0;
      foreach (taken[i]) begin
        taken[i] = 0;
        mark[i] = 0;
        mark_bit8[i] = 0;
        mark_unsure[i] = 0;
      end
      release_settled = 0;
      hold[0].valid = 0;
      hold[1].valid = 0;
      hold[2].valid = 0;
      line_unsure[0] = 0;
      line_unsure[1] = 0;
      gap = 0;
      items.delete();
      next_id = 1;
      late_expect.delete();
      late_order.delete();
      late_cycle.delete();
      late_sequence = 0;
      late_inflight = 0;
      floor_low = 0;
      floor_high = 0;
      idle_since = -1;
      bound_low = 1000;
      bound_high = 1000;
      gap_wait = 1000;
      gap_wait_high = 1000;
      duplicates = 0;
      drops = 0;
      markers = 0;
      late_drops = 0;
    endfunction

    function void lose(string reason);
      if (!lost) begin
        lost = 1;
        lost_reason = reason;
        note($sformatf("model: venue %0d outcome left open from here (%s), invariants still checked", venue, reason));
      end
    endfunction

    function longint watermark_low(longint cycle);
      longint now;
      if (!times.surely_valid())
        return 0;
      now = times.now_low(cycle);
      return (now > bound_high) ? now - bound_high : 0;
    endfunction

    function longint watermark_high(longint cycle);
      longint now;
      now = times.now_high(cycle);
      return (now > bound_low) ? now - bound_low : 0;
    endfunction

    function int unsigned pending_records();
      int unsigned count;
      count = taken_count;
      foreach (items[i])
        if (items[i].kind != ITEM_GAP)
          count++;
      return count;
    endfunction

    function bit holding();
      return hold[0].valid || hold[1].valid || hold[2].valid;
    endfunction

    function bit surely_pending();
      int unsigned in_flight;
      in_flight = 0;
      foreach (items[i])
        if (items[i].kind != ITEM_GAP)
          in_flight++;
      return taken_count != 0 || in_flight > FLIGHT;
    endfunction

    function bit [31:0] oldest_in_window();
      foreach (items[i])
        if (items[i].kind != ITEM_GAP)
          return items[i].seq;
      return head;
    endfunction

    // late records that may have been dropped are settled once the ports have gone quiet
    function bit quiet();
      if (lost)
        return 1;
      foreach (late_expect[seq])
        if (!(late_expect[seq] & LATE_MAY_DROP))
          return 0;
      return items.size() == 0 && !gap && !holding() && !line_unsure[0] && !line_unsure[1];
    endfunction

    function int unsigned push_item(item_kind_t kind, bit [31:0] seq, bit [31:0] count, longint timestamp,
                                    longint key_low, longint key_high);
      item_t item;
      item.kind = kind;
      item.id = next_id++;
      item.seq = seq;
      item.count = count;
      item.timestamp = timestamp;
      item.key_low = key_low;
      item.key_high = key_high;
      item.late_seen = 0;
      item.below_floor = 0;
      items.push_back(item);
      return item.id;
    endfunction

    function int unsigned last_record_item();
      for (int i = items.size() - 1; i >= 0; i--)
        if (items[i].kind != ITEM_GAP)
          return items[i].id;
      return 0;
    endfunction

    // a late record whose time the ports do not show, at the head or near a release, in flight now
    // or classified within LATE_CONTENTION cycles
    function bit late_recent(longint cycle);
      foreach (late_expect[seq])
        if ((late_expect[seq] & (LATE_AT_HEAD | LATE_IF_RESOLVED)) || late_cycle[seq] + LATE_CONTENTION >= cycle)
          return 1;
      return 0;
    endfunction

    // a recent late record that followed another of the venue may still find the register occupied,
    // and a dropped one keeps its release mark
    function void loosen_recent(longint cycle);
      foreach (late_expect[seq])
        if ((late_expect[seq] & LATE_FOLLOWS) && !(late_expect[seq] & LATE_MAY_DROP)
            && late_cycle[seq] + LATE_CONTENTION >= cycle) begin
          late_expect[seq] |= LATE_MAY_DROP;
          if (!(late_expect[seq] & LATE_AT_HEAD) && !mark_unsure[seq[7:0]]) begin
            mark[seq[7:0]] = 1;
            mark_bit8[seq[7:0]] = seq[8];
            mark_unsure[seq[7:0]] = 1;
          end
        end
    endfunction

    // a record that goes late at the head does so when the head reaches it, which the ports do
    // not show, so it may meet any other late record of the venue in the late register
    function void expect_late(bit [31:0] seq, bit conditional, bit at_head);
      byte flags;
      bit unsure_other;
      bit crowd;
      flags = 0;
      crowd = late_path.crowded(venue, current_cycle);
      if (late_inflight > 0) begin
        flags |= LATE_FOLLOWS;
        unsure_other = 0;
        foreach (late_expect[other])
          if (late_expect[other] & (LATE_AT_HEAD | LATE_IF_RESOLVED))
            unsure_other = 1;
        if (conditional || at_head || unsure_other || crowd)
          flags |= LATE_MAY_DROP;
        foreach (late_expect[other])
          if (late_expect[other] & LATE_AT_HEAD)
            late_expect[other] |= LATE_MAY_DROP;
      end
      if (conditional)
        flags |= LATE_IF_RESOLVED;
      if (at_head)
        flags |= LATE_AT_HEAD;
      late_expect[seq] = flags;
      late_order[seq] = late_sequence++;
      late_cycle[seq] = current_cycle;
      late_inflight++;
    endfunction

    // the gap is open from the cycle its last earlier record leaves the window
    function void open_gap(longint cycle, int delay);
      int unsigned wait_item;
      gap_open_low = cycle;
      gap = 1;
      gap_created = cycle;
      floor_high = max2(floor_high, watermark_high(cycle + delay + WATERMARK_LAG));
      wait_item = last_record_item();
      if (wait_item != 0) begin
        gap_wait_item_valid = 1;
        gap_wait_item = wait_item;
        gap_open_high = -1;
      end else begin
        gap_wait_item_valid = 0;
        gap_open_high = cycle + delay;
      end
    endfunction

    function void pass(longint cycle, int delay, bit frozen);
      longint ceiling;
      longint stamp;
      bit [7:0] slot;
      while (taken[head[7:0]] && taken_seq[head[7:0]] == head) begin
        slot = head[7:0];
        stamp = taken_time[slot];
        taken[slot] = 0;
        taken_count--;
        ceiling = frozen ? floor_high : max2(floor_high, watermark_high(cycle + delay + WATERMARK_LAG));
        if (stamp >= ceiling) begin
          void'(push_item(ITEM_RECORD, head, 0, stamp, 0, 0));
          floor_high = max2(floor_high, stamp);
        end else if (stamp < floor_low) begin
          void'(push_item(ITEM_LATE, head, 0, stamp, 0, 0));
          expect_late(head, 0, 1);
        end else begin
          void'(push_item(ITEM_RECORD_OR_LATE, head, 0, stamp, 0, 0));
          expect_late(head, 1, 1);
          floor_high = max2(floor_high, stamp);
        end
        head++;
      end
    endfunction

    function longint smallest_pending();
      longint smallest;
      smallest = -1;
      foreach (taken[i])
        if (taken[i] && (smallest < 0 || taken_time[i] < smallest))
          smallest = taken_time[i];
      return smallest;
    endfunction

    function void set_mark(bit [31:0] seq);
      if (mark_unsure[seq[7:0]])
        lose("release mark overwritten while its late copy was undecided");
      mark[seq[7:0]] = 1;
      mark_bit8[seq[7:0]] = seq[8];
      mark_unsure[seq[7:0]] = 0;
    endfunction

    // timer release of the open gap at the head
    function void release_gap(longint cycle, longint settled);
      int unsigned count;
      longint smallest;
      longint key_low;
      longint key_high;
      longint previous_open;
      count = 0;
      for (int i = 1; i < WINDOW; i++)
        if (taken[(head + i) & 8'hff] && taken_seq[(head + i) & 8'hff] == head + i) begin
          count = i;
          break;
        end
      if (count == 0) begin
        fail($sformatf("model: venue %0d release with no later record taken", venue));
        gap = 0;
        return;
      end
      // with timestamps that decrease along the sequence, the smallest pending and the next
      // pending record differ, and either may key the marker
      smallest = smallest_pending();
      key_low = max2(floor_low, smallest);
      key_high = max2(floor_high, max2(smallest, taken_time[(head + count) & 8'hff]));
      for (int i = 0; i < count; i++)
        set_mark(head + i);
      void'(push_item(ITEM_GAP, head, count, 0, key_low, key_high));
      markers++;
      floor_high = max2(floor_high, key_high);
      release_settled = max2(release_settled, settled);
      previous_open = gap_open_low;
      head += count;
      gap = 0;
      pass(cycle, 0, 1);
      if (taken_count != 0) begin
        open_gap(cycle, 0);
        gap_open_low = previous_open + gap_wait;
      end
    endfunction

    function void skip(int line, longint cycle);
      bit [31:0] number;
      bit [31:0] new_head;
      bit [31:0] count;
      longint stamp;
      number = hold[line].seq;
      stamp = hold[line].timestamp;
      new_head = number - 255;
      count = new_head - head;
      void'(push_item(ITEM_GAP, head, count, 0, floor_low, max2(floor_high, stamp)));
      markers++;
      for (int i = (count > 256) ? 256 : int'(count); i >= 1; i--)
        set_mark(new_head - i);
      release_settled = max2(release_settled, cycle + FEED_DELAY + RELEASE_SLACK);
      head = new_head;
      hold[line].valid = 0;
      take(number, stamp, cycle, FEED_DELAY);
      // the timer may still read as expired for this gap
      if (gap)
        gap_open_low = cycle - gap_wait;
    endfunction

    function void take(bit [31:0] seq, longint stamp, longint cycle, int delay);
      bit [7:0] slot;
      bit was_gap;
      longint previous_open;
      slot = seq[7:0];
      taken[slot] = 1;
      taken_seq[slot] = seq;
      taken_time[slot] = stamp;
      taken_count++;
      if (seq == head) begin
        was_gap = gap;
        previous_open = gap_open_low;
        gap = 0;
        pass(cycle, delay, was_gap);
        if (taken_count != 0) begin
          // the head was filled but numbers behind it are still missing, and the
          // timer may run on from the first opening or start again
          open_gap(cycle, delay);
          if (was_gap)
            gap_open_low = previous_open;
        end
      end else if (!gap) begin
        open_gap(cycle, delay);
      end
    endfunction

    function void process_holds(longint cycle);
      for (int line = 0; line < 3; line++) begin
        if (!hold[line].valid)
          continue;
        if (gap)
          release_gap(cycle, cycle + FEED_DELAY + RELEASE_SLACK);
        // the copy that finds its number taken or passed by the time it is tried again is a duplicate
        if (int'(hold[line].seq - head) < 0
            || (taken[hold[line].seq[7:0]] && taken_seq[hold[line].seq[7:0]] == hold[line].seq)) begin
          hold[line].valid = 0;
          duplicates++;
        end else if (int'(hold[line].seq - head) < WINDOW) begin
          hold[line].valid = 0;
          take(hold[line].seq, hold[line].timestamp, cycle, FEED_DELAY);
          if (gap)
            gap_open_low = cycle - gap_wait;
        end else if (pending_records() == 0) begin
          skip(line, cycle);
        end
      end
    endfunction

    function bit in_gap(bit [31:0] seq);
      if (!gap)
        return 0;
      for (int i = 0; i < WINDOW; i++) begin
        if (taken[(head + i) & 8'hff] && taken_seq[(head + i) & 8'hff] == head + i)
          return 0;
        if (head + i == seq)
          return 1;
      end
      return 0;
    endfunction

    function bit single_gap();
      return gap && taken[(head + 1) & 8'hff] && taken_seq[(head + 1) & 8'hff] == head + 1;
    endfunction

    // classification of one completed record, in completion order
    function outcome_t classify(bit [31:0] seq, longint stamp, int source, longint cycle);
      int delay;
      int distance;
      bit [7:0] slot;
      longint smallest;
      if (lost)
        return OUTCOME_UNKNOWN;
      delay = (source == 2) ? RECOVERY_DELAY : FEED_DELAY;
      if (source < 2 && line_unsure[source]) begin
        lose("record completed while the line's holding register may be occupied");
        return OUTCOME_UNKNOWN;
      end
      // the recovery channel holds back every later recovery of the venue while one waits
      if (source == 2 && hold[2].valid) begin
        lose("recovered record while another waits beyond the window");
        return OUTCOME_UNKNOWN;
      end
      if (source < 2 && hold[source].valid) begin
        if (surely_pending()) begin
          drops++;
          return OUTCOME_DROP;
        end
        lose("record completed while the holding register may have just emptied");
        return OUTCOME_UNKNOWN;
      end
      if (!head_set) begin
        head_set = 1;
        head = seq;
        take(seq, stamp, cycle, delay);
        return OUTCOME_TAKEN;
      end
      slot = seq[7:0];
      distance = int'(seq - head);
      if (distance < 0) begin
        // a late copy counts only within 512 numbers of the head
        if (mark[slot] && mark_bit8[slot] == seq[8] && distance >= -512) begin
          if (mark_unsure[slot]) begin
            lose("late copy of a number whose previous late copy is undecided");
            return OUTCOME_UNKNOWN;
          end
          if (cycle + delay < release_settled) begin
            lose("copy of a number classified while its release was in progress");
            return OUTCOME_UNKNOWN;
          end
          expect_late(seq, 0, 0);
          if (late_expect[seq] & LATE_MAY_DROP)
            mark_unsure[slot] = 1;
          else
            mark[slot] = 0;
          return OUTCOME_LATE;
        end
        duplicates++;
        return OUTCOME_DUPLICATE;
      end
      if (distance < WINDOW) begin
        if (taken[slot] && taken_seq[slot] == seq) begin
          duplicates++;
          return OUTCOME_DUPLICATE;
        end
        if (in_gap(seq) && cycle + delay >= gap_open_low + gap_wait) begin
          if (seq == head && single_gap() && !holding()) begin
            // taken before the timer and then merged or late below the floor, or released with the timer
            // and late, all three end the same way
            smallest = taken_time[(head + 1) & 8'hff];
            void'(push_item(ITEM_RECORD_OR_GAP, seq, 1, stamp, max2(floor_low, smallest), max2(floor_high, smallest)));
            items[items.size() - 1].below_floor = stamp < floor_high;
            expect_late(seq, 1, 0);
            floor_high = max2(floor_high, stamp);
            mark[slot] = 0;
            mark_unsure[slot] = 0;
            smallest = gap_open_low;
            gap = 0;
            head++;
            pass(cycle, delay, 1);
            if (taken_count != 0) begin
              // a following gap opened at the release if there was one
              open_gap(cycle, delay);
              gap_open_low = min2(cycle, smallest + gap_wait);
            end
            return OUTCOME_UNKNOWN;
          end
          lose("record for a gap number classified near the release time");
          return OUTCOME_UNKNOWN;
        end
        if (int'(seq - oldest_in_window()) >= WINDOW) begin
          // beyond the window unless the head has moved on
          if (source == 2 || gap) begin
            lose("record at the window edge while a gap is open");
            return OUTCOME_UNKNOWN;
          end
          take(seq, stamp, cycle, delay);
          line_unsure[source] = 1;
          line_unsure_item[source] = last_record_item();
          return OUTCOME_TAKEN;
        end
        take(seq, stamp, cycle, delay);
        return OUTCOME_TAKEN;
      end
      hold[source].valid = 1;
      hold[source].seq = seq;
      hold[source].timestamp = stamp;
      hold[source].cycle = cycle;
      process_holds(cycle);
      return hold[source].valid ? OUTCOME_WAIT : OUTCOME_TAKEN;
    endfunction

    function void stray_second_beat();
      drops++;
    endfunction

    function void tick(longint cycle);
      if (lost)
        return;
      if (!gap)
        floor_high = max2(floor_high, watermark_high(cycle + WATERMARK_LAG));
      if (!gap && items.size() == 0 && taken_count == 0 && !holding()) begin
        if (idle_since < 0)
          idle_since = cycle;
        if (cycle - idle_since >= IDLE_LAG)
          floor_low = max2(floor_low, watermark_low(cycle - IDLE_LAG));
      end else begin
        idle_since = -1;
      end
      if (gap && gap_open_high >= 0 && cycle >= gap_open_high + gap_wait_high + RELEASE_SLACK)
        release_gap(cycle, cycle);
      if (holding())
        process_holds(cycle);
    endfunction

    function void item_done(int unsigned id, longint cycle);
      if (gap && gap_wait_item_valid && gap_wait_item == id) begin
        gap_wait_item_valid = 0;
        gap_open_high = max2(gap_created + FEED_DELAY, cycle);
      end
      for (int line = 0; line < 2; line++)
        if (line_unsure[line] && line_unsure_item[line] == id)
          line_unsure[line] = 0;
    endfunction

    function void resolve_late_front(longint cycle);
      while (items.size() != 0 && (items[0].kind == ITEM_LATE || items[0].kind == ITEM_RECORD_OR_LATE)
             && items[0].late_seen) begin
        item_done(items[0].id, cycle);
        void'(items.pop_front());
      end
    endfunction

    function void late_dropped(bit [31:0] seq);
      late_drops++;
      drops++;
      foreach (items[i])
        if (items[i].seq == seq && items[i].kind != ITEM_GAP)
          items[i].late_seen = 1;
      if (mark_unsure[seq[7:0]])
        mark_unsure[seq[7:0]] = 0;
      late_expect.delete(seq);
      late_order.delete(seq);
      late_inflight--;
    endfunction

    function void observe_out(bit is_marker, bit [127:0] record, longint cycle);
      item_t item;
      bit [31:0] seq;
      bit [31:0] count;
      longint key_time;
      if (lost)
        return;
      seq = record[79:48];
      count = record[47:16];
      key_time = longint'(record[127:80]);
      forever begin
        if (items.size() == 0) begin
          if (is_marker && gap && seq == head && cycle >= gap_open_low + gap_wait) begin
            release_gap(cycle, cycle);
            continue;
          end
          // records that went late at the head leave the window unseen, so the skip of a waiting
          // record shows first as its marker
          if (is_marker && !gap && taken_count == 0 && holding() && seq == head) begin
            for (int line = 0; line < 3; line++)
              if (hold[line].valid) begin
                skip(line, cycle);
                break;
              end
            continue;
          end
          if (is_marker && gap && seq == head)
            fail($sformatf("model: venue %0d gap at %0d released %0d cycles after it could have opened, GAP_WAIT is %0d",
                           venue, head, cycle - gap_open_low, gap_wait));
          else
            fail($sformatf("model: venue %0d %s %0d on out, none expected", venue, is_marker ? "gap marker" : "record", seq));
          lose("unexpected output");
          return;
        end
        item = items[0];
        case (item.kind)
          ITEM_LATE: begin
            item_done(item.id, cycle);
            void'(items.pop_front());
            continue;
          end
          ITEM_RECORD_OR_LATE: begin
            if (!is_marker && seq == item.seq) begin
              if (late_expect.exists(seq)) begin
                late_expect.delete(seq);
                late_order.delete(seq);
                late_inflight--;
              end
              floor_low = max2(floor_low, key_time);
              item_done(item.id, cycle);
              void'(items.pop_front());
              resolve_late_front(cycle);
              return;
            end
            if (late_expect.exists(item.seq))
              late_expect[item.seq] &= ~LATE_IF_RESOLVED;
            item_done(item.id, cycle);
            void'(items.pop_front());
            continue;
          end
          ITEM_RECORD: begin
            if (is_marker || seq != item.seq)
              fail($sformatf("model: venue %0d expected record %0d on out, got %s %0d", venue, item.seq,
                             is_marker ? "gap marker" : "record", seq));
            floor_low = max2(floor_low, key_time);
            item_done(item.id, cycle);
            void'(items.pop_front());
            resolve_late_front(cycle);
            return;
          end
          ITEM_GAP: begin
            if (!is_marker || seq != item.seq || count != item.count)
              fail($sformatf("model: venue %0d expected gap marker %0d count %0d, got %s %0d count %0d", venue,
                             item.seq, item.count, is_marker ? "gap marker" : "record", seq, is_marker ? count : 0));
            else if (key_time < item.key_low || key_time > item.key_high)
              fail($sformatf("model: venue %0d gap marker %0d key time %0d outside %0d to %0d", venue, seq, key_time,
                             item.key_low, item.key_high));
            floor_low = max2(floor_low, key_time);
            item_done(item.id, cycle);
            void'(items.pop_front());
            resolve_late_front(cycle);
            return;
          end
          ITEM_RECORD_OR_GAP: begin
            if (!is_marker && seq == item.seq && !item.late_seen) begin
              if (late_expect.exists(seq)) begin
                late_expect.delete(seq);
                late_order.delete(seq);
                late_inflight--;
              end
            end else if (is_marker && seq == item.seq && count == 1) begin
              if (key_time < item.key_low || key_time > item.key_high)
                fail($sformatf("model: venue %0d gap marker %0d key time %0d outside %0d to %0d", venue, seq, key_time,
                               item.key_low, item.key_high));
              markers++;
              set_mark(seq);
              if (late_expect.exists(seq))
                late_expect[seq] &= ~LATE_IF_RESOLVED;
              if (item.late_seen)
                mark[seq[7:0]] = 0;
              else
                mark_unsure[seq[7:0]] = 1;
            end else if (item.below_floor) begin
              if (late_expect.exists(item.seq))
                late_expect[item.seq] &= ~LATE_IF_RESOLVED;
              item_done(item.id, cycle);
              void'(items.pop_front());
              continue;
            end else begin
              fail($sformatf("model: venue %0d expected record %0d or its gap marker, got %s %0d", venue, item.seq,
                             is_marker ? "gap marker" : "record", seq));
            end
            floor_low = max2(floor_low, key_time);
            item_done(item.id, cycle);
            void'(items.pop_front());
            resolve_late_front(cycle);
            return;
          end
        endcase
      end
    endfunction

    function void observe_late(bit [31:0] seq, longint cycle);
      int unsigned order;
      bit [31:0] earlier [$];
      if (lost)
        return;
      // a late record for a number pending behind a gap shows that the gap was released
      while (!late_expect.exists(seq) && gap && cycle >= gap_open_low + gap_wait
             && taken[seq[7:0]] && taken_seq[seq[7:0]] == seq)
        release_gap(cycle, cycle);
      if (!late_expect.exists(seq)) begin
        fail($sformatf("model: venue %0d number %0d on late, not expected there", venue, seq));
        lose("unexpected late record");
        return;
      end
      order = late_order[seq];
      if (!(late_expect[seq] & LATE_AT_HEAD))
        foreach (late_order[other])
          if (late_order[other] < order && !(late_expect[other] & LATE_AT_HEAD))
            earlier.push_back(other);
      foreach (earlier[i]) begin
        if (late_expect[earlier[i]] & LATE_IF_RESOLVED)
          continue;
        if (late_expect[earlier[i]] & LATE_MAY_DROP)
          late_dropped(earlier[i]);
        else
          fail($sformatf("model: venue %0d late record %0d overtaken by %0d", venue, earlier[i], seq));
      end
      late_expect.delete(seq);
      late_order.delete(seq);
      late_inflight--;
      if (mark_unsure[seq[7:0]]) begin
        mark[seq[7:0]] = 0;
        mark_unsure[seq[7:0]] = 0;
      end
      foreach (items[i])
        if (items[i].seq == seq && items[i].kind != ITEM_GAP)
          items[i].late_seen = 1;
      resolve_late_front(cycle);
    endfunction

    // once everything has drained, whatever is still expected on late was dropped
    function void settle(longint cycle);
      bit [31:0] remaining [$];
      if (lost)
        return;
      resolve_late_front(cycle);
      foreach (items[i])
        if (items[i].kind == ITEM_LATE || items[i].kind == ITEM_RECORD_OR_LATE
            || (items[i].kind == ITEM_RECORD_OR_GAP && items[i].below_floor)) begin
          if (!items[i].late_seen && !(late_expect.exists(items[i].seq) && (late_expect[items[i].seq] & LATE_MAY_DROP)))
            fail($sformatf("model: venue %0d number %0d never delivered", venue, items[i].seq));
        end else begin
          fail($sformatf("model: venue %0d still expects %s %0d on out", venue,
                         items[i].kind == ITEM_GAP ? "a gap marker at" : "record", items[i].seq));
        end
      items.delete();
      foreach (late_expect[seq])
        remaining.push_back(seq);
      foreach (remaining[i]) begin
        if (late_expect[remaining[i]] & LATE_MAY_DROP)
          late_dropped(remaining[i]);
        else
          fail($sformatf("model: venue %0d late record %0d never delivered", venue, remaining[i]));
      end
      late_expect.delete();
      late_order.delete();
      late_inflight = 0;
      if (gap)
        fail($sformatf("model: venue %0d gap at %0d still open", venue, head));
      if (holding())
        fail($sformatf("model: venue %0d record still waiting beyond the window", venue));
    endfunction
  endclass

endpackage
