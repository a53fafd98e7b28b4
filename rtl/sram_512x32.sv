// 512 x 32 single-port view of the sky130 1rw1r SRAM macro, port 1 held idle
module sram_512x32 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] unused_port1_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // Port 1 stays deselected but takes port 0's clock, because a tied clock pin would leave its
  // input registers unclocked in timing.
  sky130_sram_2kbyte_1rw1r_32x512_8 #(
    .VERBOSE (0)
  ) macro (
    .clk0   (clk),
    .csb0   (!chip_enable),
    .web0   (!write_enable),
    .wmask0 (4'b1111),
    .addr0  (address),
    .din0   (write_data),
    .dout0  (read_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (unused_port1_data)
  );

endmodule
