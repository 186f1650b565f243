// Rail flush after an rx reset
module rmu_rail_drain (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       inflight_empty,
  input  logic       hold_empty,
  output logic       draining,
  output logic       drained,
  output logic       taint_valid,
  output logic [2:0] taint_bank,
  input  logic       taint_take
);

  logic       flushing;
  logic [7:0] taint_pending;
  logic [7:0] taint_lowest;

  assign draining = flushing | flush;

  // Pick the lowest bank still owed a TAINT
  assign taint_lowest = taint_pending & (~taint_pending + 8'd1);
  assign taint_valid = |taint_pending;

  always_comb begin
    taint_bank = '0;
    for (int b = 7; b >= 0; b--) begin
      if (taint_pending[b]) begin
        taint_bank = 3'(b);
      end
    end
  end

  // Stay flushing until every bank has answered its TAINT and nothing is
  // held or in flight, so that no new lookup of this rail reaches a bank
  // ahead of its sweep. The crossing keeps desc_ready low until then.
  assign drained = flushing & ~taint_valid & inflight_empty & hold_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
      taint_pending <= '0;
    end else begin
      flushing <= flush | (flushing & ~drained);
      if (flush && !flushing) begin
        taint_pending <= '1;
      end else if (taint_take) begin
        taint_pending <= taint_pending & ~taint_lowest;
      end
    end
  end

endmodule
