module oei_reduce
  import oei_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         red_valid,
  input  logic [ACC_W-1:0] red_data,
  input  logic [WRAP_W-1:0] red_wrap,
  input  logic         red_overflow,

  input  logic         cmd_valid,
  input  logic [5:0]   cmd_elem,
  input  logic         cmd_last,

  input  logic [13:0]  window,

  output logic         write_valid,
  output logic [5:0]   write_elem,
  output logic         write_last,
  output logic         write_overflow,
  output logic [63:0]  write_data
);

  function automatic int bits_for(input int value);
    int width;
    width = 0;
    while ((1 << width) < value) begin
      width++;
    end
    return width;
  endfunction

  localparam int GUARD_W = bits_for(NUM_TILES);
  localparam int PART_W = ACC_W + GUARD_W;
  localparam int COUNT_W = WRAP_W + GUARD_W;
  localparam int SUM_W = ACC_W + COUNT_W + 1;
  localparam int MAG_W = SUM_W - 1;
  localparam int SHIFT_W = bits_for(MAG_W + 1);

  typedef struct packed {
    logic [5:0] elem;
    logic       last;
    logic       overflow;
  } tag_t;

  // element queue
  logic [3:0][6:0] queue;
  logic [1:0]      queue_write;
  logic [1:0]      queue_read;

  // accumulation
  logic [GUARD_W-1:0] beat_count;
  logic               first_beat;
  logic [PART_W-1:0]  part_sum;
  logic [COUNT_W-1:0] part_wrap;
  logic               part_flag;
  logic [PART_W-1:0]  next_sum;
  logic [COUNT_W-1:0] next_wrap;
  logic               next_flag;
  logic               element_done;
  logic               part_clock;

  // rounding pipeline
  logic               pipe_clock;
  logic               total_valid;
  tag_t               total_tag;
  logic [PART_W-1:0]  total_sum;
  logic [COUNT_W-1:0] total_wrap;

  logic [SUM_W-1:0]   combined;

  logic               mag_valid;
  tag_t               mag_tag;
  logic               mag_sign;
  logic               mag_zero;
  logic [MAG_W-1:0]   magnitude;

  localparam int GROUPS = (MAG_W + 15) / 16;
  localparam int PADDED_W = 16 * GROUPS;
  localparam int PAD_W = PADDED_W - MAG_W;

  logic [SHIFT_W-1:0] leading;
  logic [PADDED_W-1:0] padded;
  logic [GROUPS-1:0]  group_busy;
  logic [GROUPS-1:0][3:0] group_leading;

  logic               lz_valid;
  tag_t               lz_tag;
  logic               lz_sign;
  logic               lz_zero;
  logic [MAG_W-1:0]   lz_magnitude;
  logic [SHIFT_W-1:0] lz_leading;

  logic               norm_valid;
  tag_t               norm_tag;
  logic               norm_sign;
  logic               norm_zero;
  logic [MAG_W-1:0]   normal;
  logic [15:0]        norm_exponent;

  logic               round_valid;
  tag_t               round_tag;
  logic               round_sign;
  logic               round_zero;
  logic [51:0]        round_fraction;
  logic [15:0]        round_exponent;
  logic [51:0]        rounded;
  logic               round_up;
  logic               round_carry;

  logic               pipe_enable;

  // element queue
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      if (cmd_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (element_done) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      queue[queue_write] <= {cmd_elem, cmd_last};
    end
  end

  // exact sum over the tiles
  assign element_done = red_valid & (beat_count == GUARD_W'(NUM_TILES - 1));
  assign next_sum = (first_beat ? '0 : part_sum) + PART_W'(signed'(red_data));
  assign next_wrap = (first_beat ? '0 : part_wrap) + COUNT_W'(signed'(red_wrap));
  assign next_flag = (~first_beat & part_flag) | red_overflow;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= '0;
      first_beat <= 1'b1;
    end else if (element_done) begin
      beat_count <= '0;
      first_beat <= 1'b1;
    end else if (red_valid) begin
      beat_count <= beat_count + GUARD_W'(1);
      first_beat <= 1'b0;
    end
  end

  oei_icg u_part_gate (
    .clk    (clk),
    .en     (red_valid | reset),
    .test_en(test_enable),
    .gclk   (part_clock)
  );

  always_ff @(posedge part_clock) begin
    part_sum <= next_sum;
    part_wrap <= next_wrap;
    part_flag <= next_flag;
  end

  // pipeline valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      total_valid <= 1'b0;
      mag_valid <= 1'b0;
      lz_valid <= 1'b0;
      norm_valid <= 1'b0;
      round_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      total_valid <= element_done;
      mag_valid <= total_valid;
      lz_valid <= mag_valid;
      norm_valid <= lz_valid;
      round_valid <= norm_valid;
      write_valid <= round_valid;
    end
  end

  assign pipe_enable = element_done | total_valid | mag_valid | lz_valid | norm_valid | round_valid;

  oei_icg u_pipe_gate (
    .clk    (clk),
    .en     (pipe_enable | reset),
    .test_en(test_enable),
    .gclk   (pipe_clock)
  );

  // element total
  always_ff @(posedge pipe_clock) begin
    total_sum <= next_sum;
    total_wrap <= next_wrap;
    total_tag <= {queue[queue_read], next_flag};
  end

  // wrap counts join the accumulator sum
  assign combined[ACC_W-1:0] = total_sum[ACC_W-1:0];
  assign combined[SUM_W-1:ACC_W] = (SUM_W-ACC_W)'(signed'(total_wrap)) + (SUM_W-ACC_W)'(signed'(total_sum[PART_W-1:ACC_W]));

  // sign and magnitude, range check
  always_ff @(posedge pipe_clock) begin
    mag_sign <= combined[SUM_W-1];
    mag_zero <= combined == '0;
    magnitude <= combined[SUM_W-1] ? MAG_W'(-combined) : combined[MAG_W-1:0];
    mag_tag.elem <= total_tag.elem;
    mag_tag.last <= total_tag.last;
    mag_tag.overflow <= total_tag.overflow | (combined[SUM_W-1:ACC_W-1] != '0 && combined[SUM_W-1:ACC_W-1] != '1);
  end

  assign padded = PADDED_W'(magnitude) << PAD_W;

  // leading zero count in groups of 16 bits, the first busy group from the top chosen last
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_busy[g] = 1'b0;
      group_leading[g] = 4'd0;
      for (int i = 0; i < 16; i++) begin
        if (padded[16 * g + i]) begin
          group_busy[g] = 1'b1;
          group_leading[g] = 4'(15 - i);
        end
      end
    end
    leading = SHIFT_W'(MAG_W);
    for (int g = 0; g < GROUPS; g++) begin
      if (group_busy[g]) begin
        leading = SHIFT_W'(16 * (GROUPS - 1 - g) + int'(group_leading[g]));
      end
    end
  end

  // the count and the shift take a cycle each, because together they miss the clock by 1 ns
  always_ff @(posedge pipe_clock) begin
    lz_sign <= mag_sign;
    lz_zero <= mag_zero;
    lz_tag <= mag_tag;
    lz_magnitude <= magnitude;
    lz_leading <= leading;
  end

  // normalize
  always_ff @(posedge pipe_clock) begin
    norm_sign <= lz_sign;
    norm_zero <= lz_zero;
    norm_tag <= lz_tag;
    normal <= lz_magnitude << lz_leading;
    norm_exponent <= 16'(signed'(window)) + 16'(MAG_W - 1) - 16'(lz_leading);
  end

  // round to nearest even at 53 bits, a carry out of the mantissa leaves it zero
  assign round_up = normal[MAG_W-54] & ((normal[MAG_W-55:0] != '0) | normal[MAG_W-53]);
  assign rounded = normal[MAG_W-2:MAG_W-53] + 52'(round_up);
  assign round_carry = round_up & (normal[MAG_W-2:MAG_W-53] == '1);

  always_ff @(posedge pipe_clock) begin
    round_sign <= norm_sign;
    round_zero <= norm_zero;
    round_tag <= norm_tag;
    round_fraction <= rounded;
    round_exponent <= norm_exponent + 16'(round_carry);
  end

  // flush to zero and infinity
  always_ff @(posedge clk) begin
    if (round_valid) begin
      write_elem <= round_tag.elem;
      write_last <= round_tag.last;
      write_overflow <= round_tag.overflow;
      if (round_zero) begin
        write_data <= '0;
      end else if (signed'(round_exponent) > 16'sd1023) begin
        write_data <= {round_sign, 11'h7FF, 52'd0};
      end else if (signed'(round_exponent) < -16'sd1022) begin
        write_data <= {round_sign, 63'd0};
      end else begin
        write_data <= {round_sign, 11'(round_exponent + 16'd1023), round_fraction};
      end
    end
  end

endmodule
