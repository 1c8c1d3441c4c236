-- ============================================================================
-- link_replay.m : link replay protocol, engine to core
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  TOTAL           : 3;      -- records the engine sends, sequences 1 to TOTAL
  DEPTH           : 2;      -- record FIFO slots
  EPOCHS          : 4;      -- epoch values, compared modulo EPOCHS
  FAULTS          : 2;      -- bit errors, slips, clock losses and resets
  CHECK_LIVE      : true;   -- false leaves the liveness property out

  -- Rule switches. The committed values are the rules and the time bounds
  -- that the specification states. Each other value is a variant that must
  -- give a counterexample.
  MARKER_TIMEOUT  : true;   -- new epoch when the marker is late
  RESET_EPOCH     : true;   -- new epoch after every word-domain reset
  CREDIT_RULE     : 2;      -- 0 free space, 1 free space less one,
                            -- 2 DEPTH - 1, 3 DEPTH
  RESUME_CREDIT   : true;   -- resume and rejoin carry the open-epoch credit
  FULL_CHECK      : true;   -- write side holds a token and faults a record on full
  READ_ORDER      : true;   -- engine acts on a message only once the write
                            -- side has seen the reads made before its load
  TIME_BOUND      : true;   -- engine acts on a resume or rejoin only once
                            -- every slot committed before its load has been
                            -- read and seen by the write side
  TRAINING_GAP    : true;   -- engine sends the marker of its answer only once
                            -- every slot committed since that load has been
                            -- read and seen and no slot or token is pending

  -- Rules of an earlier version of the model, which the link receiver does
  -- not follow.
  FAST_DROP       : false;  -- closed core drops each slot before the next
  DRAIN_SETTLED   : false;  -- drain test waits out the synchronizer
  READ_AHEAD      : false;  -- write side may see one slot read that the core
                            -- has not read, as a mix of two Gray codes can
                            -- show after a stop of the word clock

type
  seq_t        : 0..TOTAL;
  limit_t      : 0..TOTAL + DEPTH;
  epoch_t      : 0..EPOCHS - 1;
  count_t      : 0..2 * DEPTH - 1;
  credit_t     : 0..DEPTH;

  frame_kind_t : enum { F_TRAIN, F_MARKER, F_RECORD, F_BAD };
  frame_t      : record
                   present : boolean;
                   kind    : frame_kind_t;
                   epoch   : epoch_t;
                   seq     : 0..TOTAL + 1;
                 end;

  slot_state_t : enum { S_FREE, S_WRITING, S_COMMITTED, S_READ };
  slot_kind_t  : enum { K_RECORD, K_MARKER, K_FAULT };
  slot_t       : record
                   state   : slot_state_t;
                   kind    : slot_kind_t;
                   epoch   : epoch_t;
                   seq     : 0..TOTAL + 1;
                 end;

  msg_kind_t   : enum { M_RESUME, M_REJOIN, M_CREDIT };
  msg_t        : record
                   present : boolean;
                   kind    : msg_kind_t;
                   epoch   : epoch_t;
                   ack     : seq_t;
                   credit  : credit_t;
                   unseen  : count_t;      -- slots before the load not yet
                                           -- seen as read by the write side
                   quiet   : boolean;      -- no slot committed since the load
                 end;

  engine_mode_t : enum { E_IDLE, E_TRAIN, E_MARKER, E_RUN };
  word_mode_t   : enum { W_HUNT, W_TRAINED, W_OPEN };
  core_mode_t   : enum { C_OPEN, C_DRAIN, C_WAIT };

