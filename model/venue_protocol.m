const
  window_size: 4;
  number_range: 32;
  ahead_span: 9;
  back_span: 9;
  time_max: 1;

  -- the head passing a slot rewrites its mark, and a late copy is at most two windows behind
  mark_passes: true;
  late_reach: 8;

type
  number_t: 0..number_range - 1;
  count_t: 0..number_range - 1;
  slot_t: 0..window_size - 1;
  time_t: 0..time_max;
  line_t: enum { line_a, line_b };

  entry_t: record
    valid: boolean;
    number: number_t;
    stamp: time_t;
  end;

  marker_t: record
    valid: boolean;
    first: number_t;
    count: count_t;
    key: time_t;
  end;

var
  head_set: boolean;
  head: number_t;
  taken: array [slot_t] of boolean;
  stamp: array [slot_t] of time_t;
  marked: array [slot_t] of boolean;
  mark_tag: array [slot_t] of boolean;
  holding: array [line_t] of entry_t;
  marker: marker_t;
  late_full: boolean;
  floor: time_t;
  clock: time_t;

  -- records are stamped zero before the rise and time_max from it
  published: number_t;
  rise_set: boolean;
  rise: number_t;

  next_out: number_t;
  mark_owner: array [slot_t] of number_t;

function distance(low: number_t; high: number_t): count_t;
begin
  return (high + number_range - low) % number_range;
end;

function step(n: number_t; k: count_t): number_t;
begin
  return (n + k) % number_range;
end;

function slot_of(n: number_t): slot_t;
begin
  return n % window_size;
end;

function tag_of(n: number_t): boolean;
begin
  return (n / window_size) % 2 = 1;
end;

function larger(x: time_t; y: time_t): time_t;
begin
  if x > y then return x; else return y; end;
end;

function smaller(x: time_t; y: time_t): time_t;
begin
  if x < y then return x; else return y; end;
end;

function base(): number_t;
begin
  if head_set then return head; else return 0; end;
end;

function stamp_of(n: number_t): time_t;
begin
  if rise_set & distance(base(), n) >= distance(base(), rise) then
    return time_max;
  end;
  return 0;
end;

function in_window(n: number_t): boolean;
begin
  return distance(head, n) < window_size;
end;

function beyond_window(n: number_t): boolean;
begin
  return distance(head, n) >= window_size & distance(head, n) < number_range / 2;
end;

function window_empty(): boolean;
begin
  return forall s: slot_t do !taken[s] endforall;
end;

function head_taken(): boolean;
begin
  return head_set & taken[slot_of(head)];
end;

function gap_open(): boolean;
begin
  return head_set & !taken[slot_of(head)] & !window_empty();
end;

function waiting_record_due(): boolean;
begin
  return exists line: line_t do
    holding[line].valid & !beyond_window(holding[line].number)
  endexists;
end;

function smallest_pending(): time_t;
var low: time_t;
begin
  low := time_max;
  for s: slot_t do
    if taken[s] & stamp[s] < low then
      low := stamp[s];
    end;
  end;
  return low;
end;

function watermark(): time_t;
begin
  if gap_open() then
    return floor;
  end;
  return larger(floor, smaller(clock, smallest_pending()));
end;

procedure leaves_in_order(n: number_t; count: count_t);
begin
  assert next_out = n "item leaves out of sequence order";
  next_out := step(n, count);
end;

-- shifting every number by eight changes no slot and no tag
procedure rebase();
begin
  while head_set & head >= 2 * window_size do
    head := head - 2 * window_size;
    published := step(published, number_range - 2 * window_size);
    next_out := step(next_out, number_range - 2 * window_size);
    if rise_set then
      rise := step(rise, number_range - 2 * window_size);
    end;
    if marker.valid then
      marker.first := step(marker.first, number_range - 2 * window_size);
    end;
    for line: line_t do
      if holding[line].valid then
        holding[line].number := step(holding[line].number, number_range - 2 * window_size);
      end;
    end;
    for s: slot_t do
      if marked[s] then
        mark_owner[s] := step(mark_owner[s], number_range - 2 * window_size);
      end;
    end;
  end;
end;

procedure move_head(count: count_t);
begin
  if rise_set & distance(head, rise) < count then
    rise := step(head, count);
  end;
  head := step(head, count);
end;

procedure take(n: number_t; s: time_t);
begin
  taken[slot_of(n)] := true;
  stamp[slot_of(n)] := s;
end;

procedure set_mark(n: number_t);
begin
  marked[slot_of(n)] := true;
  mark_tag[slot_of(n)] := tag_of(n);
  mark_owner[slot_of(n)] := n;
end;

procedure clear_mark(n: number_t);
begin
  marked[slot_of(n)] := false;
  undefine mark_tag[slot_of(n)];
  undefine mark_owner[slot_of(n)];
end;

procedure classify(n: number_t; s: time_t; var waits: boolean);
begin
  waits := false;
  if !head_set then
    if rise_set & rise < n then
      rise := n;
    end;
    head_set := true;
    head := n;
    next_out := n;
    take(n, s);
  elsif in_window(n) then
    if taken[slot_of(n)] then
      assert stamp[slot_of(n)] = s "two copies of one number differ";
      cover "a second copy meets its number in the window" true;
    else
      take(n, s);
    end;
  elsif beyond_window(n) then
    waits := true;
  elsif marked[slot_of(n)] & mark_tag[slot_of(n)] = tag_of(n)
        & distance(n, head) <= late_reach then
    if !late_full then
      assert mark_owner[slot_of(n)] = n "late copy of a number that was not released";
      late_full := true;
      clear_mark(n);
    else
      cover "a late copy finds the late register full" true;
    end;
  end;
