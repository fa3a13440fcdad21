// Edge correlator

module prd_corr #(
  parameter int TAPS = prd_pkg::TAPS
) (
  input  logic                clk,

  input  logic [16:0]         env,
  input  logic [TAPS-1:0][4:0] tap_code,

  output logic signed [29:0]  y
);

  localparam int WIDTH = 30;
  localparam int OPERANDS = TAPS + 1;
  localparam int FIRST_LEVELS = 3;

  // Operands left after a number of carry-save levels
  function automatic int operands_after(int levels);
    int count;
    count = OPERANDS;
    for (int level = 0; level < levels; level++)
      count = 2 * (count / 3) + count % 3;
    return count;
  endfunction

  function automatic int levels_to_two();
    int levels;
    levels = 0;
    while (operands_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = levels_to_two();
  localparam int SPLIT_OPERANDS = operands_after(FIRST_LEVELS);

  // Delay line, newest sample first
  logic [TAPS-1:0][16:0] history;
  logic [TAPS-1:1][16:0] delayed;

  always_ff @(posedge clk) begin
    delayed <= {delayed[TAPS-2:1], env};
  end

  assign history = {delayed, env};

  // Count negative taps, which need a one added after inversion
  localparam int COUNT_BITS = $clog2(TAPS + 1);

  logic [COUNT_BITS-1:0] negative_taps;
  logic [COUNT_BITS-1:0] negative_count;

  always_comb begin
    negative_taps = '0;
    for (int k = 0; k < TAPS; k++)
      negative_taps = negative_taps + COUNT_BITS'(tap_code[k][4:3] == 2'b11);
  end

  always_ff @(posedge clk) begin
    negative_count <= negative_taps;
  end

  // Shift each sample by its tap exponent and invert it for a negative tap.
  // Tap k weighs the sample TAPS-1-k cycles old.
  logic [WIDTH-1:0] terms [OPERANDS];

  for (genvar k = 0; k < TAPS; k++) begin : g_term
    logic [WIDTH-1:0] shifted;

    assign shifted = WIDTH'(history[TAPS-1-k]) << tap_code[k][2:0];

    always_comb begin
      case (tap_code[k][4:3])
        2'b01:   terms[k] = shifted;
        2'b11:   terms[k] = ~shifted;
        default: terms[k] = '0;
      endcase
    end
  end

  assign terms[TAPS] = WIDTH'(negative_count);

  // Reduce with 3:2 compressors, registering after the first levels
  logic [WIDTH-1:0] split_operands [SPLIT_OPERANDS];
  logic [WIDTH-1:0] sum_operands [2];

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS = operands_after(level - 1);
    localparam int OUTPUTS = operands_after(level);
    localparam int GROUPS = INPUTS / 3;

    logic [WIDTH-1:0] source [INPUTS];
    logic [WIDTH-1:0] operand [OUTPUTS];

    if (level == 1) begin : g_from_terms
      assign source = terms;
    end else if (level == FIRST_LEVELS + 1) begin : g_from_split
      assign source = split_operands;
    end else begin : g_from_level
      assign source = g_level[level-1].operand;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = source[3*group];
      assign b = source[3*group+1];
      assign c = source[3*group+2];
      assign operand[2*group] = a ^ b ^ c;
      assign operand[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar rest = 0; rest < INPUTS - 3 * GROUPS; rest++) begin : g_pass
      assign operand[2*GROUPS+rest] = source[3*GROUPS+rest];
    end

    if (level == FIRST_LEVELS) begin : g_split
      always_ff @(posedge clk) begin
        split_operands <= operand;
      end
    end

    if (level == LEVELS) begin : g_last
      always_ff @(posedge clk) begin
        sum_operands <= operand;
      end
    end
  end

  // Add the final carry-save pair
  always_ff @(posedge clk) begin
    y <= $signed(sum_operands[0] + sum_operands[1]);
  end

endmodule