-- ============================================================================
-- State
-- ============================================================================
var
  -- engine
  e_mode      : engine_mode_t;
  e_acted     : boolean;
  e_epoch     : epoch_t;
  e_next      : 1..TOTAL + 1;
  e_ack       : seq_t;
  e_limit     : limit_t;
  e_quiet     : boolean;      -- no slot committed since the load of the
                              -- message being answered

  -- wire, one frame in flight
  wire        : frame_t;
  slipped     : boolean;

  -- word domain
  w_mode      : word_mode_t;
  w_held      : msg_t;        -- bundle repeated while the core is closed
  w_pending   : boolean;
  w_fault     : boolean;      -- fault token waiting for a slot

  -- record FIFO, counts modulo 2 x DEPTH
  fifo        : array [0..DEPTH - 1] of slot_t;
  wr_count    : count_t;
  rd_count    : count_t;
  seen_count  : count_t;      -- write count as the core sees it
  read_seen   : count_t;      -- read count as the write side sees it
  read_ahead  : boolean;      -- read_seen one step past the core (READ_AHEAD)

  -- back channel, one message in flight
  back        : msg_t;

  -- core
  c_mode      : core_mode_t;
  c_epoch     : epoch_t;
  c_known     : boolean;
  c_last      : seq_t;
  c_reset     : boolean;
  c_sent      : boolean;      -- word side has copied the resume of c_epoch

  -- environment and reference
  faults_left : 0..FAULTS;
  delivered   : seq_t;
  aliased     : boolean;
  stray_marker: boolean;      -- marker inside an open epoch
  bad_resume  : boolean;      -- resume marker not at the acknowledged record

-- ============================================================================
-- Functions
-- ============================================================================
function occupancy_seen () : count_t;
begin
  return (seen_count + 2 * DEPTH - rd_count) % (2 * DEPTH);
end;

function occupancy_true () : count_t;
begin
  return (wr_count + 2 * DEPTH - rd_count) % (2 * DEPTH);
end;

function occupancy_write () : count_t;
begin
  return (wr_count + 2 * DEPTH - read_seen) % (2 * DEPTH);
end;

-- full as the write side sees it
function write_full () : boolean;
begin
  return FULL_CHECK & occupancy_write() = DEPTH;
end;

function credit_now () : credit_t;
var free : 0..DEPTH;
begin
  if CREDIT_RULE = 2 then
    return DEPTH - 1;
  elsif CREDIT_RULE = 3 then
    return DEPTH;
  endif;

  free := DEPTH - occupancy_seen();
  if CREDIT_RULE = 0 then
    return free;
  elsif free >= 1 then
    return free - 1;
  else
    return 0;
  endif;
end;

-- bundle the core loads when the word side asks, never while closed
function core_message () : msg_t;
var m : msg_t;
begin
  undefine m;
  m.present := true;
  m.epoch   := c_epoch;
  m.unseen  := 0;
  m.quiet   := true;
  if c_mode = C_OPEN then
    m.kind   := M_CREDIT;
    m.ack    := c_last;
    m.credit := credit_now();
  else
    if c_known then
      m.kind := M_RESUME;
      m.ack  := c_last;
    else
      m.kind := M_REJOIN;
      m.ack  := 0;
    endif;
    if RESUME_CREDIT then
      m.credit := credit_now();
    else
      m.credit := 0;
    endif;
  endif;

  -- ghost count of the slots that the engine's answer must not meet
  if TIME_BOUND & m.kind != M_CREDIT then
    m.unseen := occupancy_write();
  elsif READ_ORDER then
    m.unseen := (rd_count + 2 * DEPTH - read_seen) % (2 * DEPTH);
  endif;
  return m;
end;

procedure clear_message (var m : msg_t);
begin
  undefine m;
  m.present := false;
end;

-- The word side repeats its last bundle while the core is closed. The
-- model takes the core's message at the close, so only whether a bundle is
-- held is kept while the core is open or waiting.
procedure core_close ();
begin
  if c_mode != C_DRAIN & w_held.present then
    w_held := core_message();
  endif;
  c_mode := C_DRAIN;
  c_sent := false;
end;

-- read by the core, not yet seen by the write side
procedure read_slot (index : 0..DEPTH - 1);
begin
  fifo[index].state := S_READ;
  undefine fifo[index].kind;
  undefine fifo[index].epoch;
  undefine fifo[index].seq;
end;

