// Register file, tile status and done
module swa_regs #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,

  // register access
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // tile
  output logic        start,
  input  logic [11:0] kept_count,
  input  logic [11:0] drop_count,
  input  logic        drop,
  input  logic        tile_done,
  output logic        irq_done,

  // configuration
  output logic [4:0]  window_edge,
  output logic        shift,
  output logic        order,
  output logic [4:0]  grid_x,
  output logic [4:0]  grid_y,
  output logic [2:0]  heads,
  output logic [31:0] q_base,
  output logic [31:0] k_base,
  output logic [31:0] v_base,
  output logic [31:0] in_stride,
  output logic [31:0] out_base,
  output logic [31:0] out_stride,
  output logic [3:0]  sm_shift,
  output logic [15:0] rq_mult,
  output logic [4:0]  rq_shift
);

  // word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_STATUS     = 10'h002;
  localparam logic [9:0] ADDR_WINDOW     = 10'h003;
  localparam logic [9:0] ADDR_HEADS      = 10'h004;
  localparam logic [9:0] ADDR_Q_BASE     = 10'h005;
  localparam logic [9:0] ADDR_K_BASE     = 10'h006;
  localparam logic [9:0] ADDR_V_BASE     = 10'h007;
  localparam logic [9:0] ADDR_IN_STRIDE  = 10'h008;
  localparam logic [9:0] ADDR_OUT_BASE   = 10'h009;
  localparam logic [9:0] ADDR_OUT_STRIDE = 10'h00A;
  localparam logic [9:0] ADDR_SOFTMAX    = 10'h00B;
  localparam logic [9:0] ADDR_REQUANT    = 10'h00C;
  localparam logic [9:0] ADDR_VOXELS     = 10'h00D;
  localparam logic [9:0] ADDR_DROPPED    = 10'h00E;

  localparam logic [31:0] ID_VALUE = {16'h5753, 8'h01, 8'(LANES)};

  logic        busy;
  logic        done;
  logic        drop_seen;
  logic        write_error;
  logic [26:0] q_base_field;
  logic [26:0] k_base_field;
  logic [26:0] v_base_field;
  logic [26:0] in_stride_field;
  logic [26:0] out_base_field;
  logic [26:0] out_stride_field;

  // field clamps
  function automatic logic [4:0] clamp_edge(input logic [4:0] value);
    if (value < 5'd8)
      return 5'd8;
    if (value > 5'd16)
      return 5'd16;
    return value;
  endfunction

  function automatic logic [4:0] clamp_grid(input logic [4:0] value);
    if (value == 5'd0)
      return 5'd1;
    if (value > 5'd16)
      return 5'd16;
    return value;
  endfunction

  function automatic logic [2:0] clamp_heads(input logic [2:0] value);
    if (value == 3'd0)
      return 3'd1;
    if (value > 3'd4)
      return 3'd4;
    return value;
  endfunction

  // write decode
  logic write_access;
  logic config_write;
  logic config_update;
  logic start_request;
  logic start_now;
  logic status_write;

  assign write_access = reg_access && reg_write;
  assign config_write = write_access && reg_addr >= ADDR_WINDOW && reg_addr <= ADDR_REQUANT;
  assign config_update = config_write && !busy;
  assign start_request = write_access && reg_addr == ADDR_CTRL && reg_wdata[0];
  assign start_now = start_request && !busy;
  assign status_write = write_access && reg_addr == ADDR_STATUS;

  // configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      window_edge <= 5'd8;
      shift <= 1'b0;
      order <= 1'b0;
      grid_x <= 5'd1;
      grid_y <= 5'd1;
      heads <= 3'd1;
      q_base_field <= '0;
      k_base_field <= '0;
      v_base_field <= '0;
      in_stride_field <= '0;
      out_base_field <= '0;
      out_stride_field <= '0;
      sm_shift <= '0;
      rq_mult <= 16'h4000;
      rq_shift <= '0;
    end else if (config_update) begin
      case (reg_addr)
        ADDR_WINDOW: begin
          window_edge <= clamp_edge(reg_wdata[4:0]);
          shift <= reg_wdata[8];
          order <= reg_wdata[9];
          grid_x <= clamp_grid(reg_wdata[20:16]);
          grid_y <= clamp_grid(reg_wdata[28:24]);
        end
        ADDR_HEADS:
          heads <= clamp_heads(reg_wdata[2:0]);
        ADDR_Q_BASE:
          q_base_field <= reg_wdata[31:5];
        ADDR_K_BASE:
          k_base_field <= reg_wdata[31:5];
        ADDR_V_BASE:
          v_base_field <= reg_wdata[31:5];
        ADDR_IN_STRIDE:
          in_stride_field <= reg_wdata[31:5];
        ADDR_OUT_BASE:
          out_base_field <= reg_wdata[31:5];
        ADDR_OUT_STRIDE:
          out_stride_field <= reg_wdata[31:5];
        ADDR_SOFTMAX:
          sm_shift <= reg_wdata[3:0];
        // ADDR_REQUANT, the last in range
        default: begin
          rq_mult <= reg_wdata[15:0];
          rq_shift <= reg_wdata[20:16];
        end
      endcase
    end
  end

  assign q_base = {q_base_field, 5'd0};
  assign k_base = {k_base_field, 5'd0};
  assign v_base = {v_base_field, 5'd0};
  assign in_stride = {in_stride_field, 5'd0};
  assign out_base = {out_base_field, 5'd0};
  assign out_stride = {out_stride_field, 5'd0};

  // Status bits are set ahead of a clear in the same cycle, so a write of 1
  // to DONE as the tile ends leaves DONE set.
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      drop_seen <= 1'b0;
      write_error <= 1'b0;
    end else begin
      start <= start_now;
      busy <= start_now || (busy && !tile_done);
      done <= tile_done || (done && !start_now && !(status_write && reg_wdata[1]));
      drop_seen <= drop || (drop_seen && !(status_write && reg_wdata[2]));
      write_error <= (busy && (config_write || start_request)) || (write_error && !(status_write && reg_wdata[3]));
    end
  end

  assign irq_done = done;

  // read
  always_comb begin
    case (reg_addr)
      ADDR_ID:         reg_rdata = ID_VALUE;
      ADDR_STATUS:     reg_rdata = {28'd0, write_error, drop_seen, done, busy};
      ADDR_WINDOW:     reg_rdata = {3'd0, grid_y, 3'd0, grid_x, 6'd0, order, shift, 3'd0, window_edge};
      ADDR_HEADS:      reg_rdata = {29'd0, heads};
      ADDR_Q_BASE:     reg_rdata = q_base;
      ADDR_K_BASE:     reg_rdata = k_base;
      ADDR_V_BASE:     reg_rdata = v_base;
      ADDR_IN_STRIDE:  reg_rdata = in_stride;
      ADDR_OUT_BASE:   reg_rdata = out_base;
      ADDR_OUT_STRIDE: reg_rdata = out_stride;
      ADDR_SOFTMAX:    reg_rdata = {28'd0, sm_shift};
      ADDR_REQUANT:    reg_rdata = {11'd0, rq_shift, rq_mult};
      ADDR_VOXELS:     reg_rdata = {20'd0, kept_count};
      ADDR_DROPPED:    reg_rdata = {20'd0, drop_count};
      default:         reg_rdata = '0;
    endcase
  end

endmodule
