// Segment table of four two-port macros, shared by the moment accumulation, the solver and the plane read.
module dru_segment import dru_pkg::*; #(
  parameter int SEG_DEPTH = 64
) (
  input  logic        clk,
  input  logic        clk_pass1,
  input  logic        clk_solve,
  input  logic        scan_en,
  input  logic        rst,
  input  logic        mom_valid,
  input  logic        mom_alloc,
  input  logic        mom_fit,
  input  logic [6:0]  mom_label,
  input  logic [10:0] mom_x,
  input  logic [4:0]  mom_y,
  input  logic [11:0] mom_d,
  output logic        busy_moments,
  input  logic        solve_start,
  input  logic [7:0]  alloc_count,
  output logic [6:0]  lookup_label,
  input  logic [6:0]  lookup_root,
  output logic        busy_solve,
  output logic        solve_done,
  input  logic        plane_rd_en,
  input  logic [6:0]  plane_rd_root,
  output plane_t      plane
);

  // Plane fields of an entry are a, b, c in bits 74:0 and the valid flag in bit 255. The third
  // quarter is never enabled by a plane write, so its mask bits stay at one to save fanout.
  localparam logic [255:0] PLANE_MASK = {1'b1, 63'b0, {64{1'b1}}, 53'b0, {75{1'b1}}};

  // MOMENTS
  logic         moments_rd_en;
  logic [6:0]   moments_rd_addr;
  logic         moments_wr_en;
  logic [6:0]   moments_wr_addr;
  logic [255:0] moments_wr_data;
  logic [255:0] rd_data;

  dru_moments moments (
    .clk_pass1 (clk_pass1),
    .rst       (rst),
    .mom_valid (mom_valid),
    .mom_alloc (mom_alloc),
    .mom_fit   (mom_fit),
    .mom_label (mom_label),
    .mom_x     (mom_x),
    .mom_y     (mom_y),
    .mom_d     (mom_d),
    .busy      (busy_moments),
    .rd_en     (moments_rd_en),
    .rd_addr   (moments_rd_addr),
    .rd_data   (rd_data[245:0]),
    .wr_en     (moments_wr_en),
    .wr_addr   (moments_wr_addr),
    .wr_data   (moments_wr_data)
  );

  // FOLD AND SOLVE
  logic         solver_rd_en;
  logic [6:0]   solver_rd_addr;
  logic         solver_wr_en;
  logic         solver_wr_plane;
  logic [6:0]   solver_wr_addr;
  logic [255:0] solver_wr_data;

  dru_solver solver (
    .clk_solve    (clk_solve),
    .rst          (rst),
    .solve_start  (solve_start),
    .alloc_count  (alloc_count),
    .lookup_label (lookup_label),
    .lookup_root  (lookup_root),
    .busy         (busy_solve),
    .solve_done   (solve_done),
    .rd_en        (solver_rd_en),
    .rd_addr      (solver_rd_addr),
    .rd_data      (rd_data[245:0]),
    .wr_en        (solver_wr_en),
    .wr_plane     (solver_wr_plane),
    .wr_addr      (solver_wr_addr),
    .wr_data      (solver_wr_data)
  );

  // PORT MUX
  // The three phases never overlap, so the requests are merged without priority. A plane read or
  // plane write leaves the third quarter idle, because it holds no plane field.
  logic [3:0]   rd_en;
  logic [6:0]   rd_addr;
  logic [3:0]   wr_en;
  logic [6:0]   wr_addr;
  logic [255:0] wr_data;
  logic [255:0] wr_mask;
  logic         full_read;
  logic         full_write;

  assign full_read  = moments_rd_en || solver_rd_en;
  assign full_write = moments_wr_en || (solver_wr_en && !solver_wr_plane);

  assign rd_en   = {4{full_read}} | ({4{plane_rd_en}} & 4'b1011);
  assign rd_addr = ({7{moments_rd_en}} & moments_rd_addr) | ({7{solver_rd_en}} & solver_rd_addr) | ({7{plane_rd_en}} & plane_rd_root);

  assign wr_en   = {4{full_write}} | ({4{solver_wr_plane}} & 4'b1011);
  assign wr_addr = moments_wr_en ? moments_wr_addr : solver_wr_addr;
  assign wr_data = moments_wr_en ? moments_wr_data : solver_wr_data;
  assign wr_mask = solver_wr_plane ? PLANE_MASK : '1;

  // MACROS
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    dru_sram_128x64_2p macro (
      .clk     (clk),
      .scan_en (scan_en),
      .rd_en   (rd_en[q]),
      .rd_addr (rd_addr),
      .rd_data (rd_data[64*q+63:64*q]),
      .wr_en   (wr_en[q]),
      .wr_addr (wr_addr),
      .wr_data (wr_data[64*q+63:64*q]),
      .wr_mask (wr_mask[64*q+63:64*q])
    );
  end

  // PLANE READ
  logic plane_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      plane_pending <= 1'b0;
    end else begin
      plane_pending <= plane_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (plane_pending) begin
      plane <= {rd_data[255], rd_data[74:0]};
    end
  end

endmodule
