// Horner evaluation of the cubic Farrow interpolator for one complex point.
module farrow_horner #(
  parameter int LANES = 1
) (
  input  logic                      clk,
  input  logic [LANES:0][1:0][14:0] cubic,
  input  logic [LANES:0][1:0][16:0] triple,
  input  logic [LANES:0][1:0][15:0] square,
  input  logic [LANES:0][1:0][15:0] linear,
  input  logic [LANES:0][1:0][11:0] sample,
  input  logic                      shift,
  input  logic                      lower,
  input  logic [9:0]                fraction,
  input  logic [3:0][4:0]           digits,
  output logic [1:0][16:0]          increment,
  output logic [1:0][11:0]          base
);

  // Each lane registers one base, candidate l or l + 1 after the integer
  // part of the position. With two lanes the midpoint chooses between them
  // in the first Horner step, because the last position bit is known only
  // by then. The first step uses radix-8 digits of mu with 3 B3 formed
  // ahead of the loop, the later steps radix-4 digits. The last step stops
  // at floor(H1 * mu / 1024), and the detector adds B0 = 6 u.

  localparam int WIDTH = 28;

  // floor((x * mu + addend * 1024) / 1024), mu as four radix-8 digits
  // {negative, one, two, three, four}
  function automatic logic [16:0] first_step(
    input logic [14:0]     x,
    input logic [16:0]     x_triple,
    input logic [3:0][4:0] mu_digits,
    input logic [15:0]     addend
  );
    logic [WIDTH-1:0] sum;
    logic [17:0]      single;
    logic [17:0]      row;
    single = 18'($signed(x));
    sum = WIDTH'(-(longint'(1) << 25) - (longint'(1) << 17) - (longint'(1) << 20)
                 - (longint'(1) << 23) - (longint'(1) << 26));
    sum = sum + (WIDTH'({~addend[15], addend[14:0]}) << 10);
    for (int i = 0; i < 4; i++) begin
      row = ({18{mu_digits[i][3]}} & single) | ({18{mu_digits[i][2]}} & (single << 1))
          | ({18{mu_digits[i][1]}} & 18'($signed(x_triple))) | ({18{mu_digits[i][0]}} & (single << 2));
      row = row ^ {18{mu_digits[i][4]}};
      sum = sum + (WIDTH'({~row[17], row[16:0]}) << (3 * i)) + (WIDTH'(mu_digits[i][4]) << (3 * i));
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

  // Radix-4 digits {negative, one, two} of an unsigned 10-bit fraction
  function automatic logic [17:0] radix4_digits(input logic [9:0] value);
    logic [12:0] bits;
    logic [5:0]  negative;
    logic [5:0]  one;
    logic [5:0]  two;
    bits = {2'b00, value, 1'b0};
    for (int i = 0; i < 6; i++) begin
      negative[i] = bits[2 * i + 2] & ~(bits[2 * i + 1] & bits[2 * i]);
      one[i] = bits[2 * i + 1] ^ bits[2 * i];
      two[i] = (bits[2 * i + 2] & ~bits[2 * i + 1] & ~bits[2 * i])
             | (~bits[2 * i + 2] & bits[2 * i + 1] & bits[2 * i]);
    end
    return {negative, one, two};
  endfunction

  // lane registers
  logic [LANES-1:0][1:0][14:0] lane_cubic;
  logic [LANES-1:0][1:0][16:0] lane_triple;
  logic [LANES-1:0][1:0][15:0] lane_square;
  logic [LANES-1:0][1:0][15:0] lane_linear;
  logic [LANES-1:0][1:0][11:0] lane_sample;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_cubic[l] <= shift ? cubic[l + 1] : cubic[l];
      lane_triple[l] <= shift ? triple[l + 1] : triple[l];
      lane_square[l] <= shift ? square[l + 1] : square[l];
      lane_linear[l] <= shift ? linear[l + 1] : linear[l];
      lane_sample[l] <= shift ? sample[l + 1] : sample[l];
    end
  end

  // lane choice, again one step later for B1 and u
  int first_lane;
  int later_lane;
  logic later_lower;

  assign first_lane = (LANES > 1 && !lower) ? LANES - 1 : 0;
  assign later_lane = (LANES > 1 && !later_lower) ? LANES - 1 : 0;

  // H2, H1, then the last product
  logic [1:0][16:0]            square_stage;
  logic [1:0][16:0]            linear_stage;
  logic [LANES-1:0][1:0][15:0] linear_hold;
  logic [LANES-1:0][1:0][11:0] sample_hold;
  logic [1:0][11:0]            sample_stage;
  logic [17:0]                 digits_hold [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      square_stage[c] <= first_step(lane_cubic[first_lane][c], lane_triple[first_lane][c], digits,
                                    lane_square[first_lane][c]);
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
    digits_hold[0] <= radix4_digits(fraction);
    digits_hold[1] <= digits_hold[0];
  end

endmodule
