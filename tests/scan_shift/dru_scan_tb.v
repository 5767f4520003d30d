// Scan shift check of the disparity refinement unit netlist through all eight chains.
`timescale 1ns/1ps

// The block under test, dru or dru128
`ifndef DRU_TOP
`define DRU_TOP dru
`endif

module dru_scan_tb;

  localparam CHAINS = 8;
  localparam CYCLES = 4096;      // shift cycles, more than the longest chain

  // CHAIN TABLE
  integer chain_in [0:CHAINS-1];
  integer chain_out [0:CHAINS-1];
  integer chain_length [0:CHAINS-1];
`include "scan_chains.vh"

  // CLOCKS
  // Both clocks run at 5 ns in shift mode, with aligned rising edges.
  reg clk = 0;
  always #2.5 clk = !clk;

  // DUT
  reg  [7:0] scan_in = 0;
  wire [7:0] scan_out;
  wire        left_tready;
  wire        right_tready;
  wire [31:0] result_tdata;
  wire        result_tvalid;
  wire        result_tlast;
  wire        awready;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;

  `DRU_TOP dut (
    .clk                  (clk),
    .axil_clk             (clk),
    .rst_n                (1'b1),
    .axil_rst_n           (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .s_axis_left_tdata    (32'd0),
    .s_axis_left_tvalid   (1'b0),
    .s_axis_left_tready   (left_tready),
    .s_axis_left_tlast    (1'b0),
    .s_axis_right_tdata   (32'd0),
    .s_axis_right_tvalid  (1'b0),
    .s_axis_right_tready  (right_tready),
    .s_axis_right_tlast   (1'b0),
    .m_axis_result_tdata  (result_tdata),
    .m_axis_result_tvalid (result_tvalid),
    .m_axis_result_tready (1'b0),
    .m_axis_result_tlast  (result_tlast),
    .s_axil_awaddr        (12'd0),
    .s_axil_awvalid       (1'b0),
    .s_axil_awready       (awready),
    .s_axil_wdata         (32'd0),
    .s_axil_wstrb         (4'd0),
    .s_axil_wvalid        (1'b0),
    .s_axil_wready        (wready),
    .s_axil_bresp         (bresp),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready        (1'b0),
    .s_axil_araddr        (12'd0),
    .s_axil_arvalid       (1'b0),
    .s_axil_arready       (arready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (1'b0)
  );

  // SHIFT
  // scan_out is sampled and scan_in changed at each falling edge. A bit driven at falling
  // edge n appears at scan_out at falling edge n + length, inverted once per flop.
  reg [7:0] driven [0:CYCLES-1];
  reg [7:0] observed [0:CYCLES-1];
  integer seed = 7;
  integer n;
  integer c;
  integer length;
  integer errors = 0;
  integer chain_errors;
  reg expected;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 7;
    for (c = 0; c < CHAINS; c = c + 1) begin
      if (chain_length[c] < 1 || chain_length[c] > CYCLES - 64) begin
        errors = errors + 1;
        $display("ERROR chain %0d length %0d out of range", c, chain_length[c]);
      end
    end
    for (n = 0; n < CYCLES; n = n + 1) begin
      @(negedge clk);
      observed[n] = scan_out;
      driven[n] = $random(seed);
      scan_in = driven[n];
    end

    for (c = 0; c < CHAINS; c = c + 1) begin
      length = chain_length[c];
      chain_errors = 0;
      for (n = length; n < CYCLES; n = n + 1) begin
        expected = driven[n - length][chain_in[c]] ^ length[0];
        if (observed[n][chain_out[c]] !== expected) begin
          if (chain_errors < 4)
            $display("ERROR chain %0d: scan_out[%0d] is %b in shift cycle %0d, expected %b", c, chain_out[c],
                     observed[n][chain_out[c]], n, expected);
          chain_errors = chain_errors + 1;
        end
      end
      if (chain_errors == 0) $display("chain %0d: %0d flops, %0d bits checked", c, length, CYCLES - length);
      errors = errors + chain_errors;
    end

    if (errors == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
