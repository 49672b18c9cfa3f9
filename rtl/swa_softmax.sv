// Softmax of one head-set. Rows move through four stages of 20 cycles each, every
// stage on its own row: the maximum over the valid keys, the exponents and their
// sum, the reciprocal by a serial divider, and the scaling into probabilities,
// two elements a cycle. A head-set takes 36 such periods, about 720 cycles.
// Score rows alternate between two buffers, and the exponent codes of a row wait
// in one of three buffers until its reciprocal is known.
module swa_softmax (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   sm_shift,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_slot,
  input  logic [31:0]  job_mask,

  // score rows, keys 0 to 15 and 16 to 31
  output logic         read_request,
  output logic [5:0]   read_addr,
  input  logic         read_grant,
  input  logic [255:0] score_low,
  input  logic [255:0] score_high,

  // probability rows
  output logic         write_request,
  output logic [5:0]   write_addr,
  output logic [255:0] write_data,
  input  logic         write_grant
);

  localparam int PERIOD = 20;

  // job and period counters
  logic         busy;
  logic         slot;
  logic [31:0]  mask;
  logic [5:0]   period;
  logic [4:0]   cycle;
  logic         period_end;
  logic         pair_step;
  logic [3:0]   pair;

  // score buffers
  logic [511:0] score_buffer [2];
  logic         read_pending;
  logic         loading;
  logic         load_buffer;

  // maximum
  logic signed [15:0] max_low;
  logic signed [15:0] max_high;
  logic         max_low_valid;
  logic         max_high_valid;
  logic signed [15:0] pair_max;
  logic         pair_valid;
  logic         pair_live;
  logic         pair_first;
  logic signed [15:0] running_max;
  logic         running_valid;
  logic signed [15:0] row_max;

  // exponents and sum
  logic signed [15:0] exp_score_low;
  logic signed [15:0] exp_score_high;
  logic [15:0]  diff_low;
  logic [15:0]  diff_high;
  logic         zero_low;
  logic         zero_high;
  logic         diff_live;
  logic         diff_first;
  logic [3:0]   diff_pair;
  logic [15:0]  shifted_low;
  logic [15:0]  shifted_high;
  logic [8:0]   next_code_low;
  logic [8:0]   next_code_high;
  logic [8:0]   code_low;
  logic [8:0]   code_high;
  logic         code_live;
  logic         code_first;
  logic [15:0]  exp_low;
  logic [15:0]  exp_high;
  logic         exp_live;
  logic         exp_first;
  logic [20:0]  sum;
  logic [287:0] code_buffer [3];
  logic [2:0]   code_write;
  logic [2:0]   code_read;
  logic [287:0] codes;

  // divider
  logic [20:0]  divisor;
  logic [20:0]  remainder;
  logic [20:0]  remainder_now;
  logic [21:0]  doubled;
  logic         fits;
  logic [16:0]  quotient;
  logic [17:0]  reciprocal;

  // scaling
  logic [17:0]  scale_codes;
  logic [15:0]  scale_low;
  logic [15:0]  scale_high;
  logic         scale_live;
  logic [3:0]   scale_pair;
  logic [3:0]   shift;
  logic [21:0]  products_low [3];
  logic [21:0]  products_high [3];
  logic         product_live;
  logic [3:0]   product_pair;
  logic [9:0]   total_low;
  logic [9:0]   total_high;
  logic [7:0]   prob_low;
  logic [7:0]   prob_high;
  logic [255:0] prob_row;
  logic         write_pending;
  logic [4:0]   write_row;

  function automatic logic [15:0] exponent(input logic [8:0] code);
    logic [15:0] base;
    case (code[3:0])
      4'd0:    base = 16'd32768;
      4'd1:    base = 16'd31379;
      4'd2:    base = 16'd30048;
      4'd3:    base = 16'd28774;
      4'd4:    base = 16'd27554;
      4'd5:    base = 16'd26386;
      4'd6:    base = 16'd25268;
      4'd7:    base = 16'd24196;
      4'd8:    base = 16'd23170;
      4'd9:    base = 16'd22188;
      4'd10:   base = 16'd21247;
      4'd11:   base = 16'd20347;
      4'd12:   base = 16'd19484;
      4'd13:   base = 16'd18658;
      4'd14:   base = 16'd17867;
      default: base = 16'd17109;
    endcase
    return code[8] ? 16'd0 : base >> code[7:4];
  endfunction

  // job and period counters
  assign job_ready = !busy;
  assign period_end = cycle == 5'(PERIOD - 1);
  assign pair_step = cycle < 5'd16;
  assign pair = cycle[3:0];

  always_ff @(posedge clk) begin
    shift <= sm_shift;
    if (job_valid && job_ready) begin
      slot <= job_slot;
      mask <= job_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      period <= '0;
      cycle <= '0;
      code_write <= 3'b010;
      read_pending <= 1'b0;
      loading <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      loading <= read_request && read_grant;
      if (read_request && read_grant)
        read_pending <= 1'b0;
      if (write_request && write_grant)
        write_pending <= 1'b0;
      if (write_request && write_grant && write_row == 5'd31)
        busy <= 1'b0;

      if (job_valid && job_ready) begin
        busy <= 1'b1;
        period <= '0;
        cycle <= '0;
        code_write <= 3'b010;
      end else if (busy) begin
        cycle <= period_end ? 5'd0 : cycle + 5'd1;
        if (period_end) begin
          period <= period + 6'd1;
          code_write <= code_read;
        end
        if (cycle == 5'd16 && period < 6'd32)
          read_pending <= 1'b1;
        if (cycle == 5'd17 && period >= 6'd4)
          write_pending <= 1'b1;
      end
    end
  end

  // Row p is read late in period p, after the exponent stage has finished with
  // the buffer. The array writes scores at most once in 32 cycles, so the read is
  // granted by cycle 18 and the buffer is full before period p + 1 begins.
  assign read_request = read_pending;
  assign read_addr = {slot, period[4:0]};

  always_ff @(posedge clk) begin
    if (read_request && read_grant)
      load_buffer <= period[0];
    if (loading)
      score_buffer[load_buffer] <= {score_high, score_low};
  end

  // maximum of row p - 1
  assign max_low = score_buffer[!period[0]][32*pair +: 16];
  assign max_high = score_buffer[!period[0]][32*pair + 16 +: 16];
  assign max_low_valid = mask[2*pair];
  assign max_high_valid = mask[2*pair + 1];

  always_ff @(posedge clk) begin
    pair_live <= pair_step;
    pair_first <= cycle == 5'd0;
    pair_valid <= max_low_valid || max_high_valid;
    if (max_low_valid && (!max_high_valid || max_low > max_high))
      pair_max <= max_low;
    else
      pair_max <= max_high;

    if (pair_live && (pair_first || (pair_valid && (!running_valid || pair_max > running_max)))) begin
      running_max <= pair_max;
      running_valid <= pair_valid;
    end

    if (period_end)
      row_max <= running_max;
  end

  // exponents and sum of row p - 2
  assign exp_score_low = score_buffer[period[0]][32*pair +: 16];
  assign exp_score_high = score_buffer[period[0]][32*pair + 16 +: 16];
  assign shifted_low = diff_low >> shift;
  assign shifted_high = diff_high >> shift;
  assign next_code_low = {zero_low || shifted_low[15:8] != 8'd0, shifted_low[7:0]};
  assign next_code_high = {zero_high || shifted_high[15:8] != 8'd0, shifted_high[7:0]};
  assign code_read = {code_write[1:0], code_write[2]};

  always_ff @(posedge clk) begin
    diff_low <= row_max - exp_score_low;
    diff_high <= row_max - exp_score_high;
    zero_low <= !mask[2*pair];
    zero_high <= !mask[2*pair + 1];
    diff_live <= pair_step;
    diff_first <= cycle == 5'd0;
    diff_pair <= pair;

    code_low <= next_code_low;
    code_high <= next_code_high;
    code_live <= diff_live;
    code_first <= diff_first;
    for (int b = 0; b < 3; b++) begin
      for (int p = 0; p < 16; p++) begin
        if (diff_live && code_write[b] && diff_pair == 4'(p))
          code_buffer[b][18*p +: 18] <= {next_code_high, next_code_low};
      end
    end

    exp_low <= exponent(code_low);
    exp_high <= exponent(code_high);
    exp_live <= code_live;
    exp_first <= code_first;

    if (exp_live)
      sum <= (exp_first ? 21'd0 : sum) + 21'(exp_low) + 21'(exp_high);

    if (period_end)
      divisor <= sum;
  end

  // reciprocal of row p - 3: floor(2^31 / sum) in 17 steps, starting from the
  // remainder 2^14 that the leading quotient bits leave, since sum >= 2^15
  assign remainder_now = cycle == 5'd0 ? 21'd16384 : remainder;
  assign doubled = {remainder_now, 1'b0};
  assign fits = doubled >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (cycle <= 5'd16) begin
      remainder <= fits ? 21'(doubled - {1'b0, divisor}) : doubled[20:0];
      quotient <= {quotient[15:0], fits};
    end
    if (period_end)
      reciprocal <= {1'b0, quotient};
  end

  // probabilities of row p - 4
  assign codes = code_read[0] ? code_buffer[0] : code_read[1] ? code_buffer[1] : code_buffer[2];
  assign scale_codes = codes[18*pair +: 18];
  assign total_low = 10'((33'(products_low[0]) + (33'(products_low[1]) << 6) + (33'(products_low[2]) << 12)) >> 23);
  assign total_high = 10'((33'(products_high[0]) + (33'(products_high[1]) << 6) + (33'(products_high[2]) << 12)) >> 23);
  assign prob_low = total_low[9:8] != 2'd0 ? 8'd255 : total_low[7:0];
  assign prob_high = total_high[9:8] != 2'd0 ? 8'd255 : total_high[7:0];

  always_ff @(posedge clk) begin
    scale_low <= exponent(scale_codes[8:0]);
    scale_high <= exponent(scale_codes[17:9]);
    scale_live <= pair_step;
    scale_pair <= pair;

    for (int k = 0; k < 3; k++) begin
      products_low[k] <= scale_low * reciprocal[6*k +: 6];
      products_high[k] <= scale_high * reciprocal[6*k +: 6];
    end
    product_live <= scale_live;
    product_pair <= scale_pair;

    for (int p = 0; p < 16; p++) begin
      if (product_live && product_pair == 4'(p))
        prob_row[16*p +: 16] <= {prob_high, prob_low};
    end

    if (cycle == 5'd17)
      write_row <= 5'(period - 6'd4);
  end

  // The row is complete after cycle 17 and must be written before the next row's
  // first bytes land at the end of cycle 2. The array reads probabilities at most
  // once in 32 cycles, so the write is granted within two cycles.
  assign write_request = write_pending;
  assign write_addr = {slot, write_row};
  assign write_data = prob_row;

  read_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_pending && cycle == 5'd19));
  write_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_pending && cycle == 5'd2));

endmodule
