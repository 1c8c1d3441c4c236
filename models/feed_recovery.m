-- ============================================================================
-- feed_recovery.m : member recovery from a channel and the snapshot pair
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  INSTRUMENTS     : 2;      -- instruments of the channel
  NUMBERS         : 32;     -- packet numbers modulo NUMBERS
  START_NUMBER    : 30;     -- next number of the channel pair at start
  SEQUENCES       : 16;     -- instrument sequences modulo SEQUENCES
  START_SEQUENCE  : 14;     -- last applied sequence at start, near the wrap
  DEPTH           : 1;      -- resend depth
  COPIES          : 3;      -- restart datagrams after a power reset
  T_STEPS         : 1;      -- arbitration allowance T
  LAG_MAX         : 2;      -- largest lag of a B feed behind its A feed
  SKEW            : 1;      -- largest skew between the A feeds of the two pairs
  CAPTURE_MAX     : 2;      -- capture to pins bound of a snapshot
  EVENTS          : 1;      -- publisher events in one run
  POWER_RESETS    : 1;      -- power resets among them
  LOSSES          : 2;      -- datagrams lost on one feed in one run

  -- Rule switches. The committed values are the rules of the specification.
  -- Each other value puts an earlier rule back and is a variant that must
  -- give a counterexample.
  PER_FEED        : true;   -- false: one merged number, copies within DEPTH
                            -- below it, a lost restart below that, no hold
  JOIN_WINDOW     : true;   -- false: a join opens no W window
  NUMBER_KEPT     : true;   -- false: a flush gives the discarded numbers again
  RESYNC_ANY      : true;   -- false: a resync below a snapshot's S is skipped
  SNAPSHOT_DISCARD: true;   -- false: pair 3 keeps its snapshots through a
                            -- transmit reset
  RESTART_CONTENT : true;   -- false: a restart is recognized at number zero
  BEHIND_NO_L     : true;   -- false: a twin with no L is not behind a restart
  HELD_WINDOW     : true;   -- false: a load keeps every held entry
  BOUND_AFTER_DATAGRAM : true; -- false: the recovery bound runs from the join
  GAP_BOTH_PASSED : true;   -- false: a gap at once when the other feed is down
  IN_TIME_PASSED  : true;   -- false: a number that the twin did not deliver
                            -- is in time only above the twin's L
  COPY_ASKS       : false;  -- true: a copy above its feed's L asks the twin

  -- derived sizes
  W_STEPS         : CAPTURE_MAX + SKEW;
  DELAY_MAX       : SKEW + LAG_MAX;
  RECOVERY        : 1 + DELAY_MAX + INSTRUMENTS * CAPTURE_MAX + W_STEPS + 2 * T_STEPS;
  RECENT          : LAG_MAX + 1;
  HOLD            : T_STEPS + 2;
  ENTRIES         : EVENTS;
  QUEUE           : EVENTS + 1;
  -- A power reset comes with the pairs' next numbers at any count. SPAN
  -- bounds how far the numbers that the member compares across it can
  -- spread: the restart copies and the datagrams after them, the lag, the
  -- losses and the resend depth.
  SPAN            : COPIES + EVENTS + LAG_MAX + LOSSES + DEPTH;
  OLD_CHOICE      : 1;      -- 1: one count of each class outside the overlaps
                            -- that the specification lists, 0: every count
  IDS             : EVENTS * COPIES;
  BAD             : EVENTS + 1;
  AGE_CAP         : T_STEPS + 1 + LAG_MAX + W_STEPS + 1;

type
  inst_t      : scalarset(INSTRUMENTS);
  number_t    : 0..NUMBERS - 1;
  ndiff_t     : -(NUMBERS / 2)..(NUMBERS / 2) - 1;
  seq_t       : 0..SEQUENCES - 1;
  sdiff_t     : -(SEQUENCES / 2)..(SEQUENCES / 2) - 1;
  version_t   : 0..BAD;
  id_t        : 0..IDS - 1;
  pair_t      : 0..1;       -- 0 channel pair, 1 snapshot pair
  feed_t      : 0..1;       -- 0 A, 1 B
  age_t       : 0..AGE_CAP;
  lag_t       : -AGE_CAP..AGE_CAP;
  delay_t     : 0..DELAY_MAX;

  kind_t      : enum { D_UPDATE, D_QUARANTINE, D_RESYNC, D_ALL_QUARANTINED,
                       D_START_OF_DAY, D_SNAPSHOT };
  datagram_t  : record
                  number      : number_t;
                  kind        : kind_t;
                  inst        : inst_t;
                  seq         : seq_t;        -- q, or S of a snapshot
                  id          : id_t;         -- channel datagram, ghost
                  version     : version_t;    -- snapshot book
                  quarantined : boolean;      -- snapshot Status
                  zero        : boolean;      -- pair 3 number zero, ghost
                end;

  -- one datagram step at the pins of a pair
  slot_t      : record
                  valid       : boolean;
                  dg          : datagram_t;
                  cut         : array [feed_t] of boolean;
                end;

  captured_t  : record
                  valid       : boolean;
                  dg          : datagram_t;
                  wait        : 0..CAPTURE_MAX;
                end;

  held_t      : record
                  valid       : boolean;
                  dg          : datagram_t;
                  feed        : feed_t;
                  age         : age_t;
                end;

  -- first delivery of a number on a feed, and its request of the twin
  recent_t    : record
                  valid       : boolean;
                  number      : number_t;
                  age         : age_t;
                  silent      : boolean;      -- twin quiet for T before it
                  ask         : boolean;      -- request of the twin open
                end;

  entry_t     : record
                  valid       : boolean;
                  kind        : kind_t;
                  seq         : seq_t;
                  id          : id_t;
                  age         : age_t;        -- since its datagram arrived
                end;

  state_t     : enum { UNKNOWN, GOOD, QUARANTINED };
  verdict_t   : enum { V_JOIN, V_NEW, V_GAP, V_LOST_RESTART };
  event_t     : enum { E_NONE, E_UPDATE, E_REJECT, E_RESYNC_LOWER,
                       E_RESYNC_HIGHER, E_START_OF_DAY, E_CHANNEL_RESET,
                       E_CORE_RESET, E_POWER_RESET, E_TRANSMIT_RESET };

