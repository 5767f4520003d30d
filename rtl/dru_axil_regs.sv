// AXI4-Lite slave and register file.
module dru_axil_regs import dru_pkg::*; #(
  parameter int SEG_DEPTH = 64
) (
  input  logic        axil_clk,
  input  logic        rst,
  input  logic        rst_early,

  // WRITE CHANNELS
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,

  // READ CHANNELS
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // CONFIGURATION
  output logic        enable,
  output cfg_t        cfg_live,
  output logic        tlast_err_clear,

  // CORE STATUS
  input  logic [5:0]  status,
  input  logic [31:0] stripes,
  input  logic [7:0]  labels,
  input  logic [31:0] unlabeled,
  input  logic [31:0] filled
);

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_WIDTH     = 12'h004;
  localparam logic [11:0] ADDR_ROWS      = 12'h008;
  localparam logic [11:0] ADDR_LR_MAX    = 12'h00C;
  localparam logic [11:0] ADDR_LINK_MAX  = 12'h010;
  localparam logic [11:0] ADDR_FIT_MAX   = 12'h014;
  localparam logic [11:0] ADDR_STATUS    = 12'h018;
  localparam logic [11:0] ADDR_PARAMS    = 12'h01C;
  localparam logic [11:0] ADDR_STRIPES   = 12'h020;
  localparam logic [11:0] ADDR_LABELS    = 12'h024;
  localparam logic [11:0] ADDR_UNLABELED = 12'h028;
  localparam logic [11:0] ADDR_FILLED    = 12'h02C;

  localparam logic [31:0] WIDTH_MIN = 32'd16;
  localparam logic [31:0] WIDTH_MAX = 32'd1280;
  localparam logic [31:0] ROWS_MIN  = 32'd1;
  localparam logic [31:0] ROWS_MAX  = 32'd32;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // WRITE ADDRESS AND DATA
  // Address and data are held separately, so either may come first. The write takes
  // effect in the cycle the second of them is accepted.
  logic        aw_held;
  logic [9:0]  aw_word_held;
  logic        w_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;

  logic        aw_take;
  logic        w_take;
  logic        write_now;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [31:0] write_mask;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_take = s_axil_awvalid && s_axil_awready;
  assign w_take = s_axil_wvalid && s_axil_wready;
  assign write_now = (aw_held || aw_take) && (w_held || w_take);
  assign write_word = aw_held ? aw_word_held : s_axil_awaddr[11:2];
  assign write_data = w_held ? w_data_held : s_axil_wdata;
  assign write_strb = w_held ? w_strb_held : s_axil_wstrb;
  assign write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  assign aw_held_next = (aw_held || aw_take) && !write_now;
  assign w_held_next = (w_held || w_take) && !write_now;
  assign bvalid_next = write_now || (s_axil_bvalid && !s_axil_bready);

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= !rst_early && !aw_held_next && !bvalid_next;
      s_axil_wready <= !rst_early && !w_held_next && !bvalid_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_take) begin
      aw_word_held <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge axil_clk) begin
    if (w_take) begin
      w_data_held <= s_axil_wdata;
      w_strb_held <= s_axil_wstrb;
    end
  end

  // REGISTER SELECT
  logic write_ctrl;
  logic write_width;
  logic write_rows;
  logic write_lr_max;
  logic write_link_max;
  logic write_fit_max;
  logic write_status;

  assign write_ctrl = write_now && (write_word == ADDR_CTRL[11:2]);
  assign write_width = write_now && (write_word == ADDR_WIDTH[11:2]);
  assign write_rows = write_now && (write_word == ADDR_ROWS[11:2]);
  assign write_lr_max = write_now && (write_word == ADDR_LR_MAX[11:2]);
  assign write_link_max = write_now && (write_word == ADDR_LINK_MAX[11:2]);
  assign write_fit_max = write_now && (write_word == ADDR_FIT_MAX[11:2]);
  assign write_status = write_now && (write_word == ADDR_STATUS[11:2]);

  // BYTE MERGE AND CLAMP
  // WIDTH and ROWS are clamped on the whole merged word, so a large value
  // saturates instead of wrapping into the field.
  logic        ctrl_merged;
  logic [31:0] width_merged;
  logic [31:0] rows_merged;
  logic [11:0] lr_max_merged;
  logic [11:0] link_max_merged;
  logic [11:0] fit_max_merged;
  logic [10:0] width_clamped;
  logic [5:0]  rows_clamped;

  assign ctrl_merged = write_strb[0] ? write_data[0] : enable;
  assign width_merged = ({21'd0, cfg_live.width} & ~write_mask) | (write_data & write_mask);
  assign rows_merged = ({26'd0, cfg_live.rows} & ~write_mask) | (write_data & write_mask);
  assign lr_max_merged = (cfg_live.lr_max & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
  assign link_max_merged = (cfg_live.link_max & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);
  assign fit_max_merged = (cfg_live.fit_max & ~write_mask[11:0]) | (write_data[11:0] & write_mask[11:0]);

  always_comb begin
    if (width_merged > WIDTH_MAX) begin
      width_clamped = WIDTH_MAX[10:0];
    end else if (width_merged < WIDTH_MIN) begin
      width_clamped = WIDTH_MIN[10:0];
    end else begin
      width_clamped = width_merged[10:0];
    end
  end

  always_comb begin
    if (rows_merged > ROWS_MAX) begin
      rows_clamped = ROWS_MAX[5:0];
    end else if (rows_merged < ROWS_MIN) begin
      rows_clamped = ROWS_MIN[5:0];
    end else begin
      rows_clamped = rows_merged[5:0];
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge axil_clk) begin
    if (rst) begin
      enable <= 1'b0;
      cfg_live.width <= 11'd1280;
      cfg_live.rows <= 6'd32;
      cfg_live.lr_max <= 12'h010;
      cfg_live.link_max <= 12'h010;
      cfg_live.fit_max <= 12'h008;
    end else begin
      if (write_ctrl) begin
        enable <= ctrl_merged;
      end
      if (write_width) begin
        cfg_live.width <= width_clamped;
      end
      if (write_rows) begin
        cfg_live.rows <= rows_clamped;
      end
      if (write_lr_max) begin
        cfg_live.lr_max <= lr_max_merged;
      end
      if (write_link_max) begin
        cfg_live.link_max <= link_max_merged;
      end
      if (write_fit_max) begin
        cfg_live.fit_max <= fit_max_merged;
      end
    end
  end

  // A one-cycle clear on axil_clk spans two core cycles, which the sticky bit tolerates.
  always_ff @(posedge axil_clk) begin
    if (rst) begin
      tlast_err_clear <= 1'b0;
    end else begin
      tlast_err_clear <= write_status && write_strb[0] && write_data[3];
    end
  end

  // READ CHANNEL
  // Status and counters are core flops read directly, because axil_clk is clk divided
  // by two with aligned edges.
  logic        ar_take;
  logic        rvalid_next;
  logic [31:0] read_value;

  assign ar_take = s_axil_arvalid && s_axil_arready;
  assign rvalid_next = ar_take || (s_axil_rvalid && !s_axil_rready);

  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_CTRL[11:2]:      read_value = {31'd0, enable};
      ADDR_WIDTH[11:2]:     read_value = {21'd0, cfg_live.width};
      ADDR_ROWS[11:2]:      read_value = {26'd0, cfg_live.rows};
      ADDR_LR_MAX[11:2]:    read_value = {20'd0, cfg_live.lr_max};
      ADDR_LINK_MAX[11:2]:  read_value = {20'd0, cfg_live.link_max};
      ADDR_FIT_MAX[11:2]:   read_value = {20'd0, cfg_live.fit_max};
      ADDR_STATUS[11:2]:    read_value = {26'd0, status};
      ADDR_PARAMS[11:2]:    read_value = {24'd0, 8'(SEG_DEPTH)};
      ADDR_STRIPES[11:2]:   read_value = stripes;
      ADDR_LABELS[11:2]:    read_value = {24'd0, labels};
      ADDR_UNLABELED[11:2]: read_value = unlabeled;
      ADDR_FILLED[11:2]:    read_value = filled;
      default:              read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (rst) begin
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_rvalid <= rvalid_next;
      s_axil_arready <= !rst_early && !rvalid_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (ar_take) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
