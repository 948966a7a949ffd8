const
  window_size: 4;
  number_range: 16;
  ahead_span: 6;
  back_span: 2;
  queue_size: 3;
  node_size: 2;
  hub_size: 4;
  credit_count: 4;

  -- the leaf runs against a free tree node, or the node and crossing against a free leaf
  leaf_run: true;

  -- sources of the smaller cuts
  recovery_sends: true;
  line_b_loses: true;
  late_holds: true;

  -- cycles that a burst may lose while it fills the pipeline
  leaf_fill: 2;
  crossing_fill: 3;

type
  number_t: 0..number_range - 1;
  count_t: 0..number_range - 1;
  slot_t: 0..window_size - 1;
  source_t: enum { line_a, line_b, recovery };
  lag_t: 0..crossing_fill;

  held_t: record
    valid: boolean;
    waiting: boolean;
    number: number_t;
  end;

  stage_t: record
    valid: boolean;
    bypass: boolean;
    number: number_t;
  end;

  read_t: record
    valid: boolean;
    number: number_t;
    data: number_t;
  end;

  entry_t: record
    marker: boolean;
    number: number_t;
    count: count_t;
  end;

var
  -- feed lines
  line_next: array [source_t] of number_t;

  -- F2 and the window
  holding: array [source_t] of held_t;
  head_set: boolean;
  head: number_t;
  valid: array [slot_t] of boolean;
  marked: array [slot_t] of boolean;
  mark_tag: array [slot_t] of boolean;
  releasing: boolean;
  release_count: count_t;
  late_full: boolean;

  -- F3, SRAM and head queue
  f3: stage_t;
  sram: array [slot_t] of number_t;
  sram_out: read_t;
  queue: array [0..queue_size - 1] of entry_t;
  queue_count: 0..queue_size;

  -- tree node, crossing and hub input queue
  node: array [0..node_size - 1] of boolean;
  node_count: 0..node_size;
  win_valid: boolean;
  credits: 0..credit_count;
  credit_return: boolean;
  hub_count: 0..hub_size;
  hub_credit: boolean;

  -- checker
  next_out: number_t;
  mark_owner: array [slot_t] of number_t;
  in_flight: 0..node_size + 1 + hub_size;
  burst: boolean;
  lag: lag_t;

function distance(low: number_t; high: number_t): count_t;
begin
  return (high + number_range - low) % number_range;
end;

function step(n: number_t; k: count_t): number_t;
begin
  return (n + k) % number_range;
end;

function back(n: number_t; k: count_t): number_t;
begin
  return (n + number_range - k) % number_range;
end;

function slot_of(n: number_t): slot_t;
begin
  return n % window_size;
end;

function tag_of(n: number_t): boolean;
begin
  return (n / window_size) % 2 = 1;
end;

function base(): number_t;
begin
  if head_set then return head; else return 0; end;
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
  return forall s: slot_t do !valid[s] endforall;
end;

function gap_open(): boolean;
begin
  return head_set & !valid[slot_of(head)] & !window_empty();
end;

function late_match(n: number_t): boolean;
begin
  return marked[slot_of(n)] & mark_tag[slot_of(n)] = tag_of(n);
end;

function waiting_beyond(source: source_t): boolean;
begin
  return holding[source].valid & holding[source].waiting
         & beyond_window(holding[source].number);
end;

function any_waiting_beyond(): boolean;
begin
  return exists source: source_t do waiting_beyond(source) endexists;
end;

function line_may_move(line: source_t): boolean;
begin
  return distance(base(), line_next[line]) < ahead_span
         | distance(base(), line_next[line]) >= number_range - back_span;
end;

function rescue_number(offset: count_t): number_t;
begin
  return back(step(head, offset), back_span);
end;

-- recovery sends what the venue lacks: an empty slot in the window or a released number
function rescue_useful(offset: count_t): boolean;
var n: number_t;
begin
  n := rescue_number(offset);
  if in_window(n) then
    return !valid[slot_of(n)];
  end;
  return !beyond_window(n) & late_match(n);
end;

function leaf_busy(): boolean;
begin
  return !window_empty() | f3.valid | sram_out.valid | queue_count > 0 | releasing
         | (exists source: source_t do holding[source].valid endexists);
end;

function crossing_busy(): boolean;
begin
  return in_flight > 0 | (exists k: 0..node_size - 1 do k < node_count & node[k] endexists);
end;

function window_in_order(): boolean;
begin
  return forall k: 1..window_size - 1 do
    !valid[slot_of(step(head, k))] | valid[slot_of(step(head, k - 1))]
  endforall;
end;

-- checker

