// Configuration unit
module rmu_cfg
  import rmu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         core_clk,

  input  logic [11:0]                  axi_awaddr,
  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  input  logic [31:0]                  axi_wdata,
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  output logic [1:0]                   axi_bresp,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  input  logic [11:0]                  axi_araddr,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  output logic [31:0]                  axi_rdata,
  output logic [1:0]                   axi_rresp,
  output logic                         axi_rvalid,
  input  logic                         axi_rready,

  output logic [NUM_RAILS-1:0]         seq_check_en,
  output logic                         stat_clear,

  output logic                         epoch_req,
  output logic                         epoch_write,
  output logic [7:0]                   epoch_peer,
  output logic [15:0]                  epoch_wdata,
  input  logic                         epoch_ack,
  input  logic [15:0]                  epoch_rdata,

  output logic                         abort_valid,
  output logic [9:0]                   abort_key,
  input  logic                         abort_done,
  input  logic                         abort_refused,

  input  logic                         bank_init_done,
  input  logic                         match_init_done,
  input  logic                         bank_gate_open,
  input  logic                         match_gate_open,

  output logic [6:0]                   counter_select,
  input  logic [31:0]                  counter_word
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_COUNTER_CLEAR = 10'h003;
  localparam logic [9:0] REG_EPOCH_PEER = 10'h004;
  localparam logic [9:0] REG_EPOCH_VALUE = 10'h005;
  localparam logic [9:0] REG_ABORT_KEY = 10'h006;

  localparam logic [31:0] ID_VALUE = 32'h524D_5501;

  typedef enum logic [1:0] {
    ST_IDLE = 2'd0,
    ST_EXEC = 2'd1,
    ST_WAIT = 2'd2,
    ST_RESP = 2'd3
  } state_e;

  state_e      write_state;
  state_e      read_state;
  logic [9:0]  write_word;
  logic [31:0] write_value;
  logic [9:0]  read_word;
  logic [7:0]  peer_select;
  logic [1:0]  clear_hold;
  logic        epoch_free;
  logic        abort_free;
  logic        write_wants_epoch;
  logic        read_wants_epoch;
  logic        write_epoch_start;
  logic        read_epoch_start;
  logic        abort_start;
  logic        write_local;
  logic        write_clear;

  // Word addresses; the byte offset within a word is ignored
  assign epoch_free = !epoch_req && !epoch_ack;
  assign abort_free = !abort_valid && !abort_done;
  assign write_wants_epoch = (write_state == ST_EXEC) && (write_word == REG_EPOCH_VALUE);
  assign read_wants_epoch = (read_state == ST_EXEC) && (read_word == REG_EPOCH_VALUE);
  assign write_epoch_start = write_wants_epoch && epoch_free;
  assign read_epoch_start = read_wants_epoch && epoch_free && !write_wants_epoch;
  assign abort_start = (write_state == ST_EXEC) && (write_word == REG_ABORT_KEY) && abort_free;
  assign write_local = (write_word == REG_CONTROL) || (write_word == REG_COUNTER_CLEAR) || (write_word == REG_EPOCH_PEER);
  assign write_clear = (write_state == ST_EXEC) && (write_word == REG_COUNTER_CLEAR) && write_value[0];

  // Write channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= ST_IDLE;
      axi_awready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_awready <= (write_state == ST_IDLE) && axi_awvalid && axi_wvalid && !axi_awready;
      case (write_state)
        ST_IDLE: begin
          if (axi_awready) begin
            write_state <= ST_EXEC;
          end
        end
        ST_EXEC: begin
          if (write_epoch_start || abort_start) begin
            write_state <= ST_WAIT;
          end else if ((write_word != REG_EPOCH_VALUE) && (write_word != REG_ABORT_KEY)) begin
            write_state <= ST_RESP;
            axi_bvalid <= 1'b1;
            axi_bresp <= write_local ? OKAY : SLVERR;
          end
        end
        ST_WAIT: begin
          if ((write_word == REG_EPOCH_VALUE) && epoch_req && epoch_ack) begin
            write_state <= ST_RESP;
            axi_bvalid <= 1'b1;
            axi_bresp <= OKAY;
          end else if ((write_word == REG_ABORT_KEY) && abort_valid && abort_done) begin
            write_state <= ST_RESP;
            axi_bvalid <= 1'b1;
            axi_bresp <= abort_refused ? SLVERR : OKAY;
          end
        end
        ST_RESP: begin
          if (axi_bready) begin
            write_state <= ST_IDLE;
            axi_bvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  assign axi_wready = axi_awready;

  always_ff @(posedge clk) begin
    if (axi_awready) begin
      write_word <= axi_awaddr[11:2];
      write_value <= axi_wdata;
    end
  end

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_check_en <= '1;
      peer_select <= 8'd0;
    end else if (write_state == ST_EXEC) begin
      if (write_word == REG_CONTROL) begin
        seq_check_en <= write_value[NUM_RAILS-1:0];
      end
      if (write_word == REG_EPOCH_PEER) begin
        peer_select <= write_value[7:0];
      end
    end
  end

  // Hold the counter clear for three cycles, and through this unit's reset, so that gated units see it
  always_ff @(posedge clk) begin
    if (!rst_n || write_clear) begin
      clear_hold <= 2'd3;
    end else if (clear_hold != 2'd0) begin
      clear_hold <= clear_hold - 1'b1;
    end
  end

  assign stat_clear = (clear_hold != 2'd0);

  // Epoch access, a four-phase handshake with the match unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_req <= 1'b0;
    end else if (write_epoch_start || read_epoch_start) begin
      epoch_req <= 1'b1;
    end else if (epoch_ack) begin
      epoch_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_epoch_start || read_epoch_start) begin
      epoch_write <= write_epoch_start;
      epoch_peer <= peer_select;
      epoch_wdata <= write_value[15:0];
    end
  end

  // Slot abort, a four-phase handshake with the bank cluster
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
    end else if (abort_start) begin
      abort_valid <= 1'b1;
    end else if (abort_done) begin
      abort_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (abort_start) begin
      abort_key <= write_value[9:0];
    end
  end

  // Counters come over the read chain. The select takes 8 core cycles to reach the west end and the word
  // 9 more to reach the sample register, so a counter read waits 8 configuration cycles in ST_WAIT.
  localparam logic [3:0] CHAIN_WAIT = 4'd8;

  logic [31:0] counter_sample;
  logic        counter_read;
  logic        counter_mapped;
  logic [3:0]  chain_wait;

  assign counter_read = (read_word[9:8] == 2'd0) && (read_word[7:6] != 2'd0);
  assign counter_select = {read_word[7:6], read_word[4:0]};

  always_comb begin
    case (read_word[7:6])
      2'd1: counter_mapped = !read_word[5] && (read_word[1:0] != 2'd3);
      2'd2: counter_mapped = !read_word[5];
      default: counter_mapped = (read_word[5:0] <= 6'd4);
    endcase
  end

  always_ff @(posedge core_clk) begin
    counter_sample <= counter_word;
  end

  // Read channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= ST_IDLE;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_arready <= (read_state == ST_IDLE) && axi_arvalid && !axi_arready;
      case (read_state)
        ST_IDLE: begin
          if (axi_arready) begin
            read_state <= ST_EXEC;
          end
        end
        ST_EXEC: begin
          if (read_epoch_start || (counter_read && counter_mapped)) begin
            read_state <= ST_WAIT;
          end else if (read_word != REG_EPOCH_VALUE) begin
            read_state <= ST_RESP;
            axi_rvalid <= 1'b1;
          end
        end
        ST_WAIT: begin
          if (counter_read ? (chain_wait == 4'd0) : (epoch_req && epoch_ack)) begin
            read_state <= ST_RESP;
            axi_rvalid <= 1'b1;
          end
        end
        ST_RESP: begin
          if (axi_rready) begin
            read_state <= ST_IDLE;
            axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arready) begin
      read_word <= axi_araddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arready) begin
      chain_wait <= CHAIN_WAIT;
    end else if (chain_wait != 4'd0) begin
      chain_wait <= chain_wait - 1'b1;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if ((read_state == ST_WAIT) && counter_read) begin
      axi_rdata <= counter_sample;
      axi_rresp <= OKAY;
    end else if ((read_state == ST_WAIT) && epoch_req && epoch_ack) begin
      axi_rdata <= {16'd0, epoch_rdata};
      axi_rresp <= OKAY;
    end else if ((read_state == ST_EXEC) && (read_word != REG_EPOCH_VALUE)) begin
      axi_rresp <= OKAY;
      case (read_word)
        REG_ID: axi_rdata <= ID_VALUE;
        REG_CONTROL: axi_rdata <= {24'd0, seq_check_en};
        REG_STATUS: axi_rdata <= {29'd0, match_gate_open, bank_gate_open, bank_init_done && match_init_done};
        REG_COUNTER_CLEAR: axi_rdata <= 32'd0;
        REG_EPOCH_PEER: axi_rdata <= {24'd0, peer_select};
        REG_ABORT_KEY: axi_rdata <= 32'd0;
        default: begin
          axi_rdata <= 32'd0;
          axi_rresp <= SLVERR;
        end
      endcase
    end
  end

endmodule
