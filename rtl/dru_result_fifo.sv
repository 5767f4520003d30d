// Result FIFO of 32 words in flops, driving the result stream from its output register.
module dru_result_fifo (
  input  logic        clk,
  input  logic        rst,

  // PASS-ONE WORDS
  input  logic        front_valid,
  input  logic [31:0] front_word,
  input  logic        front_last,

  // PASS-TWO WORDS
  input  logic        eval_valid,
  input  logic [31:0] eval_word,
  input  logic        eval_last,

  // RESULT STREAM
  output logic [31:0] m_tdata,
  output logic        m_tvalid,
  output logic        m_tlast,
  input  logic        m_tready,

  output logic        word_sent       // a word left the block in the previous cycle
);

  // Bits [30:21] are zero in both passes, so each entry keeps bit 31, bits [20:0] and TLAST.
  localparam int ENTRY_WIDTH = 23;
  localparam int BUFFER_DEPTH = 31;

  // INPUT REGISTER
  // The two producers never overlap, because a pass starts only after the other drained.
  logic                   in_valid;
  logic [ENTRY_WIDTH-1:0] in_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= front_valid || eval_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (front_valid) begin
      in_entry <= {front_last, front_word[31], front_word[20:0]};
    end else if (eval_valid) begin
      in_entry <= {eval_last, eval_word[31], eval_word[20:0]};
    end
  end

  // BUFFER
  // The read side uses a one-hot pointer, so the 31-way output select needs no decoder.
  logic [ENTRY_WIDTH-1:0]  buffer [BUFFER_DEPTH];
  logic [4:0]              write_pointer;
  logic [BUFFER_DEPTH-1:0] read_select;
  logic [4:0]              count;
  logic                    buffer_ready;
  logic                    out_load;
  logic                    buffer_pop;
  logic [ENTRY_WIDTH-1:0]  head_entry;

  assign buffer_ready = (count != 5'd0);
  assign out_load = !m_tvalid || m_tready;
  assign buffer_pop = out_load && buffer_ready;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      buffer[write_pointer] <= in_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 5'd0;
    end else if (in_valid) begin
      if (write_pointer == 5'(BUFFER_DEPTH - 1)) begin
        write_pointer <= 5'd0;
      end else begin
        write_pointer <= write_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= BUFFER_DEPTH'(1);
    end else if (buffer_pop) begin
      read_select <= {read_select[BUFFER_DEPTH-2:0], read_select[BUFFER_DEPTH-1]};
    end
  end

  logic [BUFFER_DEPTH-1:0] head_column [ENTRY_WIDTH];

  always_comb begin
    for (int b = 0; b < ENTRY_WIDTH; b++) begin
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        head_column[b][i] = buffer[i][b] && read_select[i];
      end
      head_entry[b] = |head_column[b];
    end
  end

  // The control unit grants a left beat only against free credit, so the buffer never overflows.
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
    end else begin
      count <= count + {4'd0, in_valid} - {4'd0, buffer_pop};
    end
  end

  // OUTPUT REGISTER
  logic [ENTRY_WIDTH-1:0] out_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_tvalid <= 1'b0;
    end else if (out_load) begin
      m_tvalid <= buffer_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      out_entry <= head_entry;
    end
  end

  // TLAST is a control output, so it is reset with TVALID and never reads X.
  logic out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (buffer_pop) begin
      out_last <= head_entry[22];
    end
  end

  assign m_tdata = {out_entry[21], 10'd0, out_entry[20:0]};
  assign m_tlast = out_last;

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      word_sent <= 1'b0;
    end else begin
      word_sent <= m_tvalid && m_tready;
    end
  end

endmodule
