// Four-state reset testbench
`timescale 1ns/1ps
module rmu_fourstate_tb;

  `include "rmu_top_ports.svh"

  // Inputs are driven 50 ps after their clock edge and outputs are sampled 50 ps before the next one.
  localparam real DRIVE = 0.05;
  localparam real CORE_PERIOD = 1.0;
  localparam int  CHECK_CYCLES = 1000;
  localparam int  REPORT_LIMIT = 20;

  int    unknown_control_samples = 0;
  int    unknown_data_samples = 0;
  int    checked_cycles = 0;
  int    completions = 0;
  int    placements = 0;
  int    credits = 0;
  string skip_reset = "";
  bit    judging = 0;

  function automatic void unknown_control(string name, logic value);
    unknown_control_samples++;
    if (unknown_control_samples + unknown_data_samples <= REPORT_LIMIT)
      $display("%0.3f ns: control output %s is %b", $realtime, name, value);
  endfunction

  function automatic void unknown_data(string name, string valid);
    unknown_data_samples++;
    if (unknown_control_samples + unknown_data_samples <= REPORT_LIMIT)
      $display("%0.3f ns: %s has unknown bits while %s is high", $realtime, name, valid);
  endfunction

  // Sample every output once a core cycle
  always @(posedge core_clk) begin
    #(CORE_PERIOD - DRIVE);
    if (judging) begin
      check_outputs();
      checked_cycles++;
    end
    if (cmpl_valid === 1'b1 && cmpl_ready === 1'b1) begin
      completions++;
      $display("%0.3f ns: completion of key %0d, status %0d, recv_id %0d", $realtime, cmpl_data[9:0], cmpl_data[12:10],
               cmpl_data[25:16]);
    end
  end

  // Count credits and placements of rail 0
  always @(posedge rail0_rx_clk) begin
    if (judging && rail0_desc_credit === 1'b1)
      credits++;
    if (judging && rail0_place_valid === 1'b1) begin
      placements++;
      $display("%0.3f ns: placement on rail 0, recv_id %0d, fragment %0d", $realtime, rail0_place_data[31:22],
               rail0_place_data[21:16]);
    end
  end

  // Wait for post_ready, sampled before the edge
  task automatic wait_post_ready(input int limit);
    int waited = 0;
    while (post_ready !== 1'b1 && waited < limit) begin
      @(posedge core_clk);
      #(CORE_PERIOD - DRIVE);
      waited++;
    end
    if (post_ready !== 1'b1)
      $display("%0.3f ns: post_ready still low after %0d cycles", $realtime, limit);
  endtask

  // Post one receive
  task automatic post_receive(input logic [31:0] tag, input logic [7:0] peer, input logic [9:0] recv_id);
    @(posedge core_clk);
    #(DRIVE);
    post_data = {78'd0, recv_id, peer, tag};
    post_valid = 1'b1;
    #(CORE_PERIOD - 2 * DRIVE);
    wait_post_ready(200);
    @(posedge core_clk);
    #(DRIVE);
    post_valid = 1'b0;
    post_data = '0;
    $display("%0.3f ns: receive %0d posted", $realtime, recv_id);
  endtask

  // Send one descriptor on rail 0 once a credit is held
  task automatic send_descriptor(input logic [15:0] rail_seq, input logic [9:0] key, input logic [5:0] index,
                                 input logic [5:0] last, input logic [7:0] peer, input logic [31:0] tag);
    int waited = 0;
    while (credits == 0 && waited < 400) begin
      @(posedge rail0_rx_clk);
      waited++;
    end
    @(posedge rail0_rx_clk);
    #(DRIVE);
    rail0_desc_data = {16'd0, tag, 16'd0, peer, 1'b0, 1'b0, last, index, key, 16'h0100 + 16'(index), rail_seq};
    rail0_desc_valid = 1'b1;
    credits--;
    @(posedge rail0_rx_clk);
    #(DRIVE);
    rail0_desc_valid = 1'b0;
    rail0_desc_data = '0;
    $display("%0.3f ns: descriptor %0d of key %0d sent on rail 0", $realtime, index, key);
  endtask

  // Read or write one register
  task automatic axi_read(input logic [11:0] address);
    @(posedge cfg_clk);
    #(DRIVE);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge cfg_clk); while (axi_arready !== 1'b1);
    #(DRIVE);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) @(posedge cfg_clk);
    $display("%0.3f ns: register %h reads %h, response %0d", $realtime, address, axi_rdata, axi_rresp);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #(DRIVE);
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do @(posedge cfg_clk); while (axi_awready !== 1'b1);
    #(DRIVE);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (axi_bvalid !== 1'b1) @(posedge cfg_clk);
    $display("%0.3f ns: register %h written, response %0d", $realtime, address, axi_bresp);
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    drive_idle();

    // Assert every reset with the clocks running
    for (int index = 0; index < RESET_COUNT; index++)
      set_reset(index, reset_port(index) != skip_reset);
    #40;

    // Release them one at a time, on edges of different clocks
    for (int index = 0; index < RESET_COUNT; index++) begin
      @(posedge cfg_clk);
      #(DRIVE + 0.7 * index);
      set_reset(index, 1'b0);
    end
    judging = 1;
    $display("%0.3f ns: every reset released, outputs judged from here", $realtime);

    // Wait for the clearing sweep
    @(posedge core_clk);
    #(CORE_PERIOD - DRIVE);
    wait_post_ready(400);
    $display("%0.3f ns: post_ready high after %0d cycles", $realtime, checked_cycles);

    // Touch the registers
    axi_read(12'h000);
    axi_write(12'h004, 32'h0000_00ff);
    axi_read(12'h008);

    // One matched message of two fragments and one that finds no receive
    post_receive(32'h1234_5678, 8'd3, 10'd7);
    send_descriptor(16'd0, 10'd5, 6'd0, 6'd1, 8'd3, 32'h1234_5678);
    send_descriptor(16'd1, 10'd5, 6'd1, 6'd1, 8'd3, 32'h1234_5678);
    send_descriptor(16'd2, 10'd9, 6'd0, 6'd0, 8'd4, 32'hcafe_0000);

    // Idle until enough cycles have been judged
    while (checked_cycles < CHECK_CYCLES)
      @(posedge core_clk);
    #(CORE_PERIOD);

    $display("figure unknown_control %0d", unknown_control_samples);
    $display("figure unknown_data %0d", unknown_data_samples);
    $display("figure checked_cycles %0d", checked_cycles);
    $display("figure completions %0d", completions);
    $display("figure placements %0d", placements);
    $display("%0d control outputs, %0d outputs under a valid; not judged: %s", CONTROL_COUNT, QUALIFIED_COUNT,
             UNJUDGED);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("watchdog: the run did not end by %0.1f ns", $realtime);
    $finish;
  end

endmodule
