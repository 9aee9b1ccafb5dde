-- ----------------------------------------------------------------------------
-- link_protocol.m : frame lock, release, flush and resets of two lanes
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  LANES              : 2;
  FRAME_WORDS        : 2;
  ENTRIES            : 4;      -- two frames
  POINTER_RANGE      : 8;
  CROSSING_RANGE     : 8;
  TICKS_PER_CROSSING : 4;      -- core cycles
  TICKS_PER_WORD     : 2;      -- one rx word every second core cycle
  TICK_RANGE         : 32;     -- TICKS_PER_CROSSING * CROSSING_RANGE
  OFFSET_MAX         : 2;      -- lane arrival offset, core cycles
  RELEASE_DELAY      : 5;
  RX_RESET_TICKS     : 4;
  CORE_RESET_TICKS   : 8;
  EVENT_BUDGET       : 1;
  REJOIN_LIMIT       : 1;

type
  lane_t     : 0..LANES - 1;
  tick_t     : 0..TICK_RANGE - 1;
  offset_t   : 0..OFFSET_MAX;
  word_t     : 0..FRAME_WORDS - 1;
  count_t    : 0..FRAME_WORDS;
  entry_t    : 0..ENTRIES - 1;
  pointer_t  : 0..POINTER_RANGE - 1;
  crossing_t : 0..CROSSING_RANGE - 1;
  budget_t   : 0..EVENT_BUDGET;
  wait_t     : 0..REJOIN_LIMIT + 1;
  timer_t    : 0..15;
  lock_t     : enum { HUNT, CONFIRM, LOCKED };

  entry_r : record
    frame : crossing_t;
    word  : word_t;
    lap   : boolean;
  end;

  head_r : record
    valid : boolean;
    stale : boolean;
    first : boolean;
    frame : crossing_t;
  end;

  -- rx_clk side
  writer_r : record
    offset       : offset_t;
    reset        : boolean;
    reset_timer  : timer_t;
    corrupt      : boolean;
    lock         : lock_t;
    missed_sync  : boolean;
    hold         : boolean;
    core_reset_1 : boolean;
    core_reset_2 : boolean;
    pointer      : pointer_t;
    gray         : pointer_t;
    storage      : array [entry_t] of entry_r;
  end;

  -- core_clk side
  reader_r : record
    gray_last    : pointer_t;
    sync_1       : pointer_t;
    sync_2       : pointer_t;
    lock_1       : boolean;
    lock_2       : boolean;
    rx_reset_1   : boolean;
    rx_reset_2   : boolean;
    reset_last   : boolean;
    lock_last    : boolean;
    fill_error   : boolean;
    pointer      : pointer_t;
    head         : head_r;
    aligned      : boolean;
    pops         : count_t;
    last_frame   : crossing_t;
    last_word    : word_t;
    waiting      : wait_t;
  end;

var
  now            : tick_t;
  core_edge      : boolean;
  events         : budget_t;

  core_reset     : boolean;
  core_timer     : timer_t;
  counter_valid  : boolean;
  last_release   : crossing_t;
  start_q        : boolean;
  read_q         : boolean;
  flush_q        : boolean;
  flush_request  : boolean;
  crossing_q     : crossing_t;

  writer         : array [lane_t] of writer_r;
  reader         : array [lane_t] of reader_r;

-- ============================================================================
-- Helpers
-- ============================================================================

function gray(value : pointer_t) : pointer_t;
begin
  return value ^ (value >> 1);
end;

function binary(code : pointer_t) : pointer_t;
begin
  return code ^ (code >> 1) ^ (code >> 2);
end;

function bit(value : pointer_t; i : 0..2) : 0..1;
begin
  return (value >> i) % 2;
end;

-- A synchronizer sample may mix the old and new value of every bit that
-- changed since the previous core edge.
function possible_sample(old : pointer_t; new : pointer_t; sample : pointer_t) : boolean;
begin
  for i : 0..2 do
    if bit(sample, i) != bit(old, i) & bit(sample, i) != bit(new, i) then
      return false;
    end;
  end;
  return true;
end;

function is_rx_edge(l : lane_t; t : tick_t) : boolean;
begin
  return (t + TICK_RANGE - writer[l].offset) % TICKS_PER_WORD = 0;
end;

function link_word(l : lane_t; t : tick_t) : word_t;
begin
  return ((t + TICK_RANGE - writer[l].offset) / TICKS_PER_WORD) % FRAME_WORDS;
