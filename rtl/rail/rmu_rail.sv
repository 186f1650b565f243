// Rail partition
module rmu_rail
  import rmu_pkg::*;
#(
  parameter int HOLD_DEPTH = 15
) (
  // port side, rx_clk
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  output logic         desc_credit,
  output logic         desc_ready,
  output logic         place_valid,
  output logic [31:0]  place_data,

  // core clock and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // crossbar side, core_clk
  output logic         lkp_valid,
  output logic [83:0]  lkp_data,
  input  logic         rsp_valid,
  input  logic [14:0]  rsp_data,
  input  logic         rel_valid,
  input  logic [10:0]  rel_data,
  input  logic         cfg_seq_check_en,
  input  logic         cfg_stat_clear,
  input  logic         flush_hold,
  output logic [31:0]  stat_descriptors,
  output logic [15:0]  stat_seq_errors,
  output logic [15:0]  stat_drops
);

  logic        rx_rst_sync_n;
  logic        core_rst_sync_n;
  logic        core_rst_rx_n;
  logic        core_gated_clk;

  logic        rx_block;
  logic        rx_clear;
  logic        crossing_run;
  logic        crossing_clear;
  logic        crossing_flush;
  logic        draining;
  logic        drained;
  logic        flush_hold_in;

  logic        fifo_write_valid;
  logic [110:0] fifo_write_data;
  logic [4:0]  fifo_read_count;
  logic        fifo_not_empty;
  logic [110:0] fifo_head;
  logic        fifo_pop;

  logic        desc_stage_valid;
  lookup_t     desc_stage_lookup;
  logic [15:0] desc_stage_payload_ref;
  logic        desc_take;
  logic        desc_event;
  logic        seq_error_event;

  logic        held_valid;
  logic [2:0]  held_bank;
  logic [6:0]  held_row;
  logic [5:0]  held_frag_idx;
  logic [5:0]  held_frag_last;
  logic [15:0] held_payload_ref;
  logic        held_replay;
  logic        held_drop;

  logic        candidate_valid;
  logic        candidate_drop;
  logic [2:0]  candidate_bank;
  logic [6:0]  candidate_row;
  logic [5:0]  candidate_frag_idx;
  logic [5:0]  candidate_frag_last;
  logic [15:0] candidate_payload_ref;
  logic        candidate_take;
  logic        hold_empty;

  logic        taint_valid;
  logic [2:0]  taint_bank;
  logic        taint_take;

  logic        place_write;
  place_t      place_write_data;
  logic        place_full;
  logic        inflight_empty;
  logic [1:0]  drop_events;

  logic        rsp_valid_in;
  response_t   rsp_data_in;
  logic        rel_valid_in;
  release_t    rel_data_in;
  logic        seq_check_en;
  logic        stat_clear;

  // Synchronise each domain's reset
  rmu_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n)
  );

  rmu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // Core reset on rx_clk, only to hold desc_ready and desc_credit low
  rmu_reset_sync u_core_reset_rx (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_rx_n)
  );

  // Flush both crossing FIFOs together
  rmu_rail_crossing u_crossing (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_sync_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .drained       (drained),
    .flush_hold    (flush_hold_in),
    .rx_block      (rx_block),
    .rx_clear      (rx_clear),
    .core_run      (crossing_run),
    .core_clear    (crossing_clear),
    .core_flush    (crossing_flush)
  );

  // Descriptor input, credits and crossing
  rmu_rail_desc_input u_desc_input (
    .rx_clk        (rx_clk),
    .rx_block      (rx_block),
    .core_rst_rx_n (core_rst_rx_n),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .read_count    (fifo_read_count),
    .write_valid   (fifo_write_valid),
    .write_data    (fifo_write_data),
    .desc_credit   (desc_credit),
    .desc_ready    (desc_ready)
  );

  rmu_rail_desc_fifo u_desc_fifo (
    .rx_clk         (rx_clk),
    .rx_clear       (rx_clear),
    .write_valid    (fifo_write_valid),
    .write_data     (fifo_write_data),
    .read_count     (fifo_read_count),
    .core_clk       (core_clk),
    .core_gated_clk (core_gated_clk),
    .core_clear     (crossing_clear),
    .not_empty      (fifo_not_empty),
    .head_data      (fifo_head),
    .pop            (fifo_pop)
  );

  // Register the north-edge inputs; the settings stay on the ungated clock
  always_ff @(posedge core_gated_clk) begin
    if (!core_rst_sync_n) begin
      rsp_valid_in <= 1'b0;
      rel_valid_in <= 1'b0;
    end else begin
      rsp_valid_in <= rsp_valid;
      rel_valid_in <= rel_valid;
    end
  end

  // Load the input buses every cycle: an enable from the valid pins would become a clock gate
  // whose enable arrives with the 150 ps port budget, too late for its setup.
  always_ff @(posedge core_gated_clk) begin
    rsp_data_in <= rsp_data;
    rel_data_in <= rel_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      seq_check_en <= 1'b1;
      stat_clear <= 1'b0;
      flush_hold_in <= 1'b0;
    end else begin
      seq_check_en <= cfg_seq_check_en;
      stat_clear <= cfg_stat_clear;
      flush_hold_in <= flush_hold;
    end
  end

  // Core side
  rmu_rail_drain u_drain (
    .clk            (core_gated_clk),
    .rst_n          (core_rst_sync_n),
    .flush          (crossing_flush),
    .inflight_empty (inflight_empty),
    .hold_empty     (hold_empty),
    .draining       (draining),
    .drained        (drained),
    .taint_valid    (taint_valid),
    .taint_bank     (taint_bank),
    .taint_take     (taint_take)
  );

  rmu_rail_desc_check u_desc_check (
    .clk              (core_gated_clk),
    .rst_n            (core_rst_sync_n),
    .accept           (crossing_run),
    .draining         (draining),
    .seq_check_en     (seq_check_en),
    .fifo_not_empty   (fifo_not_empty),
    .fifo_data        (fifo_head),
    .pop              (fifo_pop),
    .take             (desc_take),
    .desc_valid       (desc_stage_valid),
    .desc_lookup      (desc_stage_lookup),
    .desc_payload_ref (desc_stage_payload_ref),
    .desc_event       (desc_event),
    .seq_error_event  (seq_error_event)
  );

  rmu_rail_hold #(
    .DEPTH (HOLD_DEPTH)
  ) u_hold (
    .clk                   (core_gated_clk),
    .rst_n                 (core_rst_sync_n),
    .draining              (draining),
    .held_valid            (held_valid),
    .held_bank             (held_bank),
    .held_row              (held_row),
    .held_frag_idx         (held_frag_idx),
    .held_frag_last        (held_frag_last),
    .held_payload_ref      (held_payload_ref),
    .held_replay           (held_replay),
    .held_drop             (held_drop),
    .release_valid         (rel_valid_in),
    .release_data          (rel_data_in),
    .candidate_valid       (candidate_valid),
    .candidate_drop        (candidate_drop),
    .candidate_bank        (candidate_bank),
    .candidate_row         (candidate_row),
    .candidate_frag_idx    (candidate_frag_idx),
    .candidate_frag_last   (candidate_frag_last),
    .candidate_payload_ref (candidate_payload_ref),
    .candidate_take        (candidate_take),
    .empty                 (hold_empty)
  );

  rmu_rail_lookup u_lookup (
    .clk                   (core_gated_clk),
    .rst_n                 (core_rst_sync_n),
    .draining              (draining),
    .desc_valid            (desc_stage_valid),
    .desc_lookup           (desc_stage_lookup),
    .desc_payload_ref      (desc_stage_payload_ref),
    .desc_take             (desc_take),
    .candidate_valid       (candidate_valid),
    .candidate_drop        (candidate_drop),
    .candidate_bank        (candidate_bank),
    .candidate_row         (candidate_row),
    .candidate_frag_idx    (candidate_frag_idx),
    .candidate_frag_last   (candidate_frag_last),
    .candidate_payload_ref (candidate_payload_ref),
    .candidate_take        (candidate_take),
    .taint_valid           (taint_valid),
    .taint_bank            (taint_bank),
    .taint_take            (taint_take),
    .rsp_valid             (rsp_valid_in),
    .rsp_data              (rsp_data_in),
    .held_valid            (held_valid),
    .held_bank             (held_bank),
    .held_row              (held_row),
    .held_frag_idx         (held_frag_idx),
    .held_frag_last        (held_frag_last),
    .held_payload_ref      (held_payload_ref),
    .held_replay           (held_replay),
    .held_drop             (held_drop),
    .place_full            (place_full),
    .place_write           (place_write),
    .place_data            (place_write_data),
    .lkp_valid             (lkp_valid),
    .lkp_data              (lkp_data),
    .inflight_empty        (inflight_empty),
    .drop_events           (drop_events)
  );

  // Placement crossing back to rx_clk
  rmu_rail_place_fifo u_place_fifo (
    .core_clk     (core_gated_clk),
    .core_clear   (crossing_clear),
    .write_valid  (place_write),
    .write_data   (place_write_data),
    .full         (place_full),
    .rx_clk       (rx_clk),
    .rx_block     (rx_block),
    .rx_clear     (rx_clear),
    .place_valid  (place_valid),
    .place_data   (place_data)
  );

  rmu_rail_counters u_counters (
    .clk              (core_gated_clk),
    .rst_n            (core_rst_sync_n),
    .clear            (stat_clear),
    .desc_event       (desc_event),
    .seq_error_event  (seq_error_event),
    .drop_events      (drop_events),
    .stat_descriptors (stat_descriptors),
    .stat_seq_errors  (stat_seq_errors),
    .stat_drops       (stat_drops)
  );

  // Partition clock gate next to the core_clk pin
  rmu_rail_gate u_gate (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .crossing_run   (crossing_run),
    .draining       (draining),
    .fifo_not_empty (fifo_not_empty),
    .desc_valid     (desc_stage_valid),
    .inflight_empty (inflight_empty),
    .hold_empty     (hold_empty),
    .rsp_valid      (rsp_valid_in),
    .rel_valid      (rel_valid_in),
    .stat_clear     (stat_clear),
    .gated_clk      (core_gated_clk)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
