// AXI4-Stream source

`timescale 1ns/1ps

module stream_source #(
  parameter int STREAM = 0,
  parameter int DEPTH  = 8192
) (
  input  wire         clock,
  input  wire         load,
  input  wire         restart,
  input  wire         scramble,
  input  wire  [31:0] first_beat,
  input  wire  [31:0] end_beat,
  input  wire  [31:0] wrap_length,
  input  wire  [31:0] gap_permille,
  input  wire  [31:0] gap_longest,
  input  wire  [31:0] stall_permille,
  input  wire  [31:0] stall_longest,
  input  wire  [31:0] seed,
  output logic        tvalid,
  output logic [63:0] tdata,
  output logic        tlast,
  output logic [7:0]  tuser,
  input  wire         tready,
  output int          taken
);

  import margaret_mfnr_bench_pkg::*;

  // beats as the case files hold them, with tuser in bits 75:68 and tlast in bit 64
  logic [75:0] beats [DEPTH];

  int          position;
  int          gap_left;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic string file_name();
    if (STREAM == 0) return "ref.hex";
    if (STREAM == 9) return "coarse.hex";
    return $sformatf("alt%0d.hex", STREAM - 1);
  endfunction

  function automatic int address_of(int beat);
    if (wrap_length == 0) return beat;
    return int'(first_beat) + (beat - int'(first_beat)) % int'(wrap_length);
  endfunction

  // decide whether the next beat waits behind a gap or a stall
  function automatic bit start_gap();
    if (stall_permille != 0 && next_random() % 1000 < stall_permille) begin
      gap_left = int'(next_random() % stall_longest);
      return 1'b1;
    end
    if (gap_permille != 0 && next_random() % 1000 < gap_permille) begin
      gap_left = int'(next_random() % gap_longest);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    tvalid       = 1'b0;
    tdata        = '0;
    tlast        = 1'b0;
    tuser        = '0;
    taken        = 0;
    position     = 0;
    gap_left     = 0;
    random_state = 32'h1;
  end

  always @(posedge load) begin
    $readmemh({case_folder, "/", file_name()}, beats);
  end

  always @(posedge clock) begin
    if (restart) begin
      position     = int'(first_beat);
      taken        = 0;
      gap_left     = 0;
      random_state = seed * 32'h9E37_79B9 + 32'(STREAM) * 32'h85EB_CA6B + 32'h1;
      tvalid      <= 1'b0;
    end else if (scramble) begin
      tvalid <= next_random() % 2 == 1;
      tdata  <= {next_random(), next_random()};
      tlast  <= next_random() % 8 == 0;
      tuser  <= 8'(next_random());
    end else begin
      // count the beat that this edge takes
      if (tvalid && tready) begin
        taken++;
        position++;
      end

      // present the next beat unless the current one still waits
      if (!tvalid || tready) begin
        if (gap_left > 0) begin
          gap_left--;
          tvalid <= 1'b0;
        end else if (position < int'(end_beat) && !start_gap()) begin
          tvalid <= 1'b1;
          tuser  <= beats[address_of(position)][75:68];
          tlast  <= beats[address_of(position)][64];
          tdata  <= beats[address_of(position)][63:0];
        end else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