end;

function link_frame(l : lane_t; t : tick_t) : crossing_t;
begin
  return ((t + TICK_RANGE - writer[l].offset) / TICKS_PER_CROSSING) % CROSSING_RANGE;
end;

function sequence(frame : crossing_t; word : word_t) : 0..2 * CROSSING_RANGE - 1;
begin
  return FRAME_WORDS * frame + word;
end;

procedure clear_order(l : lane_t);
begin
  undefine reader[l].last_frame;
  undefine reader[l].last_word;
end;

procedure check_order(l : lane_t; frame : crossing_t; word : word_t);
var
  step : 0..2 * CROSSING_RANGE - 1;
begin
  if !isundefined(reader[l].last_frame) then
    step := (sequence(frame, word) + 2 * CROSSING_RANGE -
             sequence(reader[l].last_frame, reader[l].last_word)) % (2 * CROSSING_RANGE);
    assert step >= 1 & step <= 2 * CROSSING_RANGE - 2 "lane pops out of order";
  end;
  reader[l].last_frame := frame;
  reader[l].last_word := word;
end;

-- ============================================================================
-- rx_clk side
-- ============================================================================

procedure write_word(l : lane_t; frame : crossing_t; word : word_t);
var
  e : entry_t;
begin
  e := writer[l].pointer % ENTRIES;
  writer[l].storage[e].frame := frame;
  writer[l].storage[e].word := word;
  writer[l].storage[e].lap := writer[l].pointer >= ENTRIES;
  writer[l].pointer := (writer[l].pointer + 1) % POINTER_RANGE;
  writer[l].gray := gray(writer[l].pointer);
end;

procedure rx_step(l : lane_t);
var
  word  : word_t;
  frame : crossing_t;
  sync  : boolean;
  write : boolean;
begin
  alias w : writer[l] do

  -- core reset seen through two flops
  w.core_reset_2 := w.core_reset_1;
  w.core_reset_1 := core_reset;

  if w.reset then
    w.lock := HUNT;
    undefine w.missed_sync;
    w.pointer := 0;
    w.gray := 0;
    w.hold := false;
    return;
  end;

  word := link_word(l, now);
  frame := link_frame(l, now);
  sync := word = 0 & !w.corrupt;
  if word = 0 then
    w.corrupt := false;
  end;

  -- frame lock
  write := false;
  switch w.lock
    case HUNT:
      if sync then
        w.lock := CONFIRM;
      end;
    case CONFIRM:
      if word = 0 then
        if sync then
          w.lock := LOCKED;
          w.missed_sync := false;
          write := true;
        else
          w.lock := HUNT;
        end;
      end;
    case LOCKED:
      if word = 0 then
        if sync then
          w.missed_sync := false;
          write := true;
        elsif !w.missed_sync then
          w.missed_sync := true;
          write := true;
        else
          w.lock := HUNT;
          undefine w.missed_sync;
        end;
      else
        write := true;
      end;
  end;

  -- hold while the core is in reset, restart at a frame start
  if w.core_reset_2 then
    w.hold := true;
    w.pointer := 0;
    w.gray := 0;
  elsif w.hold & word = 0 then
    w.hold := false;
  end;

  if write & !w.hold then
    write_word(l, frame, word);
  end;

  end;
end;

-- ============================================================================
-- core_clk side
-- ============================================================================

procedure reset_reader(l : lane_t);
begin
  alias r : reader[l] do
    r.pointer := 0;
    r.head.valid := false;
    undefine r.head.stale;
    undefine r.head.first;
    undefine r.head.frame;
    r.aligned := false;
    r.pops := 0;
    clear_order(l);
  end;
end;

function status_changed(l : lane_t) : boolean;
begin
  return reader[l].reset_last != writer[l].reset |
         reader[l].lock_last != (writer[l].lock = LOCKED);
end;

procedure lane_step(l : lane_t; sample : pointer_t; late : boolean);
var
  match       : boolean;
  aligned_now : boolean;
  keep        : boolean;
  pop         : boolean;
  visible     : boolean;
  e           : entry_t;
  next        : pointer_t;
  entry       : entry_r;
