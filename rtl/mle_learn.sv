// ============================================================================
// mle_learn.sv  Source learning queue with write hazard checks
// ============================================================================

module mle_learn (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             init_busy,

    // source lookup record
    input  logic             lk_valid,
    input  logic [55:0]      lk_key,
    input  logic [8:0]       lk_id,
    input  logic             lk_eligible,
    input  logic [3:0][9:0]  lk_index,
    input  logic             lk_hit,
    input  logic [1:0]       lk_hit_way,
    input  logic [8:0]       lk_hit_id,
    input  logic             lk_hit_static,
    input  logic [1:0]       lk_hit_age,
    input  logic [3:0]       lk_free,

    // table write broadcast
    input  logic             tbl_wr_valid,
    input  logic [8:0]       tbl_wr_row,
    input  logic [7:0]       tbl_wr_mask,
    input  logic             tbl_wr_next_valid,
    input  logic [8:0]       tbl_wr_next_row,
    input  logic [7:0]       tbl_wr_next_mask,

    // table writes
    output logic             learn_wr_valid,
    input  logic             learn_wr_ready,
    output logic [1:0]       learn_wr_way,
    output logic [9:0]       learn_wr_index,
    output logic [63:0]      learn_wr_data,

    // active flushes
    input  logic [3:0]       flush_active,
    input  logic [3:0][8:0]  flush_id,
    input  logic [3:0]       flush_active_next,
    input  logic [3:0][8:0]  flush_id_next,

    // count unit
    output logic             cnt_learn_valid,
    input  logic             cnt_learn_ready,
    output logic             cnt_learn_decrement,
    output logic [55:0]      cnt_learn_key,
    output logic [8:0]       cnt_learn_id,
    input  logic             cnt_learn_done,
    input  logic             cnt_learn_granted,

    // events and counters
    output logic             ev_learn_valid,
    input  logic             ev_learn_ready,
    output logic [67:0]      ev_learn_data,
    output logic             learn_refused_pulse,
    output logic             learn_dropped_pulse
);

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int QUEUE_DEPTH  = 4;
  localparam int RECENT_DEPTH = 6;
  localparam int HISTORY      = 3;

  localparam logic [1:0] KIND_REFRESH = 2'd0;
  localparam logic [1:0] KIND_MOVE    = 2'd1;
  localparam logic [1:0] KIND_INSERT  = 2'd2;

  localparam logic [2:0] EVENT_LEARN  = 3'd1;
  localparam logic [2:0] EVENT_MOVE   = 3'd2;

  // ==========================================================================
  // State
  // ==========================================================================
  // queue, entry 0 at the head
  logic [QUEUE_DEPTH-1:0]             queue_valid;
  logic [QUEUE_DEPTH-1:0]             queue_marked;
  logic [QUEUE_DEPTH-1:0][55:0]       queue_key;
  logic [QUEUE_DEPTH-1:0][3:0][9:0]   queue_index;
  logic [QUEUE_DEPTH-1:0][1:0]        queue_way;
  logic [QUEUE_DEPTH-1:0][8:0]        queue_id;
  logic [QUEUE_DEPTH-1:0][1:0]        queue_kind;
  logic                               head_requested;
  logic                               head_counted;

  // write stage
  logic                               write_valid;
  logic                               write_drop_wanted;
  logic                               write_counted;
  logic [55:0]                        write_key;
  logic [3:0][9:0]                    write_index;
  logic [8:0]                         write_id;
  logic [1:0]                         write_kind;

  // keys written in the last cycles
  logic [RECENT_DEPTH-1:0]            recent_valid;
  logic [RECENT_DEPTH-1:0][55:0]      recent_key;

  // broadcasts of the last cycles
  logic [HISTORY-1:0]                 history_valid;
  logic [HISTORY-1:0][8:0]            history_row;
  logic [HISTORY-1:0][7:0]            history_mask;

  // count request, held until done
  logic                               request_valid;
  logic                               request_sent;

  // ==========================================================================
  // Position marks
  // ==========================================================================
  function automatic logic marks_position(
      input logic       broadcast_valid,
      input logic [8:0] broadcast_row,
      input logic [7:0] broadcast_mask,
      input logic [3:0][9:0] index);
    logic hit;

    hit = 1'b0;
    for (int way = 0; way < 4; way++) begin
      logic [9:0] way_index;

      way_index = index[way];
      if (broadcast_valid & (broadcast_row == way_index[8:0]) & broadcast_mask[2 * way + int'(way_index[9])]) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic id_flushed(
      input logic [3:0]      active,
      input logic [3:0][8:0] ids,
      input logic [8:0]      id);
    logic hit;

    hit = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (active[slot] & (ids[slot] == id)) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // marks from the write broadcast in this cycle
  logic [QUEUE_DEPTH-1:0] queue_mark_now;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      queue_mark_now[i] = marks_position(tbl_wr_valid, tbl_wr_row, tbl_wr_mask, queue_index[i]);
    end
  end

  // ==========================================================================
  // Entry decision
  // ==========================================================================
  // The record arrives three cycles after its source read. Writes from the
  // read edge on are found in the history or in this cycle's broadcast.
  logic        entry_eligible;
  logic        entry_refresh;
  logic        entry_move;
  logic        entry_insert;
  logic        entry_no_free;
  logic        entry_wants_write;
  logic [1:0]  free_way;
  logic [1:0]  entry_way;
  logic [1:0]  entry_kind;
  logic        entry_key_match;
  logic        entry_position_marked;
  logic        entry_conflict;
  logic        entry_drop;
  logic        entry_refuse;
  logic        entry_push;

  assign entry_eligible = lk_valid & lk_eligible & ~init_busy & ~id_flushed(flush_active, flush_id, lk_id);
  assign entry_refresh  = lk_hit & (lk_hit_id == lk_id) & ~lk_hit_static & (lk_hit_age != 2'd3);
  assign entry_move     = lk_hit & (lk_hit_id != lk_id) & ~lk_hit_static;
  assign entry_insert   = ~lk_hit & (lk_free != 4'd0);
  assign entry_no_free  = ~lk_hit & (lk_free == 4'd0);

  assign entry_wants_write = entry_eligible & (entry_refresh | entry_move | entry_insert);

  always_comb begin
    free_way = 2'd3;
    for (int way = 2; way >= 0; way--) begin
      if (lk_free[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign entry_way  = lk_hit ? lk_hit_way : free_way;
  assign entry_kind = lk_hit ? ((lk_hit_id == lk_id) ? KIND_REFRESH : KIND_MOVE) : KIND_INSERT;

  // key already in flight or just written
  always_comb begin
    entry_key_match = write_valid & (write_key == lk_key);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_valid[i] & (queue_key[i] == lk_key)) begin
        entry_key_match = 1'b1;
      end
    end
    for (int i = 0; i < RECENT_DEPTH; i++) begin
      if (recent_valid[i] & (recent_key[i] == lk_key)) begin
        entry_key_match = 1'b1;
      end
    end
  end

  // positions written since the source read
  always_comb begin
    entry_position_marked = marks_position(tbl_wr_valid, tbl_wr_row, tbl_wr_mask, lk_index);
    for (int i = 0; i < HISTORY; i++) begin
      if (marks_position(history_valid[i], history_row[i], history_mask[i], lk_index)) begin
        entry_position_marked = 1'b1;
      end
    end
  end

  assign entry_conflict = entry_key_match | entry_position_marked;
  assign entry_drop     = entry_wants_write & entry_conflict;
  assign entry_refuse   = (entry_eligible & entry_no_free) | (entry_wants_write & ~entry_conflict & queue_valid[QUEUE_DEPTH-1]);
  assign entry_push     = entry_wants_write & ~entry_conflict & ~queue_valid[QUEUE_DEPTH-1];

  // ==========================================================================
  // Write stage
  // ==========================================================================
  logic write_fire;
  logic write_drop;

  // Moves and inserts wait for a free event register because each posts an event.
  assign learn_wr_valid = write_valid & ~write_drop_wanted & ((write_kind == KIND_REFRESH) | ~ev_learn_valid);
  assign write_fire     = learn_wr_valid & learn_wr_ready;
  assign write_drop     = write_drop_wanted & (~write_counted | ~request_valid);

  // ==========================================================================
  // Queue head
  // ==========================================================================
  logic head_drop_wanted;
  logic head_drop;
  logic head_increment;
  logic head_refuse;
  logic head_move;
  logic queue_pop;

  assign head_drop_wanted = queue_valid[0] & queue_marked[0] & ~head_requested;
  assign head_drop        = head_drop_wanted & (~head_counted | (~request_valid & ~(write_drop_wanted & write_counted)));
  assign head_increment   = queue_valid[0] & ~queue_marked[0] & (queue_kind[0] == KIND_INSERT) & ~head_requested
                          & ~head_counted & ~request_valid & ~(write_drop_wanted & write_counted);
  assign head_refuse      = head_requested & cnt_learn_done & ~cnt_learn_granted;
  assign head_move        = queue_valid[0] & ~queue_marked[0] & ~write_valid & ~head_requested
                          & ((queue_kind[0] != KIND_INSERT) | head_counted);
  assign queue_pop        = head_drop | head_refuse | head_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_requested <= 1'b0;
      head_counted   <= 1'b0;
    end else if (queue_pop) begin
      head_requested <= 1'b0;
      head_counted   <= 1'b0;
    end else if (head_increment) begin
      head_requested <= 1'b1;
    end else if (head_requested & cnt_learn_done) begin
      head_requested <= 1'b0;
      head_counted   <= 1'b1;
    end
  end

  // ==========================================================================
  // Queue update
  // ==========================================================================
  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [QUEUE_DEPTH-1:0] push_here;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == QUEUE_DEPTH - 1) begin
        shifted_valid[i] = queue_pop ? 1'b0 : queue_valid[i];
      end else begin
        shifted_valid[i] = queue_pop ? queue_valid[i + 1] : queue_valid[i];
      end
    end

    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (i == 0) begin
        push_here[i] = entry_push & ~shifted_valid[i];
      end else begin
        push_here[i] = entry_push & ~shifted_valid[i] & shifted_valid[i - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid  <= '0;
      queue_marked <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= shifted_valid[i] | push_here[i];
        if (push_here[i]) begin
          queue_marked[i] <= 1'b0;
        end else if (queue_pop & (i < QUEUE_DEPTH - 1)) begin
          queue_marked[i] <= queue_marked[(i + 1) % QUEUE_DEPTH] | queue_mark_now[(i + 1) % QUEUE_DEPTH];
        end else begin
          queue_marked[i] <= queue_marked[i] | queue_mark_now[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (push_here[i]) begin
        queue_key[i]   <= lk_key;
        queue_index[i] <= lk_index;
        queue_way[i]   <= entry_way;
        queue_id[i]    <= lk_id;
        queue_kind[i]  <= entry_kind;
      end else if (queue_pop & (i < QUEUE_DEPTH - 1)) begin
        queue_key[i]   <= queue_key[(i + 1) % QUEUE_DEPTH];
        queue_index[i] <= queue_index[(i + 1) % QUEUE_DEPTH];
        queue_way[i]   <= queue_way[(i + 1) % QUEUE_DEPTH];
        queue_id[i]    <= queue_id[(i + 1) % QUEUE_DEPTH];
        queue_kind[i]  <= queue_kind[(i + 1) % QUEUE_DEPTH];
      end
    end
  end

  // ==========================================================================
  // Write stage update
  // ==========================================================================
  logic [45:0] head_tag;
  logic [62:0] head_body;

  assign head_tag  = queue_key[0][55:10];
  assign head_body = {4'd0, 2'd3, 1'b0, 1'b1, queue_id[0], head_tag};

  // The write stage checks are made a cycle early and registered, so that
  // learn_wr_valid comes from flops. They use the scheduler's write at the
  // coming edge and the flush slots of the next cycle.
  logic head_mark_next;
  logic head_flush_next;
  logic write_mark_next;
  logic write_flush_next;

  assign head_mark_next   = marks_position(tbl_wr_next_valid, tbl_wr_next_row, tbl_wr_next_mask, queue_index[0]);
  assign head_flush_next  = id_flushed(flush_active_next, flush_id_next, queue_id[0]);
  assign write_mark_next  = marks_position(tbl_wr_next_valid, tbl_wr_next_row, tbl_wr_next_mask, write_index);
  assign write_flush_next = id_flushed(flush_active_next, flush_id_next, write_id);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid       <= 1'b0;
      write_drop_wanted <= 1'b0;
      write_counted     <= 1'b0;
    end else if (head_move) begin
      write_valid       <= 1'b1;
      write_drop_wanted <= queue_mark_now[0] | head_mark_next | head_flush_next;
      write_counted     <= head_counted;
    end else if (write_fire | write_drop) begin
      write_valid       <= 1'b0;
      write_drop_wanted <= 1'b0;
      write_counted     <= 1'b0;
    end else if (write_valid) begin
      write_drop_wanted <= write_drop_wanted | write_mark_next | write_flush_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      write_key      <= queue_key[0];
      write_index    <= queue_index[0];
      write_id       <= queue_id[0];
      write_kind     <= queue_kind[0];
      learn_wr_way   <= queue_way[0];
      learn_wr_index <= queue_index[0][queue_way[0]];
      learn_wr_data  <= {^head_body, head_body};
    end
  end

  // ==========================================================================
  // Recent writes and broadcast history
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid  <= '0;
      history_valid <= '0;
    end else begin
      recent_valid  <= {recent_valid[RECENT_DEPTH-2:0], write_fire};
      history_valid <= {history_valid[HISTORY-2:0], tbl_wr_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire) begin
      recent_key[0] <= write_key;
    end
    for (int i = 1; i < RECENT_DEPTH; i++) begin
      if (recent_valid[i - 1]) begin
        recent_key[i] <= recent_key[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tbl_wr_valid) begin
      history_row[0]  <= tbl_wr_row;
      history_mask[0] <= tbl_wr_mask;
    end
    for (int i = 1; i < HISTORY; i++) begin
      if (history_valid[i - 1]) begin
        history_row[i]  <= history_row[i - 1];
        history_mask[i] <= history_mask[i - 1];
      end
    end
  end

  // ==========================================================================
  // Count requests
  // ==========================================================================
  // A counted learn that is dropped returns its increment to keep the count
  // equal to the table.
  logic return_from_write;
  logic return_from_head;
  logic request_load;

  assign return_from_write = write_drop & write_counted;
  assign return_from_head  = head_drop & head_counted;
  assign request_load      = return_from_write | return_from_head | head_increment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      request_sent <= 1'b0;
    end else if (request_load) begin
      request_valid  <= 1'b1;
      request_sent <= 1'b0;
    end else if (cnt_learn_done) begin
      request_valid  <= 1'b0;
      request_sent <= 1'b0;
    end else if (cnt_learn_valid & cnt_learn_ready) begin
      request_sent <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (return_from_write) begin
      cnt_learn_decrement <= 1'b1;
      cnt_learn_key       <= write_key;
      cnt_learn_id        <= write_id;
    end else if (request_load) begin
      cnt_learn_decrement <= return_from_head;
      cnt_learn_key       <= queue_key[0];
      cnt_learn_id        <= queue_id[0];
    end
  end

  assign cnt_learn_valid = request_valid & ~request_sent;

  // ==========================================================================
  // Events
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_learn_valid <= 1'b0;
    end else if (write_fire & (write_kind != KIND_REFRESH)) begin
      ev_learn_valid <= 1'b1;
    end else if (ev_learn_ready) begin
      ev_learn_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_fire & (write_kind != KIND_REFRESH)) begin
      ev_learn_data <= {(write_kind == KIND_INSERT) ? EVENT_LEARN : EVENT_MOVE, write_key, write_id};
    end
  end

  // ==========================================================================
  // Refused and dropped pulses
  // ==========================================================================
  // Up to three learns can be refused or dropped in one cycle. Their pulses
  // are spread over the following cycles.
  logic [2:0] refused_pending;
  logic [2:0] dropped_pending;
  logic [1:0] refused_new;
  logic [1:0] dropped_new;

  assign refused_new = {1'b0, entry_refuse} + {1'b0, head_refuse};
  assign dropped_new = {1'b0, entry_drop} + {1'b0, head_drop} + {1'b0, write_drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_pending <= 3'd0;
      dropped_pending <= 3'd0;
    end else begin
      refused_pending <= refused_pending + {1'b0, refused_new} - {2'd0, learn_refused_pulse};
      dropped_pending <= dropped_pending + {1'b0, dropped_new} - {2'd0, learn_dropped_pulse};
    end
  end

  assign learn_refused_pulse = (refused_pending != 3'd0);
  assign learn_dropped_pulse = (dropped_pending != 3'd0);

endmodule
