// ============================================================================
// mle_way_slice.sv  One way of the MAC table, two banks
// ============================================================================

module mle_way_slice (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_mode,

    // slot command, bank b is entry position 2*way+b
    input  logic            slot_lookup,
    input  logic [9:0]      lookup_index,
    input  logic [8:0]      slot_row,
    input  logic [1:0]      slot_read,
    input  logic [1:0]      slot_write,
    input  logic [1:0]      slot_zero,
    input  logic [1:0]      slot_age_only,
    input  logic [63:0]     slot_write_data,
    input  logic [1:0][1:0] slot_age,
    input  logic [1:0]      slot_parity,

    // compare inputs
    input  logic [45:0]     compare_tag,
    input  logic [3:0]      flush_active,
    input  logic [3:0][8:0] flush_id,

    // captured entries
    output logic [1:0][63:0] entry,

    // per-way lookup result
    output logic            way_hit,
    output logic [8:0]      way_id,
    output logic            way_static,
    output logic [1:0]      way_age,
    output logic            way_free
);

  import mle_pkg::*;

  logic [1:0]       bank_enable;
  logic [1:0]       bank_read_q;
  logic [8:0]       bank_address;
  logic [1:0][63:0] bank_write_data;
  logic [1:0][63:0] bank_write_mask;
  logic [1:0][63:0] bank_read_data;
  logic             lookup_read_q;
  logic             lookup_bank_q;
  logic             compare_valid_q;
  logic             compare_bank_q;
  logic [1:0]       parity_good;
  logic [1:0]       flush_match;
  logic [1:0]       flush_masked;
  logic [1:0]       tag_equal;
  logic [63:0]      selected_entry;
  logic [1:0]       bank_hit;
  logic [1:0]       bank_free;

  // ==========================================================================
  // Macro commands
  // ==========================================================================
  assign bank_address = slot_lookup ? lookup_index[8:0] : slot_row;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_enable[bank] = (slot_lookup & (lookup_index[9] == bank[0])) | slot_read[bank] | slot_write[bank];

      if (slot_zero[bank]) begin
        bank_write_data[bank] = '0;
      end else if (slot_age_only[bank]) begin
        bank_write_data[bank] = {slot_parity[bank], 4'b0000, slot_age[bank], 57'd0};
      end else begin
        bank_write_data[bank] = slot_write_data;
      end

      bank_write_mask[bank] = slot_age_only[bank] ? ENTRY_AGE_PARITY_MASK : '1;
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  mle_sram_512x64 u_bank0 (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[0]),
      .write      (slot_write[0]),
      .address    (bank_address),
      .write_data (bank_write_data[0]),
      .write_mask (bank_write_mask[0]),
      .read_data  (bank_read_data[0])
  );

  mle_sram_512x64 u_bank1 (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (bank_enable[1]),
      .write      (slot_write[1]),
      .address    (bank_address),
      .write_data (bank_write_data[1]),
      .write_mask (bank_write_mask[1]),
      .read_data  (bank_read_data[1])
  );

  // ==========================================================================
  // Capture at the pins
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_q <= '0;
    end else begin
      bank_read_q <= bank_enable & ~slot_write;
    end
  end

  // Nothing may sit between A_DOUT and these flops, because the read access
  // takes almost the whole cycle.
  always_ff @(posedge clk) begin
    if (bank_read_q[0]) begin
      entry[0] <= bank_read_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (bank_read_q[1]) begin
      entry[1] <= bank_read_data[1];
    end
  end

  // ==========================================================================
  // Bank select pipeline
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_read_q   <= 1'b0;
      compare_valid_q <= 1'b0;
    end else begin
      lookup_read_q   <= slot_lookup;
      compare_valid_q <= lookup_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_lookup) begin
      lookup_bank_q <= lookup_index[9];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_read_q) begin
      compare_bank_q <= lookup_bank_q;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================
  // Both banks are compared in parallel and only the small results are
  // selected, to keep the bank bit off the 64-bit path along the macro edge.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [63:0] bank_entry;

      bank_entry        = entry[bank];
      parity_good[bank] = ~entry_parity_bad(bank_entry);
      tag_equal[bank]   = bank_entry[ENTRY_TAG_LSB +: 46] == compare_tag;

      flush_match[bank] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        if (flush_active[slot] && (bank_entry[ENTRY_ID_LSB +: 9] == flush_id[slot])) begin
          flush_match[bank] = 1'b1;
        end
      end

      flush_masked[bank] = bank_entry[ENTRY_VALID] & ~bank_entry[ENTRY_STATIC] & parity_good[bank] & flush_match[bank];
      bank_hit[bank]     = bank_entry[ENTRY_VALID] & parity_good[bank] & ~flush_masked[bank] & tag_equal[bank];
      bank_free[bank]    = ~bank_entry[ENTRY_VALID] & parity_good[bank];
    end
  end

  assign selected_entry = entry[compare_bank_q];

  // ==========================================================================
  // Result registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_hit  <= 1'b0;
      way_free <= 1'b0;
    end else if (compare_valid_q) begin
      way_hit  <= bank_hit[compare_bank_q];
      way_free <= bank_free[compare_bank_q];
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid_q) begin
      way_id     <= selected_entry[ENTRY_ID_LSB +: 9];
      way_static <= selected_entry[ENTRY_STATIC];
      way_age    <= selected_entry[ENTRY_AGE_LSB +: 2];
    end
  end

endmodule
