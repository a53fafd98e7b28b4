// North register port in clk_reg, and the request/acknowledge handshake into cfg_regs.
// An accepted request loads the held access and raises cfg_req. The acknowledge from
// clk_core returns through sync_2ff, cfg_req drops as soon as it is seen, reg_rdata is
// loaded on that edge and reg_ack rises one cycle later. reg_ack then holds until
// reg_req falls, and a new request is accepted only when the internal handshake is idle.
module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,

  output logic        cfg_req,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [15:0] cfg_rdata
);

  logic request;
  logic pending;
  logic answer;
  logic ack_seen;
  logic accept;

  // port request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // acknowledge from clk_core
  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (cfg_ack),
    .q     (ack_seen)
  );

  assign accept = request && !pending && !reg_ack && !cfg_req && !ack_seen && !answer;

  // The held access has no reset and loads only on accept. A reset therefore never
  // changes the address or data under an access that clk_core may be taking.
  always_ff @(posedge clk) begin
    if (accept) begin
      cfg_write <= reg_write;
      cfg_addr  <= reg_addr;
      cfg_wdata <= reg_wdata;
    end
  end

  // Internal handshake, on the core reset. A core reset drops cfg_req and the
  // acknowledge, and a pending access raises cfg_req again once the reset ends.
  // A reg reset leaves an access already in flight to finish and discards its answer.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_req <= 1'b0;
      answer  <= 1'b0;
    end else begin
      if (cfg_req) begin
        cfg_req <= !ack_seen;
      end else begin
        cfg_req <= pending && !ack_seen && !answer;
      end
      answer <= cfg_req && ack_seen;
    end
  end

  // port state and answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (accept) begin
        pending <= 1'b1;
      end else if (answer) begin
        pending <= 1'b0;
      end

      if (reg_ack) begin
        reg_ack <= request;
      end else begin
        reg_ack <= answer && pending;
      end

      if (cfg_req && ack_seen) begin
        reg_rdata <= cfg_rdata;
      end
    end
  end

endmodule
