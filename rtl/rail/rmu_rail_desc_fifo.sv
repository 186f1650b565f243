// Descriptor crossing FIFO
module rmu_rail_desc_fifo #(
  parameter int WIDTH = 111
) (
  input  logic             rx_clk,
  input  logic             rx_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic [4:0]       read_count,

  input  logic             core_clk,
  input  logic             core_gated_clk,
  input  logic             core_clear,
  output logic             not_empty,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [WIDTH-1:0] storage [16];
  logic [4:0]       write_pointer;
  logic [4:0]       write_gray;
  logic [4:0]       write_gray_core;
  logic [4:0]       read_pointer;
  logic [4:0]       read_gray;
  logic [4:0]       read_gray_rx;
  logic [4:0]       write_next;
  logic [4:0]       read_next;

  // Write side on rx_clk
  assign write_next = write_pointer + 5'd1;

  always_ff @(posedge rx_clk) begin
    if (rx_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_valid) begin
      storage[write_pointer[3:0]] <= write_data;
    end
  end

  // Bring the read pointer back for credits
  rmu_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk (rx_clk),
    .d   (read_gray),
    .q   (read_gray_rx)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_count[i] = ^(read_gray_rx >> i);
    end
  end

  // Write pointer seen on the ungated clock, so it can wake the gate
  rmu_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // Read side on the gated core clock
  assign read_next = read_pointer + 5'd1;

  always_ff @(posedge core_gated_clk) begin
    if (core_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  assign not_empty = (write_gray_core != read_gray);
  assign head_data = storage[read_pointer[3:0]];

endmodule
