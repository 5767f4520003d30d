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

  // A root occupies 36 slots: 24 products, then idle slots so that the radix-2 dividers of one
  // root finish before the next root loads its first numerator. RESULT_SLOT follows the last
  // product, while the entry register still holds the root's sums.
  localparam logic [5:0] LAST_SLOT   = 6'd35;
  localparam logic [5:0] READ_SLOT   = 6'd33;
  localparam logic [5:0] RESULT_SLOT = 6'd23;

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

  // LOOKUP
  // The fold and the root scan both sweep the labels in order. The equivalence lookup is
  // registered before any decision, so the table's mux tree never reaches the macro ports.
  logic [7:0] probe_label;
  logic       probe_more;
  logic       look_valid;
  logic [6:0] look_label;
  logic [6:0] look_root;
  logic       look_is_root;
  logic       look_taken;
  logic       look_advance;

  assign lookup_label = probe_label[6:0];
  assign probe_more   = probe_label < label_count;
  assign look_advance = !look_valid || look_taken;

  always_ff @(posedge clk_solve) begin
    if (rst || solve_start || fold_finished) begin
      probe_label <= '0;
      look_valid  <= 1'b0;
    end else if (look_advance) begin
      look_valid <= (state != IDLE) && probe_more;
      if ((state != IDLE) && probe_more) begin
        probe_label <= probe_label + 8'd1;
      end
    end
  end

  always_ff @(posedge clk_solve) begin
    if (look_advance) begin
      look_label   <= probe_label[6:0];
      look_root    <= lookup_root;
      look_is_root <= lookup_root == probe_label[6:0];
    end
  end

  // FOLD
  // A label reads its root and then its own entry, and the sum is written four cycles after the
  // issue. A root read before that write returns the old word. The label issued two cycles
  // later takes the sum instead, and one that would issue three cycles later with the same root
  // waits a cycle, because the sum is gone before its root word arrives.
  sums_t      entry;
  sums_t      fold_sum;
  logic       fold_issue;
  logic       fold_skip;
  logic       fold_second;
  logic [6:0] fold_second_label;
  logic       fold_wait;
  logic       fold_load;
  logic       fold_add;
  logic       fold_write;
  logic [6:0] fold_wait_root;
  logic [6:0] fold_load_root;
  logic [6:0] fold_add_root;
  logic [6:0] fold_write_root;
  logic       fold_from_sum;
  logic       fold_hazard;

  assign fold_hazard   = fold_add && (fold_add_root == look_root);
  assign fold_issue    = (state == FOLD) && look_valid && !look_is_root && !fold_second && !fold_hazard;
  assign fold_skip     = (state == FOLD) && look_valid && look_is_root;
  assign fold_finished = (state == FOLD) && !probe_more && !look_valid && !fold_second && !fold_wait &&
                         !fold_load && !fold_add && !fold_write;
  assign fold_from_sum = fold_write && (fold_write_root == fold_load_root);

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      fold_second <= 1'b0;
      fold_wait   <= 1'b0;
      fold_load   <= 1'b0;
      fold_add    <= 1'b0;
      fold_write  <= 1'b0;
    end else begin
      fold_second <= fold_issue;
      fold_wait   <= fold_issue;
      fold_load   <= fold_wait;
      fold_add    <= fold_load;
      fold_write  <= fold_add;
    end
  end

  always_ff @(posedge clk_solve) begin
    if (fold_issue) begin
      fold_second_label <= look_label;
      fold_wait_root    <= look_root;
    end
    fold_load_root  <= fold_wait_root;
    fold_add_root   <= fold_load_root;
    fold_write_root <= fold_add_root;
  end

  // The label's word is registered straight from the macro, and the sum is formed in the write
  // cycle. The macro's late clock and access time then stay out of the adder's cycle. Entry and
  // the registered word hold still through that cycle, because issues are two cycles apart.
  sums_t label_word;

  always_ff @(posedge clk_solve) begin
    label_word <= rd_data;
  end

  assign fold_sum.n   = entry.n   + label_word.n;
  assign fold_sum.sx  = entry.sx  + label_word.sx;
  assign fold_sum.sy  = entry.sy  + label_word.sy;
  assign fold_sum.sd  = entry.sd  + label_word.sd;
  assign fold_sum.sxx = entry.sxx + label_word.sxx;
  assign fold_sum.syy = entry.syy + label_word.syy;
  assign fold_sum.sxy = entry.sxy + label_word.sxy;
  assign fold_sum.sxd = entry.sxd + label_word.sxd;
  assign fold_sum.syd = entry.syd + label_word.syd;

  // ROOT SCAN
  logic       root_take;
  logic       root_wait;
  logic       root_load;
  logic [6:0] take_label;
  logic [1:0] roots_in_flight;
  logic       issuing;
  logic [5:0] slot;
  logic       plane_write;

  assign root_take      = (state == SOLVE) && look_valid && look_is_root &&
                          (issuing ? (slot == READ_SLOT) : !(root_wait || root_load));
  assign look_taken     = fold_issue || fold_skip || ((state == SOLVE) && look_valid && (!look_is_root || root_take));
  assign solve_finished = !probe_more && !look_valid && !root_wait && !root_load && (roots_in_flight == 2'd0);

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      root_wait       <= 1'b0;
      root_load       <= 1'b0;
      roots_in_flight <= '0;
    end else begin
      root_wait       <= root_take;
      root_load       <= root_wait;
      roots_in_flight <= roots_in_flight + 2'(root_take) - 2'(plane_write);
    end
  end

  always_ff @(posedge clk_solve) begin
    if (root_take) begin
      take_label <= look_label;
    end
  end

  always_ff @(posedge clk_solve) begin
    if (fold_load && fold_from_sum) begin
      entry <= fold_sum;
    end else if (fold_load || root_load) begin
      entry <= rd_data;
    end
  end

  // READ PORT
  // Address and enable leave from flops, decided a cycle ahead of the macro edge.
  always_ff @(posedge clk_solve) begin
    if (rst) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= fold_issue || fold_second || root_take;
    end
  end

  always_ff @(posedge clk_solve) begin
    if (fold_issue || root_take) begin
      rd_addr <= look_root;
    end else if (fold_second) begin
      rd_addr <= fold_second_label;
    end
  end

  // WRITE PORT
  logic [6:0]  write_label;
  logic        write_valid;
  logic        write_slopes;
  logic [23:0] quotient_a;
  logic [23:0] quotient_b;
  logic [26:0] quotient_c;
  logic [23:0] plane_a;
  logic [23:0] plane_b;
  logic [26:0] plane_c;

  assign plane_a = write_slopes ? quotient_a : '0;
  assign plane_b = write_slopes ? quotient_b : '0;
  assign plane_c = write_valid ? quotient_c : '0;

  assign wr_en    = fold_write || plane_write;
  assign wr_plane = plane_write;
  assign wr_addr  = plane_write ? write_label : fold_write_root;

  // Bits 245:75 are masked off in a plane write, so they carry the fold sum in both cases
  assign wr_data[74:0]    = plane_write ? {plane_c, plane_b, plane_a} : fold_sum[74:0];
  assign wr_data[245:75]  = fold_sum[245:75];
  assign wr_data[254:246] = '0;
  assign wr_data[255]     = plane_write && write_valid;

  // PRODUCT ISSUE
  // The next root's entry is read in slot 33, so that it lands in the register in the last slot,
  // after the last product has taken its operands.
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
      slot    <= slot + 6'd1;
    end
  end

  always_ff @(posedge clk_solve) begin
    if (root_load) begin
      sums_label <= take_label;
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
      6'd0: begin
        operand_a   = 37'(entry.syy);
        operand_b   = 60'(entry.n);
        issue_first = 1'b1;
      end
      6'd1: begin
        operand_a    = 37'(entry.sy);
        operand_b    = 60'(entry.sy);
        issue_negate = 1'b1;
        issue_dest   = DEST_C11;
      end
      6'd2: begin
        operand_a   = 37'(entry.sx);
        operand_b   = 60'(entry.sy);
        issue_first = 1'b1;
      end
      6'd3: begin
        operand_a    = 37'(entry.sxy);
        operand_b    = 60'(entry.n);
        issue_negate = 1'b1;
        issue_dest   = DEST_C12;
      end
      6'd4: begin
        operand_a   = 37'(entry.sxy);
        operand_b   = 60'(entry.sy);
        issue_first = 1'b1;
      end
      6'd5: begin
        operand_a    = 37'(entry.syy);
        operand_b    = 60'(entry.sx);
        issue_negate = 1'b1;
        issue_dest   = DEST_C13;
      end
      6'd6: begin
        operand_a   = 37'(entry.sxx);
        operand_b   = 60'(entry.n);
        issue_first = 1'b1;
      end
      6'd7: begin
        operand_a    = 37'(entry.sx);
        operand_b    = 60'(entry.sx);
        issue_negate = 1'b1;
        issue_dest   = DEST_C22;
      end
      6'd8: begin
        operand_a   = 37'(entry.sxy);
        operand_b   = 60'(entry.sx);
        issue_first = 1'b1;
      end
      6'd9: begin
        operand_a    = 37'(entry.sxx);
        operand_b    = 60'(entry.sy);
        issue_negate = 1'b1;
        issue_dest   = DEST_C23;
      end
      6'd10: begin
        operand_a   = 37'(entry.sxx);
        operand_b   = 60'(entry.syy);
        issue_first = 1'b1;
      end
      6'd11: begin
        operand_a    = 37'(entry.sxy);
        operand_b    = 60'(entry.sxy);
        issue_negate = 1'b1;
        issue_dest   = DEST_C33;
      end
      6'd12: begin
        operand_a   = 37'(entry.sxx);
        operand_b   = 60'(cofactor11);
        issue_first = 1'b1;
      end
      6'd13: begin
        operand_a = 37'(entry.sxy);
        operand_b = 60'(cofactor12);
      end
      6'd14: begin
        operand_a  = 37'(entry.sx);
        operand_b  = 60'(cofactor13);
        issue_dest = DEST_DET;
      end
      6'd15: begin
        operand_a   = entry.sxd;
        operand_b   = 60'(cofactor11);
        issue_first = 1'b1;
      end
      6'd16: begin
        operand_a = 37'(entry.syd);
        operand_b = 60'(cofactor12);
      end
      6'd17: begin
        operand_a  = 37'(entry.sd);
        operand_b  = 60'(cofactor13);
        issue_dest = DEST_DA;
      end
      6'd18: begin
        operand_a   = entry.sxd;
        operand_b   = 60'(cofactor12);
        issue_first = 1'b1;
      end
      6'd19: begin
        operand_a = 37'(entry.syd);
        operand_b = 60'(cofactor22);
      end
      6'd20: begin
        operand_a  = 37'(entry.sd);
        operand_b  = 60'(cofactor23);
        issue_dest = DEST_DB;
      end
      6'd21: begin
        operand_a   = entry.sxd;
        operand_b   = 60'(cofactor13);
        issue_first = 1'b1;
      end
      6'd22: begin
        operand_a = 37'(entry.syd);
        operand_b = 60'(cofactor23);
      end
      6'd23: begin
        operand_a  = 37'(entry.sd);
        operand_b  = 60'(cofactor33);
        issue_dest = DEST_DC;
      end
      default: ;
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
  logic [3:0] tag_dest [6];

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      tag_dest <= '{default: DEST_NONE};
    end else begin
      tag_dest[0] <= issuing ? issue_dest : DEST_NONE;
      for (int stage = 1; stage < 6; stage++) begin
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
  // The 90-bit carry-propagate add is split at bit 45 over two stages. The negated value is
  // resolved beside it as ~S + ~C + 2, because a wide negation after the add is mapped as a
  // ripple of OR gates.
  logic [44:0] low_sum;
  logic        low_carry;
  logic [44:0] high_sum;
  logic [44:0] high_carry;
  logic [89:0] resolved;
  logic [46:0] low_negated;
  logic [88:0] negated;
  logic [3:0]  resolved_dest;
  logic [46:0] low_negated_sum;
  logic [46:0] low_negated_carry;
  logic [43:0] high_negated_sum;
  logic [43:0] high_negated_carry;

  // Both constant addends enter through a carry-save row, so that each half stays one adder
  assign low_negated_sum    = {2'b0, ~accumulator_sum[44:0]} ^ {2'b0, ~accumulator_carry[44:0]} ^ 47'd2;
  assign low_negated_carry  = {(({1'b0, ~accumulator_sum[44:0]} & {1'b0, ~accumulator_carry[44:0]}) |
                                (({1'b0, ~accumulator_sum[44:0]} ^ {1'b0, ~accumulator_carry[44:0]}) & 46'd2)), 1'b0};
  assign high_negated_sum   = ~high_sum[43:0] ^ ~high_carry[43:0] ^ 44'(low_negated[46:45]);
  assign high_negated_carry = {((~high_sum[42:0] & ~high_carry[42:0]) |
                                ((~high_sum[42:0] ^ ~high_carry[42:0]) & 43'(low_negated[46:45]))), 1'b0};

  always_ff @(posedge clk_solve) begin
    {low_carry, low_sum} <= {1'b0, accumulator_sum[44:0]} + {1'b0, accumulator_carry[44:0]};
    low_negated <= low_negated_sum + low_negated_carry;
    high_sum    <= accumulator_sum[89:45];
    high_carry  <= accumulator_carry[89:45];
    resolved    <= {high_sum + high_carry + 45'(low_carry), low_sum};
    negated     <= {high_negated_sum + high_negated_carry, low_negated[44:0]};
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

  assign magnitude_negative = resolved[89];
  assign magnitude          = resolved[89] ? negated : resolved[88:0];

  // DIVISOR
  logic [75:0] determinant;
  logic        determinant_zero;

  always_ff @(posedge clk_solve) begin
    if (resolved_dest == DEST_DET) begin
      determinant <= resolved[75:0];
    end
    determinant_zero <= determinant == '0;
  end

  // ROOT RESULT
  // In the result slot the entry register still holds this root's sums, so N and the fallback are
  // taken there. A fallback root divides Sd by N in the third divider, loaded in the next slot
  // because the previous root's third divider reads its quotient bits until then.
  logic       count_small;
  logic       count_zero;
  logic       take_fallback;
  logic [6:0] plane_label;
  logic       plane_valid;
  logic       fallback;

  always_ff @(posedge clk_solve) begin
    count_small <= (entry.n == 16'd1) || (entry.n == 16'd2);
    count_zero  <= entry.n == '0;
  end

  assign take_fallback = count_small || determinant_zero;

  always_ff @(posedge clk_solve) begin
    if (issuing && (slot == RESULT_SLOT)) begin
      plane_label <= sums_label;
      plane_valid <= !count_zero;
      fallback    <= take_fallback;
    end
  end

  // DIVIDER LOADS
  // Every load strobe is decoded a cycle ahead from the tag pipeline, so the wide load selects
  // of the dividers hang on flops.
  logic        load_a;
  logic        load_b;
  logic        load_c;
  logic        load_fallback;
  logic        divide_start;
  logic        negative_c;
  logic [88:0] magnitude_c;
  logic [75:0] divisor;

  always_ff @(posedge clk_solve) begin
    if (rst) begin
      load_a        <= 1'b0;
      load_b        <= 1'b0;
      load_c        <= 1'b0;
      load_fallback <= 1'b0;
      divide_start  <= 1'b0;
    end else begin
      load_a        <= tag_dest[4] == DEST_DA;
      load_b        <= tag_dest[4] == DEST_DB;
      load_fallback <= issuing && (slot == RESULT_SLOT) && take_fallback;
      load_c        <= (issuing && (slot == RESULT_SLOT) && take_fallback) ||
                       ((tag_dest[4] == DEST_DC) && !fallback);
      divide_start  <= tag_dest[5] == DEST_DC;
    end
  end

  assign negative_c  = !load_fallback && magnitude_negative;
  assign magnitude_c = load_fallback ? 89'(entry.sd) : magnitude;

  // The three dividers share one divisor, taken with the third numerator. A fallback root
  // divides by N in all three, and the first two quotients are then discarded.
  always_ff @(posedge clk_solve) begin
    if (load_c) begin
      divisor <= load_fallback ? 76'(entry.n) : determinant;
    end
  end

  // The plane's label and flags move on at the divide start, so that the next root can
  // overwrite the result registers while this one divides.
  always_ff @(posedge clk_solve) begin
    if (divide_start) begin
      write_label  <= plane_label;
      write_valid  <= plane_valid;
      write_slopes <= plane_valid && !fallback;
    end
  end

  // DIVIDE
  dru_divider #(
    .MAGNITUDE_WIDTH (79),
    .SHIFT           (16),
    .QUOTIENT_WIDTH  (24)
  ) divider_a (
    .clk            (clk_solve),
    .rst            (rst),
    .load           (load_a),
    .load_negative  (magnitude_negative),
    .load_magnitude (magnitude[78:0]),
    .start          (divide_start),
    .divisor        (divisor),
    .done           (),
    .quotient       (quotient_a)
  );

  dru_divider #(
    .MAGNITUDE_WIDTH (85),
    .SHIFT           (16),
    .QUOTIENT_WIDTH  (24)
  ) divider_b (
    .clk            (clk_solve),
    .rst            (rst),
    .load           (load_b),
    .load_negative  (magnitude_negative),
    .load_magnitude (magnitude[84:0]),
    .start          (divide_start),
    .divisor        (divisor),
    .done           (),
    .quotient       (quotient_b)
  );

  dru_divider #(
    .MAGNITUDE_WIDTH (89),
    .SHIFT           (8),
    .QUOTIENT_WIDTH  (27)
  ) divider_c (
    .clk            (clk_solve),
    .rst            (rst),
    .load           (load_c),
    .load_negative  (negative_c),
    .load_magnitude (magnitude_c),
    .start          (divide_start),
    .divisor        (divisor),
    .done           (plane_write),
    .quotient       (quotient_c)
  );

endmodule