-- ============================================================================
-- State
-- ============================================================================
var
  -- publisher books, ghost versions
  p_good      : array [inst_t] of boolean;
  p_seq       : array [inst_t] of seq_t;
  p_version   : array [inst_t] of version_t;
  history     : array [id_t] of array [inst_t] of version_t;
  next_id     : 0..IDS;

  -- publisher numbering and queues. Pair 3 numbers are kept relative to its
  -- next number, which is therefore always zero.
  count       : number_t;
  queue       : array [0..QUEUE - 1] of datagram_t;
  queued      : 0..QUEUE;
  copies      : 0..COPIES;        -- restart datagrams still to send
  copy_id     : id_t;             -- identity of the next restart copy
  marks       : 0..COPIES;        -- restart marks still to send on pair 3
  marks_zero  : boolean;          -- the first of them is number zero, ghost
  resend      : captured_t;       -- frame cut by a transmit reset
  captured    : captured_t;
  walk        : inst_t;
  stalled     : boolean;          -- transmit reset held

  -- pins and feeds
  pins        : array [pair_t] of array [delay_t] of slot_t;
  delay       : array [pair_t] of array [feed_t] of delay_t;
  due         : array [pair_t] of array [feed_t] of boolean;

  -- environment
  events_left : 0..EVENTS;
  power_left  : 0..POWER_RESETS;
  losses_left : 0..LOSSES;
  joined      : boolean;
  calm        : 0..RECOVERY;      -- steps with no event, loss or stall

  -- member arbitration
  e_valid     : array [pair_t] of boolean;
  e           : array [pair_t] of number_t;
  last        : array [pair_t] of array [feed_t] of number_t;
  up          : array [pair_t] of array [feed_t] of boolean;
  behind      : array [pair_t] of array [feed_t] of boolean;
  guessed     : array [pair_t] of array [feed_t] of boolean;  -- L set from e
  quiet       : array [pair_t] of array [feed_t] of 0..T_STEPS + 1;
  held        : array [pair_t] of array [0..HOLD - 1] of held_t;
  lag_valid   : array [pair_t] of boolean;
  lag         : array [pair_t] of lag_t;
  recent      : array [pair_t] of array [feed_t] of array [0..RECENT - 1] of recent_t;

  -- member window events, ages corrected by the feed lag
  window_valid: boolean;
  window_age  : age_t;

  -- member instruments
  m_state     : array [inst_t] of state_t;
  m_seq       : array [inst_t] of seq_t;
  m_version   : array [inst_t] of version_t;
  m_snapshot  : array [inst_t] of boolean;    -- sequence from a snapshot
  entries     : array [inst_t] of array [0..ENTRIES - 1] of entry_t;

  -- member position and the first later datagram discarded, ghost
  pos_valid   : boolean;
  pos         : id_t;
  drop_valid  : boolean;
  drop        : id_t;

-- ============================================================================
-- Comparisons
-- ============================================================================
function ndiff (a : number_t; b : number_t) : ndiff_t;
var d : 0..NUMBERS - 1;
begin
  d := (a + NUMBERS - b) % NUMBERS;
  if d >= NUMBERS / 2 then
    return d - NUMBERS;
  else
    return d;
  endif;
end;

function sdiff (a : seq_t; b : seq_t) : sdiff_t;
var d : 0..SEQUENCES - 1;
begin
  d := (a + SEQUENCES - b) % SEQUENCES;
  if d >= SEQUENCES / 2 then
    return d - SEQUENCES;
  else
    return d;
  endif;
end;

function next_number (n : number_t) : number_t;
begin
  return (n + 1) % NUMBERS;
end;

function older (a : age_t) : age_t;
begin
  if a < AGE_CAP then
    return a + 1;
  else
    return AGE_CAP;
  endif;
end;

function later_by (a : age_t; b : age_t) : age_t;
begin
  if a + b < AGE_CAP then
    return a + b;
  else
    return AGE_CAP;
  endif;
end;

-- ============================================================================
-- Publisher
-- ============================================================================
procedure close_datagram (kind : kind_t; inst : inst_t; seq : seq_t);
var dg : datagram_t;
begin
  assert queued < QUEUE "channel queue overflow";
  undefine dg;
  dg.number := count;
  dg.kind   := kind;
  if kind = D_UPDATE | kind = D_QUARANTINE | kind = D_RESYNC then
    dg.inst := inst;
    dg.seq  := seq;
  endif;
  dg.id := next_id;
  history[next_id] := p_version;
  next_id := next_id + 1;
  count := next_number(count);
  queue[queued] := dg;
  queued := queued + 1;
end;

procedure clear_queue ();
begin
  for j : 0..QUEUE - 1 do
    undefine queue[j];
  endfor;
  queued := 0;
end;

procedure clear_captured ();
begin
  undefine captured;
  captured.valid := false;
end;

procedure quarantine_all ();
begin
  for i : inst_t do
    if p_good[i] then
      p_good[i] := false;
      p_version[i] := p_version[i] + 1;
    endif;
  endfor;
end;

-- The frame in progress is the one that left the pins in this step. Cut
-- on a port, it never reaches that feed.
procedure cut_frame (cut : 0..3);
begin
  if cut = 1 | cut = 3 then pins[0][0].cut[0] := true; endif;
  if cut = 2 | cut = 3 then pins[0][0].cut[1] := true; endif;
end;

-- Pair 3 discards every snapshot not yet sent and the walk's captured entry.
-- The snapshots keep their numbers, so members see a gap on pair 3.
procedure snapshot_discard ();
begin
  if SNAPSHOT_DISCARD then
    clear_captured();
  endif;
end;

-- channel reset: the frame in progress completes unless a transmit reset
-- cuts it, every queued datagram is discarded and keeps its number
procedure channel_reset (cut : 0..3);
var first : number_t;
var reused : boolean;
begin
  reused := false;
  if cut != 0 then
    cut_frame(cut);
    first  := pins[0][0].dg.number;
    reused := true;
  elsif resend.valid then
    first  := resend.dg.number;
    reused := true;
  elsif copies > 0 then
    first  := COPIES - copies;
    reused := true;
  elsif queued > 0 then
    first  := queue[0].number;
    reused := true;
  endif;
  clear_queue();
  copies := 0;
  undefine copy_id;
  undefine resend;
  resend.valid := false;
  if !NUMBER_KEPT & reused then
    count := first;
  endif;

  quarantine_all();
  close_datagram(D_ALL_QUARANTINED, walk, 0);
end;

