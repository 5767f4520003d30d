// Disparity refinement unit with the segment table at 128 entries.
module dru128 (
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

  dru #(
    .SEG_DEPTH (128)
  ) core (
    .clk                  (clk),
    .axil_clk             (axil_clk),
    .rst_n                (rst_n),
    .axil_rst_n           (axil_rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .s_axis_left_tdata    (s_axis_left_tdata),
    .s_axis_left_tvalid   (s_axis_left_tvalid),
    .s_axis_left_tready   (s_axis_left_tready),
    .s_axis_left_tlast    (s_axis_left_tlast),
    .s_axis_right_tdata   (s_axis_right_tdata),
    .s_axis_right_tvalid  (s_axis_right_tvalid),
    .s_axis_right_tready  (s_axis_right_tready),
    .s_axis_right_tlast   (s_axis_right_tlast),
    .m_axis_result_tdata  (m_axis_result_tdata),
    .m_axis_result_tvalid (m_axis_result_tvalid),
    .m_axis_result_tready (m_axis_result_tready),
    .m_axis_result_tlast  (m_axis_result_tlast),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready)
  );

endmodule
