const
  BANDS: 2;
  DEPTH: 2;
  SEQ: 8;
  READ_GAP: 4;
  TEST_CYCLES: 2;
  DRAIN_MAX: 5;
  WAIT_MAX: 3;

type
  band_t: 0..BANDS-1;
  seq_t: 0..SEQ-1;
  op_t: enum { IDLE, READ, WRITE };
  phase_t: enum { FUNCTIONAL, DRAIN, ENTER_GUARD, TEST, EXIT_WAIT, EXIT_GUARD };

  entry_t: record
    band: band_t;
    seq: seq_t;
  end;

  stage_t: record
    valid: boolean;
    band: band_t;
    seq: seq_t;
  end;

  macro_t: record
    op: op_t;
    seq: seq_t;
  end;

var
  -- update fifo, read side
  fifo: array [0..DEPTH-1] of entry_t;
  fifo_count: 0..DEPTH;

  -- write pipeline
  w1: stage_t;
  w2: stage_t;

  -- scanout read address register
  r0: stage_t;
  read_gap: 0..READ_GAP-1;

  -- per-macro address and arbitration register
  w3: array [band_t] of macro_t;

  -- mbist control
  phase: phase_t;
  test_band: band_t;
  test_count: 0..TEST_CYCLES;
  bist_en: array [band_t] of boolean;
  bist_men: array [band_t] of boolean;

  -- checker state
  link_seq: seq_t;
  retire_seq: seq_t;
  read_due: array [band_t] of boolean;
  bist_en_before: array [band_t] of boolean;
  access_before: array [band_t] of boolean;
  stall_cycles: 0..1;
  wait_cycles: 0..WAIT_MAX;
  drain_cycles: 0..DRAIN_MAX;

function access(b: band_t): boolean;
begin
  return w3[b].op != IDLE | bist_men[b];
end;

function stopped(): boolean;
begin
  return phase != FUNCTIONAL & phase != EXIT_GUARD;
end;

procedure retire(s: seq_t);
begin
  assert s = retire_seq "write lost, repeated or out of order";
  retire_seq := (retire_seq + 1) % SEQ;
end;

procedure pop(var e: entry_t);
begin
  e := fifo[0];
  for i: 0..DEPTH-2 do
    fifo[i] := fifo[i+1];
  end;
  undefine fifo[DEPTH-1];
  fifo_count := fifo_count - 1;
end;

procedure clear_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.band;
  undefine s.seq;
end;

-- one core clock cycle, with a fifo word, a scanout read and an mbist command as inputs

