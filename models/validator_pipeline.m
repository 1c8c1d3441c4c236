-- ============================================================================
-- validator_pipeline.m : validator slot pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  LEVELS          : 2;      -- levels a side
  PRICES          : 3;      -- prices 1 to PRICES, 0 marks an empty level
  SEQ_MOD         : 8;      -- instrument sequences modulo SEQ_MOD
  START_SEQ       : 6;      -- last applied sequence at start, near the wrap
  OPS             : 3;      -- requests in one run

  -- Rule switches. The committed values are the rules that the checker
  -- passes. Each other value is a variant that must give a counterexample.
  FORWARD         : true;   -- write register forwarded to the check stage
  FORWARD_RULE    : 1;      -- 0 held until the next record, 1 previous slot only
  SNAPSHOT_STALL  : true;   -- snapshot waits one slot after a same-instrument write
  HOST_STALL      : true;   -- host write waits one slot after a same-instrument write
  RECORD_STALL    : true;   -- record waits one slot after a same-instrument host write
  SIGNED_COMPARE  : true;   -- host-write refusal by signed difference

type
  inst_t     : scalarset(2);
  side_t     : 0..1;        -- 0 bid, 1 ask
  level_t    : 0..LEVELS - 1;
  price_t    : 0..PRICES;
  seq_t      : 0..SEQ_MOD - 1;
  diff_t     : -(SEQ_MOD / 2)..(SEQ_MOD / 2) - 1;
  row_t      : array [level_t] of price_t;

  status_t   : enum { ST_GOOD, ST_QUARANTINED, ST_RESYNCED };
  tables_t   : record
                 iseq     : seq_t;
                 status   : status_t;
                 hd_valid : boolean;
                 hd       : seq_t;
               end;

  action_t   : enum { A_NEW, A_CHANGE, A_DELETE };
  kind_t     : enum { OP_RECORD, OP_HOST, OP_SNAPSHOT };
  op_t       : record
                 valid    : boolean;
                 kind     : kind_t;
                 inst     : inst_t;
                 side     : side_t;
                 action   : action_t;
                 level    : level_t;
                 price    : price_t;
                 size     : 0..1;
                 iseq     : seq_t;
                 content  : 0..1;     -- host write book
               end;

  outcome_t  : enum { O_ACCEPT, O_REJECT, O_DROP, O_STALE, O_REFUSE, O_RESYNC };
  result_t   : record
                 outcome  : outcome_t;
                 reason   : 0..7;
                 row      : row_t;
                 tables   : tables_t;
               end;

  -- operation after its read cycle
  stage_t    : record
                 op       : op_t;
                 row      : row_t;               -- record: own row
                 opposite : price_t;             -- record: opposite best
                 rows     : array [side_t] of row_t;   -- snapshot capture
                 tables   : tables_t;
               end;

  -- record write register, also the forwarding source
  write_t    : record
                 valid    : boolean;             -- usable for forwarding
                 pending  : boolean;             -- RAM write still to do
                 inst     : inst_t;
                 side     : side_t;
                 row      : row_t;
                 tables   : tables_t;
               end;

  -- host write register
  host_t     : record
                 pending  : boolean;
                 inst     : inst_t;
                 rows     : array [side_t] of row_t;
                 tables   : tables_t;
               end;

-- ============================================================================
-- State
-- ============================================================================
var
  -- block RAM and distributed RAM
  rows        : array [inst_t] of array [side_t] of row_t;
  summary     : array [inst_t] of array [side_t] of price_t;
  tables      : array [inst_t] of tables_t;

  -- pipeline
  phase       : 0..1;
  issued      : op_t;
  checked     : stage_t;
  write_reg   : write_t;
  host_reg    : host_t;
  last_kind   : kind_t;       -- operation of the slot just ended
  last_inst   : inst_t;
  last_valid  : boolean;
  idle_slots  : 0..2;         -- slots in a row that issued nothing while a request waited

  -- waiting requests
  record_req  : op_t;
  host_req    : op_t;
  snap_req    : op_t;
  requests    : 0..OPS;

  -- in-order reference
  ref_rows    : array [inst_t] of array [side_t] of row_t;
  ref_tables  : array [inst_t] of tables_t;

-- ============================================================================
-- Book rules, shared by pipeline and reference
-- ============================================================================
function seq_diff (a : seq_t; b : seq_t) : diff_t;
var d : 0..SEQ_MOD - 1;
begin
  d := (a + SEQ_MOD - b) % SEQ_MOD;
  if d >= SEQ_MOD / 2 then
    return d - SEQ_MOD;
  else
    return d;
  endif;
end;

