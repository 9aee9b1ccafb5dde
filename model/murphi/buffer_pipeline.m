-- ----------------------------------------------------------------------------
-- buffer_pipeline.m : elastic buffer pointers and release pipeline by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and timing
-- ============================================================================

const
  QUARTERS_PER_CORE     : 4;     -- model time step is a quarter core cycle
  QUARTERS_PER_RX       : 7;     -- 16 rx edges per 28 core edges
  QUARTERS_PER_CROSSING : 112;
  CYCLES_PER_CROSSING   : 28;
  FRAME_WORDS           : 16;
  ENTRIES               : 32;
  POINTER_RANGE         : 64;
  CROSSING_RANGE        : 8;

  -- Storage is read without a hold check, so a capture must keep this
  -- distance (quarters) from every write of the same entry.
  STORAGE_MARGIN        : 4;

  -- A flush is tried at every core edge between the releases of crossings
  -- FLUSH_CROSSING - 1 and FLUSH_CROSSING.
  FLUSH_CROSSING        : 4;

  -- Consecutive missed releases allowed after a flush.
  REJOIN_LIMIT          : 1;

  -- Explored arrival phases (T in quarters) and window widening.  A widening
  -- of one takes the first release delay outside that end of the window.
  PHASE_FIRST           : 0;
  PHASE_LAST            : 3;
  WIDEN_LOW             : 0;
  WIDEN_HIGH            : 0;
  DELAY_MAX             : 63;

  -- Replaced-word check of release 1.1.  When false the model is release
  -- 1.0's, with its window and its synchronizer rule.
  REPLACED_CHECK        : true;
  REPLACED_PHASE        : 4;
  REPLACED_AHEAD        : 30;

  -- Explored offsets (quarters) from a Gray pointer change at the rx edge to
  -- its arrival at the first synchronizer stage.  Both must lie within one
  -- rx period of 0.
  ARRIVAL_FIRST         : -1;
  ARRIVAL_LAST          : 4;

  -- Number of release delays explored from floor(T) + 55 up, instead of the
  -- window.
  DELAY_ABOVE           : 0;

type
  quarter_t  : 0..QUARTERS_PER_CROSSING - 1;
  phase_t    : 0..3;
  delay_t    : 0..DELAY_MAX;
  word_t     : 0..FRAME_WORDS - 1;
  count_t    : 0..FRAME_WORDS;
  entry_t    : 0..ENTRIES - 1;
  pointer_t  : 0..POINTER_RANGE - 1;
  crossing_t : 0..CROSSING_RANGE - 1;
  cycle_t    : 0..CYCLES_PER_CROSSING - 1;
  arrival_t  : ARRIVAL_FIRST..ARRIVAL_LAST;
  start_t    : 0..2;
  miss_t     : 0..3;

  word_r : record
    frame : crossing_t;
    word  : word_t;
  end;

  entry_r : record
    frame : crossing_t;
    word  : word_t;
    lap   : boolean;
  end;

  head_r : record
    valid : boolean;
    first : boolean;
    frame : crossing_t;
  end;

var
  -- time and parameters
  now              : quarter_t;
  phase            : phase_t;
  delay            : delay_t;
  arrival_offset   : arrival_t;

  -- write side (rx_clk)
  link_frame       : crossing_t;
  link_word        : word_t;
  first_frame      : start_t;
  writing          : boolean;
  input_valid      : boolean;
  input_word       : word_r;
  write_pointer    : pointer_t;
  write_gray       : pointer_t;
  storage          : array [entry_t] of entry_r;

  -- pointer synchronizer (core_clk)
  gray_last_edge   : pointer_t;
  sync_first       : pointer_t;
  sync_second      : pointer_t;

  -- aligner
  aligner_running  : boolean;
  release_count    : delay_t;
  release_offset   : cycle_t;
  next_crossing    : crossing_t;

  -- lane port registers
  start_q          : boolean;
  read_q           : boolean;
  flush_q          : boolean;
  crossing_q       : crossing_t;

  -- lane read side
  read_pointer     : pointer_t;
  head             : head_r;
  aligned          : boolean;
  pops             : count_t;

  -- observers
  due              : boolean;
  flushed          : boolean;
  missed           : miss_t;
  fill_error       : boolean;
  underflow        : boolean;
  hazard           : boolean;
  wrong_word       : boolean;
  replaced         : boolean;
  replaced_early   : boolean;
  unsafe           : boolean;
  unsafe_good      : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function gray(value : pointer_t) : pointer_t;