procedure leaves_in_order(e: entry_t);
begin
  assert e.number = next_out "head queue gives out an entry out of sequence order";
  if e.marker then
    next_out := step(next_out, e.count);
  else
    next_out := step(next_out, 1);
  end;
end;

procedure count_bubble(moved: boolean; busy: boolean; fill: lag_t);
begin
  if !burst then
    return;
  end;
  if !busy then
    burst := false;
    lag := 0;
  elsif !moved then
    if lag = fill then
      error "a sustained burst loses a cycle";
    end;
    lag := lag + 1;
  end;
end;

-- head queue

procedure queue_push(e: entry_t);
begin
  if queue_count = queue_size then
    error "head queue overflows";
  end;
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for k := 1 to queue_size - 1 do
    if k < queue_count then
      queue[k - 1] := queue[k];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure push_record(n: number_t; data: number_t);
var e: entry_t;
begin
  assert data = n "record read differs from record written";
  e.marker := false;
  e.number := n;
  undefine e.count;
  queue_push(e);
end;

procedure push_marker(first: number_t; count: count_t);
var e: entry_t;
begin
  e.marker := true;
  e.number := first;
  e.count := count;
  queue_push(e);
end;

-- release marks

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

-- F2: one record a cycle, line A before line B before recovery

procedure classify(in_f3: stage_t; var committed: count_t; var bypassed: boolean);
var chosen: boolean;
var source: source_t;
var n: number_t;
begin
  bypassed := false;
  chosen := false;
  for s: source_t do
    if !chosen & holding[s].valid & !waiting_beyond(s) then
      chosen := true;
      source := s;
    end;
  end;
  if !chosen then
    return;
  end;
  n := holding[source].number;

  if in_f3.valid & in_f3.number = n then
    assert (in_window(n) & valid[slot_of(n)]) | (!in_window(n) & !beyond_window(n) & !late_match(n))
      "record passes F2 as new while its copy is in F3";
  end;

  if !head_set then
    head_set := true;
    head := n;
    next_out := n;
  end;

  if in_window(n) then
    if valid[slot_of(n)] then
      -- duplicate
    elsif n = head & !releasing & committed < queue_size then
      bypassed := true;
      committed := committed + 1;
      f3.valid := true;
      f3.bypass := true;
      f3.number := n;
      head := step(head, 1);
      clear_mark(n);
    else
      valid[slot_of(n)] := true;
      f3.valid := true;
      f3.bypass := false;
      f3.number := n;
    end;
  elsif beyond_window(n) then
    if source != recovery then
      holding[source].waiting := true;
      return;
    end;
  elsif late_match(n) then
    if !late_full then
      assert mark_owner[slot_of(n)] = n "late copy of a number that was not released";
      late_full := late_holds;
      clear_mark(n);
    end;
  end;

  undefine holding[source];
  holding[source].valid := false;
end;

-- gap release, one number a cycle, after the cycle's claim

procedure release_step(landed: boolean; var committed: count_t);
begin
  if !releasing then
    return;
  end;
  if valid[slot_of(head)] then
    if !landed & committed < queue_size then
      committed := committed + 1;
      push_marker(back(head, release_count), release_count);
      releasing := false;
      undefine release_count;
    end;
  else
    set_mark(head);
    head := step(head, 1);
    release_count := release_count + 1;
  end;
end;

procedure skip_step(landed: boolean; var committed: count_t);
var target: number_t;
var found: boolean;
var count: count_t;
begin
  if releasing | !window_empty() | f3.valid | landed | committed >= queue_size then
    return;
  end;
  found := false;
  for s: source_t do
    if waiting_beyond(s) then
      if !found | distance(head, holding[s].number) < distance(head, target) then
        target := holding[s].number;
      end;
      found := true;
    end;
  end;
  if !found then
    return;
  end;
  count := distance(head, target) - (window_size - 1);
  for k := 0 to count - 1 do
    if count - k <= window_size then
      set_mark(step(head, k));
    end;
  end;
  committed := committed + 1;
  push_marker(head, count);
  head := step(head, count);
end;

-- the read uses the registered bitmap, so a slot claimed in this cycle's F2 is not read
procedure read_ahead(claimed: array [slot_t] of boolean; port_busy: boolean; bypassed: boolean;
                     committed: count_t);
begin
  if port_busy | bypassed | releasing | !head_set | !claimed[slot_of(head)]
     | committed >= queue_size then
    return;
  end;
  if isundefined(sram[slot_of(head)]) then
    error "slot read before its record is written";
  end;
  sram_out.valid := true;
  sram_out.number := head;
  sram_out.data := sram[slot_of(head)];
  undefine sram[slot_of(head)];
  valid[slot_of(head)] := false;
  clear_mark(head);
  head := step(head, 1);
