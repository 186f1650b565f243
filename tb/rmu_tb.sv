// Calaisa-RMU top-level testbench
module rmu_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rmu_pkg::*;
  import rmu_ref_pkg::*;
  import rmu_probe_pkg::*;

  // Inputs are driven 50 ps after their clock edge. Outputs of the core and cfg domains are sampled
  // 50 ps later, after any path from the inputs has settled. Rail outputs are registered, so they are
  // sampled right after the drive, and a credit seen in a cycle is used from the next one.
  localparam real DRIVE = 0.05;
  localparam real SETTLE = 0.05;
  localparam real STEP = 0.025;

  // Bounds at the ports, in core cycles from the rx_clk edge that samples the descriptor to the core
  // edge that raises cmpl_valid: 12 to cross into the core and 10 of bank path for the last fragment of
  // a matched message, and 44 for the first pass of a one-fragment message.
  localparam int CROSSING_CYCLES = 12;
  localparam int BANK_PATH_LIMIT = 10;
  localparam int FIRST_PASS_LIMIT = 44;

  // From the lookup register at the partition's north edge, where the probes see it: the first pass of a
  // one-fragment message is budgeted at 29 core cycles and bounded at 32.
  localparam int FIRST_PASS_BUDGET = 29;
  localparam int FIRST_PASS_BOUND = 32;

  // The rail's hold buffer depth as built; the traces fill it to force drops.
  localparam int HOLD_DEPTH = 15;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_COUNTER_CLEAR = 12'h00C;
  localparam bit [11:0] REG_EPOCH_PEER = 12'h010;
  localparam bit [11:0] REG_EPOCH_VALUE = 12'h014;
  localparam bit [11:0] REG_ABORT_KEY = 12'h018;
  localparam bit [11:0] REG_RAIL = 12'h100;
  localparam bit [11:0] REG_BANK = 12'h200;
  localparam bit [11:0] REG_MATCH = 12'h300;
  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // ports
  logic         rx_clk [8];
  logic         rx_rst_n [8];
  logic         desc_valid [8];
  logic [127:0] desc_data [8];
  logic         desc_credit [8];
  logic         desc_ready [8];
  logic         place_valid [8];
  logic [31:0]  place_data [8];
  logic         core_clk;
  logic         core_rst_n;
  logic         post_valid;
  logic [127:0] post_data;
  logic         post_ready;
  logic         cmpl_valid;
  logic [127:0] cmpl_data;
  logic         cmpl_ready;
  logic [11:0]  axi_awaddr;
  logic [2:0]   axi_awprot;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic [2:0]   axi_arprot;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  rmu_top dut (
    .rail0_desc_valid  (desc_valid[0]),
    .rail0_desc_data   (desc_data[0]),
    .rail0_desc_credit (desc_credit[0]),
    .rail0_desc_ready  (desc_ready[0]),
    .rail0_place_valid (place_valid[0]),
    .rail0_place_data  (place_data[0]),
    .rail0_rx_clk      (rx_clk[0]),
    .rail0_rx_rst_n    (rx_rst_n[0]),
    .rail1_desc_valid  (desc_valid[1]),
    .rail1_desc_data   (desc_data[1]),
    .rail1_desc_credit (desc_credit[1]),
    .rail1_desc_ready  (desc_ready[1]),
    .rail1_place_valid (place_valid[1]),
    .rail1_place_data  (place_data[1]),
    .rail1_rx_clk      (rx_clk[1]),
    .rail1_rx_rst_n    (rx_rst_n[1]),
    .rail2_desc_valid  (desc_valid[2]),
    .rail2_desc_data   (desc_data[2]),
    .rail2_desc_credit (desc_credit[2]),
    .rail2_desc_ready  (desc_ready[2]),
    .rail2_place_valid (place_valid[2]),
    .rail2_place_data  (place_data[2]),
    .rail2_rx_clk      (rx_clk[2]),
    .rail2_rx_rst_n    (rx_rst_n[2]),
    .rail3_desc_valid  (desc_valid[3]),
    .rail3_desc_data   (desc_data[3]),
    .rail3_desc_credit (desc_credit[3]),
    .rail3_desc_ready  (desc_ready[3]),
    .rail3_place_valid (place_valid[3]),
    .rail3_place_data  (place_data[3]),
    .rail3_rx_clk      (rx_clk[3]),
    .rail3_rx_rst_n    (rx_rst_n[3]),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rail4_desc_valid  (desc_valid[4]),
    .rail4_desc_data   (desc_data[4]),
    .rail4_desc_credit (desc_credit[4]),
    .rail4_desc_ready  (desc_ready[4]),
    .rail4_place_valid (place_valid[4]),
    .rail4_place_data  (place_data[4]),
    .rail4_rx_clk      (rx_clk[4]),
    .rail4_rx_rst_n    (rx_rst_n[4]),
    .rail5_desc_valid  (desc_valid[5]),
    .rail5_desc_data   (desc_data[5]),
    .rail5_desc_credit (desc_credit[5]),
    .rail5_desc_ready  (desc_ready[5]),
    .rail5_place_valid (place_valid[5]),
    .rail5_place_data  (place_data[5]),
    .rail5_rx_clk      (rx_clk[5]),
    .rail5_rx_rst_n    (rx_rst_n[5]),
    .rail6_desc_valid  (desc_valid[6]),
    .rail6_desc_data   (desc_data[6]),
    .rail6_desc_credit (desc_credit[6]),
    .rail6_desc_ready  (desc_ready[6]),
    .rail6_place_valid (place_valid[6]),
    .rail6_place_data  (place_data[6]),
    .rail6_rx_clk      (rx_clk[6]),
    .rail6_rx_rst_n    (rx_rst_n[6]),
    .rail7_desc_valid  (desc_valid[7]),
    .rail7_desc_data   (desc_data[7]),
    .rail7_desc_credit (desc_credit[7]),
    .rail7_desc_ready  (desc_ready[7]),
    .rail7_place_valid (place_valid[7]),
    .rail7_place_data  (place_data[7]),
    .rail7_rx_clk      (rx_clk[7]),
    .rail7_rx_rst_n    (rx_rst_n[7]),
    .post_valid        (post_valid),
    .post_data         (post_data),
    .post_ready        (post_ready),
    .cmpl_valid        (cmpl_valid),
    .cmpl_data         (cmpl_data),
    .cmpl_ready        (cmpl_ready),
    .axi_awaddr        (axi_awaddr),
    .axi_awprot        (axi_awprot),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_bresp         (axi_bresp),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_araddr        (axi_araddr),
    .axi_arprot        (axi_arprot),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .scan_clk          (scan_clk),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // run state
  rmu_ref model;
  string  test_name;
  string  then_name = "";
  real    core_period = 0.0;
  real    rx_period [8] = '{default: 0.0};
  real    rx_phase [8] = '{default: 0.0};
  longint cycle = 0;
  int     bench_errors = 0;
  bit     running = 0;
  bit     judging = 0;

  function automatic void fail(string text);
    bench_errors++;
    if (bench_errors <= 20)
      $display("ERROR bench @%0d: %s", cycle, text);
    if (bench_errors == 100) begin
      $display("too many errors, run %s stopped", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // end a run that cannot go on
  task automatic give_up(string text);
    fail(text);
    model.summary();
    $display("BENCH FAIL");
    $finish;
  endtask

  // descriptor waiting at a sender
  class desc_item;
    desc_t  desc;
    longint not_before;
    bit     bad_seq;
    longint sent_at;
    real    sampled_ns;
    bit     sent;
  endclass

  // AXI4-Lite request
  class axi_req;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [1:0]  resp;
    bit [31:0] rdata;
    bit        done;
  endclass

  // clocks

  initial begin
    scan_clk = 0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Start core_clk and cfg_clk on one rising edge, so that cfg_clk rises on every second core edge.
  initial begin
    core_clk = 0;
    wait (core_period > 0.0);
    #(core_period);
    forever begin
      core_clk = 1;
      #(core_period / 2.0);
      core_clk = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    cfg_clk = 0;
    wait (core_period > 0.0);
    #(core_period);
    forever begin
      cfg_clk = 1;
      #(core_period);
      cfg_clk = 0;
      #(core_period);
    end
  end

  // Place every rx edge on its ideal time, so that the rounding to 1 ps never accumulates.
  for (genvar r = 0; r < 8; r++) begin : g_rx_clock
    initial begin
      real edge_time;
      rx_clk[r] = 0;
      wait (rx_period[r] > 0.0);
      edge_time = rx_phase[r];
      forever begin
        edge_time = edge_time + rx_period[r] / 2.0;
        #(edge_time - $realtime);
        rx_clk[r] = ~rx_clk[r];
      end
    end
  end

  // rail senders and DMA writers

  desc_item rail_q [8][$];
  int       credits [8] = '{default: 0};
  int       credits_since_ready [8] = '{default: 0};
  int       sent_since_ready [8] = '{default: 0};
  int       ready_cycles [8] = '{default: 0};
  bit       ready_seen [8] = '{default: 0};
  bit       rail_in_reset [8] = '{default: 0};
  int       reset_samples [8] = '{default: 0};
  int       core_reset_samples [8] = '{default: 0};
  bit       core_ready_reported [8] = '{default: 0};
  real      core_reset_ns = 0.0;
  longint   answers_out_of_order = 0;
  string    answer_first_miss = "";
  bit [15:0] rail_seq [8] = '{default: '0};
  bit [15:0] payload_next [8] = '{default: '0};
  ref_frag  sent_now [8];
  longint   window_start = 0;
  longint   window_end = 0;
  longint   window_places = 0;
  longint   window_descs = 0;
  longint   window_drops = 0;
  longint   window_dropped_msgs = 0;
  longint   starved [8] = '{default: 0};
  longint   credit_stalls [8] = '{default: 0};
  longint   last_activity = 0;
  longint   rail_sent_total [8] = '{default: 0};

  task automatic rail_drive(int r);
    desc_item item;
    desc_t d;
    sent_now[r] = null;
    desc_valid[r] = 0;
    desc_data[r] = '0;
    if (rail_in_reset[r])
      return;
    if (ready_seen[r] && credits[r] == 0 && rail_q[r].size() > 0 && cycle >= window_start && cycle < window_end)
      credit_stalls[r]++;
    if (!ready_seen[r] || credits[r] == 0)
      return;
    if (rail_q[r].size() == 0) begin
      if (running)
        starved[r]++;
      return;
    end
    if (rail_q[r][0].not_before > cycle)
      return;
    item = rail_q[r].pop_front();
    d = item.desc;
    if (item.bad_seq)
      rail_seq[r] = rail_seq[r] + 16'd3;
    d.rail_seq = rail_seq[r];
    rail_seq[r] = rail_seq[r] + 16'd1;
    // Flip bit 15 on every second descriptor, so that both levels of each payload bit reach the placements
    // early in a run.
    d.payload_ref = payload_next[r] ^ {payload_next[r][0], 15'd0};
    payload_next[r] = payload_next[r] + 16'd1;
    item.desc = d;
    item.sent = 1;
    item.sent_at = cycle;
    item.sampled_ns = $realtime - DRIVE + rx_period[r];
    desc_valid[r] = 1;
    desc_data[r] = d;
    credits[r]--;
    sent_since_ready[r]++;
    rail_sent_total[r]++;
    last_activity = cycle;
    if (cycle >= window_start && cycle < window_end)
      window_descs++;
    sent_now[r] = model.desc_sent(r, d, cycle);
  endtask

  always @(negedge core_rst_n)
    core_reset_ns = $realtime;

  // A placement must leave in the order of the placed answers at its partition's north edge.
  function automatic void answer_order(int r, place_t pl);
    ref_frag f = model.frag_of(r, pl.payload_ref);
    bit [15:0] answer;
    int at = -1;
    if (f == null)
      return;
    answer = {f.msg.key, pl.frag_idx};
    foreach (placed_answers[r][i]) begin
      if (placed_answers[r][i] == answer) begin
        at = i;
        break;
      end
    end
    if (at < 0)
      return;
    if (at > 0) begin
      answers_out_of_order++;
      if (answer_first_miss == "")
        answer_first_miss = $sformatf("rail %0d at cycle %0d placed key %0d fragment %0d ahead of %0d older placed answers, the oldest key %0d fragment %0d",
                                      r, cycle, f.msg.key, pl.frag_idx, at, placed_answers[r][0][15:6],
                                      placed_answers[r][0][5:0]);
    end
    placed_answers[r].delete(at);
  endfunction

  task automatic rail_sample(int r);
    bit ready = desc_ready[r];
    bit credit = desc_credit[r];

    // judge nothing before the power-on reset has acted
    if (!judging) begin
      credits[r] = 0;
      ready_seen[r] = 0;
      ready_cycles[r] = 0;
      return;
    end
    if (!ready) begin
      if (sent_now[r] != null)
        model.desc_lost(sent_now[r]);
      if (credit)
        fail($sformatf("rail %0d returns a credit while desc_ready is low", r));
      credits[r] = 0;
      credits_since_ready[r] = 0;
      sent_since_ready[r] = 0;
      ready_cycles[r] = 0;
    end
    else begin
      if (ready_cycles[r] < 16 && !credit)
        fail($sformatf("rail %0d gives no credit in cycle %0d after desc_ready rose", r, ready_cycles[r]));
      if (ready_cycles[r] < 1000)
        ready_cycles[r]++;
      if (credit) begin
        credits[r]++;
        credits_since_ready[r]++;
      end
      if (credits_since_ready[r] > 16 + sent_since_ready[r])
        fail($sformatf("rail %0d returned %0d credits for %0d descriptors", r, credits_since_ready[r],
                       sent_since_ready[r]));
    end
    // desc_ready falls at once with rx_rst_n
    if (rail_in_reset[r])
      reset_samples[r]++;
    else
      reset_samples[r] = 0;
    if (ready && reset_samples[r] >= 2)
      fail($sformatf("rail %0d desc_ready high while its crossing is in reset", r));

    // desc_ready low from the first rx edge after core_rst_n asserts
    if (core_rst_n) begin
      core_reset_samples[r] = 0;
      core_ready_reported[r] = 0;
    end
    else if ($realtime - DRIVE > core_reset_ns) begin
      core_reset_samples[r]++;
      if (ready && !core_ready_reported[r])
        fail($sformatf("rail %0d desc_ready high at rx edge %0d after core_rst_n asserted, %.3f ns after it; it must be low from the first",
                       r, core_reset_samples[r], $realtime - DRIVE - core_reset_ns));
      core_ready_reported[r] |= ready;
    end
    if (ready && !ready_seen[r])
      model.rail_ready(r, cycle);
    ready_seen[r] = ready;
    if (place_valid[r] === 1'b1) begin
      if (answer_watch)
        answer_order(r, place_t'(place_data[r]));
      model.place_seen(r, place_t'(place_data[r]), cycle);
      last_activity = cycle;
      if (cycle >= window_start && cycle < window_end)
        window_places++;
    end
    else if (place_valid[r] !== 1'b0 && !rail_in_reset[r])
      fail($sformatf("rail %0d place_valid is %b", r, place_valid[r]));
  endtask

  for (genvar r = 0; r < 8; r++) begin : g_rail
    initial begin
      desc_valid[r] = 0;
      desc_data[r] = '0;
      wait (rx_period[r] > 0.0);
      forever begin
        @(posedge rx_clk[r]);
        #(DRIVE);
        rail_drive(r);
        rail_sample(r);
      end
    end
  end

  // host side, core_clk

  post_t   post_q [$];
  bit      post_hold = 0;
  bit      post_ready_seen = 0;
  longint  posts_accepted = 0;
  bit      cmpl_valid_seen = 0;
  cmpl_t   cmpl_data_seen = '0;
  bit      cmpl_taken = 0;
  longint  cmpl_offered = 0;
  longint  last_full_take = 0;
  longint  post_wait_start = 0;
  int      cmpl_mode = 0;
  int      cmpl_ready_pct = 0;
  longint  core_release = 0;
  bit      sweep_reported = 0;
  int      core_reset_cycles = 0;
  int      post_wait = 0;
  int      post_low = 0;
  int      post_low_worst = 0;
  longint  window_posts = 0;
  longint  window_post_stalls = 0;
  cmpl_t   cmpl_last [bit [9:0]];
  int      cmpl_n [bit [9:0]];
  int      bank_records [8] = '{default: 0};
  real     cmpl_edge_ns [bit [9:0]];
  longint  cmpl_count = 0;
  longint  cmpl_window = 0;
  bit      key_rsv [1024] = '{default: 0};
  bit      recv_rsv [1024] = '{default: 0};
  int      recv_set [1024] = '{default: 0};
  int      set_live [256] = '{default: 0};

  task automatic core_drive();
    generate_traffic();

    // transfers at this edge
    if (post_valid && post_ready_seen) begin
      model.post_accepted(post_q.pop_front(), cycle);
      posts_accepted++;
      foreach (plans[i]) begin
        if (plans[i].post_index == posts_accepted)
          plans[i].posted_at = cycle;
      end
      if (cycle >= window_start && cycle < window_end)
        window_posts++;
    end
    else if (post_valid && cycle >= window_start && cycle < window_end)
      window_post_stalls++;
    cmpl_taken = cmpl_valid_seen && cmpl_ready;
    if (cmpl_taken) begin
      model.cmpl_seen(cmpl_data_seen, cycle, cmpl_offered);
      if (cmpl_data_seen.status == ST_POST_FULL)
        last_full_take = cycle;
      cmpl_count++;
      last_activity = cycle;
      if (cycle >= window_start && cycle < window_end) begin
        cmpl_window++;
        if (cmpl_data_seen.status == ST_DROPPED) begin
          window_dropped_msgs++;
          window_drops += cmpl_data_seen.drop_count;
        end
      end
      if (cmpl_data_seen.status != ST_POST_FULL) begin
        bank_records[key_bank(cmpl_data_seen.msg_key)]++;
        if (cmpl_n.exists(cmpl_data_seen.msg_key))
          cmpl_n[cmpl_data_seen.msg_key]++;
        else
          cmpl_n[cmpl_data_seen.msg_key] = 1;
        cmpl_last[cmpl_data_seen.msg_key] = cmpl_data_seen;
      end
    end

    // return keys and receives that completions named
    while (model.freed_keys.size() > 0)
      key_rsv[model.freed_keys.pop_front()] = 0;
    while (model.freed_recvs.size() > 0) begin
      bit [9:0] id = model.freed_recvs.pop_front();
      if (recv_rsv[id]) begin
        recv_rsv[id] = 0;
        set_live[recv_set[id]]--;
      end
    end

    // drive the next cycle
    post_valid = core_rst_n && !post_hold && post_q.size() > 0;
    post_data = post_valid ? post_q[0] : '0;
    case (cmpl_mode)
      0: cmpl_ready = 1;
      1: cmpl_ready = ($urandom_range(99) < cmpl_ready_pct);
      default: cmpl_ready = 0;
    endcase
  endtask

  // core edges from a descriptor's sampling edge to the edge that raised its completion
  function automatic real cmpl_cycles(bit [9:0] key, desc_item item);
    if (!cmpl_edge_ns.exists(key))
      return 1.0e6;
    return (cmpl_edge_ns[key] - item.sampled_ns) / core_period;
  endfunction

  // A post_full record taken during the stretch explains the wait up to its take.
  function automatic void post_wait_judge();
    longint from = (last_full_take > post_wait_start) ? last_full_take : post_wait_start;
    if (cycle - from > 8)
      fail($sformatf("post_ready low for %0d cycles with a post offered, %0d of them after the last post_full record",
                     cycle - post_wait_start, cycle - from));
  endfunction

  task automatic core_sample();
    if (!judging)
      return;
    if (cmpl_valid === 1'b1 && (!cmpl_valid_seen || cmpl_taken)) begin
      cmpl_edge_ns[cmpl_data[9:0]] = $realtime - DRIVE - SETTLE;
      cmpl_offered = cycle;
    end
    if (cmpl_valid_seen && !cmpl_taken && core_rst_n) begin
      if (cmpl_valid !== 1'b1 || cmpl_data !== 128'(cmpl_data_seen))
        fail("cmpl_valid or cmpl_data changed before cmpl_ready was high");
    end
    if (!core_rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (core_reset_cycles > 1 || (core_rst_n && cycle < core_release + BANK_ROWS)) begin
      if (post_ready === 1'b1 && !sweep_reported) begin
        fail($sformatf("post_ready high %0d cycles after core_rst_n release, during the %0d-cycle clearing sweep",
                       cycle - core_release, BANK_ROWS));
        sweep_reported = 1;
      end
    end
    else
      sweep_reported = 0;
    if (core_reset_cycles > 1 && cmpl_valid === 1'b1)
      fail("cmpl_valid high during core reset");
    // post_ready low for at most 8 cycles with a post offered, longer only while a post_full record waits
    if (post_valid && post_ready !== 1'b1 && core_rst_n && cycle >= core_release + BANK_ROWS) begin
      if (post_wait == 0)
        post_wait_start = cycle;
      post_wait++;
      if (post_wait == 4000)
        fail("post_ready low for 4000 cycles with a post offered");
    end
    else begin
      if (post_wait > 0)
        post_wait_judge();
      post_wait = 0;
    end
    // longest stretch of post_ready low after the clearing sweep, with a post offered or not
    if (post_ready !== 1'b1 && core_rst_n && cycle >= core_release + BANK_ROWS) begin
      post_low++;
      if (post_low > post_low_worst)
        post_low_worst = post_low;
    end
    else
      post_low = 0;
    post_ready_seen = (post_ready === 1'b1);
    cmpl_valid_seen = (cmpl_valid === 1'b1);
    cmpl_data_seen = cmpl_t'(cmpl_data);
  endtask

  initial begin
    cycle = 0;
    post_valid = 0;
    post_data = '0;
    cmpl_ready = 0;
    wait (core_period > 0.0);
    forever begin
      @(posedge core_clk);
      cycle++;
      #(DRIVE);
      core_drive();
      #(SETTLE);
      core_sample();
    end
  end

  // AXI4-Lite master, cfg_clk
  // Writes and reads run on their own channels, so that one of each can be outstanding. Index 0 is the
  // write channel and index 1 the read channel.

  axi_req axi_q [2][$];
  axi_req axi_cur [2];
  int     axi_state [2] = '{default: 0};
  int     axi_wait [2] = '{default: 0};
  int     axi_ready_delay [2] = '{default: 0};
  bit     axi_hold [2] = '{default: 0};
  bit [1:0] hold_resp [2] = '{default: '0};
  bit [31:0] hold_rdata = '0;
  bit     aw_seen = 0;
  bit     w_seen = 0;
  bit     ar_seen = 0;
  bit     b_seen = 0;
  bit     r_seen = 0;
  bit [1:0] bresp_seen = '0;
  bit [1:0] rresp_seen = '0;
  bit [31:0] rdata_seen = '0;

  task automatic cfg_drive();
    if (!cfg_rst_n) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_bready = 0;
      axi_rready = 0;
      if (axi_state[0] != 0 || axi_state[1] != 0)
        fail("cfg_rst_n asserted during an AXI access");
      axi_state = '{default: 0};
      return;
    end
    for (int c = 0; c < 2; c++)
      cfg_channel(c);
  endtask

  task automatic cfg_channel(int c);
    bit write = (c == 0);

    // address and data phase
    if (axi_state[c] == 1) begin
      bit taken = write ? (aw_seen && w_seen) : ar_seen;
      if (write && aw_seen != w_seen)
        fail("axi_awready and axi_wready are not raised together");
      if (taken) begin
        if (write) begin
          axi_awvalid = 0;
          axi_wvalid = 0;
        end
        else
          axi_arvalid = 0;
        axi_ready_delay[c] = ($urandom_range(1) == 0) ? 0 : $urandom_range(4, 1);
        if (write)
          axi_bready = (axi_ready_delay[c] == 0);
        else
          axi_rready = (axi_ready_delay[c] == 0);
        axi_hold[c] = 0;
        axi_state[c] = 2;
        axi_wait[c] = 0;
      end
    end
    else if (axi_state[c] == 2) begin
      bit valid = write ? b_seen : r_seen;
      bit ready = write ? axi_bready : axi_rready;
      bit [1:0] resp = write ? bresp_seen : rresp_seen;

      // A response offered without ready must hold until it is taken. The ready is held low for a few
      // cycles after the response appears.
      if (axi_hold[c] && (!valid || resp != hold_resp[c] || (!write && rdata_seen != hold_rdata)))
        fail($sformatf("AXI response to %h changed while its ready was low", axi_cur[c].addr));
      axi_hold[c] = valid && !ready;
      hold_resp[c] = resp;
      if (!write)
        hold_rdata = rdata_seen;
      if (valid && ready) begin
        axi_cur[c].resp = resp;
        axi_cur[c].rdata = rdata_seen;
        axi_cur[c].done = 1;
        if (write)
          axi_bready = 0;
        else
          axi_rready = 0;
        axi_state[c] = 0;
      end
      else if (axi_ready_delay[c] > 0) begin
        if (valid)
          axi_ready_delay[c]--;
      end
      else if (write)
        axi_bready = 1;
      else
        axi_rready = 1;
    end
    if (axi_state[c] != 0) begin
      axi_wait[c]++;
      if (axi_wait[c] == 4000) begin
        fail($sformatf("AXI access to %h gets no answer", axi_cur[c].addr));
        axi_cur[c].resp = 2'd3;
        axi_cur[c].done = 1;
        if (write) begin
          axi_awvalid = 0;
          axi_wvalid = 0;
          axi_bready = 0;
        end
        else begin
          axi_arvalid = 0;
          axi_rready = 0;
        end
        axi_state[c] = 0;
      end
    end

    // next request
    if (axi_state[c] == 0 && axi_q[c].size() > 0) begin
      axi_cur[c] = axi_q[c].pop_front();
      axi_wait[c] = 0;
      axi_state[c] = 1;
      if (write) begin
        axi_awaddr = axi_cur[c].addr;
        axi_wdata = axi_cur[c].data;
        axi_awvalid = 1;
        axi_wvalid = 1;
      end
      else begin
        axi_araddr = axi_cur[c].addr;
        axi_arvalid = 1;
      end
    end
  endtask

  task automatic cfg_sample();
    aw_seen = (axi_awready === 1'b1);
    w_seen = (axi_wready === 1'b1);
    ar_seen = (axi_arready === 1'b1);
    b_seen = (axi_bvalid === 1'b1);
    r_seen = (axi_rvalid === 1'b1);
    bresp_seen = axi_bresp;
    rresp_seen = axi_rresp;
    rdata_seen = axi_rdata;
    if (!judging)
      return;
    if (!cfg_rst_n) begin
      if (aw_seen || w_seen || ar_seen || b_seen || r_seen)
        fail("AXI ready or valid high during cfg_rst_n");
    end
    else begin
      if (axi_state[0] != 2 && b_seen)
        fail("AXI write response without an accepted write");
      if (axi_state[1] != 2 && r_seen)
        fail("AXI read response without an accepted read");
    end
  endtask

  initial begin
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_awvalid = 0;
    axi_wdata = '0;
    axi_wstrb = 4'hf;
    axi_wvalid = 0;
    axi_bready = 0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_arvalid = 0;
    axi_rready = 0;
    wait (core_period > 0.0);
    forever begin
      @(posedge cfg_clk);
      #(DRIVE);
      cfg_drive();
      #(SETTLE);
      cfg_sample();
    end
  end

  task automatic axi_access(input bit write, input bit [11:0] addr, input bit [31:0] data, output bit [1:0] resp,
                            output bit [31:0] rdata);
    axi_req req = new();
    req.write = write;
    req.addr = addr;
    req.data = data;
    axi_q[write ? 0 : 1].push_back(req);
    while (!req.done)
      @(posedge cfg_clk);
    #(STEP);
    resp = req.resp;
    rdata = req.rdata;
  endtask

  task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [1:0] want = OKAY);
    bit [1:0] resp;
    bit [31:0] rdata;
    axi_access(1, addr, data, resp, rdata);
    if (resp != want)
      fail($sformatf("AXI write %h to %h answers %0d, expected %0d", data, addr, resp, want));
  endtask

  task automatic axi_read(input bit [11:0] addr, output bit [31:0] rdata, input bit [1:0] want = OKAY);
    bit [1:0] resp;
    axi_access(0, addr, '0, resp, rdata);
    if (resp != want)
      fail($sformatf("AXI read of %h answers %0d, expected %0d", addr, resp, want));
  endtask

  task automatic axi_expect(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask = 32'hffffffff);
    bit [31:0] rdata;
    axi_read(addr, rdata);
    if ((rdata & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, rdata, value, mask));
  endtask

  // Clear the counters, then wait out the 3 cfg_clk cycles after the response in which events may be lost.
  task automatic counter_clear();
    axi_write(REG_COUNTER_CLEAR, 32'h1);
    repeat (4) @(posedge cfg_clk);
    #(STEP);
  endtask

  // stimulus

  task automatic step(int n = 1);
    repeat (n) @(posedge core_clk);
    #(STEP);
  endtask

  function automatic int free_key(int bank = -1);
    int start = $urandom_range(1023);
    for (int i = 0; i < 1024; i++) begin
      int k = (start + i) % 1024;
      if (key_rsv[k] || model.key_busy(10'(k)))
        continue;
      if (bank >= 0 && key_bank(10'(k)) != 3'(bank))
        continue;
      key_rsv[k] = 1;
      return k;
    end
    return -1;
  endfunction

  // recv_id 0 is never posted, because a completion carries zero when the message did not match
  function automatic int free_recv();
    int start = $urandom_range(1023);
    for (int i = 0; i < 1024; i++) begin
      int id = (start + i) % 1024;
      if (!recv_rsv[id] && id != 0)
        return id;
    end
    return -1;
  endfunction

  // random tag whose set has room for more receives, counting every receive not yet named by a completion
  function automatic bit [31:0] free_tag(int room = 1);
    bit [31:0] tag;
    for (int i = 0; i < 4096; i++) begin
      tag = $urandom();
      if (set_live[tag_set(tag)] <= MATCH_WAYS - 1 - room)
        return tag;
    end
    fail("no set of the posted-receive table has room, so completions do not return receives");
    return tag;
  endfunction

  function automatic int post_recv(bit [31:0] tag, bit [7:0] peer);
    post_t p = '0;
    int id = free_recv();
    if (id < 0) begin
      fail("no free recv_id");
      return 0;
    end
    recv_rsv[id] = 1;
    recv_set[id] = tag_set(tag);
    set_live[recv_set[id]]++;
    p.tag = tag;
    p.peer = peer;
    p.recv_id = 10'(id);
    post_q.push_back(p);
    return id;
  endfunction

  task automatic wait_posts();
    int guard = 0;
    while (post_q.size() > 0 && guard < 20000) begin
      step();
      guard++;
    end
    if (post_q.size() > 0)
      fail("posted receives are not accepted");
  endtask

  function automatic desc_item make_frag(bit [9:0] key, int idx, int last, bit ordered, bit [7:0] peer,
                                         bit [15:0] seq, bit [31:0] tag, longint not_before = 0);
    desc_item item = new();
    desc_t d = '0;
    d.msg_key = key;
    d.frag_idx = 6'(idx);
    d.frag_last = 6'(last);
    if (idx == 0) begin
      d.ordered = ordered;
      d.peer = peer;
      d.msg_seq = seq;
      d.tag = tag;
    end
    else begin
      // match fields of other fragments are read by nobody
      d.peer = 8'($urandom());
      d.msg_seq = 16'($urandom());
      d.tag = $urandom();
    end
    item.desc = d;
    item.not_before = not_before;
    return item;
  endfunction

  // An item waiting for its not_before cycle holds back the items queued behind it on its rail.
  function automatic desc_item queue_frag(int rail, bit [9:0] key, int idx, int last, bit ordered, bit [7:0] peer,
                                          bit [15:0] seq, bit [31:0] tag, longint not_before = 0);
    desc_item item = make_frag(key, idx, last, ordered, peer, seq, tag, not_before);
    rail_q[rail].push_back(item);
    return item;
  endfunction

  function automatic int shortest_rail();
    int best = 0;
    for (int r = 1; r < 8; r++) begin
      if (rail_q[r].size() < rail_q[best].size())
        best = r;
    end
    return best;
  endfunction

  // stripe a message over every rail, each fragment on the rail with the shortest queue
  function automatic void queue_striped(bit [9:0] key, int frags, bit ordered, bit [7:0] peer, bit [15:0] seq,
                                        bit [31:0] tag);
    for (int i = 0; i < frags; i++)
      void'(queue_frag(shortest_rail(), key, i, frags - 1, ordered, peer, seq, tag));
  endfunction

  // message with its receive posted, sent once the post is accepted
  class plan;
    bit [9:0]  key;
    int        frags;
    bit        ordered;
    bit [7:0]  peer;
    bit [15:0] seq;
    bit [31:0] tag;
    longint    post_index;
    longint    posted_at;
  endclass

  plan    plans [$];
  bit [15:0] peer_seq [256] = '{default: '0};

  function automatic plan new_plan(int frags, bit ordered, bit [7:0] peer, int bank = -1, bit post = 1);
    plan p = new();
    int key = free_key(bank);
    if (key < 0)
      return null;
    p.key = 10'(key);
    p.frags = frags;
    p.ordered = ordered;
    p.peer = peer;
    p.seq = ordered ? peer_seq[peer] : 16'($urandom());
    if (ordered)
      peer_seq[peer] = peer_seq[peer] + 16'd1;
    p.tag = free_tag();
    if (post)
      void'(post_recv(p.tag, peer));
    p.post_index = posts_accepted + post_q.size();
    p.posted_at = 0;
    return p;
  endfunction

  // Fixed striping: fragment i of a message goes on rail (start + i) mod gen_rails, and the start moves on by
  // one for each message. The fragments are queued in index order or shuffled.
  bit gen_fixed = 0;
  bit gen_shuffle = 0;
  int gen_rails = 8;
  int gen_start = 0;

  function automatic void queue_fixed(plan p);
    int order [$];
    for (int i = 0; i < p.frags; i++)
      order.push_back(i);
    if (gen_shuffle) begin
      for (int i = p.frags - 1; i > 0; i--) begin
        int j = $urandom_range(i);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    foreach (order[k])
      void'(queue_frag((gen_start + order[k]) % gen_rails, p.key, order[k], p.frags - 1, p.ordered, p.peer, p.seq,
                       p.tag));
    gen_start = (gen_start + 1) % gen_rails;
  endfunction

  // Move the oldest message to the rails once its post has been accepted gen_post_lead cycles ago.
  int gen_post_lead = 0;

  function automatic bit release_one();
    plan p;
    if (plans.size() == 0 || plans[0].post_index > posts_accepted || cycle < plans[0].posted_at + gen_post_lead)
      return 0;
    p = plans.pop_front();
    if (gen_fixed)
      queue_fixed(p);
    else
      queue_striped(p.key, p.frags, p.ordered, p.peer, p.seq, p.tag);
    return 1;
  endfunction

  // move messages whose posts are accepted to the rails
  function automatic void release_plans();
    while (release_one());
  endfunction

  function automatic bit rails_empty();
    for (int r = 0; r < 8; r++) begin
      if (rail_q[r].size() > 0)
        return 0;
    end
    return 1;
  endfunction

  // wait until every queued descriptor is sent and every message completes
  task automatic drain(int limit = 20000);
    int guard = 0;
    while (guard < limit) begin
      release_plans();
      if (plans.size() == 0 && rails_empty() && post_q.size() == 0 && model.open_count() == 0)
        break;
      step();
      guard++;
    end
    step(200);
  endtask

  // abort every message that a reset left without some of its fragments
  task automatic abort_stuck();
    bit [9:0] keys [$];
    model.stuck_keys(keys);
    foreach (keys[i]) begin
      bit [1:0] resp;
      bit [31:0] rdata;
      model.abort_request(keys[i]);
      axi_access(1, REG_ABORT_KEY, 32'(keys[i]), resp, rdata);
      $display("abort key %0d after reset: response %0d", keys[i], resp);
      if (resp != OKAY)
        model.abort_refused(keys[i]);
    end
    step(300);
    foreach (keys[i])
      model.abort_settled(keys[i]);
  endtask

  task automatic wait_sweep();
    bit [31:0] status;
    int guard = 0;
    do begin
      axi_read(REG_STATUS, status);
      guard++;
    end while (!status[0] && guard < 200);
    if (!status[0])
      give_up("clearing sweep never reports done");
  endtask

  task automatic wait_rails_ready();
    int guard = 0;
    while (guard < 400) begin
      bit all = 1;
      for (int r = 0; r < 8; r++) begin
        if (!ready_seen[r] || ready_cycles[r] < 17)
          all = 0;
      end
      if (all)
        break;
      step();
      guard++;
    end
    if (guard == 400)
      give_up("desc_ready does not rise on every rail");
  endtask

  // wait until both gates report closed
  task automatic wait_gates_closed(int limit, string where);
    bit [31:0] status;
    int guard = 0;
    do begin
      axi_read(REG_STATUS, status);
      guard++;
    end while ((status[1] || status[2]) && guard < limit);
    if (status[1] || status[2])
      fail($sformatf("%s: gates still open (STATUS %h)", where, status));
    else
      $display("%s: bank and match gates closed", where);
  endtask

  // Assert a rail reset on an rx edge, or at once when it should fall anywhere in the rx cycle.
  task automatic rail_reset(int r, int cycles, bit on_edge = 1);
    if (on_edge) begin
      @(posedge rx_clk[r]);
      #(STEP);
    end
    rx_rst_n[r] = 0;
    rail_in_reset[r] = 1;
    model.rail_reset(r, cycle);
    $display("rail %0d rx reset at cycle %0d", r, cycle);
    repeat (cycles) @(posedge rx_clk[r]);
    #(STEP);
    rx_rst_n[r] = 1;
    rail_in_reset[r] = 0;
    rail_seq[r] = 16'($urandom());
  endtask

  // every reset low, then released with cfg and core on one cfg_clk edge
  task automatic power_on();
    core_rst_n = 0;
    cfg_rst_n = 0;
    for (int r = 0; r < 8; r++) begin
      rx_rst_n[r] = 0;
      rail_in_reset[r] = 1;
      rail_seq[r] = 16'($urandom());
    end
    core_release = 64'd1 << 40;
    repeat (20) @(posedge cfg_clk);
    #(STEP);
    cfg_rst_n = 1;
    core_rst_n = 1;
    core_release = cycle;
    judging = 1;
    for (int r = 0; r < 8; r++) begin
      rx_rst_n[r] = 1;
      rail_in_reset[r] = 0;
    end
    wait_sweep();
    wait_rails_ready();
    $display("reset done at cycle %0d", cycle);
  endtask

  // traffic generator

  bit gen_on = 0;
  int gen_min_frags = 0;
  int gen_max_frags = 0;
  int gen_ordered_pct = 0;
  int gen_peers = 0;
  int gen_depth = 0;
  int gen_posts_ahead = 0;

  // Messages are planned, and their receives posted, until gen_depth fragments a rail wait, or until
  // gen_posts_ahead messages wait when that is set. With gen_posts_ahead, messages move to the rails one at a
  // time while the rails hold fewer than gen_depth fragments each.
  task automatic generate_traffic();
    int total = 0;
    int queued = 0;
    if (gen_on) begin
      foreach (plans[i])
        total += plans[i].frags;
      while (gen_posts_ahead > 0 ? plans.size() < gen_posts_ahead : (total < gen_depth * 8 && plans.size() < 32)) begin
        int frags = $urandom_range(gen_max_frags, gen_min_frags);
        bit [7:0] peer = 8'($urandom_range(gen_peers - 1));
        bit ordered = ($urandom_range(99) < gen_ordered_pct);
        plan p = new_plan(frags, ordered, peer);
        if (p == null)
          break;
        plans.push_back(p);
        total += frags;
      end
    end
    if (gen_on || plans.size() > 0) begin
      for (int r = 0; r < 8; r++)
        queued += rail_q[r].size();
      if (gen_posts_ahead > 0) begin
        while (queued < gen_depth * gen_rails && plans.size() > 0) begin
          int frags = plans[0].frags;
          if (!release_one())
            break;
          queued += frags;
        end
      end
      else if (queued < gen_depth * 8)
        release_plans();
    end
  endtask


  // runs

  // Read the lookups taken and retried at each bank, and each rail's descriptors and dropped fragments. Each
  // window reads them at its start and end, in the same order, so every difference spans about the window.
  task automatic read_rate_counters(output bit [31:0] raw [32]);
    for (int u = 0; u < 8; u++) begin
      axi_read(REG_BANK + 12'(16 * u), raw[u]);
      axi_read(REG_BANK + 12'(16 * u + 4), raw[8 + u]);
      axi_read(REG_RAIL + 12'(16 * u), raw[16 + u]);
      axi_read(REG_RAIL + 12'(16 * u + 8), raw[24 + u]);
    end
  endtask

  function automatic void report_rate_counters(string traffic, bit [31:0] first [32], bit [31:0] last [32]);
    longint sum [4] = '{default: 0};
    for (int i = 0; i < 32; i++)
      sum[i / 8] += (i < 24) ? longint'(last[i] - first[i]) : longint'(16'(last[i] - first[i]));
    $display("%s: %.2f lookups taken and %.2f retried at the banks per descriptor, %0d fragments dropped at the rails",
             traffic, real'(sum[0]) / real'(sum[2]), real'(sum[1]) / real'(sum[2]), sum[3]);
  endfunction

  // Unordered messages of 8 to 64 fragments on every rail at line rate, with 24 receives posted ahead, each
  // accepted at least 20 cycles before its message goes to the rails. The fragments are striped over the rails
  // in index order, then shuffled. The run's figure is the lower of the two rates, since a sender may use either.
  task automatic run_workload();
    longint index_rate;
    longint random_rate;
    longint rate;
    gen_min_frags = 8;
    gen_max_frags = 64;
    gen_ordered_pct = 0;
    gen_peers = 64;
    gen_depth = 24;
    gen_posts_ahead = 24;
    gen_post_lead = 20;
    gen_fixed = 1;
    gen_rails = 8;
    gen_shuffle = 0;
    gen_on = 1;
    running = 1;
    fork
      read_counters_live();
      write_epoch_live();
    join_none
    workload_window("index", 1, index_rate);
    gen_shuffle = 1;
    workload_window("random", 0, random_rate);
    running = 0;
    gen_on = 0;
    drain();
    rate = (random_rate < index_rate) ? random_rate : index_rate;
    $display("messages dropped in the run: %0d of %0d", model.by_status[ST_DROPPED], model.completions);
    $display("FIGURE placements_per_kcycle %0d", rate);
    $display("FIGURE cycles %0d", cycle);
    if (rate < 3100)
      $display("note: placements_per_kcycle %0d is below the 3,100 goal", rate);
  endtask

  // Warm up for 4,000 cycles in the current fragment order, then count placements over 20,000 cycles. The
  // window of the index order is the one that the power script reads.
  task automatic workload_window(string order, bit power_window, output longint rate);
    longint window = 20000;
    bit [31:0] counts_before [32];
    bit [31:0] counts_after [32];
    step(4000);
    window_start = cycle;
    window_end = cycle + window;
    window_places = 0;
    window_descs = 0;
    window_drops = 0;
    window_dropped_msgs = 0;
    for (int r = 0; r < 8; r++) begin
      starved[r] = 0;
      credit_stalls[r] = 0;
    end
    $display("%s order: steady window from cycle %0d for %0d cycles", order, window_start, window);
    if (power_window)
      $display("FIGURE window_start_ns %0d", longint'($realtime));
    fork
      read_rate_counters(counts_before);
    join_none
    for (int i = 0; i < 8; i++) begin
      step(window / 8);
      $display("cycle %0d: %0d placements in window, %0d completions", cycle, window_places, cmpl_count);
    end
    if (power_window)
      $display("FIGURE window_end_ns %0d", longint'($realtime));
    rate = window_places * 1000 / window;

    // report the window
    read_rate_counters(counts_after);
    for (int r = 0; r < 8; r++) begin
      if (starved[r] > 0)
        $display("note: rail %0d sender had credits and no descriptor in %0d cycles", r, starved[r]);
      $display("rail %0d: waited for a credit in %0d of %0d rx cycles of the window", r, credit_stalls[r],
               longint'(real'(window) / 2.56));
    end
    $display("%s order: %0d descriptors a kcycle sent, %0d fragments dropped in %0d messages completed dropped",
             order, window_descs * 1000 / window, window_drops, window_dropped_msgs);
    report_rate_counters({order, " order"}, counts_before, counts_after);
    $display("FIGURE placements_per_kcycle_%s_order %0d", order, rate);
  endtask

  // Read the rail descriptor counters while traffic runs. Each read lies between the descriptors sent when it
  // was issued, less those that can still be in the FIFO and the crossing, and those sent when it returns.
  task automatic read_counters_live();
    longint last [8] = '{default: 0};
    int reads = 0;
    while (running) begin
      for (int r = 0; r < 8 && running; r++) begin
        bit [31:0] value;
        longint sent_before = rail_sent_total[r];
        axi_read(REG_RAIL + 12'(16 * r), value);
        reads++;
        if (longint'(value) > rail_sent_total[r] || longint'(value) + 40 < sent_before || longint'(value) < last[r])
          fail($sformatf("rail %0d descriptor counter reads %0d with %0d to %0d sent, %0d read before", r, value, sent_before,
                         rail_sent_total[r], last[r]));
        last[r] = value;
      end
    end
    $display("%0d counter reads during the window", reads);
  endtask

  // Write and read back the epoch of a peer that the workload does not use, so that writes meet the
  // counter reads on the other channel.
  task automatic write_epoch_live();
    bit [15:0] value = 16'h1234;
    axi_write(REG_EPOCH_PEER, 32'd250);
    while (running) begin
      value = value * 16'd5 + 16'd1;
      axi_write(REG_EPOCH_VALUE, 32'(value));
      model.epoch_write(8'd250, value);
      axi_write(REG_EPOCH_PEER, 32'd250);
    end
    axi_expect(REG_EPOCH_VALUE, 32'(value), 32'hffff);
  endtask

  task automatic send_burst(int messages, int min_frags, int max_frags);
    for (int i = 0; i < messages; i++) begin
      plan p = new_plan($urandom_range(max_frags, min_frags), 0, 8'($urandom_range(31)));
      plans.push_back(p);
    end
    wait_posts();
    release_plans();
  endtask

  task automatic run_idle();
    longint idle_start;
    wait_gates_closed(100, "idle after reset");
    send_burst(12, 1, 16);
    drain();
    wait_gates_closed(100, "idle after the burst");
    idle_start = cycle;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    step(3000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (last_activity > idle_start)
      fail($sformatf("port activity at cycle %0d during the idle window", last_activity));
    wait_gates_closed(4, "end of the idle window");
  endtask

  // A partition's gate closes while the partition is idle and stays open while its hold buffer keeps a
  // fragment. A descriptor that finds the gate closed waits for the idle-state and enable registers, so its
  // message completes two core cycles later than when the gate is open. Each rail's last fragments are timed
  // both ways, six of each, and the two means must differ by 1 to 3 cycles, since the crossing alone varies
  // by about a cycle with the phase of rx_clk.
  localparam int WAKE_SAMPLES = 6;
  localparam real WAKE_CYCLES = 2.0;

  task automatic run_gate_wake();
    real asleep [8] = '{default: 0.0};
    real awake [8] = '{default: 0.0};
    real latency;
    int bank_cycles;
    plan keep [8];

    // gates closed: the header goes on another rail, and the rail is idle for 40 cycles before its fragment
    $display("gate_wake: last fragments reaching idle partitions");
    for (int i = 0; i < WAKE_SAMPLES; i++) begin
      for (int r = 0; r < 8; r++) begin
        bank_path_probe((r + 5) % 8, 40, latency, bank_cycles);
        asleep[r] += latency / WAKE_SAMPLES;
      end
    end

    // gates open: fragment 1 of a message whose header waits is held on every rail
    $display("gate_wake: the same with a held fragment on every rail");
    for (int r = 0; r < 8; r++) begin
      keep[r] = new_plan(2, 0, 8'(r));
      void'(queue_frag(r, keep[r].key, 1, 1, 0, 8'($urandom()), 16'($urandom()), $urandom()));
    end
    wait_posts();
    step(200);
    for (int i = 0; i < WAKE_SAMPLES; i++) begin
      for (int r = 0; r < 8; r++) begin
        bank_path_probe((r + 5) % 8, 40, latency, bank_cycles);
        awake[r] += latency / WAKE_SAMPLES;
      end
    end
    for (int r = 0; r < 8; r++) begin
      if (model.open_msg(keep[r].key) == null || model.open_msg(keep[r].key).any_place)
        fail($sformatf("gate_wake: rail %0d's held fragment of key %0d did not stay held", r, keep[r].key));
    end

    // release the held fragments, then compare
    for (int r = 0; r < 8; r++)
      void'(queue_frag((r + 5) % 8, keep[r].key, 0, 1, 0, keep[r].peer, keep[r].seq, keep[r].tag));
    drain();
    for (int r = 0; r < 8; r++) begin
      $display("gate_wake: rail %0d, %.2f core cycles from the sampling rx edge to cmpl_valid with its gate closed, %.2f open",
               r, asleep[r], awake[r]);
      if (asleep[r] - awake[r] < WAKE_CYCLES - 1.0 || asleep[r] - awake[r] > WAKE_CYCLES + 1.0)
        fail($sformatf("gate_wake: rail %0d's wake from a closed gate costs %.2f core cycles, expected %.0f (the idle-state and enable registers)",
                       r, asleep[r] - awake[r], WAKE_CYCLES));
    end
  endtask

  // One matched two-fragment message whose last fragment is sent alone after a gap. The bank path is counted
  // from the last fragment's lookup register, -1 where no probe sees it.
  task automatic bank_path_probe(int rail, int gap, output real latency, output int bank_cycles);
    plan p = new_plan(2, 0, 8'(rail));
    desc_item last;
    int guard = 0;
    bank_cycles = -1;
    wait_posts();
    lookup_forget(p.key, 1);
    lookup_watch = 1;
    void'(queue_frag(rail, p.key, 0, 1, 0, p.peer, p.seq, p.tag));
    while (model.placements == 0 || !header_placed(p.key)) begin
      step();
      guard++;
      if (guard > 2000) begin
        fail($sformatf("header of key %0d is never placed", p.key));
        latency = 0;
        return;
      end
    end
    step(gap);
    last = queue_frag((rail + 3) % 8, p.key, 1, 1, 0, 8'($urandom()), 16'($urandom()), $urandom());
    guard = 0;
    while (model.key_busy(p.key) && guard < 2000) begin
      step();
      guard++;
    end
    lookup_watch = 0;
    latency = cmpl_cycles(p.key, last);
    bank_cycles = lookup_cycles(p.key, 1, 0);
  endtask

  function automatic void lookup_forget(bit [9:0] key, int idx);
    if (lookup_ns.exists({key, 6'(idx)}))
      lookup_ns.delete({key, 6'(idx)});
  endfunction

  // core cycles from a fragment's first or last lookup register to the edge that raised its completion
  function automatic int lookup_cycles(bit [9:0] key, int idx, bit first);
    bit [15:0] index = {key, 6'(idx)};
    real loaded;
    if (!lookup_ns.exists(index) || lookup_ns[index].size() == 0 || !cmpl_edge_ns.exists(key))
      return -1;
    loaded = first ? lookup_ns[index][0] : lookup_ns[index][$];
    return $rtoi((cmpl_edge_ns[key] - loaded) / core_period + 0.5);
  endfunction

  function automatic bit header_placed(bit [9:0] key);
    ref_msg m = model.open_msg(key);
    return m != null && m.any_place;
  endfunction

  task automatic run_latency();
    longint seven_rate;
    real latency;
    real worst;
    real best;
    real first_worst;
    int bank_cycles;
    int bank_worst;
    int bank_best;
    int first_cycles;
    int first_best;
    int first_lookup_worst;
    longint start;
    longint done_before;
    int messages;

    // bank path of a matched message, with the gates open and after they closed
    worst = 0.0;
    best = 1000.0;
    bank_worst = -1;
    bank_best = 1000;
    for (int i = 0; i < 16; i++) begin
      int gap = (i < 8) ? 20 + i : 300 + 7 * i;
      bank_path_probe(i % 8, gap, latency, bank_cycles);
      if (bank_cycles >= 0)
        $display("bank path probe %0d (gap %0d): %.1f core cycles from the sampling rx edge to cmpl_valid, %0d from the lookup register",
                 i, gap, latency, bank_cycles);
      else
        $display("bank path probe %0d (gap %0d): %.1f core cycles from the sampling rx edge to cmpl_valid", i, gap,
                 latency);
      if (latency > worst)
        worst = latency;
      if (latency < best)
        best = latency;
      if (bank_cycles > bank_worst)
        bank_worst = bank_cycles;
      if (bank_cycles >= 0 && bank_cycles < bank_best)
        bank_best = bank_cycles;
    end
    $display("FIGURE last_fragment_cycles %0d", $rtoi($ceil(worst)));
    $display("last fragment: %.1f to %.1f cycles, bound %0d (%0d crossing and %0d bank path)", best, worst,
             CROSSING_CYCLES + BANK_PATH_LIMIT, CROSSING_CYCLES, BANK_PATH_LIMIT);
    if (worst > real'(CROSSING_CYCLES + BANK_PATH_LIMIT))
      fail($sformatf("last fragment completes %.1f cycles after its descriptor, bound %0d", worst,
                     CROSSING_CYCLES + BANK_PATH_LIMIT));
    if (bank_worst >= 0) begin
      $display("bank path, matched fragment to completion: %0d to %0d core cycles from the lookup register, bound %0d",
               bank_best, bank_worst, BANK_PATH_LIMIT);
      $display("FIGURE bank_path_cycles %0d", bank_worst);
      if (bank_worst > BANK_PATH_LIMIT)
        fail($sformatf("bank path of %0d core cycles, bound %0d", bank_worst, BANK_PATH_LIMIT));
    end
    else
      $display("note: no partition's lookup register is visible in this build, so the bank path is judged at the ports only");

    // first pass of a one-fragment message, gates open and closed
    first_worst = 0.0;
    first_best = 1000;
    first_lookup_worst = -1;
    for (int i = 0; i < 8; i++) begin
      plan p = new_plan(1, 0, 8'(i));
      desc_item item;
      int guard = 0;
      wait_posts();
      step((i < 4) ? 30 : 400);
      lookup_forget(p.key, 0);
      lookup_watch = 1;
      item = queue_frag(i, p.key, 0, 0, 0, p.peer, p.seq, p.tag);
      while (!item.sent || model.key_busy(p.key)) begin
        step();
        guard++;
        if (guard > 2000)
          break;
      end
      lookup_watch = 0;
      latency = cmpl_cycles(p.key, item);
      first_cycles = lookup_cycles(p.key, 0, 1);
      if (first_cycles >= 0)
        $display("first pass probe %0d: %.1f core cycles from the sampling rx edge to cmpl_valid, %0d from the header's lookup register",
                 i, latency, first_cycles);
      else
        $display("first pass probe %0d: %.1f core cycles from the sampling rx edge to cmpl_valid", i, latency);
      if (latency > first_worst)
        first_worst = latency;
      if (first_cycles > first_lookup_worst)
        first_lookup_worst = first_cycles;
      if (first_cycles >= 0 && first_cycles < first_best)
        first_best = first_cycles;
    end
    $display("FIGURE first_pass_cycles %0d", $rtoi($ceil(first_worst)));
    if (first_worst > real'(FIRST_PASS_LIMIT))
      fail($sformatf("one-fragment message completes %.1f cycles after its descriptor, bound %0d", first_worst,
                     FIRST_PASS_LIMIT));
    if (first_lookup_worst >= 0) begin
      $display("first pass, header lookup to completion: %0d to %0d core cycles, budget %0d, bound %0d", first_best,
               first_lookup_worst, FIRST_PASS_BUDGET, FIRST_PASS_BOUND);
      $display("FIGURE first_pass_lookup_cycles %0d", first_lookup_worst);
      if (first_lookup_worst > FIRST_PASS_BOUND)
        fail($sformatf("first pass of %0d core cycles from the header's lookup, bound %0d", first_lookup_worst,
                       FIRST_PASS_BOUND));
    end

    // message rate of one-fragment messages from every rail, receives posted ahead
    messages = 320;
    for (int i = 0; i < messages; i++) begin
      plan p = new_plan(1, 0, 8'($urandom_range(255)));
      plans.push_back(p);
      if (post_q.size() > 64)
        wait_posts();
    end
    wait_posts();
    done_before = cmpl_count;
    window_start = cycle + 100;
    window_end = cycle + 500;
    cmpl_window = 0;
    release_plans();
    step(500);
    $display("posts ahead: %0d completions in cycles %0d to %0d", cmpl_window, window_start, window_end);
    $display("FIGURE messages_per_kcycle_posted_ahead %0d", cmpl_window * 1000 / (window_end - window_start));
    drain();

    // the same with each receive posted just before its message, so that inserts and searches share the port
    done_before = cmpl_count;
    start = cycle;
    for (int i = 0; i < messages; i++)
      plans.push_back(new_plan(1, 0, 8'($urandom_range(255))));
    while (cmpl_count - done_before < messages && cycle < start + 5000) begin
      release_plans();
      step();
    end
    $display("posts alongside: %0d messages in %0d cycles", cmpl_count - done_before, cycle - start);
    $display("FIGURE messages_per_kcycle %0d", (cmpl_count - done_before) * 1000 / (cycle - start));
    if ((cmpl_count - done_before) * 2 > (cycle - start))
      fail($sformatf("%0d messages with their posts in %0d cycles exceeds 0.5 a cycle", cmpl_count - done_before,
                     cycle - start));
    drain();

    // The smallest message that the specification runs at line rate: 7 fragments striped over the rails, each
    // receive posted just before its message
    gen_min_frags = 7;
    gen_max_frags = 7;
    gen_ordered_pct = 0;
    gen_peers = 64;
    gen_depth = 16;
    gen_posts_ahead = 2;
    gen_post_lead = 0;
    gen_fixed = 1;
    gen_on = 1;
    if (!$value$plusargs("seven_rails=%d", gen_rails))
      gen_rails = 8;
    seven_rate = 1 << 30;
    for (int shuffle = 0; shuffle < 2; shuffle++) begin
      longint rate;
      string order;
      if (shuffle)
        order = "random";
      else
        order = "index";
      gen_shuffle = shuffle;
      seven_fragment_window(order, rate);
      if (rate < seven_rate)
        seven_rate = rate;
    end
    gen_on = 0;
    // The line-rate bar for 7-fragment messages is held by a sign-off goal on this figure, so
    // that a miss stays visible while the other checks of this run still gate the bench.
    $display("FIGURE seven_fragment_placements_per_kcycle %0d", seven_rate);
    if (seven_rate < 3100)
      $display("7-fragment messages reach %0d placements a kcycle, below line rate (3,100)", seven_rate);
    drain();
  endtask

  // Warm up for 4,000 cycles, then count placements of 7-fragment messages over 20,000 cycles.
  task automatic seven_fragment_window(string order, output longint rate);
    longint window = 20000;
    string traffic = $sformatf("%0d rails, %s order", gen_rails, order);
    bit [31:0] counts_before [32];
    bit [31:0] counts_after [32];
    step(4000);
    window_start = cycle;
    window_end = cycle + window;
    window_places = 0;
    window_descs = 0;
    window_drops = 0;
    window_posts = 0;
    window_post_stalls = 0;
    running = 1;
    for (int r = 0; r < 8; r++) begin
      starved[r] = 0;
      credit_stalls[r] = 0;
    end
    fork
      read_rate_counters(counts_before);
    join_none
    step(window);
    running = 0;
    rate = window_places * 1000 / window;
    read_rate_counters(counts_after);
    $display("7-fragment messages, %s: %0d placements a kcycle, %0d descriptors a kcycle, %0d fragments dropped",
             traffic, rate, window_descs * 1000 / window, window_drops);
    $display("  %0d posts accepted, post_ready low with a post offered in %0d of %0d cycles", window_posts,
             window_post_stalls, window);
    $display("  rail 0 sender: %0d rx cycles without a descriptor, %0d waiting for a credit", starved[0],
             credit_stalls[0]);
    report_rate_counters({"  ", traffic}, counts_before, counts_after);
    $display("FIGURE seven_fragment_placements_per_kcycle_%s_order %0d", order, rate);
  endtask

  // traffic with each rail's reset, with messages held open across it
  task automatic run_reset_rx();
    gen_min_frags = 2;
    gen_max_frags = 24;
    gen_ordered_pct = 0;
    gen_peers = 32;
    gen_depth = 6;
    gen_on = 1;
    for (int r = 0; r < 8; r++) begin
      plan across [$];
      desc_item items [$];
      step($urandom_range(300, 150));

      // A message in every bank, on other rails, whose last fragment comes long after the reset. That
      // fragment goes on a rail whose reset is not due while it is in flight.
      for (int b = 0; b < 8; b++)
        across.push_back(new_plan(3, 0, 8'(100 + r), b));
      wait_posts();
      foreach (across[b]) begin
        items.push_back(queue_frag((r + 1) % 8, across[b].key, 0, 2, 0, across[b].peer, across[b].seq, across[b].tag));
        items.push_back(queue_frag((r + 2) % 8, across[b].key, 1, 2, 0, 8'(0), 16'(0), 32'(0)));
      end

      // Fragments sent 100 cycles before the reset are at their banks when it asserts.
      foreach (items[i])
        wait_sent(items[i]);
      step(100);
      rail_reset(r, 8);
      $display("rail %0d released at cycle %0d", r, cycle);
      foreach (across[b])
        model.expect_status(across[b].key, ST_DROPPED);
      fork
        begin
          plan late [$] = across;
          int rail = (r + 7) % 8;
          step(1200);
          foreach (late[b])
            void'(queue_frag(rail, late[b].key, 2, 2, 0, 8'(0), 16'(0), 32'(0)));
        end
      join_none
    end
    gen_on = 0;
    step(1500);
    drain(4000);
    abort_stuck();
    drain(2000);

    // Completions queued behind a low cmpl_ready when a rail reset is seen. The model holds every ok record
    // offered after the banks' sweeps to dropped; no_match records keep their status.
    $display("reset_rx: completions queued across a rail reset");
    cmpl_mode = 2;
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 5; k++) begin
        plan p = new_plan(2, 0, 8'(110 + k), b, k != 4);
        if (k == 4)
          model.expect_status(p.key, ST_NO_MATCH);
        wait_posts();
        void'(queue_frag((b + k) % 3, p.key, 0, 1, 0, p.peer, p.seq, p.tag));
        void'(queue_frag(4 + (b + k) % 4, p.key, 1, 1, 0, 8'd0, 16'd0, 32'd0));
      end
    end
    step(300);
    rail_reset(3, 8);
    step(600);
    cmpl_mode = 0;
    drain(2000);

    // Records of alternating status queued behind a low cmpl_ready, so that ok and no_match records sit side
    // by side in the output queue when rail 3's reset is seen. The no_match records keep their status.
    $display("reset_rx: mixed records queued across a rail reset");
    cmpl_mode = 2;
    begin
      int bank = $urandom_range(7);
      for (int i = 0; i < 6; i++) begin
        plan p = new_plan(1, 0, 8'(140 + i), bank, i % 2 == 0);
        if (i % 2 == 1)
          model.expect_status(p.key, ST_NO_MATCH);
        wait_posts();
        void'(queue_frag(i % 3, p.key, 0, 0, 0, p.peer, p.seq, p.tag));
        step(60);
      end
    end
    rail_reset(3, 8);
    step(600);
    cmpl_mode = 0;
    drain(2000);

    // Rail 1's reset while every lookup in its in-flight buffer is answered retry for want of completion queue
    // room. Its TAINT lookups wait for a free entry, and every bank must still sweep.
    $display("reset_rx: rail reset with a full in-flight buffer");
    begin
      plan across [$];
      desc_item items [$];
      int bank = $urandom_range(7);
      for (int b = 0; b < 8; b++)
        across.push_back(new_plan(3, 0, 8'(150 + b), b));
      wait_posts();
      foreach (across[b]) begin
        items.push_back(queue_frag(0, across[b].key, 0, 2, 0, across[b].peer, across[b].seq, across[b].tag));
        items.push_back(queue_frag(2, across[b].key, 1, 2, 0, 8'(0), 16'(0), 32'(0)));
      end
      foreach (items[i])
        wait_sent(items[i]);
      step(100);
      foreach (across[b])
        model.expect_status(across[b].key, ST_DROPPED);

      // fill the queues of one bank through rail 1
      cmpl_mode = 2;
      for (int i = 0; i < 16; i++) begin
        plan p = new_plan(1, 0, 8'(160 + i % 4), bank);
        wait_posts();
        void'(queue_frag(1, p.key, 0, 0, 0, p.peer, p.seq, p.tag));
      end
      step(150);
      rail_reset(1, 8);
      step(30);
      cmpl_mode = 0;
      step(1200);
      foreach (across[b])
        void'(queue_frag(2, across[b].key, 2, 2, 0, 8'(0), 16'(0), 32'(0)));
      drain(3000);
      abort_stuck();
      drain(2000);
    end

    // Rail 2's reset while the sweeps after rail 6's reset answer all its lookups retry. Every fragment in
    // flight must become exactly one DROP notice, so rail 2's drop counter equals the drops in the completions.
    $display("reset_rx: rail reset while its lookups are retried");
    for (int round = 0; round < 3; round++) begin
      plan msgs [$];
      desc_item items [$];
      int marks [$];
      int reported = 0;
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      for (int i = 0; i < INFLIGHT_DEPTH; i++)
        msgs.push_back(new_plan(2, 0, 8'(120 + i)));
      wait_posts();
      foreach (msgs[i])
        marks.push_back(done_mark(msgs[i].key));
      axi_read(REG_RAIL + 12'h028, drops_before);

      // reset rail 6, then send one fragment of each message on rail 2
      fork
        rail_reset(6, 8);
      join_none
      step(20);
      foreach (msgs[i]) begin
        int own = i % 2;
        items.push_back(queue_frag(2, msgs[i].key, own, 1, 0, msgs[i].peer, msgs[i].seq, msgs[i].tag));
        void'(queue_frag(3 + i % 3, msgs[i].key, 1 - own, 1, 0, msgs[i].peer, msgs[i].seq, msgs[i].tag));
      end
      foreach (items[i])
        wait_sent(items[i]);
      step(10 + 8 * round);
      rail_reset(2, 8, 0);
      wait_rail_ready(2);
      wait_rail_ready(6);
      drain(3000);
      abort_stuck();

      // compare the rail's count with the completions
      axi_read(REG_RAIL + 12'h028, drops_after);
      foreach (msgs[i]) begin
        if (done_mark(msgs[i].key) != marks[i])
          reported += int'(cmpl_last[msgs[i].key].drop_count);
      end
      $display("round %0d: rail 2 counts %0d drops, completions report %0d", round, drops_after - drops_before,
               reported);
      if (int'(drops_after - drops_before) != reported)
        fail($sformatf("rail 2 counts %0d drops, its messages' completions report %0d", drops_after - drops_before,
                       reported));
    end
  endtask

  // Assert core_rst_n now, and forget every message, receive and epoch that it takes with it.
  function automatic void core_reset_assert();
    core_rst_n = 0;
    model.core_reset(cycle);
    $display("core reset at cycle %0d", cycle);
    plans.delete();
    for (int r = 0; r < 8; r++)
      rail_q[r].delete();
    post_q.delete();
    for (int i = 0; i < 1024; i++) begin
      key_rsv[i] = 0;
      recv_rsv[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      set_live[i] = 0;
      peer_seq[i] = 0;
    end
  endfunction

  // Start the reset runs' traffic: 4 to max_frags fragments, a fifth of the messages ordered, 16 peers
  function automatic void reset_traffic(int max_frags);
    gen_min_frags = 4;
    gen_max_frags = max_frags;
    gen_ordered_pct = 20;
    gen_peers = 16;
    gen_depth = 12;
    gen_on = 1;
  endfunction

  task automatic run_reset_core();
    bit [31:0] status;
    reset_traffic(40);
    step(1500);

    // Hold cmpl_ready and posts low for a cycle first, so that no transfer crosses the reset edge.
    gen_on = 0;
    cmpl_mode = 2;
    post_hold = 1;
    step(2);
    core_reset_assert();
    step(20);

    // offer a post and a descriptor from the first cycle after release
    begin
      plan p = new_plan(2, 0, 8'd3);
      plans.push_back(p);
    end
    core_rst_n = 1;
    core_release = cycle;
    cmpl_mode = 0;
    post_hold = 0;
    axi_read(REG_STATUS, status);
    if (status[0])
      fail("STATUS reports the clearing sweep done right after core reset");
    release_plans();
    wait_sweep();
    wait_rails_ready();
    gen_on = 1;
    step(1500);
    gen_on = 0;
    drain();
  endtask

  task automatic run_reset_cfg();
    bit [31:0] value;
    reset_traffic(32);
    step(600);
    axi_write(REG_CONTROL, 32'h0000_000f);
    axi_write(REG_EPOCH_PEER, 32'd77);
    axi_expect(REG_CONTROL, 32'h0000_000f);

    // reset the configuration unit alone, and read in its first cycle after release
    @(posedge cfg_clk);
    #(STEP);
    cfg_rst_n = 0;
    $display("cfg reset at cycle %0d", cycle);
    repeat (10) @(posedge cfg_clk);
    #(STEP);
    begin
      axi_req req = new();
      req.write = 0;
      req.addr = REG_ID;
      axi_q[1].push_back(req);
      cfg_rst_n = 1;
      while (!req.done)
        @(posedge cfg_clk);
      #(STEP);
      if (req.resp != OKAY || req.rdata != 32'h524D5501)
        fail($sformatf("ID read in the first cycle after cfg reset: %h, response %0d", req.rdata, req.resp));
    end
    axi_expect(REG_CONTROL, 32'h0000_00ff);
    axi_expect(REG_EPOCH_PEER, 32'd0);
    axi_read(REG_BANK + 12'h008, value);
    $display("bank 0 completions %0d right after cfg reset", value);
    if (value > 8)
      fail($sformatf("bank 0 completion counter %0d is not cleared by cfg reset", value));
    step(1500);
    gen_on = 0;
    drain();
  endtask

  // wait until a key's next message completes
  function automatic int done_mark(bit [9:0] key);
    return cmpl_n.exists(key) ? cmpl_n[key] : 0;
  endfunction

  task automatic wait_done(bit [9:0] key, int limit = 3000, int mark = -1);
    int guard = 0;
    int start_mark = (mark >= 0) ? mark : done_mark(key);
    while (done_mark(key) == start_mark && guard < limit) begin
      step();
      guard++;
    end
    if (guard == limit) begin
      fail($sformatf("key %0d does not complete", key));
      if (model.open_msg(key) != null)
        model.dump(model.open_msg(key));
    end
  endtask

  task automatic run_ordering();
    bit [31:0] tag;
    int recv [$];
    bit [9:0] keys [$];

    // consecutive ordered headers of one peer on two rails
    $display("ordering: consecutive ordered headers");
    for (int i = 0; i < 12; i++) begin
      plan a = new_plan(1, 1, 8'd7);
      plan b = new_plan(1, 1, 8'd7);
      longint at;
      wait_posts();
      at = cycle + 2;
      if (i % 2 == 0) begin
        void'(queue_frag(i % 8, a.key, 0, 0, 1, a.peer, a.seq, a.tag, at));
        void'(queue_frag((i + 3) % 8, b.key, 0, 0, 1, b.peer, b.seq, b.tag, at));
      end
      else begin
        void'(queue_frag(i % 8, b.key, 0, 0, 1, b.peer, b.seq, b.tag, at));
        void'(queue_frag((i + 3) % 8, a.key, 0, 0, 1, a.peer, a.seq, a.tag, at + 1));
      end
      step(30);
    end
    drain();

    // equal-tag receives matched in posting order, ordered headers sent in reverse
    $display("ordering: equal-tag receives");
    tag = free_tag(3);
    for (int i = 0; i < 3; i++)
      recv.push_back(post_recv(tag, 8'd9));
    wait_posts();
    for (int i = 2; i >= 0; i--) begin
      int key = free_key();
      keys.push_front(10'(key));
      void'(queue_frag(i, 10'(key), 0, 1, 1, 8'd9, peer_seq[9] + 16'(i), tag, cycle + 20 * (2 - i)));
      void'(queue_frag(i + 4, 10'(key), 1, 1, 1, 8'd0, 16'd0, 32'd0));
    end
    peer_seq[9] = peer_seq[9] + 16'd3;
    drain();
    foreach (keys[i]) begin
      if (cmpl_last[keys[i]].recv_id != 10'(recv[i]))
        fail($sformatf("ordered msg_seq %0d of peer 9 took recv_id %0d, expected %0d", i, cmpl_last[keys[i]].recv_id,
                       recv[i]));
    end

    // unordered equal-tag messages, one after the other
    tag = free_tag(3);
    recv.delete();
    keys.delete();
    for (int i = 0; i < 3; i++)
      recv.push_back(post_recv(tag, 8'd10));
    wait_posts();
    for (int i = 0; i < 3; i++) begin
      int key = free_key();
      keys.push_back(10'(key));
      void'(queue_frag(i, 10'(key), 0, 0, 0, 8'd10, 16'd0, tag));
      wait_done(10'(key));
      if (cmpl_last[10'(key)].recv_id != 10'(recv[i]))
        fail($sformatf("unordered message %0d of tag %h took recv_id %0d, expected %0d", i, tag,
                       cmpl_last[10'(key)].recv_id, recv[i]));
    end

    // more early ordered headers than the wait list holds
    $display("ordering: wait list overflow");
    begin
      plan late;
      plan early [$];
      late = new_plan(2, 1, 8'd11);
      for (int i = 0; i < WAIT_LIST_DEPTH + 2; i++)
        early.push_back(new_plan(1, 1, 8'd11));
      wait_posts();
      foreach (early[i])
        void'(queue_frag(i % 8, early[i].key, 0, 0, 1, early[i].peer, early[i].seq, early[i].tag));
      step(400);
      void'(queue_frag(2, late.key, 0, 1, 1, late.peer, late.seq, late.tag));
      void'(queue_frag(5, late.key, 1, 1, 1, 8'd0, 16'd0, 32'd0));
      drain();
    end

    // two same-tag headers one cycle apart, one receive
    $display("ordering: same-tag headers");
    for (int i = 0; i < 4; i++) begin
      int key_a = free_key();
      int key_b = free_key();
      int ok = 0;
      tag = free_tag();
      void'(post_recv(tag, 8'd13));
      wait_posts();
      void'(queue_frag(i, 10'(key_a), 0, 0, 0, 8'd13, 16'd0, tag, cycle + 3));
      void'(queue_frag(i + 4, 10'(key_b), 0, 0, 0, 8'd13, 16'd0, tag, cycle + 3 + i % 2));
      drain();
      ok = (cmpl_last[10'(key_a)].status == ST_OK) + (cmpl_last[10'(key_b)].status == ST_OK);
      ok += 2 * ((cmpl_last[10'(key_a)].status == ST_NO_MATCH) + (cmpl_last[10'(key_b)].status == ST_NO_MATCH));
      if (ok != 3)
        fail($sformatf("same-tag headers complete %0d and %0d, expected one ok and one no_match",
                       cmpl_last[10'(key_a)].status, cmpl_last[10'(key_b)].status));
    end

    ordering_spread_receives();
  endtask

  // Receive A waits in its set while 1,500 other receives are posted and matched, a share of them in the same
  // set, so that its other ways are stored and freed many times. Receive B with A's tag and peer then lands in
  // the set, and a header for them must take A, the older.
  task automatic ordering_spread_receives();
    bit [31:0] tag = free_tag(2);
    bit [7:0] set = tag_set(tag);
    bit [7:0] peer = 8'd16;
    int recv_a;
    int recv_b;
    int posted = 0;
    int in_set = 0;
    int key_a;
    int key_b;
    $display("ordering: 1,500 posts between two equal receives");
    recv_a = post_recv(tag, peer);
    wait_posts();
    gen_depth = 8;
    while (posted < 1500) begin
      plan p;
      if (plans.size() >= 32 || post_q.size() >= 8) begin
        step();
        continue;
      end
      p = new_plan(1, 0, 8'($urandom_range(63)), -1, 0);
      if (p == null) begin
        step();
        continue;
      end

      // Every fourth receive goes to A's set while it has a way to spare beside the one kept for B.
      if (posted % 4 == 0 && set_live[set] <= 2) begin
        do begin
          p.tag = $urandom();
          p.tag[7:0] = set ^ p.tag[15:8] ^ p.tag[23:16] ^ p.tag[31:24];
        end while (p.tag == tag);
        in_set++;
      end
      else if (p.tag == tag)
        p.tag = ~tag;
      void'(post_recv(p.tag, p.peer));
      p.post_index = posts_accepted + post_q.size();
      plans.push_back(p);
      posted++;
      if (posted % 500 == 0)
        $display("cycle %0d: %0d receives posted, %0d of them in set %0d", cycle, posted, in_set, set);
    end
    drain();

    // B, then two headers of A's tag and peer, the second after the first completes
    recv_b = post_recv(tag, peer);
    wait_posts();
    key_a = free_key();
    model.expect_status(10'(key_a), ST_OK);
    void'(queue_frag(3, 10'(key_a), 0, 0, 0, peer, 16'd0, tag));
    wait_done(10'(key_a));
    key_b = free_key();
    model.expect_status(10'(key_b), ST_OK);
    void'(queue_frag(6, 10'(key_b), 0, 0, 0, peer, 16'd0, tag));
    wait_done(10'(key_b));
    $display("ordering: A (recv_id %0d) and B (recv_id %0d) in set %0d with %0d receives between them; headers took %0d, then %0d",
             recv_a, recv_b, set, posted, cmpl_last[10'(key_a)].recv_id, cmpl_last[10'(key_b)].recv_id);
    if (cmpl_last[10'(key_a)].recv_id != 10'(recv_a) || cmpl_last[10'(key_b)].recv_id != 10'(recv_b))
      fail($sformatf("tag %h peer %0d: headers took recv_id %0d, then %0d; expected A (%0d), then B (%0d)", tag, peer,
                     cmpl_last[10'(key_a)].recv_id, cmpl_last[10'(key_b)].recv_id, recv_a, recv_b));
    drain();
  endtask

  task automatic run_bank_hazards();
    real latency;
    real worst;
    int bank_cycles;
    int bank_worst;

    // S, T, S grants in one bank: two matched messages streamed from alternate rails
    $display("bank hazards: S, T, S grants");
    for (int round = 0; round < 3; round++) begin
      int bank = round * 3;
      plan s = new_plan(60, 0, 8'd1, bank);
      plan t = new_plan(40, 0, 8'd2, bank);
      plan u = new_plan(30, 0, 8'd3, bank);
      wait_posts();
      void'(queue_frag(0, s.key, 0, 59, 0, s.peer, s.seq, s.tag));
      void'(queue_frag(1, t.key, 0, 39, 0, t.peer, t.seq, t.tag));
      void'(queue_frag(2, u.key, 0, 29, 0, u.peer, u.seq, u.tag));
      step(120);
      for (int i = 1; i < 60; i++)
        void'(queue_frag((2 * i) % 8, s.key, i, 59, 0, 8'd0, 16'd0, 32'd0));
      for (int i = 1; i < 40; i++)
        void'(queue_frag((2 * i + 1) % 8, t.key, i, 39, 0, 8'd0, 16'd0, 32'd0));
      if (round > 0) begin
        for (int i = 1; i < 30; i++)
          void'(queue_frag((i + round) % 8, u.key, i, 29, 0, 8'd0, 16'd0, 32'd0));
      end
      else begin
        for (int i = 1; i < 30; i++)
          void'(queue_frag(i % 8, u.key, i, 29, 0, 8'd0, 16'd0, 32'd0, cycle + 400));
      end
      drain();
    end

    // last fragments around the closing of the bank gate
    $display("bank hazards: lookups around the gate closing");
    worst = 0.0;
    bank_worst = -1;
    for (int gap = 0; gap < 24; gap++) begin
      bank_path_probe(gap % 8, 4 + gap, latency, bank_cycles);
      if (latency > worst)
        worst = latency;
      if (bank_cycles > bank_worst)
        bank_worst = bank_cycles;
    end
    $display("gate probes: worst %.1f cycles from the sampling rx edge to cmpl_valid", worst);
    if (worst > real'(CROSSING_CYCLES + BANK_PATH_LIMIT))
      fail($sformatf("gate probe completes %.1f cycles after its descriptor, bound %0d", worst,
                     CROSSING_CYCLES + BANK_PATH_LIMIT));
    if (bank_worst >= 0) begin
      $display("gate probes: worst bank path %0d core cycles from the lookup register", bank_worst);
      if (bank_worst > BANK_PATH_LIMIT)
        fail($sformatf("gate probe's bank path of %0d core cycles, bound %0d", bank_worst, BANK_PATH_LIMIT));
    end

    // drop while the header is deferred
    $display("bank hazards: drop while the header is deferred");
    begin
      plan early [$];
      plan big;
      plan first;
      first = new_plan(1, 1, 8'd20);
      for (int i = 0; i < WAIT_LIST_DEPTH; i++)
        early.push_back(new_plan(1, 1, 8'd20));
      big = new_plan(21, 1, 8'd20);
      wait_posts();
      foreach (early[i])
        void'(queue_frag((i % 4) * 2, early[i].key, 0, 0, 1, early[i].peer, early[i].seq, early[i].tag));
      step(200);
      void'(queue_frag(1, big.key, 0, 20, 1, big.peer, big.seq, big.tag));
      step(200);
      for (int i = 1; i < 21; i++)
        void'(queue_frag(3, big.key, i, 20, 1, 8'd0, 16'd0, 32'd0));
      model.expect_status(big.key, ST_DROPPED);
      step(600);
      void'(queue_frag(5, first.key, 0, 0, 1, first.peer, first.seq, first.tag));
      drain();
    end
  endtask

  task automatic run_backpressure();
    // completions held back while small messages flow into every bank
    gen_min_frags = 1;
    gen_max_frags = 3;
    gen_ordered_pct = 10;
    gen_peers = 64;
    gen_depth = 8;
    cmpl_mode = 2;
    gen_on = 1;
    $display("backpressure: cmpl_ready low for 4000 cycles");
    step(4000);
    cmpl_mode = 0;
    step(1000);

    // one-fragment messages over every bank, random cmpl_ready
    $display("backpressure: one-fragment messages, cmpl_ready 30%%");
    gen_max_frags = 1;
    cmpl_mode = 1;
    cmpl_ready_pct = 30;
    step(2000);
    gen_on = 0;
    drain();
    cmpl_mode = 0;
    drain();

    // post_full records and message completions waiting together for cmpl_ready
    $display("backpressure: post_full records beside queued completions");
    begin
      bit [31:0] tags [$];
      bit [7:0] set = 8'($urandom());
      int fulls = model.by_status[ST_POST_FULL];
      for (int i = 0; i < 256 && set_live[set] != 0; i++)
        set = set + 8'd1;
      for (int i = 0; i < MATCH_WAYS + 3; i++) begin
        bit [31:0] tag = $urandom();
        tag[7:0] = set ^ tag[15:8] ^ tag[23:16] ^ tag[31:24];
        tags.push_back(tag);
      end
      for (int i = 0; i < MATCH_WAYS; i++)
        void'(post_recv(tags[i], 8'd70));
      cmpl_mode = 2;
      for (int i = 0; i < 12; i++)
        plans.push_back(new_plan($urandom_range(3, 1), 0, 8'd71));
      wait_posts();
      release_plans();
      step(150);
      for (int i = MATCH_WAYS; i < MATCH_WAYS + 3; i++)
        void'(post_recv(tags[i], 8'd70));
      step(50);
      cmpl_mode = 0;
      wait_posts();
      drain();
      if (model.by_status[ST_POST_FULL] != fulls + 3)
        fail($sformatf("%0d post_full records for three receives beyond a full set",
                       model.by_status[ST_POST_FULL] - fulls));

      // match the four stored receives
      for (int i = 0; i < MATCH_WAYS; i++) begin
        int key = free_key();
        model.expect_status(10'(key), ST_OK);
        queue_striped(10'(key), 2, 0, 8'd70, 16'd0, tags[i]);
      end
      drain();
    end
  endtask

  task automatic run_config();
    bit [31:0] value;
    int rail_sent [8];
    int rail_drops [8];
    int bank_done [8];
    int lone;
    int match_count;
    int no_match_count;
    int fulls;
    int posts;

    // identity and plain registers
    axi_expect(REG_ID, 32'h524D5501);
    axi_expect(REG_CONTROL, 32'h0000_00ff);
    axi_expect(REG_STATUS, 32'h1, 32'h1);
    axi_expect(REG_EPOCH_PEER, 32'd0);
    axi_write(REG_CONTROL, 32'h0000_005a);
    axi_expect(REG_CONTROL, 32'h0000_005a);
    axi_write(REG_CONTROL, 32'h0000_00fb);
    axi_write(REG_ID, 32'h0, SLVERR);
    axi_expect(REG_ID, 32'h524D5501);
    axi_write(REG_STATUS, 32'h0, SLVERR);
    axi_write(REG_RAIL + 12'h004, 32'h0, SLVERR);
    axi_read(12'h040, value, SLVERR);
    axi_write(12'h040, 32'h1234, SLVERR);
    axi_read(12'h3f0, value, SLVERR);
    axi_write(REG_EPOCH_PEER, 32'd200);
    axi_expect(REG_EPOCH_PEER, 32'd200, 32'hff);

    // write-only registers read as zero, address bits 1:0 ignored, holes in the map
    axi_expect(REG_COUNTER_CLEAR, 32'd0);
    axi_expect(REG_ABORT_KEY, 32'd0);
    axi_expect(REG_ID + 12'h3, 32'h524D5501);
    axi_expect(REG_CONTROL + 12'h2, 32'h0000_00fb);
    axi_read(REG_RAIL + 12'h0c, value, SLVERR);
    axi_read(REG_RAIL + 12'h7c, value, SLVERR);
    axi_read(REG_MATCH + 12'h14, value, SLVERR);
    axi_read(REG_MATCH + 12'h10, value);
    axi_write(REG_MATCH + 12'h10, 32'h0, SLVERR);
    axi_write(REG_BANK + 12'h0c, 32'h0, SLVERR);

    // counters over known traffic, with a sequence gap on a checked and an unchecked rail
    counter_clear();
    posts = posts_accepted;
    for (int i = 0; i < 24; i++) begin
      plan p = new_plan($urandom_range(12, 1), 0, 8'($urandom_range(20)));
      plans.push_back(p);
      wait_posts();
      release_plans();
      if (i % 3 == 2)
        drain(3000);
    end
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1)
        axi_write(REG_CONTROL, 32'h0000_0004);
      for (int r = 0; r < 8; r++) begin
        plan p = new_plan(1, 0, 8'd30);
        desc_item gap;
        wait_posts();
        gap = queue_frag(r, p.key, 0, 0, 0, p.peer, p.seq, p.tag);
        gap.bad_seq = 1;
        drain(3000);
      end
    end

    // a fragment held long before its header, which has no receive
    lone = free_key();
    void'(queue_frag(1, 10'(lone), 1, 1, 0, 8'd0, 16'd0, 32'd0));
    step(200);
    model.expect_status(10'(lone), ST_NO_MATCH);
    void'(queue_frag(6, 10'(lone), 0, 1, 0, 8'd31, 16'd0, free_tag()));
    drain(3000);

    // expected counts from the model's record
    for (int r = 0; r < 8; r++) begin
      rail_sent[r] = 0;
      rail_drops[r] = 0;
    end
    for (int b = 0; b < 8; b++)
      bank_done[b] = 0;
    foreach (model.all_msgs[i]) begin
      ref_msg m = model.all_msgs[i];
      foreach (m.frags[j]) begin
        rail_sent[m.frags[j].rail]++;
        if (!m.frags[j].placed && (m.status == ST_OK || m.status == ST_DROPPED))
          rail_drops[m.frags[j].rail]++;
      end
      if (m.done)
        bank_done[key_bank(m.key)]++;
    end
    match_count = model.by_status[ST_OK] + model.by_status[ST_DROPPED];
    no_match_count = model.by_status[ST_NO_MATCH];
    for (int r = 0; r < 8; r++) begin
      axi_expect(REG_RAIL + 12'(16 * r), 32'(rail_sent[r]));
      axi_expect(REG_RAIL + 12'(16 * r) + 12'h4, 32'd1);
      axi_expect(REG_RAIL + 12'(16 * r) + 12'h8, 32'(rail_drops[r]));
    end
    for (int b = 0; b < 8; b++) begin
      axi_read(REG_BANK + 12'(16 * b), value);
      if (value == 0 && bank_done[b] > 0)
        fail($sformatf("bank %0d counts no lookups", b));
      axi_expect(REG_BANK + 12'(16 * b) + 12'h8, 32'(bank_done[b]));
      axi_expect(REG_BANK + 12'(16 * b) + 12'hc, 32'd0);
    end
    axi_expect(REG_MATCH + 12'h0, 32'(match_count));
    axi_expect(REG_MATCH + 12'h4, 32'(no_match_count));
    axi_expect(REG_MATCH + 12'h8, 32'd0);
    axi_expect(REG_MATCH + 12'hc, 32'(posts_accepted - posts));
    axi_expect(REG_MATCH + 12'h10, 32'd0);
    counter_clear();
    axi_expect(REG_RAIL, 32'd0);
    axi_expect(REG_BANK + 12'h8, 32'd0);
    axi_expect(REG_MATCH + 12'hc, 32'd0);
    axi_write(REG_CONTROL, 32'h0000_00ff);

    // epoch write and read with every gate closed
    wait_gates_closed(100, "before the epoch write");
    axi_write(REG_EPOCH_PEER, 32'd33);
    axi_write(REG_EPOCH_VALUE, 32'd100);
    model.epoch_write(8'd33, 16'd100);
    peer_seq[33] = 16'd100;
    axi_expect(REG_EPOCH_VALUE, 32'd100, 32'hffff);
    begin
      plan p = new_plan(2, 1, 8'd33);
      plan q;
      int stale_key;
      wait_posts();
      queue_striped(p.key, 2, 1, 8'd33, p.seq, p.tag);
      drain();
      stale_key = free_key();
      model.expect_status(10'(stale_key), ST_PROTOCOL);
      void'(queue_frag(4, 10'(stale_key), 0, 0, 1, 8'd33, 16'd99, free_tag()));
      drain();
      axi_write(REG_EPOCH_PEER, 32'd33);
      axi_expect(REG_EPOCH_VALUE, 32'd101, 32'hffff);
    end

    // every bit of the four counters in one epoch word, then a wrap from 0xffff
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int i = 0; i < 4; i++) begin
        bit [15:0] value = (pattern == 0) ? 16'ha5c3 ^ 16'(i * 16'h1111) : ~(16'ha5c3 ^ 16'(i * 16'h1111));
        axi_write(REG_EPOCH_PEER, 32'(244 + i));
        axi_write(REG_EPOCH_VALUE, 32'(value));
        model.epoch_write(8'(244 + i), value);
        peer_seq[244 + i] = value;
      end
      for (int i = 0; i < 4; i++) begin
        axi_write(REG_EPOCH_PEER, 32'(244 + i));
        axi_expect(REG_EPOCH_VALUE, 32'(peer_seq[244 + i]), 32'hffff);
      end
    end
    axi_write(REG_EPOCH_PEER, 32'd247);
    axi_write(REG_EPOCH_VALUE, 32'hffff);
    model.epoch_write(8'd247, 16'hffff);
    peer_seq[247] = 16'hffff;
    begin
      plan top = new_plan(2, 1, 8'd247);
      plan wrapped = new_plan(2, 1, 8'd247);
      wait_posts();
      model.expect_status(top.key, ST_OK);
      model.expect_status(wrapped.key, ST_OK);
      queue_striped(wrapped.key, 2, 1, 8'd247, wrapped.seq, wrapped.tag);
      step(100);
      queue_striped(top.key, 2, 1, 8'd247, top.seq, top.tag);
      drain();
      axi_write(REG_EPOCH_PEER, 32'd247);
      axi_expect(REG_EPOCH_VALUE, 32'd1, 32'hffff);
    end

    // EPOCH_VALUE written and read at once, either channel up to 3 cycles ahead. The read may return the
    // old or the new value, and the new one must stand.
    axi_write(REG_EPOCH_PEER, 32'd240);
    for (int offset = -3; offset <= 3; offset++) begin
      bit [15:0] previous = peer_seq[240];
      bit [15:0] written = 16'($urandom());
      bit [31:0] seen;
      fork
        begin
          repeat ((offset > 0) ? offset : 0) @(posedge cfg_clk);
          axi_write(REG_EPOCH_VALUE, 32'(written));
        end
        begin
          repeat ((offset < 0) ? -offset : 0) @(posedge cfg_clk);
          axi_read(REG_EPOCH_VALUE, seen);
        end
      join
      model.epoch_write(8'd240, written);
      peer_seq[240] = written;
      $display("epoch write %h, delayed %0d cycles against the read: read %h", written, offset, seen[15:0]);
      if (seen[15:0] != previous && seen[15:0] != written)
        fail($sformatf("EPOCH_VALUE reads %h while %h is written over %h", seen[15:0], written, previous));
      axi_expect(REG_EPOCH_VALUE, 32'(written), 32'hffff);
    end

    // slot abort with every gate closed: fragments held without their header
    wait_gates_closed(100, "before the abort");
    begin
      int key = free_key();
      int mark;
      void'(queue_frag(2, 10'(key), 1, 3, 0, 8'd0, 16'd0, 32'd0));
      void'(queue_frag(5, 10'(key), 2, 3, 0, 8'd0, 16'd0, 32'd0));
      step(300);
      wait_gates_closed(100, "with fragments held");
      mark = done_mark(10'(key));
      model.abort_request(10'(key));
      model.expect_status(10'(key), ST_ABORTED);
      axi_write(REG_ABORT_KEY, 32'(key));
      wait_done(10'(key), 500, mark);
      if (model.key_busy(10'(key)))
        fail($sformatf("abort of key %0d gives no completion", key));
      key_rsv[key] = 1;
      step(100);

      // later fragments of the key start a new message
      begin
        bit [31:0] tag = free_tag();
        void'(post_recv(tag, 8'd35));
        wait_posts();
        model.expect_status(10'(key), ST_OK);
        queue_striped(10'(key), 4, 0, 8'd35, 16'd0, tag);
        drain();
      end
    end

    // abort of a free slot, and abort refused while the header waits for its epoch
    begin
      int key = free_key();
      plan p [$];
      axi_write(REG_ABORT_KEY, 32'(key));
      key_rsv[key] = 0;
      for (int i = 0; i < 3; i++)
        p.push_back(new_plan(1, 1, 8'd34));
      wait_posts();
      void'(queue_frag(1, p[2].key, 0, 0, 1, p[2].peer, p[2].seq, p[2].tag));
      step(200);
      axi_write(REG_ABORT_KEY, 32'(p[2].key), SLVERR);
      void'(queue_frag(2, p[0].key, 0, 0, 1, p[0].peer, p[0].seq, p[0].tag));
      void'(queue_frag(3, p[1].key, 0, 0, 1, p[1].peer, p[1].seq, p[1].tag));
      drain();
    end

    // abort refused in every bank while the headers wait for their epoch
    begin
      plan first = new_plan(1, 1, 8'd36);
      plan waiting [$];
      for (int b = 0; b < 8; b++)
        waiting.push_back(new_plan(1, 1, 8'd36, b));
      wait_posts();
      foreach (waiting[b])
        void'(queue_frag(b, waiting[b].key, 0, 0, 1, waiting[b].peer, waiting[b].seq, waiting[b].tag));
      step(200);
      foreach (waiting[b]) begin
        model.expect_status(waiting[b].key, ST_OK);
        axi_write(REG_ABORT_KEY, 32'(waiting[b].key), SLVERR);
      end
      void'(queue_frag(0, first.key, 0, 0, 1, first.peer, first.seq, first.tag));
      drain();
    end

    config_aborts_in_traffic();
  endtask

  // Slot aborts while match results flow. Each aborted message has two to four fragments held on other rails and
  // no header, so its abort sends a flush release, while short messages from every rail keep the match unit busy.
  task automatic config_aborts_in_traffic();
    bit [9:0] aborted [$];
    longint seen_before = aborts_seen;
    longint beside_before = aborts_beside_results;
    longint results = 0;
    longint traffic_cycles = 0;
    $display("config: slot aborts during match traffic");
    gen_min_frags = 1;
    gen_max_frags = 1;
    gen_ordered_pct = 0;
    gen_peers = 64;
    gen_depth = 8;
    for (int batch = 0; batch < 3; batch++) begin
      bit [9:0] keys [$];
      desc_item items [$];

      // Hold each batch's fragments while the rails are quiet. A fragment still retried when its abort lands
      // would open the slot again, as the interface allows, and that message would never complete.
      gen_on = 0;
      while (plans.size() > 0 || !rails_empty())
        step();
      for (int k = 0; k < 16; k++) begin
        int i = 16 * batch + k;
        int key = free_key(i % 8);
        int frags = 2 + i % 3;
        if (key < 0) begin
          fail("no free key for a slot abort");
          break;
        end
        for (int j = 1; j <= frags; j++)
          items.push_back(queue_frag((i + 3 * j) % 8, 10'(key), j, frags, 0, 8'd0, 16'd0, 32'd0));
        keys.push_back(10'(key));
      end
      foreach (items[j])
        wait_sent(items[j]);
      step(100);

      // abort them one at a time under traffic
      gen_on = 1;
      step(200);
      results -= match_results;
      traffic_cycles -= cycle;
      foreach (keys[k]) begin
        int mark = done_mark(keys[k]);
        model.abort_request(keys[k]);
        model.expect_status(keys[k], ST_ABORTED);
        axi_write(REG_ABORT_KEY, 32'(keys[k]));
        wait_done(keys[k], 500, mark);
        key_rsv[keys[k]] = 1;
        aborted.push_back(keys[k]);
      end
      results += match_results;
      traffic_cycles += cycle;
      $display("cycle %0d: %0d slot aborts done", cycle, aborted.size());
    end
    gen_on = 0;
    if (abort_probes == 0)
      $display("note: the bank cluster is not visible in this build, so aborts beside match results are not counted");
    else begin
      $display("slot aborts: %0d in %0d cycles of traffic with %0d match results registered; %0d aborts pending in a cycle with a match result",
               aborts_seen - seen_before, traffic_cycles, results, aborts_beside_results - beside_before);
      $display("FIGURE aborts_beside_match_results %0d", aborts_beside_results - beside_before);
    end
    drain();

    // The aborted keys carry whole messages again. A held copy left on a rail would be replayed at their release
    // as a fragment of the aborted message, and every hold buffer must then take its full depth again.
    $display("config: aborted keys used again");
    foreach (aborted[i]) begin
      plan p = new();
      p.key = aborted[i];
      p.frags = 4;
      p.ordered = 0;
      p.peer = 8'd37;
      p.seq = 16'($urandom());
      p.tag = free_tag();
      void'(post_recv(p.tag, p.peer));
      p.post_index = posts_accepted + post_q.size();
      model.expect_status(p.key, ST_OK);
      plans.push_back(p);
      if (post_q.size() > 16)
        wait_posts();
    end
    drain();
    check_hold_capacity();
  endtask

  task automatic run_faults();
    // hold buffer full: fragments of an unmatched message ahead of its header
    $display("faults: hold buffer full");
    begin
      plan p = new_plan(25, 0, 8'd50);
      wait_posts();
      for (int i = 1; i < 25; i++)
        void'(queue_frag(0, p.key, i, 24, 0, 8'd0, 16'd0, 32'd0));
      model.expect_status(p.key, ST_DROPPED);
      step(300);
      void'(queue_frag(1, p.key, 0, 24, 0, p.peer, p.seq, p.tag));
      drain();
    end

    // no receive posted
    $display("faults: no_match");
    begin
      int key = free_key();
      model.expect_status(10'(key), ST_NO_MATCH);
      queue_striped(10'(key), 6, 0, 8'd51, 16'd0, free_tag());
      drain();
    end

    // duplicate fragment, after and before the match
    $display("faults: duplicates");
    begin
      plan p = new_plan(4, 0, 8'd52);
      plan q = new_plan(4, 0, 8'd52);
      plan h = new_plan(3, 0, 8'd52);
      wait_posts();
      model.expect_status(p.key, ST_PROTOCOL);
      void'(queue_frag(0, p.key, 0, 3, 0, p.peer, p.seq, p.tag));
      void'(queue_frag(1, p.key, 1, 3, 0, 8'd0, 16'd0, 32'd0));
      void'(queue_frag(2, p.key, 2, 3, 0, 8'd0, 16'd0, 32'd0, cycle + 100));
      void'(queue_frag(3, p.key, 1, 3, 0, 8'd0, 16'd0, 32'd0, cycle + 200));
      void'(queue_frag(3, p.key, 3, 3, 0, 8'd0, 16'd0, 32'd0, cycle + 300));
      model.expect_status(q.key, ST_PROTOCOL);
      void'(queue_frag(4, q.key, 2, 3, 0, 8'd0, 16'd0, 32'd0));
      void'(queue_frag(5, q.key, 2, 3, 0, 8'd0, 16'd0, 32'd0, cycle + 20));
      void'(queue_frag(6, q.key, 0, 3, 0, q.peer, q.seq, q.tag, cycle + 100));
      void'(queue_frag(7, q.key, 1, 3, 0, 8'd0, 16'd0, 32'd0, cycle + 200));
      void'(queue_frag(1, q.key, 3, 3, 0, 8'd0, 16'd0, 32'd0, cycle + 300));
      model.expect_status(h.key, ST_PROTOCOL);
      void'(queue_frag(0, h.key, 0, 2, 0, h.peer, h.seq, h.tag, cycle + 300));
      void'(queue_frag(3, h.key, 0, 2, 0, h.peer, h.seq, h.tag, cycle + 400));
      void'(queue_frag(6, h.key, 1, 2, 0, 8'd0, 16'd0, 32'd0, cycle + 500));
      void'(queue_frag(7, h.key, 2, 2, 0, 8'd0, 16'd0, 32'd0, cycle + 600));
      drain();
    end

    // a copy of every fragment of a 64-fragment message in every bank, after the originals were placed
    $display("faults: duplicates of every fragment");
    begin
      plan p [$];
      for (int b = 0; b < 8; b++)
        p.push_back(new_plan(64, 0, 8'd57, b));
      wait_posts();
      foreach (p[b]) begin
        model.expect_status(p[b].key, ST_PROTOCOL);
        for (int i = 0; i < 63; i++)
          void'(queue_frag((b + i) % 8, p[b].key, i, 63, 0, p[b].peer, p[b].seq, p[b].tag));
      end
      foreach (p[b])
        wait_placed(p[b].key, 62, 2000);
      step(50);
      foreach (p[b]) begin
        for (int i = 0; i < 63; i++)
          void'(queue_frag((b + i + 3) % 8, p[b].key, i, 63, 0, p[b].peer, p[b].seq, p[b].tag));
      end
      step(400);
      foreach (p[b])
        void'(queue_frag(b, p[b].key, 63, 63, 0, 8'd0, 16'd0, 32'd0));
      drain();
    end

    // frag_last that differs from the first fragment's
    $display("faults: frag_last mismatch");
    begin
      plan p = new_plan(4, 0, 8'd53);
      wait_posts();
      model.expect_status(p.key, ST_PROTOCOL);
      void'(queue_frag(0, p.key, 0, 3, 0, p.peer, p.seq, p.tag));
      void'(queue_frag(1, p.key, 1, 3, 0, 8'd0, 16'd0, 32'd0));
      void'(queue_frag(2, p.key, 2, 3, 0, 8'd0, 16'd0, 32'd0));
      void'(queue_frag(3, p.key, 3, 5, 0, 8'd0, 16'd0, 32'd0, cycle + 200));
      drain();
    end

    // ordered header behind its epoch
    $display("faults: stale ordered header");
    begin
      plan p = new_plan(2, 1, 8'd54);
      int key;
      wait_posts();
      queue_striped(p.key, 2, 1, p.peer, p.seq, p.tag);
      drain();
      key = free_key();
      void'(post_recv(free_tag(), 8'd54));
      model.expect_status(10'(key), ST_PROTOCOL);
      void'(queue_frag(3, 10'(key), 0, 1, 1, 8'd54, p.seq, free_tag()));
      void'(queue_frag(4, 10'(key), 1, 1, 1, 8'd0, 16'd0, 32'd0));
      drain();
    end

    // a fifth receive in a full set
    $display("faults: post_full");
    begin
      bit [31:0] tags [$];
      bit [7:0] set;
      int ids [$];
      set = 8'($urandom());
      for (int i = 0; i < 256 && set_live[set] != 0; i++)
        set = set + 8'd1;
      for (int i = 0; i < 5; i++) begin
        bit [31:0] tag = $urandom();
        tag[7:0] = set ^ tag[15:8] ^ tag[23:16] ^ tag[31:24];
        tags.push_back(tag);
        ids.push_back(post_recv(tag, 8'd55));
      end
      wait_posts();
      step(50);
      if (model.by_status[ST_POST_FULL] != 1)
        fail($sformatf("%0d post_full records for five receives in one set", model.by_status[ST_POST_FULL]));

      // Six more receives for the full set while cmpl_ready is low, so that their records back up, and a
      // post for another set behind them.
      cmpl_mode = 2;
      for (int i = 0; i < 6; i++) begin
        bit [31:0] tag = $urandom();
        tag[7:0] = set ^ tag[15:8] ^ tag[23:16] ^ tag[31:24];
        void'(post_recv(tag, 8'd55));
      end
      void'(post_recv(free_tag(), 8'd55));
      step(200);
      cmpl_mode = 0;
      wait_posts();
      step(50);
      if (model.by_status[ST_POST_FULL] != 7)
        fail($sformatf("%0d post_full records for eleven receives in one set", model.by_status[ST_POST_FULL]));
      for (int i = 0; i < 4; i++) begin
        int key = free_key();
        model.expect_status(10'(key), ST_OK);
        queue_striped(10'(key), 3, 0, 8'd55, 16'd0, tags[i]);
      end
      drain();
    end

    // header held and replayed, and a sequence gap that is processed normally
    $display("faults: held header and sequence gap");
    begin
      plan p = new_plan(9, 0, 8'd56);
      desc_item gap;
      wait_posts();
      for (int i = 0; i < 9; i++) begin
        gap = queue_frag(i % 8, p.key, i, 8, 0, p.peer, p.seq, p.tag, cycle + 10 * (8 - i));
        gap.bad_seq = (i == 4);
      end
      model.expect_status(p.key, ST_OK);
      drain();
    end

    // Ordered message n+1 is counted whole by drops while its header waits for n. Then n matches while the
    // bank's completion queue is full, so the completion of n+1 is owed at its match and must come later.
    $display("faults: completion owed at the match");
    begin
      int bank = $urandom_range(7);
      int lead_recv;
      int owed_recv;
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      plan fill = new_plan(HOLD_DEPTH + 1, 0, 8'd58);
      plan lead = tagged_plan(1, 8'd59, free_tag(), (bank + 1) % 8, lead_recv);
      plan owed = tagged_plan(2, 8'd59, free_tag(), bank, owed_recv);
      plan block [$];
      for (int i = 0; i < 14; i++)
        block.push_back(new_plan(1, 0, 8'd60, bank));
      wait_posts();

      // drop both fragments of n+1 at rail 0's full hold buffer
      for (int i = 1; i <= HOLD_DEPTH; i++)
        void'(queue_frag(0, fill.key, i, HOLD_DEPTH, 0, 8'd0, 16'd0, 32'd0));
      step(150);
      axi_read(REG_RAIL + 12'h008, drops_before);
      model.expect_status(owed.key, ST_DROPPED);
      void'(queue_frag(0, owed.key, 0, 1, 1, owed.peer, owed.seq, owed.tag));
      void'(queue_frag(0, owed.key, 1, 1, 1, 8'd0, 16'd0, 32'd0));
      step(150);
      axi_read(REG_RAIL + 12'h008, drops_after);
      if (drops_after != drops_before + 2)
        fail($sformatf("rail 0 counts %0d drops for the two fragments of key %0d", drops_after - drops_before,
                       owed.key));

      // fill the bank's completion queue, then let n match and wake n+1
      cmpl_mode = 2;
      foreach (block[i])
        void'(queue_frag(2 + i % 6, block[i].key, 0, 0, 0, block[i].peer, block[i].seq, block[i].tag));
      step(300);
      model.expect_status(lead.key, ST_OK);
      void'(queue_frag(1, lead.key, 0, 0, 1, lead.peer, lead.seq, lead.tag));
      step(200);
      cmpl_mode = 0;
      void'(queue_frag(1, fill.key, 0, HOLD_DEPTH, 0, fill.peer, fill.seq, fill.tag));
      drain();
      if (cmpl_last[owed.key].status != ST_DROPPED || cmpl_last[owed.key].drop_count != 7'd2 ||
          cmpl_last[owed.key].recv_id != 10'(owed_recv))
        fail($sformatf("key %0d with both fragments dropped completes as %h, expected dropped, 2 drops, recv_id %0d",
                       owed.key, cmpl_last[owed.key], owed_recv));
    end

    $display("faults: header frag_last mismatch");
    run_header_mismatch();
  endtask

  // helpers for the directed traces

  task automatic wait_sent(desc_item item, int limit = 2000);
    int guard = 0;
    while (!item.sent && guard < limit) begin
      step();
      guard++;
    end
    if (!item.sent)
      fail($sformatf("descriptor of key %0d fragment %0d is never sent", item.desc.msg_key, item.desc.frag_idx));
  endtask

  function automatic bit frag_placed(bit [9:0] key, int idx);
    ref_msg m = model.open_msg(key);
    return m != null && m.idx_placed[idx];
  endfunction

  task automatic wait_placed(bit [9:0] key, int idx, int limit = 1000);
    int guard = 0;
    while (!frag_placed(key, idx) && guard < limit) begin
      step();
      guard++;
    end
    if (guard == limit)
      fail($sformatf("fragment %0d of key %0d is never placed", idx, key));
  endtask

  task automatic wait_rail_ready(int r);
    int guard = 0;
    while ((!ready_seen[r] || ready_cycles[r] < 17) && guard < 2000) begin
      step();
      guard++;
    end
    if (guard == 2000)
      fail($sformatf("rail %0d desc_ready does not rise after its reset", r));
  endtask

  // plan for a message whose tag is given, with its receive posted now
  function automatic plan tagged_plan(int frags, bit [7:0] peer, bit [31:0] tag, int bank, output int recv);
    plan p = new_plan(frags, 1, peer, bank, 0);
    p.tag = tag;
    recv = post_recv(tag, peer);
    return p;
  endfunction

  function automatic string status_text(bit [9:0] key, int mark);
    if (done_mark(key) == mark)
      return "open";
    return $sformatf("status %0d drops %0d recv_id %0d at cycle %0d", cmpl_last[key].status, cmpl_last[key].drop_count,
                     cmpl_last[key].recv_id, model.key_q[key][$].offered_at);
  endfunction

  // The rail reset catches the held header of an ordered message while its release and the placement of its
  // second fragment are on their way. The reset instant moves by 2 cycles each round across the release.
  task automatic trace_reset_release();
    $display("trace a: rail 0 reset around the release of a held header");
    for (int i = 0; i < 8; i++) begin
      plan first = new_plan(1, 1, 8'(140 + i));
      plan held = new_plan(2, 1, 8'(140 + i));
      desc_item item;
      int mark = done_mark(held.key);
      longint start;
      longint reset_at;
      wait_posts();
      item = queue_frag(0, held.key, 0, 1, 1, held.peer, held.seq, held.tag);
      wait_sent(item);
      step(60);
      item = queue_frag(2, first.key, 0, 0, 1, first.peer, first.seq, first.tag);
      wait_sent(item);
      start = item.sent_at;
      void'(queue_frag(0, held.key, 1, 1, 1, 8'd0, 16'd0, 32'd0, start + 22));
      step(int'(start + 24 + 2 * i - cycle));
      reset_at = cycle;
      rail_reset(0, 8, 0);
      wait_rail_ready(0);
      step(500);
      drain(1000);
      abort_stuck();
      $display("trace a.%0d: reset %0d cycles after the releasing header was sent: %s; reset at %0d", i,
               reset_at - start, status_text(held.key, mark), reset_at);
    end
  endtask

  // The reset of the header's rail catches it in the descriptor FIFO, in the in-flight buffer before or after
  // its lookup was accepted, or in the hold buffer.
  // The rail's drop counter tells which: a header counted as dropped still sent its match request, so the
  // message matches and completes dropped, and the peer's epoch moves on. A header lost in the FIFO leaves the
  // message open; it is aborted and the epoch written past it.
  task automatic trace_reset_header();
    $display("trace b: rail 1 reset with an ordered header in flight");
    for (int i = 0; i < 8; i++) begin
      bit [7:0] peer = 8'(150 + i);
      plan lead = new_plan(2, 1, peer);
      plan next = new_plan(1, 1, peer);
      plan last = new_plan(2, 1, peer);
      bit [31:0] drops_before;
      bit [31:0] drops_after;
      desc_item item;
      int mark = done_mark(lead.key);
      longint reset_at;
      wait_posts();
      void'(queue_frag(0, lead.key, 1, 1, 1, 8'd0, 16'd0, 32'd0));
      step(60);
      axi_read(REG_RAIL + 12'h018, drops_before);
      // A reset of idle rail 7 first makes every bank sweep and retry the header, which then waits in
      // the in-flight buffer without having been accepted.
      if (i >= 4) begin
        fork
          rail_reset(7, 8);
        join_none
        step(12);
      end
      item = queue_frag(1, lead.key, 0, 1, 1, lead.peer, lead.seq, lead.tag);
      wait_sent(item);
      step((i < 4) ? 5 + i : 12 + 8 * (i - 4));
      reset_at = cycle;
      rail_reset(1, 8, 0);
      wait_rail_ready(1);
      step(500);
      axi_read(REG_RAIL + 12'h018, drops_after);
      $display("trace b.%0d: reset %0d cycles after the header was sent, rail 1 drops %0d", i,
               reset_at - item.sent_at, drops_after - drops_before);
      if (drops_after == drops_before + 1) begin
        wait_done(lead.key, 1000, mark);
        if (done_mark(lead.key) == mark) begin
          fail($sformatf("key %0d: its header was dropped by the rail reset, but the message never matches", lead.key));
          model.abort_request(lead.key);
          axi_write(REG_ABORT_KEY, 32'(lead.key));
          wait_done(lead.key, 500, mark);
          axi_write(REG_EPOCH_PEER, 32'(peer));
          axi_write(REG_EPOCH_VALUE, 32'(next.seq));
          model.epoch_write(peer, next.seq);
        end
        else if (cmpl_last[lead.key].status != ST_DROPPED || cmpl_last[lead.key].drop_count != 7'd1)
          fail($sformatf("key %0d with its header dropped: %s, expected dropped with one drop", lead.key,
                         status_text(lead.key, mark)));
      end
      else if (drops_after == drops_before) begin
        if (done_mark(lead.key) != mark)
          fail($sformatf("key %0d completes although its header was lost uncounted", lead.key));
        else begin
          model.abort_request(lead.key);
          model.expect_status(lead.key, ST_ABORTED);
          axi_write(REG_ABORT_KEY, 32'(lead.key));
          wait_done(lead.key, 500, mark);
          axi_write(REG_EPOCH_PEER, 32'(peer));
          axi_write(REG_EPOCH_VALUE, 32'(next.seq));
          model.epoch_write(peer, next.seq);
        end
      end
      else
        fail($sformatf("rail 1 counts %0d drops for one header", drops_after - drops_before));
      $display("trace b.%0d: key %0d %s", i, lead.key, status_text(lead.key, mark));

      // the peer's later ordered messages go on
      model.expect_status(next.key, ST_OK);
      model.expect_status(last.key, ST_OK);
      void'(queue_frag(3, next.key, 0, 0, 1, next.peer, next.seq, next.tag));
      void'(queue_frag(4, last.key, 0, 1, 1, last.peer, last.seq, last.tag));
      void'(queue_frag(5, last.key, 1, 1, 1, 8'd0, 16'd0, 32'd0));
      drain(1000);
    end
  endtask

  // Header n+2 is deferred behind a full wait list, so its match fields sit in the bitmap word, and a
  // fragment of it is dropped at a full hold buffer before header n arrives.
  task automatic trace_deferred_drop();
    bit [7:0] peer = 8'd170;
    bit [31:0] tag = free_tag(2);
    bit [31:0] deferrals_before;
    bit [31:0] deferrals_after;
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    plan filler [$];
    plan hold;
    plan seq0;
    plan seq1;
    plan seq2;
    int recv1;
    int recv2;
    $display("trace c: drop of a deferred header's fragment at a full hold buffer");
    hold = new_plan(HOLD_DEPTH + 1, 0, 8'd171);
    seq0 = new_plan(1, 1, peer);
    seq1 = tagged_plan(1, peer, tag, -1, recv1);
    seq2 = tagged_plan(2, peer, tag, -1, recv2);
    for (int i = 0; i < WAIT_LIST_DEPTH - 1; i++)
      filler.push_back(new_plan(1, 1, peer));
    wait_posts();

    // fill rail 1's hold buffer, then the wait list
    for (int i = 1; i <= HOLD_DEPTH; i++)
      void'(queue_frag(1, hold.key, i, HOLD_DEPTH, 0, 8'd0, 16'd0, 32'd0));
    foreach (filler[i])
      void'(queue_frag(2 + i % 6, filler[i].key, 0, 0, 1, filler[i].peer, filler[i].seq, filler[i].tag));
    step(200);
    axi_read(REG_MATCH + 12'h008, deferrals_before);
    void'(queue_frag(3, seq1.key, 0, 0, 1, seq1.peer, seq1.seq, seq1.tag));
    step(60);
    void'(queue_frag(4, seq2.key, 0, 1, 1, seq2.peer, seq2.seq, seq2.tag));
    step(100);
    axi_read(REG_MATCH + 12'h008, deferrals_after);
    $display("trace c: %0d deferrals after header n+2", deferrals_after - deferrals_before);
    if (deferrals_after == deferrals_before)
      fail("trace c: header n+2 is not deferred, so its fields never reach the bitmap word");

    // the fragment of n+2 finds the hold buffer full
    axi_read(REG_RAIL + 12'h018, drops_before);
    void'(queue_frag(1, seq2.key, 1, 1, 1, 8'd0, 16'd0, 32'd0));
    step(100);
    axi_read(REG_RAIL + 12'h018, drops_after);
    if (drops_after != drops_before + 1)
      fail($sformatf("trace c: rail 1 counts %0d drops for the fragment of n+2, expected 1", drops_after - drops_before));

    // header n last, then the hold buffer's own header
    model.expect_status(seq2.key, ST_DROPPED);
    model.expect_status(seq1.key, ST_OK);
    model.expect_status(seq0.key, ST_OK);
    void'(queue_frag(5, seq0.key, 0, 0, 1, seq0.peer, seq0.seq, seq0.tag));
    void'(queue_frag(6, hold.key, 0, HOLD_DEPTH, 0, hold.peer, hold.seq, hold.tag, cycle + 100));
    drain(3000);
    if (cmpl_last[seq1.key].recv_id != 10'(recv1) || cmpl_last[seq2.key].recv_id != 10'(recv2))
      fail($sformatf("trace c: n+1 and n+2 take recv_id %0d and %0d, expected %0d then %0d", cmpl_last[seq1.key].recv_id,
                     cmpl_last[seq2.key].recv_id, recv1, recv2));
    if (cmpl_last[seq2.key].drop_count != 7'd1 || cmpl_last[seq2.key].peer != peer ||
        cmpl_last[seq2.key].msg_seq != seq2.seq)
      fail($sformatf("trace c: n+2 completes as %h", cmpl_last[seq2.key]));
  endtask

  // Two messages of one bank, one counted through drop notices from full hold buffers and the other placed,
  // streamed together so that the bank grants them alternately and back to back.
  task automatic trace_drop_grants();
    int bank = $urandom_range(7);
    plan full1 = new_plan(HOLD_DEPTH + 1, 0, 8'd180, (bank + 1) % 8);
    plan full2 = new_plan(HOLD_DEPTH + 1, 0, 8'd181, (bank + 2) % 8);
    $display("trace d: drop notices between grants of another message in bank %0d", bank);
    wait_posts();
    for (int i = 1; i <= HOLD_DEPTH; i++) begin
      void'(queue_frag(1, full1.key, i, HOLD_DEPTH, 0, 8'd0, 16'd0, 32'd0));
      void'(queue_frag(2, full2.key, i, HOLD_DEPTH, 0, 8'd0, 16'd0, 32'd0));
    end
    step(150);
    for (int round = 0; round < 2; round++) begin
      plan dropped = new_plan(40, 0, 8'd182, bank);
      plan placed = new_plan(40, 0, 8'd183, bank);
      desc_item item;
      int dropped_mark = done_mark(dropped.key);
      int placed_mark = done_mark(placed.key);
      wait_posts();
      item = queue_frag(3, placed.key, 0, 39, 0, placed.peer, placed.seq, placed.tag);
      wait_placed(placed.key, 0);
      model.expect_status(dropped.key, ST_DROPPED);
      model.expect_status(placed.key, ST_OK);
      for (int i = 1; i < 40; i++) begin
        void'(queue_frag(1 + i % 2, dropped.key, i, 39, 0, 8'd0, 16'd0, 32'd0));
        void'(queue_frag((round == 0) ? 3 + 2 * (i % 2) : 3 + i % 3, placed.key, i, 39, 0, 8'd0, 16'd0, 32'd0));
      end
      step(300);
      void'(queue_frag(6, dropped.key, 0, 39, 0, dropped.peer, dropped.seq, dropped.tag));
      wait_done(dropped.key, 3000, dropped_mark);
      wait_done(placed.key, 3000, placed_mark);
      if (cmpl_last[dropped.key].drop_count != 7'd39)
        fail($sformatf("trace d: key %0d counts %0d drops, expected 39", dropped.key, cmpl_last[dropped.key].drop_count));
    end
    void'(queue_frag(6, full1.key, 0, HOLD_DEPTH, 0, full1.peer, full1.seq, full1.tag));
    void'(queue_frag(7, full2.key, 0, HOLD_DEPTH, 0, full2.peer, full2.seq, full2.tag));
    drain(2000);
  endtask

  // Headers n and n+1 of one peer reach the banks a cycle or so apart, in either order, in one bank and in
  // two. Both receives have one tag, so each header's recv_id shows the order in which they matched.
  task automatic trace_adjacent_headers();
    $display("trace e, f: ordered headers n and n+1 a cycle apart");
    for (int i = 0; i < 24; i++) begin
      bit [7:0] peer = 8'(200 + i);
      bit [31:0] tag = free_tag(2);
      int bank = $urandom_range(7);
      int other = (i < 8) ? bank : (bank + 1 + i % 7) % 8;
      int recv0;
      int recv1;
      plan seq0 = tagged_plan(1, peer, tag, bank, recv0);
      plan seq1 = tagged_plan(1, peer, tag, other, recv1);
      int rail0 = i % 8;
      int rail1 = (i + 1 + (i / 8) * 2) % 8;
      longint at;
      wait_posts();
      at = cycle + 4;
      model.expect_status(seq0.key, ST_OK);
      model.expect_status(seq1.key, ST_OK);
      void'(queue_frag(rail0, seq0.key, 0, 0, 1, peer, seq0.seq, tag, at));
      void'(queue_frag(rail1, seq1.key, 0, 0, 1, peer, seq1.seq, tag, at + i % 3 - 1));
      drain(1000);
      if (cmpl_last[seq0.key].recv_id != 10'(recv0) || cmpl_last[seq1.key].recv_id != 10'(recv1))
        fail($sformatf("trace e.%0d: headers n and n+1 take recv_id %0d and %0d, expected %0d then %0d", i,
                       cmpl_last[seq0.key].recv_id, cmpl_last[seq1.key].recv_id, recv0, recv1));
    end
  endtask

  // fragments looked up around the cycle of the release, from every rail
  task automatic trace_release_race();
    $display("trace: lookups racing the release");
    for (int i = 0; i < 8; i++) begin
      plan p = new_plan(32, 0, 8'd62);
      wait_posts();
      void'(queue_frag(i, p.key, 0, 31, 0, p.peer, p.seq, p.tag));
      for (int j = 1; j < 32; j++)
        void'(queue_frag((i + j) % 8, p.key, j, 31, 0, 8'd0, 16'd0, 32'd0, cycle + j));
      step(40);
    end
    drain();
  endtask

  // Abort messages whose fragments are held on rail 0 beside those of a longer one, three in its bank and one
  // on its row in another bank. The first aborts fall while its fragments stream in and are answered held. The
  // flush releases must leave its entries, which are replayed when it matches.
  task automatic trace_abort_beside_held();
    plan p;
    int mark;
    int neighbour [4];
    desc_item last;
    $display("trace: aborts beside held fragments on rail 0");
    p = new_plan(10, 0, 8'd64);
    mark = done_mark(p.key);
    for (int i = 0; i < 3; i++)
      neighbour[i] = free_key(key_bank(p.key));
    neighbour[3] = -1;
    for (int k = 0; k < 1024; k++) begin
      if (!key_rsv[k] && !model.key_busy(10'(k)) && key_bank(10'(k)) != key_bank(p.key)
          && key_row(10'(k)) == key_row(p.key)) begin
        key_rsv[k] = 1;
        neighbour[3] = k;
        break;
      end
    end
    foreach (neighbour[i]) begin
      if (neighbour[i] < 0) begin
        fail("no free key beside the held message");
        return;
      end
    end
    wait_posts();

    // Hold the bank's neighbours, the long message and then the row's neighbour, in this order, so that the
    // long message takes the middle entries of the hold buffer.
    for (int i = 0; i < 3; i++)
      void'(queue_frag(0, 10'(neighbour[i]), 1, 1, 0, 8'd0, 16'd0, 32'd0));
    step(40);
    for (int i = 1; i < 10; i++)
      void'(queue_frag(0, p.key, i, 9, 0, 8'd0, 16'd0, 32'd0));
    last = queue_frag(0, 10'(neighbour[3]), 1, 1, 0, 8'd0, 16'd0, 32'd0);

    // abort the bank's neighbours while the stream is answered, then the row's neighbour once it is held
    step(12);
    foreach (neighbour[i]) begin
      bit [1:0] resp;
      bit [31:0] rdata;
      if (i == 3) begin
        wait_sent(last);
        step(40);
      end
      model.abort_request(10'(neighbour[i]));
      axi_access(1, REG_ABORT_KEY, 32'(neighbour[i]), resp, rdata);
      if (resp != OKAY) begin
        model.abort_refused(10'(neighbour[i]));
        fail($sformatf("abort of key %0d, which has no header, answered %0d", neighbour[i], resp));
      end
    end
    step(60);

    // match the long message
    model.expect_status(p.key, ST_OK);
    void'(queue_frag(1, p.key, 0, 9, 0, p.peer, p.seq, p.tag));
    wait_done(p.key, 1000, mark);
    drain();
  endtask

  // Fill each rail's hold buffer with one fragment more than it holds. Exactly one must be dropped, so no
  // entry was left behind by the traces above.
  task automatic check_hold_capacity();
    $display("trace: hold buffer capacity of every rail");
    for (int r = 0; r < 8; r++) begin
      plan p = new_plan(HOLD_DEPTH + 2, 0, 8'd63);
      int mark = done_mark(p.key);
      wait_posts();
      for (int i = 1; i <= HOLD_DEPTH + 1; i++)
        void'(queue_frag(r, p.key, i, HOLD_DEPTH + 1, 0, 8'd0, 16'd0, 32'd0));
      step(120);
      model.expect_status(p.key, ST_DROPPED);
      void'(queue_frag((r + 1) % 8, p.key, 0, HOLD_DEPTH + 1, 0, p.peer, p.seq, p.tag));
      wait_done(p.key, 2000, mark);
      if (done_mark(p.key) != mark && cmpl_last[p.key].drop_count != 7'd1)
        fail($sformatf("rail %0d drops %0d of %0d fragments held, expected 1", r, cmpl_last[p.key].drop_count,
                       HOLD_DEPTH + 1));
    end
  endtask

  // the protocol models' counterexamples replayed at the ports
  task automatic run_model_traces();
    trace_reset_release();
    trace_reset_header();
    trace_deferred_drop();
    trace_drop_grants();
    trace_adjacent_headers();
    trace_release_race();
    trace_abort_beside_held();
    check_hold_capacity();
  endtask

  // One rail's stream of 64-fragment matched messages at line rate. Each header is sent alone, and the rest of
  // its message once the header is placed, behind the header of a new message. Three headers are kept waiting
  // for their placement, so that the rail does not run dry while one of them waits.
  task automatic placement_stream(int rail, longint stop_at);
    plan waiting [$];
    int guard = 0;
    while (cycle < stop_at || waiting.size() > 0) begin
      while (cycle < stop_at && waiting.size() < 3) begin
        plan p = new_plan(64, 0, 8'(84 + rail));
        if (p == null) begin
          fail("placement_order: no free key");
          break;
        end
        while (p.post_index > posts_accepted)
          step();
        void'(queue_frag(rail, p.key, 0, 63, 0, p.peer, p.seq, p.tag));
        waiting.push_back(p);
      end
      foreach (waiting[i]) begin
        if (frag_placed(waiting[i].key, 0)) begin
          plan p = waiting[i];
          waiting.delete(i);
          for (int j = 1; j < 64; j++)
            void'(queue_frag(rail, p.key, j, 63, 0, 8'd0, 16'd0, 32'd0));
          guard = 0;
          break;
        end
      end
      step();
      guard++;
      if (guard == 5000) begin
        fail($sformatf("placement_order: no header of rail %0d placed in 5000 cycles", rail));
        break;
      end
    end
  endtask

  // Two rails at line rate with cmpl_ready held low once, so that placed answers then come faster than the
  // rails drain and placements wait in their in-flight entries. They must leave in the order of their placed
  // answers, and each within 96 core cycles of its completion's offer (the model checks this in every run).
  task automatic run_placement_order();
    longint stop_at;
    int low;
    $display("placement_order: 64-fragment messages at line rate on rails 0 and 1");
    for (int r = 0; r < 8; r++)
      placed_answers[r].delete();
    answers_out_of_order = 0;
    answer_first_miss = "";
    answer_watch = 1;
    model.place_lag_worst = 0;
    stop_at = cycle + 5000;
    fork
      placement_stream(0, stop_at);
      placement_stream(1, stop_at);
    join_none
    step(1000);
    low = $urandom_range(300, 200);
    $display("cycle %0d: cmpl_ready low for %0d cycles", cycle, low);
    cmpl_mode = 2;

    // Six one-fragment messages in every bank from the other rails fill the banks' completion queues, so that
    // the banks answer rails 0 and 1 retry until cmpl_ready rises.
    begin
      plan fill [$];
      for (int i = 0; i < 48; i++)
        fill.push_back(new_plan(1, 0, 8'(86 + i % 6), i % 8));
      wait_posts();
      foreach (fill[i])
        void'(queue_frag(2 + i % 6, fill[i].key, 0, 0, 0, fill[i].peer, fill[i].seq, fill[i].tag));
    end
    step(low);
    cmpl_mode = 0;
    step(int'(stop_at - cycle));
    drain(6000);
    answer_watch = 0;

    $display("placement_order: worst placement %0d core cycles after its completion's offer (key %0d), at most %0d",
             model.place_lag_worst, model.place_lag_key, model.place_loss_window);
    if (model.place_lag_worst > model.place_loss_window)
      fail($sformatf("a placement left its rail %0d core cycles after its completion was offered, at most %0d (DMA writer obligations)",
                     model.place_lag_worst, model.place_loss_window));
    if (answer_probes == 0)
      $display("note: no partition's north edge is visible in this build, so the order of placed answers is not checked");
    else begin
      $display("placement_order: %0d placements left ahead of an older placed answer", answers_out_of_order);
      if (answers_out_of_order > 0)
        fail($sformatf("%0d placements overtook an older waiting placement, which must be written first; %s",
                       answers_out_of_order, answer_first_miss));
    end

    // batches replayed into waiting placements, seen at the ports
    for (int round = 0; round < 4; round++)
      placement_burst(round, 4 * round);
  endtask

  // Rail 0 holds fragments 1 to 15 of message L in entries 0 to 14 of its hold buffer, and streams a matched
  // message into bank X while cmpl_ready is low and one-fragment messages from rails 2 to 7 fill the completion
  // path, so that its in-flight entries retry and its descriptor FIFO fills. L's header is sent on rail 1 into
  // bank Y, and cmpl_ready rises lead cycles later. The retries, L's replays and the queued descriptors are then
  // answered placed nearly every cycle, faster than the rail drains, so that placements wait in their in-flight
  // entries. A batch is replayed lowest entry first and waiting placements are written in the order of their
  // answers, so L's fragments must leave rail 0 in index order.
  task automatic placement_burst(int round, int lead);
    int bank_x = (3 * round) % 8;
    plan stream = new_plan(48, 0, 8'd191, bank_x);
    plan held = new_plan(16, 0, 8'd190, (bank_x + 4) % 8);
    plan fill [24];
    desc_item item;
    ref_msg m;
    ref_frag left [$];
    bit in_order = 1;
    string order = "";
    foreach (fill[i])
      fill[i] = new_plan(1, 0, 8'd194, bank_x);
    wait_posts();

    // the stream's header placed first, then L's fragments held
    void'(queue_frag(0, stream.key, 0, 47, 0, stream.peer, stream.seq, stream.tag));
    wait_placed(stream.key, 0, 2000);
    step(50);
    for (int i = 1; i < 16; i++)
      item = queue_frag(0, held.key, i, 15, 0, 8'd0, 16'd0, 32'd0);
    wait_sent(item);
    step(60);

    // back bank X up, then rail 0 behind it
    cmpl_mode = 2;
    foreach (fill[i])
      void'(queue_frag(2 + i % 6, fill[i].key, 0, 0, 0, fill[i].peer, fill[i].seq, fill[i].tag));
    step(40);
    for (int i = 1; i < 48; i++)
      void'(queue_frag(0, stream.key, i, 47, 0, 8'd0, 16'd0, 32'd0));
    step(120);

    void'(queue_frag(1, held.key, 0, 15, 0, held.peer, held.seq, held.tag));
    step(lead);
    cmpl_mode = 0;
    drain();

    // order in which L's fragments left rail 0
    m = model.key_q[held.key][$];
    foreach (m.frags[i]) begin
      if (m.frags[i].rail == 0 && m.frags[i].placed)
        left.push_back(m.frags[i]);
    end
    left.sort(f) with (f.placed_at);
    foreach (left[i]) begin
      order = {order, $sformatf(" %0d", left[i].desc.frag_idx)};
      if (left[i].desc.frag_idx != 6'(i + 1))
        in_order = 0;
    end
    $display("placement_burst round %0d: bank %0d backed up, cmpl_ready high %0d cycles after L's header; L (key %0d) left rail 0 as%s",
             round, bank_x, lead, held.key, order);
    if (left.size() != 15 || !in_order)
      fail($sformatf("placement_burst round %0d: L's fragments left rail 0 as%s, expected 1 to 15 in order (replay batches, waiting placements)",
                     round, order));
  endtask

  bit stream_on = 0;

  // One-fragment unordered messages of one tag and peer, with no receive, from every rail at line rate. In each of
  // four rounds, a cycle later each time, a receive of that tag and peer is posted and then one with another
  // tag of its set. post_ready must never stay low for more than 8 cycles, and a header sent more than 8 cycles
  // after the first receive is taken must not complete no_match while the receive is still there.
  task automatic run_post_stream();
    bit [31:0] tag = free_tag(3);
    bit [7:0] peer = 8'd95;
    int recv [4];
    longint taken [4];
    int missed [4];
    $display("post_stream: tag %h (set %0d) peer %0d from every rail, no receive", tag, tag_set(tag), peer);

    // keep two messages queued on every rail
    stream_on = 1;
    fork
      while (stream_on) begin
        for (int r = 0; r < 8; r++) begin
          while (rail_q[r].size() < 2) begin
            int key = free_key();
            if (key < 0)
              break;
            void'(queue_frag(r, 10'(key), 0, 0, 0, peer, 16'd0, tag));
          end
        end
        step();
      end
    join_none
    step(300);
    post_low_worst = 0;

    // the receive, then another of its set, whose own header follows later
    for (int round = 0; round < 4; round++) begin
      bit [31:0] other;
      int key;
      step(100 + round);
      do begin
        other = $urandom();
        other[7:0] = tag_set(tag) ^ other[15:8] ^ other[23:16] ^ other[31:24];
      end while (other == tag);
      recv[round] = post_recv(tag, peer);
      void'(post_recv(other, 8'(96 + round)));
      $display("cycle %0d: receive %0d of tag %h offered, then one of tag %h", cycle, recv[round], tag, other);
      step(250);
      key = free_key();
      model.expect_status(10'(key), ST_OK);
      void'(queue_frag(round, 10'(key), 0, 0, 0, 8'(96 + round), 16'd0, other));
    end
    stream_on = 0;
    wait_posts();
    drain(4000);

    // no_match after the post's 8 cycles, with the receive matched later or never
    for (int round = 0; round < 4; round++) begin
      ref_post p = model.post_by_recv[recv[round]];
      taken[round] = p.accepted;
      missed[round] = 0;
      foreach (model.all_msgs[i]) begin
        ref_msg m = model.all_msgs[i];
        if (m.has_header && m.tag == tag && m.peer == peer && m.done && m.status == ST_NO_MATCH &&
            m.header_sent > p.accepted + 8 && (p.matched_by == null || p.matched_by.header_sent > m.done_at))
          missed[round]++;
      end
      $display("post_stream round %0d: receive %0d taken at cycle %0d, %s; %0d later headers completed no_match", round,
               recv[round], taken[round], (p.matched_by == null) ? "never matched" :
               $sformatf("matched by the header sent at cycle %0d", p.matched_by.header_sent), missed[round]);
      if (missed[round] > 0)
        fail($sformatf("%0d headers of tag %h peer %0d sent more than 8 cycles after receive %0d was taken (cycle %0d) completed no_match before it matched (collisions)",
                       missed[round], tag, peer, recv[round], taken[round]));
    end
    $display("post_stream: post_ready low for at most %0d consecutive cycles", post_low_worst);
    if (post_low_worst > 8)
      fail($sformatf("post_ready low for %0d consecutive cycles while headers of its set arrive, at most 8 (posted receive)",
                     post_low_worst));

    // A post offered in every cycle, each followed by its header, with 60% of the tags in four sets. A stretch of
    // 9 cycles shows in about four of ten runs of 1,000 messages, so the part runs 3,000.
    begin
      bit [7:0] sets [4];
      longint start = cycle;
      foreach (sets[i])
        sets[i] = 8'($urandom());
      post_low_worst = 0;
      for (int i = 0; i < 3000; i++) begin
        plan p = new_plan(1, 0, 8'($urandom_range(255)), -1, 0);
        bit [7:0] set = sets[$urandom_range(3)];
        if (p == null) begin
          step();
          continue;
        end
        if ($urandom_range(99) < 60 && set_live[set] < MATCH_WAYS - 1) begin
          p.tag = $urandom();
          p.tag[7:0] = set ^ p.tag[15:8] ^ p.tag[23:16] ^ p.tag[31:24];
        end
        void'(post_recv(p.tag, p.peer));
        p.post_index = posts_accepted + post_q.size();
        plans.push_back(p);
        while (post_q.size() > 4) begin
          release_plans();
          step();
        end
      end
      drain();
      $display("post_stream: 3,000 posts with their headers in %0d cycles, post_ready low for at most %0d consecutive cycles",
               cycle - start, post_low_worst);
      if (post_low_worst > 8)
        fail($sformatf("post_ready low for %0d consecutive cycles with posts and headers in four sets, at most 8 (posted receive)",
                       post_low_worst));
    end
  endtask

  // plan of an ordered one-fragment message of a peer at a given slot, with its receive posted
  function automatic plan slot_plan(bit [7:0] peer, int bank, int row);
    plan p = new();
    p.key = slot_key(3'(bank), 7'(row));
    if (key_rsv[p.key] || model.key_busy(p.key)) begin
      fail($sformatf("key %0d (bank %0d row %0d) is in use", p.key, bank, row));
      return null;
    end
    key_rsv[p.key] = 1;
    p.frags = 1;
    p.ordered = 1;
    p.peer = peer;
    p.seq = peer_seq[peer];
    peer_seq[peer] = peer_seq[peer] + 16'd1;
    p.tag = free_tag();
    void'(post_recv(p.tag, peer));
    p.post_index = posts_accepted + post_q.size();
    return p;
  endfunction

  // Fill the wait list with peer A's headers from the third on, then send peer B's headers, each of which must be
  // deferred
  task automatic defer_behind_wait_list(string name, int bank, plan a [$], plan b [$], int rail_offset);
    bit [31:0] deferrals_before;
    bit [31:0] deferrals_after;
    foreach (b[i]) begin
      if (b[i] == null)
        give_up($sformatf("%s: a slot of bank %0d is taken", name, bank));
    end
    wait_posts();
    for (int i = 2; i < a.size(); i++)
      void'(queue_frag(i % 8, a[i].key, 0, 0, 1, a[i].peer, a[i].seq, a[i].tag));
    step(300);
    axi_read(REG_MATCH + 12'h008, deferrals_before);
    foreach (b[i])
      void'(queue_frag((i + rail_offset) % 8, b[i].key, 0, 0, 1, b[i].peer, b[i].seq, b[i].tag));
    step(200);
    axi_read(REG_MATCH + 12'h008, deferrals_after);
    $display("%s: %0d deferrals for B's %0d headers", name, deferrals_after - deferrals_before, b.size());
    if (deferrals_after - deferrals_before < b.size())
      fail($sformatf("%s: %0d deferrals for %0d headers behind a full wait list", name, deferrals_after - deferrals_before, b.size()));
  endtask

  // Peer A's headers 2 to 17 ahead of its epoch fill the wait list, so peer B's headers E+1 to E+5 in bank 2 are
  // deferred, E+4 in row 32 and E+5 in row 31. B's header E then lets each of the five be searched in turn when
  // its bank resends it. Within a pass of the bank's probe over its 128 rows a deferred row is resent in row
  // order, so these five need at most three passes after E, about 1,500 cycles; each must complete within 2,000
  // cycles of E.
  task automatic run_deferred_resend();
    bit [7:0] peer_a = 8'd92;
    bit [7:0] peer_b = 8'd93;
    int rows [5] = '{10, 16, 22, 32, 31};
    plan a [$];
    plan b [$];
    plan head;
    longint start;
    int open;
    $display("deferred_resend: peer %0d's headers in bank 2 deferred behind a full wait list", peer_b);
    for (int i = 0; i < WAIT_LIST_DEPTH + 2; i++)
      a.push_back(new_plan(1, 1, peer_a, (i % 7 < 2) ? i % 7 : i % 7 + 1));
    head = new_plan(1, 1, peer_b, 5);
    foreach (rows[i])
      b.push_back(slot_plan(peer_b, 2, rows[i]));
    defer_behind_wait_list("deferred_resend", 2, a, b, 3);

    // header E, then every one of B's messages within the bound
    start = cycle;
    void'(queue_frag(0, head.key, 0, 0, 1, head.peer, head.seq, head.tag));
    do begin
      step();
      open = model.key_busy(head.key);
      foreach (b[i])
        open += model.key_busy(b[i].key);
    end while (open > 0 && cycle < start + 2000);
    foreach (b[i]) begin
      if (model.key_busy(b[i].key))
        fail($sformatf("peer %0d msg_seq %0d (key %0d, bank 2 row %0d) still open 2000 cycles after header %0d was sent; a deferred header must be searched again",
                       peer_b, b[i].seq, b[i].key, rows[i], head.seq));
      else
        $display("deferred_resend: msg_seq %0d (row %0d) completed at cycle %0d, %0d after header %0d was sent",
                 b[i].seq, rows[i], model.key_q[b[i].key][$].done_at, model.key_q[b[i].key][$].done_at - start,
                 head.seq);
    end
    if (open > 0)
      give_up("deferred_resend: peer B's messages cannot be aborted while their searches are pending");
    deferred_every_bank();

    // let A's headers go
    void'(queue_frag(1, a[0].key, 0, 0, 1, a[0].peer, a[0].seq, a[0].tag));
    void'(queue_frag(2, a[1].key, 0, 0, 1, a[1].peer, a[1].seq, a[1].tag));
    drain();
  endtask

  // With A's headers still filling the wait list, each bank b gets a deferred header, E_b+1 of its own peer
  // C_b. While it waits, the bank's probe visits a row every few cycles whenever no lane targets the bank. An
  // unordered one-fragment message is then sent into each bank in turn. Its header may be answered retry once,
  // after which the probes wait and it is taken at its next try, so it must complete within
  // PROBED_HEADER_LIMIT cycles of its descriptor. Last, header E_b goes into every bank, and E_b+1 must be
  // resent and complete within one pass of its bank's probe, DEFER_PASS_BOUND cycles after E_b completes.
  localparam int PROBED_HEADER_LIMIT = FIRST_PASS_LIMIT + 16;
  localparam int DEFER_PASS_BOUND = 3000;

  task automatic deferred_every_bank();
    plan head [8];
    plan next [8];
    int marks [8];
    bit [31:0] deferrals_before;
    bit [31:0] deferrals_after;
    real worst = 0.0;
    $display("deferred_resend: a deferred header in every bank");
    for (int b = 0; b < 8; b++) begin
      head[b] = new_plan(1, 1, 8'(120 + b), b);
      next[b] = new_plan(1, 1, 8'(120 + b), b);
      if (head[b] == null || next[b] == null)
        give_up($sformatf("deferred_resend: no free key in bank %0d", b));
    end
    wait_posts();
    axi_read(REG_MATCH + 12'h008, deferrals_before);
    for (int b = 0; b < 8; b++)
      void'(queue_frag(b, next[b].key, 0, 0, 1, next[b].peer, next[b].seq, next[b].tag));
    step(300);
    axi_read(REG_MATCH + 12'h008, deferrals_after);
    $display("deferred_resend: %0d deferrals for the eight headers E_b+1", deferrals_after - deferrals_before);
    if (deferrals_after - deferrals_before < 8)
      fail($sformatf("deferred_resend: %0d deferrals for eight headers behind a full wait list",
                     deferrals_after - deferrals_before));

    // fresh headers into banks whose probe runs
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 2; i++) begin
        plan p = new_plan(1, 0, 8'($urandom_range(255)), b);
        desc_item item;
        real latency;
        int guard = 0;
        wait_posts();
        step(50);
        item = queue_frag((b + 3 + i) % 8, p.key, 0, 0, 0, p.peer, p.seq, p.tag);
        while ((!item.sent || model.key_busy(p.key)) && guard < 3000) begin
          step();
          guard++;
        end
        latency = cmpl_cycles(p.key, item);
        if (latency > worst)
          worst = latency;
        if (latency > real'(PROBED_HEADER_LIMIT))
          fail($sformatf("deferred_resend: a header into bank %0d, whose probe runs for a deferred row, completes %.1f cycles after its descriptor, bound %0d",
                         b, latency, PROBED_HEADER_LIMIT));
      end
    end
    $display("deferred_resend: headers into probed banks complete at most %.1f cycles after their descriptors, bound %0d",
             worst, PROBED_HEADER_LIMIT);

    // header E_b into every bank, then each E_b+1 within a pass of the probe
    for (int b = 0; b < 8; b++) begin
      marks[b] = done_mark(head[b].key);
      void'(queue_frag((b + 4) % 8, head[b].key, 0, 0, 1, head[b].peer, head[b].seq, head[b].tag));
    end
    for (int b = 0; b < 8; b++) begin
      longint done_at;
      wait_done(head[b].key, 1000, marks[b]);
      done_at = model.key_q[head[b].key][$].done_at;
      while (model.key_busy(next[b].key) && cycle < done_at + DEFER_PASS_BOUND)
        step();
      if (model.key_busy(next[b].key))
        fail($sformatf("peer %0d msg_seq %0d (key %0d, bank %0d) still open %0d cycles after msg_seq %0d completed; the bank's probe must resend a deferred header",
                       next[b].peer, next[b].seq, next[b].key, b, DEFER_PASS_BOUND, head[b].seq));
      else
        $display("deferred_resend: bank %0d, msg_seq %0d completed %0d cycles after msg_seq %0d", b, next[b].seq,
                 model.key_q[next[b].key][$].done_at - done_at, head[b].seq);
    end
    foreach (next[b]) begin
      if (model.key_busy(next[b].key))
        give_up("deferred_resend: a deferred header cannot be aborted while its search is pending");
    end
  endtask

  // A 15-fragment message on rail 2 is held, then matched, so that most of its placements wait in the rail when
  // its ok record reaches the output. cmpl_ready stays low over the rail's reset and until 100 cycles after
  // desc_ready rises, or for 3,000 cycles if it does not. An ok record taken after desc_ready rose must have
  // every placement out of the rail.
  task automatic run_reset_rx_record();
    int rail = 2;
    plan p = new_plan(15, 0, 8'd97, -1, 0);
    desc_item items [$];
    desc_item header;
    int guard = 0;
    longint offered;
    longint rose = -1;
    ref_msg m;
    int placed;
    int mark = done_mark(p.key);
    $display("reset_rx_record: ok record held at the output across rail %0d's reset", rail);
    for (int i = 1; i < 15; i++)
      items.push_back(queue_frag(rail, p.key, i, 14, 0, 8'd0, 16'd0, 32'd0));
    foreach (items[i])
      wait_sent(items[i]);
    step(100);
    void'(post_recv(p.tag, p.peer));
    wait_posts();

    // the record waits at the output while the placements drain
    cmpl_mode = 2;
    header = queue_frag(rail, p.key, 0, 14, 0, p.peer, p.seq, p.tag);
    while (!(cmpl_valid_seen && cmpl_data_seen.msg_key == p.key) && guard < 2000) begin
      step();
      guard++;
    end
    if (guard == 2000) begin
      cmpl_mode = 0;
      give_up($sformatf("reset_rx_record: key %0d's record never reaches the output", p.key));
    end
    offered = cycle;
    m = model.open_msg(p.key);
    $display("cycle %0d: key %0d offered with status %0d and %0d of 15 placements out", cycle, p.key,
             cmpl_data_seen.status, $countones(m.idx_placed));
    rail_reset(rail, 16, 0);

    // cmpl_ready high 100 cycles after desc_ready rises, or once the wait gives up
    guard = 0;
    while (!ready_seen[rail] && guard < 3000) begin
      step();
      guard++;
    end
    if (ready_seen[rail]) begin
      rose = cycle;
      step(100);
    end
    else
      $display("cycle %0d: desc_ready of rail %0d still low, cmpl_ready raised", cycle, rail);
    cmpl_mode = 0;
    wait_done(p.key, 500, mark);
    if (rose < 0) begin
      wait_rail_ready(rail);
      rose = cycle;
    end
    m = model.key_q[p.key][$];
    placed = $countones(m.idx_placed);
    $display("reset_rx_record: offered at cycle %0d, rail reset at %0d, taken at %0d with status %0d, desc_ready high by %0d, %0d of 15 placements out",
             offered, model.rail_resets[$], m.done_at, m.status, rose, placed);
    if (m.done && m.status == ST_OK && m.done_at > rose && placed < 15)
      fail($sformatf("key %0d delivered ok at cycle %0d, after rail %0d's desc_ready rose (by cycle %0d), with %0d of its 15 placement commands never out of the rail (resets)",
                     p.key, m.done_at, rail, rose, 15 - placed));
    drain(2000);
    abort_stuck();
  endtask

  // Senders idle with their 16 credits while core_rst_n asserts, at a later point of the core cycle each round,
  // and a one-fragment message is queued on every rail at once. desc_ready must be low from the first rx edge
  // after the assertion, which rail_sample checks at every edge, so only descriptors sent in the cycle in which
  // it falls are lost. Any other would have been taken in reset, and its message must still complete. Each
  // bank's completion counter, cleared by the reset and not by the host, must then equal its records.
  task automatic run_reset_core_ready();
    for (int round = 0; round < 8; round++) begin
      desc_item items [8];
      bit [9:0] keys [8];
      int lost = 0;
      int taken = 0;
      int counted = 0;
      drain(2000);
      wait_rails_ready();
      step();
      #(core_period * real'(round) / 8.0);
      core_reset_assert();
      bank_records = '{default: 0};
      for (int r = 0; r < 8; r++) begin
        keys[r] = 10'(free_key());
        items[r] = queue_frag(r, keys[r], 0, 0, 0, 8'(98), 16'd0, $urandom());
      end
      step(20);
      core_rst_n = 1;
      core_release = cycle;
      wait_sweep();
      wait_rails_ready();
      step(300);

      // a descriptor taken with desc_ready high completes; one sent as it fell is lost
      for (int r = 0; r < 8; r++) begin
        ref_msg m = model.key_q[keys[r]].size() > 0 ? model.key_q[keys[r]][$] : null;
        if (!items[r].sent || m == null)
          continue;
        if (m.lost_ok)
          lost++;
        else begin
          taken++;
          if (!m.done)
            fail($sformatf("rail %0d: descriptor of key %0d taken with desc_ready high %.3f ns after core_rst_n asserted never completes",
                           r, keys[r], items[r].sampled_ns - core_reset_ns));
        end
      end

      // one message without a receive into each bank, counted with any taken above
      for (int b = 0; b < 8; b++) begin
        int key = free_key(b);
        model.expect_status(10'(key), ST_NO_MATCH);
        void'(queue_frag(b, 10'(key), 0, 0, 0, 8'd99, 16'd0, free_tag()));
      end
      step(200);

      // compare the bank counters with the records before any abort adds one
      for (int b = 0; b < 8; b++) begin
        bit [31:0] value;
        axi_read(REG_BANK + 12'(16 * b) + 12'h8, value);
        counted += int'(value);
        if (value != 32'(bank_records[b]))
          fail($sformatf("round %0d: bank %0d counts %0d completions since core reset, %0d records delivered", round,
                         b, value, bank_records[b]));
      end
      $display("reset_core_ready round %0d: core_rst_n at %.3f ns, %0d descriptors lost as desc_ready fell, %0d taken, %0d completions counted",
               round, core_reset_ns, lost, taken, counted);
      abort_stuck();
    end
    drain();
  endtask

  // Rail 0 holds fourteen fragments of message L and then one of message H, so that H's fragment takes the top
  // entry of its hold buffer. Rail 0 and rails 2 to 7 then stream matched messages into L's bank, where each rail
  // wins about one lookup in seven, and rail 1 sends H's header and then L's. H is released a few cycles before L,
  // so its fragment goes out in the batch ahead of L's fourteen. H must complete within 100 core cycles of the rx
  // edge that samples its header: the 44 of a first pass at the ports, and 56 for rail 0 to free an in-flight entry
  // while its lookups lose at the busy bank (seven rails, each lookup answered after 8 cycles). Replayed behind L's
  // fragments, H's would wait for fourteen of rail 0's wins there.
  localparam int HOLD_REPLAY_BOUND = FIRST_PASS_LIMIT + 7 * 8;

  task automatic run_hold_replay();
    real worst = 0.0;
    for (int round = 0; round < 6; round++) begin
      int bank = (3 * round + 1) % 8;
      int rails [7] = '{0, 2, 3, 4, 5, 6, 7};
      plan held = new_plan(2, 0, 8'd100, (bank + 4) % 8);
      plan lead = new_plan(15, 0, 8'd101, bank);
      plan stream [7];
      desc_item item;
      desc_item header;
      int mark = done_mark(held.key);
      real took;
      foreach (stream[i])
        stream[i] = new_plan(64, 0, 8'(102 + i), bank);
      wait_posts();

      // the streamed messages matched first, so that their other fragments are placed
      foreach (stream[i])
        void'(queue_frag(rails[i], stream[i].key, 0, 63, 0, stream[i].peer, stream[i].seq, stream[i].tag));
      foreach (stream[i])
        wait_placed(stream[i].key, 0, 2000);

      // L's fragments 1 to 14 held on rail 0 in entries 0 to 13, then H's in entry 14
      for (int i = 1; i < 15; i++)
        void'(queue_frag(0, lead.key, i, 14, 0, 8'd0, 16'd0, 32'd0));
      item = queue_frag(0, held.key, 1, 1, 0, 8'd0, 16'd0, 32'd0);
      wait_sent(item);
      step(60);

      // contend for L's bank, then release H and L in this order
      foreach (stream[i]) begin
        for (int j = 1; j < 64; j++)
          void'(queue_frag(rails[i], stream[i].key, j, 63, 0, 8'd0, 16'd0, 32'd0));
      end
      step(150);
      lookup_forget(held.key, 1);
      for (int i = 1; i < 15; i++)
        lookup_forget(lead.key, i);
      lookup_watch = 1;
      model.expect_status(held.key, ST_OK);
      model.expect_status(lead.key, ST_OK);
      header = queue_frag(1, held.key, 0, 1, 0, held.peer, held.seq, held.tag);
      void'(queue_frag(1, lead.key, 0, 14, 0, lead.peer, lead.seq, lead.tag));
      wait_done(held.key, 3000, mark);
      lookup_watch = 0;
      took = cmpl_cycles(held.key, header);
      if (took > worst)
        worst = took;

      // replays of L that went out ahead of H's, as the lookup probes saw them
      if (lookup_probes > 0 && lookup_ns.exists({held.key, 6'd1})) begin
        real replayed = lookup_ns[{held.key, 6'd1}][0];
        int ahead = 0;
        for (int i = 1; i < 15; i++) begin
          if (lookup_ns.exists({lead.key, 6'(i)}) && lookup_ns[{lead.key, 6'(i)}][0] < replayed)
            ahead++;
        end
        $display("hold_replay round %0d: %0d of L's fragments replayed ahead of H's", round, ahead);
      end
      $display("hold_replay round %0d: bank %0d contended, H (key %0d) completes %.1f core cycles after its header was sampled",
               round, bank, held.key, took);
      if (took > real'(HOLD_REPLAY_BOUND))
        fail($sformatf("key %0d completes %.1f core cycles after its header was sampled, at most %0d: its fragment held on rail 0 and released first is replayed behind fragments released after it (hold buffer replay batches)",
                       held.key, took, HOLD_REPLAY_BOUND));
      drain();
    end
    $display("hold_replay: worst %.1f core cycles from H's header to its completion, at most %0d", worst,
             HOLD_REPLAY_BOUND);
  endtask

  // Peer A's headers 2 to 17 ahead of its epoch fill the wait list, so peer B's headers E+1 and E+2 in bank 4, rows
  // 40 and 20, are deferred. Rails 2 to 7 then keep one-fragment messages without a receive streaming into bank 4,
  // so that a header for the bank is nearly always answered retry, and header E is sent on rail 0. E+1 must be
  // searched again and complete within 5,000 cycles of E's completion, and E+2 within as many of E+1's. That is
  // one pass of the bank's probe (128 probes at most 19 cycles apart, 2,432 cycles), as much again for each probe
  // to let one header of the stream go first, and the search itself. From row 40 the probe reaches row 20 only
  // late in its pass.
  localparam int DEFER_STREAM_BOUND = 5000;

  task automatic run_deferred_stream();
    bit [7:0] peer_a = 8'd110;
    bit [7:0] peer_b = 8'd111;
    bit [7:0] peer_s = 8'd112;
    bit [31:0] tag_s = free_tag(3);
    int bank = 4;
    int rows [2] = '{40, 20};
    plan a [$];
    plan b [$];
    plan head;
    longint last_done;
    $display("deferred_stream: peer %0d's headers in bank %0d deferred while headers stream into it", peer_b, bank);
    for (int i = 0; i < WAIT_LIST_DEPTH + 2; i++)
      a.push_back(new_plan(1, 1, peer_a, (bank + 1 + i % 7) % 8));
    head = new_plan(1, 1, peer_b, (bank + 3) % 8);
    foreach (rows[i])
      b.push_back(slot_plan(peer_b, bank, rows[i]));
    defer_behind_wait_list("deferred_stream", bank, a, b, 0);

    // keep two messages queued on each of rails 2 to 7
    stream_on = 1;
    fork
      while (stream_on) begin
        for (int r = 2; r < 8; r++) begin
          while (rail_q[r].size() < 2) begin
            int key = free_key(bank);
            if (key < 0)
              break;
            void'(queue_frag(r, 10'(key), 0, 0, 0, peer_s, 16'd0, tag_s));
          end
        end
        step();
      end
    join_none
    step(300);

    // header E, then each deferred header within the bound of the completion before it
    void'(queue_frag(0, head.key, 0, 0, 1, head.peer, head.seq, head.tag));
    wait_done(head.key, 1000);
    last_done = model.key_q[head.key][$].done_at;
    $display("deferred_stream: msg_seq %0d completed at cycle %0d", head.seq, last_done);
    foreach (b[i]) begin
      while (model.key_busy(b[i].key) && cycle < last_done + DEFER_STREAM_BOUND)
        step();
      if (model.key_busy(b[i].key)) begin
        fail($sformatf("peer %0d msg_seq %0d (key %0d, bank %0d row %0d) still open %0d cycles after msg_seq %0d completed, while headers stream into its bank; a deferred header must be searched again",
                       peer_b, b[i].seq, b[i].key, bank, rows[i], DEFER_STREAM_BOUND, b[i].seq - 16'd1));
        break;
      end
      $display("deferred_stream: msg_seq %0d (row %0d) completed at cycle %0d, %0d after msg_seq %0d", b[i].seq,
               rows[i], model.key_q[b[i].key][$].done_at, model.key_q[b[i].key][$].done_at - last_done,
               b[i].seq - 16'd1);
      last_done = model.key_q[b[i].key][$].done_at;
    end
    stream_on = 0;

    // let A's headers go
    void'(queue_frag(1, a[0].key, 0, 0, 1, a[0].peer, a[0].seq, a[0].tag));
    void'(queue_frag(0, a[1].key, 0, 0, 1, a[1].peer, a[1].seq, a[1].tag));
    drain();
  endtask

  // bank completions and protocol errors, matches and no-matches
  task automatic read_mismatch_counters(int bank, output bit [31:0] value [4]);
    axi_read(REG_BANK + 12'(16 * bank) + 12'h8, value[0]);
    axi_read(REG_BANK + 12'(16 * bank) + 12'hc, value[1]);
    axi_read(REG_MATCH, value[2]);
    axi_read(REG_MATCH + 12'h4, value[3]);
  endtask

  // Fragment k of unordered message M allocates its slot with frag_last F and is held. M's header follows on
  // another rail 100 cycles later with frag_last G, and the other fragments 200 cycles after that with F. The
  // header is counted and discarded, and still starts the search, so M completes protocol without the host,
  // with the receive when one is posted for its tag and peer. Each case is F, G, k and whether it is posted.
  task automatic run_header_mismatch();
    int cases [8][4] = '{'{2, 5, 1, 0}, '{2, 1, 2, 1}, '{3, 0, 3, 0}, '{3, 6, 1, 1}, '{4, 63, 2, 0}, '{5, 1, 5, 1},
                         '{6, 2, 3, 0}, '{6, 7, 6, 1}};
    bit [7:0] peer = 8'd120;
    foreach (cases[c]) begin
      int last = cases[c][0];
      int header_last = cases[c][1];
      int held = cases[c][2];
      bit posted = cases[c][3][0];
      int held_rail = c % 8;
      int header_rail = (c + 4) % 8;
      int key = free_key();
      int bank = key_bank(10'(key));
      bit [31:0] tag = free_tag();
      bit [15:0] seq = 16'($urandom());
      int recv = posted ? post_recv(tag, peer) : 0;
      int mark = done_mark(10'(key));
      bit [31:0] start_counts [4];
      bit [31:0] end_counts [4];
      bit [63:0] placed_want;
      bit [63:0] placed_seen;
      desc_item first;
      desc_item header;
      desc_item rest [$];
      longint last_sent = 0;
      int guard = 0;
      ref_msg m;

      wait_posts();
      read_mismatch_counters(bank, start_counts);
      $display("header_mismatch %0d: key %0d in bank %0d, fragment %0d of frag_last %0d held on rail %0d, header with frag_last %0d on rail %0d, %s",
               c, key, bank, held, last, held_rail, header_last, header_rail,
               posted ? $sformatf("recv_id %0d posted", recv) : "no receive");

      // fragment k takes the slot with F
      model.expect_status(10'(key), ST_PROTOCOL);
      first = queue_frag(held_rail, 10'(key), held, last, 0, 8'd0, 16'd0, 32'd0);
      wait_sent(first);

      // the header with G, then the rest with F
      header = queue_frag(header_rail, 10'(key), 0, header_last, 0, peer, seq, tag, cycle + 100);
      wait_sent(header);
      for (int i = 1; i <= last; i++) begin
        if (i != held)
          rest.push_back(queue_frag((c + i + 1) % 8, 10'(key), i, last, 0, 8'd0, 16'd0, 32'd0, cycle + 200));
      end
      while (done_mark(10'(key)) == mark && guard < 600) begin
        step();
        guard++;
      end
      foreach (rest[i]) begin
        if (rest[i].sent_at > last_sent)
          last_sent = rest[i].sent_at;
      end
      step(100);
      read_mismatch_counters(bank, end_counts);

      // counters: one completion and one protocol error at the bank, and one search result
      if (end_counts[0] - start_counts[0] != 32'd1 || 16'(end_counts[1] - start_counts[1]) != 16'd1 ||
          end_counts[2] - start_counts[2] != 32'(posted) || end_counts[3] - start_counts[3] != 32'(!posted))
        fail($sformatf("header_mismatch %0d: bank %0d counts %0d completions and %0d protocol errors, the match unit %0d matches and %0d no-matches; expected 1, 1, %0d and %0d",
                       c, bank, end_counts[0] - start_counts[0], 16'(end_counts[1] - start_counts[1]),
                       end_counts[2] - start_counts[2], end_counts[3] - start_counts[3], posted, !posted));

      // Abort a message that never completes, so that the run goes on. The abort discards its held copies.
      if (done_mark(10'(key)) == mark) begin
        bit [1:0] resp;
        bit [31:0] rdata;
        m = model.open_msg(10'(key));
        fail($sformatf("header_mismatch %0d: key %0d never completes, %0d cycles after its header with frag_last %0d differing from the slot's %0d",
                       c, key, cycle - header.sent_at, header_last, last));
        if (m != null) begin
          model.dump(m);
          m.has_expect = 0;
        end
        model.abort_request(10'(key));
        axi_access(1, REG_ABORT_KEY, 32'(key), resp, rdata);
        step(100);
        model.abort_settled(10'(key));
        continue;
      end

      // the record and the placements
      m = model.key_q[key][$];
      placed_want = '0;
      if (posted) begin
        for (int i = 1; i <= last; i++)
          placed_want[i] = 1;
      end
      placed_seen = m.idx_placed;
      if (cmpl_last[key].status != ST_PROTOCOL || cmpl_last[key].recv_id != 10'(recv) ||
          cmpl_last[key].drop_count != 0 || placed_seen != placed_want)
        fail($sformatf("header_mismatch %0d: key %0d completes with status %0d, recv_id %0d and %0d drops, fragment mask %h placed; expected protocol, recv_id %0d, no drops, mask %h",
                       c, key, cmpl_last[key].status, cmpl_last[key].recv_id, cmpl_last[key].drop_count,
                       placed_seen, recv, placed_want));
      $display("header_mismatch %0d: key %0d completed %0d cycles after its last fragment was sent, status %0d, recv_id %0d, peer %0d, msg_seq %0d, %0d placements",
               c, key, m.done_at - last_sent, cmpl_last[key].status, cmpl_last[key].recv_id, cmpl_last[key].peer,
               cmpl_last[key].msg_seq, $countones(placed_seen));
    end
    drain();
  endtask

  // regional gate enables seen by the probes
  function automatic void gate_summary();
    if (gate_names.size() == 0) begin
      $display("note: no regional clock gate is visible in this build, so no enable is checked");
      return;
    end
    foreach (gate_names[i])
      $display("gate enable %s: checked in %0d cycles, closed in %0d", gate_names[i], gate_cycles[i],
               gate_closed[i]);
  endfunction

  // main

  // A run may name a second test with +then=NAME, which starts once the first has drained.
  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "idle": run_idle();
      "latency": run_latency();
      "reset_rx": run_reset_rx();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "ordering": run_ordering();
      "bank_hazards": run_bank_hazards();
      "backpressure": run_backpressure();
      "config": run_config();
      "faults": run_faults();
      "model_traces": run_model_traces();
      "placement_order": run_placement_order();
      "post_stream": run_post_stream();
      "deferred_resend": run_deferred_resend();
      "reset_rx_record": run_reset_rx_record();
      "reset_core_ready": run_reset_core_ready();
      "hold_replay": run_hold_replay();
      "deferred_stream": run_deferred_stream();
      "gate_wake": run_gate_wake();
      "header_mismatch": run_header_mismatch();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask

  // rx clocks within 100 ppm of 390.625 MHz, scaled with the core period
  task automatic start_clocks(real period_ns);
    for (int r = 0; r < 8; r++) begin
      int ppm = $urandom_range(200) - 100;
      rx_period[r] = 2.56 * period_ns * (1.0 + real'(ppm) * 1.0e-6);
      rx_phase[r] = 2.56 * period_ns * real'($urandom_range(999)) / 1000.0;
      $display("rail %0d rx_clk period %.6f ns (%0d ppm), phase %.3f ns", r, rx_period[r], ppm, rx_phase[r]);
    end
    core_period = period_ns;
  endtask


  initial begin
    real period_ns;
    int seed;

    model = new();
    bench_errors = 0;
    running = 0;
    cmpl_mode = 0;
    cmpl_ready_pct = 100;
    window_start = 64'd1 << 40;
    window_end = 64'd1 << 40;
    core_release = 64'd1 << 40;
    post_hold = 0;
    last_activity = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    for (int r = 0; r < 8; r++) begin
      rx_rst_n[r] = 0;
      rail_in_reset[r] = 1;
      credits[r] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("then=%s", then_name))
      then_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    start_clocks(period_ns);
    $display("run %s%s, core_clk %.3f ns, cfg_clk %.3f ns", test_name, (then_name != "") ? {", then ", then_name} : "",
             core_period, 2.0 * core_period);

    power_on();
    run_test(test_name);
    if (then_name != "") begin
      $display("run %s from cycle %0d", then_name, cycle);
      run_test(then_name);
    end

    // every credit back once traffic has drained
    step(100);
    for (int r = 0; r < 8; r++) begin
      if (credits[r] != DESC_FIFO_DEPTH)
        fail($sformatf("rail %0d sender holds %0d credits after the run, expected 16", r, credits[r]));
    end
    model.finish();
    model.summary();
    gate_summary();
    $display("run %s ends at cycle %0d (%0d ns)", test_name, cycle, longint'($realtime));
    if (model.errors > 0 || bench_errors > 0 || gate_errors > 0 || abort_errors > 0) begin
      $display("%0d model errors, %0d bench errors, %0d probe errors", model.errors, bench_errors,
               gate_errors + abort_errors);
      $display("BENCH FAIL");
    end
    else
      $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 150;
    #(limit_us * 1000);
    $display("ERROR watchdog: run %s still going at cycle %0d, %0d messages open", test_name, cycle,
             model.open_count());
    $display("BENCH FAIL");
    $finish;
  end

endmodule