begin
  return value ^ (value >> 1);
end;

function binary(code : pointer_t) : pointer_t;
var
  value : pointer_t;
begin
  value := code;
  value := value ^ (value >> 1);
  value := value ^ (value >> 2);
  value := value ^ (value >> 4);
  return value;
end;

function one_bit(a : pointer_t; b : pointer_t) : boolean;
var
  diff : pointer_t;
begin
  diff := a ^ b;
  for i : 0..5 do
    if diff = 1 << i then
      return true;
    end;
  end;
  return false;
end;

-- Window that the model is expected to hold, T = phase / 4 core cycles.
function delay_low(p : phase_t) : delay_t;
begin
  if REPLACED_CHECK then
    return (p + 3) / 4 + 5;
  end;
  return (p + 19 + 3) / 4;
end;

function delay_high(p : phase_t) : delay_t;
begin
  if REPLACED_CHECK then
    return (p + 216) / 4;
  end;
  return (p + 223) / 4;
end;

function in_window() : boolean;
begin
  return delay >= delay_low(phase) - WIDEN_LOW &
         delay <= delay_high(phase) + WIDEN_HIGH;
end;

function pacing_slot(offset : cycle_t) : boolean;
begin
  for j : word_t do
    if (7 * j) / 4 = offset then
      return true;
    end;
  end;
  return false;
end;

function visible(pointer : pointer_t) : boolean;
begin
  return binary(sync_second) != pointer;
end;

function rx_edge(q : quarter_t) : boolean;
begin
  return q % QUARTERS_PER_RX = phase % QUARTERS_PER_RX;
end;

-- Distance in quarters from now to the nearest write of an entry, past or
-- future, while the writer runs without a gap.
function write_distance(e : entry_t) : 0..1000;
var
  since_edge : 0..QUARTERS_PER_RX - 1;
  back       : 0..1000;
  ahead      : 0..1000;
begin
  if !writing then
    return 1000;
  end;
  since_edge := (now + QUARTERS_PER_CROSSING - phase) % QUARTERS_PER_RX;
  back  := since_edge + QUARTERS_PER_RX * ((write_pointer + POINTER_RANGE - 1 - e) % ENTRIES);
  ahead := (QUARTERS_PER_RX - since_edge) + QUARTERS_PER_RX * ((e + POINTER_RANGE - write_pointer) % ENTRIES);
  if back < ahead then
    return back;
  end;
  return ahead;
end;

function capture_clear(e : entry_t) : boolean;
begin
  if isundefined(storage[e].frame) then
    return false;
  end;
  return write_distance(e) >= STORAGE_MARGIN;
end;

procedure capture_check(e : entry_t);
begin
  if !capture_clear(e) then
    hazard := true;
  end;
end;

-- ============================================================================
-- Pointer arrival at the first synchronizer stage
-- ============================================================================

-- A change arrives offset quarters after its rx edge.  The writer never
-- stalls once started, so at most one change is in flight and the code
-- before it is gray(write_pointer - 1).  Called at a core edge, after the
-- rx edge of the same quarter.
function since_rx_edge() : 0..QUARTERS_PER_RX - 1;
begin
  return (now + QUARTERS_PER_CROSSING - phase) % QUARTERS_PER_RX;
end;

function arrival_on_edge() : boolean;
begin
  if arrival_offset < 0 then
    return input_valid & QUARTERS_PER_RX - since_rx_edge() = -arrival_offset;
  end;
  return !isundefined(storage[0].frame) & since_rx_edge() = arrival_offset;
end;

-- Code taken by the first stage.  With late set, a change that arrives on
-- this edge is not taken.
function first_stage_input(late : boolean) : pointer_t;
var
  on_edge : boolean;
begin
  on_edge := arrival_on_edge();
  if arrival_offset < 0 then
    if input_valid &
       (QUARTERS_PER_RX - since_rx_edge() < -arrival_offset | (on_edge & !late)) then
      return gray((write_pointer + 1) % POINTER_RANGE);
    end;
    return write_gray;
  end;
  if !isundefined(storage[0].frame) &
     (since_rx_edge() < arrival_offset | (on_edge & late)) then
    return gray((write_pointer + POINTER_RANGE - 1) % POINTER_RANGE);
  end;
  return write_gray;
