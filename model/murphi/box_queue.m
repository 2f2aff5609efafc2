-- Shared box queue: free list, one linked list per level, credits at the port.

const
  ENTRIES: 3;
  LEVELS: 2;
  BOXES: 8;
  PORT_DELAY: 2;              -- port to the queue
  CREDIT_DELAY: 1;            -- freed entry to the port's credit count
  CHECK_PROGRESS: true;

type
  entry_t: 0..ENTRIES-1;
  entry_count_t: 0..ENTRIES;
  level_t: 0..LEVELS-1;
  box_t: 0..BOXES-1;
  count_t: 0..BOXES;
  freed_t: 0..LEVELS;
  take_mask_t: 0..3;          -- one bit for each level: its slice takes a box

  box_rec: record
    box: box_t;
    level: level_t;
  end;

  list_rec: record
    head: entry_t;
    tail: entry_t;
  end;

  state_rec: record
    credits: entry_count_t;
    port_pipe: array [0..PORT_DELAY-1] of box_rec;
    credit_pipe: array [0..CREDIT_DELAY-1] of freed_t;
    next: array [entry_t] of entry_t;
    data: array [entry_t] of box_rec;
    free: list_rec;
    lists: array [level_t] of list_rec;
    stuck: boolean;                       -- the slice of level 0 never takes a box
    sent: count_t;
    issued: count_t;
    last_issued: array [level_t] of box_t;
  end;

var
  s: state_rec;

-- FUNCTIONS

function take(mask: take_mask_t; l: level_t): boolean;
var rest: take_mask_t;
begin
  rest := mask;
  for i: level_t do
    if i < l then
      rest := rest / 2;
    endif;
  endfor;
  return rest % 2 = 1;
end;

function length(head: entry_t; tail: entry_t): entry_count_t;
var e: entry_t; n: entry_count_t; done: boolean;
begin
  if isundefined(head) then
    return 0;
  endif;
  e := head;
  n := 1;
  done := false;
  for i: entry_t do
    if !done then
      if e = tail then
        done := true;
      else
        e := s.next[e];
        n := n + 1;
      endif;
    endif;
  endfor;
  assert done "a list does not reach its tail";
  return n;
end;

function on_list(x: entry_t; head: entry_t; tail: entry_t): boolean;
var e: entry_t;
begin
  if isundefined(head) then
    return false;
  endif;
  e := head;
  for i: entry_t do
    if e = x then
      return true;
    endif;
    if e = tail then
      return false;
    endif;
    e := s.next[e];
  endfor;
  return false;
end;

