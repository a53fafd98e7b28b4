// Cell and macro models for the mutant proofs, which read neither the kit's Verilog nor its timing

// Clock gate passed straight through. The branch filter proof matches the gated registers on both
// sides, where their clock does not matter, and the deskew search holds every offset at zero, so
// the gated working offsets keep their reset value whenever the gate opens.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule

// Port 0 of the 256 x 32 macro, starting from zeros. Read data is registered on the clock edge;
// the macro's later valid time does not matter here, because the capture register takes it on
// the next edge in both.
module sky130_sram_1kbyte_1rw1r_32x256_8 #(
  parameter VERBOSE = 0
) (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [256];

  initial begin
    for (int a = 0; a < 256; a++) begin
      memory[a] = '0;
    end
    dout0 = '0;
  end

  always_ff @(posedge clk0) begin
    if (!csb0 && !web0) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0[b]) begin
          memory[addr0][8 * b +: 8] <= din0[8 * b +: 8];
        end
      end
    end else if (!csb0) begin
      dout0 <= memory[addr0];
    end
  end

  assign dout1 = '0;

endmodule
