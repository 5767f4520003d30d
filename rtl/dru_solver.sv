// Fold of equivalent segments and plane solve by Cramer's rule between the passes.
module dru_solver (
  input  logic         clk_solve,
  input  logic         rst,
  input  logic         solve_start,
  input  logic [7:0]   alloc_count,
  output logic [6:0]   lookup_label,
  input  logic [6:0]   lookup_root,
  output logic         busy,
  output logic         solve_done,
  output logic         rd_en,
  output logic [6:0]   rd_addr,
  input  logic [245:0] rd_data,
  output logic         wr_en,
  output logic         wr_plane,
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

  typedef enum logic [1:0] {
    IDLE,
    FOLD,
    SOLVE
  } state_t;

  // Destination of a resolved sum of products
  localparam logic [3:0] DEST_NONE = 4'd0;
  localparam logic [3:0] DEST_C11  = 4'd1;
  localparam logic [3:0] DEST_C12  = 4'd2;
  localparam logic [3:0] DEST_C13  = 4'd3;
  localparam logic [3:0] DEST_C22  = 4'd4;
  localparam logic [3:0] DEST_C23  = 4'd5;
  localparam logic [3:0] DEST_C33  = 4'd6;
  localparam logic [3:0] DEST_DET  = 4'd7;
  localparam logic [3:0] DEST_DA   = 4'd8;
  localparam logic [3:0] DEST_DB   = 4'd9;
  localparam logic [3:0] DEST_DC   = 4'd10;

  localparam logic [4:0] LAST_SLOT = 5'd23;
  localparam logic [4:0] READ_SLOT = 5'd22;

  // SEQUENCE
  state_t     state;
  logic [7:0] label_count;
  logic       fold_finished;
  logic       solve_finished;

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      state      <= IDLE;
      solve_done <= 1'b0;
    end else begin
      solve_done <= 1'b0;
      case (state)
        IDLE: begin
          if (solve_start) begin
            state <= FOLD;
          end
        end
        FOLD: begin
          if (fold_finished) begin
            state <= SOLVE;
          end
        end
        default: begin
          if (solve_finished) begin
            state      <= IDLE;
            solve_done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_solve) begin
    if (solve_start) begin
      label_count <= alloc_count;
    end
  end

  assign busy = (state != IDLE) || solve_done;

  // ENTRY REGISTER
  sums_t entry;
  logic  fold_second;
  logic  fold_from_sum;
  sums_t fold_sum;
  logic  root_load;

  always_ff @(posedge clk_solve) begin
    if (fold_second && fold_from_sum) begin
      entry <= fold_sum;
    end else if (fold_second || root_load) begin
      entry <= rd_data;
    end
  end

  // FOLD
  // A label reads its root first and then its own entry, which goes straight into the adder. The sum
  // register keeps the last written root. A root read up to the edge of that write returns the old
  // word, so a later label of the same root loads the register instead of the macro word.
  logic [7:0] fold_label;
  logic       fold_active;
  logic       fold_issue;
  logic       fold_skip;
  logic [6:0] fold_root;
  logic [6:0] fold_entry_label;
  logic       fold_add;
  logic [6:0] fold_add_root;
  logic       fold_write;
  logic       fold_sum_known;
  logic [6:0] fold_sum_root;
  sums_t      fold_entry;

  assign fold_active   = (state == FOLD) && !fold_second && (fold_label < label_count);
  assign fold_issue    = fold_active && (lookup_root != fold_label[6:0]);
  assign fold_skip     = fold_active && (lookup_root == fold_label[6:0]);
  assign fold_finished = !fold_active && !fold_second && !fold_add && !fold_write;

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      fold_label     <= '0;
      fold_second    <= 1'b0;
      fold_add       <= 1'b0;
      fold_write     <= 1'b0;
      fold_sum_known <= 1'b0;
    end else begin
      if (solve_start) begin
        fold_label     <= '0;
        fold_sum_known <= 1'b0;
      end else if (fold_issue || fold_skip) begin
        fold_label <= fold_label + 8'd1;
      end
      fold_second <= fold_issue;
      fold_add    <= fold_second;
      fold_write  <= fold_add;
      if (fold_add) begin
        fold_sum_known <= 1'b1;
      end
    end
  end

  assign fold_from_sum = fold_sum_known && (fold_sum_root == fold_root);

  always_ff @(posedge clk_solve) begin
    if (fold_issue) begin
      fold_root        <= lookup_root;
      fold_entry_label <= fold_label[6:0];
    end
    if (fold_second) begin
      fold_add_root <= fold_root;
    end
  end

  assign fold_entry = rd_data;

  always_ff @(posedge clk_solve) begin
    if (fold_add) begin
      fold_sum_root <= fold_add_root;
      fold_sum.n    <= entry.n   + fold_entry.n;
      fold_sum.sx   <= entry.sx  + fold_entry.sx;
      fold_sum.sy   <= entry.sy  + fold_entry.sy;
      fold_sum.sd   <= entry.sd  + fold_entry.sd;
      fold_sum.sxx  <= entry.sxx + fold_entry.sxx;
      fold_sum.syy  <= entry.syy + fold_entry.syy;
      fold_sum.sxy  <= entry.sxy + fold_entry.sxy;
      fold_sum.sxd  <= entry.sxd + fold_entry.sxd;
      fold_sum.syd  <= entry.syd + fold_entry.syd;
    end
  end

  // ROOT SCAN
  logic [7:0] scan_label;
  logic       scan_step;
  logic       root_found;
  logic [6:0] root_label;
  logic       root_take;
  logic [6:0] load_label;
  logic [1:0] roots_in_flight;
  logic       issuing;
  logic [4:0] slot;
  logic       plane_write;

  assign lookup_label = (state == FOLD) ? fold_label[6:0] : scan_label[6:0];

  assign scan_step      = (state == SOLVE) && (scan_label < label_count) && (!root_found || root_take);
  assign root_take      = root_found && (issuing ? (slot == READ_SLOT) : !root_load);
  assign solve_finished = (scan_label == label_count) && !root_found && (roots_in_flight == 2'd0);

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      scan_label      <= '0;
      root_found      <= 1'b0;
      root_load       <= 1'b0;
      roots_in_flight <= '0;
    end else begin
      if (solve_start) begin
        scan_label <= '0;
      end else if (scan_step) begin
        scan_label <= scan_label + 8'd1;
      end
      if (scan_step) begin
        root_found <= lookup_root == scan_label[6:0];
      end else if (root_take) begin
        root_found <= 1'b0;
      end
      root_load <= root_take;
      roots_in_flight <= roots_in_flight + 2'(root_take) - 2'(plane_write);
    end
  end

  always_ff @(posedge clk_solve) begin
    if (scan_step) begin
      root_label <= scan_label[6:0];
    end
    if (root_take) begin
      load_label <= root_label;
    end
  end

  // READ AND WRITE PORTS
  logic [6:0]  plane_label;
  logic        plane_valid;
  logic        fallback;
  logic [23:0] quotient_a;
  logic [23:0] quotient_b;
  logic [26:0] quotient_c;
  logic [23:0] plane_a;
  logic [23:0] plane_b;
  logic [26:0] plane_c;

  assign rd_en   = fold_issue || fold_second || root_take;
  assign rd_addr = fold_issue ? lookup_root : (fold_second ? fold_entry_label : root_label);

  assign plane_a = (plane_valid && !fallback) ? quotient_a : '0;
  assign plane_b = (plane_valid && !fallback) ? quotient_b : '0;
  assign plane_c = plane_valid ? quotient_c : '0;

  assign wr_en    = fold_write || plane_write;
  assign wr_plane = plane_write;
  assign wr_addr  = plane_write ? plane_label : fold_sum_root;

  // Bits 245:75 are masked off in a plane write, so they carry the fold sum in both cases
  assign wr_data[74:0]    = plane_write ? {plane_c, plane_b, plane_a} : fold_sum[74:0];
  assign wr_data[245:75]  = fold_sum[245:75];
  assign wr_data[254:246] = '0;
  assign wr_data[255]     = plane_write && plane_valid;

  // PRODUCT ISSUE
  // A root takes 24 issue slots. Its entry is read in slot 22 of the root before, because the
  // last three products still need the old sums.
  logic [6:0] sums_label;

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      issuing <= 1'b0;
      slot    <= '0;
    end else if (root_load) begin
      issuing <= 1'b1;
      slot    <= '0;
    end else if (issuing) begin
      issuing <= slot != LAST_SLOT;
      slot    <= slot + 5'd1;
    end
  end

  always_ff @(posedge clk_solve) begin
    if (root_load) begin
      sums_label <= load_label;
    end
  end

  logic signed [40:0] cofactor11;
  logic signed [45:0] cofactor12;
  logic signed [49:0] cofactor13;
  logic signed [51:0] cofactor22;
  logic signed [55:0] cofactor23;
  logic signed [59:0] cofactor33;
  logic [36:0]        operand_a;
  logic signed [59:0] operand_b;
  logic               issue_first;
  logic               issue_negate;
  logic [3:0]         issue_dest;

  always_comb begin
    operand_a    = '0;
    operand_b    = '0;
    issue_first  = 1'b0;
    issue_negate = 1'b0;
    issue_dest   = DEST_NONE;
    case (slot)
      5'd0: begin
        operand_a   = 37'(entry.syy);
        operand_b   = 60'(entry.n);
        issue_first = 1'b1;
      end
      5'd1: begin
        operand_a    = 37'(entry.sy);
        operand_b    = 60'(entry.sy);
        issue_negate = 1'b1;
        issue_dest   = DEST_C11;
      end
      5'd2: begin
        operand_a   = 37'(entry.sx);
        operand_b   = 60'(entry.sy);
        issue_first = 1'b1;
      end
      5'd3: begin
        operand_a    = 37'(entry.sxy);
        operand_b    = 60'(entry.n);
        issue_negate = 1'b1;
        issue_dest   = DEST_C12;
      end
      5'd4: begin
        operand_a   = 37'(entry.sxy);
        operand_b   = 60'(entry.sy);
        issue_first = 1'b1;
      end
      5'd5: begin
        operand_a    = 37'(entry.syy);
        operand_b    = 60'(entry.sx);
        issue_negate = 1'b1;
        issue_dest   = DEST_C13;
      end
      5'd6: begin
        operand_a   = 37'(entry.sxx);
        operand_b   = 60'(entry.n);
        issue_first = 1'b1;
      end
      5'd7: begin
        operand_a    = 37'(entry.sx);
        operand_b    = 60'(entry.sx);
        issue_negate = 1'b1;
        issue_dest   = DEST_C22;
      end
      5'd8: begin
        operand_a   = 37'(entry.sxy);
        operand_b   = 60'(entry.sx);
        issue_first = 1'b1;
      end
      5'd9: begin
        operand_a    = 37'(entry.sxx);
        operand_b    = 60'(entry.sy);
        issue_negate = 1'b1;
        issue_dest   = DEST_C23;
      end
      5'd10: begin
        operand_a   = 37'(entry.sxx);
        operand_b   = 60'(entry.syy);
        issue_first = 1'b1;
      end
      5'd11: begin
        operand_a    = 37'(entry.sxy);
        operand_b    = 60'(entry.sxy);
        issue_negate = 1'b1;
        issue_dest   = DEST_C33;
      end
      5'd12: begin
        operand_a   = 37'(entry.sxx);
        operand_b   = 60'(cofactor11);
        issue_first = 1'b1;
      end
      5'd13: begin
        operand_a = 37'(entry.sxy);
        operand_b = 60'(cofactor12);
      end
      5'd14: begin
        operand_a  = 37'(entry.sx);
        operand_b  = 60'(cofactor13);
        issue_dest = DEST_DET;
      end
      5'd15: begin
        operand_a   = entry.sxd;
        operand_b   = 60'(cofactor11);
        issue_first = 1'b1;
      end
      5'd16: begin
        operand_a = 37'(entry.syd);
        operand_b = 60'(cofactor12);
      end
      5'd17: begin
        operand_a  = 37'(entry.sd);
        operand_b  = 60'(cofactor13);
        issue_dest = DEST_DA;
      end
      5'd18: begin
        operand_a   = entry.sxd;
        operand_b   = 60'(cofactor12);
        issue_first = 1'b1;
      end
      5'd19: begin
        operand_a = 37'(entry.syd);
        operand_b = 60'(cofactor22);
      end
      5'd20: begin
        operand_a  = 37'(entry.sd);
        operand_b  = 60'(cofactor23);
        issue_dest = DEST_DB;
      end
      5'd21: begin
        operand_a   = entry.sxd;
        operand_b   = 60'(cofactor13);
        issue_first = 1'b1;
      end
      5'd22: begin
        operand_a = 37'(entry.syd);
        operand_b = 60'(cofactor23);
      end
      default: begin
        operand_a  = 37'(entry.sd);
        operand_b  = 60'(cofactor33);
        issue_dest = DEST_DC;
      end
    endcase
  end

  // MULTIPLY
  logic [89:0] product_sum;
  logic [89:0] product_carry;

  dru_multiplier multiplier (
    .clk           (clk_solve),
    .a             (operand_a),
    .b             (operand_b),
    .product_sum   (product_sum),
    .product_carry (product_carry)
  );

  logic [2:0] tag_first;
  logic [2:0] tag_negate;
  logic [3:0] tag_dest [7];

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      tag_dest <= '{default: DEST_NONE};
    end else begin
      tag_dest[0] <= issuing ? issue_dest : DEST_NONE;
      for (int stage = 1; stage < 7; stage++) begin
        tag_dest[stage] <= tag_dest[stage-1];
      end
    end
  end

  always_ff @(posedge clk_solve) begin
    tag_first  <= {tag_first[1:0], issue_first};
    tag_negate <= {tag_negate[1:0], issue_negate};
  end

  // ACCUMULATE
  // Products are summed in carry-save form. A subtracted product enters inverted, with one
  // carry-in on each of the two compressor rows to complete both two's complements.
  logic [89:0] accumulator_sum;
  logic [89:0] accumulator_carry;
  logic [89:0] previous_sum;
  logic [89:0] previous_carry;
  logic [89:0] addend_sum;
  logic [89:0] addend_carry;
  logic [89:0] compress_sum;
  logic [89:0] compress_carry;
  logic        subtract;

  assign subtract       = tag_negate[2];
  assign previous_sum   = tag_first[2] ? '0 : accumulator_sum;
  assign previous_carry = tag_first[2] ? '0 : accumulator_carry;
  assign addend_sum     = product_sum ^ {90{subtract}};
  assign addend_carry   = product_carry ^ {90{subtract}};
  assign compress_sum   = previous_sum ^ previous_carry ^ addend_sum;
  assign compress_carry = {((previous_sum[88:0] & previous_carry[88:0]) | (previous_sum[88:0] & addend_sum[88:0]) | (previous_carry[88:0] & addend_sum[88:0])), subtract};

  always_ff @(posedge clk_solve) begin
    accumulator_sum   <= compress_sum ^ compress_carry ^ addend_carry;
    accumulator_carry <= {((compress_sum[88:0] & compress_carry[88:0]) | (compress_sum[88:0] & addend_carry[88:0]) | (compress_carry[88:0] & addend_carry[88:0])), subtract};
  end

  // RESOLVE
  // The 90-bit carry-propagate add is split at bit 45 over two stages.
  logic [44:0] low_sum;
  logic        low_carry;
  logic [44:0] high_sum;
  logic [44:0] high_carry;
  logic [89:0] resolved;
  logic [3:0]  resolved_dest;

  always_ff @(posedge clk_solve) begin
    {low_carry, low_sum} <= {1'b0, accumulator_sum[44:0]} + {1'b0, accumulator_carry[44:0]};
    high_sum   <= accumulator_sum[89:45];
    high_carry <= accumulator_carry[89:45];
    resolved   <= {high_sum + high_carry + 45'(low_carry), low_sum};
  end

  assign resolved_dest = tag_dest[5];

  // COFACTORS
  always_ff @(posedge clk_solve) begin
    case (resolved_dest)
      DEST_C11: cofactor11 <= resolved[40:0];
      DEST_C12: cofactor12 <= resolved[45:0];
      DEST_C13: cofactor13 <= resolved[49:0];
      DEST_C22: cofactor22 <= resolved[51:0];
      DEST_C23: cofactor23 <= resolved[55:0];
      DEST_C33: cofactor33 <= resolved[59:0];
      default: ;
    endcase
  end

  // NUMERATOR MAGNITUDE
  logic [88:0] magnitude;
  logic        magnitude_negative;
  logic [3:0]  magnitude_dest;

  always_ff @(posedge clk_solve) begin
    magnitude_negative <= resolved[89];
    magnitude          <= resolved[89] ? 89'(-resolved) : resolved[88:0];
  end

  assign magnitude_dest = tag_dest[6];

  // DIVISOR
  logic [75:0] determinant;
  logic [77:0] determinant_triple;
  logic        determinant_zero;
  logic [15:0] count_divisor;
  logic [17:0] count_divisor_triple;
  logic        divide_start;

  always_ff @(posedge clk_solve) begin
    if (resolved_dest == DEST_DET) begin
      determinant <= resolved[75:0];
    end
    determinant_triple <= {2'b0, determinant} + {1'b0, determinant, 1'b0};
    determinant_zero   <= determinant == '0;
  end

  // ROOT RESULT
  // In the last slot the entry register still holds this root's sums, so N, the fallback and the
  // fallback dividend are taken there. A fallback root divides Sd by N in the third divider.
  logic count_small;
  logic count_zero;
  logic take_fallback;

  always_ff @(posedge clk_solve) begin
    count_small <= (entry.n == 16'd1) || (entry.n == 16'd2);
    count_zero  <= entry.n == '0;
  end

  assign take_fallback = count_small || determinant_zero;

  always_ff @(posedge clk_solve) begin
    if (issuing && (slot == LAST_SLOT)) begin
      plane_label          <= sums_label;
      plane_valid          <= !count_zero;
      fallback             <= take_fallback;
      count_divisor        <= entry.n;
      count_divisor_triple <= {2'b0, entry.n} + {1'b0, entry.n, 1'b0};
    end
  end

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      divide_start <= 1'b0;
    end else begin
      divide_start <= magnitude_dest == DEST_DC;
    end
  end

  // DIVIDE
  logic        load_a;
  logic        load_b;
  logic        load_c;
  logic        load_fallback;
  logic        negative_c;
  logic [88:0] magnitude_c;
  logic [75:0] divisor_c;
  logic [77:0] divisor_triple_c;

  assign load_a        = magnitude_dest == DEST_DA;
  assign load_b        = magnitude_dest == DEST_DB;
  assign load_fallback = issuing && (slot == LAST_SLOT) && take_fallback;
  assign load_c        = load_fallback || ((magnitude_dest == DEST_DC) && !fallback);
  assign negative_c    = !load_fallback && magnitude_negative;
  assign magnitude_c   = load_fallback ? 89'(entry.sd) : magnitude;

  // The third divisor is registered to keep the fallback select out of the radix-4 loop. It settles
  // well before the divide starts and holds until the next determinant arrives.
  always_ff @(posedge clk_solve) begin
    divisor_c        <= fallback ? 76'(count_divisor) : determinant;
    divisor_triple_c <= fallback ? 78'(count_divisor_triple) : determinant_triple;
  end

  dru_divider #(
    .MAGNITUDE_WIDTH (79),
    .SHIFT           (16),
    .QUOTIENT_WIDTH  (24)
  ) divider_a (
    .clk             (clk_solve),
    .rst             (rst),
    .load            (load_a),
    .load_negative   (magnitude_negative),
    .load_magnitude  (magnitude[78:0]),
    .start           (divide_start),
    .divisor         (determinant),
    .divisor_triple  (determinant_triple),
    .done            (plane_write),
    .quotient        (quotient_a)
  );

  dru_divider #(
    .MAGNITUDE_WIDTH (85),
    .SHIFT           (16),
    .QUOTIENT_WIDTH  (24)
  ) divider_b (
    .clk             (clk_solve),
    .rst             (rst),
    .load            (load_b),
    .load_negative   (magnitude_negative),
    .load_magnitude  (magnitude[84:0]),
    .start           (divide_start),
    .divisor         (determinant),
    .divisor_triple  (determinant_triple),
    .done            (),
    .quotient        (quotient_b)
  );

  dru_divider #(
    .MAGNITUDE_WIDTH (89),
    .SHIFT           (8),
    .QUOTIENT_WIDTH  (27)
  ) divider_c (
    .clk             (clk_solve),
    .rst             (rst),
    .load            (load_c),
    .load_negative   (negative_c),
    .load_magnitude  (magnitude_c),
    .start           (divide_start),
    .divisor         (divisor_c),
    .divisor_triple  (divisor_triple_c),
    .done            (),
    .quotient        (quotient_c)
  );

endmodule
