// Netlist patch of the lock ECO: the new logic between the released registers, synthesized
// alone and stitched into the routed database. Its ports are nets of that database.
module lock_patch #(
  parameter logic [11:0] LOCK_THR_RESET = 12'h000
) (
  input  logic               clk,
  input  logic               reg_clk,
  input  logic               cfg_clk,
  input  logic               rst_n,

  input  logic               error_valid,
  input  logic signed [13:0] error,
  input  logic               cr_open,

  input  logic               request,
  input  logic               cfg_ack,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_addr,
  input  logic [11:0]        cfg_wdata,
  input  logic [11:0]        rdata_old,
  output logic [11:0]        rdata_new
);

  logic        cr_lock;
  logic        cr_lock_fall;
  logic [11:0] lock_thr;

  carrier_lock u_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .error_valid  (error_valid),
    .error        (error),
    .cr_open      (cr_open),
    .lock_thr     (lock_thr),
    .cr_lock      (cr_lock),
    .cr_lock_fall (cr_lock_fall)
  );

  cfg_lock_patch #(
    .LOCK_THR_RESET (LOCK_THR_RESET)
  ) u_cfg (
    .reg_clk      (reg_clk),
    .clk          (cfg_clk),
    .rst_n        (rst_n),
    .request      (request),
    .cfg_ack      (cfg_ack),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cr_lock      (cr_lock),
    .cr_lock_fall (cr_lock_fall),
    .rdata_old    (rdata_old),
    .rdata_new    (rdata_new),
    .lock_thr     (lock_thr)
  );

endmodule

// The configuration side: LOCK_THR on the registers' gated clock, the CR_UNLOCK sticky bit, and
// the read data at the capture register's D pins, where 1.0 reads 0 at LOCK_THR, 0 at STATUS
// bits 5 and 11, and 0xCD01 at ID.
module cfg_lock_patch #(
  parameter logic [11:0] LOCK_THR_RESET = 12'h000
) (
  input  logic        reg_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [11:0] cfg_wdata,
  input  logic        cr_lock,
  input  logic        cr_lock_fall,
  input  logic [11:0] rdata_old,
  output logic [11:0] rdata_new,
  output logic [11:0] lock_thr
);

  logic access;
  logic select_lock_thr;
  logic select_status;
  logic select_id;
  logic unlock_clear;
  logic cr_unlock;

  assign access          = request && !cfg_ack;
  assign select_lock_thr = access && cfg_addr == 8'h15;
  assign select_status   = access && cfg_addr == 8'h02;
  assign select_id       = access && cfg_addr == 8'h00;
  assign unlock_clear    = select_status && cfg_write && cfg_wdata[5];

  // the gate opens only for writes, as for every writable register
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_thr <= LOCK_THR_RESET;
    end else if (cfg_addr == 8'h15) begin
      lock_thr <= cfg_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_unlock <= 1'b0;
    end else begin
      cr_unlock <= cr_lock_fall || (cr_unlock && !unlock_clear);
    end
  end

  // read data
  always_comb begin
    rdata_new = rdata_old | (select_lock_thr ? lock_thr : 12'h000);
    rdata_new[0] = (rdata_old[0] && !select_id) || (select_lock_thr && lock_thr[0]);
    rdata_new[1] = rdata_old[1] || select_id || (select_lock_thr && lock_thr[1]);
    rdata_new[5] = rdata_new[5] || (select_status && cr_unlock);
    rdata_new[11] = rdata_new[11] || (select_status && cr_lock);
  end

endmodule
