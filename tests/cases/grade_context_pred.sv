module hje_context
  import hje_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 load,
  input  op_t                  load_op,
  input  logic [3:0]           load_opcode,
  input  logic [TAG_W-1:0]     load_tag,
  input  logic [KEY_W-1:0]     load_key,
  input  logic [PAYLOAD_W-1:0] load_payload,
  input  logic                 load_key_parity,
  input  logic                 load_payload_parity,
  input  logic                 load_wait,
  input  logic                 load_head_issued,
  input  logic                 pred_done,
  output logic                 head_request,
  output logic                 head_write,
  output logic [LINK_W-1:0]    head_link,
  input  logic                 head_grant,
  input  logic                 head_read_done,
  input  logic [LINK_W-1:0]    head_read_link,
  input  logic                 head_write_done,
  output logic                 pop_request,
  input  logic                 pop_grant,
  input  logic                 pop_empty,
  input  logic [INDEX_W-1:0]   pop_index,
  output logic                 push_request,
  output logic [INDEX_W-1:0]   push_index,
  input  logic                 push_grant,
  output logic                 slot_request,
  output logic                 slot_write,
  output logic [INDEX_W-1:0]   slot_index,
  output logic [WORD_W-1:0]    slot_data,
  input  logic                 slot_grant,
  input  logic                 return_valid,
  input  logic                 return_write,
  input  logic [WORD_W-1:0]    return_word,
  input  logic                 return_parity_error,
  output logic                 beat_request,
  output logic                 beat_last,
  output logic [127:0]         beat_data,
  input  logic                 beat_grant,
  output logic                 done
);

  typedef enum logic [3:0] {
    IDLE = 4'd0,
    WAIT = 4'd1,
    HEAD_READ = 4'd2,
    HEAD_READ_WAIT = 4'd3,
    POP = 4'd4,
    SLOT = 4'd5,
    SLOT_WAIT = 4'd6,
    HEAD_WRITE = 4'd7,
    HEAD_WRITE_WAIT = 4'd8,
    PUSH = 4'd9,
    BEAT_EARLY = 4'd10,
    BEAT_FINAL = 4'd11,
    RETIRE = 4'd12
  } state_t;

  state_t                 state;
  state_t                 state_next;
  op_t                    op;
  logic [3:0]             opcode;
  logic [TAG_W-1:0]       tag;
  logic [KEY_W-1:0]       key;
  logic [PAYLOAD_W-1:0]   payload;
  logic [KEY_W-1:0]       pred_key;
  logic [PAYLOAD_W-1:0]   pred_payload;
  logic                   pred_key_parity;
  logic                   pred_payload_parity;
  logic [INDEX_W-1:0]     pred_index;
  logic                   pred_is_head;
  logic [LINK_W-1:0]      link;
  logic [INDEX_W-1:0]     row_index;
  logic [3:0]             status;
  logic                   hold;
  logic                   victim;
  logic                   row_return;
  logic                   key_equal;
  logic                   payload_equal;
  logic [LINK_W-1:0]      row_link;
  logic [PAYLOAD_W-1:0]   row_payload;
  logic                   payload_load;
  logic                   pred_load;
  logic                   op_clk;
  logic                   payload_clk;
  logic                   pred_clk;
  logic                   swap;

  assign row_return = (state == SLOT_WAIT) & return_valid & ~return_write;
  assign row_link = return_word[SLOT_NEXT_VALID:SLOT_NEXT_LSB];
  assign row_payload = return_word[KEY_W+:PAYLOAD_W];
  assign key_equal = (return_word[KEY_W-1:0] == key);
  assign payload_equal = (row_payload == payload);
  assign swap = (state == BEAT_EARLY) & beat_grant & (status != STATUS_PARITY);

  // requests
  assign head_request = (state == HEAD_READ) | (state == HEAD_WRITE);
  assign head_write = (state == HEAD_WRITE);
  assign head_link = (op == OP_INSERT) ? {1'b1, row_index} : link;
  assign pop_request = (state == POP);
  assign push_request = (state == PUSH);
  assign push_index = row_index;
  assign slot_request = (state == SLOT);
  assign slot_write = (op == OP_INSERT) | victim;
  assign done = (state == RETIRE);

  always_comb begin
    if (op == OP_INSERT) begin
      slot_index = row_index;
    end else if (victim) begin
      slot_index = pred_index;
    end else begin
      slot_index = link[INDEX_W-1:0];
    end
  end

  assign slot_data = {link_parity(link), pred_payload_parity, pred_key_parity, 1'b1, link, pred_payload, pred_key};

  // result beat
  assign beat_request = (state == BEAT_EARLY) | (state == BEAT_FINAL);
  assign beat_last = (state == BEAT_FINAL);

  always_comb begin
    beat_data = {opcode, status, tag, payload, key};
    if (state == BEAT_EARLY) begin
      beat_data[BEAT_CODE_LSB+:4] = STATUS_MATCH;
    end else if ((status == STATUS_MISS) | (status == STATUS_PARITY)) begin
      beat_data[KEY_W+:PAYLOAD_W] = '0;
    end
  end

  // walk state
  // A probe that already holds a match and finds another sends the older one first
  // (BEAT_EARLY) and reads on only after that, so the second buffer is always free.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (load) begin
          if (load_wait) begin
            state_next = WAIT;
          end else if (load_op == OP_BAD) begin
            state_next = BEAT_FINAL;
          end else if (load_head_issued) begin
            state_next = HEAD_READ_WAIT;
          end else begin
            state_next = HEAD_READ;
          end
        end
      end
      WAIT: begin
        if (pred_done) begin
          state_next = (op == OP_BAD) ? BEAT_FINAL : HEAD_READ;
        end
      end
      HEAD_READ: begin
        if (head_grant) begin
          state_next = HEAD_READ_WAIT;
        end
      end
      HEAD_READ_WAIT: begin
        if (head_read_done) begin
          if (op == OP_INSERT) begin
            state_next = POP;
          end else if (head_read_link[INDEX_W]) begin
            state_next = SLOT;
          end else begin
            state_next = BEAT_FINAL;
          end
        end
      end
      POP: begin
        if (pop_grant) begin
          state_next = pop_empty ? BEAT_FINAL : SLOT;
        end
      end
      SLOT: begin
        if (slot_grant) begin
          state_next = SLOT_WAIT;
        end
      end
      SLOT_WAIT: begin
        if (return_valid & return_write) begin
          state_next = (op == OP_INSERT) ? HEAD_WRITE : PUSH;
        end else if (row_return) begin
          if (return_parity_error) begin
            state_next = hold ? BEAT_EARLY : BEAT_FINAL;
          end else if (op == OP_PROBE) begin
            if (key_equal & hold) begin
              state_next = BEAT_EARLY;
            end else if (row_link[INDEX_W]) begin
              state_next = SLOT;
            end else begin
              state_next = BEAT_FINAL;
            end
          end else if (key_equal & payload_equal) begin
            state_next = pred_is_head ? HEAD_WRITE : SLOT;
          end else if (row_link[INDEX_W]) begin
            state_next = SLOT;
          end else begin
            state_next = BEAT_FINAL;
          end
        end
      end
      HEAD_WRITE: begin
        if (head_grant) begin
          state_next = HEAD_WRITE_WAIT;
        end
      end
      HEAD_WRITE_WAIT: begin
        if (head_write_done) begin
          state_next = (op == OP_INSERT) ? BEAT_FINAL : PUSH;
        end
      end
      PUSH: begin
        if (push_grant) begin
          state_next = BEAT_FINAL;
        end
      end
      BEAT_EARLY: begin
        if (beat_grant) begin
          if ((status != STATUS_PARITY) & link[INDEX_W]) begin
            state_next = SLOT;
          end else begin
            state_next = BEAT_FINAL;
          end
        end
      end
      BEAT_FINAL: begin
        if (beat_grant) begin
          state_next = RETIRE;
        end
      end
      RETIRE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // walk flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_is_head <= 1'b1;
      hold <= 1'b0;
      victim <= 1'b0;
      status <= STATUS_MISS;
    end else if (load) begin
      pred_is_head <= 1'b1;
      hold <= 1'b0;
      victim <= 1'b0;
      status <= (load_op == OP_BAD) ? STATUS_BAD_OPCODE : STATUS_MISS;
    end else begin
      if ((state == HEAD_READ_WAIT) & head_read_done & (op == OP_DELETE)) begin
        status <= STATUS_ABSENT;
      end
      if ((state == POP) & pop_grant) begin
        status <= pop_empty ? STATUS_FULL : STATUS_INSERTED;
      end
      if (row_return) begin
        if (return_parity_error) begin
          status <= STATUS_PARITY;
        end else if (op == OP_PROBE) begin
          if (key_equal) begin
            hold <= 1'b1;
            status <= STATUS_MATCH;
          end
        end else if (key_equal & payload_equal) begin
          victim <= 1'b1;
          status <= STATUS_DELETED;
        end else begin
          pred_is_head <= 1'b0;
        end
      end
      if ((state == BEAT_EARLY) & beat_grant & (status == STATUS_PARITY)) begin
        hold <= 1'b0;
      end
    end
  end

  // walk pointers
  always_ff @(posedge clk) begin
    if ((state == HEAD_READ_WAIT) & head_read_done) begin
      link <= head_read_link;
    end
    if ((state == POP) & pop_grant) begin
      row_index <= pop_index;
    end
    if ((state == SLOT) & slot_grant & ~slot_write) begin
      row_index <= link[INDEX_W-1:0];
    end
    if (row_return) begin
      link <= row_link;
      if ((op == OP_DELETE) & ~return_parity_error & ~(key_equal & payload_equal)) begin
        pred_index <= row_index;
      end
    end
  end

  // operation fields
  hje_clock_gate op_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op <= load_op;
    opcode <= load_opcode;
    tag <= load_tag;
    key <= load_key;
  end

  // result payload, replaced by each probe match
  assign payload_load = load | (row_return & ~return_parity_error & (op == OP_PROBE) & key_equal & ~hold) | swap;

  hje_clock_gate payload_gate (
    .clk(clk),
    .enable(payload_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (load) begin
      payload <= load_payload;
    end else if (swap) begin
      payload <= pred_payload;
    end else begin
      payload <= row_payload;
    end
  end

  // predecessor row, also the second match buffer of a probe
  assign pred_load = load | (row_return & ~return_parity_error & ((op == OP_PROBE) ? (key_equal & hold) : ~(key_equal & payload_equal)));

  hje_clock_gate pred_gate (
    .clk(clk),
    // planted fault: every returned row is taken, also a match or a delete's victim
    .enable(load | row_return | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    if (load) begin
      pred_key <= load_key;
      pred_payload <= load_payload;
      pred_key_parity <= load_key_parity;
      pred_payload_parity <= load_payload_parity;
    end else begin
      pred_key <= return_word[KEY_W-1:0];
      pred_payload <= row_payload;
      pred_key_parity <= return_word[SLOT_KEY_PARITY];
      pred_payload_parity <= return_word[SLOT_PAYLOAD_PARITY];
    end
  end

endmodule
