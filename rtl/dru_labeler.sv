// Raster-order labeler of pass one with fill labels, the fit gate and the moment stream.
module dru_labeler #(
  parameter int SEG_DEPTH = 64
) (
  input  logic        clk_pass1,
  input  logic        rst,
  input  logic        stripe_start,
  input  logic [11:0] link_max,
  input  logic [11:0] fit_max,

  input  logic        check_valid,
  input  logic [11:0] check_disp,
  input  logic        check_survive,
  input  logic        check_first,
  input  logic        check_last,
  input  logic        check_row0,
  input  logic [19:0] top_pixel,

  output logic [6:0]  top_label,
  input  logic [6:0]  top_root,
  output logic        merge_valid,
  output logic [6:0]  merge_high,
  output logic [6:0]  merge_low,

  output logic        res_valid,
  output logic [31:0] res_word,
  output logic        res_last,

  output logic        mom_valid,
  output logic        mom_alloc,
  output logic        mom_fit,
  output logic [6:0]  mom_label,
  output logic [10:0] mom_x,
  output logic [4:0]  mom_y,
  output logic [11:0] mom_d,

  output logic        unlabeled_pulse,
  output logic [7:0]  alloc_count,
  output logic        busy
);

  function automatic logic close_to(input logic [11:0] a, input logic [11:0] b, input logic [11:0] limit);
    logic [13:0] up;
    logic [13:0] down;
    up = {2'b0, b} + {2'b0, limit} - {2'b0, a};
    down = {2'b0, a} + {2'b0, limit} - {2'b0, b};
    return !up[13] && !down[13];
  endfunction

  // NEIGHBOUR COMPARES
  // The previous pixel is still in these registers when the next one is compared, so
  // every test against the left and top neighbours is settled before the label loop.
  logic        near_valid;
  logic [11:0] near_disp;
  logic        near_survive;
  logic        near_first;
  logic        near_last;
  logic        near_left_link;
  logic        near_top_link;
  logic        near_fit;
  logic [6:0]  near_top_field;
  logic        near_top_fill;
  logic [11:0] top_disp;
  logic [6:0]  top_field;
  logic        top_label_valid;
  logic        top_survive;
  logic        left_fit;
  logic        top_fit;

  assign top_disp = top_pixel[11:0];
  assign top_field = top_pixel[18:12];
  assign top_label_valid = top_pixel[19];
  assign top_survive = (top_disp != dru_pkg::DISP_INVALID);

  assign left_fit = check_first || !near_survive || close_to(check_disp, near_disp, fit_max);
  assign top_fit = check_row0 || !top_survive || close_to(check_disp, top_disp, fit_max);

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= check_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (check_valid) begin
      near_disp <= check_disp;
      near_survive <= check_survive;
      near_first <= check_first;
      near_last <= check_last;
      near_left_link <= check_survive && !check_first && near_survive && close_to(check_disp, near_disp, link_max);
      near_top_link <= check_survive && !check_row0 && top_survive && top_label_valid && close_to(check_disp, top_disp, link_max);
      near_fit <= left_fit && top_fit;
      near_top_field <= top_field;
      near_top_fill <= !check_row0 && top_label_valid;
    end
  end

  // TOP ROOT
  // The table misses the merge decided one cycle ago, so that merge is applied here
  // and the merge decided in the previous cycle is applied in the label loop. The
  // compare follows the table lookup to keep merge_high off the wide match fanout.
  logic        root_valid;
  logic [11:0] root_disp;
  logic        root_survive;
  logic        root_first;
  logic        root_last;
  logic        root_left_link;
  logic        root_top_link;
  logic        root_fit;
  logic [6:0]  root_top;
  logic [6:0]  root_top_field;
  logic        root_top_fill;

  assign top_label = near_top_field;

  always_ff @(posedge clk_pass1) begin
    if (rst) begin
      root_valid <= 1'b0;
    end else begin
      root_valid <= near_valid;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (near_valid) begin
      root_disp <= near_disp;
      root_survive <= near_survive;
      root_first <= near_first;
      root_last <= near_last;
      root_left_link <= near_left_link;
      root_top_link <= near_top_link;
      root_fit <= near_fit;
      root_top <= (merge_valid && top_root == merge_high) ? merge_low : top_root;
      root_top_field <= near_top_field;
      root_top_fill <= near_top_fill;
    end
  end

  // LABEL LOOP
  logic [11:0] res_disp;
  logic [6:0]  res_field;
  logic        res_label_valid;
  logic        res_fit;
  logic        last_labeled;
  logic [7:0]  next_free;
  logic        free_ok;
  logic        fill_valid;
  logic [6:0]  fill_label;
  logic        hit;
  logic [6:0]  top_current;
  logic        left_below;
  logic        same_root;
  logic        left_connect;
  logic        top_connect;
  logic [6:0]  label;
  logic        labeled;
  logic        allocate;
  logic        unlabeled;
  logic        merge;
  logic        fill_left;
  logic [6:0]  field;
  logic        label_valid;
  logic        in_fit;

  assign hit = merge_valid && (root_top == merge_high);
  assign top_current = hit ? merge_low : root_top;
  assign left_below = hit ? (res_field < merge_low) : (res_field < root_top);
  assign same_root = hit ? (res_field == merge_low) : (res_field == root_top);

  assign left_connect = root_left_link && last_labeled;
  assign top_connect = root_top_link;

  always_comb begin
    if (left_connect && top_connect) begin
      label = left_below ? res_field : top_current;
    end else if (left_connect) begin
      label = res_field;
    end else if (top_connect) begin
      label = top_current;
    end else begin
      label = next_free[6:0];
    end
  end

  assign labeled = root_survive && (left_connect || top_connect || free_ok);
  assign allocate = root_survive && !left_connect && !top_connect && free_ok;
  assign unlabeled = root_survive && !left_connect && !top_connect && !free_ok;
  assign merge = left_connect && top_connect && !same_root;

  // FILL LABEL
  assign fill_left = !root_first && fill_valid;

  always_comb begin
    if (labeled) begin
      field = label;
    end else if (root_survive) begin
      field = 7'd0;
    end else if (fill_left) begin
      field = fill_label;
    end else if (root_top_fill) begin
      field = root_top_field;
    end else begin
      field = 7'd0;
    end
  end

  assign label_valid = labeled || (!root_survive && (fill_left || root_top_fill));
  assign in_fit = labeled && root_fit;

  // DECISION
  always_ff @(posedge clk_pass1) begin
    if (root_valid) begin
      res_disp <= root_disp;
      res_field <= field;
      res_label_valid <= label_valid;
      res_fit <= in_fit;
      mom_alloc <= allocate;
    end
    if (root_valid && labeled) begin
      fill_label <= label;
    end
    if (root_valid && merge) begin
      merge_high <= left_below ? top_current : res_field;
      merge_low <= left_below ? res_field : top_current;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (rst || stripe_start) begin
      res_valid <= 1'b0;
      merge_valid <= 1'b0;
      mom_valid <= 1'b0;
      unlabeled_pulse <= 1'b0;
      last_labeled <= 1'b0;
      fill_valid <= 1'b0;
      next_free <= '0;
      free_ok <= 1'b1;
    end else begin
      res_valid <= root_valid;
      merge_valid <= root_valid && merge;
      mom_valid <= root_valid && (allocate || in_fit);
      unlabeled_pulse <= root_valid && unlabeled;
      if (root_valid) begin
        last_labeled <= labeled;
        fill_valid <= labeled || fill_left;
      end
      if (root_valid && allocate) begin
        next_free <= next_free + 8'd1;
        free_ok <= (next_free != 8'(SEG_DEPTH - 1));
      end
    end
  end

  // POSITION
  // The row end of the previous result starts a new row, so the first pixel of a
  // stripe lands on x = 0, y = 0 from this seed.
  always_ff @(posedge clk_pass1) begin
    if (rst || stripe_start) begin
      res_last <= 1'b1;
      mom_y <= 5'h1F;
      mom_x <= '0;
    end else if (root_valid) begin
      res_last <= root_last;
      mom_x <= res_last ? 11'd0 : mom_x + 11'd1;
      mom_y <= res_last ? mom_y + 5'd1 : mom_y;
    end
  end

  // OUTPUTS
  assign res_word = {11'd0, res_fit, res_label_valid, res_field, res_disp};
  assign mom_fit = res_fit;
  assign mom_label = res_field;
  assign mom_d = res_disp;
  assign alloc_count = next_free;
  assign busy = near_valid || root_valid || res_valid || merge_valid;

endmodule
