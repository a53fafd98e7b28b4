// Cubic basis terms of the filtered samples for the four bases of a pair.
module farrow_basis (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic [3:0][11:0]        in_sample,
  output logic                    terms_valid,
  output logic [3:0][1:0][14:0]   cubic,
  output logic [3:0][1:0][15:0]   square,
  output logic [3:0][1:0][15:0]   linear,
  output logic [3:0][1:0][11:0]   sample
);

  // Entry j belongs to sample index 2m - 2 + j of pair m. The terms of pair
  // m are complete in the cycle in which pair m + 1 leaves the filter,
  // because the upper on-time base needs two samples beyond the pair.
  // Entries 2 and 3 are formed in that cycle and entries 0 and 1 are kept
  // from the pair before. The interpolator registers its picks from these
  // outputs, and the NCO takes pair m one cycle later.

  logic [1:0][1:0][11:0] fresh;
  logic [1:0][1:0][11:0] previous;
  logic [1:0][1:0][14:0] kept_cubic;
  logic [1:0][1:0][15:0] kept_square;
  logic [1:0][1:0][15:0] kept_linear;
  logic [1:0][1:0][11:0] kept_sample;
  logic                  primed;

  assign fresh = in_sample;

  // terms of sample indices 2m and 2m + 1
  logic signed [11:0] run [2][4];
  logic signed [14:0] new_cubic [2][2];
  logic signed [15:0] new_square [2][2];
  logic signed [15:0] new_linear [2][2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      run[c][0] = $signed(kept_sample[1][c]);
      run[c][1] = $signed(previous[0][c]);
      run[c][2] = $signed(previous[1][c]);
      run[c][3] = $signed(fresh[0][c]);
      for (int k = 0; k < 2; k++) begin
        logic signed [15:0] prior;
        logic signed [15:0] current;
        logic signed [15:0] later;
        logic signed [15:0] latest;
        prior = (k == 0) ? 16'(run[c][0]) : 16'(run[c][1]);
        current = (k == 0) ? 16'(run[c][1]) : 16'(run[c][2]);
        later = (k == 0) ? 16'(run[c][2]) : 16'(run[c][3]);
        latest = (k == 0) ? 16'(run[c][3]) : 16'($signed(fresh[1][c]));
        new_cubic[k][c] = 15'(latest - prior + (current <<< 1) + current - (later <<< 1) - later);
        new_square[k][c] = (prior <<< 1) + prior + (later <<< 1) + later - (current <<< 2)
                         - (current <<< 1);
        new_linear[k][c] = (later <<< 2) + (later <<< 1) - (prior <<< 1) - (current <<< 1) - current
                         - latest;
      end
    end
  end

  // entries of pair m
  assign terms_valid = in_valid & primed;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 2; c++) begin
        cubic[2 + k][c] = new_cubic[k][c];
        square[2 + k][c] = new_square[k][c];
        linear[2 + k][c] = new_linear[k][c];
      end
    end
    cubic[1:0] = kept_cubic;
    square[1:0] = kept_square;
    linear[1:0] = kept_linear;
    sample = {previous, kept_sample};
  end

  // terms kept for the next pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      kept_cubic <= '0;
      kept_square <= '0;
      kept_linear <= '0;
      kept_sample <= '0;
      primed <= 1'b0;
    end else begin
      if (in_valid) begin
        primed <= 1'b1;
        previous <= fresh;
        kept_cubic <= cubic[3:2];
        kept_square <= square[3:2];
        kept_linear <= linear[3:2];
        kept_sample <= previous;
      end
    end
  end

endmodule
