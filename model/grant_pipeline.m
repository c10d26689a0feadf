-- ============================================================================
-- grant_pipeline.m
-- Grant loop, write scheduler and header store, per cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PAIRS      : 2;     -- payload bank pairs
  QUEUES     : 2;     -- queue q is written by partition q
  HDR_PAIRS  : 2;     -- header-store pairs, slot s of a queue in pair s
  MAX_LEN    : 2;     -- body cells of one frame
  FIFO_SIZE  : 2;     -- cells per body FIFO
  DESCS      : 2;     -- completed descriptors per queue
  LINK_DELAY : 4;     -- grant to flit on the link
  LINK_BOUND : 6;     -- header flit to first body flit on the link

  -- Fault selection, 0 for the design. Variant 1 forces a write after a
  -- single yield, variant 2 lets the admission write reach the header store
  -- at a+1.
  FAULT      : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  pair_t   : 0..PAIRS-1;
  queue_t  : 0..QUEUES-1;
  hpair_t  : 0..HDR_PAIRS-1;
  len_t    : 0..MAX_LEN;
  cells_t  : 0..FIFO_SIZE;
  slots_t  : 0..DESCS;
  slot_t   : 0..DESCS-1;
  yield_t  : 0..2;
  lat_t    : 0..3;
  mask_t   : array [pair_t] of boolean;

  -- frame source of one partition
  source_rec : record
    to_write  : len_t;       -- body cells still to write
    length    : len_t;
    request   : boolean;     -- header waits for admission
    tail      : pair_t;      -- pair of the FIFO's next cell
    hdr_slot  : hpair_t;     -- header slot of the next frame
    held      : boolean;     -- write held in the scheduler
    yields    : yield_t;
  end;

  desc_rec : record
    length    : len_t;
    hdr_slot  : hpair_t;
    hidden    : boolean;     -- completion not yet visible to the grant loop
  end;

  queue_rec : record
    desc      : array [slot_t] of desc_rec;   -- head first
    count     : slots_t;
    in_body   : boolean;
    remaining : len_t;
    head      : pair_t;      -- pair of the FIFO's head cell
    stored    : 0..FIFO_SIZE+2;  -- cells written at the macros, not yet read
    queued    : cells_t;     -- cells scheduled, not yet read
    lat_valid : boolean;     -- checker, uncontended header to first body
    lat       : lat_t;
    hdr_stored : array [hpair_t] of boolean;  -- checker, header written, not read
  end;

  read_rec : record
    body      : mask_t;
    body_q    : queue_t;
    body_n    : len_t;
    hdr_valid : boolean;
    hdr_q     : queue_t;
    hdr_slot  : hpair_t;
  end;

  admit_rec : record
    valid     : boolean;
    q         : queue_t;
    slot      : hpair_t;
  end;

  write_rec : record
    pairs     : mask_t;
    count     : array [queue_t] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  source    : array [queue_t] of source_rec;
  queue     : array [queue_t] of queue_rec;
  rr        : queue_t;
  bank_busy : mask_t;               -- registered pairs of yielding writes
  hdr_busy  : admit_rec;            -- registered admission of last cycle
  read_pipe : array [1..3] of read_rec;    -- grant to macros
  write_pipe : array [1..2] of write_rec;  -- schedule to macros
  admit_pipe : array [1..4] of admit_rec;  -- admission to header store

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_read(var r : read_rec);
begin
  for b : pair_t do r.body[b] := false; endfor;
  r.hdr_valid := false;
  undefine r.body_q;
  undefine r.body_n;
  undefine r.hdr_q;
  undefine r.hdr_slot;
end;

procedure clear_write(var w : write_rec);
begin
  for b : pair_t do w.pairs[b] := false; endfor;
  for q : queue_t do w.count[q] := false; endfor;
end;

procedure clear_admit(var a : admit_rec);
begin
  a.valid := false;
  undefine a.q;
  undefine a.slot;
end;

function header_ready(q : queue_t; credits : boolean) : boolean;
begin
  if queue[q].in_body | queue[q].count = 0 | !credits then
    return false;
  endif;
  if queue[q].desc[0].hidden then
    return false;
  endif;
  if hdr_busy.valid then
    if hdr_busy.slot = queue[q].desc[0].hdr_slot then
      return false;
    endif;
  endif;
  return true;
end;

function body_cells(q : queue_t) : len_t;
begin
  if queue[q].remaining >= 2 then
    return 2;
  endif;
  return queue[q].remaining;
end;

function body_ready(q : queue_t; credits : boolean) : boolean;
var b : pair_t;
begin
  if !queue[q].in_body | !credits then
    return false;
  endif;
  b := queue[q].head;
  for i : 1..2 do
    if i <= body_cells(q) then
      if bank_busy[b] then
        return false;
      endif;
      b := (b + 1) % PAIRS;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- Credits are an input: any pattern of free and exhausted credit pool is
-- covered, so the pool itself is not held in the state.
ruleset offer0 : boolean; offer1 : boolean; length : len_t;
        admit : 0..QUEUES; credits : boolean do
