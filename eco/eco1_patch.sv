// ============================================================================
// eco1_patch.sv  Gate-level patch logic of ECO 1, instance flush
// ============================================================================
// Inputs are nets of the released database (register outputs, old register
// inputs and named nets) and outputs replace register inputs or compare
// inputs there. eco/eco1_taps.tcl binds each port.
//
// The release's old register inputs and the nets sweep_rd_done, write_fire
// and flush_active's next state arrive late in the cycle. They meet the
// patch only in eco1_patch_late, which synthesis keeps as a module of its
// own, so that each passes one or two gates of the patch. Mapped as one
// cone, the next state of flush_active went through ten cells of the patch
// on its way to u_learn.write_drop_wanted (run 14's placement trials).

module eco1_patch (
    input  logic             core_rst_n,

    // command held in the mailbox
    input  logic [3:0]       cmd_opcode,
    input  logic [3:0]       cmd_length,
    input  logic [7:0]       cmd_address,
    input  logic             cmd_spare_none,
    input  logic [8:0]       cmd_spared_id,
    input  logic [2:0]       config_waiting,
    input  logic             flush_cmd_valid,

    // flush slots
    input  logic [3:0]       slot_active,
    input  logic [3:0]       slot_active_next,
    input  logic [3:0][8:0]  slot_id,
    input  logic [3:0]       slot_clock,
    input  logic [3:0]       row_flush,
    input  logic [3:0]       done_pending,
    input  logic [7:0]       event_pending,
    input  logic             select_valid,

    // entries as captured, entry 2w+b is way w bank b
    input  logic [7:0]       entry_valid,
    input  logic [7:0]       entry_static,
    input  logic [7:0][8:0]  entry_id,
    input  logic [7:0][7:0]  entry_instance,
    input  logic [7:0]       entry_parity_bad,
    input  logic             sweep_rd_done,

    // lookup pipeline
    input  logic             clk,
    input  logic [7:0]       request_instance,
    input  logic [3:0]       lookup_stage,
    input  logic [3:0]       compare_valid,
    input  logic [3:0]       compare_bank,

    // learn unit
    input  logic             lk_valid,
    input  logic [7:0]       lk_instance,
    input  logic [8:0]       lk_id,
    input  logic [7:0]       lk_instance_e2,
    input  logic [8:0]       lk_id_e2,
    input  logic             learn_clock,
    input  logic [7:0]       head_instance,
    input  logic [8:0]       head_id,
    input  logic [7:0]       write_instance,
    input  logic [8:0]       write_id,
    input  logic             head_valid,
    input  logic             head_marked,
    input  logic [1:0]       head_kind,
    input  logic             head_requested,
    input  logic             head_counted,
    input  logic             write_fire,
    input  logic             write_valid,
    input  logic             write_drop_wanted,
    input  logic             write_counted,
    input  logic             request_valid,

    // old register inputs
    input  logic [3:0][8:0]  slot_id_d_old,
    input  logic [3:0]       way_hit_d_old,
    input  logic [7:0]       wb_en_d_old,
    input  logic [7:0]       wb_clear_d_old,
    input  logic [7:0]       decrement_d_old,
    input  logic [7:0]       event_pending_d_old,
    input  logic [9:0]       event_data_d_old,
    input  logic             drop_wanted_d_old,
    input  logic [9:0]       reply_data_d_old,

    // new register inputs
    output logic [3:0][8:0]  slot_id_d,
    output logic [3:0]       way_hit_d,
    output logic [7:0]       wb_en_d,
    output logic [7:0]       wb_clear_d,
    output logic [7:0]       decrement_d,
    output logic [7:0]       event_pending_d,
    output logic [9:0]       event_data_d,
    output logic             drop_wanted_d,
    output logic [9:0]       reply_data_d,

    // release compares limited to id flushes
    output logic [3:0]       id_flush_active,
    output logic [3:0]       id_flush_active_next,
    output logic [3:0]       id_flush_row,
    output logic             lk_valid_eligible,

    // opcode and length as the release's decode sees them
    output logic [3:0]       decode_opcode,
    output logic [3:0]       decode_length
);

  localparam logic [3:0] OP_REG_READ       = 4'd2;
  localparam logic [3:0] OP_FLUSH          = 4'd10;
  localparam logic [3:0] OP_FLUSH_INSTANCE = 4'd13;

  // ==========================================================================
  // Command
  // ==========================================================================
  logic       cmd_instance_kind;
  logic [7:0] cmd_instance;
  logic       cmd_instance_spare_none;
  logic       instance_command;

  // The release's decode runs FLUSH_INSTANCE as a FLUSH
  assign instance_command = (cmd_opcode == OP_FLUSH_INSTANCE) & (cmd_length == 4'd5);
  assign decode_opcode    = instance_command ? OP_FLUSH : cmd_opcode;
  assign decode_length    = instance_command ? 4'd4 : cmd_length;

  // The instance fields stay 0 for FLUSH
  assign cmd_instance_kind       = cmd_opcode == OP_FLUSH_INSTANCE;
  assign cmd_instance            = cmd_instance_kind ? cmd_address : 8'd0;
  assign cmd_instance_spare_none = cmd_instance_kind & cmd_spare_none;

  // ==========================================================================
  // Slot fields
  // ==========================================================================
  // The new fields take a clock leaf of their own beside the leaf of the
  // slot's id register, and load when the slot accepts a command
  logic [3:0]       slot_kind;
  logic [3:0][7:0]  slot_instance;
  logic [3:0]       slot_spare_none;
  logic [3:0]       slot_accept;
  logic [3:0]       slot_free;
  logic [1:0]       free_slot;
  logic [3:0]       kind_next;
  logic [3:0][7:0]  instance_next;
  logic [3:0]       spare_none_next;
  logic [3:0][8:0]  id_next;
  logic [3:0]       load_spared;

  // the first free slot takes the command
  always_comb begin
    slot_free = ~slot_active & ~done_pending;
    free_slot = 2'd3;
    for (int slot = 2; slot >= 0; slot--) begin
      if (slot_free[slot]) begin
        free_slot = 2'(slot);
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      slot_accept[slot] = flush_cmd_valid & (slot_free != 4'd0) & (free_slot == 2'(slot));
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    always_ff @(posedge slot_clock[slot] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        slot_kind[slot]       <= 1'b0;
        slot_instance[slot]   <= 8'd0;
        slot_spare_none[slot] <= 1'b0;
      end else if (slot_accept[slot]) begin
        slot_kind[slot]       <= cmd_instance_kind;
        slot_instance[slot]   <= cmd_instance;
        slot_spare_none[slot] <= cmd_instance_spare_none;
      end
    end

    assign load_spared[slot]     = slot_accept[slot] & cmd_instance_kind;
    assign kind_next[slot]       = slot_accept[slot] ? cmd_instance_kind : slot_kind[slot];
    assign instance_next[slot]   = slot_accept[slot] ? cmd_instance : slot_instance[slot];
    assign spare_none_next[slot] = slot_accept[slot] ? cmd_instance_spare_none : slot_spare_none[slot];
    // Where an id flush is accepted, kind_next is 0 and the id is not
    // compared, so the instance compares take the spared id there
    assign id_next[slot]         = slot_accept[slot] ? cmd_spared_id : slot_id[slot];

    assign id_flush_active[slot]      = slot_active[slot] & ~slot_kind[slot];
    assign id_flush_row[slot]         = row_flush[slot] & ~slot_kind[slot];
  end

  // ==========================================================================
  // Request-stage snapshot
  // ==========================================================================
  logic [3:0] instance_snapshot;
  logic [3:0] compare_snapshot;

  always_ff @(posedge clk) begin
    if (lookup_stage[0]) begin
      for (int slot = 0; slot < 4; slot++) begin
        instance_snapshot[slot] <= slot_active[slot] & slot_kind[slot] & (slot_instance[slot] == request_instance);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_stage[1]) begin
      compare_snapshot <= instance_snapshot & ~slot_accept;
    end else if (lookup_stage[2]) begin
      compare_snapshot <= compare_snapshot & ~slot_accept;
    end
  end

  // ==========================================================================
  // Entries under an instance flush
  // ==========================================================================
  logic [7:0][3:0] id_differs;
  logic [7:0]      lookup_masked;
  logic [7:0]      sweep_taken;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      lookup_masked[position] = 1'b0;
      sweep_taken[position]   = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        id_differs[position][slot] = entry_id[position] != slot_id[slot];
        if (compare_snapshot[slot] & slot_active[slot]
            & (slot_spare_none[slot] | id_differs[position][slot])) begin
          lookup_masked[position] = 1'b1;
        end
        if (row_flush[slot] & slot_kind[slot] & (entry_instance[position] == slot_instance[slot])
            & (slot_spare_none[slot] | id_differs[position][slot])) begin
          sweep_taken[position] = 1'b1;
        end
      end
    end
  end

  // a hit needs valid and good parity already
  logic [3:0] way_mask;

  for (genvar way = 0; way < 4; way++) begin : g_way
    logic bank_masked;

    assign bank_masked    = compare_bank[way] ? lookup_masked[2 * way + 1] & ~entry_static[2 * way + 1]
                                              : lookup_masked[2 * way] & ~entry_static[2 * way];
    assign way_mask[way]  = compare_valid[way] & bank_masked;
  end

  // sweep rule 3, after the parity rule
  logic [7:0] sweep_hit;

  assign sweep_hit = entry_valid & ~entry_static & sweep_taken;

  // ==========================================================================
  // Flush-done event
  // ==========================================================================
  // event_data bits: [9:8] mac[1:0], [7:0] instance. The release loads the
  // flush-done event of the first pending slot when no entry event is pending
  // or selected (the event FIFO is always ready), which this decides from
  // registers alone.
  logic       event_done_load;
  logic [1:0] done_first;
  logic       done_instance_kind;
  logic       done_spare_none;
  logic [7:0] done_instance;

  assign event_done_load = ~select_valid & (event_pending == 8'd0) & (done_pending != 4'd0);

  always_comb begin
    done_first = 2'd3;
    for (int slot = 2; slot >= 0; slot--) begin
      if (done_pending[slot]) begin
        done_first = 2'(slot);
      end
    end
    done_instance_kind = 1'b0;
    done_spare_none    = 1'b0;
    done_instance      = 8'd0;
    if (event_done_load) begin
      done_instance_kind = slot_kind[done_first];
      done_spare_none    = slot_spare_none[done_first];
      done_instance      = slot_instance[done_first];
    end
  end

  logic [9:0] event_bits;

  assign event_bits = {done_spare_none, done_instance_kind, done_instance};

  // ==========================================================================
  // Learning
  // ==========================================================================
  function automatic logic instance_flushed(
      input logic [3:0]      active,
      input logic [3:0]      kind,
      input logic [3:0][7:0] instances,
      input logic [3:0]      spare_none,
      input logic [3:0][8:0] ids,
      input logic [7:0]      key_instance,
      input logic [8:0]      id);
    logic hit;

    hit = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      if (active[slot] & kind[slot] & (instances[slot] == key_instance) & (spare_none[slot] | (ids[slot] != id))) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  // The record's instance check is a register, loaded every cycle from the
  // next state of the slots and of the request's E4 copy (lk_instance and
  // lk_id load from E2 when lookup_stage[3] is set)
  logic       lk_instance_flushed;
  logic       lk_flushed_next;
  logic [3:0] lk_next_hit;
  logic [7:0] lk_instance_next;
  logic [8:0] lk_id_next;

  assign lk_instance_next = lookup_stage[3] ? lk_instance_e2 : lk_instance;
  assign lk_id_next       = lookup_stage[3] ? lk_id_e2 : lk_id;
  for (genvar slot = 0; slot < 4; slot++) begin : g_lk_hit
    assign lk_next_hit[slot] = kind_next[slot] & (instance_next[slot] == lk_instance_next)
                             & (spare_none_next[slot] | (id_next[slot] != lk_id_next));
  end

  always_ff @(posedge learn_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lk_instance_flushed <= 1'b0;
    end else begin
      lk_instance_flushed <= lk_flushed_next;
    end
  end

  assign lk_valid_eligible = lk_valid & ~lk_instance_flushed;

  localparam logic [1:0] KIND_INSERT = 2'd2;

  logic       head_move;
  logic [3:0] head_hit;
  logic [3:0] write_hit;
  logic       write_drop;
  logic       write_ok;

  assign head_move     = head_valid & ~head_marked & ~write_valid & ~head_requested
                       & ((head_kind != KIND_INSERT) | head_counted);

  // each slot's match without its next active state, which comes late
  for (genvar slot = 0; slot < 4; slot++) begin : g_learn_hit
    assign head_hit[slot]  = kind_next[slot] & (instance_next[slot] == head_instance)
                           & (spare_none_next[slot] | (id_next[slot] != head_id));
    assign write_hit[slot] = kind_next[slot] & (instance_next[slot] == write_instance)
                           & (spare_none_next[slot] | (id_next[slot] != write_id));
  end
  assign write_drop = write_drop_wanted & (~write_counted | ~request_valid);
  assign write_ok   = ~write_drop & write_valid;

  // ==========================================================================
  // FLUSH_SLOT registers
  // ==========================================================================
  // reply_data bits: [9] 30 kind, [8] 29 spare_none, [7] 28 instance[7],
  // [6:0] 15:9 instance[6:0]
  logic       slot_read;
  logic [3:0] slot_shown;
  logic [9:0] slot_fields;

  // The register read is the reply data of every state but the three that
  // wait for a unit's reply, and the register's gate decides when it loads
  assign slot_read = ~|config_waiting & (cmd_opcode == OP_REG_READ) & (cmd_length == 4'd3);

  always_comb begin
    slot_fields = 10'd0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_shown[slot] = slot_read & (cmd_address == 8'(4 + slot)) & slot_active[slot];
      if (slot_shown[slot]) begin
        slot_fields = {slot_kind[slot], slot_spare_none[slot], slot_instance[slot]};
      end
    end
  end

  // ==========================================================================
  // Late inputs
  // ==========================================================================
  eco1_patch_late u_late (
      .slot_active_next    (slot_active_next),
      .slot_id_d_old       (slot_id_d_old),
      .way_hit_d_old       (way_hit_d_old),
      .wb_en_d_old         (wb_en_d_old),
      .wb_clear_d_old      (wb_clear_d_old),
      .decrement_d_old     (decrement_d_old),
      .event_pending_d_old (event_pending_d_old),
      .event_data_d_old    (event_data_d_old),
      .drop_wanted_d_old   (drop_wanted_d_old),
      .reply_data_d_old    (reply_data_d_old),
      .entry_parity_bad    (entry_parity_bad),
      .sweep_rd_done       (sweep_rd_done),
      .write_fire          (write_fire),
      .load_spared         (load_spared),
      .cmd_spared_id       (cmd_spared_id),
      .kind_next           (kind_next),
      .way_mask            (way_mask),
      .sweep_hit           (sweep_hit),
      .event_bits          (event_bits),
      .head_move           (head_move),
      .head_hit            (head_hit),
      .write_ok            (write_ok),
      .write_hit           (write_hit),
      .lk_next_hit         (lk_next_hit),
      .slot_fields         (slot_fields),
      .slot_id_d           (slot_id_d),
      .way_hit_d           (way_hit_d),
      .wb_en_d             (wb_en_d),
      .wb_clear_d          (wb_clear_d),
      .decrement_d         (decrement_d),
      .event_pending_d     (event_pending_d),
      .event_data_d        (event_data_d),
      .drop_wanted_d       (drop_wanted_d),
      .reply_data_d        (reply_data_d),
      .id_flush_active_next(id_flush_active_next),
      .lk_flushed_next     (lk_flushed_next)
  );

endmodule

// ============================================================================
// Last gates of the patch, where the late nets come in
// ============================================================================
module eco1_patch_late (
    input  logic [3:0]       slot_active_next,
    input  logic [3:0][8:0]  slot_id_d_old,
    input  logic [3:0]       way_hit_d_old,
    input  logic [7:0]       wb_en_d_old,
    input  logic [7:0]       wb_clear_d_old,
    input  logic [7:0]       decrement_d_old,
    input  logic [7:0]       event_pending_d_old,
    input  logic [9:0]       event_data_d_old,
    input  logic             drop_wanted_d_old,
    input  logic [9:0]       reply_data_d_old,
    input  logic [7:0]       entry_parity_bad,
    input  logic             sweep_rd_done,
    input  logic             write_fire,

    input  logic [3:0]       load_spared,
    input  logic [8:0]       cmd_spared_id,
    input  logic [3:0]       kind_next,
    input  logic [3:0]       way_mask,
    input  logic [7:0]       sweep_hit,
    input  logic [9:0]       event_bits,
    input  logic             head_move,
    input  logic [3:0]       head_hit,
    input  logic             write_ok,
    input  logic [3:0]       write_hit,
    input  logic [3:0]       lk_next_hit,
    input  logic [9:0]       slot_fields,

    output logic [3:0][8:0]  slot_id_d,
    output logic [3:0]       way_hit_d,
    output logic [7:0]       wb_en_d,
    output logic [7:0]       wb_clear_d,
    output logic [7:0]       decrement_d,
    output logic [7:0]       event_pending_d,
    output logic [9:0]       event_data_d,
    output logic             drop_wanted_d,
    output logic [9:0]       reply_data_d,
    output logic [3:0]       id_flush_active_next,
    output logic             lk_flushed_next
);

  logic [7:0] removed;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_id_d[slot] = load_spared[slot] ? cmd_spared_id : slot_id_d_old[slot];
  end
  assign id_flush_active_next = slot_active_next & ~kind_next;
  assign way_hit_d            = way_hit_d_old & ~way_mask;

  // sweep rule 3, after the parity rule
  assign removed         = {8{sweep_rd_done}} & ~entry_parity_bad & sweep_hit;
  assign wb_en_d         = wb_en_d_old | removed;
  assign wb_clear_d      = wb_clear_d_old | removed;
  assign decrement_d     = decrement_d_old | removed;
  assign event_pending_d = event_pending_d_old & ~removed;

  assign event_data_d  = event_data_d_old | event_bits;
  assign drop_wanted_d = drop_wanted_d_old
                       | (head_move & |(slot_active_next & head_hit))
                       | (~head_move & ~write_fire & write_ok & |(slot_active_next & write_hit));
  assign reply_data_d  = reply_data_d_old | slot_fields;
  assign lk_flushed_next = |(slot_active_next & lk_next_hit);

endmodule
