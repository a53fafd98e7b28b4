// Configuration and status registers in clk_core, the core side of the register port.
// cfg_req is synchronized, and its rising edge performs one access with the address and
// data that reg_bridge holds stable. The read data is held and cfg_ack follows the
// synchronized request one cycle later, so it rises after the access and falls after cfg_req.
// The writable registers share one clock gate, which is their write enable.
module cfg_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,

  output logic [63:0] offsets,
  output logic [11:0] latency,
  output logic [15:0] tr_period,
  output logic [3:0]  tr_kp,
  output logic [3:0]  tr_ki,
  output logic        tr_open,
  output logic [15:0] cr_freq,
  output logic [3:0]  cr_kp,
  output logic [3:0]  cr_ki,
  output logic        cr_open,
  output logic        blank_start,

  input  logic        bad_tag,
  input  logic        gap,
  input  logic        pad_clamp,
  input  logic        tr_clamp,
  input  logic        aligned,
  input  logic        ready,
  input  logic        blanking,
  /* verilator lint_off UNUSEDSIGNAL */
  // only bits 19:4 and 23:8 are visible at the port
  input  logic [19:0] tr_word,
  input  logic [23:0] cr_integ,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] pad
);

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_LATENCY   = 8'h10;
  localparam logic [7:0] ADDR_TR_PERIOD = 8'h11;
  localparam logic [7:0] ADDR_TR_GAIN   = 8'h12;
  localparam logic [7:0] ADDR_CR_FREQ   = 8'h13;
  localparam logic [7:0] ADDR_CR_GAIN   = 8'h14;
  localparam logic [7:0] ADDR_TR_WORD   = 8'h18;
  localparam logic [7:0] ADDR_CR_INTEG  = 8'h19;
  localparam logic [7:0] ADDR_PAD       = 8'h1A;

  localparam logic [15:0] ID_WORD    = 16'hCD01;
  localparam logic [7:0]  OFFSET_MAX = 8'd250;

  logic        request;
  logic        access;
  logic        write_strobe;
  logic        offset_select;
  logic        offset_write;
  logic        offset_over;
  logic [7:0]  offset_value;
  logic [4:0]  sticky;
  logic [4:0]  sticky_set;
  logic [4:0]  sticky_clear;
  logic [15:0] read_data;
  logic        gate_enable;
  logic        reg_clk;

  logic [1:0]  ctrl;
  logic [7:0]  offset [8];
  logic [7:0]  tr_gain;
  logic [7:0]  cr_gain;

  // request and acknowledge
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (request)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request;
    end
  end

  assign access        = request && !cfg_ack;
  assign write_strobe  = access && cfg_write;
  assign offset_select = cfg_addr[7:3] == 5'b00001;
  assign offset_write  = write_strobe && offset_select;
  assign offset_over   = cfg_wdata[7:0] > OFFSET_MAX;
  assign offset_value  = offset_over ? OFFSET_MAX : cfg_wdata[7:0];

  // Writable registers. The gate also opens during reset, so that they take their reset
  // values in a simulation that starts with the reset already low and never sees it fall.
  assign gate_enable = write_strobe || !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_en),
    .gated_clk   (reg_clk)
  );

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl      <= 2'b00;
      latency   <= 12'h100;
      tr_period <= 16'h0833;
      tr_gain   <= 8'hA2;
      cr_freq   <= 16'h0000;
      cr_gain   <= 8'hA4;
      for (int s = 0; s < 8; s++) begin
        offset[s] <= 8'd0;
      end
    end else begin
      case (cfg_addr)
        ADDR_CTRL:      ctrl <= cfg_wdata[1:0];
        ADDR_LATENCY:   latency <= cfg_wdata[11:0];
        ADDR_TR_PERIOD: tr_period <= cfg_wdata;
        ADDR_TR_GAIN:   tr_gain <= cfg_wdata[7:0];
        ADDR_CR_FREQ:   cr_freq <= cfg_wdata;
        ADDR_CR_GAIN:   cr_gain <= cfg_wdata[7:0];
        default:        ;
      endcase
      for (int s = 0; s < 8; s++) begin
        if (offset_select && cfg_addr[2:0] == 3'(s)) begin
          offset[s] <= offset_value;
        end
      end
    end
  end

  // sticky status, a set wins over a clear in the same cycle
  assign sticky_set   = {tr_clamp, pad_clamp, offset_write && offset_over, gap, bad_tag};
  assign sticky_clear = (write_strobe && cfg_addr == ADDR_STATUS) ? cfg_wdata[4:0] : 5'b00000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= 5'b00000;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // read data
  always_comb begin
    read_data = 16'h0000;
    case (cfg_addr)
      ADDR_ID:        read_data = ID_WORD;
      ADDR_CTRL:      read_data[1:0] = ctrl;
      ADDR_STATUS:    read_data = {5'b00000, blanking, ready, aligned, 3'b000, sticky};
      ADDR_LATENCY:   read_data[11:0] = latency;
      ADDR_TR_PERIOD: read_data = tr_period;
      ADDR_TR_GAIN:   read_data[7:0] = tr_gain;
      ADDR_CR_FREQ:   read_data = cr_freq;
      ADDR_CR_GAIN:   read_data[7:0] = cr_gain;
      ADDR_TR_WORD:   read_data = tr_word[19:4];
      ADDR_CR_INTEG:  read_data = cr_integ[23:8];
      ADDR_PAD:       read_data[10:0] = pad;
      default:        read_data = 16'h0000;
    endcase
    if (offset_select) begin
      read_data[7:0] = offset[cfg_addr[2:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 16'h0000;
    end else if (access) begin
      cfg_rdata <= read_data;
    end
  end

  // blanking restart on LATENCY and offset writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_start <= 1'b0;
    end else begin
      blank_start <= write_strobe && (cfg_addr == ADDR_LATENCY || offset_select);
    end
  end

  // configuration outputs
  assign tr_open = ctrl[0];
  assign cr_open = ctrl[1];
  assign tr_kp   = tr_gain[3:0];
  assign tr_ki   = tr_gain[7:4];
  assign cr_kp   = cr_gain[3:0];
  assign cr_ki   = cr_gain[7:4];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      offsets[8*s +: 8] = offset[s];
    end
  end

endmodule
