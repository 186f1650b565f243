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

  typedef enum logic [1:0] {
    OP_SEARCH      = 2'd0,
    OP_EPOCH_READ  = 2'd1,
    OP_EPOCH_WRITE = 2'd2,
    OP_POST        = 2'd3
  } op_e;

  // Age bit of each pair of ways, set while the lower way holds the older receive
  localparam int PAIRS = 6;
  localparam int LOWER [PAIRS] = '{0, 0, 0, 1, 1, 2};
  localparam int UPPER [PAIRS] = '{1, 2, 3, 2, 3, 3};

  typedef struct packed {
    logic [PAIRS-1:0] age;
    logic [WAYS-1:0]  valid;
  } row_t;

  typedef struct packed {
    logic [7:0]  set;
    logic [9:0]  recv_id;
    logic [7:0]  peer;
    logic [31:0] tag;
  } post_entry_t;

  typedef struct packed {
    logic [13:0] spare;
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

  // Pick stage: choose the next operation and read its set

  logic        header_avail;
  match_req_t  header;
  logic [7:0]  header_set;
  logic        post_avail;
  logic        epoch_avail;
  logic        epoch_busy;
  logic        epoch_waited;
  logic        post_turn;
  logic        prefer_post;
  logic        header_busy;
  logic        post_busy;
  logic        pick_epoch;
  logic        pick_header;
  logic        pick_post;
  logic        pick_any;
  logic [7:0]  pick_set;
  row_t        pick_row;
  logic        sweeping;
  logic [5:0]  sweep_row;
  logic        issue_valid;
  op_e         issue_op;
  logic [7:0]  issue_set;
  logic        issue_search;
  logic        issue_store;
  logic        issue_reject;
  row_t        issue_row;
  logic        read_valid;
  op_e         read_op;
  logic [7:0]  read_set;
  row_t        read_row;
  logic        decide_valid;
  op_e         decide_op;
  logic [7:0]  decide_set;
  row_t        decide_row;
  logic        write_valid;
  logic [7:0]  write_set;
  row_t        write_row;
  row_t        table_row;
  logic [3:0]  header_near;
  logic [3:0]  post_near;
  logic [3:0]  pick_near;

  function automatic logic table_op(input op_e op);
    return (op == OP_SEARCH) || (op == OP_POST);
  endfunction

  // Compare a set with the operations in flight: issue, read and decide stages, then the set write
  function automatic logic [3:0] near(input logic [7:0] set);
    near[3] = issue_valid && table_op(issue_op) && (issue_set == set);
    near[2] = read_valid && table_op(read_op) && (read_set == set);
    near[1] = decide_valid && table_op(decide_op) && (decide_set == set);
    near[0] = write_valid && (write_set == set);
  endfunction

  // A search closes its set until its match is written, since the way that it frees is known only then.
  // A post in flight hands its new valid and age bits to the next operation of the set instead.
  function automatic logic searching_in(input logic [3:1] match);
    return (match[3] && (issue_op == OP_SEARCH)) || (match[2] && (read_op == OP_SEARCH))
        || (match[1] && (decide_op == OP_SEARCH));
  endfunction

  assign header_avail = relaunch_valid || request_valid;
  assign header = relaunch_valid ? relaunch : request;
  assign header_set = relaunch_valid ? relaunch_set : request_set;
  assign header_near = near(header_set);
  assign post_near = near(post_head.set);
  assign header_busy = searching_in(header_near[3:1]);
  assign post_busy = searching_in(post_near[3:1]);
  assign post_avail = post_head_valid && !full_valid && !issue_reject;
  assign epoch_avail = epoch_req && !epoch_ack && !epoch_busy;

  // Let an epoch access wait one cycle at most, behind a header or post of the same cycle
  assign pick_epoch = init_done && epoch_avail && (epoch_waited || (!header_avail && !post_avail));

  // Choose the set to read from the turn alone, to keep the set-busy compares off the read path.
  // A header whose set is closed gives the turn to the post for the next cycle. A post keeps its
  // turn until it is picked, because a header of its set picked in between would close the set again.
  assign prefer_post = post_avail && (post_turn || !header_avail);
  assign pick_header = init_done && header_avail && !prefer_post && !header_busy && !pick_epoch;
  assign pick_post = init_done && prefer_post && !post_busy && !pick_epoch;
  assign pick_any = pick_epoch || pick_header || pick_post;

  assign take_relaunch = pick_header && relaunch_valid;
  assign take_request = pick_header && !relaunch_valid;
  assign take_post = pick_post;

  assign pick_set = prefer_post ? post_head.set : header_set;
  assign pick_near = prefer_post ? post_near : header_near;

  rmu_match_sets u_sets (
    .clk         (gated_clk),
    .sweep       (sweeping),
    .sweep_row   (sweep_row),
    .read_set    (pick_set),
    .read_valid  (table_row.valid),
    .read_age    (table_row.age),
    .write       (write_valid),
    .write_set   (write_set),
    .write_valid (write_row.valid),
    .write_age   (write_row.age)
  );

  // Take the set from the youngest post in flight, else from the pending write, else from the table
  always_comb begin
    if (pick_near[3]) begin
      pick_row = issue_row;
    end else if (pick_near[2]) begin
      pick_row = read_row;
    end else if (pick_near[1]) begin
      pick_row = decide_row;
    end else if (pick_near[0]) begin
      pick_row = write_row;
    end else begin
      pick_row = table_row;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      epoch_busy <= 1'b0;
      epoch_waited <= 1'b0;
      post_turn <= 1'b0;
    end else begin
      epoch_waited <= init_done && epoch_avail && !pick_epoch;
      if (pick_post) begin
        post_turn <= 1'b0;
      end else if (pick_header || (!prefer_post && header_avail && header_busy)) begin
        post_turn <= 1'b1;
      end
      if (pick_epoch) begin
        epoch_busy <= 1'b1;
      end else if (epoch_ack_set) begin
        epoch_busy <= 1'b0;
      end
    end
  end

  // Issue stage registers

  logic [7:0]  issue_peer;
  logic [31:0] issue_tag;
  logic [9:0]  issue_key;
  logic        issue_ordered;
  logic [15:0] issue_seq;
  row_t        issue_snapshot;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pick_any;
    end
  end

  // The key field carries a post's recv_id or a header's bank and row
  always_ff @(posedge gated_clk) begin
    if (pick_any) begin
      issue_op <= pick_post ? OP_POST : (!pick_epoch ? OP_SEARCH : (epoch_write ? OP_EPOCH_WRITE : OP_EPOCH_READ));
      issue_set <= pick_set;
      issue_peer <= pick_epoch ? epoch_peer : (pick_post ? post_head.peer : header.peer);
      issue_tag <= pick_post ? post_head.tag : header.tag;
      issue_key <= pick_post ? post_head.recv_id : {header.bank, header.row};
      issue_ordered <= header.ordered;
      issue_seq <= header.msg_seq;
      issue_snapshot <= pick_row;
    end
  end

  // Issue stage: drive the memories

  logic        issue_epoch;
  logic        issue_post;
  logic [3:0]  issue_free;
  logic [3:0]  issue_way;
  way_entry_t  post_word;

  assign issue_search = issue_valid && (issue_op == OP_SEARCH);
  assign issue_epoch = issue_valid && ((issue_op == OP_EPOCH_READ) || (issue_op == OP_EPOCH_WRITE));
  assign issue_post = issue_valid && (issue_op == OP_POST);

  // Store a post in the lowest free way of its set
  assign issue_free = ~issue_snapshot.valid;
  assign issue_way = issue_free & (~issue_free + 1'b1);
  assign issue_store = issue_post && (issue_free != 4'd0);
  assign issue_reject = issue_post && (issue_free == 4'd0);

  // Make the posted way valid and younger than every other way of its set
  always_comb begin
    issue_row = issue_snapshot;
    if (issue_post) begin
      issue_row.valid = issue_snapshot.valid | issue_way;
      for (int p = 0; p < PAIRS; p++) begin
        issue_row.age[p] = issue_way[UPPER[p]] || (issue_snapshot.age[p] && !issue_way[LOWER[p]]);
      end
    end
  end

  assign post_word.spare = '0;
  assign post_word.recv_id = issue_key;
  assign post_word.peer = issue_peer;
  assign post_word.tag = issue_tag;

  // Posted-receive ways
  logic [63:0] way_read [WAYS];

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rmu_ram_256x64 u_ram (
      .clk        (gated_clk),
      .enable     (issue_search || (issue_store && issue_way[w])),
      .write      (issue_store),
      .address    (issue_set),
      .write_data (post_word),
      .read_data  (way_read[w])
    );
  end

  // Epoch counters, four peers a row
  logic [63:0] epoch_read;
  logic        epoch_write_enable;
  logic [5:0]  epoch_write_row;
  logic [63:0] epoch_write_data;
  logic [63:0] epoch_write_mask;

  rmu_regfile_64x64 u_epoch (
    .clk           (gated_clk),
    .read_enable   (issue_epoch || (issue_search && issue_ordered)),
    .read_address  (issue_peer[7:2]),
    .read_data     (epoch_read),
    .write_enable  (epoch_write_enable),
    .write_address (epoch_write_row),
    .write_data    (epoch_write_data),
    .write_mask    (epoch_write_mask)
  );

  // Read stage registers; a stored post follows the searches down to the set write

  match_req_t  read_req;
  logic [15:0] read_update;
  logic        read_near;
  logic        read_far;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_search || issue_epoch || issue_store;
    end
  end

  // Flag peers shared with the two older operations, for epoch forwarding
  always_ff @(posedge gated_clk) begin
    if (issue_search || issue_epoch || issue_store) begin
      read_op <= issue_op;
      read_req.bank <= issue_key[9:7];
      read_req.row <= issue_key[6:0];
      read_req.ordered <= issue_ordered;
      read_req.peer <= issue_peer;
      read_req.msg_seq <= issue_seq;
      read_req.tag <= issue_tag;
      read_set <= issue_set;
      read_update <= issue_search ? (issue_seq + 1'b1) : epoch_wdata;
      read_row <= issue_row;
      read_near <= (issue_peer == read_req.peer);
      read_far <= (issue_peer == decide_req.peer);
    end
  end

  // Read stage: four-way compare and epoch check

  way_entry_t  way_word [WAYS];
  logic [3:0]  read_hit;
  logic [15:0] epoch_lane;
  logic [15:0] epoch_now;
  logic [15:0] epoch_diff;
  logic        epoch_changed_last;
  logic [15:0] epoch_update_last;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_word[w] = way_entry_t'(way_read[w]);
      read_hit[w] = read_row.valid[w] && (way_word[w].tag == read_req.tag) && (way_word[w].peer == read_req.peer);
    end
  end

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

  logic [3:0]  decide_hit;
  logic [WAYS-1:0][9:0] decide_recv_id;
  logic        decide_equal;
  logic        decide_behind;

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
      // An epoch read returns its value in the update field, which nothing else uses for a read
      decide_update <= (read_op == OP_EPOCH_READ) ? epoch_now : read_update;
      decide_row <= read_row;
      decide_hit <= read_hit;
      for (int w = 0; w < WAYS; w++) begin
        decide_recv_id[w] <= way_word[w].recv_id;
      end
      decide_equal <= (epoch_diff == 16'd0);
      decide_behind <= epoch_diff[15];
    end
  end

  // Decide stage: pick the oldest hit and act on the epoch

  logic [3:0][3:0] precedes;
  logic [3:0]  win;
  logic [9:0]  win_recv_id;
  logic        searching;
  logic        ordered_search;
  logic        stale;
  logic        early;
  logic        search;
  logic        matched;
  logic        deferred;
  logic        stored;

  always_comb begin
    precedes = '0;
    for (int p = 0; p < PAIRS; p++) begin
      precedes[LOWER[p]][UPPER[p]] = decide_row.age[p];
      precedes[UPPER[p]][LOWER[p]] = !decide_row.age[p];
    end
  end

  // The age bits order the valid ways of a set strictly, so exactly one hit wins
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      win[i] = decide_hit[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j != i) begin
          win[i] = win[i] && (!decide_hit[j] || precedes[i][j]);
        end
      end
    end
  end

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
  assign matched = search && (decide_hit != 4'd0);
  assign park = early && !wait_full;
  assign deferred = early && wait_full;
  assign stored = decide_valid && (decide_op == OP_POST);
  assign epoch_changed = (ordered_search && decide_equal) || (decide_valid && (decide_op == OP_EPOCH_WRITE));
  assign epoch_ack_set = decide_valid && ((decide_op == OP_EPOCH_READ) || (decide_op == OP_EPOCH_WRITE));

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

  // Write stage: a match frees its way, a post writes the bits made at issue
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      epoch_changed_last <= 1'b0;
    end else begin
      write_valid <= matched || stored;
      epoch_changed_last <= epoch_changed;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (matched || stored) begin
      write_set <= decide_set;
      write_row.age <= decide_row.age;
      write_row.valid <= stored ? decide_row.valid : (decide_row.valid & ~win);
    end
  end

  always_ff @(posedge gated_clk) begin
    epoch_update_last <= decide_update;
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
      epoch_rdata <= decide_update;
    end
  end

  // Post_full records
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      full_valid <= 1'b0;
    end else if (issue_reject) begin
      full_valid <= 1'b1;
    end else if (full_ready) begin
      full_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_reject) begin
      full_recv_id <= issue_key;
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
      if (matched) begin
        stat_matches <= stat_matches + 1'b1;
      end
      if (search && !matched) begin
        stat_no_matches <= stat_no_matches + 1'b1;
      end
      if (deferred) begin
        stat_deferrals <= stat_deferrals + 1'b1;
      end
      if (issue_store) begin
        stat_posts <= stat_posts + 1'b1;
      end
      if (issue_reject) begin
        stat_full_sets <= stat_full_sets + 1'b1;
      end
    end
  end

  // Gate enable, one cycle after the state that needs the clock
  always_ff @(posedge clk) begin
    gate_open <= !rst_n || !init_done || mreq_valid || post_valid || request_valid || post_head_valid
              || relaunch_valid || wait_occupied || issue_valid || read_valid || decide_valid || write_valid || full_valid
              || epoch_req || epoch_ack || stat_clear;
  end

endmodule
