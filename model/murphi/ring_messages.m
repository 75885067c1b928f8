-- Spill ring protocol at message level
--
-- Three tags, a ring of four beats and chunks of one 1-beat section, one 2-beat
-- section or two 1-beat sections, so the ring holds exactly two largest chunks
-- (the ring rule) and a third one stalls. Write bursts are at most 2 beats and
-- split at the ring end. Left out to stay within five minutes: staging and the
-- lane pipelines (see the commit pipeline model), APB and the ring enable (the
-- ring is always enabled), AW handshakes (accepted when presented), the meshlet
-- waiting at ingress and the free buffer (a free is taken only when it can take
-- effect, which allows the same orders), R errors (they change only the beat
-- sent) and more than one core reset after power-up. An APB reset alone during a
-- quiesce is not modelled. The power-up start assumes the L2 fabric is in reset
-- whenever both block resets are low together.
--
-- The ghost array records what memory really holds: the owner of each beat,
-- whether its write has been answered, and which beats a refetch is reading.

const
  TAGS: 3;
  RING: 4;
  MAX_BURST: 2;
  CHUNKS: 2;
  BURSTS: 2;
  REQUESTS: 2;
  ORDER: 4;

  -- Rules under test: 1 as specified, 0 removed
  RULE_ADMIT_IDLE: 1;
  RULE_RETRY: 1;
  RULE_POWERUP_RESET: 1;
  RULE_HOLD_QUIESCE: 1;

type
  tag_t: scalarset(TAGS);
  beat_t: 0..RING-1;
  used_t: 0..RING;
  length_t: 1..RING;
  shape_t: 0..2;
  section_t: 0..1;

  tag_state_t: enum { IDLE, INFLIGHT, COMMITTED, FREED };
  beat_state_t: enum { B_FREE, B_PENDING, B_LIVE };
  axi_mode_t: enum { AXI_RUN, AXI_QUIESCE };

  chunk_t: record
    tag: tag_t;
    shape: shape_t;
    section: section_t;
    start: beat_t;
  end;

  pending_burst_t: record
    tag: tag_t;
    last: boolean;
    start: beat_t;
    length: length_t;
  end;

  burst_t: record
    start: beat_t;
    length: length_t;
    done: 0..MAX_BURST;
    empty: boolean;
  end;

  refetch_t: record
    tag: tag_t;
    start: beat_t;
    length: length_t;
    next: beat_t;
    left: 0..RING;
    waiting: 0..MAX_BURST;
  end;

  ghost_t: record
    state: beat_state_t;
    owner: tag_t;
  end;

var
  -- reset
  rst_low: boolean;
  reset_spent: boolean;
  core_reset: boolean;
  axi_mode: axi_mode_t;

  -- commit sequencer
  tag_state: array [tag_t] of tag_state_t;
  tag_error: array [tag_t] of boolean;
  offset_table: array [tag_t] of beat_t;
  length_table: array [tag_t] of length_t;
  order: array [0..ORDER-1] of tag_t;
  order_count: 0..ORDER;
  chunks: array [0..CHUNKS-1] of chunk_t;
  chunk_count: 0..CHUNKS;
  pending: array [0..BURSTS-1] of pending_burst_t;
  pending_count: 0..BURSTS;
  head: beat_t;
  tail: beat_t;
  used: used_t;

  -- AXI manager
  w_queue: array [0..BURSTS-1] of burst_t;
  w_count: 0..BURSTS;
  b_owed: 0..BURSTS;
  r_owed: 0..MAX_BURST;

  -- L2 fabric
  fabric_w: array [0..BURSTS-1] of burst_t;
  fabric_w_count: 0..BURSTS;
  fabric_b: array [0..BURSTS-1] of burst_t;
  fabric_b_count: 0..BURSTS;
  fabric_r: burst_t;
  fabric_r_valid: boolean;

  -- refetch
  requests: array [0..REQUESTS-1] of tag_t;
  request_count: 0..REQUESTS;
  refetch_valid: boolean;
  refetch: refetch_t;

  -- ghost
  ghost: array [beat_t] of ghost_t;
  reading: array [beat_t] of boolean;


-- Chunk shapes

function section_count(shape: shape_t): section_t;
begin
  if shape = 2 then return 1; else return 0; endif;
end;

function section_beats(shape: shape_t; section: section_t): length_t;
begin
  if shape = 1 then return 2; else return 1; endif;
end;

function chunk_beats(shape: shape_t): length_t;
begin
  if shape = 0 then return 1; else return 2; endif;
end;

function burst_count(start: beat_t; beats: length_t): 0..2;
begin
  if start + beats > RING then return 2; else return 1; endif;
end;

function in_window(beat: beat_t): boolean;
begin
  return (beat - tail + RING) % RING < used;
end;

function stalled(): boolean;
var
  beats: length_t;
