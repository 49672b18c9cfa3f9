// Requantizer. Each finished pass of an output row is copied into the result
// register and converted one element a cycle: multiply by RQ_MULT, shift right by
// RQ_SHIFT with round half to even, saturate to INT8. The bytes collect in an
// assembly row, which moves to the output register once complete. A row starts
// only when its assembly is sure to move out in time, so a started row never
// stalls and the sequencer can tell from room when the result register frees up.
module swa_requant #(
  parameter int LANES = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [15:0]         rq_mult,
  input  logic [4:0]          rq_shift,

  input  logic                copy,
  input  logic [4:0]          copy_row,
  input  logic                copy_pass,
  input  logic [LANES*24-1:0] acc_row,
  output logic                room,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [4:0]          out_token,
  output logic [255:0]        out_data
);

  localparam int PASSES = 32 / LANES;
  localparam int INDEX_BITS = LANES == 16 ? 4 : 5;

  // The sequencer decides on the last element of a pass six cycles before its
  // copy, so room promises that the register is read out within seven reads.
  localparam int COPY_LEAD = 6;

  logic signed [23:0] result [LANES];
  logic               result_full;
  logic [4:0]         result_row;
  logic               result_pass;
  logic               reading;
  logic [INDEX_BITS-1:0] read_index;
  logic               can_start;
  logic               read_now;
  logic               row_start;
  logic               read_last;
  logic [1:0]         rows_owned;

  logic               stage1_valid;
  logic signed [23:0] stage1_value;
  logic [4:0]         stage1_position;
  logic [4:0]         stage1_row;
  logic               stage1_last;
  logic               stage2_valid;
  logic signed [28:0] stage2_parts [4];
  logic [4:0]         stage2_position;
  logic [4:0]         stage2_row;
  logic               stage2_last;
  logic               stage3_valid;
  logic signed [39:0] stage3_product;
  logic [4:0]         stage3_position;
  logic [4:0]         stage3_row;
  logic               stage3_last;
  logic               stage4_valid;
  logic signed [39:0] stage4_quotient;
  logic               stage4_guard;
  logic               stage4_sticky;
  logic [4:0]         stage4_position;
  logic [4:0]         stage4_row;
  logic               stage4_last;

  logic [15:0]        mult;
  logic [4:0]         shift;
  logic [39:0]        below;
  logic [39:0]        guard_mask;
  logic [39:0]        sticky_mask;
  logic               round_up;
  logic               over;
  logic               under;
  logic [7:0]         result_byte;

  logic [255:0]       assembly;
  logic               assembly_done;
  logic [4:0]         assembly_row;
  logic               move;

  // result register and read-out
  assign can_start = result_pass || rows_owned == 2'd0 || (rows_owned == 2'd1 && (!out_valid || out_ready));
  assign read_now = result_full && (reading || can_start);
  assign row_start = read_now && !reading && !result_pass;
  assign read_last = read_index == INDEX_BITS'(LANES - 1);
  assign room = !result_full || (reading && 32'(LANES) - 32'(read_index) <= COPY_LEAD + 1);

  always_ff @(posedge clk) begin
    if (copy) begin
      for (int l = 0; l < LANES; l++)
        result[l] <= acc_row[24*l +: 24];
      result_row <= copy_row;
      result_pass <= copy_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_full <= 1'b0;
      reading <= 1'b0;
      read_index <= '0;
    end else begin
      if (read_now) begin
        reading <= !read_last;
        read_index <= read_last ? '0 : read_index + 1'b1;
        if (read_last)
          result_full <= 1'b0;
      end
      if (copy)
        result_full <= 1'b1;
    end
  end

  // configuration and rounding masks, registered since they hold for a tile
  assign below = ~({40{1'b1}} << rq_shift);

  always_ff @(posedge clk) begin
    mult <= rq_mult;
    shift <= rq_shift;
    guard_mask <= below ^ (below >> 1);
    sticky_mask <= below >> 1;
  end

  copy_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(copy && result_full && !(read_now && read_last)));

  // conversion pipeline

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= read_now;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_value <= result[read_index];
    stage1_position <= 5'(32'(result_pass) * LANES + 32'(read_index));
    stage1_row <= result_row;
    stage1_last <= read_last && result_pass == 1'(PASSES - 1);

    for (int k = 0; k < 4; k++)
      stage2_parts[k] <= stage1_value * signed'({1'b0, mult[4*k +: 4]});
    stage2_position <= stage1_position;
    stage2_row <= stage1_row;
    stage2_last <= stage1_last;

    stage3_product <= 40'(stage2_parts[0]) + (40'(stage2_parts[1]) <<< 4) + (40'(stage2_parts[2]) <<< 8) + (40'(stage2_parts[3]) <<< 12);
    stage3_position <= stage2_position;
    stage3_row <= stage2_row;
    stage3_last <= stage2_last;

    stage4_quotient <= stage3_product >>> shift;
    stage4_guard <= |(stage3_product & guard_mask);
    stage4_sticky <= |(stage3_product & sticky_mask);
    stage4_position <= stage3_position;
    stage4_row <= stage3_row;
    stage4_last <= stage3_last;
  end

  // round half to even, saturate
  assign round_up = stage4_guard && (stage4_sticky || stage4_quotient[0]);
  assign over = !stage4_quotient[39] && (stage4_quotient[38:7] != '0 || (stage4_quotient[6:0] == 7'h7f && round_up));
  assign under = stage4_quotient[39] && stage4_quotient[38:7] != '1;
  assign result_byte = over ? 8'h7f : under ? 8'h80 : stage4_quotient[7:0] + 8'(round_up);

  // assembly and output rows
  assign move = assembly_done && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    for (int l = 0; l < 32; l++) begin
      if (stage4_valid && stage4_position == 5'(l))
        assembly[8*l +: 8] <= result_byte;
    end
    if (stage4_valid && stage4_last)
      assembly_row <= stage4_row;
    if (move) begin
      out_data <= assembly;
      out_token <= assembly_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assembly_done <= 1'b0;
      out_valid <= 1'b0;
      rows_owned <= '0;
    end else begin
      rows_owned <= rows_owned + 2'(row_start) - 2'(move);
      if (move)
        assembly_done <= 1'b0;
      if (stage4_valid && stage4_last)
        assembly_done <= 1'b1;
      if (move)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end
  end

endmodule
