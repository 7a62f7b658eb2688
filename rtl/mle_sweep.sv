// ============================================================================
// mle_sweep.sv  Table sweep for aging, flush and parity repair
// ============================================================================

module mle_sweep (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             init_busy,

    // configuration
    input  logic [23:0]      age_interval,
    input  logic             flush_cmd_valid,
    input  logic [8:0]       flush_cmd_id,
    output logic             flush_cmd_done,
    output logic             flush_cmd_accepted,
    output logic [3:0]       flush_active,
    output logic [3:0][8:0]  flush_id,
    output logic [3:0]       flush_active_next,
    output logic [3:0][8:0]  flush_id_next,
    output logic [3:0][9:0]  flush_rows_left,
    output logic             sweep_running,
    output logic             aging_running,

    // row read
    output logic             sweep_rd_valid,
    input  logic             sweep_rd_ready,
    output logic [8:0]       sweep_rd_row,
    input  logic             sweep_rd_done,
    input  logic [7:0][63:0] row_data,

    // row write-back
    output logic             sweep_wb_valid,
    input  logic             sweep_wb_ready,
    output logic [8:0]       sweep_wb_row,
    output logic [7:0]       sweep_wb_en,
    output logic [7:0]       sweep_wb_clear,
    output logic [7:0][1:0]  sweep_wb_age,
    output logic [7:0]       sweep_wb_parity,

    // count unit
    output logic             cnt_sweep_valid,
    input  logic             cnt_sweep_ready,
    output logic [7:0]       cnt_sweep_instance,
    output logic [3:0]       cnt_sweep_amount,

    // events
    output logic             ev_sweep_valid,
    input  logic             ev_sweep_ready,
    output logic [67:0]      ev_sweep_data
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [9:0] PASS_ROWS = 10'd512;

  localparam logic [2:0] EVENT_AGE          = 3'd3;
  localparam logic [2:0] EVENT_FLUSH_DONE   = 3'd4;
  localparam logic [2:0] EVENT_ENTRY_PARITY = 3'd5;

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_READ  = 2'd1;
  localparam logic [1:0] STATE_WRITE = 2'd2;

  // ==========================================================================
  // Coverage state
  // ==========================================================================
  logic        aging_active;
  logic        aging_pending;
  logic [9:0]  aging_rows_left;
  logic [3:0]  flush_done_pending;

  logic [1:0]  state;
  logic [8:0]  row_pointer;
  logic [8:0]  row_current;
  logic        row_aging;
  logic [3:0]  row_flush;

  // row results
  logic [7:0]        event_pending;
  logic [7:0]        offer_pending;
  logic [7:0]        event_parity;
  logic [7:0]        decrement_pending;
  logic [7:0][45:0]  entry_tag;
  logic [7:0][8:0]   entry_id;

  assign aging_running = aging_active;
  assign sweep_running = aging_active | (flush_active != 4'd0) | (state != STATE_IDLE);

  // ==========================================================================
  // Aging timer
  // ==========================================================================
  logic [9:0]  prescale;
  logic [23:0] interval_count;
  logic        timer_expire;

  assign timer_expire = (age_interval != 24'd0) & ~init_busy & (prescale == 10'd1023)
                      & (interval_count >= age_interval - 24'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale       <= 10'd0;
      interval_count <= 24'd0;
    end else if ((age_interval == 24'd0) | init_busy) begin
      prescale       <= 10'd0;
      interval_count <= 24'd0;
    end else begin
      prescale <= prescale + 10'd1;
      if (timer_expire) begin
        interval_count <= 24'd0;
      end else if (prescale == 10'd1023) begin
        interval_count <= interval_count + 24'd1;
      end
    end
  end

  // ==========================================================================
  // Row sequence
  // ==========================================================================
  logic work_left;
  logic read_fire;
  logic write_fire;

  // A retired flush holds the next read until its done event is offered, so
  // that the event stays ahead of the events of later rows.
  assign work_left      = (event_pending != 8'd0) | (decrement_pending != 8'd0)
                        | (flush_done_pending != 4'd0);
  assign sweep_rd_valid = (state == STATE_IDLE) & ~init_busy & ~work_left
                        & (aging_active | (flush_active != 4'd0));
  assign sweep_rd_row   = row_pointer;
  assign sweep_wb_valid = (state == STATE_WRITE);
  assign sweep_wb_row   = row_current;
  assign read_fire      = sweep_rd_valid & sweep_rd_ready;
  assign write_fire     = sweep_wb_valid & sweep_wb_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      row_pointer <= 9'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (read_fire) begin
            state       <= STATE_READ;
            row_pointer <= row_pointer + 9'd1;
          end
        end

        STATE_READ: begin
          if (sweep_rd_done) begin
            state <= STATE_WRITE;
          end
        end

        default: begin
          if (write_fire) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Coverages started after the read leave this row to their last one.
  always_ff @(posedge clk) begin
    if (read_fire) begin
      row_current <= row_pointer;
      row_aging   <= aging_active;
      row_flush   <= flush_active;
    end
  end

  // ==========================================================================
  // Entry actions
  // ==========================================================================
  logic [7:0]       action_write;
  logic [7:0]       action_clear;
  logic [7:0][1:0]  action_age;
  logic [7:0]       action_parity;
  logic [7:0]       action_event;
  logic [7:0]       action_event_parity;
  logic [7:0]       action_decrement;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [63:0] entry;
      logic        dynamic;
      logic        flushed;
      logic [1:0]  age;
      logic [1:0]  new_age;

      entry   = row_data[p];
      dynamic = entry[55] & ~entry[56];
      age     = entry[58:57];
      flushed = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (row_flush[slot] & (flush_id[slot] == entry[54:46])) begin
          flushed = 1'b1;
        end
      end

      action_write[p]        = 1'b0;
      action_clear[p]        = 1'b0;
      new_age                = age - 2'd1;
      action_age[p]          = new_age;
      action_parity[p]       = entry[63] ^ age[1] ^ age[0] ^ new_age[1] ^ new_age[0];
      action_event[p]        = 1'b0;
      action_event_parity[p] = 1'b0;
      action_decrement[p]    = 1'b0;

      if (^entry) begin
        action_write[p]        = 1'b1;
        action_clear[p]        = 1'b1;
        action_event[p]        = 1'b1;
        action_event_parity[p] = 1'b1;
      end else if (dynamic & flushed) begin
        action_write[p]        = 1'b1;
        action_clear[p]        = 1'b1;
        action_decrement[p]    = 1'b1;
      end else if (dynamic & row_aging) begin
        action_write[p]        = 1'b1;
        if (age == 2'd0) begin
          action_clear[p]      = 1'b1;
          action_event[p]      = 1'b1;
          action_decrement[p]  = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_rd_done) begin
      sweep_wb_en     <= action_write;
      sweep_wb_clear  <= action_clear;
      sweep_wb_age    <= action_age;
      sweep_wb_parity <= action_parity;
      event_parity    <= action_event_parity;
      for (int p = 0; p < 8; p++) begin
        entry_tag[p] <= 46'(row_data[p]);
        entry_id[p]  <= 9'(row_data[p] >> 46);
      end
    end
  end

  // ==========================================================================
  // Merged decrements
  // ==========================================================================
  // A row's removals wait in a second buffer while they are summed by
  // instance. The next row can then be read while the count unit is busy.
  logic [7:0]       removal_pending;
  logic [7:0][7:0]  removal_instance;
  logic [2:0]       decrement_first;
  logic [7:0]       decrement_instance;
  logic [7:0]       decrement_match;
  logic [3:0]       decrement_amount;
  logic             decrement_load;
  logic             removal_move;

  assign removal_move = (decrement_pending != 8'd0) & (removal_pending == 8'd0);

  always_comb begin
    decrement_first = 3'd7;
    for (int p = 6; p >= 0; p--) begin
      if (removal_pending[p]) begin
        decrement_first = 3'(p);
      end
    end

    decrement_instance = removal_instance[decrement_first];
    decrement_amount   = 4'd0;
    for (int p = 0; p < 8; p++) begin
      decrement_match[p] = removal_pending[p] & (removal_instance[p] == decrement_instance);
      decrement_amount   = decrement_amount + {3'd0, decrement_match[p]};
    end
  end

  assign decrement_load = (removal_pending != 8'd0) & (~cnt_sweep_valid | cnt_sweep_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decrement_pending <= 8'd0;
      removal_pending   <= 8'd0;
      cnt_sweep_valid   <= 1'b0;
    end else begin
      if (sweep_rd_done) begin
        decrement_pending <= action_decrement;
      end else if (removal_move) begin
        decrement_pending <= 8'd0;
      end

      if (removal_move) begin
        removal_pending <= decrement_pending;
      end else if (decrement_load) begin
        removal_pending <= removal_pending & ~decrement_match;
      end

      if (decrement_load) begin
        cnt_sweep_valid <= 1'b1;
      end else if (cnt_sweep_ready) begin
        cnt_sweep_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (removal_move) begin
      for (int p = 0; p < 8; p++) begin
        removal_instance[p] <= 8'(entry_tag[p] >> 38);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decrement_load) begin
      cnt_sweep_instance <= decrement_instance;
      cnt_sweep_amount   <= decrement_amount;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  // A row's events move to a second buffer and are offered from there, so
  // the next row can be read while they are offered.
  logic [7:0]        offer_parity;
  logic [7:0][45:0]  offer_tag;
  logic [7:0][8:0]   offer_id;
  logic [8:0]        offer_row;
  logic              event_move;

  assign event_move = (event_pending != 8'd0) & (offer_pending == 8'd0);

  always_ff @(posedge clk) begin
    if (event_move) begin
      offer_parity <= event_parity;
      offer_tag    <= entry_tag;
      offer_id     <= entry_id;
      offer_row    <= row_current;
    end
  end

  logic [2:0]  event_first;
  logic [1:0]  done_first;
  logic        event_open;
  logic        event_select;
  logic        event_entry_load;
  logic        event_done_load;

  // selected entry
  logic        select_valid;
  logic        select_parity;
  logic [1:0]  select_way;
  logic [9:0]  select_index;
  logic [45:0] select_tag;
  logic [8:0]  select_id;
  logic [9:0]  select_key_low;

  always_comb begin
    event_first = 3'd7;
    for (int p = 6; p >= 0; p--) begin
      if (offer_pending[p]) begin
        event_first = 3'(p);
      end
    end

    done_first = 2'd3;
    for (int slot = 2; slot >= 0; slot--) begin
      if (flush_done_pending[slot]) begin
        done_first = 2'(slot);
      end
    end
  end

  // The selected entry is registered before the inverse hash, which costs a
  // cycle of event latency but keeps the priority select and the hash apart.
  assign event_open       = ~ev_sweep_valid | ev_sweep_ready;
  assign event_entry_load = event_open & select_valid;
  assign event_select     = (offer_pending != 8'd0) & (~select_valid | event_entry_load);
  assign event_done_load  = event_open & ~select_valid & (offer_pending == 8'd0) & (event_pending == 8'd0)
                          & (flush_done_pending != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending  <= 8'd0;
      offer_pending  <= 8'd0;
      select_valid   <= 1'b0;
      ev_sweep_valid <= 1'b0;
    end else begin
      if (sweep_rd_done) begin
        event_pending <= action_event;
      end else if (event_move) begin
        event_pending <= 8'd0;
      end

      if (event_move) begin
        offer_pending <= event_pending;
      end else if (event_select) begin
        offer_pending[event_first] <= 1'b0;
      end

      if (event_select) begin
        select_valid <= 1'b1;
      end else if (event_entry_load) begin
        select_valid <= 1'b0;
      end

      if (event_entry_load | event_done_load) begin
        ev_sweep_valid <= 1'b1;
      end else if (ev_sweep_ready) begin
        ev_sweep_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_select) begin
      select_parity <= offer_parity[event_first];
      select_way    <= event_first[2:1];
      select_index  <= {event_first[0], offer_row};
      select_tag    <= offer_tag[event_first];
      select_id     <= offer_id[event_first];
    end
  end

  // key recovered from the tag and the position read
  assign select_key_low = mle_hash_pkg::hash_index(select_way, {select_tag, select_index});

  always_ff @(posedge clk) begin
    if (event_entry_load) begin
      ev_sweep_data <= {select_parity ? EVENT_ENTRY_PARITY : EVENT_AGE,
                        select_tag[45:38], select_tag[37:0], select_key_low, select_id};
    end else if (event_done_load) begin
      ev_sweep_data <= {EVENT_FLUSH_DONE, 8'd0, 48'd0, flush_id[done_first]};
    end
  end

  // ==========================================================================
  // Coverage update
  // ==========================================================================
  logic       aging_finish;
  logic [3:0] flush_finish;
  logic [3:0] flush_accept;
  logic [3:0] slot_free;
  logic [1:0] free_slot;
  logic       free_found;

  assign aging_finish = write_fire & row_aging & (aging_rows_left == 10'd1);

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      flush_finish[slot] = write_fire & row_flush[slot] & (flush_rows_left[slot] == 10'd1);
      slot_free[slot]    = ~flush_active[slot] & ~flush_done_pending[slot];
    end

    free_slot = 2'd3;
    for (int slot = 2; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_slot = 2'(slot);
      end
    end
  end

  assign free_found = (slot_free != 4'd0);

  // next state of the slots, also used by the learn unit's flush check
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      flush_accept[slot] = flush_cmd_valid & free_found & (free_slot == 2'(slot));

      if (flush_finish[slot]) begin
        flush_active_next[slot] = 1'b0;
      end else if (write_fire & row_flush[slot]) begin
        flush_active_next[slot] = flush_active[slot];
      end else if (flush_accept[slot]) begin
        flush_active_next[slot] = 1'b1;
      end else begin
        flush_active_next[slot] = flush_active[slot];
      end

      flush_id_next[slot] = flush_accept[slot] ? flush_cmd_id : flush_id[slot];
    end
  end

  // aging pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aging_active    <= 1'b0;
      aging_pending   <= 1'b0;
      aging_rows_left <= 10'd0;
    end else if (aging_finish) begin
      aging_active    <= aging_pending | timer_expire;
      aging_pending   <= 1'b0;
      aging_rows_left <= (aging_pending | timer_expire) ? PASS_ROWS : 10'd0;
    end else if (timer_expire & aging_active) begin
      aging_pending   <= 1'b1;
      if (write_fire & row_aging) begin
        aging_rows_left <= aging_rows_left - 10'd1;
      end
    end else if (timer_expire) begin
      aging_active    <= 1'b1;
      aging_rows_left <= PASS_ROWS;
    end else if (write_fire & row_aging) begin
      aging_rows_left <= aging_rows_left - 10'd1;
    end
  end

  // flush slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_active       <= 4'd0;
      flush_id           <= '0;
      flush_rows_left    <= '0;
      flush_done_pending <= 4'd0;
      flush_cmd_done     <= 1'b0;
      flush_cmd_accepted <= 1'b0;
    end else begin
      flush_cmd_done     <= flush_cmd_valid;
      flush_cmd_accepted <= flush_cmd_valid & free_found;

      flush_active <= flush_active_next;
      flush_id     <= flush_id_next;

      for (int slot = 0; slot < 4; slot++) begin
        if (flush_finish[slot]) begin
          flush_rows_left[slot]    <= 10'd0;
          flush_done_pending[slot] <= 1'b1;
        end else if (write_fire & row_flush[slot]) begin
          flush_rows_left[slot]    <= flush_rows_left[slot] - 10'd1;
        end else if (flush_accept[slot]) begin
          flush_rows_left[slot]    <= PASS_ROWS;
        end

        if (event_done_load & (done_first == 2'(slot))) begin
          flush_done_pending[slot] <= 1'b0;
        end
      end
    end
  end

endmodule