begin
  if chunk_count = 0 then return false; endif;
  beats := section_beats(chunks[0].shape, chunks[0].section);
  return RING - used < beats;
end;

function tag_requested(tag: tag_t): boolean;
begin
  for i: 0..REQUESTS-1 do
    if i < request_count & requests[i] = tag then return true; endif;
  end;
  return refetch_valid & refetch.tag = tag;
end;


-- Core reset: everything but the AXI manager and the ghost

procedure clear_core();
begin
  for t: tag_t do
    tag_state[t] := IDLE;
    tag_error[t] := false;
  end;
  undefine offset_table;
  undefine length_table;
  undefine order;
  order_count := 0;
  undefine chunks;
  chunk_count := 0;
  undefine pending;
  pending_count := 0;
  head := 0;
  tail := 0;
  used := 0;
  undefine requests;
  request_count := 0;
  refetch_valid := false;
  undefine refetch;
  for b: beat_t do
    reading[b] := false;
    if ghost[b].state = B_LIVE then
      ghost[b].state := B_FREE;
      undefine ghost[b].owner;
    endif;
  end;
end;

procedure clear_axi();
begin
  undefine w_queue;
  w_count := 0;
  b_owed := 0;
  r_owed := 0;
end;


-- Power-up. With the rule, both resets low reset the AXI manager at once. Without
-- it, the manager starts a quiesce from whatever its counters hold.

ruleset w0: 0..1; b0: 0..1; r0: 0..1 do
startstate "power-up"
  rst_low := true;
  reset_spent := false;
  core_reset := true;
  for b: beat_t do
    ghost[b].state := B_FREE;
    undefine ghost[b].owner;
  end;
  clear_core();
  clear_axi();
  fabric_w_count := 0;
  undefine fabric_w;
  fabric_b_count := 0;
  undefine fabric_b;
  fabric_r_valid := false;
  undefine fabric_r;
  if RULE_POWERUP_RESET = 1 then
    axi_mode := AXI_RUN;
  else
    axi_mode := AXI_QUIESCE;
    if w0 = 1 then
      w_count := 1;
      w_queue[0].start := 0;
      w_queue[0].length := 1;
      w_queue[0].done := 0;
      w_queue[0].empty := false;
    endif;
    b_owed := b0;
    r_owed := r0;
  endif;
end;
end;


-- Resets

-- One core reset after power-up only, because a reset clears every state and
-- would otherwise hide any deadlock from the liveness check.

rule "rst_n falls"
  !rst_low & !reset_spent
==>
begin
  rst_low := true;
  reset_spent := true;
  core_reset := true;
  clear_core();
  axi_mode := AXI_QUIESCE;
end;

rule "rst_n rises"
  rst_low
==>
begin
  rst_low := false;
end;

rule "quiesce done, AXI manager reset"
  axi_mode = AXI_QUIESCE & w_count = 0 & b_owed = 0 & r_owed = 0
==>
begin
  clear_axi();
  axi_mode := AXI_RUN;
end;

rule "core leaves reset"
  core_reset & !rst_low & (axi_mode = AXI_RUN | RULE_HOLD_QUIESCE = 0)
==>
begin
  core_reset := false;
end;


-- Ingress and admission

ruleset t: tag_t; s: shape_t do
rule "admit"
  !core_reset & chunk_count < CHUNKS & order_count < ORDER
  & (tag_state[t] = IDLE | (RULE_ADMIT_IDLE = 0 & tag_state[t] = FREED))
==>
begin
  tag_state[t] := INFLIGHT;
  tag_error[t] := false;
  order[order_count] := t;
  order_count := order_count + 1;
  chunks[chunk_count].tag := t;
  chunks[chunk_count].shape := s;
  chunks[chunk_count].section := 0;
  undefine chunks[chunk_count].start;
  chunk_count := chunk_count + 1;
end;
end;


-- Section drain: a section goes out only when the ring has room for all of it

rule "drain section"
  !core_reset & chunk_count > 0 & !stalled()
  & pending_count + burst_count(head, section_beats(chunks[0].shape, chunks[0].section)) <= BURSTS
==>
var
  beats: length_t;
  length: length_t;
  last: boolean;
  remaining: 0..RING;