-- Every number of pair p that the publisher or the member holds moves down
-- by shift. Pair 3 is renumbered at every capture, so that its next number
-- stays zero, and both pairs at a power reset, which may come at any count.
procedure renumber (p : pair_t; shift : number_t);
begin
  for k : delay_t do
    if pins[p][k].valid then
      pins[p][k].dg.number := (pins[p][k].dg.number + NUMBERS - shift) % NUMBERS;
    endif;
  endfor;
  if p = 1 & captured.valid then
    captured.dg.number := (captured.dg.number + NUMBERS - shift) % NUMBERS;
  endif;
  if e_valid[p] then
    e[p] := (e[p] + NUMBERS - shift) % NUMBERS;
  endif;
  for f : feed_t do
    if !isundefined(last[p][f]) then
      last[p][f] := (last[p][f] + NUMBERS - shift) % NUMBERS;
    endif;
    for j : 0..RECENT - 1 do
      if recent[p][f][j].valid then
        recent[p][f][j].number := (recent[p][f][j].number + NUMBERS - shift) % NUMBERS;
      endif;
    endfor;
  endfor;
  for j : 0..HOLD - 1 do
    if held[p][j].valid then
      held[p][j].dg.number := (held[p][j].dg.number + NUMBERS - shift) % NUMBERS;
    endif;
  endfor;
end;

procedure power_reset (old : number_t);
begin
  for i : inst_t do
    p_good[i]    := false;
    p_seq[i]     := 0;
    p_version[i] := p_version[i] + 1;
  endfor;

  -- Both pairs counted old before the reset and count from zero after it.
  -- The restart datagrams 0 to COPIES - 1 go out first.
  clear_queue();
  undefine resend;
  resend.valid := false;
  renumber(0, (count + NUMBERS - old) % NUMBERS);
  copies  := COPIES;
  copy_id := next_id;
  for j : 0..COPIES - 1 do
    history[next_id + j] := p_version;
  endfor;
  next_id  := next_id + COPIES;
  count    := COPIES;

  clear_captured();
  renumber(1, (COPIES + NUMBERS - old) % NUMBERS);
  marks    := COPIES;
  if !RESTART_CONTENT then
    marks_zero := true;
  endif;
  stalled  := true;
end;

procedure publisher_event (kind : event_t; inst : inst_t; cut : 0..3;
                           old : number_t);
begin
  if kind != E_NONE then
    events_left := events_left - 1;
  endif;

  switch kind
  case E_NONE:

  case E_UPDATE:
    p_seq[inst] := (p_seq[inst] + 1) % SEQUENCES;
    p_version[inst] := p_version[inst] + 1;
    close_datagram(D_UPDATE, inst, p_seq[inst]);

  case E_REJECT:
    p_good[inst] := false;
    p_version[inst] := p_version[inst] + 1;
    close_datagram(D_QUARANTINE, inst, p_seq[inst]);

  case E_RESYNC_LOWER:
    p_seq[inst] := (p_seq[inst] + SEQUENCES - 1) % SEQUENCES;
    p_good[inst] := true;
    p_version[inst] := p_version[inst] + 1;
    close_datagram(D_RESYNC, inst, p_seq[inst]);

  case E_RESYNC_HIGHER:
    p_seq[inst] := (p_seq[inst] + 1) % SEQUENCES;
    p_good[inst] := true;
    p_version[inst] := p_version[inst] + 1;
    close_datagram(D_RESYNC, inst, p_seq[inst]);

  case E_START_OF_DAY:
    for i : inst_t do
      p_good[i]    := true;
      p_seq[i]     := 0;
      p_version[i] := p_version[i] + 1;
    endfor;
    close_datagram(D_START_OF_DAY, walk, 0);

  case E_CHANNEL_RESET:
    channel_reset(cut);
    if cut != 0 then
      stalled := true;
      snapshot_discard();
    endif;

  -- A host core reset does not reach the transmit domain. Pair 3 is flushed
  -- and its restart mark goes out under the next number. The walk starts
  -- again at its first instrument, which the model leaves as the next one,
  -- since the instruments are alike.
  case E_CORE_RESET:
    channel_reset(0);
    clear_captured();
    marks := 1;
    renumber(1, 1);
    if !RESTART_CONTENT then
      marks_zero := false;
    endif;

  case E_POWER_RESET:
    power_left := power_left - 1;
    power_reset(old);

  -- The cut frame is sent again from its start on both ports, ahead of the
  -- queue, once the reset ends.
  case E_TRANSMIT_RESET:
    stalled := true;
    if cut != 0 then
      cut_frame(cut);
      resend.valid := true;
      resend.dg    := pins[0][0].dg;
    endif;
    snapshot_discard();
  endswitch;
end;

-- Every datagram at the pins moves one step along both feeds. One datagram
-- of each pair leaves the pins in a step.
procedure send_pins ();
var dg : datagram_t;
begin
  for p : pair_t do
    for k := DELAY_MAX to 1 by -1 do
      pins[p][k] := pins[p][k - 1];
    endfor;
    undefine pins[p][0];
    pins[p][0].valid := false;
  endfor;

  if captured.valid & captured.wait > 0 then
    captured.wait := captured.wait - 1;
  endif;
  if stalled then
    return;
  endif;

  -- channel pair
  undefine dg;
  if resend.valid then
    dg := resend.dg;
    undefine resend;
    resend.valid := false;
  elsif copies > 0 then
    dg.number := COPIES - copies;
    dg.kind   := D_ALL_QUARANTINED;
    dg.id     := copy_id;
    copies    := copies - 1;
    if copies = 0 then
      undefine copy_id;
    else
      copy_id := copy_id + 1;
    endif;
  elsif queued > 0 then
    dg := queue[0];
    for j := 0 to QUEUE - 2 do
      queue[j] := queue[j + 1];
    endfor;
    undefine queue[QUEUE - 1];
    queued := queued - 1;
  endif;
  if !isundefined(dg.kind) then
    pins[0][0].valid  := true;
    pins[0][0].dg     := dg;
    pins[0][0].cut[0] := false;
    pins[0][0].cut[1] := false;
  endif;

  -- snapshot pair
  undefine dg;
  if marks > 0 then
    dg.number := NUMBERS - marks;
    dg.kind   := D_ALL_QUARANTINED;
    if !RESTART_CONTENT then
      dg.zero    := marks_zero;
      marks_zero := false;
    endif;
    marks     := marks - 1;
  elsif captured.valid & captured.wait = 0 then
    dg := captured.dg;
    clear_captured();
  endif;
  if !isundefined(dg.kind) then
    pins[1][0].valid  := true;
    pins[1][0].dg     := dg;
    pins[1][0].cut[0] := false;
    pins[1][0].cut[1] := false;
  endif;
end;

