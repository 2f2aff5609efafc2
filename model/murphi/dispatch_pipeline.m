-- Binding, grant and release in the dispatch pipeline, one rule per core cycle.

const
  BUFFERS: 2;
  WINDOWS: 2;
  SLOTS: 1;
  BOXES: 3;
  CMD_STAGES: 2;              -- port to binding stage, collapsed
  CLOSE_DELAY: 3;             -- a close bit applies from this cycle after the write response
  SAMPLE_DELAY: 3;            -- earliest cycle, after that response, that a state read reflects
  PROTOCOL: true;             -- software closes a buffer and waits for zero references before a fill
  BIND_BLOCKS_GRANT: true;    -- a binding to a buffer holds back its grant in the same cycle
  HELD_REQUEST_CLOSES: true;  -- a buffer whose fill request waits takes no new binding
  CHECK_PROGRESS: true;

type
  buffer_t: 0..BUFFERS-1;
  window_t: 0..WINDOWS-1;
  box_t: 0..BOXES-1;
  count_t: 0..BOXES;
  slot_count_t: 0..SLOTS;
  delay_t: 0..7;

  command_kind_t: enum { BOX, FILL };
  directory_state_t: enum { EMPTY, LOADING, RESIDENT };
  phase_t: enum { PIPE, UNBOUND, BOUND, ISSUED, READING, COMPUTED };
  software_t: enum { IDLE, SAMPLING, SENDING, SENT };

  command_rec: record
    kind: command_kind_t;
    box: box_t;
    buffer: buffer_t;
    window: window_t;
  end;

  box_rec: record
    phase: phase_t;
    window: window_t;
    buffer: buffer_t;
    stale: boolean;               -- bound before the grant of its buffer's next tile
  end;

  directory_rec: record
    state: directory_state_t;
    window: window_t;
    refs: count_t;
  end;

  memory_rec: record
    window: window_t;
    complete: boolean;
  end;

  tile_rec: record
    buffer: buffer_t;
    window: window_t;
    writing: boolean;             -- first beat written
  end;

  close_rec: record               -- a close-bit write on its way to the binding stage
    buffer: buffer_t;
    value: boolean;
    delay: delay_t;
  end;

  state_rec: record
    stages: array [0..CMD_STAGES-1] of command_rec;
    boxes: array [box_t] of box_rec;
    sent: count_t;
    released: count_t;
    directory: array [buffer_t] of directory_rec;
    close: array [buffer_t] of boolean;
    close_write: close_rec;
    held: command_rec;
    held_older: count_t;          -- boxes accepted before the held request
    memory: array [buffer_t] of memory_rec;
    tile: tile_rec;
    fill_done: buffer_t;          -- fill_done pulse on its way to the directory
    issue: box_t;                 -- box command on its way to the slice
    reading: box_t;
    read_done: box_t;             -- read_done pulse on its way to the directory
    slots: slot_count_t;
    software: software_t;
    plan_buffer: buffer_t;
    plan_window: window_t;
    wait: delay_t;
    port_busy: boolean;
  end;

var
  s: state_rec;

-- FUNCTIONS

function live(b: box_t): boolean;
begin
  return b >= s.released & b < s.sent;
end;

function unbound_older(b: box_t): boolean;
begin
  for o: box_t do
    if live(o) & o < b then
      if s.boxes[o].phase = UNBOUND | s.boxes[o].phase = PIPE then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function oldest_unbound(): count_t;
begin
  for o: box_t do
    if live(o) then
      if s.boxes[o].phase = UNBOUND then
        return o;
      endif;
      if s.boxes[o].phase = PIPE then
        return BOXES;
      endif;
    endif;
  endfor;
  return BOXES;
end;

function candidate(w: window_t; k: buffer_t): boolean;
begin
  if s.directory[k].state = EMPTY | s.close[k] then
    return false;
  endif;
  if HELD_REQUEST_CLOSES & !isundefined(s.held.kind) then
    if s.held.buffer = k then
      return false;
    endif;
  endif;
  return s.directory[k].window = w;