procedure free_slot (index : 0..DEPTH - 1);
begin
  fifo[index].state := S_FREE;
  undefine fifo[index].kind;
  undefine fifo[index].epoch;
  undefine fifo[index].seq;
end;

procedure word_reset ();
begin
  -- the core sees the held flag fall only if a bundle was held
  if RESET_EPOCH & w_held.present then
    c_reset := true;
  endif;

  w_mode    := W_HUNT;
  clear_message(w_held);
  clear_message(back);
  w_fault   := false;
  slipped   := false;

  -- a slot being written is never committed
  if w_pending then
    free_slot(wr_count % DEPTH);
    w_pending := false;
  endif;
end;

-- an epoch value still carried by a marker about to be sent, a frame, a
-- slot or a message
function epoch_in_use (value : epoch_t) : boolean;
begin
  if (e_mode = E_TRAIN | e_mode = E_MARKER) & e_epoch = value then return true; endif;
  if wire.present & wire.kind = F_MARKER & wire.epoch = value then return true; endif;
  if back.present & back.epoch = value then return true; endif;
  if c_mode = C_DRAIN & w_held.present & w_held.epoch = value then return true; endif;
  for i : 0..DEPTH - 1 do
    if (fifo[i].state = S_WRITING | fifo[i].state = S_COMMITTED)
       & fifo[i].kind = K_MARKER & fifo[i].epoch = value then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_wire ();
begin
  wire.present := false;
  undefine wire.kind; undefine wire.epoch; undefine wire.seq;
end;

procedure send_frame (kind : frame_kind_t; epoch : epoch_t; seq : 0..TOTAL + 1);
begin
  wire.present := true;
  wire.kind    := kind;
  wire.epoch   := epoch;
  wire.seq     := seq;
end;

procedure begin_slot (kind : slot_kind_t; epoch : epoch_t; seq : 0..TOTAL + 1);
var index : 0..DEPTH - 1;
begin
  assert occupancy_true() < DEPTH "record FIFO overflow";
  index := wr_count % DEPTH;
  assert fifo[index].state = S_FREE | fifo[index].state = S_READ
    "write into an owned FIFO slot";
  fifo[index].state := S_WRITING;
  fifo[index].kind  := kind;
  fifo[index].epoch := epoch;
  fifo[index].seq   := seq;
  w_pending := true;
end;

procedure commit_slot ();
begin
  fifo[wr_count % DEPTH].state := S_COMMITTED;
  wr_count  := (wr_count + 1) % (2 * DEPTH);
  w_pending := false;
  if TRAINING_GAP then
    if back.present then back.quiet := false; endif;
    if c_mode = C_DRAIN & w_held.present then w_held.quiet := false; endif;
    if e_mode = E_TRAIN | e_mode = E_MARKER then e_quiet := false; endif;
  endif;
end;

procedure fault_to_token ();
begin
  w_fault := true;
  w_mode  := W_HUNT;
end;

-- ============================================================================
-- Start: power-on into a running engine
-- ============================================================================
startstate "power-on"
begin
  e_mode    := E_IDLE;
  e_acted   := false;
  undefine e_epoch;
  e_next    := 1;
  e_ack     := 0;
  e_limit   := 0;
  undefine e_quiet;

  clear_wire();
  slipped   := false;

  w_mode    := W_HUNT;
  clear_message(w_held);
  w_pending := false;
  w_fault   := false;

  for i : 0..DEPTH - 1 do
    free_slot(i);
  endfor;
  wr_count   := 0;
  rd_count   := 0;
  seen_count := 0;
  read_seen  := 0;
  read_ahead := false;

  clear_message(back);

  c_mode    := C_DRAIN;
  c_epoch   := 0;
  c_known   := false;
  undefine c_last;
  c_reset   := false;
  c_sent    := false;

  faults_left  := FAULTS;
  delivered    := 0;
  aliased      := false;
  stray_marker := false;
  bad_resume   := false;
end;

-- ============================================================================
-- Engine
-- ============================================================================
rule "engine sends training"
  e_mode = E_TRAIN & !wire.present
