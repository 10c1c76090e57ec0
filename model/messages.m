-- SIZES
const
  SLOTS: 2;
  GENS: 4;               -- 2-bit generation
  RETRY_LIMIT: 2;
  IN_FLIGHT: 2;          -- copies on the link, and acknowledgments on the way back
  AGE_MAX: 4;            -- ages saturate here

  -- An acknowledgment must arrive before its slot has been allocated BOUND more times,
  -- 3 in the design. 0 removes the bound.
  BOUND: 3;

type
  slot_t: scalarset(SLOTS);
  gen_t: 0..GENS-1;
  age_t: 0..AGE_MAX;
  retry_t: 0..RETRY_LIMIT;
  count_t: 0..IN_FLIGHT;

  -- Copies and acknowledgments in flight are counted by slot, generation and whether
  -- the slot has been allocated four or more times since their packet was. Only the
  -- model sees the last index.
  bag_t: array [slot_t] of array [gen_t] of array [boolean] of count_t;

  tracker_t: record
    live: boolean;
    gen: gen_t;
    armed: boolean;
    tmo: boolean;
    pin: boolean;
    rel_pend: boolean;
    retries: retry_t;
  end;

  fresh_t: enum { NO_PACKET, HELD };
  replay_t: enum { NO_REPLAY, READING, READY };

  top_t: record
    fresh: fresh_t;
    replay: replay_t;
    replay_gen: gen_t;
    replay_age: age_t;
  end;

var
  track: array [slot_t] of tracker_t;
  top: array [slot_t] of top_t;
  link: bag_t;
  acks: bag_t;

  -- OBSERVERS
  sent: array [slot_t] of boolean;
  delivered: array [slot_t] of boolean;

-- HELPERS
function total(bag: bag_t): 0..IN_FLIGHT * SLOTS * GENS * 2;
var n: 0..IN_FLIGHT * SLOTS * GENS * 2;
begin
  n := 0;
  for s: slot_t do
    for g: gen_t do
      for w: boolean do
        n := n + bag[s][g][w];
      endfor;
    endfor;
  endfor;
  return n;
end;

-- Allocations of slot s since the packet of generation g was allocated.
function age(s: slot_t; g: gen_t; wrapped: boolean): age_t;
begin
  if wrapped then
    return AGE_MAX;
  endif;
  return (track[s].gen + GENS - g) % GENS;
end;

-- Called with the new generation of slot s: its older copies are now four allocations old.
procedure wrap_bag(var bag: bag_t; s: slot_t; g: gen_t);
begin
  bag[s][g][true] := bag[s][g][true] + bag[s][g][false];
  bag[s][g][false] := 0;
end;

function bound_reached(s: slot_t): boolean;
begin
  if BOUND = 0 then
    return false;
  endif;
  for g: gen_t do
    for w: boolean do
      if age(s, g, w) >= BOUND - 1 & (link[s][g][w] > 0 | acks[s][g][w] > 0) then
        return true;
      endif;
    endfor;
  endfor;
  if top[s].replay != NO_REPLAY then
    if top[s].replay_age >= BOUND - 1 then
      return true;
    endif;
  endif;
  return false;
end;

procedure free_slot(s: slot_t);
begin
  track[s].live := false;
  track[s].armed := false;
  track[s].tmo := false;
  track[s].pin := false;
  track[s].rel_pend := false;
  undefine track[s].retries;
end;

function matches(s: slot_t; g: gen_t): boolean;
begin
  return track[s].live & track[s].gen = g;
end;

-- Tracker handler of sn: arm a live slot of the same generation.
procedure sent_note(s: slot_t; g: gen_t);
begin
  if matches(s, g) & !track[s].rel_pend then
    track[s].armed := true;
  endif;
end;

-- Tracker handler of a matching acknowledgment.
procedure release(s: slot_t; wrapped: boolean);
begin
  assert !wrapped "slot released by an acknowledgment of an earlier packet";
  assert delivered[s] "slot released before its packet reached the receiver";
  assert top[s].fresh = NO_PACKET "slot released while its packet is still held";
  if track[s].pin then
    track[s].rel_pend := true;
    track[s].armed := false;
    track[s].tmo := false;
  else
    free_slot(s);
  endif;
end;

procedure send_copy(s: slot_t; g: gen_t; copy_age: age_t);
begin
  link[s][g][copy_age = AGE_MAX] := link[s][g][copy_age = AGE_MAX] + 1;
  sent_note(s, g);
end;

startstate "reset"
begin
  for s: slot_t do
    track[s].gen := 0;
    free_slot(s);
    top[s].fresh := NO_PACKET;
    top[s].replay := NO_REPLAY;
    undefine top[s].replay_gen;
    undefine top[s].replay_age;
    sent[s] := false;
    delivered[s] := false;
    for g: gen_t do
      for w: boolean do
        link[s][g][w] := 0;
        acks[s][g][w] := 0;
      endfor;
    endfor;
  endfor;
end;

-- ALLOCATION
ruleset s: slot_t do
  rule "allocate"
    !track[s].live & !bound_reached(s)
  ==>
  begin
    assert top[s].fresh = NO_PACKET "slot offered while the top holds a packet in it";
    track[s].live := true;
    track[s].gen := (track[s].gen + 1) % GENS;
    track[s].retries := 0;
    wrap_bag(link, s, track[s].gen);
    wrap_bag(acks, s, track[s].gen);
    if top[s].replay != NO_REPLAY then
      if top[s].replay_age < AGE_MAX then
        top[s].replay_age := top[s].replay_age + 1;
      endif;
    endif;
    top[s].fresh := HELD;
    sent[s] := false;
    delivered[s] := false;
  end;
