// Carrier phase recovery and soft-symbol quantizer.
// Each on-time point is derotated by the phase NCO through the cosine and sine
// table, and a decision-directed QPSK error made of sign products drives a PI
// loop filter back into the 24-bit phase accumulator. The derotator multiplies
// in two stages (Booth rows reduced to carry-save form, then the final add), so
// a point's phase error reaches the table register six cycles after the point.
// The soft symbol is the derotated point scaled to 8 bits and limited to +-127,
// which leaves I = -128 free to mark an empty slot.
module carrier_recovery
  import conch_coeffs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [23:0] in_data,

  input  logic [15:0] cr_freq,
  input  logic [3:0]  cr_kp,
  input  logic [3:0]  cr_ki,
  input  logic        cr_open,

  output logic        out_valid,
  output logic [15:0] out_data,
  output logic [23:0] cr_integ
);

  localparam int ROW_BITS = 24;

  typedef logic [ROW_BITS-1:0] row_t;

  // Each Booth row carries its sign as an inverted top bit, which leaves
  // -2^(12+2k) on row k. Those of both products and the rounding half add up
  // to 512 - 2 (2^12 + 2^14 + ... + 2^22) mod 2^24.
  localparam row_t ROW_CONSTANT = 24'h556200;

  // 3:2 compressor on whole rows
  function automatic logic [1:0][ROW_BITS-1:0] compress(row_t a, row_t b, row_t c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Radix-4 Booth rows of x * m, or of x * -m when negate is set. Row 6 holds
  // the +1 of every negated row at its digit position.
  function automatic logic [6:0][ROW_BITS-1:0] booth_rows(logic signed [11:0] x,
                                                          logic signed [10:0] m,
                                                          logic negate);
    logic [12:0] bits;
    logic [2:0]  triple;
    logic        one;
    logic        two;
    logic        neg;
    logic [12:0] magnitude;
    logic [12:0] row;
    row_t        correction;

    bits       = {m[10], m, 1'b0};
    correction = '0;
    for (int k = 0; k < 6; k++) begin
      triple    = bits[2*k +: 3];
      one       = triple[1] ^ triple[0];
      two       = (triple == 3'b100) || (triple == 3'b011);
      neg       = triple[2] ^ negate;
      magnitude = one ? {x[11], x} : (two ? {x, 1'b0} : 13'd0);
      row       = magnitude ^ {13{neg}};
      booth_rows[k]   = row_t'({!row[12], row[11:0]}) << (2 * k);
      correction[2*k] = neg;
    end
    booth_rows[6] = correction;
  endfunction

  // Fourteen rows to two in six compressor levels
  function automatic logic [1:0][ROW_BITS-1:0] reduce_rows(logic [13:0][ROW_BITS-1:0] rows);
    logic [9:0][ROW_BITS-1:0] level1;
    logic [6:0][ROW_BITS-1:0] level2;
    logic [4:0][ROW_BITS-1:0] level3;
    logic [3:0][ROW_BITS-1:0] level4;
    logic [2:0][ROW_BITS-1:0] level5;

    for (int i = 0; i < 4; i++) begin
      level1[2*i +: 2] = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[9:8] = rows[13:12];

    for (int i = 0; i < 3; i++) begin
      level2[2*i +: 2] = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[6] = level1[9];

    for (int i = 0; i < 2; i++) begin
      level3[2*i +: 2] = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    level3[4] = level2[6];

    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[3:2] = level3[4:3];

    level5[1:0] = compress(level4[0], level4[1], level4[2]);
    level5[2]   = level4[3];

    reduce_rows = compress(level5[0], level5[1], level5[2]);
  endfunction

  function automatic logic signed [11:0] saturate12(logic signed [13:0] value);
    if (value > 14'sd2047) begin
      saturate12 = 12'sd2047;
    end else if (value < -14'sd2048) begin
      saturate12 = -12'sd2048;
    end else begin
      saturate12 = value[11:0];
    end
  endfunction

  function automatic logic [7:0] soft_symbol(logic signed [11:0] value);
    logic signed [9:0] scaled;

    scaled = 10'((13'(value) + 13'sd4) >>> 3);
    if (scaled > 10'sd127) begin
      soft_symbol = 8'sd127;
    end else if (scaled < -10'sd127) begin
      soft_symbol = -8'sd127;
    end else begin
      soft_symbol = scaled[7:0];
    end
  endfunction

  // Input register
  logic               point_valid;
  logic signed [11:0] point_i;
  logic signed [11:0] point_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_i     <= '0;
      point_q     <= '0;
    end else begin
      point_valid <= in_valid;
      point_i     <= in_data[11:0];
      point_q     <= in_data[23:12];
    end
  end

  // Derotator, stage 1: Booth rows to carry-save form
  logic signed [10:0] cosine;
  logic signed [10:0] sine;
  logic [1:0][ROW_BITS-1:0] rotated_i_next;
  logic [1:0][ROW_BITS-1:0] rotated_q_next;

  always_comb begin
    logic [6:0][ROW_BITS-1:0] i_by_cos;
    logic [6:0][ROW_BITS-1:0] q_by_sin;
    logic [6:0][ROW_BITS-1:0] q_by_cos;
    logic [6:0][ROW_BITS-1:0] i_by_minus_sin;

    i_by_cos       = booth_rows(point_i, cosine, 1'b0);
    q_by_sin       = booth_rows(point_q, sine, 1'b0);
    q_by_cos       = booth_rows(point_q, cosine, 1'b0);
    i_by_minus_sin = booth_rows(point_i, sine, 1'b1);

    // the constant uses only bits that no correction row uses
    rotated_i_next = reduce_rows({i_by_cos[6] | ROW_CONSTANT, q_by_sin[6], q_by_sin[5:0], i_by_cos[5:0]});
    rotated_q_next = reduce_rows({q_by_cos[6] | ROW_CONSTANT, i_by_minus_sin[6], i_by_minus_sin[5:0], q_by_cos[5:0]});
  end

  logic                     rotated_valid;
  logic [1:0][ROW_BITS-1:0] rotated_i;
  logic [1:0][ROW_BITS-1:0] rotated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_i     <= '0;
      rotated_q     <= '0;
    end else begin
      rotated_valid <= point_valid;
      rotated_i     <= rotated_i_next;
      rotated_q     <= rotated_q_next;
    end
  end

  // Derotator, stage 2: final add, scale and limit
  logic signed [13:0] derotated_i_scaled;
  logic signed [13:0] derotated_q_scaled;

  assign derotated_i_scaled = 14'((rotated_i[0] + rotated_i[1]) >> 10);
  assign derotated_q_scaled = 14'((rotated_q[0] + rotated_q[1]) >> 10);

  logic               derotated_valid;
  logic signed [11:0] derotated_i;
  logic signed [11:0] derotated_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      derotated_valid <= 1'b0;
      derotated_i     <= '0;
      derotated_q     <= '0;
    end else begin
      derotated_valid <= rotated_valid;
      derotated_i     <= saturate12(derotated_i_scaled);
      derotated_q     <= saturate12(derotated_q_scaled);
    end
  end

  // Phase detector
  logic signed [12:0] detector_q;
  logic signed [12:0] detector_i;

  assign detector_q = derotated_i[11] ? -13'(derotated_q) : 13'(derotated_q);
  assign detector_i = derotated_q[11] ? -13'(derotated_i) : 13'(derotated_i);

  logic               error_valid;
  logic signed [13:0] error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error       <= '0;
    end else begin
      error_valid <= derotated_valid;
      error       <= 14'(detector_q) - 14'(detector_i);
    end
  end

  // Loop filter
  logic               loop_update;
  logic signed [25:0] error_scaled;
  logic [23:0]        proportional_next;
  logic signed [25:0] integral_step;
  logic signed [26:0] integral_sum;
  logic signed [23:0] integral_next;

  assign loop_update       = error_valid && !cr_open;
  assign error_scaled      = {error, 12'd0};
  assign proportional_next = 24'(error_scaled >>> cr_kp);
  assign integral_step     = error_scaled >>> cr_ki;

  logic [23:0]        proportional;
  logic signed [23:0] integrator;

  assign integral_sum = 27'(integrator) + 27'(integral_step);

  always_comb begin
    if (integral_sum[26:23] == 4'b0000 || integral_sum[26:23] == 4'b1111) begin
      integral_next = integral_sum[23:0];
    end else if (integral_sum[26]) begin
      integral_next = 24'h800000;
    end else begin
      integral_next = 24'h7FFFFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      integrator   <= '0;
    end else begin
      proportional <= loop_update ? proportional_next : 24'd0;
      if (loop_update) begin
        integrator <= integral_next;
      end
    end
  end

  assign cr_integ = integrator;

  // Phase NCO and table
  logic [23:0] phase;
  logic [23:0] phase_step;

  assign phase_step = point_valid ? {cr_freq, 8'd0} + integrator : 24'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase  <= '0;
      cosine <= COS_TABLE[0];
      sine   <= SIN_TABLE[0];
    end else begin
      phase  <= phase + proportional + phase_step;
      cosine <= COS_TABLE[phase[23:16]];
      sine   <= SIN_TABLE[phase[23:16]];
    end
  end

  // Soft-symbol output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= 16'h0080;
    end else begin
      out_valid <= derotated_valid;
      out_data  <= derotated_valid ? {soft_symbol(derotated_q), soft_symbol(derotated_i)} : 16'h0080;
    end
  end

endmodule
