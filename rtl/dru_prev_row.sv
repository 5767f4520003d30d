// Previous-row store that supplies each pixel's top neighbour and keeps the row being decided.
module dru_prev_row (
  input  logic        clk,
  input  logic        clk_pass1,
  input  logic        scan_en,
  input  logic        rst,

  input  logic        stripe_start,
  input  logic [10:0] width,
  input  logic        read_run,

  input  logic        check_valid,
  input  logic        check_last,
  input  logic [2:0]  check_lane,
  output logic [19:0] top_pixel,     // {label valid, label field, disparity}

  input  logic        decide_valid,
  input  logic        decide_last,
  input  logic [19:0] decide_pixel,
  output logic        busy
);

  localparam int SLOTS = 3;

  // WRITE SIDE
  logic [19:0] pack [0:4];
  logic [2:0]  write_lane;
  logic [7:0]  write_word;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [99:0] write_data;
  logic        word_end;

  assign word_end = (write_lane == 3'd4) || decide_last;

  always_ff @(posedge clk_pass1) begin
    if (decide_valid) begin
      pack[write_lane] <= decide_pixel;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (decide_valid && word_end) begin
      write_addr <= write_word;
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (rst || stripe_start) begin
      write_valid <= 1'b0;
      write_lane <= '0;
      write_word <= '0;
    end else begin
      write_valid <= decide_valid && word_end;
      if (decide_valid) begin
        write_lane <= word_end ? 3'd0 : write_lane + 3'd1;
        write_word <= decide_last ? 8'd0 : write_word + {7'd0, write_lane == 3'd4};
      end
    end
  end

  assign write_data = {pack[4], pack[3], pack[2], pack[1], pack[0]};

  // READ AHEAD
  // Three words are read ahead because a row can end in a one-pixel word. A word read
  // before the row above has written it is refreshed from the write port, which keeps
  // the top neighbour right at widths down to 16.
  logic [99:0] slot_data [0:SLOTS-1];
  logic [7:0]  slot_word [0:SLOTS-1];
  logic [1:0]  slot_count;
  logic [1:0]  fill_slot;
  logic [1:0]  head_slot;
  logic        return_valid;
  logic [1:0]  return_slot;
  logic [7:0]  read_word;
  logic [10:0] next_word_column;
  logic        read_issue;
  logic        pop;
  logic [127:0] ram_rdata;

  assign read_issue = read_run && (slot_count != 2'd3) && !write_valid;
  assign pop = check_valid && ((check_lane == 3'd4) || check_last);

  always_ff @(posedge clk_pass1) begin
    if (rst || stripe_start) begin
      slot_count <= '0;
      fill_slot <= '0;
      head_slot <= '0;
      return_valid <= 1'b0;
      read_word <= '0;
      next_word_column <= 11'd5;
    end else begin
      slot_count <= slot_count + {1'b0, read_issue} - {1'b0, pop};
      return_valid <= read_issue;
      if (read_issue) begin
        fill_slot <= (fill_slot == 2'd2) ? 2'd0 : fill_slot + 2'd1;
        if (next_word_column >= width) begin
          read_word <= '0;
          next_word_column <= 11'd5;
        end else begin
          read_word <= read_word + 8'd1;
          next_word_column <= next_word_column + 11'd5;
        end
      end
      if (pop) begin
        head_slot <= (head_slot == 2'd2) ? 2'd0 : head_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_pass1) begin
    if (read_issue) begin
      return_slot <= fill_slot;
    end
  end

  always_ff @(posedge clk_pass1) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (read_issue && fill_slot == s[1:0]) begin
        slot_word[s] <= read_word;
      end
      if (write_valid && slot_word[s] == write_addr) begin
        slot_data[s] <= write_data;
      end else if (return_valid && return_slot == s[1:0]) begin
        slot_data[s] <= ram_rdata[99:0];
      end
    end
  end

  assign top_pixel = slot_data[head_slot][20 * check_lane +: 20];

  // MACRO PORT
  logic       ram_ce;
  logic [7:0] ram_addr;

  assign ram_ce = write_valid || read_issue;
  assign ram_addr = write_valid ? write_addr : read_word;

  dru_sram_256x128 ram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ram_ce),
    .we      (write_valid),
    .addr    (ram_addr),
    .wdata   ({28'd0, write_data}),
    .rdata   (ram_rdata)
  );

  assign busy = write_valid;

endmodule
