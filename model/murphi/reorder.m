-- Result landing, reorder banks and release in arrival order, one rule per core cycle.

const
  LEVELS: 2;
  SLOTS: 2;                   -- box slots per level bank
  BEATS: 2;                   -- words per packet
  LANDING: 1;                 -- landing buffer words per level
  BOXES: 5;
  READ_LATENCY: 2;            -- bank read to the skid buffer
  SKID: 4;
  CHECK_PROGRESS: true;

type
  level_t: 0..LEVELS-1;
  kind_t: 0..LEVELS;          -- a level, or LEVELS for an illegal box
  box_t: 0..BOXES-1;
  count_t: 0..BOXES;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  landing_count_t: 0..LANDING;
  slice_mask_t: 0..3;         -- one bit for each level: its slice makes a word
  skid_count_t: 0..SKID;

  word_rec: record
    box: box_t;
    beat: beat_t;
  end;

  slot_rec: record
    box: box_t;
    produced: beat_count_t;
    written: beat_count_t;
  end;

  level_rec: record
    slots: array [slot_t] of slot_rec;    -- bank slots in issue order
    used: slot_count_t;
    wire: word_rec;                       -- word on its way to the landing buffer
    landing: array [0..LANDING-1] of word_rec;
    landed: landing_count_t;
    credits: landing_count_t;
  end;

  beat_rec: record
    box: box_t;
    beat: beat_t;
    last: boolean;
  end;

  state_rec: record
    kinds: array [box_t] of kind_t;
    sent: count_t;
    issued: array [box_t] of boolean;
    levels: array [level_t] of level_rec;
    read_count: count_t;                  -- packets whose last beat was read
    next_beat: beat_t;                    -- next beat of the packet being read
    pipe: array [0..READ_LATENCY-1] of beat_rec;
    skid: array [0..SKID-1] of beat_rec;
    skid_count: skid_count_t;
    ready_registered: boolean;
    delivered: count_t;
    expected_beat: beat_t;
  end;

var
  s: state_rec;

-- FUNCTIONS

function live(b: box_t): boolean;
begin
  return b >= s.delivered & b < s.sent;
end;

function go(mask: slice_mask_t; l: level_t): boolean;
var rest: slice_mask_t;
begin
  rest := mask;
  for i: level_t do
    if i < l then
      rest := rest / 2;
    endif;
  endfor;
  return rest % 2 = 1;
end;

function complete(b: box_t): boolean;
begin
  if s.kinds[b] = LEVELS then
    return true;
  endif;
  alias q: s.levels[s.kinds[b]] do
    if q.used = 0 then
      return false;
    endif;
    return q.slots[0].box = b & q.slots[0].written = BEATS;
  endalias;
end;

function last_beat(b: box_t; beat: beat_t): boolean;
begin
  return s.kinds[b] = LEVELS | beat = BEATS - 1;
end;

-- START

startstate "reset"
begin
  undefine s;
  s.sent := 0;
  s.read_count := 0;
  for l: level_t do
    s.levels[l].used := 0;
    s.levels[l].landed := 0;
    s.levels[l].credits := LANDING;
  endfor;
  s.skid_count := 0;
  s.ready_registered := false;
  s.delivered := 0;
  s.expected_beat := 0;
end;

-- ONE CORE CYCLE

