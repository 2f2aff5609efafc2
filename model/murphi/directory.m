-- Tile directory ownership, message level: software, port, directory, slices and release.

const
  LEVELS: 2;
  BUFFERS: 2;                 -- per level
  WINDOWS: 2;                 -- tiles of one image that a level's boxes can need
  UPPER_BUFFERS: 1;           -- buffers and windows used above level 0
  UPPER_WINDOWS: 1;
  SLOTS: 1;                   -- reorder slots per level
  BOXES: 3;
  CMD_DEPTH: 2;               -- commands between the ports and the directory
  OLD_RULE: false;            -- bind at assignment in any order, no close bits
  HELD_REQUEST_CLOSES: true;  -- a buffer whose fill request waits takes no new binding
  PROTOCOL: true;             -- software closes a buffer and waits for zero references before a fill
  CLEAR_AFTER_LAST_BEAT: true; -- else software clears the bit once the buffer reads loading or resident
  ANY_CLOSE_WRITES: false;    -- without the protocol, software writes close bits at any time
  SET_ASIDE: true;            -- software may give up a planned tile while it waits for references
  CHECK_PROGRESS: true;

type
  level_t: 0..LEVELS-1;
  buffer_t: 0..BUFFERS-1;
  window_t: 0..WINDOWS-1;
  box_t: 0..BOXES-1;
  count_t: 0..BOXES;
  slot_count_t: 0..SLOTS;
  cmd_count_t: 0..CMD_DEPTH;

  directory_state_t: enum { EMPTY, LOADING, RESIDENT };
  phase_t: enum { QUEUED, UNBOUND, BOUND, ISSUED, READING, COMPUTED };
  tile_stage_t: enum { GRANTED, WRITING };

  fill_t: record
    level: level_t;
    buffer: buffer_t;
    window: window_t;
  end;

  box_rec: record
    phase: phase_t;
    level: level_t;
    window: window_t;
    buffer: buffer_t;
  end;

  cmd_rec: record
    is_fill: boolean;
    box: box_t;
    fill: fill_t;
  end;

  directory_rec: record
    state: directory_state_t;
    window: window_t;
    refs: count_t;
  end;

  memory_rec: record            -- what the slice's tile macros hold
    window: window_t;
    complete: boolean;
  end;

  slice_rec: record
    commands: array [0..SLOTS-1] of box_t;
    command_count: slot_count_t;
    reading: box_t;
    done_buffers: array [0..SLOTS-1] of buffer_t;
    done_count: slot_count_t;
  end;

var
  boxes: array [box_t] of box_rec;
  sent: count_t;
  released: count_t;
  cmd: array [0..CMD_DEPTH-1] of cmd_rec;
  cmd_count: cmd_count_t;
  port_busy: boolean;                       -- a tile is in the fill port and not yet writing
  plan: fill_t;                             -- the tile that software is about to send
  plan_valid: boolean;
  plan_sent: boolean;
  held: fill_t;                             -- request waiting for its grant
  held_valid: boolean;
  held_older: count_t;                      -- boxes accepted before the held request
  tile: fill_t;                             -- granted tile on its way to the slice
  tile_valid: boolean;
  tile_stage: tile_stage_t;
  directory: array [level_t] of array [buffer_t] of directory_rec;
  close: array [level_t] of array [buffer_t] of boolean;
  memory: array [level_t] of array [buffer_t] of memory_rec;
  fill_done: array [level_t] of array [buffer_t] of boolean;
  slots: array [level_t] of slot_count_t;
  slice: array [level_t] of slice_rec;

-- FUNCTIONS

function live(b: box_t): boolean;
begin
  return b >= released & b < sent;
end;

function unbound_older(b: box_t): boolean;
begin
  for o: box_t do
    if live(o) & o < b & boxes[o].level = boxes[b].level
       & (boxes[o].phase = QUEUED | boxes[o].phase = UNBOUND) then
      return true;
    endif;
  endfor;
  return false;
end;

function holds_buffer(o: box_t; l: level_t; b: buffer_t): boolean;
begin
  return live(o) & boxes[o].level = l
         & (boxes[o].phase = BOUND | boxes[o].phase = ISSUED | boxes[o].phase = READING)
         & boxes[o].buffer = b;
