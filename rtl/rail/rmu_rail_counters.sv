// Rail counters
module rmu_rail_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        desc_event,
  input  logic        seq_error_event,
  input  logic [1:0]  drop_events,
  output logic [31:0] stat_descriptors,
  output logic [15:0] stat_seq_errors,
  output logic [15:0] stat_drops
);

  logic [1:0]  drop_count;
  logic [15:0] descriptors_low;
  logic [15:0] descriptors_high;
  logic        descriptors_low_full;
  logic [15:0] descriptors_low_next;
  logic [15:0] descriptors_high_next;
  logic        descriptors_carry;
  logic [15:0] seq_errors;
  logic [15:0] seq_errors_next;
  logic [15:0] drops;
  logic [15:0] drops_next;

  // Register the drop count, which arrives late from the response path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_events;
    end
  end

  // Count descriptors in two 16-bit halves. The low half's all-ones state
  // is kept in a flop as the carry, so the high half steps in the same
  // cycle as the low half wraps, without a 32-bit carry chain.
  assign descriptors_low_next = descriptors_low + 16'd1;
  assign descriptors_high_next = descriptors_high + 16'd1;
  assign descriptors_carry = desc_event & descriptors_low_full;

  // Count errors and drops, wrapping
  assign seq_errors_next = seq_errors + 16'd1;
  assign drops_next = drops + 16'(drop_count);

  // Hold every count at zero while the clear setting is high
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      descriptors_low <= '0;
      descriptors_low_full <= 1'b0;
    end else if (desc_event) begin
      descriptors_low <= descriptors_low_next;
      descriptors_low_full <= (descriptors_low == 16'hFFFE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      descriptors_high <= '0;
    end else if (descriptors_carry) begin
      descriptors_high <= descriptors_high_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seq_errors <= '0;
    end else if (seq_error_event) begin
      seq_errors <= seq_errors_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      drops <= '0;
    end else if (drop_count != 2'd0) begin
      drops <= drops_next;
    end
  end

  // Copy the counts into port flops that drive only the pins, to meet the
  // north-edge output budget. The copy reads one cycle behind the count.
  always_ff @(posedge clk) begin
    stat_descriptors <= {descriptors_high, descriptors_low};
    stat_seq_errors <= seq_errors;
    stat_drops <= drops;
  end

endmodule
