// Window walk and set descriptors. The walk takes the occupied windows in
// ascending id, clearing each occupancy bit as it goes, reads the window's
// count and tail, and follows its circular list from the head at one link a
// cycle. Up to 32 indices collect into a set, and a full or finished set moves
// to the output register for the gather engine while the next is built.
module swa_pad (
  input  logic          clk,
  input  logic          rst,

  // window unit
  input  logic          walk_start,
  input  logic [255:0]  occupied,
  output logic          occupied_clear,
  output logic [7:0]    occupied_clear_window,
  output logic          walk_table_read,
  output logic [7:0]    walk_table_addr,
  input  logic [22:0]   walk_table_rdata,
  output logic          walk_index_read,
  output logic [7:0]    walk_index_row,
  input  logic [63:0]   index_rdata0,
  input  logic [63:0]   index_rdata1,

  // set descriptors
  output logic          set_valid,
  input  logic          set_ready,
  output logic [351:0]  set_index,
  output logic [31:0]   set_mask,
  output logic          set_last,
  output logic          set_empty
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_PICK,
    WALK_TABLE,
    WALK_HEAD,
    WALK_LINKS
  } walk_state_t;

  walk_state_t state;

  // position of the lowest set bit, 0 when none
  function automatic logic [3:0] lowest_one(input logic [15:0] bits);
    logic [15:0] isolated;
    logic [3:0]  position;
    isolated = bits & (~bits + 16'd1);
    position = 4'd0;
    for (int k = 0; k < 16; k++)
      position = position | ({4{isolated[k]}} & 4'(k));
    return position;
  endfunction

  // Find the next occupied window in two registered steps, lowest bit per
  // group of 16 and then the lowest group. The result trails the occupancy
  // by three cycles after a clear, which the table and head cycles cover.
  logic [15:0] group_any;
  logic [3:0]  group_lowest [16];
  logic [3:0]  first_group;
  logic [7:0]  next_window;
  logic        windows_left;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] <= |occupied[16 * g +: 16];
      group_lowest[g] <= lowest_one(occupied[16 * g +: 16]);
    end
  end

  assign first_group = lowest_one(group_any);

  always_ff @(posedge clk) begin
    next_window <= {first_group, group_lowest[first_group]};
    windows_left <= |group_any;
  end

  // list walk
  logic        take_token;
  logic        set_done;
  logic        first_window;
  logic [11:0] list_left;
  logic [7:0]  tail_row;
  logic [2:0]  link_select;
  logic [63:0] link_row;
  logic [10:0] link;
  logic [5:0]  fill;
  logic        move;
  logic        build_last;
  logic [10:0] build_index [32];

  assign link_row = link_select[2] ? index_rdata1 : index_rdata0;
  assign link = link_row[16 * link_select[1:0] +: 11];

  assign take_token = state == WALK_LINKS && !set_done;
  assign move = set_done && (!set_valid || set_ready);

  assign occupied_clear = state == WALK_PICK && windows_left;
  assign occupied_clear_window = next_window;
  assign walk_table_read = occupied_clear;
  assign walk_table_addr = next_window;
  assign walk_index_read = state == WALK_HEAD || (take_token && list_left != 12'd1);
  assign walk_index_row = state == WALK_HEAD ? tail_row : link[9:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WALK_IDLE;
      set_done <= 1'b0;
      fill <= '0;
    end else begin
      if (move) begin
        set_done <= 1'b0;
        fill <= '0;
      end
      case (state)
        WALK_IDLE:
          if (walk_start)
            state <= WALK_PICK;
        WALK_PICK:
          if (windows_left) begin
            state <= WALK_TABLE;
          end else begin
            state <= WALK_IDLE;
            if (first_window)
              set_done <= 1'b1;
          end
        WALK_TABLE:
          state <= WALK_HEAD;
        WALK_HEAD:
          state <= WALK_LINKS;
        default:
          if (take_token) begin
            fill <= fill + 6'd1;
            if (list_left == 12'd1) begin
              set_done <= 1'b1;
              state <= WALK_PICK;
            end else if (fill == 6'd31) begin
              set_done <= 1'b1;
            end
          end
      endcase
    end
  end

  // A window's last set is the last of the tile when no occupied window is
  // left. An empty tile sends one set with no tokens, marked last.
  always_ff @(posedge clk) begin
    if (state == WALK_IDLE)
      first_window <= 1'b1;
    if (occupied_clear)
      first_window <= 1'b0;
    if (state == WALK_PICK && !windows_left)
      build_last <= 1'b1;
    if (take_token)
      build_last <= list_left == 12'd1 && !windows_left;
    if (state == WALK_TABLE) begin
      list_left <= walk_table_rdata[11:0];
      tail_row <= walk_table_rdata[21:14];
      link_select <= {walk_table_rdata[22], walk_table_rdata[13:12]};
    end
    if (take_token) begin
      list_left <= list_left - 12'd1;
      link_select <= {link[10], link[1:0]};
      build_index[fill[4:0]] <= link;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst)
      set_valid <= 1'b0;
    else if (move)
      set_valid <= 1'b1;
    else if (set_ready)
      set_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (move) begin
      for (int t = 0; t < 32; t++)
        set_index[11 * t +: 11] <= build_index[t];
      set_mask <= 32'((33'd1 << fill) - 33'd1);
      set_last <= build_last;
      set_empty <= fill == '0;
    end
  end

endmodule
