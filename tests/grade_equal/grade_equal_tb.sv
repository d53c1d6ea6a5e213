`timescale 1ps/1ps

module grade_equal_tb;

  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int RESET = 2;
  localparam int PHASE = 3;

  localparam int POOL = 16;
  localparam int PAYLOADS = 3;
  localparam int LIVE_MAX = 4096;
  localparam int PORTS = 7;

  localparam int MIX = 0;
  localparam int CHAINS = 1;
  localparam int FILL = 2;
  localparam int CHURN = 3;
  localparam int IDLE = 4;

  localparam logic [3:0] INSERT = 4'd1;
  localparam logic [3:0] DELETE = 4'd2;
  localparam logic [3:0] PROBE = 4'd3;

  int unsigned seed = 1;
  longint cycles = 110000;
  real core_period_ns = 1.111;
  real ring_period_ns = 10.0;
  longint core_period;
  longint core_high;
  longint core_low;
  longint ring_period;
  longint ring_high;
  longint ring_phase;

  logic [63:0] stream [4];

  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;
  logic         op_tvalid = 0;
  logic [127:0] op_tdata = '0;
  logic         res_tready = 0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 0;
  logic [15:0]  scan_in = '0;

  wire         release_op_tready;
  wire         release_res_tvalid;
  wire [127:0] release_res_tdata;
  wire         release_res_tlast;
  wire [7:0]   release_ring_out_data;
  wire         release_ring_out_frame;
  wire [15:0]  release_scan_out;
  wire         grade_op_tready;
  wire         grade_res_tvalid;
  wire [127:0] grade_res_tdata;
  wire         grade_res_tlast;
  wire [7:0]   grade_ring_out_data;
  wire         grade_ring_out_frame;
  wire [15:0]  grade_scan_out;

  hje_release reference (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .op_tvalid      (op_tvalid),
    .op_tready      (release_op_tready),
    .op_tdata       (op_tdata),
    .res_tvalid     (release_res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (release_res_tdata),
    .res_tlast      (release_res_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (release_ring_out_data),
    .ring_out_frame (release_ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out)
  );

  hje_grade grade (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .op_tvalid      (op_tvalid),
    .op_tready      (grade_op_tready),
    .op_tdata       (op_tdata),
    .res_tvalid     (grade_res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (grade_res_tdata),
    .res_tlast      (grade_res_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (grade_ring_out_data),
    .ring_out_frame (grade_ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (grade_scan_out)
  );

  // random streams
  function automatic logic [31:0] draw(input int s);
    logic [63:0] x;
    x = stream[s];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    stream[s] = x;
    return x[63:32];
  endfunction

  function automatic int below(input int s, input int n);
    return int'(draw(s) % n);
  endfunction

  function automatic logic [63:0] wide(input int s);
    return {draw(s), draw(s)};
  endfunction

  // clock edges
  function automatic bit on_edge(input longint t);
    longint phase;
    phase = t % core_period;
    if (phase == 0 || phase == core_low) return 1;
    if (t >= ring_phase) begin
      phase = (t - ring_phase) % ring_period;
      if (phase == 0 || phase == ring_high) return 1;
    end
    return 0;
  endfunction

  initial begin
    forever begin
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      ring_clk = 1;
      #(ring_high) ring_clk = 0;
      #(ring_period - ring_high);
    end
  end

  // hash buckets
  function automatic logic [10:0] bucket_of(input logic [63:0] key);
    logic [31:0] crc;
    crc = 32'd0;
    for (int i = 0; i < 64; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ key[i]) ? 32'h82F63B78 : 32'd0);
    end
    return crc[10:0];
  endfunction

  // The bucket is linear in the key bits, so flipping key bits in Gray code order steps
  // through the buckets reachable from a random key without hashing each candidate again.
  logic [10:0] column [12];

  function automatic logic [63:0] key_in_bucket(input logic [10:0] bucket);
    logic [63:0] key;
    logic [10:0] current;
    int bit_index;

    key = wide(PHASE);
    current = bucket_of(key);
    for (int step = 1; step < 4096 && current != bucket; step++) begin
      bit_index = 0;
      while (((step >> bit_index) & 1) == 0) bit_index++;
      key[bit_index] = ~key[bit_index];
      current = current ^ column[bit_index];
    end
    return (current == bucket) ? key : key_in_bucket(bucket);
  endfunction

  // The pool holds groups of keys that share a bucket under every seed, and keys whose bucket
  // differs only in bit 10 so that their heads share one head word.
  logic [63:0] pool [POOL];
  logic [47:0] payload_pool [PAYLOADS];

  task automatic make_pool();
    for (int i = 0; i < 12; i++) begin
      column[i] = bucket_of(64'd1 << i);
    end
    for (int i = 0; i < POOL; i++) begin
      pool[i] = wide(PHASE);
    end
    for (int i = 1; i < 4; i++) begin
      pool[i] = key_in_bucket(bucket_of(pool[0]));
    end
    for (int i = 5; i < 7; i++) begin
      pool[i] = key_in_bucket(bucket_of(pool[4]));
    end
    pool[7] = key_in_bucket(bucket_of(pool[0]) ^ 11'h400);
    pool[8] = key_in_bucket(bucket_of(pool[4]) ^ 11'h400);
    pool[10] = key_in_bucket(bucket_of(pool[9]));
    for (int i = 0; i < PAYLOADS; i++) begin
      payload_pool[i] = {draw(PHASE), draw(PHASE)};
    end
  endtask

  // rows inserted and not yet picked for a delete
  logic [63:0] live_key [LIVE_MAX];
  logic [47:0] live_payload [LIVE_MAX];
  int live_count = 0;

  // the row taken moves to the end of the list, where it stays until the next insert
  function automatic int take_live();
    int index;
    logic [63:0] key;
    logic [47:0] payload;

    if (live_count == 0) return -1;
    index = below(CORE, live_count);
    live_count--;
    key = live_key[index];
    payload = live_payload[index];
    live_key[index] = live_key[live_count];
    live_payload[index] = live_payload[live_count];
    live_key[live_count] = key;
    live_payload[live_count] = payload;
    return live_count;
  endfunction

  // event counts
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint ops [4];
  longint beats [8];
  longint packets = 0;
  longint packet_length = 0;
  longint longest_packet = 0;
  longint match_packets = 0;
  longint parity_after_match = 0;
  longint res_stalled = 0;
  longint op_stalled = 0;
  longint offers_withdrawn = 0;
  longint core_resets = 0;
  longint core_resets_busy = 0;
  longint core_resets_held = 0;
  longint core_resets_full_queue = 0;
  longint core_resets_frame = 0;
  longint ring_resets = 0;
  longint ring_resets_frame = 0;
  longint frames_sent = 0;
  longint frames_cut = 0;
  longint frames_forwarded = 0;
  longint frames_malformed = 0;
  longint frames_eager = 0;
  longint replies = 0;
  longint reply_errors = 0;
  longint inject_arms = 0;
  longint init_commands = 0;
  longint seed_writes = 0;
  longint parity_count_read = 0;
  longint hazards = 0;
  longint full_contexts = 0;
  longint full_queue = 0;
  longint lane_yields = 0;
  longint injections = 0;
  longint injections_both_lanes = 0;
  longint injections_lane_one = 0;
  longint early_beats = 0;
  longint ingress_idle_loads = 0;

  // comparison
  bit started = 0;
  bit finished = 0;
  longint mismatches = 0;
  longint port_mismatches [PORTS];
  longint beat_mismatches = 0;
  string port_name [PORTS];
  string first_mismatch = "";

  task automatic compare(input int port, input logic [127:0] expected, input logic [127:0] actual,
                         input string domain, input longint cycle);
    if (expected !== actual) begin
      mismatches++;
      port_mismatches[port]++;
      if (port_mismatches[port] == 1) begin
        $display("mismatch %s at %s cycle %0d (%0t): release %0h, grade %0h, res_tvalid %b",
                 port_name[port], domain, cycle, $time, expected, actual, release_res_tvalid);
      end
      if (first_mismatch == "") begin
        first_mismatch = $sformatf("%s at %s cycle %0d", port_name[port], domain, cycle);
      end
      // res_tdata and res_tlast are also reported apart while a beat is offered
      if ((port == 2 || port == 3) && release_res_tvalid === 1'b1) begin
        beat_mismatches++;
        if (beat_mismatches == 1) begin
          $display("mismatch %s on a valid beat at %s cycle %0d (%0t): release %0h, grade %0h",
                   port_name[port], domain, cycle, $time, expected, actual);
        end
      end
    end
  endtask

  task automatic compare_ports(input string domain, input longint cycle);
    compare(0, 128'(release_op_tready), 128'(grade_op_tready), domain, cycle);
    compare(1, 128'(release_res_tvalid), 128'(grade_res_tvalid), domain, cycle);
    compare(2, release_res_tdata, grade_res_tdata, domain, cycle);
    compare(3, 128'(release_res_tlast), 128'(grade_res_tlast), domain, cycle);
    compare(4, 128'(release_ring_out_data), 128'(grade_ring_out_data), domain, cycle);
    compare(5, 128'(release_ring_out_frame), 128'(grade_ring_out_frame), domain, cycle);
    compare(6, 128'(release_scan_out), 128'(grade_scan_out), domain, cycle);
  endtask

  always @(negedge core_clk) begin
    if (started) compare_ports("core", core_cycle);
  end

  always @(negedge ring_clk) begin
    if (started) compare_ports("ring", ring_cycle);
  end

  // traffic settings, changed by phase
  int phase = MIX;
  int gap_percent = 20;
  int ready_mode = 0;
  int ready_run = 0;
  bit init_request = 0;
  longint init_seen = 0;

  function automatic logic [3:0] bad_opcode();
    logic [3:0] opcode;
    opcode = 4'(draw(CORE));
    if (opcode >= 4'd1 && opcode <= 4'd3) opcode = 4'd0;
    return opcode;
  endfunction

  function automatic logic [127:0] next_op();
    logic [3:0]  opcode;
    logic [63:0] key;
    logic [47:0] payload;
    int roll;
    int row;

    roll = below(CORE, 100);
    opcode = PROBE;
    key = pool[below(CORE, POOL)];
    payload = payload_pool[below(CORE, PAYLOADS)];

    case (phase)
      FILL, CHURN: begin
        if (roll < ((phase == FILL) ? 80 : 45)) begin
          opcode = INSERT;
          key = wide(CORE);
          payload = 48'(wide(CORE));
        end else if (roll < ((phase == FILL) ? 92 : 90)) begin
          opcode = DELETE;
        end else if (roll < 97) begin
          opcode = PROBE;
        end else begin
          opcode = bad_opcode();
        end
      end
      CHAINS: begin
        key = pool[below(CORE, 7)];
        if (roll < 25) opcode = INSERT;
        else if (roll < 40) opcode = DELETE;
        else if (roll < 97) opcode = PROBE;
        else opcode = bad_opcode();
      end
      default: begin
        if (roll < 7) opcode = bad_opcode();
        else if (roll < 40) opcode = (live_count > 80) ? DELETE : INSERT;
        else if (roll < 65) opcode = DELETE;
        else if (roll < 97) opcode = PROBE;
        else key = wide(CORE);
      end
    endcase

    // deletes mostly name a row that was inserted, so that heads and middle rows go
    if (opcode == DELETE && below(CORE, 100) < 70) begin
      row = take_live();
      if (row >= 0) begin
        key = live_key[row];
        payload = live_payload[row];
      end
    end
    if (opcode == PROBE && (phase == FILL || phase == CHURN) && live_count > 0) begin
      key = live_key[below(CORE, live_count)];
    end
    return {4'(draw(CORE)), opcode, 8'(draw(CORE)), payload, key};
  endfunction

  // operation and result streams
  bit op_taken = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      op_tvalid <= 0;
      op_tdata <= {wide(CORE), wide(CORE)};
      op_taken = 0;
    end else if (op_tvalid && !op_taken && below(CORE, 1000) != 0) begin
      op_stalled++;
    end else begin
      // About one offer in a thousand waiting cycles is withdrawn or changed, against the AXI
      // rules, since the grade must match under any stimulus.
      if (op_tvalid && !op_taken) offers_withdrawn++;
      op_taken = 0;
      if (!started || finished || phase == IDLE || below(CORE, 100) < gap_percent) begin
        op_tvalid <= 0;
        op_tdata <= {wide(CORE), wide(CORE)};
      end else begin
        op_tvalid <= 1;
        op_tdata <= next_op();
      end
    end
    case (ready_mode)
      0: res_tready <= 1;
      1: res_tready <= below(CORE, 100) < 75;
      2: begin
        if (ready_run == 0) begin
          ready_run = 1 + below(CORE, 40);
          res_tready <= ~res_tready;
        end
        ready_run--;
      end
      default: res_tready <= below(CORE, 100) < 20;
    endcase
    scan_in <= 16'(draw(CORE));
  end

  always @(posedge core_clk) begin
    logic [3:0] status;

    if (started) core_cycle++;
    if (op_tvalid && release_op_tready === 1'b1) begin
      op_taken = 1;
      case (op_tdata[123:120])
        INSERT: ops[0]++;
        DELETE: ops[1]++;
        PROBE: ops[2]++;
        default: ops[3]++;
      endcase
    end
    if (release_res_tvalid === 1'b1 && !res_tready) res_stalled++;
    if (release_res_tvalid === 1'b1 && res_tready) begin
      status = release_res_tdata[123:120];
      beats[status[2:0]]++;
      packet_length++;
      if (status == 4'd2 && live_count < LIVE_MAX) begin
        live_key[live_count] = release_res_tdata[63:0];
        live_payload[live_count] = release_res_tdata[111:64];
        live_count++;
      end
      if (status == 4'd7 && packet_length > 1) parity_after_match++;
      if (release_res_tlast === 1'b1) begin
        packets++;
        if (packet_length > 1) match_packets++;
        if (packet_length > longest_packet) longest_packet = packet_length;
        packet_length = 0;
      end
    end

    // events inside the grade
    if (started && grade.core_rst_sync_n === 1'b1) begin
      if (grade.accept === 1'b1 && grade.hazard === 1'b1) hazards++;
      if (grade.busy_contexts == 8'd17) full_contexts++;
      if (grade.\egress.count  == 3'd4) full_queue++;
      if (grade.\lane_issue.conflict  === 1'b1) lane_yields++;
      if (|grade.\lane_issue.inject ) begin
        injections++;
        if (grade.\lane_issue.issue  == 2'b11) injections_both_lanes++;
        if (grade.\lane_issue.inject [1]) injections_lane_one++;
      end
      if (|(grade.beat_grant & ~grade.beat_last)) early_beats++;
      if (grade.\ingress.main_free  & ~grade.\ingress.skid_valid  & ~grade.\ingress.transfer ) ingress_idle_loads++;
    end
  end

  // ring master
  logic [7:0] frame [10];
  logic [7:0] reply [16];
  int reply_length = 0;
  bit frame_pending = 0;

  logic [7:0] read_only [8] = '{8'h00, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15};

  task automatic make_frame(output int length, output bit answered);
    int roll;
    logic [31:0] data;

    roll = below(RING, 100);
    data = draw(RING);
    length = 7;
    answered = 1;
    frame[0] = 8'd0;
    frame[1] = {5'(draw(RING)), 2'(draw(RING)), 1'b0};
    frame[2] = 8'h04;
    if (init_request) begin
      // initialize command
      init_request = 0;
      frame[1][0] = 1'b1;
      frame[2] = 8'h01;
      data = 32'd1;
    end else if (roll < 35) begin
      // arm INJECT
      frame[1][0] = 1'b1;
      data = 32'd1 | (data & 32'hFFFF_FFFE);
    end else if (roll < 55) begin
      // register read
      frame[2] = (below(RING, 2) == 0) ? 8'(below(RING, 5)) : 8'(8'h10 + below(RING, 6));
    end else if (roll < 63) begin
      // seed
      frame[1][0] = 1'b1;
      frame[2] = 8'h02;
    end else if (roll < 65) begin
      // initialize command
      frame[1][0] = 1'b1;
      frame[2] = 8'h01;
      data[0] = 1'b1;
    end else if (roll < 70) begin
      // writes of 0
      frame[1][0] = 1'b1;
      frame[2] = (below(RING, 2) == 0) ? 8'h01 : 8'h04;
      data[0] = 1'b0;
    end else if (roll < 76) begin
      // read-only register written
      frame[1][0] = 1'b1;
      frame[2] = read_only[below(RING, 8)];
    end else if (roll < 82) begin
      // any address
      frame[1][0] = 1'(draw(RING));
      frame[2] = 8'(draw(RING));
    end else if (roll < 90) begin
      // frame for another node
      frame[0] = 8'(1 + below(RING, 255));
      frame[2] = 8'(draw(RING));
      frames_forwarded++;
    end else if (roll < 96) begin
      // strobe too short or too long
      length = (below(RING, 2) == 0) ? 3 + below(RING, 4) : 8 + below(RING, 3);
      answered = 0;
      frames_malformed++;
    end else begin
      // INJECT written with no wait for the reply
      frame[1][0] = 1'b1;
      answered = 0;
      frames_eager++;
    end
    {frame[6], frame[5], frame[4], frame[3]} = data;
    for (int i = 7; i < 10; i++) begin
      frame[i] = 8'(draw(RING));
    end
  endtask

  initial begin : ring_master
    int length;
    bit answered;
    longint replies_before;
    int wait_cycles;

    wait (started);
    while (!finished) begin
      repeat (1 + below(RING, 8)) begin
        @(negedge ring_clk);
        ring_in_frame <= 0;
        ring_in_data <= 8'(draw(RING));
      end
      if (!ring_rst_n) continue;

      make_frame(length, answered);
      frames_sent++;
      frame_pending = 1;
      replies_before = replies;
      for (int i = 0; i < length; i++) begin
        ring_in_frame <= 1;
        ring_in_data <= frame[i];
        @(negedge ring_clk);
        if (!ring_rst_n) begin
          frames_cut++;
          break;
        end
      end
      ring_in_frame <= 0;
      ring_in_data <= 8'(draw(RING));

      // the next frame waits for the reply, except after a dropped or eager one
      if (answered) begin
        wait_cycles = 0;
        while (replies == replies_before && ring_rst_n && wait_cycles < 300) begin
          @(negedge ring_clk);
          ring_in_data <= 8'(draw(RING));
          wait_cycles++;
        end
      end
      frame_pending = 0;
    end
  end

  always @(posedge ring_clk) begin
    logic [31:0] data;

    if (started) ring_cycle++;
    if (release_ring_out_frame === 1'b1) begin
      if (reply_length < 16) reply[reply_length] = release_ring_out_data;
      reply_length++;
    end else if (reply_length != 0) begin
      replies++;
      data = {reply[6], reply[5], reply[4], reply[3]};
      if (reply_length == 7 && reply[1][1]) begin
        if (reply[1][2]) begin
          reply_errors++;
        end else if (reply[1][0]) begin
          if (reply[2] == 8'h04 && data[0]) inject_arms++;
          if (reply[2] == 8'h02) seed_writes++;
          if (reply[2] == 8'h01 && data[0]) begin
            init_commands++;
            init_seen++;
            live_count = 0;
          end
        end else if (reply[2] == 8'h14) begin
          if (data > parity_count_read) parity_count_read = data;
        end
      end
      reply_length = 0;
    end
  end

  // resets
  // A reset pin never moves on a clock edge, because the two copies may order a reset and a
  // clock of one time step differently.
  task automatic core_reset_edge(input logic value);
    #(100 + below(RESET, 300));
    while (on_edge($time)) #1;
    core_rst_n = value;
  endtask

  task automatic ring_reset_edge(input logic value);
    #(100 + below(RESET, 4000));
    while (on_edge($time)) #1;
    ring_rst_n = value;
  endtask

  initial begin : reset_driver
    int kind;
    int condition;
    int waited;

    repeat (64) @(posedge core_clk);
    core_reset_edge(1'b1);
    @(posedge ring_clk);
    ring_reset_edge(1'b1);
    started = 1;

    while (!finished) begin
      repeat (1000 + below(RESET, 6000)) @(posedge core_clk);
      kind = below(RESET, 4);
      condition = below(RESET, 3);
      waited = 0;
      while (waited < 3000 && !((condition == 0)
                                || (condition == 1 && grade.busy_contexts >= 8'd3)
                                || (condition == 2 && grade.\egress.count  >= 3'd2))) begin
        @(posedge core_clk);
        waited++;
      end

      if (kind != 2) begin
        @(posedge core_clk);
        core_resets++;
        if (grade.busy_contexts != 8'd0) core_resets_busy++;
        if (grade.\egress.count  != 3'd0 || grade.\egress.out_valid  === 1'b1) core_resets_held++;
        if (grade.\egress.count  == 3'd4) core_resets_full_queue++;
        if (frame_pending) core_resets_frame++;
        core_reset_edge(1'b0);
        live_count = 0;
      end
      if (kind != 0 && kind != 1) begin
        @(posedge ring_clk);
        ring_resets++;
        if (frame_pending) ring_resets_frame++;
        ring_reset_edge(1'b0);
      end
      fork
        if (kind != 2) begin
          repeat (32 + below(RESET, 90)) @(posedge core_clk);
          core_reset_edge(1'b1);
        end
        if (kind != 0 && kind != 1) begin
          repeat (4 + below(RESET, 8)) @(posedge ring_clk);
          ring_reset_edge(1'b1);
        end
      join
    end
  end

  // traffic phases
  initial begin : phases
    longint full_before;
    longint init_before;
    int span;

    wait (started);
    forever begin
      gap_percent = (below(PHASE, 4) == 0) ? 0 : below(PHASE, 80);
      ready_mode = below(PHASE, 4);
      span = 2000 + below(PHASE, 6000);
      case (below(PHASE, 10))
        0, 1, 2, 3: phase = MIX;
        4, 5: phase = CHAINS;
        6, 7: begin
          phase = FILL;
          gap_percent = below(PHASE, 10);
          ready_mode = below(PHASE, 2);
        end
        8: phase = IDLE;
        default: begin
          phase = MIX;
          init_request = 1;
        end
      endcase

      if (phase == FILL) begin
        full_before = beats[3];
        span = 0;
        while (beats[3] < full_before + 40 && span < 20000) begin
          @(posedge core_clk);
          span++;
        end
        phase = CHURN;
        span = 1000 + below(PHASE, 3000);
        repeat (span) @(posedge core_clk);
        init_before = init_seen;
        init_request = 1;
        phase = MIX;
        span = 0;
        while (init_seen == init_before && span < 20000) begin
          @(posedge core_clk);
          span++;
        end
      end else begin
        repeat (span) @(posedge core_clk);
      end
    end
  end

  task automatic show(input string name, input longint value);
    $display("  %-52s %0d", name, value);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("core_period=%f", core_period_ns));
    void'($value$plusargs("ring_period=%f", ring_period_ns));
    for (int s = 0; s < 4; s++) begin
      stream[s] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) * 4 + 64'(s) + 1);
      repeat (8) void'(draw(s));
    end
    core_period = longint'(core_period_ns * 1000.0);
    core_high = core_period / 2;
    core_low = core_period - core_high;
    ring_period = longint'(ring_period_ns * 1000.0);
    ring_high = ring_period / 2;
    ring_phase = 1 + below(RESET, int'(ring_period) - 1);
    port_name[0] = "op_tready";
    port_name[1] = "res_tvalid";
    port_name[2] = "res_tdata";
    port_name[3] = "res_tlast";
    port_name[4] = "ring_out_data";
    port_name[5] = "ring_out_frame";
    port_name[6] = "scan_out";
    make_pool();
    $display("seed %0d, %0d core cycles of %0d ps, ring_clk %0d ps from %0d ps",
             seed, cycles, core_period, ring_period, ring_phase);

    wait (started);
    wait (core_cycle >= cycles);
    finished = 1;

    show("operations accepted, insert", ops[0]);
    show("operations accepted, delete", ops[1]);
    show("operations accepted, probe", ops[2]);
    show("operations accepted, undefined opcode", ops[3]);
    show("result beats MATCH", beats[0]);
    show("result beats MISS", beats[1]);
    show("result beats INSERTED", beats[2]);
    show("result beats FULL", beats[3]);
    show("result beats DELETED", beats[4]);
    show("result beats ABSENT", beats[5]);
    show("result beats BAD_OPCODE", beats[6]);
    show("result beats PARITY", beats[7]);
    show("PARITY beats after a MATCH in one packet", parity_after_match);
    show("packets of two or more beats", match_packets);
    show("longest packet, beats", longest_packet);
    show("cycles with res_tvalid 1 and res_tready 0", res_stalled);
    show("cycles with an offer waiting for op_tready", op_stalled);
    show("offers withdrawn or changed before op_tready", offers_withdrawn);
    show("core resets", core_resets);
    show("core resets with contexts busy", core_resets_busy);
    show("core resets with beats held in the egress", core_resets_held);
    show("core resets with the egress queue full", core_resets_full_queue);
    show("core resets with a ring frame pending", core_resets_frame);
    show("ring resets", ring_resets);
    show("ring resets with a frame pending", ring_resets_frame);
    show("frames sent", frames_sent);
    show("frames cut by a ring reset", frames_cut);
    show("frames for another node", frames_forwarded);
    show("frames of a wrong length", frames_malformed);
    show("frames sent without waiting for the last", frames_eager);
    show("frames returned", replies);
    show("frames returned with error", reply_errors);
    show("INJECT armed", inject_arms);
    show("SEED written", seed_writes);
    show("initialize commands taken", init_commands);
    show("highest PARITY_COUNT read", parity_count_read);
    show("grade: operations behind their bucket (hazard)", hazards);
    show("grade: cycles with all 17 contexts busy", full_contexts);
    show("grade: cycles with the egress queue full", full_queue);
    show("grade: bank conflicts, one lane yields", lane_yields);
    show("grade: slot writes with injected parity", injections);
    show("grade: injections with both lanes issuing", injections_both_lanes);
    show("grade: injections on lane 1", injections_lane_one);
    show("grade: early beats of a probe sent", early_beats);
    show("grade: ingress main entry loaded without a beat", ingress_idle_loads);

    for (int port = 0; port < PORTS; port++) begin
      if (port_mismatches[port] != 0) show({"samples with ", port_name[port], " different"}, port_mismatches[port]);
    end
    if (packets == 0 || replies == 0) begin
      $display("FAIL grade equal: %0d result packets and %0d ring replies, the stimulus did not reach the block",
               packets, replies);
    end else if (mismatches != 0) begin
      $display("FAIL grade equal: %0d samples differ, %0d on valid beats, first %s", mismatches,
               beat_mismatches, first_mismatch);
    end else begin
      $display("ok   grade equal: every output equal in %0d core and %0d ring cycles", core_cycle,
               ring_cycle);
    end
    $finish;
  end

endmodule
