// Clock gate cell model
// The models made from the kit's Liberty leave the clock gate out. The kit's Verilog file can't supply it alone,
// because it defines every flop again as a UDP, and those race one another through a zero-delay clock tree. This is
// its function: a latch open while CLK is low, loaded with ENA or SE, and an AND with CLK.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  always_latch begin
    if (!CLK) begin
      open_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
