// Weight divider

module weight_divider (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         active,
  input  wire         first,
  input  wire [38:0]  total,
  input  wire [37:0]  square,
  output logic [9:0]  weight
);

  logic               state_clk;
  logic signed [40:0] remainder_q;
  logic [9:0]         quotient_q;

  logic signed [40:0] divisor;
  logic               restart;
  logic signed [40:0] start_remainder;
  logic signed [40:0] remainder_a;
  logic signed [40:0] step_a;
  logic               bit_a;
  logic signed [40:0] remainder_b;
  logic               bit_b;
  logic [8:0]         high_plus_one;
  logic [9:0]         rounded;
  logic               saturate;

  // One non-restoring step: double, then subtract the divisor from a
  // non-negative remainder or add it to a negative one.
  function automatic logic signed [40:0] divide_step(input logic signed [40:0] remainder, input logic signed [40:0] value);
    logic signed [40:0] doubled;
    doubled = remainder <<< 1;
    if (remainder[40]) begin
      return doubled + value;
    end
    return doubled - value;
  endfunction

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  assign divisor = {2'b00, total};

  // Start with the restoring remainder. The top quotient bit is set only
  // when the noise term is zero (square == total), and then nothing remains.
  assign restart = {1'b0, square} == total;
  assign start_remainder = restart ? '0 : {3'b000, square};

  // two quotient bits a cycle
  assign step_a = divide_step(remainder_q, divisor);
  assign remainder_a = first ? start_remainder : step_a;
  assign bit_a = first ? restart : ~step_a[40];
  assign remainder_b = divide_step(remainder_a, divisor);
  assign bit_b = ~remainder_b[40];

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      remainder_q <= '0;
      quotient_q <= '0;
    end else begin
      remainder_q <= remainder_b;
      quotient_q <= {quotient_q[7:0], bit_a, bit_b};
    end
  end

  // Round q to 0.10 in the last iteration. The increment of the upper bits
  // is taken from the registered quotient so that only a select follows the
  // last two quotient bits.
  assign high_plus_one = quotient_q[8:0] + 9'd1;
  assign rounded = (bit_a & bit_b) ? {high_plus_one, 1'b0} : {quotient_q[8:0], bit_a | bit_b};
  assign saturate = quotient_q[9] | (&quotient_q[8:0] & bit_a & bit_b);

  always_comb begin
    if (total == '0) begin
      weight = '0;
    end else if (saturate) begin
      weight = 10'd1023;
    end else begin
      weight = rounded;
    end
  end

endmodule
