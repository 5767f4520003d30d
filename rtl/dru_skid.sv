// Pin register and two-entry skid buffer for one input stream.
module dru_skid #(
  parameter int DATA_WIDTH = 12
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_early,

  // PIN SIDE
  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic                  in_valid,
  input  logic                  in_last,
  output logic                  in_ready,

  // ADMISSION WINDOW
  input  logic                  open,     // consumer still wants more beats than pending
  output logic [2:0]            pending,  // beats held here, plus one while in_ready is high

  // CONSUMER SIDE
  output logic                  head_valid,
  output logic [DATA_WIDTH-1:0] head_data,
  output logic                  head_last,
  input  logic                  pop
);

  // PIN REGISTER
  logic                  stage_valid;
  logic [DATA_WIDTH-1:0] stage_data;
  logic                  stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    stage_data <= in_data;
    stage_last <= in_last;
  end

  // SKID ENTRIES
  logic [1:0]            count;
  logic [DATA_WIDTH-1:0] first_data;
  logic                  first_last;
  logic [DATA_WIDTH-1:0] second_data;
  logic                  second_last;

  logic                  held;
  logic                  take_first;
  logic                  push;
  logic [1:0]            count_next;
  logic                  shift;
  logic                  load_first;
  logic                  load_second;

  assign held = (count != 2'd0);

  // The consumer takes the pin register directly while the skid is empty.
  assign take_first = pop && held;
  assign push = stage_valid && !(pop && !held);
  assign count_next = count + {1'b0, push} - {1'b0, take_first};

  assign shift = take_first && (count == 2'd2);
  assign load_first = push && (count_next == 2'd1);
  assign load_second = push && (count_next == 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      first_data <= second_data;
      first_last <= second_last;
    end else if (load_first) begin
      first_data <= stage_data;
      first_last <= stage_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      second_data <= stage_data;
      second_last <= stage_last;
    end
  end

  // HEAD
  assign head_valid = held || stage_valid;
  assign head_data = held ? first_data : stage_data;
  assign head_last = held ? first_last : stage_last;

  // READY
  // A beat may arrive in every cycle that in_ready is high, so room is judged as if
  // it did. The pin never reaches this logic.
  logic room;

  assign room = (count_next == 2'd0) || ((count_next == 2'd1) && !in_ready);
  assign pending = {1'b0, count} + {2'b0, stage_valid} + {2'b0, in_ready};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !rst_early && open && room;
    end
  end

endmodule
