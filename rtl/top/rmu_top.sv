// Calaisa-RMU top level
module rmu_top
 import rmu_pkg::*;
(
  input  logic         rail0_desc_valid,
  input  logic [127:0] rail0_desc_data,
  output logic         rail0_desc_credit,
  output logic         rail0_desc_ready,
  output logic         rail0_place_valid,
  output logic [31:0]  rail0_place_data,
  input  logic         rail0_rx_clk,
  input  logic         rail0_rx_rst_n,
  input  logic         rail1_desc_valid,
  input  logic [127:0] rail1_desc_data,
  output logic         rail1_desc_credit,
  output logic         rail1_desc_ready,
  output logic         rail1_place_valid,
  output logic [31:0]  rail1_place_data,
  input  logic         rail1_rx_clk,
  input  logic         rail1_rx_rst_n,
  input  logic         rail2_desc_valid,
  input  logic [127:0] rail2_desc_data,
  output logic         rail2_desc_credit,
  output logic         rail2_desc_ready,
  output logic         rail2_place_valid,
  output logic [31:0]  rail2_place_data,
  input  logic         rail2_rx_clk,
  input  logic         rail2_rx_rst_n,
  input  logic         rail3_desc_valid,
  input  logic [127:0] rail3_desc_data,
  output logic         rail3_desc_credit,
  output logic         rail3_desc_ready,
  output logic         rail3_place_valid,
  output logic [31:0]  rail3_place_data,
  input  logic         rail3_rx_clk,
  input  logic         rail3_rx_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rail4_desc_valid,
  input  logic [127:0] rail4_desc_data,
  output logic         rail4_desc_credit,
  output logic         rail4_desc_ready,
  output logic         rail4_place_valid,
  output logic [31:0]  rail4_place_data,
  input  logic         rail4_rx_clk,
  input  logic         rail4_rx_rst_n,
  input  logic         rail5_desc_valid,
  input  logic [127:0] rail5_desc_data,
  output logic         rail5_desc_credit,
  output logic         rail5_desc_ready,
  output logic         rail5_place_valid,
  output logic [31:0]  rail5_place_data,
  input  logic         rail5_rx_clk,
  input  logic         rail5_rx_rst_n,
  input  logic         rail6_desc_valid,
  input  logic [127:0] rail6_desc_data,
  output logic         rail6_desc_credit,
  output logic         rail6_desc_ready,
  output logic         rail6_place_valid,
  output logic [31:0]  rail6_place_data,
  input  logic         rail6_rx_clk,
  input  logic         rail6_rx_rst_n,
  input  logic         rail7_desc_valid,
  input  logic [127:0] rail7_desc_data,
  output logic         rail7_desc_credit,
  output logic         rail7_desc_ready,
  output logic         rail7_place_valid,
  output logic [31:0]  rail7_place_data,
  input  logic         rail7_rx_clk,
  input  logic         rail7_rx_rst_n,
  input  logic         post_valid,
  input  logic [127:0] post_data,
  output logic         post_ready,
  output logic         cmpl_valid,
  output logic [127:0] cmpl_data,
  input  logic         cmpl_ready,
  input  logic [11:0]  axi_awaddr,
  input  logic [2:0]   axi_awprot,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic [2:0]   axi_arprot,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // Clock roots, switched to the scan clock in test mode
  logic                              core_clock;
  logic                              cfg_clock;
  logic [NUM_RAILS-1:0]              rx_clock;
  logic [NUM_RAILS-1:0]              rx_clk_pin;

  assign rx_clk_pin = {rail7_rx_clk, rail6_rx_clk, rail5_rx_clk, rail4_rx_clk,
                       rail3_rx_clk, rail2_rx_clk, rail1_rx_clk, rail0_rx_clk};

  rmu_clock_mux u_rx0_clock_mux (
    .clk_func  (rx_clk_pin[0]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[0])
  );

  rmu_clock_mux u_rx1_clock_mux (
    .clk_func  (rx_clk_pin[1]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[1])
  );

  rmu_clock_mux u_rx2_clock_mux (
    .clk_func  (rx_clk_pin[2]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[2])
  );

  rmu_clock_mux u_rx3_clock_mux (
    .clk_func  (rx_clk_pin[3]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[3])
  );

  rmu_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  rmu_clock_mux u_rx4_clock_mux (
    .clk_func  (rx_clk_pin[4]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[4])
  );

  rmu_clock_mux u_rx5_clock_mux (
    .clk_func  (rx_clk_pin[5]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[5])
  );

  rmu_clock_mux u_rx6_clock_mux (
    .clk_func  (rx_clk_pin[6]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[6])
  );

  rmu_clock_mux u_rx7_clock_mux (
    .clk_func  (rx_clk_pin[7]),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clock[7])
  );

  rmu_clock_mux u_cfg_clock_mux (
    .clk_func  (cfg_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  // Reset synchronisers; each rail synchronises its own resets
  logic core_rst_sync_n;
  logic cfg_rst_sync_n;

  rmu_reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rmu_reset_sync u_cfg_reset (
    .clk       (cfg_clock),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // Rail lanes, responses, releases and rail settings
  logic [NUM_RAILS-1:0]              lane_valid;
  lookup_t [NUM_RAILS-1:0]           lane_data;
  logic [NUM_RAILS-1:0]              rsp_valid;
  response_t [NUM_RAILS-1:0]         rsp_data;
  logic                              rel_valid;
  release_t                          rel_data;
  logic [NUM_RAILS-1:0]              seq_check_en;
  logic                              stat_clear;
  logic                              flush_hold;
  logic [NUM_RAILS-1:0][31:0]        rail_descriptors;
  logic [NUM_RAILS-1:0][15:0]        rail_seq_errors;
  logic [NUM_RAILS-1:0][15:0]        rail_drops;

  rmu_rail u_rail0 (
    .rx_clk           (rx_clock[0]),
    .rx_rst_n         (rail0_rx_rst_n),
    .desc_valid       (rail0_desc_valid),
    .desc_data        (rail0_desc_data),
    .desc_credit      (rail0_desc_credit),
    .desc_ready       (rail0_desc_ready),
    .place_valid      (rail0_place_valid),
    .place_data       (rail0_place_data),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1:0]),
    .scan_out         (scan_out[1:0]),
    .lkp_valid        (lane_valid[0]),
    .lkp_data         (lane_data[0]),
    .rsp_valid        (rsp_valid[0]),
    .rsp_data         (rsp_data[0]),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .cfg_seq_check_en (seq_check_en[0]),
    .cfg_stat_clear   (stat_clear),
    .flush_hold       (flush_hold),
    .stat_descriptors (rail_descriptors[0]),
    .stat_seq_errors  (rail_seq_errors[0]),
    .stat_drops       (rail_drops[0])
  );

  rmu_rail u_rail1 (
    .rx_clk           (rx_clock[1]),
    .rx_rst_n         (rail1_rx_rst_n),
    .desc_valid       (rail1_desc_valid),
    .desc_data        (rail1_desc_data),
    .desc_credit      (rail1_desc_credit),
    .desc_ready       (rail1_desc_ready),
    .place_valid      (rail1_place_valid),
    .place_data       (rail1_place_data),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .lkp_valid        (lane_valid[1]),
    .lkp_data         (lane_data[1]),
    .rsp_valid        (rsp_valid[1]),
    .rsp_data         (rsp_data[1]),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .cfg_seq_check_en (seq_check_en[1]),
    .cfg_stat_clear   (stat_clear),
    .flush_hold       (flush_hold),
    .stat_descriptors (rail_descriptors[1]),
    .stat_seq_errors  (rail_seq_errors[1]),
    .stat_drops       (rail_drops[1])
  );

  rmu_rail u_rail2 (
    .rx_clk           (rx_clock[2]),
    .rx_rst_n         (rail2_rx_rst_n),
    .desc_valid       (rail2_desc_valid),
    .desc_data        (rail2_desc_data),
    .desc_credit      (rail2_desc_credit),
    .desc_ready       (rail2_desc_ready),
    .place_valid      (rail2_place_valid),
    .place_data       (rail2_place_data),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .lkp_valid        (lane_valid[2]),
    .lkp_data         (lane_data[2]),
    .rsp_valid        (rsp_valid[2]),
    .rsp_data         (rsp_data[2]),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .cfg_seq_check_en (seq_check_en[2]),
    .cfg_stat_clear   (stat_clear),
    .flush_hold       (flush_hold),
    .stat_descriptors (rail_descriptors[2]),
    .stat_seq_errors  (rail_seq_errors[2]),
    .stat_drops       (rail_drops[2])
  );

  rmu_rail u_rail3 (
    .rx_clk           (rx_clock[3]),
    .rx_rst_n         (rail3_rx_rst_n),
    .desc_valid       (rail3_desc_valid),
    .desc_data        (rail3_desc_data),
    .desc_credit      (rail3_desc_credit),
    .desc_ready       (rail3_desc_ready),
    .place_valid      (rail3_place_valid),
    .place_data       (rail3_place_data),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .lkp_valid        (lane_valid[3]),
    .lkp_data         (lane_data[3]),
    .rsp_valid        (rsp_valid[3]),
    .rsp_data         (rsp_data[3]),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .cfg_seq_check_en (seq_check_en[3]),
    .cfg_stat_clear   (stat_clear),
    .flush_hold       (flush_hold),
    .stat_descriptors (rail_descriptors[3]),
    .stat_seq_errors  (rail_seq_errors[3]),
    .stat_drops       (rail_drops[3])
  );

  rmu_rail u_rail4 (
    .rx_clk           (rx_clock[4]),
    .rx_rst_n         (rail4_rx_rst_n),
    .desc_valid       (rail4_desc_valid),
    .desc_data        (rail4_desc_data),
    .desc_credit      (rail4_desc_credit),
    .desc_ready       (rail4_desc_ready),
    .place_valid      (rail4_place_valid),
    .place_data       (rail4_place_data),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .lkp_valid        (lane_valid[4]),
    .lkp_data         (lane_data[4]),
    .rsp_valid        (rsp_valid[4]),
    .rsp_data         (rsp_data[4]),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .cfg_seq_check_en (seq_check_en[4]),
    .cfg_stat_clear   (stat_clear),
    .flush_hold       (flush_hold),
    .stat_descriptors (rail_descriptors[4]),
    .stat_seq_errors  (rail_seq_errors[4]),
    .stat_drops       (rail_drops[4])
  );

  rmu_rail u_rail5 (
    .rx_clk           (rx_clock[5]),
    .rx_rst_n         (rail5_rx_rst_n),
    .desc_valid       (rail5_desc_valid),
    .desc_data        (rail5_desc_data),
    .desc_credit      (rail5_desc_credit),
    .desc_ready       (rail5_desc_ready),
    .place_valid      (rail5_place_valid),
    .place_data       (rail5_place_data),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:10]),
    .scan_out         (scan_out[11:10]),
    .lkp_valid        (lane_valid[5]),
    .lkp_data         (lane_data[5]),
    .rsp_valid        (rsp_valid[5]),
    .rsp_data         (rsp_data[5]),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .cfg_seq_check_en (seq_check_en[5]),
    .cfg_stat_clear   (stat_clear),
    .flush_hold       (flush_hold),
    .stat_descriptors (rail_descriptors[5]),
    .stat_seq_errors  (rail_seq_errors[5]),
    .stat_drops       (rail_drops[5])
  );

  rmu_rail u_rail6 (
    .rx_clk           (rx_clock[6]),
    .rx_rst_n         (rail6_rx_rst_n),
    .desc_valid       (rail6_desc_valid),
    .desc_data        (rail6_desc_data),
    .desc_credit      (rail6_desc_credit),
    .desc_ready       (rail6_desc_ready),
    .place_valid      (rail6_place_valid),
    .place_data       (rail6_place_data),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[13:12]),
    .scan_out         (scan_out[13:12]),
    .lkp_valid        (lane_valid[6]),
    .lkp_data         (lane_data[6]),
    .rsp_valid        (rsp_valid[6]),
    .rsp_data         (rsp_data[6]),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .cfg_seq_check_en (seq_check_en[6]),
    .cfg_stat_clear   (stat_clear),
    .flush_hold       (flush_hold),
    .stat_descriptors (rail_descriptors[6]),
    .stat_seq_errors  (rail_seq_errors[6]),
    .stat_drops       (rail_drops[6])
  );

  rmu_rail u_rail7 (
    .rx_clk           (rx_clock[7]),
    .rx_rst_n         (rail7_rx_rst_n),
    .desc_valid       (rail7_desc_valid),
    .desc_data        (rail7_desc_data),
    .desc_credit      (rail7_desc_credit),
    .desc_ready       (rail7_desc_ready),
    .place_valid      (rail7_place_valid),
    .place_data       (rail7_place_data),
    .core_clk         (core_clock),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:14]),
    .scan_out         (scan_out[15:14]),
    .lkp_valid        (lane_valid[7]),
    .lkp_data         (lane_data[7]),
    .rsp_valid        (rsp_valid[7]),
    .rsp_data         (rsp_data[7]),
    .rel_valid        (rel_valid),
    .rel_data         (rel_data),
    .cfg_seq_check_en (seq_check_en[7]),
    .cfg_stat_clear   (stat_clear),
    .flush_hold       (flush_hold),
    .stat_descriptors (rail_descriptors[7]),
    .stat_seq_errors  (rail_seq_errors[7]),
    .stat_drops       (rail_drops[7])
  );

  // Crossbar and message banks
  logic                              mreq_valid;
  match_req_t                        mreq_data;
  logic                              mreq_ready;
  logic                              mrsp_valid;
  match_rsp_t                        mrsp_data;
  logic                              merge_valid;
  cmpl_t                             merge_data;
  logic                              merge_ready;
  logic                              abort_valid;
  logic [9:0]                        abort_key;
  logic                              abort_done;
  logic                              abort_refused;
  logic [NUM_BANKS-1:0][31:0]        bank_lookups;
  logic [NUM_BANKS-1:0][31:0]        bank_retries;
  logic [NUM_BANKS-1:0][31:0]        bank_completions;
  logic [NUM_BANKS-1:0][15:0]        bank_protocol_errors;
  logic                              bank_init_done;
  logic                              bank_gate_open;

  rmu_bank_cluster u_bank_cluster (
    .clk                  (core_clock),
    .rst_n                (core_rst_sync_n),
    .scan_en              (scan_en),
    .lane_valid           (lane_valid),
    .lane_data            (lane_data),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .rel_valid            (rel_valid),
    .rel_data             (rel_data),
    .mreq_valid           (mreq_valid),
    .mreq_data            (mreq_data),
    .mreq_ready           (mreq_ready),
    .mrsp_valid           (mrsp_valid),
    .mrsp_data            (mrsp_data),
    .merge_valid          (merge_valid),
    .merge_data           (merge_data),
    .merge_ready          (merge_ready),
    .abort_valid          (abort_valid),
    .abort_key            (abort_key),
    .abort_done           (abort_done),
    .abort_refused        (abort_refused),
    .stat_clear           (stat_clear),
    .stat_lookups         (bank_lookups),
    .stat_retries         (bank_retries),
    .stat_completions     (bank_completions),
    .stat_protocol_errors (bank_protocol_errors),
    .init_done            (bank_init_done),
    .bank_gate_open       (bank_gate_open)
  );

  // Posted receives, epochs and the wait list
  logic                              full_valid;
  logic [9:0]                        full_recv_id;
  logic                              full_ready;
  logic                              epoch_req;
  logic                              epoch_write;
  logic [7:0]                        epoch_peer;
  logic [15:0]                       epoch_wdata;
  logic                              epoch_ack;
  logic [15:0]                       epoch_rdata;
  logic [31:0]                       match_matches;
  logic [31:0]                       match_no_matches;
  logic [31:0]                       match_deferrals;
  logic [31:0]                       match_posts;
  logic [31:0]                       match_full_sets;
  logic                              match_init_done;
  logic                              match_gate_open;
  logic                              match_post_valid;
  logic                              match_post_ready;

  // Hold posts back until the banks' sweep is done as well, since the
  // match unit's own sweep is half as long
  assign match_post_valid = post_valid & bank_init_done;
  assign post_ready = match_post_ready & bank_init_done;

  rmu_match u_match (
    .clk             (core_clock),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .mreq_valid      (mreq_valid),
    .mreq_data       (mreq_data),
    .mreq_ready      (mreq_ready),
    .mrsp_valid      (mrsp_valid),
    .mrsp_data       (mrsp_data),
    .post_valid      (match_post_valid),
    .post_data       (post_data),
    .post_ready      (match_post_ready),
    .full_valid      (full_valid),
    .full_recv_id    (full_recv_id),
    .full_ready      (full_ready),
    .epoch_req       (epoch_req),
    .epoch_write     (epoch_write),
    .epoch_peer      (epoch_peer),
    .epoch_wdata     (epoch_wdata),
    .epoch_ack       (epoch_ack),
    .epoch_rdata     (epoch_rdata),
    .stat_clear      (stat_clear),
    .stat_matches    (match_matches),
    .stat_no_matches (match_no_matches),
    .stat_deferrals  (match_deferrals),
    .stat_posts      (match_posts),
    .stat_full_sets  (match_full_sets),
    .init_done       (match_init_done),
    .gate_open       (match_gate_open)
  );

  // Completion output
  rmu_cmpl u_cmpl (
    .clk               (core_clock),
    .rst_n             (core_rst_sync_n),
    .in_valid          (merge_valid),
    .in_data           (merge_data),
    .in_ready          (merge_ready),
    .post_full_valid   (full_valid),
    .post_full_recv_id (full_recv_id),
    .post_full_ready   (full_ready),
    .cmpl_valid        (cmpl_valid),
    .cmpl_data         (cmpl_data),
    .cmpl_ready        (cmpl_ready),
    .flush_hold        (flush_hold)
  );

  // Counter read chain, west to east along the partition row
  logic [6:0]                        counter_select;
  logic [31:0]                       counter_word;

  rmu_cfg_chain u_cfg_chain (
    .clk                  (core_clock),
    .select               (counter_select),
    .word                 (counter_word),
    .rail_descriptors     (rail_descriptors),
    .rail_seq_errors      (rail_seq_errors),
    .rail_drops           (rail_drops),
    .bank_lookups         (bank_lookups),
    .bank_retries         (bank_retries),
    .bank_completions     (bank_completions),
    .bank_protocol_errors (bank_protocol_errors),
    .match_matches        (match_matches),
    .match_no_matches     (match_no_matches),
    .match_deferrals      (match_deferrals),
    .match_posts          (match_posts),
    .match_full_sets      (match_full_sets)
  );

  // Registers
  rmu_cfg u_cfg (
    .clk                  (cfg_clock),
    .rst_n                (cfg_rst_sync_n),
    .core_clk             (core_clock),
    .axi_awaddr           (axi_awaddr),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_araddr           (axi_araddr),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .seq_check_en         (seq_check_en),
    .stat_clear           (stat_clear),
    .epoch_req            (epoch_req),
    .epoch_write          (epoch_write),
    .epoch_peer           (epoch_peer),
    .epoch_wdata          (epoch_wdata),
    .epoch_ack            (epoch_ack),
    .epoch_rdata          (epoch_rdata),
    .abort_valid          (abort_valid),
    .abort_key            (abort_key),
    .abort_done           (abort_done),
    .abort_refused        (abort_refused),
    .bank_init_done       (bank_init_done),
    .match_init_done      (match_init_done),
    .bank_gate_open       (bank_gate_open),
    .match_gate_open      (match_gate_open),
    .counter_select       (counter_select),
    .counter_word         (counter_word)
  );

  // The top's own scan chains are stitched by the flow
  assign scan_out[17:16] = 2'b00;

endmodule
