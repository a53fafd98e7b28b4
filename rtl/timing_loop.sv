// Timing NCO, loop filter and period word of the Gardner loop.
module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               terms_valid,
  input  logic [21:0]        error,
  input  logic               error_valid,
  input  logic [15:0]        period,
  input  logic [3:0]         kp,
  input  logic [3:0]         ki,
  input  logic               open,
  output logic               strobe,
  output logic               shift,
  output logic [5:0]         time_negative,
  output logic [11:0]        time_magnitude,
  output logic               middle_lower,
  output logic [5:0]         middle_negative,
  output logic [1:0][11:0]   middle_magnitude,
  output logic [19:0]        word,
  output logic               clamp_low
);

  // Radix-4 digits {negative, one, two} of an unsigned 10-bit fraction
  function automatic logic [17:0] radix4_digits(input logic [9:0] fraction);
    logic [12:0] bits;
    logic [5:0]  negative;
    logic [5:0]  one;
    logic [5:0]  two;
    bits = {2'b00, fraction, 1'b0};
    for (int i = 0; i < 6; i++) begin
      negative[i] = bits[2 * i + 2] & ~(bits[2 * i + 1] & bits[2 * i]);
      one[i] = bits[2 * i + 1] ^ bits[2 * i];
      two[i] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i])
             | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
    end
    return {negative, one, two};
  endfunction

  logic               take;
  logic [21:0]        position;
  logic signed [15:0] proportional;
  logic signed [23:0] integral;
  logic               clamp_high;

  // NCO step, one cycle after the terms of the pair were presented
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

  assign partial = period_wide ^ proportional_wide ^ integral_wide;
  assign majority = (period_wide & proportional_wide) | (period_wide & integral_wide)
                  | (proportional_wide & integral_wide);
  assign middle_normal = 13'(($signed(26'(position)) + step + ~(partial >>> 1) + ~majority
                               + 26'sd2 - 26'sd1048576) >>> 10);
  assign middle_low = 13'(($signed(26'(position)) + step - 26'sd1048576) >>> 10);
  assign middle_high = 13'(($signed(26'(position)) + step - 26'sd1048576 - 26'sd524287) >>> 10);

  // The midpoint base is the lower or the upper of two candidates. Its
  // digit magnitudes leave already split by candidate, so that the first
  // Horner step selects rows without a separate operand mux. All three
  // midpoint candidates are encoded before the clamp flags pick one.
  function automatic logic [30:0] middle_fields(input logic [12:0] middle, input logic upper_position);
    logic        lower;
    logic [17:0] digits;
    lower = upper_position ? middle[12:10] == 3'b111 : middle[12:10] == 3'b110;
    digits = radix4_digits(middle[9:0]);
    return {lower, digits[17:12], lower ? 12'd0 : digits[11:0], lower ? digits[11:0] : 12'd0};
  endfunction

  logic [30:0] middle_fields_next;

  assign middle_fields_next = low_next ? middle_fields(middle_low, position_next[20])
                            : high_next ? middle_fields(middle_high, position_next[20])
                            : middle_fields(middle_normal, position_next[20]);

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
      take <= 1'b0;
      position <= '0;
      time_negative <= '0;
      time_magnitude <= '0;
      middle_lower <= 1'b0;
      middle_negative <= '0;
      middle_magnitude <= '0;
      proportional <= '0;
      integral <= '0;
      word <= '0;
      clamp_low <= 1'b0;
      clamp_high <= 1'b0;
    end else begin
      take <= terms_valid;
      position <= position_next;
      {time_negative, time_magnitude} <= radix4_digits(position_next[19:10]);
      {middle_lower, middle_negative, middle_magnitude} <= middle_fields_next;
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