end;

-- FRESH SEND
-- Between packets the egress takes a complete replay before a fresh packet.
function replay_ready(): boolean;
begin
  return exists s: slot_t do top[s].replay = READY endexists;
end;

ruleset s: slot_t do
  rule "send fresh packet"
    top[s].fresh = HELD & !replay_ready() & total(link) < IN_FLIGHT
  ==>
  begin
    top[s].fresh := NO_PACKET;
    sent[s] := true;
    send_copy(s, track[s].gen, 0);
  end;
end;

-- LINK PARTNER
ruleset s: slot_t; g: gen_t; a: boolean do
  rule "receiver takes copy and acknowledges"
    link[s][g][a] > 0 & total(acks) < IN_FLIGHT
  ==>
  begin
    if age(s, g, a) = 0 then
      delivered[s] := true;
    endif;
    link[s][g][a] := link[s][g][a] - 1;
    acks[s][g][a] := acks[s][g][a] + 1;
  end;

  rule "copy lost"
    link[s][g][a] > 0
  ==>
  begin
    link[s][g][a] := link[s][g][a] - 1;
  end;

  rule "acknowledgment lost"
    acks[s][g][a] > 0
  ==>
  begin
    acks[s][g][a] := acks[s][g][a] - 1;
  end;
end;

-- RELEASE, ONE LANE
ruleset s: slot_t; g: gen_t; a: boolean do
  rule "acknowledgment on one lane"
    acks[s][g][a] > 0
  ==>
  begin
    acks[s][g][a] := acks[s][g][a] - 1;
    if matches(s, g) then
      release(s, a);
    endif;
  end;
end;

-- RELEASE, TWO LANES IN ONE CYCLE
-- Both lanes are compared with the state before the cycle, and a slot matched by both
-- lanes is released once.
ruleset s1: slot_t; g1: gen_t; a1: boolean; s2: slot_t; g2: gen_t; a2: boolean do
  rule "acknowledgments on two lanes"
    acks[s1][g1][a1] > 0 & acks[s2][g2][a2] > 0 &
    (s1 != s2 | g1 != g2 | a1 != a2 | acks[s1][g1][a1] > 1)
  ==>
  var match1: boolean;
  var match2: boolean;
  begin
    match1 := matches(s1, g1);
    match2 := matches(s2, g2);
    acks[s1][g1][a1] := acks[s1][g1][a1] - 1;
    acks[s2][g2][a2] := acks[s2][g2][a2] - 1;
    if match1 then
      release(s1, a1);
    endif;
    if match2 & !(match1 & s1 = s2) then
      release(s2, a2);
    endif;
  end;
end;

-- TIMEOUT
ruleset s: slot_t do
  rule "timeout"
    track[s].armed
  ==>
  begin
    assert track[s].live "timeout of a free slot";
    assert sent[s] "timeout of a packet that was never sent";
    track[s].armed := false;
    track[s].tmo := true;
  end;
end;

-- REPLAY ISSUE
ruleset s: slot_t do
  rule "replay issue or drop"
    track[s].tmo & track[s].live & !track[s].pin
  ==>
  begin
    assert sent[s] "replay of a slot whose packet was not yet sent";
    if track[s].retries >= RETRY_LIMIT then
      free_slot(s);
    else
      assert top[s].replay = NO_REPLAY "replay request for a slot whose last replay is still held";
      track[s].retries := track[s].retries + 1;
      track[s].pin := true;
      track[s].tmo := false;
      top[s].replay := READING;
      top[s].replay_gen := track[s].gen;
      top[s].replay_age := 0;
    endif;
  end;
end;

-- REPLAY READS DONE
ruleset s: slot_t do
  rule "replay reads returned"
    top[s].replay = READING
  ==>
  begin
    assert track[s].pin "rpd for a slot that is not pinned";
    assert top[s].replay_age = 0 "replay read of a reused slot";
    top[s].replay := READY;
    track[s].pin := false;
    if track[s].rel_pend then
      free_slot(s);
    endif;
  end;
end;

-- REPLAY SEND
ruleset s: slot_t do
  rule "send replay copy"
    top[s].replay = READY & total(link) < IN_FLIGHT
  ==>
  var g: gen_t;
  var copy_age: age_t;
  begin
    g := top[s].replay_gen;
    copy_age := top[s].replay_age;
    top[s].replay := NO_REPLAY;
    undefine top[s].replay_gen;
    undefine top[s].replay_age;
    send_copy(s, g, copy_age);
  end;
end;

-- PROPERTIES
invariant "a live packet can still be acknowledged, replayed or dropped"
  forall s: slot_t do
    track[s].live ->
      (top[s].fresh = HELD | track[s].armed | track[s].tmo | track[s].pin |
       (top[s].replay = READY & top[s].replay_age = 0))
  endforall;

invariant "rel_pend only on a pinned live slot"
  forall s: slot_t do
    track[s].rel_pend -> (track[s].live & track[s].pin)
  endforall;

invariant "a free slot has no flags"
  forall s: slot_t do
    !track[s].live -> (!track[s].armed & !track[s].tmo & !track[s].pin)
  endforall;

liveness "every slot can be freed"
  forall s: slot_t do
    !track[s].live
  endforall;
