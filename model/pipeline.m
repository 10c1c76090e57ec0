-- SIZES
const
  SLOTS: 2;
  RETRY_LIMIT: 1;
  BUCKETS: 4;            -- wheel buckets

  -- Buckets are numbered from the current one, which is always 0: at each tick the
  -- wheel and every stored bucket number move down by one.
  CURRENT: 0;
  TICK: 4;               -- cycles per tick, the minimum
  READS_MAX: 2;          -- replays read and not yet sent (24 in the design)
  HELD_MAX: 2;           -- packets taken at the ingress and not yet on the link
  QUEUE_DEPTH: 3;        -- metadata write queue
  BOUND: 3;              -- ordering bound of acknowledgments, in allocations

  -- Traffic of other slots: their metadata writes, replay reads and link cycles
  FOREIGN: true;

  -- The timeout setting may change once, between any two cycles.
  TIMEOUT_CHANGES: true;

  -- true: an insertion takes the target bucket stored with the insertion register.
  -- false: it takes the current bucket plus the live timeout setting.
  STORED_TARGET: true;

  -- true: a replay read takes the youngest queued metadata write of its slot.
  -- false: it reads the SRAM only.
  FORWARD_QUEUED: true;

type
  slot_t: 0..SLOTS-1;
  -- Generations are held as ages: the allocations of a slot since a packet was given
  -- it. Under the ordering bound an acknowledgment's generation equals the slot's
  -- exactly when its age is 0, so the 2-bit counter itself is not stored.
  age_t: 0..3;            -- 3 stands for three or more
  due_age_t: 0..BOUND-1;
  bucket_t: 0..BUCKETS-1;
  phase_t: 0..TICK-1;
  timeout_t: 2..3;
  retry_t: 0..RETRY_LIMIT;
  reads_t: 0..READS_MAX;
  held_t: 0..HELD_MAX;
  depth_t: 0..QUEUE_DEPTH;
  map_t: array [slot_t] of boolean;

  -- Acknowledgment lane: 0 is idle, 1 + BOUND * slot + age otherwise. The model has
  -- one lane; two lanes in one cycle are covered by the message model.
  lane_t: 0..SLOTS * BOUND;

  -- Writer of a metadata write: a slot of the model, or another slot (FOREIGN).
  writer_t: 0..SLOTS;

  entry_t: record
    writer: writer_t;
    tag: age_t;
  end;

  -- Inputs from the top in one cycle
  md_in_t: enum { MD_NONE, MD_SLOT0, MD_SLOT1, MD_FOREIGN };
  link_t: enum { LINK_IDLE, FRESH0, FRESH1, REPLAY0, REPLAY1, FOREIGN_REPLAY, FOREIGN_FRESH };
  rpd_t: enum { RPD_NONE, RPD0, RPD1 };

  slot_state_t: record
    live: boolean;
    armed: boolean;
    arm_bucket: bucket_t;
    tmo: boolean;
    pin: boolean;
    rel_pend: boolean;
    retries: retry_t;
  end;

  fresh_t: enum { NO_PACKET, OFFERED, HELD };
  replay_t: enum { NO_REPLAY, READING, READY };

  top_slot_t: record
    fresh: fresh_t;
    replay: replay_t;
    replay_age: due_age_t;
  end;

var
  -- TRACKER TABLES
  slot: array [slot_t] of slot_state_t;
  next_alloc: slot_t;

  -- WHEEL
  wheel: array [bucket_t] of map_t;
  phase: phase_t;
  timeout: timeout_t;
  insert_map: map_t;
  insert_target: bucket_t;
  flush_map: map_t;
  flush_target: bucket_t;
  read_map: map_t;

  -- METADATA
  meta: array [slot_t] of age_t;
  queue: array [depth_t] of entry_t;
  queued: depth_t;

  -- TOP AND LINK PARTNER
  cf_timeout: timeout_t;
  cf_changed: boolean;
  lane_set: boolean;
  lane: lane_t;
  top: array [slot_t] of top_slot_t;
  foreign_reads: reads_t;
  foreign_held: held_t;
  ack_due: array [slot_t] of array [due_age_t] of boolean;

  -- OBSERVERS
  sent: array [slot_t] of boolean;

-- HELPERS
function lane_slot(l: lane_t): slot_t;
begin
  return (l - 1) / BOUND;
end;

function lane_age(l: lane_t): due_age_t;
begin
  return (l - 1) % BOUND;
end;

function reads_pending(): 0..READS_MAX + SLOTS;
var n: 0..READS_MAX + SLOTS;
begin
  n := foreign_reads;
  for s: slot_t do
    if top[s].replay != NO_REPLAY then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function held(): 0..HELD_MAX + SLOTS;
