const
  bank_count: 4;
  word_count: 2;
  admit_limit: 2;
  write_bound: 7;
  queue_depth: 3;
  count_modulus: 4;

  -- the fault targets of the Makefile set these false
  forward_compares_buffer: true;
  forward_from_write_pins: true;

  -- the witness target sets this true
  cover_write_bound: false;

type
  bank_t: 0..bank_count - 1;
  word_t: 0..word_count - 1;
  buffer_t: 0..1;
  count_t: 0..count_modulus - 1;
  age_t: 0..write_bound - 1;
  slot_t: 0..queue_depth - 1;
  fill_t: 0..queue_depth;

  event_t: record
    word: word_t;
    buffer: buffer_t;
    age: age_t;
  end;

  lane_t: record
    queue: array [slot_t] of event_t;
    fill: fill_t;
    busy: boolean;
    write: event_t;
    old_count: count_t;
  end;

  memory_t: array [buffer_t] of array [bank_t] of array [word_t] of count_t;

var
  evt_ready: boolean;
  cur: buffer_t;
  ingress_valid: boolean;
  ingress_bank: bank_t;
  ingress: event_t;
  lane: array [bank_t] of lane_t;
  memory: memory_t;

procedure add_cycle(var e: event_t);
begin
  if e.age = write_bound - 1 then
    error "event not written within 7 cycles of acceptance";
  end;
  e.age := e.age + 1;
end;

function pending(p: buffer_t; b: bank_t; w: word_t): 0..queue_depth + 2;
var
  n: 0..queue_depth + 2;
begin
  n := 0;
  if ingress_valid & ingress_bank = b & ingress.buffer = p & ingress.word = w then
    n := n + 1;
  end;
  if lane[b].busy & lane[b].write.buffer = p & lane[b].write.word = w then
    n := n + 1;
  end;
  for s: slot_t do
    if s < lane[b].fill & lane[b].queue[s].buffer = p & lane[b].queue[s].word = w then
      n := n + 1;
    end;
  end;
  return n;
end;

-- counts are kept less the events accepted on their word, so a lane that loses
-- nothing brings every word back to zero and the state space stays finite
procedure shift_count(p: buffer_t; b: bank_t; w: word_t);
begin
  memory[p][b][w] := (memory[p][b][w] + count_modulus - 1) % count_modulus;
  if lane[b].busy & lane[b].write.buffer = p & lane[b].write.word = w then
    lane[b].old_count := (lane[b].old_count + count_modulus - 1) % count_modulus;
  end;
end;

-- lanes, one clk_core edge

procedure clock_lanes();
var
  before: memory_t;
  next: lane_t;
  candidate: event_t;
  has_candidate: boolean;
  from_queue: boolean;
  advance: boolean;
  write_data: count_t;
begin
  before := memory;

  for b: bank_t do
    next := lane[b];

    -- write stage
    if lane[b].busy then
      if before[lane[b].write.buffer][b][lane[b].write.word] != lane[b].old_count then
        error "write-back does not build on the last write of its word";
      end;
      write_data := (lane[b].old_count + 1) % count_modulus;
      memory[lane[b].write.buffer][b][lane[b].write.word] := write_data;
    end;

    -- candidate
    has_candidate := true;
    from_queue := false;
    if lane[b].fill > 0 then
      candidate := lane[b].queue[0];
      from_queue := true;
    elsif ingress_valid & ingress_bank = b then
      candidate := ingress;
    else
      has_candidate := false;
    end;

    -- read, forward or wait
    advance := false;
    if has_candidate then
      if !lane[b].busy then
        advance := true;
        next.old_count := before[candidate.buffer][b][candidate.word];
      elsif lane[b].write.word = candidate.word
            & (lane[b].write.buffer = candidate.buffer | !forward_compares_buffer) then
        advance := true;
        if forward_from_write_pins then
          next.old_count := write_data;
        else
          next.old_count := before[candidate.buffer][b][candidate.word];
        end;
      end;
    end;

    if advance then
      next.busy := true;
      next.write := candidate;
      add_cycle(next.write);
    else
      next.busy := false;
      undefine next.write;
      undefine next.old_count;
    end;

    -- wait queue
    if advance & from_queue then
      for s: slot_t do
        if s < queue_depth - 1 & s + 1 < next.fill then
          next.queue[s] := next.queue[s + 1];
        end;
      end;
      next.fill := next.fill - 1;
      undefine next.queue[next.fill];
    end;
    for s: slot_t do
      if s < next.fill then
        add_cycle(next.queue[s]);
      end;
    end;
    if ingress_valid & ingress_bank = b & (from_queue | !advance) then
      if next.fill = queue_depth then
        error "wait queue overflow";
      end;
      next.queue[next.fill] := ingress;
      add_cycle(next.queue[next.fill]);
      next.fill := next.fill + 1;
    end;

    lane[b] := next;
  end;

  ingress_valid := false;
  undefine ingress;
  undefine ingress_bank;
end;

-- evt_ready is loaded at the edge from the registers ahead of it, so the ingress
-- register and the queues it sees are one edge older than those at its sampling edge
function admission(): boolean;
var
  n: 0..queue_depth + 1;
begin
  for b: bank_t do
    n := lane[b].fill;
    if ingress_valid & ingress_bank = b then
      n := n + 1;
    end;
    if n > admit_limit then
      return false;
    end;
  end;
  return true;
end;

startstate "reset"
begin
  evt_ready := false;
  cur := 0;
  ingress_valid := false;
  undefine ingress;
  undefine ingress_bank;
  for b: bank_t do
    undefine lane[b].queue;
    lane[b].fill := 0;
    lane[b].busy := false;
    undefine lane[b].write;
    undefine lane[b].old_count;
  end;
  for p: buffer_t do
    for b: bank_t do
      for w: word_t do
        memory[p][b][w] := 0;
      end;
    end;
  end;
end;

rule "edge, no beat"
var
  ready_next: boolean;
begin
  ready_next := admission();
  clock_lanes();
  evt_ready := ready_next;
end;

rule "edge, marker"
var
  ready_next: boolean;
begin
  ready_next := admission();
  clock_lanes();
  if evt_ready then
    cur := 1 - cur;
  end;
  evt_ready := ready_next;
end;

ruleset b: bank_t; w: word_t do
  rule "edge, event"
  var
    ready_next: boolean;
  begin
    ready_next := admission();
    clock_lanes();
    if evt_ready then
      ingress_valid := true;
      ingress_bank := b;
      ingress.word := w;
      ingress.buffer := cur;
      ingress.age := 0;
      shift_count(cur, b, w);
    end;
    evt_ready := ready_next;
  end;
end;

invariant "memory holds every accepted event once"
  forall p: buffer_t do
    forall b: bank_t do
      forall w: word_t do
        (memory[p][b][w] + pending(p, b, w)) % count_modulus = 0
      end
    end
  end;

invariant "no event is written 7 cycles after acceptance"
  !cover_write_bound
  | forall b: bank_t do
      !(lane[b].busy & lane[b].write.age = write_bound - 1)
    end;
