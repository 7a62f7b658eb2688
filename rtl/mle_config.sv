// ============================================================================
// mle_config.sv  Configuration registers and ring command execution
// ============================================================================

module mle_config (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             init_busy,

    // command from the command mailbox
    input  logic             cmd_valid,
    input  logic [3:0]       cmd_opcode,
    input  logic [7:0]       cmd_seq,
    input  logic [95:0]      cmd_payload,
    input  logic [3:0]       cmd_length,

    // reply to the response mailbox
    output logic             reply_valid,
    input  logic             reply_ready,
    output logic [7:0]       reply_seq,
    output logic [1:0]       reply_status,
    output logic [63:0]      reply_data,
    output logic [3:0]       reply_bytes,

    // raw MAC access
    output logic             cfg_mac_valid,
    input  logic             cfg_mac_ready,
    output logic             cfg_mac_write,
    output logic [1:0]       cfg_mac_way,
    output logic [9:0]       cfg_mac_index,
    output logic [63:0]      cfg_mac_wdata,
    input  logic             cfg_mac_rsp_valid,
    input  logic [63:0]      cfg_mac_rsp_data,
    output logic             cfg_mac_commit,
    input  logic             cfg_mac_wr_done,

    // port table
    output logic             pt_cfg_valid,
    input  logic             pt_cfg_ready,
    output logic             pt_cfg_write,
    output logic [8:0]       pt_cfg_id,
    output logic [15:0]      pt_cfg_wdata,
    input  logic             pt_cfg_rsp_valid,
    input  logic [15:0]      pt_cfg_rsp_data,

    // count unit
    output logic             cnt_cfg_valid,
    input  logic             cnt_cfg_ready,
    output logic [2:0]       cnt_cfg_op,
    output logic [7:0]       cnt_cfg_instance,
    output logic [12:0]      cnt_cfg_value,
    input  logic             cnt_cfg_rsp_valid,
    input  logic [31:0]      cnt_cfg_rsp_word,

    // sweep
    output logic             flush_cmd_valid,
    output logic [8:0]       flush_cmd_id,
    input  logic             flush_cmd_done,
    input  logic             flush_cmd_accepted,
    input  logic [3:0]       flush_active,
    input  logic [3:0][8:0]  flush_id,
    input  logic [3:0][9:0]  flush_rows_left,
    input  logic             sweep_running,
    input  logic             aging_running,

    // registers out
    output logic [23:0]      age_interval,
    output logic [6:1]       event_enable,

    // counter pulses in
    input  logic             learn_refused_pulse,
    input  logic             learn_dropped_pulse,
    input  logic             event_lost_pulse,
    input  logic             parity_event_pulse
);

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    localparam logic [3:0]  OP_REG_WRITE   = 4'd1;
    localparam logic [3:0]  OP_REG_READ    = 4'd2;
    localparam logic [3:0]  OP_MAC_WRITE   = 4'd3;
    localparam logic [3:0]  OP_MAC_READ    = 4'd4;
    localparam logic [3:0]  OP_PORT_WRITE  = 4'd5;
    localparam logic [3:0]  OP_PORT_READ   = 4'd6;
    localparam logic [3:0]  OP_LIMIT_WRITE = 4'd7;
    localparam logic [3:0]  OP_COUNT_WRITE = 4'd8;
    localparam logic [3:0]  OP_INST_READ   = 4'd9;
    localparam logic [3:0]  OP_FLUSH       = 4'd10;

    localparam logic [1:0]  STATUS_OK      = 2'd0;
    localparam logic [1:0]  STATUS_BUSY    = 2'd1;
    localparam logic [1:0]  STATUS_BAD     = 2'd2;

    localparam logic [2:0]  COUNT_READ        = 3'd0;
    localparam logic [2:0]  COUNT_WRITE_LIMIT = 3'd1;
    localparam logic [2:0]  COUNT_WRITE_COUNT = 3'd2;
    localparam logic [2:0]  COUNT_INCREMENT   = 3'd3;
    localparam logic [2:0]  COUNT_DECREMENT   = 3'd4;
    localparam logic [2:0]  COUNT_INJECT_LIMIT = 3'd5;
    localparam logic [2:0]  COUNT_INJECT_COUNT = 3'd6;

    localparam logic [31:0] ID_VALUE       = 32'h4D4C_0001;

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_MAC_REQUEST,
        STATE_MAC_WAIT,
        STATE_DECREMENT,
        STATE_DECREMENT_WAIT,
        STATE_INCREMENT,
        STATE_INCREMENT_WAIT,
        STATE_COMMIT,
        STATE_COMMIT_WAIT,
        STATE_PORT_REQUEST,
        STATE_PORT_WAIT,
        STATE_COUNT_REQUEST,
        STATE_COUNT_WAIT,
        STATE_FLUSH_WAIT,
        STATE_REPLY
    } state_t;

    state_t      state;

    logic [7:0]  register_address;
    logic [23:0] register_write_data;
    logic [15:0] unused_payload;
    logic [63:0] new_entry;
    logic        new_counted;
    logic [7:0]  old_instance;
    logic        known_opcode;
    logic        length_good;
    logic        table_command;
    logic        register_write;
    logic [31:0] register_read_data;

    logic [15:0] learn_refused;
    logic [15:0] learn_dropped;
    logic [15:0] event_lost;
    logic [15:0] parity_errors;

    // ------------------------------------------------------------------------
    // Command fields
    // ------------------------------------------------------------------------

    // The command mailbox holds these fields until the reply is taken, so they
    // are read in place during the whole command.
    assign register_address    = cmd_payload[95:88];
    assign register_write_data = cmd_payload[79:56];
    assign unused_payload      = cmd_payload[15:0];
    assign new_entry           = cmd_payload[79:16];

    assign cfg_mac_way      = cmd_payload[95:94];
    assign cfg_mac_index    = {cmd_payload[89:88], cmd_payload[87:80]};
    assign cfg_mac_wdata    = new_entry;
    assign cfg_mac_write    = cmd_opcode == OP_MAC_WRITE;

    assign pt_cfg_id        = {cmd_payload[88], cmd_payload[87:80]};
    assign pt_cfg_wdata     = cmd_payload[79:64];
    assign pt_cfg_write     = cmd_opcode == OP_PORT_WRITE;

    assign flush_cmd_id     = {cmd_payload[88], cmd_payload[87:80]};

    // valid, dynamic and parity good
    assign new_counted = new_entry[55] && !new_entry[56] && !(^new_entry);

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    always_comb begin
        known_opcode = 1'b1;
        length_good  = 1'b0;
        case (cmd_opcode)
            OP_REG_WRITE:   length_good = cmd_length == 4'd7;
            OP_REG_READ:    length_good = cmd_length == 4'd3;
            OP_MAC_WRITE:   length_good = cmd_length == 4'd12;
            OP_MAC_READ:    length_good = cmd_length == 4'd4;
            OP_PORT_WRITE:  length_good = cmd_length == 4'd6;
            OP_PORT_READ:   length_good = cmd_length == 4'd4;
            OP_LIMIT_WRITE: length_good = cmd_length == 4'd5;
            OP_COUNT_WRITE: length_good = cmd_length == 4'd5;
            OP_INST_READ:   length_good = cmd_length == 4'd3;
            OP_FLUSH:       length_good = cmd_length == 4'd4;
            default:        known_opcode = 1'b0;
        endcase
    end

    assign table_command  = cmd_opcode != OP_REG_WRITE && cmd_opcode != OP_REG_READ;
    assign register_write = state == STATE_IDLE && cmd_valid && cmd_opcode == OP_REG_WRITE
                            && length_good;

    // ------------------------------------------------------------------------
    // Command sequence
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= STATE_IDLE;
            reply_status    <= STATUS_OK;
            reply_data      <= '0;
            reply_bytes     <= '0;
            old_instance    <= '0;
            flush_cmd_valid <= 1'b0;
        end else begin
            flush_cmd_valid <= 1'b0;

            case (state)
                STATE_IDLE: begin
                    if (cmd_valid) begin
                        reply_status <= STATUS_OK;
                        reply_data   <= '0;
                        reply_bytes  <= 4'd0;

                        if (!known_opcode || !length_good) begin
                            reply_status <= STATUS_BAD;
                            state        <= STATE_REPLY;
                        end else if (table_command && init_busy) begin
                            reply_status <= STATUS_BUSY;
                            state        <= STATE_REPLY;
                        end else begin
                            case (cmd_opcode)
                                OP_REG_READ: begin
                                    reply_data  <= {32'd0, register_read_data};
                                    reply_bytes <= 4'd4;
                                    state       <= STATE_REPLY;
                                end
                                OP_MAC_WRITE,
                                OP_MAC_READ: begin
                                    state <= STATE_MAC_REQUEST;
                                end
                                OP_PORT_WRITE,
                                OP_PORT_READ: begin
                                    state <= STATE_PORT_REQUEST;
                                end
                                OP_LIMIT_WRITE,
                                OP_COUNT_WRITE,
                                OP_INST_READ: begin
                                    state <= STATE_COUNT_REQUEST;
                                end
                                OP_FLUSH: begin
                                    flush_cmd_valid <= 1'b1;
                                    state           <= STATE_FLUSH_WAIT;
                                end
                                default: begin
                                    state <= STATE_REPLY;
                                end
                            endcase
                        end
                    end
                end

                // raw MAC read or read-modify-write
                STATE_MAC_REQUEST: begin
                    if (cfg_mac_ready) begin
                        state <= STATE_MAC_WAIT;
                    end
                end

                STATE_MAC_WAIT: begin
                    if (cfg_mac_rsp_valid) begin
                        old_instance <= cfg_mac_rsp_data[45:38];
                        if (!cfg_mac_write) begin
                            reply_data  <= cfg_mac_rsp_data;
                            reply_bytes <= 4'd8;
                            state       <= STATE_REPLY;
                        end else if (cfg_mac_rsp_data[55] && !cfg_mac_rsp_data[56]
                                     && !(^cfg_mac_rsp_data)) begin
                            state <= STATE_DECREMENT;
                        end else if (new_counted) begin
                            state <= STATE_INCREMENT;
                        end else begin
                            state <= STATE_COMMIT;
                        end
                    end
                end

                // count updates ahead of the commit
                STATE_DECREMENT: begin
                    if (cnt_cfg_ready) begin
                        state <= STATE_DECREMENT_WAIT;
                    end
                end

                STATE_DECREMENT_WAIT: begin
                    if (cnt_cfg_rsp_valid && new_counted) begin
                        state <= STATE_INCREMENT;
                    end else if (cnt_cfg_rsp_valid) begin
                        state <= STATE_COMMIT;
                    end
                end

                STATE_INCREMENT: begin
                    if (cnt_cfg_ready) begin
                        state <= STATE_INCREMENT_WAIT;
                    end
                end

                STATE_INCREMENT_WAIT: begin
                    if (cnt_cfg_rsp_valid) begin
                        state <= STATE_COMMIT;
                    end
                end

                STATE_COMMIT: begin
                    state <= STATE_COMMIT_WAIT;
                end

                STATE_COMMIT_WAIT: begin
                    if (cfg_mac_wr_done) begin
                        state <= STATE_REPLY;
                    end
                end

                // port table
                STATE_PORT_REQUEST: begin
                    if (pt_cfg_ready) begin
                        state <= STATE_PORT_WAIT;
                    end
                end

                STATE_PORT_WAIT: begin
                    if (pt_cfg_rsp_valid) begin
                        if (!pt_cfg_write) begin
                            reply_data  <= {48'd0, pt_cfg_rsp_data};
                            reply_bytes <= 4'd2;
                        end
                        state <= STATE_REPLY;
                    end
                end

                // instance table
                STATE_COUNT_REQUEST: begin
                    if (cnt_cfg_ready) begin
                        state <= STATE_COUNT_WAIT;
                    end
                end

                STATE_COUNT_WAIT: begin
                    if (cnt_cfg_rsp_valid) begin
                        if (cmd_opcode == OP_INST_READ) begin
                            reply_data  <= {32'd0, cnt_cfg_rsp_word};
                            reply_bytes <= 4'd4;
                        end
                        state <= STATE_REPLY;
                    end
                end

                // flush slot
                STATE_FLUSH_WAIT: begin
                    if (flush_cmd_done) begin
                        reply_status <= flush_cmd_accepted ? STATUS_OK : STATUS_BUSY;
                        state        <= STATE_REPLY;
                    end
                end

                STATE_REPLY: begin
                    if (reply_ready) begin
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Unit requests
    // ------------------------------------------------------------------------

    assign reply_valid    = state == STATE_REPLY;
    assign reply_seq      = cmd_seq;

    assign cfg_mac_valid  = state == STATE_MAC_REQUEST;
    assign cfg_mac_commit = state == STATE_COMMIT;
    assign pt_cfg_valid   = state == STATE_PORT_REQUEST;

    assign cnt_cfg_valid  = state == STATE_DECREMENT || state == STATE_INCREMENT
                            || state == STATE_COUNT_REQUEST;

    always_comb begin
        cnt_cfg_op       = COUNT_READ;
        cnt_cfg_instance = cmd_payload[95:88];
        cnt_cfg_value    = {cmd_payload[84:80], cmd_payload[79:72]};
        if (state == STATE_DECREMENT) begin
            cnt_cfg_op       = COUNT_DECREMENT;
            cnt_cfg_instance = old_instance;
            cnt_cfg_value    = 13'd1;
        end else if (state == STATE_INCREMENT) begin
            cnt_cfg_op       = COUNT_INCREMENT;
            cnt_cfg_instance = new_entry[45:38];
            cnt_cfg_value    = 13'd1;
        end else if (cmd_opcode == OP_LIMIT_WRITE) begin
            cnt_cfg_op = cmd_payload[87] ? COUNT_INJECT_LIMIT : COUNT_WRITE_LIMIT;
        end else if (cmd_opcode == OP_COUNT_WRITE) begin
            cnt_cfg_op = cmd_payload[87] ? COUNT_INJECT_COUNT : COUNT_WRITE_COUNT;
        end
    end

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_interval <= '0;
            event_enable <= 6'h3F;
        end else if (register_write) begin
            if (register_address == 8'h02) begin
                age_interval <= register_write_data[23:0];
            end
            if (register_address == 8'h03) begin
                event_enable <= register_write_data[6:1];
            end
        end
    end

    // Saturating counters, a write clears
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            learn_refused <= '0;
        end else if (register_write && register_address == 8'h08) begin
            learn_refused <= '0;
        end else if (learn_refused_pulse && learn_refused != 16'hFFFF) begin
            learn_refused <= learn_refused + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            learn_dropped <= '0;
        end else if (register_write && register_address == 8'h09) begin
            learn_dropped <= '0;
        end else if (learn_dropped_pulse && learn_dropped != 16'hFFFF) begin
            learn_dropped <= learn_dropped + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_lost <= '0;
        end else if (register_write && register_address == 8'h0A) begin
            event_lost <= '0;
        end else if (event_lost_pulse && event_lost != 16'hFFFF) begin
            event_lost <= event_lost + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_errors <= '0;
        end else if (register_write && register_address == 8'h0B) begin
            parity_errors <= '0;
        end else if (parity_event_pulse && parity_errors != 16'hFFFF) begin
            parity_errors <= parity_errors + 16'd1;
        end
    end

    // Read mux
    always_comb begin
        case (register_address)
            8'h00:   register_read_data = ID_VALUE;
            8'h01:   register_read_data = {29'd0, aging_running, sweep_running, !init_busy};
            8'h02:   register_read_data = {8'd0, age_interval};
            8'h03:   register_read_data = {25'd0, event_enable, 1'b0};
            8'h04:   register_read_data = flush_active[0] ? {1'b1, 5'd0, flush_rows_left[0], 7'd0, flush_id[0]} : 32'd0;
            8'h05:   register_read_data = flush_active[1] ? {1'b1, 5'd0, flush_rows_left[1], 7'd0, flush_id[1]} : 32'd0;
            8'h06:   register_read_data = flush_active[2] ? {1'b1, 5'd0, flush_rows_left[2], 7'd0, flush_id[2]} : 32'd0;
            8'h07:   register_read_data = flush_active[3] ? {1'b1, 5'd0, flush_rows_left[3], 7'd0, flush_id[3]} : 32'd0;
            8'h08:   register_read_data = {16'd0, learn_refused};
            8'h09:   register_read_data = {16'd0, learn_dropped};
            8'h0A:   register_read_data = {16'd0, event_lost};
            8'h0B:   register_read_data = {16'd0, parity_errors};
            default: register_read_data = '0;
        endcase
    end

endmodule
