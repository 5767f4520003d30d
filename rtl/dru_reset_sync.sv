// Two-flop synchronizer for an active-low reset, with an early copy for the port handshakes.
module dru_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_early,  // synchronized reset, for the handshake flops at the ports
  output logic rst         // one cycle later, for the logic behind them
);

  logic stage1_n;
  logic stage2_n;
  logic rst_delayed;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_early = !stage2_n;

  // The ready flops clear on rst_early, so they are already low in the first cycle in which the logic behind them is in reset.
  always_ff @(posedge clk) begin
    rst_delayed <= rst_early;
  end

  assign rst = rst_delayed;

endmodule