end;

-- a line that falls behind the reach of the window loses the records in between
procedure drag_lines();
begin
  for line: source_t do
    if line != recovery & distance(line_next[line], head) > back_span
       & distance(line_next[line], head) < number_range / 2 then
      line_next[line] := back(head, back_span);
    end;
  end;
end;

-- only differences between numbers matter, so every number is shifted to keep the head at zero
procedure rebase();
var shift: count_t;
var was_valid: array [slot_t] of boolean;
var was_sram: array [slot_t] of number_t;
var owners: array [slot_t] of number_t;
begin
  if head = 0 then
    return;
  end;
  shift := number_range - head;
  was_valid := valid;
  was_sram := sram;
  owners := mark_owner;
  for s: slot_t do
    valid[slot_of(step(s, shift))] := was_valid[s];
    if isundefined(was_sram[s]) then
      undefine sram[slot_of(step(s, shift))];
    else
      sram[slot_of(step(s, shift))] := step(was_sram[s], shift);
    end;
    marked[s] := false;
    undefine mark_tag[s];
    undefine mark_owner[s];
  end;
  for s: slot_t do
    if !isundefined(owners[s]) then
      set_mark(step(owners[s], shift));
    end;
  end;
  head := 0;
  next_out := step(next_out, shift);
  for line: source_t do
    if line != recovery then
      line_next[line] := step(line_next[line], shift);
    end;
    if holding[line].valid then
      holding[line].number := step(holding[line].number, shift);
    end;
  end;
  if f3.valid then
    f3.number := step(f3.number, shift);
  end;
  if sram_out.valid then
    sram_out.number := step(sram_out.number, shift);
    sram_out.data := step(sram_out.data, shift);
  end;
  for k := 0 to queue_size - 1 do
    if k < queue_count then
      queue[k].number := step(queue[k].number, shift);
    end;
  end;
end;

-- one cycle of the leaf, with the tree node taking its head entry when pop is set

procedure leaf_cycle(arrives: boolean; source: source_t; arrival: number_t;
                     expire: boolean; pop: boolean);
var claimed: array [slot_t] of boolean;
var in_f3: stage_t;
var committed: count_t;
var landed: boolean;
var port_busy: boolean;
var bypassed: boolean;
begin
  claimed := valid;
  in_f3 := f3;
  committed := queue_count;
  if sram_out.valid then
    committed := committed + 1;
  end;
  if f3.valid & f3.bypass then
    committed := committed + 1;
  end;
  landed := sram_out.valid | (f3.valid & f3.bypass);
  if sram_out.valid & f3.valid & f3.bypass then
    error "two entries enter the head queue in one cycle";
  end;

  -- head queue: the node takes the head, then this cycle's entry lands
  if pop then
    leaves_in_order(queue[0]);
    queue_pop();
  end;
  if sram_out.valid then
    push_record(sram_out.number, sram_out.data);
    undefine sram_out;
    sram_out.valid := false;
  end;

  -- F3: write, or bypass into the head queue
  port_busy := false;
  if f3.valid then
    if f3.bypass then
      push_record(f3.number, f3.number);
    else
      if !valid[slot_of(f3.number)] | !in_window(f3.number) then
        error "F3 writes a slot that its record no longer owns";
      end;
      if !isundefined(sram[slot_of(f3.number)]) then
        error "slot written while its record is unread";
      end;
      sram[slot_of(f3.number)] := f3.number;
      port_busy := true;
    end;
    undefine f3;
    f3.valid := false;
  end;

  -- F2, then the gap release or the skip, then the read ahead
  classify(in_f3, committed, bypassed);
  if (expire | any_waiting_beyond()) & gap_open() & !releasing then
    releasing := true;
    release_count := 0;
  end;
  release_step(landed, committed);
  skip_step(landed, committed);
  read_ahead(claimed, port_busy, bypassed, committed);

  -- completed records enter the holding registers at the end of the cycle
  if arrives & !holding[source].valid then
    holding[source].valid := true;
    holding[source].waiting := false;
    holding[source].number := arrival;
  end;
  if head_set then
    drag_lines();
    rebase();
  end;
end;

-- one cycle of the tree node, crossing and hub queue, with the leaf offering a record when offer is set

