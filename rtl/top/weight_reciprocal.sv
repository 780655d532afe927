// Reciprocal of the weight sum

module weight_reciprocal (
  input  wire        clk_pix,
  input  wire [11:0] weight_sum,
  output wire [91:0] reciprocal
);

  localparam int STAGES = 6;

  // divisor multiples
  logic [11:0] divisor_q [1:STAGES-1];
  logic [12:0] double_q [1:STAGES-1];
  logic [13:0] triple_q [1:STAGES-1];
  logic        zero_q [1:STAGES-1];

  // partial remainder and quotient
  logic [11:0] remainder_q [1:STAGES-1];
  logic [23:0] quotient_q [1:STAGES-1];

  // Keep one copy per channel so that each bit drives one multiplier row.
  (* keep *) logic [22:0] reciprocal_q [0:3];

  // One radix-4 step of the long division of 2^22: returns {digit, remainder}. A multiple is
  // taken when the difference fits the 12-bit remainder.
  function automatic logic [13:0] divide_step(input logic [11:0] remainder, input logic [1:0] dividend,
                                              input logic [11:0] divisor, input logic [12:0] double,
                                              input logic [13:0] triple);
    logic [13:0] shifted;
    logic [14:0] minus_triple;
    logic [14:0] minus_double;
    logic [14:0] minus_single;
    shifted = {remainder, dividend};
    minus_triple = {1'b0, shifted} - {1'b0, triple};
    minus_double = {1'b0, shifted} - {2'b00, double};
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

  // prepare the multiples and take the first two digits
  wire [12:0] double = {weight_sum, 1'b0};
  wire [13:0] triple = {1'b0, double} + {2'b00, weight_sum};
  wire [13:0] first_step = divide_step(12'd0, 2'b01, weight_sum, double, triple);
  wire [13:0] second_step = divide_step(first_step[11:0], 2'b00, weight_sum, double, triple);

  always_ff @(posedge clk_pix) begin
    divisor_q[1] <= weight_sum;
    double_q[1] <= double;
    triple_q[1] <= triple;
    zero_q[1] <= (weight_sum == 12'd0);
    remainder_q[1] <= second_step[11:0];
    quotient_q[1] <= {20'd0, first_step[13:12], second_step[13:12]};
  end

  // take two more digits a stage
  logic [13:0] upper_step [2:STAGES];
  logic [13:0] lower_step [2:STAGES];

  always_comb begin
    for (int stage = 2; stage <= STAGES; stage++) begin
      upper_step[stage] = divide_step(remainder_q[stage-1], 2'b00, divisor_q[stage-1], double_q[stage-1], triple_q[stage-1]);
      lower_step[stage] = divide_step(upper_step[stage][11:0], 2'b00, divisor_q[stage-1], double_q[stage-1], triple_q[stage-1]);
    end
  end

  always_ff @(posedge clk_pix) begin
    for (int stage = 2; stage < STAGES; stage++) begin
      divisor_q[stage] <= divisor_q[stage-1];
      double_q[stage] <= double_q[stage-1];
      triple_q[stage] <= triple_q[stage-1];
      zero_q[stage] <= zero_q[stage-1];
      remainder_q[stage] <= lower_step[stage][11:0];
      quotient_q[stage] <= {quotient_q[stage-1][19:0], upper_step[stage][13:12], lower_step[stage][13:12]};
    end
  end

  // force a zero reciprocal for a zero weight sum
  wire [22:0] quotient = {quotient_q[STAGES-1][18:0], upper_step[STAGES][13:12], lower_step[STAGES][13:12]};

  always_ff @(posedge clk_pix) begin
    for (int channel = 0; channel < 4; channel++) begin
      reciprocal_q[channel] <= zero_q[STAGES-1] ? 23'd0 : quotient;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    assign reciprocal[23 * channel +: 23] = reciprocal_q[channel];
  end

endmodule