-- The walk captures the next instrument as soon as pair 3 has room, and the
-- snapshot reaches the pins CAPTURE_MAX steps later.
procedure capture ();
var dg : datagram_t;
begin
  if stalled | marks > 0 | captured.valid then
    return;
  endif;
  undefine dg;
  dg.number      := 0;
  dg.kind        := D_SNAPSHOT;
  dg.inst        := walk;
  dg.seq         := p_seq[walk];
  dg.version     := p_version[walk];
  dg.quarantined := !p_good[walk];
  for j : inst_t do
    if j != dg.inst then walk := j; endif;
  endfor;
  captured.valid := true;
  captured.dg    := dg;
  captured.wait  := CAPTURE_MAX;
  renumber(1, 1);
end;

-- ============================================================================
-- Member instruments
-- ============================================================================
procedure clear_entries (i : inst_t);
begin
  for j : 0..ENTRIES - 1 do
    undefine entries[i][j];
    entries[i][j].valid := false;
  endfor;
end;

procedure make_unknown (i : inst_t);
begin
  m_state[i] := UNKNOWN;
  undefine m_seq[i];
  undefine m_version[i];
  m_snapshot[i] := false;
end;

procedure hold_entry (i : inst_t; kind : kind_t; seq : seq_t; id : id_t;
                      age : age_t);
var j : 0..ENTRIES;
begin
  j := 0;
  while j < ENTRIES & entries[i][j].valid do
    j := j + 1;
  endwhile;
  assert j < ENTRIES "held entries overflow";
  entries[i][j].valid := true;
  entries[i][j].kind  := kind;
  entries[i][j].seq   := seq;
  entries[i][j].id    := id;
  entries[i][j].age   := age;
end;

procedure apply_resync (i : inst_t; seq : seq_t; id : id_t);
begin
  m_state[i]   := GOOD;
  m_version[i] := history[id][i];
  m_seq[i]     := seq;
  m_snapshot[i]:= false;
  clear_entries(i);
end;

-- BookUpdate, quarantined status or resync batch of one instrument
procedure entry (i : inst_t; kind : kind_t; seq : seq_t; id : id_t; age : age_t);
var d : sdiff_t;
begin
  if kind = D_RESYNC & RESYNC_ANY then
    apply_resync(i, seq, id);
    return;
  endif;
  if m_state[i] = UNKNOWN then
    hold_entry(i, kind, seq, id, age);
    return;
  endif;

  d := sdiff(seq, m_seq[i]);
  switch kind
  case D_UPDATE:
    if d <= 0 then
      -- skipped
    elsif d = 1 & m_state[i] = GOOD then
      if m_version[i] + 1 = history[id][i] then
        m_version[i] := history[id][i];
      else
        m_version[i] := BAD;
      endif;
      m_seq[i] := seq;
      m_snapshot[i] := false;
    else
      make_unknown(i);
      hold_entry(i, kind, seq, id, age);
    endif;

  case D_QUARANTINE:
    if d >= 0 then
      m_state[i] := QUARANTINED;
      m_seq[i]   := seq;
      m_snapshot[i] := false;
    endif;

  -- the released rule skips a resync below a snapshot's S
  case D_RESYNC:
    if !(d < 0 & m_snapshot[i]) then
      apply_resync(i, seq, id);
    endif;
  endswitch;
end;

-- The held entries are applied in order. A break makes the instrument
-- unknown again and holds the breaking entry and those after it.
procedure replay (i : inst_t);
var list : array [0..ENTRIES - 1] of entry_t;
begin
  list := entries[i];
  clear_entries(i);
  for j : 0..ENTRIES - 1 do
    if list[j].valid then
      entry(i, list[j].kind, list[j].seq, list[j].id, list[j].age);
    endif;
  endfor;
end;

procedure channel_gap ();
begin
  for i : inst_t do
    make_unknown(i);
    clear_entries(i);
  endfor;
end;

procedure window_event (age : age_t);
begin
  if age < AGE_CAP & (!window_valid | age < window_age) then
    window_valid := true;
    window_age   := age;
  endif;
end;

-- ============================================================================
-- Member: datagrams taken by the arbitration
-- ============================================================================
function correction (p : pair_t; f : feed_t) : age_t;
begin
  if lag_valid[p] then
    if f = 1 & lag[p] > 0 then
      return lag[p];
    elsif f = 0 & lag[p] < 0 then
      return -lag[p];
    else
      return 0;
    endif;
  elsif p = 1 then
    return T_STEPS;
  else
    return 0;
  endif;
end;

procedure take_channel (dg : datagram_t; verdict : verdict_t; age : age_t);
begin
  if verdict != V_NEW then
    channel_gap();
    if verdict != V_JOIN | JOIN_WINDOW then
      window_event(age);
    endif;
  endif;

  if pos_valid then
    assert dg.id > pos "channel datagram applied twice or out of order";
  endif;
  pos_valid := true;
  pos := dg.id;
  if drop_valid & drop <= pos then
    drop_valid := false;
    undefine drop;
  endif;

  -- released rule: number zero is a restart, whatever the datagram holds
  if !RESTART_CONTENT & dg.number = 0 then
    for i : inst_t do
      if m_state[i] = GOOD then m_state[i] := QUARANTINED; endif;
      clear_entries(i);
    endfor;
    window_event(age);
    if dg.kind = D_ALL_QUARANTINED then
      return;
    endif;
  endif;

  switch dg.kind
  case D_UPDATE, D_QUARANTINE, D_RESYNC:
    entry(dg.inst, dg.kind, dg.seq, dg.id, age);

  case D_ALL_QUARANTINED:
    if !RESTART_CONTENT then
      error "all-quarantined entry outside a restart";
    endif;
    for i : inst_t do
      if m_state[i] = GOOD then m_state[i] := QUARANTINED; endif;
          clear_entries(i);
    endfor;
    window_event(age);

  case D_START_OF_DAY:
    for i : inst_t do
      m_state[i]   := GOOD;
      m_version[i] := history[dg.id][i];
      m_seq[i]     := 0;
      m_snapshot[i]:= false;
          clear_entries(i);
    endfor;
    window_event(age);

  case D_SNAPSHOT:
    error "snapshot on the channel pair";
  endswitch;
end;

