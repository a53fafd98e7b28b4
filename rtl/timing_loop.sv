// Timing NCO, loop filter and period word of the Gardner loop.
module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               take,
  input  logic [21:0]        error,
  input  logic               error_valid,
  input  logic [15:0]        period,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic               open,
  output logic               strobe,
  output logic               shift,
  output logic [9:0]         time_fraction,
  output logic [3:0][4:0]    time_digits,
  output logic               middle_lower,
  output logic [9:0]         middle_fraction,
  output logic [3:0][4:0]    middle_digits,
  output logic [19:0]        word,
  output logic               clamp_low
);

  // Radix-8 digits {negative, one, two, three, four} of an unsigned 10-bit fraction
  function automatic logic [3:0][4:0] radix8_digits(input logic [9:0] fraction);
    logic [12:0]     bits;
    logic [3:0][4:0] result;
    int              value;
    bits = {2'b00, fraction, 1'b0};
    for (int i = 0; i < 4; i++) begin
      value = 2 * int'(bits[3 * i + 2]) + int'(bits[3 * i + 1]) + int'(bits[3 * i])
            - 4 * int'(bits[3 * i + 3]);
      result[i][4] = value < 0;
      result[i][3] = value == 1 || value == -1;
      result[i][2] = value == 2 || value == -2;
      result[i][1] = value == 3 || value == -3;
      result[i][0] = value == 4 || value == -4;
    end
    return result;
  endfunction

  logic [21:0]        position;
  logic signed [15:0] proportional;
  logic signed [23:0] integral;
  logic               clamp_high;

  // NCO step
  logic signed [25:0] step;
  logic [21:0]        position_next;

  assign strobe = take & ~position[21];
  assign shift = position_next[20];
  assign step = !take ? 26'sd0 : position[21] ? -26'sd2097152 : 26'(word);
  assign position_next = 22'($signed(26'(position)) + step);

  // period word
  logic signed [25:0] period_wide;
  logic signed [25:0] proportional_wide;
  logic signed [25:0] integral_wide;
  logic signed [25:0] total;
  logic               low_next;
  logic               high_next;
  logic [19:0]        word_next;

  assign period_wide = 26'(period);
  assign proportional_wide = 26'(proportional);
  assign integral_wide = 26'(integral);
  assign total = period_wide + proportional_wide + integral_wide;
  assign low_next = total[25];
  assign high_next = ~total[25] & (|total[24:20]);
  assign word_next = low_next ? 20'd0 : high_next ? 20'hFFFFF : total[19:0];

  // The midpoint register is loaded together with the word it depends on.
  // Half the unclamped word is taken from the carry-save form of the same
  // sum, so no second carry chain follows the first one in this cycle.
  logic signed [25:0] partial;
  logic signed [25:0] majority;
  logic [12:0]        middle_normal;
  logic [12:0]        middle_low;
  logic [12:0]        middle_high;
  logic [12:0]        middle_next;

  assign partial = period_wide ^ proportional_wide ^ integral_wide;
  assign majority = (period_wide & proportional_wide) | (period_wide & integral_wide)
                  | (proportional_wide & integral_wide);
  assign middle_normal = 13'(($signed(26'(position)) + step + ~(partial >>> 1) + ~majority
                               + 26'sd2 - 26'sd1048576) >>> 10);
  assign middle_low = 13'(($signed(26'(position)) + step - 26'sd1048576) >>> 10);
  assign middle_high = 13'(($signed(26'(position)) + step - 26'sd1048576 - 26'sd524287) >>> 10);
  assign middle_next = low_next ? middle_low : high_next ? middle_high : middle_normal;

  // loop filter, saturating the error after the shift
  logic error_high;
  logic error_low;
  logic error_negative;

  assign error_high = ~error[21] & (|error[20:15]);
  assign error_low = error[21] & ~(&error[20:15]);
  assign error_negative = error[21];

  function automatic logic [15:0] shifted_error(input logic [3:0] amount);
    if (error_high) begin
      return 16'(16'sh7FFF >>> amount);
    end else if (error_low) begin
      return 16'(-16'sh8000 >>> amount);
    end
    return 16'($signed(error[15:0]) >>> amount);
  endfunction

  logic signed [15:0] increment;
  logic signed [24:0] integral_sum;
  logic signed [23:0] integral_limited;
  logic               integral_hold;

  assign increment = shifted_error(ki);
  assign integral_sum = 25'(integral) + 25'(increment);
  assign integral_limited = (integral_sum[24] != integral_sum[23])
                          ? {integral_sum[24], {23{~integral_sum[24]}}} : integral_sum[23:0];
  assign integral_hold = ~error_valid | open | (clamp_low & error_negative)
                       | (clamp_high & ~error_negative);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      time_fraction <= '0;
      time_digits <= '0;
      middle_lower <= 1'b0;
      middle_fraction <= '0;
      middle_digits <= '0;
      proportional <= '0;
      integral <= '0;
      word <= '0;
      clamp_low <= 1'b0;
      clamp_high <= 1'b0;
    end else begin
      position <= position_next;
      time_fraction <= position_next[19:10];
      time_digits <= radix8_digits(position_next[19:10]);
      middle_lower <= position_next[20] ? middle_next[12:10] == 3'b111 : middle_next[12:10] == 3'b110;
      middle_fraction <= middle_next[9:0];
      middle_digits <= radix8_digits(middle_next[9:0]);
      proportional <= (error_valid & ~open) ? shifted_error(kp) : 16'sd0;
      if (!integral_hold) begin
        integral <= integral_limited;
      end
      word <= word_next;
      clamp_low <= low_next;
      clamp_high <= high_next;
    end
  end

endmodule
