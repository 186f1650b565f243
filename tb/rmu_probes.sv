// Calaisa-RMU bench probes
// Bound into the RTL's own modules by the project's bench build (make bench). Sign-off's bench must not reach
// inside the design, so its runs leave this file out and judge the ports alone.

// Regional clock gate enable
// The enable that the gate sees must be the value that its register took at the previous edge: open while the
// domain is in reset, else open when the registered idle state asked for the clock. A term that reaches the
// gate by any other path shows as a mismatch.
module rmu_gate_check (
  input logic clk,
  input logic rst_n,
  input logic wake,
  input logic enable_at_gate
);
  import rmu_probe_pkg::*;

  int   index;
  bit   armed = 0;
  logic expected;

  initial index = gate_register($sformatf("%m"));

  // Nothing is judged at the first edge, because the enable register holds no reset value before it.
  always @(posedge clk) begin
    if (armed) begin
      gate_cycles[index]++;
      if (enable_at_gate !== 1'b1)
        gate_closed[index]++;
      assert (enable_at_gate === expected)
      else begin
        gate_errors++;
        $error("%m: gate enable %b, but its register took %b from the idle state at the previous edge",
               enable_at_gate, expected);
      end
    end
    expected <= !rst_n || wake;
    armed <= 1;
  end

endmodule

// partition gate: the idle state is its own register
bind rmu_rail_gate rmu_gate_check u_enable_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .wake           (!idle_state),
  .enable_at_gate (u_gate.enable)
);

// bank gate: lane registers, the match result register, a pending abort, stages 2 to 4, sweeps and revisits
bind rmu_bank_cluster rmu_gate_check u_enable_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .wake           ((|lane_valid_q) || mrsp_valid_q || abort_pending || (|bank_busy)),
  .enable_at_gate (u_gate.enable)
);

// match gate: its inputs and buffers, epoch accesses, counter clears, the wait list, every stage and post_full
bind rmu_match rmu_gate_check u_enable_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .wake           (!init_done || mreq_valid || post_valid || request_valid || post_head_valid || relaunch_valid
                   || wait_occupied || issue_valid || read_valid || decide_valid || write_valid || full_valid
                   || epoch_req || epoch_ack || stat_clear),
  .enable_at_gate (u_gate.enable)
);

// Slot aborts against match results
// Counts the aborts that were pending in a cycle with a match result registered for some bank, and checks that
// no abort is taken in such a cycle, since both would send a release on the one bus.
module rmu_abort_probe (
  input logic clk,
  input logic rst_n,
  input logic pending,
  input logic result,
  input logic taken
);
  import rmu_probe_pkg::*;

  bit was_pending = 0;
  bit beside = 0;

  initial abort_probes++;

  always @(posedge clk) begin
    if (rst_n) begin
      if (result)
        match_results++;
      if (pending && !was_pending) begin
        aborts_seen++;
        beside = 0;
      end
      if (pending && result && !beside) begin
        aborts_beside_results++;
        beside = 1;
      end
      assert (!(taken && result))
      else begin
        abort_errors++;
        $error("%m: slot abort taken in a cycle with a match result registered");
      end
    end
    was_pending = rst_n && pending;
  end

endmodule

bind rmu_bank_cluster rmu_abort_probe u_abort_probe (
  .clk     (clk),
  .rst_n   (rst_n),
  .pending (abort_pending),
  .result  (mrsp_valid_q),
  .taken   (|bank_abort_issue)
);

// Lookups at a partition's north edge
// Each lookup of a fragment is kept with the time of the edge that loaded it into the lkp register, which is
// cycle 0 of the bank path.
module rmu_lookup_probe (
  input logic        clk,
  input logic        valid,
  input logic [83:0] data
);
  import rmu_pkg::*;
  import rmu_probe_pkg::*;

  real     loaded_at = 0.0;
  lookup_t lookup;

  initial lookup_probes++;

  // A lookup sampled at an edge was loaded at the edge before.
  always @(posedge clk) begin
    lookup = lookup_t'(data);
    if (lookup_watch && valid === 1'b1 && (lookup.kind == LKP_FRAG || lookup.kind == LKP_REPLAY))
      lookup_ns[{slot_key(lookup.bank, lookup.row), lookup.frag_idx}].push_back(loaded_at);
    loaded_at = $realtime;
  end

endmodule

bind rmu_rail rmu_lookup_probe u_lookup_probe (
  .clk   (core_clk),
  .valid (lkp_valid),
  .data  (lkp_data)
);

// Placed answers at a partition's north edge
// An entry is not sent again before its response is back, so the lookup that an entry last sent is the one
// that its response answers.
module rmu_answer_probe (
  input logic        clk,
  input logic        lkp_valid,
  input logic [83:0] lkp_data,
  input logic        rsp_valid,
  input logic [14:0] rsp_data
);
  import rmu_pkg::*;
  import rmu_probe_pkg::*;

  int        rail = -1;
  bit [15:0] entry_sent [8];
  lookup_t   lookup;
  response_t response;

  // find the rail's number in the instance path
  initial begin
    string path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_rail" && path[i + 6] >= "0" && path[i + 6] <= "7")
        rail = path[i + 6] - "0";
    end
    if (rail >= 0)
      answer_probes++;
  end

  always @(posedge clk) begin
    response = response_t'(rsp_data);
    if (answer_watch && rail >= 0 && rsp_valid === 1'b1 && response.outcome == RSP_PLACED)
      placed_answers[rail].push_back(entry_sent[response.id]);
    lookup = lookup_t'(lkp_data);
    if (lkp_valid === 1'b1)
      entry_sent[lookup.id] = {slot_key(lookup.bank, lookup.row), lookup.frag_idx};
  end

endmodule

bind rmu_rail rmu_answer_probe u_answer_probe (
  .clk       (core_clk),
  .lkp_valid (lkp_valid),
  .lkp_data  (lkp_data),
  .rsp_valid (rsp_valid),
  .rsp_data  (rsp_data)
);
