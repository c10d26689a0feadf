-- ============================================================================
-- egress_protocol.m
-- Link, descriptor and egress protocol as messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  PARTS     : 2;
  CLASSES   : 2;
  FRAMES    : 3;      -- frames sent by partition 0
  FRAMES_P1 : 1;      -- frames sent by partition 1
  MAX_BODY  : 2;      -- body beats of one frame
  DESCS     : 2;      -- descriptors per queue
  FIFO_SIZE : 2;      -- cells per body FIFO
  POOL      : 2;      -- egress credits
  HDR_BUFS  : 3;      -- partition header buffers

  -- Fault selection, 0 for the design. Variant 1 gives a body beat to the
  -- partition's oldest open reservation, variant 2 sends no header beats
  -- for a frame cut by rx_rst_n.
  FAULT     : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  part_t    : 0..PARTS-1;
  class_t   : 0..CLASSES-1;
  queue_t   : 0..PARTS*CLASSES-1;
  frame_t   : 0..FRAMES-1;
  frames_t  : 0..FRAMES;
  beats_t   : 0..MAX_BODY;
  slot_t    : 0..DESCS-1;
  slots_t   : 0..DESCS;
  entry_t   : 0..FIFO_SIZE-1;
  cells_t   : 0..FIFO_SIZE;
  credit_t  : 0..POOL;
  status_t  : enum { GOOD, BAD, CUT };
  dstate_t  : enum { OPEN, DISCARD, READY };

  frame_rec : record
    cls       : class_t;
    trimmed   : boolean;     -- trimmed in the partition
    beats     : beats_t;     -- body beats sent
    ended     : boolean;
    status    : status_t;
    no_room   : boolean;     -- record only, no descriptor at reservation
    top_trim  : boolean;     -- record only, body met a full FIFO
    left      : boolean;     -- record only, header flit sent
  end;

  part_rec : record
    reserved  : frames_t;
    body_open : boolean;
    hdr_next  : frames_t;
    hdr_beat1 : boolean;
    frame     : array [frame_t] of frame_rec;
  end;

  cell_rec : record
    part      : part_t;
    frame     : frame_t;
    index     : beats_t;
  end;

  rsv_rec : record
    queue     : queue_t;
    no_room   : boolean;
    slot      : slot_t;
  end;

  ingress_rec : record
    open        : array [frame_t] of rsv_rec;    -- oldest first
    open_count  : frames_t;
    stage_valid : boolean;
    stage_frame : frame_t;
    req_valid   : boolean;
    req_frame   : frame_t;
    req_status  : status_t;
    req_trimmed : boolean;
  end;

  desc_rec : record
    state     : dstate_t;
    trimmed   : boolean;
    cells     : cells_t;
    hdr_part  : part_t;
    hdr_frame : frame_t;
  end;

  queue_rec : record
    desc       : array [slot_t] of desc_rec;
    desc_head  : slot_t;
    desc_count : slots_t;
    cell       : array [entry_t] of cell_rec;
    fifo_head  : entry_t;
    fifo_count : cells_t;
    sending    : boolean;
    remaining  : cells_t;
    last_valid : boolean;    -- checker, last header frame sent
    last_frame : frame_t;
    body_frame : frame_t;    -- checker, frame whose body is on the link
    body_next  : beats_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  part          : array [part_t] of part_rec;
  ingress       : array [part_t] of ingress_rec;
  queue         : array [queue_t] of queue_rec;
  credits       : credit_t;
  fabric_held   : credit_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function ready(p : part_t) : boolean;
begin
  return !(ingress[p].req_valid & ingress[p].stage_valid);
end;

function frame_limit(p : part_t) : frames_t;
begin
  if p = 0 then
    return FRAMES;
  endif;
  return FRAMES_P1;
end;

function queue_part(q : queue_t) : part_t;
begin
  return q / CLASSES;
end;

-- pop one cell from a FIFO head and check it belongs to the frame
procedure free_cell(q : queue_t; p : part_t; f : frame_t; index : beats_t);
var head : entry_t;
begin
  assert queue[q].fifo_count > 0 "cell freed from an empty FIFO";
  head := queue[q].fifo_head;
  assert queue[q].cell[head].part = p & queue[q].cell[head].frame = f
         & queue[q].cell[head].index = index "cell freed is not the frame's own";
  undefine queue[q].cell[head];
  queue[q].fifo_head := (head + 1) % FIFO_SIZE;
  queue[q].fifo_count := queue[q].fifo_count - 1;