begin
  alias r : reader[l]; w : writer[l] do

  -- status synchronizers
  r.rx_reset_2 := r.rx_reset_1;
  r.lock_2 := r.lock_1;
  if late then
    r.rx_reset_1 := r.reset_last;
    r.lock_1 := r.lock_last;
  else
    r.rx_reset_1 := w.reset;
    r.lock_1 := w.lock = LOCKED;
  end;
  r.reset_last := w.reset;
  r.lock_last := w.lock = LOCKED;

  if core_reset | r.rx_reset_2 then
    reset_reader(l);
    r.waiting := 0;
  else

    -- alignment decision
    match := r.head.valid & !r.head.stale & r.head.first & r.head.frame = crossing_q;
    if start_q then
      assert !r.aligned | r.pops = FRAME_WORDS "release while a frame is read";
      aligned_now := match & r.lock_2;
      r.pops := 0;
      if r.lock_2 & !w.hold & !aligned_now & r.waiting <= REJOIN_LIMIT then
        r.waiting := r.waiting + 1;
      elsif aligned_now then
        r.waiting := 0;
      end;
    else
      aligned_now := r.aligned;
    end;
    if flush_q | !r.lock_2 then
      aligned_now := false;
    end;

    -- paced read or discard
    pop := false;
    visible := binary(r.sync_2) != r.pointer;
    e := r.pointer % ENTRIES;
    if aligned_now & read_q then
      assert r.pops < FRAME_WORDS "read strobe after the last word";
      if !visible then
        r.fill_error := true;
        aligned_now := false;
      else
        pop := true;
        entry := w.storage[e];
        if isundefined(entry.lap) then
          error "read of an entry never written";
        elsif entry.lap != (r.pointer >= ENTRIES) then
          r.fill_error := true;
          aligned_now := false;
        else
          assert !isundefined(entry.frame) "read of an entry already read";
          assert entry.frame = crossing_q & entry.word = r.pops "aligned lane delivers the wrong word";
          check_order(l, entry.frame, entry.word);
        end;
        r.pops := r.pops + 1;
      end;
    elsif !aligned_now & r.head.valid then
      if r.head.stale then
        pop := true;
        r.fill_error := true;
      else
        keep := r.head.first &
                (r.head.frame = (crossing_q + 1) % CROSSING_RANGE |
                 r.head.frame = (crossing_q + 2) % CROSSING_RANGE);
        if !keep then
          pop := true;
          check_order(l, w.storage[e].frame, w.storage[e].word);
        end;
      end;
    end;
    r.aligned := aligned_now;

    -- popped payload is idle from here on
    if pop then
      undefine w.storage[e].frame;
      undefine w.storage[e].word;
    end;

    -- head register from the next read pointer
    next := pop ? (r.pointer + 1) % POINTER_RANGE : r.pointer;
    r.pointer := next;
    e := next % ENTRIES;
    if binary(r.sync_2) = next then
      r.head.valid := false;
      undefine r.head.stale;
      undefine r.head.first;
      undefine r.head.frame;
    elsif isundefined(w.storage[e].lap) then
      error "entry shown present before it is ever written";
    elsif w.storage[e].lap != (next >= ENTRIES) then
      r.head.valid := true;
      r.head.stale := true;
      undefine r.head.first;
      undefine r.head.frame;
    elsif isundefined(w.storage[e].frame) then
      error "entry shown present again before it is rewritten";
    else
      r.head.valid := true;
      r.head.stale := false;
      r.head.first := w.storage[e].word = 0;
      r.head.frame := w.storage[e].frame;
    end;
  end;

  -- write pointer synchronizer
  r.sync_2 := r.sync_1;
  r.sync_1 := sample;
  r.gray_last := w.gray;

  end;
end;

procedure core_step(sample_0 : pointer_t; sample_1 : pointer_t; late_0 : boolean; late_1 : boolean);
var
  release : boolean;
  strobe  : boolean;
  phase   : 0..TICKS_PER_CROSSING - 1;
begin
  lane_step(0, sample_0, late_0);
  lane_step(1, sample_1, late_1);

  -- aligner
  if core_reset then
    counter_valid := false;
    if core_timer > 0 then
      core_timer := core_timer - 1;
    end;
    start_q := false;
    read_q := false;
    flush_q := false;
    flush_request := false;
    crossing_q := CROSSING_RANGE - 1;
    undefine last_release;
    return;
  end;

  -- crossing counter found again at the next crossing boundary
  if !counter_valid & now % TICKS_PER_CROSSING = 0 then
    counter_valid := true;
  end;

  phase := (now + TICK_RANGE - RELEASE_DELAY) % TICKS_PER_CROSSING;
  release := counter_valid & phase = 0;
  strobe := counter_valid & phase % TICKS_PER_WORD = 0;
  start_q := release;
  read_q := strobe;
  flush_q := flush_request;
  flush_request := false;
  if release then
    crossing_q := ((now + TICK_RANGE - RELEASE_DELAY) / TICKS_PER_CROSSING) % CROSSING_RANGE;
    if !isundefined(last_release) then
      assert crossing_q = (last_release + 1) % CROSSING_RANGE "crossings released out of order";
    end;
    last_release := crossing_q;
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

