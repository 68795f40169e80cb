`timescale 1ns / 1ps

module oei_acc_bank_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         acc_valid = 1'b0;
  logic [1:0]   acc_idx = '0;
  logic [63:0]  acc_value = '0;
  logic [13:0]  window = '0;
  logic         clear = 1'b0;
  logic         rd_en = 1'b0;
  logic [1:0]   rd_idx = '0;
  logic [127:0] rd_acc;
  logic [oei_pkg::WRAP_W-1:0] rd_wrap;
  logic         rd_overflow;

  oei_acc_bank dut (
    .clk        (clk),
    .rst        (rst),
    .acc_valid  (acc_valid),
    .acc_idx    (acc_idx),
    .acc_value  (acc_value),
    .window     (window),
    .clear      (clear),
    .rd_en      (rd_en),
    .rd_idx     (rd_idx),
    .rd_acc     (rd_acc),
    .rd_wrap    (rd_wrap),
    .rd_overflow(rd_overflow)
  );

  always #5 clk = ~clk;

  typedef struct {
    logic         rst;
    logic         valid;
    logic [1:0]   index;
    logic [63:0]  value;
    logic [13:0]  window;
    logic         clear;
    logic         rd_en;
    logic [1:0]   rd_idx;
    logic         check;
    logic [127:0] acc;
    logic [15:0]  wrap;
    logic         overflow;
  } row_t;

  row_t rows [$];

  initial begin
    string path;
    int    file;
    int    errors;
    int    checked;
    row_t  row;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/fpu/vectors/acc.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h\n", row.rst, row.valid, row.index, row.value, row.window,
                   row.clear, row.rd_en, row.rd_idx, row.check, row.acc, row.wrap, row.overflow) == 12) begin
      rows.push_back(row);
    end
    $fclose(file);
    if (rows.size() == 0) begin
      $display("BENCH FAIL no vectors in %s", path);
      $fatal(1);
    end

    // inputs change after the falling edge, outputs are compared just before the rising edge
    errors = 0;
    checked = 0;
    foreach (rows[t]) begin
      @(negedge clk);
      rst = rows[t].rst;
      acc_valid = rows[t].valid;
      acc_idx = rows[t].index;
      acc_value = rows[t].value;
      window = rows[t].window;
      clear = rows[t].clear;
      rd_en = rows[t].rd_en;
      rd_idx = rows[t].rd_idx;
      #4;
      if (rows[t].check) begin
        checked++;
        if (rd_acc !== rows[t].acc || 16'(signed'(rd_wrap)) !== rows[t].wrap
            || rd_overflow !== rows[t].overflow) begin
          errors++;
          if (errors <= 10) begin
            $display("mismatch at cycle %0d: accumulator %0d gave %h %h %b, expected %h %h %b", t, rd_idx,
                     rd_acc, rd_wrap, rd_overflow, rows[t].acc, rows[t].wrap, rows[t].overflow);
          end
        end
      end
    end

    if (errors != 0 || checked == 0) begin
      $display("BENCH FAIL %0d of %0d cycles wrong", errors, checked);
      $fatal(1);
    end
    $display("BENCH PASS %0d cycles", checked);
    $finish;
  end

endmodule
