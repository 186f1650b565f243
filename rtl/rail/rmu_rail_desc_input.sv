// Descriptor input and credits
module rmu_rail_desc_input (
  input  logic         rx_clk,
  input  logic         rx_block,
  input  logic         core_rst_rx_n,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  input  logic [4:0]   read_count,
  output logic         write_valid,
  output logic [110:0] write_data,
  output logic         desc_credit,
  output logic         desc_ready
);

  logic [4:0] credit_count;
  logic       ready;
  logic       credit;

  // Capture the pin; reserved and spare bits are not kept
  always_ff @(posedge rx_clk) begin
    if (rx_block) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= desc_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (desc_valid) begin
      write_data <= {desc_data[111:56], desc_data[54:0]};
    end
  end

  // Return sixteen credits after the flush, then one per entry read.
  // credit_count starts sixteen behind the cleared read pointer.
  always_ff @(posedge rx_clk) begin
    if (rx_block) begin
      credit_count <= 5'd16;
      ready <= 1'b0;
      credit <= 1'b0;
    end else begin
      ready <= 1'b1;
      credit <= (credit_count != read_count);
      if (credit_count != read_count) begin
        credit_count <= credit_count + 5'd1;
      end
    end
  end

  // Force both outputs low as soon as the core reset asserts. The flush
  // clears the registers behind them two or three rx cycles later, and the
  // reset stays out of those registers, so that it never clears part of a
  // running count. The gate opens two rx edges after core_rst_n is
  // released, long after rx_block has risen, because core_rst_n stays
  // asserted for at least 16 core cycles.
  assign desc_ready = ready & core_rst_rx_n;
  assign desc_credit = credit & core_rst_rx_n;

endmodule
