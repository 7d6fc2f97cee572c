const
  LINES: 4;
  WORDS: 2;
  FRAME_WORDS: 8;
  DEPTH: 3;
  PUSH_MAX: 3;
  BLANK_MIN: 1;
  BLANK_MAX: 3;
  STALLING_SOURCE: false;

type
  line_t: 0..LINES-1;
  pos_t: 0..FRAME_WORDS-1;
  next_t: 0..FRAME_WORDS;
  height_t: 1..LINES;
  margin_t: 1..2;
  kind_t: enum { UPDATE_START, UPDATE_WORD, UPDATE_END };

  rect_t: record
    top: line_t;
    height: height_t;
    early: boolean;
  end;

  entry_t: record
    kind: kind_t;
    rect: rect_t;
    pos: pos_t;
    aged: boolean;
  end;

var
  -- link and update fifo
  link_busy: boolean;
  link_rect: rect_t;
  link_next: next_t;
  link_pushes: 0..PUSH_MAX;
  fifo: array [0..DEPTH-1] of entry_t;
  fifo_count: 0..DEPTH;

  -- update in the core
  open: boolean;
  cur: rect_t;
  reached: boolean;
  trailed: boolean;
  cur_margin: margin_t;
  margin: margin_t;
  lost: boolean;
  mbist: boolean;

  -- refresh timing and scanout
  active: boolean;
  scan: next_t;
  blank: 0..BLANK_MAX;
  frame_blank: boolean;
  pend_done: boolean;
  pend_early: boolean;

  -- checker state
  expect: next_t;
  fresh: array [pos_t] of boolean;
  cur_missed: boolean;
  cur_shown: boolean;
  owed_now: boolean;
  owed_next: boolean;

-- rectangle geometry

function first_pos(r: rect_t): pos_t;
begin
  return r.top * WORDS;
end;

function next_pos(r: rect_t; p: pos_t): next_t;
begin
  if p + 1 = (r.top + r.height) * WORDS then
    return FRAME_WORDS;
  end;
  return p + 1;
end;

function inside(r: rect_t; p: pos_t): boolean;
begin
  return p / WORDS >= r.top & p / WORDS < r.top + r.height;
end;

function whole_frame(r: rect_t): boolean;
begin
  return r.top = 0 & r.height = LINES;
end;

function all_fresh(): boolean;
begin
  return forall p: pos_t do fresh[p] end;
end;

-- fifo

procedure push(kind: kind_t; p: next_t);
begin
  assert fifo_count < DEPTH "fifo overflow";
  fifo[fifo_count].kind := kind;
  fifo[fifo_count].aged := false;
  if kind = UPDATE_START then
    fifo[fifo_count].rect := link_rect;
  end;
  if kind = UPDATE_WORD then
    fifo[fifo_count].pos := p;
  end;
  fifo_count := fifo_count + 1;
  link_pushes := link_pushes + 1;
end;

procedure pop();
begin
  for i: 0..DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[DEPTH-1];
  fifo_count := fifo_count - 1;
end;

-- scanout

procedure read_word(p: pos_t);
begin
  if !frame_blank then
    assert fresh[p] "scanout shows erased data";
  end;
  if open then
    if inside(cur, p) & p >= expect then
      if trailed then
        assert STALLING_SOURCE "scanout read a word of the trailed update before its write";

        -- overtaken, so the completion must start a frame of its own
        trailed := false;
      end;
      cur_missed := true;
    end;
  end;
end;

procedure start_frame();
begin
  assert !owed_now "frame started with a completion still owed to the last";
  active := true;
  undefine blank;
  frame_blank := lost;
  if owed_next then
    owed_next := false;
    owed_now := true;
  end;
  if open then
    cur_missed := frame_blank;
    if cur.early & reached then
      trailed := true;
    end;
  end;
  pend_done := false;
  pend_early := false;
  read_word(0);
  scan := 1;
end;

procedure end_frame();
begin
  active := false;
  blank := 0;
  owed_now := false;
  if open then
    if !cur_missed then
      cur_shown := true;
    end;
  end;
  undefine scan;
  undefine frame_blank;
end;

-- update entries in the core

procedure close_update();
begin
  open := false;
  undefine cur;
  undefine cur_margin;
  undefine reached;
  undefine trailed;
  undefine expect;
  undefine cur_missed;
  undefine cur_shown;
end;

procedure accept_start(e: entry_t);
begin
  assert !open "start inside an open update";
  open := true;
  cur := e.rect;
  cur_margin := margin;
  reached := false;
  trailed := false;

  -- a frame started early would be blanked, so the restoring update runs without early transport
  if lost then
    cur.early := false;
  end;
  expect := first_pos(cur);
  cur_shown := false;
  cur_missed := false;
  if active then
    if frame_blank | scan > first_pos(cur) then
      cur_missed := true;
    end;
  end;