var n: 0..HELD_MAX + SLOTS;
begin
  n := foreign_held;
  for s: slot_t do
    if top[s].fresh = HELD then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- An allocation of s now would let an acknowledgment or a replay copy exceed the bound.
function bound_reached(s: slot_t): boolean;
begin
  if ack_due[s][BOUND - 1] then
    return true;
  endif;
  if top[s].replay != NO_REPLAY then
    if top[s].replay_age >= BOUND - 1 then
      return true;
    endif;
  endif;
  return false;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do !slot[s].live endexists;
end;

function next_free(): slot_t;
begin
  if !slot[next_alloc].live then
    return next_alloc;
  endif;
  return (next_alloc + 1) % SLOTS;
end;

-- Metadata that a replay read of s returns.
function read_meta(s: slot_t): age_t;
var m: age_t;
begin
  m := meta[s];
  if FORWARD_QUEUED then
    for i: depth_t do
      if i < queued then
        if queue[i].writer = s then
          m := queue[i].tag;
        endif;
      endif;
    endfor;
  endif;
  return m;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].live := false;
  slot[s].armed := false;
  undefine slot[s].arm_bucket;
  slot[s].tmo := false;
  slot[s].pin := false;
  slot[s].rel_pend := false;
  undefine slot[s].retries;
end;

procedure disarm(s: slot_t);
begin
  slot[s].armed := false;
  undefine slot[s].arm_bucket;
end;

startstate "reset"
begin
  for s: slot_t do
    clear_slot(s);
    meta[s] := 3;
    top[s].fresh := NO_PACKET;
    top[s].replay := NO_REPLAY;
    undefine top[s].replay_age;
    sent[s] := false;
    insert_map[s] := false;
    flush_map[s] := false;
    for a: due_age_t do
      ack_due[s][a] := false;
    endfor;
    for b: bucket_t do
      wheel[b][s] := false;
    endfor;
  endfor;
  undefine read_map;
  next_alloc := 0;
  phase := 0;
  timeout := 2;
  cf_timeout := 2;
  cf_changed := false;
  lane_set := false;
  undefine lane;
  insert_target := 2;
  undefine flush_target;
  undefine queue;
  queued := 0;
  foreign_reads := 0;
  foreign_held := 0;
end;

-- ENVIRONMENT BETWEEN EDGES
rule "configuration changes the timeout"
  TIMEOUT_CHANGES & !cf_changed & !lane_set
==>
begin
  cf_timeout := 3;
  cf_changed := true;
end;

ruleset s: slot_t; a: due_age_t do
  rule "no more acknowledgments of this packet will come"
    !lane_set & ack_due[s][a]
  ==>
  begin
    ack_due[s][a] := false;
  end;
end;

-- ACKNOWLEDGMENT LANE OF THE NEXT CYCLE
ruleset l: lane_t do
  rule "acknowledgment lane"
    !lane_set &
    (l = 0 | ack_due[lane_slot(l)][lane_age(l)]) &
    (!free_slot_exists() | !bound_reached(next_free()))
  ==>
  begin
    lane_set := true;
    lane := l;
  end;
end;

