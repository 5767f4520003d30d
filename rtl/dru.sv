// Disparity refinement unit, top level.
module dru import dru_pkg::*; #(
  parameter int SEG_DEPTH = 64
) (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // LEFT STREAM
  input  logic [31:0] s_axis_left_tdata,
  input  logic        s_axis_left_tvalid,
  output logic        s_axis_left_tready,
  input  logic        s_axis_left_tlast,

  // RIGHT STREAM
  input  logic [31:0] s_axis_right_tdata,
  input  logic        s_axis_right_tvalid,
  output logic        s_axis_right_tready,
  input  logic        s_axis_right_tlast,

  // RESULT STREAM
  output logic [31:0] m_axis_result_tdata,
  output logic        m_axis_result_tvalid,
  input  logic        m_axis_result_tready,
  output logic        m_axis_result_tlast,

  // AXI4-LITE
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
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready
);

  // Scan chains are stitched in the flow.
  assign scan_out = 8'd0;

  // RESETS
  logic rst;
  logic rst_early;
  logic axil_rst;
  logic axil_rst_early;

  dru_reset_sync core_reset_sync (
    .clk      (clk),
    .rst_in_n  (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  dru_reset_sync axil_reset_sync (
    .clk      (axil_clk),
    .rst_in_n  (axil_rst_n),
    .rst_early (axil_rst_early),
    .rst       (axil_rst)
  );

  // NETS
  logic        enable;
  cfg_t        cfg_live;
  logic        tlast_err_clear;
  logic [5:0]  status;
  logic [31:0] stripes;
  logic [7:0]  labels;
  logic [31:0] unlabeled;
  logic [31:0] filled;

  logic        left_head_valid;
  logic [19:0] left_head_data;
  logic        left_head_last;
  logic [2:0]  left_pending;
  logic        left_open;
  logic        left_pop;

  logic        right_head_valid;
  logic [11:0] right_head_data;
  logic        right_head_last;
  logic [2:0]  right_pending;
  logic        right_open;
  logic        right_pop;
  logic        right_valid;
  logic        right_take;
  logic        right_tlast_err;

  logic        run_front;
  logic        cfg_next_valid;
  cfg_t        cfg_next;
  logic        stripe_start;
  logic        left_ok;
  logic        pix_valid;
  logic        front_res_valid;
  logic [31:0] front_res_word;
  logic        front_res_last;
  logic        unlabeled_pulse;
  logic [7:0]  alloc_count;
  logic        busy_pass1;
  logic        busy_rwr;

  logic        mom_valid;
  logic        mom_alloc;
  logic        mom_fit;
  logic [6:0]  mom_label;
  logic [10:0] mom_x;
  logic [4:0]  mom_y;
  logic [11:0] mom_d;
  logic        busy_moments;

  logic        solve_start;
  logic        solve_done;
  logic        busy_solve;
  logic [6:0]  lookup_solve_label;
  logic [6:0]  lookup_solve_root;

  logic        pass2_start;
  logic [10:0] pass2_width;
  logic        word_valid;
  logic [6:0]  lookup_eval_label;
  logic [6:0]  lookup_eval_root;
  logic        plane_rd_en;
  logic [6:0]  plane_rd_root;
  plane_t      plane;
  logic        eval_res_valid;
  logic [31:0] eval_res_word;
  logic        eval_res_last;
  logic        filled_pulse;
  logic        busy_pass2;

  logic        word_sent;
  logic        phase_pass1;
  logic        phase_solve;
  logic        phase_pass2;

  // BANK CLOCK GATES
  // Each gate also opens while its bank holds a valid beat and during reset, so tails
  // drain across a phase change and the synchronous reset reaches every bank.
  logic clk_pass1;
  logic clk_solve;
  logic clk_pass2;
  logic clk_rwr;

  dru_clock_gate pass1_gate (
    .clk         (clk),
    .enable      (phase_pass1 || busy_pass1 || busy_moments || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_pass1)
  );

  dru_clock_gate solve_gate (
    .clk         (clk),
    .enable      (phase_solve || busy_solve || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_solve)
  );

  dru_clock_gate pass2_gate (
    .clk         (clk),
    .enable      (phase_pass2 || busy_pass2 || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_pass2)
  );

  dru_clock_gate rwr_gate (
    .clk         (clk),
    .enable      (busy_rwr || right_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_rwr)
  );

  // REGISTER FILE
  dru_axil_regs #(
    .SEG_DEPTH (SEG_DEPTH)
  ) regs (
    .axil_clk        (axil_clk),
    .rst             (axil_rst),
    .rst_early       (axil_rst_early),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .enable          (enable),
    .cfg_live        (cfg_live),
    .tlast_err_clear (tlast_err_clear),
    .status          (status),
    .stripes         (stripes),
    .labels          (labels),
    .unlabeled       (unlabeled),
    .filled          (filled)
  );

  // INPUT SKIDS
  // Pass one uses bits [11:0] of a left word and pass two bits [19:0].
  dru_skid #(
    .DATA_WIDTH (20)
  ) left_skid (
    .clk        (clk),
    .rst        (rst),
    .rst_early  (rst_early),
    .in_data    (s_axis_left_tdata[19:0]),
    .in_valid   (s_axis_left_tvalid),
    .in_last    (s_axis_left_tlast),
    .in_ready   (s_axis_left_tready),
    .open       (left_open),
    .pending    (left_pending),
    .head_valid (left_head_valid),
    .head_data  (left_head_data),
    .head_last  (left_head_last),
    .pop        (left_pop)
  );

  dru_skid #(
    .DATA_WIDTH (12)
  ) right_skid (
    .clk        (clk),
    .rst        (rst),
    .rst_early  (rst_early),
    .in_data    (s_axis_right_tdata[11:0]),
    .in_valid   (s_axis_right_tvalid),
    .in_last    (s_axis_right_tlast),
    .in_ready   (s_axis_right_tready),
    .open       (right_open),
    .pending    (right_pending),
    .head_valid (right_head_valid),
    .head_data  (right_head_data),
    .head_last  (right_head_last),
    .pop        (right_pop)
  );

  // CONTROL
  dru_ctrl ctrl (
    .clk              (clk),
    .rst              (rst),
    .enable           (enable),
    .cfg_live         (cfg_live),
    .tlast_err_clear  (tlast_err_clear),
    .status           (status),
    .stripes          (stripes),
    .labels           (labels),
    .unlabeled        (unlabeled),
    .filled           (filled),
    .left_head_valid  (left_head_valid),
    .left_head_last   (left_head_last),
    .left_pending     (left_pending),
    .left_open        (left_open),
    .left_pop         (left_pop),
    .right_head_valid (right_head_valid),
    .right_pending    (right_pending),
    .right_open       (right_open),
    .right_pop        (right_pop),
    .right_valid      (right_valid),
    .run_front        (run_front),
    .right_take       (right_take),
    .right_tlast_err  (right_tlast_err),
    .cfg_next_valid   (cfg_next_valid),
    .cfg_next         (cfg_next),
    .stripe_start     (stripe_start),
    .left_ok          (left_ok),
    .pix_valid        (pix_valid),
    .unlabeled_pulse  (unlabeled_pulse),
    .alloc_count      (alloc_count),
    .busy_pass1       (busy_pass1),
    .busy_moments     (busy_moments),
    .solve_start      (solve_start),
    .solve_done       (solve_done),
    .pass2_start      (pass2_start),
    .width            (pass2_width),
    .word_valid       (word_valid),
    .filled_pulse     (filled_pulse),
    .busy_pass2       (busy_pass2),
    .word_sent        (word_sent),
    .phase_pass1      (phase_pass1),
    .phase_solve      (phase_solve),
    .phase_pass2      (phase_pass2)
  );

  // PASS-ONE FRONT END
  dru_front #(
    .SEG_DEPTH (SEG_DEPTH)
  ) front (
    .clk                (clk),
    .clk_pass1          (clk_pass1),
    .clk_rwr            (clk_rwr),
    .scan_en            (scan_en),
    .rst                (rst),
    .right_valid        (right_valid),
    .right_data         (right_head_data),
    .right_last         (right_head_last),
    .right_take         (right_take),
    .right_tlast_err    (right_tlast_err),
    .run                (run_front),
    .cfg_live           (cfg_live),
    .cfg_next_valid     (cfg_next_valid),
    .cfg_next           (cfg_next),
    .stripe_start       (stripe_start),
    .left_ok            (left_ok),
    .pix_valid          (pix_valid),
    .pix_data           (left_head_data[11:0]),
    .res_valid          (front_res_valid),
    .res_word           (front_res_word),
    .res_last           (front_res_last),
    .mom_valid          (mom_valid),
    .mom_alloc          (mom_alloc),
    .mom_fit            (mom_fit),
    .mom_label          (mom_label),
    .mom_x              (mom_x),
    .mom_y              (mom_y),
    .mom_d              (mom_d),
    .unlabeled_pulse    (unlabeled_pulse),
    .alloc_count        (alloc_count),
    .busy_pass1         (busy_pass1),
    .busy_rwr           (busy_rwr),
    .lookup_solve_label (lookup_solve_label),
    .lookup_solve_root  (lookup_solve_root),
    .lookup_eval_label  (lookup_eval_label),
    .lookup_eval_root   (lookup_eval_root)
  );

  // SEGMENT TABLE, FOLD AND SOLVE
  dru_segment #(
    .SEG_DEPTH (SEG_DEPTH)
  ) segment (
    .clk           (clk),
    .clk_pass1     (clk_pass1),
    .clk_solve     (clk_solve),
    .scan_en       (scan_en),
    .rst           (rst),
    .mom_valid     (mom_valid),
    .mom_alloc     (mom_alloc),
    .mom_fit       (mom_fit),
    .mom_label     (mom_label),
    .mom_x         (mom_x),
    .mom_y         (mom_y),
    .mom_d         (mom_d),
    .busy_moments  (busy_moments),
    .solve_start   (solve_start),
    .alloc_count   (alloc_count),
    .lookup_label  (lookup_solve_label),
    .lookup_root   (lookup_solve_root),
    .busy_solve    (busy_solve),
    .solve_done    (solve_done),
    .plane_rd_en   (plane_rd_en),
    .plane_rd_root (plane_rd_root),
    .plane         (plane)
  );

  // PASS-TWO EVALUATOR
  dru_plane_eval plane_eval (
    .clk_pass2          (clk_pass2),
    .rst                (rst),
    .stripe_pass2_start (pass2_start),
    .width              (pass2_width),
    .alloc_count        (alloc_count),
    .word_valid         (word_valid),
    .word               ({12'd0, left_head_data}),
    .lookup_label       (lookup_eval_label),
    .lookup_root        (lookup_eval_root),
    .plane_rd_en        (plane_rd_en),
    .plane_rd_root      (plane_rd_root),
    .plane              (plane),
    .res_valid          (eval_res_valid),
    .res_word           (eval_res_word),
    .res_last           (eval_res_last),
    .filled_pulse       (filled_pulse),
    .busy_pass2         (busy_pass2)
  );

  // RESULT FIFO
  dru_result_fifo result_fifo (
    .clk         (clk),
    .rst         (rst),
    .front_valid (front_res_valid),
    .front_word  (front_res_word),
    .front_last  (front_res_last),
    .eval_valid  (eval_res_valid),
    .eval_word   (eval_res_word),
    .eval_last   (eval_res_last),
    .m_tdata     (m_axis_result_tdata),
    .m_tvalid    (m_axis_result_tvalid),
    .m_tlast     (m_axis_result_tlast),
    .m_tready    (m_axis_result_tready),
    .word_sent   (word_sent)
  );

endmodule