begin
  beats := section_beats(chunks[0].shape, chunks[0].section);
  last := chunks[0].section = section_count(chunks[0].shape);
  if chunks[0].section = 0 then chunks[0].start := head; endif;
  remaining := beats;
  while remaining > 0 do
    if RING - head < remaining then length := RING - head; else length := remaining; endif;
    for i := 0 to length - 1 do
      assert ghost[(head + i) % RING].state = B_FREE "write overwrites a live beat";
      assert !reading[(head + i) % RING] "write overwrites a beat under refetch";
      ghost[(head + i) % RING].state := B_PENDING;
      ghost[(head + i) % RING].owner := chunks[0].tag;
    end;
    pending[pending_count].tag := chunks[0].tag;
    pending[pending_count].last := last & remaining = length;
    if last & remaining = length then
      pending[pending_count].start := chunks[0].start;
      pending[pending_count].length := chunk_beats(chunks[0].shape);
    else
      undefine pending[pending_count].start;
      undefine pending[pending_count].length;
    endif;
    pending_count := pending_count + 1;
    w_queue[w_count].start := head;
    w_queue[w_count].length := length;
    w_queue[w_count].done := 0;
    w_queue[w_count].empty := false;
    w_count := w_count + 1;
    b_owed := b_owed + 1;
    fabric_w[fabric_w_count].start := head;
    fabric_w[fabric_w_count].length := length;
    fabric_w[fabric_w_count].done := 0;
    fabric_w[fabric_w_count].empty := false;
    fabric_w_count := fabric_w_count + 1;
    head := (head + length) % RING;
    used := used + length;
    remaining := remaining - length;
  end;

  if last then
    for i := 0 to CHUNKS - 2 do
      if i + 1 < chunk_count then chunks[i] := chunks[i + 1]; else undefine chunks[i]; endif;
    end;
    undefine chunks[CHUNKS - 1];
    chunk_count := chunk_count - 1;
  else
    chunks[0].section := chunks[0].section + 1;
  endif;
end;


-- W beats: zero strobes while the manager quiesces

rule "W beat"
  w_count > 0
==>
var
  zero: boolean;
begin
  zero := axi_mode = AXI_QUIESCE;
  assert fabric_w_count > 0 "W beat without an AW";
  fabric_w[0].done := fabric_w[0].done + 1;
  if zero then fabric_w[0].empty := true; endif;
  w_queue[0].done := w_queue[0].done + 1;

  if fabric_w[0].done = fabric_w[0].length then
    fabric_b[fabric_b_count] := fabric_w[0];
    fabric_b_count := fabric_b_count + 1;
    for i := 0 to BURSTS - 2 do
      if i + 1 < fabric_w_count then fabric_w[i] := fabric_w[i + 1]; else undefine fabric_w[i]; endif;
    end;
    undefine fabric_w[BURSTS - 1];
    fabric_w_count := fabric_w_count - 1;
  endif;

  if w_queue[0].done = w_queue[0].length then
    for i := 0 to BURSTS - 2 do
      if i + 1 < w_count then w_queue[i] := w_queue[i + 1]; else undefine w_queue[i]; endif;
    end;
    undefine w_queue[BURSTS - 1];
    w_count := w_count - 1;
  endif;
end;


-- B responses, in order, with or without error

ruleset response_error: boolean do
rule "B response"
  fabric_b_count > 0
==>
var
  burst: burst_t;
  forward: boolean;
  tag: tag_t;
begin
  burst := fabric_b[0];
  for i := 0 to BURSTS - 2 do
    if i + 1 < fabric_b_count then fabric_b[i] := fabric_b[i + 1]; else undefine fabric_b[i]; endif;
  end;
  undefine fabric_b[BURSTS - 1];
  fabric_b_count := fabric_b_count - 1;

  assert b_owed > 0 "B response that the manager does not expect";
  b_owed := b_owed - 1;
  forward := axi_mode = AXI_RUN & !core_reset;

  for i := 0 to burst.length - 1 do
    if forward & !burst.empty then
      ghost[(burst.start + i) % RING].state := B_LIVE;
    else
      ghost[(burst.start + i) % RING].state := B_FREE;
      undefine ghost[(burst.start + i) % RING].owner;
    endif;
  end;

  if forward then
    assert pending_count > 0 "B response with no burst pending";
    tag := pending[0].tag;
    if response_error then tag_error[tag] := true; endif;

    -- Chunk commit
    if pending[0].last then
      assert tag_state[tag] = INFLIGHT "commit of a chunk that is not in flight";
      for i := 0 to ORDER - 1 do
        if i < order_count then
          if order[i] = tag & tag_state[tag] = INFLIGHT then
            for j := 0 to ORDER - 1 do
              if j < i then
                assert tag_state[order[j]] != INFLIGHT "chunks commit out of admission order";
              endif;
            end;
          endif;
        endif;
      end;
      tag_state[tag] := COMMITTED;
      offset_table[tag] := pending[0].start;
      length_table[tag] := pending[0].length;
    endif;

    for i := 0 to BURSTS - 2 do
      if i + 1 < pending_count then pending[i] := pending[i + 1]; else undefine pending[i]; endif;
    end;
    undefine pending[BURSTS - 1];
    pending_count := pending_count - 1;
  endif;
end;
end;


-- Tail reclaim over freed chunks, oldest first

rule "reclaim"
  !core_reset & order_count > 0 & tag_state[order[0]] = FREED