==>
begin
  send_frame(F_TRAIN, 0, 0);
  undefine wire.epoch; undefine wire.seq;
  e_mode := E_MARKER;
end;

-- The training words of the answer take 1,706.7 ns, while a closed core
-- drops a slot faster than the link brings one, so every slot that arrived
-- after the load is read and seen before the marker (TRAINING_GAP).
rule "engine sends marker"
  e_mode = E_MARKER & !wire.present
  & (!TRAINING_GAP | (!w_pending & !w_fault & (e_quiet | read_seen = wr_count)))
==>
begin
  send_frame(F_MARKER, e_epoch, e_next);
  e_mode := E_RUN;
  undefine e_quiet;
end;

rule "engine sends record"
  e_mode = E_RUN & !wire.present & e_next <= TOTAL & e_next <= e_limit
==>
begin
  send_frame(F_RECORD, 0, e_next);
  undefine wire.epoch;
  e_next := e_next + 1;
end;

-- The engine takes a message only once its ghost count is zero. A credit
-- cannot be answered before the write side sees the reads made before its
-- load (READ_ORDER). A resume or rejoin is answered 6,093 ns after its load
-- at the earliest, while every slot committed before the load is read and
-- seen within 162.2 ns (TIME_BOUND).
rule "engine receives back-channel message"
  back.present & back.unseen = 0
==>
begin
  switch back.kind
  case M_RESUME:
    if !e_acted | back.epoch != e_epoch then
      assert back.ack >= e_ack "resume below the acknowledged sequence";
      assert back.ack < e_next "resume above the sent sequence";
      e_acted := true;
      e_epoch := back.epoch;
      e_ack   := back.ack;
      e_next  := back.ack + 1;
      e_limit := back.ack + back.credit;
      e_mode  := E_TRAIN;
      if TRAINING_GAP then e_quiet := back.quiet; endif;
    endif;

  case M_REJOIN:
    if !e_acted | back.epoch != e_epoch then
      e_acted := true;
      e_epoch := back.epoch;
      e_next  := e_ack + 1;
      e_limit := e_ack + back.credit;
      e_mode  := E_TRAIN;
      if TRAINING_GAP then e_quiet := back.quiet; endif;
    endif;

  case M_CREDIT:
    if !e_acted | back.epoch != e_epoch then
      error "credit for an epoch the engine has not started";
    endif;
    if e_mode != E_RUN then
      error "credit before the marker was sent";
    endif;
    assert back.ack >= e_ack "acknowledge moved back";
    assert back.ack < e_next "acknowledge of an unsent record";
    e_ack   := back.ack;
    e_limit := back.ack + back.credit;
  endswitch;

  clear_message(back);
end;

-- ============================================================================
-- Back channel
-- ============================================================================
rule "word side starts a message"
  !back.present & (c_mode != C_DRAIN | w_held.present)
==>
begin
  if c_mode != C_DRAIN then
    back := core_message();
    w_held.present := true;
    if c_mode = C_WAIT then
      c_sent := true;
    endif;
  else
    back := w_held;
  endif;
end;

rule "back-channel message lost"
  back.present
==>
begin
  clear_message(back);
end;

-- ============================================================================
-- Faults and resets
-- ============================================================================
rule "bit error in a frame"
  faults_left > 0 & (wire.present & wire.kind != F_BAD)
==>
begin
  faults_left := faults_left - 1;
  wire.kind := F_BAD;
  undefine wire.epoch; undefine wire.seq;
end;

rule "bit error in an idle frame"
  faults_left > 0 & (!wire.present & e_mode != E_TRAIN & e_mode != E_MARKER)
==>
begin
  faults_left := faults_left - 1;
  send_frame(F_BAD, 0, 0);
  undefine wire.epoch; undefine wire.seq;
end;

rule "lane slip"
  faults_left > 0 & (!slipped)
==>
begin
  faults_left := faults_left - 1;
  slipped := true;
end;