-- true when price p may sit between the better level and the worse level
function in_order (side : side_t; better : price_t; worse : price_t; p : price_t) : boolean;
begin
  if side = 0 then
    return (better = 0 | p < better) & (worse = 0 | p > worse);
  else
    return (better = 0 | p > better) & (worse = 0 | p < worse);
  endif;
end;

function crossed (side : side_t; own : price_t; opposite : price_t) : boolean;
begin
  if own = 0 | opposite = 0 then
    return false;
  elsif side = 0 then
    return own >= opposite;
  else
    return opposite >= own;
  endif;
end;

function apply_record (row : row_t; opposite : price_t; t : tables_t; op : op_t) : result_t;
var r      : result_t;
var d      : diff_t;
var better : price_t;
var worse  : price_t;
var l      : level_t;
begin
  r.row    := row;
  r.tables := t;
  r.reason := 0;
  r.outcome := O_ACCEPT;
  l := op.level;

  -- quarantined instrument
  if t.status = ST_QUARANTINED then
    r.outcome := O_DROP;
    if !t.hd_valid | seq_diff(op.iseq, t.hd) > 0 then
      r.tables.hd := op.iseq;
    endif;
    r.tables.hd_valid := true;
    return r;
  endif;

  -- sequence
  d := seq_diff(op.iseq, t.iseq);
  if t.status = ST_RESYNCED & d <= 0 then
    r.outcome := O_STALE;
    return r;
  endif;
  if d != 1 then
    r.reason := 5;
  elsif op.size = 0 & op.action != A_DELETE then
    r.reason := 4;
  elsif op.action != A_NEW & row[l] = 0 then
    r.reason := 1;
  else
    -- level contents
    if l > 0 then better := row[l - 1]; else better := 0; endif;
    switch op.action
    case A_NEW:
      worse := row[l];
      if l > 0 & row[l - 1] = 0 then
        r.reason := 2;
      elsif !in_order(op.side, better, worse, op.price) then
        r.reason := 2;
      else
        for k := LEVELS - 1 to 1 by -1 do
          if k > l then r.row[k] := row[k - 1]; endif;
        endfor;
        r.row[l] := op.price;
      endif;
    case A_CHANGE:
      if l < LEVELS - 1 then worse := row[l + 1]; else worse := 0; endif;
      if !in_order(op.side, better, worse, op.price) then
        r.reason := 2;
      else
        r.row[l] := op.price;
      endif;
    case A_DELETE:
      for k := 0 to LEVELS - 2 do
        if k >= l then r.row[k] := row[k + 1]; endif;
      endfor;
      r.row[LEVELS - 1] := 0;
    endswitch;

    if r.reason = 0 & crossed(op.side, r.row[0], opposite) then
      r.reason := 3;
    endif;
  endif;

  -- a failing record changes no book and quarantines its instrument
  if r.reason != 0 then
    r.outcome := O_REJECT;
    r.row := row;
    r.tables.status := ST_QUARANTINED;
    r.tables.hd := 0;
    r.tables.hd_valid := false;
  else
    r.tables.iseq := op.iseq;
    r.tables.status := ST_GOOD;
  endif;
  return r;
end;

function host_refused (t : tables_t; s : seq_t; signed_rule : boolean) : boolean;
begin
  if !t.hd_valid then
    return false;
  elsif signed_rule then
    return seq_diff(t.hd, s) > 0;
  else
    return t.hd > s;
  endif;
end;

function host_rows (content : 0..1) : array [side_t] of row_t;
var r : array [side_t] of row_t;
begin
  for s : side_t do for l : level_t do r[s][l] := 0; endfor; endfor;
  if content = 1 then
    r[0][0] := 1;
    r[1][0] := 3;
  endif;
  return r;
end;

function host_tables (s : seq_t) : tables_t;
var t : tables_t;
begin
  t.iseq := s;
  t.status := ST_RESYNCED;
  t.hd_valid := false;
  t.hd := 0;
  return t;
end;