end;

-- ============================================================================
-- Write side
-- ============================================================================

procedure rx_step();
var
  e : entry_t;
begin
  if input_valid then
    e := write_pointer % ENTRIES;
    storage[e].frame := input_word.frame;
    storage[e].word := input_word.word;
    storage[e].lap := write_pointer >= ENTRIES;
    write_pointer := (write_pointer + 1) % POINTER_RANGE;
    write_gray := gray(write_pointer);
  end;

  if !writing & link_word = 0 & link_frame = first_frame then
    writing := true;
  end;
  if writing then
    input_valid := true;
    input_word.frame := link_frame;
    input_word.word := link_word;
  else
    input_valid := false;
    undefine input_word;
  end;

  if link_word = FRAME_WORDS - 1 then
    link_word := 0;
    link_frame := (link_frame + 1) % CROSSING_RANGE;
  else
    link_word := link_word + 1;
  end;
end;

-- ============================================================================
-- Read side
-- ============================================================================

procedure core_step(take_old : boolean; flush_now : boolean);
var
  entry          : entry_r;
  match          : boolean;
  keep           : boolean;
  aligned_now    : boolean;
  pop            : boolean;
  next_pointer   : pointer_t;
  e              : entry_t;
  offset         : cycle_t;
  release_now    : boolean;
  read_now       : boolean;
begin
  -- alignment decision
  match := head.valid & head.first & head.frame = crossing_q;
  if start_q then
    aligned_now := match;
    pops := 0;
    unsafe := false;
    if due | crossing_q = first_frame then
      due := true;
      if match & !flush_q then
        missed := 0;
      elsif missed < 3 then
        missed := missed + 1;
      end;
    end;
  else
    aligned_now := aligned;
  end;
  if flush_q then
    aligned_now := false;
  end;

  -- paced read or discard
  pop := false;
  e := read_pointer % ENTRIES;
  if aligned_now & read_q then
    if !visible(read_pointer) then
      underflow := true;
      fill_error := true;
      aligned_now := false;
    else
      pop := true;
      if !capture_clear(e) then
        hazard := true;
        unsafe := true;
      end;
      entry := storage[e];
      if entry.lap != (read_pointer >= ENTRIES) then
        fill_error := true;
        aligned_now := false;
      elsif entry.frame != crossing_q | entry.word != pops then
        wrong_word := true;
      end;
      if pops < FRAME_WORDS then
        pops := pops + 1;
      end;
      if aligned_now & pops = FRAME_WORDS & unsafe then
        unsafe_good := true;
      end;
    end;
  elsif !aligned_now & head.valid then
    keep := head.first &
            (head.frame = (crossing_q + 1) % CROSSING_RANGE |
             head.frame = (crossing_q + 2) % CROSSING_RANGE);
    if !keep then
      pop := true;
      capture_check(e);
      if storage[e].lap != (read_pointer >= ENTRIES) then
        fill_error := true;
      end;
    end;
  end;

  -- replaced-word check, no pop in this cycle
  if REPLACED_CHECK & aligned_now & aligner_running &
     release_offset = REPLACED_PHASE &
     (binary(sync_second) + POINTER_RANGE - read_pointer) % POINTER_RANGE >= REPLACED_AHEAD then
    fill_error := true;
    replaced := true;
    aligned_now := false;
    if (write_pointer + POINTER_RANGE - read_pointer) % POINTER_RANGE < REPLACED_AHEAD then
      replaced_early := true;
    end;
  end;
  aligned := aligned_now;
  if !aligned_now | pops = FRAME_WORDS then
    unsafe := false;
  end;

  -- head register from the next read pointer
  next_pointer := pop ? (read_pointer + 1) % POINTER_RANGE : read_pointer;
  read_pointer := next_pointer;
  if visible(next_pointer) then
    e := next_pointer % ENTRIES;
    capture_check(e);
    head.valid := true;
    head.first := storage[e].word = 0;
    head.frame := storage[e].frame;
  else
    head.valid := false;
    undefine head.first;
    undefine head.frame;
  end;

  -- write pointer synchronizer
  if write_gray != gray_last_edge then
    assert one_bit(write_gray, gray_last_edge) "more than one Gray bit per cycle";
  end;
  sync_second := sync_first;
  if REPLACED_CHECK then
    sync_first := first_stage_input(take_old);
  else
    sync_first := take_old ? gray_last_edge : write_gray;
  end;
  gray_last_edge := write_gray;

  -- aligner outputs sampled by the lane ports
  release_now := release_count = 0;
  if release_now then
    aligner_running := true;
    release_offset := 0;
  elsif aligner_running then
    release_offset := release_offset + 1;
  end;
  offset := release_offset;
  read_now := aligner_running & pacing_slot(offset);

  start_q := release_now;
  read_q := read_now;
  flush_q := flush_now & !flushed;
  if flush_now then
    flushed := true;
  end;
  if release_now then
    crossing_q := next_crossing;
    next_crossing := (next_crossing + 1) % CROSSING_RANGE;
    release_count := CYCLES_PER_CROSSING - 1;
  else
    release_count := release_count - 1;
  end;
