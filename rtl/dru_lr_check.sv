// Left-right consistency check of pass one against the buffered right-view row.
module dru_lr_check import dru_pkg::*; (
  input  logic        clk,
  input  logic        clk_pass1,
  input  logic        rst,

  input  logic        stripe_start,
  input  cfg_t        cfg_next,
  output cfg_t        cfg_pass,

  input  logic [1:0]  row_full,
  output logic        left_ok,
  input  logic        pix_valid,
  input  logic [11:0] pix_data,

  output logic        read_enable,
  output logic        read_half,
  output logic [7:0]  read_addr,
  output logic        row_release,
  input  logic [63:0] row_data_a,
  input  logic [63:0] row_data_b,

  output logic        check_valid,
  output logic [11:0] check_disp,    // checked disparity
  output logic        check_survive,
  output logic        check_first,
  output logic        check_last,
  output logic        check_row0,
  output logic [2:0]  check_lane,
  output logic        active,        // pixels of this stripe still to enter or in this unit
  output logic        busy
);

  // ENTRY COUNTERS
  logic        pass_active;
  logic [10:0] column;
  logic [4:0]  row;
  logic [2:0]  lane;
  logic        entry_half;
  logic        at_row_end;
  logic        at_stripe_end;
  logic        next_half;

  assign at_row_end = (column + 11'd1 == cfg_pass.width);
  assign at_stripe_end = at_row_end && ({1'b0, row} + 6'd1 == cfg_pass.rows);

  always_ff @(posedge clk_pass1) begin
    if (stripe_start) begin
      cfg_pass <= cfg_next;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      pass_active <= 1'b0;
      column <= '0;
      row <= '0;
      lane <= '0;
      entry_half <= 1'b0;
    end else if (stripe_start) begin
      pass_active <= 1'b1;
      column <= '0;
      row <= '0;
      lane <= '0;
    end else if (pix_valid) begin
      pass_active <= !at_stripe_end;
      column <= at_row_end ? 11'd0 : column + 11'd1;
      row <= at_row_end ? row + 5'd1 : row;
      lane <= (at_row_end || lane == 3'd4) ? 3'd0 : lane + 3'd1;
      entry_half <= entry_half ^ at_row_end;
    end
  end

  // LEFT READY
  // Registered on the free clock, looking one pixel ahead so that a pixel taken
  // in this cycle is already accounted for.
  assign next_half = entry_half ^ (pix_valid && at_row_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      left_ok <= 1'b0;
    end else begin
      left_ok <= pass_active && !(pix_valid && at_stripe_end) && row_full[next_half];
    end
  end

  // ENTRY
  logic        entry_valid;
  logic [11:0] entry_disp;
  logic [10:0] entry_column;
  logic        entry_first;
  logic        entry_last;
  logic        entry_row0;
  logic [2:0]  entry_lane;

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (pix_valid) begin
      entry_disp <= pix_data;
      entry_column <= column;
      entry_first <= (column == 11'd0);
      entry_last <= at_row_end;
      entry_row0 <= (row == 5'd0);
      entry_lane <= lane;
    end
  end

  // RIGHT COLUMN
  logic        column_valid;
  logic [11:0] column_disp;
  logic [10:0] right_column;
  logic        column_skip;           // no right pixel to compare with
  logic        column_first;
  logic        column_row_end;
  logic        column_row0;
  logic [2:0]  column_lane;
  logic [8:0]  shift;
  logic [11:0] right_signed;

  assign shift = {1'b0, entry_disp[11:4]} + {8'd0, entry_disp[3]};
  assign right_signed = {1'b0, entry_column} - {3'd0, shift};

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (entry_valid) begin
      column_disp <= entry_disp;
      right_column <= right_signed[10:0];
      column_skip <= right_signed[11] || (entry_disp == DISP_INVALID);
      column_first <= entry_first;
      column_row_end <= entry_last;
      column_row0 <= entry_row0;
      column_lane <= entry_lane;
    end
  end

  // WORD ADDRESS
  // 3277 / 2^14 exceeds 1/5 by 1/81920, which keeps the quotient exact for every
  // column below 16384.
  logic        address_valid;
  logic [11:0] address_disp;
  logic [7:0]  address_word;
  logic [2:0]  address_column_low;
  logic        address_skip;
  logic        address_first;
  logic        address_last;
  logic        address_row0;
  logic [2:0]  address_lane;
  logic [24:0] product;

  assign product = right_column * 14'd3277;

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= column_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (column_valid) begin
      address_disp <= column_disp;
      address_word <= product[21:14];
      address_column_low <= right_column[2:0];
      address_skip <= column_skip;
      address_first <= column_first;
      address_last <= column_row_end;
      address_row0 <= column_row0;
      address_lane <= column_lane;
    end
  end

  // ROW READ
  logic        read_valid;
  logic [11:0] read_disp;
  logic        read_skip;
  logic        read_from_b;
  logic [4:0]  read_select;
  logic        read_first;
  logic        read_last;
  logic        read_row0;
  logic [2:0]  read_lane;
  logic [2:0]  remainder;

  assign read_enable = address_valid && !address_skip;
  assign read_addr = address_word;
  assign row_release = address_valid && address_last;

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      read_half <= 1'b0;
    end else if (row_release) begin
      read_half <= !read_half;
    end
  end

  // Only the low three bits of column - 5 * word are needed, because the remainder is below 5.
  assign remainder = address_column_low - address_word[2:0] - {address_word[0], 2'b00};

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (address_valid) begin
      read_disp <= address_disp;
      read_skip <= address_skip;
      read_from_b <= read_half;
      for (int l = 0; l < 5; l++) begin
        read_select[l] <= (remainder == l[2:0]);
      end
      read_first <= address_first;
      read_last <= address_last;
      read_row0 <= address_row0;
      read_lane <= address_lane;
    end
  end

  // LANE SELECT
  logic        right_valid_q;
  logic [11:0] right_disp;
  logic [11:0] left_disp;
  logic        right_skip;
  logic        right_first;
  logic        right_last;
  logic        right_row0;
  logic [2:0]  right_lane;
  logic [63:0] row_data;
  logic [11:0] lane_disp;

  assign row_data = read_from_b ? row_data_b : row_data_a;

  always_comb begin
    lane_disp = '0;
    for (int l = 0; l < 5; l++) begin
      lane_disp = lane_disp | (row_data[12 * l +: 12] & {12{read_select[l]}});
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      right_valid_q <= 1'b0;
    end else begin
      right_valid_q <= read_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (read_valid) begin
      right_disp <= lane_disp;
      left_disp <= read_disp;
      right_skip <= read_skip;
      right_first <= read_first;
      right_last <= read_last;
      right_row0 <= read_row0;
      right_lane <= read_lane;
    end
  end

  // COMPARE
  logic survive;
  logic [13:0] left_margin;
  logic [13:0] right_margin;

  assign left_margin = {2'b0, right_disp} + {2'b0, cfg_pass.lr_max} - {2'b0, left_disp};
  assign right_margin = {2'b0, left_disp} + {2'b0, cfg_pass.lr_max} - {2'b0, right_disp};
  assign survive = !right_skip && (right_disp != DISP_INVALID) && !left_margin[13] && !right_margin[13];

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= right_valid_q;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (right_valid_q) begin
      check_disp <= survive ? left_disp : DISP_INVALID;
      check_survive <= survive;
      check_first <= right_first;
      check_last <= right_last;
      check_row0 <= right_row0;
      check_lane <= right_lane;
    end
  end

  assign busy = entry_valid || column_valid || address_valid || read_valid || right_valid_q || check_valid;
  assign active = pass_active || busy;

endmodule
