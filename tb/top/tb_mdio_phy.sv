// ============================================================================
// tb_mdio_phy.sv : clause 22 management interface of one PHY
// ============================================================================

module tb_mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd1
) (
  input logic mdc,
  inout wire  mdio
);

  timeunit 1ps;
  timeprecision 1ps;

  // The PHY drives read data 10 ns after each rising MDC edge, so the
  // station samples it at the next rising edge.
  localparam int DRIVE_DELAY = 10000;

  logic [15:0] registers [32];
  logic        drive     = 1'b0;
  logic        drive_bit = 1'b1;
  int          writes    = 0;
  int          reads     = 0;
  realtime     last_rise = 0;
  realtime     shortest  = 1.0e12;

  assign mdio = drive ? drive_bit : 1'bz;

  initial for (int i = 0; i < 32; i++) registers[i] = 16'(i * 16'h0101);

  // ==========================================================================
  // Frame receiver
  // ==========================================================================
  typedef enum int {PREAMBLE, START, HEADER, TURN_WRITE, TURN_READ, READ_DATA} state_t;

  state_t      state  = PREAMBLE;
  int          ones   = 0;
  int          count  = 0;
  logic [11:0] header = '0;
  logic [17:0] data   = '0;
  logic [15:0] value  = '0;

  always @(posedge mdc) begin
    if (last_rise != 0 && $realtime - last_rise < shortest) shortest = $realtime - last_rise;
    last_rise = $realtime;

    case (state)
      PREAMBLE: begin
        if (mdio === 1'b1) ones++;
        else if (mdio === 1'b0 && ones >= 32) state = START;
        else ones = 0;
      end
      START: begin
        ones  = 0;
        count = 0;
        state = mdio === 1'b1 ? HEADER : PREAMBLE;
      end
      HEADER: begin
        header = {header[10:0], mdio === 1'b1};
        count++;
        if (count == 12) begin
          count = 0;
          if (header[11:10] == 2'b10 && header[9:5] == ADDRESS) begin
            state = TURN_READ;
            value = registers[header[4:0]];
            reads++;
          end else begin
            state = TURN_WRITE;
          end
        end
      end
      TURN_WRITE: begin
        data = {data[16:0], mdio === 1'b1};
        count++;
        if (count == 18) begin
          if (header[11:10] == 2'b01 && header[9:5] == ADDRESS) begin
            registers[header[4:0]] = data[15:0];
            writes++;
          end
          state = PREAMBLE;
          ones  = 0;
        end
      end
      TURN_READ: begin
        // the station has released the line for the first turnaround bit
        fork
          begin
            #(DRIVE_DELAY) drive = 1'b1;
            drive_bit = 1'b0;
          end
        join_none
        state = READ_DATA;
      end
      READ_DATA: begin
        count++;
        if (count <= 16) begin
          fork
            begin
              #(DRIVE_DELAY) drive_bit = value[15];
              value = {value[14:0], 1'b0};
            end
          join_none
        end else begin
          fork
            begin
              #(DRIVE_DELAY) drive = 1'b0;
            end
          join_none
          state = PREAMBLE;
          ones  = 0;
        end
      end
      default: state = PREAMBLE;
    endcase
  end

endmodule
