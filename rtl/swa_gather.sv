// The gather engine walks every set head by head in the order
// K0 Q0 | K1 Q1 V0 | ... | V(last), and each group first waits for a free half
// of its memory. Real tokens become read requests through a short address
// pipeline, and padded tokens become zero rows. Responses return in order, take
// their memory, slot and token from a tag queue, and reach the sequencer
// through a four-entry landing buffer.
module swa_gather (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_por,

  input  logic [31:0]  q_base,
  input  logic [31:0]  k_base,
  input  logic [31:0]  v_base,
  input  logic [31:0]  in_stride,
  input  logic [2:0]   heads,

  // sets from the pad unit
  input  logic         set_valid,
  output logic         set_ready,
  input  logic [351:0] set_index,
  input  logic [31:0]  set_mask,
  input  logic         set_last,
  input  logic         set_empty,

  // west gather port
  output logic         gth_req_valid,
  input  logic         gth_req_ready,
  output logic [31:0]  gth_req_addr,
  input  logic         gth_rsp_valid,
  output logic         gth_rsp_ready,
  input  logic [255:0] gth_rsp_data,

  // sequencer
  output logic         hs_valid,
  input  logic         hs_ready,
  output logic [31:0]  hs_mask,
  output logic         hs_last,
  output logic         row_valid,
  input  logic         row_ready,
  output logic [1:0]   row_mem,
  output logic         row_slot,
  output logic [4:0]   row_token,
  output logic [255:0] row_data,
  input  logic         rel_q,
  input  logic         rel_k,
  input  logic         rel_v,

  // head-set records to the scatter engine
  output logic         record_valid,
  input  logic         record_ready,
  output logic [351:0] record_index,
  output logic [31:0]  record_mask,
  output logic [1:0]   record_head,
  output logic         record_last,
  output logic         record_empty
);

  localparam logic [1:0] MEM_Q = 2'd0;
  localparam logic [1:0] MEM_K = 2'd1;
  localparam logic [1:0] MEM_V = 2'd2;

  typedef enum logic [2:0] {
    WAIT_TILE,
    WAIT_SET,
    HEAD,
    GROUP,
    RECORD,
    MARKER
  } walk_state_t;

  // front set for K and Q, back set for V
  logic [10:0] set_index_q [2][32];
  logic [31:0] set_mask_q [2];
  logic        set_last_q [2];

  walk_state_t state;
  logic        front;
  logic [1:0]  head;
  logic        slot;
  logic        back;
  logic [1:0]  back_head;
  logic        back_slot;
  logic        back_last;
  logic        has_back;
  logic        final_step;
  logic [1:0]  group_mem;
  logic        granted;
  logic [4:0]  token;

  logic [1:0]  credit [3];
  logic [4:0]  inflight;
  logic [2:0]  pending;

  logic        zero_pending;
  logic [1:0]  zero_mem;
  logic        zero_slot;
  logic [4:0]  zero_token;

  // walker decode
  logic        head_wrap;
  logic        front_last;
  logic        use_back;
  logic        token_set;
  logic        token_real;
  logic [10:0] token_index;
  logic [1:0]  token_head;
  logic        token_slot;
  logic        group_free;
  logic        active;
  logic        grant;
  logic        emit;
  logic        zero_load;
  logic        group_done;
  logic        values_start;
  logic        record_pending;
  logic        record_clear;
  logic        step_done;
  logic        set_load;

  assign head_wrap = ({1'b0, head} + 3'd1) == heads;
  assign front_last = set_last_q[front] && head_wrap;
  assign use_back = group_mem == MEM_V;
  assign token_set = use_back ? back : front;
  assign token_real = set_mask_q[token_set][token];
  assign token_index = set_index_q[token_set][token];
  assign token_head = use_back ? back_head : head;
  assign token_slot = use_back ? back_slot : slot;

  always_comb begin
    case (group_mem)
      MEM_Q: group_free = credit[0] != 2'd0;
      MEM_K: group_free = credit[1] != 2'd0;
      default: group_free = credit[2] != 2'd0;
    endcase
  end

  assign active = state == GROUP && granted;
  assign grant = state == GROUP && !granted && group_free;
  assign emit = active && token_real && !inflight[4] && !pending[2];
  assign zero_load = active && !token_real && !zero_pending;
  assign group_done = (emit && token == 5'd31) || zero_load;
  assign record_clear = !record_pending || record_ready;
  assign step_done = (group_done && group_mem == MEM_Q && !has_back)
                  || (group_done && use_back && record_clear)
                  || (state == RECORD && record_ready);
  assign values_start = (group_done && group_mem == MEM_Q && has_back)
                     || (step_done && !final_step && front_last);
  assign set_load = set_valid && set_ready && !(state == WAIT_TILE && set_empty);

  assign set_ready = state == WAIT_TILE || state == WAIT_SET;
  assign hs_valid = state == HEAD;
  assign hs_mask = set_mask_q[front];
  assign hs_last = front_last;

  // The values are walked while their record is offered, and only the end of
  // the step waits for the scatter engine to take it. The back set then acts
  // as a second record slot, so the values of the last head-set of a tile are
  // not held up behind the output phase before them.
  assign record_valid = record_pending || state == MARKER;
  assign record_empty = state == MARKER;
  assign record_mask = set_mask_q[back];
  assign record_head = back_head;
  assign record_last = back_last;

  always_comb begin
    for (int t = 0; t < 32; t++) begin
      record_index[11*t +: 11] = set_index_q[back][t];
    end
  end

  // set registers
  always_ff @(posedge clk) begin
    if (set_load) begin
      for (int t = 0; t < 32; t++) begin
        set_index_q[!front][t] <= set_index[11*t +: 11];
      end
      set_mask_q[!front] <= set_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      set_last_q[0] <= 1'b0;
      set_last_q[1] <= 1'b0;
    end else if (set_load) begin
      set_last_q[!front] <= set_last;
    end
  end

  // walker
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_TILE;
      front <= 1'b0;
      head <= 2'd0;
      slot <= 1'b0;
      back <= 1'b0;
      back_head <= 2'd0;
      back_slot <= 1'b0;
      back_last <= 1'b0;
      has_back <= 1'b0;
      final_step <= 1'b0;
      group_mem <= MEM_K;
      granted <= 1'b0;
      token <= 5'd0;
    end else begin
      if (set_load) begin
        front <= !front;
        head <= 2'd0;
        slot <= state == WAIT_SET && !slot;
        state <= HEAD;
      end

      if (state == WAIT_TILE && set_valid && set_empty) begin
        state <= MARKER;
      end

      if (state == HEAD && hs_ready) begin
        state <= GROUP;
        group_mem <= MEM_K;
        granted <= 1'b0;
        token <= 5'd0;
      end

      if (state == MARKER && record_ready) begin
        state <= WAIT_TILE;
      end

      if (grant) begin
        granted <= 1'b1;
      end

      if (emit) begin
        token <= token + 5'd1;
      end

      if (group_done && group_mem == MEM_K) begin
        group_mem <= MEM_Q;
        granted <= 1'b0;
        token <= 5'd0;
      end

      if (values_start) begin
        state <= GROUP;
        group_mem <= MEM_V;
        granted <= 1'b0;
        token <= 5'd0;
      end

      if (group_done && use_back && !record_clear) begin
        state <= RECORD;
      end

      // end of a step
      if (step_done && final_step) begin
        state <= WAIT_TILE;
        has_back <= 1'b0;
        final_step <= 1'b0;
      end else if (step_done) begin
        back <= front;
        back_head <= head;
        back_slot <= slot;
        back_last <= front_last;
        has_back <= 1'b1;
        if (front_last) begin
          final_step <= 1'b1;
        end else if (head_wrap) begin
          state <= WAIT_SET;
        end else begin
          state <= HEAD;
          head <= head + 2'd1;
          slot <= !slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_pending <= 1'b0;
    end else begin
      record_pending <= values_start || (record_pending && !record_ready);
    end
  end

  // free memory halves
  always_ff @(posedge clk) begin
    if (rst) begin
      credit[0] <= 2'd2;
      credit[1] <= 2'd2;
      credit[2] <= 2'd2;
    end else begin
      credit[0] <= credit[0] + {1'b0, rel_q} - {1'b0, grant && group_mem == MEM_Q};
      credit[1] <= credit[1] + {1'b0, rel_k} - {1'b0, grant && group_mem == MEM_K};
      credit[2] <= credit[2] + {1'b0, rel_v} - {1'b0, grant && group_mem == MEM_V};
    end
  end

  // address pipeline
  logic        s1_valid;
  logic [10:0] s1_index;
  logic [1:0]  s1_mem;
  logic [1:0]  s1_head;
  logic        s2_valid;
  logic [26:0] s2_low;
  logic [20:0] s2_high;
  logic [26:0] s2_base;
  logic [26:0] stride;
  logic [26:0] mem_base;

  assign stride = in_stride[31:5];

  // bases and stride are whole rows
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    {q_base[4:0], k_base[4:0], v_base[4:0], in_stride[4:0]} == 20'd0);

  always_comb begin
    case (s1_mem)
      MEM_Q: mem_base = q_base[31:5];
      MEM_K: mem_base = k_base[31:5];
      default: mem_base = v_base[31:5];
    endcase
  end

  // The index x stride product is split at index bit 6 and added up in the
  // next stage, because the whole product and the sum do not fit one cycle.
  always_ff @(posedge clk) begin
    s1_index <= token_index;
    s1_mem <= group_mem;
    s1_head <= token_head;
    s2_low <= {21'd0, s1_index[5:0]} * stride;
    s2_high <= {16'd0, s1_index[10:6]} * stride[20:0];
    s2_base <= mem_base + {25'd0, s1_head};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= emit;
      s2_valid <= s1_valid;
    end
  end

  // request queue ahead of the port register
  logic [26:0] queue_addr [4];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        req_load;
  logic        req_take;

  assign req_take = gth_req_valid && gth_req_ready;
  assign req_load = !rst && queue_count != 3'd0 && (!gth_req_valid || gth_req_ready);

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      queue_addr[queue_write] <= s2_base + s2_low + {s2_high, 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      pending <= 3'd0;
    end else begin
      queue_write <= queue_write + {1'b0, s2_valid};
      queue_read <= queue_read + {1'b0, req_load};
      queue_count <= queue_count + {2'd0, s2_valid} - {2'd0, req_load};
      pending <= pending + {2'd0, emit} - {2'd0, req_load};
    end
  end

  // port register, kept through a core reset until taken
  logic [26:0] req_addr;

  assign gth_req_addr = {req_addr, 5'd0};

  always_ff @(posedge clk) begin
    if (rst_por) begin
      gth_req_valid <= 1'b0;
    end else begin
      gth_req_valid <= req_load || (gth_req_valid && !gth_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (req_load) begin
      req_addr <= queue_addr[queue_read];
    end
  end

  // owed and stale responses
  logic [4:0] owed;
  logic [4:0] stale;
  logic       rsp_accept;
  logic       rsp_live;

  assign rsp_accept = gth_rsp_valid && gth_rsp_ready;
  assign rsp_live = rsp_accept && stale == 5'd0;

  assert property (@(posedge clk) disable iff (rst_por !== 1'b0) rsp_accept |-> owed != 5'd0);
  assert property (@(posedge clk) disable iff (rst_por !== 1'b0) owed <= 5'd16);

  always_ff @(posedge clk) begin
    if (rst_por) begin
      owed <= 5'd0;
    end else begin
      owed <= owed + {4'd0, req_take} - {4'd0, rsp_accept};
    end
  end

  // On a core reset every request in the port register or at the memory
  // belongs to the aborted tile, so all of them become stale.
  always_ff @(posedge clk) begin
    if (rst_por) begin
      stale <= 5'd0;
    end else if (rst) begin
      stale <= owed + {4'd0, gth_req_valid};
    end else if (rsp_accept && stale != 5'd0) begin
      stale <= stale - 5'd1;
    end
  end

  // Stale requests still hold places at the memory, so they count as in flight.
  always_ff @(posedge clk) begin
    if (rst_por) begin
      inflight <= 5'd0;
    end else if (rst) begin
      inflight <= owed + {4'd0, gth_req_valid};
    end else begin
      inflight <= inflight + {4'd0, emit} - {4'd0, rsp_accept};
    end
  end

  // tag queue
  logic [1:0] tag_mem [16];
  logic       tag_slot [16];
  logic [4:0] tag_token [16];
  logic [3:0] tag_write;
  logic [3:0] tag_read;

  always_ff @(posedge clk) begin
    if (emit) begin
      tag_mem[tag_write] <= group_mem;
      tag_slot[tag_write] <= token_slot;
      tag_token[tag_write] <= token;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= 4'd0;
      tag_read <= 4'd0;
    end else begin
      tag_write <= tag_write + {3'd0, emit};
      tag_read <= tag_read + {3'd0, rsp_live};
    end
  end

  // landing buffer
  logic [255:0] land_data [4];
  logic [1:0]   land_mem [4];
  logic         land_slot [4];
  logic [4:0]   land_token [4];
  logic [1:0]   land_write;
  logic [1:0]   land_read;
  logic [2:0]   land_count;
  logic [2:0]   land_count_next;
  logic         row_zero;
  logic         row_take;
  logic         land_pop;
  logic         zero_pop;
  logic         zero_pending_next;

  assign gth_rsp_ready = !land_count[2] && !rst;

  // The free entry is written in every cycle with room, whether or not a
  // response arrives, to keep gth_rsp_valid off the enables of 264 flops.
  always_ff @(posedge clk) begin
    if (!land_count[2]) begin
      land_data[land_write] <= gth_rsp_data;
      land_mem[land_write] <= tag_mem[tag_read];
      land_slot[land_write] <= tag_slot[tag_read];
      land_token[land_write] <= tag_token[tag_read];
    end
  end

  assign row_take = row_valid && row_ready;
  assign land_pop = row_take && !row_zero;
  assign zero_pop = row_take && row_zero;
  assign land_count_next = land_count + {2'd0, rsp_live} - {2'd0, land_pop};
  assign zero_pending_next = zero_load || (zero_pending && !(zero_pop && zero_token == 5'd31));

  always_ff @(posedge clk) begin
    if (rst) begin
      land_write <= 2'd0;
      land_read <= 2'd0;
      land_count <= 3'd0;
    end else begin
      land_write <= land_write + {1'b0, rsp_live};
      land_read <= land_read + {1'b0, land_pop};
      land_count <= land_count_next;
    end
  end

  // zero rows of padded tokens
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_pending <= 1'b0;
    end else begin
      zero_pending <= zero_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (zero_load) begin
      zero_mem <= group_mem;
      zero_slot <= token_slot;
      zero_token <= token;
    end else if (zero_pop) begin
      zero_token <= zero_token + 5'd1;
    end
  end

  // row channel, responses before zero rows
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_zero <= 1'b0;
    end else if (!row_valid || row_ready) begin
      row_valid <= land_count_next != 3'd0 || zero_pending_next;
      row_zero <= land_count_next == 3'd0;
    end
  end

  assign row_mem = row_zero ? zero_mem : land_mem[land_read];
  assign row_slot = row_zero ? zero_slot : land_slot[land_read];
  assign row_token = row_zero ? zero_token : land_token[land_read];
  assign row_data = row_zero ? 256'd0 : land_data[land_read];

endmodule
