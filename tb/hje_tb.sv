`timescale 1ns/1ps

module hje_tb;
  import hje_model_pkg::*;

  // clocks and resets
  real  core_period = 1.25;
  real  ring_half = 5.003;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;

  logic         op_tvalid = 0;
  wire          op_tready;
  logic [127:0] op_tdata = '0;
  wire          res_tvalid;
  logic         res_tready = 1;
  wire  [127:0] res_tdata;
  wire          res_tlast;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  hje dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .op_tvalid      (op_tvalid),
    .op_tready      (op_tready),
    .op_tdata       (op_tdata),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  localparam int NUM_CONTEXTS = 17;
  localparam longint READY_LIMIT = 302;
  localparam longint PROBE_BOUND = 15;
  localparam longint LINK_BOUND = 9;
  localparam real CYCLES_PER_OP_BOUND = 2.0;

  string       test_name = "smoke";
  int unsigned seed_value = 1;
  longint      watchdog_limit = 200000;
  hje_model    model;
  bit          failed = 0;

  function automatic void fail(string reason);
    if (!failed) $display("BENCH FAIL %s: %s (core cycle %0d, ring cycle %0d, time %0t)", test_name, reason,
                          core_cycle, ring_cycle, $time);
    failed = 1;
    $fatal(1, "bench stopped");
  endfunction

  // random numbers
  bit [63:0] rng_state = 64'h243F6A8885A308D3;

  function automatic bit [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[63:32];
  endfunction

  function automatic bit [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // clocks
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", core_period));
    half = core_period / 2.0;
    forever begin
      #(half) core_clk = 1;
      #(half) core_clk = 0;
    end
  end

  // the ring clock starts at an odd offset and drifts against the core clock
  initial begin
    #3.217;
    forever begin
      #(ring_half) ring_clk = 1;
      #(ring_half) ring_clk = 0;
    end
  end

  // scoreboard
  typedef struct {
    bit [127:0] op;
    int         bucket;
    longint     accept_cycle;
    longint     last_cycle;
    int         used_at_accept;
    int         first_overlap;
    int         done_at_accept;
    bit         done;
    bit         lost;
    bit         unresolved;
    int         done_index;
    int         delta;
    int         beats;
    bit [127:0] first_beat;
  } op_record_t;

  op_record_t ops[$];
  bit [127:0] op_queue[$];
  int         pending[$];
  int         bucket_queue[NUM_BUCKETS][$];
  int         completions = 0;
  int         overtaken = 0;
  int         epoch_seq = 0;
  int         accept_total = 0;
  bit         unresolved_mode = 0;
  bit [47:0]  window_payload[bit [63:0]];
  bit         window_parity[bit [63:0]];

  bit         in_packet = 0;
  int         packet_seq;
  int         packet_index;
  bit [127:0] expected_beats[$];

  bit         track_live = 0;
  bit [63:0]  live_keys[$];
  bit [47:0]  live_payloads[$];
  int         live_position[bit [63:0]];

  function automatic bit valid_opcode(bit [3:0] opcode);
    return opcode inside {OP_INSERT, OP_DELETE, OP_PROBE};
  endfunction

  function automatic void on_accept(bit [127:0] op);
    op_record_t record;
    int seq = ops.size();
    record = '{default: 0};
    record.op = op;
    record.accept_cycle = core_cycle;
    record.unresolved = unresolved_mode;
    record.bucket = unresolved_mode ? -1 : model.active_bucket(op[63:0]);
    record.used_at_accept = model.rows_used;
    record.first_overlap = pending.size() > 0 ? pending[0] : seq;
    record.done_at_accept = completions;

    if (record.bucket >= 0) begin
      if (bucket_queue[record.bucket].size() > 0) begin
        int previous = bucket_queue[record.bucket][$];
        model.hazard_max++;
        if (ops[previous].accept_cycle == core_cycle - 1 && valid_opcode(op[123:120]) &&
            valid_opcode(ops[previous].op[123:120]))
          model.hazard_min++;
      end
      bucket_queue[record.bucket].push_back(seq);
    end

    ops.push_back(record);
    pending.push_back(seq);
    model.op_count++;
    accept_total++;
  endfunction

  // range of rows in use when an insert took effect
  function automatic void insert_outcomes(int seq, output bit may_insert, output bit may_full);
    int low = ops[seq].used_at_accept;
    int high = low;
    int start = ops[seq].first_overlap > epoch_seq ? ops[seq].first_overlap : epoch_seq;
    for (int other = start; other < ops.size(); other++) begin
      if (other == seq || ops[other].lost || ops[other].unresolved) continue;
      if (ops[other].done && ops[other].done_index < ops[seq].done_at_accept) continue;
      if (ops[other].bucket == ops[seq].bucket) begin
        if (other < seq) begin
          low += ops[other].delta;
          high += ops[other].delta;
        end
      end else if (ops[other].done) begin
        if (ops[other].delta < 0) low += ops[other].delta;
        else high += ops[other].delta;
      end else begin
        if (ops[other].op[123:120] == OP_INSERT) high++;
        if (ops[other].op[123:120] == OP_DELETE) low--;
      end
    end
    may_insert = low < NUM_ROWS;
    may_full = high >= NUM_ROWS;
  endfunction

  function automatic void check_unresolved(int seq, bit [127:0] beat);
    bit [127:0] op = ops[seq].op;
    bit [127:0] inserted = make_result(op[123:120], ST_INSERTED, op[119:112], op[63:0], op[111:64]);
    bit [127:0] miss = make_result(op[123:120], ST_MISS, op[119:112], op[63:0], 48'd0);
    bit [127:0] match = make_result(op[123:120], ST_MATCH, op[119:112], op[63:0], window_payload[op[63:0]]);
    if (op[123:120] == OP_INSERT && beat == inserted) return;
    if (op[123:120] == OP_PROBE && (beat == miss || beat == match)) return;
    if (op[123:120] == OP_PROBE && window_parity.exists(op[63:0]) &&
        beat == make_result(op[123:120], ST_PARITY, op[119:112], op[63:0], 48'd0)) return;
    fail($sformatf("around the initialize command, %s answered %s", op_text(op), beat_text(beat)));
  endfunction

  function automatic void live_add(bit [63:0] key, bit [47:0] payload);
    live_position[key] = live_keys.size();
    live_keys.push_back(key);
    live_payloads.push_back(payload);
  endfunction

  function automatic void live_remove(bit [63:0] key);
    int position = live_position[key];
    int last = live_keys.size() - 1;
    live_keys[position] = live_keys[last];
    live_payloads[position] = live_payloads[last];
    live_position[live_keys[position]] = position;
    live_keys.pop_back();
    live_payloads.pop_back();
    live_position.delete(key);
  endfunction

  function automatic void complete(int seq);
    bit [3:0] opcode = ops[seq].op[123:120];
    bit [3:0] status = ops[seq].first_beat[123:120];
    int pending_deletes_now = 0;
    if (pending[0] != seq) overtaken++;
    ops[seq].done = 1;
    ops[seq].done_index = completions++;
    ops[seq].last_cycle = core_cycle;
    if (!ops[seq].unresolved) begin
      if (opcode == OP_INSERT && status == ST_INSERTED) ops[seq].delta = 1;
      if (opcode == OP_DELETE && status == ST_DELETED) ops[seq].delta = -1;
      bucket_queue[ops[seq].bucket].pop_front();
    end
    foreach (pending[index])
      if (pending[index] == seq) begin
        pending.delete(index);
        break;
      end
    in_packet = 0;

    foreach (pending[index])
      if (ops[pending[index]].op[123:120] == OP_DELETE && !ops[pending[index]].unresolved) pending_deletes_now++;
    if (model.rows_used - pending_deletes_now > NUM_ROWS)
      fail($sformatf("%0d rows answered INSERTED with %0d deletes in flight", model.rows_used, pending_deletes_now));

    if (track_live) begin
      if (opcode == OP_INSERT && status == ST_INSERTED) live_add(ops[seq].op[63:0], ops[seq].op[111:64]);
      if (opcode == OP_DELETE && status == ST_DELETED) live_remove(ops[seq].op[63:0]);
    end
  endfunction

  function automatic void on_beat(bit [127:0] beat, bit last);
    model.result_count++;
    if (!in_packet) begin
      int found = -1;
      foreach (pending[index]) begin
        bit [127:0] op = ops[pending[index]].op;
        if (beat[119:112] == op[119:112] && beat[127:124] == op[123:120] && beat[63:0] == op[63:0]) begin
          found = pending[index];
          break;
        end
      end
      if (found < 0) fail($sformatf("result beat %s matches no operation in flight", beat_text(beat)));

      if (ops[found].unresolved) begin
        check_unresolved(found, beat);
        expected_beats = '{beat};
      end else begin
        int bucket_index = ops[found].bucket;
        bit [3:0] insert_status = ST_INSERTED;
        int head = bucket_queue[bucket_index][0];
        if (head != found)
          fail($sformatf("result of %s (accepted at cycle %0d) left before that of %s (accepted at cycle %0d) on bucket %0d",
                         op_text(ops[found].op), ops[found].accept_cycle, op_text(ops[head].op),
                         ops[head].accept_cycle, bucket_index));
        if (ops[found].op[123:120] == OP_INSERT) begin
          bit may_insert, may_full;
          insert_outcomes(found, may_insert, may_full);
          if (beat[123:120] == ST_FULL && may_full) insert_status = ST_FULL;
          else if (beat[123:120] == ST_INSERTED && may_insert) insert_status = ST_INSERTED;
          else insert_status = may_insert ? ST_INSERTED : ST_FULL;
        end
        model.execute(ops[found].op, insert_status, expected_beats);
      end
      in_packet = 1;
      packet_seq = found;
      packet_index = 0;
      ops[found].first_beat = beat;
    end

    if (packet_index >= expected_beats.size() || beat != expected_beats[packet_index])
      fail($sformatf("beat %0d of %s (accepted at cycle %0d) is %s, expected %s", packet_index,
                     op_text(ops[packet_seq].op), ops[packet_seq].accept_cycle, beat_text(beat),
                     packet_index < expected_beats.size() ? beat_text(expected_beats[packet_index]) : "no beat"));
    if (last != (packet_index == expected_beats.size() - 1))
      fail($sformatf("beat %0d of %0d of %s has res_tlast = %0d", packet_index, expected_beats.size(),
                     op_text(ops[packet_seq].op), last));
    packet_index++;
    ops[packet_seq].beats = packet_index;
    if (last) complete(packet_seq);
  endfunction

  function automatic void scoreboard_core_reset();
    foreach (pending[index]) ops[pending[index]].lost = 1;
    pending.delete();
    for (int index = 0; index < NUM_BUCKETS; index++) bucket_queue[index].delete();
    in_packet = 0;
    model.core_reset();
    epoch_seq = ops.size();
  endfunction

  // core monitor
  longint     core_cycle = 0;
  bit         result_waiting = 0;
  bit [127:0] waiting_data;
  bit         waiting_last;
  bit         watching_ready = 0;
  bit         ready_before = 0;
  int         ready_rises = 0;
  longint     ready_rise_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog_limit) fail($sformatf("watchdog expired after %0d core cycles", watchdog_limit));
    // the chains end on scan_out once scan is inserted, so only a known value is required
    if (core_release_cycle > 0 && ^scan_out === 1'bx) fail($sformatf("scan_out is %h in functional mode", scan_out));
    if (!core_rst_n) begin
      if (op_tready !== 1'b0) fail("op_tready is not 0 during core reset");
      if (res_tvalid !== 1'b0) fail("res_tvalid is not 0 during core reset");
      result_waiting = 0;
    end else begin
      if (op_tready === 1'bx || res_tvalid === 1'bx) fail("stream handshake is unknown");
      if (watching_ready && op_tready) begin
        watching_ready = 0;
        ready_rise_cycle = core_cycle;
      end
      if (op_tready && !ready_before) ready_rises++;
      ready_before = op_tready;
      if (result_waiting && (res_tvalid !== 1'b1 || res_tdata !== waiting_data || res_tlast !== waiting_last))
        fail("result beat changed or withdrawn while waiting for res_tready");
      if (op_tvalid && op_tready) begin
        if (op_queue.size() > 0 && op_queue[0] == op_tdata) void'(op_queue.pop_front());
        on_accept(op_tdata);
      end
      if (res_tvalid && res_tready) on_beat(res_tdata, res_tlast);
      result_waiting = res_tvalid && !res_tready;
      waiting_data = res_tdata;
      waiting_last = res_tlast;
    end
  end

  // operation driver
  bit [7:0]   next_tag = 0;

  always @(negedge core_clk) begin
    scan_in = {scan_in[14:0], scan_in[15] ^ scan_in[13] ^ scan_in[12] ^ scan_in[10]};
    op_tvalid = op_queue.size() > 0;
    op_tdata = op_queue.size() > 0 ? op_queue[0] : {random64(), random64()};
  end

  function automatic bit [127:0] new_op(bit [3:0] opcode, bit [63:0] key, bit [47:0] payload);
    return make_op(opcode, next_tag++, key, payload, 4'(random32()));
  endfunction

  function automatic int issue(bit [3:0] opcode, bit [63:0] key, bit [47:0] payload);
    op_queue.push_back(new_op(opcode, key, payload));
    return ops.size() + op_queue.size() - 1;
  endfunction

  // result ready driver
  int ready_percent = 100;
  int stall_percent = 0;
  int stall_left = 0;
  bit ready_forced = 0;
  bit ready_force_value = 1;

  always @(negedge core_clk) begin
    bit         valid_before;
    bit [127:0] data_before;
    bit         last_before;
    valid_before = res_tvalid;
    data_before = res_tdata;
    last_before = res_tlast;
    if (ready_forced) res_tready = ready_force_value;
    else if (stall_left > 0) begin
      res_tready = 0;
      stall_left--;
    end else if (stall_percent > 0 && chance(stall_percent)) begin
      res_tready = 0;
      stall_left = 20 + random_below(280);
    end else res_tready = chance(ready_percent);
    #0.001;
    if (core_rst_n && (res_tvalid !== valid_before || res_tdata !== data_before || res_tlast !== last_before))
      fail("res_tvalid, res_tdata or res_tlast follow res_tready");
  end

  // ring monitor
  typedef struct {
    bit [7:0] bytes[$];
    longint   first_cycle;
    longint   last_cycle;
    longint   first_core_cycle;
  } frame_t;

  longint ring_cycle = 0;
  frame_t ring_received[$];
  frame_t ring_frame;
  bit     ring_receiving = 0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      if (ring_out_frame !== 1'b0) fail("ring_out_frame is not 0 during ring reset");
      if (ring_receiving && ring_frame.bytes.size() == 7) ring_received.push_back(ring_frame);
      ring_receiving = 0;
    end else if (ring_out_frame === 1'b1) begin
      if (!ring_receiving) begin
        ring_receiving = 1;
        ring_frame.bytes.delete();
        ring_frame.first_cycle = ring_cycle;
        ring_frame.first_core_cycle = core_cycle;
      end
      ring_frame.bytes.push_back(ring_out_data);
      ring_frame.last_cycle = ring_cycle;
      if (ring_frame.bytes.size() > 7) fail("frame on ring_out is longer than seven bytes");
    end else begin
      if (ring_out_frame !== 1'b0) fail("ring_out_frame is unknown");
      if (ring_receiving) begin
        ring_receiving = 0;
        if (ring_frame.bytes.size() != 7)
          fail($sformatf("frame of %0d bytes on ring_out", ring_frame.bytes.size()));
        ring_received.push_back(ring_frame);
      end
    end
  end

  // ring master
  bit     ring_trace = 0;
  longint ring_send_last = 0;
  longint ring_send_last_core = 0;

  task automatic ring_send(bit [7:0] bytes[$], bit now = 0);
    if (!now) @(negedge ring_clk);
    foreach (bytes[index]) begin
      ring_in_frame = 1;
      ring_in_data = bytes[index];
      @(negedge ring_clk);
    end
    ring_send_last = ring_cycle;
    ring_send_last_core = core_cycle;
    ring_in_frame = 0;
    ring_in_data = 8'(random32());
  endtask

  typedef bit [7:0] byte_queue_t[$];

  function automatic byte_queue_t frame_bytes(bit [7:0] hop, bit [7:0] control, bit [7:0] address, bit [31:0] data);
    return '{hop, control, address, data[7:0], data[15:8], data[23:16], data[31:24]};
  endfunction

  task automatic ring_wait_reply(int limit, output frame_t reply, output bit received);
    received = 0;
    for (int count = 0; count < limit; count++) begin
      if (ring_received.size() > 0) break;
      @(posedge ring_clk);
    end
    #0.001;
    if (ring_received.size() > 0) begin
      reply = ring_received.pop_front();
      received = 1;
    end
  endtask

  task automatic ring_quiet(int cycles);
    repeat (cycles) @(posedge ring_clk);
    #0.001;
    if (ring_received.size() > 0 || ring_receiving)
      fail($sformatf("unexpected frame on ring_out starting %02h %02h %02h", ring_received[0].bytes[0],
                     ring_received[0].bytes[1], ring_received[0].bytes[2]));
  endtask

  task automatic ring_transfer(bit [7:0] bytes[$], output frame_t reply);
    bit received;
    if (ring_received.size() > 0 || ring_receiving) fail("frame on ring_out before the request was sent");
    ring_send(bytes);
    ring_wait_reply(400, reply, received);
    if (!received) fail($sformatf("no reply to frame %02h %02h %02h on the ring", bytes[0], bytes[1], bytes[2]));
  endtask

  function automatic void check_reply(bit [7:0] control, bit [7:0] address, bit [31:0] data, frame_t reply,
                                      output bit [31:0] value, output bit error);
    bit write = control[0];
    if (ring_trace)
      $display("ring %s %02h data %08h: reply %p", write ? "write" : "read", address, data, reply.bytes);
    if (reply.bytes[0] != 8'hFF) fail($sformatf("reply hop is %02h, expected ff", reply.bytes[0]));
    if (reply.bytes[1][7:3] != control[7:3] || reply.bytes[1][0] != write || !reply.bytes[1][1])
      fail($sformatf("reply control is %02h for request control %02h", reply.bytes[1], control));
    if (reply.bytes[2] != address) fail($sformatf("reply address is %02h, expected %02h", reply.bytes[2], address));
    error = reply.bytes[1][2];
    value = {reply.bytes[6], reply.bytes[5], reply.bytes[4], reply.bytes[3]};
    if (error && value != data)
      fail($sformatf("failed access to %02h returned data %08h instead of %08h", address, value, data));
    if (write && !error && value != data)
      fail($sformatf("write of %08h to %02h returned data %08h", data, address, value));
  endfunction

  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data, output bit [31:0] value,
                            output bit error);
    bit [7:0] control = {5'(random32()), 2'b00, write};
    frame_t reply;
    ring_transfer(frame_bytes(8'h00, control, address, data), reply);
    check_reply(control, address, data, reply, value, error);
  endtask

  task automatic read_reg(bit [7:0] address, output bit [31:0] value);
    bit error;
    reg_access(0, address, random32(), value, error);
    if (error) fail($sformatf("read of register %02h failed", address));
  endtask

  task automatic write_reg(bit [7:0] address, bit [31:0] data);
    bit [31:0] value;
    bit error;
    bit should_fail = !model.reg_exists(address) || !model.reg_writable(address);
    reg_access(1, address, data, value, error);
    if (error != should_fail)
      fail($sformatf("write of %08h to register %02h answered error = %0d", data, address, error));
    if (!error) model.reg_write(address, data);
  endtask

  // a register read checked against the model, idle meaning no operation or initialization in progress
  task automatic check_reg(bit [7:0] address, bit idle = 1);
    longint unsigned low, high, ignored;
    bit [31:0] value;
    bit error;
    model.counter_range(address, low, ignored);
    reg_access(0, address, random32(), value, error);
    model.counter_range(address, ignored, high);
    if (error != !model.reg_exists(address))
      fail($sformatf("read of register %02h answered error = %0d", address, error));
    if (error) return;
    if (model.reg_is_counter(address)) begin
      if (64'(value) < (low & 64'hFFFFFFFF) || 64'(value) > (high & 64'hFFFFFFFF))
        fail($sformatf("counter %02h reads %0d, expected %0d to %0d", address, value, low, high));
    end else if (idle) begin
      if (value != model.idle_value(address))
        fail($sformatf("register %02h reads %08h, expected %08h", address, value, model.idle_value(address)));
    end else begin
      case (address)
        REG_ID, REG_SEED:
          if (value != model.idle_value(address))
            fail($sformatf("register %02h reads %08h, expected %08h", address, value, model.idle_value(address)));
        REG_CONTROL:
          if (value[31:1] != 0) fail($sformatf("CONTROL reads %08h", value));
        REG_INJECT:
          if (value != {31'd0, model.inject_armed}) fail($sformatf("INJECT reads %08h", value));
        REG_STATUS:
          if (value[31:16] != 0 || value[7:3] != 0 || value[2] != model.inject_armed ||
              int'(value[15:8]) > NUM_CONTEXTS)
            fail($sformatf("STATUS reads %08h", value));
        default: ;
      endcase
    end
  endtask

  task automatic check_counters(bit idle = 1);
    check_reg(REG_OP_COUNT, idle);
    check_reg(REG_RESULT_COUNT, idle);
    check_reg(REG_HAZARD_COUNT, idle);
    check_reg(REG_FULL_COUNT, idle);
    check_reg(REG_PARITY_COUNT, idle);
  endtask

  task automatic check_idle_registers();
    bit [7:0] addresses[5] = '{REG_ID, REG_CONTROL, REG_SEED, REG_STATUS, REG_INJECT};
    foreach (addresses[index]) check_reg(addresses[index]);
    check_counters();
  endtask

  // resets
  longint core_release_cycle = 0;

  task automatic assert_core_reset();
    op_queue.delete();
    core_rst_n = 0;
    scoreboard_core_reset();
    #0.001;
    if (op_tready !== 1'b0 || res_tvalid !== 1'b0) fail("op_tready or res_tvalid is not 0 at the asserting edge of core_rst_n");
  endtask

  task automatic release_core_reset(int cycles);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    core_release_cycle = core_cycle;
    watching_ready = 1;
  endtask

  task automatic assert_ring_reset();
    ring_rst_n = 0;
    #0.001;
    if (ring_out_frame !== 1'b0) fail("ring_out_frame is not 0 at the asserting edge of ring_rst_n");
  endtask

  task automatic release_ring_reset(int cycles);
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  int ring_resets_with_results = 0;

  task automatic ring_reset_pulse(int cycles);
    longint unsigned results_before;
    @(negedge ring_clk);
    #(0.05 + 0.001 * random_below(4500));
    results_before = model.result_count;
    assert_ring_reset();
    release_ring_reset(cycles);
    if (model.result_count != results_before) ring_resets_with_results++;
  endtask

  task automatic wait_ready_after_reset();
    for (longint count = 0; count < READY_LIMIT + 10 && watching_ready; count++) @(negedge core_clk);
    if (watching_ready) fail($sformatf("op_tready did not rise within %0d cycles of core reset release", READY_LIMIT));
    if (ready_rise_cycle - core_release_cycle > READY_LIMIT)
      fail($sformatf("op_tready rose %0d cycles after core reset release", ready_rise_cycle - core_release_cycle));
  endtask

  // waiting
  task automatic wait_idle(int limit = 40000);
    int count = 0;
    while (op_queue.size() > 0 || pending.size() > 0 || in_packet) begin
      @(negedge core_clk);
      if (++count > limit) begin
        string oldest = pending.size() > 0 ? $sformatf("%s accepted at cycle %0d", op_text(ops[pending[0]].op),
                                                        ops[pending[0]].accept_cycle) : "none";
        fail($sformatf("%0d operations still in flight after %0d cycles, oldest %s", pending.size(), limit, oldest));
      end
    end
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic run_op(bit [3:0] opcode, bit [63:0] key, bit [47:0] payload, output int seq);
    wait_idle();
    seq = issue(opcode, key, payload);
    wait_idle();
  endtask

  task automatic expect_op(bit [3:0] opcode, bit [63:0] key, bit [47:0] payload, bit [3:0] status, int beats = 1);
    int seq;
    run_op(opcode, key, payload, seq);
    if (ops[seq].first_beat[123:120] != status || ops[seq].beats != beats)
      fail($sformatf("%s answered %0d beats starting %s, expected %0d beats starting %s", op_text(ops[seq].op),
                     ops[seq].beats, beat_text(ops[seq].first_beat), beats, status_name(status)));
  endtask

  // keys
  bit used_key[bit [63:0]];

  function automatic bit [63:0] fresh_key();
    bit [63:0] key;
    do key = random64(); while (used_key.exists(key));
    used_key[key] = 1;
    return key;
  endfunction

  function automatic bit [63:0] key_in_bucket(int bucket_index, bit [31:0] seed);
    bit [63:0] key;
    do key = model.steer_key(random64(), bucket_index, seed); while (used_key.exists(key));
    used_key[key] = 1;
    return key;
  endfunction

  function automatic int empty_bucket();
    int bucket_index;
    do bucket_index = random_below(NUM_BUCKETS);
    while (model.chain[bucket_index].size() > 0 || bucket_queue[bucket_index].size() > 0);
    return bucket_index;
  endfunction

  // res_tready low from now until some cycles after the next operation is accepted
  task automatic stall_from_next(int cycles);
    int start = ops.size() + op_queue.size();
    ready_forced = 1;
    ready_force_value = 0;
    fork
      begin
        while (ops.size() <= start) @(negedge core_clk);
        repeat (cycles) @(negedge core_clk);
        ready_forced = 0;
      end
    join_none
  endtask

  task automatic wait_accepted(int seq);
    while (ops.size() <= seq) @(negedge core_clk);
  endtask

  function automatic bit [3:0] status_of(int seq);
    return ops[seq].first_beat[123:120];
  endfunction

  function automatic bit [3:0] bad_opcode();
    bit [3:0] opcode;
    do opcode = 4'(random32()); while (valid_opcode(opcode));
    return opcode;
  endfunction

  // random traffic over a small pool of keys
  bit [63:0] pool_keys[$];
  bit        traffic_stop = 0;

  function automatic void make_pool(int buckets, int keys_per_bucket);
    pool_keys.delete();
    for (int index = 0; index < buckets; index++) begin
      int bucket_index = random_below(NUM_BUCKETS);
      for (int count = 0; count < keys_per_bucket; count++) begin
        pool_keys.push_back(key_in_bucket(bucket_index, model.active_seed));
        if (index % 2 == 0) pool_keys.push_back(key_in_bucket(bucket_index ^ 1024, model.active_seed));
      end
    end
  endfunction

  function automatic bit [127:0] pool_op(int bad_percent);
    bit [63:0] key = pool_keys[random_below(pool_keys.size())];
    bit [47:0] payload = 48'(random_below(3));
    int pick = random_below(100);
    if (pick < bad_percent) return new_op(bad_opcode(), key, payload);
    if (pick < 35 && model.rows_used < 1500) return new_op(OP_INSERT, key, payload);
    if (pick < 62) return new_op(OP_DELETE, key, payload);
    return new_op(OP_PROBE, key, payload);
  endfunction

  task automatic random_traffic(int count, int idle_percent, int bad_percent = 3);
    for (int number = 0; number < count; number++) begin
      while (op_queue.size() >= 2 && !traffic_stop) @(negedge core_clk);
      if (traffic_stop) break;
      if (chance(idle_percent)) repeat (1 + random_below(6)) @(negedge core_clk);
      if (traffic_stop) break;
      op_queue.push_back(pool_op(bad_percent));
    end
  endtask

  // table fill with unique keys
  task automatic fill_table(int rows);
    for (int count = 0; count < rows; count++) begin
      while (op_queue.size() >= 2) @(negedge core_clk);
      op_queue.push_back(new_op(OP_INSERT, fresh_key(), 48'(random64())));
    end
    wait_idle();
  endtask

  // rows in use once everything in flight or queued has taken effect
  function automatic int projected_rows();
    int rows = model.rows_used;
    foreach (pending[index]) begin
      if (ops[pending[index]].op[123:120] == OP_INSERT) rows++;
      if (ops[pending[index]].op[123:120] == OP_DELETE) rows--;
    end
    foreach (op_queue[index]) begin
      if (op_queue[index][123:120] == OP_INSERT) rows++;
      if (op_queue[index][123:120] == OP_DELETE) rows--;
    end
    return rows;
  endfunction

  function automatic bit being_deleted(bit [63:0] key);
    foreach (pending[index])
      if (ops[pending[index]].op[123:120] == OP_DELETE && ops[pending[index]].op[63:0] == key) return 1;
    foreach (op_queue[index])
      if (op_queue[index][123:120] == OP_DELETE && op_queue[index][63:0] == key) return 1;
    return 0;
  endfunction

  function automatic int in_flight(bit [3:0] opcode);
    int count = 0;
    foreach (pending[index]) if (ops[pending[index]].op[123:120] == opcode) count++;
    foreach (op_queue[index]) if (op_queue[index][123:120] == opcode) count++;
    return count;
  endfunction

  // when settled, an insert is issued only with a slot certainly free and deletes
  // are capped, so that no insert races a delete into a FULL answer
  function automatic bit [127:0] full_table_op(int pick, bit settled = 0);
    int position;
    if (settled && pick >= 2) begin
      if (model.rows_used + in_flight(OP_INSERT) < NUM_ROWS) return new_op(OP_INSERT, fresh_key(), 48'(random64()));
      if (in_flight(OP_DELETE) >= 8) pick = 0;
    end
    if (pick == 0 && live_keys.size() > 0)
      return new_op(OP_PROBE, live_keys[random_below(live_keys.size())], 48'(random64()));
    if (pick == 1) return new_op(OP_PROBE, fresh_key(), 48'(random64()));
    if (!settled && projected_rows() < NUM_ROWS) return new_op(OP_INSERT, fresh_key(), 48'(random64()));
    do position = random_below(live_keys.size()); while (being_deleted(live_keys[position]));
    return new_op(OP_DELETE, live_keys[position], live_payloads[position]);
  endfunction

  // smoke
  task automatic test_smoke();
    int bucket_index = random_below(NUM_BUCKETS);
    bit [63:0] key = key_in_bucket(bucket_index, model.active_seed);
    bit [63:0] other = key_in_bucket(bucket_index, model.active_seed);
    bit [63:0] neighbour = key_in_bucket(bucket_index ^ 1024, model.active_seed);

    check_reg(REG_ID);
    check_reg(REG_SEED);
    check_reg(REG_STATUS);

    expect_op(OP_INSERT, key, 48'h1, ST_INSERTED);
    expect_op(OP_INSERT, key, 48'h2, ST_INSERTED);
    expect_op(OP_INSERT, other, 48'h7, ST_INSERTED);
    expect_op(OP_INSERT, key, 48'h3, ST_INSERTED);
    expect_op(OP_PROBE, key, 48'h0, ST_MATCH, 3);
    expect_op(OP_PROBE, other, 48'h0, ST_MATCH, 1);
    expect_op(OP_PROBE, neighbour, 48'h0, ST_MISS);
    expect_op(OP_PROBE, fresh_key(), 48'h0, ST_MISS);
    expect_op(OP_DELETE, key, 48'h2, ST_DELETED);
    expect_op(OP_PROBE, key, 48'h0, ST_MATCH, 2);
    expect_op(OP_DELETE, key, 48'h9, ST_ABSENT);
    expect_op(OP_DELETE, fresh_key(), 48'h1, ST_ABSENT);
    expect_op(bad_opcode(), key, 48'h5, ST_BAD_OPCODE);

    for (int count = 0; count < 40; count++) void'(issue(OP_INSERT, fresh_key(), 48'(random64())));
    wait_idle();
    make_pool(8, 3);
    random_traffic(400, 10);
    wait_idle();
    check_counters();
  endtask

  // latency
  function automatic longint latency(int seq);
    return ops[seq].last_cycle - ops[seq].accept_cycle;
  endfunction

  task automatic measured_probe(bit [63:0] key, output longint cycles);
    int seq;
    wait_idle();
    settle(40);
    run_op(OP_PROBE, key, 48'h0, seq);
    cycles = latency(seq);
  endtask

  task automatic test_latency();
    longint single_row, two_rows, three_rows, worst_single = 0, worst_link = 0;
    ready_percent = 100;
    for (int trial = 0; trial < 4; trial++) begin
      int first_bucket = 256 * trial + random_below(128);
      int second_bucket = first_bucket + 128;
      bit [63:0] key = key_in_bucket(first_bucket, model.active_seed);
      bit [63:0] twin = key_in_bucket(second_bucket, model.active_seed);

      // one matching row, then a second and third link
      expect_op(OP_INSERT, key, 48'(trial), ST_INSERTED);
      measured_probe(key, single_row);
      expect_op(OP_INSERT, key_in_bucket(first_bucket, model.active_seed), 48'h1, ST_INSERTED);
      measured_probe(key, two_rows);
      expect_op(OP_INSERT, key_in_bucket(first_bucket, model.active_seed), 48'h2, ST_INSERTED);
      measured_probe(key, three_rows);
      $display("latency trial %0d: chain of 1, 2, 3 rows with one match: %0d %0d %0d cycles", trial, single_row,
               two_rows, three_rows);
      if (single_row > worst_single) worst_single = single_row;
      if (two_rows - single_row > worst_link) worst_link = two_rows - single_row;
      if (three_rows - two_rows > worst_link) worst_link = three_rows - two_rows;
      if (two_rows > PROBE_BOUND + LINK_BOUND || three_rows > PROBE_BOUND + 2 * LINK_BOUND)
        fail($sformatf("probe of a chain of 2 or 3 rows took %0d or %0d cycles", two_rows, three_rows));

      // two and three matches
      expect_op(OP_INSERT, twin, 48'h10, ST_INSERTED);
      measured_probe(twin, single_row);
      expect_op(OP_INSERT, twin, 48'h11, ST_INSERTED);
      measured_probe(twin, two_rows);
      expect_op(OP_INSERT, twin, 48'h12, ST_INSERTED);
      measured_probe(twin, three_rows);
      $display("latency trial %0d: chain of 1, 2, 3 equal rows: %0d %0d %0d cycles", trial, single_row, two_rows,
               three_rows);
      if (single_row > worst_single) worst_single = single_row;
      if (two_rows - single_row > worst_link) worst_link = two_rows - single_row;
      if (three_rows - two_rows > worst_link) worst_link = three_rows - two_rows;
      if (two_rows > PROBE_BOUND + LINK_BOUND || three_rows > PROBE_BOUND + 2 * LINK_BOUND)
        fail($sformatf("probe of a chain of 2 or 3 rows took %0d or %0d cycles", two_rows, three_rows));
    end
    $display("FIGURE probe_latency_cycles %0d", worst_single);
    $display("FIGURE link_latency_cycles %0d", worst_link);
    if (worst_single > PROBE_BOUND) fail($sformatf("probe latency %0d exceeds %0d cycles", worst_single, PROBE_BOUND));
    if (worst_link > LINK_BOUND) fail($sformatf("link latency %0d exceeds %0d cycles", worst_link, LINK_BOUND));
    check_counters();
  endtask

  // workload
  task automatic test_workload();
    int first_seq, last_seq, inserts = 0, deletes = 0;
    real cycles_per_op;
    track_live = 1;
    ready_percent = 100;
    fill_table(NUM_ROWS);
    if (model.rows_used != NUM_ROWS) fail($sformatf("table holds %0d rows after the fill", model.rows_used));

    for (int count = 0; count < 2700; count++) begin
      while (op_queue.size() >= 2) @(negedge core_clk);
      if (count == 200) first_seq = ops.size() + op_queue.size();
      op_queue.push_back(full_table_op(random_below(4), 1));
    end
    last_seq = ops.size() + op_queue.size() - 1;
    wait_idle();
    cycles_per_op = real'(ops[last_seq].accept_cycle - ops[first_seq].accept_cycle) / real'(last_seq - first_seq);
    for (int seq = first_seq; seq <= last_seq; seq++) begin
      if (ops[seq].op[123:120] == OP_INSERT) inserts++;
      if (ops[seq].op[123:120] == OP_DELETE) deletes++;
    end
    $display("workload: %0d operations from cycle %0d to %0d (%0d inserts, %0d deletes), %0d rows in use, %0d FULL answers",
             last_seq - first_seq + 1, ops[first_seq].accept_cycle, ops[last_seq].accept_cycle, inserts, deletes,
             model.rows_used, model.full_count);
    $display("FIGURE cycles_per_op %0.3f", cycles_per_op);
    if (cycles_per_op > CYCLES_PER_OP_BOUND)
      fail($sformatf("%0.3f cycles per operation exceeds %0.1f", cycles_per_op, CYCLES_PER_OP_BOUND));
    check_counters();
  endtask

  // hazards
  // retire and accept in one cycle
  task automatic retire_accept_case(bit stalled);
    for (int offset = 4; offset <= 14; offset++) begin
      int queue_bucket = empty_bucket();
      int bucket_index;
      bit [63:0] queue_key = key_in_bucket(queue_bucket, model.active_seed);
      bit [63:0] key;
      int delete_seq, first_seq, second_seq;
      do bucket_index = empty_bucket(); while (bucket_index == queue_bucket);
      key = key_in_bucket(bucket_index, model.active_seed);

      if (stalled) stall_from_next(20);
      repeat (NUM_CONTEXTS - 2) void'(issue(OP_INSERT, queue_key, 48'(random64())));
      delete_seq = issue(OP_DELETE, key, 48'h1);
      first_seq = issue(OP_INSERT, key, 48'h1);
      wait_accepted(first_seq);
      settle(offset);
      second_seq = issue(OP_INSERT, key, 48'h2);
      wait_idle();
      if (status_of(delete_seq) != ST_ABSENT || status_of(first_seq) != ST_INSERTED || status_of(second_seq) != ST_INSERTED)
        fail($sformatf("delete and two inserts %0d cycles apart answered %s, %s, %s", offset,
                       status_name(status_of(delete_seq)), status_name(status_of(first_seq)),
                       status_name(status_of(second_seq))));
      expect_op(OP_PROBE, key, 48'h0, ST_MATCH, 2);
      expect_op(OP_PROBE, queue_key, 48'h0, ST_MATCH, NUM_CONTEXTS - 2);
    end
  endtask

  task automatic test_hazard();
    int bucket_index = random_below(NUM_BUCKETS);
    bit [63:0] key = key_in_bucket(bucket_index, model.active_seed);
    bit [63:0] partner = key_in_bucket(bucket_index ^ 1024, model.active_seed);
    bit [63:0] second = key_in_bucket(bucket_index, model.active_seed);
    longint unsigned hazards_before = model.hazard_min;
    ready_percent = 100;

    // one bucket in consecutive cycles
    repeat (3) begin
      void'(issue(OP_INSERT, key, 48'h1));
      void'(issue(OP_PROBE, key, 48'h0));
      void'(issue(OP_DELETE, key, 48'h1));
      void'(issue(OP_PROBE, key, 48'h0));
      wait_idle();
    end
    if (model.hazard_min - hazards_before < 3) $display("note: input stalled between operations on one bucket");
    check_reg(REG_HAZARD_COUNT);

    // the two buckets of one head word
    repeat (3) begin
      void'(issue(OP_INSERT, key, 48'h1));
      void'(issue(OP_INSERT, partner, 48'h2));
      void'(issue(OP_PROBE, key, 48'h0));
      void'(issue(OP_PROBE, partner, 48'h0));
      void'(issue(OP_INSERT, second, 48'h3));
      void'(issue(OP_DELETE, partner, 48'h2));
      void'(issue(OP_PROBE, second, 48'h0));
      void'(issue(OP_PROBE, partner, 48'h0));
      void'(issue(OP_DELETE, key, 48'h1));
      void'(issue(OP_PROBE, key, 48'h0));
      void'(issue(OP_DELETE, second, 48'h3));
      wait_idle();
    end
    check_reg(REG_HAZARD_COUNT);

    // bursts over a few keys of paired buckets
    pool_keys = '{key, second, partner, key_in_bucket(bucket_index ^ 1024, model.active_seed),
                  key_in_bucket(bucket_index, model.active_seed)};
    for (int burst = 0; burst < 60; burst++) begin
      ready_percent = burst % 3 == 2 ? 60 : 100;
      repeat (4 + random_below(16)) op_queue.push_back(pool_op(5));
      wait_idle();
      if (burst % 20 == 19) check_reg(REG_HAZARD_COUNT);
    end
    ready_percent = 100;
    make_pool(6, 3);
    random_traffic(600, 0, 4);
    wait_idle();
    check_counters();

    begin
      bit [31:0] hazards_first, hazards_last;
      read_reg(REG_HAZARD_COUNT, hazards_first);
      retire_accept_case(0);
      retire_accept_case(1);
      read_reg(REG_HAZARD_COUNT, hazards_last);
      if (hazards_last == hazards_first) fail("HAZARD_COUNT did not move over the retire and accept case");
    end
    check_counters();
  endtask

  // deletes
  task automatic test_delete();
    int bucket_index = random_below(NUM_BUCKETS);
    bit [63:0] keys[6];
    bit [63:0] twin = key_in_bucket(bucket_index, model.active_seed);
    ready_percent = 100;
    foreach (keys[index]) keys[index] = key_in_bucket(bucket_index, model.active_seed);
    foreach (keys[index]) expect_op(OP_INSERT, keys[index], 48'(index), ST_INSERTED);

    // chain order is keys 5 to 0
    expect_op(OP_DELETE, keys[5], 48'h5, ST_DELETED);
    expect_op(OP_PROBE, keys[5], 48'h0, ST_MISS);
    expect_op(OP_PROBE, keys[4], 48'h0, ST_MATCH);
    expect_op(OP_DELETE, keys[2], 48'h2, ST_DELETED);
    expect_op(OP_PROBE, keys[2], 48'h0, ST_MISS);
    expect_op(OP_PROBE, keys[1], 48'h0, ST_MATCH);
    expect_op(OP_DELETE, keys[0], 48'h0, ST_DELETED);
    expect_op(OP_PROBE, keys[0], 48'h0, ST_MISS);
    expect_op(OP_PROBE, keys[1], 48'h0, ST_MATCH);
    expect_op(OP_DELETE, keys[3], 48'h7, ST_ABSENT);
    expect_op(OP_DELETE, fresh_key(), 48'h3, ST_ABSENT);
    expect_op(OP_PROBE, keys[3], 48'h0, ST_MATCH);

    // equal rows
    expect_op(OP_INSERT, twin, 48'hA, ST_INSERTED);
    expect_op(OP_INSERT, twin, 48'hA, ST_INSERTED);
    expect_op(OP_DELETE, twin, 48'hA, ST_DELETED);
    expect_op(OP_PROBE, twin, 48'h0, ST_MATCH, 1);
    expect_op(OP_INSERT, twin, 48'hB, ST_INSERTED);
    expect_op(OP_INSERT, twin, 48'hA, ST_INSERTED);
    expect_op(OP_DELETE, twin, 48'hA, ST_DELETED);
    expect_op(OP_PROBE, twin, 48'h0, ST_MATCH, 2);
    expect_op(OP_DELETE, twin, 48'hA, ST_DELETED);
    expect_op(OP_DELETE, twin, 48'hA, ST_ABSENT);
    expect_op(OP_DELETE, twin, 48'hB, ST_DELETED);
    expect_op(OP_PROBE, twin, 48'h0, ST_MISS);
    expect_op(OP_DELETE, keys[4], 48'h4, ST_DELETED);
    expect_op(OP_DELETE, keys[1], 48'h1, ST_DELETED);
    expect_op(OP_DELETE, keys[3], 48'h3, ST_DELETED);
    expect_op(OP_PROBE, keys[3], 48'h0, ST_MISS);

    // streams with many deletes
    make_pool(4, 4);
    for (int round = 0; round < 8; round++) begin
      foreach (pool_keys[index]) op_queue.push_back(new_op(OP_INSERT, pool_keys[index], 48'(random_below(2))));
      repeat (3) foreach (pool_keys[index]) op_queue.push_back(new_op(OP_DELETE, pool_keys[index], 48'(random_below(2))));
      foreach (pool_keys[index]) op_queue.push_back(new_op(OP_PROBE, pool_keys[index], 48'h0));
      wait_idle();
    end
    random_traffic(500, 20, 2);
    wait_idle();
    check_counters();
  endtask

  // full table
  task automatic make_room(int rows);
    while (model.rows_used > rows) begin
      int position = random_below(live_keys.size());
      expect_op(OP_DELETE, live_keys[position], live_payloads[position], ST_DELETED);
    end
  endtask

  task automatic top_up();
    while (model.rows_used < NUM_ROWS) expect_op(OP_INSERT, fresh_key(), 48'(random64()), ST_INSERTED);
  endtask

  function automatic bit [63:0] key_elsewhere(int buckets[$]);
    bit [63:0] key;
    do key = fresh_key(); while (model.active_bucket(key) inside {buckets});
    return key;
  endfunction

  // push meets pop on the free list
  task automatic push_pop_case(bit stalled, int rows, ref int settled);
    for (int offset = 0; offset <= 8; offset++) begin
      int position, delete_seq, first_seq, second_seq, inserted, expected;
      int buckets[$];
      bit [63:0] key;
      top_up();
      make_room(rows);
      position = random_below(live_keys.size());
      buckets = '{model.active_bucket(live_keys[position])};

      if (stalled) stall_from_next(20);
      delete_seq = issue(OP_DELETE, live_keys[position], live_payloads[position]);
      wait_accepted(delete_seq);
      settle(offset);
      key = key_elsewhere(buckets);
      buckets.push_back(model.active_bucket(key));
      first_seq = issue(OP_INSERT, key, 48'(random64()));
      while (core_cycle < ops[delete_seq].accept_cycle + 30) @(negedge core_clk);
      second_seq = issue(OP_INSERT, key_elsewhere(buckets), 48'(random64()));
      wait_idle();

      inserted = int'(status_of(first_seq) == ST_INSERTED) + int'(status_of(second_seq) == ST_INSERTED);
      expected = NUM_ROWS - rows + 1;
      if (inserted > expected)
        fail($sformatf("%0d inserts took %0d free rows around a delete", inserted, expected));
      if (ops[second_seq].accept_cycle > ops[delete_seq].last_cycle) begin
        settled++;
        if (inserted != expected)
          fail($sformatf("%0d inserts of two answered INSERTED with %0d rows free after a delete", inserted, expected));
      end
    end
  endtask

  // two heads of one word, buckets b and b ^ 1024
  task automatic head_word_case(bit stalled);
    for (int offset = 0; offset <= 6; offset++)
      for (int variant = 0; variant < 2; variant++) begin
        int low_bucket, high_bucket, first_seq, second_seq;
        bit [63:0] low_key, high_key, new_key;
        do low_bucket = random_below(NUM_BUCKETS / 2);
        while (model.chain[low_bucket].size() > 0 || model.chain[low_bucket + 1024].size() > 0);
        high_bucket = low_bucket + 1024;
        low_key = key_in_bucket(low_bucket, model.active_seed);
        high_key = key_in_bucket(high_bucket, model.active_seed);
        new_key = key_in_bucket(low_bucket, model.active_seed);
        make_room(NUM_ROWS - 2 - variant);
        expect_op(OP_INSERT, low_key, 48'h1, ST_INSERTED);
        expect_op(OP_INSERT, high_key, 48'h2, ST_INSERTED);

        if (stalled) stall_from_next(20);
        if (variant == 0) first_seq = issue(OP_DELETE, low_key, 48'h1);
        else first_seq = issue(OP_INSERT, new_key, 48'h3);
        wait_accepted(first_seq);
        settle(offset);
        second_seq = issue(OP_DELETE, high_key, 48'h2);
        wait_idle();
        if (status_of(first_seq) != (variant == 0 ? ST_DELETED : ST_INSERTED) || status_of(second_seq) != ST_DELETED)
          fail($sformatf("operations on the buckets of one head word %0d cycles apart answered %s and %s", offset,
                         status_name(status_of(first_seq)), status_name(status_of(second_seq))));

        expect_op(OP_PROBE, low_key, 48'h0, variant == 0 ? ST_MISS : ST_MATCH);
        expect_op(OP_PROBE, high_key, 48'h0, ST_MISS);
        if (variant == 1) expect_op(OP_PROBE, new_key, 48'h0, ST_MATCH);

        // the freed slots come back exactly once
        top_up();
        expect_op(OP_INSERT, fresh_key(), 48'h4, ST_FULL);
      end
  endtask

  // slot freed only after the unlink
  task automatic unlink_case(bit stalled);
    for (int offset = 0; offset <= 10; offset++) begin
      int bucket_index = empty_bucket();
      bit [63:0] key = key_in_bucket(bucket_index, model.active_seed);
      bit [63:0] other = key_in_bucket(bucket_index, model.active_seed);
      bit [63:0] new_key = key_elsewhere('{bucket_index});
      int seq;
      make_room(NUM_ROWS - 2);
      expect_op(OP_INSERT, other, 48'h2, ST_INSERTED);
      expect_op(OP_INSERT, key, 48'h1, ST_INSERTED);

      if (stalled) stall_from_next(20);
      seq = issue(OP_DELETE, other, 48'h2);
      wait_accepted(seq);
      settle(offset);
      void'(issue(OP_INSERT, new_key, 48'h3));
      wait_idle();
      expect_op(OP_PROBE, key, 48'h0, ST_MATCH, 1);
      expect_op(OP_PROBE, other, 48'h0, ST_MISS);
      run_op(OP_PROBE, new_key, 48'h0, seq);
      top_up();
    end
  endtask

  task automatic test_full();
    int seq;
    bit [63:0] victim_key;
    bit [47:0] victim_payload;
    track_live = 1;
    ready_percent = 100;
    fill_table(NUM_ROWS);
    if (model.rows_used != NUM_ROWS) fail($sformatf("table holds %0d rows after the fill", model.rows_used));

    expect_op(OP_INSERT, fresh_key(), 48'h1, ST_FULL);
    check_reg(REG_FULL_COUNT);
    expect_op(OP_PROBE, live_keys[0], 48'h0, ST_MATCH);
    victim_key = live_keys[7];
    victim_payload = live_payloads[7];
    expect_op(OP_DELETE, victim_key, victim_payload, ST_DELETED);
    expect_op(OP_INSERT, fresh_key(), 48'h2, ST_INSERTED);
    expect_op(OP_INSERT, fresh_key(), 48'h3, ST_FULL);
    check_reg(REG_FULL_COUNT);

    // delete then insert on one bucket must find the freed slot
    for (int count = 0; count < 20; count++) begin
      int position = random_below(live_keys.size());
      victim_key = live_keys[position];
      void'(issue(OP_DELETE, victim_key, live_payloads[position]));
      seq = issue(OP_INSERT, key_in_bucket(model.active_bucket(victim_key), model.active_seed), 48'(count));
      wait_idle();
      if (ops[seq].first_beat[123:120] != ST_INSERTED)
        fail("insert after a delete on its own bucket in a full table was not given the freed slot");
    end

    // delete and insert pairs on different buckets, where the order is free
    for (int count = 0; count < 400; count++) begin
      while (op_queue.size() >= 2) @(negedge core_clk);
      op_queue.push_back(full_table_op(2 + random_below(2)));
      if (count % 5 == 0) op_queue.push_back(full_table_op(random_below(2)));
    end
    wait_idle();
    $display("full: %0d FULL answers, %0d rows in use", model.full_count, model.rows_used);
    check_counters();

    begin
      int settled = 0;
      for (int stalled = 0; stalled < 2; stalled++) begin
        push_pop_case(stalled, NUM_ROWS, settled);
        push_pop_case(stalled, NUM_ROWS - 1, settled);
        head_word_case(stalled);
        unlink_case(stalled);
      end
      $display("full: %0d of 36 insert pairs came after the delete had answered", settled);
      if (settled == 0) fail("no insert pair came after its delete had answered");
    end
    check_counters();
  endtask

  // backpressure
  function automatic bit bucket_taken(int buckets[12], int count);
    for (int index = 0; index < count; index++)
      if (buckets[index] == buckets[count]) return 1;
    return 0;
  endfunction

  // packet end after a miss, chains listed from the front
  task automatic packet_end_cases(bit stalled);
    string shapes[5] = '{"KJ", "KJJ", "KJK", "JKJ", "KKJ"};
    foreach (shapes[index]) begin
      int bucket_index = empty_bucket();
      bit [63:0] key = key_in_bucket(bucket_index, model.active_seed);
      bit [63:0] other = key_in_bucket(bucket_index, model.active_seed);
      int hits = 0, seq;
      for (int position = shapes[index].len() - 1; position >= 0; position--) begin
        bit is_key = shapes[index].substr(position, position) == "K";
        void'(issue(OP_INSERT, is_key ? key : other, 48'(position)));
        hits += int'(is_key);
      end
      wait_idle();
      if (stalled) stall_from_next(20);
      seq = issue(OP_PROBE, key, 48'h0);
      wait_idle();
      if (ops[seq].beats != hits)
        fail($sformatf("probe of chain %s answered %0d beats, expected %0d", shapes[index], ops[seq].beats, hits));
      expect_op(OP_PROBE, other, 48'h0, ST_MATCH, shapes[index].len() - hits);
    end
  endtask

  // second match while the egress is locked
  task automatic locked_egress_case(bit stalled);
    int first_bucket = empty_bucket();
    bit [63:0] first_key = key_in_bucket(first_bucket, model.active_seed);
    bit [63:0] second_key;
    int second_bucket;
    void'(issue(OP_INSERT, first_key, 48'h1));
    void'(issue(OP_INSERT, key_in_bucket(first_bucket, model.active_seed), 48'h2));
    void'(issue(OP_INSERT, first_key, 48'h3));
    wait_idle();
    second_bucket = empty_bucket();
    second_key = key_in_bucket(second_bucket, model.active_seed);
    void'(issue(OP_INSERT, second_key, 48'h4));
    void'(issue(OP_INSERT, second_key, 48'h5));
    wait_idle();

    for (int offset = 0; offset <= 24; offset++) begin
      int first_seq, second_seq;
      if (stalled) stall_from_next(20);
      first_seq = issue(OP_PROBE, first_key, 48'h0);
      wait_accepted(first_seq);
      settle(offset);
      second_seq = issue(OP_PROBE, second_key, 48'h0);
      wait_idle();
      if (ops[first_seq].beats != 2 || ops[second_seq].beats != 2)
        fail($sformatf("probes %0d cycles apart answered %0d and %0d beats", offset, ops[first_seq].beats,
                       ops[second_seq].beats));
    end
  endtask

  task automatic test_backpressure();
    bit [63:0] keys[12];
    bit [63:0] others[12];
    int buckets[12];

    // chains [K, K, K], [K, J, K] and [K, J, J]
    ready_percent = 100;
    foreach (keys[index]) begin
      do begin
        buckets[index] = random_below(NUM_BUCKETS);
      end while (bucket_taken(buckets, index));
      keys[index] = key_in_bucket(buckets[index], model.active_seed);
      others[index] = key_in_bucket(buckets[index], model.active_seed);
      case (index % 3)
        0: begin
          void'(issue(OP_INSERT, keys[index], 48'h1));
          void'(issue(OP_INSERT, keys[index], 48'h2));
          void'(issue(OP_INSERT, keys[index], 48'h3));
        end
        1: begin
          void'(issue(OP_INSERT, keys[index], 48'h1));
          void'(issue(OP_INSERT, others[index], 48'h2));
          void'(issue(OP_INSERT, keys[index], 48'h3));
        end
        default: begin
          void'(issue(OP_INSERT, others[index], 48'h1));
          void'(issue(OP_INSERT, others[index], 48'h2));
          void'(issue(OP_INSERT, keys[index], 48'h3));
        end
      endcase
    end
    wait_idle();

    // one packet started while many probes hold matches and the egress is full
    ready_forced = 1;
    ready_force_value = 0;
    for (int index = 0; index < 10; index++) void'(issue(OP_PROBE, keys[index], 48'h0));
    settle(300);
    while (res_tvalid !== 1'b1) @(negedge core_clk);
    ready_force_value = 1;
    @(negedge core_clk);
    ready_force_value = 0;
    for (int index = 10; index < 12; index++) void'(issue(OP_PROBE, keys[index], 48'h0));
    settle(300);
    ready_forced = 0;
    ready_percent = 50;
    wait_idle();

    // random stalls with multi-match probes, misses and inserts
    pool_keys.delete();
    foreach (keys[index]) begin
      pool_keys.push_back(keys[index]);
      pool_keys.push_back(others[index]);
    end
    repeat (4) pool_keys.push_back(fresh_key());
    for (int phase = 0; phase < 3; phase++) begin
      ready_percent = phase == 0 ? 50 : 25;
      stall_percent = phase == 2 ? 2 : 0;
      for (int count = 0; count < 600; count++) begin
        bit [63:0] key = pool_keys[random_below(pool_keys.size())];
        int pick = random_below(10);
        while (op_queue.size() >= 2) @(negedge core_clk);
        if (pick < 6) op_queue.push_back(new_op(OP_PROBE, key, 48'h0));
        else if (pick < 7) op_queue.push_back(new_op(OP_PROBE, fresh_key(), 48'h0));
        else if (pick < 9 && model.rows_used < 600) op_queue.push_back(new_op(OP_INSERT, key, 48'(random_below(4))));
        else op_queue.push_back(new_op(OP_DELETE, key, 48'(random_below(4))));
      end
    end
    stall_percent = 0;
    ready_percent = 100;
    wait_idle();

    for (int stalled = 0; stalled < 2; stalled++) begin
      packet_end_cases(stalled);
      locked_egress_case(stalled);
    end
    check_counters();
  endtask

  // initialize command under traffic, with the window of operations resolved afterwards
  task automatic initialize_under_traffic(bit [31:0] new_seed);
    bit [31:0] old_seed = model.active_seed;
    bit used_old[int];
    bit used_new[int];
    int first_seq, last_seq, last_before, first_after;
    longint reply_core_cycle, command_sent_core;
    bit stop = 0;
    frame_t reply;

    wait_idle();
    write_reg(REG_SEED, new_seed);
    check_reg(REG_SEED);
    window_payload.delete();
    first_seq = ops.size();
    unresolved_mode = 1;
    ready_percent = 100;
    fork
      begin
        while (!stop) begin
          if (op_queue.size() < 2) begin
            bit [63:0] key;
            bit [47:0] payload = 48'(random64());
            do key = fresh_key();
            while (used_old.exists(model.bucket(key, old_seed)) || used_new.exists(model.bucket(key, new_seed)));
            used_old[model.bucket(key, old_seed)] = 1;
            used_new[model.bucket(key, new_seed)] = 1;
            window_payload[key] = payload;
            op_queue.push_back(new_op(OP_INSERT, key, payload));
          end
          @(negedge core_clk);
        end
      end
      begin
        int accepted;
        settle(20 + random_below(40));
        ring_transfer(frame_bytes(8'h00, 8'h01, REG_CONTROL, 32'h1), reply);
        command_sent_core = ring_send_last_core;
        reply_core_cycle = reply.first_core_cycle;
        if (reply.bytes[1][2:0] != 3'b011) fail($sformatf("initialize command answered control %02h", reply.bytes[1]));
        accepted = accept_total;
        for (int count = 0; count < 4000 && accept_total < accepted + 8; count++) @(negedge core_clk);
        stop = 1;
      end
    join
    wait_idle();
    last_seq = ops.size() - 1;

    // a probe per key tells which inserts the initialization removed
    for (int seq = first_seq; seq <= last_seq; seq++) void'(issue(OP_PROBE, ops[seq].op[63:0], 48'h0));
    wait_idle();
    unresolved_mode = 0;
    last_before = first_seq - 1;
    for (int seq = first_seq; seq <= last_seq; seq++) begin
      bit present = ops[last_seq + 1 + seq - first_seq].first_beat[123:120] == ST_MATCH;
      if (!present && seq != last_before + 1)
        fail($sformatf("insert accepted at cycle %0d was removed by the initialize command, an earlier one was kept",
                       ops[seq].accept_cycle));
      if (!present) last_before = seq;
    end
    first_after = last_before + 1;
    $display("initialize: %0d inserts before the command, %0d after, op_tready low from cycle %0d to %0d",
             first_after - first_seq, last_seq - first_after + 1, ops[last_before].accept_cycle + 1,
             ops[first_after].accept_cycle - 1);
    if (last_before < first_seq || first_after > last_seq) fail("operations did not transfer on both sides of the command");
    if (ops[first_after].accept_cycle < command_sent_core)
      fail("an insert accepted before the command frame arrived was treated as later than the command");
    if (ops[last_before].accept_cycle > reply_core_cycle)
      fail("an insert accepted after the command reply was removed by the initialization");

    model.initialize();
    epoch_seq = ops.size();
    for (int seq = first_after; seq <= last_seq; seq++) begin
      bit [127:0] beats[$];
      model.execute(ops[seq].op, ST_INSERTED, beats);
    end
    check_reg(REG_CONTROL);
    check_reg(REG_STATUS);
  endtask

  // keys steered into one bucket share its chain, and the bucket of the same head word stays apart
  task automatic check_bucket_grouping();
    int bucket_index = random_below(NUM_BUCKETS);
    bit [63:0] victim = key_in_bucket(bucket_index, model.active_seed);
    bit [63:0] neighbour = key_in_bucket(bucket_index, model.active_seed);
    bit [63:0] partner = key_in_bucket(bucket_index ^ 1024, model.active_seed);
    wait_idle();
    write_reg(REG_INJECT, 32'h1);
    check_reg(REG_INJECT);
    expect_op(OP_INSERT, victim, 48'h5, ST_INSERTED);
    check_reg(REG_INJECT);
    expect_op(OP_PROBE, neighbour, 48'h0, ST_PARITY);
    expect_op(OP_PROBE, partner, 48'h0, ST_MISS);
  endtask

  // lone insert around the fall of op_tready, one command after another
  task automatic insert_around_command();
    frame_t reply;
    longint fall_cycle;
    int fall_lag, last_cycle_inserts = 0;
    bit [63:0] previous[$];

    wait_idle();
    ready_percent = 100;
    fork
      ring_transfer(frame_bytes(8'h00, 8'h01, REG_CONTROL, 32'h1), reply);
      begin
        while (op_tready !== 1'b0) @(negedge core_clk);
        fall_cycle = core_cycle;
      end
    join
    fall_lag = int'(fall_cycle - ring_send_last_core);
    settle(400);
    model.initialize();
    epoch_seq = ops.size();

    for (int offset = fall_lag - 14; offset <= fall_lag + 3; offset++) begin
      bit [63:0] key = fresh_key();
      bit [47:0] payload = 48'(random64());
      bit [63:0] added[$];
      longint offered, sent_before = ring_send_last_core;
      int seq, probe, ready_gap = 0;
      bit kept;

      if (offset % 3 == 0) write_reg(REG_SEED, random32());
      window_payload[key] = payload;
      fork
        ring_transfer(frame_bytes(8'h00, 8'h01, REG_CONTROL, 32'h1), reply);
        begin
          while (ring_send_last_core == sent_before) @(negedge core_clk);
          settle(offset);
          unresolved_mode = 1;
          seq = issue(OP_INSERT, key, payload);
          offered = core_cycle;
          wait_accepted(seq);
          unresolved_mode = 0;
          do begin
            @(negedge core_clk);
            ready_gap++;
          end while (op_tready !== 1'b1);
        end
      join
      if (reply.bytes[1][2:0] != 3'b011) fail($sformatf("initialize command answered control %02h", reply.bytes[1]));
      wait_idle();
      settle(400);

      // accepted before op_tready fell for the command, or after the table was initialized
      kept = ops[seq].accept_cycle - offered > 100;
      if (!kept && ready_gap > 100) last_cycle_inserts++;
      unresolved_mode = 1;
      run_op(OP_PROBE, key, 48'h0, probe);
      unresolved_mode = 0;
      if (status_of(probe) == ST_MATCH && !kept)
        fail($sformatf("insert accepted %0d cycles after the command frame was kept by the initialization",
                       ops[seq].accept_cycle - ring_send_last_core));
      if (status_of(probe) != ST_MATCH && kept)
        fail($sformatf("insert accepted %0d cycles after the command frame was removed by the initialization",
                       ops[seq].accept_cycle - ring_send_last_core));
      model.initialize();
      epoch_seq = ops.size();
      if (kept) begin
        bit [127:0] beats[$];
        model.execute(ops[seq].op, ST_INSERTED, beats);
      end

      foreach (previous[index]) expect_op(OP_PROBE, previous[index], 48'h0, ST_MISS);
      for (int count = 0; count < 4; count++) begin
        added.push_back(fresh_key());
        void'(issue(OP_INSERT, added[$], 48'(count)));
      end
      wait_idle();
      foreach (added[index]) expect_op(OP_PROBE, added[index], 48'h0, ST_MATCH);
      previous = added;
      if (kept) previous.push_back(key);
    end
    $display("initialize: op_tready fell %0d cycles after the command frame, %0d inserts taken in the last cycle before",
             fall_lag, last_cycle_inserts);
    if (last_cycle_inserts == 0) fail("no insert was accepted in the last cycle before the initialize command lowered op_tready");
  endtask

  // ring
  task automatic test_ring();
    frame_t reply;
    bit [7:0] request[$];
    bit [31:0] value;
    bit error;
    bit received;
    bit [7:0] read_only[7] = '{REG_ID, REG_STATUS, REG_OP_COUNT, REG_RESULT_COUNT, REG_HAZARD_COUNT,
                               REG_FULL_COUNT, REG_PARITY_COUNT};
    bit [7:0] unknown[8] = '{8'h05, 8'h06, 8'h0F, 8'h15, 8'h20, 8'h7F, 8'h80, 8'hFF};

    check_idle_registers();

    // writes of every writable register
    for (int count = 0; count < 3; count++) begin
      write_reg(REG_SEED, random32());
      check_reg(REG_SEED);
    end
    write_reg(REG_CONTROL, 32'hFFFFFFFE);
    check_reg(REG_CONTROL);
    check_reg(REG_STATUS);
    write_reg(REG_INJECT, 32'hFFFFFFFE);
    check_reg(REG_INJECT);
    write_reg(REG_INJECT, 32'h1);
    check_reg(REG_INJECT);
    check_reg(REG_STATUS);
    expect_op(OP_INSERT, fresh_key(), 48'h1, ST_INSERTED);
    check_reg(REG_INJECT);

    // read-only and unknown registers
    foreach (read_only[index]) begin
      write_reg(read_only[index], random32());
      check_reg(read_only[index]);
    end
    foreach (unknown[index]) begin
      write_reg(unknown[index], random32());
      check_reg(unknown[index]);
    end
    check_idle_registers();

    // frames for other nodes
    for (int count = 0; count < 6; count++) begin
      bit [7:0] hop = count == 0 ? 8'h01 : 8'(1 + random_below(255));
      request = frame_bytes(hop, 8'(random32()), 8'(random32()), random32());
      ring_transfer(request, reply);
      if (reply.first_cycle - ring_send_last > 3)
        fail($sformatf("forwarded frame left %0d cycles after its last byte", reply.first_cycle - ring_send_last));
      request[0] = request[0] - 8'd1;
      foreach (request[index])
        if (reply.bytes[index] != request[index])
          fail($sformatf("forwarded frame byte %0d is %02h, expected %02h", index, reply.bytes[index], request[index]));
      $display("ring: frame with hop %0d forwarded %0d cycles after its last byte", hop, reply.first_cycle - ring_send_last);
    end

    // short, long and overlapping frames are dropped
    request = frame_bytes(8'h00, 8'h01, REG_SEED, ~model.seed_reg);
    void'(request.pop_back());
    ring_send(request);
    ring_quiet(40);
    ring_send('{8'h00, 8'h01, REG_SEED, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55});
    ring_quiet(40);
    ring_send('{8'h01});
    ring_quiet(40);
    check_reg(REG_SEED);
    request = frame_bytes(8'h00, 8'h00, REG_ID, 32'h0);
    ring_send(request);
    ring_send(frame_bytes(8'h01, 8'h00, REG_SEED, 32'h0));
    ring_wait_reply(400, reply, received);
    if (!received) fail("no reply to a read of ID");
    if ({reply.bytes[6], reply.bytes[5], reply.bytes[4], reply.bytes[3]} != ID_VALUE || reply.bytes[0] != 8'hFF)
      fail("read of ID followed by an overlapping frame answered wrongly");
    ring_quiet(40);
    check_reg(REG_ID);

    // initialize command with a new seed under traffic
    make_pool(8, 3);
    random_traffic(300, 5);
    wait_idle();
    initialize_under_traffic(random32());
    make_pool(8, 3);
    random_traffic(300, 5);
    wait_idle();
    check_bucket_grouping();
    check_idle_registers();

    // a second command while the first waits for its results has no effect
    ready_forced = 1;
    ready_force_value = 0;
    for (int index = 0; index < 8; index++) void'(issue(OP_PROBE, pool_keys[index], 48'h0));
    settle(100);
    if (op_queue.size() > 0) fail("eight probes were not accepted with res_tready low");
    write_reg(REG_CONTROL, 32'h1);
    begin
      int rises = ready_rises;
      bit [31:0] control, status;
      read_reg(REG_CONTROL, control);
      read_reg(REG_STATUS, status);
      write_reg(REG_CONTROL, 32'h1);
      if (ready_rises != rises || op_tready) fail("op_tready rose while the initialize command waited for results");
      if (status[0] || !status[1] || !control[0])
        fail($sformatf("CONTROL reads %08h and STATUS %08h while the initialize command waits", control, status));
      ready_forced = 0;
      wait_idle();
      model.initialize();
      epoch_seq = ops.size();
      settle(1000);
      if (ready_rises != rises + 1) fail("a second initialize command during the first ran again");
    end
    foreach (pool_keys[index]) void'(issue(OP_PROBE, pool_keys[index], 48'h0));
    wait_idle();
    insert_around_command();

    // counters read under traffic
    fork
      random_traffic(1500, 0, 3);
      begin
        for (int count = 0; count < 3; count++) begin
          check_counters(0);
          check_reg(REG_STATUS, 0);
        end
      end
    join
    wait_idle();
    check_idle_registers();
  endtask

  // last byte of the frame taken lag + 0.5 ring cycles after the core reset release
  task automatic frame_across_core_release(bit [7:0] bytes[$], int lag);
    @(negedge ring_clk);
    assert_core_reset();
    fork
      begin
        repeat (6 + lag) @(negedge ring_clk);
        ring_send(bytes, 1);
      end
      begin
        repeat (12) @(negedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1;
        core_release_cycle = core_cycle;
        watching_ready = 1;
      end
    join
  endtask

  // Each read follows a read of ID, so a reply built from the old data in the crossing
  // shows up as a wrong value.
  task automatic reads_around_core_release();
    int performed = 0, during_init = 0;
    for (int lag = -4; lag <= 10; lag++) begin
      bit [7:0] address = lag % 2 == 0 ? REG_STATUS : REG_CONTROL;
      bit [7:0] control = {5'(random32()), 3'b000};
      bit [31:0] data = random32();
      bit [31:0] value;
      bit error, received;
      frame_t reply;

      wait_idle();
      read_reg(REG_ID, value);
      frame_across_core_release(frame_bytes(8'h00, control, address, data), lag);
      ring_wait_reply(400, reply, received);
      if (!received) fail($sformatf("no reply to a read ending %0d ring cycles after core reset release", lag));
      check_reply(control, address, data, reply, value, error);

      if (!error) begin
        performed++;
        if (watching_ready || reply.first_core_cycle < ready_rise_cycle) begin
          bit [31:0] expected = address == REG_STATUS ? 32'h0000_0002 : 32'h0000_0001;
          during_init++;
          if (value != expected)
            fail($sformatf("register %02h reads %08h while the table initializes after core reset, expected %08h",
                           address, value, expected));
        end
      end
      if (error && lag >= 4)
        fail($sformatf("read ending %0d ring cycles after core reset release failed", lag));
      if (!error && lag <= -1) fail($sformatf("read ending %0d ring cycles before core reset release was performed", -lag));
      wait_ready_after_reset();
      check_reg(REG_STATUS);
    end
    $display("reads around core reset release: %0d of 15 performed, %0d during initialization", performed, during_init);
    if (during_init == 0) fail("no register read was performed while the table initialized after core reset");
  endtask

  // reads cut by a second core reset
  task automatic reads_cut_by_core_reset();
    for (int lag = 1; lag <= 3; lag++)
      for (int step = 0; step < 8; step++) begin
        bit [7:0] control = {5'(random32()), 3'b000};
        bit [31:0] data = random32();
        bit [31:0] value;
        bit error, received;
        frame_t reply;

        wait_idle();
        read_reg(REG_ID, value);
        frame_across_core_release(frame_bytes(8'h00, control, REG_STATUS, data), lag);

        // the last byte was taken half a ring cycle ago
        #(0.001 + 1.25 * step);
        assert_core_reset();
        release_core_reset(32);
        ring_wait_reply(400, reply, received);
        if (!received) fail("no reply to a read pending over a core reset");
        check_reply(control, REG_STATUS, data, reply, value, error);
        if (!error)
          fail($sformatf("read pending when core reset was asserted %0.2f ns after its last byte answered %08h without error",
                         5.0 + 1.25 * step, value));
        wait_ready_after_reset();
      end
  endtask

  // core reset
  task automatic test_reset_core();
    frame_t reply;
    bit [31:0] value;
    bit error;
    bit received;
    for (int episode = 0; episode < 5; episode++) begin
      int seq;
      bit [63:0] key;
      traffic_stop = 0;
      make_pool(6, 3);
      ready_percent = 40 + random_below(61);
      fork
        random_traffic(100000, 2);
        begin
          settle(150 + random_below(900));
          while (op_queue.size() == 0) @(negedge core_clk);
          #(0.01 + 0.001 * random_below(500));
          traffic_stop = 1;
          key = op_queue[0][63:0];
          assert_core_reset();
        end
      join
      if (episode == 1) begin
        // a write pending over the reset fails and stays undone
        release_core_reset(32);
        wait_ready_after_reset();
        wait_idle();
        fork
          ring_send(frame_bytes(8'h00, 8'h01, REG_SEED, 32'h1234_5678));
          begin
            repeat (7) @(posedge ring_clk);
            #0.1;
            @(negedge core_clk);
            assert_core_reset();
          end
        join
        release_core_reset(32);
        ring_wait_reply(400, reply, received);
        if (!received) fail("no reply to a write pending over a core reset");
        if (reply.bytes[1][2:0] != 3'b111 || {reply.bytes[6], reply.bytes[5], reply.bytes[4], reply.bytes[3]} != 32'h1234_5678)
          fail($sformatf("write pending over a core reset answered control %02h", reply.bytes[1]));
        wait_ready_after_reset();
        check_reg(REG_SEED);
      end else if (episode == 2) begin
        // a long reset, over which the ring forwards frames and fails accesses
        settle(8);
        ring_transfer(frame_bytes(8'h01, 8'hA5, 8'h33, 32'hCAFE_F00D), reply);
        if (reply.bytes != frame_bytes(8'h00, 8'hA5, 8'h33, 32'hCAFE_F00D))
          fail("frame forwarded during core reset was changed");
        reg_access(0, REG_ID, 32'h600D_BEEF, value, error);
        if (!error) fail("read during core reset did not fail");
        reg_access(1, REG_INJECT, 32'h1, value, error);
        if (!error) fail("write during core reset did not fail");
        release_core_reset(1);
        wait_ready_after_reset();
        check_reg(REG_INJECT);
      end else begin
        // a beat offered in the first cycle after release
        release_core_reset(32);
        op_queue.push_back(new_op(OP_PROBE, key, 48'h0));
        op_tvalid = 1;
        op_tdata = op_queue[0];
        seq = ops.size();
        wait_ready_after_reset();
        wait_idle();
        if (ops[seq].accept_cycle != ready_rise_cycle)
          fail("beat offered after core reset release was not taken when op_tready rose");
        if (ops[seq].first_beat[123:120] != ST_MISS) fail("table not empty after core reset");
      end
      foreach (pool_keys[index]) void'(issue(OP_PROBE, pool_keys[index], 48'h0));
      wait_idle();
      check_idle_registers();
    end
    reads_around_core_release();
    reads_cut_by_core_reset();
  endtask

  // ring reset
  task automatic test_reset_ring();
    frame_t reply;
    bit received;
    bit [31:0] value;
    bit [63:0] marker;
    int round_trip, seq, performed = 0;
    bit [63:0] kept[$];

    make_pool(8, 3);
    traffic_stop = 0;
    stall_percent = 0;
    ready_percent = 70;

    // sweep of the reset over a pending write, with the core busy
    ring_transfer(frame_bytes(8'h00, 8'h01, REG_SEED, model.seed_reg), reply);
    round_trip = int'(reply.last_cycle - ring_send_last) + 8;
    fork
      random_traffic(1000000, 5);
      begin
        for (int start = 0; start <= round_trip; start++) begin
          bit [31:0] previous = model.seed_reg;
          bit [31:0] data = random32();
          fork
            ring_send(frame_bytes(8'h00, 8'h01, REG_SEED, data));
            begin
              repeat (start) @(negedge ring_clk);
              ring_reset_pulse(4);
            end
          join
          ring_wait_reply(40, reply, received);
          ring_quiet(10);
          read_reg(REG_SEED, value);
          if (value != data && value != previous)
            fail($sformatf("SEED reads %08h after a ring reset over its write of %08h, before %08h", value, data,
                           previous));
          if (received && (reply.bytes[1][2:0] != 3'b011 || value != data))
            fail("write answered on the ring before a ring reset was not performed");
          model.seed_reg = value;
        end
        traffic_stop = 1;
      end
    join
    wait_idle();
    if (ring_resets_with_results == 0) fail("no result transferred while the ring was in reset");

    // a frame in progress at release is ignored
    for (int count = 0; count < 4; count++) begin
      fork
        ring_send(frame_bytes(count % 2 == 1 ? 8'h01 : 8'h00, 8'h01, REG_SEED, ~model.seed_reg));
        begin
          @(negedge ring_clk);
          #0.2;
          assert_ring_reset();
          release_ring_reset(1 + count);
        end
      join
      ring_quiet(30);
    end
    check_reg(REG_SEED);

    // the initialize command is not run again by a ring reset
    ready_percent = 100;
    write_reg(REG_SEED, model.active_seed);
    write_reg(REG_CONTROL, 32'h1);
    settle(600);
    model.initialize();
    for (int count = 0; count < 8; count++) begin
      kept.push_back(fresh_key());
      void'(issue(OP_INSERT, kept[$], 48'(count)));
    end
    wait_idle();
    ring_reset_pulse(4);
    settle(700);
    foreach (kept[index]) expect_op(OP_PROBE, kept[index], 48'h0, ST_MATCH);

    // reset over the command itself: performed once or not at all
    for (int start = 0; start < round_trip; start += 3) begin
      marker = fresh_key();
      expect_op(OP_INSERT, marker, 48'h1, ST_INSERTED);
      fork
        ring_send(frame_bytes(8'h00, 8'h01, REG_CONTROL, 32'h1));
        begin
          repeat (start) @(negedge ring_clk);
          ring_reset_pulse(4);
        end
      join
      ring_wait_reply(40, reply, received);
      ring_quiet(10);
      settle(700);
      unresolved_mode = 1;
      window_payload[marker] = 48'h1;
      run_op(OP_PROBE, marker, 48'h0, seq);
      unresolved_mode = 0;
      if (ops[seq].first_beat[123:120] == ST_MISS) begin
        model.initialize();
        epoch_seq = ops.size();
        performed++;
      end else if (received) fail("initialize command answered on the ring was not performed");
      kept.delete();
      for (int count = 0; count < 4; count++) begin
        kept.push_back(fresh_key());
        void'(issue(OP_INSERT, kept[$], 48'(count)));
      end
      wait_idle();
      settle(700);
      foreach (kept[index]) expect_op(OP_PROBE, kept[index], 48'h0, ST_MATCH);
    end
    $display("ring reset over the initialize command: performed %0d times in %0d tries", performed,
             (round_trip + 2) / 3);
    check_idle_registers();
  endtask

  // both resets
  task automatic test_reset_both();
    frame_t reply;
    bit received;
    for (int episode = 0; episode < 5; episode++) begin
      int seq;
      bit [63:0] key;
      traffic_stop = 0;
      make_pool(6, 3);
      ready_percent = 30 + random_below(71);
      fork
        random_traffic(100000, 3);
        begin
          settle(100 + random_below(600));
          fork
            if (episode % 2 == 0) ring_send(frame_bytes(8'h00, 8'h01, REG_SEED, random32()));
            else ring_send(frame_bytes(8'h01, 8'h00, REG_ID, random32()));
          join_none
          repeat (random_below(14)) @(negedge ring_clk);
          @(negedge core_clk);
          #(0.01 + 0.001 * random_below(500));
          traffic_stop = 1;
          key = op_queue.size() > 0 ? op_queue[0][63:0] : fresh_key();
          ring_rst_n = 0;
          assert_core_reset();
          if (ring_out_frame !== 1'b0) fail("ring_out_frame is not 0 at the asserting edge of ring_rst_n");
          wait fork;
        end
      join
      fork
        release_ring_reset(4);
        begin
          release_core_reset(32);
          op_queue.push_back(new_op(OP_PROBE, key, 48'h0));
          op_tvalid = 1;
          op_tdata = op_queue[0];
          seq = ops.size();
          wait_ready_after_reset();
        end
      join
      wait_idle();
      if (ops[seq].accept_cycle != ready_rise_cycle)
        fail("beat offered after reset release was not taken when op_tready rose");
      if (ops[seq].first_beat[123:120] != ST_MISS) fail("table not empty after both resets");
      foreach (pool_keys[index]) void'(issue(OP_PROBE, pool_keys[index], 48'h0));
      wait_idle();
      ring_wait_reply(40, reply, received);
      ring_quiet(10);
      check_idle_registers();
      make_pool(4, 2);
      traffic_stop = 0;
      random_traffic(200, 5);
      wait_idle();
    end
  endtask

  // scan mode
  // core reset with scan_mode set while the reset is asserted, giving the cycles to op_tready
  task automatic core_reset_in_mode(bit mode, output longint cycles);
    int seq;
    bit [63:0] key = fresh_key();
    wait_idle();
    @(negedge core_clk);
    #(0.01 + 0.001 * random_below(1200));
    assert_core_reset();
    scan_mode = mode;
    release_core_reset(32);
    op_queue.push_back(new_op(OP_PROBE, key, 48'h0));
    op_tvalid = 1;
    op_tdata = op_queue[0];
    seq = ops.size();
    wait_ready_after_reset();
    cycles = ready_rise_cycle - core_release_cycle;
    wait_idle();
    if (ops[seq].accept_cycle != ready_rise_cycle)
      fail($sformatf("beat offered at core reset release with scan_mode = %0d was not taken when op_tready rose", mode));
    if (status_of(seq) != ST_MISS) fail($sformatf("table not empty after core reset with scan_mode = %0d", mode));
  endtask

  // a read of ID whose first byte is driven lag ring cycles after the ring reset release
  task automatic frame_across_ring_release(bit mode, int lag, output bit taken);
    bit [7:0] control = {5'(random32()), 3'b000};
    bit [31:0] data = random32();
    bit [31:0] value;
    bit error;
    frame_t reply;
    @(negedge ring_clk);
    assert_ring_reset();
    scan_mode = mode;
    fork
      release_ring_reset(8);
      begin
        repeat (8 + lag) @(negedge ring_clk);
        ring_send(frame_bytes(8'h00, control, REG_ID, data), 1);
      end
    join
    ring_wait_reply(100, reply, taken);
    if (taken) begin
      check_reply(control, REG_ID, data, reply, value, error);
      if (error || value != model.idle_value(REG_ID))
        fail($sformatf("read of ID across a ring reset release with scan_mode = %0d answered %08h, error %0d", mode,
                       value, error));
    end
    ring_quiet(10);
  endtask

  task automatic test_reset_scan();
    longint functional_cycles, scan_cycles;
    bit taken;
    int first_taken[2];
    ready_percent = 100;
    stall_percent = 0;

    // core reset, released directly from the pin
    for (int round = 0; round < 3; round++) begin
      core_reset_in_mode(0, functional_cycles);
      core_reset_in_mode(1, scan_cycles);
      $display("op_tready rose %0d cycles after core reset release, %0d with scan_mode = 1", functional_cycles,
               scan_cycles);
      if (scan_cycles != functional_cycles - 2)
        fail($sformatf("op_tready rose %0d cycles after core reset release with scan_mode = 1, %0d with scan_mode = 0",
                       scan_cycles, functional_cycles));
    end

    // scan_mode = 1 changes nothing else
    make_pool(6, 3);
    traffic_stop = 0;
    ready_percent = 60;
    random_traffic(300, 3);
    wait_idle();
    check_idle_registers();
    write_reg(REG_SEED, random32());
    write_reg(REG_CONTROL, 32'h1);
    settle(600);
    model.initialize();
    check_idle_registers();

    // core reset under traffic in scan mode
    traffic_stop = 0;
    make_pool(6, 3);
    fork
      random_traffic(100000, 2);
      begin
        settle(200 + random_below(400));
        while (op_queue.size() == 0) @(negedge core_clk);
        #(0.01 + 0.001 * random_below(500));
        traffic_stop = 1;
        assert_core_reset();
      end
    join
    release_core_reset(32);
    wait_ready_after_reset();
    foreach (pool_keys[index]) void'(issue(OP_PROBE, pool_keys[index], 48'h0));
    wait_idle();
    check_idle_registers();

    // ring reset, released directly from the pin
    foreach (first_taken[mode]) begin
      first_taken[mode] = 99;
      for (int lag = -4; lag <= 1; lag++) begin
        frame_across_ring_release(mode, lag, taken);
        if (taken && first_taken[mode] == 99) first_taken[mode] = lag;
        if (!taken && first_taken[mode] != 99)
          fail($sformatf("frame starting %0d ring cycles from the ring reset release with scan_mode = %0d was dropped, %s",
                         lag, mode, "an earlier one was taken"));
      end
    end
    $display("first frame taken %0d ring cycles from the ring reset release, %0d with scan_mode = 1", first_taken[0],
             first_taken[1]);
    if (first_taken[0] != 0) fail($sformatf("first frame taken %0d ring cycles from the ring reset release", first_taken[0]));
    if (first_taken[1] != -2)
      fail($sformatf("first frame taken %0d ring cycles from the ring reset release with scan_mode = 1, expected -2",
                     first_taken[1]));

    // both resets together in scan mode
    fork
      begin
        @(negedge ring_clk);
        assert_ring_reset();
        release_ring_reset(4);
      end
      begin
        @(negedge core_clk);
        assert_core_reset();
        release_core_reset(32);
        wait_ready_after_reset();
      end
    join
    ring_quiet(10);
    check_idle_registers();
    expect_op(OP_PROBE, fresh_key(), 48'h0, ST_MISS);

    // back to functional mode
    @(negedge core_clk);
    assert_core_reset();
    scan_mode = 0;
    release_core_reset(32);
    wait_ready_after_reset();
    if (ready_rise_cycle - core_release_cycle != functional_cycles)
      fail($sformatf("op_tready rose %0d cycles after core reset release back in functional mode, %0d before",
                     ready_rise_cycle - core_release_cycle, functional_cycles));
    check_idle_registers();
  endtask

  // parity
  task automatic test_parity();
    int bucket_index = random_below(NUM_BUCKETS);
    int other_bucket = (bucket_index + 7) % NUM_BUCKETS;
    bit [63:0] key = key_in_bucket(bucket_index, model.active_seed);
    bit [63:0] neighbour = key_in_bucket(bucket_index, model.active_seed);
    bit [63:0] partner = key_in_bucket(bucket_index ^ 1024, model.active_seed);
    bit [63:0] chain_keys[3];
    ready_percent = 100;

    expect_op(OP_INSERT, key, 48'h0, ST_INSERTED);
    expect_op(OP_INSERT, partner, 48'h9, ST_INSERTED);
    write_reg(REG_INJECT, 32'h1);
    check_reg(REG_INJECT);
    check_reg(REG_STATUS);

    // the armed insert stores a bad row behind a good one
    expect_op(OP_INSERT, key, 48'h1, ST_INSERTED);
    check_reg(REG_INJECT);
    expect_op(OP_PROBE, key, 48'h0, ST_PARITY);
    expect_op(OP_PROBE, key, 48'h0, ST_PARITY);
    expect_op(OP_INSERT, key, 48'h2, ST_INSERTED);
    expect_op(OP_PROBE, key, 48'h0, ST_MATCH, 2);
    expect_op(OP_PROBE, neighbour, 48'h0, ST_PARITY);
    expect_op(OP_PROBE, partner, 48'h0, ST_MATCH);
    expect_op(OP_PROBE, key_in_bucket(other_bucket, model.active_seed), 48'h0, ST_MISS);
    expect_op(OP_DELETE, key, 48'h0, ST_PARITY);
    expect_op(OP_DELETE, key, 48'h1, ST_PARITY);
    expect_op(OP_PROBE, key, 48'h0, ST_MATCH, 2);
    expect_op(OP_DELETE, key, 48'h2, ST_DELETED);
    expect_op(OP_DELETE, neighbour, 48'h0, ST_PARITY);
    check_reg(REG_PARITY_COUNT);

    // an armed delete spoils the row before the one it removes
    foreach (chain_keys[index]) chain_keys[index] = key_in_bucket(other_bucket, model.active_seed);
    foreach (chain_keys[index]) expect_op(OP_INSERT, chain_keys[index], 48'(index), ST_INSERTED);
    write_reg(REG_INJECT, 32'h1);
    expect_op(OP_DELETE, chain_keys[0], 48'h0, ST_DELETED);
    check_reg(REG_INJECT);
    expect_op(OP_PROBE, chain_keys[2], 48'h0, ST_MATCH, 2);
    expect_op(OP_DELETE, chain_keys[2], 48'h2, ST_DELETED);
    expect_op(OP_PROBE, chain_keys[1], 48'h0, ST_PARITY);
    expect_op(OP_DELETE, chain_keys[1], 48'h1, ST_PARITY);
    check_reg(REG_PARITY_COUNT);

    // two inserts in flight share one injection
    for (int round = 0; round < 6; round++) begin
      bit [63:0] pair[2];
      int buckets[2];
      int bad = 0;
      buckets[0] = empty_bucket();
      do buckets[1] = empty_bucket(); while (buckets[1] == buckets[0] || buckets[1] == (buckets[0] ^ 1024));
      foreach (pair[index]) pair[index] = key_in_bucket(buckets[index], model.active_seed);
      write_reg(REG_INJECT, 32'h1);
      check_reg(REG_STATUS);

      // the probes below settle which insert took it
      model.inject_armed = 0;
      void'(issue(OP_INSERT, pair[0], 48'h1));
      repeat (round % 3) void'(issue(OP_PROBE, fresh_key(), 48'h0));
      void'(issue(OP_INSERT, pair[1], 48'h2));
      wait_idle();
      check_reg(REG_INJECT);

      unresolved_mode = 1;
      foreach (pair[index]) begin
        int seq;
        window_payload[pair[index]] = 48'(index + 1);
        window_parity[pair[index]] = 1;
        run_op(OP_PROBE, pair[index], 48'h0, seq);
        if (status_of(seq) == ST_PARITY) begin
          model.chain[buckets[index]][0].bad = 1;
          model.parity_count++;
          bad++;
        end
      end
      unresolved_mode = 0;
      if (bad != 1) fail($sformatf("%0d of two inserts armed together took the injection", bad));
      foreach (pair[index]) expect_op(OP_PROBE, pair[index], 48'h0, model.chain[buckets[index]][0].bad ? ST_PARITY : ST_MATCH);
    end
    check_reg(REG_PARITY_COUNT);

    // the failing buckets keep working in consecutive cycles
    repeat (4) begin
      void'(issue(OP_INSERT, key, 48'h4));
      void'(issue(OP_PROBE, key, 48'h0));
      void'(issue(OP_DELETE, key, 48'h4));
      void'(issue(OP_PROBE, neighbour, 48'h0));
      void'(issue(OP_PROBE, partner, 48'h0));
      void'(issue(OP_INSERT, chain_keys[1], 48'h1));
      void'(issue(OP_PROBE, chain_keys[1], 48'h0));
      void'(issue(OP_DELETE, chain_keys[1], 48'h1));
      wait_idle();
    end
    pool_keys = '{key, neighbour, partner, chain_keys[0], chain_keys[1], chain_keys[2]};
    ready_percent = 60;
    random_traffic(300, 0, 3);
    wait_idle();
    check_idle_registers();
  endtask

  // one process a test, so that each compiles as its own routine
  event test_start;
  event test_done;

  always @(test_start) begin
    if (test_name == "smoke") begin
      test_smoke();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "latency") begin
      test_latency();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "workload") begin
      test_workload();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "hazard") begin
      test_hazard();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "delete") begin
      test_delete();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "full") begin
      test_full();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "backpressure") begin
      test_backpressure();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "ring") begin
      test_ring();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "reset_core") begin
      test_reset_core();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "reset_ring") begin
      test_reset_ring();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "reset_both") begin
      test_reset_both();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "parity") begin
      test_parity();
      -> test_done;
    end
  end

  always @(test_start) begin
    if (test_name == "reset_scan") begin
      test_reset_scan();
      -> test_done;
    end
  end

  // run
  string test_list[$];

  initial begin
    string message;
    int start = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    ring_trace = $test$plusargs("ring_trace");
    rng_state = 64'h243F6A8885A308D3 ^ {32'(seed_value), 32'(seed_value) * 32'h9E3779B9};
    repeat (8) void'(random32());
    scan_in = 16'(random32()) | 16'd1;
    model = new();
    message = model.self_test();
    if (message != "") fail($sformatf("model self-test: %s", message));
    $display("test %s, seed %0d, core period %0.3f ns, ring period %0.3f ns", test_name, seed_value, core_period,
             2.0 * ring_half);

    // tests named together, as in +test=reset_both,reset_scan, run in turn
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        test_list.push_back(test_name.substr(start, index - 1));
        start = index + 1;
      end

    watchdog_limit = 0;
    foreach (test_list[index]) begin
      if (!(test_list[index] inside {"smoke", "latency", "workload", "hazard", "delete", "full", "backpressure", "ring",
                                     "reset_core", "reset_ring", "reset_both", "parity", "reset_scan"}))
        fail($sformatf("unknown test %s", test_list[index]));
      case (test_list[index])
        "workload": watchdog_limit += 60000;
        "full":     watchdog_limit += 120000;
        "ring", "reset_ring": watchdog_limit += 300000;
        default:    watchdog_limit += 150000;
      endcase
    end

    #0.1;
    core_rst_n = 0;
    ring_rst_n = 0;
    repeat (40) @(posedge core_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    release_core_reset(0);
    wait_ready_after_reset();
    $display("op_tready rose %0d cycles after core reset release", ready_rise_cycle - core_release_cycle);

    foreach (test_list[index]) begin
      test_name = test_list[index];
      -> test_start;
      @(test_done);
      wait_idle();
      settle(10);
    end

    wait_idle();
    settle(100);
    ring_quiet(5);
    if (pending.size() > 0 || in_packet) fail("result packets still open at the end");
    $display("%0d operations, %0d result beats, %0d packets ahead of an earlier operation, %0d core cycles",
             ops.size(), model.result_count, overtaken, core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