==>
var
  tag: tag_t;
begin
  tag := order[0];
  assert tail = offset_table[tag] "tail is not at the start of the oldest chunk";
  tail := (tail + length_table[tag]) % RING;
  used := used - length_table[tag];
  tag_state[tag] := IDLE;
  tag_error[tag] := false;
  undefine offset_table[tag];
  undefine length_table[tag];
  for i := 0 to ORDER - 2 do
    if i + 1 < order_count then order[i] := order[i + 1]; else undefine order[i]; endif;
  end;
  undefine order[ORDER - 1];
  order_count := order_count - 1;
end;


-- Refetch requests and frees from the rasterizer

ruleset t: tag_t do
rule "refetch request"
  !core_reset & request_count < REQUESTS
==>
begin
  requests[request_count] := t;
  request_count := request_count + 1;
end;

rule "free"
  !core_reset & !tag_requested(t)
==>
begin
  if tag_state[t] = COMMITTED then
    tag_state[t] := FREED;
    for b: beat_t do
      if ghost[b].state = B_LIVE then
        if ghost[b].owner = t then
          ghost[b].state := B_FREE;
          undefine ghost[b].owner;
        endif;
      endif;
    end;
  endif;
end;
end;

procedure pop_request();
begin
  for i := 0 to REQUESTS - 2 do
    if i + 1 < request_count then requests[i] := requests[i + 1]; else undefine requests[i]; endif;
  end;
  undefine requests[REQUESTS - 1];
  request_count := request_count - 1;
end;

rule "refetch starts"
  !core_reset & !refetch_valid & request_count > 0
  & tag_state[requests[0]] = COMMITTED & !tag_error[requests[0]]
==>
var
  tag: tag_t;
begin
  tag := requests[0];
  refetch_valid := true;
  refetch.tag := tag;
  refetch.start := offset_table[tag];
  refetch.length := length_table[tag];
  refetch.next := offset_table[tag];
  refetch.left := length_table[tag];
  refetch.waiting := 0;
  for i := 0 to RING - 1 do
    if i < length_table[tag] then
      reading[(offset_table[tag] + i) % RING] := true;
    endif;
  end;
  pop_request();
end;

rule "refetch error beat"
  !core_reset & !refetch_valid & request_count > 0
  & (tag_state[requests[0]] = IDLE | tag_state[requests[0]] = FREED
     | (tag_state[requests[0]] = COMMITTED & tag_error[requests[0]]))
==>
begin
  pop_request();
end;

rule "refetch retry beat"
  RULE_RETRY = 1 & !core_reset & !refetch_valid & request_count > 0
  & tag_state[requests[0]] = INFLIGHT & stalled()
==>
begin
  pop_request();
end;

rule "refetch AR"
  !core_reset & refetch_valid & refetch.left > 0 & !fabric_r_valid & r_owed = 0
==>
var
  length: length_t;
begin
  if refetch.left > MAX_BURST then length := MAX_BURST; else length := refetch.left; endif;
  if RING - refetch.next < length then length := RING - refetch.next; endif;
  for i := 0 to length - 1 do
    assert ghost[(refetch.next + i) % RING].state = B_LIVE "refetch reads a beat before its B";
    assert ghost[(refetch.next + i) % RING].owner = refetch.tag "refetch reads another chunk";
  end;
  fabric_r.start := refetch.next;
  fabric_r.length := length;
  fabric_r.done := 0;
  fabric_r.empty := false;
  fabric_r_valid := true;
  r_owed := length;
  refetch.waiting := length;
  refetch.next := (refetch.next + length) % RING;
  refetch.left := refetch.left - length;
end;

rule "R beat"
  fabric_r_valid
==>
begin
  assert r_owed > 0 "R beat that the manager does not expect";
  r_owed := r_owed - 1;
  fabric_r.done := fabric_r.done + 1;
  if fabric_r.done = fabric_r.length then
    fabric_r_valid := false;
    undefine fabric_r;
  endif;
  if axi_mode = AXI_RUN & !core_reset then
    assert refetch_valid & refetch.waiting > 0 "R beat with no refetch waiting";
    refetch.waiting := refetch.waiting - 1;
  endif;
end;

rule "refetch ends"
  !core_reset & refetch_valid & refetch.left = 0 & refetch.waiting = 0
==>
begin
  for b: beat_t do
    reading[b] := false;
  end;
  refetch_valid := false;
  undefine refetch;
end;


-- Ownership

invariant "every live beat lies between tail and head"
  core_reset | forall b: beat_t do ghost[b].state = B_FREE | in_window(b) endforall;

-- Deadlock

liveness "refetches are answered and the ring drains"
  !core_reset & request_count = 0 & !refetch_valid
  & used = 0 & order_count = 0 & chunk_count = 0 & pending_count = 0;
