// Foreign reset synchroniser
module rmu_sync_reset (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic meta;

  // Sample both edges of the foreign reset, so it acts here as a synchronous flush
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    rst_n_out <= meta;
  end

endmodule