ruleset accept: 0..LEVELS+1; slice_go: slice_mask_t; ready: boolean do
  rule "cycle"
    (accept = 0 | s.sent < BOXES)
  ==>
  var n: state_rec;
      reading: count_t;
      read_level: count_t;
      beat: beat_rec;
      first: count_t;
  begin
    n := s;

    -- ACCEPT
    if accept > 0 then
      n.kinds[s.sent] := accept - 1;
      n.issued[s.sent] := false;
      n.sent := s.sent + 1;
    endif;

    -- ISSUE IN ORDER PER LEVEL
    for l: level_t do
      first := BOXES;
      for b: box_t do
        if first = BOXES & live(b) then
          if s.kinds[b] = l & !s.issued[b] then
            first := b;
          endif;
        endif;
      endfor;
      if first < BOXES & s.levels[l].used < SLOTS then
        n.levels[l].slots[s.levels[l].used].box := first;
        n.levels[l].slots[s.levels[l].used].produced := 0;
        n.levels[l].slots[s.levels[l].used].written := 0;
        n.levels[l].used := s.levels[l].used + 1;
        n.issued[first] := true;
      endif;
    endfor;

    -- RELEASE DECISION AND BANK READ
    reading := BOXES;
    undefine beat;
    if s.ready_registered & s.read_count < s.sent then
      if !isundefined(s.next_beat) then
        reading := s.read_count;
        beat.beat := s.next_beat;
      elsif complete(s.read_count) then
        reading := s.read_count;
        beat.beat := 0;
      endif;
    endif;
    read_level := LEVELS;
    if reading < BOXES then
      beat.box := reading;
      beat.last := last_beat(reading, beat.beat);
      if s.kinds[reading] < LEVELS then
        read_level := s.kinds[reading];
        alias q: s.levels[read_level] do
          assert q.used > 0 & q.slots[0].box = reading "read of a slot that is not the bank's head";
          assert q.slots[0].written = BEATS "read of an incomplete packet";
        endalias;
      endif;
      if beat.last then
        undefine n.next_beat;
        n.read_count := s.read_count + 1;
      else
        n.next_beat := beat.beat + 1;
      endif;
    endif;

    -- OUTPUT PIPE, SKID BUFFER AND CONSUMER
    for i: 0..READ_LATENCY-1 do
      if i = 0 then
        n.pipe[0] := beat;
      else
        n.pipe[i] := s.pipe[i - 1];
      endif;
    endfor;
    if ready & s.skid_count > 0 then
      alias h: s.skid[0] do
        assert h.box = s.delivered & h.beat = s.expected_beat "beat out of order";
        assert h.last = last_beat(h.box, h.beat) "wrong last flag";
        if h.last then
          n.delivered := s.delivered + 1;
          undefine n.kinds[h.box];
          undefine n.issued[h.box];
          n.expected_beat := 0;
        else
          n.expected_beat := s.expected_beat + 1;
        endif;
      endalias;
      for i: 0..SKID-1 do
        if i < SKID - 1 then
          n.skid[i] := s.skid[i + 1];
        endif;
      endfor;
      undefine n.skid[SKID - 1];
      n.skid_count := s.skid_count - 1;
    endif;
    if !isundefined(s.pipe[READ_LATENCY - 1].box) then
      if n.skid_count = SKID then
        error "skid buffer overflow";
      endif;
      n.skid[n.skid_count] := s.pipe[READ_LATENCY - 1];
      n.skid_count := n.skid_count + 1;
    endif;
    n.ready_registered := ready;

    -- SLICES, LANDING BUFFERS AND BANK WRITES
    for l: level_t do
      alias q: s.levels[l] do
        undefine n.levels[l].wire;
        if go(slice_go, l) & q.credits > 0 then
          for i: slot_t do
            if isundefined(n.levels[l].wire.box) & i < q.used then
              if q.slots[i].produced < BEATS then
                n.levels[l].wire.box := q.slots[i].box;
                n.levels[l].wire.beat := q.slots[i].produced;
                n.levels[l].slots[i].produced := q.slots[i].produced + 1;
                n.levels[l].credits := q.credits - 1;
              endif;
            endif;
          endfor;
        endif;

        if q.landed > 0 & read_level != l then
          alias w: q.landing[0] do
            for i: slot_t do
              if i < q.used then
                if q.slots[i].box = w.box then
                  assert q.slots[i].written = w.beat "word lands out of order";
                  n.levels[l].slots[i].written := q.slots[i].written + 1;
                endif;
              endif;
            endfor;
          endalias;
          for i: 0..LANDING-1 do
            if i < LANDING - 1 then
              n.levels[l].landing[i] := q.landing[i + 1];
            endif;
          endfor;
          undefine n.levels[l].landing[LANDING - 1];
          n.levels[l].landed := q.landed - 1;
          n.levels[l].credits := n.levels[l].credits + 1;
        endif;

        if !isundefined(q.wire.box) then
          assert n.levels[l].landed < LANDING "landing buffer overflow";
          n.levels[l].landing[n.levels[l].landed] := q.wire;
          n.levels[l].landed := n.levels[l].landed + 1;
        endif;
      endalias;
    endfor;

    -- FREE THE SLOT OF A PACKET WHOSE LAST BEAT WAS READ
    if reading < BOXES & read_level < LEVELS then
      if beat.last then
        alias q: n.levels[read_level] do
          for i: slot_t do
            if i < SLOTS - 1 then
              q.slots[i] := q.slots[i + 1];
            endif;
          endfor;
          undefine q.slots[SLOTS - 1];
          q.used := q.used - 1;
        endalias;
      endif;
    endif;

    s := n;
  end;
endruleset;

-- PROPERTIES

invariant "credits match the landing buffer"
  forall l: level_t do
    s.levels[l].credits + s.levels[l].landed
      + (isundefined(s.levels[l].wire.box) ? 0 : 1) = LANDING
  endforall;

liveness "every packet is delivered"
  !CHECK_PROGRESS | s.delivered = BOXES;
