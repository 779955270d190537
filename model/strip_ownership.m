const
  events_per_strip: 3;
  lane_capacity: 4;
  words_per_strip: 2;

  -- the fault targets of the Makefile set these false
  ready_sees_marker: true;
  handover_waits_for_lanes: true;
  handover_in_close_order: true;

type
  buffer_t: 0..1;
  buffer_state_t: enum { FREE, ACCUM, CLOSED, READ };
  beat_t: enum { IDLE, EVENT, STRIP_END, FRAME_END };
  count_t: 0..events_per_strip;
  flight_t: 0..lane_capacity;
  word_t: 0..words_per_strip;
  slot_t: 0..1;

var
  init_done: boolean;
  taps_valid: boolean;
  evt_ready: boolean;
  cur: buffer_t;
  frame_next: boolean;
  state: array [buffer_t] of buffer_state_t;
  first: array [buffer_t] of boolean;

  -- the lanes drain in any order, so only the number of events per buffer matters
  in_flight: array [buffer_t] of flight_t;
  next_read: buffer_t;

  reader_busy: boolean;
  reader_buffer: buffer_t;
  words_cleared: word_t;

  -- reference, not hardware
  bound: array [buffer_t] of count_t;
  written: array [buffer_t] of count_t;
  close_order: array [slot_t] of buffer_t;
  closed: 0..2;
  strip_first: boolean;
  closed_first: array [buffer_t] of boolean;
  resets_left: 0..1;

function other(p: buffer_t): buffer_t;
begin
  return 1 - p;
end;

function lanes_hold(p: buffer_t): boolean;
begin
  return in_flight[p] > 0;
end;

function handover_ready(p: buffer_t): boolean;
begin
  return state[p] = CLOSED
         & (!handover_waits_for_lanes | !lanes_hold(p))
         & (!handover_in_close_order | p = next_read)
         & state[other(p)] != READ;
end;

function lanes_full(): boolean;
begin
  return in_flight[0] + in_flight[1] = lane_capacity;
end;

procedure core_reset();
begin
  init_done := false;
  taps_valid := false;
  evt_ready := false;
  cur := 0;
  frame_next := true;
  next_read := 0;
  for p: buffer_t do
    state[p] := FREE;
    undefine first[p];
    in_flight[p] := 0;
    undefine bound[p];
    undefine written[p];
    undefine closed_first[p];
  end;

  reader_busy := false;
  undefine reader_buffer;
  undefine words_cleared;

  undefine close_order;
  closed := 0;
  strip_first := true;
end;

startstate "power up"
begin
  core_reset();
  resets_left := 1;
end;

-- ingress and scatter control, one clk_core edge

ruleset beat: beat_t do
  rule "edge"
    beat != EVENT | !evt_ready | bound[cur] < events_per_strip
  ==>
  var
    accepted: boolean;
    marker_now: boolean;
    ready_next: boolean;
  begin
    accepted := evt_ready & beat != IDLE;
    marker_now := accepted & beat != EVENT;

    -- ready from the registers ahead of this edge
    ready_next := init_done & taps_valid;
    if marker_now & ready_sees_marker then
      ready_next := ready_next & state[other(cur)] = FREE;
    else
      ready_next := ready_next & (state[cur] = FREE | state[cur] = ACCUM);
    end;

    -- accept
    if accepted then
      if state[cur] != ACCUM then
        error "beat accepted into a buffer the scatter does not own";
      end;

      if beat = EVENT then
        bound[cur] := bound[cur] + 1;
        in_flight[cur] := in_flight[cur] + 1;
      else
        state[cur] := CLOSED;
        if closed = 2 then
          error "third strip closed before the first was read";
        end;
        close_order[closed] := cur;
        closed := closed + 1;
        closed_first[cur] := strip_first;
        strip_first := beat = FRAME_END;

        frame_next := beat = FRAME_END;
        cur := other(cur);
      end;
    end;

    -- admission stands in for the per-bank limit of the lanes
    ready_next := ready_next & !lanes_full();

    -- claim
    if init_done & state[cur] = FREE then
      state[cur] := ACCUM;
      first[cur] := frame_next;
      bound[cur] := 0;
      written[cur] := 0;
    end;

    evt_ready := ready_next;
  end;
end;

rule "init clear done"
  !init_done
==>
begin
  init_done := true;
end;

rule "apply write"
  !taps_valid
==>
begin
  taps_valid := true;
end;

-- lane write-back

ruleset p: buffer_t do
  rule "lane write"
    lanes_hold(p)
  ==>
  begin
    if state[p] != ACCUM & state[p] != CLOSED then
      error "event written into a buffer the scatter does not own";
    end;
    written[p] := written[p] + 1;
    in_flight[p] := in_flight[p] - 1;
  end;
end;

-- hand-over to the row reader

ruleset p: buffer_t do
  rule "hand over"
    handover_ready(p)
  ==>
  begin
    if reader_busy then
      error "hand-over while the row reader is busy";
    end;
    if close_order[0] != p then
      error "strip read out of close order";
    end;
    if written[p] != bound[p] then
      error "strip handed over with events missing";
    end;
    if first[p] != closed_first[p] then
      error "frame start flag wrong at hand-over";
    end;

    if closed = 2 then
      close_order[0] := close_order[1];
    else
      undefine close_order[0];
    end;
    undefine close_order[1];
    closed := closed - 1;

    state[p] := READ;
    next_read := other(p);
    reader_busy := true;
    reader_buffer := p;
    words_cleared := 0;
  end;
end;

-- row reader

rule "read and clear"
  reader_busy & words_cleared < words_per_strip
==>
begin
  if state[reader_buffer] != READ then
    error "row reader clears a buffer it does not own";
  end;
  words_cleared := words_cleared + 1;
end;

rule "last clear"
  reader_busy & words_cleared = words_per_strip
==>
var
  p: buffer_t;
begin
  p := reader_buffer;
  if state[p] != READ then
    error "row reader frees a buffer it does not own";
  end;
  if written[p] != bound[p] then
    error "write landed in a strip after hand-over";
  end;

  state[p] := FREE;
  undefine first[p];
  undefine bound[p];
  undefine written[p];
  undefine closed_first[p];

  reader_busy := false;
  undefine reader_buffer;
  undefine words_cleared;
end;

-- one reset is enough because every reset returns to the start state, and once it
-- is spent the deadlock and liveness checks see a model without a reset rule
rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := 0;
end;

invariant "reset leaves every buffer free"
  !init_done ->
    (forall p: buffer_t do state[p] = FREE & in_flight[p] = 0 end
     & !reader_busy & !evt_ready);

invariant "events only in owned buffers"
  forall p: buffer_t do
    lanes_hold(p) -> (state[p] = ACCUM | state[p] = CLOSED)
  end;

invariant "closed and drained strip waits only on an older strip"
  forall p: buffer_t do
    (state[p] = CLOSED & !lanes_hold(p) & state[other(p)] != READ)
      -> (close_order[0] = p ? handover_ready(p) : state[other(p)] = CLOSED)
  end;

invariant "one reader buffer"
  reader_busy = (exists p: buffer_t do state[p] = READ end)
  & !(state[0] = READ & state[1] = READ);

ruleset p: buffer_t do
  liveness "closed strip is read"
    state[p] != CLOSED;
end;