end;

procedure park(line: line_t; n: number_t; s: time_t);
begin
  if holding[line].valid then
    error "record beyond the window finds its holding register occupied";
  end;
  holding[line].valid := true;
  holding[line].number := n;
  holding[line].stamp := s;
end;

startstate
begin
  head_set := false;
  undefine head;
  for s: slot_t do
    taken[s] := false;
    undefine stamp[s];
    marked[s] := false;
    undefine mark_tag[s];
  end;
  for line: line_t do
    undefine holding[line];
    holding[line].valid := false;
  end;
  undefine marker;
  marker.valid := false;
  late_full := false;
  floor := 0;
  clock := 0;

  published := 0;
  rise_set := false;
  undefine rise;

  undefine next_out;
  undefine mark_owner;
end;

-- exchange and sources

ruleset t: time_t do
  rule "exchange publishes a record"
    distance(base(), published) < ahead_span & (t = time_max | !rise_set)
  ==>
  begin
    if t = time_max & !rise_set then
      rise_set := true;
      rise := published;
    end;
    published := step(published, 1);
  end;
end;

function copy_number(offset: count_t): number_t;
begin
  return (base() + number_range + offset - back_span) % number_range;
end;

-- a copy behind the head is never taken, so its stamp is not used
function copy_stamp(offset: count_t): time_t;
begin
  if offset < back_span then
    return 0;
  end;
  return stamp_of(copy_number(offset));
end;

-- a copy behind the head of an unmarked slot is a plain duplicate, so it is not sent
function copy_exists(offset: count_t): boolean;
begin
  if offset < back_span then
    return head_set & marked[slot_of(copy_number(offset))];
  end;
  return offset < back_span + distance(base(), published);
end;

ruleset line: line_t; offset: 0..ahead_span + back_span - 1 do
  rule "line completes a record"
    copy_exists(offset) & !holding[line].valid
  ==>
  var waits: boolean;
  begin
    classify(copy_number(offset), copy_stamp(offset), waits);
    if waits then
      park(line, copy_number(offset), copy_stamp(offset));
    end;
    rebase();
  end;
end;

ruleset offset: 0..ahead_span + back_span - 1 do
  rule "recovery delivers a record"
    copy_exists(offset)
  ==>
  var waits: boolean;
  begin
    -- a recovered record beyond the window is dropped
    classify(copy_number(offset), copy_stamp(offset), waits);
    rebase();
  end;
end;

-- waiting records

ruleset line: line_t do
  rule "waiting record classified again"
    holding[line].valid & !beyond_window(holding[line].number)
  ==>
  var e: entry_t;
  var waits: boolean;
  begin
    e := holding[line];
    undefine holding[line];
    holding[line].valid := false;
    classify(e.number, e.stamp, waits);
  end;

  rule "head skips to a waiting record"
    holding[line].valid & window_empty() & !marker.valid
    & beyond_window(holding[line].number)
    & forall other: line_t do
        !holding[other].valid
        | distance(head, holding[other].number) >= distance(head, holding[line].number)
      endforall
  ==>
  var count: count_t;
  begin
    count := distance(head, holding[line].number) - (window_size - 1);
    marker.valid := true;
    marker.first := head;
    marker.count := count;
    marker.key := larger(floor, holding[line].stamp);
    for k := 0 to count - 1 do
      if count - k <= window_size then
        set_mark(step(head, k));
      end;
    end;
    move_head(count);
    rebase();
  end;
end;

-- gap release

rule "gap timer expires"
  gap_open() & !marker.valid & !waiting_record_due()
==>
begin
  marker.valid := true;
  marker.first := head;
  marker.count := 0;
  marker.key := larger(floor, smallest_pending());
  while !taken[slot_of(head)] do
    set_mark(head);
    marker.count := marker.count + 1;
    move_head(1);
  end;
  rebase();
end;

-- head of the venue

rule "gap marker leaves"
  marker.valid
==>
begin
  assert marker.key >= floor "merged stream goes back in key";
  floor := marker.key;
  leaves_in_order(marker.first, marker.count);
  undefine marker;
  marker.valid := false;
end;

rule "record leaves at the head"
  head_taken() & !marker.valid & !waiting_record_due()
==>
var s: time_t;
begin
  s := stamp[slot_of(head)];
  assert s = stamp_of(head) "record read differs from record written";
  leaves_in_order(head, 1);

  if s >= floor then
    floor := s;
    if mark_passes then
      clear_mark(head);
    end;
  elsif !late_full then
    late_full := true;
    if mark_passes then
      clear_mark(head);
    end;
  else
    -- dropped, and marked so that a retransmission can still go late
    set_mark(head);
  end;

  taken[slot_of(head)] := false;
  undefine stamp[slot_of(head)];
  move_head(1);
  rebase();
end;

rule "watermark rises"
  !head_taken() & !marker.valid & watermark() > floor
==>
begin
  floor := watermark();
end;

rule "late record leaves"
  late_full
==>
begin
  late_full := false;
end;

ruleset t: time_t do
  rule "time base written"
    clock != t
  ==>
  begin
    clock := t;
  end;
end;

cover "both lines wait beyond the window"
  forall line: line_t do holding[line].valid endforall;

cover "a gap marker waits to leave while a record waits beyond the window"
  marker.valid & exists line: line_t do holding[line].valid endexists;

liveness "pending records leave"
  window_empty() & !marker.valid & !late_full
  & forall line: line_t do !holding[line].valid endforall;
