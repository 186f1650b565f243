// Calaisa-RMU shared types
package rmu_pkg;

  // sizes
  localparam int NUM_RAILS = 8;
  localparam int NUM_BANKS = 8;
  localparam int BANK_ROWS = 128;
  localparam int INFLIGHT_DEPTH = 8;
  localparam int DESC_FIFO_DEPTH = 16;
  localparam int PLACE_FIFO_DEPTH = 16;
  localparam int WAIT_LIST_DEPTH = 16;
  localparam int MATCH_SETS = 256;
  localparam int MATCH_WAYS = 4;
  localparam int NUM_PEERS = 256;

  // fixed latencies in core cycles, counted from the lookup register
  localparam int RSP_LATENCY = 7;
  localparam int CMPL_LATENCY = 9;

  // descriptor from the port, desc_data[127:0]
  typedef struct packed {
    logic [15:0] reserved;
    logic [31:0] tag;
    logic [15:0] msg_seq;
    logic [7:0]  peer;
    logic        spare;
    logic        ordered;
    logic [5:0]  frag_last;
    logic [5:0]  frag_idx;
    logic [9:0]  msg_key;
    logic [15:0] payload_ref;
    logic [15:0] rail_seq;
  } desc_t;

  // placement command to the DMA writer, place_data[31:0]
  typedef struct packed {
    logic [9:0]  recv_id;
    logic [5:0]  frag_idx;
    logic [15:0] payload_ref;
  } place_t;

  // posted receive, post_data[127:0]
  typedef struct packed {
    logic [77:0] reserved;
    logic [9:0]  recv_id;
    logic [7:0]  peer;
    logic [31:0] tag;
  } post_t;

  // completion status codes
  typedef enum logic [2:0] {
    ST_OK        = 3'd0,
    ST_DROPPED   = 3'd1,
    ST_NO_MATCH  = 3'd2,
    ST_PROTOCOL  = 3'd3,
    ST_ABORTED   = 3'd4,
    ST_POST_FULL = 3'd5
  } status_e;

  // completion record, cmpl_data[127:0]
  typedef struct packed {
    logic [63:0] reserved_hi;
    logic        reserved_lo;
    logic [6:0]  drop_count;
    logic [15:0] msg_seq;
    logic [7:0]  peer;
    logic [5:0]  frag_last;
    logic [9:0]  recv_id;
    logic [2:0]  reserved_st;
    status_e     status;
    logic [9:0]  msg_key;
  } cmpl_t;

  // lookup kinds on a rail lane
  // A replay is a held fragment sent again after its release, and is never taken as a header.
  typedef enum logic [1:0] {
    LKP_FRAG   = 2'd0,
    LKP_DROP   = 2'd1,
    LKP_TAINT  = 2'd2,
    LKP_REPLAY = 2'd3
  } lookup_kind_e;

  // lookup from a rail toward a bank
  typedef struct packed {
    lookup_kind_e kind;
    logic [2:0]   id;
    logic [2:0]   bank;
    logic [6:0]   row;
    logic [5:0]   frag_idx;
    logic [5:0]   frag_last;
    logic         ordered;
    logic [7:0]   peer;
    logic [15:0]  msg_seq;
    logic [31:0]  tag;
  } lookup_t;

  // lookup outcomes on a response lane
  typedef enum logic [1:0] {
    RSP_PLACED  = 2'd0,
    RSP_HELD    = 2'd1,
    RSP_RETRY   = 2'd2,
    RSP_DISCARD = 2'd3
  } outcome_e;

  typedef struct packed {
    logic [2:0] id;
    outcome_e   outcome;
    logic [9:0] recv_id;
  } response_t;

  // release broadcast; flush discards held copies without replay
  typedef struct packed {
    logic       flush;
    logic [9:0] msg_key;
  } release_t;

  // bank to match unit
  typedef struct packed {
    logic [2:0]  bank;
    logic [6:0]  row;
    logic        ordered;
    logic [7:0]  peer;
    logic [15:0] msg_seq;
    logic [31:0] tag;
  } match_req_t;

  typedef enum logic [1:0] {
    MR_MATCHED  = 2'd0,
    MR_NO_MATCH = 2'd1,
    MR_DEFERRED = 2'd2,
    MR_STALE    = 2'd3
  } match_result_e;

  // match unit to the owning bank
  typedef struct packed {
    logic [2:0]    bank;
    logic [6:0]    row;
    match_result_e result;
    logic [9:0]    recv_id;
  } match_rsp_t;

  // message key to slot, a bijection
  function automatic logic [2:0] key_bank(input logic [9:0] key);
    return key[2:0] ^ key[5:3] ^ key[8:6];
  endfunction

  function automatic logic [6:0] key_row(input logic [9:0] key);
    return key[9:3];
  endfunction

  function automatic logic [9:0] slot_key(input logic [2:0] bank, input logic [6:0] row);
    return {row, bank ^ row[2:0] ^ row[5:3]};
  endfunction

  // posted-receive set of a tag
  function automatic logic [7:0] tag_set(input logic [31:0] tag);
    return tag[7:0] ^ tag[15:8] ^ tag[23:16] ^ tag[31:24];
  endfunction

endpackage
