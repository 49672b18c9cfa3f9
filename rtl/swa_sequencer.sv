// Sequencer of the engine. It keeps up to four head-set descriptors and a present
// bit for every row of the query, key, value and probability halves, loads the
// key banks, and issues one array element a cycle in the phase order S0 S1 O0 S2
// O1 ... with a hold whenever a row is missing or the requantizer would still be
// busy at the next copy. It owns the ports of the six memories and releases each
// half as soon as it is no longer needed.
module swa_sequencer #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst,

  // head-set descriptors
  input  logic         hs_valid,
  output logic         hs_ready,
  input  logic [31:0]  hs_mask,
  input  logic         hs_last,

  // rows from the gather engine
  input  logic         row_valid,
  output logic         row_ready,
  input  logic [1:0]   row_mem,
  input  logic         row_slot,
  input  logic [4:0]   row_token,

  output logic         rel_q,
  output logic         rel_k,
  output logic         rel_v,

  // query, key and value memories (write data is the row data)
  output logic         query_ce,
  output logic         query_we,
  output logic [5:0]   query_addr,
  input  logic [255:0] query_rdata,
  output logic         key_ce,
  output logic         key_we,
  output logic [5:0]   key_addr,
  output logic         value_ce,
  output logic         value_we,
  output logic [5:0]   value_addr,

  // score and probability memories
  output logic         score0_ce,
  output logic         score0_we,
  output logic         score1_ce,
  output logic         score1_we,
  output logic [5:0]   score_addr,
  output logic         prob_ce,
  output logic         prob_we,
  output logic [5:0]   prob_addr,
  input  logic [255:0] prob_rdata,

  // lane array
  output logic         key_load,
  output logic [4:0]   key_row,
  output logic         array_valid,
  output logic         array_clear,
  output logic         array_score,
  output logic         array_pass,
  output logic [4:0]   array_index,
  output logic [8:0]   array_broadcast,
  output logic         copy_score,

  // requantizer
  output logic         copy_out,
  output logic [4:0]   copy_row,
  output logic         copy_pass,
  input  logic         requant_room,

  // softmax
  output logic         job_valid,
  input  logic         job_ready,
  output logic         job_slot,
  output logic [31:0]  job_mask,
  input  logic         softmax_read,
  input  logic [5:0]   softmax_read_addr,
  output logic         softmax_read_grant,
  input  logic         softmax_write,
  input  logic [5:0]   softmax_write_addr,
  output logic         softmax_write_grant
);

  localparam int PASSES = 32 / LANES;

  // descriptors
  logic [31:0] entry_mask [4];
  logic        entry_last [4];
  logic        entry_slot [4];
  logic [1:0]  write_ptr;
  logic [1:0]  score_ptr;
  logic [1:0]  softmax_ptr;
  logic [1:0]  output_ptr;
  logic [2:0]  live;
  logic [1:0]  pending;
  logic [1:0]  waiting;
  logic        next_slot;
  logic        last_scored;
  logic        hs_accept;
  logic [2:0]  unscored;

  // present rows per half
  logic [31:0] query_present [2];
  logic [31:0] key_present [2];
  logic [31:0] value_present [2];
  logic [31:0] prob_present [2];

  // phase and element counters
  logic        active;
  logic        phase_score;
  logic [4:0]  row;
  logic        pass;
  logic [4:0]  index;
  logic        current_slot;
  logic        row_first;
  logic        pass_end;
  logic        last_pass;
  logic        phase_end;
  logic        query_ok;
  logic        output_ok;
  logic        issue;

  // key loader
  logic        banks_ready;
  logic [31:0] loaded;
  logic        loader_slot;
  logic        banks_busy;
  logic [31:0] candidates;
  logic [4:0]  pick_row;
  logic        pick;
  logic        pick_final;
  logic        key_read;
  logic [4:0]  key_read_row;
  logic        key_read_slot;

  // issue pipeline: I reads Q or P, A reads V, B feeds the operand stage,
  // then operand, multiply and accumulate, C copies the row, W writes scores
  logic        i_valid;
  logic        i_score;
  logic [4:0]  i_row;
  logic        i_pass;
  logic [4:0]  i_index;
  logic        i_slot;
  logic        i_end;
  logic        a_valid;
  logic        a_score;
  logic        a_pass;
  logic [4:0]  a_index;
  logic        a_slot;
  logic        a_end;
  logic        b_valid;
  logic        b_score;
  logic [4:0]  b_row;
  logic        b_pass;
  logic [4:0]  b_index;
  logic        b_slot;
  logic        b_end;
  logic [4:0]  a_row;
  logic [2:0]  copy_stage;
  logic        copy_stage_score [3];
  logic [4:0]  copy_stage_row [3];
  logic        copy_stage_pass [3];
  logic        copy_stage_slot [3];
  logic        copy_stage_end [3];
  logic        score_write;
  logic [4:0]  score_write_row;
  logic        score_write_pass;
  logic        score_write_slot;
  logic        score_write_end;

  logic        query_read;
  logic        query_done;
  logic        prob_read;
  logic        value_read;
  logic        query_write;
  logic        key_write;
  logic        value_write;
  logic [255:0] broadcast_row;
  logic [7:0]  broadcast_byte;

  // descriptor store
  assign hs_ready = !live[2];
  assign hs_accept = hs_valid && hs_ready;
  assign unscored = live - 3'(pending);

  always_ff @(posedge clk) begin
    if (hs_accept) begin
      entry_mask[write_ptr] <= hs_mask;
      entry_last[write_ptr] <= hs_last;
      entry_slot[write_ptr] <= next_slot;
    end
  end

  // element readiness
  assign current_slot = phase_score ? entry_slot[score_ptr] : entry_slot[output_ptr];
  assign row_first = index == 5'd0 && !pass;
  assign pass_end = index == 5'd31;
  assign last_pass = pass == 1'(PASSES - 1);
  assign phase_end = pass_end && last_pass && row == 5'd31;
  assign query_ok = !row_first || query_present[current_slot][row];
  assign output_ok = value_present[current_slot][index] && (!row_first || prob_present[current_slot][row]) && (!pass_end || requant_room);
  assign issue = active && (phase_score ? query_ok : output_ok);

  // phase control
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      score_ptr <= '0;
      softmax_ptr <= '0;
      output_ptr <= '0;
      live <= '0;
      pending <= '0;
      waiting <= '0;
      next_slot <= 1'b0;
      last_scored <= 1'b0;
      active <= 1'b0;
      phase_score <= 1'b1;
      row <= '0;
      pass <= 1'b0;
      index <= '0;
    end else begin
      if (hs_accept) begin
        write_ptr <= write_ptr + 2'd1;
        next_slot <= !hs_last && !next_slot;
      end

      if (job_valid && job_ready)
        softmax_ptr <= softmax_ptr + 2'd1;

      waiting <= waiting + 2'(score_write && score_write_end) - 2'(job_valid && job_ready);
      live <= live + 3'(hs_accept) - 3'(issue && phase_end && !phase_score);

      if (!active && banks_ready)
        active <= 1'b1;

      if (issue) begin
        index <= index + 5'd1;
        if (pass_end && last_pass)
          row <= row + 5'd1;
        if (pass_end)
          pass <= !last_pass;
      end

      // after S(n) comes S(n + 1) only at the start of a tile, else O(n - 1)
      if (issue && phase_end && phase_score) begin
        score_ptr <= score_ptr + 2'd1;
        pending <= pending + 2'd1;
        last_scored <= entry_last[score_ptr];
        if (pending == 2'd0 && !entry_last[score_ptr]) begin
          active <= 1'b0;
        end else begin
          phase_score <= 1'b0;
        end
      end

      // after O(n) comes S(n + 2), or O(n + 1) when n + 1 was the last
      if (issue && phase_end && !phase_score) begin
        output_ptr <= output_ptr + 2'd1;
        pending <= pending - 2'd1;
        if (entry_last[output_ptr])
          last_scored <= 1'b0;
        if (!last_scored || entry_last[output_ptr]) begin
          phase_score <= 1'b1;
          active <= banks_ready;
        end
      end
    end
  end

  // key loader: any present row not yet in its bank, lowest first
  assign loader_slot = entry_slot[score_ptr];
  assign banks_busy = (i_valid && i_score) || (a_valid && a_score) || (b_valid && b_score);
  assign candidates = key_present[loader_slot] & ~loaded;

  always_comb begin
    pick_row = '0;
    for (int r = 31; r >= 0; r--) begin
      if (candidates[r])
        pick_row = 5'(r);
    end
  end

  assign pick = unscored != 3'd0 && !banks_ready && !banks_busy && candidates != '0;
  assign pick_final = (loaded | (32'd1 << pick_row)) == '1;

  always_ff @(posedge clk) begin
    if (rst) begin
      banks_ready <= 1'b0;
      loaded <= '0;
      key_read <= 1'b0;
      key_load <= 1'b0;
      rel_k <= 1'b0;
    end else begin
      key_read <= pick;
      key_load <= key_read;
      rel_k <= pick && pick_final;
      if (pick) begin
        loaded[pick_row] <= 1'b1;
        banks_ready <= pick_final;
      end
      if (issue && phase_end && phase_score) begin
        banks_ready <= 1'b0;
        loaded <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    key_read_row <= pick_row;
    key_read_slot <= loader_slot;
    key_row <= key_read_row;
  end

  // issue pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      i_valid <= 1'b0;
      query_read <= 1'b0;
      prob_read <= 1'b0;
      value_read <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      copy_stage <= '0;
      score_write <= 1'b0;
    end else begin
      i_valid <= issue;
      query_read <= issue && phase_score && row_first;
      prob_read <= issue && !phase_score && row_first;
      value_read <= i_valid && !i_score;
      a_valid <= i_valid;
      b_valid <= a_valid;
      copy_stage <= {copy_stage[1:0], b_valid && b_index == 5'd31};
      score_write <= copy_score;
    end
  end

  always_ff @(posedge clk) begin
    i_score <= phase_score;
    i_row <= row;
    i_pass <= pass;
    i_index <= index;
    i_slot <= current_slot;
    i_end <= phase_end;
    a_score <= i_score;
    a_row <= i_row;
    a_pass <= i_pass;
    a_index <= i_index;
    a_slot <= i_slot;
    a_end <= i_end;
    b_score <= a_score;
    b_row <= a_row;
    b_pass <= a_pass;
    b_index <= a_index;
    b_slot <= a_slot;
    b_end <= a_end;
    copy_stage_score[0] <= b_score;
    copy_stage_row[0] <= b_row;
    copy_stage_pass[0] <= b_pass;
    copy_stage_slot[0] <= b_slot;
    copy_stage_end[0] <= b_end;
    for (int s = 1; s < 3; s++) begin
      copy_stage_score[s] <= copy_stage_score[s-1];
      copy_stage_row[s] <= copy_stage_row[s-1];
      copy_stage_pass[s] <= copy_stage_pass[s-1];
      copy_stage_slot[s] <= copy_stage_slot[s-1];
      copy_stage_end[s] <= copy_stage_end[s-1];
    end
    score_write_row <= copy_row;
    score_write_pass <= copy_pass;
    score_write_slot <= copy_stage_slot[2];
    score_write_end <= copy_stage_end[2];
  end

  // broadcast row, loaded the cycle after the Q or P read
  always_ff @(posedge clk) begin
    if (a_valid && a_index == 5'd0 && !a_pass)
      broadcast_row <= a_score ? query_rdata : prob_rdata;
  end

  assign broadcast_byte = broadcast_row[8*b_index +: 8];
  assign array_valid = b_valid;
  assign array_clear = b_valid && b_index == 5'd0;
  assign array_score = b_score;
  assign array_pass = b_pass;
  assign array_index = b_index;
  assign array_broadcast = b_score ? {broadcast_byte[7], broadcast_byte} : {1'b0, broadcast_byte};

  // row copies, in the cycle after the last product reached the accumulators
  assign copy_score = copy_stage[2] && copy_stage_score[2];
  assign copy_out = copy_stage[2] && !copy_stage_score[2];
  assign copy_row = copy_stage_row[2];
  assign copy_pass = copy_stage_pass[2];

  // releases
  always_ff @(posedge clk) begin
    if (rst) begin
      rel_q <= 1'b0;
      rel_v <= 1'b0;
    end else begin
      rel_q <= query_done;
      rel_v <= value_read && a_end;
    end
  end

  // memory ports: the reads are registered, so row_ready is a plain select
  assign query_done = query_read && i_row == 5'd31;

  always_comb begin
    case (row_mem)
      2'd0:    row_ready = !query_read;
      2'd1:    row_ready = !key_read;
      default: row_ready = !value_read;
    endcase
  end

  assign query_write = row_valid && row_ready && row_mem == 2'd0;
  assign key_write = row_valid && row_ready && row_mem == 2'd1;
  assign value_write = row_valid && row_ready && row_mem[1];

  assign query_ce = query_read || query_write;
  assign query_we = query_write;
  assign query_addr = query_read ? {i_slot, i_row} : {row_slot, row_token};
  assign key_ce = key_read || key_write;
  assign key_we = key_write;
  assign key_addr = key_read ? {key_read_slot, key_read_row} : {row_slot, row_token};
  assign value_ce = value_read || value_write;
  assign value_we = value_write;
  assign value_addr = value_read ? {a_slot, a_index} : {row_slot, row_token};

  // scores: the array's write wins, softmax reads both halves at once
  assign softmax_read_grant = softmax_read && !score_write;
  assign score0_we = score_write && (PASSES == 1 || !score_write_pass);
  assign score1_we = score_write && (PASSES == 1 || score_write_pass);
  assign score0_ce = score0_we || softmax_read_grant;
  assign score1_ce = score1_we || softmax_read_grant;
  assign score_addr = score_write ? {score_write_slot, score_write_row} : softmax_read_addr;

  // probabilities: the array's read wins
  assign softmax_write_grant = softmax_write && !prob_read;
  assign prob_ce = prob_read || softmax_write_grant;
  assign prob_we = softmax_write_grant;
  assign prob_addr = prob_read ? {i_slot, i_row} : softmax_write_addr;

  // softmax jobs
  assign job_valid = waiting != 2'd0;
  assign job_slot = entry_slot[softmax_ptr];
  assign job_mask = entry_mask[softmax_ptr];

  // present bits
  always_ff @(posedge clk) begin
    if (rst) begin
      query_present <= '{default: '0};
      key_present <= '{default: '0};
      value_present <= '{default: '0};
      prob_present <= '{default: '0};
    end else begin
      if (query_done)
        query_present[i_slot] <= '0;
      if (pick && pick_final)
        key_present[loader_slot] <= '0;
      if (value_read && a_end) begin
        value_present[a_slot] <= '0;
        prob_present[a_slot] <= '0;
      end
      if (query_write)
        query_present[row_slot][row_token] <= 1'b1;
      if (key_write)
        key_present[row_slot][row_token] <= 1'b1;
      if (value_write)
        value_present[row_slot][row_token] <= 1'b1;
      if (softmax_write_grant)
        prob_present[softmax_write_addr[5]][softmax_write_addr[4:0]] <= 1'b1;
    end
  end

  // Softmax reads score row p in period p, so its read address tells which rows
  // it has read. After row 31 the address runs on through 0 to 3, where the
  // probability row is then already written. Every score write, to either half,
  // must find its row read, so that no score phase overtakes the softmax of the
  // one before.
  score_read_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    score_write |-> waiting == 2'd0 && (job_ready
      || prob_present[softmax_read_addr[5]][softmax_read_addr[4:0]]
      || softmax_read_addr[4:0] > score_write_row
      || softmax_read_addr[4:0] == score_write_row
         && ($past(softmax_read_grant) && $past(softmax_read_addr[4:0]) == score_write_row
             || $past(softmax_read_grant, 2) && $past(softmax_read_addr[4:0], 2) == score_write_row)));

  // no array element in a reset or in the cycle after it
  no_element_after_reset: assert property (@(posedge clk) $past(rst) |-> !(i_valid || a_valid || b_valid));

endmodule
