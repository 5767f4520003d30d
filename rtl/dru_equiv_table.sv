// Flat union-find equivalence table of segment labels, held in flops.
module dru_equiv_table #(
  parameter int SEG_DEPTH = 64
) (
  input  logic       clk_pass1,
  input  logic       rst,
  input  logic       clear,

  input  logic       merge_valid,
  input  logic [6:0] merge_high,
  input  logic [6:0] merge_low,

  input  logic [6:0] top_label,
  output logic [6:0] top_root,

  input  logic [6:0] solve_label,
  output logic [6:0] solve_root,
  input  logic [6:0] eval_label,
  output logic [6:0] eval_root
);

  logic [6:0]   root [0:127];
  logic [127:0] merging;

  // ENTRIES
  // A root is the smallest label of its set, so entry e never exceeds e and needs only
  // enough bits for e. Entries not yet allocated still hold their own index, which is
  // above every allocated root, so the merge compare needs no allocation mask.
  assign root[0] = 7'd0;
  assign merging[0] = 1'b0;

  for (genvar e = 1; e < 128; e++) begin : gen_entry
    if (e < SEG_DEPTH) begin : gen_used
      localparam int BITS = $clog2(e + 1);

      logic [BITS-1:0] entry;

      always_ff @(posedge clk_pass1) begin
        if (rst || clear) begin
          entry <= BITS'(e);
        end else if (merge_valid && merging[e]) begin
          entry <= merge_low[BITS-1:0];
        end
      end

      assign root[e] = 7'(entry);
      assign merging[e] = (root[e] == merge_high);
    end else begin : gen_unused
      assign root[e] = 7'd0;
      assign merging[e] = 1'b0;
    end
  end

  // LOOKUPS
  assign top_root = root[top_label];
  assign solve_root = root[solve_label];
  assign eval_root = root[eval_label];

endmodule
