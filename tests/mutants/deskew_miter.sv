// Original and mutated deskew buffer side by side, for the search in run.sh
module deskew_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        smp_valid,
  input logic [31:0] smp_data,
  input logic [5:0]  smp_tag
);

  // All offsets at zero, which is enough for the search.
  logic [63:0] offsets;

  assign offsets = '0;

  logic [127:0] original_data;
  logic [127:0] mutant_data;
  logic [4:0]   original_flags;
  logic [4:0]   mutant_flags;

  deskew_buffer original (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_tag     (smp_tag),
    .offsets     (offsets),
    .frame_valid (original_flags[0]),
    .frame_data  (original_data),
    .aligned     (original_flags[1]),
    .ready       (original_flags[2]),
    .bad_tag     (original_flags[3]),
    .gap         (original_flags[4])
  );

  deskew_buffer_mutant mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_tag     (smp_tag),
    .offsets     (offsets),
    .frame_valid (mutant_flags[0]),
    .frame_data  (mutant_data),
    .aligned     (mutant_flags[1]),
    .ready       (mutant_flags[2]),
    .bad_tag     (mutant_flags[3]),
    .gap         (mutant_flags[4])
  );

  // The synthesis bank takes frame_data only with frame_valid, so only valid frames are compared.
  always_comb begin
    flags_equal: assert (original_flags == mutant_flags);
    valid_frames_equal: assert (!original_flags[0] || original_data == mutant_data);
  end

endmodule