end;

procedure pop_desc(q : queue_t);
begin
  undefine queue[q].desc[queue[q].desc_head];
  queue[q].desc_head := (queue[q].desc_head + 1) % DESCS;
  queue[q].desc_count := queue[q].desc_count - 1;
end;

procedure take_credit();
begin
  assert credits > 0 "flit sent without a credit";
  assert fabric_held < POOL "fabric overrun";
  credits := credits - 1;
  fabric_held := fabric_held + 1;
end;

-- ----------------------------------------------------------------------------
-- Top ingress
-- ----------------------------------------------------------------------------

procedure top_reservation(p : part_t; c : class_t; f : frame_t);
var q : queue_t;
    n : frames_t;
    s : slot_t;
begin
  q := p * CLASSES + c;
  n := ingress[p].open_count;
  assert n < FRAMES "too many open reservations";
  ingress[p].open[n].queue := q;
  if queue[q].desc_count < DESCS then
    s := (queue[q].desc_head + queue[q].desc_count) % DESCS;
    queue[q].desc[s].state := OPEN;
    queue[q].desc[s].trimmed := false;
    queue[q].desc[s].cells := 0;
    queue[q].desc_count := queue[q].desc_count + 1;
    ingress[p].open[n].no_room := false;
    ingress[p].open[n].slot := s;
  else
    ingress[p].open[n].no_room := true;
    part[p].frame[f].no_room := true;
  endif;
  ingress[p].open_count := n + 1;
end;

procedure top_body(p : part_t; f : frame_t; index : beats_t);
var r : rsv_rec;
    q : queue_t;
    e : entry_t;
begin
  if ingress[p].open_count = 0 then
    error "body beat with no open reservation";
  endif;
  if FAULT = 1 then
    r := ingress[p].open[0];
  else
    r := ingress[p].open[ingress[p].open_count - 1];
  endif;
  if !r.no_room then
    q := r.queue;
    if queue[q].desc[r.slot].state != OPEN then
      error "body beat for a completed descriptor";
    endif;
    if queue[q].desc[r.slot].trimmed then
      -- rest of a frame trimmed at the top
    elsif queue[q].fifo_count = FIFO_SIZE then
      queue[q].desc[r.slot].trimmed := true;
      part[p].frame[f].top_trim := true;
    else
      e := (queue[q].fifo_head + queue[q].fifo_count) % FIFO_SIZE;
      queue[q].cell[e].part := p;
      queue[q].cell[e].frame := f;
      queue[q].cell[e].index := index;
      queue[q].fifo_count := queue[q].fifo_count + 1;
      queue[q].desc[r.slot].cells := queue[q].desc[r.slot].cells + 1;
    endif;
  endif;
end;

procedure top_header0(p : part_t; f : frame_t);
begin
  if ingress[p].stage_valid then
    error "header beat 0 while beat 0 is staged";
  endif;
  ingress[p].stage_valid := true;
  ingress[p].stage_frame := f;
end;

procedure top_header1(p : part_t; f : frame_t);
begin
  if !ingress[p].stage_valid then
    error "header beat 1 without beat 0";
  endif;
  if ingress[p].req_valid then
    error "header beat 1 while the request register is full";
  endif;
  ingress[p].req_valid := true;
  ingress[p].req_frame := ingress[p].stage_frame;
  ingress[p].req_status := part[p].frame[f].status;
  ingress[p].req_trimmed := part[p].frame[f].trimmed;
  ingress[p].stage_valid := false;
  undefine ingress[p].stage_frame;
end;

-- ----------------------------------------------------------------------------
-- Partition
-- ----------------------------------------------------------------------------

ruleset p : part_t; c : class_t; t : boolean do
  rule "reservation"
    part[p].reserved < frame_limit(p) & !part[p].body_open
    & part[p].reserved - part[p].hdr_next < HDR_BUFS & ready(p)
  ==>
  var f : frame_t;
  begin
    f := part[p].reserved;
    part[p].frame[f].cls := c;
    part[p].frame[f].trimmed := t;
    part[p].frame[f].beats := 0;
    part[p].frame[f].ended := false;
    part[p].frame[f].no_room := false;
    part[p].frame[f].top_trim := false;
    part[p].frame[f].left := false;
    part[p].reserved := f + 1;
    part[p].body_open := true;
    top_reservation(p, c, f);
  end;
