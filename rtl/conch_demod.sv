// Top of Conch-DEMOD, with the sample bus on the west edge, symbols on the east edge and registers on the north edge
module conch_demod #(
  parameter int BRANCH_TAPS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic [5:0]  smp_tag,
  output logic        sym_valid,
  output logic [15:0] sym_data,

  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in and scan_out are joined to the chains when scan is inserted
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic         core_rst_n;
  logic         reg_rst_n;
  logic         core_rst_reg_n;

  logic         frame_valid;
  logic [127:0] frame_data;
  logic         pair_valid;
  logic [47:0]  pair_data;
  logic         slot_valid;
  logic [23:0]  slot_data;
  logic         symbol_valid;
  logic [15:0]  symbol_data;

  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [15:0]  cfg_wdata;
  logic         cfg_ack;
  logic [15:0]  cfg_rdata;

  logic [63:0]  offsets;
  logic [11:0]  latency;
  logic [15:0]  tr_period;
  logic [3:0]   tr_kp;
  logic [3:0]   tr_ki;
  logic         tr_open;
  logic [15:0]  cr_freq;
  logic [3:0]   cr_kp;
  logic [3:0]   cr_ki;
  logic         cr_open;
  logic         blank_start;

  logic         aligned;
  logic         ready;
  logic         bad_tag;
  logic         gap;
  logic [19:0]  tr_word;
  logic         tr_clamp;
  logic [23:0]  cr_integ;
  logic [10:0]  pad;
  logic         pad_clamp;
  logic         blanking;

  // resets
  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_n)
  );

  // The core reset also enters clk_reg, to hold the register port's handshake while the core is in reset
  reset_sync u_core_reset_reg (
    .clk        (clk_reg),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_reg_n)
  );

  // datapath
  deskew_buffer u_deskew (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_tag     (smp_tag),
    .offsets     (offsets),
    .frame_valid (frame_valid),
    .frame_data  (frame_data),
    .aligned     (aligned),
    .ready       (ready),
    .bad_tag     (bad_tag),
    .gap         (gap)
  );

  synth_bank #(
    .BRANCH_TAPS (BRANCH_TAPS)
  ) u_synth (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .frame_valid (frame_valid),
    .frame_data  (frame_data),
    .pair_valid  (pair_valid),
    .pair_data   (pair_data)
  );

  timing_recovery u_timing (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .pair_valid (pair_valid),
    .pair_data  (pair_data),
    .tr_period  (tr_period),
    .tr_kp      (tr_kp),
    .tr_ki      (tr_ki),
    .tr_open    (tr_open),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .tr_word    (tr_word),
    .tr_clamp   (tr_clamp)
  );

  carrier_recovery u_carrier (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (slot_valid),
    .in_data   (slot_data),
    .cr_freq   (cr_freq),
    .cr_kp     (cr_kp),
    .cr_ki     (cr_ki),
    .cr_open   (cr_open),
    .out_valid (symbol_valid),
    .out_data  (symbol_data),
    .cr_integ  (cr_integ)
  );

  symbol_buffer #(
    .BRANCH_TAPS (BRANCH_TAPS)
  ) u_symbuf (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .slot_valid  (symbol_valid),
    .slot_data   (symbol_data),
    .latency     (latency),
    .offsets     (offsets),
    .blank_start (blank_start),
    .sym_valid   (sym_valid),
    .sym_data    (sym_data),
    .pad         (pad),
    .pad_clamp   (pad_clamp),
    .blanking    (blanking)
  );

  // register port
  reg_bridge u_bridge (
    .clk        (clk_reg),
    .rst_n      (reg_rst_n),
    .core_rst_n (core_rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata)
  );

  cfg_regs u_cfg (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .offsets     (offsets),
    .latency     (latency),
    .tr_period   (tr_period),
    .tr_kp       (tr_kp),
    .tr_ki       (tr_ki),
    .tr_open     (tr_open),
    .cr_freq     (cr_freq),
    .cr_kp       (cr_kp),
    .cr_ki       (cr_ki),
    .cr_open     (cr_open),
    .blank_start (blank_start),
    .bad_tag     (bad_tag),
    .gap         (gap),
    .pad_clamp   (pad_clamp),
    .tr_clamp    (tr_clamp),
    .aligned     (aligned),
    .ready       (ready),
    .blanking    (blanking),
    .tr_word     (tr_word),
    .cr_integ    (cr_integ),
    .pad         (pad)
  );

  // scan
  assign scan_out = 8'h00;

endmodule