-- A snapshot is judged when it leaves the hold of pair 3.
procedure take_snapshot (dg : datagram_t; age : age_t);
var usable : boolean;
var i : inst_t;
begin
  if dg.kind = D_ALL_QUARANTINED then
    if !RESTART_CONTENT & !dg.zero then
      error "all-quarantined entry outside a restart";
    endif;
    return;
  endif;
  assert dg.kind = D_SNAPSHOT "channel entry on the snapshot pair";

  usable := true;
  if JOIN_WINDOW & !e_valid[0] then
    usable := false;
  endif;
  if window_valid & window_age <= later_by(age, W_STEPS) then
    usable := false;
  endif;

  i := dg.inst;
  if usable & m_state[i] = UNKNOWN then
    if dg.quarantined then
      m_state[i] := QUARANTINED;
    else
      m_state[i] := GOOD;
    endif;
    m_version[i]  := dg.version;
    m_seq[i]      := dg.seq;
    m_snapshot[i] := !RESYNC_ANY;
    -- Entries that arrived more than W before the snapshot left the pins
    -- before its capture, so the snapshot holds them already.
    if HELD_WINDOW then
      for j : 0..ENTRIES - 1 do
        if entries[i][j].valid & entries[i][j].age > age + W_STEPS then
          undefine entries[i][j];
          entries[i][j].valid := false;
        endif;
      endfor;
    endif;
    replay(i);
  endif;
end;

-- The book property, checked after every datagram taken as well as
-- between rules, since one rule can take several.
procedure check_books ();
begin
  for i : inst_t do
    if m_state[i] = GOOD & pos_valid then
      assert m_version[i] != BAD & history[pos][i] <= m_version[i]
             & m_version[i] <= p_version[i]
        "good instrument differs from the publisher's book at the member's position";
    endif;
  endfor;
end;

procedure take (p : pair_t; f : feed_t; dg : datagram_t; age : age_t;
                verdict : verdict_t);
var corrected : age_t;
begin
  e_valid[p] := true;
  e[p] := next_number(dg.number);
  corrected := later_by(age, correction(p, f));
  if p = 0 then
    take_channel(dg, verdict, corrected);
  else
    take_snapshot(dg, corrected);
  endif;
  check_books();
end;

-- ============================================================================
-- Member: A/B arbitration
-- ============================================================================
procedure clear_held (p : pair_t);
begin
  for j : 0..HOLD - 1 do
    undefine held[p][j];
    held[p][j].valid := false;
  endfor;
end;

-- A join or a lost restart forgets the held datagrams, the deliveries that
-- set deadlines and the lag.
procedure forget (p : pair_t);
begin
  clear_held(p);
  for f : feed_t do
    for j : 0..RECENT - 1 do
      undefine recent[p][f][j];
      recent[p][f][j].valid := false;
    endfor;
  endfor;
  lag_valid[p] := false;
  undefine lag[p];
end;

procedure feed_down (p : pair_t; f : feed_t);
begin
  up[p][f] := false;
  if !behind[p][f] then
    undefine last[p][f];
  endif;
end;

function passed (p : pair_t; f : feed_t) : boolean;
begin
  return !behind[p][f] & !isundefined(last[p][f]) & ndiff(last[p][f], e[p]) > 0;
end;

function recorded (p : pair_t; f : feed_t; n : number_t) : boolean;
begin
  for j : 0..RECENT - 1 do
    if recent[p][f][j].valid & recent[p][f][j].number = n then
      return true;
    endif;
  endfor;
  return false;
end;

-- The first delivery of a number on a feed is kept for the lag, the in-time
-- test and its request of the twin. A request counts only when the twin
-- delivered nothing in the T before it.
procedure remember (p : pair_t; f : feed_t; n : number_t; ask : boolean);
var o : feed_t;
begin
  o := 1 - f;
  if recorded(p, f, n) then
    return;
  endif;
  for j := RECENT - 1 to 1 by -1 do
    recent[p][f][j] := recent[p][f][j - 1];
  endfor;
  recent[p][f][0].valid  := true;
  recent[p][f][0].number := n;
  recent[p][f][0].age    := 0;
  recent[p][f][0].silent := isundefined(quiet[p][o]) | quiet[p][o] > T_STEPS;
  recent[p][f][0].ask    := ask;

  for j := RECENT - 1 to 0 by -1 do
    if recent[p][o][j].valid & recent[p][o][j].number = n then
      lag_valid[p] := true;
      if f = 1 then
        lag[p] := recent[p][o][j].age;
      else
        lag[p] := -recent[p][o][j].age;
      endif;
    endif;
  endfor;
end;

-- Any datagram offered on a feed answers the twin's requests for its number
-- and below, and a datagram in the step of a request makes it not silent.
procedure answer (p : pair_t; f : feed_t; n : number_t);
var o : feed_t;
begin
  o := 1 - f;
  quiet[p][f] := 0;
  for j : 0..RECENT - 1 do
    if recent[p][o][j].valid & recent[p][o][j].age <= T_STEPS + 1 then
      if ndiff(n, recent[p][o][j].number) >= 0 then
        recent[p][o][j].ask := false;
      endif;
      if recent[p][o][j].age = 0 then
        recent[p][o][j].silent := false;
      endif;
    endif;
  endfor;
end;

-- L and up after a datagram taken from a feed. A number above the feed's L
-- that the member takes or holds asks the twin for it.
procedure deliver (p : pair_t; f : feed_t; n : number_t; ask : boolean);
begin
  up[p][f] := true;
  if !isundefined(last[p][f]) then
    if ndiff(n, last[p][f]) <= 0 then
      return;
    endif;
  endif;
  last[p][f] := n;
  remember(p, f, n, ask);
end;

-- A down feed comes up only with a number that the twin delivered at most T
-- before, or one that the twin has not delivered and the member still
-- expects (e or above), as where the twin lost it.
function in_time (p : pair_t; f : feed_t; n : number_t) : boolean;
var o : feed_t;
begin
  o := 1 - f;
  for j : 0..RECENT - 1 do
    if recent[p][o][j].valid & recent[p][o][j].number = n then
      return recent[p][o][j].age <= T_STEPS;
    endif;
  endfor;
  -- not delivered by the twin: in time while the member still expects it,
  -- also where the twin passed it by losing it
  if IN_TIME_PASSED then
    return ndiff(n, e[p]) >= 0;
  endif;
  -- variant: judged by the twin's L alone
  if isundefined(last[p][o]) then
    return true;
  endif;
  return ndiff(n, last[p][o]) > 0;
end;

-- A channel datagram discarded as a copy before the member applied it,
-- kept while B lags by T or less
procedure dropped (id : id_t);
begin
  if delay[0][1] - delay[0][0] <= T_STEPS & id > pos & (!drop_valid | id < drop) then
    drop_valid := true;
    drop := id;
  endif;
end;

