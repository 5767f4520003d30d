// Bank clock-gate check of the disparity refinement unit, bound into dru.
`timescale 1ns/1ps

// Each rising edge of clk is judged at the falling edge after it, from the signals
// of the cycle before the edge and from whether the gated clock rose at the edge.
// Every source of an enable is a flop on clk, so the falling edge sees the values
// that the gate latched.
module dru_gate_rule #(
  parameter string NAME = ""
) (
  input logic       clk,
  input logic [1:0] phase,    // stripe phase, for the messages
  input logic       rst,
  input logic       scan_en,
  input logic       enable,
  input logic       gated_clk,
  input logic       active,   // phase in which the bank works
  input logic       idle,     // phase in which the bank must be stopped
  input logic       beat      // a stage of the bank holds or takes a valid beat
);

  localparam int PRINT_LIMIT = 8;

  longint  edge_count = 0;
  longint  closed_count = 0;
  longint  open_count = 0;
  longint  phase_only_count = 0;
  longint  error_count = 0;
  int      printed = 0;
  string   last_printed = "";
  realtime edge_time;

  bit         reset_seen = 0;
  bit         sampled = 0;
  bit         rose = 0;
  logic [1:0] last_phase;
  logic       last_rst;
  logic       last_scan_en;
  logic       last_enable;
  logic       last_active;
  logic       last_idle;
  logic       last_beat;

  function automatic string phase_name(logic [1:0] value);
    case (value)
      2'd0:    return "IDLE";
      2'd1:    return "PASS1";
      2'd2:    return "SOLVE";
      2'd3:    return "PASS2";
      default: return "unknown";
    endcase
  endfunction

  // Only the first error of a run of equal messages is printed, so a gate that stays
  // wrong shows each stripe phase it is wrong in.
  function automatic void report(string message);
    string text;
    text = $sformatf("%s in stripe phase %s", message, phase_name(last_phase));
    error_count++;
    if (text != last_printed && printed < PRINT_LIMIT) begin
      $display("CLOCK GATE ERROR %s rising edge %0d of clk (%0.1f ns): %s", NAME, edge_count, edge_time, text);
      printed++;
    end
    last_printed = text;
  endfunction

  always @(posedge clk) edge_time = $realtime;
  always @(posedge gated_clk) rose = 1;

  always @(negedge clk) begin
    edge_count++;

    // EDGE JUST PASSED
    if (sampled && reset_seen) begin
      if (last_active || last_beat) begin
        open_count++;
        if (!last_beat) phase_only_count++;
        if (!last_enable) report(last_beat ? "enable low with a valid beat" : "enable low in an active phase");
        else if (!rose) report("enable high but the gated clock did not rise");
      end else if (last_idle && !last_rst && !last_scan_en) begin
        closed_count++;
        if (last_enable) report("enable high in an idle phase with no valid beat");
        else if (rose) report("gated clock rose in an idle phase with no valid beat");
      end
    end

    // CYCLE AHEAD
    // Flops start from unknown values, so nothing is judged before the first reset.
    reset_seen = reset_seen || (rst === 1'b1);
    last_phase = phase;
    last_rst = rst;
    last_scan_en = scan_en;
    last_enable = enable;
    last_active = active;
    last_idle = idle;
    last_beat = beat;
    sampled = 1;
    rose = 0;
  end

  final $display("CLOCK GATE %s closed %0d open %0d phase_only %0d errors %0d",
                 NAME, closed_count, open_count, phase_only_count, error_count);

endmodule

module dru_gate_check (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic clk_pass1,
  input logic clk_solve,
  input logic clk_pass2,
  input logic clk_rwr
);

  localparam logic [1:0] PHASE_IDLE  = 2'd0;
  localparam logic [1:0] PHASE_PASS1 = 2'd1;
  localparam logic [1:0] PHASE_SOLVE = 2'd2;
  localparam logic [1:0] PHASE_PASS2 = 2'd3;

  // STRIPE PHASE
  // Between stripes no pass runs, so the idle state counts as idle for all three banks.
  logic [1:0] phase;

  assign phase = ctrl.phase;

  // PASS-ONE BANK
  logic pass1_check;
  logic pass1_labeler;
  logic pass1_prev_row;
  logic pass1_moments;
  logic pass1_input;
  logic pass1_beat;

  assign pass1_check = front.lr_check.entry_valid || front.lr_check.column_valid || front.lr_check.address_valid ||
                       front.lr_check.read_valid || front.lr_check.right_valid_q || front.lr_check.check_valid;
  assign pass1_labeler = front.labeler.near_valid || front.labeler.root_valid || front.labeler.res_valid ||
                         front.labeler.merge_valid || front.labeler.mom_valid || front.labeler.unlabeled_pulse;
  assign pass1_prev_row = front.prev_row.write_valid || front.prev_row.return_valid;
  assign pass1_moments = segment.moments.in_valid || segment.moments.prod_valid || segment.moments.add_valid ||
                         segment.moments.write_valid;
  assign pass1_input = front.lr_check.pix_valid || front.lr_check.stripe_start;
  assign pass1_beat = pass1_check || pass1_labeler || pass1_prev_row || pass1_moments || pass1_input;

  dru_gate_rule #(.NAME ("pass1_gate")) pass1_rule (
    .clk       (clk),
    .phase     (phase),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (pass1_gate.enable),
    .gated_clk (clk_pass1),
    .active    (phase == PHASE_PASS1),
    .idle      (phase != PHASE_PASS1),
    .beat      (pass1_beat)
  );

  // SOLVER BANK
  logic solve_sequence;
  logic solve_fold;
  logic solve_root;
  logic solve_products;
  logic solve_divide;
  logic solve_beat;

  assign solve_sequence = (segment.solver.state != 2'd0) || segment.solver.solve_done || segment.solver.look_valid ||
                          segment.solver.rd_en;
  assign solve_fold = segment.solver.fold_second || segment.solver.fold_wait || segment.solver.fold_load ||
                      segment.solver.fold_add || segment.solver.fold_write;
  assign solve_root = segment.solver.root_wait || segment.solver.root_load || (segment.solver.roots_in_flight != 2'd0);
  assign solve_products = segment.solver.issuing ||
                          (segment.solver.tag_dest[0] != 4'd0) || (segment.solver.tag_dest[1] != 4'd0) ||
                          (segment.solver.tag_dest[2] != 4'd0) || (segment.solver.tag_dest[3] != 4'd0) ||
                          (segment.solver.tag_dest[4] != 4'd0) || (segment.solver.tag_dest[5] != 4'd0);
  assign solve_divide = segment.solver.load_a || segment.solver.load_b || segment.solver.load_c ||
                        segment.solver.load_fallback || segment.solver.divide_start ||
                        segment.solver.divider_a.running || segment.solver.divider_a.finish ||
                        segment.solver.divider_a.settle || segment.solver.divider_a.done ||
                        segment.solver.divider_b.running || segment.solver.divider_b.finish ||
                        segment.solver.divider_b.settle || segment.solver.divider_b.done ||
                        segment.solver.divider_c.running || segment.solver.divider_c.finish ||
                        segment.solver.divider_c.settle || segment.solver.divider_c.done;
  assign solve_beat = solve_sequence || solve_fold || solve_root || solve_products || solve_divide ||
                      segment.solver.solve_start;

  dru_gate_rule #(.NAME ("solve_gate")) solve_rule (
    .clk       (clk),
    .phase     (phase),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (solve_gate.enable),
    .gated_clk (clk_solve),
    .active    (phase == PHASE_SOLVE),
    .idle      (phase != PHASE_SOLVE),
    .beat      (solve_beat)
  );

  // PASS-TWO BANK
  logic pass2_stages;
  logic pass2_beat;

  assign pass2_stages = plane_eval.s1_valid || plane_eval.s2_valid || plane_eval.s2_fetch || plane_eval.s3_valid ||
                        plane_eval.s4_valid || plane_eval.s5_valid || plane_eval.s6_valid || plane_eval.s7_valid ||
                        plane_eval.s8_valid || plane_eval.s9_valid || plane_eval.res_valid || plane_eval.filled_pulse;
  assign pass2_beat = pass2_stages || plane_eval.word_valid || plane_eval.stripe_pass2_start;

  dru_gate_rule #(.NAME ("pass2_gate")) pass2_rule (
    .clk       (clk),
    .phase     (phase),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (pass2_gate.enable),
    .gated_clk (clk_pass2),
    .active    (phase == PHASE_PASS2),
    .idle      (phase != PHASE_PASS2),
    .beat      (pass2_beat)
  );

  // RIGHT-ROW WRITER
  // A right row is being loaded while the control offers a right beat or the writer is
  // part-way through a stripe. The writer can then wait for a free row half with its
  // clock running, which is counted as phase_only.
  logic rwr_loading;
  logic rwr_beat;

  assign rwr_loading = front.right_writer.right_valid || front.right_writer.in_stripe;
  assign rwr_beat = front.right_writer.right_take || front.right_writer.write_valid ||
                    front.right_writer.right_tlast_err;

  dru_gate_rule #(.NAME ("rwr_gate")) rwr_rule (
    .clk       (clk),
    .phase     (phase),
    .rst       (rst),
    .scan_en   (scan_en),
    .enable    (rwr_gate.enable),
    .gated_clk (clk_rwr),
    .active    (rwr_loading),
    .idle      (!rwr_loading),
    .beat      (rwr_beat)
  );

endmodule

bind dru dru_gate_check gate_check (
  .clk       (clk),
  .rst       (rst),
  .scan_en   (scan_en),
  .clk_pass1 (clk_pass1),
  .clk_solve (clk_solve),
  .clk_pass2 (clk_pass2),
  .clk_rwr   (clk_rwr)
);