end;

function choose(w: window_t): count_t;
begin
  for k: buffer_t do
    if candidate(w, k) & s.directory[k].state = RESIDENT then
      return k;
    endif;
  endfor;
  for k: buffer_t do
    if candidate(w, k) then
      return k;
    endif;
  endfor;
  return BUFFERS;
end;

function holders(k: buffer_t): count_t;
var n: count_t;
begin
  n := 0;
  for o: box_t do
    if live(o) then
      if (s.boxes[o].phase = BOUND | s.boxes[o].phase = ISSUED | s.boxes[o].phase = READING)
         & s.boxes[o].buffer = k then
        n := n + 1;
      endif;
      if s.boxes[o].phase = COMPUTED & !isundefined(s.read_done) then
        if s.read_done = o & s.boxes[o].buffer = k then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

procedure check_order(b: box_t; k: buffer_t);
begin
  if !isundefined(s.held.kind) then
    if s.held.buffer = k & b >= s.held_older then
      error "a box accepted after a tile's first beat bound to the old tile";
    endif;
  endif;
end;

function oldest_bound(): count_t;
begin
  for o: box_t do
    if live(o) then
      if s.boxes[o].phase = BOUND then
        return o;
      endif;
      if s.boxes[o].phase = PIPE | s.boxes[o].phase = UNBOUND then
        return BOXES;
      endif;
    endif;
  endfor;
  return BOXES;
end;

-- START

startstate "reset"
begin
  undefine s;
  s.sent := 0;
  s.released := 0;
  for k: buffer_t do
    s.directory[k].state := EMPTY;
    s.directory[k].refs := 0;
    s.close[k] := false;
  endfor;
  s.slots := 0;
  s.software := IDLE;
  s.port_busy := false;
end;

-- ONE CORE CYCLE

