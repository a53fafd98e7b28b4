// Branch filters PHASE and 7 - PHASE of the polyphase bank, sharing one constant tree.
// The prototype is symmetric, so branch 7 - PHASE has the taps of branch PHASE in
// reverse order. One carry-save tree with the coefficients of branch PHASE therefore
// serves both, taking one job per cycle from the two delay lines: lower real, lower
// imaginary, upper real, upper imaginary. A final adder one cycle later writes each
// job's result into the output registers, which hold until the next frame.
module branch_pair
  import conch_coeffs_pkg::*;
#(
  parameter int BRANCH_TAPS = 6,
  parameter int PHASE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        lower_load,
  input  logic        upper_load,
  input  logic [23:0] lower_in,
  input  logic [23:0] upper_in,
  input  logic [1:0]  job,
  input  logic [3:0]  result_load,
  output logic [23:0] lower_out,
  output logic [23:0] upper_out
);

  // Sums stay within +-2,060,811 for any 8-bit subchannel samples and 4 to
  // 8 taps, so 22 bits hold every sum. The shift by 7 gives the bank a gain
  // of 8, and a full-scale sum saturates at the 12-bit limits.
  localparam int WIDTH = 22;
  localparam int OUTPUT_SHIFT = 7;

  function automatic int coefficient(int tap);
    logic [5:0] index;
    index = 6'(8 * tap + PHASE);
    case (BRANCH_TAPS)
      4:       return int'(PROTO4[index[4:0]]);
      5:       return int'(PROTO5[index]);
      6:       return int'(PROTO6[index]);
      7:       return int'(PROTO7[index]);
      default: return int'(PROTO8[index]);
    endcase
  endfunction

  // Signed digit k of a coefficient: +1, -1 or 0
  function automatic int digit(int value, int position);
    int magnitude;
    int result;
    magnitude = value < 0 ? -value : value;
    result = 0;
    for (int k = 0; k <= position; k++) begin
      result = 0;
      if (magnitude % 4 == 1) begin
        result = 1;
        magnitude = magnitude - 1;
      end else if (magnitude % 4 == 3) begin
        result = -1;
        magnitude = magnitude + 1;
      end
      magnitude = magnitude / 2;
    end
    return value < 0 ? -result : result;
  endfunction

  function automatic int term_count();
    int count;
    count = 0;
    for (int t = 0; t < BRANCH_TAPS; t++) begin
      for (int k = 0; k < 12; k++) begin
        if (digit(coefficient(t), k) != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  localparam int TERMS = term_count();
  localparam int ROWS = TERMS + 1;

  // Each term as tap * 64 + shift * 2 + negative
  typedef int term_table_t [TERMS];

  function automatic term_table_t term_table();
    term_table_t table_value;
    int count;
    count = 0;
    for (int t = 0; t < BRANCH_TAPS; t++) begin
      for (int k = 0; k < 12; k++) begin
        if (digit(coefficient(t), k) != 0) begin
          table_value[count] = t * 64 + k * 2 + (digit(coefficient(t), k) < 0 ? 1 : 0);
          count++;
        end
      end
    end
    return table_value;
  endfunction

  localparam term_table_t TERM = term_table();

  // A signed sample y enters a row as y ^ 12'h800 (that is y + 2^11), and a
  // negated one as y ^ 12'h7ff (that is -y - 1 + 2^11). The constant row takes
  // back the 2^11 offsets, adds the missing +1 of each negation and the
  // rounding half, so no row needs sign extension.
  function automatic logic [WIDTH-1:0] constant_row();
    int total;
    total = 1 << (OUTPUT_SHIFT - 1);
    for (int r = 0; r < TERMS; r++) begin
      total = total - (1 << (TERM[r] / 2 % 32 + 11));
      if (TERM[r] % 2 == 1) begin
        total = total + (1 << (TERM[r] / 2 % 32));
      end
    end
    return WIDTH'(total);
  endfunction

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // delay lines, one clock gate each, newest sample first
  logic lower_clk;
  logic upper_clk;

  clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_load),
    .test_enable (test_en),
    .gated_clk   (lower_clk)
  );

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_load),
    .test_enable (test_en),
    .gated_clk   (upper_clk)
  );

  logic [23:0] lower_history [BRANCH_TAPS];
  logic [23:0] upper_history [BRANCH_TAPS];

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < BRANCH_TAPS; t++) begin
        lower_history[t] <= '0;
      end
    end else begin
      lower_history[0] <= lower_in;
      for (int t = 1; t < BRANCH_TAPS; t++) begin
        lower_history[t] <= lower_history[t - 1];
      end
    end
  end

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < BRANCH_TAPS; t++) begin
        upper_history[t] <= '0;
      end
    end else begin
      upper_history[0] <= upper_in;
      for (int t = 1; t < BRANCH_TAPS; t++) begin
        upper_history[t] <= upper_history[t - 1];
      end
    end
  end

  // tap samples of the current job, the upper branch in reverse order
  logic [11:0] tap [BRANCH_TAPS];

  always_comb begin
    for (int t = 0; t < BRANCH_TAPS; t++) begin
      case (job)
        2'd0:    tap[t] = lower_history[t][11:0];
        2'd1:    tap[t] = lower_history[t][23:12];
        2'd2:    tap[t] = upper_history[BRANCH_TAPS - 1 - t][11:0];
        default: tap[t] = upper_history[BRANCH_TAPS - 1 - t][23:12];
      endcase
    end
  end

  // carry-save rows, one per nonzero digit, and the constant row
  logic [WIDTH-1:0] rows [ROWS];

  for (genvar r = 0; r < TERMS; r++) begin : g_row
    localparam int TAP = TERM[r] / 64;
    localparam int SHIFT = TERM[r] / 2 % 32;
    localparam logic [11:0] FLIP = TERM[r] % 2 == 1 ? 12'h7ff : 12'h800;

    assign rows[r] = WIDTH'(tap[TAP] ^ FLIP) << SHIFT;
  end

  assign rows[TERMS] = constant_row();

  // 3:2 levels down to a sum and a carry row
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS = rows_after(l);
    localparam int GROUPS = INPUTS / 3;

    logic [WIDTH-1:0] level_in [INPUTS];
    logic [WIDTH-1:0] level_out [INPUTS - GROUPS];

    if (l == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[l - 1].level_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_in[3 * g];
      assign b = level_in[3 * g + 1];
      assign c = level_in[3 * g + 2];
      assign level_out[2 * g]     = a ^ b ^ c;
      assign level_out[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < INPUTS; r++) begin : g_pass
      assign level_out[r - GROUPS] = level_in[r];
    end
  end

  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row   <= g_level[LEVELS - 1].level_out[0];
    carry_row <= g_level[LEVELS - 1].level_out[1];
  end

  // final add into the output registers
  logic signed [WIDTH-1:0]       total;
  logic signed [WIDTH-OUTPUT_SHIFT-1:0] scaled;
  logic [11:0]                   result;

  assign total  = sum_row + carry_row;
  assign scaled = total >>> OUTPUT_SHIFT;

  always_comb begin
    if (scaled > 2047) begin
      result = 12'h7ff;
    end else if (scaled < -2048) begin
      result = 12'h800;
    end else begin
      result = 12'(scaled);
    end
  end

  always_ff @(posedge clk) begin
    if (result_load[0]) begin
      lower_out[11:0] <= result;
    end
    if (result_load[1]) begin
      lower_out[23:12] <= result;
    end
    if (result_load[2]) begin
      upper_out[11:0] <= result;
    end
    if (result_load[3]) begin
      upper_out[23:12] <= result;
    end
  end

endmodule
