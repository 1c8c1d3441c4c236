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
  input  logic [4:0]  snap_read_index,
  output level_t      snap_level,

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
  output logic [31:0] cnt_dropped,
  output logic [31:0] cnt_trades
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
  // dropped sequence is valid.
  typedef struct packed {
    logic [3:0] reason;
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

  // source of a level of the work row when its enable is set
  typedef enum logic [1:0] {
    MOVE_LOAD, MOVE_NEXT, MOVE_PREV, MOVE_INSERT
  } move_t;

  typedef enum logic [1:0] {
    MODE_RESET_SWEEP, MODE_RUN, MODE_SOD_DRAIN, MODE_SOD_SWEEP
  } mode_t;

  localparam int STAGES     = 11;
  localparam int ROW_ADDR   = 9;
  localparam int QUEUE_SIZE = 16;

  localparam state_t STATE_RESET    = '{REASON_CHANNEL, 1'b0};
  localparam state_t STATE_RESYNCED = '{4'd0, 1'b1};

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
  record_t     rec_q;
  record_t     op;
  logic [31:0] check_price;
  logic [31:0] level_price [4];
  logic        check_side;
  logic [1:0]  check_action;
  logic [3:0]  check_level;
  logic [31:0] check_size;

  // row and summary memories
  (* no_rw_check *) summary_t summary_mem [2**ROW_ADDR];
  logic [ROW_ADDR-1:0] row_read_addr;
  logic [ROW_ADDR-1:0] summary_read_addr;
  logic [ROW_ADDR-1:0] row_write_addr;
  logic                row_write;
  row_t                row_out;
  summary_t            summary_read;

  // instrument tables
  logic [32:0] seq_mem    [INSTRUMENTS];
  logic [35:0] status_mem [INSTRUMENTS];
  logic [32:0] seq_word;
  logic [35:0] status_word;
  logic [7:0]  table_write_addr;
  logic        seq_write, status_write;
  table_t      table_write_data;
  table_t      table_read;

  // read side, cycles 3 and 4
  summary_t    summary_c3, summary_c4;
  table_t      table_c3, table_c4;
  logic        hit_row_c2, hit_summary_c4, hit_table_c4;
  logic [LEVELS-1:0] above_select_c4, below_select_c4, at_select_c4, trade_at_c4;
  logic [LEVELS-1:0] above_bid_c4, above_ask_c4, below_bid_c4, below_ask_c4;
  logic        cross_row0_use_c4, cross_row1_use_c4, cross_price_use_c4;
  shape_t [LEVELS-1:0] shape_c4;
  logic        zero_size_c4;
  logic [31:0] iseq_prev_c4;

  // work row: checked row, shifted row and write data in one register
  row_t                work;
  level_t [LEVELS-1:0] work_level;
  logic   [LEVELS-1:0] work_occupied;
  level_t [LEVELS-1:0] load_level;
  logic   [LEVELS-1:0] load_occupied;
  move_t               work_move [LEVELS];
  logic [LEVELS-1:0]   work_enable;
  level_t              work_top;
  logic                work_top_occupied;

  // check, cycle 5
  logic        opposite_occupied_c5;
  table_t      table_c5;
  logic        above_occupied_c5, below_occupied_c5;
  logic        bad_above_c5, bad_below_c5;
  logic        absent_c5, new_gap_c5, bad_price_c5;
  logic [LEVELS-1:0] at_select_c5;
  logic [31:0] hit_size_c5;
  shape_t [LEVELS-1:0] shape_c5;
  logic        zero_size_c5;
  logic        gap_c5, quarantined_c5, resync_drop_c5, raise_dropped_c5;
  logic        cross_price_c5, cross_row0_c5, cross_row1_c5;
  logic        host_refuse_c5;

  // decision, cycle 6
  shape_t [LEVELS-1:0] shape_c6;
  table_t      table_c6;
  table_t      table_next;
  logic        accept_c6, reject_c6, drop_c6;
  logic [3:0]  reason_c6;
  logic        quarantined_c6, raise_dropped_c6;
  event_t      event_c6;
  logic        event_push_c6;
  reject_t     reject_entry;

  // shift, cycle 7
  table_t      table_c7;
  logic [31:0] insert_size;

  // write, cycle 8, held as the forwarding source
  logic        write_now;
  logic [ROW_ADDR-1:0] write_now_addr;
  summary_t    write_summary;
  table_t      write_table;
  logic [7:0]  write_instrument;
  logic        write_side;

  // beside the memories, cycle 9
  row_t        ram_row;
  summary_t    ram_summary;
  table_t      ram_table;
  logic [ROW_ADDR-1:0] ram_addr;
  logic        ram_write;

  // host staging and its stream into the work row
  logic [31:0] stage_occupied;
  level_t      stage_copy [32];
  logic        stage_open;
  logic        stage_clear;
  logic [4:0]  stage_read_index;
  level_t      stage_read;
  logic        host_accept_c6;
  logic        stream_active;
  logic [4:0]  stream_index;
  logic [31:0] stream_occupied;
  logic        stream_take;
  logic        stream_row_end;
  logic        stream_row_ask;
  logic        stream_done;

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
  logic        queue_full;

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
      if (rec_go)
        kind_q[1] <= OP_RECORD;
      else if (host_go)
        kind_q[1] <= OP_HOST;
      else if (snap_go)
        kind_q[1] <= OP_SNAPSHOT;
      else
        kind_q[1] <= OP_NONE;
      for (int n = 2; n <= STAGES; n++)
        kind_q[n] <= kind_q[n-1];
    end

  // Record fields are loaded whatever issues, and only a record uses them.
  // Records issue eight cycles apart, so one copy held from cycle 2 to the
  // next record's cycle 1 serves every later stage.
  //
  // A second copy, taken from the first a cycle later, feeds only the
  // cycle-4 and cycle-5 compares, so that it can sit beside them while the
  // first is spread over the work row.
  always_ff @(posedge clk) begin
    rec_q <= rec;
    if (kind_q[1] == OP_RECORD)
      op <= rec_q;
    check_price  <= op.price;

    // Four copies of the price for the level compares, each beside four
    // levels. Their load enables differ only so that synthesis keeps them
    // apart, and every one holds the record's price from cycle 4.
    if (kind_q[2] == OP_RECORD)
      level_price[0] <= op.price;
    if (kind_q[2] != OP_NONE)
      level_price[1] <= op.price;
    if (kind_q[3] == OP_RECORD)
      level_price[2] <= check_price;
    if (kind_q[3] != OP_NONE)
      level_price[3] <= check_price;
    check_side   <= op.side;
    check_action <= op.action;
    check_level  <= op.level;
    check_size   <= op.size;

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
    for (int a = 0; a < 2**ROW_ADDR; a++)
      summary_mem[a] = '0;

  row_ram #(.WIDTH($bits(row_t))) rows (
    .clk(clk),
    .write(row_write), .write_addr(row_write_addr), .write_data(ram_row),
    .read_addr(row_read_addr), .read_data(row_out));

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
      seq_mem[i] = 33'd0;

  // The status block RAM is full with three reason bits, the flag and the
  // dropped sequence, so the top reason bit goes into a spare bit of the
  // sequence block RAM. The reset sweep writes the status alone, so low
  // bits of 7 are read as reason 7 whatever top bit is left from before.
  always_ff @(posedge clk) begin
    if (seq_write)
      seq_mem[table_write_addr] <= {table_write_data.state.reason[3], table_write_data.seq};
    seq_word <= seq_mem[instrument_q[1]];
  end

  always_ff @(posedge clk) begin
    if (status_write)
      status_mem[table_write_addr] <= {table_write_data.state.reason[2:0], table_write_data.state.flag,
                                       table_write_data.dropped};
    status_word <= status_mem[instrument_q[1]];
  end

  always_comb begin
    table_read.seq          = seq_word[31:0];
    table_read.state.reason = status_word[35:33] == 3'd7 ? 4'd7 : {seq_word[32], status_word[35:33]};
    table_read.state.flag   = status_word[32];
    table_read.dropped      = status_word[31:0];
  end

  // ==========================================================================
  // Read side, cycles 2 to 4
  // ==========================================================================
  logic [LEVELS-1:0] above_select, below_select, at_select;

  // Levels are decoded in cycle 2, so cycle 4 holds only the pick. Only a
  // new or a change is checked against its neighbours.
  always_ff @(posedge clk)
    for (int j = 0; j < LEVELS; j++) begin
      above_select[j] <= !op.action[1] && 5'(j) + 5'd1 == {1'b0, op.level};
      at_select[j]    <= 4'(j) == op.level;
      below_select[j] <= !op.action[1] &&
                         (op.action == ACT_NEW ? 4'(j) == op.level
                                               : 5'(j) == {1'b0, op.level} + 5'd1);
    end

  always_ff @(posedge clk) begin
    summary_c3 <= summary_read;
    table_c3   <= table_read;

    summary_c4 <= summary_c3;
    table_c4   <= table_c3;

    // forwarding from a record in the slot directly before only
    hit_summary_c4 <= kind_q[3] == OP_RECORD && kind_q[11] == OP_RECORD &&
                      write_instrument == instrument_q[3] && write_side != side_q[3];
    hit_table_c4   <= kind_q[3] == OP_RECORD && kind_q[11] == OP_RECORD &&
                      write_instrument == instrument_q[3];

    above_select_c4 <= above_select;
    below_select_c4 <= below_select;
    at_select_c4    <= at_select;
    trade_at_c4     <= op.action == ACT_TRADE ? at_select : '0;
    above_bid_c4    <= op.side == SIDE_BID ? above_select : '0;
    above_ask_c4    <= op.side == SIDE_BID ? '0 : above_select;
    below_bid_c4    <= op.side == SIDE_BID ? below_select : '0;
    below_ask_c4    <= op.side == SIDE_BID ? '0 : below_select;

    // candidate for the side's new best price, none for a trade
    cross_row0_use_c4  <= op.level != 4'd0 && op.action != ACT_TRADE;
    cross_row1_use_c4  <= op.level == 4'd0 && op.action == ACT_DELETE;
    cross_price_use_c4 <= op.level == 4'd0 && !op.action[1];

    // shift shape
    for (int j = 0; j < LEVELS; j++) begin
      shape_c4[j] <= SHAPE_KEEP;
      case (op.action)
        ACT_NEW:
          if (4'(j) == op.level)
            shape_c4[j] <= SHAPE_INSERT;
          else if (4'(j) > op.level)
            shape_c4[j] <= SHAPE_PREV;
        ACT_CHANGE:
          if (4'(j) == op.level)
            shape_c4[j] <= SHAPE_INSERT;
        ACT_DELETE, ACT_TRADE:
          if (4'(j) >= op.level)
            shape_c4[j] <= SHAPE_NEXT;
        default: ;
      endcase
    end

    zero_size_c4 <= op.action != ACT_DELETE && op.size == 32'd0;
    iseq_prev_c4 <= op.iseq - 32'd1;
  end

  // ==========================================================================
  // Work row
  // ==========================================================================

  // One register holds the checked row from cycle 4, is shifted in place in
  // cycle 7 and is written from in cycle 8, and then stays as the forwarding
  // source. A host write streams its levels in from the top instead. Each
  // level has its own enable and source, set one cycle ahead.
  //
  // After a record the work row holds the row it wrote, so a record of the
  // same side row in the next slot keeps it instead of loading the RAM word,
  // whose write is landing.
  assign hit_row_c2 = kind_q[10] == OP_RECORD && write_instrument == instrument_q[2] &&
                      write_side == side_q[2];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      work_enable <= '0;
      for (int j = 0; j < LEVELS; j++)
        work_move[j] <= MOVE_LOAD;
    end else begin
      work_enable <= '0;
      for (int j = 0; j < LEVELS; j++)
        work_move[j] <= MOVE_LOAD;

      if (kind_q[2] == OP_RECORD)
        work_enable <= {LEVELS{!hit_row_c2}};

      if (accept_c6)
        for (int j = 0; j < LEVELS; j++) begin
          work_enable[j] <= shape_c6[j] != SHAPE_KEEP;
          case (shape_c6[j])
            SHAPE_PREV:   work_move[j] <= MOVE_PREV;
            SHAPE_INSERT: work_move[j] <= MOVE_INSERT;
            default:      work_move[j] <= MOVE_NEXT;
          endcase
        end

      if (stream_active) begin
        work_enable <= '1;
        for (int j = 0; j < LEVELS; j++)
          work_move[j] <= MOVE_NEXT;
      end
    end

  // The top of a delete's shift takes an empty level, and a host write's
  // stream takes the staged level of its index.
  always_ff @(posedge clk) begin
    work_top          <= '0;
    work_top_occupied <= 1'b0;
    if (stream_take) begin
      work_top          <= stage_read;
      work_top_occupied <= 1'b1;
    end
  end

  assign load_level    = row_out.level;
  assign load_occupied = row_out.occupied;

  // The shifted level is kept as a net of its own, so that synthesis puts
  // the block RAM output, which arrives late, into the last LUT before the
  // work row only.
  (* keep *) level_t [LEVELS-1:0] shift_level;
  (* keep *) logic   [LEVELS-1:0] shift_occupied;

  always_comb
    for (int j = 0; j < LEVELS; j++)
      case (work_move[j])
        MOVE_NEXT: begin
          shift_level[j]    = j == LEVELS - 1 ? work_top : work_level[j+1];
          shift_occupied[j] = j == LEVELS - 1 ? work_top_occupied : work_occupied[j+1];
        end
        MOVE_PREV: begin
          shift_level[j]    = j == 0 ? level_t'('0) : work_level[j-1];
          shift_occupied[j] = j == 0 ? 1'b0 : work_occupied[j-1];
        end
        default: begin
          shift_level[j]    = {op.price, insert_size};
          shift_occupied[j] = 1'b1;
        end
      endcase

  always_ff @(posedge clk)
    for (int j = 0; j < LEVELS; j++)
      if (work_enable[j]) begin
        work_level[j]    <= work_move[j] == MOVE_LOAD ? load_level[j] : shift_level[j];
        work_occupied[j] <= work_move[j] == MOVE_LOAD ? load_occupied[j] : shift_occupied[j];
      end

  assign work.level    = work_level;
  assign work.occupied = work_occupied;

  // ==========================================================================
  // Check, cycle 4: forwarding and neighbours
  // ==========================================================================
  summary_t    opposite_checked;
  table_t      table_checked;
  logic        bid_c4;
  logic [31:0] seq_ahead, dropped_ahead;
  logic [LEVELS-1:0] price_lower, price_not_higher;
  logic [31:0] hit_size;
  (* keep *) logic [LEVELS-1:0] above_fault, below_fault, trade_fault;

  always_comb begin
    opposite_checked = hit_summary_c4 ? write_summary : summary_c4;
    table_checked    = hit_table_c4 ? write_table : table_c4;
    bid_c4           = check_side == SIDE_BID;

    // sequences compare by signed difference, modulo 2^32
    seq_ahead     = op.iseq - table_checked.seq;
    dropped_ahead = op.iseq - table_checked.dropped;
  end

  // The record's price is compared with every level of the work row here,
  // beside the level, so that cycle 5 is left with two registered flags.
  // The appended low bits make the two compares of a level different
  // cells, so each gets its own carry chain instead of sharing one chain
  // with a 32-bit equality tree behind it.
  //
  // The per-level results are kept as nets so that synthesis builds one LUT
  // per level and an OR tree behind it, not a deeper shared cone.
  always_comb
    for (int j = 0; j < LEVELS; j++) begin
      price_lower[j]      = {level_price[j/4], 1'b1} < {work_level[j].price, 1'b0};
      price_not_higher[j] = {level_price[j/4], 1'b0} < {work_level[j].price, 1'b1};
      above_fault[j]      = above_bid_c4[j] & ~price_lower[j] | above_ask_c4[j] & price_not_higher[j];
      below_fault[j]      = below_bid_c4[j] & price_not_higher[j] | below_ask_c4[j] & ~price_lower[j];
      trade_fault[j]      = trade_at_c4[j] & (price_lower[j] | ~price_not_higher[j]);
    end

  // size of the hit level
  always_comb begin
    hit_size = 32'd0;
    for (int j = 0; j < LEVELS; j++)
      hit_size = hit_size | ({32{at_select_c4[j]}} & work_level[j].size);
  end

  always_ff @(posedge clk) begin
    opposite_occupied_c5 <= opposite_checked.occupied;
    table_c5    <= table_checked;

    // rules that need no neighbour level
    gap_c5           <= table_checked.seq != iseq_prev_c4;
    quarantined_c5   <= table_checked.state.reason != 4'd0;
    resync_drop_c5   <= table_checked.state.reason == 4'd0 && table_checked.state.flag &&
                        $signed(seq_ahead) <= 0;
    raise_dropped_c5 <= !table_checked.state.flag || $signed(dropped_ahead) > 0;

    // Crossed book against the candidate for the side's new best price.
    // The ask compares take an appended bit so that they do not share a
    // chain and an equality tree with the bid compares.
    cross_price_c5 <= cross_price_use_c4 &&
                      (bid_c4 ? check_price >= opposite_checked.price
                              : {opposite_checked.price, 1'b1} >= {check_price, 1'b1});
    cross_row0_c5  <= cross_row0_use_c4 && work.occupied[0] &&
                      (bid_c4 ? work.level[0].price >= opposite_checked.price
                              : {opposite_checked.price, 1'b1} >= {work.level[0].price, 1'b1});
    cross_row1_c5  <= cross_row1_use_c4 && work.occupied[1] &&
                      (bid_c4 ? work.level[1].price >= opposite_checked.price
                              : {opposite_checked.price, 1'b1} >= {work.level[1].price, 1'b1});

    // price order against each neighbour, used only if it is occupied
    above_occupied_c5 <= |(work_occupied & above_select_c4);
    below_occupied_c5 <= |(work_occupied & below_select_c4);
    bad_above_c5      <= |above_fault;
    bad_below_c5      <= |below_fault;
    new_gap_c5        <= check_action == ACT_NEW && check_level != 4'd0 &&
                         !(|(work_occupied & above_select_c4));

    // rules on the level itself
    absent_c5         <= check_action != ACT_NEW && !(|(work_occupied & at_select_c4));
    bad_price_c5      <= |trade_fault;
    at_select_c5      <= at_select_c4;
    hit_size_c5       <= hit_size;

    shape_c5     <= shape_c4;
    zero_size_c5 <= zero_size_c4;

    // host write refusal: a dropped sequence above S
    host_refuse_c5 <= table_c4.state.reason != 4'd0 && table_c4.state.flag &&
                      $signed(table_c4.dropped - host_seq) > 0;
  end

  // ==========================================================================
  // Check, cycle 5: rules and decision
  // ==========================================================================
  (* keep *) logic simple_fault, neighbour_fault, crossed, fault, dropped;
  (* keep *) logic size_above;
  logic        trade_c5, bad_size, partial_fill;
  logic        order;
  logic [3:0]  reason;
  logic        accept, reject, drop;

  // Every input here is a register of cycle 4. The outcome is taken from
  // the fault flags rather than from the reason code, and the kept nets
  // hold synthesis to two LUTs before the outcome, not a deeper shared cone.
  // The trade size compare is the one carry chain in front of them.
  always_comb begin
    trade_c5        = check_action == ACT_TRADE;
    size_above      = check_size > hit_size_c5;
    bad_size        = trade_c5 && size_above;
    partial_fill    = trade_c5 && check_size != hit_size_c5;
    simple_fault    = gap_c5 || zero_size_c5 || absent_c5;
    neighbour_fault = (above_occupied_c5 && bad_above_c5) || (below_occupied_c5 && bad_below_c5);
    order           = new_gap_c5 || neighbour_fault;
    crossed         = opposite_occupied_c5 && (cross_row0_c5 || cross_row1_c5 || cross_price_c5);
    fault           = simple_fault || neighbour_fault || new_gap_c5 || crossed || bad_price_c5 || bad_size;
    dropped         = quarantined_c5 || resync_drop_c5;

    reason = gap_c5       ? REASON_SEQ_GAP :
             zero_size_c5 ? REASON_ZERO_SIZE :
             absent_c5    ? REASON_ABSENT :
             order        ? REASON_ORDER :
             crossed      ? REASON_CROSSED :
             bad_price_c5 ? REASON_TRADE_PRICE :
             bad_size     ? REASON_TRADE_SIZE : REASON_NONE;

    drop   = kind_q[5] == OP_RECORD && dropped;
    reject = kind_q[5] == OP_RECORD && !dropped && fault;
    accept = kind_q[5] == OP_RECORD && !dropped && !fault;
  end

  // Only the outcome is decided in cycle 5. The event, the table update, the
  // reject entry and the shift selects are formed from it in cycle 6.
  // A trade is shaped as a delete. When its level keeps some size it
  // becomes a change of that level instead, with the reduced size.
  always_ff @(posedge clk) begin
    for (int j = 0; j < LEVELS; j++)
      if (!partial_fill)
        shape_c6[j] <= shape_c5[j];
      else if (at_select_c5[j])
        shape_c6[j] <= SHAPE_INSERT;
      else
        shape_c6[j] <= SHAPE_KEEP;
    if (kind_q[5] == OP_RECORD)
      insert_size <= trade_c5 ? hit_size_c5 - check_size : check_size;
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
    event_c6.eom        = op.eom;
    event_c6.instrument = op.instrument;
    if (accept_c6) begin
      event_c6.kind   = EVENT_UPDATE;
      event_c6.action = op.action;
      event_c6.side   = op.side;
      event_c6.level  = op.level;
      event_c6.price  = op.price;
      event_c6.size   = op.size;
      event_c6.iseq   = op.iseq;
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
    event_push_c6 = accept_c6 || reject_c6 || (drop_c6 && op.eom);

    table_next = table_c6;
    if (accept_c6) begin
      table_next.seq            = op.iseq;
      table_next.state.flag = 1'b0;
    end else if (reject_c6) begin
      table_next.state   = '{reason_c6, 1'b0};
      table_next.dropped = '0;
    end else if (drop_c6 && quarantined_c6) begin
      table_next.state.flag = 1'b1;
      if (raise_dropped_c6)
        table_next.dropped = op.iseq;
    end

    reject_entry            = '0;
    reject_entry.channel    = 8'(CHANNEL);
    reject_entry.reason     = {4'd0, reason_c6};
    reject_entry.instrument = op.instrument;
    reject_entry.action     = op.action;
    reject_entry.side       = op.side;
    reject_entry.eom        = op.eom;
    reject_entry.level      = op.level;
    reject_entry.price      = op.price;
    reject_entry.size       = op.size;
    reject_entry.iseq       = op.iseq;
    reject_entry.cseq_low   = op.cseq[31:0];
  end

  always_ff @(posedge clk)
    table_c7 <= table_next;

  // ==========================================================================
  // Write, cycle 8, and the forwarding source
  // ==========================================================================

  // A record writes its row in cycle 8, whatever the outcome. A host write
  // writes the bid row when its 16th level is in and the ask row after the
  // 32nd, and the forwarding source then holds the ask row.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_now      <= 1'b0;
      write_now_addr <= '0;
    end else begin
      write_now      <= kind_q[7] == OP_RECORD || stream_row_end;
      write_now_addr <= stream_row_end ? {pub_instrument, stream_row_ask}
                                       : {instrument_q[7], side_q[7]};
    end

  always_ff @(posedge clk) begin
    if (kind_q[7] == OP_RECORD)
      write_table <= table_c7;
    else if (host_accept_c6)
      write_table <= {pub_seq, STATE_RESYNCED, 32'd0};
    if (write_now)
      write_summary <= {work.occupied[0], work.level[0].price};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_instrument <= 8'd0;
      write_side       <= 1'b0;
    end else if (write_now) begin
      write_instrument <= write_now_addr[ROW_ADDR-1:1];
      write_side       <= write_now_addr[0];
    end

  // ==========================================================================
  // Beside the memories, cycle 9, written at its end
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (sod_clear) begin
      ram_row     <= '0;
      ram_summary <= '0;
    end else begin
      ram_row     <= work;
      ram_summary <= {work.occupied[0], work.level[0].price};
    end
    ram_table <= write_table;
    ram_addr  <= write_now_addr;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      ram_write <= 1'b0;
    else
      ram_write <= write_now;

  // ==========================================================================
  // Host staging
  // ==========================================================================
  // The staging lines come from the management port across the die, so
  // they are registered here first and a staging write lands one cycle
  // later. A host write that follows it is taken one cycle after its
  // request at the earliest, so it always finds the level in place.
  logic        stage_we_q;
  logic [4:0]  stage_index_q;
  level_t      stage_level_q;
  logic        stage_nonzero_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_we_q <= 1'b0;
    else     stage_we_q <= hw_stage_we;

  always_ff @(posedge clk) begin
    stage_index_q   <= hw_stage_index;
    stage_level_q   <= hw_stage_level;
    stage_nonzero_q <= hw_stage_level.size != 32'd0;
  end

  assign stage_open  = mode != MODE_RESET_SWEEP && !host_busy;
  assign stage_clear = mode == MODE_RESET_SWEEP || hw_done;

  always_ff @(posedge clk)
    if (stage_clear)
      stage_occupied <= 32'd0;
    else if (stage_open && stage_we_q)
      stage_occupied[stage_index_q] <= stage_nonzero_q;

  always_ff @(posedge clk)
    if (stage_open && stage_we_q)
      stage_copy[stage_index_q] <= stage_level_q;

  assign stage_read_index = stream_active ? stream_index : pub_index;
  assign stage_read       = stage_copy[stage_read_index];
  assign pub_level        = stage_read;

  // ==========================================================================
  // Host write stream
  // ==========================================================================

  // An accepted host write streams the 32 staged levels into the top of the
  // work row, one a cycle, bid levels first. Issue is held for the whole
  // host write, so no other operation uses the work row meanwhile.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_accept_c6  <= 1'b0;
      stream_active   <= 1'b0;
      stream_index    <= 5'd0;
      stream_occupied <= 32'd0;
      stream_take     <= 1'b0;
      stream_row_end  <= 1'b0;
      stream_row_ask  <= 1'b0;
      stream_done     <= 1'b0;
    end else begin
      host_accept_c6 <= kind_q[5] == OP_HOST && !host_refuse_c5;
      if (host_accept_c6) begin
        stream_active <= 1'b1;
        stream_index  <= 5'd0;
      end else if (stream_active) begin
        stream_index <= stream_index + 5'd1;
        if (stream_index == 5'd31)
          stream_active <= 1'b0;
      end

      // The staged flags are frozen while the host write runs, so a copy
      // shifted one level a cycle gives the next level's flag from a
      // register, and work_top's clear comes from one flop.
      if (host_accept_c6)
        stream_occupied <= stage_occupied;
      else if (stream_active)
        stream_occupied <= stream_occupied >> 1;
      stream_take <= host_accept_c6 ? stage_occupied[0] : stream_active && stream_occupied[1];

      // A level read in cycle t is shifted in at the end of t + 1, so a row
      // is complete and written from in t + 2.
      stream_row_end <= stream_active && stream_index[3:0] == 4'd15;
      stream_row_ask <= stream_index[4];
      stream_done    <= stream_row_end && stream_row_ask;
    end

  // ==========================================================================
  // Host write and publication
  // ==========================================================================

  // The publication steps through a copy of the occupied flags, one level a
  // cycle, and registers each event before the queue. It steps only while
  // the queue is below its almost-full mark, which leaves room for the
  // event still in the register.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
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
      if (kind_q[5] == OP_HOST) begin
        hw_accepted        <= !host_refuse_c5;
        hw_highest_dropped <= table_c5.dropped;
        hw_dropped_valid   <= table_c5.state.reason != 4'd0 && table_c5.state.flag;
        pub_instrument     <= instrument_q[5];
        pub_seq            <= host_seq;
        if (host_refuse_c5) begin
          hw_done   <= 1'b1;
          host_busy <= 1'b0;
        end
      end

      // Publication starts once the ask row is written.
      if (stream_done) begin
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

  // The capture register sits beside the row RAMs and takes the bid row in
  // cycle 3 and the ask row in cycle 4 from their output registers. Its
  // levels have no reset, so a channel reset after snap_done leaves them
  // for the entry in progress.
  level_t [LEVELS-1:0] snap_capture [2];
  logic   [1:0]        snap_load;

  assign snap_load[0] = kind_q[3] == OP_SNAPSHOT;
  assign snap_load[1] = kind_q[4] == OP_SNAPSHOT;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++)
      if (snap_load[s])
        snap_capture[s] <= load_level;
    snap_level <= snap_capture[snap_read_index[4]][snap_read_index[3:0]];
  end

  always_ff @(posedge clk) begin
    cseq_c2 <= last_cseq;
    cseq_c3 <= cseq_c2;
    cseq_c4 <= cseq_c3;
    cseq_c5 <= cseq_c4;
    if (kind_q[5] == OP_SNAPSHOT) begin
      snap_iseq   <= table_c5.seq;
      snap_cseq   <= cseq_c5;
      snap_status <= table_c5.state.reason != 4'd0 ? STATUS_QUARANTINED : STATUS_GOOD;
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
  // Record events, the publication, the reset event and the start-of-day
  // event never meet, because each of the others holds off issue. The
  // start-of-day event goes out in the last cycle of the row sweep.
  logic sod_event;

  assign sod_event = mode == MODE_SOD_SWEEP && sweep_count == 9'(2 * INSTRUMENTS - 1);

  always_comb begin
    queue_push = event_push_c6 || pub_push || reset_event || sod_event;
    queue_data = event_c6;
    if (reset_event || sod_event) begin
      queue_data        = '0;
      queue_data.kind   = EVENT_STATUS;
      queue_data.eom    = 1'b1;
      queue_data.status = reset_event ? STATUS_ALL_QUARANTINED : STATUS_START_OF_DAY;
      queue_data.reason = reset_event ? REASON_CHANNEL : REASON_NONE;
    end else if (pub_push)
      queue_data = pub_event;
  end

  // The start-of-day event is pushed without a look at the queue. The
  // start needs a slot that issue allowed, below the almost-full mark, and
  // nothing else pushes during the sweep, so the assertion below holds it.
  validator_queue #(.WIDTH($bits(event_t)), .DEPTH(QUEUE_SIZE)) events (
    .clk(clk), .rst(rst),
    .push(queue_push), .push_data(queue_data),
    .almost_full(queue_almost_full), .full(queue_full),
    .out_valid(ev_valid), .out_ready(ev_ready), .out_data(ev));

`ifndef SYNTHESIS
  always_ff @(posedge clk or posedge rst)
    if (!rst && sod_event)
      assert (!queue_full)
        else $error("validator: start-of-day event pushed into a full event queue");
`endif

  always_ff @(posedge clk)
    if (reject_c6)
      rej <= reject_entry;

  // The last applied channel sequence belongs to the book, so like the rows
  // it keeps its value through a channel or core reset.
  initial last_cseq = 64'd0;

  always_ff @(posedge clk)
    if (accept_c6)
      last_cseq <= op.cseq;

  always_ff @(posedge clk or posedge rst)
    if (rst) rej_valid <= 1'b0;
    else     rej_valid <= reject_c6;

  // Counters are kept through a channel reset and cleared by a core reset.
  always_ff @(posedge clk or posedge core_rst)
    if (core_rst) begin
      cnt_accepted <= 32'd0;
      cnt_rejected <= 32'd0;
      cnt_dropped  <= 32'd0;
      cnt_trades   <= 32'd0;
    end else begin
      if (accept_c6)
        cnt_accepted <= cnt_accepted + 32'd1;
      if (accept_c6 && op.action == ACT_TRADE)
        cnt_trades <= cnt_trades + 32'd1;
      if (reject_c6)
        cnt_rejected <= cnt_rejected + 32'd1;
      if (drop_c6)
        cnt_dropped <= cnt_dropped + 32'd1;
    end

endmodule