end;

function holders(l: level_t; k: buffer_t): count_t;
var n: count_t;
begin
  n := 0;
  for o: box_t do
    if holds_buffer(o, l, k) then
      n := n + 1;
    endif;
  endfor;
  for i: 0..SLOTS-1 do
    if i < slice[l].done_count then
      if slice[l].done_buffers[i] = k then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function candidate(l: level_t; w: window_t; b: buffer_t): boolean;
begin
  return directory[l][b].state != EMPTY
         & !close[l][b]
         & !(HELD_REQUEST_CLOSES & !OLD_RULE & held_valid & held.level = l & held.buffer = b)
         & directory[l][b].window = w;
end;

procedure try_bind(b: box_t);
var choice: buffer_t; found: boolean;
begin
  alias x: boxes[b] do
    found := false;
    for k: buffer_t do
      if !found & candidate(x.level, x.window, k) & directory[x.level][k].state = RESIDENT then
        choice := k;
        found := true;
      endif;
    endfor;
    for k: buffer_t do
      if !found & candidate(x.level, x.window, k) then
        choice := k;
        found := true;
      endif;
    endfor;
    if found then
      if !OLD_RULE & held_valid & held.level = x.level & held.buffer = choice & b >= held_older then
        error "a box accepted after a tile's first beat bound to the old tile";
      endif;
      x.phase := BOUND;
      x.buffer := choice;
      directory[x.level][choice].refs := directory[x.level][choice].refs + 1;
    else
      x.phase := UNBOUND;
    endif;
  endalias;
end;

function can_grant(f: fill_t): boolean;
begin
  return directory[f.level][f.buffer].refs = 0
         & directory[f.level][f.buffer].state != LOADING
         & !tile_valid;
end;

procedure grant(f: fill_t);
begin
  for o: box_t do
    if holds_buffer(o, f.level, f.buffer) then
      error "a fill is granted while a bound box still needs the tile";
    endif;
  endfor;
  directory[f.level][f.buffer].state := LOADING;
  directory[f.level][f.buffer].window := f.window;
  tile := f;
  tile_valid := true;
  tile_stage := GRANTED;
end;

function fill_waiting(l: level_t; b: buffer_t): boolean;
begin
  if held_valid & held.level = l & held.buffer = b then
    return true;
  endif;
  for i: 0..CMD_DEPTH-1 do
    if i < cmd_count then
      if cmd[i].is_fill & cmd[i].fill.level = l & cmd[i].fill.buffer = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure pop_cmd();
begin
  for i: 0..CMD_DEPTH-1 do
    if i < CMD_DEPTH - 1 then
      cmd[i] := cmd[i + 1];
    endif;
  endfor;
  undefine cmd[CMD_DEPTH - 1];
  cmd_count := cmd_count - 1;
end;

-- START

startstate "reset"
begin
  undefine boxes;
  sent := 0;
  released := 0;
  undefine cmd;
  cmd_count := 0;
  port_busy := false;
  undefine plan;
  plan_valid := false;
  plan_sent := false;
  undefine held;
  held_valid := false;
  held_older := 0;
  undefine tile;
  tile_valid := false;
  undefine tile_stage;
  for l: level_t do
    for b: buffer_t do
      directory[l][b].state := EMPTY;
      undefine directory[l][b].window;
      directory[l][b].refs := 0;
      close[l][b] := false;
      undefine memory[l][b];
      fill_done[l][b] := false;
    endfor;
    slots[l] := 0;
    undefine slice[l];
    slice[l].command_count := 0;
    slice[l].done_count := 0;
  endfor;
end;

-- SOFTWARE AND PORTS

-- Software plans one tile at a time. It may plan the next one once the last has
-- started to load, which is when the fill port takes its beats.

ruleset l: level_t; w: window_t do
  rule "send box"
    sent < BOXES & cmd_count < CMD_DEPTH & (l = 0 | w < UPPER_WINDOWS)
  ==>
  begin
    boxes[sent].phase := QUEUED;
    boxes[sent].level := l;
    boxes[sent].window := w;
    cmd[cmd_count].is_fill := false;
    cmd[cmd_count].box := sent;
    cmd_count := cmd_count + 1;
    sent := sent + 1;
  end;
