// Radix-4 restoring divider, truncating toward zero and saturating to the quotient field.
module dru_divider #(
  parameter int MAGNITUDE_WIDTH = 89,
  parameter int SHIFT           = 16,
  parameter int QUOTIENT_WIDTH  = 24
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       load,
  input  logic                       load_negative,
  input  logic [MAGNITUDE_WIDTH-1:0] load_magnitude,
  input  logic                       start,
  input  logic [75:0]                divisor,
  input  logic [77:0]                divisor_triple,
  output logic                       done,
  output logic [QUOTIENT_WIDTH-1:0]  quotient
);

  localparam int SCALED_WIDTH = MAGNITUDE_WIDTH + SHIFT;
  localparam int STEPS        = 14;

  localparam logic [QUOTIENT_WIDTH-1:0] QUOTIENT_MAX = {1'b0, {(QUOTIENT_WIDTH-1){1'b1}}};
  localparam logic [QUOTIENT_WIDTH-1:0] QUOTIENT_MIN = {1'b1, {(QUOTIENT_WIDTH-1){1'b0}}};
  localparam logic [27:0]               LIMIT        = 28'(QUOTIENT_MIN);

  // LOAD
  // The top part of the scaled magnitude can reach the divisor. The first digit is then 3, which
  // puts the quotient above both field limits, so no separate overflow check is needed.
  logic                    negative;
  logic [SCALED_WIDTH-1:0] scaled;
  logic [75:0]             partial;
  logic [27:0]             digits;

  assign scaled = {load_magnitude, {SHIFT{1'b0}}};

  // STEP
  logic        running;
  logic        finish;
  logic [3:0]  count;
  logic [77:0] shifted;
  logic [78:0] difference_one;
  logic [78:0] difference_two;
  logic [78:0] difference_three;
  logic [1:0]  digit;
  logic [75:0] remainder;

  assign shifted          = {partial, digits[27:26]};
  assign difference_one   = {1'b0, shifted} - {3'b0, divisor};
  assign difference_two   = {1'b0, shifted} - {2'b0, divisor, 1'b0};
  assign difference_three = {1'b0, shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (!difference_three[78]) begin
      digit     = 2'd3;
      remainder = difference_three[75:0];
    end else if (!difference_two[78]) begin
      digit     = 2'd2;
      remainder = difference_two[75:0];
    end else if (!difference_one[78]) begin
      digit     = 2'd1;
      remainder = difference_one[75:0];
    end else begin
      digit     = 2'd0;
      remainder = shifted[75:0];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      negative <= load_negative;
      partial  <= 76'(scaled >> 28);
      digits   <= scaled[27:0];
    end else if (start || running) begin
      partial  <= remainder;
      digits   <= {digits[25:0], digit};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      finish  <= 1'b0;
      count   <= '0;
    end else begin
      finish <= running && (count == 4'(STEPS - 1));
      if (start) begin
        running <= 1'b1;
        count   <= 4'd1;
      end else if (running) begin
        running <= count != 4'(STEPS - 1);
        count   <= count + 4'd1;
      end
    end
  end

  // SATURATE AND SIGN
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      if (!negative) begin
        if (digits >= LIMIT) begin
          quotient <= QUOTIENT_MAX;
        end else begin
          quotient <= digits[QUOTIENT_WIDTH-1:0];
        end
      end else begin
        if (digits > LIMIT) begin
          quotient <= QUOTIENT_MIN;
        end else begin
          quotient <= -digits[QUOTIENT_WIDTH-1:0];
        end
      end
    end
  end

endmodule
