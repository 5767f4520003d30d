// Stripe sequencing, stream admission, result credit and status counters.
module dru_ctrl import dru_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  // REGISTER FILE
  input  logic        enable,
  input  cfg_t        cfg_live,
  input  logic        tlast_err_clear,
  output logic [5:0]  status,
  output logic [31:0] stripes,
  output logic [7:0]  labels,
  output logic [31:0] unlabeled,
  output logic [31:0] filled,

  // LEFT STREAM SKID
  input  logic        left_head_valid,
  input  logic        left_head_last,
  input  logic [2:0]  left_pending,
  output logic        left_open,
  output logic        left_pop,

  // RIGHT STREAM SKID
  input  logic        right_head_valid,
  input  logic [2:0]  right_pending,
  output logic        right_open,
  output logic        right_pop,
  output logic        right_valid,

  // PASS ONE
  output logic        run_front,
  input  logic        right_take,
  input  logic        right_tlast_err,
  input  logic        cfg_next_valid,
  input  cfg_t        cfg_next,
  output logic        stripe_start,
  input  logic        left_ok,
  output logic        pix_valid,
  input  logic        unlabeled_pulse,
  input  logic [7:0]  alloc_count,
  input  logic        busy_pass1,
  input  logic        busy_moments,

  // FOLD AND SOLVE
  output logic        solve_start,
  input  logic        solve_done,

  // PASS TWO
  output logic        pass2_start,
  output logic [10:0] width,
  output logic        word_valid,
  input  logic        filled_pulse,
  input  logic        busy_pass2,

  // RESULT FIFO
  input  logic        word_sent,

  // BANK CLOCK ENABLES
  output logic        phase_pass1,
  output logic        phase_solve,
  output logic        phase_pass2
);

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_PASS1 = 2'd1;
  localparam logic [1:0] PHASE_SOLVE = 2'd2;
  localparam logic [1:0] PHASE_PASS2 = 2'd3;

  // RUN CONTROL
  // After a core reset the block stays stopped until software has written ENABLE to 0.
  // The front end sees run one cycle later than the stripe sequencer, so a stripe that
  // starts is never discarded in the same cycle.
  logic armed;
  logic run;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      run <= 1'b0;
      run_front <= 1'b0;
    end else begin
      armed <= armed || !enable;
      run <= enable && armed;
      run_front <= run;
    end
  end

  // STRIPE PHASE
  logic [1:0]  phase;
  logic        feeding;
  logic [5:0]  rows;
  logic [10:0] col_left;
  logic [5:0]  rows_left;
  logic        begin_stripe;
  logic        end_pass1;
  logic        begin_pass2;
  logic        end_stripe;
  logic        last_of_row;
  logic        last_of_pass;

  // run lags ENABLE by a cycle, so the live bit is checked too. A stripe never starts after a write of ENABLE = 0 has landed.
  assign begin_stripe = (phase == PHASE_IDLE) && run && enable && cfg_next_valid;
  assign end_pass1 = (phase == PHASE_PASS1) && !feeding && !busy_pass1 && !busy_moments;
  assign begin_pass2 = (phase == PHASE_SOLVE) && solve_done;
  assign end_stripe = (phase == PHASE_PASS2) && !feeding && !busy_pass2;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else if (begin_stripe) begin
      phase <= PHASE_PASS1;
    end else if (end_pass1) begin
      phase <= PHASE_SOLVE;
    end else if (begin_pass2) begin
      phase <= PHASE_PASS2;
    end else if (end_stripe) begin
      phase <= PHASE_IDLE;
    end
  end

  // Each start pulse falls in the first cycle of its phase, when the bank clock is already on.
  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_start <= 1'b0;
      solve_start <= 1'b0;
      pass2_start <= 1'b0;
    end else begin
      stripe_start <= begin_stripe;
      solve_start <= end_pass1;
      pass2_start <= begin_pass2;
    end
  end

  // SHADOW CONFIGURATION
  always_ff @(posedge clk) begin
    if (begin_stripe) begin
      width <= cfg_next.width;
      rows <= cfg_next.rows;
    end
  end

  // LEFT BEAT COUNT
  // Both passes count W*R left beats as columns and rows still to come.
  assign last_of_row = (col_left == 11'd1);
  assign last_of_pass = last_of_row && (rows_left == 6'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      feeding <= 1'b0;
    end else if (begin_stripe || begin_pass2) begin
      feeding <= 1'b1;
    end else if (left_pop && last_of_pass) begin
      feeding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_stripe) begin
      col_left <= cfg_next.width;
      rows_left <= cfg_next.rows;
    end else if (begin_pass2) begin
      col_left <= width;
      rows_left <= rows;
    end else if (left_pop) begin
      if (last_of_row) begin
        col_left <= width;
        rows_left <= rows_left - 6'd1;
      end else begin
        col_left <= col_left - 11'd1;
      end
    end
  end

  // RESULT CREDIT
  // Every left beat makes one result word. A beat is granted only while the 32 words
  // of the result FIFO cover every word already promised.
  logic [5:0] reserved;
  logic       credit;

  assign credit = !reserved[5];

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= 6'd0;
    end else begin
      reserved <= reserved + {5'd0, left_pop} - {5'd0, word_sent};
    end
  end

  // LEFT ADMISSION
  logic pass_two;

  assign pass_two = (phase == PHASE_PASS2);
  assign left_pop = left_head_valid && feeding && credit && (left_ok || pass_two);
  assign pix_valid = left_pop && !pass_two;
  assign word_valid = left_pop && pass_two;
  assign left_open = feeding && ((rows_left != 6'd1) || (col_left > {8'd0, left_pending}));

  // RIGHT STRIPE TRACKING
  // The right writer copies the live configuration with the first beat of a stripe.
  // The same copy is taken here to count that stripe's beats, so that while run is 0
  // the pin takes exactly the beats that the stripe in progress still needs.
  logic        right_active;
  logic [1:0]  right_ahead;   // stripes begun on the right stream but not yet started
  logic [10:0] right_width;
  logic [10:0] right_col_left;
  logic [5:0]  right_rows_left;
  logic        right_begin;
  logic        right_current;
  logic        right_discard;
  logic        right_drop;

  assign right_begin = right_take && !right_active;
  assign right_current = right_active && (right_ahead == 2'd0);
  assign right_drop = !run_front && (right_ahead != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      right_active <= 1'b0;
    end else if (right_drop) begin
      right_active <= 1'b0;
    end else if (right_begin) begin
      right_active <= 1'b1;
    end else if (right_take && (right_col_left == 11'd1) && (right_rows_left == 6'd1)) begin
      right_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || right_drop) begin
      right_ahead <= 2'd0;
    end else begin
      right_ahead <= right_ahead + {1'b0, right_begin} - {1'b0, stripe_start};
    end
  end

  always_ff @(posedge clk) begin
    if (right_begin) begin
      right_width <= cfg_live.width;
      right_col_left <= cfg_live.width - 11'd1;
      right_rows_left <= cfg_live.rows;
    end else if (right_take) begin
      if (right_col_left == 11'd1) begin
        right_col_left <= right_width;
        right_rows_left <= right_rows_left - 6'd1;
      end else begin
        right_col_left <= right_col_left - 11'd1;
      end
    end
  end

  // Beats of a later stripe that wait in the skid when run falls are dropped here.
  assign right_discard = !run_front && !right_current;
  assign right_valid = right_head_valid && !right_discard;
  assign right_pop = right_take || (right_head_valid && right_discard);
  assign right_open = run || (right_current && ((right_rows_left != 6'd1) || (right_col_left > {8'd0, right_pending})));

  // STATUS
  logic left_tlast_err;
  logic tlast_err;
  logic restart;

  logic clear_seen;
  logic error_seen;
  logic clear_now;

  assign left_tlast_err = left_pop && (left_head_last != last_of_row);
  assign restart = enable && !armed;

  // The clear arrives from axil_clk one clk edge after its write lands and lasts two clk cycles. It acts on its first edge only, and not when an error was found at the landing edge, so an error found in the cycle of the write is kept.
  always_ff @(posedge clk) begin
    clear_seen <= tlast_err_clear;
    error_seen <= left_tlast_err || right_tlast_err;
  end

  assign clear_now = tlast_err_clear && !clear_seen && !error_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_err <= 1'b0;
    end else if (left_tlast_err || right_tlast_err) begin
      tlast_err <= 1'b1;
    end else if (clear_now) begin
      tlast_err <= 1'b0;
    end
  end

  assign status = {restart, cfg_next_valid, tlast_err, phase, (phase != PHASE_IDLE)};

  // COUNTERS
  // The 32-bit counters step in two 16-bit halves, so no carry chain spans the word.
  logic stripes_wrap;
  logic unlabeled_wrap;
  logic filled_wrap;

  assign stripes_wrap = (stripes[15:0] == 16'hFFFF);
  assign unlabeled_wrap = (unlabeled[15:0] == 16'hFFFF);
  assign filled_wrap = (filled[15:0] == 16'hFFFF);

  always_ff @(posedge clk) begin
    if (rst) begin
      stripes <= 32'd0;
    end else if (end_stripe) begin
      stripes[15:0] <= stripes[15:0] + 16'd1;
      if (stripes_wrap) begin
        stripes[31:16] <= stripes[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      labels <= 8'd0;
    end else if (end_pass1) begin
      labels <= alloc_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unlabeled <= 32'd0;
    end else if (unlabeled_pulse) begin
      unlabeled[15:0] <= unlabeled[15:0] + 16'd1;
      if (unlabeled_wrap) begin
        unlabeled[31:16] <= unlabeled[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= 32'd0;
    end else if (filled_pulse) begin
      filled[15:0] <= filled[15:0] + 16'd1;
      if (filled_wrap) begin
        filled[31:16] <= filled[31:16] + 16'd1;
      end
    end
  end

  // BANK CLOCK ENABLES
  assign phase_pass1 = (phase == PHASE_PASS1);
  assign phase_solve = (phase == PHASE_SOLVE);
  assign phase_pass2 = (phase == PHASE_PASS2);

endmodule