endruleset;

ruleset l: level_t; b: buffer_t; w: window_t do
  rule "plan tile"
    !plan_valid & !port_busy & (l = 0 | (b < UPPER_BUFFERS & w < UPPER_WINDOWS))
  ==>
  begin
    plan.level := l;
    plan.buffer := b;
    plan.window := w;
    plan_valid := true;
    plan_sent := false;
    if PROTOCOL & !OLD_RULE then
      close[l][b] := true;
    endif;
  end;
endruleset;

rule "send tile"
  plan_valid & !plan_sent & !port_busy & cmd_count < CMD_DEPTH
  & (!PROTOCOL | OLD_RULE | directory[plan.level][plan.buffer].refs = 0)
==>
begin
  cmd[cmd_count].is_fill := true;
  cmd[cmd_count].fill := plan;
  cmd_count := cmd_count + 1;
  port_busy := true;
  plan_sent := true;
end;

-- A tile's last beat is accepted only after its grant, so software may clear the
-- bit from the grant on.
rule "clear close bit"
  plan_valid & plan_sent
  & (!PROTOCOL | OLD_RULE
     | (directory[plan.level][plan.buffer].state != EMPTY
        & (!CLEAR_AFTER_LAST_BEAT | !fill_waiting(plan.level, plan.buffer))))
==>
begin
  close[plan.level][plan.buffer] := false;
  undefine plan;
  plan_valid := false;
  plan_sent := false;
end;

ruleset l: level_t; b: buffer_t; value: boolean do
  rule "write close bit"
    ANY_CLOSE_WRITES & !PROTOCOL & !OLD_RULE & close[l][b] != value & (l = 0 | b < UPPER_BUFFERS)
  ==>
  begin
    close[l][b] := value;
  end;
endruleset;

rule "set plan aside"
  SET_ASIDE & PROTOCOL & !OLD_RULE & plan_valid & !plan_sent
==>
begin
  close[plan.level][plan.buffer] := false;
  undefine plan;
  plan_valid := false;
end;

-- DIRECTORY

rule "assign command"
  cmd_count > 0
==>
begin
  if cmd[0].is_fill then
    if !held_valid & can_grant(cmd[0].fill) then
      grant(cmd[0].fill);
    else
      assert !held_valid "second fill request while one is held";
      held := cmd[0].fill;
      held_valid := true;
      held_older := 0;
      for o: box_t do
        if o < sent & !(live(o) & boxes[o].phase = QUEUED) & held_older = o then
          held_older := o + 1;
        endif;
      endfor;
    endif;
  else
    if OLD_RULE | !unbound_older(cmd[0].box) then
      try_bind(cmd[0].box);
    else
      boxes[cmd[0].box].phase := UNBOUND;
    endif;
  endif;
  pop_cmd();
end;

rule "grant held request"
  held_valid & can_grant(held)
==>
begin
  grant(held);
  undefine held;
  held_valid := false;
  held_older := 0;
end;

ruleset b: box_t do
  rule "retry binding"
    live(b) & boxes[b].phase = UNBOUND & (OLD_RULE | !unbound_older(b))
    & exists k: buffer_t do candidate(boxes[b].level, boxes[b].window, k) endexists
  ==>
  begin
    try_bind(b);
  end;
endruleset;

ruleset b: box_t do
  rule "issue box"
    live(b) & boxes[b].phase = BOUND
    & directory[boxes[b].level][boxes[b].buffer].state = RESIDENT
    & slots[boxes[b].level] < SLOTS
    & slice[boxes[b].level].command_count < SLOTS
    & !(exists o: box_t do
          live(o) & o < b & boxes[o].level = boxes[b].level
          & (boxes[o].phase = QUEUED | boxes[o].phase = UNBOUND | boxes[o].phase = BOUND)
        endexists)
  ==>
  begin
    alias s: slice[boxes[b].level] do
      s.commands[s.command_count] := b;
      s.command_count := s.command_count + 1;
    endalias;
    slots[boxes[b].level] := slots[boxes[b].level] + 1;
    boxes[b].phase := ISSUED;
  end;
