`timescale 1ns/1ps

module reset_step_tb;

  localparam real RING_HALF = 5.003;
  localparam longint RING_PS = 10006;
  localparam int RESET_CYCLES = 32;
  localparam int READY_LIMIT = 300;
  localparam int REPLY_LIMIT = 400;
  localparam int MAX_LAG = 3;
  localparam int INDEX_OFFSET = 64;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [31:0] ID_1_0 = 32'h484A4501;
  localparam logic [31:0] ID_1_1 = 32'h484A4502;
  localparam logic [31:0] STATUS_INIT = 32'h0000_0002;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;

  real    period_ns = 1.25;
  real    step_ns = 0.0;
  real    core_high;
  real    core_low;
  longint period_ps;
  longint step_ps;
  longint low_ps;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;
  logic [7:0] ring_in_data = 8'd0;
  logic ring_in_frame = 0;

  wire         op_tready;
  wire         res_tvalid;
  wire [127:0] res_tdata;
  wire         res_tlast;
  wire [7:0]   ring_out_data;
  wire         ring_out_frame;
  wire [15:0]  scan_out;

  hje dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .op_tvalid      (1'b0),
    .op_tready      (op_tready),
    .op_tdata       (128'd0),
    .res_tvalid     (res_tvalid),
    .res_tready     (1'b1),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  function automatic longint to_ps(realtime t);
    return $rtoi(t * 1000.0 + 0.5);
  endfunction

  function automatic longint ceil_div(longint a, longint b);
    return (a + b - 1) / b;
  endfunction

  task automatic fail(string reason);
    $display("FAIL reset step: %s (at %0t)", reason, $realtime);
    $fatal(1);
  endtask

  // clocks
  // Both phases of the core clock are whole picoseconds and add up to the period exactly,
  // so the reset steps do not drift against the clock.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = to_ps(period_ns);
    core_high = (period_ps / 2) / 1000.0;
    core_low = (period_ps - period_ps / 2) / 1000.0;
    low_ps = period_ps - period_ps / 2;
    forever begin
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    #3.217;
    forever begin
      #(RING_HALF) ring_clk = 1;
      #(RING_HALF) ring_clk = 0;
    end
  end

  // core edges at or before a time
  function automatic longint core_edges(longint t_ps);
    if (t_ps < low_ps) return 0;
    return (t_ps - low_ps) / period_ps + 1;
  endfunction

  longint core_count = 0;

  always @(posedge core_clk) begin
    if (to_ps($realtime) != low_ps + core_count * period_ps)
      fail($sformatf("core edge %0d at %0d ps, expected at %0d ps", core_count, to_ps($realtime), low_ps + core_count * period_ps));
    core_count++;
  end

  // frames on ring_out
  bit          watching = 0;
  logic [55:0] incoming;
  int          incoming_count = 0;
  logic [55:0] replies[$];

  always @(posedge ring_clk) begin
    if (watching) begin
      if (ring_out_frame === 1'b1) begin
        if (incoming_count == 7) fail("frame on ring_out is longer than seven bytes");
        incoming[8 * incoming_count +: 8] = ring_out_data;
        incoming_count++;
      end else if (ring_out_frame !== 1'b0) begin
        fail($sformatf("ring_out_frame is %b", ring_out_frame));
      end else if (incoming_count != 0) begin
        if (incoming_count != 7) fail($sformatf("frame of %0d bytes on ring_out", incoming_count));
        replies.push_back(incoming);
        incoming_count = 0;
      end
    end
  end

  // ring master, called at a falling edge of ring_clk
  task automatic send_frame(logic [55:0] frame);
    if (replies.size() != 0) begin
      logic [55:0] stray = replies[0];
      fail($sformatf("unexpected frame on ring_out, %014h", stray));
    end
    if (incoming_count != 0) fail("unexpected frame on ring_out");
    for (int i = 0; i < 7; i++) begin
      ring_in_frame = 1;
      ring_in_data = frame[8 * i +: 8];
      @(negedge ring_clk);
    end
    ring_in_frame = 0;
    ring_in_data = 8'($urandom);
  endtask

  function automatic logic [55:0] read_frame(logic [7:0] address);
    logic [7:0] control = {5'($urandom), 3'b000};
    return {32'($urandom), address, control, 8'h00};
  endfunction

  task automatic wait_reply(string what, output logic [55:0] reply);
    int count = 0;
    while (replies.size() == 0) begin
      if (count == REPLY_LIMIT) fail($sformatf("no reply to %s within %0d ring cycles", what, REPLY_LIMIT));
      @(posedge ring_clk);
      count++;
    end
    reply = replies.pop_front();
  endtask

  // reply fields against the request
  task automatic check_reply(logic [55:0] request, logic [55:0] reply, output logic error, output logic [31:0] value);
    if (reply[7:0] !== 8'hFF) fail($sformatf("reply hop is %02h, expected ff", reply[7:0]));
    if (reply[15:11] !== request[15:11] || reply[8] !== 1'b0 || reply[9] !== 1'b1 || $isunknown(reply[10]))
      fail($sformatf("reply control is %02h for request control %02h", reply[15:8], request[15:8]));
    if (reply[23:16] !== request[23:16])
      fail($sformatf("reply address is %02h, expected %02h", reply[23:16], request[23:16]));
    error = reply[10];
    value = reply[55:24];
    if (error && value !== request[55:24])
      fail($sformatf("failed read of %02h changed the data from %08h to %08h", request[23:16], request[55:24], value));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [55:0] request = read_frame(address);
    logic [55:0] reply;
    logic error;
    @(negedge ring_clk);
    send_frame(request);
    wait_reply($sformatf("a read of %02h", address), reply);
    check_reply(request, reply, error, value);
    if (error) fail($sformatf("read of %02h failed", address));
  endtask

  task automatic wait_ready(output int cycles);
    cycles = 0;
    while (op_tready !== 1'b1) begin
      if (cycles > READY_LIMIT)
        fail($sformatf("op_tready still %b %0d cycles after core reset release", op_tready, READY_LIMIT));
      @(negedge core_clk);
      cycles++;
    end
  endtask

  // sweep
  // The read is pending from the ring edge that takes its last byte (R0) until the crossing
  // answers the node seven ring edges later. The crossing launches its request toggle at R0 + 2,
  // and the core side strobes the registers at the fourth and acknowledges at the sixth core edge
  // after it. Each reset is asserted half a core period after the last core edge at or before the
  // toggle edge, plus m steps. With the step equal to the core period, step m then falls in the
  // middle of core cycle m after the toggle whatever the phase of the two clocks, and never on a
  // core edge. The window spans 2 ring cycles before the toggle edge and 5 after it, so m runs
  // from -ceil(2 ring / step) to ceil(5 ring / step). That is 66 steps for each lag at 1.111 ns
  // and 59 at 1.25 ns, and the first and last fall just outside the window.
  // The ring side sees a core reset through two ring_clk flops, so a reset asserted before R0 + 5
  // must fail the read. A later one arrives after the acknowledge, and the reply may then carry
  // the value read before the reset.
  int first_step;
  int last_step;
  int first_cycle;
  int last_cycle;
  int cycles_hit[1:MAX_LAG][0:2 * INDEX_OFFSET - 1];
  int failed_reads = 0;
  int late_failed = 0;
  int late_performed = 0;
  int ready_worst = 0;

  task automatic cut_read(int lag, int m);
    logic [55:0] request = read_frame(ADDR_STATUS);
    logic [55:0] reply;
    logic [31:0] value;
    logic        error;
    longint      last_byte_ps;
    longint      toggle_ps;
    longint      assert_ps;
    int          index;
    int          ready_cycles;

    // an ID read first, so that a reply built from the crossing's old data shows as a wrong value
    read_register(ADDR_ID, value);
    if (value !== ID_1_0 && value !== ID_1_1) fail($sformatf("ID reads %08h", value));

    @(negedge ring_clk);
    core_rst_n = 0;
    fork
      begin
        repeat (6 + lag) @(negedge ring_clk);
        send_frame(request);
      end
      begin
        repeat (12) @(negedge ring_clk);
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        repeat (12 + lag) @(negedge ring_clk);
        #0.001;
        if (ring_in_frame !== 1'b1 || ring_in_data !== request[55:48]) fail("last byte of the read not on ring_in");
        last_byte_ps = to_ps($realtime) - 1 + RING_PS / 2;
        toggle_ps = last_byte_ps + 2 * RING_PS;
        assert_ps = low_ps + (core_edges(toggle_ps) - 1) * period_ps + period_ps / 2 + m * step_ps;
        if (assert_ps <= to_ps($realtime)) fail($sformatf("step %0d falls before the last byte is driven", m));
        #((assert_ps - to_ps($realtime)) / 1000.0);
        core_rst_n = 0;
        index = int'(core_edges(assert_ps) - core_edges(toggle_ps));
        #0.001;
        if (op_tready !== 1'b0) fail("op_tready is not 0 at the asserting edge of core_rst_n");
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1;
        wait_ready(ready_cycles);
      end
    join

    if (index >= -INDEX_OFFSET && index < INDEX_OFFSET) cycles_hit[lag][index + INDEX_OFFSET]++;
    if (ready_cycles > ready_worst) ready_worst = ready_cycles;

    wait_reply("a read pending over a core reset", reply);
    check_reply(request, reply, error, value);
    if (assert_ps < last_byte_ps + 5 * RING_PS) begin
      if (!error)
        fail($sformatf("read pending when core reset was asserted %0.3f ns after its last byte (lag %0d, core cycle %0d after the request toggle) answered %08h without error",
                       (assert_ps - last_byte_ps) / 1000.0, lag, index, value));
      failed_reads++;
    end else if (error) begin
      late_failed++;
    end else begin
      if (value !== STATUS_INIT)
        fail($sformatf("read performed ahead of a core reset %0.3f ns after its last byte reads %08h, expected %08h",
                       (assert_ps - last_byte_ps) / 1000.0, value, STATUS_INIT));
      late_performed++;
    end

    read_register(ADDR_STATUS, value);
    if (value !== STATUS_IDLE) fail($sformatf("STATUS reads %08h after core reset, expected %08h", value, STATUS_IDLE));
  endtask

  initial begin
    int ready_cycles;
    int missing;
    string holes;

    $timeformat(-9, 3, " ns", 0);
    #0.001;
    void'($value$plusargs("step_ns=%f", step_ns));
    if (step_ns == 0.0) step_ns = period_ns;
    step_ps = to_ps(step_ns);
    first_step = -int'(ceil_div(2 * RING_PS, step_ps));
    last_step = int'(ceil_div(5 * RING_PS, step_ps));
    first_cycle = -int'(ceil_div(2 * RING_PS, period_ps));
    last_cycle = int'(ceil_div(5 * RING_PS, period_ps));
    $display("core period %0.3f ns, ring period %0.3f ns, step %0.3f ns, steps %0d to %0d for each lag",
             period_ps / 1000.0, RING_PS / 1000.0, step_ps / 1000.0, first_step, last_step);

    // both resets from time 0, the core released first
    repeat (64) @(negedge core_clk);
    core_rst_n = 1;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1;
    watching = 1;
    wait_ready(ready_cycles);
    repeat (8) @(negedge ring_clk);

    for (int lag = 1; lag <= MAX_LAG; lag++)
      for (int m = first_step; m <= last_step; m++)
        cut_read(lag, m);

    // every core cycle of the window hit
    missing = 0;
    holes = "";
    for (int lag = 1; lag <= MAX_LAG; lag++)
      for (int cycle = first_cycle; cycle <= last_cycle; cycle++)
        if (cycles_hit[lag][cycle + INDEX_OFFSET] == 0) begin
          missing++;
          if (missing <= 8) holes = {holes, $sformatf(" %0d/%0d", lag, cycle)};
        end
    if (missing != 0)
      fail($sformatf("%0d core cycles of the window not hit (lag/cycle:%s)", missing, holes));

    $display("reads failed as required: %0d; reset after the reply was settled: %0d failed, %0d performed",
             failed_reads, late_failed, late_performed);
    $display("op_tready rose at most %0d cycles after core reset release", ready_worst);
    $display("ok   reset step: %0d reads cut by core reset, core cycles %0d to %0d of the request toggle hit for lags 1 to %0d",
             failed_reads + late_failed + late_performed, first_cycle, last_cycle, MAX_LAG);
    $finish;
  end

endmodule
