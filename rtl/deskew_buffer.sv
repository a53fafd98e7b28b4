// Deskew buffer. Input frame f is written into four macros at address
// f mod 256, macro c taking the pair of frame phase c, and subchannel s of
// output frame f is read back at address f - 1 - d(s). Each macro serves its
// two reads in the phases in which it is not written, and the frame leaves six
// cycles after its own phase 0. A frame is valid only once every word it reads
// has been written since alignment.
module deskew_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         smp_valid,
  input  logic [31:0]  smp_data,
  input  logic [5:0]   smp_tag,
  input  logic [63:0]  offsets,
  output logic         frame_valid,
  output logic [127:0] frame_data,
  output logic         aligned,
  output logic         ready,
  output logic         bad_tag,
  output logic         gap
);

  // Read phase of each subchannel, lower subchannel of a macro first
  function automatic logic [1:0] read_phase(int subchannel);
    case (subchannel)
      0, 4, 6: return 2'd1;
      1, 2, 7: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  // input register
  logic        in_valid;
  logic [31:0] in_data;
  logic [5:0]  in_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= smp_data;
    in_tag  <= smp_tag;
  end

  // tag check
  logic [2:0] lane0_tag;
  logic [2:0] lane1_tag;
  logic       good_tags;
  logic       pair_match;
  logic [1:0] phase;

  assign lane0_tag  = in_tag[2:0];
  assign lane1_tag  = in_tag[5:3];
  assign good_tags  = !lane0_tag[0] && lane1_tag == {lane0_tag[2:1], 1'b1};
  assign pair_match = in_valid && good_tags && lane0_tag[2:1] == phase;

  // Phase and frame counters hold at zero until the first good phase-0 pair,
  // so that pair is written as frame 0 in the cycle that finds it.
  logic       advance;
  logic [1:0] phase_next;
  logic [7:0] frame;
  logic [7:0] frame_next;
  logic [7:0] frames_done;

  assign advance    = aligned || pair_match;
  assign phase_next = advance ? phase + 2'd1 : phase;
  assign frame_next = advance && phase == 2'd3 ? frame + 8'd1 : frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      phase       <= 2'd0;
      frame       <= 8'd0;
      frames_done <= 8'd0;
    end else begin
      aligned <= advance;
      phase   <= phase_next;
      frame   <= frame_next;
      if (aligned && phase == 2'd3 && frames_done != 8'd255) begin
        frames_done <= frames_done + 8'd1;
      end
    end
  end

  // status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_tag <= 1'b0;
      gap     <= 1'b0;
    end else begin
      bad_tag <= aligned && in_valid && !pair_match;
      gap     <= aligned && !in_valid;
    end
  end

  // working offsets, loaded as each frame starts
  logic        offset_clk;
  logic [63:0] working_offsets;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (phase_next == 2'd0),
    .test_enable (test_en),
    .gated_clk   (offset_clk)
  );

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      working_offsets <= '0;
    end else begin
      working_offsets <= offsets;
    end
  end

  // macro ports
  logic        chip_enable [4];
  logic        write_enable [4];
  logic [7:0]  address [4];
  logic [31:0] read_data [4];
  logic [31:0] capture [4];

  for (genvar m = 0; m < 4; m++) begin : g_port
    localparam logic [1:0] LOWER_PHASE = read_phase(2 * m);
    localparam logic [1:0] UPPER_PHASE = read_phase(2 * m + 1);

    logic [7:0] lower_offset;
    logic [7:0] upper_offset;

    assign lower_offset = working_offsets[16 * m +: 8];
    assign upper_offset = working_offsets[16 * m + 8 +: 8];

    // The write strobe comes straight from the input register, because the
    // macro must take the pair in its own phase to leave the read slots free.
    assign write_enable[m] = pair_match && phase == 2'(m);
    assign chip_enable[m]  = write_enable[m] || (aligned && (phase == LOWER_PHASE || phase == UPPER_PHASE));

    // frame + ~d is f - 1 - d modulo 256
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address[m] <= 8'd0;
      end else if (phase_next == 2'(m)) begin
        address[m] <= frame_next;
      end else if (phase_next == LOWER_PHASE) begin
        address[m] <= frame + ~lower_offset;
      end else begin
        address[m] <= frame + ~upper_offset;
      end
    end

    always_ff @(posedge clk) begin
      capture[m] <= read_data[m];
    end
  end

  sram_256x32 ram0 (
    .clk          (clk),
    .chip_enable  (chip_enable[0]),
    .write_enable (write_enable[0]),
    .address      (address[0]),
    .write_data   (in_data),
    .read_data    (read_data[0])
  );

  sram_256x32 ram1 (
    .clk          (clk),
    .chip_enable  (chip_enable[1]),
    .write_enable (write_enable[1]),
    .address      (address[1]),
    .write_data   (in_data),
    .read_data    (read_data[1])
  );

  sram_256x32 ram2 (
    .clk          (clk),
    .chip_enable  (chip_enable[2]),
    .write_enable (write_enable[2]),
    .address      (address[2]),
    .write_data   (in_data),
    .read_data    (read_data[2])
  );

  sram_256x32 ram3 (
    .clk          (clk),
    .chip_enable  (chip_enable[3]),
    .write_enable (write_enable[3]),
    .address      (address[3]),
    .write_data   (in_data),
    .read_data    (read_data[3])
  );

  // frame assembly: a read in phase p is captured two cycles later
  logic [15:0] assembled [8];

  for (genvar s = 0; s < 8; s++) begin : g_assemble
    localparam logic [1:0] LOAD_PHASE = read_phase(s) + 2'd2;

    always_ff @(posedge clk) begin
      if (phase == LOAD_PHASE) begin
        assembled[s] <= capture[s / 2][16 * (s % 2) +: 16];
      end
    end

    assign frame_data[16 * s +: 16] = assembled[s];
  end

  // start-up rule, checked in phase 3 with the frame's own offsets
  logic [7:0] offset_met;
  logic       frame_ok;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      offset_met[s] = frames_done > working_offsets[8 * s +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ok    <= 1'b0;
      frame_valid <= 1'b0;
      ready       <= 1'b0;
    end else begin
      if (aligned && phase == 2'd3) begin
        frame_ok <= offset_met == 8'hff;
      end
      frame_valid <= phase == 2'd1 && frame_ok;
      if (phase == 2'd1) begin
        ready <= frame_ok;
      end
    end
  end

endmodule