endruleset;

ruleset l: level_t do
  rule "read done arrives"
    slice[l].done_count > 0
  ==>
  var k: buffer_t;
  begin
    alias s: slice[l] do
      k := s.done_buffers[0];
      for i: 0..SLOTS-1 do
        if i < SLOTS - 1 then
          s.done_buffers[i] := s.done_buffers[i + 1];
        endif;
      endfor;
      undefine s.done_buffers[SLOTS - 1];
      s.done_count := s.done_count - 1;
    endalias;
    if directory[l][k].refs = 0 then
      error "read done for a buffer without references";
    endif;
    directory[l][k].refs := directory[l][k].refs - 1;
  end;
endruleset;

ruleset l: level_t; k: buffer_t do
  rule "fill done arrives"
    fill_done[l][k]
  ==>
  begin
    if directory[l][k].state != LOADING then
      error "fill done for a buffer that is not loading";
    endif;
    directory[l][k].state := RESIDENT;
    fill_done[l][k] := false;
  end;
endruleset;

-- SLICES

ruleset l: level_t do
  rule "slice starts box"
    slice[l].command_count > 0 & isundefined(slice[l].reading)
  ==>
  var b: box_t;
  begin
    alias s: slice[l] do
      b := s.commands[0];
      for i: 0..SLOTS-1 do
        if i < SLOTS - 1 then
          s.commands[i] := s.commands[i + 1];
        endif;
      endfor;
      undefine s.commands[SLOTS - 1];
      s.command_count := s.command_count - 1;
      s.reading := b;
    endalias;
    alias m: memory[l][boxes[b].buffer] do
      if isundefined(m.window) | !m.complete then
        error "a box reads a buffer that is being loaded";
      endif;
      if m.window != boxes[b].window then
        error "a box reads a tile other than the one it bound";
      endif;
    endalias;
    boxes[b].phase := READING;
  end;

  rule "slice makes last read"
    !isundefined(slice[l].reading) & slice[l].done_count < SLOTS
  ==>
  var b: box_t;
  begin
    b := slice[l].reading;
    alias m: memory[l][boxes[b].buffer] do
      if m.window != boxes[b].window | !m.complete then
        error "the tile changed while a box read it";
      endif;
    endalias;
    alias s: slice[l] do
      s.done_buffers[s.done_count] := boxes[b].buffer;
      s.done_count := s.done_count + 1;
      undefine s.reading;
    endalias;
    boxes[b].phase := COMPUTED;
  end;
endruleset;

rule "slice writes first beat"
  tile_valid & tile_stage = GRANTED
==>
begin
  for o: box_t do
    if holds_buffer(o, tile.level, tile.buffer) & boxes[o].phase != BOUND then
      error "a fill overwrites a tile that an issued box reads";
    endif;
  endfor;
  memory[tile.level][tile.buffer].window := tile.window;
  memory[tile.level][tile.buffer].complete := false;
  tile_stage := WRITING;
  port_busy := false;
end;

rule "slice writes last beat"
  tile_valid & tile_stage = WRITING
==>
begin
  memory[tile.level][tile.buffer].complete := true;
  fill_done[tile.level][tile.buffer] := true;
  undefine tile;
  tile_valid := false;
  undefine tile_stage;
end;

-- RELEASE

rule "release packet"
  released < sent & boxes[released].phase = COMPUTED
==>
begin
  slots[boxes[released].level] := slots[boxes[released].level] - 1;
  undefine boxes[released];
  released := released + 1;
end;

-- PROPERTIES

invariant "boxes of a level bind in arrival order"
  OLD_RULE |
  forall b: box_t do
    forall o: box_t do
      !(live(b) & live(o) & o < b & boxes[o].level = boxes[b].level
        & boxes[o].phase = UNBOUND & boxes[b].phase != QUEUED & boxes[b].phase != UNBOUND)
    endforall
  endforall;

invariant "references match bound boxes"
  forall l: level_t do
    forall k: buffer_t do
      directory[l][k].refs = holders(l, k)
    endforall
  endforall;

liveness "every box is released"
  !CHECK_PROGRESS | released = BOXES;