-- ============================================================================
-- Pipeline functions
-- ============================================================================
procedure clear_op (var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

-- previous slot wrote this instrument
function wrote_instrument (inst : inst_t) : boolean;
begin
  return last_valid & last_inst = inst & last_kind != OP_SNAPSHOT;
end;

function may_issue (op : op_t) : boolean;
begin
  switch op.kind
  case OP_RECORD:
    return !(RECORD_STALL & last_valid & last_kind = OP_HOST & last_inst = op.inst);
  case OP_HOST:
    return !(HOST_STALL & wrote_instrument(op.inst));
  case OP_SNAPSHOT:
    return !(SNAPSHOT_STALL & wrote_instrument(op.inst));
  endswitch;
  return false;
end;

-- check stage: decide, compare with the reference, load the write registers
procedure check_stage ();
var row      : row_t;
var opposite : price_t;
var t        : tables_t;
var r        : result_t;
var expected : result_t;
var op       : op_t;
var hrows    : array [side_t] of row_t;
var match    : boolean;
begin
  op := checked.op;
  match := FORWARD & write_reg.valid & write_reg.inst = op.inst;

  switch op.kind
  case OP_RECORD:
    row := checked.row;
    opposite := checked.opposite;
    t := checked.tables;
    if match & write_reg.side = op.side then
      row := write_reg.row;
    endif;
    if match & write_reg.side != op.side then
      opposite := write_reg.row[0];
    endif;
    if match then
      t := write_reg.tables;
    endif;

    r := apply_record(row, opposite, t, op);
    expected := apply_record(ref_rows[op.inst][op.side], ref_rows[op.inst][1 - op.side][0],
                             ref_tables[op.inst], op);
    assert r.outcome = expected.outcome "record decision differs from the reference";
    assert r.reason = expected.reason "reject reason differs from the reference";
    assert r.row = expected.row "written row differs from the reference";
    assert r.tables = expected.tables "written tables differ from the reference";
    ref_rows[op.inst][op.side] := expected.row;
    ref_tables[op.inst] := expected.tables;

    write_reg.valid   := true;
    write_reg.pending := true;
    write_reg.inst    := op.inst;
    write_reg.side    := op.side;
    write_reg.row     := r.row;
    write_reg.tables  := r.tables;

  case OP_HOST:
    assert host_refused(checked.tables, op.iseq, SIGNED_COMPARE)
           = host_refused(ref_tables[op.inst], op.iseq, true)
           "host write refusal differs from the reference";
    if !host_refused(checked.tables, op.iseq, SIGNED_COMPARE) then
      hrows := host_rows(op.content);
      host_reg.pending := true;
      host_reg.inst    := op.inst;
      host_reg.rows    := hrows;
      host_reg.tables  := host_tables(op.iseq);
    endif;
    if !host_refused(ref_tables[op.inst], op.iseq, true) then
      ref_rows[op.inst] := host_rows(op.content);
      ref_tables[op.inst] := host_tables(op.iseq);
    endif;
    if FORWARD_RULE = 1 then
      write_reg.valid := false;
    endif;

  case OP_SNAPSHOT:
    assert checked.rows[0] = ref_rows[op.inst][0] "snapshot bid row is stale";
    assert checked.rows[1] = ref_rows[op.inst][1] "snapshot ask row is stale";
    assert checked.tables.iseq = ref_tables[op.inst].iseq "snapshot sequence is stale";
    assert checked.tables.status = ref_tables[op.inst].status "snapshot status is stale";
    if FORWARD_RULE = 1 then
      write_reg.valid := false;
    endif;
  endswitch;
end;

procedure issue (op : op_t);
begin
  issued := op;
  last_valid := true;
  last_kind  := op.kind;
  last_inst  := op.inst;
end;

-- ============================================================================
-- Start: both instruments good, two records before the sequence wrap
-- ============================================================================
startstate "start of day"
begin
  for i : inst_t do
    for s : side_t do
      for l : level_t do rows[i][s][l] := 0; endfor;
    endfor;
    rows[i][0][0] := 2;
    rows[i][1][0] := 3;
    for s : side_t do summary[i][s] := rows[i][s][0]; endfor;
    tables[i].iseq := START_SEQ;
    tables[i].status := ST_GOOD;
    tables[i].hd_valid := false;
    tables[i].hd := 0;
  endfor;
  ref_rows := rows;
  ref_tables := tables;

  phase := 0;
  clear_op(issued);
  undefine checked;
  checked.op.valid := false;
  undefine write_reg;
  write_reg.valid := false;
  write_reg.pending := false;
  undefine host_reg;
  host_reg.pending := false;
  undefine last_kind;
  undefine last_inst;
  last_valid := false;
  idle_slots := 0;

  clear_op(record_req);
  clear_op(host_req);
  clear_op(snap_req);
  requests := OPS;
end;

-- ============================================================================
-- Requests
-- ============================================================================
-- A record carries the next sequence (step 0) or repeats the last (step 1).
-- Zero size is offered only with price 1 to keep the choices few.
ruleset inst : inst_t; side : side_t; action : action_t; level : level_t;
        price : 1..PRICES; size : 0..1; step : 0..1 do
  rule "record arrives"
    requests > 0 & !record_req.valid
    & (action != A_DELETE | (price = 1 & size = 1))
    & (size = 1 | price = 1)
  ==>
  begin
    record_req.valid  := true;
    record_req.kind   := OP_RECORD;
    record_req.inst   := inst;
    record_req.side   := side;
    record_req.action := action;
    record_req.level  := level;
    if action = A_DELETE then
      record_req.price := 0;
    else
      record_req.price := price;
    endif;
    record_req.size   := size;
    record_req.iseq   := (ref_tables[inst].iseq + 1 - step) % SEQ_MOD;
    undefine record_req.content;
    requests := requests - 1;
  end;
endruleset;

-- The host writes at the last applied sequence plus 0 to 3, which spans
-- every highest dropped sequence that a run this short can reach.
ruleset inst : inst_t; ahead : 0..3; content : 0..1 do
  rule "host write arrives"
    requests > 0 & !host_req.valid
  ==>
  begin
    undefine host_req;
    host_req.valid   := true;
    host_req.kind    := OP_HOST;
    host_req.inst    := inst;
    host_req.iseq    := (ref_tables[inst].iseq + ahead) % SEQ_MOD;
    host_req.content := content;
    requests := requests - 1;
  end;
endruleset;

ruleset inst : inst_t do
  rule "snapshot arrives"
    requests > 0 & !snap_req.valid
  ==>
  begin
    undefine snap_req;
    snap_req.valid := true;
    snap_req.kind  := OP_SNAPSHOT;
    snap_req.inst  := inst;
    requests := requests - 1;
  end;
endruleset;

-- ============================================================================
-- Slot cycle 0: check the previous operation, issue the next
-- ============================================================================
rule "cycle 0"
  phase = 0
==>
begin
  -- check stage
  if checked.op.valid then
    check_stage();
  elsif FORWARD_RULE = 1 then
    write_reg.valid := false;
  endif;
  undefine checked;
  checked.op.valid := false;

  -- issue by priority
  if record_req.valid | host_req.valid | snap_req.valid then
    idle_slots := idle_slots + 1;
  else
    idle_slots := 0;
  endif;
  if record_req.valid & may_issue(record_req) then
    issue(record_req);
    clear_op(record_req);
    idle_slots := 0;
  elsif host_req.valid & may_issue(host_req) then
    issue(host_req);
    clear_op(host_req);
    idle_slots := 0;
  elsif snap_req.valid & may_issue(snap_req) then
    issue(snap_req);
    clear_op(snap_req);
    idle_slots := 0;
  else
    assert idle_slots <= 1 "waiting requests stalled for two slots in a row";
    last_valid := false;
    undefine last_kind;
    undefine last_inst;
  endif;

  phase := 1;
end;

-- ============================================================================
-- Slot cycle 1: read, then the previous operation's RAM write
-- ============================================================================
rule "cycle 1"
  phase = 1
==>
var op : op_t;
begin
  -- read stage, before the write of the same cycle
  if issued.valid then
    op := issued;
    undefine checked;
    checked.op := op;
    switch op.kind
    case OP_RECORD:
      checked.row      := rows[op.inst][op.side];
      checked.opposite := summary[op.inst][1 - op.side];
    case OP_HOST:
    case OP_SNAPSHOT:
      checked.rows[0] := rows[op.inst][0];
      checked.rows[1] := rows[op.inst][1];
    endswitch;
    checked.tables := tables[op.inst];
  endif;
  clear_op(issued);

  -- RAM and table writes
  if write_reg.pending then
    rows[write_reg.inst][write_reg.side] := write_reg.row;
    summary[write_reg.inst][write_reg.side] := write_reg.row[0];
    tables[write_reg.inst] := write_reg.tables;
    write_reg.pending := false;
  endif;
  if host_reg.pending then
    rows[host_reg.inst] := host_reg.rows;
    summary[host_reg.inst][0] := host_reg.rows[0][0];
    summary[host_reg.inst][1] := host_reg.rows[1][0];
    tables[host_reg.inst] := host_reg.tables;
    undefine host_reg;
    host_reg.pending := false;
  endif;
  if !write_reg.valid & !write_reg.pending then
    undefine write_reg;
    write_reg.valid := false;
    write_reg.pending := false;
  endif;

  phase := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================
function idle () : boolean;
begin
  return !issued.valid & !checked.op.valid & !write_reg.pending & !host_reg.pending
         & !record_req.valid & !host_req.valid & !snap_req.valid;
end;

invariant "book equals the reference when the pipeline is empty"
  idle() -> (rows = ref_rows & tables = ref_tables);

invariant "summary follows its row when the pipeline is empty"
  idle() -> forall i : inst_t do forall s : side_t do
              summary[i][s] = rows[i][s][0] endforall endforall;

liveness "every request issues and the pipeline empties"
  idle() & requests = 0;

cover "pipeline empty after every request"
  idle() & requests = 0;
