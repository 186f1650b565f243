// Partition clock gate
module rmu_rail_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic crossing_run,
  input  logic draining,
  input  logic fifo_not_empty,
  input  logic desc_valid,
  input  logic inflight_empty,
  input  logic hold_empty,
  input  logic rsp_valid,
  input  logic rel_valid,
  input  logic stat_clear,
  output logic gated_clk
);

  logic idle;
  logic idle_state;
  logic enable;

  // A lookup in the output register always has its in-flight entry, so
  // inflight_empty also covers lkp_valid, which drives only its pin.
  assign idle = crossing_run & ~draining & ~fifo_not_empty & ~desc_valid & inflight_empty & hold_empty
              & ~rsp_valid & ~rel_valid & ~stat_clear;

  // Register the idle state, then the enable one cycle later; open in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_state <= 1'b0;
      enable <= 1'b1;
    end else begin
      idle_state <= idle;
      enable <= ~idle_state;
    end
  end

  rmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