-- Inputs that a cycle does not use are held at zero, so that no successor is
-- generated twice.
ruleset port: 0..3; slice_go: boolean; fill_go: boolean; software_go: boolean;
        plan_buffer: buffer_t; plan_window: window_t; close_value: boolean do
  rule "cycle"
    (port != 1 | s.sent < BOXES)
    & (port != 2 | (s.sent < BOXES & WINDOWS > 1))
    & (port != 3 | (!s.port_busy & (!PROTOCOL | s.software = SENDING)))
    & (PROTOCOL -> (((software_go & s.software = IDLE) | (plan_buffer = 0 & plan_window = 0)) & !close_value))
    & (!PROTOCOL -> ((port = 3 | plan_window = 0) & (port = 3 | software_go | plan_buffer = 0)
                     & (software_go | !close_value)
                     & (!software_go | isundefined(s.close_write.buffer))))
    & (slice_go -> !isundefined(s.reading))
    & (fill_go -> !isundefined(s.tile.buffer))
  ==>
  var n: state_rec;
      entering: command_rec;
      binding: command_rec;
      retry: count_t;
      choice: count_t;
      bound_buffer: count_t;
      granted: count_t;
      issued: count_t;
  begin
    n := s;
    undefine entering;
    bound_buffer := BUFFERS;
    granted := BUFFERS;

    -- PORTS
    if port = 1 | port = 2 then
      entering.kind := BOX;
      entering.box := s.sent;
      n.boxes[s.sent].phase := PIPE;
      n.boxes[s.sent].window := port - 1;
      n.boxes[s.sent].stale := false;
      n.sent := s.sent + 1;
    elsif port = 3 & PROTOCOL then
      entering.kind := FILL;
      entering.buffer := s.plan_buffer;
      entering.window := s.plan_window;
      n.port_busy := true;
      n.software := SENT;
    elsif port = 3 then
      entering.kind := FILL;
      entering.buffer := plan_buffer;
      entering.window := plan_window;
      n.port_busy := true;
    endif;

    -- COMMAND STAGES
    binding := s.stages[CMD_STAGES - 1];
    for i: 0..CMD_STAGES-1 do
      if i = 0 then
        n.stages[0] := entering;
      else
        n.stages[i] := s.stages[i - 1];
      endif;
    endfor;

    -- BINDING STAGE: RETRY OF THE OLDEST UNBOUND BOX
    retry := oldest_unbound();
    if retry < BOXES then
      choice := choose(s.boxes[retry].window);
      if choice < BUFFERS then
        check_order(retry, choice);
        n.boxes[retry].phase := BOUND;
        n.boxes[retry].buffer := choice;
        n.directory[choice].refs := n.directory[choice].refs + 1;
        bound_buffer := choice;
      endif;
    endif;

    -- BINDING STAGE: NEW BOX
    if !isundefined(binding.kind) then
      if binding.kind = BOX then
        if unbound_older(binding.box) then
          n.boxes[binding.box].phase := UNBOUND;
        else
          choice := choose(s.boxes[binding.box].window);
          if choice < BUFFERS then
            check_order(binding.box, choice);
            n.boxes[binding.box].phase := BOUND;
            n.boxes[binding.box].buffer := choice;
            n.directory[choice].refs := n.directory[choice].refs + 1;
            bound_buffer := choice;
          else
            n.boxes[binding.box].phase := UNBOUND;
          endif;
        endif;
      endif;
    endif;

    -- BINDING STAGE: FILL REQUESTS
    if !isundefined(s.held.kind) then
      if s.directory[s.held.buffer].refs = 0 & s.directory[s.held.buffer].state != LOADING
         & isundefined(s.tile.buffer)
         & !(BIND_BLOCKS_GRANT & bound_buffer = s.held.buffer) then
        granted := s.held.buffer;
        n.directory[granted].window := s.held.window;
        n.tile.window := s.held.window;
        undefine n.held;
        undefine n.held_older;
      endif;
    endif;
    if !isundefined(binding.kind) then
      if binding.kind = FILL then
        assert isundefined(s.held.kind) "second fill request while one is held";
        if s.directory[binding.buffer].refs = 0 & s.directory[binding.buffer].state != LOADING
           & isundefined(s.tile.buffer)
           & !(BIND_BLOCKS_GRANT & bound_buffer = binding.buffer) then
          granted := binding.buffer;
          n.directory[granted].window := binding.window;
          n.tile.window := binding.window;
        else
          n.held := binding;
          n.held_older := s.sent;
          for o: box_t do
            if live(o) & o < n.held_older then
              if s.boxes[o].phase = PIPE then
                n.held_older := o;
              endif;
            endif;
          endfor;
          if PROTOCOL & s.directory[binding.buffer].refs != 0 then
            error "a fill sent by the close-bit protocol waits for references";
          endif;
        endif;
      endif;
    endif;
    if granted < BUFFERS then
      n.directory[granted].state := LOADING;
      n.tile.buffer := granted;
      n.tile.writing := false;
      for o: box_t do
        if live(o) then
          if n.boxes[o].phase = BOUND | n.boxes[o].phase = ISSUED | n.boxes[o].phase = READING then
            if n.boxes[o].buffer = granted then
              n.boxes[o].stale := true;
            endif;
          endif;
        endif;
      endfor;
    endif;

    -- ISSUE
    issued := oldest_bound();
    if issued < BOXES then
      if s.directory[s.boxes[issued].buffer].state = RESIDENT & s.slots < SLOTS
         & isundefined(s.issue) then
        n.issue := issued;
        n.boxes[issued].phase := ISSUED;
        n.slots := s.slots + 1;
      endif;
    endif;

    -- SLICE READS
    if !isundefined(s.issue) then
      assert isundefined(s.reading) "box command while the slice is busy";
      alias m: s.memory[s.boxes[s.issue].buffer] do
        if isundefined(m.window) then
          error "a box reads a buffer that was never loaded";
        endif;
        if !m.complete then
          error "a box reads a buffer that is being loaded";
        endif;
        if m.window != s.boxes[s.issue].window then
          error "a box reads a tile other than the one it bound";
        endif;
      endalias;
      n.reading := s.issue;
      n.boxes[s.issue].phase := READING;
      undefine n.issue;
    endif;
    undefine n.read_done;
    if slice_go then
      n.read_done := s.reading;
      n.boxes[s.reading].phase := COMPUTED;
      undefine n.reading;
    endif;

    -- READ DONE AT THE DIRECTORY
    if !isundefined(s.read_done) then
      alias k: s.boxes[s.read_done].buffer do
        if s.directory[k].refs = 0 then
          error "read done for a buffer without references";
        endif;
        n.directory[k].refs := n.directory[k].refs - 1;
      endalias;
    endif;

    -- FILL BEATS
    undefine n.fill_done;
    if !isundefined(s.tile.buffer) then
      if !s.tile.writing then
        for o: box_t do
          if live(o) then
            if s.boxes[o].stale & (s.boxes[o].phase = ISSUED | s.boxes[o].phase = READING
                                   | s.boxes[o].phase = BOUND) & s.boxes[o].buffer = s.tile.buffer then
              error "a fill overwrites a tile that a bound box still needs";
            endif;
          endif;
        endfor;
        n.memory[s.tile.buffer].window := s.tile.window;
        n.memory[s.tile.buffer].complete := false;
        n.tile.writing := true;
        n.port_busy := false;
      elsif fill_go then
        n.memory[s.tile.buffer].complete := true;
        n.fill_done := s.tile.buffer;
        undefine n.tile;
      endif;
    endif;
    if !isundefined(s.fill_done) then
      if s.directory[s.fill_done].state != LOADING then
        error "fill done for a buffer that is not loading";
      endif;
      n.directory[s.fill_done].state := RESIDENT;
    endif;

    -- RELEASE
    if s.released < s.sent then
      if s.boxes[s.released].phase = COMPUTED then
        n.slots := n.slots - 1;
        undefine n.boxes[s.released];
        n.released := s.released + 1;
      endif;
    endif;

    -- CLOSE BITS
    if !isundefined(s.close_write.buffer) then
      if s.close_write.delay <= 1 then
        n.close[s.close_write.buffer] := s.close_write.value;
        undefine n.close_write;
      else
        n.close_write.delay := s.close_write.delay - 1;
      endif;
    endif;

    -- SOFTWARE
    if s.software = SAMPLING then
      if s.wait > 0 then
        n.wait := s.wait - 1;
      endif;
    endif;
    if software_go & !PROTOCOL then
      n.close_write.buffer := plan_buffer;
      n.close_write.value := close_value;
      n.close_write.delay := CLOSE_DELAY - 1;
    elsif software_go then
      switch s.software
      case IDLE:
        if isundefined(s.close_write.buffer) & !s.port_busy then
          n.plan_buffer := plan_buffer;
          n.plan_window := plan_window;
          n.close_write.buffer := plan_buffer;
          n.close_write.value := true;
          n.close_write.delay := CLOSE_DELAY - 1;
          n.wait := SAMPLE_DELAY - 1;
          n.software := SAMPLING;
        endif;
      case SAMPLING:
        if s.wait = 0 & s.directory[s.plan_buffer].refs = 0 then
          n.software := SENDING;
          undefine n.wait;
        endif;
      case SENT:
        if isundefined(s.close_write.buffer) & !s.port_busy then
          n.close_write.buffer := s.plan_buffer;
          n.close_write.value := false;
          n.close_write.delay := CLOSE_DELAY - 1;
          n.software := IDLE;
          undefine n.plan_buffer;
          undefine n.plan_window;
        endif;
      else
      endswitch;
    endif;

    s := n;
  end;
endruleset;

-- PROPERTIES

invariant "references match bound boxes"
  forall k: buffer_t do
    s.directory[k].refs = holders(k)
  endforall;

invariant "boxes bind in arrival order"
  forall b: box_t do
    forall o: box_t do
      !(live(b) & live(o) & o < b & s.boxes[o].phase = UNBOUND
        & s.boxes[b].phase != PIPE & s.boxes[b].phase != UNBOUND)
    endforall
  endforall;

liveness "every box is released"
  !CHECK_PROGRESS | s.released = BOXES;
