// Placement crossing FIFO and output register
module rmu_rail_place_fifo
  import rmu_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_clear,
  input  logic        write_valid,
  input  place_t      write_data,
  output logic        full,

  input  logic        rx_clk,
  input  logic        rx_block,
  input  logic        rx_clear,
  output logic        place_valid,
  output logic [31:0] place_data
);

  localparam int ADDR = $clog2(PLACE_FIFO_DEPTH);

  place_t        storage [PLACE_FIFO_DEPTH];
  logic [ADDR:0] write_pointer;
  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_gray_rx;
  logic [ADDR:0] read_pointer;
  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_gray_core;
  logic [ADDR:0] write_next;
  logic [ADDR:0] read_next;
  logic          read;

  // Write side on the gated core clock
  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_valid) begin
      storage[write_pointer[ADDR-1:0]] <= write_data;
    end
  end

  // Full when the write pointer is a whole FIFO ahead of the synchronised
  // read pointer. The synchronised copy is stale after the gate has been shut,
  // which can only make the FIFO look fuller.
  rmu_sync #(
    .WIDTH (ADDR + 1)
  ) u_read_sync (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  assign full = (write_gray == {~read_gray_core[ADDR:ADDR-1], read_gray_core[ADDR-2:0]});

  // Read side on rx_clk, one placement per cycle
  rmu_sync #(
    .WIDTH (ADDR + 1)
  ) u_write_sync (
    .clk (rx_clk),
    .d   (write_gray),
    .q   (write_gray_rx)
  );

  assign read = ~rx_block & (write_gray_rx != read_gray);
  assign read_next = read_pointer + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (rx_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_block) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= read;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (read) begin
      place_data <= storage[read_pointer[ADDR-1:0]];
    end
  end

endmodule
