-- Commit pipeline, cycle by cycle
--
-- One rule is one clock edge, and its parameters are that cycle's inputs. The
-- model has two tags, two lanes of one word per section, two staging words per
-- lane, chunks of one or two sections of one beat each and the fixed four-cycle
-- drain latency. Ring space and bank conflicts are inputs (the ring arithmetic is
-- in the message model), AXI answers in order, and B errors, the W FIFO credits,
-- APB and resets are left out. A ghost generation bit per tag tells the chunks of
-- one tag apart.

const
  TAGS: 2;
  LANES: 2;
  SLOTS: 2;
  SECTIONS: 2;
  LATENCY: 4;
  BURSTS: 3;
  ORDER: 3;

  -- Rules under test: 1 as specified, 0 removed
  RULE_SAME_TAG_HOLD: 1;
  RULE_CLOSE_AFTER_GRANT: 1;
  RULE_ADMIT_IDLE: 1;

type
  tag_t: 0..TAGS-1;
  input_tag_t: 0..TAGS;
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  tag_state_t: enum { IDLE, INFLIGHT, COMMITTED, FREED };

  section_entry_t: record
    tag: tag_t;
    last: boolean;
  end;

  order_entry_t: record
    tag: tag_t;
    generation: boolean;
  end;

var
  -- ingress
  waiting: boolean;
  waiting_tag: tag_t;
  waiting_sections: 1..SECTIONS;
  sending: boolean;
  sending_tag: tag_t;
  sending_left: 1..SECTIONS;
  mark_valid: boolean;
  mark_tag: tag_t;

  -- lanes and staging
  fifo_valid: array [lane_t] of boolean;
  close_pending: array [lane_t] of boolean;
  written: array [lane_t] of array [slot_t] of boolean;
  write_slot: array [lane_t] of slot_t;
  read_slot: array [lane_t] of slot_t;
  release_slot: array [lane_t] of slot_t;
  held: array [lane_t] of 0..SLOTS;

  -- commit sequencer
  sections: array [0..SECTIONS-1] of section_entry_t;
  section_count: 0..SECTIONS;
  closes: array [lane_t] of 0..SECTIONS;
  drain: array [1..LATENCY] of boolean;
  bursts: array [0..BURSTS-1] of section_entry_t;
  burst_count: 0..BURSTS;
  b_owed: 0..BURSTS;
  tag_state: array [tag_t] of tag_state_t;
  order: array [0..ORDER-1] of order_entry_t;
  order_count: 0..ORDER;

  -- tables (one port each, written at commit)
  table_generation: array [tag_t] of boolean;
  reclaim_read: boolean;
  refetch_read: boolean;
  refetch_tag: tag_t;

  -- ghost
  generation: array [tag_t] of boolean;
  live: array [tag_t] of boolean;


startstate "reset"
begin
  waiting := false;
  undefine waiting_tag;
  undefine waiting_sections;
  sending := false;
  undefine sending_tag;
  undefine sending_left;
  mark_valid := false;
  undefine mark_tag;
  for l: lane_t do
    fifo_valid[l] := false;
    close_pending[l] := false;
    for s: slot_t do written[l][s] := false; end;
    write_slot[l] := 0;
    read_slot[l] := 0;
    release_slot[l] := 0;
    held[l] := 0;
    closes[l] := 0;
  end;
  undefine sections;
  section_count := 0;
  for d: 1..LATENCY do drain[d] := false; end;
  undefine bursts;
  burst_count := 0;
  b_owed := 0;
  for t: tag_t do
    tag_state[t] := IDLE;
    generation[t] := false;
    live[t] := false;
  end;
  undefine table_generation;
  undefine order;
  order_count := 0;
  reclaim_read := false;
  refetch_read := false;
  undefine refetch_tag;
end;


-- Inputs of a cycle: a meshlet offered at ingress (none, or a tag with one or two
-- sections), the drain's luck (no ring space, room, or room with a bank conflict
-- against lane 0), a B response, and a rasterizer refetch or free.

ruleset offer: 0..2*TAGS; drain_input: 0..2; b_return: boolean; rasterizer: 0..2*TAGS do
rule "clock"
  rasterizer = 0 | rasterizer > TAGS | !refetch_read
