// Radix-2 restoring divider, truncating toward zero and saturating to the quotient field.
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
  output logic                       done,
  output logic [QUOTIENT_WIDTH-1:0]  quotient
);

  localparam int SCALED_WIDTH = MAGNITUDE_WIDTH + SHIFT;
  localparam int STEPS        = 28;

  localparam logic [QUOTIENT_WIDTH-1:0] QUOTIENT_MAX = {1'b0, {(QUOTIENT_WIDTH-1){1'b1}}};
  localparam logic [QUOTIENT_WIDTH-1:0] QUOTIENT_MIN = {1'b1, {(QUOTIENT_WIDTH-1){1'b0}}};

  // LOAD
  // The top part of the scaled magnitude can reach the divisor. The first quotient bit is then
  // set, which puts the quotient above both field limits, so no separate overflow check is needed.
  logic                    negative;
  logic [SCALED_WIDTH-1:0] scaled;
  logic [75:0]             partial;
  logic [27:0]             digits;

  assign scaled = {load_magnitude, {SHIFT{1'b0}}};

  // STEP
  logic        running;
  logic        finish;
  logic        settle;
  logic [4:0]  count;
  logic [76:0] shifted;
  logic [77:0] difference;
  logic        fits;

  assign shifted    = {partial, digits[27]};
  assign difference = {1'b0, shifted} - {2'b0, divisor};
  assign fits       = !difference[77];

  // After the last step the quotient bits are complemented in place for a negative result, and
  // the increment that completes the negation is left to the next stage.
  always_ff @(posedge clk) begin
    if (load) begin
      negative <= load_negative;
      partial  <= 76'(scaled >> 28);
      digits   <= scaled[27:0];
    end else if (start || running) begin
      partial  <= fits ? difference[75:0] : shifted[75:0];
      digits   <= {digits[26:0], fits};
    end else if (finish) begin
      digits[QUOTIENT_WIDTH-1:0] <= digits[QUOTIENT_WIDTH-1:0] ^ {QUOTIENT_WIDTH{negative}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      finish  <= 1'b0;
      settle  <= 1'b0;
      done    <= 1'b0;
      count   <= '0;
    end else begin
      finish <= running && (count == 5'(STEPS - 1));
      settle <= finish;
      done   <= settle;
      if (start) begin
        running <= 1'b1;
        count   <= 5'd1;
      end else if (running) begin
        running <= count != 5'(STEPS - 1);
        count   <= count + 5'd1;
      end
    end
  end

  // SATURATE AND SIGN
  logic saturate;

  always_ff @(posedge clk) begin
    if (finish) begin
      if (!negative) begin
        saturate <= |digits[27:QUOTIENT_WIDTH-1];
      end else begin
        saturate <= (|digits[27:QUOTIENT_WIDTH]) || (digits[QUOTIENT_WIDTH-1] && (|digits[QUOTIENT_WIDTH-2:0]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (settle) begin
      if (saturate) begin
        quotient <= negative ? QUOTIENT_MIN : QUOTIENT_MAX;
      end else begin
        quotient <= digits[QUOTIENT_WIDTH-1:0] + QUOTIENT_WIDTH'(negative);
      end
    end
  end

endmodule