procedure crossing_cycle(offer: boolean; hub_take: boolean);
var send: boolean;
var room: boolean;
var taken: boolean;
begin
  -- hub input queue
  if hub_take then
    assert in_flight > 0 "hub queue gives out more entries than were sent";
    in_flight := in_flight - 1;
    hub_count := hub_count - 1;
  end;
  if win_valid then
    if hub_count = hub_size then
      error "hub input queue overflows";
    end;
    hub_count := hub_count + 1;
  end;

  -- crossing: a returned credit is spent in the cycle it is registered
  send := node_count > 0 & node[0] & (credits > 0 | credit_return);
  win_valid := send;
  if credit_return & !send then
    if credits = credit_count then
      error "credit returned with no record outstanding";
    end;
    credits := credits + 1;
  elsif send & !credit_return then
    credits := credits - 1;
  end;
  credit_return := hub_credit;
  hub_credit := hub_take;

  -- tree node: room comes from the registered count, and a watermark at the tail is overwritten
  room := node_count < node_size | !node[node_count - 1];
  if send then
    for k := 1 to node_size - 1 do
      if k < node_count then
        node[k - 1] := node[k];
      end;
    end;
    undefine node[node_count - 1];
    node_count := node_count - 1;
  end;
  taken := room & offer;
  if room then
    if node_count > 0 & !node[node_count - 1] then
      node[node_count - 1] := offer;
    else
      node[node_count] := offer;
      node_count := node_count + 1;
    end;
  end;
  if taken then
    in_flight := in_flight + 1;
  end;
end;

startstate
begin
  for s: source_t do
    if s = recovery then
      undefine line_next[s];
    else
      line_next[s] := 0;
    end;
    undefine holding[s];
    holding[s].valid := false;
  end;
  head_set := false;
  undefine head;
  for s: slot_t do
    valid[s] := false;
    marked[s] := false;
    undefine mark_tag[s];
  end;
  releasing := false;
  undefine release_count;
  late_full := false;

  undefine f3;
  f3.valid := false;
  undefine sram;
  undefine sram_out;
  sram_out.valid := false;
  undefine queue;
  queue_count := 0;

  undefine node;
  node_count := 0;
  win_valid := false;
  credits := credit_count;
  credit_return := false;
  hub_count := 0;
  hub_credit := false;

  undefine next_out;
  undefine mark_owner;
  in_flight := 0;
  burst := false;
  lag := 0;
end;

-- leaf run: at most one record completes in a cycle

ruleset pop: boolean; expire: boolean do
  rule "leaf cycle with no record"
    leaf_run
    & (pop -> queue_count > 0)
    & (burst -> pop = (queue_count > 0))
    & (expire -> (!burst & gap_open() & !releasing))
  ==>
  begin
    leaf_cycle(false, line_a, 0, expire, pop);
    count_bubble(pop, leaf_busy(), leaf_fill);
  end;

  ruleset line: source_t; lost: boolean do
    rule "leaf cycle with a line record"
      leaf_run & line != recovery & !burst & line_may_move(line)
      & (lost -> (line_b_loses | line = line_a))
      & (pop -> queue_count > 0)
      & (expire -> (gap_open() & !releasing))
    ==>
    var n: number_t;
    begin
      n := line_next[line];
      line_next[line] := step(n, 1);
      leaf_cycle(!lost, line, n, expire, pop);
    end;
  end;

  ruleset offset: 0..back_span + window_size - 1 do
    rule "leaf cycle with a recovered record"
      leaf_run & recovery_sends & !burst & head_set & !holding[recovery].valid
      & rescue_useful(offset)
      & (pop -> queue_count > 0)
      & (expire -> (gap_open() & !releasing))
    ==>
    begin
      leaf_cycle(true, recovery, rescue_number(offset), expire, pop);
    end;
  end;
end;

rule "late arbiter takes the late record"
  leaf_run & late_full
==>
begin
  late_full := false;
end;

rule "leaf burst begins"
  leaf_run & !burst & head_set & leaf_busy() & window_in_order() & !f3.valid & !releasing
  & (forall source: source_t do !holding[source].valid endforall)
==>
begin
  burst := true;
  lag := 0;
end;

-- crossing run

ruleset offer: boolean; hub_take: boolean do
  rule "crossing cycle"
    !leaf_run
    & (hub_take -> hub_count > 0)
    & (burst -> (offer & hub_take = (hub_count > 0)))
  ==>
  begin
    crossing_cycle(offer, hub_take);
    count_bubble(hub_take, true, crossing_fill);
  end;
end;

rule "crossing burst begins"
  !leaf_run & !burst
==>
begin
  burst := true;
  lag := 0;
end;

rule "crossing burst ends"
  !leaf_run & burst
==>
begin
  burst := false;
  lag := 0;
end;

liveness "records leave"
  !leaf_busy() & !late_full & !crossing_busy();
