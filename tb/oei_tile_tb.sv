module oei_tile_tb;

  localparam int MAX_ROWS = 4096;
  localparam int MAX_EVENTS = 1024;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] tile_id = '0;
  logic uop_valid = 1'b0;
  logic [47:0] uop_data = '0;
  logic feed_valid = 1'b0;
  logic [1:0] feed_kind = '0;
  logic [3:0] feed_tile = '0;
  logic feed_bcast = 1'b0;
  logic [1:0] feed_beat = '0;
  logic feed_buf = 1'b0;
  logic [5:0] feed_addr = '0;
  logic feed_setlane = 1'b0;
  logic [255:0] feed_data = '0;

  logic boys_valid;
  logic [7:0] boys_index;
  logic boys_buf;
  logic red_valid;
  logic [127:0] red_data;
  logic [11:0] red_wrap;
  logic red_overflow;
  logic [7:0] scan_out;

  oei_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .tile_id     (tile_id),
    .uop_valid   (uop_valid),
    .uop_data    (uop_data),
    .feed_valid  (feed_valid),
    .feed_kind   (feed_kind),
    .feed_tile   (feed_tile),
    .feed_bcast  (feed_bcast),
    .feed_beat   (feed_beat),
    .feed_buf    (feed_buf),
    .feed_addr   (feed_addr),
    .feed_setlane(feed_setlane),
    .feed_data   (feed_data),
    .boys_valid  (boys_valid),
    .boys_index  (boys_index),
    .boys_buf    (boys_buf),
    .red_valid   (red_valid),
    .red_data    (red_data),
    .red_wrap    (red_wrap),
    .red_overflow(red_overflow)
  );

  // each row holds a repeat count, a micro-op, the feed controls and the feed data
  logic [367:0] rows [MAX_ROWS];
  logic [191:0] readouts [MAX_EVENTS];
  logic [63:0] requests [MAX_EVENTS];
  logic [31:0] meta [5];

  string part = "main";
  real period_ns = 1.111;
  int sample = -1;
  int total_rows;
  int next_readout = 0;
  int next_request = 0;
  bit checking = 1'b0;

  initial begin
    real low_ns;
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("period_ns=%f", period_ns));
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(period_ns - low_ns) clk = 1'b0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (sample %0d)", part, message, sample);
    $finish;
  endtask

  task automatic drive(input logic [351:0] word);
    rst_n <= !word[340];
    uop_valid <= word[336];
    uop_data <= word[335:288];
    feed_valid <= word[256];
    feed_kind <= word[258:257];
    feed_tile <= word[262:259];
    feed_bcast <= word[263];
    feed_beat <= word[265:264];
    feed_buf <= word[266];
    feed_addr <= word[272:267];
    feed_setlane <= word[273];
    feed_data <= word[255:0];
  endtask

  // row k is driven after edge k and seen at the falling edge that follows it as sample k
  always @(negedge clk) begin
    if (checking) begin
      sample++;
      if ($isunknown(red_valid) || $isunknown(boys_valid)) fail("red_valid or boys_valid unknown");
      check_idle();
      check_readout();
      check_request();
    end
  end

  // the read-out and request outputs are zero while their valid is low, during a reset as well
  task automatic check_idle();
    if (!red_valid && (red_data !== '0 || red_wrap !== '0 || red_overflow !== 1'b0))
      fail($sformatf("read-out outputs %h wrap %h overflow %b while red_valid is low", red_data, red_wrap,
                     red_overflow));
    if (!boys_valid && (boys_index !== '0 || boys_buf !== 1'b0))
      fail($sformatf("Boys request outputs row %0d buffer %b while boys_valid is low", boys_index, boys_buf));
  endtask

  task automatic check_readout();
    logic [191:0] expected;
    bit due;
    expected = readouts[next_readout];
    due = next_readout < int'(meta[1]) && int'(expected[191:160]) == sample;
    if (red_valid !== due) fail($sformatf("red_valid is %b, expected %b", red_valid, due));
    if (due) begin
      if (red_data !== expected[127:0] || red_wrap !== expected[139:128] || red_overflow !== expected[140])
        fail($sformatf("read-out %0d gives %h wrap %h overflow %b, model %h wrap %h overflow %b", next_readout,
                       red_data, red_wrap, red_overflow, expected[127:0], expected[139:128], expected[140]));
      next_readout++;
    end
  endtask

  task automatic check_request();
    logic [63:0] expected;
    bit due;
    expected = requests[next_request];
    due = next_request < int'(meta[2]) && int'(expected[63:32]) == sample;
    if (boys_valid !== due) fail($sformatf("boys_valid is %b, expected %b", boys_valid, due));
    if (due) begin
      if (boys_index !== expected[7:0] || boys_buf !== expected[8])
        fail($sformatf("Boys request %0d for row %0d buffer %b, model row %0d buffer %b", next_request,
                       boys_index, boys_buf, expected[7:0], expected[8]));
      next_request++;
    end
  endtask

  initial begin
    #(200.0 * 1000.0);
    fail("watchdog");
  end

  initial begin
    $readmemh($sformatf("tests/cases/oei_tile_%s_meta.hex", part), meta);
    $readmemh($sformatf("tests/cases/oei_tile_%s_rows.hex", part), rows);
    $readmemh($sformatf("tests/cases/oei_tile_%s_readouts.hex", part), readouts);
    $readmemh($sformatf("tests/cases/oei_tile_%s_requests.hex", part), requests);
    if ($isunknown(meta[4]) || meta[0] == 0) fail("no case files for this part");
    tile_id = meta[3][3:0];

    // the outputs are judged from the third edge of the reset on
    repeat (3) @(posedge clk);
    repeat (13) begin
      @(negedge clk);
      if (red_valid !== 1'b0 || boys_valid !== 1'b0) fail("a valid output is not low in reset");
      check_idle();
    end
    @(posedge clk);
    #(0.05);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    // inputs change shortly after the edge, because an edge of the gated clocks inside the tile
    // may otherwise see them in the same time step in some simulators
    checking = 1'b1;
    for (int r = 0; r < int'(meta[0]); r++) begin
      for (int n = 0; n < int'(rows[r][367:352]); n++) begin
        #(0.05);
        drive(rows[r][351:0]);
        @(posedge clk);
      end
    end
    drive('0);
    repeat (16) @(posedge clk);
    if (next_readout != int'(meta[1])) fail($sformatf("%0d of %0d read-outs seen", next_readout, meta[1]));
    if (next_request != int'(meta[2])) fail($sformatf("%0d of %0d Boys requests seen", next_request, meta[2]));
    $display("BENCH PASS");
    $finish;
  end

endmodule
