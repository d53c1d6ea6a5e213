module hje_ring_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [7:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  logic        core_running;
  logic        ring_clear_n;
  logic        req_toggle;
  logic        pending;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        ack_sync;
  logic [1:0]  ack_delay;
  logic        ack_seen;
  logic        ack_edge;

  logic        ring_running;
  logic        core_clear_n;
  logic        req_sync;
  logic [1:0]  req_delay;
  logic        req_seen;
  logic        req_edge;
  logic        busy;
  logic        finish;
  logic        ack_toggle;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        cut;

  // Each side clears its handshake state while either reset is asserted, and
  // sees the other reset through a plain two-flop synchronizer on its own
  // clock. The incoming toggle passes four flops, two more than that reset,
  // so a toggle cleared by a reset can never arrive ahead of the reset and be
  // taken for a new request or acknowledge.

  // ring side, core reset
  hje_sync core_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_rst_n | acc_valid | cut),
    .q     (core_running)
  );

  assign ring_clear_n = ring_rst_n & core_running;

  // ring side, acknowledge
  hje_sync ack_toggle_sync (
    .clk   (ring_clk),
    .rst_n (ring_clear_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_clear_n) begin
      ack_delay <= 2'b00;
      ack_seen  <= 1'b0;
    end
    else begin
      ack_delay <= {ack_delay[0], ack_sync};
      ack_seen  <= ack_delay[1];
    end
  end

  assign ack_edge = ack_delay[1] ^ ack_seen;

  // ring side, request and response
  always_ff @(posedge ring_clk) begin
    if (req_valid) begin
      write_q <= req_write;
      addr_q  <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending    <= 1'b0;
      req_toggle <= 1'b0;
      rsp_valid  <= 1'b0;
    end
    else begin
      rsp_valid <= 1'b0;
      if (!core_running) begin
        req_toggle <= 1'b0;
        if (pending || req_valid) begin
          pending   <= 1'b0;
          rsp_valid <= 1'b1;
        end
      end
      else if (req_valid) begin
        pending    <= 1'b1;
        req_toggle <= !req_toggle;
      end
      else if (pending && ack_edge) begin
        pending   <= 1'b0;
        rsp_valid <= 1'b1;
      end
    end
  end

  // the core keeps rdata_q and error_q still until the next request
  always_ff @(posedge ring_clk) begin
    if (!core_running) begin
      rsp_rdata <= 32'd0;
      rsp_error <= 1'b1;
    end
    else if (pending && ack_edge) begin
      rsp_rdata <= rdata_q;
      rsp_error <= error_q;
    end
  end

  // core side, ring reset
  hje_sync ring_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_rst_n),
    .q     (ring_running)
  );

  assign core_clear_n = core_rst_n & ring_running;

  // core side, request
  hje_sync req_toggle_sync (
    .clk   (core_clk),
    .rst_n (core_clear_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_clear_n) begin
      req_delay <= 2'b00;
      req_seen  <= 1'b0;
    end
    else begin
      req_delay <= {req_delay[0], req_sync};
      req_seen  <= req_delay[1];
    end
  end

  assign req_edge  = req_delay[1] ^ req_seen;
  assign acc_valid = req_edge & ring_running;
  assign acc_write = write_q;
  assign acc_addr  = addr_q;
  assign acc_wdata = wdata_q;

  // core side, completion
  assign finish = acc_done && (acc_valid || busy);

  // A core reset that lands in the cycle of the access strobe completes the access with the
  // result already held and is kept from the ring side until it is released.
  always_ff @(posedge core_clk) begin
    if (core_rst_n)
      cut <= 1'b0;
    else if (acc_valid)
      cut <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (!core_clear_n) begin
      busy <= 1'b0;
      if (acc_valid)
        ack_toggle <= !ack_toggle;
      else if (!cut)
        ack_toggle <= 1'b0;
    end
    else begin
      if (acc_valid && !acc_done)
        busy <= 1'b1;
      else if (acc_done)
        busy <= 1'b0;

      if (finish)
        ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish && core_clear_n) begin
      rdata_q <= acc_rdata;
      error_q <= acc_error;
    end
  end

endmodule
