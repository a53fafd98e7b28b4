// Symbol timing recovery for the rebuilt carrier at two samples per symbol.
// The carrier passes a matched filter, and a cubic Farrow interpolator gives
// the on-time point and the midpoint at the positions kept by the timing NCO.
// A Gardner detector and a PI loop filter steer the NCO period word. Every
// cycle in which the NCO takes a pair hands on one slot, valid on a strobe.
module timing_recovery (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic [47:0] pair_data,
  input  logic [15:0] tr_period,
  input  logic [3:0]  tr_kp,
  input  logic [3:0]  tr_ki,
  input  logic        tr_open,
  output logic        slot_valid,
  output logic [23:0] slot_data,
  output logic [19:0] tr_word,
  output logic        tr_clamp
);

  // matched filter
  logic             filter_valid;
  logic [3:0][11:0] filter_sample;

  matched_filter u_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (pair_valid),
    .in_data    (pair_data),
    .out_valid  (filter_valid),
    .out_sample (filter_sample)
  );

  // basis terms of the four bases of a pair
  logic                  terms_valid;
  logic [3:0][1:0][14:0] cubic;
  logic [3:0][1:0][15:0] square;
  logic [3:0][1:0][15:0] linear;
  logic [3:0][1:0][11:0] sample;

  farrow_basis u_basis (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (filter_valid),
    .in_sample    (filter_sample),
    .terms_valid  (terms_valid),
    .cubic        (cubic),
    .square       (square),
    .linear       (linear),
    .sample       (sample)
  );

  // NCO and loop filter
  logic               strobe;
  logic               shift;
  logic [5:0]         time_negative;
  logic [11:0]        time_magnitude;
  logic               middle_lower;
  logic [5:0]         middle_negative;
  logic [1:0][11:0]   middle_magnitude;
  logic [21:0]        error;
  logic               error_valid;

  timing_loop u_loop (
    .clk              (clk),
    .rst_n            (rst_n),
    .terms_valid      (terms_valid),
    .error            (error),
    .error_valid      (error_valid),
    .period           (tr_period),
    .kp               (tr_kp),
    .ki               (tr_ki),
    .open             (tr_open),
    .strobe           (strobe),
    .shift            (shift),
    .time_negative    (time_negative),
    .time_magnitude   (time_magnitude),
    .middle_lower     (middle_lower),
    .middle_negative  (middle_negative),
    .middle_magnitude (middle_magnitude),
    .word             (tr_word),
    .clamp_low        (tr_clamp)
  );

  // on-time point, base 2m or 2m + 1
  logic [1:0][16:0] time_increment;
  logic [1:0][11:0] time_base;

  farrow_horner #(.LANES(1)) u_time (
    .clk       (clk),
    .cubic     (cubic[3:2]),
    .square    (square[3:2]),
    .linear    (linear[3:2]),
    .sample    (sample[3:2]),
    .shift     (shift),
    .lower     (1'b0),
    .negative  (time_negative),
    .magnitude (time_magnitude),
    .increment (time_increment),
    .base      (time_base)
  );

  // midpoint, base 2m - 2 to 2m
  logic [1:0][16:0] middle_increment;
  logic [1:0][11:0] middle_base;

  farrow_horner #(.LANES(2)) u_middle (
    .clk       (clk),
    .cubic     (cubic[2:0]),
    .square    (square[2:0]),
    .linear    (linear[2:0]),
    .sample    (sample[2:0]),
    .shift     (shift),
    .lower     (middle_lower),
    .negative  (middle_negative),
    .magnitude (middle_magnitude),
    .increment (middle_increment),
    .base      (middle_base)
  );

  // strobe beside the Horner stages
  logic [2:0] strobe_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= '0;
    end else begin
      strobe_delay <= {strobe_delay[1:0], strobe};
    end
  end

  // detector
  gardner_detector u_detector (
    .clk              (clk),
    .rst_n            (rst_n),
    .strobe           (strobe_delay[2]),
    .time_increment   (time_increment),
    .time_base        (time_base),
    .middle_increment (middle_increment),
    .middle_base      (middle_base),
    .slot_valid       (slot_valid),
    .slot_data        (slot_data),
    .error            (error),
    .error_valid      (error_valid)
  );

endmodule
