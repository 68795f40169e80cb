module oei_acc_bank
  import oei_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         acc_valid,
  input  logic [1:0]   acc_idx,
  input  logic [63:0]  acc_value,
  input  logic [13:0]  window,
  input  logic         clear,
  input  logic         rd_en,
  input  logic [1:0]   rd_idx,
  output logic [127:0] rd_acc,
  output logic [WRAP_W-1:0] rd_wrap,
  output logic         rd_overflow
);

  // shift distance into the window
  logic [10:0]        exp_field;
  logic signed [15:0] distance;
  logic               special;
  logic               zero;

  assign exp_field = acc_value[62:52];
  assign special = &exp_field;
  assign zero = exp_field == 11'd0;

  // distance = 74 - (exponent - 1075 - window), the right shift of the significand placed at bit 126
  assign distance = 16'sd1149 + {{2{window[13]}}, window} - {5'd0, exp_field};

  // aligner stage 1 register
  logic        valid_q1;
  logic [1:0]  index_q1;
  logic        negative_q1;
  logic        too_big_q1;
  logic        too_small_q1;
  logic [6:0]  distance_q1;
  logic [52:0] mant_q1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q1 <= 1'b0;
    end else begin
      valid_q1 <= acc_valid;
    end
    index_q1 <= acc_idx;
    negative_q1 <= acc_value[63];
    too_big_q1 <= special | (~zero & (distance < 16'sd0));
    too_small_q1 <= zero | (distance > 16'sd126);
    distance_q1 <= distance[6:0];
    mant_q1 <= {1'b1, acc_value[51:0]};
  end

  // shift and invert, the +1 of the negation enters the loop as carry
  logic [126:0] magnitude;
  logic [127:0] addend;
  logic [3:0]   select;

  assign magnitude = too_small_q1 ? 127'd0 : ({mant_q1, 74'd0} >> distance_q1);
  assign addend = {1'b0, magnitude} ^ {128{negative_q1}};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      select[i] = valid_q1 & (index_q1 == 2'(i));
    end
  end

  // aligner stage 2 register
  logic [3:0]   add_select_q2;
  logic [3:0]   flag_select_q2;
  logic [127:0] addend_q2;
  logic         carry_q2;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_select_q2 <= '0;
      flag_select_q2 <= '0;
    end else begin
      add_select_q2 <= select & {4{~too_big_q1}};
      flag_select_q2 <= select & {4{too_big_q1}};
    end
    addend_q2 <= addend;
    carry_q2 <= negative_q1;
  end

  // accumulator loop
  logic [127:0] acc [4];
  logic [127:0] operand;
  logic [127:0] sum;
  logic [3:0]   wipe;

  always_comb begin
    operand = '0;
    for (int i = 0; i < 4; i++) begin
      operand = operand | (acc[i] & {128{add_select_q2[i]}});
    end
  end

  assign sum = operand + addend_q2 + 128'(carry_q2);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      wipe[i] = rst | clear | (rd_en & (rd_idx == 2'(i)));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (wipe[i]) begin
        acc[i] <= '0;
      end else if (add_select_q2[i]) begin
        acc[i] <= sum;
      end
    end
  end

  // signed overflow of the add, applied to the wrap count a cycle later
  logic [3:0] up_q3;
  logic [3:0] down_q3;
  logic [3:0] flag_q3;
  logic       overflow;

  assign overflow = (operand[127] ~^ addend_q2[127]) & (sum[127] ^ operand[127]);

  always_ff @(posedge clk) begin
    if (rst) begin
      up_q3 <= '0;
      down_q3 <= '0;
      flag_q3 <= '0;
    end else begin
      up_q3 <= add_select_q2 & {4{overflow & ~addend_q2[127]}};
      down_q3 <= add_select_q2 & {4{overflow & addend_q2[127]}};
      flag_q3 <= flag_select_q2;
    end
  end

  // wrap count and sticky flag; the count saturates at its two's complement bounds
  localparam logic [WRAP_W-1:0] WRAP_MAX = {1'b0, {(WRAP_W - 1){1'b1}}};
  localparam logic [WRAP_W-1:0] WRAP_MIN = {1'b1, {(WRAP_W - 1){1'b0}}};

  logic [WRAP_W-1:0] wrap [4];
  logic [3:0]  flag;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (wipe[i]) begin
        wrap[i] <= '0;
        flag[i] <= 1'b0;
      end else begin
        if (up_q3[i]) begin
          if (wrap[i] == WRAP_MAX) begin
            flag[i] <= 1'b1;
          end else begin
            wrap[i] <= wrap[i] + WRAP_W'(1);
          end
        end else if (down_q3[i]) begin
          if (wrap[i] == WRAP_MIN) begin
            flag[i] <= 1'b1;
          end else begin
            wrap[i] <= wrap[i] - WRAP_W'(1);
          end
        end
        if (flag_q3[i]) begin
          flag[i] <= 1'b1;
        end
      end
    end
  end

  // read-out
  assign rd_acc = acc[rd_idx];
  assign rd_wrap = wrap[rd_idx];
  assign rd_overflow = flag[rd_idx];

endmodule
