// ============================================================================
// validator.sv : shadow-book validator of one channel
// ============================================================================

module validator
  import mdp_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        chan_rst,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  record_t     rec,

  output logic        ev_valid,
  input  logic        ev_ready,
  output event_t      ev,

  output logic        rej_valid,
  output reject_t     rej,

  input  logic        snap_req_valid,
  output logic        snap_req_ready,
  input  logic [7:0]  snap_instrument,
  output logic        snap_done,
  output logic [31:0] snap_iseq,
  output logic [63:0] snap_cseq,
  output logic [3:0]  snap_status,
  output row_t        snap_row,
  output logic [1:0]  snap_row_load,

  input  logic        hw_stage_we,
  input  logic [4:0]  hw_stage_index,
  input  level_t      hw_stage_level,
  input  logic        hw_req_valid,
  output logic        hw_req_ready,
  input  logic [7:0]  hw_instrument,
  input  logic [31:0] hw_seq,
  output logic        hw_done,
  output logic        hw_accepted,
  output logic [31:0] hw_highest_dropped,
  output logic        hw_dropped_valid,

  input  logic        sod_req,
  output logic        sod_busy,

  output logic [31:0] cnt_accepted,
  output logic [31:0] cnt_rejected,
  output logic [31:0] cnt_dropped
);

  // ==========================================================================
  // Types and constants
  // ==========================================================================
  typedef struct packed {
    logic        occupied;
    logic [31:0] price;
  } summary_t;

  // A reason of zero marks a good instrument. The flag then means resynced
  // and not yet updated, and on a quarantined instrument it means that the
  // dropped sequence is valid, so state and dropped sequence fit 36 bits.
  typedef struct packed {
    logic [2:0] reason;
    logic       flag;
  } state_t;

  typedef struct packed {
    logic [31:0] seq;
    state_t      state;
    logic [31:0] dropped;
  } table_t;

  typedef enum logic [1:0] {
    OP_NONE, OP_RECORD, OP_HOST, OP_SNAPSHOT
  } op_kind_t;

  typedef enum logic [1:0] {
    SHAPE_KEEP, SHAPE_PREV, SHAPE_NEXT, SHAPE_INSERT
  } shape_t;

  typedef enum logic [1:0] {
    MODE_RESET_SWEEP, MODE_RUN, MODE_SOD_DRAIN, MODE_SOD_SWEEP
  } mode_t;

  localparam int STAGES     = 10;
  localparam int ROW_ADDR   = 9;
  localparam int QUEUE_SIZE = 16;

  localparam state_t STATE_RESET    = '{REASON_CHANNEL[2:0], 1'b0};
  localparam state_t STATE_RESYNCED = '{3'd0, 1'b1};

  logic rst;
  assign rst = core_rst | chan_rst;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // slot and mode
  mode_t       mode;
  logic [2:0]  phase;
  logic [8:0]  sweep_count;
  logic        sod_pending;
  logic        host_busy;
  logic        pipe_empty;
  logic        sod_clear;
  logic        reset_event;

  // issue
  logic        issue_slot;
  logic        prev_writes;
  logic        prev_host;
  logic [7:0]  prev_instrument;
  logic        rec_go, host_go, snap_go;
  logic        rec_ok, host_ok, snap_ok;
  logic        rec_want, host_want;
  logic        slot_start;
  logic [31:0] host_seq;

  // stage control, element n holds cycle n of its operation
  op_kind_t    kind_q       [1:STAGES];
  logic [7:0]  instrument_q [1:8];
  logic        side_q       [1:8];
  logic        host_accept_q[6:8];
  record_t     op_q         [1:6];

  // row and summary memories
  (* no_rw_check *) row_t     row_mem     [2**ROW_ADDR];
  (* no_rw_check *) summary_t summary_mem [2**ROW_ADDR];
  logic [ROW_ADDR-1:0] row_read_addr;
  logic [ROW_ADDR-1:0] summary_read_addr;
  logic [ROW_ADDR-1:0] row_write_addr;
  logic                row_write;
  row_t                row_read;
  summary_t            summary_read;

  // instrument tables
  logic [31:0] seq_mem    [INSTRUMENTS];
  logic [35:0] status_mem [INSTRUMENTS];
  logic [7:0]  table_write_addr;
  logic        seq_write, status_write;
  table_t      table_write_data;
  table_t      table_read;

  // read side, cycles 3 and 4
  row_t        row_c3, row_c4;
  summary_t    summary_c3, summary_c4;
  table_t      table_c3, table_c4;
  logic        hit_row_c4, hit_summary_c4, hit_table_c4;
  logic [LEVELS-1:0] above_select_c4, below_select_c4, at_select_c4;
  logic [32:0] above_fwd_c4, below_fwd_c4;
  logic        at_fwd_c4;
  shape_t      shape_c4 [LEVELS];
  logic        zero_size_c4;
  logic [31:0] iseq_prev_c4;

  // check, cycle 5
  row_t        row_c5;
  logic        opposite_occupied_c5;
  table_t      table_c5;
  logic [31:0] above_price_c5, below_price_c5;
  logic        above_occupied_c5, below_occupied_c5, at_occupied_c5;
  shape_t      shape_c5 [LEVELS];
  logic        zero_size_c5;
  logic        gap_c5, quarantined_c5, resync_drop_c5, raise_dropped_c5;
  logic        cross_price_c5, cross_row0_c5, cross_row1_c5;
  logic        host_refuse_c5;

  // decision, cycle 6
  shape_t      shape_c6 [LEVELS];
  table_t      table_c6;
  table_t      table_next;
  logic        accept_c6, reject_c6, drop_c6;
  logic [3:0]  reason_c6;
  logic        quarantined_c6, raise_dropped_c6;
  event_t      event_c6;
  logic        event_push_c6;
  reject_t     reject_entry;

  // shift, cycle 7
  row_t        row_c7;
  table_t      table_c7;

  // write data, cycle 8, held as the forwarding source
  row_t        write_row;
  summary_t    write_summary;
  table_t      write_table;
  logic [7:0]  write_instrument;
  logic        write_side;
  logic        write_valid;
  logic        write_fresh;
  logic        write_shift, write_bid, write_ask;

  // beside the memories, cycle 9
  row_t        ram_row;
  summary_t    ram_summary;
  table_t      ram_table;
  logic [ROW_ADDR-1:0] ram_addr;
  logic        ram_write;

  // host staging
  row_t        stage_row [2];
  logic [31:0] stage_occupied;
  level_t      stage_copy [32];
  logic        stage_open;
  logic        stage_clear;

  // publication of a resync
  logic        pub_status;
  logic        pub_levels;
  logic [4:0]  pub_index;
  logic [31:0] pub_occupied;
  logic        pub_any;
  logic [7:0]  pub_instrument;
  logic [31:0] pub_seq;
  logic        pub_push;
  event_t      pub_event;
  level_t      pub_level;

  // snapshot
  logic [63:0] last_cseq;
  logic [63:0] cseq_c2, cseq_c3, cseq_c4, cseq_c5;

  // events
  logic        queue_push;
  event_t      queue_data;
  logic        queue_almost_full;

  // ==========================================================================
  // Slot counter and mode
  // ==========================================================================
  always_comb begin
    pipe_empty = 1'b1;
    for (int n = 1; n <= STAGES; n++)
      if (kind_q[n] != OP_NONE)
        pipe_empty = 1'b0;
  end

  assign sod_clear = mode == MODE_SOD_SWEEP || (mode == MODE_SOD_DRAIN && pipe_empty);
  assign sod_busy  = sod_pending;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode        <= MODE_RESET_SWEEP;
      phase       <= 3'd0;
      slot_start  <= 1'b0;
      sweep_count <= 9'd0;
      sod_pending <= 1'b0;
      reset_event <= 1'b0;
    end else begin
      phase       <= phase + 3'd1;
      slot_start  <= phase == 3'd7;
      reset_event <= 1'b0;

      if (sod_req && mode != MODE_RESET_SWEEP)
        sod_pending <= 1'b1;

      case (mode)
        MODE_RESET_SWEEP: begin
          sweep_count <= sweep_count + 9'd1;
          if (sweep_count == 9'(INSTRUMENTS - 1)) begin
            mode        <= MODE_RUN;
            sweep_count <= 9'd0;
            reset_event <= 1'b1;
          end
        end

        MODE_RUN:
          if (issue_slot && sod_pending && !rec_go && !host_go && !snap_go)
            mode <= MODE_SOD_DRAIN;

        MODE_SOD_DRAIN:
          if (pipe_empty) begin
            mode        <= MODE_SOD_SWEEP;
            sweep_count <= 9'd0;
          end

        MODE_SOD_SWEEP: begin
          sweep_count <= sweep_count + 9'd1;
          if (sweep_count == 9'(2 * INSTRUMENTS - 1)) begin
            mode        <= MODE_RUN;
            sod_pending <= 1'b0;
            sweep_count <= 9'd0;
          end
        end
      endcase
    end

  // ==========================================================================
  // Issue
  // ==========================================================================

  // The previous slot's operation is in its cycle 8 when a slot issues, and
  // its write lands in this operation's cycle 1, so it alone is checked here.
  assign prev_writes     = kind_q[8] == OP_RECORD || kind_q[8] == OP_HOST;
  assign prev_host       = kind_q[8] == OP_HOST;
  assign prev_instrument = instrument_q[8];

  // Every term of issue_slot is a register, so the handshakes below are two
  // levels of logic from the request inputs.
  assign issue_slot = slot_start && mode == MODE_RUN && !host_busy && !queue_almost_full;
  assign rec_ok     = !(prev_host && prev_instrument == rec.instrument);
  assign host_ok    = !(prev_writes && prev_instrument == hw_instrument);
  assign snap_ok    = !(prev_writes && prev_instrument == snap_instrument);
  assign rec_want   = rec_valid && rec_ok;
  assign host_want  = hw_req_valid && host_ok;

  assign rec_ready      = issue_slot && rec_ok;
  assign hw_req_ready   = issue_slot && host_ok && !rec_want;
  assign snap_req_ready = issue_slot && snap_ok && !rec_want && !host_want;
  assign rec_go         = rec_valid && rec_ready;
  assign host_go        = hw_req_valid && hw_req_ready;
  assign snap_go        = snap_req_valid && snap_req_ready;

  // ==========================================================================
  // Stage control
  // ==========================================================================
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int n = 1; n <= STAGES; n++)
        kind_q[n] <= OP_NONE;
    end else begin
      kind_q[1] <= rec_go  ? OP_RECORD :
                   host_go ? OP_HOST :
                   snap_go ? OP_SNAPSHOT : OP_NONE;
      for (int n = 2; n <= STAGES; n++)
        kind_q[n] <= kind_q[n-1];
    end

  // Record fields are loaded whatever issues, and only a record uses them.
  always_ff @(posedge clk) begin
    op_q[1] <= rec;
    for (int n = 2; n <= 6; n++)
      op_q[n] <= op_q[n-1];

    if (host_go)
      host_seq <= hw_seq;

    instrument_q[1] <= rec_want ? rec.instrument : host_want ? hw_instrument : snap_instrument;
    side_q[1]       <= rec_want ? rec.side : SIDE_BID;
    for (int n = 2; n <= 8; n++) begin
      instrument_q[n] <= instrument_q[n-1];
      side_q[n]       <= side_q[n-1];
    end
  end

  // ==========================================================================
  // Row and summary memories
  // ==========================================================================

  // A snapshot reads the bid row in its cycle 1 and the ask row in cycle 2.
  assign row_read_addr     = kind_q[2] == OP_SNAPSHOT ? {instrument_q[2], SIDE_ASK}
                                                      : {instrument_q[1], side_q[1]};
  assign summary_read_addr = {instrument_q[1], ~side_q[1]};

  assign row_write      = ram_write || mode == MODE_SOD_SWEEP;
  assign row_write_addr = mode == MODE_SOD_SWEEP ? sweep_count : ram_addr;

  // Power-on contents are zero, as the bitstream loads them.
  initial
    for (int a = 0; a < 2**ROW_ADDR; a++) begin
      row_mem[a]     = '0;
      summary_mem[a] = '0;
    end

  always_ff @(posedge clk) begin
    if (row_write)
      row_mem[row_write_addr] <= ram_row;
    row_read <= row_mem[row_read_addr];
  end

  always_ff @(posedge clk) begin
    if (row_write)
      summary_mem[row_write_addr] <= ram_summary;
    summary_read <= summary_mem[summary_read_addr];
  end

  // ==========================================================================
  // Instrument tables
  // ==========================================================================
  always_comb begin
    table_write_addr = ram_addr[ROW_ADDR-1:1];
    table_write_data = ram_table;
    seq_write        = ram_write;
    status_write     = ram_write;
    case (mode)
      MODE_RESET_SWEEP: begin
        table_write_addr       = sweep_count[7:0];
        table_write_data       = '0;
        table_write_data.state = STATE_RESET;
        seq_write              = 1'b0;
        status_write           = 1'b1;
      end
      MODE_SOD_SWEEP: begin
        table_write_addr = sweep_count[7:0];
        table_write_data = '0;
        seq_write        = 1'b1;
        status_write     = 1'b1;
      end
      default: ;
    endcase
  end

  initial
    for (int i = 0; i < INSTRUMENTS; i++)
      seq_mem[i] = 32'd0;

  always_ff @(posedge clk) begin
    if (seq_write)
      seq_mem[table_write_addr] <= table_write_data.seq;
    table_read.seq <= seq_mem[instrument_q[1]];
  end

  always_ff @(posedge clk) begin
    if (status_write)
      status_mem[table_write_addr] <= {table_write_data.state, table_write_data.dropped};
    {table_read.state, table_read.dropped} <= status_mem[instrument_q[1]];
  end

  // ==========================================================================
  // Read side, cycles 2 to 4
  // ==========================================================================
  logic [LEVELS-1:0] above_select, below_select, at_select;

  // price and occupied flag of the level that a one-hot select picks
  function automatic logic [32:0] pick(row_t row, logic [LEVELS-1:0] select);
    logic [32:0] value = '0;
    for (int j = 0; j < LEVELS; j++)
      value |= {33{select[j]}} & {row.occupied[j], row.level[j].price};
    return value;
  endfunction

  // level decode in cycle 2, so cycle 3 holds only the pick
  always_ff @(posedge clk)
    for (int j = 0; j < LEVELS; j++) begin
      above_select[j] <= 5'(j) + 5'd1 == {1'b0, op_q[2].level};
      at_select[j]    <= 4'(j) == op_q[2].level;
      below_select[j] <= op_q[2].action == ACT_NEW ? 4'(j) == op_q[2].level
                                                   : 5'(j) == {1'b0, op_q[2].level} + 5'd1;
    end

  always_ff @(posedge clk) begin
    row_c3     <= row_read;
    summary_c3 <= summary_read;
    table_c3   <= table_read;

    row_c4     <= row_c3;
    summary_c4 <= summary_c3;
    table_c4   <= table_c3;

    // forwarding hits for records only
    hit_row_c4     <= kind_q[3] == OP_RECORD && write_valid &&
                      write_instrument == instrument_q[3] && write_side == side_q[3];
    hit_summary_c4 <= kind_q[3] == OP_RECORD && write_valid &&
                      write_instrument == instrument_q[3] && write_side != side_q[3];
    hit_table_c4   <= kind_q[3] == OP_RECORD && write_valid &&
                      write_instrument == instrument_q[3];

    // neighbour selects, and the neighbours in the forwarding source
    above_select_c4 <= above_select;
    below_select_c4 <= below_select;
    at_select_c4    <= at_select;
    above_fwd_c4    <= pick(write_row, above_select);
    below_fwd_c4    <= pick(write_row, below_select);
    at_fwd_c4       <= |(write_row.occupied & at_select);

    // shift shape
    for (int j = 0; j < LEVELS; j++) begin
      case (op_q[3].action)
        ACT_NEW:
          shape_c4[j] <= 4'(j) < op_q[3].level  ? SHAPE_KEEP :
                         4'(j) == op_q[3].level ? SHAPE_INSERT : SHAPE_PREV;
        ACT_CHANGE:
          shape_c4[j] <= 4'(j) == op_q[3].level ? SHAPE_INSERT : SHAPE_KEEP;
        ACT_DELETE:
          shape_c4[j] <= 4'(j) < op_q[3].level  ? SHAPE_KEEP : SHAPE_NEXT;
        default:
          shape_c4[j] <= SHAPE_KEEP;
      endcase
    end

    zero_size_c4 <= op_q[3].action != ACT_DELETE && op_q[3].size == 32'd0;
    iseq_prev_c4 <= op_q[3].iseq - 32'd1;
  end

  // ==========================================================================
  // Check, cycle 4: forwarding and neighbours
  // ==========================================================================
  row_t        row_checked;
  summary_t    opposite_checked;
  table_t      table_checked;
  logic        bid_c4;
  logic [31:0] seq_ahead, dropped_ahead;

  always_comb begin
    row_checked      = hit_row_c4 ? write_row : row_c4;
    opposite_checked = hit_summary_c4 ? write_summary : summary_c4;
    table_checked    = hit_table_c4 ? write_table : table_c4;
    bid_c4           = op_q[4].side == SIDE_BID;

    // sequences compare by signed difference, modulo 2^32
    seq_ahead     = op_q[4].iseq - table_checked.seq;
    dropped_ahead = op_q[4].iseq - table_checked.dropped;
  end

  // Records issue at least eight cycles apart, so the checked row is held
  // here from cycle 5 through the shift in cycle 6 instead of being copied
  // into a second 1,040-bit register.
  always_ff @(posedge clk)
    if (kind_q[4] == OP_RECORD)
      row_c5 <= row_checked;

  always_ff @(posedge clk) begin
    opposite_occupied_c5 <= opposite_checked.occupied;
    table_c5    <= table_checked;

    // rules that need no neighbour level
    gap_c5           <= table_checked.seq != iseq_prev_c4;
    quarantined_c5   <= table_checked.state.reason != 3'd0;
    resync_drop_c5   <= table_checked.state.reason == 3'd0 && table_checked.state.flag &&
                        $signed(seq_ahead) <= 0;
    raise_dropped_c5 <= !table_checked.state.flag || $signed(dropped_ahead) > 0;

    // crossed book against each candidate for the side's new best price
    cross_price_c5 <= bid_c4 ? op_q[4].price >= opposite_checked.price
                             : opposite_checked.price >= op_q[4].price;
    cross_row0_c5  <= bid_c4 ? row_checked.level[0].price >= opposite_checked.price
                             : opposite_checked.price >= row_checked.level[0].price;
    cross_row1_c5  <= bid_c4 ? row_checked.level[1].price >= opposite_checked.price
                             : opposite_checked.price >= row_checked.level[1].price;

    {above_occupied_c5, above_price_c5} <= hit_row_c4 ? above_fwd_c4 : pick(row_c4, above_select_c4);
    {below_occupied_c5, below_price_c5} <= hit_row_c4 ? below_fwd_c4 : pick(row_c4, below_select_c4);
    at_occupied_c5 <= hit_row_c4 ? at_fwd_c4 : |(row_c4.occupied & at_select_c4);

    shape_c5     <= shape_c4;
    zero_size_c5 <= zero_size_c4;

    // host write refusal: a dropped sequence above S
    host_refuse_c5 <= table_c4.state.reason != 3'd0 && table_c4.state.flag &&
                      $signed(table_c4.dropped - host_seq) > 0;
  end

  // ==========================================================================
  // Check, cycle 5: rules and decision
  // ==========================================================================
  logic        bid;
  logic        bad_action, absent, order, crossed;
  logic        bad_above, bad_below;
  logic [3:0]  reason;
  logic        accept, reject, drop;

  always_comb begin
    bid = op_q[5].side == SIDE_BID;

    bad_action = op_q[5].action == ACT_TRADE;
    absent     = op_q[5].action != ACT_NEW && !at_occupied_c5;

    bad_above = bid ? op_q[5].price >= above_price_c5 : op_q[5].price <= above_price_c5;
    bad_below = bid ? op_q[5].price <= below_price_c5 : op_q[5].price >= below_price_c5;
    order     = op_q[5].action != ACT_DELETE &&
                ((op_q[5].action == ACT_NEW && op_q[5].level != 4'd0 && !above_occupied_c5) ||
                 (above_occupied_c5 && bad_above) || (below_occupied_c5 && bad_below));

    if (op_q[5].level != 4'd0)
      crossed = row_c5.occupied[0] && cross_row0_c5;
    else if (op_q[5].action == ACT_DELETE)
      crossed = row_c5.occupied[1] && cross_row1_c5;
    else
      crossed = cross_price_c5;
    crossed = crossed && opposite_occupied_c5;

    reason = gap_c5       ? REASON_SEQ_GAP :
             bad_action   ? REASON_ACTION :
             zero_size_c5 ? REASON_ZERO_SIZE :
             absent       ? REASON_ABSENT :
             order        ? REASON_ORDER :
             crossed      ? REASON_CROSSED : REASON_NONE;

    drop   = kind_q[5] == OP_RECORD && (quarantined_c5 || resync_drop_c5);
    reject = kind_q[5] == OP_RECORD && !drop && reason != REASON_NONE;
    accept = kind_q[5] == OP_RECORD && !drop && reason == REASON_NONE;
  end

  // Only the outcome is decided in cycle 5. The event, the table update, the
  // reject entry and the shift selects are formed from it in cycle 6.
  always_ff @(posedge clk) begin
    shape_c6         <= shape_c5;
    table_c6         <= table_c5;
    accept_c6        <= accept;
    reject_c6        <= reject;
    drop_c6          <= drop;
    reason_c6        <= reason;
    quarantined_c6   <= quarantined_c5;
    raise_dropped_c6 <= raise_dropped_c5;
  end

  // ==========================================================================
  // Decision, cycle 6: event, table update and reject entry
  // ==========================================================================
  always_comb begin
    event_c6            = '0;
    event_c6.eom        = op_q[6].eom;
    event_c6.instrument = op_q[6].instrument;
    if (accept_c6) begin
      event_c6.kind   = EVENT_UPDATE;
      event_c6.action = op_q[6].action;
      event_c6.side   = op_q[6].side;
      event_c6.level  = op_q[6].level;
      event_c6.price  = op_q[6].price;
      event_c6.size   = op_q[6].size;
      event_c6.iseq   = op_q[6].iseq;
    end else if (reject_c6) begin
      event_c6.kind   = EVENT_STATUS;
      event_c6.iseq   = table_c6.seq;
      event_c6.status = STATUS_QUARANTINED;
      event_c6.reason = reason_c6;
    end else begin
      event_c6.kind       = EVENT_CLOSE;
      event_c6.eom        = 1'b1;
      event_c6.instrument = '0;
    end
    event_push_c6 = accept_c6 || reject_c6 || (drop_c6 && op_q[6].eom);

    table_next = table_c6;
    if (accept_c6) begin
      table_next.seq            = op_q[6].iseq;
      table_next.state.flag = 1'b0;
    end else if (reject_c6) begin
      table_next.state   = '{reason_c6[2:0], 1'b0};
      table_next.dropped = '0;
    end else if (drop_c6 && quarantined_c6) begin
      table_next.state.flag = 1'b1;
      if (raise_dropped_c6)
        table_next.dropped = op_q[6].iseq;
    end

    reject_entry = '{channel: 8'(CHANNEL), reason: {4'd0, reason_c6},
                     instrument: op_q[6].instrument, action: op_q[6].action,
                     side: op_q[6].side, eom: op_q[6].eom, level: op_q[6].level,
                     price: op_q[6].price, size: op_q[6].size, iseq: op_q[6].iseq,
                     cseq_low: op_q[6].cseq[31:0]};
  end

  // ==========================================================================
  // Shift, cycle 6
  // ==========================================================================
  level_t [LEVELS-1:0] level_prev, level_next;
  logic   [LEVELS-1:0] occupied_prev, occupied_next;
  shape_t              select_c6 [LEVELS];

  assign level_prev    = {row_c5.level[LEVELS-2:0], level_t'('0)};
  assign level_next    = {level_t'('0), row_c5.level[LEVELS-1:1]};
  assign occupied_prev = {row_c5.occupied[LEVELS-2:0], 1'b0};
  assign occupied_next = {1'b0, row_c5.occupied[LEVELS-1:1]};

  always_comb
    for (int j = 0; j < LEVELS; j++)
      select_c6[j] = accept_c6 ? shape_c6[j] : SHAPE_KEEP;

  always_ff @(posedge clk) begin
    for (int j = 0; j < LEVELS; j++)
      case (select_c6[j])
        SHAPE_PREV: begin
          row_c7.level[j]    <= level_prev[j];
          row_c7.occupied[j] <= occupied_prev[j];
        end
        SHAPE_NEXT: begin
          row_c7.level[j]    <= level_next[j];
          row_c7.occupied[j] <= occupied_next[j];
        end
        SHAPE_INSERT: begin
          row_c7.level[j]    <= '{price: op_q[6].price, size: op_q[6].size};
          row_c7.occupied[j] <= 1'b1;
        end
        default: begin
          row_c7.level[j]    <= row_c5.level[j];
          row_c7.occupied[j] <= row_c5.occupied[j];
        end
      endcase
    table_c7 <= table_next;
  end

  // ==========================================================================
  // Write data, cycle 7, held until the next write
  // ==========================================================================

  // A host write sends its bid row through here in its cycle 7 and its ask
  // row in cycle 8, so the register ends up holding the ask row.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_shift <= 1'b0;
      write_bid   <= 1'b0;
      write_ask   <= 1'b0;
    end else begin
      write_shift <= kind_q[6] == OP_RECORD;
      write_bid   <= kind_q[6] == OP_HOST && host_accept_q[6];
      write_ask   <= write_bid;
    end

  always_ff @(posedge clk) begin
    if (write_shift) begin
      write_row     <= row_c7;
      write_summary <= '{occupied: row_c7.occupied[0], price: row_c7.level[0].price};
      write_table   <= table_c7;
    end else if (write_bid) begin
      write_row     <= staged(stage_row[0]);
      write_summary <= '{occupied: stage_row[0].occupied[0],
                         price: stage_row[0].occupied[0] ? stage_row[0].level[0].price : 32'd0};
      write_table   <= '{seq: pub_seq, state: STATE_RESYNCED, dropped: 32'd0};
    end else if (write_ask) begin
      write_row     <= staged(stage_row[1]);
      write_summary <= '{occupied: stage_row[1].occupied[0],
                         price: stage_row[1].occupied[0] ? stage_row[1].level[0].price : 32'd0};
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_valid      <= 1'b0;
      write_fresh      <= 1'b0;
      write_instrument <= 8'd0;
      write_side       <= 1'b0;
    end else begin
      write_fresh <= write_shift || write_bid || write_ask;
      if (write_shift || write_bid || write_ask) begin
        write_valid      <= 1'b1;
        write_instrument <= write_ask ? instrument_q[8] : instrument_q[7];
        write_side       <= write_shift ? side_q[7] : write_ask;
      end
      if (sod_clear)
        write_valid <= 1'b0;
    end

  // ==========================================================================
  // Beside the memories, cycle 8, written at the end of cycle 9
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (sod_clear) begin
      ram_row     <= '0;
      ram_summary <= '0;
    end else begin
      ram_row     <= write_row;
      ram_summary <= write_summary;
    end
    ram_table <= write_table;
    ram_addr  <= {write_instrument, write_side};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ram_write <= 1'b0;
    else
      ram_write <= write_fresh;

  // ==========================================================================
  // Host staging
  // ==========================================================================
  assign stage_open  = mode != MODE_RESET_SWEEP && !host_busy;
  assign stage_clear = mode == MODE_RESET_SWEEP || hw_done;

  // Only the occupied flags are cleared. The level words keep no clear and
  // are masked by their flags when a host write takes them, which leaves the
  // 2,048 data flops with a clock enable alone and eases their packing.
  always_ff @(posedge clk)
    for (int s = 0; s < 2; s++)
      for (int j = 0; j < LEVELS; j++) begin
        if (stage_clear)
          stage_row[s].occupied[j] <= 1'b0;
        else if (stage_open && hw_stage_we && hw_stage_index == 5'(s * LEVELS + j))
          stage_row[s].occupied[j] <= hw_stage_level.size != 32'd0;
        if (stage_open && hw_stage_we && hw_stage_index == 5'(s * LEVELS + j))
          stage_row[s].level[j] <= hw_stage_level;
      end

  function automatic row_t staged(input row_t row);
    row_t masked;
    masked = row;
    for (int j = 0; j < LEVELS; j++)
      if (!row.occupied[j]) masked.level[j] = '0;
    return masked;
  endfunction

  always_ff @(posedge clk)
    if (stage_open && hw_stage_we)
      stage_copy[hw_stage_index] <= hw_stage_level;

  always_comb
    for (int i = 0; i < 32; i++)
      stage_occupied[i] = stage_row[i / LEVELS].occupied[i % LEVELS];

  // ==========================================================================
  // Host write and publication
  // ==========================================================================

  // The publication steps through a copy of the occupied flags, one level a
  // cycle, and registers each event before the queue. It steps only while
  // the queue is below its almost-full mark, which leaves room for the
  // event still in the register.
  assign pub_level = stage_copy[pub_index];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int n = 6; n <= 8; n++)
        host_accept_q[n] <= 1'b0;
      host_busy          <= 1'b0;
      pub_status         <= 1'b0;
      pub_levels         <= 1'b0;
      pub_index          <= 5'd0;
      pub_occupied       <= 32'd0;
      pub_any            <= 1'b0;
      pub_instrument     <= 8'd0;
      pub_seq            <= 32'd0;
      pub_push           <= 1'b0;
      hw_done            <= 1'b0;
      hw_accepted        <= 1'b0;
      hw_highest_dropped <= 32'd0;
      hw_dropped_valid   <= 1'b0;
    end else begin
      hw_done  <= 1'b0;
      pub_push <= 1'b0;
      if (host_go)
        host_busy <= 1'b1;

      // decision in cycle 5
      host_accept_q[6] <= kind_q[5] == OP_HOST && !host_refuse_c5;
      for (int n = 7; n <= 8; n++)
        host_accept_q[n] <= host_accept_q[n-1];

      if (kind_q[5] == OP_HOST) begin
        hw_accepted        <= !host_refuse_c5;
        hw_highest_dropped <= table_c5.dropped;
        hw_dropped_valid   <= table_c5.state.reason != 3'd0 && table_c5.state.flag;
        pub_instrument     <= instrument_q[5];
        pub_seq            <= host_seq;
        if (host_refuse_c5) begin
          hw_done   <= 1'b1;
          host_busy <= 1'b0;
        end
      end

      // Publication starts once the ask row has left the staging register,
      // because the end of the host write clears it.
      if (kind_q[8] == OP_HOST && host_accept_q[8]) begin
        pub_status   <= 1'b1;
        pub_index    <= 5'd0;
        pub_occupied <= stage_occupied;
        pub_any      <= stage_occupied != 32'd0;
      end

      if (!queue_almost_full) begin
        if (pub_status) begin
          pub_status <= 1'b0;
          pub_levels <= pub_any;
          pub_push   <= 1'b1;
          if (!pub_any) begin
            hw_done   <= 1'b1;
            host_busy <= 1'b0;
          end
        end else if (pub_levels) begin
          pub_push     <= pub_occupied[0];
          pub_index    <= pub_index + 5'd1;
          pub_occupied <= pub_occupied >> 1;
          if (pub_occupied[31:1] == 31'd0) begin
            pub_levels <= 1'b0;
            hw_done    <= 1'b1;
            host_busy  <= 1'b0;
          end
        end
      end
    end

  always_ff @(posedge clk) begin
    pub_event            <= '0;
    pub_event.instrument <= pub_instrument;
    pub_event.iseq       <= pub_seq;
    if (pub_status) begin
      pub_event.kind   <= EVENT_STATUS;
      pub_event.status <= STATUS_RESYNCED;
      pub_event.eom    <= !pub_any;
    end else begin
      pub_event.kind   <= EVENT_UPDATE;
      pub_event.action <= ACT_NEW;
      pub_event.side   <= pub_index[4];
      pub_event.level  <= pub_index[3:0];
      pub_event.price  <= pub_level.price;
      pub_event.size   <= pub_level.size;
      pub_event.eom    <= pub_occupied[31:1] == 31'd0;
    end
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  // The publisher keeps the only capture register. It loads the bid row in
  // cycle 4 and the ask row in cycle 5, both from row_c4.
  assign snap_row         = row_c4;
  assign snap_row_load[0] = kind_q[4] == OP_SNAPSHOT;
  assign snap_row_load[1] = kind_q[5] == OP_SNAPSHOT;

  always_ff @(posedge clk) begin
    cseq_c2 <= last_cseq;
    cseq_c3 <= cseq_c2;
    cseq_c4 <= cseq_c3;
    cseq_c5 <= cseq_c4;
    if (kind_q[5] == OP_SNAPSHOT) begin
      snap_iseq   <= table_c5.seq;
      snap_cseq   <= cseq_c5;
      snap_status <= table_c5.state.reason != 3'd0 ? STATUS_QUARANTINED : STATUS_GOOD;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      snap_done <= 1'b0;
    else
      snap_done <= kind_q[5] == OP_SNAPSHOT;

  // ==========================================================================
  // Events, reject log and counters
  // ==========================================================================
  // Record events, the publication and the reset event never meet, because
  // each of the other two holds off issue.
  always_comb begin
    queue_push = event_push_c6 || pub_push || reset_event;
    queue_data = event_c6;
    if (reset_event) begin
      queue_data        = '0;
      queue_data.kind   = EVENT_STATUS;
      queue_data.eom    = 1'b1;
      queue_data.status = STATUS_ALL_QUARANTINED;
      queue_data.reason = REASON_CHANNEL;
    end else if (pub_push)
      queue_data = pub_event;
  end

  validator_queue #(.WIDTH($bits(event_t)), .DEPTH(QUEUE_SIZE)) events (
    .clk(clk), .rst(rst),
    .push(queue_push), .push_data(queue_data),
    .almost_full(queue_almost_full),
    .out_valid(ev_valid), .out_ready(ev_ready), .out_data(ev));

  always_ff @(posedge clk)
    if (reject_c6)
      rej <= reject_entry;

  // The last applied channel sequence belongs to the book, so like the rows
  // it keeps its value through a channel or core reset.
  initial last_cseq = 64'd0;

  always_ff @(posedge clk)
    if (accept_c6)
      last_cseq <= op_q[6].cseq;

  always_ff @(posedge clk or posedge rst)
    if (rst) rej_valid <= 1'b0;
    else     rej_valid <= reject_c6;

  // Counters are kept through a channel reset and cleared by a core reset.
  always_ff @(posedge clk or posedge core_rst)
    if (core_rst) begin
      cnt_accepted <= 32'd0;
      cnt_rejected <= 32'd0;
      cnt_dropped  <= 32'd0;
    end else begin
      if (accept_c6)
        cnt_accepted <= cnt_accepted + 32'd1;
      if (reject_c6)
        cnt_rejected <= cnt_rejected + 32'd1;
      if (drop_c6)
        cnt_dropped <= cnt_dropped + 32'd1;
    end

endmodule
