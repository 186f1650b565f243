// Sequence check and key hash
module rmu_rail_desc_check
  import rmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         accept,
  input  logic         draining,
  input  logic         seq_check_en,
  input  logic         fifo_not_empty,
  input  logic [110:0] fifo_data,
  output logic         pop,
  input  logic         take,
  output logic         desc_valid,
  output lookup_t      desc_lookup,
  output logic [15:0]  desc_payload_ref,
  output logic         desc_event,
  output logic         seq_error_event
);

  desc_t       head;
  logic        seq_valid;
  logic [15:0] seq_expected;

  // Unpack the stored word; reserved and spare bits read as zero
  assign head = {16'd0, fifo_data[110:55], 1'b0, fifo_data[54:0]};

  assign pop = fifo_not_empty & accept & (~desc_valid | take);

  // Hold one checked descriptor for the lookup issue
  always_ff @(posedge clk) begin
    if (!rst_n || draining) begin
      desc_valid <= 1'b0;
    end else if (pop) begin
      desc_valid <= 1'b1;
    end else if (take) begin
      desc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      desc_lookup.kind <= LKP_FRAG;
      desc_lookup.id <= '0;
      desc_lookup.bank <= key_bank(head.msg_key);
      desc_lookup.row <= key_row(head.msg_key);
      desc_lookup.frag_idx <= head.frag_idx;
      desc_lookup.frag_last <= head.frag_last;
      desc_lookup.ordered <= head.ordered;
      desc_lookup.peer <= head.peer;
      desc_lookup.msg_seq <= head.msg_seq;
      desc_lookup.tag <= head.tag;
      desc_payload_ref <= head.payload_ref;
    end
  end

  // Check rail_seq; the first descriptor after a flush sets the expected value
  always_ff @(posedge clk) begin
    if (!rst_n || draining) begin
      seq_valid <= 1'b0;
      desc_event <= 1'b0;
      seq_error_event <= 1'b0;
    end else begin
      desc_event <= pop;
      seq_error_event <= pop & seq_check_en & seq_valid & (head.rail_seq != seq_expected);
      if (pop) begin
        seq_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      seq_expected <= head.rail_seq + 16'd1;
    end
  end

endmodule
