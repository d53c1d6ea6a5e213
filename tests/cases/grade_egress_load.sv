module hje_egress
  import hje_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [NUM_CONTEXTS-1:0]        beat_request,
  input  logic [NUM_CONTEXTS-1:0]        beat_last,
  input  logic [NUM_CONTEXTS-1:0][127:0] beat_data,
  output logic [NUM_CONTEXTS-1:0]        beat_grant,
  output logic                           res_tvalid,
  input  logic                           res_tready,
  output logic [127:0]                   res_tdata,
  output logic                           res_tlast,
  output logic                           count_result,
  output logic                           count_miss
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][128:0]       entry;
  logic [DEPTH-1:0]              entry_clk;
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic [2:0]                    count;
  logic                          locked;
  logic [NUM_CONTEXTS-1:0]       owner;
  logic [NUM_CONTEXTS-1:0]       mask;
  logic [NUM_CONTEXTS-1:0]       eligible;
  logic [NUM_CONTEXTS-1:0]       pick;
  logic                          push;
  logic [128:0]                  push_beat;
  logic                          out_valid;
  logic [128:0]                  out_beat;
  logic                          out_load;
  logic                          out_from_queue;
  logic                          queue_write;
  logic                          queue_read;
  logic                          out_clk;

  // a packet in progress keeps the queue to its own context
  assign eligible = locked ? (beat_request & owner) : beat_request;
  assign pick = round_robin(MAX_CONTEXTS'(eligible), MAX_CONTEXTS'(mask))[NUM_CONTEXTS-1:0];
  assign beat_grant = pick & {NUM_CONTEXTS{count != 3'(DEPTH)}};
  assign push = |beat_grant;

  always_comb begin
    push_beat = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (pick[c]) begin
        push_beat = push_beat | {beat_last[c], beat_data[c]};
      end
    end
  end

  // one push a cycle is enough, the stream takes at most one beat a cycle
  assign out_load = ~out_valid | res_tready;
  assign out_from_queue = (count != 0);
  assign queue_read = out_load & out_from_queue;
  assign queue_write = push & ~(out_load & ~out_from_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      locked <= 1'b0;
      mask <= '0;
      out_valid <= 1'b0;
      count_result <= 1'b0;
      count_miss <= 1'b0;
    end else begin
      count_result <= out_valid & res_tready;
      count_miss <= out_valid & res_tready & (out_beat[123:120] == STATUS_MISS);
      if (queue_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (queue_write & ~queue_read) begin
        count <= count + 1'b1;
      end else if (queue_read & ~queue_write) begin
        count <= count - 1'b1;
      end
      if (push) begin
        locked <= ~push_beat[128];
        mask <= mask_above(MAX_CONTEXTS'(pick))[NUM_CONTEXTS-1:0];
      end
      if (out_load) begin
        out_valid <= out_from_queue | push;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      owner <= pick;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    hje_clock_gate entry_gate (
      .clk(clk),
      .enable((push & (write_pointer == 2'(e))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk[e])
    );

    logic [128:0] entry_q;

    always_ff @(posedge entry_clk[e]) begin
      entry_q <= push_beat;
    end

    assign entry[e] = entry_q;
  end

  // output register
  hje_clock_gate out_gate (
    .clk(clk),
    // planted fault: the output register also loads while its beat waits for res_tready
    .enable(out_from_queue | push | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= out_from_queue ? entry[read_pointer] : push_beat;
  end

  assign res_tvalid = out_valid & rst_n;
  assign res_tdata = out_beat[127:0];
  assign res_tlast = out_beat[128];

endmodule
