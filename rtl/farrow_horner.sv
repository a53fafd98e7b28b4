// Horner evaluation of the cubic Farrow interpolator for one complex point.
module farrow_horner #(
  parameter int LANES = 1
) (
  input  logic                      clk,
  input  logic [LANES:0][1:0][14:0] cubic,
  input  logic [LANES:0][1:0][15:0] square,
  input  logic [LANES:0][1:0][15:0] linear,
  input  logic [LANES:0][1:0][11:0] sample,
  input  logic                      shift,
  input  logic                      lower,
  input  logic [5:0]                negative,
  input  logic [LANES-1:0][11:0]    magnitude,
  output logic [1:0][16:0]          increment,
  output logic [1:0][11:0]          base
);

  // Each lane registers one base, candidate l or l + 1 after the integer
  // part of the position. With two lanes the midpoint chooses between them
  // in the first Horner step, because the last position bit is known only
  // by then. The radix-4 digit magnitudes of mu arrive split by lane, so the
  // first step forms its rows from both lanes directly. The last step stops
  // at floor(H1 * mu / 1024), and the detector adds B0 = 6 u.

  localparam int WIDTH = 28;

  // floor((x * mu + addend * 1024) / 1024) for the first step
  function automatic logic [16:0] first_step(
    input logic [LANES-1:0][14:0] x,
    input logic [5:0]             digit_negative,
    input logic [LANES-1:0][11:0] digit_magnitude,
    input logic [15:0]            addend
  );
    logic [WIDTH-1:0] sum;
    logic [17:0]      single;
    logic [17:0]      row;
    sum = WIDTH'(-(longint'(1) << 25) - (longint'(1) << 17) - (longint'(1) << 19)
                 - (longint'(1) << 21) - (longint'(1) << 23) - (longint'(1) << 25)
                 - (longint'(1) << 27));
    sum = sum + (WIDTH'({~addend[15], addend[14:0]}) << 10);
    for (int i = 0; i < 6; i++) begin
      row = '0;
      for (int l = 0; l < LANES; l++) begin
        single = 18'($signed(x[l]));
        row = row | ({18{digit_magnitude[l][6 + i]}} & single)
            | ({18{digit_magnitude[l][i]}} & (single << 1));
      end
      row = row ^ {18{digit_negative[i]}};
      sum = sum + (WIDTH'({~row[17], row[16:0]}) << (2 * i)) + (WIDTH'(digit_negative[i]) << (2 * i));
    end
    return 17'(sum >> 10);
  endfunction

  // floor((x * mu + addend * 1024) / 1024), mu as six radix-4 digits
  function automatic logic [16:0] later_step(
    input logic [16:0] x,
    input logic [5:0]  digit_negative,
    input logic [5:0]  digit_one,
    input logic [5:0]  digit_two,
    input logic [16:0] addend
  );
    logic [WIDTH-1:0] sum;
    logic [17:0]      row;
    sum = WIDTH'(-(longint'(1) << 26) - (longint'(1) << 17) - (longint'(1) << 19)
                 - (longint'(1) << 21) - (longint'(1) << 23) - (longint'(1) << 25)
                 - (longint'(1) << 27));
    sum = sum + (WIDTH'({~addend[16], addend[15:0]}) << 10);
    for (int i = 0; i < 6; i++) begin
      row = digit_one[i] ? {x[16], x} : digit_two[i] ? {x, 1'b0} : 18'd0;
      row = row ^ {18{digit_negative[i]}};
      sum = sum + (WIDTH'({~row[17], row[16:0]}) << (2 * i)) + (WIDTH'(digit_negative[i]) << (2 * i));
    end
    return 17'(sum >> 10);
  endfunction

  // lane registers
  logic [LANES-1:0][1:0][14:0] lane_cubic;
  logic [LANES-1:0][1:0][15:0] lane_square;
  logic [LANES-1:0][1:0][15:0] lane_linear;
  logic [LANES-1:0][1:0][11:0] lane_sample;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_cubic[l] <= shift ? cubic[l + 1] : cubic[l];
      lane_square[l] <= shift ? square[l + 1] : square[l];
      lane_linear[l] <= shift ? linear[l + 1] : linear[l];
      lane_sample[l] <= shift ? sample[l + 1] : sample[l];
    end
  end

  // lane choice for the addends, for B1 and u one step later
  int                          first_lane;
  int                          later_lane;
  logic                        later_lower;
  logic [1:0][LANES-1:0][14:0] cubic_rows;
  logic [11:0]                 magnitude_all;

  assign first_lane = (LANES > 1 && !lower) ? LANES - 1 : 0;
  assign later_lane = (LANES > 1 && !later_lower) ? LANES - 1 : 0;

  always_comb begin
    magnitude_all = '0;
    for (int l = 0; l < LANES; l++) begin
      magnitude_all = magnitude_all | magnitude[l];
      for (int c = 0; c < 2; c++) begin
        cubic_rows[c][l] = lane_cubic[l][c];
      end
    end
  end

  // H2, H1, then the last product
  logic [1:0][16:0]            square_stage;
  logic [1:0][16:0]            linear_stage;
  logic [LANES-1:0][1:0][15:0] linear_hold;
  logic [LANES-1:0][1:0][11:0] sample_hold;
  logic [1:0][11:0]            sample_stage;
  logic [17:0]                 digits_hold [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      square_stage[c] <= first_step(cubic_rows[c], negative, magnitude, lane_square[first_lane][c]);
      linear_stage[c] <= later_step(square_stage[c], digits_hold[0][17:12], digits_hold[0][11:6],
                                    digits_hold[0][5:0], 17'($signed(linear_hold[later_lane][c])));
      increment[c] <= later_step(linear_stage[c], digits_hold[1][17:12], digits_hold[1][11:6],
                                 digits_hold[1][5:0], 17'd0);
      sample_stage[c] <= sample_hold[later_lane][c];
    end
    later_lower <= lower;
    linear_hold <= lane_linear;
    sample_hold <= lane_sample;
    base <= sample_stage;
    digits_hold[0] <= {negative, magnitude_all};
    digits_hold[1] <= digits_hold[0];
  end

endmodule
