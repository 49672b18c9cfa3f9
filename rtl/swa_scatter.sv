// The scatter engine keeps the record of one head-set at a time and takes its
// 32 output rows in order. It drops the rows of padded tokens and writes
// the others through a two-entry queue whose head is the port register, with
// each address formed ahead of its row. tile_done pulses when the last
// head-set, or the end marker of an empty tile, has passed and the queue has
// drained.
module swa_scatter (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_por,

  input  logic [31:0]  out_base,
  input  logic [31:0]  out_stride,

  // rows from the sequencer
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [4:0]   out_token,
  input  logic [255:0] out_data,

  // west scatter port
  output logic         sct_valid,
  input  logic         sct_ready,
  output logic [31:0]  sct_addr,
  output logic [255:0] sct_data,

  output logic         tile_done,

  // head-set records from the gather engine
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [351:0] record_index,
  input  logic [31:0]  record_mask,
  input  logic [1:0]   record_head,
  input  logic         record_last,
  input  logic         record_empty
);

  // head-set record
  logic [10:0] index_q [32];
  logic [31:0] mask_q;
  logic [1:0]  head_q;
  logic        last_q;
  logic        present;
  logic        record_push;
  logic        record_pop;
  logic        marker;

  // An end marker only comes with an empty tile, when no record is held, so
  // it ends the tile at once and is not stored.
  assign record_ready = !present;
  assign marker = record_valid && record_ready && record_empty;
  assign record_push = record_valid && record_ready && !record_empty;

  always_ff @(posedge clk) begin
    if (record_push) begin
      for (int t = 0; t < 32; t++) begin
        index_q[t] <= record_index[11*t +: 11];
      end
      mask_q <= record_mask;
      head_q <= record_head;
      last_q <= record_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      present <= 1'b0;
    end else begin
      present <= record_push || (present && !record_pop);
    end
  end

  // address of the next row
  logic [4:0]  token;
  logic [1:0]  settle;
  logic        row_take;
  logic        a_real;
  logic [10:0] a_index;
  logic [1:0]  a_head;
  logic        b_real;
  logic [26:0] b_low;
  logic [20:0] b_high;
  logic [26:0] b_base;
  logic        c_real;
  logic [26:0] c_addr;
  logic [26:0] stride;

  assign stride = out_stride[31:5];

  assert property (@(posedge clk) disable iff (rst !== 1'b0) {out_base[4:0], out_stride[4:0]} == 10'd0);

  // These stages run freely on the record and token, and settle counts the
  // cycles since either last changed.
  always_ff @(posedge clk) begin
    a_real <= mask_q[token];
    a_index <= index_q[token];
    a_head <= head_q;
    b_real <= a_real;
    b_low <= {21'd0, a_index[5:0]} * stride;
    b_high <= {16'd0, a_index[10:6]} * stride[20:0];
    b_base <= out_base[31:5] + {25'd0, a_head};
    c_real <= b_real;
    c_addr <= b_base + b_low + {b_high, 6'd0};
  end

  always_ff @(posedge clk) begin
    if (rst || row_take || !present) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // row intake
  logic skid_valid;
  logic enqueue;
  logic finish;

  assign out_ready = present && settle == 2'd3 && !(c_real && skid_valid);
  assign row_take = out_valid && out_ready;
  assign enqueue = row_take && c_real;
  assign record_pop = row_take && token == 5'd31;
  assign finish = marker || (row_take && token == 5'd31 && last_q);

  // rows arrive in token order
  assert property (@(posedge clk) disable iff (rst !== 1'b0) row_take |-> out_token == token);

  always_ff @(posedge clk) begin
    if (rst) begin
      token <= 5'd0;
    end else if (row_take) begin
      token <= token + 5'd1;
    end
  end

  // output queue, port register and skid entry
  logic [26:0]  skid_addr;
  logic [255:0] skid_data;
  logic [26:0]  port_addr;
  logic         port_free;
  logic         port_load;

  assign port_free = !sct_valid || sct_ready;
  assign port_load = !rst && port_free && (skid_valid || enqueue);
  assign sct_addr = {port_addr, 5'd0};

  always_ff @(posedge clk) begin
    if (rst_por) begin
      sct_valid <= 1'b0;
    end else begin
      sct_valid <= port_load || (sct_valid && !sct_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (port_load && skid_valid) begin
      port_addr <= skid_addr;
      sct_data <= skid_data;
    end else if (port_load) begin
      port_addr <= c_addr;
      sct_data <= out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !port_free && (enqueue || skid_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue) begin
      skid_addr <= c_addr;
      skid_data <= out_data;
    end
  end

  // tile end
  logic ending;
  logic drained;

  assign drained = !sct_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      ending <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      tile_done <= ending && drained;
      ending <= finish || (ending && !drained);
    end
  end

endmodule
