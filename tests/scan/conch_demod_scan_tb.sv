`timescale 1ns/1ps
// Scan shift test of the stitched netlist through all eight chains

module conch_demod_scan_tb;

  localparam real PERIOD = 50.0;
  localparam integer SHOWN_ERRORS = 20;

  logic        scan_clock = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         reg_ack;
  wire  [15:0] reg_rdata;
  wire         sym_valid;
  wire  [15:0] sym_data;

  conch_demod dut (
    .clk_core  (scan_clock),
    .clk_reg   (scan_clock),
    .rst_core_n(rst_core_n),
    .rst_reg_n (rst_reg_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .smp_valid (1'b0),
    .smp_data  (32'd0),
    .smp_tag   (6'd0),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'd0),
    .reg_wdata (16'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  `include "scan_chains.svh"

  // A pseudo-random stretch, a flush of zeros, one marker bit, and zeros until the marker is out
  localparam integer RANDOM_BITS = MAX_LENGTH + 128;
  localparam integer MARKER = RANDOM_BITS + MAX_LENGTH + 8;
  localparam integer STREAM_BITS = MARKER + MAX_LENGTH + 64;
  localparam integer RUN_SPACING = 160;

  // one scan clock on both clock pins, as the tester drives it in shift
  always #(PERIOD / 2) scan_clock = ~scan_clock;

  logic [7:0] stream [0:STREAM_BITS-1];
  logic [7:0] observed [0:STREAM_BITS];
  integer errors = 0;
  string first_failure = "";

  task automatic report(input string reason);
    if (errors == 0) first_failure = reason;
    if (errors < SHOWN_ERRORS) $display("ERROR: %s", reason);
    errors = errors + 1;
  endtask

  // Inputs change and outputs are strobed at the falling edge, half a period from the shift edge.
  task automatic shift(input logic [7:0] bits, output logic [7:0] seen);
    seen = scan_out;
    scan_in = bits;
    @(posedge scan_clock);
    @(negedge scan_clock);
  endtask

  // Each chain has its own xorshift generator, and runs of equal bits of a length that differs
  // per chain break up the random stretch.
  task automatic make_stream;
    logic [31:0] state [0:7];
    integer run;
    for (int chain = 0; chain < 8; chain++) begin
      state[chain] = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
    end
    for (int position = 0; position < STREAM_BITS; position++) begin
      run = position / RUN_SPACING;
      for (int chain = 0; chain < 8; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        if (position >= RANDOM_BITS) begin
          stream[position][chain] = position == MARKER;
        end else if (run > 0 && position % RUN_SPACING < 10 + 5 * chain) begin
          stream[position][chain] = run[0];
        end else begin
          stream[position][chain] = state[chain][7];
        end
      end
    end
  endtask

  // every flop in the order of the chain list, as sampled once the random stretch was in
  task automatic check_flops;
    integer index;
    integer wrong;
    logic expected;
    wrong = 0;
    for (int chain = 0; chain < 8; chain++) begin
      for (int position = 0; position < chain_length[chain]; position++) begin
        index = chain_first[chain] + position;
        expected = stream[RANDOM_BITS - 1 - position][chain];
        if (flop_state[index] !== expected) begin
          if (wrong < 4) begin
            report($sformatf("chain %0d flop %0d (%s) holds %b, expected %b", chain, position,
                             flop_name[index], flop_state[index], expected));
          end
          wrong = wrong + 1;
        end
      end
    end
    $display("flop states: %0d of %0d wrong", wrong, FLOPS);
    if (wrong > 0) report($sformatf("%0d flops hold the wrong bit for their place in the chain list", wrong));
  endtask

  // the whole stream at scan_out, delayed by the listed length
  task automatic check_stream;
    integer length;
    integer wrong;
    logic expected;
    logic got;
    for (int chain = 0; chain < 8; chain++) begin
      length = chain_length[chain];
      wrong = 0;
      for (int cycle = length; cycle <= STREAM_BITS; cycle++) begin
        expected = stream[cycle - length][chain];
        got = observed[cycle][chain];
        if (got !== expected) begin
          if (wrong == 0 && got !== 1'b0 && got !== 1'b1) begin
            report($sformatf("scan_out[%0d] is %b in shift cycle %0d, after its %0d flops were flushed",
                             chain, got, cycle, length));
          end else if (wrong == 0) begin
            report($sformatf("scan_out[%0d] is %b in shift cycle %0d, expected %b from scan_in cycle %0d",
                             chain, got, cycle, expected, cycle - length));
          end
          wrong = wrong + 1;
        end
      end
      $display("chain %0d: %0d flops, %0d output bits compared, %0d wrong", chain, length,
               STREAM_BITS - length + 1, wrong);
    end
  endtask

  // The marker enters a chain of zeros, so the first 1 at scan_out gives the length.
  task automatic check_marker;
    integer delay;
    integer ones;
    logic seen;
    for (int chain = 0; chain < 8; chain++) begin
      delay = -1;
      ones = 0;
      seen = 1'b0;
      for (int cycle = MARKER; cycle <= STREAM_BITS; cycle++) begin
        if (observed[cycle][chain] !== 1'b0) begin
          if (delay < 0) begin
            delay = cycle - MARKER;
            seen = observed[cycle][chain];
          end
          ones = ones + 1;
        end
      end
      $display("chain %0d: marker out after %0d cycles, %0d listed", chain, delay, chain_length[chain]);
      if (delay < 0) begin
        report($sformatf("the marker on chain %0d never reached scan_out[%0d]", chain, chain));
      end else if (seen !== 1'b1) begin
        report($sformatf("scan_out[%0d] is %b %0d cycles after the marker went in, its %0d flops flushed to 0",
                         chain, seen, delay, chain_length[chain]));
      end else if (delay != chain_length[chain]) begin
        report($sformatf("the marker on chain %0d came out after %0d cycles, the chain list has %0d flops",
                         chain, delay, chain_length[chain]));
      end else if (ones > 1) begin
        report($sformatf("scan_out[%0d] shows %0d bits other than 0 around the marker", chain, ones));
      end
    end
  endtask

  initial begin
    make_stream();

    // let the clock gate latches open while the clock is low
    #(PERIOD / 5);

    for (int cycle = 0; cycle < STREAM_BITS; cycle++) begin
      shift(stream[cycle], observed[cycle]);
      if (cycle == RANDOM_BITS - 1) sample_flops();
    end
    observed[STREAM_BITS] = scan_out;

    check_marker();
    check_stream();
    check_flops();

    if (errors == 0) begin
      $display("SCAN PASS chains=8 flops=%0d", FLOPS);
    end else begin
      $display("SCAN FAIL: %s (%0d errors)", first_failure, errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD * (STREAM_BITS + 100));
    $display("SCAN FAIL: bench time-out at %0t", $time);
    $finish;
  end

endmodule
