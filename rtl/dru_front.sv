// Pass-one front end: right-row buffer, consistency check, previous row, labeler and equivalence table.
module dru_front import dru_pkg::*; #(
  parameter int SEG_DEPTH = 64
) (
  input  logic        clk,
  input  logic        clk_pass1,
  input  logic        clk_rwr,
  input  logic        scan_en,
  input  logic        rst,

  input  logic        right_valid,
  input  logic [11:0] right_data,
  input  logic        right_last,
  output logic        right_take,
  output logic        right_tlast_err,

  input  logic        run,
  input  cfg_t        cfg_live,
  output logic        cfg_next_valid,
  output cfg_t        cfg_next,
  input  logic        stripe_start,

  output logic        left_ok,
  input  logic        pix_valid,
  input  logic [11:0] pix_data,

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
  output logic        busy_pass1,
  output logic        busy_rwr,

  input  logic [6:0]  lookup_solve_label,
  output logic [6:0]  lookup_solve_root,
  input  logic [6:0]  lookup_eval_label,
  output logic [6:0]  lookup_eval_root
);

  // RIGHT ROW WRITER
  logic [1:0]  row_full;
  logic        row_release;
  logic        read_half;
  logic        write_valid;
  logic        write_half;
  logic [7:0]  write_addr;
  logic [59:0] write_data;

  dru_right_writer right_writer (
    .clk             (clk),
    .clk_rwr         (clk_rwr),
    .rst             (rst),
    .right_valid     (right_valid),
    .right_data      (right_data),
    .right_last      (right_last),
    .right_take      (right_take),
    .right_tlast_err (right_tlast_err),
    .run             (run),
    .cfg_live        (cfg_live),
    .cfg_next_valid  (cfg_next_valid),
    .cfg_next        (cfg_next),
    .stripe_start    (stripe_start),
    .row_release     (row_release),
    .read_half       (read_half),
    .row_full        (row_full),
    .write_valid     (write_valid),
    .write_half      (write_half),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .busy_rwr        (busy_rwr)
  );

  // RIGHT ROW BUFFERS
  // The writer only fills a half that holds no complete row, and the check only reads
  // a complete row, so the two never meet on one macro.
  logic        read_enable;
  logic [7:0]  read_addr;
  logic [63:0] row_data_a;
  logic [63:0] row_data_b;
  logic        write_a;
  logic        write_b;
  logic        read_a;
  logic        read_b;
  logic        enable_a;
  logic        enable_b;
  logic [7:0]  addr_a;
  logic [7:0]  addr_b;
  logic [63:0] row_wdata;

  assign write_a = write_valid && !write_half;
  assign write_b = write_valid && write_half;
  assign read_a = read_enable && !read_half;
  assign read_b = read_enable && read_half;
  assign enable_a = write_a || read_a;
  assign enable_b = write_b || read_b;
  assign addr_a = write_a ? write_addr : read_addr;
  assign addr_b = write_b ? write_addr : read_addr;
  assign row_wdata = {4'd0, write_data};

  dru_sram_256x64 row_a (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable_a),
    .we      (write_a),
    .addr    (addr_a),
    .wdata   (row_wdata),
    .rdata   (row_data_a)
  );

  dru_sram_256x64 row_b (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable_b),
    .we      (write_b),
    .addr    (addr_b),
    .wdata   (row_wdata),
    .rdata   (row_data_b)
  );

  // CONSISTENCY CHECK
  cfg_t        cfg_pass;
  logic        check_valid;
  logic [11:0] check_disp;
  logic        check_survive;
  logic        check_first;
  logic        check_last;
  logic        check_row0;
  logic [2:0]  check_lane;
  logic        check_active;
  logic        check_busy;

  dru_lr_check lr_check (
    .clk           (clk),
    .clk_pass1     (clk_pass1),
    .rst           (rst),
    .stripe_start  (stripe_start),
    .cfg_next      (cfg_next),
    .cfg_pass      (cfg_pass),
    .row_full      (row_full),
    .left_ok       (left_ok),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .read_enable   (read_enable),
    .read_half     (read_half),
    .read_addr     (read_addr),
    .row_release   (row_release),
    .row_data_a    (row_data_a),
    .row_data_b    (row_data_b),
    .check_valid   (check_valid),
    .check_disp    (check_disp),
    .check_survive (check_survive),
    .check_first   (check_first),
    .check_last    (check_last),
    .check_row0    (check_row0),
    .check_lane    (check_lane),
    .active        (check_active),
    .busy          (check_busy)
  );

  // PREVIOUS ROW
  logic [19:0] top_pixel;
  logic        prev_busy;

  dru_prev_row prev_row (
    .clk          (clk),
    .clk_pass1    (clk_pass1),
    .scan_en      (scan_en),
    .rst          (rst),
    .stripe_start (stripe_start),
    .width        (cfg_pass.width),
    .read_run     (check_active),
    .check_valid  (check_valid),
    .check_last   (check_last),
    .check_lane   (check_lane),
    .top_pixel    (top_pixel),
    .decide_valid (res_valid),
    .decide_last  (res_last),
    .decide_pixel (res_word[19:0]),
    .busy         (prev_busy)
  );

  // LABELER
  logic [6:0] top_label;
  logic [6:0] top_root;
  logic       merge_valid;
  logic [6:0] merge_high;
  logic [6:0] merge_low;
  logic       label_busy;

  dru_labeler #(
    .SEG_DEPTH (SEG_DEPTH)
  ) labeler (
    .clk_pass1       (clk_pass1),
    .rst             (rst),
    .stripe_start    (stripe_start),
    .link_max        (cfg_pass.link_max),
    .fit_max         (cfg_pass.fit_max),
    .check_valid     (check_valid),
    .check_disp      (check_disp),
    .check_survive   (check_survive),
    .check_first     (check_first),
    .check_last      (check_last),
    .check_row0      (check_row0),
    .top_pixel       (top_pixel),
    .top_label       (top_label),
    .top_root        (top_root),
    .merge_valid     (merge_valid),
    .merge_high      (merge_high),
    .merge_low       (merge_low),
    .res_valid       (res_valid),
    .res_word        (res_word),
    .res_last        (res_last),
    .mom_valid       (mom_valid),
    .mom_alloc       (mom_alloc),
    .mom_fit         (mom_fit),
    .mom_label       (mom_label),
    .mom_x           (mom_x),
    .mom_y           (mom_y),
    .mom_d           (mom_d),
    .unlabeled_pulse (unlabeled_pulse),
    .alloc_count     (alloc_count),
    .busy            (label_busy)
  );

  dru_equiv_table #(
    .SEG_DEPTH (SEG_DEPTH)
  ) equiv_table (
    .clk_pass1   (clk_pass1),
    .rst         (rst),
    .clear       (stripe_start),
    .merge_valid (merge_valid),
    .merge_high  (merge_high),
    .merge_low   (merge_low),
    .top_label   (top_label),
    .top_root    (top_root),
    .solve_label (lookup_solve_label),
    .solve_root  (lookup_solve_root),
    .eval_label  (lookup_eval_label),
    .eval_root   (lookup_eval_root)
  );

  assign busy_pass1 = check_busy || prev_busy || label_busy;

endmodule
