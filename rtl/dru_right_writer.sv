// Right-view row writer that packs five pixels a word into the two ping-pong row buffers.
module dru_right_writer import dru_pkg::*; (
  input  logic        clk,
  input  logic        clk_rwr,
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

  input  logic        row_release,   // last read of the row in read_half
  input  logic        read_half,
  output logic [1:0]  row_full,

  output logic        write_valid,
  output logic        write_half,
  output logic [7:0]  write_addr,
  output logic [59:0] write_data,
  output logic        busy_rwr
);

  // ROW FLAGS
  // These run on the free clock, so a stripe start, a release or a discard is seen
  // while the writer bank is gated.
  logic [1:0] row_pending;           // row of a stripe whose pass one has not started
  logic       pending;
  logic       fill_half;
  logic       discard;
  logic       keep_head;
  logic       row_done;
  logic [1:0] full_set;
  logic [1:0] full_clear;

  // WRITER STATE
  logic        in_stripe;
  logic [10:0] column;
  logic [4:0]  row;
  logic [2:0]  lane;
  logic [7:0]  word;
  logic        write_row_end;
  logic [11:0] pack [0:4];
  logic        row_end;
  logic        stripe_end;
  logic        word_end;

  // TAKE
  // A stripe that has not started pass one is dropped as soon as run is low, so a
  // prefetched row never outlives the configuration it was loaded with.
  assign discard = pending && !run && !stripe_start;

  // The first beat of a stripe waits while a copy for an unstarted stripe is held,
  // because only one configuration copy exists.
  assign right_take = right_valid && !rst && !discard && !row_full[fill_half] && (in_stripe || (run && !pending));

  assign row_end = in_stripe && (column + 11'd1 == cfg_next.width);
  assign stripe_end = row_end && ({1'b0, row} + 6'd1 == cfg_next.rows);
  assign word_end = (lane == 3'd4) || row_end;

  // FLAG UPDATE
  assign row_done = write_valid && write_row_end;
  assign keep_head = row_full[read_half] && !row_pending[read_half];

  assign full_set[0] = row_done && !write_half && !discard;
  assign full_set[1] = row_done && write_half && !discard;
  assign full_clear[0] = (row_release && !read_half) || (discard && row_pending[0]);
  assign full_clear[1] = (row_release && read_half) || (discard && row_pending[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_full <= 2'b00;
      row_pending <= 2'b00;
      pending <= 1'b0;
      fill_half <= 1'b0;
    end else begin
      row_full <= full_set | (row_full & ~full_clear);

      if (stripe_start || discard) begin
        row_pending <= 2'b00;
      end else begin
        row_pending <= (full_set & {2{pending}}) | (row_pending & ~full_clear);
      end

      if (stripe_start || discard) begin
        pending <= 1'b0;
      end else if (right_take && !in_stripe) begin
        pending <= 1'b1;
      end

      // After a discard the next row goes behind the rows still held for pass one.
      if (discard) begin
        fill_half <= keep_head ? !read_half : read_half;
      end else if (right_take && row_end) begin
        fill_half <= !fill_half;
      end
    end
  end

  assign cfg_next_valid = pending;

  // COUNTERS
  always_ff @(posedge clk_rwr) begin
    if (rst || discard) begin
      in_stripe <= 1'b0;
      column <= '0;
      row <= '0;
      lane <= '0;
      word <= '0;
    end else if (right_take) begin
      if (row_end) begin
        in_stripe <= !stripe_end;
        column <= '0;
        row <= stripe_end ? 5'd0 : row + 5'd1;
        lane <= '0;
        word <= '0;
      end else begin
        in_stripe <= 1'b1;
        column <= column + 11'd1;
        lane <= (lane == 3'd4) ? 3'd0 : lane + 3'd1;
        word <= (lane == 3'd4) ? word + 8'd1 : word;
      end
    end
  end

  // CONFIGURATION COPY
  always_ff @(posedge clk_rwr) begin
    if (right_take && !in_stripe) begin
      cfg_next <= cfg_live;
    end
  end

  // PACKING
  always_ff @(posedge clk_rwr) begin
    if (right_take) begin
      pack[lane] <= right_data;
    end
  end

  always_ff @(posedge clk_rwr) begin
    if (right_take && word_end) begin
      write_half <= fill_half;
      write_addr <= word;
      write_row_end <= row_end;
    end
  end

  always_ff @(posedge clk_rwr) begin
    if (rst || discard) begin
      write_valid <= 1'b0;
      right_tlast_err <= 1'b0;
    end else begin
      write_valid <= right_take && word_end;
      right_tlast_err <= right_take && (right_last != row_end);
    end
  end

  assign write_data = {pack[4], pack[3], pack[2], pack[1], pack[0]};

  assign busy_rwr = in_stripe || write_valid;

endmodule