end;

procedure accept_word(e: entry_t);
begin
  assert e.pos = expect "word out of order, lost or repeated";
  fresh[e.pos] := true;
  expect := next_pos(cur, e.pos);
  if cur.early & !reached & e.pos / WORDS >= cur.top + cur_margin then
    reached := true;
    pend_early := true;
    cover active "early request held during a frame";
  end;
end;

procedure accept_end();
begin
  assert expect = FRAME_WORDS "update ended with words missing";
  if whole_frame(cur) & lost then
    assert all_fresh() "erased frame marked valid";
    lost := false;
    cover true "frame restored";
  end;
  if trailed then
    cover true "trailed update completes";
  else
    pend_done := true;
    cover active "completion held during a frame";
  end;
  if !lost & !cur_shown then
    if active & !cur_missed then
      owed_now := true;
    else
      owed_next := true;
    end;
  end;
  close_update();
end;

-- link

ruleset top: line_t; height: height_t; early: boolean do
  rule "link sends start"
    !link_busy & top + height <= LINES
    & fifo_count < DEPTH & link_pushes < PUSH_MAX
  ==>
  begin
    link_busy := true;
    link_rect.top := top;
    link_rect.height := height;
    link_rect.early := early;
    push(UPDATE_START, 0);
    link_next := first_pos(link_rect);
  end;
end;

rule "link sends word or end"
  link_busy & fifo_count < DEPTH & link_pushes < PUSH_MAX
==>
begin
  if link_next = FRAME_WORDS then
    push(UPDATE_END, 0);
    link_busy := false;
    undefine link_rect;
    undefine link_next;
  else
    push(UPDATE_WORD, link_next);
    link_next := next_pos(link_rect, link_next);
  end;
end;

-- core side of the fifo

rule "core reads fifo"
  fifo_count > 0
==>
var
  e: entry_t;
begin
  e := fifo[0];
  pop();
  if !mbist then
    switch e.kind
      case UPDATE_START:
        accept_start(e);
      case UPDATE_WORD:
        if open then
          accept_word(e);
        else
          cover true "stale word discarded";
        end;
      case UPDATE_END:
        if open then
          accept_end();
        end;
    end;
  end;
end;

-- scanout period

-- one firing is one word period of scanout (32 core cycles), and the link
-- delivers at least one fifo entry in it unless the source may stall
rule "scanout period"
  (STALLING_SOURCE | !link_busy | link_pushes > 0 | fifo_count = DEPTH)
  & !(exists i: 0..DEPTH-1 do i < fifo_count & fifo[i].aged end)
==>
var
  start: boolean;
begin
  link_pushes := 0;
  for i: 0..DEPTH-1 do
    if i < fifo_count then
      fifo[i].aged := true;
    end;
  end;

  if active then
    read_word(scan);
    if scan = FRAME_WORDS - 1 then
      end_frame();
    else
      scan := scan + 1;
    end;
  else
    blank := blank + 1;
    start := (blank >= BLANK_MIN & (pend_done | pend_early)) | blank = BLANK_MAX;
    assert !(owed_next & blank >= BLANK_MIN & !start) "completed update not followed by a frame";
    if start then
      cover !pend_done & !pend_early "frame at the longest interval";
      start_frame();
    end;
  end;
end;

-- ring

ruleset m: margin_t do
  rule "ring writes margin"
    margin != m
  ==>
  begin
    margin := m;
  end;
end;

rule "mbist starts"
  !mbist
==>
begin
  mbist := true;
  lost := true;
  for p: pos_t do
    fresh[p] := false;
  end;
  if open then
    cover true "update dropped by mbist";
    close_update();
  end;
  pend_done := false;
  pend_early := false;
  owed_now := false;
  owed_next := false;
  if active then
    frame_blank := true;
  end;
end;

rule "mbist ends"
  mbist
==>
begin
  mbist := false;
end;

-- reset

ruleset m: margin_t do
  startstate "reset"
  begin
    undefine link_rect;
    undefine link_next;
    undefine fifo;
    undefine cur;
    undefine cur_margin;
    undefine reached;
    undefine expect;
    undefine cur_missed;
    undefine cur_shown;
    undefine scan;
    undefine frame_blank;
    undefine trailed;
    link_busy := false;
    link_pushes := 0;
    fifo_count := 0;
    open := false;
    margin := m;
    lost := true;
    mbist := false;
    active := false;
    blank := 0;
    pend_done := false;
    pend_early := false;
    owed_now := false;
    owed_next := false;
    for p: pos_t do
      fresh[p] := false;
    end;
  end;
end;

invariant "owed frame is running"
  owed_now -> active;

invariant "valid frame holds no erased word"
  !lost -> all_fresh();

invariant "lost frame owes nothing"
  lost -> !owed_now & !owed_next;
