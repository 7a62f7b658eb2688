// ============================================================================
// mle_tb_pkg.sv  Testbench constants, types and word formats
// ============================================================================

package mle_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Protocol constants
  // ==========================================================================

  localparam logic [7:0]  NODE_ADDRESS       = 8'h4D;
  localparam logic [31:0] DEVICE_ID          = 32'h4D4C_0001;
  localparam int          RESULT_LATENCY     = 7;
  localparam int          INIT_CYCLES        = 512;
  // A byte driven at one ring edge and forwarded with 1 cycle of delay is
  // sampled from ring_out 2 edges later
  localparam int          FORWARD_EDGES      = 2;
  localparam int          IDLE_RUN           = 13;

  localparam logic [3:0]  OP_REG_WRITE       = 4'd1;
  localparam logic [3:0]  OP_REG_READ        = 4'd2;
  localparam logic [3:0]  OP_MAC_WRITE       = 4'd3;
  localparam logic [3:0]  OP_MAC_READ        = 4'd4;
  localparam logic [3:0]  OP_PORT_WRITE      = 4'd5;
  localparam logic [3:0]  OP_PORT_READ       = 4'd6;
  localparam logic [3:0]  OP_LIMIT_WRITE     = 4'd7;
  localparam logic [3:0]  OP_COUNT_WRITE     = 4'd8;
  localparam logic [3:0]  OP_INST_READ       = 4'd9;
  localparam logic [3:0]  OP_FLUSH           = 4'd10;
  localparam logic [3:0]  OP_REPLY           = 4'd11;
  localparam logic [3:0]  OP_EVENT           = 4'd12;

  localparam logic [7:0]  REG_ID             = 8'h00;
  localparam logic [7:0]  REG_STATUS         = 8'h01;
  localparam logic [7:0]  REG_AGE_INTERVAL   = 8'h02;
  localparam logic [7:0]  REG_EVENT_ENABLE   = 8'h03;
  localparam logic [7:0]  REG_FLUSH_SLOT0    = 8'h04;
  localparam logic [7:0]  REG_LEARN_REFUSED  = 8'h08;
  localparam logic [7:0]  REG_LEARN_DROPPED  = 8'h09;
  localparam logic [7:0]  REG_EVENT_LOST     = 8'h0A;
  localparam logic [7:0]  REG_PARITY_ERRORS  = 8'h0B;

  localparam logic [7:0]  STATUS_OK          = 8'd0;
  localparam logic [7:0]  STATUS_BUSY        = 8'd1;
  localparam logic [7:0]  STATUS_BAD         = 8'd2;

  localparam logic [1:0]  ACTION_FORWARD     = 2'd0;
  localparam logic [1:0]  ACTION_FLOOD       = 2'd1;
  localparam logic [1:0]  ACTION_DROP        = 2'd2;
  localparam logic [1:0]  ACTION_ERROR       = 2'd3;

  localparam logic [2:0]  EVENT_LEARN        = 3'd1;
  localparam logic [2:0]  EVENT_MOVE         = 3'd2;
  localparam logic [2:0]  EVENT_AGE          = 3'd3;
  localparam logic [2:0]  EVENT_FLUSH_DONE   = 3'd4;
  localparam logic [2:0]  EVENT_ENTRY_PARITY = 3'd5;
  localparam logic [2:0]  EVENT_COUNT_PARITY = 3'd6;

  // Scenario file kinds
  localparam logic [7:0]  KIND_END           = 8'h00;
  localparam logic [7:0]  KIND_REQUEST       = 8'h01;
  localparam logic [7:0]  KIND_COMMAND       = 8'h02;
  localparam logic [7:0]  KIND_WAIT          = 8'h03;
  localparam logic [7:0]  KIND_EVENT         = 8'h04;
  localparam logic [7:0]  KIND_NO_EVENTS     = 8'h05;
  localparam logic [7:0]  KIND_CHECK_COUNTS  = 8'h06;
  localparam logic [7:0]  KIND_STEP          = 8'h07;

  // Request checking modes
  localparam int          CHECK_NONE         = 0;
  localparam int          CHECK_EXACT        = 1;
  localparam int          CHECK_RULES        = 2;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct {
    logic [7:0]  inst;
    logic [47:0] src;
    logic [47:0] dst;
    logic [8:0]  ingress;
    logic [7:0]  tag;
    logic [23:0] expected;
    logic [23:0] mask;
    int          mode;
    longint      accept_cycle;
  } request_t;

  typedef struct {
    logic [7:0]  seq;
    logic [7:0]  status;
    logic [63:0] data;
    int          data_bytes;
    longint      ring_cycle;
  } reply_t;

  typedef struct {
    logic [67:0] value;
    longint      cycle;
  } event_t;

  // ==========================================================================
  // Entry and word formats
  // ==========================================================================

  function automatic logic [63:0] make_entry(logic [45:0] tag, logic [8:0] id, logic valid,
                                             logic static_entry, logic [1:0] age);
    logic [63:0] word;
    word = {1'b0, 4'b0, age, static_entry, valid, id, tag};
    word[63] = ^word[62:0];
    return word;
  endfunction

  function automatic logic entry_counted(logic [63:0] word);
    return (^word == 1'b0) && word[55] && !word[56];
  endfunction

  function automatic logic entry_hit_word(logic [63:0] word, logic [55:0] key);
    return (^word == 1'b0) && word[55] && (word[45:0] == key[55:10]);
  endfunction

  function automatic logic [15:0] make_port_word(logic [3:0] group, logic [7:0] inst, logic learn,
                                                 logic enabled);
    logic [15:0] word;
    word = {1'b0, 1'b0, enabled, learn, inst, group};
    word[15] = ^word[14:0];
    return word;
  endfunction

  function automatic logic port_usable(logic [15:0] word, logic [7:0] inst);
    return (^word == 1'b0) && word[13] && (word[11:4] == inst);
  endfunction

  function automatic logic [23:0] make_result(logic [7:0] tag, logic [1:0] action, logic [8:0] id,
                                              logic [3:0] group, logic known);
    return {tag, action, id, group, known};
  endfunction

  function automatic logic [67:0] make_event(logic [2:0] kind, logic [7:0] inst, logic [47:0] mac,
                                             logic [8:0] id);
    return {kind, inst, mac, id};
  endfunction

  function automatic string event_text(logic [67:0] value);
    return $sformatf("type %0d instance %0d mac %012h id %0d", value[67:65], value[64:57],
                     value[56:9], value[8:0]);
  endfunction

endpackage