function places(x: entry_t): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  if on_list(x, s.free.head, s.free.tail) then
    n := n + 1;
  endif;
  for l: level_t do
    if on_list(x, s.lists[l].head, s.lists[l].tail) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_flight(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for i: 0..PORT_DELAY-1 do
    if !isundefined(s.port_pipe[i].box) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function returning(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for i: 0..CREDIT_DELAY-1 do
    n := n + s.credit_pipe[i];
  endfor;
  return n;
end;

function queued(): entry_count_t;
var n: entry_count_t;
begin
  n := 0;
  for l: level_t do
    n := n + length(s.lists[l].head, s.lists[l].tail);
  endfor;
  return n;
end;

-- START

ruleset stuck: boolean do
  startstate "reset"
  begin
    undefine s;
    s.credits := ENTRIES;
    for i: 0..CREDIT_DELAY-1 do
      s.credit_pipe[i] := 0;
    endfor;
    for e: entry_t do
      if e < ENTRIES - 1 then
        s.next[e] := e + 1;
      endif;
    endfor;
    s.free.head := 0;
    s.free.tail := ENTRIES - 1;
    s.stuck := stuck;
    s.sent := 0;
    s.issued := 0;
  end;
endruleset;

-- ONE CORE CYCLE

ruleset accept: 0..LEVELS; taken: take_mask_t do
  rule "cycle"
    (accept = 0 | (s.sent < BOXES & s.credits > 0))
    & !(s.stuck & take(taken, 0))
  ==>
  var n: state_rec;
      arriving: box_rec;
      freed: freed_t;
      popped: array [level_t] of entry_t;
      e: entry_t;
  begin
    n := s;
    freed := 0;
    undefine popped;

    -- PORT
    for i: 0..PORT_DELAY-1 do
      if i = 0 then
        undefine n.port_pipe[0];
        if accept > 0 then
          n.port_pipe[0].box := s.sent;
          n.port_pipe[0].level := accept - 1;
          n.sent := s.sent + 1;
          n.credits := s.credits - 1;
        endif;
      else
        n.port_pipe[i] := s.port_pipe[i - 1];
      endif;
    endfor;
    arriving := s.port_pipe[PORT_DELAY - 1];

    -- ISSUE FROM THE HEAD OF EACH LEVEL LIST
    for l: level_t do
      if take(taken, l) & !isundefined(s.lists[l].head) then
        e := s.lists[l].head;
        popped[l] := e;
        if !isundefined(s.last_issued[l]) then
          if s.data[e].box < s.last_issued[l] then
            error "a level list issues out of order";
          endif;
        endif;
        n.last_issued[l] := s.data[e].box;
        n.issued := n.issued + 1;
        if e = s.lists[l].tail then
          undefine n.lists[l];
        else
          n.lists[l].head := s.next[e];
        endif;
        undefine n.data[e];
        undefine n.next[e];
        freed := freed + 1;
      endif;
    endfor;

    -- ARRIVAL: BYPASS OR ALLOCATION
    if !isundefined(arriving.box) then
      alias l: arriving.level do
        if take(taken, l) & isundefined(s.lists[l].head) then
          if !isundefined(s.last_issued[l]) then
            if arriving.box < s.last_issued[l] then
              error "a bypass overtakes a queued box";
            endif;
          endif;
          n.last_issued[l] := arriving.box;
          n.issued := n.issued + 1;
          freed := freed + 1;
        else
          if isundefined(s.free.head) then
            error "no free entry for a box that had a credit";
          endif;
          e := s.free.head;
          if e = s.free.tail then
            undefine n.free;
          else
            n.free.head := s.next[e];
          endif;
          n.data[e] := arriving;
          undefine n.next[e];
          if isundefined(n.lists[l].head) then
            n.lists[l].head := e;
          else
            n.next[n.lists[l].tail] := e;
          endif;
          n.lists[l].tail := e;
        endif;
      endalias;
    endif;

    -- FREED ENTRIES GO TO THE TAIL OF THE FREE LIST
    for l: level_t do
      if !isundefined(popped[l]) then
        if isundefined(n.free.head) then
          n.free.head := popped[l];
        else
          n.next[n.free.tail] := popped[l];
        endif;
        n.free.tail := popped[l];
      endif;
    endfor;

    -- CREDITS BACK TO THE PORT
    n.credits := n.credits + s.credit_pipe[CREDIT_DELAY - 1];
    for i: 0..CREDIT_DELAY-1 do
      if i = 0 then
        n.credit_pipe[0] := freed;
      else
        n.credit_pipe[i] := s.credit_pipe[i - 1];
      endif;
    endfor;

    s := n;
  end;
endruleset;

-- PROPERTIES

invariant "every entry is on exactly one list"
  forall x: entry_t do
    places(x) = 1
  endforall;

invariant "credits, boxes in flight and queued boxes add up to the pool"
  s.credits + in_flight() + queued() + returning() = ENTRIES;

liveness "every box is issued, or every box of level 1 when level 0 is stuck"
  !CHECK_PROGRESS
  | s.issued = BOXES
  | (s.stuck & isundefined(s.lists[1].head)
     & forall i: 0..PORT_DELAY-1 do
         isundefined(s.port_pipe[i].box) | s.port_pipe[i].level = 0
       endforall);
