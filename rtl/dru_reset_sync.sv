// Two-flop synchronizer for an active-low reset, giving an active-high synchronous reset.
module dru_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst = !stage2_n;

endmodule