ruleset offset_0 : offset_t; offset_1 : offset_t do
  startstate "links starting"
  begin
    now := 0;
    core_edge := false;
    events := EVENT_BUDGET;
    core_reset := false;
    core_timer := 0;
    counter_valid := true;
    undefine last_release;
    start_q := false;
    read_q := false;
    flush_q := false;
    flush_request := false;
    crossing_q := CROSSING_RANGE - 1;

    for l : lane_t do
      alias w : writer[l]; r : reader[l] do
        w.offset := (l = 0) ? offset_0 : offset_1;
        w.reset := false;
        w.reset_timer := 0;
        w.corrupt := false;
        w.lock := HUNT;
        undefine w.missed_sync;
        w.hold := false;
        w.core_reset_1 := false;
        w.core_reset_2 := false;
        w.pointer := 0;
        w.gray := 0;
        undefine w.storage;

        r.gray_last := 0;
        r.sync_1 := 0;
        r.sync_2 := 0;
        r.lock_1 := false;
        r.lock_2 := false;
        r.rx_reset_1 := false;
        r.rx_reset_2 := false;
        r.reset_last := false;
        r.lock_last := false;
        r.fill_error := false;
        r.waiting := 0;
        reset_reader(l);
      end;
    end;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- One core cycle in two stages.  The rx edges that fall in the cycle are
-- taken first.  At the core edge each lane's pointer synchronizer then takes
-- any mix of the Gray value at the previous core edge and the value now, and
-- a status bit that changed in the cycle may still be seen with its old value.
rule "rx edges"
  !core_edge
==>
begin
  for l : lane_t do
    if is_rx_edge(l, now) then
      rx_step(l);
    end;
  end;
  core_edge := true;
end;

ruleset sample_0 : pointer_t; sample_1 : pointer_t; late_0 : boolean; late_1 : boolean do
  rule "core edge"
    core_edge &
    possible_sample(reader[0].gray_last, writer[0].gray, sample_0) &
    possible_sample(reader[1].gray_last, writer[1].gray, sample_1) &
    (!late_0 | status_changed(0)) &
    (!late_1 | status_changed(1))
  ==>
  begin
    core_step(sample_0, sample_1, late_0, late_1);

    if core_reset & core_timer = 0 then
      core_reset := false;
    end;
    for l : lane_t do
      if writer[l].reset then
        if writer[l].reset_timer > 0 then
          writer[l].reset_timer := writer[l].reset_timer - 1;
        else
          writer[l].reset := false;
        end;
      end;
    end;
    now := (now + 1) % TICK_RANGE;
    core_edge := false;
  end;
end;

-- ============================================================================
-- Disturbances
-- ============================================================================

ruleset l : lane_t; new_offset : offset_t do
  rule "link reset"
    events > 0 & !writer[l].reset
  ==>
  begin
    events := events - 1;
    writer[l].reset := true;
    writer[l].reset_timer := RX_RESET_TICKS;
    writer[l].offset := new_offset;
    writer[l].corrupt := false;
    reader[l].waiting := 0;
  end;
end;

ruleset l : lane_t do
  rule "bad sync word"
    events > 0 & !writer[l].corrupt & !writer[l].reset
  ==>
  begin
    events := events - 1;
    writer[l].corrupt := true;
    reader[l].waiting := 0;
  end;
end;

rule "core reset"
  events > 0 & !core_reset
==>
begin
  events := events - 1;
  core_reset := true;
  core_timer := CORE_RESET_TICKS;
end;

rule "flush"
  events > 0 & !core_reset
==>
begin
  events := events - 1;
  flush_request := true;
  for l : lane_t do
    reader[l].waiting := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no fill error"
  forall l : lane_t do !reader[l].fill_error end;

invariant "lane rejoins within the limit"
  forall l : lane_t do reader[l].waiting <= REJOIN_LIMIT end;