end;

ruleset p : part_t do
  rule "body beat"
    part[p].body_open & !part[p].frame[part[p].reserved - 1].trimmed
    & part[p].frame[part[p].reserved - 1].beats < MAX_BODY & ready(p)
  ==>
  var f : frame_t;
  begin
    f := part[p].reserved - 1;
    top_body(p, f, part[p].frame[f].beats);
    part[p].frame[f].beats := part[p].frame[f].beats + 1;
  end;

  rule "header beat 0"
    part[p].hdr_next < part[p].reserved & !part[p].hdr_beat1
    & part[p].frame[part[p].hdr_next].ended & ready(p)
    & !(FAULT = 2 & part[p].frame[part[p].hdr_next].status = CUT)
  ==>
  begin
    top_header0(p, part[p].hdr_next);
    part[p].hdr_beat1 := true;
  end;

  rule "header beat 1"
    part[p].hdr_beat1 & ready(p)
  ==>
  begin
    top_header1(p, part[p].hdr_next);
    part[p].hdr_beat1 := false;
    part[p].hdr_next := part[p].hdr_next + 1;
  end;

  rule "cut frame drops its header"
    FAULT = 2 & part[p].hdr_next < part[p].reserved & !part[p].hdr_beat1
    & part[p].frame[part[p].hdr_next].ended
    & part[p].frame[part[p].hdr_next].status = CUT
  ==>
  begin
    part[p].hdr_next := part[p].hdr_next + 1;
  end;

  -- rx_rst_n in mid-frame cuts the frame at any beat
  rule "rx reset cut"
    part[p].body_open
  ==>
  begin
    part[p].frame[part[p].reserved - 1].status := CUT;
    part[p].frame[part[p].reserved - 1].ended := true;
    part[p].body_open := false;
  end;
end;

ruleset p : part_t do
  rule "end of frame"
    part[p].body_open
  ==>
  begin
    part[p].frame[part[p].reserved - 1].status := GOOD;
    part[p].frame[part[p].reserved - 1].ended := true;
    part[p].body_open := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Admission
-- ----------------------------------------------------------------------------

ruleset p : part_t do
  rule "admission"
    ingress[p].req_valid
  ==>
  var r : rsv_rec;
      i : frame_t;
  begin
    if ingress[p].open_count = 0 then
      error "header with no open reservation";
    endif;
    r := ingress[p].open[0];
    if !r.no_room then
      alias d : queue[r.queue].desc[r.slot] do
        if d.state != OPEN then
          error "header completes a descriptor twice";
        endif;
        if ingress[p].req_status != GOOD then
          d.state := DISCARD;
        else
          d.state := READY;
          d.trimmed := d.trimmed | ingress[p].req_trimmed;
          d.hdr_part := p;
          d.hdr_frame := ingress[p].req_frame;
        endif;
      end;
    endif;

    for i := 0 to FRAMES - 2 do
      if i + 1 < ingress[p].open_count then
        ingress[p].open[i] := ingress[p].open[i + 1];
      endif;
    endfor;
    undefine ingress[p].open[ingress[p].open_count - 1];
    ingress[p].open_count := ingress[p].open_count - 1;

    ingress[p].req_valid := false;
    undefine ingress[p].req_frame;
    undefine ingress[p].req_status;
    undefine ingress[p].req_trimmed;
  end;
end;

-- ----------------------------------------------------------------------------
-- Egress
-- ----------------------------------------------------------------------------