-- ONE CYCLE
ruleset md_in: md_in_t; link: link_t; rpd: rpd_t; foreign_issue: boolean do
  rule "clock"
    lane_set &
    (SLOTS > 1 | (md_in != MD_SLOT1 & link != FRESH1 & link != REPLAY1 & rpd != RPD1)) &

    -- TOP MAY SEND THESE
    (FOREIGN | (md_in != MD_FOREIGN & !foreign_issue)) &
    (md_in = MD_NONE |
     (held() < HELD_MAX &
      (md_in = MD_FOREIGN |
       (md_in = MD_SLOT0 & top[0].fresh = OFFERED) |
       (md_in = MD_SLOT1 & top[1].fresh = OFFERED)))) &
    (link != FRESH0 | top[0].fresh = HELD) &
    (link != FRESH1 | top[1].fresh = HELD) &
    ((link != FRESH0 & link != FRESH1 & link != FOREIGN_FRESH) |
     !exists s: slot_t do top[s].replay = READY endexists) &
    (link != REPLAY0 | top[0].replay = READY) &
    (link != REPLAY1 | top[1].replay = READY) &
    (link != FOREIGN_REPLAY | foreign_reads > 0) &
    (link != FOREIGN_FRESH | foreign_held > 0) &
    (rpd != RPD0 | top[0].replay = READING) &
    (rpd != RPD1 | top[1].replay = READING) &
    (!foreign_issue | reads_pending() < READS_MAX)
  ==>
  var old: array [slot_t] of slot_state_t;
  var matched: map_t;
  var release: map_t;
  var fire: map_t;
  var issue_slot: slot_t;
  var issue: boolean;
  var read: boolean;
  var sn_slot: slot_t;
  var sn_age: due_age_t;
  var sn_valid: boolean;
  var alloc: slot_t;
  var entry: entry_t;
  var next_wheel_top: map_t;
  begin
    old := slot;

    -- RELEASE PORTS
    for s: slot_t do
      matched[s] := false;
    endfor;
    if lane != 0 then
      if old[lane_slot(lane)].live & lane_age(lane) = 0 then
        matched[lane_slot(lane)] := true;
      endif;
    endif;
    for s: slot_t do
      release[s] := (matched[s] | old[s].rel_pend) & !old[s].pin;
      if matched[s] then
        assert top[s].fresh = NO_PACKET "acknowledgment of a packet that has not left";
      endif;
    endfor;

    -- WHEEL COMPARE, PHASE 1
    for s: slot_t do
      fire[s] := false;
      if phase = 1 then
        fire[s] := read_map[s] & old[s].armed & old[s].arm_bucket = CURRENT & !matched[s];
      endif;
    endfor;

    -- REPLAY ISSUE
    issue := false;
    read := false;
    undefine issue_slot;
    if reads_pending() < READS_MAX then
      if foreign_issue then
        read := true;
        foreign_reads := foreign_reads + 1;
      else
        for s: slot_t do
          if !issue & old[s].tmo & old[s].live & !old[s].pin then
            issue := true;
            issue_slot := s;
          endif;
        endfor;
      endif;
    endif;
    if issue then
      if matched[issue_slot] | release[issue_slot] then
        -- The release wins and the issue is dropped for this cycle.
        issue := false;
      elsif old[issue_slot].retries >= RETRY_LIMIT then
        assert sent[issue_slot] "drop of a packet that was never sent";
        release[issue_slot] := true;
        issue := false;
      else
        assert sent[issue_slot] "replay of a slot whose packet was not yet sent";
        assert read_meta(issue_slot) = 0 "replay carries the metadata of an earlier packet";
        assert top[issue_slot].replay = NO_REPLAY "replay request for a slot with a replay held";
        read := true;
      endif;
    endif;

    -- METADATA WRITE QUEUE
    if !read & queued > 0 then
      if queue[0].writer != SLOTS then
        meta[queue[0].writer] := queue[0].tag;
      endif;
      for i: depth_t do
        if i < queued - 1 then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      undefine queue[queued - 1];
      queued := queued - 1;
    endif;
    if md_in != MD_NONE then
      assert queued < QUEUE_DEPTH "metadata write queue overflows";
      if md_in = MD_FOREIGN then
        entry.writer := SLOTS;
        entry.tag := 0;
        foreign_held := foreign_held + 1;
      elsif md_in = MD_SLOT0 then
        entry.writer := 0;
        entry.tag := 0;
        top[0].fresh := HELD;
      else
        entry.writer := 1;
        entry.tag := 0;
        top[1].fresh := HELD;
      endif;
      queue[queued] := entry;
      queued := queued + 1;
    endif;

    -- LINK, SN AND RPD
    sn_valid := false;
    undefine sn_slot;
    undefine sn_age;
    switch link
    case FRESH0, FRESH1:
      sn_slot := (link = FRESH0) ? 0 : 1;
      sn_age := 0;
      sn_valid := true;
      top[sn_slot].fresh := NO_PACKET;
      sent[sn_slot] := true;
      ack_due[sn_slot][sn_age] := true;
    case REPLAY0, REPLAY1:
      sn_slot := (link = REPLAY0) ? 0 : 1;
      sn_age := top[sn_slot].replay_age;
      sn_valid := true;
      top[sn_slot].replay := NO_REPLAY;
      undefine top[sn_slot].replay_age;
      ack_due[sn_slot][sn_age] := true;
      if sn_age = 0 then
        sent[sn_slot] := true;
      endif;
    case FOREIGN_REPLAY:
      foreign_reads := foreign_reads - 1;
    case FOREIGN_FRESH:
      foreign_held := foreign_held - 1;
    endswitch;

    if rpd != RPD_NONE then
      assert old[(rpd = RPD0) ? 0 : 1].pin "rpd for a slot that is not pinned";
      top[(rpd = RPD0) ? 0 : 1].replay := READY;
      slot[(rpd = RPD0) ? 0 : 1].pin := false;
    endif;

    -- TABLE UPDATES
    for s: slot_t do
      if fire[s] then
        assert sent[s] "timeout of a packet that was never sent";
        disarm(s);
        slot[s].tmo := true;
      endif;
    endfor;
    if issue then
      slot[issue_slot].retries := old[issue_slot].retries + 1;
      slot[issue_slot].pin := true;
      slot[issue_slot].tmo := false;
      top[issue_slot].replay := READING;
      top[issue_slot].replay_age := 0;
    endif;
    if sn_valid then
      if old[sn_slot].live & sn_age = 0 & !old[sn_slot].rel_pend & !matched[sn_slot] then
        slot[sn_slot].armed := true;
        if STORED_TARGET then
          slot[sn_slot].arm_bucket := insert_target;
        else
          slot[sn_slot].arm_bucket := (CURRENT + cf_timeout) % BUCKETS;
        endif;
        insert_map[sn_slot] := true;
      endif;
    endif;
    for s: slot_t do
      if matched[s] & old[s].pin then
        slot[s].rel_pend := true;
        disarm(s);
        slot[s].tmo := false;
      endif;
      if release[s] then
        assert !old[s].pin "release of a pinned slot";
        clear_slot(s);
      endif;
    endfor;

    -- ALLOCATION
    -- The allocator sees the live bitmap of the last edge, so a slot released in this
    -- cycle can be taken from the next one.
    if exists s: slot_t do !old[s].live endexists then
      if !old[next_alloc].live then
        alloc := next_alloc;
      else
        alloc := (next_alloc + 1) % SLOTS;
      endif;
      assert top[alloc].fresh = NO_PACKET "slot offered while the top holds a packet in it";
      slot[alloc].live := true;

      -- The new generation makes everything that names the slot one allocation older.
      for a := BOUND - 1 to 1 by -1 do
        ack_due[alloc][a] := ack_due[alloc][a - 1];
      endfor;
      ack_due[alloc][0] := false;
      if top[alloc].replay != NO_REPLAY then
        top[alloc].replay_age := top[alloc].replay_age + 1;
      endif;
      if meta[alloc] < 3 then
        meta[alloc] := meta[alloc] + 1;
      endif;
      for i: depth_t do
        if i < queued then
          if queue[i].writer = alloc & queue[i].tag < 3 then
            queue[i].tag := queue[i].tag + 1;
          endif;
        endif;
      endfor;
      slot[alloc].retries := 0;
      top[alloc].fresh := OFFERED;
      sent[alloc] := false;
      next_alloc := (alloc + 1) % SLOTS;
    endif;

    lane_set := false;
    undefine lane;

    -- WHEEL ACCESSES
    switch phase
    case 0:
      read_map := wheel[CURRENT];
    case 1:
      for s: slot_t do
        wheel[CURRENT][s] := false;
      endfor;
      undefine read_map;
    case 2:
      if exists s: slot_t do flush_map[s] endexists then
        read_map := wheel[flush_target];
      endif;
    case 3:
      if exists s: slot_t do flush_map[s] endexists then
        for s: slot_t do
          wheel[flush_target][s] := read_map[s] | flush_map[s];
        endfor;
      endif;
      undefine read_map;
    endswitch;

    -- TICK BOUNDARY
    next_wheel_top := wheel[CURRENT];
    if phase = TICK - 1 then
      phase := 0;
      for b := 0 to BUCKETS - 2 do
        wheel[b] := wheel[b + 1];
      endfor;
      wheel[BUCKETS - 1] := next_wheel_top;
      for s: slot_t do
        if slot[s].armed then
          slot[s].arm_bucket := (slot[s].arm_bucket + BUCKETS - 1) % BUCKETS;
        endif;
      endfor;
      timeout := cf_timeout;
      flush_map := insert_map;
      if exists s: slot_t do insert_map[s] endexists then
        flush_target := (insert_target + BUCKETS - 1) % BUCKETS;
      else
        undefine flush_target;
      endif;
      for s: slot_t do
        insert_map[s] := false;
      endfor;
      insert_target := (CURRENT + timeout) % BUCKETS;
    else
      phase := phase + 1;
    endif;
  end;
end;

-- PROPERTIES
invariant "no slot offered or held while another owner has it"
  forall s: slot_t do
    (top[s].fresh != NO_PACKET -> slot[s].live) &
    (!slot[s].live -> (!slot[s].armed & !slot[s].tmo & !slot[s].pin & !slot[s].rel_pend))
  endforall;

invariant "an armed slot has its bit on the way to its bucket"
  forall s: slot_t do
    slot[s].armed ->
      (wheel[slot[s].arm_bucket][s] |
       (insert_map[s] & insert_target = slot[s].arm_bucket) |
       (flush_map[s] & flush_target = slot[s].arm_bucket))
  endforall;

invariant "an armed slot is never behind the current bucket"
  forall s: slot_t do
    slot[s].armed -> !(slot[s].arm_bucket = CURRENT & phase >= 2)
  endforall;

invariant "a live packet can still be acknowledged, replayed or dropped"
  forall s: slot_t do
    slot[s].live ->
      (top[s].fresh != NO_PACKET | slot[s].armed | slot[s].tmo | slot[s].pin |
       (top[s].replay = READY & top[s].replay_age = 0))
  endforall;

liveness "every slot can be freed"
  forall s: slot_t do
    !slot[s].live
  endforall;
