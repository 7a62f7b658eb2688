// ============================================================================
// mle_count.sv  Instance MAC limit and count unit
// ============================================================================

module mle_count (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        init_busy,
    input  logic [8:0]  init_row,

    // sweep decrements
    input  logic        cnt_sweep_valid,
    output logic        cnt_sweep_ready,
    input  logic [7:0]  cnt_sweep_instance,
    input  logic [3:0]  cnt_sweep_amount,

    // learn increments and returned decrements
    input  logic        cnt_learn_valid,
    output logic        cnt_learn_ready,
    input  logic        cnt_learn_decrement,
    input  logic [55:0] cnt_learn_key,
    input  logic [8:0]  cnt_learn_id,
    output logic        cnt_learn_done,
    output logic        cnt_learn_granted,

    // configuration
    input  logic        cnt_cfg_valid,
    output logic        cnt_cfg_ready,
    input  logic [2:0]  cnt_cfg_op,
    input  logic [7:0]  cnt_cfg_instance,
    input  logic [12:0] cnt_cfg_value,
    output logic        cnt_cfg_rsp_valid,
    output logic [31:0] cnt_cfg_rsp_word,

    // count parity events
    output logic        ev_count_valid,
    input  logic        ev_count_ready,
    output logic [67:0] ev_count_data
);

  // ==========================================================================
  // Operations and word layout
  // ==========================================================================
  localparam logic [2:0] OP_READ        = 3'd0;
  localparam logic [2:0] OP_WRITE_LIMIT = 3'd1;
  localparam logic [2:0] OP_WRITE_COUNT = 3'd2;
  localparam logic [2:0] OP_INC         = 3'd3;
  localparam logic [2:0] OP_DEC         = 3'd4;
  localparam logic [2:0] OP_INC_LIMITED = 3'd5;
  localparam logic [2:0] OP_BAD_LIMIT   = 3'd6;
  localparam logic [2:0] OP_BAD_COUNT   = 3'd7;

  localparam logic [2:0] CONFIG_BAD_LIMIT = 3'd5;
  localparam logic [2:0] CONFIG_BAD_COUNT = 3'd6;

  localparam logic [1:0] SOURCE_CONFIG  = 2'd0;
  localparam logic [1:0] SOURCE_LEARN   = 2'd1;
  localparam logic [1:0] SOURCE_SWEEP   = 2'd2;

  localparam logic [31:0] LIMIT_MASK    = 32'h0400_1FFF;
  localparam logic [31:0] COUNT_MASK    = 32'h0BFF_E000;
  localparam logic [12:0] COUNT_MAXIMUM = 13'h1FFF;

  localparam logic [2:0] EVENT_COUNT_PARITY = 3'd6;

  // ==========================================================================
  // Start slot
  // ==========================================================================
  // Reads start every second cycle and writes fall in the cycles between.
  // The single port never sees a read and a write on one edge.
  localparam int EVENT_SLOTS       = 16;
  localparam int LEARN_EVENT_SLOTS = 2;

  logic        slot_phase;
  logic [4:0]  event_count;
  logic [1:0]  learn_event_count;
  logic        learn_event_room;
  logic        access_valid;
  logic        event_room;
  logic        slot_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  // A granted operation may still post a parity event. The buffer keeps a
  // place for every operation that has not reached the modify stage. Its 16
  // places hold the events of the decrements that run while the sweep's own
  // events fill the arbiter, so a decrement never waits for one. Only a learn
  // also needs a place for its MAC and id, and one learn runs at a time.
  assign event_room       = ({4'd0, access_valid} + event_count) < 5'(EVENT_SLOTS);
  assign learn_event_room = learn_event_count < 2'(LEARN_EVENT_SLOTS);

  assign slot_open = slot_phase & ~init_busy & event_room;

  assign cnt_sweep_ready = slot_open;
  assign cnt_cfg_ready   = slot_open & ~cnt_sweep_valid;
  assign cnt_learn_ready = slot_open & ~cnt_sweep_valid & ~cnt_cfg_valid & learn_event_room;

  // ==========================================================================
  // Request select
  // ==========================================================================
  logic        grant_valid;
  logic [2:0]  grant_op;
  logic [1:0]  grant_source;
  logic [7:0]  grant_instance;
  logic [12:0] grant_value;

  always_comb begin
    grant_valid    = 1'b0;
    grant_op       = OP_READ;
    grant_source   = SOURCE_CONFIG;
    grant_instance = cnt_cfg_instance;
    grant_value    = cnt_cfg_value;

    if (cnt_sweep_valid & cnt_sweep_ready) begin
      grant_valid    = 1'b1;
      grant_op       = OP_DEC;
      grant_source   = SOURCE_SWEEP;
      grant_instance = cnt_sweep_instance;
      grant_value    = {9'd0, cnt_sweep_amount};
    end else if (cnt_cfg_valid & cnt_cfg_ready) begin
      grant_valid    = 1'b1;
      grant_op       = cnt_cfg_op;
      if (cnt_cfg_op == CONFIG_BAD_LIMIT) begin
        grant_op = OP_BAD_LIMIT;
      end else if (cnt_cfg_op == CONFIG_BAD_COUNT) begin
        grant_op = OP_BAD_COUNT;
      end else if (cnt_cfg_op > OP_DEC) begin
        grant_op = OP_READ;
      end
      grant_source   = SOURCE_CONFIG;
      grant_instance = cnt_cfg_instance;
      grant_value    = (cnt_cfg_op == OP_DEC) ? 13'd1 : cnt_cfg_value;
    end else if (cnt_learn_valid & cnt_learn_ready) begin
      grant_valid    = 1'b1;
      grant_op       = cnt_learn_decrement ? OP_DEC : OP_INC_LIMITED;
      grant_source   = SOURCE_LEARN;
      grant_instance = cnt_learn_key[55:48];
      grant_value    = 13'd1;
    end
  end

  // ==========================================================================
  // Pipeline stages
  // ==========================================================================
  logic        start_valid;
  logic [2:0]  start_op;
  logic [1:0]  start_source;
  logic [7:0]  start_instance;
  logic [12:0] start_value;

  logic [2:0]  access_op;
  logic [1:0]  access_source;
  logic [7:0]  access_instance;
  logic [12:0] access_value;

  logic        modify_valid;
  logic [2:0]  modify_op;
  logic [1:0]  modify_source;
  logic [7:0]  modify_instance;
  logic [12:0] modify_value;

  // stage valids
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid  <= 1'b0;
      access_valid <= 1'b0;
      modify_valid <= 1'b0;
    end else begin
      start_valid  <= grant_valid;
      access_valid <= start_valid;
      modify_valid <= access_valid;
    end
  end

  // start
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      start_op       <= grant_op;
      start_source   <= grant_source;
      start_instance <= grant_instance;
      start_value    <= grant_value;
    end
  end

  // access
  always_ff @(posedge clk) begin
    if (start_valid) begin
      access_op       <= start_op;
      access_source   <= start_source;
      access_instance <= start_instance;
      access_value    <= start_value;
    end
  end

  // modify
  always_ff @(posedge clk) begin
    if (access_valid) begin
      modify_op       <= access_op;
      modify_source   <= access_source;
      modify_instance <= access_instance;
      modify_value    <= access_value;
    end
  end

  // ==========================================================================
  // Instance table
  // ==========================================================================
  logic        table_enable;
  logic        table_write;
  logic [7:0]  table_address;
  logic [31:0] table_write_data;
  logic [31:0] table_write_mask;
  logic [31:0] table_read_data;

  logic        store_valid;
  logic [7:0]  store_instance;
  logic [31:0] store_word;
  logic [31:0] store_mask;

  always_comb begin
    table_enable     = 1'b0;
    table_write      = 1'b0;
    table_address    = start_instance;
    table_write_data = store_word;
    table_write_mask = store_mask;

    if (init_busy) begin
      table_enable     = ~init_row[8];
      table_write      = 1'b1;
      table_address    = init_row[7:0];
      table_write_data = 32'd0;
      table_write_mask = 32'hFFFF_FFFF;
    end else if (store_valid) begin
      table_enable     = 1'b1;
      table_write      = 1'b1;
      table_address    = store_instance;
    end else if (start_valid) begin
      table_enable     = 1'b1;
    end
  end

  mle_sram_256x32 u_instance_table (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (table_enable),
      .write      (table_write),
      .address    (table_address),
      .write_data (table_write_data),
      .write_mask (table_write_mask),
      .read_data  (table_read_data)
  );

  // capture at the macro pins
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_word <= table_read_data;
    end
  end

  // ==========================================================================
  // Modify
  // ==========================================================================
  // The previous operation writes one edge after this operation reads. Its
  // word replaces the table's when the instance matches.
  logic        last_valid;
  logic [7:0]  last_instance;
  logic        forward;
  logic [31:0] current_word;
  logic [12:0] current_limit;
  logic [12:0] current_count;
  logic        limit_bad;
  logic        count_bad;

  assign forward       = last_valid & (last_instance == modify_instance);
  assign current_word  = forward ? store_word : read_word;
  assign current_limit = current_word[12:0];
  assign current_count = current_word[25:13];
  assign limit_bad     = current_word[26] ^ (^current_limit);
  assign count_bad     = current_word[27] ^ (^current_count);

  logic [12:0] next_limit;
  logic [12:0] next_count;
  logic        modify_inject;
  logic        modify_fault;
  logic        modify_granted;
  logic        modify_write;
  logic [31:0] modify_mask;
  logic [31:0] next_word;

  always_comb begin
    next_limit     = current_limit;
    next_count     = current_count;
    modify_inject  = 1'b0;
    modify_fault   = 1'b0;
    modify_granted = 1'b0;
    modify_write   = 1'b0;
    modify_mask    = COUNT_MASK;

    case (modify_op)
      OP_WRITE_LIMIT: begin
        next_limit   = modify_value;
        modify_write = 1'b1;
        modify_mask  = LIMIT_MASK;
      end

      OP_WRITE_COUNT: begin
        next_count   = modify_value;
        modify_write = 1'b1;
      end

      // parity injection for test
      OP_BAD_LIMIT: begin
        next_limit    = modify_value;
        modify_inject = 1'b1;
        modify_write  = 1'b1;
        modify_mask   = LIMIT_MASK;
      end

      OP_BAD_COUNT: begin
        next_count    = modify_value;
        modify_inject = 1'b1;
        modify_write  = 1'b1;
      end

      OP_INC: begin
        modify_fault = count_bad;
        modify_write = ~count_bad;
        if (current_count != COUNT_MAXIMUM) begin
          next_count = current_count + 13'd1;
        end
      end

      OP_DEC: begin
        modify_fault = count_bad;
        modify_write = ~count_bad;
        if (current_count > modify_value) begin
          next_count = current_count - modify_value;
        end else begin
          next_count = 13'd0;
        end
      end

      OP_INC_LIMITED: begin
        modify_fault   = limit_bad | count_bad;
        modify_granted = ~modify_fault & (current_count < current_limit);
        modify_write   = modify_granted;
        next_count     = current_count + 13'd1;
      end

      default: begin
        modify_write = 1'b0;
      end
    endcase
  end

  // Only the written field gets fresh parity. A bad limit stays bad across a count update.
  always_comb begin
    next_word = current_word;

    if (modify_mask == LIMIT_MASK) begin
      next_word[12:0] = next_limit;
      next_word[26]   = (^next_limit) ^ modify_inject;
    end else begin
      next_word[25:13] = next_count;
      next_word[27]    = (^next_count) ^ modify_inject;
    end
  end

  // ==========================================================================
  // Store
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      last_valid  <= 1'b0;
    end else if (init_busy) begin
      store_valid <= 1'b0;
      last_valid  <= 1'b0;
    end else begin
      store_valid <= modify_valid & modify_write;
      if (modify_valid) begin
        last_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid) begin
      last_instance  <= modify_instance;
      store_instance <= modify_instance;
      store_mask     <= modify_mask;
      store_word     <= modify_write ? next_word : current_word;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_learn_done    <= 1'b0;
      cnt_learn_granted <= 1'b0;
      cnt_cfg_rsp_valid <= 1'b0;
    end else begin
      cnt_learn_done    <= modify_valid & (modify_source == SOURCE_LEARN);
      cnt_learn_granted <= modify_valid & (modify_source == SOURCE_LEARN) & modify_granted;
      cnt_cfg_rsp_valid <= modify_valid & (modify_source == SOURCE_CONFIG);
    end
  end

  always_ff @(posedge clk) begin
    if (modify_valid & (modify_source == SOURCE_CONFIG)) begin
      cnt_cfg_rsp_word <= current_word;
    end
  end

  // ==========================================================================
  // Parity events
  // ==========================================================================
  // Events wait in order as an instance and a learn flag. A learn's MAC and
  // id wait beside them in a store of their own. The learn holds its request
  // on the port until it sees done, so both are still valid when stored.
  logic        event_push;
  logic        event_pop;
  logic        learn_push;
  logic        learn_pop;
  logic [3:0]  event_write_pointer;
  logic [3:0]  event_read_pointer;
  logic [8:0]  event_store [EVENT_SLOTS];
  logic        learn_write_pointer;
  logic        learn_read_pointer;
  logic [56:0] learn_store [LEARN_EVENT_SLOTS];
  logic        head_learn;
  logic [7:0]  head_instance;

  assign event_push = modify_valid & modify_fault;
  assign event_pop  = ev_count_valid & ev_count_ready;
  assign learn_push = event_push & (modify_source == SOURCE_LEARN);
  assign learn_pop  = event_pop & head_learn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count         <= 5'd0;
      event_write_pointer <= 4'd0;
      event_read_pointer  <= 4'd0;
      learn_event_count   <= 2'd0;
      learn_write_pointer <= 1'b0;
      learn_read_pointer  <= 1'b0;
    end else begin
      event_count       <= event_count + {4'd0, event_push} - {4'd0, event_pop};
      learn_event_count <= learn_event_count + {1'b0, learn_push} - {1'b0, learn_pop};
      if (event_push) begin
        event_write_pointer <= event_write_pointer + 4'd1;
      end
      if (event_pop) begin
        event_read_pointer <= event_read_pointer + 4'd1;
      end
      if (learn_push) begin
        learn_write_pointer <= ~learn_write_pointer;
      end
      if (learn_pop) begin
        learn_read_pointer <= ~learn_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_store[event_write_pointer] <= {modify_source == SOURCE_LEARN, modify_instance};
    end
  end

  always_ff @(posedge clk) begin
    if (learn_push) begin
      learn_store[learn_write_pointer] <= {cnt_learn_key[47:0], cnt_learn_id};
    end
  end

  assign {head_learn, head_instance} = event_store[event_read_pointer];

  assign ev_count_valid = (event_count != 5'd0);
  assign ev_count_data  = head_learn ? {EVENT_COUNT_PARITY, head_instance, learn_store[learn_read_pointer]}
                                     : {EVENT_COUNT_PARITY, head_instance, 57'd0};

endmodule
