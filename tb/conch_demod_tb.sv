`timescale 1ns/1ps

// Top-level testbench of conch_demod
module conch_demod_tb;

  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_REG_LINES = 64;
  localparam int MAX_PRINTED = 40;
  localparam int REG_TIMEOUT = 250;
  // group delay K = 2T + 4 at the largest accepted BRANCH_TAPS
  localparam int K_MAX = 20;
  localparam real REG_HALF_PERIOD = 20.0;
  localparam real REG_START = 7.0710678;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_OFFSET = 8'h08;
  localparam logic [7:0] ADDR_LATENCY = 8'h10;
  localparam logic [7:0] ADDR_TR_PERIOD = 8'h11;
  localparam logic [7:0] ADDR_TR_GAIN = 8'h12;
  localparam logic [7:0] ADDR_CR_FREQ = 8'h13;
  localparam logic [7:0] ADDR_CR_GAIN = 8'h14;
  localparam logic [7:0] ADDR_TR_WORD = 8'h18;
  localparam logic [7:0] ADDR_CR_INTEG = 8'h19;
  localparam logic [7:0] ADDR_PAD = 8'h1A;
  localparam logic [15:0] ID_VALUE = 16'hCD01;

  localparam int BAD_TAG = 0;
  localparam int GAP = 1;
  localparam int OFFSET_CLAMP = 2;
  localparam int PAD_CLAMP = 3;
  localparam int TR_CLAMP = 4;
  localparam int ALIGNED = 8;
  localparam int READY = 9;
  localparam int BLANKING = 10;

  localparam int RW_COUNT = 14;
  localparam logic [7:0] RW_ADDRESSES [RW_COUNT] = '{
    8'h01, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F,
    8'h10, 8'h11, 8'h12, 8'h13, 8'h14
  };

  // clocks
  real core_period = 12.121;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // clk_reg starts at an irrational offset so that its phase walks against clk_core
  initial begin
    #(REG_START);
    forever begin
      clk_reg = 1'b1;
      #(REG_HALF_PERIOD);
      clk_reg = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  int cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // edge times, to place a register access in a chosen clk_core cycle
  real first_edge_time = 0.0;
  real last_edge_time = 0.0;
  int last_edge = 0;
  real last_reg_rise = 0.0;

  always @(posedge clk_core) begin
    last_edge = cycle + 1;
    last_edge_time = $realtime;
    if (last_edge == 1)
      first_edge_time = $realtime;
  end

  always @(posedge clk_reg)
    last_reg_rise = $realtime;

  // measured, because each half period is rounded to the time precision
  function automatic real edge_time(input int edge_number);
    return last_edge_time + real'(edge_number - last_edge) * (last_edge_time - first_edge_time) / real'(last_edge - 1);
  endfunction

  // design under test
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = 32'h0;
  logic [5:0] smp_tag = 6'h0;
  wire sym_valid;
  wire [15:0] sym_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h0;
  logic [15:0] reg_wdata = 16'h0;
  wire reg_ack;
  wire [15:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'h0;
  wire [7:0] scan_out;

  conch_demod dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_tag(smp_tag),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // error count
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR %s cycle %0d (%.3f ns): %s", test_name, cycle, $realtime, message);
    if (errors == MAX_PRINTED)
      $display("further errors are counted but not printed");
  endfunction

  function automatic void note(input string message);
    $display("%s cycle %0d: %s", test_name, cycle, message);
  endfunction

  task automatic finish_bench();
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog, in clk_core cycles, raised by each step that knows its length
  int watchdog_limit = 60000;

  always @(negedge clk_core) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog expired after %0d cycles", watchdog_limit));
      finish_bench();
    end
  end

  // case files
  string case_name = "";
  int case_cycles_in = 0;
  int case_cycles_out = 0;
  int case_out_first = 0;
  int latency_in = -1;
  int latency_out = -1;
  int latency_expect = -1;
  int reg_line_count = 0;
  logic [7:0] reg_line_addr [MAX_REG_LINES];
  logic [15:0] reg_line_data [MAX_REG_LINES];
  int header_extra [string];
  logic [38:0] case_in [MAX_WORDS];
  logic [16:0] case_out [MAX_WORDS];

  task automatic load_case(input string name);
    int file;
    int count;
    int value;
    string line;
    string key;
    logic [7:0] address;
    logic [15:0] data;

    case_name = name;
    case_cycles_in = 0;
    case_cycles_out = 0;
    case_out_first = 0;
    latency_in = -1;
    latency_out = -1;
    latency_expect = -1;
    reg_line_count = 0;
    header_extra.delete();

    file = $fopen({"tests/cases/", name, ".hdr"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open tests/cases/%s.hdr", name));
      finish_bench();
    end
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      if (count == 0)
        break;
      if (line.len() < 2 || line[0] == "#")
        continue;
      key = "";
      count = $sscanf(line, "%s", key);
      if (key == "end")
        break;
      if (key == "reg") begin
        count = $sscanf(line, "%s %h %h", key, address, data);
        if (count != 3 || reg_line_count == MAX_REG_LINES)
          fail($sformatf("%s.hdr: bad reg line '%s'", name, line));
        else begin
          reg_line_addr[reg_line_count] = address;
          reg_line_data[reg_line_count] = data;
          reg_line_count++;
        end
        continue;
      end
      if (key == "rewrite_value" || key == "write_address" || key == "write_value")
        count = $sscanf(line, "%s %h", key, value);
      else
        count = $sscanf(line, "%s %d", key, value);
      if (count != 2) begin
        fail($sformatf("%s.hdr: unreadable line '%s'", name, line));
        continue;
      end
      if (key == "cycles_in")
        case_cycles_in = value;
      else if (key == "cycles_out")
        case_cycles_out = value;
      else if (key == "out_first")
        case_out_first = value;
      else if (key == "latency_in")
        latency_in = value;
      else if (key == "latency_out")
        latency_out = value;
      else if (key == "latency_expect")
        latency_expect = value;
      else
        header_extra[key] = value;
    end
    $fclose(file);

    if (case_cycles_in <= 0 || case_cycles_in > MAX_WORDS || case_cycles_out <= 0 || case_cycles_out > MAX_WORDS) begin
      fail($sformatf("%s.hdr: cycles_in %0d or cycles_out %0d out of range", name, case_cycles_in, case_cycles_out));
      finish_bench();
    end
    $readmemh({"tests/cases/", name, "_in.mem"}, case_in, 0, case_cycles_in - 1);
    $readmemh({"tests/cases/", name, "_out.mem"}, case_out, 0, case_cycles_out - 1);
    note($sformatf("case %s: %0d words in, %0d words out from edge E0+%0d, %0d register writes",
                   name, case_cycles_in, case_cycles_out, case_out_first, reg_line_count));
  endtask

  // sample bus driver, changes inputs on the falling edge only
  typedef enum logic [1:0] {SOURCE_IDLE, SOURCE_CASE, SOURCE_TRAFFIC} source_type;
  source_type source = SOURCE_IDLE;
  int e0 = 0;
  int latency_in_edge = -1;
  logic [1:0] traffic_phase = 2'd0;
  logic [31:0] traffic_state = 32'h2545_F491;
  bit inject_gap = 1'b0;
  bit inject_bad_tag = 1'b0;
  bit inject_wrong_phase = 1'b0;
  bit inject_odd_lane0 = 1'b0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // random samples of small amplitude
  function automatic logic [31:0] small_samples(input logic [31:0] state);
    return {{4{state[27]}}, state[27:24], {4{state[19]}}, state[19:16],
            {4{state[11]}}, state[11:8], {4{state[3]}}, state[3:0]};
  endfunction

  task automatic drive_idle();
    smp_valid = 1'b0;
    smp_tag = 6'h0;
    smp_data = 32'h0;
  endtask

  task automatic drive_traffic();
    logic [2:0] tag0;
    logic [2:0] tag1;
    traffic_state = next_random(traffic_state);
    tag0 = {traffic_phase, 1'b0};
    tag1 = {traffic_phase, 1'b1};
    if (inject_bad_tag) begin
      tag1 = tag0 + 3'd2;
      inject_bad_tag = 1'b0;
    end
    if (inject_wrong_phase) begin
      tag0 = {traffic_phase + 2'd1, 1'b0};
      tag1 = {traffic_phase + 2'd1, 1'b1};
      inject_wrong_phase = 1'b0;
    end
    // lane 1 matches the phase, but lane 0 is odd
    if (inject_odd_lane0) begin
      tag0 = {traffic_phase, 1'b1};
      inject_odd_lane0 = 1'b0;
    end
    smp_valid = !inject_gap;
    inject_gap = 1'b0;
    smp_tag = {tag1, tag0};
    smp_data = small_samples(traffic_state);
    traffic_phase = traffic_phase + 2'd1;
  endtask

  task automatic start_traffic();
    traffic_phase = 2'd0;
    source = SOURCE_TRAFFIC;
  endtask

  always @(negedge clk_core) begin
    int index;
    case (source)
      SOURCE_CASE: begin
        index = cycle + 1 - e0;
        if (index >= 0 && index < case_cycles_in) begin
          {smp_valid, smp_tag, smp_data} = case_in[index];
          if (index == latency_in)
            latency_in_edge = cycle + 1;
        end else
          drive_idle();
      end
      SOURCE_TRAFFIC:
        drive_traffic();
      default:
        drive_idle();
    endcase
  end

  // symbol bus monitor, samples on the falling edge what the last rising edge launched
  bit monitor_on = 1'b0;
  int quiet_until = -1;
  string quiet_reason = "";
  bit compare_on = 1'b0;
  int compare_limit = 0;
  int compared = 0;
  int mismatches = 0;
  bit output_valid [MAX_WORDS];
  logic [16:0] output_word [MAX_WORDS + 128];
  int watch_from = 0;
  int first_valid = -1;
  int low_run = 0;
  int low_run_limit = 0;
  int valid_count = 0;
  real core_reset_time = 0.0;
  bit valid_history [4096];
  int either_first = 0;
  int either_last = -1;
  int either_empty = 0;

  function automatic void check_output();
    logic [16:0] actual;
    int index;

    actual = {sym_valid, sym_data};
    if ($isunknown(actual))
      fail($sformatf("symbol bus unknown: valid %b data %h", sym_valid, sym_data));
    else if (!sym_valid && sym_data != 16'h0080)
      fail($sformatf("sym_data %04h while sym_valid is low, expected 0080", sym_data));
    if (sym_valid === 1'b1 && !rst_core_n && $realtime > core_reset_time + 1.0)
      fail("sym_valid high during the core reset");
    if (sym_valid === 1'b1 && cycle <= quiet_until)
      fail($sformatf("sym_valid high %0d cycles before the end of the window that must stay empty (%s)",
                     quiet_until - cycle + 1, quiet_reason));

    if (compare_on) begin
      index = cycle - (e0 + case_out_first);
      if (index >= -64 && index < compare_limit + 64)
        output_word[index + 64] = actual;
      if (index >= 0 && index < compare_limit) begin
        if (actual !== case_out[index] && index >= either_first && index <= either_last && actual === 17'h00080)
          either_empty++;
        else if (actual !== case_out[index]) begin
          mismatches++;
          fail($sformatf("%s output word %0d: expected valid %b data %04h, got valid %b data %04h",
                         case_name, index, case_out[index][16], case_out[index][15:0], sym_valid, sym_data));
        end
        output_valid[index] = sym_valid;
        compared++;
      end
    end

    valid_history[cycle % 4096] = (sym_valid === 1'b1);
    if (sym_valid === 1'b1) begin
      valid_count++;
      if (first_valid < 0 && cycle >= watch_from)
        first_valid = cycle;
      low_run = 0;
    end else begin
      low_run++;
      if (low_run_limit > 0 && low_run == low_run_limit + 1)
        fail($sformatf("sym_valid low for more than %0d cycles where no blanking may occur", low_run_limit));
    end
  endfunction

  always @(negedge clk_core) begin
    if (monitor_on)
      check_output();
  end

  task automatic hold_quiet(input int last_edge, input string reason);
    if (last_edge > quiet_until) begin
      quiet_until = last_edge;
      quiet_reason = reason;
    end
  endtask

  task automatic watch_valid();
    watch_from = cycle + 1;
    first_valid = -1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // min over s of 4 d(s) - floor(s/2), which places the last sample of a frame
  function automatic int min_arrival(input logic [7:0] offsets [8]);
    int smallest;
    smallest = 4 * 255;
    for (int s = 0; s < 8; s++)
      if (4 * int'(offsets[s]) - s / 2 < smallest)
        smallest = 4 * int'(offsets[s]) - s / 2;
    return smallest;
  endfunction

  function automatic int max_offset(input logic [7:0] offsets [8]);
    int largest;
    largest = 0;
    for (int s = 0; s < 8; s++)
      if (int'(offsets[s]) > largest)
        largest = int'(offsets[s]);
    return largest;
  endfunction

  // register master on clk_reg, four-phase, changes inputs on the falling edge only
  bit ack_expected = 1'b0;
  bit master_abort = 1'b0;
  int req_cycle = 0;
  int ack_cycle = 0;
  real req_time = 0.0;
  real ack_time = 0.0;

  real ack_rise_time = 0.0;
  logic [15:0] last_rdata = 16'h0;
  bit rdata_known = 1'b0;

  // clk_reg edges, counted before any process at the same edge reads them
  int reg_edges = 0;
  int request_edge = 0;
  int ack_rise_edge = 0;

  always @(posedge clk_reg)
    reg_edges = reg_edges + 1;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rise_edge = reg_edges;
    if (monitor_on) begin
      if (!rst_core_n)
        fail("reg_ack rose while rst_core_n is asserted");
      if (!rst_reg_n)
        fail("reg_ack rose while rst_reg_n is asserted");
      if (!ack_expected)
        fail($sformatf("reg_ack rose with no open request (reg_req %b)", reg_req));
    end
  end

  // an acknowledge stays high through a core reset until the master drops its request
  always @(negedge reg_ack) begin
    if (monitor_on && reg_req && rst_reg_n)
      fail("reg_ack fell while reg_req was still high");
  end

  // the master belongs to the register domain and drops its request on that reset
  always @(negedge rst_reg_n) begin
    if (reg_req)
      master_abort = 1'b1;
    reg_req = 1'b0;
    ack_expected = 1'b0;
    last_rdata = 16'h0;
  end

  task automatic reg_transfer(input bit write, input logic [7:0] address, input logic [15:0] data,
                              input bit keep_request, output logic [15:0] rdata, output bit acknowledged);
    int waited;

    acknowledged = 1'b0;
    rdata = 16'h0;
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b before a request to %02h", reg_ack, address));
    if (rdata_known && rst_reg_n && reg_rdata !== last_rdata)
      fail($sformatf("reg_rdata changed to %04h between transfers, last answer %04h", reg_rdata, last_rdata));
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    master_abort = 1'b0;
    ack_expected = 1'b1;
    reg_req = 1'b1;
    req_cycle = cycle;
    req_time = $realtime;
    request_edge = reg_edges + 1;

    waited = 0;
    while (!master_abort && reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack within %0d clk_reg cycles for %s of %02h", REG_TIMEOUT,
                       write ? "a write" : "a read", address));
        reg_req = 1'b0;
        ack_expected = 1'b0;
        return;
      end
    end
    if (master_abort)
      return;
    rdata = reg_rdata;
    last_rdata = reg_rdata;
    rdata_known = 1'b1;
    acknowledged = 1'b1;
    ack_cycle = cycle;
    ack_time = $realtime;
    ack_expected = 1'b0;
    if (keep_request)
      return;

    reg_req = 1'b0;
    wait_ack_low();
  endtask

  task automatic wait_ack_low();
    int waited;
    waited = 0;
    while (!master_abort && reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack did not fall after the request was dropped");
        return;
      end
    end
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] rdata);
    bit acknowledged;
    @(negedge clk_reg);
    reg_transfer(write, address, data, 1'b0, rdata, acknowledged);
    if (!acknowledged && !master_abort)
      fail($sformatf("access to %02h was not completed", address));
  endtask

  // expected configuration
  logic [15:0] shadow [256];
  int pad_base = 0;

  function automatic logic [15:0] reset_value(input logic [7:0] address);
    case (address)
      ADDR_LATENCY: return 16'h0100;
      ADDR_TR_PERIOD: return 16'h0833;
      ADDR_TR_GAIN: return 16'h00A2;
      ADDR_CR_GAIN: return 16'h00A4;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] stored_value(input logic [7:0] address, input logic [15:0] data);
    if (address >= ADDR_OFFSET && address <= offset_address(7))
      return (data[7:0] > 8'd250) ? 16'd250 : {8'h00, data[7:0]};
    case (address)
      ADDR_CTRL: return data & 16'h0003;
      ADDR_LATENCY: return data & 16'h0FFF;
      ADDR_TR_GAIN, ADDR_CR_GAIN: return data & 16'h00FF;
      default: return data;
    endcase
  endfunction

  function automatic logic [7:0] offset_address(input int s);
    return ADDR_OFFSET + 8'(s);
  endfunction

  function automatic bit is_rw(input logic [7:0] address);
    for (int i = 0; i < RW_COUNT; i++)
      if (RW_ADDRESSES[i] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic reset_shadow();
    for (int a = 0; a < 256; a++)
      shadow[a] = reset_value(8'(a));
  endtask

  function automatic void shadow_offsets(output logic [7:0] offsets [8]);
    for (int s = 0; s < 8; s++)
      offsets[s] = shadow[offset_address(s)][7:0];
  endfunction

  // pad from the configuration, with P + F taken from the first PAD read after reset
  function automatic int expected_pad_raw();
    logic [7:0] offsets [8];
    shadow_offsets(offsets);
    return int'(shadow[ADDR_LATENCY]) - pad_base - min_arrival(offsets);
  endfunction

  function automatic int expected_pad();
    int pad;
    pad = expected_pad_raw();
    if (pad < 4)
      return 4;
    if (pad > 2040)
      return 2040;
    return pad;
  endfunction

  // a write answers with the register as it was just before the write
  task automatic write_reg(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] rdata;
    reg_access(1'b1, address, data, rdata);
    if (is_rw(address)) begin
      if (rdata !== shadow[address])
        fail($sformatf("write of %04h to %02h answered %04h, the register held %04h", data, address, rdata,
                       shadow[address]));
      shadow[address] = stored_value(address, data);
    end else if (address == ADDR_ID && rdata !== ID_VALUE)
      fail($sformatf("write to ID answered %04h", rdata));
    else if (!is_listed(address) && rdata !== 16'h0000)
      fail($sformatf("write to the unlisted address %02h answered %04h", address, rdata));
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [15:0] rdata);
    reg_access(1'b0, address, 16'h0, rdata);
  endtask

  task automatic check_reg(input logic [7:0] address, input logic [15:0] expected, input string context_text);
    logic [15:0] rdata;
    read_reg(address, rdata);
    if (rdata !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", context_text, address, rdata, expected));
  endtask

  task automatic check_config(input string context_text, input logic [8:0] skip_address);
    check_reg(ADDR_ID, ID_VALUE, context_text);
    for (int i = 0; i < RW_COUNT; i++)
      if ({1'b0, RW_ADDRESSES[i]} != skip_address)
        check_reg(RW_ADDRESSES[i], shadow[RW_ADDRESSES[i]], context_text);
  endtask

  task automatic read_status(output logic [15:0] status);
    read_reg(ADDR_STATUS, status);
  endtask

  task automatic check_status_bit(input int bit_index, input bit expected, input string context_text);
    logic [15:0] status;
    read_status(status);
    if (status[bit_index] !== expected)
      fail($sformatf("%s: STATUS %04h, bit %0d should be %0d", context_text, status, bit_index, expected));
  endtask

  // random traffic walks the timing integrator onto its clamp, so TR_CLAMP is left out under traffic
  task automatic check_status(input logic [15:0] expected, input bit ignore_tr_clamp, input string context_text);
    logic [15:0] status;
    logic [15:0] mask;
    read_status(status);
    mask = ignore_tr_clamp ? 16'hFFEF : 16'hFFFF;
    if ((status & mask) !== (expected & mask))
      fail($sformatf("%s: STATUS %04h, expected %04h%s", context_text, status, expected,
                     ignore_tr_clamp ? " apart from TR_CLAMP" : ""));
  endtask

  task automatic wait_blanking_done(input int limit_cycles);
    logic [15:0] status;
    int start;
    start = cycle;
    do begin
      read_status(status);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("STATUS.BLANKING still set %0d cycles after the last change", cycle - start));
        return;
      end
    end while (status[BLANKING] !== 1'b0);
  endtask

  // resets
  int core_release_cycle = 0;
  int core_release_edge = 0;

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    core_reset_time = $realtime;
    reset_shadow();
  endtask

  // nothing may be valid before out(m) of the first frame that every offset reaches, with K at most K_MAX
  task automatic release_core_reset();
    logic [7:0] offsets [8];
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    core_release_edge = reg_edges;
    shadow_offsets(offsets);
    hold_quiet(cycle + 4 * max_offset(offsets) + int'(shadow[ADDR_LATENCY]) - K_MAX - min_arrival(offsets),
               "after a core reset");
  endtask

  task automatic core_reset_pulse(input real width);
    assert_core_reset();
    #(width);
    release_core_reset();
  endtask

  task automatic reset_all(input bit keep_traffic);
    if (!keep_traffic)
      source = SOURCE_IDLE;
    rst_reg_n = 1'b0;
    assert_core_reset();
    #(10.0 * core_period + 3.3);
    monitor_on = 1'b1;
    #(41.7);
    rst_reg_n = 1'b1;
    #(5.9);
    release_core_reset();
    repeat (3) @(negedge clk_reg);
  endtask

  // case playback
  task automatic apply_case_registers();
    for (int i = 0; i < reg_line_count; i++)
      write_reg(reg_line_addr[i], reg_line_data[i]);
  endtask

  task automatic read_pad_base();
    logic [15:0] pad;
    logic [7:0] offsets [8];
    read_reg(ADDR_PAD, pad);
    shadow_offsets(offsets);
    pad_base = int'(shadow[ADDR_LATENCY]) - int'(pad) - min_arrival(offsets);
  endtask

  // A core reset pulse between two clk_core edges, asserted while traffic flows. The synchronizer
  // holds the core in reset over the next two edges, and nothing from before the pulse may survive.
  task automatic reset_in_traffic();
    if (source != SOURCE_TRAFFIC || !rst_core_n)
      fail("a reset in mid-traffic needs traffic and a running core");
    do
      @(posedge clk_core);
    while (traffic_phase != 2'd3);
    #(0.2 * core_period);
    assert_core_reset();
    source = SOURCE_IDLE;
    #(0.3 * core_period);
    release_core_reset();
    repeat (3) @(negedge clk_reg);
  endtask

  // A case with an offset write in mid-run needs the access on a clk_core edge from E0+write_edge_first
  // to E0+write_edge_last. The interface makes it 24 to 49 ns after edge R2 of clk_reg, so E0 is delayed
  // by up to three cycles until one clk_reg edge, taken as R0, puts that window inside the range.
  localparam real ACCESS_EARLY = 24.0;
  localparam real ACCESS_LATE = 49.0;
  localparam real ACCESS_MARGIN = 1.0;
  real write_request_time = 0.0;

  task automatic plan_write();
    int first;
    int last;
    real reg_period;
    real earliest;
    real latest;
    real candidate;

    first = header_extra["write_edge_first"];
    last = header_extra["write_edge_last"];
    either_first = header_extra.exists("either_first") ? header_extra["either_first"] : 0;
    either_last = header_extra.exists("either_last") ? header_extra["either_last"] : -1;
    reg_period = 2.0 * REG_HALF_PERIOD;
    for (int delay = 0; delay < 4; delay++) begin
      earliest = edge_time(e0 + delay + first - 1) - 2.0 * reg_period - ACCESS_EARLY + ACCESS_MARGIN;
      latest = edge_time(e0 + delay + last + 1) - 2.0 * reg_period - ACCESS_LATE - ACCESS_MARGIN;
      candidate = last_reg_rise + reg_period * $ceil((earliest - last_reg_rise) / reg_period);
      if (candidate < latest && candidate > $realtime + reg_period) begin
        e0 = e0 + delay;
        write_request_time = candidate;
        note($sformatf("E0 at edge %0d, write request seen at %.3f ns, access due between edges E0+%0d and E0+%0d",
                       e0, candidate, first, last));
        return;
      end
    end
    fail("no clk_reg edge places the mid-run write inside its cycles");
  endtask

  task automatic start_case(input string name, input int limit, input bit in_traffic = 1'b0);
    load_case(name);
    if (in_traffic)
      reset_in_traffic();
    else
      reset_all(1'b0);
    watchdog_limit = cycle + 40000 + case_cycles_in + case_out_first + case_cycles_out;
    apply_case_registers();
    wait_blanking_done(4000);
    wait_cycles(100);

    e0 = cycle + 3;
    either_first = 0;
    either_last = -1;
    either_empty = 0;
    if (header_extra.exists("write_edge_first"))
      plan_write();
    compare_limit = (limit >= 0 && limit < case_cycles_out) ? limit : case_cycles_out;
    compared = 0;
    mismatches = 0;
    latency_in_edge = -1;
    hold_quiet(e0 + case_out_first - 1, "before the first output word of the case");
    compare_on = 1'b1;
    source = SOURCE_CASE;
  endtask

  task automatic finish_case();
    wait (cycle >= e0 + case_out_first + compare_limit);
    @(negedge clk_core);
    compare_on = 1'b0;
    if (compared != compare_limit)
      fail($sformatf("%s: compared %0d output words, expected %0d", case_name, compared, compare_limit));
    note($sformatf("case %s: %0d output words compared, %0d mismatches", case_name, compared, mismatches));
  endtask

  task automatic play_case(input string name, input bit in_traffic = 1'b0);
    start_case(name, -1, in_traffic);
    finish_case();
  endtask

  // west-to-east latency: where the ports showed the symbol centred on the chosen frame
  int measured_latency = -1;

  task automatic check_latency();
    localparam int SPAN = 32;
    int measured;
    int programmed;
    int found;
    bit match;

    programmed = int'(shadow[ADDR_LATENCY]);
    if (latency_in < 0 || latency_out < 0 || latency_expect < 0 || latency_out + SPAN > compare_limit) begin
      fail($sformatf("%s.hdr has no usable latency_in, latency_out or latency_expect", case_name));
      return;
    end

    found = -1000;
    for (int shift = 0; shift <= 64 && found == -1000; shift++)
      for (int sign = 1; sign >= -1 && found == -1000; sign -= 2) begin
        match = 1'b1;
        for (int j = 0; j < SPAN; j++)
          if (output_word[latency_out + sign * shift + j + 64] !== case_out[latency_out + j])
            match = 1'b0;
        if (match)
          found = sign * shift;
      end
    if (found == -1000) begin
      fail($sformatf("the %0d words from output word %0d were not seen within 64 cycles of their place",
                     SPAN, latency_out));
      return;
    end

    measured = e0 + case_out_first + latency_out + found - latency_in_edge;
    measured_latency = measured;
    note($sformatf("latency: input word %0d captured at edge %0d, its symbol launched at edge %0d, measured %0d cycles, L %0d",
                   latency_in, latency_in_edge, latency_in_edge + measured, measured, programmed));
    if (!case_out[latency_out][16])
      fail($sformatf("output word %0d, the symbol centred on the chosen frame, is not valid in the case", latency_out));
    if (measured != latency_expect)
      fail($sformatf("measured latency %0d, the case expects %0d", measured, latency_expect));
    if (measured != programmed)
      fail($sformatf("measured latency %0d differs from the programmed L %0d", measured, programmed));
  endtask

  //--------------------------------------------------------------------------
  // workload
  task automatic test_workload();
    int first;
    int last;
    int start;
    int window;
    int symbols;
    int per_kcycle;

    play_case("workload");

    first = -1;
    last = -1;
    for (int k = 0; k < compare_limit; k++)
      if (output_valid[k]) begin
        if (first < 0)
          first = k;
        last = k;
      end
    if (first < 0) begin
      fail("workload: no valid symbol");
      return;
    end

    // the window opens once the timing loop has settled
    start = first + ((last - first) / 10 < 2000 ? (last - first) / 10 : 2000);
    window = last - start + 1;
    symbols = 0;
    for (int k = start; k <= last; k++)
      symbols += int'(output_valid[k]);
    per_kcycle = (symbols * 1000 + window / 2) / window;
    note($sformatf("throughput: %0d valid symbols in %0d cycles from output word %0d", symbols, window, start));
    $display("FIGURE symbols_per_kcycle %0d", per_kcycle);
    if (window < 10000)
      fail($sformatf("measured window of %0d cycles is too short to resolve one symbol in 1000", window));
  endtask

  //--------------------------------------------------------------------------
  // constant latency over deskew settings
  task automatic test_deskew(input string name);
    logic [15:0] pad;
    play_case(name);
    check_latency();
    read_reg(ADDR_PAD, pad);
    note($sformatf("PAD reads %0d", pad));
    check_status_bit(PAD_CLAMP, 1'b0, "pad in range");
  endtask

  // smallest total latency, from which P follows
  task automatic test_min_latency();
    logic [15:0] pad;
    logic [15:0] status;
    logic [7:0] offsets [8];
    int taps;
    int fixed;
    int pipeline;

    play_case("min_latency");
    check_latency();
    if (measured_latency < 0)
      return;
    read_reg(ADDR_PAD, pad);
    read_status(status);
    if (status[PAD_CLAMP])
      fail("PAD_CLAMP set at the smallest latency");

    // F = K + 3 with K = 2T + 4, the filters' group delay in pairs
    if (!header_extra.exists("branch_taps")) begin
      fail("min_latency header gives no branch_taps");
      return;
    end
    taps = header_extra["branch_taps"];
    shadow_offsets(offsets);
    fixed = 2 * taps + 4 + 3;
    pipeline = measured_latency - int'(pad) - fixed - min_arrival(offsets);
    note($sformatf("measured latency %0d, PAD %0d, min over s of (4 d(s) - s/2) = %0d, so P + F = %0d, F = %0d (T = %0d), P = %0d",
                   measured_latency, pad, min_arrival(offsets), pipeline + fixed, fixed, taps, pipeline));
    if (pipeline > 40)
      fail($sformatf("P is %0d cycles, above the 40 that the logic between the buffers may take", pipeline));
  endtask

  //--------------------------------------------------------------------------
  // timing loop from a late start, above its ceiling and at its guards, and the datapath at full scale
  task automatic test_late_start();
    play_case("late_start");
  endtask

  task automatic test_ceiling();
    logic [15:0] status;

    play_case("ceiling");
    read_status(status);
    note($sformatf("STATUS %04h after the case", status));
    if (!status[TR_CLAMP])
      fail($sformatf("TR_CLAMP not set after a carrier above one symbol per cycle (STATUS %04h)", status));

    // LOW is a level and stale deskew frames keep the loop running, so take the word off the clamp first
    write_reg(ADDR_CTRL, 16'h0001);
    write_reg(ADDR_TR_PERIOD, 16'hFFFF);
    wait_cycles(20);
    write_reg(ADDR_STATUS, 16'h0010);
    read_status(status);
    if (status[TR_CLAMP])
      fail($sformatf("TR_CLAMP still set after a write of 1 (STATUS %04h)", status));
    if (!status[GAP])
      fail($sformatf("GAP cleared by a write of 1 to TR_CLAMP alone (STATUS %04h)", status));

    // the largest gains drive the word onto both guards, where the integrator must unwind by itself
    play_case("guards");
    check_status_bit(TR_CLAMP, 1'b1, "loop with the largest gains");

    // samples at full scale reach the saturation of every stage
    play_case("full_scale");
  endtask

  //--------------------------------------------------------------------------
  // nominal period rewritten in mid-traffic
  task automatic test_rate_step();
    int rewrite_at;
    int new_period;
    int written;
    int window_start;
    int window_end;
    int symbols;
    int expected;
    int sum;
    int reads;
    int zero_reads;
    int latency;
    real rate;
    logic [15:0] word;

    // the model lists only what was launched before the write could reach the core
    start_case("rate_step", -1);
    if (!header_extra.exists("rewrite_at") || !header_extra.exists("rewrite_value")) begin
      fail("rate_step.hdr needs rewrite_at and rewrite_value");
      return;
    end
    rewrite_at = header_extra["rewrite_at"];
    new_period = header_extra["rewrite_value"];
    if (case_out_first + case_cycles_out > rewrite_at)
      fail($sformatf("rate_step lists output words up to edge E0+%0d, past the rewrite at E0+%0d",
                     case_out_first + case_cycles_out, rewrite_at));
    wait (cycle >= e0 + rewrite_at);
    low_run_limit = 3;
    write_reg(ADDR_TR_PERIOD, 16'(new_period));
    written = ack_cycle;
    note($sformatf("TR_PERIOD rewritten to %04h, reg_ack at edge E0+%0d", new_period, written - e0));
    finish_case();

    // On the clamp the loop strobes every cycle against 0.999 symbol per cycle, so it slips one
    // symbol in 1,000 cycles and the detector's positive half of each slip raises the integrator.
    // Two slips bound the unwinding, and the word is averaged over two more slips and beyond.
    latency = int'(shadow[ADDR_LATENCY]);
    wait (cycle >= written + 2000);
    sum = 0;
    reads = 0;
    zero_reads = 0;
    while (cycle < e0 + case_cycles_in - 100) begin
      read_reg(ADDR_TR_WORD, word);
      sum += int'(word);
      reads++;
      zero_reads += int'(word == 16'h0000);
    end
    note($sformatf("TR_WORD averages %0d over %0d reads from 2000 cycles after the rewrite, %0d reads at 0, carrier needs %0d",
                   sum / reads, reads, zero_reads, new_period >> 4));
    if (reads < 50 || sum * 4 < reads * (new_period >> 4) * 3 || sum * 4 > reads * (new_period >> 4) * 5)
      fail($sformatf("TR_WORD averages %0d over %0d reads, expected %0d within 25%%", sum / reads, reads, new_period >> 4));
    if (zero_reads * 20 > reads)
      fail($sformatf("TR_WORD read 0 in %0d of %0d reads after the unwinding bound", zero_reads, reads));

    // symbols over the settled window, one per carrier symbol
    window_start = written + 2000 + latency;
    window_end = e0 + case_cycles_in - 100 + latency;
    if (window_end - window_start >= 4000)
      window_start = window_end - 4000;
    wait (cycle >= window_end + 1);
    symbols = 0;
    for (int c = window_start; c < window_end; c++)
      symbols += int'(valid_history[c % 4096]);
    rate = 2.0 / (2.0 + real'(new_period) / 1048576.0);
    expected = int'(rate * real'(window_end - window_start));
    note($sformatf("%0d valid symbols in the %0d cycles from edge E0+%0d, %0d at the carrier rate",
                   symbols, window_end - window_start, window_start - e0, expected));
    if (symbols < expected - 3 || symbols > expected + 3)
      fail($sformatf("%0d valid symbols where the carrier sent %0d: symbols repeated or lost", symbols, expected));
    low_run_limit = 0;
  endtask

  //--------------------------------------------------------------------------
  // an offset raised in mid-run stops the frame stream until enough frames are written
  task automatic test_pause();
    logic [7:0] address;
    logic [15:0] value;
    logic [15:0] rdata;
    bit acknowledged;

    start_case("pause", -1);
    if (!header_extra.exists("write_address") || !header_extra.exists("write_value")) begin
      fail("pause.hdr needs write_address and write_value");
      return;
    end
    address = 8'(header_extra["write_address"]);
    value = 16'(header_extra["write_value"]);

    // request raised on the falling clk_reg edge before the planned R0
    do
      @(negedge clk_reg);
    while ($realtime < write_request_time - REG_HALF_PERIOD - ACCESS_MARGIN);
    if ($realtime > write_request_time - REG_HALF_PERIOD + ACCESS_MARGIN)
      fail($sformatf("missed the planned write request at %.3f ns", write_request_time));
    reg_transfer(1'b1, address, value, 1'b0, rdata, acknowledged);
    if (!acknowledged)
      fail($sformatf("mid-run write to %02h was not acknowledged", address));
    else if (rdata !== shadow[address])
      fail($sformatf("write of %04h to %02h answered %04h, the register held %04h", value, address, rdata,
                     shadow[address]));
    shadow[address] = stored_value(address, value);
    note($sformatf("%04h written to %02h, request at edge E0+%0d, reg_ack at E0+%0d", value, address,
                   req_cycle - e0, ack_cycle - e0));

    finish_case();
    note($sformatf("%0d of output words %0d to %0d already blanked", either_empty, either_first, either_last));
    check_latency();
  endtask

  //--------------------------------------------------------------------------
  // A core reset in mid-case keeps the macro words, so a pair missing from the first frames after it
  // leaves a word from before the reset to be read. The output is not the specified one, and the case
  // holds the block to what it does.
  task automatic test_reset_stale();
    int reset_edge;
    int release_edge;

    start_case("reset_stale", -1);
    if (!header_extra.exists("core_reset_edge") || !header_extra.exists("core_release_edge")) begin
      fail("reset_stale.hdr needs core_reset_edge and core_release_edge");
      return;
    end
    reset_edge = header_extra["core_reset_edge"];
    release_edge = header_extra["core_release_edge"];

    // between clk_core edges, so the edge before the reset is the last to write a word
    wait (cycle >= e0 + reset_edge);
    if (cycle != e0 + reset_edge)
      fail($sformatf("missed edge E0+%0d for the core reset", reset_edge));
    #(0.2 * core_period);
    assert_core_reset();
    wait (cycle >= e0 + release_edge);
    #(0.3 * core_period);
    release_core_reset();
    note($sformatf("core reset from edge E0+%0d to E0+%0d", reset_edge, release_edge));

    finish_case();
    check_latency();
    check_status_bit(BAD_TAG, 1'b1, "dropped pair after the core reset");
  endtask

  //--------------------------------------------------------------------------
  // resets of each domain alone
  task automatic configure_busy();
    write_reg(ADDR_LATENCY, 16'h0140);
    write_reg(offset_address(0), 16'h0003);
    write_reg(offset_address(1), 16'h0001);
    write_reg(offset_address(2), 16'h0004);
    write_reg(offset_address(3), 16'h0001);
    write_reg(offset_address(4), 16'h0005);
    write_reg(offset_address(6), 16'h0002);
    write_reg(offset_address(7), 16'h0006);
    write_reg(ADDR_CR_FREQ, 16'h0123);
    write_reg(ADDR_CR_GAIN, 16'h0095);
    write_reg(ADDR_TR_GAIN, 16'h00B3);
  endtask

  task automatic wait_symbols(input int bound, input string context_text);
    watch_valid();
    while (first_valid < 0 && cycle < watch_from + bound)
      @(negedge clk_core);
    if (first_valid < 0)
      fail($sformatf("%s: no valid symbol within %0d cycles", context_text, bound));
  endtask

  // reg reset during a write: only the cut write may or may not land
  task automatic reg_reset_during_write(input real delay, input real width, input bit check_all, input bit write_first);
    logic [15:0] old_value;
    logic [15:0] new_value;
    logic [15:0] other_value;
    logic [15:0] rdata;
    bit acknowledged;
    bit landed_known;
    int reset_edge;
    int release_edge;
    int latest;
    string what;

    old_value = shadow[ADDR_CR_FREQ];
    new_value = old_value ^ 16'h5A5A;
    what = $sformatf("register port reset %.1f ns into a write, %.1f ns wide", delay, width);
    @(negedge clk_reg);
    fork
      reg_transfer(1'b1, ADDR_CR_FREQ, new_value, 1'b0, rdata, acknowledged);
      begin
        #(delay);
        rst_reg_n = 1'b0;
        reset_edge = reg_edges;
        #(width);
        @(negedge clk_reg);
        #(1.3);
      end
    join
    landed_known = acknowledged;

    // first access in the first cycle after the release
    if (reg_rdata !== 16'h0000 || reg_ack !== 1'b0)
      fail($sformatf("register port reset: reg_ack %b and reg_rdata %04h, expected 0 and 0000", reg_ack, reg_rdata));
    rst_reg_n = 1'b1;
    release_edge = reg_edges;
    if (write_first) begin
      other_value = shadow[ADDR_CR_GAIN] ^ 16'h0055;
      reg_transfer(1'b1, ADDR_CR_GAIN, other_value, 1'b0, rdata, acknowledged);
      if (acknowledged && rdata !== shadow[ADDR_CR_GAIN])
        fail($sformatf("%s: the first write after it, to CR_GAIN, answered %04h, the register held %04h",
                       what, rdata, shadow[ADDR_CR_GAIN]));
      shadow[ADDR_CR_GAIN] = other_value;
    end else
      reg_transfer(1'b0, ADDR_CR_FREQ, 16'h0, 1'b0, rdata, acknowledged);

    // The request is captured on the third clk_reg edge after the release, as R0, and accepted once
    // the cut transfer has left the handshake, at most eight clk_reg cycles after the reset began.
    latest = (release_edge + 4 > reset_edge + 9) ? release_edge + 4 : reset_edge + 9;
    if (!acknowledged)
      fail({what, ": the access in the first cycle after the release was not acknowledged"});
    else if (ack_rise_edge < release_edge + 9 || ack_rise_edge > latest + 6)
      fail($sformatf("%s: reg_ack of the first access rose on clk_reg edge %0d after the release, expected %0d to %0d",
                     what, ack_rise_edge - release_edge, 9, latest + 6 - release_edge));

    if (write_first)
      read_reg(ADDR_CR_FREQ, rdata);
    if (landed_known && rdata !== new_value)
      fail($sformatf("write acknowledged before the register port reset was lost: CR_FREQ %04h, expected %04h",
                     rdata, new_value));
    else if (rdata !== old_value && rdata !== new_value)
      fail($sformatf("%s: CR_FREQ %04h, expected %04h or %04h", what, rdata, old_value, new_value));
    shadow[ADDR_CR_FREQ] = rdata;
    if (check_all)
      check_config(what, {1'b0, ADDR_CR_FREQ});
    else begin
      check_reg(ADDR_CR_GAIN, shadow[ADDR_CR_GAIN], what);
      check_reg(ADDR_LATENCY, shadow[ADDR_LATENCY], what);
      check_reg(offset_address(7), shadow[offset_address(7)], what);
    end
  endtask

  // core reset at one alignment of a read or a write
  task automatic core_reset_during_access(input bit write, input real delay, input real width);
    logic [15:0] rdata;
    logic [15:0] expected;
    bit acknowledged;
    real reset_start;
    real reset_end;
    real requested_at;
    real acknowledged_at;
    int first_edge;
    int release_edge;
    int ack_edge;
    string what;

    write_reg(ADDR_LATENCY, 16'h0123);
    @(negedge clk_reg);
    reset_start = $realtime + ((delay > 0.0) ? delay : 0.0);
    reset_end = reset_start + width;
    fork
      begin
        if (delay < 0.0)
          #(-delay);
        reg_transfer(write, ADDR_LATENCY, 16'h0456, 1'b0, rdata, acknowledged);
      end
      begin
        if (delay > 0.0)
          #(delay);
        core_reset_pulse(width);
      end
    join
    acknowledged_at = ack_rise_time;
    requested_at = req_time;
    ack_edge = ack_rise_edge - request_edge;
    release_edge = core_release_edge - request_edge;
    what = $sformatf("core reset %.1f ns from a %s request, %.1f ns wide%s", delay, write ? "write" : "read", width,
                     test_mode ? " in test mode" : "");
    if (!acknowledged) begin
      fail({what, ": request not completed"});
      return;
    end

    // A transfer that the reset held runs with the normal timing once the bridge leaves reset. Its
    // internal request rises at R2, or on the third clk_reg edge after the release (the first in
    // test mode), and reg_ack rises four or five edges after that.
    if (acknowledged_at >= reset_start) begin
      first_edge = release_edge + (test_mode ? 1 : 3);
      if (first_edge < 2)
        first_edge = 2;
      if (ack_edge < first_edge + 4 || ack_edge > first_edge + 5)
        fail($sformatf("%s: reg_ack rose at R%0d with the reset released before R%0d, expected R%0d or R%0d",
                       what, ack_edge, release_edge + 1, first_edge + 4, first_edge + 5));
    end

    // a write whose reg_ack rose before the reset is cleared by it, a held one is made after it
    if (write) begin
      if (acknowledged_at < reset_start)
        expected = 16'h0100;
      else begin
        expected = 16'h0456;
        shadow[ADDR_LATENCY] = 16'h0456;
      end
      check_reg(ADDR_LATENCY, expected, $sformatf("%s, reg_ack rose %.1f ns after the request", what,
                                                  acknowledged_at - requested_at));
    end else begin
      expected = (acknowledged_at < reset_start) ? 16'h0123 : 16'h0100;
      if (rdata !== expected)
        fail($sformatf("%s: read %04h, expected %04h (reg_ack rose %.1f ns after the request)",
                       what, rdata, expected, acknowledged_at - requested_at));
      check_reg(ADDR_LATENCY, 16'h0100, what);
    end
    check_reg(ADDR_ID, ID_VALUE, what);
    check_reg(ADDR_CR_FREQ, 16'h0000, what);
  endtask

  // a master that keeps reg_req high through a core reset after its acknowledge
  task automatic held_request_through_reset(input bit write, input real hold_before, input real width);
    logic [15:0] rdata;
    bit acknowledged;
    string what;

    what = $sformatf("%s held %.1f ns after reg_ack through a core reset", write ? "write" : "read", hold_before);
    write_reg(ADDR_CR_GAIN, 16'h0033);
    @(negedge clk_reg);
    reg_transfer(write, ADDR_CR_FREQ, 16'h2468, 1'b1, rdata, acknowledged);
    if (!acknowledged) begin
      fail({what, ": not acknowledged"});
      return;
    end
    #(hold_before);
    core_reset_pulse(width);
    repeat (12) @(negedge clk_reg);
    reg_req = 1'b0;
    wait_ack_low();
    repeat (2) @(negedge clk_reg);

    // the write was acknowledged before the reset, so the reset clears it and a repeat would show
    check_reg(ADDR_CR_FREQ, 16'h0000, what);
    check_reg(ADDR_CR_GAIN, 16'h00A4, what);
    write_reg(ADDR_CR_GAIN, 16'h0077);
    check_reg(ADDR_CR_GAIN, 16'h0077, what);
    check_reg(ADDR_ID, ID_VALUE, what);
  endtask

  // In test mode the pins drive the resets directly, so a pulse between two clk_core edges must clear
  // the core by itself. An event flagged on the edge before the pulse must not reach the sticky bits.
  task automatic sticky_event_at_reset(input bit bad_pair);
    logic [15:0] status;
    string what;

    what = $sformatf("core reset pulse in test mode just after %s", bad_pair ? "a bad pair" : "a gap");
    wait_cycles(50);
    @(posedge clk_core);
    #(1.0);
    if (bad_pair)
      inject_bad_tag = 1'b1;
    else
      inject_gap = 1'b1;

    // driven on the falling edge, taken by the input register and flagged on the next two edges
    @(negedge clk_core);
    repeat (2) @(posedge clk_core);
    #(0.25 * core_period);
    core_reset_pulse(0.3 * core_period);
    wait_cycles(50);
    read_status(status);
    if (status[3:0] !== 4'h0)
      fail($sformatf("%s: STATUS %04h, expected no sticky bit apart from TR_CLAMP", what, status));
  endtask

  task automatic test_mode_resets();
    real end_offsets [3] = '{0.7, 3.1, 5.9};
    real width;

    test_mode = 1'b1;
    sticky_event_at_reset(1'b1);
    sticky_event_at_reset(1'b0);

    // a short pulse released just before each clk_reg edge of a read and of a write
    width = 1.2;
    foreach (end_offsets[round])
      for (int edge_index = 1; edge_index <= 11; edge_index++) begin
        core_reset_during_access(1'b0, 20.0 + 40.0 * edge_index - end_offsets[round] - width, width);
        core_reset_during_access(1'b1, 20.0 + 40.0 * edge_index - end_offsets[round] - width, width);
      end
    test_mode = 1'b0;
  endtask

  task automatic test_resets();
    logic [15:0] rdata;
    real duration;
    real delay;
    real widths [3] = '{37.3, 123.1, 412.9};
    int step;
    bit acknowledged;

    watchdog_limit = 400000;
    reset_all(1'b0);
    read_pad_base();
    @(negedge clk_reg);
    read_reg(ADDR_ID, rdata);
    duration = $realtime - req_time;
    note($sformatf("a read takes %.1f ns to reg_ack and %.1f ns in all", ack_time - req_time, duration));
    configure_busy();
    start_traffic();
    wait_symbols(int'(shadow[ADDR_LATENCY]) + 2500, "traffic after configuration");
    wait_cycles(200);

    // a register port reset must not disturb the symbol stream
    low_run_limit = 3;
    step = 0;
    for (delay = 3.1; delay < duration + 40.0; delay += 7.9) begin
      reg_reset_during_write(delay, (step % 3 == 0) ? 41.0 : (step % 3 == 1) ? 157.0 : 4.3, step % 6 == 0,
                             step % 4 >= 2);
      step++;
    end
    low_run_limit = 0;
    check_config("after the register port resets", 9'h100);

    // core reset in mid-traffic, with a sticky bit set before it
    inject_gap = 1'b1;
    wait_cycles(10);
    check_status_bit(GAP, 1'b1, "gap before the core reset");
    assert_core_reset();
    #(5.3 * core_period);
    release_core_reset();
    reg_transfer(1'b0, ADDR_LATENCY, 16'h0, 1'b0, rdata, acknowledged);
    if (!acknowledged || rdata !== 16'h0100)
      fail($sformatf("read in the first cycle after a core reset: LATENCY %04h, expected 0100", rdata));
    read_status(rdata);
    if (rdata[4:0] !== 5'h00)
      fail($sformatf("sticky STATUS bits %02h after a core reset, expected 00", rdata[4:0]));
    check_config("after a core reset in mid-traffic", 9'h100);
    wait_symbols(int'(shadow[ADDR_LATENCY]) + 300, "after a core reset in mid-traffic");
    check_status(16'h0000 | (1 << ALIGNED) | (1 << READY), 1'b1, "after a core reset in mid-traffic");

    // write in the first cycle after a core reset
    assert_core_reset();
    #(3.7 * core_period);
    release_core_reset();
    reg_transfer(1'b1, ADDR_CR_FREQ, 16'h3C3C, 1'b0, rdata, acknowledged);
    shadow[ADDR_CR_FREQ] = 16'h3C3C;
    check_config("write in the first cycle after a core reset", 9'h100);

    // requests made during a core reset are held until it ends
    @(negedge clk_reg);
    assert_core_reset();
    fork
      begin
        #(61.0);
        reg_transfer(1'b1, ADDR_CR_FREQ, 16'h7777, 1'b0, rdata, acknowledged);
      end
      begin
        #(480.0);
        release_core_reset();
      end
    join
    if (!acknowledged || ack_time < core_reset_time + 480.0)
      fail("write made during a core reset was not held until the release");
    shadow[ADDR_CR_FREQ] = 16'h7777;
    check_reg(ADDR_CR_FREQ, 16'h7777, "write made during a core reset");
    write_reg(ADDR_LATENCY, 16'h0155);
    @(negedge clk_reg);
    assert_core_reset();
    fork
      begin
        #(23.0);
        reg_transfer(1'b0, ADDR_LATENCY, 16'h0, 1'b0, rdata, acknowledged);
      end
      begin
        #(250.0);
        release_core_reset();
      end
    join
    if (!acknowledged || rdata !== 16'h0100)
      fail($sformatf("read made during a core reset: LATENCY %04h, expected the reset value 0100", rdata));

    // core reset swept over reads and writes
    step = 0;
    for (delay = -180.3; delay < duration + 100.0; delay += 9.7) begin
      core_reset_during_access(1'b0, delay, widths[step % 3]);
      core_reset_during_access(1'b1, delay + 4.1, widths[(step + 1) % 3]);
      step++;
    end

    // held request through a core reset
    held_request_through_reset(1'b1, 10.0, 90.0);
    held_request_through_reset(1'b1, 130.0, 400.0);
    held_request_through_reset(1'b0, 47.0, 60.0);

    // the same with the reset synchronizers bypassed
    test_mode_resets();

    // nothing from before a reset in mid-traffic may reach the model's output
    low_run_limit = 0;
    wait_symbols(int'(shadow[ADDR_LATENCY]) + 300, "traffic before the last core reset");
    play_case("deskew_a", 1'b1);
  endtask

  //--------------------------------------------------------------------------
  // configuration through the register port
  function automatic bit is_listed(input logic [7:0] address);
    return is_rw(address) || address == ADDR_ID || address == ADDR_STATUS || address == ADDR_TR_WORD
           || address == ADDR_CR_INTEG || address == ADDR_PAD;
  endfunction

  task automatic check_unlisted(input string context_text);
    for (int a = 0; a < 256; a++)
      if (!is_listed(8'(a)))
        check_reg(8'(a), 16'h0000, context_text);
  endtask

  // a write that moves the read pointer blanks the output for pad + P + F from its arrival
  task automatic blanking_write(input logic [7:0] address, input logic [15:0] data);
    int pad;
    int lowest;
    int requested;
    int written;
    logic [15:0] status;
    logic [15:0] pad_read;
    string what;

    what = $sformatf("write of %04h to %02h in mid-traffic", data, address);
    low_run_limit = 0;
    write_reg(address, data);
    requested = req_cycle;
    written = ack_cycle;
    pad = expected_pad();
    // the write lands at least three clk_reg cycles before reg_ack rises, so 8 cycles before it is seen
    for (int c = written - 8; c <= cycle; c++)
      if (valid_history[c % 4096])
        fail($sformatf("%s: sym_valid high at edge %0d, reg_ack seen at edge %0d", what, c, written));
    hold_quiet(written + pad, "blanking through the new pad");
    read_status(status);
    if (ack_cycle < written + pad && !status[BLANKING])
      fail($sformatf("%s: STATUS %04h without BLANKING inside the window", what, status));
    read_reg(ADDR_PAD, pad_read);
    if (int'(pad_read) != pad)
      fail($sformatf("%s: PAD reads %0d, expected %0d", what, pad_read, pad));

    watch_from = written + 1;
    first_valid = -1;
    for (int c = written + 1; c <= cycle; c++)
      if (first_valid < 0 && valid_history[c % 4096])
        first_valid = c;
    while (first_valid < 0 && cycle < written + pad + 200)
      @(negedge clk_core);
    lowest = requested + pad + pad_base;
    if (first_valid >= 0 && first_valid < lowest)
      fail($sformatf("%s: first valid symbol at edge %0d, before the window of pad + P + F ends at %0d",
                     what, first_valid, lowest));
    note($sformatf("%s: request at edge %0d, reg_ack at %0d, pad %0d, first valid symbol at %0d",
                   what, requested, written, pad, first_valid));
    if (first_valid < 0)
      fail($sformatf("%s: no valid symbol within pad + 200 cycles of reg_ack", what));
    wait_cycles(20);
    low_run_limit = 3;
  endtask

  // computed pads on both sides of each limit, with the sticky bit cleared after each change
  task automatic check_pad_limits();
    int raw_pads [4] = '{3, 4, 2040, 2041};
    logic [7:0] offsets [8];
    bit outside;
    string what;

    shadow_offsets(offsets);
    foreach (raw_pads[i]) begin
      outside = raw_pads[i] < 4 || raw_pads[i] > 2040;
      what = $sformatf("computed pad %0d", raw_pads[i]);
      write_reg(ADDR_LATENCY, 16'(raw_pads[i] + pad_base + min_arrival(offsets)));
      write_reg(ADDR_STATUS, 16'h0008);
      check_reg(ADDR_PAD, 16'(expected_pad()), what);
      check_status_bit(PAD_CLAMP, outside, what);
    end
    write_reg(ADDR_LATENCY, 16'h0100);
    check_status_bit(PAD_CLAMP, 1'b1, "PAD_CLAMP once the pad is back in range");
    write_reg(ADDR_STATUS, 16'h0008);
    check_status_bit(PAD_CLAMP, 1'b0, "PAD_CLAMP after a write of 1");
  endtask

  // the three settings of equal smallest offset and a random one
  task automatic check_pad_settings();
    logic [7:0] settings [4][8] = '{
      '{8'd0, 8'd0, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1},
      '{8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0, 8'd0},
      '{8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd1, 8'd0, 8'd0},
      '{8'd37, 8'd5, 8'd212, 8'd9, 8'd4, 8'd88, 8'd6, 8'd131}
    };
    logic [15:0] pad;
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 8; s++)
        write_reg(offset_address(s), {8'h00, settings[i][s]});
      read_reg(ADDR_PAD, pad);
      if (int'(pad) != expected_pad())
        fail($sformatf("offset setting %0d: PAD reads %0d, expected %0d", i, pad, expected_pad()));
    end
    for (int s = 0; s < 8; s++)
      write_reg(offset_address(s), 16'h0000);
  endtask

  task automatic test_config();
    logic [15:0] rdata;
    logic [15:0] status;
    logic [15:0] pad;
    logic [15:0] patterns [4] = '{16'hFFFF, 16'h0000, 16'hA5A5, 16'h5A5A};
    int live;

    watchdog_limit = 300000;
    reset_all(1'b0);
    wait_blanking_done(3000);

    // reset values
    check_config("reset value", 9'h100);
    check_reg(ADDR_STATUS, 16'h0000, "reset value");
    check_reg(ADDR_CR_INTEG, 16'h0000, "reset value");
    // with no strobe the summed word is TR_PERIOD itself
    check_reg(ADDR_TR_WORD, 16'h0083, "TR_WORD with the loop idle at TR_PERIOD 0833");
    read_pad_base();
    note($sformatf("PAD %0d at the reset configuration, so P + F = %0d", expected_pad(), pad_base));
    check_unlisted("unlisted address");

    // write and read back every register
    foreach (patterns[i]) begin
      for (int r = 0; r < RW_COUNT; r++) begin
        write_reg(RW_ADDRESSES[r], patterns[i]);
        check_reg(RW_ADDRESSES[r], shadow[RW_ADDRESSES[r]], $sformatf("readback of %04h", patterns[i]));
      end
      check_config($sformatf("after writing %04h everywhere", patterns[i]), 9'h100);
    end
    for (int r = 0; r < RW_COUNT; r++)
      write_reg(RW_ADDRESSES[r], reset_value(RW_ADDRESSES[r]));
    wait_blanking_done(3000);
    write_reg(ADDR_STATUS, 16'hFFFF);
    check_reg(ADDR_STATUS, 16'h0000, "sticky bits after a write of ones");

    // offset clamp
    write_reg(offset_address(3), 16'h00FA);
    check_reg(offset_address(3), 16'h00FA, "offset 250");
    check_status_bit(OFFSET_CLAMP, 1'b0, "offset 250");
    write_reg(offset_address(3), 16'h00FB);
    check_reg(offset_address(3), 16'h00FA, "offset 251");
    check_status_bit(OFFSET_CLAMP, 1'b1, "offset 251");
    write_reg(ADDR_STATUS, 16'h0000);
    check_status_bit(OFFSET_CLAMP, 1'b1, "write of zero to STATUS");
    write_reg(ADDR_STATUS, 16'h0004);
    check_status_bit(OFFSET_CLAMP, 1'b0, "OFFSET_CLAMP after a write of 1");
    write_reg(offset_address(5), 16'h00FF);
    check_reg(offset_address(5), 16'h00FA, "offset 255");
    check_status_bit(OFFSET_CLAMP, 1'b1, "offset 255");
    write_reg(offset_address(3), 16'h0000);
    write_reg(offset_address(5), 16'h0000);
    write_reg(ADDR_STATUS, 16'h0004);
    wait_blanking_done(3000);
    check_status(16'h0000, 1'b0, "OFFSET_CLAMP after a write of 1");

    // every offset value, each stored value checked by the answer to the next write of its register
    for (int value = 0; value < 256; value++) begin
      write_reg(offset_address(value % 8), 16'(value));
      check_status_bit(OFFSET_CLAMP, value > 250, $sformatf("offset %0d", value));
      if (value > 250)
        write_reg(ADDR_STATUS, 16'h0004);
    end
    for (int s = 0; s < 8; s++)
      write_reg(offset_address(s), 16'h0000);
    write_reg(ADDR_STATUS, 16'h000C);
    wait_blanking_done(3000);
    check_status(16'h0000, 1'b0, "after every offset value");

    // pad clamp at both ends
    write_reg(ADDR_LATENCY, 16'h0FFF);
    check_reg(ADDR_PAD, 16'd2040, "LATENCY 0FFF");
    check_status_bit(PAD_CLAMP, 1'b1, "LATENCY 0FFF");
    write_reg(ADDR_LATENCY, 16'h0100);
    check_reg(ADDR_PAD, 16'(expected_pad()), "LATENCY back to 0100");
    write_reg(ADDR_STATUS, 16'h0008);
    check_status_bit(PAD_CLAMP, 1'b0, "PAD_CLAMP after a write of 1");
    write_reg(ADDR_LATENCY, 16'h0000);
    check_reg(ADDR_PAD, 16'd4, "LATENCY 0");
    check_status_bit(PAD_CLAMP, 1'b1, "LATENCY 0");
    write_reg(ADDR_LATENCY, 16'h0100);
    write_reg(ADDR_STATUS, 16'h0008);
    for (int s = 0; s < 8; s++)
      write_reg(offset_address(s), 16'd70);
    check_reg(ADDR_PAD, 16'd4, "all offsets 70 at LATENCY 0100");
    check_status_bit(PAD_CLAMP, 1'b1, "all offsets 70 at LATENCY 0100");
    for (int s = 0; s < 8; s++)
      write_reg(offset_address(s), 16'h0000);
    write_reg(ADDR_STATUS, 16'h0008);
    check_status_bit(PAD_CLAMP, 1'b0, "PAD_CLAMP after a write of 1");
    check_pad_limits();
    check_pad_settings();

    // read-only and unlisted addresses ignore writes
    read_reg(ADDR_PAD, pad);
    write_reg(ADDR_ID, 16'h1234);
    write_reg(ADDR_TR_WORD, 16'hFFFF);
    write_reg(ADDR_CR_INTEG, 16'hFFFF);
    write_reg(ADDR_PAD, 16'h0005);
    for (int a = 0; a < 256; a++)
      if (!is_listed(8'(a)))
        write_reg(8'(a), 16'hFFFF);
    check_reg(ADDR_PAD, pad, "PAD after a write to it");
    check_reg(ADDR_CR_INTEG, 16'h0000, "CR_INTEG after a write to it");
    check_reg(ADDR_TR_WORD, 16'h0083, "TR_WORD after a write to it");
    check_unlisted("unlisted address after writes");
    check_config("after writes to read-only and unlisted addresses", 9'h100);

    // no sticky bit before alignment, ALIGNED and READY once aligned
    wait_blanking_done(3000);
    check_reg(ADDR_STATUS, 16'h0000, "before any traffic");
    wait_cycles(30);
    traffic_phase = 2'd1;
    inject_bad_tag = 1'b1;
    source = SOURCE_TRAFFIC;
    wait_cycles(40);
    read_status(status);
    if (status[1:0] !== 2'b00 || !status[ALIGNED] || !status[READY])
      fail($sformatf("STATUS %04h after a bad pair before alignment, expected ALIGNED and READY without BAD_TAG or GAP",
                     status));
    wait_symbols(int'(shadow[ADDR_LATENCY]) + 300, "traffic after alignment");
    wait_cycles(50);
    low_run_limit = 3;

    // offset and latency changes in mid-traffic
    blanking_write(ADDR_LATENCY, 16'h0190);
    blanking_write(offset_address(6), 16'h0002);
    blanking_write(offset_address(7), 16'h0002);
    blanking_write(offset_address(0), 16'h0009);
    blanking_write(ADDR_LATENCY, 16'h00E0);
    blanking_write(offset_address(2), 16'h0003);

    // other writes take effect without blanking
    write_reg(ADDR_CR_FREQ, 16'h0040);
    write_reg(ADDR_CR_GAIN, 16'h0093);
    write_reg(ADDR_TR_GAIN, 16'h00B2);
    write_reg(ADDR_TR_PERIOD, 16'h0834);
    write_reg(ADDR_CTRL, 16'h0002);
    write_reg(ADDR_CTRL, 16'h0000);
    wait_cycles(400);
    check_config("after changes in mid-traffic", 9'h100);

    // bad tags and gaps, each with its own sticky bit
    write_reg(ADDR_STATUS, 16'h001F);
    live = (1 << ALIGNED) | (1 << READY);
    check_status(16'(live), 1'b1, "steady traffic");
    inject_gap = 1'b1;
    wait_cycles(10);
    check_status(16'(live | (1 << GAP)), 1'b1, "one cycle with smp_valid low");
    inject_bad_tag = 1'b1;
    wait_cycles(10);
    check_status(16'(live | (1 << GAP) | (1 << BAD_TAG)), 1'b1, "a pair with bad tags");
    write_reg(ADDR_STATUS, 16'h0701);
    check_status(16'(live | (1 << GAP)), 1'b1, "BAD_TAG after a write of 1");
    write_reg(ADDR_STATUS, 16'h0002);
    check_status(16'(live), 1'b1, "GAP after a write of 1");
    inject_wrong_phase = 1'b1;
    wait_cycles(10);
    check_status(16'(live | (1 << BAD_TAG)), 1'b1, "a pair in the wrong phase");
    write_reg(ADDR_STATUS, 16'h0001);
    check_status(16'(live), 1'b1, "BAD_TAG after a write of 1");
    inject_odd_lane0 = 1'b1;
    wait_cycles(10);
    check_status(16'(live | (1 << BAD_TAG)), 1'b1, "a pair with an odd lane 0 tag");
    write_reg(ADDR_STATUS, 16'h0001);
    check_status(16'(live), 1'b1, "BAD_TAG after a write of 1");
    low_run_limit = 0;
  endtask

  //--------------------------------------------------------------------------
  // large offsets programmed right after a core reset while samples flow
  task automatic startup_sequence(input logic [11:0] latency, input logic [7:0] offsets [8], input string what);
    logic [15:0] status;
    int frames;
    int ready_min;
    int ready_max;
    int bound;
    int release_edge;

    release_edge = core_release_cycle;
    write_reg(ADDR_LATENCY, {4'h0, latency});
    for (int s = 0; s < 8; s++)
      write_reg(offset_address(s), {8'h00, offsets[s]});
    frames = 1 + max_offset(offsets);
    ready_min = release_edge + 4 * frames;
    ready_max = ready_min + 60;
    bound = 4 * max_offset(offsets) + int'(latency) - K_MAX - min_arrival(offsets);
    hold_quiet(release_edge + bound, {"before the first frame that every offset can reach, ", what});
    note($sformatf("%s: offsets written by edge %0d, READY due at edge %0d, first symbol not before %0d",
                   what, cycle, ready_min, release_edge + bound));
    if (cycle >= ready_min - 100)
      fail("offsets were written too late for the check");

    do begin
      read_status(status);
      if (status[READY] && ack_cycle < ready_min)
        fail($sformatf("%s: READY at edge %0d, before %0d frames were written", what, ack_cycle, frames));
      if (!status[ALIGNED] && req_cycle > release_edge + 40)
        fail($sformatf("%s: ALIGNED low at edge %0d", what, req_cycle));
      if (status[PAD_CLAMP])
        fail($sformatf("%s: PAD_CLAMP set", what));
      if (!status[READY] && req_cycle > ready_max)
        fail($sformatf("%s: READY still low at edge %0d", what, req_cycle));
    end while (!status[READY] && req_cycle <= ready_max);

    watch_valid();
    while (first_valid < 0 && cycle < release_edge + bound + 300)
      @(negedge clk_core);
    note($sformatf("%s: first valid symbol at edge %0d", what, first_valid));
    if (first_valid < 0)
      fail($sformatf("%s: no valid symbol by edge %0d", what, release_edge + bound + 300));
    wait_cycles(20);
    low_run_limit = 3;
    wait_cycles(1500);
    low_run_limit = 0;
  endtask

  task automatic test_startup();
    logic [7:0] first_offsets [8] = '{8'd200, 8'd180, 8'd160, 8'd190, 8'd150, 8'd170, 8'd140, 8'd200};
    logic [7:0] second_offsets [8] = '{8'd250, 8'd230, 8'd240, 8'd245, 8'd250, 8'd235, 8'd249, 8'd238};

    watchdog_limit = 100000;
    start_traffic();
    reset_all(1'b1);
    startup_sequence(12'd900, first_offsets, "from power-up");

    assert_core_reset();
    #(7.77 * core_period);
    release_core_reset();
    startup_sequence(12'd1200, second_offsets, "after a core reset in mid-traffic");
  endtask

  //--------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    reset_shadow();
    $display("%s: clk_core period %.3f ns, clk_reg period %.1f ns", test_name, core_period, 2.0 * REG_HALF_PERIOD);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "deskew_a" || test_name == "deskew_b" || test_name == "deskew_c" || test_name == "deskew_r")
      test_deskew(test_name);
    else if (test_name == "min_latency")
      test_min_latency();
    else if (test_name == "late_start")
      test_late_start();
    else if (test_name == "ceiling")
      test_ceiling();
    else if (test_name == "rate_step")
      test_rate_step();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "config")
      test_config();
    else if (test_name == "startup")
      test_startup();
    else if (test_name == "pause")
      test_pause();
    else if (test_name == "reset_stale")
      test_reset_stale();
    else
      fail($sformatf("unknown test %s", test_name));

    // a second case in the same run, because sign-off takes at most twelve runs
    if ($value$plusargs("also=%s", test_name)) begin
      if (test_name == "pause")
        test_pause();
      else if (test_name == "reset_stale")
        test_reset_stale();
      else
        fail($sformatf("unknown test %s after +also", test_name));
    end
    finish_bench();
  end

endmodule
