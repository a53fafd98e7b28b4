// Constant-latency symbol buffer over two 512 x 32 macros.
// Every cycle one 16-bit slot enters, and each pair of slots is written as one
// word in the even cycle of a free-running counter. Odd cycles read the word
// that lies pad cycles back, and its two halves leave the output register in
// consecutive cycles. For an even pad the first half comes straight from the
// capture register and for an odd pad one cycle later from the held word, so
// the slot on the input in cycle w leaves the output register at edge
// w + pad + 2 for every pad and either phase of the counter.
module symbol_buffer #(
  parameter int BRANCH_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // unused, because no register group here is large enough for a clock gate
  input  logic        test_en,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        slot_valid,
  input  logic [15:0] slot_data,

  input  logic [11:0] latency,
  input  logic [63:0] offsets,
  input  logic        blank_start,

  output logic        sym_valid,
  output logic [15:0] sym_data,
  output logic [10:0] pad,
  output logic        pad_clamp,
  output logic        blanking
);

  // P + F: 29 pipeline cycles from the first deskew read address to this
  // unit's write register, and K + 3 outside them, where K = 2 BRANCH_TAPS + 4
  // is the filters' group delay in pairs (doc/plan.rst, Latency budget).
  // The blanking counter needs it to be at least 8.
  localparam int PIPELINE_FIXED = 29 + 2 * BRANCH_TAPS + 7;

  localparam logic [15:0] EMPTY_SLOT = 16'h0080;
  localparam logic [10:0] PAD_MIN    = 11'd4;
  localparam logic [10:0] PAD_MAX    = 11'd2040;

  localparam logic signed [13:0] RAW_MIN = 14'sd4;
  localparam logic signed [13:0] RAW_MAX = 14'sd2040;

  function automatic logic signed [10:0] smaller(logic signed [10:0] a, logic signed [10:0] b);
    smaller = (a < b) ? a : b;
  endfunction

  // Pad, stage 1: last arrival of each lane pair, 4 d(s) - floor(s/2)
  logic [3:0][10:0] pair_term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_term <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (offsets[16*c +: 8] < offsets[16*c+8 +: 8]) begin
          pair_term[c] <= {1'b0, offsets[16*c +: 8], 2'b00} - 11'(c);
        end else begin
          pair_term[c] <= {1'b0, offsets[16*c+8 +: 8], 2'b00} - 11'(c);
        end
      end
    end
  end

  // Pad, stages 2 and 3: smallest term
  logic [1:0][10:0]   half_min;
  logic signed [10:0] offset_min;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_min   <= '0;
      offset_min <= '0;
    end else begin
      half_min[0] <= smaller(pair_term[0], pair_term[1]);
      half_min[1] <= smaller(pair_term[2], pair_term[3]);
      offset_min  <= smaller(half_min[0], half_min[1]);
    end
  end

  // Pad, stages 4 and 5: subtract and clamp
  logic signed [13:0] pad_raw;
  logic [3:0]         pad_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_raw     <= '0;
      pad_settled <= '0;
      pad         <= PAD_MIN;
      pad_clamp   <= 1'b0;
    end else begin
      pad_raw     <= 14'(latency) - 14'(PIPELINE_FIXED) - 14'(offset_min);
      pad_settled <= {pad_settled[2:0], 1'b1};
      if (pad_raw < RAW_MIN) begin
        pad <= PAD_MIN;
      end else if (pad_raw > RAW_MAX) begin
        pad <= PAD_MAX;
      end else begin
        pad <= pad_raw[10:0];
      end
      // the stages hold reset values for four cycles, which must not set the sticky bit
      pad_clamp <= pad_settled[3] && (pad_raw < RAW_MIN || pad_raw > RAW_MAX);
    end
  end

  // Slot counter and word assembly
  logic [10:0] slot_count;
  logic        odd_cycle;
  logic [9:0]  word_count;
  logic [15:0] slot_in;
  logic [15:0] slot_low;
  logic [15:0] slot_high;

  assign odd_cycle  = slot_count[0];
  assign word_count = slot_count[10:1];
  assign slot_in    = slot_valid ? slot_data : EMPTY_SLOT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= slot_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (odd_cycle) begin
      slot_high <= slot_in;
    end else begin
      slot_low <= slot_in;
    end
  end

  // Macro requests, a write in even cycles and a read in odd cycles
  logic [9:0] read_word;
  logic [1:0] ram_enable;
  logic       ram_write;
  logic [8:0] ram_address;

  assign read_word = word_count + 10'd1 - pad[10:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_enable  <= 2'b00;
      ram_write   <= 1'b0;
      ram_address <= '0;
    end else if (odd_cycle) begin
      ram_enable  <= word_count[9] ? 2'b10 : 2'b01;
      ram_write   <= 1'b1;
      ram_address <= word_count[8:0];
    end else begin
      ram_enable  <= read_word[9] ? 2'b10 : 2'b01;
      ram_write   <= 1'b0;
      ram_address <= read_word[8:0];
    end
  end

  logic [31:0] ram0_data;
  logic [31:0] ram1_data;

  sram_512x32 ram0 (
    .clk          (clk),
    .chip_enable  (ram_enable[0]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   ({slot_high, slot_low}),
    .read_data    (ram0_data)
  );

  sram_512x32 ram1 (
    .clk          (clk),
    .chip_enable  (ram_enable[1]),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   ({slot_high, slot_low}),
    .read_data    (ram1_data)
  );

  // Capture at the macro pins
  logic [31:0] capture0;
  logic [31:0] capture1;

  always_ff @(posedge clk) begin
    capture0 <= ram0_data;
    capture1 <= ram1_data;
  end

  // Realignment
  logic [1:0]  read_select;
  logic [31:0] captured;
  logic [31:0] held_word;
  logic [15:0] next_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 2'b00;
    end else begin
      read_select <= {read_select[0], ram_enable[1]};
    end
  end

  assign captured = read_select[1] ? capture1 : capture0;

  always_ff @(posedge clk) begin
    if (odd_cycle) begin
      held_word <= captured;
    end
  end

  always_comb begin
    if (odd_cycle) begin
      next_slot = pad[0] ? held_word[31:16] : captured[15:0];
    end else begin
      next_slot = pad[0] ? held_word[15:0] : held_word[31:16];
    end
  end

  // Blanking window
  logic [11:0] window;
  logic [11:0] blank_count;
  logic        blank_next;

  assign blank_next = blank_start || (blank_count < window);

  // After reset the count starts eight short of the full path, so the window
  // is pad + 8 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window      <= 12'(PAD_MIN) + 12'(PIPELINE_FIXED);
      blank_count <= 12'(PIPELINE_FIXED - 8);
      blanking    <= 1'b1;
    end else begin
      window   <= 12'(pad) + 12'(PIPELINE_FIXED);
      blanking <= blank_next;
      if (blank_start) begin
        blank_count <= 12'd1;
      end else if (blank_count < window) begin
        blank_count <= blank_count + 12'd1;
      end
    end
  end

  // Output register
  logic symbol_next;

  assign symbol_next = !blank_next && (next_slot[7:0] != 8'h80);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sym_data  <= EMPTY_SLOT;
    end else begin
      sym_valid <= symbol_next;
      sym_data  <= symbol_next ? next_slot : EMPTY_SLOT;
    end
  end

endmodule
