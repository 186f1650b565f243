// Descriptor input and credits
module rmu_rail_desc_input (
  input  logic         rx_clk,
  input  logic         rx_block,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  input  logic [4:0]   read_count,
  output logic         write_valid,
  output logic [110:0] write_data,
  output logic         desc_credit,
  output logic         desc_ready
);

  logic [4:0] credit_count;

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
      desc_ready <= 1'b0;
      desc_credit <= 1'b0;
    end else begin
      desc_ready <= 1'b1;
      desc_credit <= (credit_count != read_count);
      if (credit_count != read_count) begin
        credit_count <= credit_count + 5'd1;
      end
    end
  end

endmodule
