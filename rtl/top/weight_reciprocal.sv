// Reciprocal of the weight sum

module weight_reciprocal (
  input  wire        clk_pix,
  input  wire [11:0] weight_sum,
  output wire [91:0] reciprocal
);

  // Digits 1 to 4 come from a table, digits 5 to 12 from one radix-4 step a stage.
  localparam int FIRST_STEP = 5;
  localparam int LAST_STEP = 12;

  // divisor and its triple
  logic [11:0] divisor_q [FIRST_STEP-1:LAST_STEP-1];
  logic [13:0] triple_q [FIRST_STEP-1:LAST_STEP-1];
  logic        zero_q [FIRST_STEP-1:LAST_STEP-1];

  // partial remainder and quotient after each step
  logic [11:0] remainder_q [FIRST_STEP-1:LAST_STEP-1];
  logic [22:0] quotient_q [FIRST_STEP-1:LAST_STEP-1];

  // Keep one copy per channel so that each bit drives one multiplier row.
  (* keep *) logic [22:0] reciprocal_q [0:3];

  // One radix-4 step of the long division of 2^22: returns {digit, remainder}. A multiple is
  // taken when the difference fits the 12-bit remainder.
  function automatic logic [13:0] divide_step(input logic [11:0] remainder, input logic [11:0] divisor,
                                              input logic [13:0] triple);
    logic [13:0] shifted;
    logic [14:0] minus_triple;
    logic [14:0] minus_double;
    logic [14:0] minus_single;
    shifted = {remainder, 2'b00};
    minus_triple = {1'b0, shifted} - {1'b0, triple};
    minus_double = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    minus_single = {1'b0, shifted} - {3'b000, divisor};
    if (minus_triple[14:12] == 3'b000) begin
      divide_step = {2'd3, minus_triple[11:0]};
    end
    else if (minus_double[14:12] == 3'b000) begin
      divide_step = {2'd2, minus_double[11:0]};
    end
    else if (minus_single[14:12] == 3'b000) begin
      divide_step = {2'd1, minus_single[11:0]};
    end
    else begin
      divide_step = {2'd0, shifted[11:0]};
    end
  endfunction

  // The first four digits divide 64, so a divisor of 65 or more leaves them zero and the
  // remainder 64. Smaller divisors are looked up: returns {floor(64 / d), 64 mod d}.
  function automatic logic [12:0] small_division(input logic [5:0] divisor);
    small_division = {7'd64, 6'd0};
    for (int value = 2; value < 64; value++) begin
      if (divisor == 6'(value)) begin
        small_division = {7'(64 / value), 6'(64 % value)};
      end
    end
  endfunction

  // take the first four digits
  wire        table_divisor = (weight_sum[11:6] == 6'd0) | (weight_sum == 12'd64);
  wire [12:0] table_step = small_division(weight_sum[5:0]);

  always_ff @(posedge clk_pix) begin
    divisor_q[FIRST_STEP-1] <= weight_sum;
    triple_q[FIRST_STEP-1] <= {1'b0, weight_sum, 1'b0} + {2'b00, weight_sum};
    zero_q[FIRST_STEP-1] <= (weight_sum == 12'd0);
    if (weight_sum == 12'd64) begin
      remainder_q[FIRST_STEP-1] <= 12'd0;
      quotient_q[FIRST_STEP-1] <= 23'd1;
    end
    else if (table_divisor) begin
      remainder_q[FIRST_STEP-1] <= {6'd0, table_step[5:0]};
      quotient_q[FIRST_STEP-1] <= {16'd0, table_step[12:6]};
    end
    else begin
      remainder_q[FIRST_STEP-1] <= 12'd64;
      quotient_q[FIRST_STEP-1] <= 23'd0;
    end
  end

  // take one digit a stage
  logic [13:0] step [FIRST_STEP:LAST_STEP];

  always_comb begin
    for (int index = FIRST_STEP; index <= LAST_STEP; index++) begin
      step[index] = divide_step(remainder_q[index-1], divisor_q[index-1], triple_q[index-1]);
    end
  end

  always_ff @(posedge clk_pix) begin
    for (int index = FIRST_STEP; index < LAST_STEP; index++) begin
      divisor_q[index] <= divisor_q[index-1];
      triple_q[index] <= triple_q[index-1];
      zero_q[index] <= zero_q[index-1];
      remainder_q[index] <= step[index][11:0];
      quotient_q[index] <= {quotient_q[index-1][20:0], step[index][13:12]};
    end
  end

  // force a zero reciprocal for a zero weight sum
  wire [22:0] quotient = {quotient_q[LAST_STEP-1][20:0], step[LAST_STEP][13:12]};

  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      reciprocal_q[channel] <= zero_q[LAST_STEP-1] ? 23'd0 : quotient;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign reciprocal[23 * channel +: 23] = reciprocal_q[channel];
  end

endmodule