ruleset arrive: 0..BANDS; read: 0..BANDS; command: boolean do
  rule "clock"
    (arrive = BANDS | fifo_count < DEPTH)
    & (read = BANDS | (read_gap = READ_GAP-1 & !stopped()))
    & (!command | phase = FUNCTIONAL)
  ==>
  var
    stall: boolean;
    next_w1: stage_t;
    next_w2: stage_t;
    next_r0: stage_t;
    next_w3: array [band_t] of macro_t;
    e: entry_t;
    waiting: boolean;
  begin
    -- macro pins this cycle
    for b: band_t do
      if bist_en[b] != bist_en_before[b] then
        assert !access_before[b] & !access(b) "access in an A_BIST_EN guard cycle";
      end;
      if bist_en[b] then
        assert w3[b].op = IDLE "functional access while A_BIST_EN is high";
      end;
      if w3[b].op = WRITE then
        retire(w3[b].seq);
      end;
      assert read_due[b] = (w3[b].op = READ) "read not issued in its cycle";
      bist_en_before[b] := bist_en[b];
      access_before[b] := access(b);
    end;

    waiting := fifo_count > 0;

    -- arbitration: the read wins and the write pipeline holds
    stall := r0.valid & w2.valid & r0.band = w2.band;
    for b: band_t do
      next_w3[b].op := IDLE;
      undefine next_w3[b].seq;
      read_due[b] := false;
    end;
    if r0.valid then
      next_w3[r0.band].op := READ;
      read_due[r0.band] := true;
    end;
    next_w1 := w1;
    next_w2 := w2;
    if !stall then
      if w2.valid then
        next_w3[w2.band].op := WRITE;
        next_w3[w2.band].seq := w2.seq;
      end;
      next_w2 := w1;
      clear_stage(next_w1);
      if fifo_count > 0 & !stopped() then
        pop(e);
        waiting := false;
        next_w1.valid := true;
        next_w1.band := e.band;
        next_w1.seq := e.seq;
      end;
    end;

    -- fifo read side discards while the macros are under test
    if stopped() & fifo_count > 0 & !w1.valid & !w2.valid then
      pop(e);
      waiting := false;
      retire(e.seq);
      cover true "word discarded under mbist";
    end;

    -- bounded waits
    if stall then
      cover true "read beats a write to its macro";
      assert stall_cycles = 0 "write stalled twice in a row";
      stall_cycles := 1;
    else
      stall_cycles := 0;
    end;
    if waiting then
      assert wait_cycles < WAIT_MAX "fifo read side starved";
      wait_cycles := wait_cycles + 1;
    else
      wait_cycles := 0;
    end;

    -- scanout read address
    clear_stage(next_r0);
    if read < BANDS then
      cover phase = EXIT_GUARD "read issued in the cycle the stop is released";
      next_r0.valid := true;
      next_r0.band := read;
      read_gap := 0;
    elsif read_gap < READ_GAP-1 then
      read_gap := read_gap + 1;
    end;

    -- link side of the fifo
    if arrive < BANDS then
      fifo[fifo_count].band := arrive;
      fifo[fifo_count].seq := link_seq;
      fifo_count := fifo_count + 1;
      link_seq := (link_seq + 1) % SEQ;
    end;

    -- mbist control
    switch phase
      case FUNCTIONAL:
        if command then
          cover r0.valid & w2.valid & w1.valid "mbist command with a read and two writes in flight";
          phase := DRAIN;
          drain_cycles := 0;
        end;
      case DRAIN:
        assert drain_cycles < DRAIN_MAX "mbist entry takes too long";
        drain_cycles := drain_cycles + 1;

        -- the stopped registers may still hold accesses for the macros
        if !r0.valid & !w1.valid & !w2.valid & forall b: band_t do w3[b].op = IDLE end then
          for b: band_t do
            bist_en[b] := true;
          end;
          phase := ENTER_GUARD;
          undefine drain_cycles;
        end;
      case ENTER_GUARD:
        phase := TEST;
        test_band := 0;
        test_count := 0;
        bist_men[0] := true;
      case TEST:
        test_count := test_count + 1;
        if test_count = TEST_CYCLES then
          bist_men[test_band] := false;
          if test_band = BANDS-1 then
            phase := EXIT_WAIT;
            undefine test_band;
            undefine test_count;
          else
            test_band := test_band + 1;
            test_count := 0;
            bist_men[test_band] := true;
          end;
        end;
      case EXIT_WAIT:
        for b: band_t do
          bist_en[b] := false;
        end;
        phase := EXIT_GUARD;
      case EXIT_GUARD:
        phase := FUNCTIONAL;
    end;

    w1 := next_w1;
    w2 := next_w2;
    r0 := next_r0;
    w3 := next_w3;
  end;
end;

startstate "reset"
begin
  undefine fifo;
  fifo_count := 0;
  clear_stage(w1);
  clear_stage(w2);
  clear_stage(r0);
  read_gap := READ_GAP-1;
  for b: band_t do
    w3[b].op := IDLE;
    undefine w3[b].seq;
    bist_en[b] := false;
    bist_men[b] := false;
    read_due[b] := false;
    bist_en_before[b] := false;
    access_before[b] := false;
  end;
  phase := FUNCTIONAL;
  undefine test_band;
  undefine test_count;
  undefine drain_cycles;
  link_seq := 0;
  retire_seq := 0;
  stall_cycles := 0;
  wait_cycles := 0;
end;

liveness "pipeline drains"
  phase = FUNCTIONAL & fifo_count = 0 & !w1.valid & !w2.valid;