end;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset p : phase_t; d : arrival_t; extra : 0..62; start : start_t do
  startstate "lane running"
  var
    low  : delay_t;
    high : delay_t;
  begin
    phase := p;
    if p < PHASE_FIRST then
      phase := PHASE_FIRST;
    elsif p > PHASE_LAST then
      phase := PHASE_LAST;
    end;
    arrival_offset := REPLACED_CHECK ? d : ARRIVAL_FIRST;
    if DELAY_ABOVE > 0 then
      low  := (phase + 220) / 4;
      high := low + DELAY_ABOVE - 1;
    else
      low  := delay_low(phase) - WIDEN_LOW;
      high := delay_high(phase) + WIDEN_HIGH;
    end;
    if low + extra > high then
      delay := high;
    else
      delay := low + extra;
    end;

    now := 0;
    link_frame := 0;
    link_word := 0;
    first_frame := start;
    writing := false;
    input_valid := false;
    undefine input_word;
    write_pointer := 0;
    write_gray := 0;
    undefine storage;

    gray_last_edge := 0;
    sync_first := 0;
    sync_second := 0;

    aligner_running := false;
    release_count := delay;
    release_offset := 0;
    next_crossing := 0;

    start_q := false;
    read_q := false;
    flush_q := false;
    crossing_q := CROSSING_RANGE - 1;
    read_pointer := 0;
    head.valid := false;
    undefine head.first;
    undefine head.frame;
    aligned := false;
    pops := 0;

    due := false;
    flushed := false;
    missed := 0;
    fill_error := false;
    underflow := false;
    hazard := false;
    wrong_word := false;
    replaced := false;
    replaced_early := false;
    unsafe := false;
    unsafe_good := false;
  end;
end;

-- ============================================================================
-- Time step
-- ============================================================================

-- One quarter cycle.  An rx edge that lands on a core edge is taken first.
-- In release 1.0 the synchronizer may still take the old value of a bit that
-- changed at any time since the previous core edge, and with the check only
-- that of a change that arrives on the edge itself.
ruleset take_old : boolean; flush_now : boolean do
  rule "quarter"
    (!take_old |
     (now % QUARTERS_PER_CORE = 0 &
      (REPLACED_CHECK ? arrival_on_edge() : write_gray != gray_last_edge))) &
    (!flush_now | (now % QUARTERS_PER_CORE = 0 & !flushed & next_crossing = FLUSH_CROSSING))
  ==>
  begin
    if rx_edge(now) then
      rx_step();
    end;
    if now % QUARTERS_PER_CORE = 0 then
      core_step(take_old, flush_now);
    end;
    now := (now + 1) % QUARTERS_PER_CROSSING;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- window
invariant "no replaced-word error inside the window" !replaced | !in_window();
invariant "no fill error" !fill_error | !in_window();
invariant "no underflow" !underflow | !in_window();
invariant "storage read clear of writes" !hazard | !in_window();
invariant "no head miss before a flush" flushed | missed = 0 | !in_window();
invariant "rejoin after flush" missed <= REJOIN_LIMIT | !in_window();

-- every delay
invariant "popped word is the expected one" !wrong_word;
invariant "no good frame with an unsafe capture" !unsafe_good;
invariant "replaced-word error only once word 32 is written" !replaced_early;
