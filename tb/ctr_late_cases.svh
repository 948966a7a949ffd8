  // late path cases
  // venues 4 to 7 share the partition ne. their late records are copies on line B of numbers that
  // line A lost and the gap timer released, so each is classified at a known cycle.

  bit [31:0] late_next [NUM_VENUES];
  bit [31:0] late_sent [NUM_VENUES][$];
  int late_seen [NUM_VENUES];

  // line A of the given venues, from first_venue on, loses count numbers after each head
  task automatic release_late_numbers(input int first_venue, input int count, input int venues = 4);
    longint start;
    longint gap_wait;
    start = cycle_count + 10;
    gap_wait = 0;
    for (int v = first_venue; v < first_venue + venues; v++) begin
      bit [31:0] head;
      longint stamp;
      longint t;
      t = start + 2 * (v - first_venue);
      gap_wait = max2(gap_wait, model[v].gap_wait);
      head = next_seq[v];
      stamp = fresh_time(v, t + 8);
      send_record(v, LINE_A, numbered_record(v, head, stamp), t);
      send_record(v, LINE_A, numbered_record(v, head + count + 1, stamp), t + 8);
      expect_delivery(v, head, WHERE_OUT);
      expect_delivery(v, head + count + 1, WHERE_OUT);
      late_next[v] = head + 1;
      next_seq[v] = head + count + 2;
      last_time[v] = stamp;
    end
    wait_until_cycle(start + gap_wait + 100);
    drain(2000, "late numbers released");
  endtask

  function automatic void start_late_case(int first_venue);
    for (int v = first_venue; v < first_venue + 4; v++) begin
      late_sent[v].delete();
      late_seen[v] = score[v].late_numbers.size();
    end
  endfunction

  // the copy completes on line B at the given cycle and must leave on late_*
  function automatic void send_late(int venue, longint cycle);
    bit [31:0] seq;
    seq = late_next[venue]++;
    send_record(venue, LINE_B, numbered_record(venue, seq, 0), cycle);
    late_sent[venue].push_back(seq);
    expect_delivery(venue, seq, WHERE_LATE);
  endfunction

  // every record sent since start_late_case left on late_*, in the order sent
  task automatic check_late_sent(input string label, input int first_venue);
    for (int v = first_venue; v < first_venue + 4; v++) begin
      int got;
      got = score[v].late_numbers.size() - late_seen[v];
      if (got != late_sent[v].size())
        fail($sformatf("%s: venue %0d delivered %0d of its %0d late records", label, v, got, late_sent[v].size()));
      for (int i = 0; i < got && i < late_sent[v].size(); i++)
        if (score[v].late_numbers[late_seen[v] + i] != late_sent[v][i]) begin
          fail($sformatf("%s: venue %0d late record %0d is number %0d, expected %0d", label, v, i,
                         score[v].late_numbers[late_seen[v] + i], late_sent[v][i]));
          break;
        end
    end
  endtask

  // the last count late records of the venue are first to first + count - 1, in order
  task automatic check_late_order(input string label, input int venue, input bit [31:0] first, input int count);
    int base;
    base = score[venue].late_numbers.size() - count;
    if (base < 0)
      fail($sformatf("%s: venue %0d delivered %0d late records, expected %0d", label, venue,
                     score[venue].late_numbers.size(), count));
    else
      for (int i = 0; i < count; i++)
        if (score[venue].late_numbers[base + i] != first + i) begin
          fail($sformatf("%s: venue %0d late record %0d is number %0d, expected %0d", label, venue, i,
                         score[venue].late_numbers[base + i], first + i));
          break;
        end
  endtask

  // bursts within the stated sizes
  // 36 records at one a cycle with late_ready low throughout, 68 at one a cycle with late_ready high,
  // and one venue's stream of one record every two cycles with late_ready low for 64 cycles
  task automatic late_partition_burst();
    longint start;

    start_late_case(4);
    late_ready_forced_low = 1;
    start = cycle_count + 10;
    for (int i = 0; i < 36; i++)
      send_late(4 + i % 4, start + i);
    wait_until_cycle(start + 64);
    late_ready_forced_low = 0;
    drain(1000, "late burst of 36, late_ready low");
    check_late_sent("late burst of 36, late_ready low", 4);

    start_late_case(4);
    start = cycle_count + 10;
    for (int i = 0; i < 68; i++)
      send_late(4 + i % 4, start + i);
    wait_until_cycle(start + 80);
    drain(1000, "late burst of 68");
    check_late_sent("late burst of 68", 4);

    start_late_case(4);
    start = cycle_count + 10;
    for (int i = 0; i < 60; i++)
      send_late(5, start + 2 * i);
    wait_until_cycle(start + 16);
    late_ready_forced_low = 1;
    wait_cycles(64);
    late_ready_forced_low = 0;
    drain(1000, "late stream with a stall of 64");
    check_late_sent("late stream with a stall of 64", 4);
  endtask

  // one record beyond the burst
  // with late_ready low, 36 records fill the queue and the partition's credits, and the next four
  // wait in the four late registers. the 41st finds venue 4's register occupied and is dropped, and
  // its number stays marked, so a recovered copy still leaves on late_*.
  task automatic late_burst_beyond();
    longint start;
    bit [31:0] dropped;
    int unsigned drops_before;
    int unsigned drops_after;
    read_event(4, KIND_DROP, drops_before);
    start_late_case(4);
    late_ready_forced_low = 1;
    start = cycle_count + 10;
    for (int i = 0; i < 40; i++)
      send_late(4 + i % 4, start + i);
    dropped = late_next[4]++;
    send_record(4, LINE_B, numbered_record(4, dropped, 0), start + 40);
    wait_until_cycle(start + 80);
    late_ready_forced_low = 0;
    drain(1000, "late burst of 41");
    check_late_sent("late burst of 41", 4);
    if (where_delivered(4, dropped) != WHERE_NOWHERE)
      fail($sformatf("late burst of 41: venue 4 number %0d left on %s, expected dropped", dropped,
                     where_delivered(4, dropped) == WHERE_OUT ? "out" : "late"));
    read_event(4, KIND_DROP, drops_after);
    if (drops_after != drops_before + 1)
      fail($sformatf("late burst of 41: venue 4 drop counter rose by %0d, expected 1", drops_after - drops_before));
    recover(4, numbered_record(4, dropped, 0));
    expect_delivery(4, dropped, WHERE_LATE);
    wait_cycles(60);
    drain(1000, "late burst of 41, recovered copy");
  endtask

  // four partitions at once
  // with late_ready low, each partition sends twelve records at one a cycle. the free count runs
  // out after about eight credits to each, so all four are owed credits at once. a partition that
  // got fewer than four of them would drop records at its late registers. late_ready then rises
  // while each partition sends one record every eight cycles, its share of late_*, which is
  // carried without a drop only if the credits go to the partitions in turn.
  task automatic late_shared_burst();
    longint start;
    bit [31:0] head;
    set_gap_wait(9, 150);
    set_gap_wait(10, 150);

    // venues 8 to 11 took numbered records in the cases above
    for (int v = 8; v < 12; v++) begin
      read_venue(v, REG_HEAD, head);
      next_seq[v] = head;
    end
    release_late_numbers(0, 6, NUM_VENUES);

    for (int p = 0; p < 4; p++)
      start_late_case(4 * p);
    late_ready_forced_low = 1;
    start = cycle_count + 10;
    for (int i = 0; i < 12; i++)
      for (int p = 0; p < 4; p++)
        send_late(4 * p + i % 4, start + i);
    for (int j = 0; j < 12; j++)
      for (int p = 0; p < 4; p++)
        send_late(4 * p + j % 4, start + 60 + 8 * j + 2 * p);
    wait_until_cycle(start + 60);
    late_ready_forced_low = 0;
    wait_until_cycle(start + 160);
    drain(1000, "late bursts of four partitions");
    for (int p = 0; p < 4; p++)
      check_late_sent("late bursts of four partitions", 4 * p);
  endtask

  task automatic late_bursts();
    for (int v = 4; v < 8; v++)
      set_gap_wait(v, 150);
    release_late_numbers(4, 100);
    late_partition_burst();
    late_burst_beyond();
    late_shared_burst();
  endtask

  // waiting record kept
  // line A completes a record in the window in the cycle in which line B completes X, 900 ahead of
  // the head, behind a gap with 31 records pending. line A goes first, so X is first found beyond
  // the window in the cycle in which X + 1 completes behind it on line B. X waits and skips, and
  // X + 1 is dropped, counted, and later reported by a gap marker.
  task automatic line_drop_choice();
    int venues [2] = '{9, 14};
    longint start;
    bit [31:0] waiting [2];
    int unsigned drops_before [2];
    int unsigned drops_after [2];
    foreach (venues[i]) begin
      set_gap_wait(venues[i], 150);
      read_event(venues[i], KIND_DROP, drops_before[i]);
    end
    start = cycle_count + 10;
    foreach (venues[i]) begin
      int v;
      longint t;
      longint stamp;
      bit [31:0] head;
      v = venues[i];
      t = start + 3 * i;
      head = next_seq[v];
      stamp = fresh_time(v, t + 64, 40);
      for (int k = 1; k <= 31; k++) begin
        send_record(v, LINE_A, numbered_record(v, head + k, stamp), t + 2 * k);
        expect_delivery(v, head + k, WHERE_OUT);
      end
      waiting[i] = head + 900;
      send_record(v, LINE_B, numbered_record(v, waiting[i], stamp), t + 62);
      send_record(v, LINE_B, numbered_record(v, waiting[i] + 1, stamp), t + 64);
      expect_delivery(v, waiting[i], WHERE_OUT);
      next_seq[v] = waiting[i] + 2;
      last_time[v] = stamp;
    end
    wait_until_cycle(start + 300);
    drain(3000, "line drop choice");
    foreach (venues[i]) begin
      int v;
      longint stamp;
      v = venues[i];
      if (where_delivered(v, waiting[i] + 1) != WHERE_NOWHERE)
        fail($sformatf("line drop choice: venue %0d number %0d, completed behind the waiting record, was delivered",
                       v, waiting[i] + 1));
      stamp = fresh_time(v, cycle_count + 10);
      send_record(v, LINE_A, numbered_record(v, waiting[i] + 2, stamp), cycle_count + 10 + 3 * i);
      expect_delivery(v, waiting[i] + 2, WHERE_OUT);
      next_seq[v] = waiting[i] + 3;
      last_time[v] = stamp;
    end
    wait_cycles(300);
    drain(2000, "line drop choice, gap at the dropped number");
    foreach (venues[i]) begin
      read_event(venues[i], KIND_DROP, drops_after[i]);
      if (drops_after[i] != drops_before[i] + 1)
        fail($sformatf("line drop choice: venue %0d drop counter rose by %0d, expected 1", venues[i],
                       drops_after[i] - drops_before[i]));
      if (!score[venues[i]].in_marker(waiting[i] + 1))
        fail($sformatf("line drop choice: venue %0d dropped number %0d not reported by a gap marker", venues[i],
                       waiting[i] + 1));
    end
  endtask