==>
var
  arrive: input_tag_t;
  count: 1..SECTIONS;
  space: boolean;
  conflict: boolean;
  request: input_tag_t;
  free: input_tag_t;
  admit: boolean;
  send: boolean;
  drain_now: boolean;
  grant: array [lane_t] of boolean;
  close_now: array [lane_t] of boolean;
  b_now: boolean;
  head: section_entry_t;
  done: section_entry_t;
  commit_write: boolean;
  reclaim_start: boolean;
  reclaim_done: boolean;
  refetch_start: boolean;
  refetch_done: boolean;
begin
  -- Cycle decisions from the flops of this cycle
  arrive := TAGS;
  count := 1;
  if offer > 0 then
    arrive := (offer - 1) % TAGS;
    count := (offer - 1) / TAGS + 1;
  endif;
  space := drain_input > 0;
  conflict := drain_input = 2;
  request := TAGS;
  free := TAGS;
  if rasterizer > 0 & rasterizer <= TAGS then request := rasterizer - 1; endif;
  if rasterizer > TAGS then free := rasterizer - TAGS - 1; endif;

  -- One section a cycle from ingress to the lane FIFOs and the section queue
  send := sending & section_count < SECTIONS;
  for l: lane_t do
    if fifo_valid[l] then send := false; endif;
  end;

  -- Admission: tag IDLE, and not the tag whose INFLIGHT mark is still on its way.
  -- The next meshlet is admitted while the last section of the one before is sent.
  admit := waiting & (!sending | (send & sending_left = 1))
           & (tag_state[waiting_tag] = IDLE
              | (RULE_ADMIT_IDLE = 0 & tag_state[waiting_tag] = FREED))
           & !(RULE_SAME_TAG_HOLD = 1 & mark_valid & mark_tag = waiting_tag)
           & order_count < ORDER;

  -- Drain of the head section once every lane has closed it
  drain_now := section_count > 0 & space & burst_count < BURSTS;
  for l: lane_t do
    if closes[l] = 0 then drain_now := false; endif;
  end;

  -- Lane writes: reads win the bank, and a lane stalls at full staging
  for l: lane_t do
    grant[l] := fifo_valid[l] & held[l] < SLOTS & !(l = 0 & conflict & drain_now);
  end;

  for l: lane_t do
    if RULE_CLOSE_AFTER_GRANT = 1 then
      close_now[l] := close_pending[l];
    else
      close_now[l] := send;
    endif;
  end;

  b_now := b_return & b_owed > 0;
  commit_write := false;
  if b_now then
    done := bursts[0];
    commit_write := done.last;
  else
    undefine done;
  endif;

  -- Table port: the commit write first, then the tail, then refetch
  reclaim_done := reclaim_read;
  refetch_done := refetch_read;
  reclaim_start := !commit_write & !reclaim_read & order_count > 0;
  if reclaim_start then
    reclaim_start := tag_state[order[0].tag] = FREED;
  endif;
  refetch_start := !commit_write & !reclaim_start & request < TAGS;
  if refetch_start then
    refetch_start := tag_state[request] = COMMITTED;
  endif;

  -- Clock edge

  -- Table reads that complete
  if reclaim_done then
    assert table_generation[order[0].tag] = order[0].generation
      "tail reads the length of another chunk";
    tag_state[order[0].tag] := IDLE;
    for i := 0 to ORDER - 2 do
      if i + 1 < order_count then order[i] := order[i + 1]; else undefine order[i]; endif;
    end;
    undefine order[ORDER - 1];
    order_count := order_count - 1;
    reclaim_read := false;
  endif;
  if refetch_done then
    assert tag_state[refetch_tag] != IDLE & table_generation[refetch_tag] = generation[refetch_tag]
      "refetch reads the table entry of another chunk";
    refetch_read := false;
    undefine refetch_tag;
  endif;
  if reclaim_start then
    reclaim_read := true;
  endif;
  if refetch_start then
    refetch_read := true;
    refetch_tag := request;
  endif;

  -- Frees, held off while a refetch of the tag reads the table
  if free < TAGS then
    if tag_state[free] = COMMITTED & !(refetch_read & refetch_tag = free) then
      tag_state[free] := FREED;
      live[free] := false;
    endif;
  endif;

  -- B response: release the section's words, commit on the last burst of a chunk
  if b_now then
    b_owed := b_owed - 1;
    for i := 0 to BURSTS - 2 do
      if i + 1 < burst_count then bursts[i] := bursts[i + 1]; else undefine bursts[i]; endif;
    end;
    undefine bursts[BURSTS - 1];
    burst_count := burst_count - 1;
    for l: lane_t do
      assert written[l][release_slot[l]] "release of a word that was never written";
      written[l][release_slot[l]] := false;
      release_slot[l] := (release_slot[l] + 1) % SLOTS;
      held[l] := held[l] - 1;
    end;
    if done.last then
      assert tag_state[done.tag] = INFLIGHT "commit of a chunk that is not in flight";
      for i := 0 to ORDER - 1 do
        if i < order_count then
          if order[i].tag = done.tag & order[i].generation = generation[done.tag] then
            for j := 0 to ORDER - 1 do
              if j < i then
                assert tag_state[order[j].tag] != INFLIGHT "chunks commit out of admission order";
              endif;
            end;
          endif;
        endif;
      end;
      tag_state[done.tag] := COMMITTED;
      table_generation[done.tag] := generation[done.tag];
    endif;
  endif;

  -- W beat leaves the write-data register, B comes later
  if drain[LATENCY] then
    b_owed := b_owed + 1;
  endif;
  for d := LATENCY to 2 by -1 do
    drain[d] := drain[d - 1];
  end;
  drain[1] := drain_now;

  -- Drain read of the head section, AW issued with it
  if drain_now then
    head := sections[0];
    for l: lane_t do
      assert written[l][read_slot[l]] "drain reads a word before its write";
      read_slot[l] := (read_slot[l] + 1) % SLOTS;
      closes[l] := closes[l] - 1;
    end;
    for i := 0 to SECTIONS - 2 do
      if i + 1 < section_count then sections[i] := sections[i + 1]; else undefine sections[i]; endif;
    end;
    undefine sections[SECTIONS - 1];
    section_count := section_count - 1;
    bursts[burst_count] := head;
    burst_count := burst_count + 1;
  endif;

  -- Lane writes and closes
  for l: lane_t do
    if grant[l] then
      assert !written[l][write_slot[l]] "lane write overwrites a word that is still held";
      written[l][write_slot[l]] := true;
      write_slot[l] := (write_slot[l] + 1) % SLOTS;
      held[l] := held[l] + 1;
      fifo_valid[l] := false;
    endif;
    if close_now[l] then
      closes[l] := closes[l] + 1;
    endif;
    close_pending[l] := grant[l];
  end;

  -- Ingress sends a section to the lanes and its descriptor to the queue
  if send then
    for l: lane_t do fifo_valid[l] := true; end;
    sections[section_count].tag := sending_tag;
    sections[section_count].last := sending_left = 1;
    section_count := section_count + 1;
    if sending_left = 1 then
      sending := false;
      undefine sending_tag;
      undefine sending_left;
    else
      sending_left := sending_left - 1;
    endif;
  endif;

  -- INFLIGHT mark lands one cycle after admission
  if mark_valid then
    tag_state[mark_tag] := INFLIGHT;
  endif;
  mark_valid := admit;
  if admit then
    assert !live[waiting_tag] "two chunks of one tag in flight";
    live[waiting_tag] := true;
    generation[waiting_tag] := !generation[waiting_tag];
    mark_tag := waiting_tag;
    order[order_count].tag := waiting_tag;
    order[order_count].generation := generation[waiting_tag];
    order_count := order_count + 1;
    sending := true;
    sending_tag := waiting_tag;
    sending_left := waiting_sections;
    waiting := false;
    undefine waiting_tag;
    undefine waiting_sections;
  else
    undefine mark_tag;
  endif;

  if arrive < TAGS & !waiting then
    waiting := true;
    waiting_tag := arrive;
    waiting_sections := count;
  endif;
end;
end;


liveness "every chunk commits and the ring drains"
  order_count = 0 & !waiting & !sending & section_count = 0 & burst_count = 0;
