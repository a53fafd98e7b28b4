// Output scaling of both interpolated points and the Gardner timing error.
module gardner_detector (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                strobe,
  input  logic [1:0][16:0]    time_increment,
  input  logic [1:0][11:0]    time_base,
  input  logic [1:0][16:0]    middle_increment,
  input  logic [1:0][11:0]    middle_base,
  output logic                slot_valid,
  output logic [23:0]         slot_data,
  output logic [21:0]         error,
  output logic                error_valid
);

  // The point is y = sat12((H0 * 2731 + 8192) >>> 14) with H0 = W + 6 u.
  // Because 6 * 2731 = 2^14 + 2, this equals u + ((W * 2731 + 2 u + 8192) >>> 14)
  // before saturation. The error term yp - y is formed by a second sum over
  // the same rows instead of a subtraction after saturation.

  localparam longint SCALE_OFFSET = 64'd8192 - (64'd1 << 27) - (64'd1 << 25) - (64'd1 << 23)
                                  - (64'd1 << 21) - (64'd1 << 19) - (64'd1 << 18)
                                  - (64'd1 << 16) + 64'd1 - (64'd1 << 25) - (64'd1 << 12);
  localparam longint ERROR_OFFSET = 64'd8191 - (64'd1 << 25) - (64'd1 << 25) + (64'd1 << 14)
                                  - (64'd1 << 12) + 64'd2 - (64'd1 << 27) - (64'd1 << 25)
                                  - (64'd1 << 23) - (64'd1 << 21) - (64'd1 << 19)
                                  - (64'd1 << 18) + 64'd2732 - (64'd1 << 16);

  // floor((W * 2731 + u * 16386 + 8192) / 16384)
  function automatic logic [15:0] scaled(input logic [16:0] w, input logic [11:0] u);
    logic [16:0] w_rows;
    logic [16:0] w_negative;
    logic [11:0] u_rows;
    logic [29:0] sum;
    w_rows = {~w[16], w[15:0]};
    w_negative = {w[16], ~w[15:0]};
    u_rows = {~u[11], u[10:0]};
    sum = 30'(SCALE_OFFSET) + (30'(w_rows) << 11) + (30'(w_rows) << 9) + (30'(w_rows) << 7)
        + (30'(w_rows) << 5) + (30'(w_rows) << 3) + (30'(w_rows) << 2) + 30'(w_negative)
        + (30'(u_rows) << 14) + (30'(u_rows) << 1);
    return 16'(sum >> 14);
  endfunction

  // yp minus the same value before saturation
  function automatic logic [15:0] difference(input logic [16:0] w, input logic [11:0] u,
                                             input logic [11:0] previous);
    logic [16:0] w_rows;
    logic [16:0] w_negative;
    logic [11:0] u_negative;
    logic [11:0] previous_rows;
    logic [29:0] sum;
    w_rows = {~w[16], w[15:0]};
    w_negative = {w[16], ~w[15:0]};
    u_negative = {u[11], ~u[10:0]};
    previous_rows = {~previous[11], previous[10:0]};
    sum = 30'(ERROR_OFFSET) + (30'(w_negative) << 11) + (30'(w_negative) << 9)
        + (30'(w_negative) << 7) + (30'(w_negative) << 5) + (30'(w_negative) << 3)
        + (30'(w_negative) << 2) + 30'(w_rows) + (30'(u_negative) << 14) + (30'(u_negative) << 1)
        + (30'(previous_rows) << 14);
    return 16'(sum >> 14);
  endfunction

  // Radix-4 digits {negative, one, two} of a signed 12-bit value
  function automatic logic [17:0] booth_digits(input logic [11:0] value);
    logic [12:0] bits;
    logic [5:0]  negative;
    logic [5:0]  one;
    logic [5:0]  two;
    bits = {value, 1'b0};
    for (int i = 0; i < 6; i++) begin
      negative[i] = bits[2 * i + 2] & ~(bits[2 * i + 1] & bits[2 * i]);
      one[i] = bits[2 * i + 1] ^ bits[2 * i];
      two[i] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i])
             | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
    end
    return {negative, one, two};
  endfunction

  localparam logic [17:0] DIGITS_HIGH = booth_digits(12'h7FF);
  localparam logic [17:0] DIGITS_LOW = booth_digits(12'h800);

  // on-time and midpoint values
  logic [1:0][11:0]   last;
  logic [1:0][15:0]   time_scaled;
  logic [1:0][15:0]   middle_scaled;
  logic [1:0][15:0]   time_difference;
  logic [1:0]         time_high;
  logic [1:0]         time_low;
  logic [1:0]         middle_high;
  logic [1:0]         middle_low;
  logic [1:0][11:0]   time_point;
  logic [1:0][17:0]   middle_digits;
  logic [1:0][12:0]   time_step;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      time_scaled[c] = scaled(time_increment[c], time_base[c]);
      middle_scaled[c] = scaled(middle_increment[c], middle_base[c]);
      time_difference[c] = difference(time_increment[c], time_base[c], last[c]);
      time_high[c] = ~time_scaled[c][15] & (|time_scaled[c][14:11]);
      time_low[c] = time_scaled[c][15] & ~(&time_scaled[c][14:11]);
      middle_high[c] = ~middle_scaled[c][15] & (|middle_scaled[c][14:11]);
      middle_low[c] = middle_scaled[c][15] & ~(&middle_scaled[c][14:11]);
      time_point[c] = time_high[c] ? 12'h7FF : time_low[c] ? 12'h800 : time_scaled[c][11:0];
      middle_digits[c] = middle_high[c] ? DIGITS_HIGH : middle_low[c] ? DIGITS_LOW
                       : booth_digits(middle_scaled[c][11:0]);
      time_step[c] = time_high[c] ? 13'($signed(last[c])) - 13'sd2047
                   : time_low[c] ? 13'($signed(last[c])) + 13'sd2048 : time_difference[c][12:0];
    end
  end

  logic [1:0][12:0] step_stage;
  logic [1:0][17:0] middle_stage;
  logic             stage_strobe;

  always_ff @(posedge clk) begin
    step_stage <= time_step;
    middle_stage <= middle_digits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
      stage_strobe <= 1'b0;
    end else begin
      stage_strobe <= strobe;
      if (strobe) begin
        last <= time_point;
      end
    end
  end

  assign slot_valid = stage_strobe;
  assign slot_data = last;

  // sum of the two products, midpoint in radix-4 digits
  localparam longint PRODUCT_OFFSET = -2 * ((64'd1 << 13) + (64'd1 << 15) + (64'd1 << 17)
                                            + (64'd1 << 19) + (64'd1 << 21) + (64'd1 << 23));

  logic [25:0] product;

  always_comb begin
    product = 26'(PRODUCT_OFFSET);
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 6; i++) begin
        logic [13:0] row;
        row = middle_stage[c][6 + i] ? {step_stage[c][12], step_stage[c]}
            : middle_stage[c][i] ? {step_stage[c], 1'b0} : 14'd0;
        row = row ^ {14{middle_stage[c][12 + i]}};
        product = product + (26'({~row[13], row[12:0]}) << (2 * i))
                + (26'(middle_stage[c][12 + i]) << (2 * i));
      end
    end
  end

  // The error leaves before its 16-bit saturation, which the loop filter
  // applies. This keeps the range check off this stage's carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      error_valid <= 1'b0;
    end else begin
      error_valid <= stage_strobe;
      if (stage_strobe) begin
        error <= product[25:4];
      end
    end
  end

endmodule