ruleset q : queue_t do
  rule "retire discard"
    queue[q].desc_count > 0 & !queue[q].sending
    & queue[q].desc[queue[q].desc_head].state = DISCARD
  ==>
  var i : cells_t;
      f : frame_t;
  begin
    i := 0;
    if queue[q].desc[queue[q].desc_head].cells > 0 then
      f := queue[q].cell[queue[q].fifo_head].frame;
    endif;
    while i < queue[q].desc[queue[q].desc_head].cells do
      free_cell(q, queue_part(q), f, i);
      i := i + 1;
    end;
    pop_desc(q);
  end;

  rule "header flit"
    queue[q].desc_count > 0 & !queue[q].sending & credits > 0
    & queue[q].desc[queue[q].desc_head].state = READY
  ==>
  var p : part_t;
      f : frame_t;
      i : cells_t;
  begin
    alias d : queue[q].desc[queue[q].desc_head] do
      p := d.hdr_part;
      f := d.hdr_frame;
      assert p = queue_part(q) & part[p].frame[f].cls = q % CLASSES
             "header flit in the wrong queue";
      assert part[p].frame[f].status = GOOD "header of a discarded frame left";
      assert !part[p].frame[f].left "header sent twice";
      if queue[q].last_valid then
        assert f > queue[q].last_frame "frames out of arrival order";
      endif;
      assert d.trimmed = (part[p].frame[f].trimmed | part[p].frame[f].top_trim)
             "trim flag wrong";
      take_credit();
      part[p].frame[f].left := true;
      queue[q].last_valid := true;
      queue[q].last_frame := f;

      if d.trimmed then
        i := 0;
        while i < d.cells do
          free_cell(q, p, f, i);
          i := i + 1;
        end;
        pop_desc(q);
      elsif d.cells = 0 then
        assert part[p].frame[f].beats = 0 "body missing after header";
        pop_desc(q);
      else
        queue[q].sending := true;
        queue[q].remaining := d.cells;
        queue[q].body_frame := f;
        queue[q].body_next := 0;
      endif;
    end;
  end;

  rule "body flit"
    queue[q].sending & credits > 0
  ==>
  var p : part_t;
      n : cells_t;
  begin
    p := queue_part(q);
    n := queue[q].remaining;
    if n > 2 then
      n := 2;
    endif;
    take_credit();
    for i := 1 to 2 do
      if i <= n then
        assert queue[q].fifo_count > 0 "body flit from an empty FIFO";
        assert queue[q].cell[queue[q].fifo_head].frame = queue[q].body_frame
               "body flit carries another frame's cell";
        free_cell(q, p, queue[q].body_frame, queue[q].body_next);
        queue[q].body_next := queue[q].body_next + 1;
      endif;
    endfor;
    queue[q].remaining := queue[q].remaining - n;
    if queue[q].remaining = 0 then
      assert queue[q].body_next = part[p].frame[queue[q].body_frame].beats
             "body shorter than the frame";
      queue[q].sending := false;
      undefine queue[q].remaining;
      undefine queue[q].body_frame;
      undefine queue[q].body_next;
      pop_desc(q);
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Fabric and credit return
-- ----------------------------------------------------------------------------

-- the fabric frees a flit and its credit returns in one step
rule "credit return"
  fabric_held > 0
==>
begin
  fabric_held := fabric_held - 1;
  credits := credits + 1;
end;

-- ----------------------------------------------------------------------------
-- End of input
-- ----------------------------------------------------------------------------

function quiescent() : boolean;
begin
  for p : part_t do
    if part[p].reserved < frame_limit(p) | part[p].body_open
       | part[p].hdr_next < frame_limit(p)
       | ingress[p].open_count > 0 | ingress[p].stage_valid | ingress[p].req_valid then
      return false;
    endif;
  endfor;
  for q : queue_t do
    if queue[q].desc_count > 0 | queue[q].fifo_count > 0 | queue[q].sending then
      return false;
    endif;
  endfor;
  return fabric_held = 0;
end;

-- Every other state must have a rule enabled, so the verifier runs with
-- stuck-state deadlock detection and only this rule may fire at the end.
rule "inputs stopped"
  quiescent()
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  for p : part_t do
    part[p].reserved := 0;
    part[p].body_open := false;
    part[p].hdr_next := 0;
    part[p].hdr_beat1 := false;
    ingress[p].open_count := 0;
    ingress[p].stage_valid := false;
    ingress[p].req_valid := false;
  endfor;
  for q : queue_t do
    queue[q].desc_head := 0;
    queue[q].desc_count := 0;
    queue[q].fifo_head := 0;
    queue[q].fifo_count := 0;
    queue[q].sending := false;
    queue[q].last_valid := false;
  endfor;
  credits := POOL;
  fabric_held := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits conserved"
  credits + fabric_held = POOL;

invariant "every frame accounted for at the end"
  quiescent() ->
  forall p : part_t do forall f : frame_t do
    f < frame_limit(p) ->
      part[p].frame[f].left
        = (part[p].frame[f].status = GOOD & !part[p].frame[f].no_room)
  end end;
