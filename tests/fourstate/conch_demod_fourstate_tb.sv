`timescale 1ns/1ps

// Four-state start-up bench of conch_demod: no control output unknown after reset
module conch_demod_fourstate_tb;

  localparam real CORE_HALF_PERIOD = 6.0605;
  localparam real REG_HALF_PERIOD = 20.0;
  localparam real REG_START = 3.3166248;
  localparam int STREAM_WORDS = 6000;
  localparam int MAX_SETTINGS = 32;
  localparam int ACK_TIMEOUT = 40;
  localparam int VALID_TIMEOUT = 2500;
  localparam int SYMBOLS_WANTED = 200;
  localparam int MAX_PRINTED = 20;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_OFFSET0 = 8'h08;
  localparam logic [7:0] ADDR_LATENCY = 8'h10;
  localparam logic [7:0] ADDR_CR_FREQ = 8'h13;
  localparam logic [7:0] ADDR_TR_WORD = 8'h18;
  localparam logic [7:0] ADDR_CR_INTEG = 8'h19;
  localparam logic [7:0] ADDR_PAD = 8'h1A;

  // clocks
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  // clk_reg starts at an irrational offset, so its phase walks against clk_core
  initial begin
    #(REG_START);
    forever begin
      clk_reg = 1'b1;
      #(REG_HALF_PERIOD);
      clk_reg = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  // Every input but the clocks starts unknown, and data inputs are unknown whenever their qualifier is low
  logic rst_core_n;
  logic rst_reg_n;
  logic smp_valid;
  logic [31:0] smp_data;
  logic [5:0] smp_tag;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [15:0] reg_wdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire sym_valid;
  wire [15:0] sym_data;
  wire reg_ack;
  wire [15:0] reg_rdata;
  wire [7:0] scan_out;

  conch_demod dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // errors and counts
  int errors = 0;
  string first_error = "";
  string step = "power-on";
  int core_checks = 0;
  int reg_checks = 0;
  int transfers = 0;
  int symbol_count = 0;

  function automatic void fail(input string message);
    if (errors == 0)
      first_error = $sformatf("%s: %s", step, message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR %0.3f ns, %s: %s", $realtime, step, message);
  endfunction

  task automatic finish_bench();
    $display("summary: %0d core edges checked, %0d reg edges checked, %0d transfers, %0d valid symbols",
             core_checks, reg_checks, transfers, symbol_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first %s", errors, first_error);
    $finish;
  endtask

  // Checks are armed 1 ns after a reset pin first falls, which covers the asynchronous path
  // through reset_sync. Before that every register in the block is unknown by design.
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  bit core_held = 1'b0;
  bit reg_held = 1'b0;

  // control outputs on every change
  always @(sym_valid) begin
    if (core_armed && $isunknown(sym_valid))
      fail($sformatf("sym_valid is %b", sym_valid));
  end

  always @(reg_ack) begin
    if (reg_armed && $isunknown(reg_ack))
      fail($sformatf("reg_ack is %b", reg_ack));
  end

  always @(scan_out) begin
    if ((core_armed || reg_armed) && $isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
  end

  // symbol bus, half a cycle after each launch
  always @(negedge clk_core) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown(sym_valid))
        fail($sformatf("sym_valid is %b", sym_valid));
      else if (sym_valid && $isunknown(sym_data))
        fail($sformatf("sym_data is %b while sym_valid is high", sym_data));
      else if (!sym_valid && sym_data !== 16'h0080)
        fail($sformatf("sym_data is %b while sym_valid is low, expected 0080", sym_data));
      if (core_held && sym_valid !== 1'b0)
        fail($sformatf("sym_valid is %b during the core reset", sym_valid));
      if (sym_valid === 1'b1)
        symbol_count++;
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
    end
  end

  // register port
  logic reg_ack_before = 1'b0;

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      reg_checks++;
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is %b", reg_ack));
      else if (reg_ack && $isunknown(reg_rdata))
        fail($sformatf("reg_rdata is %b while reg_ack is high", reg_rdata));
      if (reg_held && (reg_ack !== 1'b0 || reg_rdata !== 16'h0000))
        fail($sformatf("reg_ack %b, reg_rdata %h during the reg reset, expected 0 and 0000", reg_ack, reg_rdata));
      if (core_held && reg_ack === 1'b1 && reg_ack_before !== 1'b1)
        fail("reg_ack rose during the core reset");
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
    end
    reg_ack_before = reg_ack;
  end

  // sample stream from a case file, driven on the falling edge
  logic [38:0] stream [STREAM_WORDS];
  bit stream_on = 1'b0;
  int stream_index = 0;

  // Only the first STREAM_WORDS words of the case are read, so $readmemh would warn.
  task automatic load_stream(input string path);
    int file;
    int count;
    int words;
    string line;
    logic [38:0] word;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
    end
    words = 0;
    while (words < STREAM_WORDS && !$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count == 0)
        break;
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      count = $sscanf(line, "%h", word);
      if (count != 1 || $isunknown(word)) begin
        fail($sformatf("%s: unreadable line '%s'", path, line));
        finish_bench();
      end
      stream[words] = word;
      words++;
    end
    $fclose(file);
    if (words < STREAM_WORDS) begin
      fail($sformatf("%s has %0d words, fewer than %0d", path, words, STREAM_WORDS));
      finish_bench();
    end
  endtask

  task automatic drive_samples_idle();
    smp_valid = 1'b0;
    smp_data = 'x;
    smp_tag = 'x;
  endtask

  always @(negedge clk_core) begin
    if (stream_on) begin
      if (stream_index >= STREAM_WORDS) begin
        fail("sample stream ran out");
        finish_bench();
      end
      {smp_valid, smp_tag, smp_data} = stream[stream_index];
      if (!smp_valid) begin
        smp_data = 'x;
        smp_tag = 'x;
      end
      stream_index++;
    end
  end

  // settings: reg lines of the case header
  int setting_count = 0;
  logic [7:0] setting_addr [MAX_SETTINGS];
  logic [15:0] setting_data [MAX_SETTINGS];

  task automatic load_settings(input string path);
    int file;
    int count;
    string line;
    string key;
    logic [7:0] address;
    logic [15:0] data;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_bench();
    end
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count == 0)
        break;
      key = "";
      count = $sscanf(line, "%s", key);
      if (key == "end")
        break;
      if (key != "reg")
        continue;
      count = $sscanf(line, "%s %h %h", key, address, data);
      if (count != 3 || setting_count == MAX_SETTINGS) begin
        fail($sformatf("%s: unreadable reg line '%s'", path, line));
        finish_bench();
      end
      setting_addr[setting_count] = address;
      setting_data[setting_count] = data;
      setting_count++;
    end
    $fclose(file);
    if (setting_count == 0) begin
      fail($sformatf("%s has no reg lines", path));
      finish_bench();
    end
  endtask

  // register master, four-phase, changes its outputs on the falling edge of clk_reg
  task automatic drive_reg_idle();
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic raise_request(input bit write, input logic [7:0] address, input logic [15:0] data);
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 16'hxxxx;
    reg_req = 1'b1;
  endtask

  task automatic finish_transfer(input logic [7:0] address, output logic [15:0] rdata);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for address %02h", ACK_TIMEOUT, address));
        finish_bench();
      end
    end
    rdata = reg_rdata;
    drive_reg_idle();
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high after address %02h", address));
        finish_bench();
      end
    end
    transfers++;
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] rdata);
    raise_request(write, address, data);
    finish_transfer(address, rdata);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] rdata;
    reg_access(1'b0, address, 16'h0000, rdata);
    if (rdata !== expected)
      fail($sformatf("read of %02h returned %h, expected %h", address, rdata, expected));
  endtask

  task automatic reg_read_known(input logic [7:0] address);
    logic [15:0] rdata;
    reg_access(1'b0, address, 16'h0000, rdata);
    $display("%0.3f ns, %s: read %02h = %h", $realtime, step, address, rdata);
    if ($isunknown(rdata))
      fail($sformatf("read of %02h returned %b", address, rdata));
  endtask

  // symbols after a core reset
  task automatic wait_for_symbols(input int wanted);
    int waited;
    int start_count;
    waited = 0;
    while (sym_valid !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > VALID_TIMEOUT) begin
        fail($sformatf("sym_valid did not rise within %0d cycles", VALID_TIMEOUT));
        finish_bench();
      end
    end
    $display("%0.3f ns, %s: sym_valid rose", $realtime, step);
    start_count = symbol_count;
    waited = 0;
    while (symbol_count - start_count < wanted) begin
      @(negedge clk_core);
      waited++;
      if (waited > 4 * wanted) begin
        fail($sformatf("only %0d valid symbols in %0d cycles", symbol_count - start_count, waited));
        finish_bench();
      end
    end
  endtask

  // watchdog
  initial begin
    #200_000;
    fail("watchdog at 200 us");
    finish_bench();
  end

  initial begin
    string stimulus;
    string settings;
    logic [15:0] rdata;

    // power-on, with every register and SRAM word unknown
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    drive_samples_idle();
    drive_reg_idle();

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("settings=%s", settings)) begin
      fail("+stimulus= and +settings= are required");
      finish_bench();
    end
    load_stream(stimulus);
    load_settings(settings);

    // both resets together
    #1;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #1;
    core_armed = 1'b1;
    reg_armed = 1'b1;
    core_held = 1'b1;
    reg_held = 1'b1;
    repeat (8) @(negedge clk_core);

    // samples start while the core is still in reset and must be ignored
    step = "release";
    stream_on = 1'b1;
    repeat (4) @(negedge clk_core);
    #1;
    core_held = 1'b0;
    rst_core_n = 1'b1;
    @(negedge clk_reg);
    #3;
    reg_held = 1'b0;
    rst_reg_n = 1'b1;

    // an access raised in the first clk_reg cycle after the release
    reg_expect(ADDR_ID, 16'hCD01);

    step = "settings";
    for (int i = 0; i < setting_count; i++)
      reg_access(1'b1, setting_addr[i], setting_data[i], rdata);
    reg_expect(setting_addr[0], setting_data[0]);

    step = "start-up";
    wait_for_symbols(SYMBOLS_WANTED);
    @(negedge clk_reg);
    reg_read_known(ADDR_STATUS);
    reg_read_known(ADDR_TR_WORD);
    reg_read_known(ADDR_CR_INTEG);
    reg_read_known(ADDR_PAD);
    reg_access(1'b1, ADDR_STATUS, 16'h001F, rdata);

    // Core reset alone, with a read accepted and not yet answered. It is held through
    // the reset and made afterwards, when OFFSET[0] holds its reset value again.
    step = "core reset";
    @(negedge clk_reg);
    raise_request(1'b0, ADDR_OFFSET0, 16'h0000);
    repeat (2) @(negedge clk_reg);
    #2;
    rst_core_n = 1'b0;
    #1;
    core_held = 1'b1;
    repeat (24) @(negedge clk_core);
    #1;
    core_held = 1'b0;
    rst_core_n = 1'b1;
    finish_transfer(ADDR_OFFSET0, rdata);
    if (rdata !== 16'h0000)
      fail($sformatf("held read of OFFSET[0] returned %h, expected the reset value 0000", rdata));
    reg_expect(ADDR_LATENCY, 16'h0100);
    wait_for_symbols(SYMBOLS_WANTED);
    @(negedge clk_reg);
    reg_read_known(ADDR_STATUS);

    // Reg reset alone, cutting an accepted write. The master drops reg_req during
    // the reset and raises the next request in the first clk_reg cycle after it.
    step = "reg reset";
    @(negedge clk_reg);
    raise_request(1'b1, ADDR_CR_FREQ, 16'h0010);
    repeat (2) @(negedge clk_reg);
    #5;
    rst_reg_n = 1'b0;
    #1;
    reg_held = 1'b1;
    @(negedge clk_reg);
    drive_reg_idle();
    repeat (3) @(negedge clk_reg);
    #3;
    reg_held = 1'b0;
    rst_reg_n = 1'b1;
    reg_expect(ADDR_ID, 16'hCD01);
    reg_read_known(ADDR_CR_FREQ);
    reg_read_known(ADDR_CR_INTEG);
    reg_read_known(ADDR_TR_WORD);
    repeat (100) @(negedge clk_core);

    step = "end";
    if (stream_index == 0)
      fail("no samples were driven");
    finish_bench();
  end

endmodule
