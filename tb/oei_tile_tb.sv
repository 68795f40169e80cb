module oei_tile_tb;

  import oei_pkg::*;

  localparam int MAX_ROWS = 4096;
  localparam int MAX_EVENTS = 1024;

  // read-outs as {overflow, wrap, value}, with the wrap count sign-extended to 16 bits in the case files
  localparam int READOUT_W = ACC_W + WRAP_W + 1;
  localparam int WRAP_FIELD = 16;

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
  logic test_mode = 1'b0;

  logic boys_valid;
  logic [7:0] boys_index;
  logic boys_buf;
  logic red_valid;
  logic [127:0] red_data;
  logic [WRAP_W-1:0] red_wrap;
  logic red_overflow;
  logic [7:0] scan_out;

  oei_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (test_mode),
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
  string test = "";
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
    if (test == "") $display("BENCH FAIL %s: %s (sample %0d)", part, message, sample);
    else $display("BENCH FAIL %s: %s (%0t)", test, message, $time);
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
    logic [WRAP_FIELD-1:0] wrap;
    bit due;
    expected = readouts[next_readout];
    wrap = WRAP_FIELD'(signed'(red_wrap));
    due = next_readout < int'(meta[1]) && int'(expected[191:160]) == sample;
    if (red_valid !== due) fail($sformatf("red_valid is %b, expected %b", red_valid, due));
    if (due) begin
      if (red_data !== expected[127:0] || wrap !== expected[143:128] || red_overflow !== expected[144])
        fail($sformatf("read-out %0d gives %h wrap %h overflow %b, model %h wrap %h overflow %b", next_readout,
                       red_data, wrap, red_overflow, expected[127:0], expected[143:128], expected[144]));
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
    #(400.0 * 1000.0);
    fail("watchdog");
  end

  // the outputs are judged from the third edge of the reset on
  task automatic first_reset();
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
  endtask

  task automatic run_part();
    $readmemh($sformatf("tests/cases/oei_tile_%s_meta.hex", part), meta);
    $readmemh($sformatf("tests/cases/oei_tile_%s_rows.hex", part), rows);
    $readmemh($sformatf("tests/cases/oei_tile_%s_readouts.hex", part), readouts);
    $readmemh($sformatf("tests/cases/oei_tile_%s_requests.hex", part), requests);
    if ($isunknown(meta[4]) || meta[0] == 0) fail("no case files for this part");
    tile_id = meta[3][3:0];
    first_reset();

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
  endtask

  // directed tests
  localparam int OWN_TILE = 5;
  localparam int OTHER_TILE = 3;
  localparam logic [6:0] SRC_ZERO = SRC_CONST;
  localparam logic [6:0] SRC_ONE = SRC_CONST + 7'd1;
  localparam logic [6:0] SRC_TWO = SRC_CONST + 7'd4;
  localparam logic [63:0] ONE = 64'h3FF0000000000000;
  localparam logic [63:0] CANONICAL_NAN = 64'h7FF8000000000000;
  localparam logic [63:0] RSQ_MAGIC = 64'h5FE6EB50C7B537A9;
  localparam int SOURCES = 112;
  localparam logic [63:0] CONSTANTS [16] = '{
    64'h0000000000000000, 64'h3FF0000000000000, 64'h3FE0000000000000, 64'h3FF8000000000000,
    64'h4000000000000000, 64'h3FD5555555555555, 64'h3FD0000000000000, 64'h3FC999999999999A,
    64'h3FC5555555555555, 64'h3FC2492492492492, 64'h3FC0000000000000, 64'h403FF00000000000,
    64'h3FEC5BF891B4EF6B, 64'h4008000000000000, 64'h4004000000000000, 64'h400C000000000000
  };

  bit watching = 1'b0;
  int window = 0;
  logic [READOUT_W-1:0] readouts_seen [$];
  logic [8:0] requests_seen [$];
  logic [63:0] operand [16];
  logic [63:0] work [48];
  logic [63:0] land [2][12];

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(red_valid) || $isunknown(boys_valid)) fail("red_valid or boys_valid unknown");
      check_idle();
      if (red_valid) readouts_seen.push_back({red_overflow, red_wrap, red_data});
      if (boys_valid) requests_seen.push_back({boys_buf, boys_index});
    end
  end

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // a normal value of either sign between 2^-3 and 2^18, which reads back exactly at window -60
  function automatic logic [63:0] random_value();
    return {1'($urandom), 11'(1020 + $urandom_range(0, 20)), 20'($urandom), $urandom};
  endfunction

  function automatic logic [63:0] power_of_two(input int exponent, input bit negative = 1'b0);
    return {negative, 11'(1023 + exponent), 52'd0};
  endfunction

  // fields that the micro-op does not use carry live values, and every one names this tile for read-out
  function automatic uop_t junk_uop();
    uop_t u;
    u = uop_t'({16'($urandom), $urandom});
    u.red_tile = 4'(OWN_TILE);
    return u;
  endfunction

  // every step drives its pins just after an edge and holds them for one cycle
  task automatic next_cycle();
    @(posedge clk);
    #(0.05);
    uop_valid <= 1'b0;
    uop_data <= junk_uop();
    feed_valid <= 1'b0;
    feed_kind <= 2'($urandom_range(0, 2));
    feed_tile <= 4'(OWN_TILE);
    feed_bcast <= 1'($urandom);
    feed_beat <= 2'($urandom);
    feed_buf <= 1'($urandom);
    feed_addr <= 6'($urandom_range(0, 47));
    feed_setlane <= 1'($urandom);
    feed_data <= {8{$urandom}};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  task automatic issue(input uop_t u);
    u.red_en = 1'b0;
    uop_valid <= 1'b1;
    uop_data <= u;
    next_cycle();
  endtask

  task automatic compute(input opcode_t op, input int dst, input logic [6:0] a, input logic [6:0] b = 7'd0,
                         input bit buffer = 1'b0);
    uop_t u;
    u = junk_uop();
    u.op = op;
    u.dst = 6'(dst);
    u.src_a = a;
    if (op != OP_SPLIT && op != OP_RSQ) u.src_b = b;
    if (op == OP_SPLIT || op == OP_SEL) u.buf_sel = buffer;
    issue(u);
    idle(6);
  endtask

  task automatic accumulate(input logic [6:0] source, input int k);
    uop_t u;
    u = junk_uop();
    u.op = OP_ACC;
    u.src_a = source;
    u.acc = 2'(k);
    u.buf_sel = 1'b0;
    issue(u);
  endtask

  task automatic control(input opcode_t op, input int imm = 0, input bit buffer = 1'b0);
    uop_t u;
    idle(10);
    u = junk_uop();
    u.op = op;
    if (op == OP_SETW) u.imm = 14'(imm);
    if (op == OP_LANEOFF) u.buf_sel = buffer;
    issue(u);
    idle(10);
  endtask

  task automatic set_window(input int value);
    control(OP_SETW, value);
    window = value;
  endtask

  task automatic read_out(input int k);
    uop_t u;
    u = junk_uop();
    u.op = OP_NOP;
    u.red_en = 1'b1;
    u.red_acc = 2'(k);
    uop_valid <= 1'b1;
    uop_data <= u;
    next_cycle();
  endtask

  task automatic feed(input logic [1:0] kind, input int beat, input bit buffer, input int address,
                      input logic [255:0] data, input int tile = OWN_TILE, input bit broadcast = 1'b0,
                      input bit setlane = 1'b0, input bit valid = 1'b1);
    bit taken;
    feed_valid <= valid;
    feed_kind <= kind;
    feed_tile <= 4'(tile);
    feed_bcast <= broadcast;
    feed_beat <= 2'(beat);
    feed_buf <= buffer;
    feed_addr <= 6'(address);
    feed_setlane <= setlane;
    feed_data <= data;
    taken = valid && (broadcast || tile == OWN_TILE);
    for (int k = 0; k < 4 && taken; k++) begin
      case (kind)
        FEED_PAIR: operand[4 * beat + k] = data[64 * k +: 64];
        FEED_WORK: if (address + k < 48) work[address + k] = data[64 * k +: 64];
        FEED_BOYS: land[buffer][4 * beat + k] = data[64 * k +: 64];
        default: ;
      endcase
    end
    next_cycle();
  endtask

  // a beat, then the same beat for another tile and again without valid, neither of which may land
  task automatic feed_checked(input logic [1:0] kind, input int beat, input bit buffer, input int address,
                              input logic [255:0] data, input bit broadcast = 1'b0);
    feed(kind, beat, buffer, address, data, broadcast ? OTHER_TILE : OWN_TILE, broadcast);
    feed(kind, beat, buffer, address, {4{random_word()}}, OTHER_TILE);
    feed(kind, beat, buffer, address, {4{random_word()}}, OWN_TILE, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic set_lane();
    idle(10);
    feed(FEED_PAIR, 0, 1'b0, $urandom_range(0, 47), {random_value(), random_value(), random_value(), random_value()},
         OWN_TILE, 1'b0, 1'b1);
    idle(10);
  endtask

  function automatic int work_source(input int index);
    return int'(SRC_WORK) + index;
  endfunction

  function automatic logic [63:0] source_value(input int source);
    if (source < 16) return operand[source];
    if (source < 64) return work[source - 16];
    if (source >= 64 && source < 76) return land[0][source - 64];
    if (source >= 80 && source < 92) return land[1][source - 80];
    if (source >= 96) return CONSTANTS[source - 96];
    return '0;
  endfunction

  function automatic bit is_source(input int source);
    return source < 76 || (source >= 80 && source < 92) || source >= 96;
  endfunction

  // read-out of one ACC into a cleared accumulator: {overflow, wrap, value}
  function automatic logic [READOUT_W-1:0] accumulated(input logic [63:0] value, input int at_window);
    int exponent;
    int shift;
    logic [127:0] magnitude;
    exponent = int'(value[62:52]);
    shift = exponent - 1075 - at_window;
    if (exponent == 2047 || (exponent != 0 && shift > 74)) return {1'b1, (READOUT_W - 1)'(0)};
    if (exponent == 0 || shift < -52) return '0;
    magnitude = shift >= 0 ? 128'({1'b1, value[51:0]}) << shift : 128'({1'b1, value[51:0]}) >> -shift;
    return {(READOUT_W - ACC_W)'(0), value[63] ? -magnitude : magnitude};
  endfunction

  // the value lands with all its bits and nothing beyond the top of the accumulator
  function automatic bit exact_at(input logic [63:0] value, input int at_window);
    int shift;
    shift = int'(value[62:52]) - 1075 - at_window;
    return value[62:52] == '0 || value[62:52] == '1 || (shift >= 0 && shift <= 74);
  endfunction

  task automatic expect_readout(input logic [READOUT_W-1:0] expected, input string what);
    logic [READOUT_W-1:0] seen;
    if (readouts_seen.size() != 1) fail($sformatf("%s: %0d read-outs seen, expected 1", what, readouts_seen.size()));
    seen = readouts_seen.pop_front();
    if (seen !== expected)
      fail($sformatf("%s: read-out %h wrap %h overflow %b, expected %h wrap %h overflow %b", what, seen[127:0],
                     seen[ACC_W +: WRAP_W], seen[READOUT_W - 1], expected[127:0], expected[ACC_W +: WRAP_W],
                     expected[READOUT_W - 1]));
  endtask

  // ACC of a source into accumulator 0 and its read-out, at a window where the value is exact
  task automatic observe(input int source, input logic [63:0] value, input string what);
    if (!exact_at(value, window)) set_window(int'(value[62:52]) - 1075 - 30);
    accumulate(7'(source), 0);
    idle(8);
    read_out(0);
    idle(4);
    expect_readout(accumulated(value, window), what);
  endtask

  // RSQ maps every pattern, NaNs included, to a number that reads back exactly
  task automatic observe_pattern(input int index, input logic [63:0] value, input string what);
    compute(OP_RSQ, 47, 7'(work_source(index)));
    observe(work_source(47), RSQ_MAGIC - (value >> 1), what);
  endtask

  task automatic expect_request(input int index, input bit buffer, input string what);
    logic [8:0] seen;
    if (requests_seen.size() != 1) fail($sformatf("%s: %0d Boys requests seen, expected 1", what, requests_seen.size()));
    seen = requests_seen.pop_front();
    if (seen !== {buffer, 8'(index)})
      fail($sformatf("%s: Boys request for row %0d buffer %b, expected row %0d buffer %b", what, seen[7:0], seen[8],
                     index, buffer));
  endtask

  task automatic finish_directed();
    idle(24);
    if (readouts_seen.size() != 0) fail($sformatf("%0d read-outs that no test asked for", readouts_seen.size()));
    if (requests_seen.size() != 0) fail($sformatf("%0d Boys requests that no test asked for", requests_seen.size()));
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic run_directed();
    watching = 1'b1;
    next_cycle();
    case (test)
      "sources": test_sources();
      "arith": test_arith();
      "modes": test_modes();
      default: fail("no such test");
    endcase
    finish_directed();
  endtask

  // operand, work and landing registers, with beats and addresses in either order
  task automatic fill_registers(input bit downward);
    for (int n = 0; n < 4; n++) begin
      int beat = downward ? 3 - n : n;
      feed_checked(FEED_PAIR, beat, 1'($urandom), $urandom_range(0, 47),
                   {random_value(), random_value(), random_value(), random_value()}, n % 2 == 1);
    end
    for (int n = 0; n < 48; n++) begin
      int address = downward ? 47 - n : n;
      feed_checked(FEED_WORK, $urandom_range(0, 3), 1'($urandom), address,
                   {random_value(), random_value(), random_value(), random_value()}, n % 3 == 2);
    end
    for (int n = 0; n < 6; n++) begin
      bit buffer = 1'(n / 3) ^ downward;
      int beat = (buffer ^ downward) ? 2 - n % 3 : n % 3;
      feed_checked(FEED_BOYS, beat, buffer, $urandom_range(0, 47),
                   {random_value(), random_value(), random_value(), random_value()}, n == 4);
    end
  endtask

  task automatic test_sources();
    set_lane();
    set_window(-60);

    // port a, through ACC
    fill_registers(1'b0);
    for (int source = 0; source < SOURCES; source++) begin
      if (is_source(source)) observe(source, source_value(source), $sformatf("source %0d on port a", source));
    end

    // port b, through 0 + b; each work register is its own destination, and register 47 goes first
    fill_registers(1'b1);
    for (int n = 0; n < SOURCES; n++) begin
      int source = n < 48 ? 63 - n : (n < 64 ? n - 48 : n);
      int dst = (source >= 16 && source < 64) ? source - 16 : 47;
      if (is_source(source)) begin
        compute(OP_ADD, dst, SRC_ZERO, 7'(source));
        observe(work_source(dst), source_value(source), $sformatf("source %0d on port b", source));
      end
    end
  endtask

  // up to 44 values from values[first] into work registers 0 upward
  task automatic load_work(input logic [63:0] values [$], input int first = 0);
    for (int address = 0; address < 44 && first + address < values.size(); address += 4) begin
      logic [255:0] data;
      for (int k = 0; k < 4; k++) begin
        data[64 * k +: 64] = first + address + k < values.size() ? values[first + address + k] : random_value();
      end
      feed(FEED_WORK, $urandom_range(0, 3), 1'($urandom), address, data);
    end
    idle(2);
  endtask

  // m * 2^e for a nonzero m, exact
  function automatic logic [63:0] scaled(input logic [52:0] m, input int e, input bit negative);
    int top;
    top = 0;
    for (int i = 0; i < 53; i++) if (m[i]) top = i;
    return {negative, 11'(1023 + e + top), 52'(m << (52 - top))};
  endfunction

  // T = n/8 + r with r = +-2^(i-56), near 1 (n = 8 or 9) where the ulp of 2^-52 allows, else near 1/8 (n = 1),
  // where the ulp is 2^-56 below and 2^-55 above; 2^-56 has no positive form, and 1 + 1/16 rounds up
  function automatic logic [63:0] split_input(input int i, input bit negative);
    if (i >= 4) return negative ? 64'h3FF2000000000000 - (64'd1 << (i - 4)) : 64'h3FF0000000000000 + (64'd1 << (i - 4));
    return negative ? 64'h3FC0000000000000 - (64'd1 << i) : 64'h3FC0000000000000 + (64'd1 << (i - 1));
  endfunction

  task automatic test_arith();
    logic [63:0] values [$];
    logic [52:0] fraction;
    int index;
    set_lane();

    // cancellation to every depth the adder can reach, with and without a trailing one
    for (int trail = 0; trail < 2; trail++) begin
      values = {};
      for (int j = 1; j <= 52; j++) values.push_back({12'h3FF, 52'(1) << (52 - j)} | 64'(trail));
      values.push_back(64'h3FEFFFFFFFFFFFFF);
      for (int j = 1; j <= 53; j++) begin
        if ((j - 1) % 44 == 0) load_work(values, j - 1);
        index = (j - 1) % 44;
        fraction = j <= 52 ? 53'(values[j - 1][51:0]) : 53'd1;
        compute(OP_SUB, 47, 7'(work_source(index)), SRC_ONE);
        observe(work_source(47), scaled(fraction, j <= 52 ? -52 : -53, j > 52),
                $sformatf("%h - 1", values[j - 1]));
        compute(OP_SUB, 47, SRC_ONE, 7'(work_source(index)));
        observe(work_source(47), scaled(fraction, j <= 52 ? -52 : -53, j <= 52),
                $sformatf("1 - %h", values[j - 1]));
      end
    end

    // SPLIT remainders with their leading one at every bit, 2^-56 to 2^-4, of both signs
    for (int negative = 0; negative < 2; negative++) begin
      int bits [$];
      values = {};
      for (int i = 0; i <= 52; i++) begin
        if (negative || (i > 0 && i < 52)) begin
          bits.push_back(i);
          values.push_back(split_input(i, negative == 1));
        end
      end
      for (int n = 0; n < values.size(); n++) begin
        int i = bits[n];
        if (n % 44 == 0) load_work(values, n);
        compute(OP_SPLIT, 47, 7'(work_source(n % 44)), 7'd0, 1'(i));
        expect_request(i < 4 ? 1 : 8 + negative, 1'(i), $sformatf("SPLIT of %h", values[n]));
        observe(work_source(47), power_of_two(i - 56, negative == 1), $sformatf("SPLIT of %h", values[n]));
      end
    end
    test_split_edges();
    test_specials();
  endtask

  typedef struct {
    logic [63:0] t;
    int index;
    bit flag;
    logic [63:0] result;
  } split_case_t;

  function automatic split_case_t split_case(input logic [63:0] t, input int index, input bit flag,
                                             input logic [63:0] result);
    split_case_t c;
    c.t = t;
    c.index = index;
    c.flag = flag;
    c.result = result;
    return c;
  endfunction

  // SPLIT at the ends of the grid, at the top of each binade, and of inputs off the grid; the select flag
  // is seen through SEL of 1 and 2
  task automatic test_split_edges();
    split_case_t cases [$];
    logic [63:0] values [$];
    cases.push_back(split_case(64'h403FF00000000000, 255, 1'b1, 64'h3FB0000000000000));
    cases.push_back(split_case(64'h403FE00000000000, 255, 1'b0, 64'h0000000000000000));
    cases.push_back(split_case(64'h403FF80000000000, 255, 1'b1, 64'h3FB8000000000000));
    cases.push_back(split_case(64'h4059000000000000, 255, 1'b1, 64'h4051080000000000));
    cases.push_back(split_case(64'h7FF0000000000000, 255, 1'b1, 64'h7FF0000000000000));
    cases.push_back(split_case(64'h3FFFF00000000000, 16, 1'b0, 64'hBF70000000000000));
    cases.push_back(split_case(64'h400FF00000000000, 32, 1'b0, 64'hBF80000000000000));
    cases.push_back(split_case(64'h3FEFF00000000000, 8, 1'b0, 64'hBF60000000000000));
    cases.push_back(split_case(64'h3FB0000000000000, 1, 1'b0, 64'hBFB0000000000000));
    cases.push_back(split_case(64'h3FA0000000000000, 0, 1'b0, 64'h3FA0000000000000));
    cases.push_back(split_case(64'h0000000000000000, 0, 1'b0, 64'h0000000000000000));
    cases.push_back(split_case(64'h8000000000000000, 0, 1'b0, 64'h8000000000000000));
    cases.push_back(split_case(64'hBFF0000000000000, 0, 1'b0, 64'hBFF0000000000000));
    cases.push_back(split_case(64'hFFF0000000000000, 0, 1'b0, 64'hFFF0000000000000));
    cases.push_back(split_case(64'h7FF0000000000001, 0, 1'b0, CANONICAL_NAN));
    cases.push_back(split_case(64'hFFF8000000000000, 0, 1'b0, CANONICAL_NAN));
    foreach (cases[n]) values.push_back(cases[n].t);
    load_work(values);
    foreach (cases[n]) begin
      bit buffer = 1'(n);
      compute(OP_SPLIT, 47, 7'(work_source(n)), 7'd0, buffer);
      expect_request(cases[n].index, buffer, $sformatf("SPLIT of %h", cases[n].t));
      observe_pattern(47, cases[n].result, $sformatf("SPLIT of %h", cases[n].t));
      compute(OP_SEL, 46, SRC_ONE, SRC_TWO, buffer);
      observe(work_source(46), cases[n].flag ? CONSTANTS[4] : ONE, $sformatf("flag after SPLIT of %h", cases[n].t));
    end
  endtask

  typedef struct {
    opcode_t op;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] result;
  } special_case_t;

  function automatic special_case_t special(input opcode_t op, input logic [63:0] a, input logic [63:0] b,
                                            input logic [63:0] result);
    special_case_t c;
    c.op = op;
    c.a = a;
    c.b = b;
    c.result = result;
    return c;
  endfunction

  // infinities, NaNs with a single fraction bit, zeros, overflow and underflow, on both ports
  task automatic test_specials();
    localparam logic [63:0] INF = 64'h7FF0000000000000;
    localparam logic [63:0] MINUS_INF = 64'hFFF0000000000000;
    localparam logic [63:0] ZERO = 64'h0000000000000000;
    localparam logic [63:0] MINUS_ZERO = 64'h8000000000000000;
    localparam logic [63:0] TINY = 64'h0170000000000000;
    localparam logic [63:0] MINUS_TINY = 64'h8170000000000000;
    localparam logic [63:0] HALF = 64'h3FE0000000000000;
    localparam logic [63:0] MINUS_HALF = 64'hBFE0000000000000;
    localparam logic [63:0] MINUS_ONE = 64'hBFF0000000000000;
    localparam logic [63:0] HUGE = 64'h7FE8000000000000;
    localparam logic [63:0] MINUS_HUGE = 64'hFFE8000000000000;
    special_case_t cases [$];
    logic [63:0] nan;

    cases.push_back(special(OP_MUL, INF, TINY, INF));
    cases.push_back(special(OP_MUL, TINY, INF, INF));
    cases.push_back(special(OP_MUL, MINUS_INF, HALF, MINUS_INF));
    cases.push_back(special(OP_MUL, HALF, MINUS_INF, MINUS_INF));
    cases.push_back(special(OP_MUL, INF, MINUS_TINY, MINUS_INF));
    cases.push_back(special(OP_MUL, INF, ZERO, CANONICAL_NAN));
    cases.push_back(special(OP_MUL, ZERO, INF, CANONICAL_NAN));
    cases.push_back(special(OP_MUL, MINUS_INF, MINUS_ZERO, CANONICAL_NAN));
    cases.push_back(special(OP_MUL, MINUS_ZERO, MINUS_INF, CANONICAL_NAN));
    cases.push_back(special(OP_MUL, INF, INF, INF));
    cases.push_back(special(OP_MUL, MINUS_INF, INF, MINUS_INF));
    cases.push_back(special(OP_MUL, HUGE, HUGE, INF));
    cases.push_back(special(OP_MUL, MINUS_HUGE, HUGE, MINUS_INF));
    cases.push_back(special(OP_MUL, TINY, TINY, ZERO));
    cases.push_back(special(OP_MUL, MINUS_TINY, TINY, MINUS_ZERO));
    cases.push_back(special(OP_ADD, INF, MINUS_HUGE, INF));
    cases.push_back(special(OP_ADD, MINUS_HUGE, INF, INF));
    cases.push_back(special(OP_SUB, MINUS_INF, MINUS_HUGE, MINUS_INF));
    cases.push_back(special(OP_SUB, HUGE, INF, MINUS_INF));
    cases.push_back(special(OP_ADD, INF, MINUS_INF, CANONICAL_NAN));
    cases.push_back(special(OP_SUB, INF, INF, CANONICAL_NAN));
    cases.push_back(special(OP_ADD, MINUS_INF, MINUS_INF, MINUS_INF));
    cases.push_back(special(OP_ADD, HUGE, HUGE, INF));
    cases.push_back(special(OP_SUB, MINUS_HUGE, HUGE, MINUS_INF));
    cases.push_back(special(OP_ADD, ZERO, MINUS_ZERO, ZERO));
    cases.push_back(special(OP_ADD, MINUS_ZERO, MINUS_ZERO, MINUS_ZERO));
    cases.push_back(special(OP_SUB, MINUS_ZERO, ZERO, MINUS_ZERO));
    cases.push_back(special(OP_SUB, ZERO, ZERO, ZERO));
    cases.push_back(special(OP_MUL, HUGE, HALF, 64'h7FD8000000000000));
    cases.push_back(special(OP_MUL, HALF, MINUS_HUGE, 64'hFFD8000000000000));
    cases.push_back(special(OP_ADD, HUGE, ONE, HUGE));
    cases.push_back(special(OP_SUB, ONE, HUGE, MINUS_HUGE));
    cases.push_back(special(OP_SUB, HUGE, HUGE, ZERO));
    cases.push_back(special(OP_MAX, MINUS_ZERO, ZERO, MINUS_ZERO));
    cases.push_back(special(OP_MAX, ZERO, MINUS_ZERO, ZERO));
    cases.push_back(special(OP_MAX, MINUS_ONE, ZERO, ZERO));
    cases.push_back(special(OP_MAX, ZERO, MINUS_ONE, ZERO));
    cases.push_back(special(OP_MAX, MINUS_ONE, MINUS_HALF, MINUS_HALF));
    cases.push_back(special(OP_MAX, MINUS_HALF, MINUS_ONE, MINUS_HALF));
    cases.push_back(special(OP_MAX, HALF, ONE, ONE));
    cases.push_back(special(OP_MAX, ONE, HALF, ONE));
    cases.push_back(special(OP_MAX, INF, HUGE, INF));
    cases.push_back(special(OP_MAX, MINUS_INF, MINUS_HUGE, MINUS_HUGE));
    for (int k = 0; k < 52; k++) begin
      nan = {1'(k), 11'h7FF, 52'(1) << k};
      cases.push_back(special(OP_MAX, nan, ONE, CANONICAL_NAN));
      cases.push_back(special(OP_MAX, ONE, nan, CANONICAL_NAN));
      cases.push_back(special(OP_MUL, nan, ONE, CANONICAL_NAN));
      cases.push_back(special(OP_MUL, ONE, nan, CANONICAL_NAN));
      cases.push_back(special(OP_ADD, nan, ONE, CANONICAL_NAN));
      cases.push_back(special(OP_SUB, ONE, nan, CANONICAL_NAN));
    end

    // operands in work registers 0 to 43, results in 46, observed through RSQ into 47
    for (int n = 0; n < cases.size(); n += 22) begin
      logic [63:0] operands [$];
      int count = cases.size() - n < 22 ? cases.size() - n : 22;
      for (int m = 0; m < count; m++) begin
        operands.push_back(cases[n + m].a);
        operands.push_back(cases[n + m].b);
      end
      load_work(operands);
      for (int m = 0; m < count; m++) begin
        special_case_t c = cases[n + m];
        compute(c.op, 46, 7'(work_source(2 * m)), 7'(work_source(2 * m + 1)));
        observe_pattern(46, c.result, $sformatf("%s of %h and %h", c.op.name(), c.a, c.b));
      end
    end
  endtask

  // reset with live pins and test-mode clocking
  task automatic test_modes();
    uop_t live;
    logic [255:0] pins;
    logic [63:0] values [$];

    // state that a reset must clear: window, lanes, select flags and accumulators
    set_lane();
    set_window(-60);
    values = {64'h4050000000000000, ONE};
    load_work(values);
    compute(OP_SPLIT, 47, 7'(work_source(0)), 7'd0, 1'b0);
    expect_request(255, 1'b0, "saturating SPLIT, buffer 0");
    compute(OP_SPLIT, 47, 7'(work_source(0)), 7'd0, 1'b1);
    expect_request(255, 1'b1, "saturating SPLIT, buffer 1");
    for (int k = 1; k < 4; k++) accumulate(SRC_ONE, k);
    idle(10);

    // the micro-op pins hold a SPLIT with a read-out of this tile, and the feed pins a beat, all without valid
    live = junk_uop();
    live.op = OP_SPLIT;
    live.src_a = 7'(work_source(0));
    live.red_en = 1'b1;
    pins = {4{random_word()}};
    rst_n <= 1'b0;
    for (int n = 0; n < 12; n++) begin
      if (n == 8) rst_n <= 1'b1;
      uop_valid <= 1'b0;
      uop_data <= live;
      feed_valid <= 1'b0;
      feed_tile <= 4'(OWN_TILE);
      feed_setlane <= 1'b1;
      feed_data <= pins;
      @(posedge clk);
      #(0.05);
    end
    window = 0;
    idle(16);

    // lanes are off, so nothing accumulates; every accumulator reads back zero
    accumulate(SRC_ONE, 0);
    idle(8);
    for (int k = 0; k < 4; k++) begin
      read_out(k);
      idle(4);
      expect_readout('0, $sformatf("accumulator %0d after a reset", k));
    end

    // window 0 and both select flags clear
    set_lane();
    accumulate(SRC_CONST + 7'd11, 0);
    idle(8);
    read_out(0);
    idle(4);
    expect_readout(accumulated(CONSTANTS[11], 0), "31.9375 at window 0 after a reset");
    compute(OP_SEL, 46, SRC_ONE, SRC_TWO, 1'b0);
    observe(work_source(46), ONE, "SEL on buffer 0 after a reset");
    compute(OP_SEL, 46, SRC_ONE, SRC_TWO, 1'b1);
    observe(work_source(46), ONE, "SEL on buffer 1 after a reset");

    // with test_mode high every clock gate is open: the feed pins pass into the operand and landing
    // registers, and operand register 0 passes through the special unit into every work register
    set_window(-60);
    fill_registers(1'b0);
    pins = {random_value(), random_value(), random_value(), random_value()};
    idle(10);
    test_mode <= 1'b1;
    repeat (12) begin
      uop_valid <= 1'b0;
      uop_data <= '0;
      feed_valid <= 1'b0;
      feed_data <= pins;
      @(posedge clk);
      #(0.05);
    end
    test_mode <= 1'b0;
    idle(4);
    for (int k = 0; k < 16; k++) operand[k] = pins[64 * (k % 4) +: 64];
    for (int k = 0; k < 48; k++) work[k] = pins[63:0];
    for (int k = 0; k < 24; k++) land[k / 12][k % 12] = pins[64 * (k % 4) +: 64];
    for (int source = 0; source < SOURCES; source++) begin
      if (is_source(source)) observe(source, source_value(source), $sformatf("source %0d after test mode", source));
    end
  endtask

  initial begin
    if ($value$plusargs("test=%s", test)) begin
      tile_id = 4'(OWN_TILE);
      first_reset();
      run_directed();
    end else begin
      run_part();
    end
  end

endmodule