rule "link clock lost and back"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  clear_wire();
  word_reset();
  c_reset := true;
end;

rule "word-domain reset request"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  word_reset();
end;

rule "channel reset"
  faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  word_reset();
  for i : 0..DEPTH - 1 do
    free_slot(i);
  endfor;
  wr_count   := 0;
  rd_count   := 0;
  seen_count := 0;
  read_seen  := 0;
  read_ahead := false;

  c_mode    := C_DRAIN;
  c_known   := false;
  undefine c_last;
  c_reset   := false;
  c_sent    := false;
end;

-- ============================================================================
-- Word domain
-- ============================================================================
-- The marker's epoch is not checked here. The core drops markers of other
-- epochs.
rule "word domain takes a frame"
  wire.present & !w_pending
==>
var kind : frame_kind_t;
begin
  kind := wire.kind;
  if slipped & kind != F_TRAIN then
    kind := F_BAD;
  endif;
  if kind = F_TRAIN then
    slipped := false;
  endif;

  switch w_mode
  case W_HUNT:
    if kind = F_TRAIN then
      w_mode := W_TRAINED;
    endif;

  case W_TRAINED:
    if kind = F_TRAIN then
      w_mode := W_TRAINED;
    elsif kind = F_MARKER & !w_fault & !write_full() then
      begin_slot(K_MARKER, wire.epoch, wire.seq);
      w_mode := W_OPEN;
    else
      w_mode := W_HUNT;
    endif;

  case W_OPEN:
    switch kind
    case F_RECORD:
      if write_full() then
        error "record within its credit found the FIFO full";
      else
        begin_slot(K_RECORD, 0, wire.seq);
        undefine fifo[wr_count % DEPTH].epoch;
      endif;
    case F_BAD:
      fault_to_token();
    case F_TRAIN:
      fault_to_token();
      w_mode := W_TRAINED;
    case F_MARKER:
      stray_marker := true;
      fault_to_token();
    endswitch;
  endswitch;

  clear_wire();
end;

-- With FAST_DROP a core with no open epoch drops a slot in fewer cycles
-- than the link needs to write one, so a slot is committed only after the
-- core has read every earlier one. The link receiver does not do this.
rule "word domain commits the slot"
  w_pending & (!FAST_DROP | c_mode = C_OPEN | rd_count = wr_count)
==>
begin
  commit_slot();
end;

-- The token is written and committed in one step. In the design a frame
-- that starts meanwhile abandons the write, fails for want of space and
-- the write begins again, which is the order frame first, token second.
rule "word domain writes the fault token"
  w_fault & !w_pending & !write_full() & w_mode != W_OPEN
  & (!FAST_DROP | c_mode = C_OPEN | rd_count = wr_count)
==>
begin
  begin_slot(K_FAULT, 0, 0);
  undefine fifo[wr_count % DEPTH].epoch;
  undefine fifo[wr_count % DEPTH].seq;
  commit_slot();
  w_fault   := false;
end;

-- ============================================================================
-- Crossing: Gray slot count, one step at a time
-- ============================================================================
rule "slot count synchronized"
  seen_count != wr_count
==>
begin
  seen_count := (seen_count + 1) % (2 * DEPTH);
end;

-- Gray read count, seen by the write side one step at a time and never
-- ahead of the core
rule "read count synchronized"
  read_seen != rd_count & !read_ahead
==>
begin
  if fifo[read_seen % DEPTH].state = S_READ then
    free_slot(read_seen % DEPTH);
  endif;
  read_seen := (read_seen + 1) % (2 * DEPTH);
  if back.present & back.unseen > 0 then
    back.unseen := back.unseen - 1;
  endif;
  if c_mode = C_DRAIN & w_held.present & w_held.unseen > 0 then
    w_held.unseen := w_held.unseen - 1;
  endif;
end;

-- A mixed Gray code shows the write side one slot read too many for one
-- word cycle, after which the synchronizer shows a count that was sent.
rule "read count seen ahead"
  READ_AHEAD & !read_ahead & read_seen = rd_count