-- A channel datagram between the member's position and id that a feed
-- delivered and the member discarded, or that a feed still delivers, the
-- cut frame sent again included
function on_the_way (id : id_t) : boolean;
begin
  if drop_valid & drop < id then
    return true;
  endif;
  if resend.valid & resend.dg.id > pos & resend.dg.id < id then
    return true;
  endif;
  for g : feed_t do
    for k : delay_t do
      if pins[0][k].valid & !pins[0][k].cut[g]
         & (k < delay[0][g] | (k = delay[0][g] & due[0][g]))
         & pins[0][k].dg.id > pos & pins[0][k].dg.id < id then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function hold_expired (p : pair_t) : boolean;
begin
  for j : 0..HOLD - 1 do
    if held[p][j].valid & held[p][j].age > T_STEPS then
      return true;
    endif;
  endfor;
  return false;
end;

-- The gap is declared when both feeds have passed the first missing number
-- or when T has passed since the first held datagram arrived. A down feed
-- has passed no number.
procedure release (p : pair_t);
var h : held_t;
var go : boolean;
begin
  go := true;
  while go & held[p][0].valid do
    h := held[p][0];
    if h.dg.number = e[p] | hold_expired(p) | (passed(p, 0) & passed(p, 1))
       | (!GAP_BOTH_PASSED & (!up[p][0] | passed(p, 0)) & (!up[p][1] | passed(p, 1))) then
      for j := 0 to HOLD - 2 do
        held[p][j] := held[p][j + 1];
      endfor;
      undefine held[p][HOLD - 1];
      held[p][HOLD - 1].valid := false;
      if h.dg.number = e[p] then
        take(p, h.feed, h.dg, h.age, V_NEW);
      else
        -- With B lagging by T or less, a datagram lost on one feed is
        -- taken from the other and is never declared lost.
        if p = 0 & pos_valid & delay[0][1] - delay[0][0] <= T_STEPS then
          assert !on_the_way(h.dg.id) "gap declared for a datagram that a feed delivers within T";
        endif;
        take(p, h.feed, h.dg, h.age, V_GAP);
      endif;
    else
      go := false;
    endif;
  endwhile;
end;

function is_held (p : pair_t; n : number_t) : boolean;
begin
  for j : 0..HOLD - 1 do
    if held[p][j].valid & held[p][j].dg.number = n then
      return true;
    endif;
  endfor;
  return false;
end;

procedure hold (p : pair_t; f : feed_t; dg : datagram_t);
var j : 0..HOLD;
var k : 0..HOLD;
begin
  j := 0;
  while j < HOLD & held[p][j].valid do
    j := j + 1;
  endwhile;
  assert j < HOLD "arbitration hold overflow";

  -- in number order
  k := j;
  while k > 0 & ndiff(held[p][k - 1].dg.number, dg.number) > 0 do
    held[p][k] := held[p][k - 1];
    k := k - 1;
  endwhile;
  held[p][k].valid := true;
  held[p][k].dg    := dg;
  held[p][k].feed  := f;
  held[p][k].age   := 0;
end;

-- released arbitration: one merged expected number and no hold
procedure offer_merged (p : pair_t; f : feed_t; dg : datagram_t);
var d : ndiff_t;
begin
  if !e_valid[p] then
    up[p][f] := true;
    take(p, f, dg, 0, V_JOIN);
    return;
  endif;
  d := ndiff(dg.number, e[p]);
  if d = 0 then
    take(p, f, dg, 0, V_NEW);
  elsif d > 0 then
    take(p, f, dg, 0, V_GAP);
  elsif d < -DEPTH then
    take(p, f, dg, 0, V_LOST_RESTART);
  endif;
end;

-- A feed behind a restart reaches it with a number not more than DEPTH
-- above the twin's L in the new numbering (e less one while the twin has
-- none), or, where its L is its own, a number more than DEPTH below its L.
function reached (p : pair_t; f : feed_t; n : number_t) : boolean;
var o : feed_t;
var reference : number_t;
begin
  o := 1 - f;
  if isundefined(last[p][o]) | behind[p][o] then
    reference := (e[p] + NUMBERS - 1) % NUMBERS;
  else
    reference := last[p][o];
  endif;
  if ndiff(n, reference) <= DEPTH then
    return true;
  endif;
  return !guessed[p][f] & !isundefined(last[p][f]) & ndiff(n, last[p][f]) < -DEPTH;
end;

procedure offer (p : pair_t; f : feed_t; dg : datagram_t);
var o : feed_t;
var n : number_t;
var expected : number_t;
begin
  if !PER_FEED then
    offer_merged(p, f, dg);
    return;
  endif;
  o := 1 - f;
  n := dg.number;
  answer(p, f, n);

  -- both feeds down: a join, after which the twin is up with no L
  if !up[p][0] & !up[p][1] then
    forget(p);
    for g : feed_t do
      undefine last[p][g];
      behind[p][g]  := false;
      guessed[p][g] := false;
    endfor;
    up[p][o] := true;

    -- The twin may still carry datagrams from before a power reset. It
    -- changes over only with a number near those of this feed.
    if BEHIND_NO_L & dg.kind = D_ALL_QUARANTINED then
      behind[p][o]  := true;
      guessed[p][o] := true;
      last[p][o]    := n;
    endif;
    e_valid[p] := true;
    e[p] := n;
    deliver(p, f, n, true);
    take(p, f, dg, 0, V_JOIN);
    return;
  endif;

  -- behind a restart, datagrams from before it are discarded
  if behind[p][f] then
    if reached(p, f, n) then
      behind[p][f]  := false;
      guessed[p][f] := false;
      undefine last[p][f];
    else
      if ndiff(n, last[p][f]) > 0 then
        last[p][f] := n;
      endif;
      up[p][f] := true;
      return;
    endif;
  endif;

  -- A down feed's other datagrams are copies. One of a number that the twin
  -- has not delivered since the join or restart still asks the twin for it.
  if !up[p][f] & !in_time(p, f, n) then
    remember(p, f, n, up[p][o] & !recorded(p, o, n));
    if p = 0 & pos_valid then
      dropped(dg.id);
    endif;
    return;
  endif;

  -- this feed went back, which only a power reset does: a lost restart
  if up[p][f] & !isundefined(last[p][f]) then
    if ndiff(n, last[p][f]) < -DEPTH then
      expected := e[p];
      forget(p);
      if !up[p][o] | (BEHIND_NO_L & isundefined(last[p][o])) then
        behind[p][o]  := true;
        guessed[p][o] := true;
        last[p][o]    := (expected + NUMBERS - 1) % NUMBERS;
      elsif !isundefined(last[p][o]) then
        if ndiff(n, last[p][o]) < -DEPTH then
          behind[p][o] := true;
        endif;
      endif;
      undefine last[p][f];
      e[p] := n;
      deliver(p, f, n, true);
      take(p, f, dg, 0, V_LOST_RESTART);
      return;
    endif;
  endif;

  -- a copy below e or of a held number, new, or held above e
  if ndiff(n, e[p]) < 0 | is_held(p, n) then
    deliver(p, f, n, COPY_ASKS);
    if p = 0 & pos_valid then
      dropped(dg.id);
    endif;
  elsif n = e[p] then
    deliver(p, f, n, true);
    take(p, f, dg, 0, V_NEW);
  else
    deliver(p, f, n, true);
    hold(p, f, dg);
  endif;
  release(p);
