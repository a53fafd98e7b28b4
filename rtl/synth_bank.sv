// Synthesis bank. An 8-point inverse DFT turns each valid deskew frame into
// one new sample for each of the eight polyphase branch filters, y[0] to y[3]
// in one cycle and y[4] to y[7] in the next through the same last stage.
// Branches p and 7 - p share one constant tree, which works through their real
// and imaginary parts in the four cycles that a frame lasts. The commutator
// sends the eight outputs on as four pairs on consecutive cycles, pair j of a
// frame leaving 6 + j cycles after its frame_valid.
module synth_bank #(
  parameter int BRANCH_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         frame_valid,
  input  logic [127:0] frame_data,
  output logic         pair_valid,
  output logic [47:0]  pair_data
);

  // subchannel samples
  logic signed [7:0] x_real [8];
  logic signed [7:0] x_imag [8];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      x_real[s] = frame_data[16 * s +: 8];
      x_imag[s] = frame_data[16 * s + 8 +: 8];
    end
  end

  // frame sequence: lower half of y, upper half of y, then the four tree jobs
  logic       lower_half;
  logic       upper_half;
  logic       job_active;
  logic [1:0] job;
  logic [3:0] result_load;
  logic       lower_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lower_half  <= 1'b0;
      upper_half  <= 1'b0;
      job_active  <= 1'b0;
      job         <= 2'd0;
      result_load <= 4'b0000;
      lower_done  <= 1'b0;
    end else begin
      lower_half <= frame_valid;
      upper_half <= lower_half;
      if (lower_half) begin
        job_active <= 1'b1;
        job        <= 2'd0;
      end else if (job_active) begin
        job_active <= job != 2'd3;
        job        <= job + 2'd1;
      end
      result_load <= job_active ? 4'b0001 << job : 4'b0000;
      lower_done  <= result_load[1];
    end
  end

  // The trees are busy for four cycles, so frames must come at least four cycles apart.
  always_ff @(posedge clk) begin
    if (frame_valid) begin
      frame_spacing: assert (!lower_half && !upper_half && !(job_active && job == 2'd1));
    end
  end

  // The inverse DFT is split the radix-2 way. Even outputs only see twiddles
  // of 0 and +-256, so they are exact integers. Each odd output is kept as
  // 256 * a + 181 * b with integer a and b until the single shift by 8 at the
  // end, so no intermediate result is ever rounded. Output p + 4 differs from
  // output p only in the sign of its second term, and -181 * b is written as
  // 181 * ~b + 181.
  function automatic logic [11:0] even_output(logic signed [9:0] a, logic signed [9:0] b, logic negate);
    logic signed [9:0] b_flipped;
    b_flipped = b ^ {10{negate}};
    return 12'(a) + 12'(b_flipped) + 12'(negate);
  endfunction

  function automatic logic [11:0] odd_output(logic signed [9:0] a, logic signed [10:0] b, logic negate);
    logic signed [10:0] b_flipped;
    logic signed [19:0] total;
    b_flipped = b ^ {11{negate}};
    total = (20'(a) <<< 8) + (20'(b_flipped) <<< 7) + (20'(b_flipped) <<< 5) + (20'(b_flipped) <<< 4)
          + (20'(b_flipped) <<< 2) + 20'(b_flipped) + (negate ? 20'sd181 : 20'sd0);
    return 12'(total >>> 8);
  endfunction

  // inverse DFT stage 1, held for the whole frame
  logic stage1_clk;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (frame_valid),
    .test_enable (test_en),
    .gated_clk   (stage1_clk)
  );

  logic signed [9:0]  even_sum_real;
  logic signed [9:0]  even_sum_imag;
  logic signed [9:0]  even_diff_real;
  logic signed [9:0]  even_diff_imag;
  logic signed [9:0]  odd_sum_real;
  logic signed [9:0]  odd_sum_imag;
  logic signed [9:0]  odd_diff_real;
  logic signed [9:0]  odd_diff_imag;
  logic signed [9:0]  plus_real;
  logic signed [9:0]  plus_imag;
  logic signed [9:0]  minus_real;
  logic signed [9:0]  minus_imag;
  logic signed [10:0] rotated_sum_real;
  logic signed [10:0] rotated_sum_imag;
  logic signed [10:0] rotated_diff_real;
  logic signed [10:0] rotated_diff_imag;

  always_ff @(posedge stage1_clk) begin
    // (x0 + x4) +- (x2 + x6) and (x1 + x5) +- (x3 + x7)
    even_sum_real  <= 10'(x_real[0]) + 10'(x_real[4]) + 10'(x_real[2]) + 10'(x_real[6]);
    even_sum_imag  <= 10'(x_imag[0]) + 10'(x_imag[4]) + 10'(x_imag[2]) + 10'(x_imag[6]);
    even_diff_real <= 10'(x_real[0]) + 10'(x_real[4]) - 10'(x_real[2]) - 10'(x_real[6]);
    even_diff_imag <= 10'(x_imag[0]) + 10'(x_imag[4]) - 10'(x_imag[2]) - 10'(x_imag[6]);
    odd_sum_real   <= 10'(x_real[1]) + 10'(x_real[5]) + 10'(x_real[3]) + 10'(x_real[7]);
    odd_sum_imag   <= 10'(x_imag[1]) + 10'(x_imag[5]) + 10'(x_imag[3]) + 10'(x_imag[7]);
    odd_diff_real  <= 10'(x_real[1]) + 10'(x_real[5]) - 10'(x_real[3]) - 10'(x_real[7]);
    odd_diff_imag  <= 10'(x_imag[1]) + 10'(x_imag[5]) - 10'(x_imag[3]) - 10'(x_imag[7]);

    // a = (x0 - x4) +- j * (x2 - x6)
    plus_real  <= 10'(x_real[0]) - 10'(x_real[4]) - 10'(x_imag[2]) + 10'(x_imag[6]);
    plus_imag  <= 10'(x_imag[0]) - 10'(x_imag[4]) + 10'(x_real[2]) - 10'(x_real[6]);
    minus_real <= 10'(x_real[0]) - 10'(x_real[4]) + 10'(x_imag[2]) - 10'(x_imag[6]);
    minus_imag <= 10'(x_imag[0]) - 10'(x_imag[4]) - 10'(x_real[2]) + 10'(x_real[6]);

    // b = (x1 - x5) * (1 + j) +- (x3 - x7) * (-1 + j)
    rotated_sum_real  <= 11'(x_real[1]) - 11'(x_real[5]) - 11'(x_imag[1]) + 11'(x_imag[5])
                       - 11'(x_real[3]) + 11'(x_real[7]) - 11'(x_imag[3]) + 11'(x_imag[7]);
    rotated_sum_imag  <= 11'(x_real[1]) - 11'(x_real[5]) + 11'(x_imag[1]) - 11'(x_imag[5])
                       + 11'(x_real[3]) - 11'(x_real[7]) - 11'(x_imag[3]) + 11'(x_imag[7]);
    rotated_diff_real <= 11'(x_real[1]) - 11'(x_real[5]) - 11'(x_imag[1]) + 11'(x_imag[5])
                       + 11'(x_real[3]) - 11'(x_real[7]) + 11'(x_imag[3]) - 11'(x_imag[7]);
    rotated_diff_imag <= 11'(x_real[1]) - 11'(x_real[5]) + 11'(x_imag[1]) - 11'(x_imag[5])
                       - 11'(x_real[3]) + 11'(x_real[7]) + 11'(x_imag[3]) - 11'(x_imag[7]);
  end

  // inverse DFT stage 2: y[q] while lower_half, y[q + 4] while upper_half, as {imaginary, real}
  logic [23:0] y_half [4];

  always_comb begin
    // y0 = es + os, y2 = ed + j * od
    y_half[0] = {even_output(even_sum_imag, odd_sum_imag, upper_half),
                 even_output(even_sum_real, odd_sum_real, upper_half)};
    y_half[2] = {even_output(even_diff_imag, odd_diff_real, upper_half),
                 even_output(even_diff_real, odd_diff_imag, !upper_half)};

    // y1 = 256 * a+ + 181 * bs, y3 = 256 * a- + 181 * j * bd
    y_half[1] = {odd_output(plus_imag, rotated_sum_imag, upper_half),
                 odd_output(plus_real, rotated_sum_real, upper_half)};
    y_half[3] = {odd_output(minus_imag, rotated_diff_real, upper_half),
                 odd_output(minus_real, rotated_diff_imag, !upper_half)};
  end

  // branch filters p and 7 - p
  logic [23:0] v [8];

  for (genvar p = 0; p < 4; p++) begin : g_branch
    branch_pair #(
      .BRANCH_TAPS (BRANCH_TAPS),
      .PHASE       (p)
    ) u_branch (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_en     (test_en),
      .lower_load  (lower_half),
      .upper_load  (upper_half),
      .lower_in    (y_half[p]),
      .upper_in    (y_half[3 - p]),
      .job         (job),
      .result_load (result_load),
      .lower_out   (v[p]),
      .upper_out   (v[7 - p])
    );
  end

  // commutator: branches 0 to 3 are ready first, 4 to 7 two cycles later
  logic [2:0]  pair_pending;
  logic        pair_send;
  logic [47:0] pair_next;

  assign pair_send = lower_done || pair_pending != 3'b000;

  always_comb begin
    if (pair_pending[0]) begin
      pair_next = {v[3], v[2]};
    end else if (pair_pending[1]) begin
      pair_next = {v[5], v[4]};
    end else if (pair_pending[2]) begin
      pair_next = {v[7], v[6]};
    end else begin
      pair_next = {v[1], v[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_pending <= 3'b000;
      pair_valid   <= 1'b0;
      pair_data    <= '0;
    end else begin
      pair_pending <= {pair_pending[1:0], lower_done};
      pair_valid   <= pair_send;
      if (pair_send) begin
        pair_data <= pair_next;
      end
    end
  end

endmodule
