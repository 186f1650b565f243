// Crossing reset handshake
module rmu_rail_crossing (
  input  logic rx_clk,
  input  logic rx_rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic drained,
  input  logic flush_hold,
  output logic rx_block,
  output logic rx_clear,
  output logic core_run,
  output logic core_clear,
  output logic core_flush
);

  // Flush sequence on the core side. Bit 0 of the state is low while the
  // rx side must flush, so the synchroniser reads a flop directly.
  typedef enum logic [1:0] {
    RUN     = 2'b01,
    FLUSH   = 2'b00,
    CLEAR   = 2'b10,
    RELEASE = 2'b11
  } state_e;

  state_e     state;
  state_e     state_next;
  logic       rx_cause;
  logic       rx_cause_next;
  logic [2:0] clear_timer;
  logic       rx_request_n;
  logic       request_core_n;
  logic       flush_rx_n;
  logic       flush_done_n;

  // Hold the rx reset as a request until the core side has flushed
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_request_n <= 1'b0;
    end else if (rx_clear) begin
      rx_request_n <= 1'b1;
    end
  end

  rmu_sync_reset u_request_sync (
    .clk       (core_clk),
    .rst_n_in  (rx_request_n),
    .rst_n_out (request_core_n)
  );

  rmu_sync_reset u_flush_sync (
    .clk       (rx_clk),
    .rst_n_in  (state[0]),
    .rst_n_out (flush_rx_n)
  );

  // Return the rx side's flush state as the acknowledge
  rmu_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (core_clk),
    .d   (flush_rx_n),
    .q   (flush_done_n)
  );

  assign rx_clear = ~flush_rx_n;
  assign rx_block = ~rx_rst_n | ~rx_request_n | rx_clear;

  // Step through flush, clear and release
  always_comb begin
    state_next = state;
    case (state)
      RUN: begin
        if (!request_core_n) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (!flush_done_n) begin
          state_next = CLEAR;
        end
      end
      // Stay eight cycles after the pointers clear, so that the rx side
      // sees settled pointers before its flush ends. A pointer that jumps
      // to zero changes several Gray bits at once. After an rx reset, also
      // wait until the banks have answered every lookup of the core-side
      // flush, so that desc_ready rises only once the flush is counted, and
      // while the top holds a completion record offered across the reset.
      CLEAR: begin
        if (clear_timer == 3'd7 && request_core_n && ((drained && !flush_hold) || !rx_cause)) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (flush_done_n) begin
          state_next = RUN;
        end
      end
    endcase
  end

  // Note whether the flush began with an rx reset
  always_comb begin
    rx_cause_next = rx_cause;
    if (state == RUN && state_next == FLUSH) begin
      rx_cause_next = 1'b1;
    end else if (state_next == RUN) begin
      rx_cause_next = 1'b0;
    end
  end

  // Register the state and its decodes, which reach the issue select
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= FLUSH;
      rx_cause <= 1'b0;
      core_run <= 1'b0;
      core_clear <= 1'b0;
      core_flush <= 1'b0;
    end else begin
      state <= state_next;
      rx_cause <= rx_cause_next;
      core_run <= (state_next == RUN);
      core_clear <= (state_next == CLEAR);
      core_flush <= (state_next != RUN) & rx_cause_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || state != CLEAR) begin
      clear_timer <= '0;
    end else if (clear_timer != 3'd7) begin
      clear_timer <= clear_timer + 3'd1;
    end
  end

endmodule
