// ============================================================================
// grouse_mle_tb.sv  Self-checking top-level testbench
// ============================================================================

module grouse_mle_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mle_tb_pkg::*;

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string   test_name;
  real     clk_period_ns;
  longint  watchdog_ns;
  int      error_count;
  int      error_limit = 20;

  // Phase of ring_clk against clk, chosen so that the edges never line up
  localparam real RING_HALF_NS  = 20.0;
  localparam real RING_PHASE_NS = 3.137;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    clk_period_ns = 8.70;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [7:0]  req_instance = '0;
  logic [47:0] req_src_mac = '0;
  logic [47:0] req_dst_mac = '0;
  logic [8:0]  req_ingress_id = '0;
  logic [7:0]  req_tag = '0;
  logic        res_valid;
  logic [7:0]  res_tag;
  logic [1:0]  res_action;
  logic [8:0]  res_id;
  logic [3:0]  res_group;
  logic        res_src_known;
  logic [7:0]  ring_in = '0;
  logic [7:0]  ring_out;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  grouse_mle dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_instance  (req_instance),
    .req_src_mac   (req_src_mac),
    .req_dst_mac   (req_dst_mac),
    .req_ingress_id(req_ingress_id),
    .req_tag       (req_tag),
    .res_valid     (res_valid),
    .res_tag       (res_tag),
    .res_action    (res_action),
    .res_id        (res_id),
    .res_group     (res_group),
    .res_src_known (res_src_known),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  bit finished = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("%0d void packets, %0d of %0d pairs ready", void_count, ready_pairs, wheel_pairs);
    if (error_count == 0) begin
      $display("%s: %0d cycles, %0.1f us", test_name, cycle, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    watchdog_ns = 12_000_000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog expired after %0d ns", watchdog_ns));
    finish_run();
  end

  always @(posedge clk)
    if (error_count >= error_limit && !finished) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a run does not depend on the simulator's seeding
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic logic [47:0] random_mac();
    logic [63:0] value;
    value = random64();
    return {value[45:0], 2'b00};
  endfunction

  // ==========================================================================
  // Hash
  // ==========================================================================

  logic [47:0] hash_matrix [0:39];
  logic [111:0] hash_vectors [0:255];

  function automatic logic [9:0] tag_hash(int way, logic [45:0] tag);
    logic [9:0] value;
    for (int row = 0; row < 10; row++)
      value[row] = ^(hash_matrix[way * 10 + row][45:0] & tag);
    return value;
  endfunction

  function automatic logic [9:0] hash_index(logic [55:0] key, int way);
    return key[9:0] ^ tag_hash(way, key[55:10]);
  endfunction

  function automatic logic [55:0] inverse_key(int way, logic [9:0] index, logic [45:0] tag);
    return {tag, index ^ tag_hash(way, tag)};
  endfunction

  // A MAC of the instance whose index in way 0 is the given value
  function automatic logic [47:0] mac_at_way0(logic [7:0] inst, logic [9:0] index);
    logic [45:0] tag;
    logic [63:0] value;
    value = random64();
    tag = {inst, value[37:0]};
    return {tag[37:0], index ^ tag_hash(0, tag)};
  endfunction

  task automatic load_hash();
    $readmemh("tests/cases/hash_matrix.hex", hash_matrix);
    $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
    for (int number = 0; number < 256; number++) begin
      logic [55:0] key;
      key = hash_vectors[number][111:56];
      for (int way = 0; way < 4; way++)
        if (hash_index(key, way) != hash_vectors[number][36 - 12 * way +: 10])
          fail($sformatf("bench hash disagrees with the vectors: key %014h way %0d", key, way));
      for (int way = 0; way < 4; way++)
        if (inverse_key(way, hash_index(key, way), key[55:10]) != key)
          fail($sformatf("bench inverse hash fails: key %014h way %0d", key, way));
    end
  endtask

  // ==========================================================================
  // Request driver
  // ==========================================================================

  request_t pending [$];
  request_t in_flight [$];
  request_t current;
  bit       have_current = 0;
  longint   accepted_count = 0;
  longint   first_accept_cycle = -1;
  longint   last_accept_cycle = -1;
  real      first_accept_ns;
  real      last_accept_ns;

  always @(posedge clk) begin
    if (req_valid && req_ready) begin
      current.accept_cycle = cycle;
      in_flight.push_back(current);
      accepted_count++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
        first_accept_ns = $realtime;
      end
      last_accept_cycle = cycle;
      last_accept_ns = $realtime;
      have_current = 0;
    end
    if (!have_current && pending.size() != 0) begin
      current = pending.pop_front();
      have_current = 1;
    end
    req_valid <= have_current;
    req_instance <= have_current ? current.inst : '0;
    req_src_mac <= have_current ? current.src : '0;
    req_dst_mac <= have_current ? current.dst : '0;
    req_ingress_id <= have_current ? current.ingress : '0;
    req_tag <= have_current ? current.tag : '0;
  end

  task automatic wait_requests_accepted();
    int guard;
    guard = 0;
    while (pending.size() != 0 || have_current) begin
      @(posedge clk);
      guard++;
      if (guard == 200_000) begin
        fail("requests not accepted within 200000 cycles");
        return;
      end
    end
  endtask

  task automatic wait_requests_done();
    wait_requests_accepted();
    while (in_flight.size() != 0)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Result scoreboard and port invariants
  // ==========================================================================

  logic [15:0] port_shadow [0:511];
  longint      result_count = 0;
  longint      longest_latency = 0;
  longint      core_release_cycle = 0;
  bit          ready_last = 0;

  initial
    for (int id = 0; id < 512; id++)
      port_shadow[id] = '0;

  function automatic void check_rules(request_t request, logic [23:0] seen);
    logic [15:0] ingress_word;
    logic [15:0] egress_word;
    logic [1:0]  action;
    logic [8:0]  id;
    logic [3:0]  group;
    ingress_word = port_shadow[request.ingress];
    action = seen[15:14];
    id = seen[13:5];
    group = seen[4:1];
    if (!port_usable(ingress_word, request.inst)) begin
      if (seen[23:1] != {request.tag, ACTION_ERROR, request.ingress, 4'd0})
        fail($sformatf("tag %02h: unusable ingress %0d, result %06h", request.tag, request.ingress, seen));
      return;
    end
    case (action)
      ACTION_FLOOD:
        if (id != request.ingress || group != ingress_word[3:0])
          fail($sformatf("tag %02h: flood result %06h for ingress %0d", request.tag, seen, request.ingress));
      ACTION_DROP:
        if (id != request.ingress || group != 0)
          fail($sformatf("tag %02h: drop result %06h for ingress %0d", request.tag, seen, request.ingress));
      ACTION_FORWARD: begin
        egress_word = port_shadow[id];
        if (group != 0 || id == request.ingress || egress_word[11:4] != request.inst
            || (ingress_word[3:0] != 0 && egress_word[3:0] == ingress_word[3:0]))
          fail($sformatf("tag %02h: forward result %06h from ingress %0d", request.tag, seen,
                         request.ingress));
      end
      default:
        fail($sformatf("tag %02h: error result %06h from a usable ingress %0d", request.tag, seen,
                       request.ingress));
    endcase
  endfunction

  always @(posedge clk) begin
    logic [23:0] seen;
    seen = {res_tag, res_action, res_id, res_group, res_src_known};

    if (!res_valid && seen != 0)
      fail($sformatf("res_* not zero while res_valid is 0: %06h", seen));

    if (res_valid) begin
      if (in_flight.size() == 0)
        fail($sformatf("result %06h with no request in flight", seen));
      else begin
        request_t request;
        longint latency;
        request = in_flight.pop_front();
        latency = cycle - request.accept_cycle;
        result_count++;
        if (latency > longest_latency)
          longest_latency = latency;
        if (latency != RESULT_LATENCY)
          fail($sformatf("tag %02h: latency %0d cycles", request.tag, latency));
        if (res_tag != request.tag)
          fail($sformatf("result tag %02h, expected %02h", res_tag, request.tag));
        else if (request.mode == CHECK_EXACT && ((seen ^ request.expected) & request.mask) != 0)
          fail($sformatf("tag %02h: result %06h, expected %06h (instance %0d src %012h dst %012h ingress %0d)",
                         request.tag, seen, request.expected, request.inst, request.src, request.dst,
                         request.ingress));
        else if (request.mode == CHECK_RULES)
          check_rules(request, seen);
      end
    end

    if (in_flight.size() != 0 && cycle - in_flight[0].accept_cycle >= RESULT_LATENCY && !res_valid) begin
      fail($sformatf("no result for tag %02h accepted at cycle %0d", in_flight[0].tag,
                     in_flight[0].accept_cycle));
      void'(in_flight.pop_front());
    end

    if (req_ready && !rst_n)
      fail("req_ready high during core reset");
    if (req_ready && rst_n && cycle - core_release_cycle < INIT_CYCLES)
      fail($sformatf("req_ready high %0d cycles after core reset release", cycle - core_release_cycle));
    if (req_ready && ready_last)
      fail("req_ready high in two consecutive cycles");
    ready_last = req_ready;
  end

  // ==========================================================================
  // Slot wheel
  // ==========================================================================

  // Pairs start at the first ready cycle after a core reset. A pair without
  // req_ready must sit at wheel position 2, 5 or 8, so every low pair
  // removes the origins that would put it in a request pair.
  longint     wheel_start = -1;
  logic [9:0] wheel_origins = '1;
  bit         wheel_failed = 0;
  longint     wheel_pairs = 0;
  longint     ready_pairs = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      wheel_start = -1;
      wheel_origins = '1;
    end else begin
      if (req_ready && wheel_start < 0)
        wheel_start = cycle;
      if (wheel_start >= 0 && (cycle - wheel_start) % 2 == 1 && req_ready)
        fail("req_ready high in the second cycle of a pair");
      if (wheel_start >= 0 && (cycle - wheel_start) % 2 == 0) begin
        longint pair;
        pair = (cycle - wheel_start) / 2;
        wheel_pairs++;
        if (req_ready)
          ready_pairs++;
        else begin
          for (int origin = 0; origin < 10; origin++) begin
            longint position;
            position = (pair + 10 - origin) % 10;
            if (position != 2 && position != 5 && position != 8)
              wheel_origins[origin] = 1'b0;
          end
          if (wheel_origins == 0 && !wheel_failed) begin
            fail($sformatf("req_ready low in a request pair (pair %0d after ready at cycle %0d)", pair,
                           wheel_start));
            wheel_failed = 1;
          end
        end
      end
    end
  end

  // Requests in flight at a core reset give no result
  always @(negedge rst_n)
    in_flight.delete();

  always @(posedge rst_n)
    core_release_cycle = cycle;

  // ==========================================================================
  // Ring transmitter
  // ==========================================================================

  // Bit 8 marks the header of a foreign packet, bit 9 the last byte of a
  // command and bit 10 the header of a command
  logic [10:0] ring_tx [$];
  longint     foreign_sent [$];
  longint     command_end_cycle = 0;
  real        command_end_ns = 0.0;

  // Commands due back as void packets
  logic [7:0] void_header [$];
  longint     void_sent [$];

  always @(posedge ring_clk) begin
    logic [10:0] item;
    if (ring_tx.size() != 0) begin
      item = ring_tx.pop_front();
      if (item[8])
        foreign_sent.push_back(ring_cycle);
      if (item[10] && ring_rst_n && !ring_quiet) begin
        void_header.push_back(item[7:0]);
        void_sent.push_back(ring_cycle);
      end
      if (item[9]) begin
        command_end_cycle = ring_cycle;
        command_end_ns = $realtime;
      end
      ring_in <= item[7:0];
    end else
      ring_in <= 8'h00;
  end

  task automatic send_idle(int count);
    for (int number = 0; number < count; number++)
      ring_tx.push_back(11'h000);
  endtask

  // ==========================================================================
  // Ring receiver
  // ==========================================================================

  reply_t      replies [$];
  event_t      events [$];
  bit          awaiting [int];
  bit          tolerated [int];
  bit          event_history [logic [67:0]];
  bit          check_event_repeats = 0;
  longint      event_count = 0;
  logic [7:0]  foreign_expected [$];
  int          foreign_lengths [$];
  bit          strict_forward_delay = 0;
  bit          ring_quiet = 0;
  logic [7:0]  rx_packet [$];
  int          rx_length = 0;
  longint      rx_start = 0;
  longint      void_count = 0;

  function automatic void receive_packet();
    logic [3:0] opcode;
    opcode = rx_packet[0][7:4];

    if (rx_packet[1] == 8'h00 && opcode == OP_REPLY && rx_packet.size() >= 4) begin
      reply_t reply;
      int     key;
      reply.seq = rx_packet[2];
      reply.status = rx_packet[3];
      reply.data = '0;
      reply.data_bytes = rx_packet.size() - 4;
      reply.ring_cycle = rx_start;
      for (int position = 4; position < rx_packet.size(); position++)
        reply.data = {reply.data[55:0], rx_packet[position]};
      key = int'(reply.seq);
      if (awaiting.exists(key)) begin
        awaiting.delete(key);
        replies.push_back(reply);
      end else if (tolerated.exists(key))
        tolerated.delete(key);
      else
        fail($sformatf("reply for seq %02h that is not outstanding (status %0d)", reply.seq, reply.status));
      return;
    end

    if (rx_packet[1] == 8'h00 && opcode == OP_EVENT && rx_packet.size() == 12) begin
      event_t item;
      item.value = {rx_packet[2][2:0], rx_packet[3], rx_packet[4], rx_packet[5], rx_packet[6],
                    rx_packet[7], rx_packet[8], rx_packet[9], rx_packet[10][0], rx_packet[11]};
      item.cycle = cycle;
      if (rx_packet[2][7:3] != 0 || rx_packet[10][7:1] != 0)
        fail($sformatf("event packet with non-zero padding bits: %02h %02h", rx_packet[2], rx_packet[10]));
      if (rx_packet[2][2:0] == 3'd0 || rx_packet[2][2:0] == 3'd7)
        fail($sformatf("event of type %0d", rx_packet[2][2:0]));
      if (check_event_repeats && event_history.exists(item.value))
        fail($sformatf("event delivered twice: %s", event_text(item.value)));
      event_history[item.value] = 1;
      events.push_back(item);
      event_count++;
      return;
    end

    if (rx_packet[1] == 8'h00 && (opcode == OP_REPLY || opcode == OP_EVENT)) begin
      fail($sformatf("malformed packet to the controller, header %02h, %0d bytes", rx_packet[0],
                     rx_packet.size()));
      return;
    end

    if (rx_packet[1] == 8'h00) begin
      receive_void();
      return;
    end

    if (rx_packet[1] == NODE_ADDRESS) begin
      fail($sformatf("command to the node forwarded, header %02h seq %02h", rx_packet[0], rx_packet[2]));
      return;
    end

    if (foreign_lengths.size() == 0) begin
      fail($sformatf("unexpected packet on ring_out, header %02h dest %02h", rx_packet[0], rx_packet[1]));
      return;
    end
    begin
      int     length;
      longint sent;
      length = foreign_lengths.pop_front();
      sent = foreign_sent.size() != 0 ? foreign_sent.pop_front() : 0;
      if (length != rx_packet.size())
        fail($sformatf("forwarded packet of %0d bytes, expected %0d", rx_packet.size(), length));
      for (int position = 0; position < length; position++) begin
        logic [7:0] expected_byte;
        expected_byte = foreign_expected.size() != 0 ? foreign_expected.pop_front() : 8'h00;
        if (position < rx_packet.size() && rx_packet[position] != expected_byte)
          fail($sformatf("forwarded byte %0d is %02h, expected %02h", position, rx_packet[position],
                         expected_byte));
      end
      if (rx_start - sent < FORWARD_EDGES)
        fail($sformatf("forwarded packet came out %0d cycles after it was sent", rx_start - sent - 1));
      if (strict_forward_delay && rx_start - sent != FORWARD_EDGES)
        fail($sformatf("forwarding delay %0d cycles, expected 1", rx_start - sent - 1));
    end
  endfunction

  bit trace_ring = 0;

  initial
    trace_ring = $test$plusargs("trace_ring");

  // A consumed command leaves its header and idle bytes. The header may wait
  // in the bypass buffer behind an insertion, so up to IDLE_RUN cycles late.
  function automatic void receive_void();
    for (int position = 1; position < rx_packet.size(); position++)
      if (rx_packet[position] != 8'h00) begin
        fail($sformatf("byte %0d of consumed command %02h leaked as %02h", position, rx_packet[0],
                       rx_packet[position]));
        break;
      end
    if (void_header.size() == 0) begin
      fail($sformatf("void packet %02h with no command sent to the node", rx_packet[0]));
      return;
    end
    if (void_header[0] != rx_packet[0])
      fail($sformatf("void packet header %02h, command sent %02h", rx_packet[0], void_header[0]));
    else if (rx_start - void_sent[0] < FORWARD_EDGES || rx_start - void_sent[0] > FORWARD_EDGES + IDLE_RUN)
      fail($sformatf("void packet %02h came out %0d cycles after its command", rx_packet[0],
                     rx_start - void_sent[0] - 1));
    void_header.pop_front();
    void_sent.pop_front();
    void_count++;
  endfunction

  // Every command sent outside a ring reset leaves a void packet
  function automatic void expire_voids();
    while (void_sent.size() != 0 && ring_cycle - void_sent[0] > FORWARD_EDGES + 2 * IDLE_RUN + 4) begin
      fail($sformatf("no void packet for command %02h sent in ring cycle %0d", void_header[0], void_sent[0]));
      void_header.pop_front();
      void_sent.pop_front();
    end
  endfunction

  always @(posedge ring_clk) begin
    logic [7:0] value;
    value = ring_out;
    if (trace_ring && (value != 0 || ring_in != 0))
      $display("ring %0d: in %02h out %02h", ring_cycle, ring_in, value);
    if ((!ring_rst_n || ring_quiet) && value != 8'h00)
      fail($sformatf("ring_out %02h while it must be idle", value));
    if (!ring_rst_n) begin
      rx_packet.delete();
      rx_length = 0;
      void_header.delete();
      void_sent.delete();
    end else if (rx_packet.size() == 0) begin
      expire_voids();
      if (value != 8'h00) begin
        rx_packet.push_back(value);
        rx_length = int'(value[3:0]);
        rx_start = ring_cycle;
        if (rx_length == 0) begin
          fail($sformatf("packet header %02h with length 0 on ring_out", value));
          rx_packet.delete();
        end
      end
    end else begin
      rx_packet.push_back(value);
      if (rx_packet.size() == rx_length + 1) begin
        receive_packet();
        rx_packet.delete();
      end
    end
  end

  // ==========================================================================
  // Ring commands
  // ==========================================================================

  logic [7:0] next_seq = 8'h01;
  longint     command_count = 0;

  // Queues a command packet and returns its sequence number
  task automatic send_command(input logic [7:0] header, input logic [79:0] payload, output logic [7:0] seq,
                              input bit await = 1);
    int length;
    seq = next_seq;
    next_seq = next_seq + 1;
    length = int'(header[3:0]);
    if (await)
      awaiting[int'(seq)] = 1;
    ring_tx.push_back({3'b100, header});
    ring_tx.push_back({length == 1 ? 3'b010 : 3'b000, NODE_ADDRESS});
    ring_tx.push_back({length == 2 ? 3'b010 : 3'b000, seq});
    for (int position = 0; position < length - 2; position++)
      ring_tx.push_back({position == length - 3 ? 3'b010 : 3'b000, payload[79 - 8 * position -: 8]});
    command_count++;
  endtask

  task automatic wait_reply(input logic [7:0] seq, input int timeout_ring_cycles, output bit found,
                            output reply_t reply);
    int waited;
    found = 0;
    waited = 0;
    while (!found && waited <= timeout_ring_cycles) begin
      for (int position = 0; position < replies.size(); position++)
        if (replies[position].seq == seq) begin
          reply = replies[position];
          replies.delete(position);
          found = 1;
          break;
        end
      if (!found) begin
        @(posedge ring_clk);
        waited++;
      end
    end
  endtask

  task automatic ring_command(input logic [7:0] header, input logic [79:0] payload, input bit retry,
                              output logic [7:0] status, output logic [63:0] data, output int data_bytes);
    logic [7:0] seq;
    reply_t     reply;
    bit         found;
    for (int attempt = 0; attempt < 400; attempt++) begin
      send_command(header, payload, seq);
      wait_reply(seq, 5000, found, reply);
      if (!found) begin
        fail($sformatf("no reply to command %02h seq %02h", header, seq));
        awaiting.delete(int'(seq));
        status = 8'hFF;
        data = '0;
        data_bytes = 0;
        return;
      end
      status = reply.status;
      data = reply.data;
      data_bytes = reply.data_bytes;
      if (!(retry && status == STATUS_BUSY))
        return;
      repeat (25) @(posedge ring_clk);
    end
    fail($sformatf("command %02h still busy after 400 attempts", header));
  endtask

  task automatic expect_ok(input logic [7:0] header, input logic [79:0] payload, output logic [63:0] data);
    logic [7:0] status;
    int         data_bytes;
    ring_command(header, payload, 1, status, data, data_bytes);
    if (status != STATUS_OK)
      fail($sformatf("command %02h %020h answered status %0d", header, payload, status));
  endtask

  // ==========================================================================
  // Command shorthands
  // ==========================================================================

  bit         tracked_position [int];
  bit         tracked_instance [int];

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [63:0] data;
    expect_ok({OP_REG_WRITE, 4'd7}, {address, value, 40'h0}, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [63:0] data;
    expect_ok({OP_REG_READ, 4'd3}, {address, 72'h0}, data);
    value = data[31:0];
    if (address == REG_STATUS && (value[31:3] != 0 || (value[2] && !value[1])))
      fail($sformatf("STATUS %08h", value));
  endtask

  task automatic mac_write(input int way, input logic [9:0] index, input logic [63:0] word);
    logic [63:0] data;
    tracked_position[way * 1024 + int'(index)] = 1;
    expect_ok({OP_MAC_WRITE, 4'd12}, {2'(way), 4'b0, index, word}, data);
  endtask

  task automatic mac_read(input int way, input logic [9:0] index, output logic [63:0] word);
    expect_ok({OP_MAC_READ, 4'd4}, {2'(way), 4'b0, index, 64'h0}, word);
  endtask

  task automatic port_write(input logic [8:0] id, input logic [15:0] word);
    logic [63:0] data;
    expect_ok({OP_PORT_WRITE, 4'd6}, {7'b0, id, word, 48'h0}, data);
    port_shadow[id] = word;
  endtask

  task automatic limit_write(input logic [7:0] inst, input logic [12:0] limit);
    logic [63:0] data;
    tracked_instance[int'(inst)] = 1;
    expect_ok({OP_LIMIT_WRITE, 4'd5}, {inst, 3'b0, limit, 56'h0}, data);
  endtask

  task automatic count_write(input logic [7:0] inst, input logic [12:0] count);
    logic [63:0] data;
    expect_ok({OP_COUNT_WRITE, 4'd5}, {inst, 3'b0, count, 56'h0}, data);
  endtask

  task automatic inst_read(input logic [7:0] inst, output logic [31:0] word);
    logic [63:0] data;
    expect_ok({OP_INST_READ, 4'd3}, {inst, 72'h0}, data);
    word = data[31:0];
  endtask

  task automatic port_read(input logic [8:0] id, output logic [15:0] word);
    logic [63:0] data;
    expect_ok({OP_PORT_READ, 4'd4}, {7'b0, id, 64'h0}, data);
    word = data[15:0];
  endtask

  task automatic flush_command(input logic [8:0] id, output logic [7:0] status);
    logic [63:0] data;
    int          data_bytes;
    ring_command({OP_FLUSH, 4'd4}, {7'b0, id, 64'h0}, 0, status, data, data_bytes);
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================

  function automatic void track_source(logic [7:0] inst, logic [47:0] mac);
    logic [55:0] key;
    key = {inst, mac};
    for (int way = 0; way < 4; way++)
      tracked_position[way * 1024 + int'(hash_index(key, way))] = 1;
    tracked_instance[int'(inst)] = 1;
  endfunction

  task automatic push_request(input logic [7:0] inst, input logic [47:0] src, input logic [47:0] dst,
                              input logic [8:0] ingress, input logic [7:0] tag, input int mode,
                              input logic [23:0] expected = '0, input logic [23:0] mask = '1,
                              input bit track = 1);
    request_t request;
    request.inst = inst;
    request.src = src;
    request.dst = dst;
    request.ingress = ingress;
    request.tag = tag;
    request.mode = mode;
    request.expected = expected;
    request.mask = mask;
    request.accept_cycle = 0;
    pending.push_back(request);
    if (track)
      track_source(inst, src);
  endtask

  // ==========================================================================
  // Events
  // ==========================================================================

  task automatic expect_event(input logic [67:0] value, input int timeout_cycles);
    for (int waited = 0; waited <= timeout_cycles; waited++) begin
      for (int position = 0; position < events.size(); position++)
        if (events[position].value == value) begin
          events.delete(position);
          return;
        end
      @(posedge clk);
    end
    fail($sformatf("event not received: %s", event_text(value)));
  endtask

  task automatic expect_no_events(input int drain_cycles);
    repeat (drain_cycles) @(posedge clk);
    foreach (events[position])
      fail($sformatf("unexpected event: %s", event_text(events[position].value)));
    events.delete();
  endtask

  // ==========================================================================
  // Count invariant
  // ==========================================================================

  // Reads every tracked position and every tracked instance. Each count must
  // equal the valid, parity-good dynamic entries of its instance, and no key
  // may have two valid copies. Call it only with no flush active.
  task automatic check_counts();
    int          counted [256];
    bit          seen_instance [int];
    int          copies [logic [55:0]];
    logic [63:0] word;
    logic [31:0] instance_word;
    int          positions;
    positions = 0;
    for (int inst = 0; inst < 256; inst++)
      counted[inst] = 0;
    foreach (tracked_position[position]) begin
      int          way;
      logic [9:0]  index;
      logic [55:0] key;
      way = position / 1024;
      index = 10'(position % 1024);
      mac_read(way, index, word);
      positions++;
      if (^word == 1'b0 && word[55]) begin
        key = inverse_key(way, index, word[45:0]);
        if (copies.exists(key)) begin
          copies[key] = copies[key] + 1;
          fail($sformatf("key %014h held twice (way %0d index %0d)", key, way, index));
        end else
          copies[key] = 1;
        if (!word[56]) begin
          counted[int'(word[45:38])]++;
          seen_instance[int'(word[45:38])] = 1;
        end
      end
    end
    foreach (tracked_instance[inst])
      seen_instance[inst] = 1;
    foreach (seen_instance[inst]) begin
      inst_read(8'(inst), instance_word);
      if (int'(instance_word[25:13]) != counted[inst])
        fail($sformatf("instance %0d count %0d, table holds %0d dynamic entries", inst, instance_word[25:13],
                       counted[inst]));
    end
    $display("count check: %0d positions, %0d instances", positions, seen_instance.num());
  endtask

  task automatic track_whole_table();
    for (int position = 0; position < 4096; position++)
      tracked_position[position] = 1;
  endtask

  // ==========================================================================
  // Scenario files
  // ==========================================================================

  logic [255:0] script [0:4095];

  task automatic run_script(input string name);
    string path;
    int    step;
    path = {"tests/cases/", name, ".hex"};
    for (int line = 0; line < 4096; line++)
      script[line] = '0;
    $readmemh(path, script);
    step = 0;
    for (int line = 0; line < 4096; line++) begin
      logic [255:0] word;
      word = script[line];
      case (word[255:248])
        KIND_END: begin
          $display("%s: %0d lines done", name, line);
          return;
        end
        KIND_STEP:
          step = int'(word[31:0]);
        KIND_WAIT: begin
          wait_requests_accepted();
          repeat (int'(word[31:0])) @(posedge clk);
        end
        KIND_REQUEST: begin
          push_request(word[247:240], word[239:192], word[191:144], word[136:128], word[127:120],
                       CHECK_EXACT, word[119:96], word[55:32]);
          if (word[95:64] != 0) begin
            wait_requests_accepted();
            repeat (int'(word[95:64])) @(posedge clk);
          end
        end
        KIND_COMMAND:
          script_command(name, step, word);
        KIND_EVENT:
          expect_event({word[242:240], word[239:232], word[231:184], word[168:160]}, 50_000);
        KIND_NO_EVENTS: begin
          wait_requests_done();
          expect_no_events(int'(word[31:0]));
        end
        KIND_CHECK_COUNTS: begin
          wait_requests_done();
          check_counts();
        end
        default:
          fail($sformatf("%s line %0d: unknown kind %02h", name, line, word[255:248]));
      endcase
      if (error_count >= error_limit)
        return;
    end
    fail($sformatf("%s: no end line", name));
  endtask

  task automatic script_command(input string name, input int step, input logic [255:0] word);
    logic [7:0]  header;
    logic [79:0] payload;
    logic [7:0]  status;
    logic [63:0] data;
    int          data_bytes;
    logic [63:0] mask;
    header = word[247:240];
    payload = word[239:160];
    mask = word[79:16];
    wait_requests_accepted();

    case (header[7:4])
      OP_MAC_WRITE:
        tracked_position[int'(payload[79:78]) * 1024 + int'(payload[73:64])] = 1;
      OP_PORT_WRITE:
        port_shadow[payload[72:64]] = payload[63:48];
      OP_LIMIT_WRITE, OP_COUNT_WRITE, OP_INST_READ:
        tracked_instance[int'(payload[79:72])] = 1;
      default: ;
    endcase

    ring_command(header, payload, word[8] && word[159:152] != STATUS_BUSY, status, data, data_bytes);
    if (status != word[159:152])
      fail($sformatf("%s step %0d: command %02h %020h status %0d, expected %0d", name, step, header, payload,
                     status, word[159:152]));
    else if (status != STATUS_OK && data_bytes != 0)
      fail($sformatf("%s step %0d: command %02h status %0d reply with %0d data bytes", name, step, header, status,
                     data_bytes));
    else if (status == STATUS_OK && data_bytes != int'(word[151:144]))
      fail($sformatf("%s step %0d: command %02h reply with %0d data bytes, expected %0d", name, step, header,
                     data_bytes, word[151:144]));
    else if (((data ^ word[143:80]) & mask) != 0)
      fail($sformatf("%s step %0d: command %02h %020h data %016h, expected %016h", name, step, header, payload,
                     data, word[143:80]));
  endtask

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic wait_initialised();
    logic [31:0] status;
    for (int attempt = 0; attempt < 100; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[0])
        return;
      repeat (100) @(posedge clk);
    end
    fail("STATUS bit 0 never set");
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(101.3);
    ring_rst_n = 1'b1;
    #(23.9);
    rst_n = 1'b1;
    repeat (IDLE_RUN + 4) @(posedge ring_clk);
    wait_initialised();
  endtask

  task automatic wait_sweep_idle(input int limit_us);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit_us; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[2:1] == 2'b00)
        return;
      repeat (100) @(posedge clk);
    end
    fail("sweep still running");
  endtask

  // Returns the number of active slots holding the id; rows left of the
  // slot that holds it must never rise
  int rows_left_seen = 513;

  task automatic flush_slots_with(input logic [8:0] id, output int active, input bit monotonic = 0);
    logic [31:0] value;
    active = 0;
    for (int slot = 0; slot < 4; slot++) begin
      reg_read(REG_FLUSH_SLOT0 + 8'(slot), value);
      if (value[31] && value[8:0] == id) begin
        active++;
        if (monotonic && int'(value[25:16]) > rows_left_seen)
          fail($sformatf("flush slot %0d rows left rose from %0d to %0d", slot, rows_left_seen, value[25:16]));
        rows_left_seen = int'(value[25:16]);
      end
      if (value[31] && (value[25:16] == 0 || value[25:16] > 512))
        fail($sformatf("flush slot %0d rows left %0d", slot, value[25:16]));
      if (value[31] && (value[30:26] != 0 || value[15:9] != 0))
        fail($sformatf("flush slot %0d reads %08h", slot, value));
      if (!value[31] && value != 0)
        fail($sformatf("inactive flush slot %0d reads %08h", slot, value));
    end
  endtask

  // Saturating traffic from a background process
  bit     feeder_running = 0;
  int     feeder_kind = 0;

  // ==========================================================================
  // forward, learn, counts_parity
  // ==========================================================================

  task automatic test_forward();
    run_script("forward");
    port_table_march();
    single_bit_forwarding();
    test_mode_writes();
  endtask

  task automatic test_learn();
    run_script("learn");
    learn_hazard_setup();
    clean_moves();
    stale_sweep_marks();
    shared_position_race();
    raw_write_resurrect();
  endtask

  task automatic test_counts_parity();
    run_script("counts_parity");
    sweep_count_parity();
  endtask

  // ==========================================================================
  // Count parity behind sweep events
  // ==========================================================================

  localparam logic [7:0] PARITY_FIRST_INSTANCE = 8'hD0;

  // Eight aged entries of one row, each of an instance with bad count parity.
  // The row's age events hold the arbiter, so the count parity events of the
  // merged decrements queue up behind them.
  task automatic sweep_count_parity();
    localparam logic [8:0] ROW = 9'h0B7;
    logic [55:0] key;
    logic [63:0] data;
    longint      low_sent;
    longint      high_seen;

    reg_write(REG_AGE_INTERVAL, 32'h0);
    wait_sweep_idle(400);
    for (int position = 0; position < 8; position++) begin
      place_entry(position / 2, {1'(position % 2), ROW}, new_tag(PARITY_FIRST_INSTANCE + 8'(position)), 9'h150,
                  1'b1, 1'b0, 2'd0, 0, key);
      expect_ok({OP_COUNT_WRITE, 4'd5}, {PARITY_FIRST_INSTANCE + 8'(position), 3'b100, 13'd1, 56'h0}, data);
    end
    reg_write(REG_EVENT_ENABLE, 32'h40);
    events.delete();

    reg_write(REG_AGE_INTERVAL, 32'd1);
    wait_aging_start(low_sent, high_seen);
    reg_write(REG_AGE_INTERVAL, 32'h0);
    wait_sweep_idle(400);
    for (int position = 0; position < 8; position++)
      expect_event(make_event(EVENT_COUNT_PARITY, PARITY_FIRST_INSTANCE + 8'(position), 48'h0, 9'h0), 20_000);
    repeat (2000) @(posedge clk);
    foreach (events[number])
      if (events[number].value[67:65] == EVENT_COUNT_PARITY && events[number].value[64:60] == 5'h1A)
        fail($sformatf("extra count parity event: %s", event_text(events[number].value)));
    events.delete();
    reg_write(REG_EVENT_ENABLE, 32'h7E);
  endtask

  // ==========================================================================
  // Port table addressing
  // ==========================================================================

  localparam logic [7:0] FAMILY_INSTANCE = 8'hC4;

  // Every id holds its own word with bad parity, so that a lookup which
  // reads a neighbouring address ends in error
  function automatic logic [15:0] march_word(logic [8:0] id);
    logic [15:0] word;
    word = {1'b0, ~id[5:0], id};
    word[15] = ~^word[14:0];
    return word;
  endfunction

  task automatic port_table_march();
    logic [15:0] word;
    for (int id = 0; id < 512; id++)
      port_write(9'(id), march_word(9'(id)));
    for (int id = 0; id < 512; id++) begin
      port_read(9'(id), word);
      if (word != march_word(9'(id)))
        fail($sformatf("port %0d reads %04h after the march, expected %04h", id, word, march_word(9'(id))));
    end
  endtask

  // Ports 0 and 1 << b, each in its own mesh group, forward to each other
  task automatic single_bit_forwarding();
    logic [8:0]  ids [0:9];
    logic [3:0]  groups [0:9];
    logic [47:0] hosts [0:9];
    logic [47:0] stranger;
    int          tag;

    limit_write(FAMILY_INSTANCE, 13'd8191);
    for (int port = 0; port < 10; port++) begin
      ids[port] = port == 0 ? 9'd0 : 9'(1 << (port - 1));
      groups[port] = 4'(port + 1);
      port_write(ids[port], make_port_word(groups[port], FAMILY_INSTANCE, 1'b1, 1'b1));
      hosts[port] = random_mac();
    end
    stranger = random_mac();

    // each host learned behind its own port
    tag = 0;
    for (int port = 0; port < 10; port++) begin
      push_request(FAMILY_INSTANCE, hosts[port], stranger, ids[port], 8'(tag), CHECK_EXACT,
                   make_result(8'(tag), ACTION_FLOOD, ids[port], groups[port], 1'b0));
      tag++;
      wait_requests_accepted();
      repeat (40) @(posedge clk);
    end
    wait_requests_done();
    repeat (100) @(posedge clk);

    // every pair of ports at full load
    for (int ingress = 0; ingress < 10; ingress++)
      for (int egress = 0; egress < 10; egress++) begin
        push_request(FAMILY_INSTANCE, hosts[ingress], hosts[egress], ids[ingress], 8'(tag), CHECK_EXACT,
                     ingress == egress ? make_result(8'(tag), ACTION_DROP, ids[ingress], 4'd0, 1'b1)
                                       : make_result(8'(tag), ACTION_FORWARD, ids[egress], 4'd0, 1'b1));
        tag++;
      end
    wait_requests_done();
  endtask

  // ==========================================================================
  // Learn hazards
  // ==========================================================================

  localparam logic [7:0] CLEAN_INSTANCE  = 8'hC1;
  localparam logic [7:0] STALE_INSTANCE  = 8'hC2;
  localparam logic [7:0] RAW_INSTANCE    = 8'hC3;
  localparam logic [7:0] BLOCK_INSTANCE  = 8'hEE;
  localparam logic [8:0] CLEAN_FIRST_ID  = 9'h140;
  localparam logic [8:0] CLEAN_SECOND_ID = 9'h141;
  localparam logic [8:0] STALE_FIRST_ID  = 9'h142;
  localparam logic [8:0] STALE_SECOND_ID = 9'h143;
  localparam logic [8:0] STALE_FILL_ID   = 9'h144;
  localparam logic [8:0] RAW_FIRST_ID    = 9'h145;
  localparam logic [8:0] RAW_SECOND_ID   = 9'h146;
  localparam logic [7:0] RACE_INSTANCE   = 8'hC5;
  localparam logic [8:0] RACE_ID         = 9'h147;

  bit claimed [int];

  // Draws a key with the given way and bank whose four positions no other
  // claimed key uses, and claims them
  task automatic claim_key(input logic [7:0] inst, input int way, input logic bank, output logic [55:0] key);
    bit clash;
    do begin
      logic [63:0] value;
      value = random64();
      key = inverse_key(way, {bank, value[8:0]}, {inst, value[46:9]});
      clash = 0;
      for (int other = 0; other < 4; other++)
        if (claimed.exists(other * 1024 + int'(hash_index(key, other))))
          clash = 1;
    end while (clash);
    for (int other = 0; other < 4; other++)
      claimed[other * 1024 + int'(hash_index(key, other))] = 1;
  endtask

  task automatic place_mover(input logic [55:0] key, input int way, input logic [8:0] id);
    mac_write(way, hash_index(key, way), make_entry(key[55:10], id, 1'b1, 1'b0, 2'd3));
    track_source(key[55:48], key[47:0]);
  endtask

  task automatic expect_mover(input logic [55:0] key, input logic [8:0] id, input string what);
    logic [63:0] word;
    int          held;
    held = 0;
    for (int way = 0; way < 4; way++) begin
      mac_read(way, hash_index(key, way), word);
      if (entry_hit_word(word, key)) begin
        held++;
        if (word[54:46] != id)
          fail($sformatf("%s: key %014h on id %0d, expected %0d", what, key, word[54:46], id));
      end
    end
    if (held != 1)
      fail($sformatf("%s: key %014h held %0d times", what, key, held));
  endtask

  task automatic learn_hazard_setup();
    port_write(CLEAN_FIRST_ID, make_port_word(4'd0, CLEAN_INSTANCE, 1'b1, 1'b1));
    port_write(CLEAN_SECOND_ID, make_port_word(4'd0, CLEAN_INSTANCE, 1'b1, 1'b1));
    port_write(STALE_FIRST_ID, make_port_word(4'd0, STALE_INSTANCE, 1'b1, 1'b1));
    port_write(STALE_SECOND_ID, make_port_word(4'd0, STALE_INSTANCE, 1'b1, 1'b1));
    port_write(STALE_FILL_ID, make_port_word(4'd0, STALE_INSTANCE, 1'b1, 1'b1));
    port_write(RAW_FIRST_ID, make_port_word(4'd0, RAW_INSTANCE, 1'b1, 1'b1));
    port_write(RAW_SECOND_ID, make_port_word(4'd0, RAW_INSTANCE, 1'b1, 1'b1));
    limit_write(CLEAN_INSTANCE, 13'd8191);
    limit_write(STALE_INSTANCE, 13'd8191);
    limit_write(RAW_INSTANCE, 13'd8191);
    port_write(RACE_ID, make_port_word(4'd0, RACE_INSTANCE, 1'b1, 1'b1));
    limit_write(RACE_INSTANCE, 13'd8191);
    reg_write(REG_EVENT_ENABLE, 32'h0);
    reg_write(REG_AGE_INTERVAL, 32'h0);
    wait_sweep_idle(400);
  endtask

  // Moves of sixteen hosts with disjoint positions, two in every way and
  // bank. No hazard rule applies, so no move may be dropped.
  task automatic clean_moves();
    localparam int MOVERS = 16;
    logic [55:0] keys [0:MOVERS-1];
    logic [8:0]  homes [0:MOVERS-1];
    logic [31:0] value;

    claimed.delete();
    for (int host = 0; host < MOVERS; host++) begin
      claim_key(CLEAN_INSTANCE, host % 4, 1'((host / 4) % 2), keys[host]);
      place_mover(keys[host], host % 4, CLEAN_FIRST_ID);
      homes[host] = CLEAN_FIRST_ID;
    end
    reg_write(REG_LEARN_DROPPED, 32'h0);
    reg_write(REG_LEARN_REFUSED, 32'h0);

    for (int frame = 0; frame < 480; frame++) begin
      int host;
      host = frame % MOVERS;
      homes[host] = homes[host] == CLEAN_FIRST_ID ? CLEAN_SECOND_ID : CLEAN_FIRST_ID;
      push_request(CLEAN_INSTANCE, keys[host][47:0], keys[(host + 7) % MOVERS][47:0], homes[host], 8'(frame),
                   CHECK_RULES);
      wait_requests_accepted();
      repeat (8 + random_below(5)) @(posedge clk);
    end
    wait_requests_done();
    repeat (100) @(posedge clk);

    reg_read(REG_LEARN_DROPPED, value);
    if (value != 0)
      fail($sformatf("%0d moves dropped with no hazard", value));
    reg_read(REG_LEARN_REFUSED, value);
    if (value != 0)
      fail($sformatf("%0d moves refused at light load", value));
    for (int host = 0; host < MOVERS; host++)
      expect_mover(keys[host], homes[host], "host after moves");
    inst_read(CLEAN_INSTANCE, value);
    if (value[25:13] != MOVERS)
      fail($sformatf("%0d moving hosts counted %0d", MOVERS, value[25:13]));
  endtask

  // One host moves while aging passes rewrite the rows around it. Age-only
  // write-backs mark nothing, so none of its moves may be dropped.
  task automatic stale_sweep_marks();
    logic [55:0] mover;
    logic [55:0] filler;
    logic [8:0]  home;
    logic [31:0] value;
    longint      low_sent;
    longint      high_seen;

    claimed.delete();
    claim_key(STALE_INSTANCE, 2, 1'b1, mover);
    place_mover(mover, 2, STALE_FIRST_ID);
    home = STALE_FIRST_ID;

    // fillers at full load, none on a position of the mover
    for (int number = 0; number < 320; number++) begin
      claim_key(STALE_INSTANCE, 0, 1'(number % 2), filler);
      push_request(STALE_INSTANCE, filler[47:0], 48'h0000_0000_0800, STALE_FILL_ID, 8'(number), CHECK_NONE,
                   '0, '1, 0);
      while (pending.size() > 3)
        @(posedge clk);
    end
    wait_requests_done();
    repeat (300) @(posedge clk);
    reg_write(REG_LEARN_DROPPED, 32'h0);

    reg_write(REG_AGE_INTERVAL, 32'd1);
    wait_aging_start(low_sent, high_seen);
    for (int frame = 0; frame < 240; frame++) begin
      home = home == STALE_FIRST_ID ? STALE_SECOND_ID : STALE_FIRST_ID;
      push_request(STALE_INSTANCE, mover[47:0], 48'h0000_0000_0801, home, 8'(frame), CHECK_RULES);
      wait_requests_accepted();
      repeat (20 + random_below(9)) @(posedge clk);
    end
    wait_requests_done();
    reg_write(REG_AGE_INTERVAL, 32'h0);
    wait_sweep_idle(400);

    reg_read(REG_LEARN_DROPPED, value);
    if (value != 0)
      fail($sformatf("%0d moves dropped during aging passes", value));
    expect_mover(mover, home, "host moved during aging passes");
  endtask

  // Two new keys share their free position in one way, the lower ways being
  // taken. The second frame follows the first at every gap up to 23 cycles,
  // so the first write lands before, inside and after the second's check
  // window. The first key must keep the position every time.
  task automatic shared_position_race();
    logic [55:0] first;
    logic [55:0] second;
    logic [63:0] word;
    bit          clash;

    claimed.delete();
    for (int way = 0; way < 4; way++) begin
      claim_key(RACE_INSTANCE, way, 1'(way % 2), first);
      do begin
        second = inverse_key(way, hash_index(first, way), new_tag(RACE_INSTANCE));
        clash = 0;
        for (int other = 0; other < 4; other++)
          if (other != way && claimed.exists(other * 1024 + int'(hash_index(second, other))))
            clash = 1;
      end while (clash);
      for (int other = 0; other < 4; other++)
        claimed[other * 1024 + int'(hash_index(second, other))] = 1;
      for (int lower = 0; lower < way; lower++) begin
        mac_write(lower, hash_index(first, lower), make_entry(new_tag(BLOCK_INSTANCE), 9'h1F0, 1'b1, 1'b1, 2'd3));
        mac_write(lower, hash_index(second, lower), make_entry(new_tag(BLOCK_INSTANCE), 9'h1F0, 1'b1, 1'b1, 2'd3));
      end

      for (int gap = 0; gap < 24; gap++) begin
        mac_write(way, hash_index(first, way), 64'h0);
        if (way < 3)
          mac_write(way + 1, hash_index(second, way + 1), 64'h0);
        push_request(RACE_INSTANCE, first[47:0], 48'h0000_0000_0803, RACE_ID, 8'(gap), CHECK_NONE);
        wait_requests_accepted();
        repeat (gap) @(posedge clk);
        push_request(RACE_INSTANCE, second[47:0], 48'h0000_0000_0803, RACE_ID, 8'(gap), CHECK_NONE);
        wait_requests_done();
        repeat (60) @(posedge clk);
        mac_read(way, hash_index(first, way), word);
        if (!entry_hit_word(word, first))
          fail($sformatf("way %0d gap %0d: the first of two keys lost its position, entry %016h", way, gap, word));
      end
    end
  endtask

  // Frames of one host at random gaps, alternating between two ids
  bit          mover_running = 0;
  logic [55:0] mover_key;
  logic [8:0]  mover_ids [0:1];
  int          mover_delay = 0;
  int          mover_frames = 0;

  always @(posedge clk)
    if (mover_running) begin
      if (mover_delay > 0)
        mover_delay--;
      else if (pending.size() == 0 && !have_current) begin
        push_request(mover_key[55:48], mover_key[47:0], 48'h0000_0000_0802, mover_ids[mover_frames % 2],
                     8'(mover_frames), CHECK_RULES, '0, '1, 0);
        mover_frames++;
        mover_delay = 12 + random_below(16);
      end
    end

  // Raw writes clear a host while its moves wait behind the raw row lock.
  // A move that outlived the clear would bring back an uncounted entry.
  task automatic raw_write_resurrect();
    logic [55:0] keys [0:3];
    logic [31:0] value;

    // one host per way, the lower ways of its index held by static entries
    claimed.delete();
    for (int way = 0; way < 4; way++) begin
      claim_key(RAW_INSTANCE, way, 1'(way % 2 == 0), keys[way]);
      for (int lower = 0; lower < way; lower++)
        mac_write(lower, hash_index(keys[way], lower), make_entry(new_tag(BLOCK_INSTANCE), 9'h1F0, 1'b1, 1'b1,
                  2'd3));
      place_mover(keys[way], way, RAW_FIRST_ID);
    end
    mover_ids[0] = RAW_FIRST_ID;
    mover_ids[1] = RAW_SECOND_ID;

    for (int round = 0; round < 160; round++) begin
      int way;
      way = round % 4;
      mover_key = keys[way];
      mover_running = 1;
      repeat (150) @(posedge clk);
      mac_write(way, hash_index(keys[way], way), 64'h0);
    end

    // every host learned again before the check
    for (int way = 0; way < 4; way++) begin
      mover_key = keys[way];
      repeat (300) @(posedge clk);
    end
    mover_running = 0;
    wait_requests_done();
    repeat (200) @(posedge clk);
    for (int way = 0; way < 4; way++)
      expect_key_count(RAW_INSTANCE, keys[way][47:0], 1, "host after raw clears");
    inst_read(RAW_INSTANCE, value);
    if (value[25:13] != 4)
      fail($sformatf("4 hosts counted %0d after raw clears", value[25:13]));
  endtask

  // ==========================================================================
  // ring
  // ==========================================================================

  task automatic send_foreign(input logic [7:0] dest, input int length);
    logic [7:0] value;
    ring_tx.push_back({3'b001, 8'h70 | 8'(length)});
    foreign_expected.push_back(8'h70 | 8'(length));
    foreign_lengths.push_back(length + 1);
    ring_tx.push_back({3'b000, dest});
    foreign_expected.push_back(dest);
    for (int position = 1; position < length; position++) begin
      value = position % 3 == 0 ? 8'h00 : 8'(random64());
      ring_tx.push_back({3'b000, value});
      foreign_expected.push_back(value);
    end
  endtask

  task automatic wait_ring_drained(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      if (ring_tx.size() == 0 && foreign_lengths.size() == 0 && rx_packet.size() == 0)
        return;
      @(posedge ring_clk);
    end
    fail($sformatf("%0d forwarded packets missing", foreign_lengths.size()));
    foreign_lengths.delete();
    foreign_expected.delete();
    foreign_sent.delete();
  endtask

  task automatic test_ring();
    logic [7:0]  seq_first;
    logic [7:0]  seq_second;
    logic [7:0]  seq_third;
    logic [31:0] value;
    logic [63:0] word;
    reply_t      reply;
    bit          found;

    run_script("ring");

    // foreign packets pass with one cycle of delay
    strict_forward_delay = 1;
    for (int number = 0; number < 6; number++) begin
      send_foreign(8'h20 + 8'(number), 2 + number * 2);
      send_idle(number % 2);
    end
    send_foreign(8'hFF, 12);
    send_foreign(8'h4C, 3);
    wait_ring_drained(400);
    strict_forward_delay = 0;

    // foreign packets around an inserted reply arrive whole and in order
    for (int round = 0; round < 4; round++) begin
      send_command({OP_REG_READ, 4'd3}, {REG_ID, 72'h0}, seq_first);
      send_idle(1 + round);
      for (int number = 0; number < 5; number++) begin
        send_foreign(8'h30 + 8'(number), 12);
        send_idle(1);
      end
      wait_reply(seq_first, 2000, found, reply);
      if (!found || reply.status != STATUS_OK || reply.data[31:0] != DEVICE_ID)
        fail($sformatf("REG_READ among foreign packets: found %0d status %0d data %08h", found, reply.status,
                       reply.data[31:0]));
      wait_ring_drained(600);
    end
    send_idle(30);
    repeat (40) @(posedge ring_clk);
    strict_forward_delay = 1;
    send_foreign(8'h11, 5);
    wait_ring_drained(100);
    strict_forward_delay = 0;

    // a second command while one is outstanding is busy, a third is dropped
    reg_write(REG_AGE_INTERVAL, 32'h0);
    send_command({OP_REG_READ, 4'd3}, {REG_ID, 72'h0}, seq_first);
    send_command({OP_MAC_WRITE, 4'd12}, {2'd2, 4'b0, 10'd77, 64'h0123_4567_89AB_CDEF}, seq_second);
    send_command({OP_REG_WRITE, 4'd7}, {REG_AGE_INTERVAL, 32'h0000_0031, 40'h0}, seq_third, 0);
    wait_reply(seq_first, 2000, found, reply);
    if (!found || reply.status != STATUS_OK || reply.data[31:0] != DEVICE_ID)
      fail($sformatf("first of three commands: found %0d status %0d", found, reply.status));
    wait_reply(seq_second, 2000, found, reply);
    if (!found || reply.status != STATUS_BUSY || reply.data_bytes != 0)
      fail($sformatf("second of three commands: found %0d status %0d", found, reply.status));
    repeat (200) @(posedge ring_clk);
    mac_read(2, 10'd77, word);
    if (word != 0)
      fail($sformatf("command answered busy was carried out: entry %016h", word));
    reg_read(REG_AGE_INTERVAL, value);
    if (value != 0)
      fail($sformatf("dropped command was carried out: AGE_INTERVAL %08h", value));

    // every flush slot busy, then a fifth flush is refused
    for (int slot = 0; slot < 4; slot++) begin
      logic [7:0] status;
      flush_command(9'd400 + 9'(slot), status);
      if (status != STATUS_OK)
        fail($sformatf("flush %0d answered %0d", slot, status));
    end
    reg_read(REG_STATUS, value);
    if (value != 32'h3)
      fail($sformatf("STATUS %08h while a flush runs with aging off", value));
    begin
      logic [7:0] status;
      int         active;
      flush_command(9'd404, status);
      if (status != STATUS_BUSY)
        fail($sformatf("fifth flush answered %0d, expected busy", status));
      flush_slots_with(9'd400, active);
      if (active != 1)
        fail($sformatf("flush 400 in %0d slots", active));
      flush_slots_with(9'd404, active);
      if (active != 0)
        fail("refused flush holds a slot");
    end
    for (int slot = 0; slot < 4; slot++)
      expect_event(make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, 9'd400 + 9'(slot)), 40_000);
    wait_sweep_idle(200);
    for (int slot = 0; slot < 4; slot++) begin
      reg_read(REG_FLUSH_SLOT0 + 8'(slot), value);
      if (value != 0)
        fail($sformatf("retired flush slot %0d reads %08h", slot, value));
    end

    ring_reset_framing();
    expect_no_events(200);
  endtask

  // Ring reset released in the middle of a packet (DR-3)
  task automatic ring_reset_framing();
    logic [7:0]  seq;
    logic [31:0] value;
    logic [63:0] word;
    reply_t      reply;
    bit          found;

    reg_write(REG_AGE_INTERVAL, 32'h0);
    repeat (4) @(posedge ring_clk);

    // a MAC_WRITE whose entry bytes read as a REG_WRITE of AGE_INTERVAL
    send_command({OP_MAC_WRITE, 4'd12}, {2'd1, 4'b0, 10'd5, 64'h174D_9902_0000_0005}, seq, 0);
    send_command({OP_REG_WRITE, 4'd7}, {REG_AGE_INTERVAL, 32'h0000_0007, 40'h0}, seq, 0);
    repeat (3) @(posedge ring_clk);
    #(7.3);
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(13.1);
    ring_rst_n = 1'b1;

    // no reply, nothing forwarded and idle on ring_out until the idle run
    ring_quiet = 1;
    while (ring_tx.size() != 0)
      @(posedge ring_clk);
    send_idle(5);
    send_foreign(8'h21, 4);
    foreign_lengths.delete();
    foreign_expected.delete();
    send_command({OP_REG_WRITE, 4'd7}, {REG_AGE_INTERVAL, 32'h0000_0009, 40'h0}, seq, 0);
    send_idle(IDLE_RUN - 1);
    send_command({OP_REG_WRITE, 4'd7}, {REG_AGE_INTERVAL, 32'h0000_000B, 40'h0}, seq, 0);
    while (ring_tx.size() != 0)
      @(posedge ring_clk);
    repeat (IDLE_RUN - 1) @(posedge ring_clk);
    ring_quiet = 0;
    repeat (60) @(posedge ring_clk);
    foreign_sent.delete();

    // the first packet after the idle run is handled
    send_idle(IDLE_RUN);
    send_command({OP_REG_READ, 4'd3}, {REG_AGE_INTERVAL, 72'h0}, seq);
    wait_reply(seq, 2000, found, reply);
    if (!found)
      fail("first command after the idle run got no reply");
    else if (reply.status != STATUS_OK || reply.data[31:0] != 0)
      fail($sformatf("after a ring reset AGE_INTERVAL reads %08h (status %0d)", reply.data[31:0],
                     reply.status));
    mac_read(1, 10'd5, word);
    if (word != 0)
      fail($sformatf("command cut by the ring reset left entry %016h", word));
    reg_read(REG_AGE_INTERVAL, value);
    if (value != 0)
      fail($sformatf("AGE_INTERVAL %08h after the ignored packets", value));
  endtask

  // ==========================================================================
  // hazards
  // ==========================================================================

  task automatic test_hazards();
    run_script("hazards");
    aging_race();
    hazard_traffic();
  endtask

  // DR-8: aging removals in way 0 while two frames of each new source arrive 8 cycles apart
  task automatic aging_race();
    logic [47:0] filler_mac [0:511];
    logic [47:0] source_mac [0:511];
    logic [31:0] value;
    logic [31:0] refused_before;
    logic [31:0] refused_after;
    int          passes;
    bit          was_running;
    longint      start_cycle;
    int          way0_count;

    port_write(9'd11, make_port_word(4'd0, 8'd71, 1'b1, 1'b1));
    port_write(9'd12, make_port_word(4'd0, 8'd70, 1'b1, 1'b1));
    port_write(9'd13, make_port_word(4'd0, 8'd72, 1'b0, 1'b1));
    limit_write(8'd70, 13'd8191);
    limit_write(8'd71, 13'd8191);
    reg_write(REG_EVENT_ENABLE, 32'h0);
    for (int r = 0; r < 512; r++) begin
      filler_mac[r] = mac_at_way0(8'd71, 10'(r));
      source_mac[r] = mac_at_way0(8'd70, 10'(r));
    end

    // one aged-out candidate in way 0 of every bank-0 row
    for (int r = 0; r < 512; r++) begin
      push_request(8'd71, filler_mac[r], filler_mac[(r + 1) % 512], 9'd11, 8'(r), CHECK_NONE);
      if (r % 4 == 3) begin
        wait_requests_accepted();
        repeat (40) @(posedge clk);
      end
    end
    wait_requests_done();
    repeat (200) @(posedge clk);
    inst_read(8'd71, value);
    if (value[25:13] != 512)
      fail($sformatf("instance 71 count %0d after 512 learns", value[25:13]));

    // four passes: ages 3 to 0, then removal in the fourth
    // passes must be apart so that STATUS bit 2 falls between them
    reg_write(REG_AGE_INTERVAL, 32'd8);
    passes = 0;
    was_running = 0;
    start_cycle = cycle;
    while (passes < 4) begin
      reg_read(REG_STATUS, value);
      if (value[2] && !was_running)
        passes++;
      was_running = value[2];
      if (cycle - start_cycle > 400_000) begin
        fail("aging passes did not start");
        return;
      end
    end

    // saturating filler traffic with a pair per row, rows descending
    for (int step = 0; step < 512 + 1; step++) begin
      if (step < 512)
        push_request(8'd70, source_mac[511 - step], 48'h0000_0000_0100, 9'd12, 8'hA0, CHECK_NONE);
      push_request(8'd72, random_mac(), random_mac(), 9'd13, 8'hF0, CHECK_RULES);
      if (step > 0)
        push_request(8'd70, source_mac[512 - step], 48'h0000_0000_0100, 9'd12, 8'hB0, CHECK_NONE);
      push_request(8'd72, random_mac(), random_mac(), 9'd13, 8'hF1, CHECK_RULES);
      while (pending.size() > 4)
        @(posedge clk);
    end
    wait_requests_done();
    reg_write(REG_AGE_INTERVAL, 32'd0);
    wait_sweep_idle(400);

    // a third frame of every source, so each key must now be held exactly once
    reg_read(REG_LEARN_REFUSED, refused_before);
    for (int r = 0; r < 512; r++) begin
      push_request(8'd70, source_mac[r], 48'h0000_0000_0100, 9'd12, 8'hC0, CHECK_NONE);
      if (r % 4 == 3) begin
        wait_requests_accepted();
        repeat (24) @(posedge clk);
      end
    end
    wait_requests_done();
    repeat (200) @(posedge clk);
    reg_read(REG_LEARN_REFUSED, refused_after);
    if (refused_after != refused_before)
      fail($sformatf("learns refused in the third round: %0d", refused_after - refused_before));
    inst_read(8'd70, value);
    if (value[25:13] != 512)
      fail($sformatf("512 sources held with count %0d (a key learned twice?)", value[25:13]));
    inst_read(8'd71, value);
    if (value[25:13] != 0)
      fail($sformatf("aged-out instance 71 count %0d", value[25:13]));
    for (int r = 0; r < 512; r += 37)
      expect_key_count(8'd70, source_mac[r], 1, "source of a row");

    // Sources that arrived after the pass had cleared their row sit in way 0,
    // the others further up; both kinds show that the pass met the stream.
    way0_count = 0;
    for (int r = 0; r < 512; r++) begin
      logic [63:0] word;
      mac_read(0, 10'(r), word);
      if (entry_hit_word(word, {8'd70, source_mac[r]}))
        way0_count++;
    end
    $display("aging race: %0d of 512 sources in way 0", way0_count);
    if (way0_count == 0 || way0_count == 512)
      fail("the aging pass did not meet the pair stream");
    reg_write(REG_EVENT_ENABLE, 32'h7E);
  endtask

  // Random saturating traffic on a small key set with aging, raw writes and a flush
  task automatic hazard_traffic();
    logic [47:0] hosts [0:39];
    logic [8:0]  home [0:39];
    logic [7:0]  status;
    logic [31:0] value;
    logic [63:0] data;
    int          data_bytes;
    int          active;

    for (int id = 21; id <= 24; id++)
      port_write(9'(id), make_port_word(4'(id % 2), 8'd73, 1'b1, 1'b1));
    port_write(9'd25, make_port_word(4'd0, 8'd74, 1'b1, 1'b1));
    port_write(9'd26, make_port_word(4'd3, 8'd74, 1'b1, 1'b1));
    limit_write(8'd73, 13'd8191);
    limit_write(8'd74, 13'd10);
    for (int number = 0; number < 40; number++) begin
      hosts[number] = random_mac();
      home[number] = number < 28 ? 9'd21 + 9'(random_below(4)) : 9'd25 + 9'(random_below(2));
    end
    reg_write(REG_EVENT_ENABLE, 32'h0);
    reg_write(REG_AGE_INTERVAL, 32'd1);

    for (int round = 0; round < 6; round++) begin
      for (int number = 0; number < 600; number++) begin
        int          host;
        int          other;
        logic [8:0]  ingress;
        logic [7:0]  inst;
        host = random_below(40);
        other = random_below(40);
        inst = host < 28 ? 8'd73 : 8'd74;
        if (random_below(10) == 0)
          home[host] = host < 28 ? 9'd21 + 9'(random_below(4)) : 9'd25 + 9'(random_below(2));
        ingress = home[host];
        push_request(inst, hosts[host], hosts[other], ingress, 8'(number), CHECK_RULES);
        while (pending.size() > 3)
          @(posedge clk);
      end

      // raw writes and a flush while the traffic runs
      case (round)
        // raw entries of keys outside the host set, so that no key gets a second copy
        1: begin
          logic [55:0] key;
          logic [63:0] other;
          key = {8'd73, hosts[3]};
          other = random64();
          ring_command({OP_MAC_WRITE, 4'd12}, {2'd0, 4'b0, hash_index(key, 0),
                       make_entry({8'd73, other[37:0]}, 9'd22, 1'b1, 1'b0, 2'd1)}, 1, status, data, data_bytes);
        end
        2: begin
          logic [55:0] key;
          key = {8'd73, hosts[5]};
          ring_command({OP_MAC_WRITE, 4'd12}, {2'd0, 4'b0, hash_index(key, 0), 64'h0}, 1, status, data,
                       data_bytes);
        end
        3: begin
          flush_command(9'd22, status);
          if (status != STATUS_OK)
            fail($sformatf("flush of 22 answered %0d", status));
        end
        4: begin
          logic [55:0] key;
          logic [63:0] other;
          key = {8'd74, hosts[30]};
          other = random64();
          ring_command({OP_MAC_WRITE, 4'd12}, {2'd1, 4'b0, hash_index(key, 1),
                       make_entry({8'd74, other[37:0]}, 9'd26, 1'b1, 1'b1, 2'd3)}, 1, status, data, data_bytes);
        end
        default: ;
      endcase
    end
    wait_requests_done();
    reg_write(REG_AGE_INTERVAL, 32'd0);
    wait_sweep_idle(400);
    flush_slots_with(9'd22, active);
    if (active != 0)
      fail("flush of 22 still active");
    check_counts();
    reg_read(REG_LEARN_DROPPED, value);
    $display("hazard traffic: %0d learns dropped", value[15:0]);
    if (value[31:16] != 0 || value == 0)
      fail($sformatf("LEARN_DROPPED %08h after the hazard traffic", value));
    reg_write(REG_LEARN_DROPPED, 32'h0000_0001);
    reg_read(REG_LEARN_DROPPED, value);
    if (value != 0)
      fail($sformatf("LEARN_DROPPED %08h after a write", value));
    reg_write(REG_EVENT_ENABLE, 32'h7E);
  endtask

  // ==========================================================================
  // aging_flush
  // ==========================================================================

  task automatic learn_hosts(input logic [7:0] inst, input logic [8:0] ingress, input int count,
                             output logic [47:0] hosts [0:63]);
    for (int number = 0; number < count; number++) begin
      hosts[number] = random_mac();
      push_request(inst, hosts[number], 48'h0000_0000_0200, ingress, 8'(number), CHECK_NONE);
      wait_requests_accepted();
      repeat (30) @(posedge clk);
    end
    wait_requests_done();
  endtask

  task automatic expect_key_count(input logic [7:0] inst, input logic [47:0] mac, input int expected,
                                  input string what);
    logic [63:0] word;
    int          held;
    held = 0;
    for (int way = 0; way < 4; way++) begin
      mac_read(way, hash_index({inst, mac}, way), word);
      if (entry_hit_word(word, {inst, mac}))
        held++;
    end
    if (held != expected)
      fail($sformatf("%s: key %02h/%012h held %0d times, expected %0d", what, inst, mac, held, expected));
  endtask

  // Polls until no slot holds the id; returns the time it was seen inactive
  task automatic wait_flush_retired(input logic [8:0] id, input int limit_us, output real retired_ns);
    int active;
    rows_left_seen = 513;
    for (int attempt = 0; attempt < limit_us; attempt++) begin
      flush_slots_with(id, active, 1);
      if (active == 0) begin
        retired_ns = $realtime;
        return;
      end
    end
    fail($sformatf("flush of %0d not retired", id));
    retired_ns = $realtime;
  endtask

  task automatic test_aging_flush();
    logic [47:0] hosts [0:63];
    logic [47:0] others [0:63];
    logic [7:0]  status;
    logic [31:0] value;
    logic [63:0] word;
    real         retired_ns;
    real         accepted_ns;
    real         idle_pass_ns;

    port_write(9'd1, make_port_word(4'd1, 8'd60, 1'b1, 1'b1));
    port_write(9'd2, make_port_word(4'd0, 8'd60, 1'b0, 1'b1));
    port_write(9'd3, make_port_word(4'd2, 8'd60, 1'b1, 1'b1));
    port_write(9'd4, make_port_word(4'd0, 8'd61, 1'b1, 1'b1));
    port_write(9'd5, make_port_word(4'd0, 8'd61, 1'b0, 1'b1));
    limit_write(8'd60, 13'd4000);
    limit_write(8'd61, 13'd4000);

    // DR-2, sweep idle: masking from the first lookup, retirement within one pass
    learn_hosts(8'd60, 9'd1, 24, hosts);
    inst_read(8'd60, value);
    if (value[25:13] != 24)
      fail($sformatf("24 hosts learned, count %0d", value[25:13]));
    events.delete();
    flush_command(9'd1, status);
    accepted_ns = command_end_ns;
    if (status != STATUS_OK)
      fail($sformatf("flush answered %0d", status));
    for (int number = 0; number < 24; number++)
      push_request(8'd60, hosts[number], hosts[(number + 5) % 24], 9'd2, 8'(number), CHECK_EXACT,
                   make_result(8'(number), ACTION_FLOOD, 9'd2, 4'd0, 1'b0));
    wait_flush_retired(9'd1, 200, retired_ns);
    $display("idle flush retired %0.1f us after the command", (retired_ns - accepted_ns) / 1000.0);
    idle_pass_ns = retired_ns - accepted_ns;
    expect_event(make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, 9'd1), 20_000);
    for (int number = 0; number < 24; number += 3)
      expect_key_count(8'd60, hosts[number], 0, "after the idle flush");
    inst_read(8'd60, value);
    if (value[25:13] != 0)
      fail($sformatf("count %0d after the flush", value[25:13]));

    // DR-2, flush joining a pass at mid-table; flush-only rows are not aged
    learn_hosts(8'd60, 9'd1, 24, hosts);
    learn_hosts(8'd60, 9'd3, 8, others);
    events.delete();
    reg_write(REG_EVENT_ENABLE, 32'h10);
    reg_write(REG_AGE_INTERVAL, 32'd6);
    do
      reg_read(REG_STATUS, value);
    while (!value[2] && cycle < 2_000_000);
    repeat (450) @(posedge clk);
    flush_command(9'd1, status);
    if (status != STATUS_OK)
      fail($sformatf("flush answered %0d", status));
    for (int number = 0; number < 24; number++)
      push_request(8'd60, random_mac(), hosts[number], 9'd3, 8'(number), CHECK_EXACT,
                   make_result(8'(number), ACTION_FLOOD, 9'd3, 4'd2, 1'b0), 24'hFFFFFE);
    wait_flush_retired(9'd1, 200, retired_ns);
    wait_requests_done();
    // read before the next pass, which starts 6 intervals after this one
    for (int number = 0; number < 8; number++) begin
      logic [55:0] key;
      key = {8'd60, others[number]};
      for (int way = 0; way < 4; way++) begin
        mac_read(way, hash_index(key, way), word);
        if (entry_hit_word(word, key)) begin
          if (word[58:57] != 2'd2)
            fail($sformatf("host on id 3 at age %0d after one pass and a joined flush", word[58:57]));
          break;
        end
        if (way == 3)
          fail("host on id 3 lost");
      end
    end
    reg_write(REG_AGE_INTERVAL, 32'd0);
    wait_sweep_idle(400);
    expect_event(make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, 9'd1), 20_000);
    for (int number = 0; number < 24; number++)
      expect_key_count(8'd60, hosts[number], 0, "after the flush joined at mid-table");
    reg_write(REG_EVENT_ENABLE, 32'h7E);

    aging_interval_check(longint'(idle_pass_ns / clk_period_ns));
    queued_learn_flush();
    flush_full_fifo();
    wait_sweep_idle(400);
    check_counts();
  endtask

  // An idle entry goes after 3 to 4 intervals, a refreshed one stays
  task automatic aging_interval_check(input longint pass_cycles);
    localparam int INTERVAL = 8;
    localparam int INTERVAL_CYCLES = INTERVAL * 1024;
    logic [47:0] idle_host;
    logic [47:0] busy_host;
    logic [63:0] word;
    longint      learned_cycle;
    longint      removed_cycle;
    bit          removed;

    idle_host = random_mac();
    busy_host = random_mac();
    events.delete();
    reg_write(REG_AGE_INTERVAL, INTERVAL);
    push_request(8'd60, idle_host, busy_host, 9'd3, 8'h11, CHECK_NONE);
    push_request(8'd60, busy_host, idle_host, 9'd3, 8'h12, CHECK_NONE);
    wait_requests_accepted();
    learned_cycle = cycle;
    wait_requests_done();

    removed = 0;
    removed_cycle = 0;
    while (!removed && cycle - learned_cycle < 5 * INTERVAL_CYCLES + 3000) begin
      repeat (1000) @(posedge clk);
      push_request(8'd60, busy_host, 48'h0000_0000_0300, 9'd3, 8'h13, CHECK_NONE);
      foreach (events[position])
        if (events[position].value[67:65] == EVENT_AGE) begin
          if (events[position].value[56:9] == idle_host) begin
            removed = 1;
            removed_cycle = events[position].cycle;
            if (events[position].value != make_event(EVENT_AGE, 8'd60, idle_host, 9'd3))
              fail($sformatf("age event %s", event_text(events[position].value)));
          end else if (events[position].value[56:9] == busy_host)
            fail("refreshed host aged out");
        end
      events.delete();
      if (!removed && cycle - learned_cycle > 3 * INTERVAL_CYCLES - 1500
          && cycle - learned_cycle < 3 * INTERVAL_CYCLES - 500) begin
        expect_key_count(8'd60, idle_host, 1, "idle entry before 3 intervals");
      end
    end
    if (!removed)
      fail("idle entry never aged out");
    else if (removed_cycle - learned_cycle < 3 * INTERVAL_CYCLES
             || removed_cycle - learned_cycle > 4 * INTERVAL_CYCLES + pass_cycles + 600)
      fail($sformatf("idle entry aged out %0d cycles after learning (interval %0d)", removed_cycle - learned_cycle,
                     INTERVAL_CYCLES));
    else
      $display("idle entry aged out after %0.2f intervals", real'(removed_cycle - learned_cycle) / INTERVAL_CYCLES);
    wait_requests_done();
    expect_key_count(8'd60, busy_host, 1, "refreshed host");
    expect_key_count(8'd60, idle_host, 0, "idle host");
    reg_write(REG_AGE_INTERVAL, 32'd0);
    wait_sweep_idle(400);
    events.delete();
  endtask

  // DR-6: learns queued on a pseudowire that is flushed before they are written
  task automatic queued_learn_flush();
    logic [47:0] hosts [0:1023];
    logic [7:0]  seq;
    logic [31:0] value;
    reply_t      reply;
    bit          found;
    int          sent;
    int          at_reply;
    real         retired_ns;

    sent = 0;
    at_reply = -1;
    for (int number = 0; number < 1024; number++)
      hosts[number] = random_mac();
    send_command({OP_FLUSH, 4'd4}, {7'b0, 9'd4, 64'h0}, seq);
    found = 0;
    while (sent < 1024) begin
      push_request(8'd61, hosts[sent], hosts[(sent + 7) % 1024], 9'd4, 8'(sent), CHECK_NONE);
      sent++;
      while (pending.size() > 2)
        @(posedge clk);
      if (!found) begin
        for (int position = 0; position < replies.size(); position++)
          if (replies[position].seq == seq) begin
            reply = replies[position];
            replies.delete(position);
            found = 1;
            at_reply = sent;
            break;
          end
      end else if (sent > at_reply + 100)
        break;
    end
    wait_requests_done();
    if (!found) begin
      wait_reply(seq, 2000, found, reply);
      at_reply = sent;
    end
    if (!found || reply.status != STATUS_OK)
      fail($sformatf("flush of 4 under traffic: found %0d status %0d", found, reply.status));
    wait_flush_retired(9'd4, 400, retired_ns);
    inst_read(8'd61, value);
    if (value[25:13] != 0)
      fail($sformatf("%0d entries of the flushed id 4 survived (count)", value[25:13]));
    for (int number = (at_reply > 30 ? at_reply - 30 : 0); number < sent && number < at_reply + 10; number++)
      expect_key_count(8'd61, hosts[number], 0, "learn queued behind a flush");
    $display("queued learns: %0d frames, flush reply after %0d", sent, at_reply);
  endtask

  // DR-7: a flush while the event FIFO is full; completion read from the slot
  task automatic flush_full_fifo();
    logic [7:0]  seq;
    logic [7:0]  status;
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] value;
    logic [47:0] host;
    int          active;
    int          number;
    bit          seen_active;
    bit          done_event;

    port_write(9'd6, make_port_word(4'd0, 8'd62, 1'b1, 1'b1));
    port_write(9'd7, make_port_word(4'd0, 8'd62, 1'b1, 1'b1));
    limit_write(8'd62, 13'd8191);
    for (int count = 0; count < 6; count++) begin
      push_request(8'd62, random_mac(), 48'h0000_0000_0400, 9'd7, 8'(count), CHECK_NONE);
      wait_requests_accepted();
      repeat (30) @(posedge clk);
    end
    reg_write(REG_EVENT_LOST, 32'h0);
    reg_write(REG_EVENT_ENABLE, 32'h7E);
    events.delete();

    // a learn burst keeps the FIFO full through the whole flush
    feeder_kind = 1;
    feeder_running = 1;
    repeat (2000) @(posedge clk);
    flush_command(9'd7, status);
    if (status != STATUS_OK)
      fail($sformatf("flush of 7 answered %0d", status));
    seen_active = 0;
    active = 1;
    for (int attempt = 0; attempt < 400 && active != 0; attempt++) begin
      flush_slots_with(9'd7, active);
      if (active != 0)
        seen_active = 1;
    end
    feeder_running = 0;
    wait_requests_done();
    if (active != 0)
      fail("flush of 7 never retired with the FIFO full");
    if (!seen_active)
      fail("flush of 7 never seen active");
    reg_read(REG_EVENT_LOST, lost_after);
    if (lost_after == 0)
      fail("event FIFO never overflowed during the burst");
    repeat (4000) @(posedge clk);
    done_event = 0;
    foreach (events[position])
      if (events[position].value == make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, 9'd7))
        done_event = 1;
    reg_read(REG_EVENT_LOST, value);
    if (value[31:16] != 0 || value[15:0] < lost_after[15:0])
      fail($sformatf("EVENT_LOST %08h after %08h", value, lost_after));
    reg_write(REG_EVENT_LOST, 32'h8000_0000);
    reg_read(REG_EVENT_LOST, value);
    if (value != 0)
      fail($sformatf("EVENT_LOST %08h after a write", value));
    if (done_event)
      $display("flush with the FIFO full: %0d events lost, flush-done event received", lost_after[15:0]);
    else
      $display("flush with the FIFO full: %0d events lost, flush-done event lost", lost_after[15:0]);
    events.delete();
  endtask

  // Saturating streams of the core_reset, sweep, row_lock and sweep_pass runs
  localparam logic [7:0] SWEEP_INSTANCE = 8'd82;
  localparam logic [8:0] SWEEP_PORT     = 9'd9;
  localparam logic [7:0] LOCK_INSTANCE  = 8'd83;
  localparam logic [8:0] LOCK_FIRST_ID  = 9'h021;
  localparam logic [8:0] LOCK_SECOND_ID = 9'h023;
  localparam logic [7:0] LOAD_INSTANCE  = 8'hA9;
  localparam logic [8:0] LOAD_PORT      = 9'h0F8;

  int          burst_kind = 0;
  int          burst_gap = 1;
  int          burst_serial = 0;
  int          burst_round = 0;
  logic [47:0] burst_targets [0:31];
  logic [47:0] bank_one_macs [0:15];
  logic [47:0] lock_hosts [0:7];
  int          lock_frames [0:7];

  always @(posedge clk) begin
    if (burst_kind != 0 && pending.size() < 3 && cycle % burst_gap == 0) begin
      case (burst_kind)
        1:
          if (burst_serial % 2 == 0)
            push_request(8'd51, {16'hB0B0, 32'(burst_serial)}, 48'h0000_0000_0500, 9'd8, 8'h5B, CHECK_RULES);
          else
            push_request(8'd51, {16'hB1B1, 8'(burst_round), 24'((burst_serial / 2) % 4)}, 48'h0000_0000_0500,
                         (burst_serial / 8) % 2 == 0 ? 9'd8 : 9'd10, 8'h5C, CHECK_RULES);
        2: begin
          logic [47:0] dst;
          dst = burst_serial % 2 == 0 ? burst_targets[(burst_serial / 2) % 32] : random_mac();
          push_request(SWEEP_INSTANCE, random_mac(), dst, SWEEP_PORT, 8'(burst_serial), CHECK_EXACT,
                       make_result(8'(burst_serial), ACTION_FLOOD, SWEEP_PORT, 4'd0, 1'b0), '1, 0);
        end
        3: begin
          int host;
          host = burst_serial % 8;
          push_request(LOCK_INSTANCE, lock_hosts[host], random_mac(),
                       (host < 4 ? LOCK_FIRST_ID : LOCK_SECOND_ID) ^ 9'(lock_frames[host] % 2), 8'(burst_serial),
                       CHECK_RULES);
          lock_frames[host]++;
        end
        4:
          push_request(LOAD_INSTANCE, random_mac(), random_mac(), LOAD_PORT, 8'(burst_serial), CHECK_EXACT,
                       make_result(8'(burst_serial), ACTION_FLOOD, LOAD_PORT, 4'd0, 1'b0), '1, 0);
        5:
          push_request(SWEEP_INSTANCE, bank_one_macs[burst_serial % 16], bank_one_macs[(burst_serial + 7) % 16],
                       SWEEP_PORT, 8'(burst_serial), CHECK_EXACT,
                       make_result(8'(burst_serial), ACTION_FLOOD, SWEEP_PORT, 4'd0, 1'b0), '1, 0);
        default: ;
      endcase
      burst_serial++;
    end
  end

  // Background traffic generator
  always @(posedge clk) begin
    if (feeder_running && pending.size() == 0 && cycle % 16 == 0) begin
      case (feeder_kind)
        1: push_request(8'd62, random_mac(), 48'h0000_0000_0400, 9'd6, 8'h77, CHECK_NONE);
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  request_t stream [$];
  int       stream_position = 0;

  task automatic load_stream();
    stream.delete();
    for (int line = 0; line < 4096; line++)
      script[line] = '0;
    $readmemh("tests/cases/static_stream.hex", script);
    for (int line = 0; line < 4096; line++) begin
      request_t request;
      if (script[line][255:248] != KIND_REQUEST)
        break;
      request.inst = script[line][247:240];
      request.src = script[line][239:192];
      request.dst = script[line][191:144];
      request.ingress = script[line][136:128];
      request.tag = script[line][127:120];
      request.expected = script[line][119:96];
      request.mask = script[line][55:32];
      request.mode = CHECK_EXACT;
      request.accept_cycle = 0;
      stream.push_back(request);
    end
  endtask

  // Stream requests and new sources at full load
  bit  stream_running = 0;
  int  learn_serial = 0;

  always @(posedge clk) begin
    if (stream_running && pending.size() < 3 && stream.size() != 0) begin
      if (stream_position % 5 == 4) begin
        request_t learner;
        learner.inst = 8'd51;
        learner.src = {16'hA0A0, 32'(learn_serial)};
        learner.dst = 48'h0000_0000_0500;
        learner.ingress = 9'd8;
        learner.tag = 8'h5A;
        learner.mode = CHECK_RULES;
        learner.expected = '0;
        learner.mask = '1;
        learner.accept_cycle = 0;
        pending.push_back(learner);
        track_source(learner.inst, learner.src);
        learn_serial++;
      end
      pending.push_back(stream[stream_position % stream.size()]);
      stream_position++;
    end
  end

  task automatic reset_setup();
    run_script("static_setup");
    port_write(9'd8, make_port_word(4'd0, 8'd51, 1'b1, 1'b1));
    limit_write(8'd51, 13'd8191);
  endtask

  task automatic core_reset_pulse(input int length_cycles);
    #(1.37);
    rst_n = 1'b0;
    #(0.5);
    if (req_ready || res_valid)
      fail("req_ready or res_valid still high after core reset assertion");
    repeat (length_cycles) @(posedge clk);
    #(2.11);
    rst_n = 1'b1;
  endtask

  task automatic check_reset_registers();
    logic [31:0] value;
    logic [31:0] expected;
    for (int address = 0; address < 12; address++) begin
      case (address)
        REG_ID:           expected = DEVICE_ID;
        REG_STATUS:       expected = 32'h1;
        REG_EVENT_ENABLE: expected = 32'h7E;
        default:          expected = 32'h0;
      endcase
      reg_read(8'(address), value);
      if (value != expected)
        fail($sformatf("register %02h reads %08h after core reset, expected %08h", address, value, expected));
    end
  endtask

  task automatic test_core_reset();
    logic [7:0]  seq;
    logic [7:0]  status;
    logic [31:0] value;
    logic [63:0] word;
    reply_t      reply;
    bit          found;
    longint      release_cycle;
    longint      ready_cycle;

    load_stream();
    check_event_repeats = 1;
    for (int round = 0; round < 3; round++) begin
      longint events_at_reset;
      reset_setup();
      limit_write(8'd51, 13'd4);
      stream_running = 1;
      repeat (600) @(posedge clk);

      // registers away from their reset values, a flush running
      reg_write(REG_AGE_INTERVAL, 32'h00AB_CDEF);
      flush_command(9'd200, status);
      if (status != STATUS_OK)
        fail($sformatf("flush of 200 answered %0d", status));
      reg_read(REG_LEARN_REFUSED, value);
      if (value == 0)
        fail("no learn refused before the core reset");

      // an odd number of commands, then one cut by the reset
      for (int number = 0; number < 3 + 2 * round; number++)
        reg_write(REG_EVENT_ENABLE, 32'h5A);
      case (round)
        0: send_command({OP_MAC_WRITE, 4'd12}, {2'd3, 4'b0, 10'd901,
                        make_entry(46'h12_3456_789A, 9'd3, 1'b1, 1'b0, 2'd3)}, seq);
        1: send_command({OP_FLUSH, 4'd4}, {7'b0, 9'd3, 64'h0}, seq);
        default: send_command({OP_REG_WRITE, 4'd7}, {REG_AGE_INTERVAL, 32'h0000_0155, 40'h0}, seq);
      endcase
      while (ring_tx.size() != 0)
        @(posedge ring_clk);
      repeat (round) @(posedge ring_clk);
      // a reply that had crossed before the reset may still arrive, once
      awaiting.delete(int'(seq));
      tolerated[int'(seq)] = 1;
      events_at_reset = event_count;
      core_reset_pulse(round == 1 ? 3 : 40);
      stream_running = 0;
      pending.delete();
      have_current = 0;
      release_cycle = cycle;
      tracked_position.delete();
      tracked_instance.delete();

      // a request and a command in the first cycle after the reset
      push_request(8'd50, 48'h0000_0000_0600, 48'h0000_0000_0601, 9'd1, 8'hE0, CHECK_EXACT,
                   make_result(8'hE0, ACTION_ERROR, 9'd1, 4'd0, 1'b0));
      send_command({OP_MAC_READ, 4'd4}, {2'd0, 4'b0, 10'd1, 64'h0}, seq);
      wait_reply(seq, 2000, found, reply);
      if (!found || reply.status != STATUS_BUSY)
        fail($sformatf("MAC_READ during initialisation: found %0d status %0d", found, reply.status));
      wait_requests_accepted();
      ready_cycle = in_flight.size() != 0 ? in_flight[0].accept_cycle : cycle;
      if (ready_cycle - release_cycle < INIT_CYCLES)
        fail($sformatf("request accepted %0d cycles after the core reset", ready_cycle - release_cycle));
      wait_requests_done();
      wait_initialised();

      // only events already handed to the ring side arrive after the reset
      if (event_count - events_at_reset > 2)
        fail($sformatf("%0d events delivered after the core reset", event_count - events_at_reset));
      events.delete();

      // nothing of the cut command survives or runs again
      check_reset_registers();
      mac_read(3, 10'd901, word);
      if (word != 0)
        fail($sformatf("entry %016h after core reset", word));
      expect_no_events(3000);
    end
    reset_setup();
    stream_running = 1;
    repeat (4000) @(posedge clk);
    stream_running = 0;
    wait_requests_done();
    repeat (4000) @(posedge clk);
    check_counts();
    reset_during_learning();
    $display("core reset: %0d results, %0d events", result_count, event_count);
  endtask

  // Core resets in the middle of a learn burst. Moves and a flush keep the
  // write stage busy, so the queue head is often an insert already counted
  // when the reset clears it. The learns after each reset must be counted.
  task automatic reset_during_learning();
    logic [31:0] value;
    logic [7:0]  status;
    for (int round = 0; round < 5; round++) begin
      reset_setup();
      port_write(9'd10, make_port_word(4'd0, 8'd51, 1'b1, 1'b1));
      // move events repeat, so they are left out
      reg_write(REG_EVENT_ENABLE, 32'h7A);
      burst_round = round;
      burst_kind = 1;
      repeat (300) @(posedge clk);
      flush_command(9'h1F0, status);
      if (status != STATUS_OK)
        fail($sformatf("flush of 496 answered %0d", status));
      repeat (600 + 61 * round) @(posedge clk);
      core_reset_pulse(4 + round);
      burst_kind = 0;
      pending.delete();
      have_current = 0;
      tracked_position.delete();
      tracked_instance.delete();
      wait_initialised();
      events.delete();

      reset_setup();
      for (int number = 0; number < 6; number++) begin
        push_request(8'd51, {16'hC1C1, 8'(round), 24'(number)}, 48'h0000_0000_0500, 9'd8, 8'(number),
                     CHECK_EXACT, make_result(8'(number), ACTION_FLOOD, 9'd8, 4'd0, 1'b0));
        wait_requests_accepted();
        repeat (40) @(posedge clk);
      end
      wait_requests_done();
      repeat (200) @(posedge clk);
      inst_read(8'd51, value);
      if (value[25:13] != 6)
        fail($sformatf("6 hosts learned after a core reset in a learn burst, count %0d", value[25:13]));
      check_counts();
      events.delete();
    end
  endtask

  task automatic test_ring_reset();
    logic [7:0]  seq;
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] lost;
    reply_t      reply;
    bit          found;
    int          active;
    longint      results_before;

    load_stream();
    check_event_repeats = 1;
    reset_setup();
    stream_running = 1;
    repeat (400) @(posedge clk);
    for (int round = 0; round < 4; round++) begin
      for (int number = 0; number < 3; number++)
        reg_read(REG_ID, value);

      // the last command before the reset is a flush, cut at a different point each round
      send_command({OP_FLUSH, 4'd4}, {7'b0, 9'd300 + 9'(round), 64'h0}, seq);
      awaiting.delete(int'(seq));
      tolerated[int'(seq)] = 1;
      while (ring_tx.size() != 0)
        @(posedge ring_clk);
      repeat (round * 3) @(posedge ring_clk);
      #(11.7);
      results_before = result_count;
      ring_rst_n = 1'b0;
      tolerated.delete();
      repeat (3 + round) @(posedge ring_clk);
      #(5.3);
      ring_rst_n = 1'b1;

      // a packet in the first cycle after release is ignored
      ring_quiet = 1;
      send_command({OP_REG_WRITE, 4'd7}, {REG_AGE_INTERVAL, 32'h0000_0066, 40'h0}, seq, 0);
      while (ring_tx.size() != 0)
        @(posedge ring_clk);
      repeat (IDLE_RUN - 1) @(posedge ring_clk);
      ring_quiet = 0;
      send_idle(2);
      if (result_count == results_before)
        fail("no results during the ring reset");

      reg_read(REG_AGE_INTERVAL, value);
      if (value != 0)
        fail($sformatf("packet during the idle run was carried out: AGE_INTERVAL %08h", value));
      flush_slots_with(9'd300 + 9'(round), active);
      if (active > 1)
        fail($sformatf("flush cut by the ring reset runs in %0d slots", active));
      tolerated.delete();
      repeat (1500) @(posedge clk);
    end
    stream_running = 0;
    wait_requests_done();
    wait_sweep_idle(800);
    reg_read(REG_EVENT_LOST, lost);
    repeat (6000) @(posedge clk);
    check_counts();
    $display("ring reset: %0d results, %0d events, %0d lost", result_count, event_count, lost[15:0]);
  endtask

  // ==========================================================================
  // workload
  // ==========================================================================

  localparam int HOSTS = 3200;
  localparam int LOCALS = 64;

  logic [47:0] workload_hosts [0:HOSTS-1];
  logic [47:0] workload_locals [0:LOCALS-1];
  int          workload_phase = 0;
  int          workload_next = 0;

  always @(posedge clk) begin
    if (workload_phase != 0 && pending.size() < 4) begin
      int          pick;
      logic [47:0] dst;
      pick = random_below(4);
      if (workload_phase == 1 && pick == 3)
        pick = 1;
      dst = pick == 0 ? workload_locals[random_below(LOCALS)]
                      : workload_hosts[random_below(workload_next > 0 ? workload_next : 1)];
      if (pick == 1) begin
        int local_host;
        local_host = random_below(LOCALS);
        push_request(8'd90, workload_locals[local_host], dst, 9'd1 + 9'(local_host % 8), 8'h01, CHECK_RULES);
      end else if (workload_phase == 1) begin
        push_request(8'd90, workload_hosts[workload_next % HOSTS], dst, 9'd100, 8'h02, CHECK_RULES);
        workload_next++;
      end else begin
        push_request(8'd90, workload_hosts[random_below(HOSTS)], dst, 9'd101, 8'h03, CHECK_RULES);
      end
    end
  end

  task automatic test_workload();
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] count_a;
    real         start_ns;
    real         end_ns;
    real         pass_us;
    real         mpps;
    longint      accepted_start;
    int          slot;
    int          active;

    for (int id = 1; id <= 8; id++)
      port_write(9'(id), make_port_word(4'd0, 8'd90, 1'b1, 1'b1));
    port_write(9'd100, make_port_word(4'd1, 8'd90, 1'b1, 1'b1));
    port_write(9'd101, make_port_word(4'd1, 8'd90, 1'b1, 1'b1));
    limit_write(8'd90, 13'd8191);
    reg_write(REG_EVENT_ENABLE, 32'h10);
    for (int number = 0; number < HOSTS; number++)
      workload_hosts[number] = random_mac();
    for (int number = 0; number < LOCALS; number++)
      workload_locals[number] = random_mac();
    track_whole_table();

    // fill the table from pseudowire 100 at full load, with aging on
    reg_write(REG_AGE_INTERVAL, 32'd24);
    accepted_start = accepted_count;
    workload_phase = 1;
    while (workload_next < HOSTS)
      @(posedge clk);
    workload_phase = 2;
    repeat (2000) @(posedge clk);
    inst_read(8'd90, count_a);
    reg_read(REG_LEARN_REFUSED, value);
    $display("workload: %0d entries before the flush, %0d learns refused", count_a[25:13], value[15:0]);
    if (count_a[25:13] < 2048)
      fail($sformatf("only %0d entries before the flush", count_a[25:13]));

    // flush pseudowire 100 while its hosts relearn on 101
    flush_command(9'd100, status);
    start_ns = command_end_ns;
    if (status != STATUS_OK)
      fail($sformatf("flush of 100 answered %0d", status));
    slot = -1;
    for (int index = 0; index < 4; index++) begin
      reg_read(REG_FLUSH_SLOT0 + 8'(index), value);
      if (value[31] && value[8:0] == 9'd100)
        slot = index;
    end
    if (slot < 0)
      fail("flush of 100 not in any slot");
    end_ns = start_ns;
    for (int attempt = 0; attempt < 2000 && slot >= 0; attempt++) begin
      reg_read(REG_FLUSH_SLOT0 + 8'(slot), value);
      end_ns = $realtime;
      if (!value[31] || value[8:0] != 9'd100)
        break;
    end
    pass_us = (end_ns - start_ns) / 1000.0;
    repeat (3000) @(posedge clk);
    workload_phase = 0;
    wait_requests_done();
    mpps = real'(accepted_count - accepted_start) * 1000.0 / (last_accept_ns - first_accept_ns);

    reg_write(REG_AGE_INTERVAL, 32'd0);
    wait_sweep_idle(2000);
    foreach (events[position])
      if (events[position].value[67:65] != EVENT_FLUSH_DONE)
        fail($sformatf("event of a disabled type: %s", event_text(events[position].value)));
    inst_read(8'd90, value);
    $display("workload: %0d requests, %0d entries after relearning", accepted_count - accepted_start,
             value[25:13]);
    check_counts();
    $display("workload: flush of 100 retired %0.2f us after the command", pass_us);
    $display("FIGURE mpps %0.2f", mpps);
    $display("FIGURE latency_cycles %0d", longest_latency);
  endtask

  // ==========================================================================
  // sweep
  // ==========================================================================

  localparam logic [8:0] SWEEP_FLUSHED = 9'h0F3;
  localparam logic [8:0] SWEEP_SECOND  = 9'h0A6;
  localparam logic [8:0] SWEEP_THIRD   = 9'h05C;
  localparam logic [8:0] AGED_ROW      = 9'd49;
  localparam logic [8:0] PARITY_ROW    = 9'd199;

  function automatic logic [45:0] new_tag(logic [7:0] inst);
    logic [63:0] value;
    value = random64();
    return {inst, value[37:0]};
  endfunction

  // Writes an entry at a position and returns the key it stands for
  task automatic place_entry(input int way, input logic [9:0] index, input logic [45:0] tag, input logic [8:0] id,
                             input logic valid, input logic static_entry, input logic [1:0] age, input bit bad,
                             output logic [55:0] key);
    logic [63:0] word;
    word = make_entry(tag, id, valid, static_entry, age);
    word[63] = word[63] ^ bad;
    mac_write(way, index, word);
    key = inverse_key(way, index, tag);
  endtask

  task automatic expect_entry(input int way, input logic [9:0] index, input logic [63:0] expected,
                              input string what);
    logic [63:0] word;
    mac_read(way, index, word);
    if (word != expected)
      fail($sformatf("%s: way %0d index %0d holds %016h, expected %016h", what, way, index, word, expected));
  endtask

  task automatic expect_events_exactly(input logic [67:0] expected [$], input int drain_cycles);
    foreach (expected[number])
      expect_event(expected[number], 60_000);
    expect_no_events(drain_cycles);
  endtask

  // Returns the cycle of the first STATUS read that shows an aging pass, and
  // the send cycle of the last read before it that did not
  task automatic wait_aging_start(output longint low_sent, output longint high_seen);
    logic [31:0] value;
    longint      sent;
    low_sent = cycle;
    high_seen = -1;
    for (int attempt = 0; attempt < 400; attempt++) begin
      sent = cycle;
      reg_read(REG_STATUS, value);
      if (value[2]) begin
        high_seen = cycle;
        return;
      end
      low_sent = sent;
    end
    fail("aging pass never started");
  endtask

  task automatic test_sweep();
    logic [55:0] zero_keys [0:7];
    logic [55:0] second_keys [0:7];
    logic [55:0] third_keys [0:1];
    logic [55:0] key;
    logic [67:0] expected [$];
    logic [31:0] value;
    logic [7:0]  status;
    longint      sent;
    longint      replied;
    longint      low_sent;
    longint      high_seen;
    real         retired_ns;

    port_write(SWEEP_PORT, make_port_word(4'd0, SWEEP_INSTANCE, 1'b0, 1'b1));
    limit_write(SWEEP_INSTANCE, 13'd8191);

    // hosts on id 0, which an unused flush slot also holds, one in every way and bank
    for (int number = 0; number < 8; number++)
      place_entry(number / 2, 10'(300 + 7 * number + 512 * (number % 2)), new_tag(SWEEP_INSTANCE), 9'd0, 1'b1,
                  1'b0, 2'd3, 0, zero_keys[number]);

    // the first aging pass starts AGE_INTERVAL x 1024 cycles after the write
    sent = cycle;
    reg_write(REG_AGE_INTERVAL, 32'd4);
    replied = cycle;
    wait_aging_start(low_sent, high_seen);
    reg_write(REG_AGE_INTERVAL, 32'd0);
    $display("sweep: first pass seen %0d to %0d cycles after AGE_INTERVAL was sent", low_sent - sent,
             high_seen - sent);
    if (high_seen >= 0 && (high_seen < sent + 4 * 1024 || low_sent > replied + 4 * 1024 + 16))
      fail($sformatf("aging pass started between %0d and %0d cycles after AGE_INTERVAL = 4 (written within %0d cycles)",
                     low_sent - sent, high_seen - sent, replied - sent));
    wait_sweep_idle(400);
    for (int number = 0; number < 8; number++)
      expect_key_count(SWEEP_INSTANCE, zero_keys[number][47:0], 1, "host on id 0 after an aging pass");
    check_counts();
    events.delete();

    // a row of aged entries, a row of parity-bad entries and flushed entries at age 0
    for (int position = 0; position < 8; position++) begin
      place_entry(position / 2, {1'(position % 2), AGED_ROW}, new_tag(SWEEP_INSTANCE), 9'h101 + 9'(position), 1'b1,
                  1'b0, 2'd0, 0, key);
      expected.push_back(make_event(EVENT_AGE, SWEEP_INSTANCE, key[47:0], 9'h101 + 9'(position)));
    end
    for (int position = 0; position < 8; position++) begin
      logic [45:0] tag;
      tag = new_tag(position < 6 ? SWEEP_INSTANCE : 8'h9A);
      place_entry(position / 2, {1'(position % 2), PARITY_ROW}, tag, 9'h111 + 9'(position), 1'(position != 3),
                  1'(position == 5), 2'(position % 4), 1, key);
      for (int copy = 0; copy < 4; copy++)
        burst_targets[position + 8 * copy] = key[47:0];
      expected.push_back(make_event(EVENT_ENTRY_PARITY, tag[45:38], key[47:0], 9'h111 + 9'(position)));
    end
    for (int number = 0; number < 8; number++) begin
      logic [9:0] row;
      row = 10'(16 + 64 * number);
      place_entry(number % 4, row + 10'(512 * ((number / 4) % 2)), new_tag(SWEEP_INSTANCE), SWEEP_FLUSHED, 1'b1,
                  1'b0, 2'd0, 0, key);
      place_entry((number + 1) % 4, row + 10'(512 * (number % 2)), new_tag(SWEEP_INSTANCE), 9'h0E0 + 9'(number),
                  1'b1, 1'b0, 2'd0, 0, key);
      expected.push_back(make_event(EVENT_AGE, SWEEP_INSTANCE, key[47:0], 9'h0E0 + 9'(number)));
    end
    for (int number = 0; number < 3; number++)
      place_entry(number, 10'(420 + number), new_tag(SWEEP_INSTANCE), SWEEP_SECOND, 1'b1, 1'b0, 2'd3, 0,
                  second_keys[number]);
    for (int number = 0; number < 8; number++)
      place_entry(number / 2, 10'(300 + 7 * number + 512 * (number % 2)), zero_keys[number][55:10], 9'd0, 1'b1,
                  1'b0, 2'd3, 0, key);
    check_counts();
    reg_write(REG_PARITY_ERRORS, 32'h0);
    reg_write(REG_EVENT_LOST, 32'h0);

    // lookups at full load while a flush, a second flush and an aging pass meet
    burst_kind = 2;
    repeat (400) @(posedge clk);
    reg_write(REG_AGE_INTERVAL, 32'd2);
    flush_command(SWEEP_FLUSHED, status);
    if (status != STATUS_OK)
      fail($sformatf("flush of %0d answered %0d", SWEEP_FLUSHED, status));
    flush_command(SWEEP_SECOND, status);
    if (status != STATUS_OK)
      fail($sformatf("flush of %0d answered %0d", SWEEP_SECOND, status));
    wait_aging_start(low_sent, high_seen);
    reg_write(REG_AGE_INTERVAL, 32'd0);
    wait_flush_retired(SWEEP_FLUSHED, 400, retired_ns);
    wait_flush_retired(SWEEP_SECOND, 400, retired_ns);
    wait_sweep_idle(400);
    burst_kind = 0;
    wait_requests_done();
    expected.push_back(make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, SWEEP_FLUSHED));
    expected.push_back(make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, SWEEP_SECOND));
    expect_events_exactly(expected, 4000);
    expected.delete();
    reg_read(REG_EVENT_LOST, value);
    if (value != 0)
      fail($sformatf("EVENT_LOST %08h after the sweep under load", value));
    reg_read(REG_PARITY_ERRORS, value);
    if (value != 8)
      fail($sformatf("PARITY_ERRORS %08h after 8 parity-bad entries were cleared", value));
    for (int position = 0; position < 8; position++) begin
      expect_entry(position / 2, {1'(position % 2), AGED_ROW}, 64'h0, "aged entry");
      expect_entry(position / 2, {1'(position % 2), PARITY_ROW}, 64'h0, "parity-bad entry");
    end
    for (int number = 0; number < 3; number++)
      expect_key_count(SWEEP_INSTANCE, second_keys[number][47:0], 0, "host on a flushed id");
    for (int number = 0; number < 8; number++)
      expect_key_count(SWEEP_INSTANCE, zero_keys[number][47:0], 1, "host on id 0 after flushes and aging");
    check_counts();

    // hosts on the id of a retired flush, in every way and bank, outlive a
    // later flush and an aging pass
    for (int number = 0; number < 8; number++)
      place_entry(number / 2, 10'(430 + number + 512 * (number % 2)), new_tag(SWEEP_INSTANCE), SWEEP_SECOND, 1'b1,
                  1'b0, 2'd3, 0, second_keys[number]);
    for (int number = 0; number < 2; number++)
      place_entry(number + 2, 10'(440 + number), new_tag(SWEEP_INSTANCE), SWEEP_THIRD, 1'b1, 1'b0, 2'd3, 0,
                  third_keys[number]);
    for (int number = 0; number < 8; number++)
      place_entry(number / 2, 10'(300 + 7 * number + 512 * (number % 2)), zero_keys[number][55:10], 9'd0, 1'b1,
                  1'b0, 2'd3, 0, key);
    flush_command(SWEEP_THIRD, status);
    if (status != STATUS_OK)
      fail($sformatf("flush of %0d answered %0d", SWEEP_THIRD, status));
    wait_flush_retired(SWEEP_THIRD, 400, retired_ns);
    reg_write(REG_AGE_INTERVAL, 32'd1);
    wait_aging_start(low_sent, high_seen);
    reg_write(REG_AGE_INTERVAL, 32'd0);
    wait_sweep_idle(400);
    expected.push_back(make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, SWEEP_THIRD));
    expect_events_exactly(expected, 3000);
    for (int number = 0; number < 8; number++)
      expect_key_count(SWEEP_INSTANCE, second_keys[number][47:0], 1, "host on the id of a retired flush");
    for (int number = 0; number < 2; number++)
      expect_key_count(SWEEP_INSTANCE, third_keys[number][47:0], 0, "host on a flushed id");
    for (int number = 0; number < 8; number++)
      expect_key_count(SWEEP_INSTANCE, zero_keys[number][47:0], 1, "host on id 0 after a later flush");
    check_counts();
    flush_masking();
    sweep_order();
    retire_order();
    row_event_fields();
  endtask

  // Four flushes at once, each masking hosts in every way and bank. The
  // second round uses the complement of each id.
  task automatic flush_masking();
    logic [8:0]  ids [0:3];
    logic [55:0] key;
    logic [67:0] expected [$];
    logic [7:0]  status;
    real         retired_ns;

    for (int round = 0; round < 2; round++) begin
      for (int slot = 0; slot < 4; slot++) begin
        ids[slot] = 9'h055 | 9'(slot << 7);
        if (round == 1)
          ids[slot] = ~ids[slot];
      end
      for (int host = 0; host < 32; host++) begin
        place_entry((host / 2) % 4, 10'(460 + host + 512 * (host % 2)), new_tag(SWEEP_INSTANCE), ids[host / 8],
                    1'b1, 1'b0, 2'd3, 0, key);
        burst_targets[host] = key[47:0];
      end

      // lookups of the hosts start only once every flush has been answered
      begin
        logic [47:0] hosts [0:31];
        hosts = burst_targets;
        for (int host = 0; host < 32; host++)
          burst_targets[host] = random_mac();
        burst_kind = 2;
        repeat (200) @(posedge clk);
        for (int slot = 0; slot < 4; slot++) begin
          flush_command(ids[slot], status);
          if (status != STATUS_OK)
            fail($sformatf("flush of %0d answered %0d", ids[slot], status));
          expected.push_back(make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, ids[slot]));
        end
        burst_targets = hosts;
      end
      for (int slot = 0; slot < 4; slot++)
        wait_flush_retired(ids[slot], 400, retired_ns);
      burst_kind = 0;
      wait_requests_done();
      expect_events_exactly(expected, 2000);
      expected.delete();
      for (int host = 0; host < 32; host += 5)
        expect_key_count(SWEEP_INSTANCE, burst_targets[host], 0, "host on a flushed id");
    end
    check_counts();
  endtask

  // ==========================================================================
  // Sweep against a learn at the start of a pass
  // ==========================================================================

  localparam logic [7:0]  ORDER_INSTANCE = 8'd86;
  localparam logic [8:0]  ORDER_PORT     = 9'h0B2;
  localparam logic [8:0]  ORDER_MARK_ID  = 9'h0B3;
  localparam logic [31:0] AGING_HELD     = 32'h00FF_FFFF;
  localparam int          ORDER_EARLY    = -64;
  localparam int          ORDER_LATE     = 64;

  longint order_origin = -1;

  always @(posedge clk)
    if (rst_n && req_ready && order_origin < 0)
      order_origin = cycle;

  always @(negedge rst_n)
    order_origin = -1;

  // Aging steps count from the end of initialisation and AGE_INTERVAL never
  // returns to 0, so every pass starts on a step boundary. Passes are started
  // only on every fifth step, where the slot wheel (20 cycles) has the same phase.
  task automatic order_pass(output longint start);
    longint step;
    step = (cycle - order_origin) / 1024 + 2;
    while (step % 5 != 0)
      step++;
    start = order_origin + step * 1024;
    while (cycle < start - 1024 + 64)
      @(posedge clk);
    reg_write(REG_AGE_INTERVAL, 32'd4);
    if (cycle > start - 16)
      fail($sformatf("AGE_INTERVAL written %0d cycles before the step boundary", start - cycle));
  endtask

  task automatic order_hold(input longint start);
    while (cycle < start + 200)
      @(posedge clk);
    reg_write(REG_AGE_INTERVAL, AGING_HELD);
  endtask

  // Returns the way-0 row of the first age event after a pass starts
  task automatic order_first_age_row(output int row);
    longint start;
    events.delete();
    order_pass(start);
    order_hold(start);
    row = -1;
    for (int waited = 0; waited < 40_000 && events.size() == 0; waited++)
      @(posedge clk);
    if (events.size() == 0)
      fail("no age event from a pass over marked rows");
    else if (events[0].value[67:65] != EVENT_AGE || events[0].value[64:57] != ORDER_INSTANCE)
      fail($sformatf("unexpected first event of a marker pass: %s", event_text(events[0].value)));
    else
      row = int'(hash_index(events[0].value[64:9], 0) & 10'h1FF);
    wait_sweep_idle(400);
    events.delete();
  endtask

  // One aged-out marker in way 0, bank 0 of each listed row
  task automatic order_markers(input int first, input int spacing, input int count);
    logic [55:0] key;
    for (int number = 0; number < count; number++)
      place_entry(0, {1'b0, 9'((first + spacing * number) % 512)}, new_tag(ORDER_INSTANCE), ORDER_MARK_ID, 1'b1,
                  1'b0, 2'd0, 0, key);
  endtask

  // A new source inserted in the pass's first row at an offset from the pass
  // start. Returns the age the pass leaves on it: 2 if it was written before
  // the row was read, 3 if it waited for the write-back.
  task automatic order_trial(input int first_row, input int offset, input bit after_config, output int age);
    logic [63:0] word;
    logic [31:0] value;
    logic [55:0] key;
    logic [9:0]  index;
    request_t    frame;
    longint      start;

    index = {1'b1, 9'(first_row)};
    wait_sweep_idle(400);
    if (after_config)
      mac_read(3, 10'h3FF, word);
    order_pass(start);
    while (cycle < start - 160)
      @(posedge clk);
    burst_kind = 2;
    while (cycle < start + offset)
      @(posedge clk);
    key = {ORDER_INSTANCE, mac_at_way0(ORDER_INSTANCE, index)};
    frame.inst = ORDER_INSTANCE;
    frame.src = key[47:0];
    frame.dst = 48'h0000_0000_0B20;
    frame.ingress = ORDER_PORT;
    frame.tag = 8'hB2;
    frame.mode = CHECK_NONE;
    frame.expected = '0;
    frame.mask = '1;
    frame.accept_cycle = 0;
    pending.push_front(frame);
    while (cycle < start + 320)
      @(posedge clk);
    burst_kind = 0;
    order_hold(start);
    wait_requests_done();

    mac_read(0, index, word);
    age = int'(word[58:57]);
    if (!entry_hit_word(word, key) || word[54:46] != ORDER_PORT || word[56])
      fail($sformatf("source learned at offset %0d: entry %016h", offset, word));
    mac_write(0, index, 64'h0);
    reg_read(REG_STATUS, value);
    if (!value[2])
      fail("pass ended before the learned entry was cleared");
    $display("sweep order: offset %0d after %s, age %0d", offset, string'(after_config ? "a MAC read" : "the sweep"),
             age);
  endtask

  task automatic sweep_order();
    logic [31:0] value;
    int          row;
    int          first_row;
    int          early;
    int          late;
    int          age;

    core_reset_pulse(6);
    reg_write(REG_AGE_INTERVAL, AGING_HELD);
    if (order_origin >= 0)
      fail("AGE_INTERVAL written after initialisation");
    wait_initialised();
    port_write(SWEEP_PORT, make_port_word(4'd0, SWEEP_INSTANCE, 1'b0, 1'b1));
    port_write(ORDER_PORT, make_port_word(4'd0, ORDER_INSTANCE, 1'b1, 1'b1));
    limit_write(ORDER_INSTANCE, 13'd8191);
    reg_write(REG_EVENT_ENABLE, 32'h08);

    // first row of a pass, found from the age events of markers
    order_markers(15, 16, 32);
    order_first_age_row(row);
    order_markers(row + 497, 1, 16);
    order_first_age_row(first_row);
    $display("sweep order: passes start at row %0d", first_row);
    if (first_row < 0)
      return;

    // A learn that meets the read after the sweep's own write-back goes
    // first, so the last such offset lies just before the first late one.
    order_trial(first_row, ORDER_EARLY, 0, age);
    if (age != 2)
      fail($sformatf("source learned %0d cycles before the pass start aged %0d", -ORDER_EARLY, age));
    order_trial(first_row, ORDER_LATE, 0, age);
    if (age != 3)
      fail($sformatf("source learned %0d cycles after the pass start aged %0d", ORDER_LATE, age));
    early = ORDER_EARLY;
    late = ORDER_LATE;
    while (late - early > 2) begin
      int middle;
      middle = early + ((late - early) / 4) * 2;
      order_trial(first_row, middle, 0, age);
      if (age == 3)
        late = middle;
      else
        early = middle;
    end

    // after a configuration access the sweep goes first at the same offset
    order_trial(first_row, early, 1, age);
    if (age != 3)
      fail($sformatf("learn at offset %0d written ahead of the sweep's first read after a MAC read", early));
    reg_write(REG_EVENT_ENABLE, 32'h7E);
  endtask

  // ==========================================================================
  // Flush retirement in slot 1 and event fields of delayed rows
  // ==========================================================================

  localparam logic [7:0] RETIRE_INSTANCE = 8'd87;
  localparam logic [7:0] MARK_INSTANCE   = 8'd88;
  localparam logic [7:0] FIELD_INSTANCE  = 8'd89;
  localparam logic [8:0] RETIRE_FIRST    = 9'h0C1;
  localparam logic [8:0] RETIRE_SECOND   = 9'h0C2;
  localparam logic [8:0] MARK_ID         = 9'h140;
  localparam logic [8:0] FIELD_ID        = 9'h150;
  localparam int         FIELD_ROWS      = 5;

  function automatic bit reads_bank_one(logic [55:0] key);
    logic [9:0] index;
    for (int way = 0; way < 4; way++) begin
      index = hash_index(key, way);
      if (!index[9])
        return 0;
    end
    return 1;
  endfunction

  function automatic int event_position(logic [67:0] value);
    foreach (events[position])
      if (events[position].value == value)
        return position;
    return -1;
  endfunction

  // A parity-bad entry, whose event is disabled, lengthens the offer of its row
  task automatic place_filler(input int way, input logic [9:0] index, input logic [7:0] inst);
    logic [55:0] key;
    place_entry(way, index, new_tag(inst), MARK_ID, 1'b1, 1'b0, 2'd0, 1, key);
  endtask

  // The second flush of a pass takes slot 1. Its last row is the last row
  // that ages out a host of its id before it is accepted, because rows read
  // after that remove such hosts without an event. That row then gets a burst
  // of events, so its flush-done event must wait for them and must still come
  // ahead of the events of the next two rows.
  task automatic retire_order();
    int          host_row [logic [55:0]];
    int          rows [$];
    logic [55:0] key;
    logic [67:0] marks [0:2];
    logic [67:0] expected [0:4];
    logic [67:0] event_value;
    logic [31:0] value;
    logic [7:0]  status;
    longint      step;
    longint      start;
    int          last_row;
    int          previous;
    real         retired_ns;

    wait_sweep_idle(400);
    reg_write(REG_EVENT_ENABLE, 32'h18);
    reg_write(REG_EVENT_LOST, 32'h0);
    reg_write(REG_PARITY_ERRORS, 32'h0);

    // one aged-out host of the second flush's id per row
    for (int row = 0; row < 512; row++) begin
      place_entry(0, {1'b0, 9'(row)}, new_tag(RETIRE_INSTANCE), RETIRE_SECOND, 1'b1, 1'b0, 2'd0, 0, key);
      host_row[key] = row;
    end
    events.delete();

    // Aging joins the first flush's pass at a step boundary and then runs
    // pass after pass. The second flush follows it closely, so that only a
    // few hosts age out ahead of it.
    step = (cycle - order_origin) / 1024 + 2;
    start = order_origin + step * 1024;
    burst_kind = 2;
    while (cycle < start - 1024 + 64)
      @(posedge clk);
    flush_command(RETIRE_FIRST, status);
    if (status != STATUS_OK)
      fail($sformatf("flush of %0d answered %0d", RETIRE_FIRST, status));
    reg_write(REG_AGE_INTERVAL, 32'd1);
    if (cycle > start - 64)
      fail($sformatf("AGE_INTERVAL written %0d cycles before the step boundary", start - cycle));
    while (cycle < start)
      @(posedge clk);
    flush_command(RETIRE_SECOND, status);
    if (status != STATUS_OK)
      fail($sformatf("flush of %0d answered %0d", RETIRE_SECOND, status));
    reg_read(REG_FLUSH_SLOT0 + 8'd1, value);
    if (value != {1'b1, 5'd0, value[25:16], 7'd0, RETIRE_SECOND})
      fail($sformatf("FLUSH_SLOT1 reads %08h after the second flush", value));

    // last row of the second flush
    repeat (1200) @(posedge clk);
    reg_read(REG_EVENT_LOST, value);
    if (value != 0)
      fail($sformatf("EVENT_LOST %08h while hosts aged out", value));
    reg_read(REG_FLUSH_SLOT0 + 8'd1, value);
    if (!value[31] || value[25:16] > 500)
      fail($sformatf("FLUSH_SLOT1 reads %08h before the markers are placed", value));
    foreach (events[position]) begin
      event_value = events[position].value;
      if (event_value[67:65] == EVENT_AGE && event_value[8:0] == RETIRE_SECOND && host_row.exists(event_value[64:9]))
        rows.push_back(host_row[event_value[64:9]]);
      else
        fail($sformatf("event %s before the first flush retired", event_text(event_value)));
    end
    events.delete();
    $display("retire order: %0d hosts aged out ahead of the second flush, rows %0d to %0d", rows.size(),
             rows.size() != 0 ? rows[0] : -1, rows.size() != 0 ? rows[$] : -1);
    if (rows.size() == 0 || rows.size() > 10) begin
      fail($sformatf("%0d hosts aged out ahead of the second flush, expected 1 to 10", rows.size()));
      burst_kind = 0;
      return;
    end
    previous = rows[0];
    foreach (rows[number])
      if (number != 0) begin
        if (rows[number] != (previous + 1) % 512)
          fail($sformatf("host of row %0d aged out after row %0d", rows[number], previous));
        previous = rows[number];
      end
    last_row = rows[$];

    // event burst in the last row, markers in the next two
    for (int position = 0; position < 8; position++)
      if (position != 5)
        place_filler(position / 2, {1'(position % 2), 9'(last_row)}, MARK_INSTANCE);
    for (int number = 0; number < 3; number++) begin
      place_entry(2, {1'b1, 9'((last_row + number) % 512)}, new_tag(MARK_INSTANCE), MARK_ID + 9'(number), 1'b1,
                  1'b0, 2'd0, 0, key);
      marks[number] = make_event(EVENT_AGE, MARK_INSTANCE, key[47:0], MARK_ID + 9'(number));
    end
    reg_read(REG_FLUSH_SLOT0 + 8'd1, value);
    if (!value[31] || value[25:16] < 16)
      fail($sformatf("FLUSH_SLOT1 reads %08h once the markers are placed", value));

    // The last rows are swept at idle, where the next read follows soonest.
    burst_kind = 0;
    wait_requests_done();
    wait_flush_retired(RETIRE_SECOND, 400, retired_ns);
    repeat (2000) @(posedge clk);
    expected[0] = make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, RETIRE_FIRST);
    expected[1] = marks[0];
    expected[2] = make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, RETIRE_SECOND);
    expected[3] = marks[1];
    expected[4] = marks[2];
    previous = -1;
    foreach (expected[number]) begin
      int position;
      position = event_position(expected[number]);
      if (position < 0)
        fail($sformatf("event not received: %s", event_text(expected[number])));
      else if (position < previous)
        fail($sformatf("event %s delivered ahead of %s", event_text(expected[number]),
                       event_text(events[previous].value)));
      else
        previous = position;
    end
    foreach (events[position]) begin
      bit known;
      known = 0;
      foreach (expected[number])
        known |= events[position].value == expected[number];
      if (!known)
        fail($sformatf("unexpected event: %s", event_text(events[position].value)));
    end
    events.delete();

    // slots free again
    reg_write(REG_AGE_INTERVAL, 32'd0);
    for (int slot = 0; slot < 4; slot++) begin
      reg_read(REG_FLUSH_SLOT0 + 8'(slot), value);
      if (value != 0)
        fail($sformatf("FLUSH_SLOT%0d reads %08h after both flushes retired", slot, value));
    end
    flush_command(RETIRE_FIRST, status);
    if (status != STATUS_OK)
      fail($sformatf("flush of %0d answered %0d", RETIRE_FIRST, status));
    flush_command(RETIRE_SECOND, status);
    if (status != STATUS_OK)
      fail($sformatf("flush of %0d answered %0d", RETIRE_SECOND, status));
    for (int slot = 0; slot < 2; slot++) begin
      reg_read(REG_FLUSH_SLOT0 + 8'(slot), value);
      if (!value[31] || value[8:0] != (slot == 0 ? RETIRE_FIRST : RETIRE_SECOND))
        fail($sformatf("FLUSH_SLOT%0d reads %08h after two flushes into free slots", slot, value));
    end
    wait_flush_retired(RETIRE_SECOND, 400, retired_ns);
    wait_sweep_idle(400);
    expect_events_exactly('{make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, RETIRE_FIRST),
                            make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, RETIRE_SECOND)}, 2000);
    reg_read(REG_EVENT_LOST, value);
    if (value != 0)
      fail($sformatf("EVENT_LOST %08h after the flushes", value));
    reg_read(REG_PARITY_ERRORS, value);
    if (value != 7)
      fail($sformatf("PARITY_ERRORS %08h after 7 parity-bad entries were cleared", value));
    inst_read(RETIRE_INSTANCE, value);
    if (value[25:13] != 0)
      fail($sformatf("instance %0d count %0d after its hosts were removed", RETIRE_INSTANCE, value[25:13]));
    inst_read(MARK_INSTANCE, value);
    if (value[25:13] != 0)
      fail($sformatf("instance %0d count %0d after its hosts aged out", MARK_INSTANCE, value[25:13]));
    reg_write(REG_EVENT_ENABLE, 32'h7E);
  endtask

  // Rows of several events each, swept at part load. A row's events wait
  // while the row before it is offered, and lookups read the table meanwhile,
  // so every age event is checked against the entry placed.
  task automatic row_event_fields();
    logic [67:0] expected [$];
    logic [55:0] key;
    logic [31:0] value;
    longint      low_sent;
    longint      high_seen;
    int          marked;

    wait_sweep_idle(400);
    reg_write(REG_EVENT_ENABLE, 32'h08);
    reg_write(REG_EVENT_LOST, 32'h0);
    reg_write(REG_PARITY_ERRORS, 32'h0);

    // lookups reading bank 1 of every way
    for (int number = 0; number < 16; number++)
      do
        bank_one_macs[number] = random_mac();
      while (!reads_bank_one({SWEEP_INSTANCE, bank_one_macs[number]}));

    // groups of full rows, one aged-out host from the second row on
    marked = 0;
    for (int group = 0; group < 3; group++)
      for (int offset = 0; offset < FIELD_ROWS; offset++)
        for (int position = 0; position < 8; position++) begin
          logic [9:0] index;
          index = {1'(position % 2), 9'(40 + 160 * group + offset)};
          if (offset != 0 && position == 2 * (offset % 4) + 1) begin
            place_entry(position / 2, index, new_tag(FIELD_INSTANCE), FIELD_ID + 9'(marked), 1'b1, 1'b0, 2'd0, 0,
                        key);
            expected.push_back(make_event(EVENT_AGE, FIELD_INSTANCE, key[47:0], FIELD_ID + 9'(marked)));
            marked++;
          end else
            place_filler(position / 2, index, FIELD_INSTANCE);
        end
    events.delete();

    // one aging pass at part load
    burst_gap = 6;
    burst_kind = 5;
    reg_write(REG_AGE_INTERVAL, 32'd1);
    wait_aging_start(low_sent, high_seen);
    reg_write(REG_AGE_INTERVAL, 32'd0);
    wait_sweep_idle(400);
    burst_kind = 0;
    burst_gap = 1;
    wait_requests_done();
    expect_events_exactly(expected, 2000);
    reg_read(REG_EVENT_LOST, value);
    if (value != 0)
      fail($sformatf("EVENT_LOST %08h after rows of several events", value));
    reg_read(REG_PARITY_ERRORS, value);
    if (value != 24 * FIELD_ROWS - marked)
      fail($sformatf("PARITY_ERRORS %08h after %0d parity-bad entries were cleared", value, 24 * FIELD_ROWS - marked));
    inst_read(FIELD_INSTANCE, value);
    if (value[25:13] != 0)
      fail($sformatf("instance %0d count %0d after its hosts aged out", FIELD_INSTANCE, value[25:13]));
    reg_write(REG_EVENT_ENABLE, 32'h7E);
  endtask

  // ==========================================================================
  // row_lock
  // ==========================================================================

  // Moves within two rows at full load while aging passes read them (case C2)
  task automatic test_row_lock();
    localparam logic [8:0] ROWS [0:1] = '{9'h0A5, 9'h15A};
    logic [55:0] key;
    logic [63:0] word;
    logic [31:0] value;
    logic [7:0]  status;
    real         accepted_ns;
    real         retired_ns;
    real         pass_us;
    longint      start_cycle;
    int          flushes;
    int          raw_writes;

    for (int id = 0; id < 4; id++)
      port_write(LOCK_FIRST_ID - 9'd1 + 9'(id), make_port_word(4'd0, LOCK_INSTANCE, 1'b1, 1'b1));
    limit_write(LOCK_INSTANCE, 13'd8191);
    reg_write(REG_EVENT_ENABLE, 32'h30);
    for (int host = 0; host < 8; host++) begin
      place_entry(host % 4, {1'b0, ROWS[host / 4]}, new_tag(LOCK_INSTANCE), host < 4 ? LOCK_FIRST_ID : LOCK_SECOND_ID,
                  1'b1, 1'b0, 2'd3, 0, key);
      lock_hosts[host] = key[47:0];
      lock_frames[host] = 1;
    end
    reg_write(REG_PARITY_ERRORS, 32'h0);
    events.delete();

    // ids of one host differ in one bit, so a write-back over a move leaves bad parity
    reg_write(REG_AGE_INTERVAL, 32'd1);
    burst_kind = 3;
    start_cycle = cycle;
    flushes = 0;
    raw_writes = 0;
    while (cycle - start_cycle < 150_000) begin
      if (raw_writes % 6 == 5) begin
        flush_command(9'h1EE, status);
        accepted_ns = command_end_ns;
        if (status != STATUS_OK)
          fail($sformatf("flush of 494 answered %0d", status));
        wait_flush_retired(9'h1EE, 400, retired_ns);
        pass_us = (retired_ns - accepted_ns) / 1000.0;
        $display("row lock: flush %0d retired after %0.1f us", flushes, pass_us);
        // 1,024 slots at half of the background slots take 59.4 us, and a pass ends within 72 us
        if (pass_us < 56.0 || pass_us > 74.0)
          fail($sformatf("flush under full load with learns pending took %0.1f us", pass_us));
        flushes++;
      end

      // raw writes into the same rows while moves target them
      begin
        int         way;
        logic [9:0] index;
        way = (raw_writes / 2) % 4;
        index = {1'b1, ROWS[(raw_writes / 8) % 2]};
        if (raw_writes % 2 == 0)
          place_entry(way, index, new_tag(LOCK_INSTANCE), 9'h02A, 1'b1, 1'b0, 2'd3, 0, key);
        else
          mac_write(way, index, 64'h0);
        raw_writes++;
      end
      repeat (300) @(posedge clk);
    end
    burst_kind = 0;
    wait_requests_done();
    reg_write(REG_AGE_INTERVAL, 32'd0);
    wait_sweep_idle(400);

    // every host once, no entry of either row parity-bad
    for (int host = 0; host < 8; host++)
      expect_key_count(LOCK_INSTANCE, lock_hosts[host], 1, "host moved at full load");
    for (int position = 0; position < 16; position++) begin
      mac_read((position / 2) % 4, {1'(position % 2), ROWS[position / 8]}, word);
      if (^word)
        fail($sformatf("parity-bad entry %016h in way %0d of row %0d", word, (position / 2) % 4,
                       ROWS[position / 8]));
    end
    reg_read(REG_PARITY_ERRORS, value);
    if (value != 0)
      fail($sformatf("PARITY_ERRORS %08h after moves within swept rows", value));
    for (int number = 0; number < flushes; number++)
      expect_event(make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, 9'h1EE), 20_000);
    expect_no_events(3000);
    check_counts();
    reg_read(REG_LEARN_REFUSED, value);
    $display("row lock: %0d frames, %0d flushes, %0d raw writes, %0d learns refused", burst_serial, flushes,
             raw_writes, value[15:0]);
    reg_write(REG_EVENT_ENABLE, 32'h7E);
  endtask

  // ==========================================================================
  // sweep_pass
  // ==========================================================================

  localparam logic [7:0] PASS_FIRST_INSTANCE = 8'hA0;
  localparam logic [8:0] PASS_ID             = 9'h0F7;
  localparam real        PASS_LIMIT_US       = 100.0;
  localparam int         FILL_GAP            = 6;
  localparam int         SAMPLE_ROWS [0:3]   = '{0, 137, 300, 511};
  localparam string      PASS_NAMES [0:4]    = '{"flush", "aging", "flush, bad count parity",
                                                 "aging, bad count parity", "parity-bad entries"};

  // Position p is way p / 1024, index p % 1024, instance 0xA0 + p / 512
  logic [55:0] pass_keys [0:4095];
  bit          pass_unseen [logic [55:0]];
  real         pass_longest_us = 0.0;

  // Full load check
  bit     load_watch = 0;
  longint load_cycles = 0;
  longint load_accepted = 0;
  longint load_missed = 0;

  always @(posedge clk)
    if (load_watch) begin
      load_cycles++;
      if (req_ready && req_valid)
        load_accepted++;
      if (req_ready && !req_valid)
        load_missed++;
    end

  function automatic logic [63:0] pass_entry(int position, logic [1:0] age);
    return make_entry(pass_keys[position][55:10], PASS_ID, 1'b1, 1'b0, age);
  endfunction

  function automatic logic [31:0] instance_word(logic [12:0] limit, logic [12:0] count, logic bad_count);
    return {4'b0, ^count ^ bad_count, ^limit, count, limit};
  endfunction

  task automatic pass_draw_keys();
    pass_unseen.delete();
    for (int position = 0; position < 4096; position++) begin
      logic [63:0] value;
      value = random64();
      pass_keys[position] = inverse_key(position / 1024, 10'(position % 1024),
                                        {PASS_FIRST_INSTANCE + 8'(position / 512), value[37:0]});
      pass_unseen[pass_keys[position]] = 1;
    end
  endtask

  task automatic expect_sample_rows(input bit filled, input logic [1:0] age, input string what);
    foreach (SAMPLE_ROWS[number])
      for (int way = 0; way < 4; way++)
        for (int bank = 0; bank < 2; bank++) begin
          int position;
          position = way * 1024 + bank * 512 + SAMPLE_ROWS[number];
          expect_entry(way, 10'(position % 1024), filled ? pass_entry(position, age) : 64'h0, what);
        end
  endtask

  // The ways are filled in order, so every insert finds the lower ways taken
  // and lands at its own position. A phase whose count falls short is sent
  // again, and the keys already held are only refreshed.
  task automatic pass_fill();
    logic [31:0] value;
    int          rounds;

    reg_write(REG_EVENT_ENABLE, 32'h0);
    reg_write(REG_LEARN_REFUSED, 32'h0);
    rounds = 0;
    for (int phase = 0; phase < 8; phase++) begin
      logic [7:0] inst;
      inst = PASS_FIRST_INSTANCE + 8'(phase);
      port_write(PASS_ID, make_port_word(4'd0, inst, 1'b1, 1'b1));
      value = '0;
      for (int round = 0; round < 4 && value[25:13] != 512; round++) begin
        for (int position = 512 * phase; position < 512 * phase + 512; position++) begin
          push_request(inst, pass_keys[position][47:0], 48'h0000_0000_0F70, PASS_ID, 8'(position), CHECK_EXACT,
                       make_result(8'(position), ACTION_FLOOD, PASS_ID, 4'd0, 1'b0), 24'hFFFFFE, 0);
          wait_requests_accepted();
          repeat (FILL_GAP) @(posedge clk);
        end
        wait_requests_done();
        repeat (100) @(posedge clk);
        inst_read(inst, value);
        rounds++;
      end
      if (value != instance_word(13'd8191, 13'd512, 1'b0))
        fail($sformatf("instance %02h word %08h after its 512 learns", inst, value));
    end
    reg_read(REG_LEARN_REFUSED, value);
    $display("sweep pass: table filled in %0d rounds of 512 learns, %0d learns refused", rounds, value[15:0]);
    expect_sample_rows(1, 2'd3, "entry after the fill");
  endtask

  // Three passes at idle take every entry from age 3 to 0. AGE_INTERVAL goes
  // to 16 while the third pass runs, because a write after its end could
  // race with a fourth pass due 4 intervals after the third started.
  task automatic pass_age_to_zero();
    logic [31:0] value;
    int          passes;
    bit          was_running;
    longint      start_cycle;

    reg_write(REG_AGE_INTERVAL, 32'd4);
    passes = 0;
    was_running = 0;
    start_cycle = cycle;
    while (passes < 3 || was_running) begin
      reg_read(REG_STATUS, value);
      if (value[2] && !was_running) begin
        passes++;
        if (passes == 3)
          reg_write(REG_AGE_INTERVAL, 32'd16);
      end
      was_running = value[2];
      if (cycle - start_cycle > 100_000) begin
        fail("three aging passes at idle not seen");
        return;
      end
    end
    expect_sample_rows(1, 2'd0, "entry after three aging passes");
  endtask

  // Flush from its ok reply to the first read of its slot as inactive
  task automatic time_flush_pass(output real pass_us, output real low_us, output real high_us,
                                 output real step_us);
    logic [7:0]  status;
    logic [31:0] value;
    real         sent_ns;
    real         ok_ns;
    real         poll_ns;
    real         active_ns;
    int          slot;
    int          rows_left;

    step_us = 0.0;
    sent_ns = $realtime;
    flush_command(PASS_ID, status);
    ok_ns = $realtime;
    if (status != STATUS_OK)
      fail($sformatf("flush of %0d answered %0d", PASS_ID, status));
    slot = -1;
    active_ns = ok_ns;
    for (int index = 0; index < 4 && slot < 0; index++) begin
      poll_ns = $realtime;
      reg_read(REG_FLUSH_SLOT0 + 8'(index), value);
      if (value[31] && value[8:0] == PASS_ID) begin
        slot = index;
        active_ns = poll_ns;
      end
    end
    if (slot < 0) begin
      fail($sformatf("flush of %0d in no slot", PASS_ID));
      pass_us = 0.0;
      low_us = 0.0;
      high_us = 0.0;
      return;
    end

    rows_left = 512;
    do begin
      poll_ns = $realtime;
      reg_read(REG_FLUSH_SLOT0 + 8'(slot), value);
      if (($realtime - poll_ns) / 1000.0 > step_us)
        step_us = ($realtime - poll_ns) / 1000.0;
      if (value[31]) begin
        if (value[8:0] != PASS_ID || value[25:16] == 0 || int'(value[25:16]) > rows_left)
          fail($sformatf("flush slot %0d reads %08h after %0d rows left", slot, value, rows_left));
        rows_left = int'(value[25:16]);
        active_ns = poll_ns;
      end else if (value != 0)
        fail($sformatf("inactive flush slot %0d reads %08h", slot, value));
    end while (value[31] && $realtime - ok_ns < 400_000.0);
    if (value[31])
      fail($sformatf("flush of %0d not retired 400 us after its reply", PASS_ID));
    pass_us = ($realtime - ok_ns) / 1000.0;
    low_us = (active_ns - ok_ns) / 1000.0;
    high_us = ($realtime - sent_ns) / 1000.0;
  endtask

  // Aging pass from the first read of STATUS bit 2 as high to the first as low
  task automatic time_aging_pass(output real pass_us, output real low_us, output real high_us,
                                 output real step_us);
    logic [31:0] value;
    real         poll_ns;
    real         low_ns;
    real         high_ns;
    real         running_ns;
    longint      start_cycle;

    step_us = 0.0;
    start_cycle = cycle;
    low_ns = $realtime;
    reg_read(REG_STATUS, value);
    if (value[2])
      fail("aging pass running before the load and count words were set");
    do begin
      poll_ns = $realtime;
      reg_read(REG_STATUS, value);
      if (!value[2])
        low_ns = poll_ns;
    end while (!value[2] && cycle - start_cycle < 40_000);
    if (!value[2]) begin
      fail("fourth aging pass never started");
      pass_us = 0.0;
      low_us = 0.0;
      high_us = 0.0;
      return;
    end

    high_ns = $realtime;
    running_ns = poll_ns;
    do begin
      poll_ns = $realtime;
      reg_read(REG_STATUS, value);
      if (($realtime - poll_ns) / 1000.0 > step_us)
        step_us = ($realtime - poll_ns) / 1000.0;
      if (value[2])
        running_ns = poll_ns;
    end while (value[2] && $realtime - high_ns < 400_000.0);
    if (value[2])
      fail("aging pass still running after 400 us");
    reg_write(REG_AGE_INTERVAL, 32'h0);
    pass_us = ($realtime - high_ns) / 1000.0;
    low_us = (running_ns - high_ns) / 1000.0;
    high_us = ($realtime - low_ns) / 1000.0;
  endtask

  task automatic wait_events_quiet();
    longint seen;
    int     quiet;
    seen = event_count;
    quiet = 0;
    for (int waited = 0; waited < 4000 && quiet < 100; waited++) begin
      @(posedge ring_clk);
      quiet = event_count == seen ? quiet + 1 : 0;
      seen = event_count;
    end
  endtask

  // One pass over a full table under full lookup load. Every event the pass
  // produces is either delivered or counted in EVENT_LOST.
  task automatic sweep_pass(input string name, input bit aging, input bit bad_counts, input bit bad_entries);
    logic [63:0] data;
    logic [31:0] value;
    logic [31:0] parity_errors;
    logic [31:0] lost;
    real         pass_us;
    real         low_us;
    real         high_us;
    real         step_us;
    real         floor_us;
    int          produced;
    int          delivered;

    // table, ages and count words
    pass_draw_keys();
    if (bad_entries) begin
      for (int position = 0; position < 4096; position++) begin
        logic [63:0] word;
        word = pass_entry(position, 2'd0);
        word[63] = ~word[63];
        mac_write(position / 1024, 10'(position % 1024), word);
      end
    end else begin
      pass_fill();
      if (aging)
        pass_age_to_zero();
    end
    reg_write(REG_EVENT_ENABLE, 32'h7E);
    burst_kind = 4;
    repeat (20) @(posedge clk);
    load_cycles = 0;
    load_accepted = 0;
    load_missed = 0;
    load_watch = 1;
    repeat (200) @(posedge clk);
    if (bad_counts)
      for (int number = 0; number < 8; number++)
        expect_ok({OP_COUNT_WRITE, 4'd5}, {PASS_FIRST_INSTANCE + 8'(number), 3'b100, 13'd512, 56'h0}, data);
    reg_write(REG_PARITY_ERRORS, 32'h0);
    reg_write(REG_EVENT_LOST, 32'h0);
    events.delete();

    // timed pass
    if (aging)
      time_aging_pass(pass_us, low_us, high_us, step_us);
    else
      time_flush_pass(pass_us, low_us, high_us, step_us);
    repeat (200) @(posedge clk);
    load_watch = 0;
    burst_kind = 0;
    wait_requests_done();
    $display("sweep pass %s: %0.2f us (between %0.2f and %0.2f us, status read every %0.2f us at most)", name,
             pass_us, low_us, high_us, step_us);
    if (pass_us > pass_longest_us)
      pass_longest_us = pass_us;
    if (pass_us > PASS_LIMIT_US)
      fail($sformatf("sweep pass %s took %0.2f us at full lookup load, limit %0.0f us", name, pass_us,
                     PASS_LIMIT_US));
    // 1,024 slots cannot pass in less than the 6 background slots of each 20-cycle turn
    floor_us = 1024.0 * 20.0 / 6.0 * clk_period_ns / 1000.0;
    if (pass_us < floor_us)
      fail($sformatf("sweep pass %s took %0.2f us, below %0.2f us at full lookup load", name, pass_us, floor_us));
    if (load_missed != 0 || load_accepted < load_cycles / 20 * 7)
      fail($sformatf("%0d requests in %0d cycles, %0d ready cycles without a request", load_accepted, load_cycles,
                     load_missed));

    // events, counters and counts
    wait_events_quiet();
    reg_read(REG_PARITY_ERRORS, parity_errors);
    reg_read(REG_EVENT_LOST, lost);
    produced = (aging ? 4096 : 1) + (bad_counts ? 4096 : 0) + (bad_entries ? 4096 : 0);
    delivered = events.size();
    foreach (events[number]) begin
      logic [67:0] event_value;
      event_value = events[number].value;
      case (event_value[67:65])
        EVENT_AGE, EVENT_ENTRY_PARITY:
          if (event_value[67:65] != (bad_entries ? EVENT_ENTRY_PARITY : EVENT_AGE) || (aging == bad_entries)
              || event_value[8:0] != PASS_ID || !pass_unseen.exists(event_value[64:9]))
            fail($sformatf("sweep pass %s: event %s", name, event_text(event_value)));
          else
            pass_unseen.delete(event_value[64:9]);
        EVENT_COUNT_PARITY:
          if (!bad_counts || event_value[64:60] != PASS_FIRST_INSTANCE[7:3] || event_value[56:0] != 0)
            fail($sformatf("sweep pass %s: event %s", name, event_text(event_value)));
        EVENT_FLUSH_DONE:
          if (aging || event_value != make_event(EVENT_FLUSH_DONE, 8'h00, 48'h0, PASS_ID))
            fail($sformatf("sweep pass %s: event %s", name, event_text(event_value)));
        default:
          fail($sformatf("sweep pass %s: event %s", name, event_text(event_value)));
      endcase
    end
    events.delete();
    $display("sweep pass %s: PARITY_ERRORS %0d, %0d events delivered, %0d lost, %0d requests in %0d cycles", name,
             parity_errors, delivered, lost[15:0], load_accepted, load_cycles);
    if (parity_errors != (bad_counts || bad_entries ? 4096 : 0))
      fail($sformatf("sweep pass %s: PARITY_ERRORS %08h", name, parity_errors));
    if (delivered + int'(lost[15:0]) != produced)
      fail($sformatf("sweep pass %s: %0d events delivered and %0d lost, %0d produced", name, delivered, lost[15:0],
                     produced));
    for (int number = 0; number < 8; number++) begin
      inst_read(PASS_FIRST_INSTANCE + 8'(number), value);
      if (value != instance_word(13'd8191, bad_counts ? 13'd512 : 13'd0, bad_counts))
        fail($sformatf("sweep pass %s: instance %02h word %08h", name, PASS_FIRST_INSTANCE + 8'(number), value));
      if (bad_counts)
        count_write(PASS_FIRST_INSTANCE + 8'(number), 13'd0);
    end
    expect_sample_rows(0, 2'd0, {"entry after the sweep pass ", name});
  endtask

  task automatic test_sweep_pass();
    for (int number = 0; number < 8; number++)
      limit_write(PASS_FIRST_INSTANCE + 8'(number), 13'd8191);
    port_write(LOAD_PORT, make_port_word(4'd0, LOAD_INSTANCE, 1'b0, 1'b1));
    for (int kind = 0; kind < 5; kind++)
      sweep_pass(PASS_NAMES[kind], kind % 2 == 1, kind == 2 || kind == 3, kind == 4);
    $display("sweep pass: lookups at %0d cycles of latency", longest_latency);
    $display("FIGURE sweep_pass_us %0.2f", pass_longest_us);
  endtask

  // ==========================================================================
  // Writes in test mode
  // ==========================================================================

  // Test mode holds every macro enable low, so ring writes made in it leave
  // the three tables as they were
  task automatic test_mode_writes();
    logic [63:0] entries [0:7];
    logic [15:0] ports [1:3];
    logic [31:0] instance_word;
    logic [15:0] port_word;
    logic [31:0] value;
    logic [63:0] data;
    logic [7:0]  status;
    logic [55:0] key;
    int          data_bytes;

    for (int id = 1; id <= 3; id++)
      port_write(9'(id), make_port_word(4'(id), 8'd84, 1'b1, 1'b1));
    limit_write(8'd84, 13'd77);
    for (int position = 0; position < 8; position++)
      place_entry(position / 2, {1'(position % 2), 9'(37 * position + 5)}, new_tag(8'd84), 9'(position + 1), 1'b1,
                  1'b1, 2'd3, 0, key);
    for (int position = 0; position < 8; position++)
      mac_read(position / 2, {1'(position % 2), 9'(37 * position + 5)}, entries[position]);
    for (int id = 1; id <= 3; id++)
      port_read(9'(id), ports[id]);
    inst_read(8'd84, instance_word);

    // writes of every table in test mode
    repeat (10) @(posedge clk);
    test_mode = 1'b1;
    repeat (10) @(posedge clk);
    for (int id = 1; id <= 3; id++)
      ring_command({OP_PORT_WRITE, 4'd6}, {7'b0, 9'(id), make_port_word(4'd9, 8'd85, 1'b0, 1'b1), 48'h0}, 0, status,
                   data, data_bytes);
    ring_command({OP_LIMIT_WRITE, 4'd5}, {8'd84, 3'b0, 13'd1234, 56'h0}, 0, status, data, data_bytes);
    ring_command({OP_COUNT_WRITE, 4'd5}, {8'd84, 3'b0, 13'd999, 56'h0}, 0, status, data, data_bytes);
    for (int position = 0; position < 8; position++)
      ring_command({OP_MAC_WRITE, 4'd12}, {2'(position / 2), 4'b0, 1'(position % 2), 9'(37 * position + 5),
                   make_entry(new_tag(8'd84), 9'h1A0, 1'b1, 1'b0, 2'd3)}, 0, status, data, data_bytes);
    ring_command({OP_LIMIT_WRITE, 4'd5}, {8'd85, 3'b0, 13'd4321, 56'h0}, 0, status, data, data_bytes);
    repeat (10) @(posedge clk);
    test_mode = 1'b0;
    repeat (10) @(posedge clk);

    // Nothing has changed. A third instance is read first, so that no word of
    // instances 84 and 85 is still in flight in the count unit.
    inst_read(8'd86, value);
    inst_read(8'd85, value);
    if (value != 0)
      fail($sformatf("instance 85 word %08h after a limit write in test mode, expected 0", value));
    for (int position = 0; position < 8; position++)
      expect_entry(position / 2, {1'(position % 2), 9'(37 * position + 5)}, entries[position],
                   "MAC entry after writes in test mode");
    for (int id = 1; id <= 3; id++) begin
      port_read(9'(id), port_word);
      if (port_word != ports[id])
        fail($sformatf("port %0d reads %04h after a write in test mode, expected %04h", id, port_word, ports[id]));
    end
    inst_read(8'd84, value);
    if (value != instance_word)
      fail($sformatf("instance word %08h after writes in test mode, expected %08h", value, instance_word));

    // the same writes take effect in functional mode
    port_write(9'd2, make_port_word(4'd9, 8'd85, 1'b0, 1'b1));
    port_read(9'd2, port_word);
    if (port_word != make_port_word(4'd9, 8'd85, 1'b0, 1'b1))
      fail($sformatf("port 2 reads %04h after a functional write", port_word));
    limit_write(8'd84, 13'd1234);
    inst_read(8'd84, value);
    if (value[12:0] != 13'd1234)
      fail($sformatf("instance word %08h after a functional limit write", value));
    place_entry(3, 10'h3FF, new_tag(8'd84), 9'h1A0, 1'b1, 1'b1, 2'd3, 0, key);
    expect_entry(3, 10'h3FF, make_entry(key[55:10], 9'h1A0, 1'b1, 1'b1, 2'd3), "MAC entry after a functional write");
    events.delete();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    error_count = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "forward";
    $display("run %s, clk %0.2f ns", test_name, clk_period_ns);
    load_hash();
    start_up();
    case (test_name)
      "forward":       test_forward();
      "learn":         test_learn();
      "counts_parity": test_counts_parity();
      "ring":          test_ring();
      "hazards":       test_hazards();
      "aging_flush":   test_aging_flush();
      "core_reset":    test_core_reset();
      "ring_reset":    test_ring_reset();
      "workload":      test_workload();
      "sweep":         test_sweep();
      "row_lock":      test_row_lock();
      "sweep_pass":    test_sweep_pass();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    wait_requests_done();
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