==>
begin
  read_seen  := (read_seen + 1) % (2 * DEPTH);
  read_ahead := true;
end;

rule "mixed read count settles"
  read_ahead
==>
begin
  read_seen  := (read_seen + 2 * DEPTH - 1) % (2 * DEPTH);
  read_ahead := false;
end;

-- ============================================================================
-- Core
-- ============================================================================
rule "core reads a slot"
  seen_count != rd_count
==>
var index : 0..DEPTH - 1;
var slot  : slot_t;
begin
  index := rd_count % DEPTH;
  slot  := fifo[index];
  assert slot.state = S_COMMITTED "slot read before it was committed";

  switch c_mode
  case C_OPEN:
    switch slot.kind
    case K_RECORD:
      if c_known & slot.seq = c_last + 1 then
        assert slot.seq = delivered + 1 "record delivered out of order";
        delivered := slot.seq;
        c_last    := slot.seq;
      else
        core_close();
      endif;
    case K_FAULT:
      core_close();
    case K_MARKER:
      stray_marker := true;
      core_close();
    endswitch;

  case C_WAIT:
    if slot.kind = K_MARKER & slot.epoch = c_epoch then
      if !c_known then
        assert slot.seq >= 1 & slot.seq - 1 <= delivered "rejoin leaves a gap";
        c_last    := slot.seq - 1;
        c_known   := true;
        delivered := c_last;
        c_mode    := C_OPEN;
      elsif slot.seq = c_last + 1 then
        c_mode := C_OPEN;
      else
        bad_resume := true;
        core_close();
      endif;
    endif;

  case C_DRAIN:
  endswitch;

  read_slot(index);
  rd_count := (rd_count + 1) % (2 * DEPTH);
end;

-- A lost clock or a word-domain reset needs a new epoch only once the
-- engine may have acted on the current one.
rule "core sees a word-domain reset"
  c_reset
==>
begin
  if c_mode = C_OPEN | (c_mode = C_WAIT & c_sent) then
    core_close();
  endif;
  c_reset := false;
end;

-- The drain test reads the synchronized count. DRAIN_SETTLED also waits
-- for the count to settle, which the link receiver does not do.
rule "core starts a new epoch"
  c_mode = C_DRAIN & seen_count = rd_count & !c_reset
  & (!DRAIN_SETTLED | seen_count = wr_count)
==>
begin
  c_epoch := (c_epoch + 1) % EPOCHS;
  aliased := epoch_in_use(c_epoch);
  c_mode  := C_WAIT;
  c_sent  := false;
end;

-- The timeout is 91 us, far longer than a frame, a slot write, the core
-- dropping what the FIFO holds or a message of an earlier epoch, so it is
-- taken only with all of them done.
rule "marker timeout"
  MARKER_TIMEOUT & c_mode = C_WAIT & c_sent & !wire.present & !w_pending & !w_fault
  & seen_count = wr_count & rd_count = wr_count
  & e_mode != E_TRAIN & e_mode != E_MARKER
  & (!back.present | back.epoch = c_epoch)
==>
begin
  core_close();
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- Runs in which an epoch value comes round again while a frame, slot or
-- message of its earlier use is still in flight are dropped. The design has
-- 256 values, so that needs 255 epochs inside one frame or message time.
assume "epoch values do not alias"
  !aliased;

invariant "delivered sequence matches the core"
  c_known -> c_last = delivered;

invariant "ownership of the slot being written"
  w_pending -> fifo[wr_count % DEPTH].state = S_WRITING;

invariant "no marker inside an open epoch"
  !stray_marker;

invariant "resume marker follows the acknowledged record"
  !bad_resume;

liveness "every record reaches the validator"
  !CHECK_LIVE | (c_known & c_last = TOTAL);

cover "record FIFO full"
  occupancy_true() = DEPTH;

cover "fault token waits for a slot"
  w_fault & write_full();

cover "every record delivered after every fault"
  c_known & c_last = TOTAL & faults_left = 0;
