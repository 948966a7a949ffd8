`timescale 1ns/1ps

package ctr_tb_pkg;

  localparam int NUM_VENUES = 16;

  int unsigned error_count;
  longint current_cycle;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL at cycle %0d: %s", current_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", current_cycle, message);
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic bit [127:0] make_record(longint timestamp, bit [31:0] seq, bit [47:0] payload);
    bit [47:0] time_field;
    time_field = timestamp[47:0];
    return {time_field, seq, payload};
  endfunction

  function automatic longint record_time(bit [127:0] record);
    return longint'(record[127:80]);
  endfunction

  function automatic bit [31:0] record_seq(bit [127:0] record);
    return record[79:48];
  endfunction

  // seeded xorshift, so a run repeats whatever the simulator does with $urandom
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value % limit);
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // what the ports show, checked without any timing assumption
  class venue_score;
    int venue;
    bit [127:0] injected [bit [31:0]];
    byte delivered [bit [31:0]];
    bit hole [bit [31:0]];
    bit [31:0] range_first [$];
    bit [31:0] range_count [$];
    bit [31:0] late_numbers [$];
    bit next_valid;
    bit [31:0] next_seq;
    bit [31:0] first_seq;
    int unsigned copies;
    int unsigned strays;
    int unsigned out_records;
    int unsigned late_records;
    int unsigned markers;
    bit accounting_off;

    function new(int venue_index);
      venue = venue_index;
      clear();
    endfunction

    function void clear();
      injected.delete();
      delivered.delete();
      hole.delete();
      range_first.delete();
      range_count.delete();
      late_numbers.delete();
      next_valid = 0;
      next_seq = 0;
      first_seq = 0;
      copies = 0;
      strays = 0;
      out_records = 0;
      late_records = 0;
      markers = 0;
      accounting_off = 0;
    endfunction

    function bit active();
      return copies != 0 || strays != 0;
    endfunction

    function void add_copy(bit [127:0] record);
      bit [31:0] seq;
      seq = record_seq(record);
      copies++;
      if (!injected.exists(seq))
        injected[seq] = record;
      else if (injected[seq] != record)
        fail($sformatf("bench: venue %0d number %0d sent with two different contents", venue, seq));
    endfunction

    function void check_known(bit [127:0] record, string where);
      bit [31:0] seq;
      seq = record_seq(record);
      if (!injected.exists(seq))
        fail($sformatf("%s: venue %0d number %0d was never completed on a feed or recovery", where, venue, seq));
      else if (injected[seq] != record)
        fail($sformatf("%s: venue %0d number %0d content %h differs from the sent %h", where, venue, seq, record, injected[seq]));
      if (delivered.exists(seq))
        fail($sformatf("%s: venue %0d number %0d delivered a second time (first on %s)", where, venue, seq,
                       delivered[seq] == 1 ? "out" : "late"));
    endfunction

    function void on_out_record(bit [127:0] record);
      bit [31:0] seq;
      int distance;
      seq = record_seq(record);
      check_known(record, "out");
      delivered[seq] = 1;
      out_records++;
      if (next_valid) begin
        distance = int'(seq - next_seq);
        if (distance < 0)
          fail($sformatf("out: venue %0d number %0d after %0d, out of sequence order", venue, seq, next_seq - 1));
        else
          for (int i = 0; i < distance && i < 4096; i++)
            hole[next_seq + i] = 1;
      end else begin
        first_seq = seq;
      end
      next_valid = 1;
      next_seq = seq + 1;
    endfunction

    function void on_marker(bit [127:0] record);
      bit [31:0] first;
      bit [31:0] count;
      int distance;
      first = record[79:48];
      count = record[47:16];
      markers++;
      if (record[15:0] != 0)
        fail($sformatf("out: venue %0d gap marker low bits %h not zero", venue, record[15:0]));
      if (count == 0)
        fail($sformatf("out: venue %0d gap marker with count 0", venue));
      if (next_valid) begin
        distance = int'(first - next_seq);
        if (distance < 0)
          fail($sformatf("out: venue %0d gap marker from %0d overlaps numbers passed up to %0d", venue, first, next_seq - 1));
        else
          for (int i = 0; i < distance && i < 4096; i++)
            hole[next_seq + i] = 1;
      end else begin
        first_seq = first;
      end
      for (int i = 0; i < count && i < 4096; i++)
        if (delivered.exists(first + i) && delivered[first + i] == 1)
          fail($sformatf("out: venue %0d gap marker covers %0d, which left on out", venue, first + i));
      range_first.push_back(first);
      range_count.push_back(count);
      next_valid = 1;
      next_seq = first + count;
    endfunction

    function void on_late_record(bit [127:0] record);
      bit [31:0] seq;
      seq = record_seq(record);
      check_known(record, "late");
      delivered[seq] = 2;
      late_records++;
      late_numbers.push_back(seq);
    endfunction

    function bit in_marker(bit [31:0] seq);
      foreach (range_first[i])
        if (seq - range_first[i] < range_count[i])
          return 1;
      return 0;
    endfunction

    // every late number was released or passed the head below the floor,
    // and every number skipped on out without a marker went late or was dropped
    function int unsigned check_coverage();
      int unsigned unexplained;
      unexplained = 0;
      // numbers before the first item on out or after the last one cannot be placed
      foreach (late_numbers[i])
        if (!in_marker(late_numbers[i]) && !hole.exists(late_numbers[i]) && next_valid
            && int'(late_numbers[i] - next_seq) < 0 && int'(late_numbers[i] - first_seq) >= 0)
          fail($sformatf("late: venue %0d number %0d was neither released by a marker nor passed on out", venue, late_numbers[i]));
      foreach (hole[seq])
        if (!(delivered.exists(seq) && delivered[seq] == 2))
          unexplained++;
      return unexplained;
    endfunction
  endclass

endpackage
