// Symmetric 13-tap matched filter, two outputs per pair.
module matched_filter
  import conch_coeffs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [47:0]       in_data,
  output logic              out_valid,
  output logic [3:0][11:0]  out_sample
);

  localparam int HALF = (MF_TAPS - 1) / 2;
  localparam int SUM_WIDTH = 24;

  // Canonical signed digits of the coefficients, as masks of the added
  // and of the subtracted powers of two, one row per folded tap
  function automatic logic [HALF:0][11:0] digit_masks(input logic negative);
    logic [HALF:0][11:0] masks;
    int rest;
    int digit;
    masks = '0;
    for (int k = 0; k <= HALF; k++) begin
      rest = int'(MF_COEF[k]);
      for (int b = 0; b < 12; b++) begin
        digit = (rest & 1) != 0 ? 2 - (rest & 3) : 0;
        masks[k][b] = negative ? digit < 0 : digit > 0;
        rest = (rest - digit) >>> 1;
      end
    end
    return masks;
  endfunction

  localparam logic [HALF:0][11:0] ADDED = digit_masks(1'b0);
  localparam logic [HALF:0][11:0] SUBTRACTED = digit_masks(1'b1);

  // Rows are added as unsigned patterns with the sign bit flipped, so every
  // sign correction and the rounding term fold into this one constant.
  function automatic logic [SUM_WIDTH-1:0] sum_offset();
    longint offset;
    offset = 512;
    for (int k = 0; k <= HALF; k++) begin
      for (int b = 0; b < 12; b++) begin
        if (ADDED[k][b]) begin
          offset = offset - (longint'(1) << (12 + b));
        end else if (SUBTRACTED[k][b]) begin
          offset = offset - (longint'(1) << (12 + b)) + (longint'(1) << b);
        end
      end
    end
    return SUM_WIDTH'(offset);
  endfunction

  localparam logic [SUM_WIDTH-1:0] OFFSET = sum_offset();

  // delay line, newest sample first
  logic signed [11:0] line [2][MF_TAPS + 1];
  logic               line_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        for (int j = 0; j <= MF_TAPS; j++) begin
          line[c][j] <= '0;
        end
      end
    end else if (in_valid) begin
      for (int c = 0; c < 2; c++) begin
        line[c][0] <= in_data[24 + 12 * c +: 12];
        line[c][1] <= in_data[12 * c +: 12];
        for (int j = 2; j <= MF_TAPS; j++) begin
          line[c][j] <= line[c][j - 2];
        end
      end
    end
  end

  // Symmetric pre-add, stream s = {odd, component}. The folding relies on
  // MF_COEF[k] being equal to MF_COEF[12 - k], as in every RRC table.
  logic signed [12:0] fold [4][HALF + 1];
  logic               fold_valid;
  logic               group_valid;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < HALF; k++) begin
        fold[s][k] <= line[s % 2][k + 1 - s / 2] + line[s % 2][MF_TAPS - 1 - k + 1 - s / 2];
      end
      fold[s][HALF] <= 13'(line[s % 2][HALF + 1 - s / 2]);
    end
  end

  // coefficient rows in two groups, then their sum
  localparam int SPLIT = 4;

  logic [SUM_WIDTH-1:0] group [4][2];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      group[s][0] = '0;
      group[s][1] = OFFSET;
      for (int k = 0; k <= HALF; k++) begin
        for (int b = 0; b < 12; b++) begin
          if (ADDED[k][b]) begin
            group[s][k / SPLIT] = group[s][k / SPLIT]
                                + (SUM_WIDTH'({~fold[s][k][12], fold[s][k][11:0]}) << b);
          end else if (SUBTRACTED[k][b]) begin
            group[s][k / SPLIT] = group[s][k / SPLIT]
                                + (SUM_WIDTH'({fold[s][k][12], ~fold[s][k][11:0]}) << b);
          end
        end
      end
    end
  end

  logic [SUM_WIDTH-1:0] group_stage [4][2];
  logic [SUM_WIDTH-1:0] total [4];

  always_ff @(posedge clk) begin
    group_stage <= group;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      total[s] = group_stage[s][0] + group_stage[s][1];
    end
  end

  // saturation to 12 bits
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!total[s][23] && total[s][22:21] != 2'b00) begin
        out_sample[s] <= 12'h7FF;
      end else if (total[s][23] && total[s][22:21] != 2'b11) begin
        out_sample[s] <= 12'h800;
      end else begin
        out_sample[s] <= total[s][21:10];
      end
    end
  end

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      fold_valid <= 1'b0;
      group_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      line_valid <= in_valid;
      fold_valid <= line_valid;
      group_valid <= fold_valid;
      out_valid <= group_valid;
    end
  end

endmodule