end;

-- Deadlines after the datagrams of the last step: a feed goes down for a
-- number that its twin delivered or asked for T ago, after a time T in which
-- the feed delivered nothing, when it has since delivered no datagram of
-- that number or above. Then the hold is released.
procedure advance ();
var late : boolean;
begin
  for p : pair_t do
    if PER_FEED then
      for f : feed_t do
        if up[p][f] then
          late := false;
          for j : 0..RECENT - 1 do
            if recent[p][1 - f][j].valid & recent[p][1 - f][j].age = T_STEPS + 1 then
              if recent[p][1 - f][j].silent & recent[p][1 - f][j].ask then
                late := true;
              endif;
            endif;
          endfor;
          if late then
            feed_down(p, f);
          endif;
        endif;
      endfor;
      if e_valid[p] then
        release(p);
      endif;
    endif;
  endfor;
end;

procedure tick ();
begin
  for p : pair_t do
    for j : 0..HOLD - 1 do
      if held[p][j].valid then
        held[p][j].age := older(held[p][j].age);
      endif;
    endfor;
    for f : feed_t do
      if !isundefined(quiet[p][f]) then
        if quiet[p][f] <= T_STEPS then
          quiet[p][f] := quiet[p][f] + 1;
        endif;
      endif;
      for j : 0..RECENT - 1 do
        if recent[p][f][j].valid then
          recent[p][f][j].age := older(recent[p][f][j].age);
          if recent[p][f][j].age > T_STEPS + 1 then
            undefine recent[p][f][j].silent;
            undefine recent[p][f][j].ask;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  for i : inst_t do
    for j : 0..ENTRIES - 1 do
      if entries[i][j].valid then
        entries[i][j].age := older(entries[i][j].age);
      endif;
    endfor;
  endfor;
  if window_valid then
    window_age := older(window_age);
    if window_age = AGE_CAP then
      window_valid := false;
      undefine window_age;
    endif;
  endif;
end;

-- ============================================================================
-- Ghost identities
-- ============================================================================
-- Only the identities that a queued, sent, held or applied datagram still
-- carries are kept, moved down so that the oldest is zero. States that
-- differ only in datagrams no longer seen are then one state.
procedure compact ();
var live : array [id_t] of boolean;
var base : 0..IDS;
begin
  for k : id_t do live[k] := false; endfor;
  for j : 0..QUEUE - 1 do
    if j < queued then live[queue[j].id] := true; endif;
  endfor;
  if resend.valid then live[resend.dg.id] := true; endif;
  if copies > 0 then
    for j : 0..COPIES - 1 do
      if j < copies then live[copy_id + j] := true; endif;
    endfor;
  endif;
  for k : delay_t do
    if pins[0][k].valid then live[pins[0][k].dg.id] := true; endif;
  endfor;
  for j : 0..HOLD - 1 do
    if held[0][j].valid then live[held[0][j].dg.id] := true; endif;
  endfor;
  for i : inst_t do
    for j : 0..ENTRIES - 1 do
      if entries[i][j].valid then live[entries[i][j].id] := true; endif;
    endfor;
  endfor;
  if pos_valid then live[pos] := true; endif;
  if drop_valid then live[drop] := true; endif;

  base := next_id;
  for k := IDS - 1 to 0 by -1 do
    if live[k] then base := k; endif;
  endfor;
  for k : id_t do
    if !live[k] then undefine history[k]; endif;
  endfor;
  if base = 0 then
    return;
  endif;

  for k : id_t do
    if k + base < IDS then
      history[k] := history[k + base];
    else
      undefine history[k];
    endif;
  endfor;
  next_id := next_id - base;
  for j : 0..QUEUE - 1 do
    if j < queued then queue[j].id := queue[j].id - base; endif;
  endfor;
  if resend.valid then resend.dg.id := resend.dg.id - base; endif;
  if copies > 0 then copy_id := copy_id - base; endif;
  for k : delay_t do
    if pins[0][k].valid then pins[0][k].dg.id := pins[0][k].dg.id - base; endif;
  endfor;
  for j : 0..HOLD - 1 do
    if held[0][j].valid then held[0][j].dg.id := held[0][j].dg.id - base; endif;
  endfor;
  for i : inst_t do
    for j : 0..ENTRIES - 1 do
      if entries[i][j].valid then entries[i][j].id := entries[i][j].id - base; endif;
    endfor;
  endfor;
  if pos_valid then pos := pos - base; endif;
  if drop_valid then drop := drop - base; endif;
end;

-- ============================================================================
-- Start: publisher running, member not yet joined
-- ============================================================================
ruleset offset : -SKEW..SKEW; channel_lag : 0..LAG_MAX; snapshot_lag : 0..LAG_MAX do
startstate "publisher running"
begin
  for i : inst_t do
    p_good[i]    := true;
    p_seq[i]     := START_SEQUENCE;
    p_version[i] := 0;
  endfor;
  undefine history;
  next_id := 0;

  count := START_NUMBER;
  clear_queue();
  undefine resend;
  resend.valid := false;
  copies := 0;
  undefine copy_id;
  marks  := 0;
  undefine marks_zero;
  clear_captured();
  for i : inst_t do walk := i; endfor;
  stalled := false;

  for p : pair_t do
    for k : delay_t do
      undefine pins[p][k];
      pins[p][k].valid := false;
    endfor;
  endfor;
  if offset >= 0 then
    delay[0][0] := offset;
    delay[1][0] := 0;
  else
    delay[0][0] := 0;
    delay[1][0] := -offset;
  endif;
  delay[0][1] := delay[0][0] + channel_lag;
  delay[1][1] := delay[1][0] + snapshot_lag;
  for p : pair_t do
    for f : feed_t do
      due[p][f] := false;
    endfor;
  endfor;

  events_left := EVENTS;
  power_left  := POWER_RESETS;
  losses_left := LOSSES;
  joined := false;
  calm := 0;

  for p : pair_t do
    e_valid[p] := false;
    undefine e[p];
    for f : feed_t do
      undefine last[p][f];
      up[p][f]     := false;
      behind[p][f] := false;
      guessed[p][f] := false;
      undefine quiet[p][f];
    endfor;
    forget(p);
  endfor;
  window_valid := false;
  undefine window_age;

  for i : inst_t do
    make_unknown(i);
    clear_entries(i);
  endfor;
  pos_valid := false;
  undefine pos;
  drop_valid := false;
  undefine drop;
