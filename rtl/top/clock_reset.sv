// ============================================================================
// clock_reset.sv : PLLs, domain resets and clock monitors
// ============================================================================

module clock_reset #(
  parameter int TX_RESET_COPIES   = 13,
  parameter int CORE_RESET_COPIES = 12,
  parameter int CHAN_RESET_COPIES = 3
) (
  input  logic       osc_125m_left,
  input  logic       osc_125m_right,
  input  logic       board_reset_n,

  output logic       core_clk,
  output logic       tx_clk,
  input  logic       mgmt_rx_clk,
  input  logic [2:0] word_clk,

  // host requests, core domain, one-cycle pulses
  input  logic       host_core_reset,
  input  logic [2:0] host_chan_reset,
  input  logic [2:0] host_link_reset,
  input  logic       host_tx_reset,

  output logic       core_base_rst,
  output logic       core_rst,
  output logic [CORE_RESET_COPIES-1:0] core_rst_copies,
  output logic [2:0] chan_rst,
  output logic [3*CHAN_RESET_COPIES-1:0] chan_rst_copies,
  output logic [2:0] link_reset_req,
  output logic       tx_rst,
  output logic [TX_RESET_COPIES-1:0] tx_rst_copies,
  output logic       mgmt_rx_rst,

  output logic [2:0] link_clock_ok,
  output logic       mgmt_clock_ok,
  output logic [1:0] pll_locked
);

  // ==========================================================================
  // PLLs
  // ==========================================================================

  // core_clk = 125 MHz x 18 / 25 = 90 MHz, VCO 630 MHz
  logic core_lock;

  (* FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "90", ICP_CURRENT = "12",
     LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (25),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (7),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKFB_DIV       (18)
  ) core_pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_125m_left), .CLKOP(core_clk),
    .CLKFB(core_clk), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
    .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .LOCK(core_lock)
  );

  // tx_clk = 125 MHz x 5 / 5, VCO 625 MHz
  logic tx_lock;

  (* FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "125", ICP_CURRENT = "12",
     LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("DISABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (5),
    .CLKOP_CPHASE    (2),
    .CLKOP_FPHASE    (0),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKFB_DIV       (1)
  ) tx_pll (
    .RST(1'b0), .STDBY(1'b0), .CLKI(osc_125m_right), .CLKOP(tx_clk),
    .CLKFB(tx_clk), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
    .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .LOCK(tx_lock)
  );

  // ==========================================================================
  // Core reset
  // ==========================================================================
  logic       power_reset;
  logic [3:0] core_stretch;
  logic       core_hold;

  assign power_reset = !board_reset_n || !core_lock;

  reset_sync core_power_sync (.clk(core_clk), .async_reset(power_reset), .sync_reset(core_base_rst));

  // the lock outputs are asynchronous to the core clock that reads them
  bit_sync core_lock_sync (.clk(core_clk), .rst(core_base_rst), .in(core_lock), .out(pll_locked[0]));
  bit_sync tx_lock_sync   (.clk(core_clk), .rst(core_base_rst), .in(tx_lock),   .out(pll_locked[1]));

  // A host core reset also clears the register that asked for it, so the
  // request is stretched here where only the power reset clears it. Every
  // asynchronous reset request leaves a flop, never a gate, to avoid glitches.
  always_ff @(posedge core_clk or posedge core_base_rst)
    if (core_base_rst) begin
      core_stretch <= '0;
      core_hold    <= 1'b0;
    end else begin
      if (host_core_reset)        core_stretch <= 4'd15;
      else if (core_stretch != 0) core_stretch <= core_stretch - 4'd1;
      core_hold <= host_core_reset || core_stretch > 4'd1;
    end

  // The core reset reaches every unit of the die, so each unit takes its own
  // copy, a synchronizer chain placed beside its loads.
  reset_sync_copies #(.COPIES(CORE_RESET_COPIES), .SEPARATE_CHAINS(1'b1)) core_host_sync (
    .clk(core_clk), .async_reset(core_base_rst || core_hold), .sync_reset(core_rst),
    .sync_copies(core_rst_copies));

  // ==========================================================================
  // Channel and word-domain reset requests
  // ==========================================================================
  for (genvar n = 0; n < 3; n++) begin : channel
    logic [3:0] chan_stretch;
    logic [3:0] link_stretch;
    logic       chan_hold;
    logic       link_hold;

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        chan_stretch <= '0;
        link_stretch <= '0;
        chan_hold    <= 1'b0;
        link_hold    <= 1'b1;
      end else begin
        if (host_chan_reset[n])     chan_stretch <= 4'd15;
        else if (chan_stretch != 0) chan_stretch <= chan_stretch - 4'd1;
        if (host_link_reset[n])     link_stretch <= 4'd15;
        else if (link_stretch != 0) link_stretch <= link_stretch - 4'd1;
        chan_hold <= host_chan_reset[n] || chan_stretch > 4'd1;
        link_hold <= chan_rst[n] || host_link_reset[n] || link_stretch > 4'd1 || !link_clock_ok[n];
      end

    // one copy each for the link core, the validator and the feed pair
    reset_sync_copies #(.COPIES(CHAN_RESET_COPIES), .SEPARATE_CHAINS(1'b1)) chan_sync (
      .clk(core_clk), .async_reset(core_rst || chan_hold), .sync_reset(chan_rst[n]),
      .sync_copies(chan_rst_copies[CHAN_RESET_COPIES*n +: CHAN_RESET_COPIES]));

    // released inside the link receiver in step with its word clock
    assign link_reset_req[n] = link_hold;

    clock_monitor word_monitor (
      .watched_clk(word_clk[n]), .clk(core_clk), .rst(core_base_rst), .clock_ok(link_clock_ok[n]));
  end

  // ==========================================================================
  // Transmit and management receive resets
  // ==========================================================================
  logic [3:0] tx_stretch;
  logic       tx_hold;
  logic       tx_request;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      tx_stretch <= '0;
      tx_hold    <= 1'b0;
    end else begin
      if (host_tx_reset)        tx_stretch <= 4'd15;
      else if (tx_stretch != 0) tx_stretch <= tx_stretch - 4'd1;
      tx_hold <= host_tx_reset || tx_stretch > 4'd1;
    end

  assign tx_request = power_reset || !tx_lock || tx_hold;

  // The transmit reset reaches readers and MACs on every edge of the die, so
  // each group takes its own copy of the last synchronizer stage.
  reset_sync_copies #(.COPIES(TX_RESET_COPIES)) tx_sync (
    .clk(tx_clk), .async_reset(tx_request), .sync_reset(tx_rst), .sync_copies(tx_rst_copies));

  // The monitors follow the power reset only, so a core reset requested by
  // the host does not hold the management receiver in reset.
  clock_monitor mgmt_monitor (
    .watched_clk(mgmt_rx_clk), .clk(core_clk), .rst(core_base_rst), .clock_ok(mgmt_clock_ok));

  reset_sync mgmt_rx_sync (
    .clk(mgmt_rx_clk), .async_reset(power_reset || !mgmt_clock_ok), .sync_reset(mgmt_rx_rst));

endmodule
