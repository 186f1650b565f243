// Match unit
module rmu_match
  import rmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         mreq_valid,
  input  match_req_t   mreq_data,
  output logic         mreq_ready,

  output logic         mrsp_valid,
  output match_rsp_t   mrsp_data,

  input  logic         post_valid,
  input  logic [127:0] post_data,
  output logic         post_ready,

  output logic         full_valid,
  output logic [9:0]   full_recv_id,
  input  logic         full_ready,

  input  logic         epoch_req,
  input  logic         epoch_write,
  input  logic [7:0]   epoch_peer,
  input  logic [15:0]  epoch_wdata,
  output logic         epoch_ack,
  output logic [15:0]  epoch_rdata,

  input  logic         stat_clear,
  output logic [31:0]  stat_matches,
  output logic [31:0]  stat_no_matches,
  output logic [31:0]  stat_deferrals,
  output logic [31:0]  stat_posts,
  output logic [31:0]  stat_full_sets,
  output logic         init_done,
  output logic         gate_open
);

  localparam int WAYS = MATCH_WAYS;
  localparam int SETS = MATCH_SETS;

  typedef enum logic [1:0] {
    OP_SEARCH      = 2'd0,
    OP_EPOCH_READ  = 2'd1,
    OP_EPOCH_WRITE = 2'd2
  } op_e;

  typedef struct packed {
    logic [7:0]  set;
    logic [9:0]  recv_id;
    logic [7:0]  peer;
    logic [31:0] tag;
  } post_entry_t;

  typedef struct packed {
    logic [2:0]  spare;
    logic [10:0] stamp;
    logic [9:0]  recv_id;
    logic [7:0]  peer;
    logic [31:0] tag;
  } way_entry_t;

  logic gated_clk;

  // Match clock gate
  rmu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_open),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input buffers on the ungated clock

  post_t       post_in;
  post_entry_t post_in_entry;
  logic        request_valid;
  match_req_t  request;
  logic [7:0]  request_set;
  logic        take_request;
  logic        post_head_valid;
  post_entry_t post_head;
  logic        take_post;

  assign post_in = post_t'(post_data);
  assign post_in_entry.set = tag_set(post_in.tag);
  assign post_in_entry.recv_id = post_in.recv_id;
  assign post_in_entry.peer = post_in.peer;
  assign post_in_entry.tag = post_in.tag;

  rmu_match_buffer #(
    .WIDTH ($bits(match_req_t) + 8)
  ) u_request_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .allow     (init_done),
    .in_valid  (mreq_valid),
    .in_data   ({tag_set(mreq_data.tag), mreq_data}),
    .in_ready  (mreq_ready),
    .out_valid (request_valid),
    .out_data  ({request_set, request}),
    .out_take  (take_request)
  );

  rmu_match_buffer #(
    .WIDTH ($bits(post_entry_t))
  ) u_post_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .allow     (init_done),
    .in_valid  (post_valid),
    .in_data   (post_in_entry),
    .in_ready  (post_ready),
    .out_valid (post_head_valid),
    .out_data  (post_head),
    .out_take  (take_post)
  );

  // Wait list and relaunch register

  logic       wait_full;
  logic       wait_occupied;
  logic       wait_ready_valid;
  match_req_t wait_ready;
  logic       park;
  logic       epoch_changed;
  logic       relaunch_valid;
  match_req_t relaunch;
  logic [7:0] relaunch_set;
  logic       load_relaunch;
  logic       take_relaunch;
  match_req_t decide_req;
  logic [15:0] decide_update;
  logic        epoch_ack_set;

  assign load_relaunch = wait_ready_valid && !relaunch_valid;

  rmu_match_wait u_wait (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .insert_valid (park),
    .insert_data  (decide_req),
    .full         (wait_full),
    .occupied     (wait_occupied),
    .wake_valid   (epoch_changed),
    .wake_peer    (decide_req.peer),
    .wake_seq     (decide_update),
    .ready_valid  (wait_ready_valid),
    .ready_data   (wait_ready),
    .take         (load_relaunch)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      relaunch_valid <= 1'b0;
    end else begin
      relaunch_valid <= load_relaunch || (relaunch_valid && !take_relaunch);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_relaunch) begin
      relaunch <= wait_ready;
      relaunch_set <= tag_set(wait_ready.tag);
    end
  end

  // Issue stage: choose one operation and drive the memories

  logic        header_avail;
  match_req_t  header;
  logic [7:0]  header_set;
  logic        post_avail;
  logic        epoch_avail;
  logic        epoch_busy;
  logic        epoch_waited;
  logic        post_turn;
  logic        issue_epoch;
  logic        issue_header;
  logic        issue_post;
  logic [7:0]  issue_set;
  logic [7:0]  issue_peer;
  logic [SETS-1:0][WAYS-1:0] way_valid;
  logic [3:0]  set_valid;
  logic [3:0]  set_free;
  logic [3:0]  post_way;
  logic        post_store;
  logic        post_reject;
  logic [10:0] post_stamp;
  way_entry_t  post_word;

  assign header_avail = relaunch_valid || request_valid;
  assign header = relaunch_valid ? relaunch : request;
  assign header_set = relaunch_valid ? relaunch_set : request_set;
  assign post_avail = post_head_valid && !full_valid;
  assign epoch_avail = epoch_req && !epoch_ack && !epoch_busy;

  // Let an epoch access wait one cycle at most, behind a header or post of the same cycle
  assign issue_epoch = init_done && epoch_avail && (epoch_waited || (!header_avail && !post_avail));
  assign issue_header = init_done && header_avail && !issue_epoch && (!post_avail || !post_turn);
  assign issue_post = init_done && post_avail && !issue_epoch && !issue_header;

  assign take_relaunch = issue_header && relaunch_valid;
  assign take_request = issue_header && !relaunch_valid;
  assign take_post = issue_post;

  assign issue_set = issue_post ? post_head.set : header_set;
  assign issue_peer = issue_epoch ? epoch_peer : header.peer;

  // Find a free way for a post
  assign set_valid = way_valid[issue_set];
  assign set_free = ~set_valid;
  assign post_way = set_free & (~set_free + 1'b1);
  assign post_store = issue_post && (set_free != 4'd0);
  assign post_reject = issue_post && (set_free == 4'd0);

  assign post_word.spare = 3'd0;
  assign post_word.stamp = post_stamp;
  assign post_word.recv_id = post_head.recv_id;
  assign post_word.peer = post_head.peer;
  assign post_word.tag = post_head.tag;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      epoch_busy <= 1'b0;
      epoch_waited <= 1'b0;
      post_turn <= 1'b0;
      post_stamp <= '0;
    end else begin
      epoch_waited <= init_done && epoch_avail && !issue_epoch;
      if (issue_header) begin
        post_turn <= 1'b1;
      end else if (issue_post) begin
        post_turn <= 1'b0;
      end
      if (post_store) begin
        post_stamp <= post_stamp + 1'b1;
      end
      if (issue_epoch) begin
        epoch_busy <= 1'b1;
      end else if (epoch_ack_set) begin
        epoch_busy <= 1'b0;
      end
    end
  end

  // Posted-receive ways
  logic [63:0] way_read [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rmu_ram_256x64 u_ram (
      .clk        (gated_clk),
      .enable     (issue_header || (post_store && post_way[w])),
      .write      (post_store),
      .address    (issue_set),
      .write_data (post_word),
      .read_data  (way_read[w])
    );
  end

  // Epoch counters, four peers a row
  logic        sweeping;
  logic [5:0]  sweep_row;
  logic [63:0] epoch_read;
  logic        epoch_write_enable;
  logic [5:0]  epoch_write_row;
  logic [63:0] epoch_write_data;
  logic [63:0] epoch_write_mask;

  rmu_regfile_64x64 u_epoch (
    .clk           (gated_clk),
    .read_enable   (issue_epoch || (issue_header && header.ordered)),
    .read_address  (issue_peer[7:2]),
    .read_data     (epoch_read),
    .write_enable  (epoch_write_enable),
    .write_address (epoch_write_row),
    .write_data    (epoch_write_data),
    .write_mask    (epoch_write_mask)
  );

  // Read stage registers

  logic        read_valid;
  op_e         read_op;
  match_req_t  read_req;
  logic [7:0]  read_set;
  logic [15:0] read_update;
  logic [3:0]  read_live;
  logic        read_near;
  logic        read_far;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_header || issue_epoch;
    end
  end

  // Flag peers shared with the two older operations, for epoch forwarding
  always_ff @(posedge gated_clk) begin
    if (issue_header || issue_epoch) begin
      read_op <= !issue_epoch ? OP_SEARCH : (epoch_write ? OP_EPOCH_WRITE : OP_EPOCH_READ);
      read_req.bank <= header.bank;
      read_req.row <= header.row;
      read_req.ordered <= header.ordered;
      read_req.peer <= issue_peer;
      read_req.msg_seq <= header.msg_seq;
      read_req.tag <= header.tag;
      read_set <= header_set;
      read_update <= issue_epoch ? epoch_wdata : (header.msg_seq + 1'b1);
      read_live <= set_valid;
      read_near <= (issue_peer == read_req.peer);
      read_far <= (issue_peer == decide_req.peer);
    end
  end

  // Read stage: four-way compare and epoch check

  way_entry_t  way_word [WAYS];
  logic [3:0]  read_hit;
  logic [5:0]  read_older;
  logic [15:0] epoch_lane;
  logic [15:0] epoch_now;
  logic [15:0] epoch_diff;
  logic        decide_valid;
  op_e         decide_op;
  logic        epoch_changed_last;
  logic [15:0] epoch_update_last;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_word[w] = way_entry_t'(way_read[w]);
      read_hit[w] = read_live[w] && (way_word[w].tag == read_req.tag) && (way_word[w].peer == read_req.peer);
    end
  end

  // Order stamps pairwise: bit set when the lower way was posted first
  function automatic logic posted_before(input logic [10:0] first, input logic [10:0] second);
    return (second - first) < 11'd1024;
  endfunction

  assign read_older[0] = posted_before(way_word[0].stamp, way_word[1].stamp);
  assign read_older[1] = posted_before(way_word[0].stamp, way_word[2].stamp);
  assign read_older[2] = posted_before(way_word[0].stamp, way_word[3].stamp);
  assign read_older[3] = posted_before(way_word[1].stamp, way_word[2].stamp);
  assign read_older[4] = posted_before(way_word[1].stamp, way_word[3].stamp);
  assign read_older[5] = posted_before(way_word[2].stamp, way_word[3].stamp);

  // Take the epoch from the increment in flight, else from the one landing now, else the row
  assign epoch_lane = epoch_read[16 * read_req.peer[1:0] +: 16];

  always_comb begin
    if (read_near && epoch_changed) begin
      epoch_now = decide_update;
    end else if (read_far && epoch_changed_last) begin
      epoch_now = epoch_update_last;
    end else begin
      epoch_now = epoch_lane;
    end
  end

  assign epoch_diff = read_req.msg_seq - epoch_now;

  // Decide stage registers

  logic [7:0]  decide_set;
  logic [3:0]  decide_hit;
  logic [5:0]  decide_older;
  logic [WAYS-1:0][9:0] decide_recv_id;
  logic        decide_equal;
  logic        decide_behind;
  logic [15:0] decide_epoch;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= read_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      decide_op <= read_op;
      decide_req <= read_req;
      decide_set <= read_set;
      decide_update <= read_update;
      decide_hit <= read_hit;
      decide_older <= read_older;
      for (int w = 0; w < WAYS; w++) begin
        decide_recv_id[w] <= way_word[w].recv_id;
      end
      decide_equal <= (epoch_diff == 16'd0);
      decide_behind <= epoch_diff[15];
      decide_epoch <= epoch_now;
    end
  end

  // Decide stage: pick the oldest hit and act on the epoch

  logic        clear_valid [2];
  logic [7:0]  clear_set [2];
  logic [3:0]  clear_way [2];
  logic [3:0]  cleared;
  logic [3:0]  hit;
  logic [3:0][3:0] precedes;
  logic [3:0]  oldest;
  logic [3:0]  lowest;
  logic [3:0]  win;
  logic [9:0]  win_recv_id;
  logic        searching;
  logic        ordered_search;
  logic        stale;
  logic        early;
  logic        search;
  logic        matched;
  logic        deferred;

  // Drop ways that the last two matches cleared after this search read its valid bits
  always_comb begin
    cleared = 4'd0;
    for (int k = 0; k < 2; k++) begin
      if (clear_valid[k] && (clear_set[k] == decide_set)) begin
        cleared = cleared | clear_way[k];
      end
    end
  end

  assign hit = decide_hit & ~cleared;

  always_comb begin
    precedes = '0;
    precedes[0][1] = decide_older[0];
    precedes[0][2] = decide_older[1];
    precedes[0][3] = decide_older[2];
    precedes[1][2] = decide_older[3];
    precedes[1][3] = decide_older[4];
    precedes[2][3] = decide_older[5];
    precedes[1][0] = !decide_older[0];
    precedes[2][0] = !decide_older[1];
    precedes[3][0] = !decide_older[2];
    precedes[2][1] = !decide_older[3];
    precedes[3][1] = !decide_older[4];
    precedes[3][2] = !decide_older[5];
  end

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      oldest[i] = hit[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] && (!hit[j] || precedes[i][j]);
        end
      end
    end
  end

  // Fall back to the lowest hit if stamps that wrapped leave no single oldest
  assign lowest = hit & (~hit + 1'b1);
  assign win = (oldest != 4'd0) ? oldest : lowest;

  always_comb begin
    win_recv_id = '0;
    for (int w = 0; w < WAYS; w++) begin
      win_recv_id = win_recv_id | (win[w] ? decide_recv_id[w] : '0);
    end
  end

  assign searching = decide_valid && (decide_op == OP_SEARCH);
  assign ordered_search = searching && decide_req.ordered;
  assign stale = ordered_search && decide_behind;
  assign early = ordered_search && !decide_equal && !decide_behind;
  assign search = searching && (!decide_req.ordered || decide_equal);
  assign matched = search && (hit != 4'd0);
  assign park = early && !wait_full;
  assign deferred = early && wait_full;
  assign epoch_changed = (ordered_search && decide_equal) || (decide_valid && (decide_op == OP_EPOCH_WRITE));
  assign epoch_ack_set = decide_valid && (decide_op != OP_SEARCH);

  // Result to the banks
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mrsp_valid <= 1'b0;
    end else begin
      mrsp_valid <= stale || search || deferred;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stale || search || deferred) begin
      mrsp_data.bank <= decide_req.bank;
      mrsp_data.row <= decide_req.row;
      mrsp_data.recv_id <= matched ? win_recv_id : 10'd0;
      if (stale) begin
        mrsp_data.result <= MR_STALE;
      end else if (deferred) begin
        mrsp_data.result <= MR_DEFERRED;
      end else if (matched) begin
        mrsp_data.result <= MR_MATCHED;
      end else begin
        mrsp_data.result <= MR_NO_MATCH;
      end
    end
  end

  // Keep the last two clears and the last epoch write for the younger operations
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clear_valid[0] <= 1'b0;
      clear_valid[1] <= 1'b0;
      epoch_changed_last <= 1'b0;
    end else begin
      clear_valid[0] <= matched;
      clear_valid[1] <= clear_valid[0];
      epoch_changed_last <= epoch_changed;
    end
  end

  always_ff @(posedge gated_clk) begin
    clear_set[0] <= decide_set;
    clear_way[0] <= win;
    clear_set[1] <= clear_set[0];
    clear_way[1] <= clear_way[0];
    epoch_update_last <= decide_update;
  end

  // Way valid bits: set by a post at issue, cleared by a match at decide
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      way_valid <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (post_store && (post_head.set == s[7:0]) && post_way[w]) begin
            way_valid[s][w] <= 1'b1;
          end else if (matched && (decide_set == s[7:0]) && win[w]) begin
            way_valid[s][w] <= 1'b0;
          end
        end
      end
    end
  end

  // Epoch writes: clearing sweep after reset, then increments and configuration writes
  assign sweeping = rst_n && !init_done;
  assign epoch_write_enable = sweeping || epoch_changed;
  assign epoch_write_row = sweeping ? sweep_row : decide_req.peer[7:2];
  assign epoch_write_data = sweeping ? 64'd0 : {4{decide_update}};
  assign epoch_write_mask = sweeping ? {64{1'b1}} : ({48'd0, 16'hffff} << (16 * decide_req.peer[1:0]));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sweep_row <= 6'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_row <= sweep_row + 1'b1;
      init_done <= (sweep_row == 6'd63);
    end
  end

  // Epoch access handshake
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      epoch_ack <= 1'b0;
    end else if (epoch_ack_set) begin
      epoch_ack <= 1'b1;
    end else if (!epoch_req) begin
      epoch_ack <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (epoch_ack_set) begin
      epoch_rdata <= (decide_op == OP_EPOCH_WRITE) ? decide_update : decide_epoch;
    end
  end

  // Post_full records
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
    end else if (post_reject) begin
      full_valid <= 1'b1;
    end else if (full_ready) begin
      full_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (post_reject) begin
      full_recv_id <= post_head.recv_id;
    end
  end

  // Counters
  always_ff @(posedge gated_clk) begin
    if (!rst_n || stat_clear) begin
      stat_matches <= '0;
      stat_no_matches <= '0;
      stat_deferrals <= '0;
      stat_posts <= '0;
      stat_full_sets <= '0;
    end else begin
      stat_matches <= stat_matches + {31'd0, matched};
      stat_no_matches <= stat_no_matches + {31'd0, search && !matched};
      stat_deferrals <= stat_deferrals + {31'd0, deferred};
      stat_posts <= stat_posts + {31'd0, post_store};
      stat_full_sets <= stat_full_sets + {31'd0, post_reject};
    end
  end

  // Gate enable, one cycle after the state that needs the clock
  always_ff @(posedge clk) begin
    gate_open <= !rst_n || !init_done || mreq_valid || post_valid || request_valid || post_head_valid
              || relaunch_valid || wait_occupied || read_valid || decide_valid || full_valid
              || epoch_req || epoch_ack || stat_clear;
  end

endmodule
