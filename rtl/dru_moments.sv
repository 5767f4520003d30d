// Pass-one moment accumulation into the segment table, one pixel a cycle.
module dru_moments (
  input  logic         clk_pass1,
  input  logic         rst,
  input  logic         mom_valid,
  input  logic         mom_alloc,
  input  logic         mom_fit,
  input  logic [6:0]   mom_label,
  input  logic [10:0]  mom_x,
  input  logic [4:0]   mom_y,
  input  logic [11:0]  mom_d,
  output logic         busy,
  output logic         rd_en,
  output logic [6:0]   rd_addr,
  input  logic [245:0] rd_data,
  output logic         wr_en,
  output logic [6:0]   wr_addr,
  output logic [255:0] wr_data
);

  typedef struct packed {
    logic [31:0] syd;
    logic [36:0] sxd;
    logic [28:0] sxy;
    logic [23:0] syy;
    logic [34:0] sxx;
    logic [27:0] sd;
    logic [19:0] sy;
    logic [24:0] sx;
    logic [15:0] n;
  } sums_t;

  // INPUT STAGE
  logic        in_valid;
  logic        in_alloc;
  logic        in_fit;
  logic [6:0]  in_label;
  logic [10:0] in_x;
  logic [4:0]  in_y;
  logic [11:0] in_d;

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mom_valid && (mom_alloc || mom_fit);
    end
  end

  always_ff @(posedge clk_pass1) begin
    in_alloc <= mom_alloc;
    in_fit   <= mom_fit;
    in_label <= mom_label;
    in_x     <= mom_x;
    in_y     <= mom_y;
    in_d     <= mom_d;
  end

  // READ
  // The entry is read while the products are formed, so the macro word is registered before the add.
  assign rd_en   = in_valid && !in_alloc;
  assign rd_addr = in_label;

  // PARTIAL PRODUCTS
  // The two 11-bit by 12-bit products are split at bit 6 and joined in the next stage.
  logic        prod_valid;
  logic        prod_alloc;
  logic        prod_fit;
  logic [6:0]  prod_label;
  logic [10:0] prod_x;
  logic [4:0]  prod_y;
  logic [11:0] prod_d;
  logic [16:0] prod_xx_low;
  logic [15:0] prod_xx_high;
  logic [9:0]  prod_yy;
  logic [15:0] prod_xy;
  logic [16:0] prod_xd_low;
  logic [16:0] prod_xd_high;
  logic [16:0] prod_yd;

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= in_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    prod_alloc   <= in_alloc;
    prod_fit     <= in_fit;
    prod_label   <= in_label;
    prod_x       <= in_x;
    prod_y       <= in_y;
    prod_d       <= in_d;
    prod_xx_low  <= in_x * in_x[5:0];
    prod_xx_high <= in_x * in_x[10:6];
    prod_yy      <= in_y * in_y;
    prod_xy      <= in_x * in_y;
    prod_xd_low  <= in_x * in_d[5:0];
    prod_xd_high <= in_x * in_d[11:6];
    prod_yd      <= in_y * in_d;
  end

  // BYPASS SELECT
  logic        add_valid;
  logic        add_alloc;
  logic [6:0]  add_label;
  logic        add_from_write;
  logic        add_from_history;
  logic        add_from_macro;
  sums_t       add_read;
  sums_t       add_moments;
  logic        write_valid;
  logic [6:0]  write_label;
  sums_t       write_sums;
  logic        history_valid;
  logic [6:0]  history_label;
  sums_t       history_sums;
  sums_t       history_old_sums;
  logic        write_match;
  logic        history_match;
  logic        history_old_match;

  assign write_match       = add_valid && (add_label == prod_label);
  assign history_match     = write_valid && (write_label == prod_label);
  assign history_old_match = history_valid && (history_label == prod_label);

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= prod_valid;
    end
  end

  // An allocating pixel adds to zero, one out of the fit adds nothing.
  always_ff @(posedge clk_pass1) begin
    add_alloc        <= prod_alloc;
    add_label        <= prod_label;
    add_from_write   <= write_match;
    add_from_history <= !write_match && history_match;
    add_from_macro   <= !prod_alloc && !write_match && !history_match && !history_old_match;
    add_read         <= rd_data;
    add_moments      <= '0;
    if (prod_fit) begin
      add_moments.n   <= 16'd1;
      add_moments.sx  <= 25'(prod_x);
      add_moments.sy  <= 20'(prod_y);
      add_moments.sd  <= 28'(prod_d);
      add_moments.sxx <= 35'(prod_xx_low) + 35'({prod_xx_high, 6'b0});
      add_moments.syy <= 24'(prod_yy);
      add_moments.sxy <= 29'(prod_xy);
      add_moments.sxd <= 37'(prod_xd_low) + 37'({prod_xd_high, 6'b0});
      add_moments.syd <= 32'(prod_yd);
    end
  end

  // FIELD ADD
  // The read leaves two cycles before the add, so the three writes still in flight to the same
  // label are taken from the write and history registers, the newest first. A read on the edge of
  // a write returns the old word.
  sums_t bypass;
  sums_t base;
  sums_t sum;

  always_comb begin
    if (add_alloc) begin
      bypass = '0;
    end else if (add_from_write) begin
      bypass = write_sums;
    end else if (add_from_history) begin
      bypass = history_sums;
    end else begin
      bypass = history_old_sums;
    end
  end

  assign base = add_from_macro ? add_read : bypass;

  assign sum.n   = base.n   + add_moments.n;
  assign sum.sx  = base.sx  + add_moments.sx;
  assign sum.sy  = base.sy  + add_moments.sy;
  assign sum.sd  = base.sd  + add_moments.sd;
  assign sum.sxx = base.sxx + add_moments.sxx;
  assign sum.syy = base.syy + add_moments.syy;
  assign sum.sxy = base.sxy + add_moments.sxy;
  assign sum.sxd = base.sxd + add_moments.sxd;
  assign sum.syd = base.syd + add_moments.syd;

  // WRITE AND HISTORY
  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= write_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    write_label      <= add_label;
    write_sums       <= sum;
    history_label    <= write_label;
    history_sums     <= write_sums;
    history_old_sums <= history_sums;
  end

  assign wr_en   = write_valid;
  assign wr_addr = write_label;
  assign wr_data = {10'b0, write_sums};

  assign busy = in_valid || prod_valid || add_valid || write_valid;

endmodule
