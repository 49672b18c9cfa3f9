// Voxel intake, window id and insertion into the per-window lists. Every
// accepted beat runs down a fixed pipeline: three cycles to find its window
// (threshold compare, column and row encode, window number) and four to link
// a kept voxel in after its window's tail. A beat is taken at most every
// fourth cycle, so no stage ever waits. After vox_last the row buffer is
// written back and the walk starts on the memories that this unit owns.
module swa_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_por,

  // configuration and tile
  input  logic         start,
  input  logic [4:0]   window_edge,
  input  logic         shift,
  input  logic         order,
  input  logic [4:0]   grid_x,
  input  logic [4:0]   grid_y,
  output logic [11:0]  kept_count,
  output logic [11:0]  drop_count,
  output logic         drop,

  // voxel stream
  input  logic         vox_valid,
  output logic         vox_ready,
  input  logic [63:0]  vox_data,
  input  logic         vox_last,

  // walk
  output logic         walk_start,
  output logic [255:0] occupied,
  input  logic         occupied_clear,
  input  logic [7:0]   occupied_clear_window,
  input  logic         walk_table_read,
  input  logic [7:0]   walk_table_addr,
  output logic [22:0]  walk_table_rdata,
  input  logic         walk_index_read,
  input  logic [7:0]   walk_index_row,
  output logic [63:0]  index_rdata0,
  output logic [63:0]  index_rdata1
);

  logic intake;
  logic open_tile;
  logic owned;
  logic discard;
  logic accept;
  logic take;
  logic beat_valid;
  logic compare_valid;
  logic encode_valid;
  logic [3:0] insert_stage;
  logic finish;
  logic unused_beat_bits;

  assign unused_beat_bits = ^vox_data[62:32];

  // intake
  assign discard = open_tile && !owned;
  assign vox_ready = !rst && (discard || (intake && !beat_valid && !compare_valid && !encode_valid));
  assign accept = vox_valid && vox_ready;
  assign take = accept && !discard;

  // The open-tile flag is port state: it survives a core reset, so the rest
  // of an aborted tile is discarded up to its vox_last.
  always_ff @(posedge clk) begin
    if (rst_por)
      open_tile <= 1'b0;
    else if (accept)
      open_tile <= !vox_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intake <= 1'b0;
      owned <= 1'b0;
    end else begin
      if (start)
        intake <= 1'b1;
      else if (take && vox_last)
        intake <= 1'b0;
      if (take)
        owned <= !vox_last;
    end
  end

  // voxel index, saturating at 2048
  logic [11:0] next_index;

  always_ff @(posedge clk) begin
    if (start)
      next_index <= '0;
    else if (take && !vox_data[63] && !next_index[11])
      next_index <= next_index + 12'd1;
  end

  // beat register
  logic [15:0] beat_x;
  logic [15:0] beat_y;
  logic        beat_none;
  logic        beat_last;
  logic [11:0] beat_index;

  always_ff @(posedge clk) begin
    if (take) begin
      beat_x <= vox_data[15:0];
      beat_y <= vox_data[31:16];
      beat_none <= vox_data[63];
      beat_last <= vox_last;
      beat_index <= next_index;
    end
  end

  // stage valid bits
  logic voxel_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      compare_valid <= 1'b0;
      encode_valid <= 1'b0;
      insert_stage <= '0;
      finish <= 1'b0;
    end else begin
      beat_valid <= take;
      compare_valid <= beat_valid;
      encode_valid <= compare_valid;
      insert_stage <= {insert_stage[2:0], encode_valid};
      finish <= insert_stage[3] && voxel_last;
    end
  end

  // The walk's window search trails the occupancy by three cycles. The last
  // bit is set in insertion stage 2, so the walk must not start earlier.
  assign walk_start = finish;

  // Compare each coordinate with the start of every column, k * edge - s for
  // k = 1 to 16, instead of dividing. The thresholds depend on the
  // configuration alone, which is held while the tile runs.
  logic [3:0]  half_edge;
  logic [8:0]  column_start [16];
  logic [15:0] x_past;
  logic [15:0] y_past;

  assign half_edge = shift ? window_edge[4:1] : 4'd0;

  always_comb begin
    for (int k = 0; k < 16; k++)
      column_start[k] = 9'(k + 1) * {4'd0, window_edge} - {5'd0, half_edge};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      x_past[k] <= beat_x[15:9] != '0 || beat_x[8:0] >= column_start[k];
      y_past[k] <= beat_y[15:9] != '0 || beat_y[8:0] >= column_start[k];
    end
  end

  // encode
  function automatic logic [3:0] count_passed(input logic [15:0] past);
    logic [3:0] count;
    count = 4'd0;
    for (int k = 0; k < 15; k++)
      count = count | ({4{past[k] && !past[k + 1]}} & 4'(k + 1));
    return count;
  endfunction

  logic [3:0] last_column;
  logic [3:0] last_row;
  logic [3:0] window_x;
  logic [3:0] window_y;
  logic       keep;

  assign last_column = 4'(grid_x - 5'd1);
  assign last_row = 4'(grid_y - 5'd1);

  always_ff @(posedge clk) begin
    window_x <= count_passed(x_past);
    window_y <= count_passed(y_past);
    keep <= !x_past[last_column] && !y_past[last_row] && !beat_index[11] && !beat_none;
  end

  // counts
  assign drop = encode_valid && !keep && !beat_none;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      kept_count <= '0;
      drop_count <= '0;
    end else begin
      if (encode_valid && keep)
        kept_count <= kept_count + 12'd1;
      if (drop && drop_count != 12'hFFF)
        drop_count <= drop_count + 12'd1;
    end
  end

  // window number
  logic [3:0]  major;
  logic [3:0]  minor;
  logic [4:0]  minor_count;
  logic [7:0]  window;
  logic [10:0] voxel;
  logic        voxel_keep;

  assign major = order ? window_x : window_y;
  assign minor = order ? window_y : window_x;
  assign minor_count = order ? grid_y : grid_x;

  always_ff @(posedge clk) begin
    if (encode_valid) begin
      window <= {4'd0, major} * {3'd0, minor_count} + {4'd0, minor};
      voxel <= beat_index[10:0];
      voxel_last <= beat_last;
      voxel_keep <= keep;
    end
  end

  // Insertion, one stage a cycle:
  //   0  read the table, look up occupancy, write back the row buffer on a new row
  //   1  register count and tail
  //   2  write the table; link in the row buffer, or read the tail's row
  //   3  write the tail's row back, with the head into the row buffer
  logic        lookup;
  logic        update;
  logic        was_occupied;
  logic [8:0]  buffer_row;
  logic        row_change;
  logic [11:0] list_count;
  logic [10:0] list_tail;
  logic        tail_in_buffer;
  logic        new_list;
  logic        buffer_link;
  logic        tail_read;
  logic        tail_write;
  logic        flush;
  logic [31:0] table_rdata;

  assign lookup = insert_stage[0] && voxel_keep;
  assign update = insert_stage[2] && voxel_keep;
  assign row_change = lookup && voxel[10:2] != buffer_row;
  assign flush = row_change || finish;
  assign tail_in_buffer = list_tail[10:2] == buffer_row;
  assign new_list = update && !was_occupied;
  assign buffer_link = update && was_occupied && tail_in_buffer;
  assign tail_read = update && was_occupied && !tail_in_buffer;

  always_ff @(posedge clk) begin
    was_occupied <= occupied[window];
  end

  always_ff @(posedge clk) begin
    if (insert_stage[1]) begin
      list_count <= table_rdata[11:0];
      list_tail <= table_rdata[22:12];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_write <= 1'b0;
      buffer_row <= '0;
    end else begin
      tail_write <= tail_read;
      if (lookup)
        buffer_row <= voxel[10:2];
    end
  end

  // occupancy, cleared window by window by the walk
  always_ff @(posedge clk) begin
    if (rst) begin
      occupied <= '0;
    end else begin
      if (new_list)
        occupied[window] <= 1'b1;
      if (occupied_clear)
        occupied[occupied_clear_window] <= 1'b0;
    end
  end

  // window table
  logic        table_ce;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;
  logic [11:0] new_count;
  logic        unused_table_bits;

  assign new_count = was_occupied ? list_count + 12'd1 : 12'd1;
  assign table_ce = lookup || update || walk_table_read;
  assign table_addr = walk_table_read ? walk_table_addr : window;
  assign table_wdata = {9'd0, voxel, new_count};
  assign walk_table_rdata = table_rdata[22:0];
  assign unused_table_bits = ^table_rdata[31:23];

  swa_sram_256x32 u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (update),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // row buffer
  logic [10:0] link_buffer [4];
  logic [63:0] buffer_word;
  logic [10:0] buffer_head;
  logic [63:0] tail_row;
  logic [10:0] memory_head;

  assign buffer_word = {5'd0, link_buffer[3], 5'd0, link_buffer[2], 5'd0, link_buffer[1], 5'd0, link_buffer[0]};
  assign buffer_head = link_buffer[list_tail[1:0]];
  assign tail_row = list_tail[10] ? index_rdata1 : index_rdata0;
  assign memory_head = tail_row[16 * list_tail[1:0] +: 11];

  always_ff @(posedge clk) begin
    if (new_list)
      link_buffer[voxel[1:0]] <= voxel;
    if (buffer_link) begin
      link_buffer[list_tail[1:0]] <= voxel;
      link_buffer[voxel[1:0]] <= buffer_head;
    end
    if (tail_write)
      link_buffer[voxel[1:0]] <= memory_head;
  end

  // index memories
  logic        index_ce [2];
  logic        index_we [2];
  logic [7:0]  index_addr;
  logic [63:0] index_wdata [2];
  logic [63:0] tail_patched [2];

  assign index_addr = walk_index_read ? walk_index_row : flush ? buffer_row[7:0] : list_tail[9:2];

  always_comb begin
    tail_patched[0] = index_rdata0;
    tail_patched[1] = index_rdata1;
    for (int m = 0; m < 2; m++) begin
      for (int f = 0; f < 4; f++) begin
        if (list_tail[1:0] == 2'(f))
          tail_patched[m][16 * f +: 16] = {5'd0, voxel};
      end
      index_ce[m] = (flush && buffer_row[8] == m[0]) || ((tail_read || tail_write) && list_tail[10] == m[0]) || walk_index_read;
      index_we[m] = (flush && buffer_row[8] == m[0]) || (tail_write && list_tail[10] == m[0]);
      index_wdata[m] = flush ? buffer_word : tail_patched[m];
    end
  end

  swa_sram_256x64 u_index0 (
    .clk   (clk),
    .ce    (index_ce[0]),
    .we    (index_we[0]),
    .addr  (index_addr),
    .wdata (index_wdata[0]),
    .rdata (index_rdata0)
  );

  swa_sram_256x64 u_index1 (
    .clk   (clk),
    .ce    (index_ce[1]),
    .we    (index_we[1]),
    .addr  (index_addr),
    .wdata (index_wdata[1]),
    .rdata (index_rdata1)
  );

  // insertion and walk never share a cycle on the memories
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(walk_index_read && (flush || tail_read || tail_write)) && !(walk_table_read && (lookup || update)));
  end

endmodule