end;
endruleset;

-- ============================================================================
-- Steps
-- ============================================================================
function delivering () : boolean;
begin
  return due[0][0] | due[0][1] | due[1][0] | due[1][1];
end;

-- whether the channel pair sends a frame in the step about to be taken
function will_send (resume : boolean) : boolean;
begin
  return (!stalled | resume) & (resend.valid | copies > 0 | queued > 0);
end;

procedure mark_due ();
var slot : slot_t;
begin
  for p : pair_t do
    for f : feed_t do
      slot := pins[p][delay[p][f]];
      if joined & slot.valid then
        due[p][f] := !slot.cut[f];
      else
        due[p][f] := false;
      endif;
    endfor;
  endfor;
end;

-- A datagram that the member never takes is shown only by the next one, so
-- the recovery bound runs once the member expects the channel pair's next
-- number, that is once every datagram closed has been taken or shown lost.
function caught_up () : boolean;
begin
  return !e_valid[0] | e[0] = count;
end;

procedure step (kind : event_t; inst : inst_t; cut : 0..3; old : number_t;
                resume : boolean);
begin
  tick();
  if kind != E_NONE | stalled | marks > 0 | copies > 0 | !joined | !caught_up()
     | (BOUND_AFTER_DATAGRAM & !e_valid[0]) then
    calm := 0;
  elsif calm < RECOVERY then
    calm := calm + 1;
  endif;
  if resume then
    stalled := false;
  endif;
  if joined then
    advance();
  endif;
  send_pins();
  capture();
  publisher_event(kind, inst, cut, old);
  if stalled then
    calm := 0;
  endif;
  mark_due();
  compact();
end;

-- a step may begin once every datagram due in the last one is handled
function ready (resume : boolean) : boolean;
begin
  return !delivering() & (!resume | stalled);
end;

function room () : boolean;
begin
  return events_left > 0 & queued < QUEUE;
end;

-- Counts within SPAN above zero, where the old and the new numbers meet,
-- and within SPAN of NUMBERS / 2 from them, where the signed comparison
-- turns over, are left out. One count of each class between is taken: far
-- below the half range, where the new numbers go back, far above it, where
-- they jump ahead, and just below the wrap, where they follow the old ones
-- as after a channel reset.
function old_allowed (old : number_t) : boolean;
begin
  if OLD_CHOICE = 0 then
    return true;
  endif;
  return old = SPAN + 1 | old = NUMBERS / 2 + SPAN | old = NUMBERS - 1;
end;

ruleset resume : boolean do
  rule "step"
    ready(resume)
  ==>
  begin
    step(E_NONE, walk, 0, 0, resume);
  end;

  rule "start of day"
    ready(resume) & room()
  ==>
  begin
    step(E_START_OF_DAY, walk, 0, 0, resume);
  end;

  rule "core reset"
    ready(resume) & room()
  ==>
  begin
    step(E_CORE_RESET, walk, 0, 0, resume);
  end;

  ruleset inst : inst_t do
    rule "record update"
      ready(resume) & room() & p_good[inst]
    ==>
    begin
      step(E_UPDATE, inst, 0, 0, resume);
    end;

    rule "record rejected"
      ready(resume) & room() & p_good[inst]
    ==>
    begin
      step(E_REJECT, inst, 0, 0, resume);
    end;

    rule "resync lowering the sequence"
      ready(resume) & room()
    ==>
    begin
      step(E_RESYNC_LOWER, inst, 0, 0, resume);
    end;

    rule "resync raising the sequence"
      ready(resume) & room()
    ==>
    begin
      step(E_RESYNC_HIGHER, inst, 0, 0, resume);
    end;
  endruleset;

  -- cut 0 leaves the frame in progress whole, 1 cuts it on A, 2 on B, 3 on both
  ruleset cut : 0..3 do
    rule "channel reset"
      ready(resume) & room() & (cut = 0 | will_send(resume))
    ==>
    begin
      step(E_CHANNEL_RESET, walk, cut, 0, resume);
    end;

    rule "transmit reset"
      ready(resume) & events_left > 0 & !(stalled & !resume)
      & (cut = 0 | will_send(resume))
    ==>
    begin
      step(E_TRANSMIT_RESET, walk, cut, 0, resume);
    end;
  endruleset;

  -- old is the pairs' next number before the reset
  ruleset old : number_t do
    rule "power reset"
      ready(resume) & events_left > 0 & power_left > 0 & old_allowed(old)
    ==>
    begin
      step(E_POWER_RESET, walk, 0, old, resume);
    end;
  endruleset;
endruleset;

rule "member joins"
  !joined & !delivering()
==>
begin
  joined := true;
end;

-- Every datagram due in a step is delivered or lost, in any order of the
-- feeds. The feeds of a pair with equal delays are alike, so A goes first.
ruleset p : pair_t; f : feed_t do
  rule "feed delivers"
    due[p][f] & (delay[p][0] != delay[p][1] | f = 0 | !due[p][0])
  ==>
  begin
    due[p][f] := false;
    offer(p, f, pins[p][delay[p][f]].dg);
    compact();
  end;

  rule "feed loses"
    due[p][f] & losses_left > 0 & (delay[p][0] != delay[p][1] | f = 0 | !due[p][0])
  ==>
  begin
    due[p][f] := false;
    losses_left := losses_left - 1;
    calm := 0;
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "good instrument differs from the publisher's book at the member's position"
  forall i : inst_t do
    (m_state[i] = GOOD & pos_valid)
    -> (m_version[i] != BAD & history[pos][i] <= m_version[i]
        & m_version[i] <= p_version[i])
  endforall;

function recovered () : boolean;
begin
  for i : inst_t do
    if !((m_state[i] = GOOD & p_good[i]) | (m_state[i] = QUARANTINED & !p_good[i])) then
      return false;
    endif;
  endfor;
  return joined;
end;

invariant "an instrument has not recovered within the recovery bound"
  calm = RECOVERY -> recovered();

cover "instrument recovered after a loss"
  recovered() & losses_left = 0;
