// Completion output
module rmu_cmpl
  import rmu_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic       clk,
  input  logic       rst_n,

  // merged bank completions, bit 63 carries the rail-reset mark in every cycle
  input  logic       in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cmpl_t      in_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       in_ready,

  // posts that found their set full
  input  logic       post_full_valid,
  input  logic [9:0] post_full_recv_id,
  output logic       post_full_ready,

  // completion port
  output logic       cmpl_valid,
  output cmpl_t      cmpl_data,
  input  logic       cmpl_ready,

  // to every partition's crossing
  output logic       flush_hold
);

  localparam int PTR = $clog2(DEPTH);

  // used fields of a record, reserved bits left out
  typedef struct packed {
    logic [6:0]  drop_count;
    logic [15:0] msg_seq;
    logic [7:0]  peer;
    logic [5:0]  frag_last;
    logic [9:0]  recv_id;
    status_e     status;
    logic [9:0]  msg_key;
  } record_t;

  record_t        entry [DEPTH];
  logic [PTR-1:0] write_ptr;
  logic [PTR-1:0] read_ptr;
  logic [PTR:0]   count;
  logic           push;
  logic           pop;
  logic           queue_valid;
  record_t        in_record;
  logic           mark;

  logic           full_valid;
  logic [9:0]     full_recv_id;
  logic           full_turn;

  logic           out_load;
  logic           take_full;
  record_t        out_record;
  record_t        out_held;

  // Queue the merged completions, cycle 8
  assign in_ready = (count != (PTR + 1)'(DEPTH));
  assign push = in_valid && in_ready;

  assign in_record.drop_count = in_data.drop_count;
  assign in_record.msg_seq = in_data.msg_seq;
  assign in_record.peer = in_data.peer;
  assign in_record.frag_last = in_data.frag_last;
  assign in_record.recv_id = in_data.recv_id;
  assign in_record.status = (mark && (in_data.status == ST_OK)) ? ST_DROPPED : in_data.status;
  assign in_record.msg_key = in_data.msg_key;

  assign mark = in_data.reserved_lo;

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (push && (write_ptr == PTR'(index))) begin
        entry[index] <= in_record;
      end else if (mark && (entry[index].status == ST_OK)) begin
        entry[index].status <= ST_DROPPED;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR'(1);
      end
      count <= count + {{($bits(count) - 1){1'b0}}, push} - {{($bits(count) - 1){1'b0}}, pop};
    end
  end

  assign queue_valid = (count != '0);

  // Hold one post_full record beside the queue
  assign post_full_ready = !full_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
    end else if (post_full_valid && post_full_ready) begin
      full_valid <= 1'b1;
    end else if (out_load && take_full) begin
      full_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (post_full_valid && post_full_ready) begin
      full_recv_id <= post_full_recv_id;
    end
  end

  // Alternate the two sources when both wait
  assign out_load = !cmpl_valid || cmpl_ready;
  assign take_full = full_valid && (!queue_valid || full_turn);
  assign pop = out_load && queue_valid && !take_full;

  // A record leaving the queue under the mark is marked on its way to the output register
  always_comb begin
    out_record = entry[read_ptr];
    if (mark && (out_record.status == ST_OK)) begin
      out_record.status = ST_DROPPED;
    end
    if (take_full) begin
      out_record = '0;
      out_record.status = ST_POST_FULL;
      out_record.recv_id = full_recv_id;
    end
  end

  // Output register, cycle 9, held until cmpl_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_valid <= 1'b0;
      full_turn <= 1'b0;
    end else if (out_load) begin
      cmpl_valid <= queue_valid || full_valid;
      if (queue_valid && full_valid) begin
        full_turn <= !take_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && (queue_valid || full_valid)) begin
      out_held <= out_record;
    end
  end

  // Hold every partition's flush while an ok record that stood here under the mark waits
  // The record must stay stable while it is offered, so the flush of the reset rail may not end
  // before the host takes it. The flag is high from the second cycle after a bank's TAINT
  // operation in stage 4 (taint_mark, then this register), and the partition's pin register
  // passes it on in the third. The partition sees that TAINT's response in the third cycle and
  // drained can rise in the fourth, so the held flag reaches the crossing one cycle ahead of the
  // end of the flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_hold <= 1'b0;
    end else begin
      flush_hold <= cmpl_valid && !cmpl_ready && (flush_hold || (mark && (out_held.status == ST_OK)));
    end
  end

  always_comb begin
    cmpl_data = '0;
    cmpl_data.drop_count = out_held.drop_count;
    cmpl_data.msg_seq = out_held.msg_seq;
    cmpl_data.peer = out_held.peer;
    cmpl_data.frag_last = out_held.frag_last;
    cmpl_data.recv_id = out_held.recv_id;
    cmpl_data.status = out_held.status;
    cmpl_data.msg_key = out_held.msg_key;
  end

endmodule
