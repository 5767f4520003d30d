// Pass-two evaluator that fills invalid pixels from their segment's plane.
module dru_plane_eval import dru_pkg::*; (
  input  logic        clk_pass2,
  input  logic        rst,

  input  logic        stripe_pass2_start,
  input  logic [10:0] width,
  input  logic [7:0]  alloc_count,

  // READ-BACK WORDS
  input  logic        word_valid,
  input  logic [31:0] word,

  // ROOT LOOKUP AND PLANE READ
  output logic [6:0]  lookup_label,
  input  logic [6:0]  lookup_root,
  output logic        plane_rd_en,
  output logic [6:0]  plane_rd_root,
  input  plane_t      plane,

  // RESULTS
  output logic        res_valid,
  output logic [31:0] res_word,
  output logic        res_last,
  output logic        filled_pulse,
  output logic        busy_pass2
);

  // STRIPE SETTINGS
  logic [10:0] last_x;
  logic [7:0]  label_limit;

  always_ff @(posedge clk_pass2) begin
    if (stripe_pass2_start) begin
      last_x <= width - 11'd1;
      label_limit <= alloc_count;
    end
  end

  // PIXEL POSITION
  logic [10:0] pos_x;
  logic [4:0]  pos_y;
  logic        pos_last;

  assign pos_last = (pos_x == last_x);

  always_ff @(posedge clk_pass2) begin
    if (rst || stripe_pass2_start) begin
      pos_x <= 11'd0;
      pos_y <= 5'd0;
    end else if (word_valid) begin
      if (pos_last) begin
        pos_x <= 11'd0;
        pos_y <= pos_y + 5'd1;
      end else begin
        pos_x <= pos_x + 11'd1;
      end
    end
  end

  // STAGE 1: INPUT
  logic        s1_valid;
  logic [11:0] s1_disp;
  logic [6:0]  s1_label;
  logic        s1_label_valid;
  logic [10:0] s1_x;
  logic [4:0]  s1_y;
  logic        s1_last;

  always_ff @(posedge clk_pass2) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= word_valid;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (word_valid) begin
      s1_disp <= word[11:0];
      s1_label <= word[18:12];
      s1_label_valid <= word[19];
      s1_x <= pos_x;
      s1_y <= pos_y;
      s1_last <= pos_last;
    end
  end

  // STAGE 2: ROOT LOOKUP
  logic        s1_need;
  logic        s2_valid;
  logic        s2_fetch;
  logic        s2_need;
  logic [6:0]  s2_root;
  logic [11:0] s2_disp;
  logic [10:0] s2_x;
  logic [4:0]  s2_y;
  logic        s2_last;

  assign lookup_label = s1_label;
  assign s1_need = (s1_disp == DISP_INVALID) && s1_label_valid && ({1'b0, s1_label} < label_limit);

  always_ff @(posedge clk_pass2) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_fetch <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_fetch <= s1_valid && s1_need;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s1_valid) begin
      s2_need <= s1_need;
      s2_root <= lookup_root;
      s2_disp <= s1_disp;
      s2_x <= s1_x;
      s2_y <= s1_y;
      s2_last <= s1_last;
    end
  end

  // STAGES 3 AND 4: PLANE READ
  // The segment table answers two cycles after the request, so position and
  // disparity wait in two plain stages.
  assign plane_rd_en = s2_fetch;
  assign plane_rd_root = s2_root;

  logic        s3_valid;
  logic        s3_need;
  logic [11:0] s3_disp;
  logic [10:0] s3_x;
  logic [4:0]  s3_y;
  logic        s3_last;
  logic        s4_valid;
  logic        s4_need;
  logic [11:0] s4_disp;
  logic [10:0] s4_x;
  logic [4:0]  s4_y;
  logic        s4_last;

  always_ff @(posedge clk_pass2) begin
    if (rst) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s2_valid) begin
      s3_need <= s2_need;
      s3_disp <= s2_disp;
      s3_x <= s2_x;
      s3_y <= s2_y;
      s3_last <= s2_last;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s3_valid) begin
      s4_need <= s3_need;
      s4_disp <= s3_disp;
      s4_x <= s3_x;
      s4_y <= s3_y;
      s4_last <= s3_last;
    end
  end

  // STAGE 5: PLANE CAPTURE
  logic               s5_valid;
  logic               s5_fill;
  logic [11:0]        s5_disp;
  logic [10:0]        s5_x;
  logic [4:0]         s5_y;
  logic               s5_last;
  logic signed [23:0] s5_a;
  logic signed [23:0] s5_b;
  logic signed [26:0] s5_c;

  always_ff @(posedge clk_pass2) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s4_valid) begin
      s5_fill <= s4_need && plane.valid;
      s5_disp <= s4_disp;
      s5_last <= s4_last;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s4_valid && s4_need) begin
      s5_x <= s4_x;
      s5_y <= s4_y;
      s5_a <= plane.a;
      s5_b <= plane.b;
      s5_c <= plane.c;
    end
  end

  // STAGE 6: DIGIT PRODUCTS
  // x and y are cut into 3-bit digits, so each product is at most two additions deep.
  logic               s6_valid;
  logic               s6_fill;
  logic [11:0]        s6_disp;
  logic               s6_last;
  logic signed [26:0] s6_ax0;
  logic signed [26:0] s6_ax1;
  logic signed [26:0] s6_ax2;
  logic signed [25:0] s6_ax3;
  logic signed [26:0] s6_by0;
  logic signed [25:0] s6_by1;
  logic signed [26:0] s6_c;

  always_ff @(posedge clk_pass2) begin
    if (rst) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s5_valid) begin
      s6_fill <= s5_fill;
      s6_disp <= s5_disp;
      s6_last <= s5_last;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s5_valid && s5_fill) begin
      s6_ax0 <= s5_a * $signed({1'b0, s5_x[2:0]});
      s6_ax1 <= s5_a * $signed({1'b0, s5_x[5:3]});
      s6_ax2 <= s5_a * $signed({1'b0, s5_x[8:6]});
      s6_ax3 <= s5_a * $signed({1'b0, s5_x[10:9]});
      s6_by0 <= s5_b * $signed({1'b0, s5_y[2:0]});
      s6_by1 <= s5_b * $signed({1'b0, s5_y[4:3]});
      s6_c <= s5_c;
    end
  end

  // STAGE 7: PARTIAL PRODUCTS
  logic               s7_valid;
  logic               s7_fill;
  logic [11:0]        s7_disp;
  logic               s7_last;
  logic signed [29:0] s7_ax_low;
  logic signed [28:0] s7_ax_high;
  logic signed [28:0] s7_by;
  logic signed [26:0] s7_c;

  always_ff @(posedge clk_pass2) begin
    if (rst) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s6_valid) begin
      s7_fill <= s6_fill;
      s7_disp <= s6_disp;
      s7_last <= s6_last;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s6_valid && s6_fill) begin
      s7_ax_low <= {{3{s6_ax0[26]}}, s6_ax0} + {s6_ax1, 3'd0};
      s7_ax_high <= {{2{s6_ax2[26]}}, s6_ax2} + {s6_ax3, 3'd0};
      s7_by <= {{2{s6_by0[26]}}, s6_by0} + {s6_by1, 3'd0};
      s7_c <= s6_c;
    end
  end

  // STAGE 8: PAIR SUMS
  // The value a*x + b*y + c*256 is summed over two stages, one carry chain each.
  logic               s8_valid;
  logic               s8_fill;
  logic [11:0]        s8_disp;
  logic               s8_last;
  logic signed [36:0] s8_ax;
  logic signed [36:0] s8_byc;
  logic signed [36:0] ax_low_term;
  logic signed [36:0] ax_high_term;
  logic signed [36:0] by_term;
  logic signed [36:0] c_term;

  assign ax_low_term = {{7{s7_ax_low[29]}}, s7_ax_low};
  assign ax_high_term = {{2{s7_ax_high[28]}}, s7_ax_high, 6'd0};
  assign by_term = {{8{s7_by[28]}}, s7_by};
  assign c_term = {{2{s7_c[26]}}, s7_c, 8'd0};

  always_ff @(posedge clk_pass2) begin
    if (rst) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s7_valid) begin
      s8_fill <= s7_fill;
      s8_disp <= s7_disp;
      s8_last <= s7_last;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s7_valid && s7_fill) begin
      s8_ax <= ax_low_term + ax_high_term;
      s8_byc <= by_term + c_term;
    end
  end

  // STAGE 9: PLANE VALUE
  // The value is in units of 2^-16 code and needs 37 bits signed.
  logic               s9_valid;
  logic               s9_fill;
  logic [11:0]        s9_disp;
  logic               s9_last;
  logic signed [36:0] s9_value;

  always_ff @(posedge clk_pass2) begin
    if (rst) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s8_valid) begin
      s9_fill <= s8_fill;
      s9_disp <= s8_disp;
      s9_last <= s8_last;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s8_valid && s8_fill) begin
      s9_value <= s8_ax + s8_byc;
    end
  end

  // STAGE 10: ROUND, CLAMP AND OUTPUT
  // Rounding to nearest with ties away from zero adds one to the integer part when
  // the fraction is above one half, or exactly one half on a positive value.
  logic               negative;
  logic               round_up;
  logic signed [20:0] rounded;
  logic               above_range;
  logic [11:0]        clamped;
  logic [11:0]        out_disp;
  logic               out_fill;

  assign negative = s9_value[36];
  assign round_up = s9_value[15] && (!negative || (s9_value[14:0] != 15'd0));
  assign rounded = s9_value[36:16] + {20'd0, round_up};
  assign above_range = (rounded[19:12] != 8'd0) || (rounded[11:0] == 12'hFFF);

  always_comb begin
    if (rounded[20]) begin
      clamped = 12'h000;
    end else if (above_range) begin
      clamped = 12'hFFE;
    end else begin
      clamped = rounded[11:0];
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (rst) begin
      res_valid <= 1'b0;
      filled_pulse <= 1'b0;
    end else begin
      res_valid <= s9_valid;
      filled_pulse <= s9_valid && s9_fill;
    end
  end

  always_ff @(posedge clk_pass2) begin
    if (s9_valid) begin
      out_disp <= s9_fill ? clamped : s9_disp;
      out_fill <= s9_fill;
      res_last <= s9_last;
    end
  end

  assign res_word = {1'b1, 18'd0, out_fill, out_disp};

  // BUSY
  assign busy_pass2 = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid || s7_valid || s8_valid || s9_valid || res_valid;

endmodule
