// Four-state reset check of the disparity refinement unit from an all-X start.
`timescale 1ns/1ps

// The block under test, dru or dru128
`ifndef DRU_TOP
`define DRU_TOP dru
`endif

module dru_reset_tb;

  // CLOCKS
  reg clk = 0;
  reg axil_clk = 0;
  reg rst_n = 1;
  reg axil_rst_n = 1;
  integer clk_edges = 0;

  always begin
    #0.5 clk = 1;
    axil_clk = !axil_clk;
    clk_edges = clk_edges + 1;
    #0.5 clk = 0;
  end

  // DUT
  reg  [31:0] left_tdata = 0;
  reg         left_tvalid = 0;
  reg         left_tlast = 0;
  reg  [31:0] right_tdata = 0;
  reg         right_tvalid = 0;
  reg         right_tlast = 0;
  reg         result_tready = 1;
  reg  [11:0] awaddr = 0;
  reg         awvalid = 0;
  reg  [31:0] wdata = 0;
  reg  [3:0]  wstrb = 0;
  reg         wvalid = 0;
  reg         bready = 0;
  reg  [11:0] araddr = 0;
  reg         arvalid = 0;
  reg         rready = 0;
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
  wire [7:0]  scan_out;

  `DRU_TOP dut (
    .clk                  (clk),
    .axil_clk             (axil_clk),
    .rst_n                (rst_n),
    .axil_rst_n           (axil_rst_n),
    .scan_en              (1'b0),
    .scan_in              (8'd0),
    .scan_out             (scan_out),
    .s_axis_left_tdata    (left_tdata),
    .s_axis_left_tvalid   (left_tvalid),
    .s_axis_left_tready   (left_tready),
    .s_axis_left_tlast    (left_tlast),
    .s_axis_right_tdata   (right_tdata),
    .s_axis_right_tvalid  (right_tvalid),
    .s_axis_right_tready  (right_tready),
    .s_axis_right_tlast   (right_tlast),
    .m_axis_result_tdata  (result_tdata),
    .m_axis_result_tvalid (result_tvalid),
    .m_axis_result_tready (result_tready),
    .m_axis_result_tlast  (result_tlast),
    .s_axil_awaddr        (awaddr),
    .s_axil_awvalid       (awvalid),
    .s_axil_awready       (awready),
    .s_axil_wdata         (wdata),
    .s_axil_wstrb         (wstrb),
    .s_axil_wvalid        (wvalid),
    .s_axil_wready        (wready),
    .s_axil_bresp         (bresp),
    .s_axil_bvalid        (bvalid),
    .s_axil_bready        (bready),
    .s_axil_araddr        (araddr),
    .s_axil_arvalid       (arvalid),
    .s_axil_arready       (arready),
    .s_axil_rdata         (rdata),
    .s_axil_rresp         (rresp),
    .s_axil_rvalid        (rvalid),
    .s_axil_rready        (rready)
  );

  // MONITOR
  // Each domain's outputs are judged from the fifth edge of its reset on. The interface
  // specification has them low from the third edge and the logic in reset from the fourth.
  localparam OUTPUTS = 11;
  reg core_known = 0;
  reg axil_known = 0;
  integer errors = 0;
  integer unknown_count [0:OUTPUTS-1];
  real first_unknown [0:OUTPUTS-1];
  reg [8*24-1:0] output_name [0:OUTPUTS-1];
  wire [OUTPUTS-1:0] judged;
  wire [OUTPUTS-1:0] unknown;
  integer k;

  assign judged = {{4{core_known}}, {7{axil_known}}};
  assign unknown = {^left_tready, ^right_tready, ^result_tvalid, ^result_tlast,
                    ^awready, ^wready, ^bvalid, ^arready, ^rvalid, ^bresp, ^rresp};

  initial begin
    $timeformat(-9, 1, " ns", 10);
    output_name[10] = "s_axis_left_tready";
    output_name[9]  = "s_axis_right_tready";
    output_name[8]  = "m_axis_result_tvalid";
    output_name[7]  = "m_axis_result_tlast";
    output_name[6]  = "s_axil_awready";
    output_name[5]  = "s_axil_wready";
    output_name[4]  = "s_axil_bvalid";
    output_name[3]  = "s_axil_arready";
    output_name[2]  = "s_axil_rvalid";
    output_name[1]  = "s_axil_bresp";
    output_name[0]  = "s_axil_rresp";
    for (k = 0; k < OUTPUTS; k = k + 1) unknown_count[k] = 0;
  end

  always @(negedge clk) begin
    for (k = 0; k < OUTPUTS; k = k + 1) begin
      if (judged[k] && unknown[k] !== 1'b0 && unknown[k] !== 1'b1) begin
        if (unknown_count[k] == 0) first_unknown[k] = $realtime;
        unknown_count[k] = unknown_count[k] + 1;
        errors = errors + 1;
      end
    end
  end

  task summary;
    begin
      for (k = OUTPUTS - 1; k >= 0; k = k - 1) begin
        if (unknown_count[k] != 0)
          $display("ERROR %0s unknown in %0d clk cycles, first at %t", output_name[k], unknown_count[k], first_unknown[k]);
      end
    end
  endtask

  // RESETS
  // Assertion and release follow the rising edge of their own clock by 0.2 ns.
  task core_reset;
    begin
      @(posedge clk) #0.2 rst_n = 0;
      repeat (5) @(posedge clk);
      #0.2 core_known = 1;
      repeat (11) @(posedge clk);
      #0.2 rst_n = 1;
    end
  endtask

  task axil_reset;
    begin
      @(posedge axil_clk) #0.2 axil_rst_n = 0;
      repeat (5) @(posedge axil_clk);
      #0.2 axil_known = 1;
      repeat (3) @(posedge axil_clk);
      #0.2 axil_rst_n = 1;
    end
  endtask

  task both_resets;
    fork
      core_reset;
      axil_reset;
    join
  endtask

  // AXI4-LITE ACCESS
  task axil_write(input [11:0] addr, input [31:0] data);
    integer waited;
    begin
      @(posedge axil_clk) #0.2;
      awaddr = addr;
      wdata = data;
      wstrb = 4'hF;
      awvalid = 1;
      wvalid = 1;
      bready = 1;
      waited = 0;
      while ((awvalid || wvalid || !bvalid) && waited < 64) begin
        @(posedge axil_clk);
        if (awready === 1'b1) awvalid <= 0;
        if (wready === 1'b1) wvalid <= 0;
        waited = waited + 1;
      end
      @(posedge axil_clk);
      #0.2 bready = 0;
      if (waited >= 64) begin
        errors = errors + 1;
        $display("ERROR %t: write of %h not answered", $realtime, addr);
      end
    end
  endtask

  task axil_read(input [11:0] addr, output [31:0] data);
    integer waited;
    begin
      @(posedge axil_clk) #0.2;
      araddr = addr;
      arvalid = 1;
      rready = 1;
      waited = 0;
      while (!(rvalid === 1'b1 && !arvalid) && waited < 64) begin
        @(posedge axil_clk);
        if (arready === 1'b1) arvalid <= 0;
        waited = waited + 1;
      end
      data = rdata;
      @(posedge axil_clk);
      #0.2 rready = 0;
      if (waited >= 64) begin
        errors = errors + 1;
        $display("ERROR %t: read of %h not answered", $realtime, addr);
      end
    end
  endtask

  task idle_and_access(input [31:0] width);
    reg [31:0] value;
    begin
      repeat (300) @(posedge clk);
      if (axil_known) begin
        axil_write(12'h004, width);
        axil_read(12'h004, value);
        if (value !== width) begin
          errors = errors + 1;
          $display("ERROR %t: WIDTH reads %h after writing %h", $realtime, value, width);
        end
        axil_read(12'h018, value);
        $display("%t: STATUS reads %h", $realtime, value);
      end
      repeat (100) @(posedge clk);
    end
  endtask

  // PLANS
  // both: both resets from power-up, then each alone, with every output judged. core: the core
  // reset alone from power-up, judged only while it holds, because the streams then follow an
  // unknown ENABLE. axil: the AXI4-Lite reset alone from power-up.
  reg [8*8-1:0] plan;

  initial begin
    if (!$value$plusargs("plan=%s", plan)) plan = "both";
    if (plan == "both") begin
      both_resets;
      idle_and_access(100);
      core_reset;
      idle_and_access(200);
      axil_reset;
      idle_and_access(300);
    end else if (plan == "core") begin
      core_reset;
      core_known = 0;
      idle_and_access(0);
    end else if (plan == "axil") begin
      axil_reset;
      idle_and_access(400);
    end else begin
      errors = errors + 1;
      $display("ERROR unknown plan %0s", plan);
    end
    summary;
    if (errors == 0) $display("RESET SIM PASS %0s", plan);
    else $display("RESET SIM FAIL %0s (%0d errors)", plan, errors);
    $finish;
  end

endmodule