rule "cycle"
  (admit = QUEUES | source[admit].request)
  & (admit != QUEUES | forall p : queue_t do !source[p].request end)
  & (!offer0 | (!source[0].request & !source[0].held))
  & (!offer1 | (!source[1].request & !source[1].held))
  & (length = 0 | exists p : queue_t do
       source[p].to_write = 0 & !source[p].request & !source[p].held
       & queue[p].count < DESCS end)
==>
var grant_hdr  : boolean;
    grant_body : boolean;
    grant_q    : queue_t;
    found      : boolean;
    q          : queue_t;
    b          : pair_t;
    n          : len_t;
    next_read  : read_rec;
    next_write : write_rec;
    next_busy  : mask_t;
    next_hbusy : admit_rec;
    offer      : array [queue_t] of boolean;
    winner     : array [pair_t] of boolean;
    tried      : array [queue_t] of boolean;
    go         : boolean;
begin
  offer[0] := offer0;
  offer[1] := offer1;

  -- accesses at the macros
  for b2 : pair_t do
    assert !(read_pipe[3].body[b2] & write_pipe[2].pairs[b2])
           "read and write on one bank pair";
  endfor;
  if read_pipe[3].hdr_valid & admit_pipe[4].valid then
    assert read_pipe[3].hdr_slot != admit_pipe[4].slot
           "header read and admission write on one header-store pair";
  endif;
  if read_pipe[3].hdr_valid then
    assert queue[read_pipe[3].hdr_q].hdr_stored[read_pipe[3].hdr_slot]
           "header read before it was written";
    queue[read_pipe[3].hdr_q].hdr_stored[read_pipe[3].hdr_slot] := false;
  endif;
  if read_pipe[3].body_n > 0 then
    assert queue[read_pipe[3].body_q].stored >= read_pipe[3].body_n
           "body cell read before it was written";
    queue[read_pipe[3].body_q].stored
      := queue[read_pipe[3].body_q].stored - read_pipe[3].body_n;
  endif;
  if admit_pipe[4].valid then
    assert !queue[admit_pipe[4].q].hdr_stored[admit_pipe[4].slot]
           "header slot written before its header was read";
    queue[admit_pipe[4].q].hdr_stored[admit_pipe[4].slot] := true;
  endif;
  for q2 : queue_t do
    if write_pipe[2].count[q2] then
      queue[q2].stored := queue[q2].stored + 1;
    endif;
  endfor;

  -- grant loop
  found := false;
  grant_hdr := false;
  grant_body := false;
  for i : 0..QUEUES-1 do
    q := (rr + i) % QUEUES;
    if !found & header_ready(q, credits) then
      found := true;
      grant_hdr := true;
      grant_q := q;
    endif;
  endfor;
  for i : 0..QUEUES-1 do
    q := (rr + i) % QUEUES;
    if !found & body_ready(q, credits) then
      found := true;
      grant_body := true;
      grant_q := q;
    endif;
  endfor;

  -- uncontended header to body latency
  for q2 : queue_t do
    if queue[q2].lat_valid then
      if grant_body & grant_q = q2 then
        assert queue[q2].lat + 1 + LINK_DELAY <= LINK_BOUND
               "first body flit late on the link";
        queue[q2].lat_valid := false;
        undefine queue[q2].lat;
      elsif found | !credits | !body_ready(q2, credits) then
        queue[q2].lat_valid := false;
        undefine queue[q2].lat;
      else
        queue[q2].lat := queue[q2].lat + 1;
      endif;
    endif;
  endfor;

  clear_read(next_read);
  if grant_hdr then
    alias d : queue[grant_q].desc[0] do
      next_read.hdr_valid := true;
      next_read.hdr_q := grant_q;
      next_read.hdr_slot := d.hdr_slot;
      if d.length > 0 then
        queue[grant_q].in_body := true;
        queue[grant_q].remaining := d.length;
        if !queue[grant_q].lat_valid then
          queue[grant_q].lat_valid := true;
          queue[grant_q].lat := 0;
        endif;
      endif;
    end;
    if !queue[grant_q].in_body then
      queue[grant_q].desc[0] := queue[grant_q].desc[1];
      undefine queue[grant_q].desc[1];
      queue[grant_q].count := queue[grant_q].count - 1;
    endif;
    rr := (grant_q + 1) % QUEUES;
  elsif grant_body then
    n := body_cells(grant_q);
    next_read.body_q := grant_q;
    next_read.body_n := n;
    b := queue[grant_q].head;
    for i : 1..2 do
      if i <= n then
        next_read.body[b] := true;
        b := (b + 1) % PAIRS;
      endif;
    endfor;
    queue[grant_q].head := b;
    queue[grant_q].queued := queue[grant_q].queued - n;
    queue[grant_q].remaining := queue[grant_q].remaining - n;
    if queue[grant_q].remaining = 0 then
      queue[grant_q].in_body := false;
      undefine queue[grant_q].remaining;
      queue[grant_q].desc[0] := queue[grant_q].desc[1];
      undefine queue[grant_q].desc[1];
      queue[grant_q].count := queue[grant_q].count - 1;
    endif;
    rr := (grant_q + 1) % QUEUES;
  else
    next_read.body_n := 0;
  endif;
  if !grant_body then
    next_read.body_n := 0;
  endif;

  -- descriptor completions become visible
  for q2 : queue_t do
    for s : slot_t do
      if s < queue[q2].count then
        queue[q2].desc[s].hidden := false;
      endif;
    endfor;
  endfor;

  -- admission, one a cycle
  clear_admit(next_hbusy);
  if admit != QUEUES then
    alias d : queue[admit].desc[queue[admit].count] do
      d.length := source[admit].length;
      d.hdr_slot := source[admit].hdr_slot;
      d.hidden := true;
    end;
    queue[admit].count := queue[admit].count + 1;
    next_hbusy.valid := true;
    next_hbusy.q := admit;
    next_hbusy.slot := source[admit].hdr_slot;
    source[admit].request := false;
    undefine source[admit].length;
    source[admit].hdr_slot := (source[admit].hdr_slot + 1) % HDR_PAIRS;
  endif;

  -- write scheduler, against the grant of the last cycle
  clear_write(next_write);
  for b2 : pair_t do
    next_busy[b2] := false;
    winner[b2] := false;
  endfor;
  for p : queue_t do
    tried[p] := false;
  endfor;
  -- Held writes go first, most yields first, so a write that has seen a
  -- grant skip its pair never loses that pair to another write.
  for i : 0..3 do
    for p : queue_t do
      if !tried[p] & ((i < 3 & source[p].held & source[p].yields = 2 - i)
         | (i = 3 & !source[p].held & offer[p]
            & source[p].to_write > 0 & queue[p].queued < FIFO_SIZE)) then
        tried[p] := true;
        b := source[p].tail;
        if winner[b] then
          -- lost to another write, retried next cycle
          if !source[p].held then
            source[p].held := true;
            source[p].yields := 0;
          endif;
        else
          winner[b] := true;
          if !source[p].held then
            source[p].yields := 0;
          endif;
          if FAULT = 1 then
            go := source[p].yields = 1 | !read_pipe[1].body[b];
          else
            go := source[p].yields = 2 | !read_pipe[1].body[b];
          endif;
          if go then
            next_write.pairs[b] := true;
            next_write.count[p] := true;
            source[p].held := false;
            undefine source[p].yields;
            source[p].tail := (b + 1) % PAIRS;
            source[p].to_write := source[p].to_write - 1;
            queue[p].queued := queue[p].queued + 1;
            if source[p].to_write = 0 then
              source[p].request := true;
            endif;
          else
            assert source[p].yields < 2 "write waited more than two cycles";
            source[p].held := true;
            source[p].yields := source[p].yields + 1;
            next_busy[b] := true;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- next frame of each idle partition
  for p : queue_t do
    if source[p].to_write = 0 & !source[p].request & !source[p].held
       & queue[p].count < DESCS then
      if length = 0 then
        source[p].request := true;
        source[p].length := 0;
      elsif offer[p] then
        source[p].to_write := length;
        source[p].length := length;
      endif;
    endif;
  endfor;

  -- registers
  read_pipe[3] := read_pipe[2];
  read_pipe[2] := read_pipe[1];
  read_pipe[1] := next_read;
  write_pipe[2] := write_pipe[1];
  write_pipe[1] := next_write;
  if FAULT = 2 then
    clear_admit(admit_pipe[4]);
    admit_pipe[4] := next_hbusy;
  else
    admit_pipe[4] := admit_pipe[3];
    admit_pipe[3] := admit_pipe[2];
    admit_pipe[2] := admit_pipe[1];
    admit_pipe[1] := next_hbusy;
  endif;
  bank_busy := next_busy;
  hdr_busy := next_hbusy;
end;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for p : queue_t do
    source[p].to_write := 0;
    source[p].request := false;
    source[p].tail := 0;
    source[p].hdr_slot := 0;
    source[p].held := false;
    queue[p].count := 0;
    queue[p].in_body := false;
    queue[p].head := 0;
    queue[p].stored := 0;
    queue[p].queued := 0;
    queue[p].lat_valid := false;
    for s : hpair_t do
      queue[p].hdr_stored[s] := false;
    endfor;
  endfor;
  rr := 0;
  for b : pair_t do
    bank_busy[b] := false;
  endfor;
  clear_admit(hdr_busy);
  for i : 1..3 do
    clear_read(read_pipe[i]);
    read_pipe[i].body_n := 0;
  endfor;
  for i : 1..2 do
    clear_write(write_pipe[i]);
  endfor;
  for i : 1..4 do
    clear_admit(admit_pipe[i]);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "uncontended first body flit within the bound"
  forall q : queue_t do
    queue[q].lat_valid -> queue[q].lat + 1 + LINK_DELAY <= LINK_BOUND
  end;
