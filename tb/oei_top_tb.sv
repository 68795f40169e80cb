package oei_top_tb_pkg;

  localparam int MAX_TILES = 16;

  // boys lookups, one slot a tile
  int boys_limit = 10;
  bit boys_in_flight [MAX_TILES] = '{default: 1'b0};
  bit boys_contended [MAX_TILES] = '{default: 1'b0};
  longint boys_requested [MAX_TILES] = '{default: 0};
  longint boys_landed [MAX_TILES] = '{default: -1};
  int boys_latency_last [MAX_TILES] = '{default: 0};
  int boys_lookups = 0;
  int boys_uncontended = 0;
  int boys_uncontended_max = 0;
  int boys_worst = 0;

  // micro-ops with the lane enable of their buffer set, summed over tiles
  longint uops = 0;

  // tile monitors bound, the errors they found, and whether the first reset has reached the tiles
  int monitors = 0;
  int monitor_errors = 0;
  bit monitoring = 1'b0;

  function automatic void boys_clear();
    boys_lookups = 0;
    boys_uncontended = 0;
    boys_uncontended_max = 0;
    boys_worst = 0;
  endfunction

endpackage

module oei_top_tb;

  // case files
  localparam int JOB_FIELDS = 32;
  localparam int MAX_JOBS = 48;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_RESULTS = 2048;
  localparam int BOYS_WORDS = 768;

  localparam int F_KEY = 0;
  localparam int F_JOB = 1;
  localparam int F_COUNT = 2;
  localparam int F_WINDOW = 3;
  localparam int F_TAG = 4;
  localparam int F_ORIGIN = 5;
  localparam int F_PAIR_AT = 11;
  localparam int F_PAIR_WORDS = 12;
  localparam int F_PAIR_ADDR = 13;
  localparam int F_CHARGE_AT = 14;
  localparam int F_CHARGE_WORDS = 15;
  localparam int F_RESULT_AT = 16;
  localparam int F_RESULTS = 17;
  localparam int F_OVERFLOW = 18;
  localparam int F_UOPS = 19;
  localparam int F_BOYS_LATENCY = 20;
  localparam int F_UOPS_12 = 21;
  localparam int F_UOPS_14 = 22;

  // jobs, in the generator's order
  localparam int J_WORKLOAD = 0;
  localparam int J_OV_SS = 1;
  localparam int J_OV_PD = 2;
  localparam int J_OV_DD = 3;
  localparam int J_KIN_PP = 4;
  localparam int J_KIN_DS = 5;
  localparam int J_MP_PP_X = 6;
  localparam int J_MP_DP_XY = 7;
  localparam int J_MP_SD_ZZ = 8;
  localparam int J_NA_SS = 9;
  localparam int J_NA_PD = 10;
  localparam int J_NA_DP = 11;
  localparam int J_BOYS_EDGES = 12;
  localparam int J_DENSE_OV = 13;
  localparam int J_SPARSE_OV = 14;
  localparam int J_DENSE_NA = 15;
  localparam int J_SPARSE_NA = 16;
  localparam int J_NA_250 = 17;
  localparam int J_WRAP_A = 18;
  localparam int J_WRAP_B = 19;
  localparam int J_OVF_OUT = 20;
  localparam int J_ALT_SIGN = 21;
  localparam int J_LONG_OV = 22;
  localparam int J_NEXT_OV = 23;
  localparam int J_SIDE_NA = 24;
  localparam int J_LATE_PAIR = 25;
  localparam int J_STALE = 26;
  localparam int J_WRAPPED = 27;
  localparam int J_OVF_OUT_B = 28;
  localparam int J_KIN_DD = 29;
  localparam int J_MP_DD_X = 30;
  localparam int J_MP_DD_YY = 31;
  localparam int J_OV_INF = 32;
  localparam int J_OV_FLUSH = 33;
  localparam int J_NA_NAN = 34;
  localparam int J_OV_TIE = 35;
  localparam int J_MP_CANCEL = 36;
  localparam int J_MP_DP_XX = 37;
  localparam int J_BOYS_TILES = 38;
  localparam int J_WRAP_C = 39;
  localparam int J_WRAP_COUNT = 40;
  localparam int NUM_CASE_JOBS = 41;

  // registers
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] A_JOB = 12'h010;
  localparam logic [11:0] A_COUNT = 12'h014;
  localparam logic [11:0] A_WINDOW = 12'h018;
  localparam logic [11:0] A_TAG = 12'h01C;
  localparam logic [11:0] A_ORIGIN = 12'h020;
  localparam logic [11:0] A_RESULTS = 12'h038;

  localparam logic [31:0] S_BUSY = 32'h01;
  localparam logic [31:0] S_DONE = 32'h02;
  localparam logic [31:0] S_OVERFLOW = 32'h04;
  localparam logic [31:0] S_ABORTED = 32'h08;
  localparam logic [31:0] S_REJECTED = 32'h10;
  localparam logic [31:0] S_ALL = 32'h1F;

  localparam logic [3:0] KIND_BOYS = 4'd0;
  localparam logic [3:0] KIND_CHARGE = 4'd1;
  localparam logic [3:0] KIND_PAIR = 4'd2;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n;
  logic apb_rst_n;

  logic load_valid = 1'b0;
  logic load_ready;
  logic [255:0] load_data = '0;
  logic load_first = 1'b0;
  logic load_last = 1'b0;

  logic res_valid;
  logic res_ready = 1'b0;
  logic [127:0] res_data;
  logic res_last;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  logic test_mode = 1'b0;
  logic [23:0] scan_out;

  oei_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .load_valid (load_valid),
    .load_ready (load_ready),
    .load_data  (load_data),
    .load_first (load_first),
    .load_last  (load_last),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq    (apb_irq),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  logic [255:0] boys_words [BOYS_WORDS];
  logic [255:0] load_words [MAX_WORDS];
  logic [31:0] job_fields [MAX_JOBS * JOB_FIELDS];
  logic [63:0] expected_words [MAX_RESULTS];

  string test_name = "workload";
  bit measured = 1'b0;
  int seed = 1;
  int backpressure = 0;
  int load_gaps = 0;
  real clk_period_ns = 1.111;
  real apb_period_ns = 10.0;
  real apb_phase_ns = 3.7;
  longint cycle = 0;
  int tiles = 0;

  // clocks
  initial begin
    real low_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("backpressure=%d", backpressure));
    void'($value$plusargs("gaps=%d", load_gaps));
    void'($value$plusargs("boys_limit=%d", oei_top_tb_pkg::boys_limit));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    low_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(clk_period_ns - low_ns) clk = 1'b0;
    end
  end

  initial begin
    #0.001;
    apb_phase_ns = 0.1 + 0.001 * $urandom_range(9800);
    #(apb_phase_ns);
    forever begin
      #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // inputs change shortly after an edge, because the gated clocks inside the design may otherwise
  // see them in the same time step in some simulators
  localparam real DRIVE_DELAY_NS = 0.05;

  bit verbose = 1'b0;
  initial verbose = $test$plusargs("verbose");

  task automatic note(input string message);
    if (verbose) $display("%0t cycle %0d: %s", $time, cycle, message);
  endtask

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s (clk cycle %0d, %0t)", test_name, message, cycle, $time);
    $finish;
  endtask

  function automatic logic [31:0] field(input int job, input int index);
    return job_fields[job * JOB_FIELDS + index];
  endfunction

  // reset port checks
  bit core_reset_acting = 1'b1;
  bit apb_reset_acting = 1'b1;

  always @(negedge rst_n) core_reset_acting = 1'b0;
  always @(posedge clk) if (!rst_n) core_reset_acting = 1'b1;
  always @(posedge rst_n) core_reset_acting = 1'b0;

  always @(negedge apb_rst_n) apb_reset_acting = 1'b0;
  always @(posedge apb_clk) if (!apb_rst_n) apb_reset_acting = 1'b1;
  always @(posedge apb_rst_n) apb_reset_acting = 1'b0;

  always @(negedge clk) begin
    if (core_reset_acting && !rst_n) begin
      if (load_ready !== 1'b0) fail("load_ready not low during rst_n");
      if (res_valid !== 1'b0) fail("res_valid not low during rst_n");
    end
  end

  always @(negedge apb_clk) begin
    if (apb_reset_acting && !apb_rst_n && apb_pready !== 1'b0) fail("apb_pready not low during apb_rst_n");
  end

  // held at least 64 clk and 4 apb_clk cycles, released just after the last of them
  task automatic hold_reset(input bit core, input bit apb);
    if (core) rst_n = 1'b0;
    if (apb) apb_rst_n = 1'b0;
    fork
      repeat (64) @(posedge clk);
      repeat (4) @(posedge apb_clk);
    join
    #0.05;
    if (core) rst_n = 1'b1;
    if (apb) apb_rst_n = 1'b1;

    // a domain leaves reset on the third edge of its clock after the release
    fork
      if (core) repeat (3) @(posedge clk);
      if (apb) repeat (3) @(posedge apb_clk);
    join
    #0.05;
  endtask

  // result stream
  int result_jobs [$];
  int result_element = 0;
  int optional_job = -1;
  longint last_result_cycle = 0;
  int results_taken = 0;
  bit hold_results = 1'b0;
  bit stalled = 1'b0;
  logic [127:0] stalled_data;
  logic stalled_last;

  // driven only when it changes, because a step of its own in every cycle costs simulation time
  always @(posedge clk) begin
    bit ready;
    ready = !hold_results && (backpressure == 0 || $urandom_range(99) >= backpressure);
    if (res_ready !== ready) begin
      #(DRIVE_DELAY_NS);
      res_ready <= ready;
    end
  end

  always @(negedge rst_n) begin
    result_jobs.delete();
    result_element = 0;
    stalled = 1'b0;
  end

  always @(negedge clk) begin
    if (rst_n && core_reset_acting == 1'b0) begin
      if ($isunknown(res_valid)) fail("res_valid unknown");
      if (stalled && rst_n) begin
        if (res_valid !== 1'b1) fail("res_valid dropped while res_ready was low");
        if (res_data !== stalled_data || res_last !== stalled_last) fail("res_data changed while res_ready was low");
      end
      stalled = (res_valid === 1'b1) && !res_ready;
      stalled_data = res_data;
      stalled_last = res_last;
      if (res_valid === 1'b1 && res_ready) check_beat();
    end
  end

  task automatic check_beat();
    int job;
    int count;
    int base;
    logic [63:0] low_expected;
    logic [63:0] high_expected;
    logic last_expected;
    if (result_jobs.size() == 0) begin
      if (optional_job < 0) fail($sformatf("result beat with no job started: %h", res_data));
      result_jobs.push_back(optional_job);
      optional_job = -1;
    end
    job = result_jobs[0];
    count = int'(field(job, F_RESULTS));
    base = int'(field(job, F_RESULT_AT));
    low_expected = expected_words[base + result_element];
    high_expected = (result_element + 1 < count) ? expected_words[base + result_element + 1] : 64'd0;
    last_expected = (result_element + 2 >= count);
    if (res_data[63:0] !== low_expected)
      fail($sformatf("job %0d element %0d is %h, model %h", job, result_element, res_data[63:0], low_expected));
    if (res_data[127:64] !== high_expected)
      fail($sformatf("job %0d element %0d is %h, model %h", job, result_element + 1, res_data[127:64], high_expected));
    if (res_last !== last_expected)
      fail($sformatf("job %0d res_last is %b at element %0d of %0d", job, res_last, result_element, count));
    results_taken++;
    if (last_expected) begin
      void'(result_jobs.pop_front());
      result_element = 0;
      last_result_cycle = cycle;
    end else begin
      result_element += 2;
    end
  endtask

  task automatic wait_results_drained(input int limit);
    int waited = 0;
    while (result_jobs.size() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("results of job %0d not streamed within %0d cycles", result_jobs[0], limit));
    end
  endtask

  // apb, with an access that follows at once starting in the cycle that ends the one before
  realtime apb_done_at = -1.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    if ($realtime != apb_done_at) begin
      @(posedge apb_clk);
      #(DRIVE_DELAY_NS);
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    apb_penable <= 1'b1;
    @(negedge apb_clk);
    if (apb_pready !== 1'b1) fail($sformatf("apb_pready is %b in the access phase at %h", apb_pready, address));
    if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown");
    if (!write && $isunknown(apb_prdata)) fail($sformatf("apb_prdata unknown at %h", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_done_at = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("apb_pslverr on a write of %h to %h", data, address));
  endtask

  task automatic apb_write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (!error) fail($sformatf("no apb_pslverr on a write of %h to %h", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error) fail($sformatf("apb_pslverr on a read of %h", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read(A_STATUS, status);
  endtask

  task automatic expect_status(input logic [31:0] expected);
    apb_expect(A_STATUS, expected, S_ALL);
  endtask

  task automatic wait_not_busy(input int apb_cycles);
    logic [31:0] status;
    int waited = 0;
    read_status(status);
    while (status[0]) begin
      if (status[1]) fail("STATUS.DONE set while BUSY after an APB reset");
      waited += 3;
      if (waited > apb_cycles) fail($sformatf("STATUS.BUSY still set after %0d apb cycles", apb_cycles));
      read_status(status);
    end
  endtask

  task automatic check_irq(input bit expected);
    @(negedge apb_clk);
    @(negedge apb_clk);
    if (apb_irq !== expected) fail($sformatf("apb_irq is %b, expected %b", apb_irq, expected));
  endtask

  // load stream
  task automatic idle_gap();
    if (load_gaps > 0) begin
      while ($urandom_range(99) < load_gaps) begin
        load_valid <= 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
      end
    end
  endtask

  // a beat is taken at the edge after a falling edge that saw load_valid and load_ready
  task automatic send_beat(input logic [255:0] data, input bit first, input bit last);
    bit taken;
    #(DRIVE_DELAY_NS);
    idle_gap();
    load_valid <= 1'b1;
    load_data <= data;
    load_first <= first;
    load_last <= last;

    // raised in the low half of a cycle, the beat is already taken at the coming edge when ready
    taken = 1'b0;
    if (clk === 1'b0 && load_ready === 1'b1 && rst_n) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      taken = 1'b1;
    end
    while (!taken) begin
      @(negedge clk);
      taken = load_ready === 1'b1 && rst_n;
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
    load_valid <= 1'b0;
    load_first <= 1'b0;
    load_last <= 1'b0;
  endtask

  function automatic logic [255:0] header(input logic [3:0] kind, input int index, input int address,
                                          input int count, input int tag);
    logic [255:0] word = '0;
    word[3:0] = kind;
    word[7:4] = 4'(index);
    word[15:8] = 8'(address);
    word[24:16] = 9'(count);
    word[39:32] = 8'(tag);
    return word;
  endfunction

  task automatic send_boys();
    for (int k = 0; k < 3; k++) begin
      send_beat(header(KIND_BOYS, k, 0, 256, 0), 1'b1, 1'b0);
      for (int g = 0; g < 256; g++) send_beat(boys_words[k * 256 + g], 1'b0, g == 255);
    end
  endtask

  // words first to first + beats - 1 of the packet, or all of them
  task automatic send_pairs_part(input int job, input int first, input int beats, input bit with_header,
                                 input int tag = -1);
    int total = int'(field(job, F_PAIR_WORDS));
    int base = int'(field(job, F_PAIR_AT));
    if (tag < 0) tag = int'(field(job, F_TAG) & 32'hFF);
    if (with_header)
      send_beat(header(KIND_PAIR, int'(field(job, F_JOB) >> 12) & 1, int'(field(job, F_PAIR_ADDR)), total, tag),
                1'b1, 1'b0);
    for (int i = first; i < first + beats; i++) send_beat(load_words[base + i], 1'b0, i == total - 1);
  endtask

  task automatic send_pairs_tagged(input int job, input int tag);
    send_pairs_part(job, 0, int'(field(job, F_PAIR_WORDS)), 1'b1, tag);
  endtask

  task automatic send_pairs(input int job);
    send_pairs_part(job, 0, int'(field(job, F_PAIR_WORDS)), 1'b1);
  endtask

  task automatic send_charges(input int job);
    int total = int'(field(job, F_CHARGE_WORDS));
    int base = int'(field(job, F_CHARGE_AT));
    send_beat(header(KIND_CHARGE, int'(field(job, F_JOB) >> 13) & 1, 0, total,
                     int'(field(job, F_TAG) >> 8) & 255), 1'b1, 1'b0);
    for (int i = 0; i < total; i++) send_beat(load_words[base + i], 1'b0, i == total - 1);
  endtask

  task automatic send_inputs(input int job);
    send_pairs(job);
    if (field(job, F_CHARGE_WORDS) != 0) send_charges(job);
  endtask

  // jobs
  longint start_cycle = 0;
  bit irq_enabled = 1'b0;

  task automatic program_job(input int job);
    apb_write(A_JOB, field(job, F_JOB));
    apb_write(A_COUNT, field(job, F_COUNT));
    apb_write(A_WINDOW, field(job, F_WINDOW));
    apb_write(A_TAG, field(job, F_TAG));
    for (int i = 0; i < 6; i++) apb_write(A_ORIGIN + 12'(4 * i), field(job, F_ORIGIN + i));
  endtask

  task automatic start_job(input int job);
    program_job(job);
    apb_write(A_CTRL, 32'h1);
    result_jobs.push_back(job);
    start_cycle = cycle;
    note($sformatf("job %0d started", job));
  endtask

  task automatic finish_job(input int job, input int limit);
    logic [31:0] status;
    int waited = 0;
    logic [31:0] expected;
    if (irq_enabled) begin
      while (apb_irq !== 1'b1) begin
        @(posedge apb_clk);
        waited++;
        if (waited > limit) fail($sformatf("no apb_irq for job %0d within %0d apb cycles", job, limit));
      end
    end
    read_status(status);
    while (status[0]) begin
      waited += 3;
      if (waited > limit) fail($sformatf("job %0d still BUSY after %0d apb cycles", job, limit));
      read_status(status);
    end
    note($sformatf("job %0d done", job));
    expected = S_DONE | (field(job, F_OVERFLOW) != 0 ? S_OVERFLOW : 32'd0);
    if ((status & S_ALL) !== expected)
      fail($sformatf("job %0d ends with STATUS %h, expected %h", job, status & S_ALL, expected));
    apb_expect(A_RESULTS, field(job, F_RESULTS), 32'h3F);
    if (irq_enabled) check_irq(1'b1);
    apb_write(A_CTRL, 32'h2);
    expect_status(32'd0);
    check_irq(1'b0);
  endtask

  task automatic run_job(input int job);
    send_inputs(job);
    start_job(job);
    finish_job(job, 200000);
    wait_results_drained(200000);
  endtask

  // a job that waits must neither finish nor stream for this long
  task automatic expect_waiting(input int clk_cycles);
    int taken = results_taken;
    repeat (clk_cycles) @(posedge clk);
    expect_status(S_BUSY);
    if (results_taken != taken) fail("a waiting job streamed results");
  endtask

  task automatic reset_both();
    hold_reset(1'b1, 1'b1);
    repeat (8) @(posedge apb_clk);
    wait_not_busy(200);
    irq_enabled = 1'b0;
  endtask

  task automatic enable_irq();
    apb_write(A_IRQ_ENABLE, 32'h1);
    irq_enabled = 1'b1;
  endtask

  task automatic read_tiles();
    logic [31:0] id;
    apb_read(A_ID, id);
    if (id[31:16] !== 16'h0E10) fail($sformatf("ID reads %h", id));
    tiles = int'(id[7:0]);
    if (tiles != 12 && tiles != 14 && tiles != 16) fail($sformatf("ID gives %0d tiles", tiles));
  endtask

  // descriptor with a changed JOB or COUNT, which START must reject
  task automatic expect_rejected(input int job, input logic [31:0] job_value, input logic [31:0] count_value);
    program_job(job);
    apb_write(A_JOB, job_value);
    apb_write(A_COUNT, count_value);
    apb_write(A_CTRL, 32'h1);
    repeat (4) @(posedge apb_clk);
    expect_status(S_REJECTED);
    apb_write(A_CTRL, 32'h2);
    expect_status(32'd0);
  endtask

  // runs
  task automatic run_workload();
    longint cycles;
    longint uops_before;
    longint uops;
    longint uops_expected;
    send_boys();
    send_inputs(J_WORKLOAD);
    enable_irq();
    oei_top_tb_pkg::boys_clear();
    uops_before = oei_top_tb_pkg::uops;
    start_job(J_WORKLOAD);
    finish_job(J_WORKLOAD, 200000);
    wait_results_drained(200000);
    cycles = last_result_cycle - start_cycle;
    uops_expected = field(J_WORKLOAD, tiles == 12 ? F_UOPS_12 : tiles == 14 ? F_UOPS_14 : F_UOPS);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE tiles %0d", tiles);
    $display("FIGURE uops_model %0d", uops_expected);
    $display("FIGURE boys_latency_model %0d", field(J_WORKLOAD, F_BOYS_LATENCY));

    // without the tile monitors both figures are the model's
    if (!measured) begin
      $display("FIGURE uops_per_cycle %0.3f", real'(uops_expected) / real'(cycles));
      $display("FIGURE boys_latency_max %0d", field(J_WORKLOAD, F_BOYS_LATENCY));
      return;
    end

    uops = oei_top_tb_pkg::uops - uops_before;
    void'($value$plusargs("uops_expected=%d", uops_expected));
    $display("FIGURE uops %0d", uops);
    $display("FIGURE uops_per_cycle %0.3f", real'(uops) / real'(cycles));
    $display("FIGURE boys_lookups %0d", oei_top_tb_pkg::boys_lookups);
    $display("FIGURE boys_uncontended %0d", oei_top_tb_pkg::boys_uncontended);
    $display("FIGURE boys_latency_max %0d", oei_top_tb_pkg::boys_uncontended_max);
    $display("FIGURE boys_latency_worst %0d", oei_top_tb_pkg::boys_worst);
    if (uops != uops_expected) begin
      $error("the tiles took %0d micro-ops, expected %0d", uops, uops_expected);
      fail($sformatf("micro-op count %0d, expected %0d", uops, uops_expected));
    end
    if (oei_top_tb_pkg::boys_uncontended == 0) fail("no uncontended Boys lookup was seen");
  endtask

  task automatic run_operators();
    send_boys();
    enable_irq();
    for (int job = J_OV_SS; job <= J_MP_DD_YY; job++) begin
      if (job <= J_NA_DP || job >= J_KIN_DD) run_job(job);
    end
    run_job(J_OV_TIE);
    run_job(J_MP_CANCEL);
    run_job(J_MP_DP_XX);
  endtask

  task automatic run_boys();
    send_boys();
    enable_irq();
    run_job(J_BOYS_EDGES);
    run_job(J_BOYS_TILES);
  endtask

  // every tile requests in the same cycle, and the server grants them three cycles apart in tile order
  task automatic run_boys_all();
    int first;
    if (!measured) fail("this test needs the tile monitors");
    send_boys();
    enable_irq();
    oei_top_tb_pkg::boys_clear();
    run_job(J_NA_SS);
    if (oei_top_tb_pkg::boys_lookups == 0 || oei_top_tb_pkg::boys_lookups % tiles != 0)
      fail($sformatf("%0d Boys lookups from %0d tiles", oei_top_tb_pkg::boys_lookups, tiles));
    first = oei_top_tb_pkg::boys_latency_last[0];
    for (int t = 1; t < tiles; t++) begin
      if (oei_top_tb_pkg::boys_latency_last[t] != first + 3 * t)
        fail($sformatf("tile %0d's lookup took %0d cycles, tile 0's %0d", t, oei_top_tb_pkg::boys_latency_last[t], first));
    end
    $display("FIGURE boys_latency_first %0d", first);
    $display("FIGURE boys_latency_all_tiles %0d", oei_top_tb_pkg::boys_worst);
  endtask

  task automatic run_sparse();
    int jobs [5] = '{J_DENSE_OV, J_SPARSE_OV, J_DENSE_NA, J_SPARSE_NA, J_NA_250};
    send_boys();
    enable_irq();
    foreach (jobs[i]) run_job(jobs[i]);
  endtask

  // wrap_c wraps up where wrap_a wraps down. The last three give sums past the FP64 range and below it, and a
  // charge at a NaN position
  task automatic run_overflow();
    int jobs [9] = '{J_WRAP_A, J_WRAP_B, J_WRAP_C, J_OVF_OUT, J_OVF_OUT_B, J_ALT_SIGN, J_OV_INF, J_OV_FLUSH, J_NA_NAN};
    send_boys();
    enable_irq();
    foreach (jobs[i]) run_job(jobs[i]);
  endtask

  // charges of alternating sign at one point and every Boys value 1, so that each tile takes terms of one sign
  // and tile 0 passes 2,047 wraps of element 4, while every element sums to +0. The job takes about 944,000
  // cycles, which needs +watchdog_us=1200
  task automatic run_wrap_count();
    logic [255:0] ones = {4{64'h3FF0000000000000}};
    for (int k = 0; k < 3; k++) begin
      send_beat(header(KIND_BOYS, k, 0, 256, 0), 1'b1, 1'b0);
      for (int g = 0; g < 256; g++) send_beat(ones, 1'b0, g == 255);
    end
    enable_irq();
    run_job(J_WRAP_COUNT);
  endtask

  task automatic run_flow();
    logic [31:0] status;
    send_boys();
    enable_irq();

    // started before its pair table is complete
    send_pairs_part(J_LATE_PAIR, 0, int'(field(J_LATE_PAIR, F_PAIR_WORDS)) / 2, 1'b1);
    start_job(J_LATE_PAIR);
    expect_waiting(400);
    send_pairs_part(J_LATE_PAIR, int'(field(J_LATE_PAIR, F_PAIR_WORDS)) / 2,
                    int'(field(J_LATE_PAIR, F_PAIR_WORDS)) - int'(field(J_LATE_PAIR, F_PAIR_WORDS)) / 2, 1'b0);
    finish_job(J_LATE_PAIR, 200000);

    // a tag that no load has given yet
    start_job(J_STALE);
    expect_waiting(400);
    send_pairs(J_STALE);
    finish_job(J_STALE, 200000);
    wait_results_drained(200000);

    // loads beside a running job, which follows another job because the sequencer's flag that the job
    // before has read its words is still set when this one starts
    send_pairs(J_LONG_OV);
    start_job(J_LONG_OV);
    send_charges(J_SIDE_NA);
    send_pairs(J_SIDE_NA);
    read_status(status);
    if (!status[0]) fail("the long job ended before loads into other buffers were taken");
    send_pairs_part(J_NEXT_OV, 0, 0, 1'b1);
    repeat (64) begin
      @(negedge clk);
      if (load_ready !== 1'b0) fail("load_ready high after a header into the pair table of the running job");
    end
    send_pairs_part(J_NEXT_OV, 0, int'(field(J_NEXT_OV, F_PAIR_WORDS)), 1'b0);
    finish_job(J_LONG_OV, 400000);
    run_job_loaded(J_NEXT_OV);
    run_job_loaded(J_SIDE_NA);
    wait_results_drained(200000);
  endtask

  task automatic run_job_loaded(input int job);
    start_job(job);
    finish_job(job, 200000);
  endtask

  task automatic run_load();
    logic [255:0] word;
    enable_irq();
    send_boys();

    // a packet of unknown kind, whose data look like headers
    send_beat(header(4'd7, 0, 0, 4, 0), 1'b1, 1'b0);
    send_beat(header(KIND_PAIR, 0, 0, 4, int'(field(J_OV_SS, F_TAG) & 255)), 1'b0, 1'b0);
    send_beat(load_words[field(J_OV_PD, F_PAIR_AT)], 1'b0, 1'b1);

    // index out of range and a count of 0
    send_beat(header(KIND_BOYS, 3, 0, 1, 0), 1'b1, 1'b0);
    send_beat(load_words[field(J_OV_PD, F_PAIR_AT)], 1'b0, 1'b1);
    send_beat(header(KIND_CHARGE, 2, 0, 1, 0), 1'b1, 1'b0);
    send_beat(load_words[field(J_OV_PD, F_PAIR_AT)], 1'b0, 1'b1);
    send_beat(header(KIND_PAIR, 0, 0, 0, 0), 1'b1, 1'b0);
    send_beat(load_words[field(J_OV_PD, F_PAIR_AT)], 1'b0, 1'b1);

    // the wrapped load and the plain one
    run_job(J_WRAPPED);
    run_job(J_OV_SS);

    // cut short by a new header: the old tag stays invalid
    send_pairs_part(J_OV_PD, 0, 5, 1'b1);
    send_pairs(J_KIN_PP);
    start_job(J_OV_PD);
    expect_waiting(300);
    send_pairs(J_OV_PD);
    finish_job(J_OV_PD, 200000);
    wait_results_drained(200000);

    // load_last before the count, then beats beyond the count
    send_pairs_part(J_OV_DD, 0, 6, 1'b1);
    send_beat(load_words[field(J_OV_DD, F_PAIR_AT) + 6], 1'b0, 1'b1);
    start_job(J_OV_DD);
    expect_waiting(300);
    send_pairs_part(J_OV_DD, 0, int'(field(J_OV_DD, F_PAIR_WORDS)) - 1, 1'b1);
    word = load_words[field(J_OV_DD, F_PAIR_AT) + field(J_OV_DD, F_PAIR_WORDS) - 1];
    send_beat(word, 1'b0, 1'b0);
    send_beat(word, 1'b0, 1'b1);
    expect_waiting(300);
    send_pairs(J_OV_DD);
    finish_job(J_OV_DD, 200000);
    wait_results_drained(200000);

    // the other table was not disturbed
    run_job_loaded(J_KIN_PP);
    wait_results_drained(200000);
  endtask

  task automatic run_apb();
    logic [31:0] data;
    logic error;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    logic [11:0] unmapped [8] = '{12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400, 12'h800, 12'hFFC};

    // reset values
    apb_expect(A_ID, 32'h0E10_0000, 32'hFFFF_0000);
    apb_expect(A_CTRL, 32'd0, 32'hFFFF_FFFF);
    apb_expect(A_STATUS, 32'd0, S_ALL);
    apb_expect(A_IRQ_ENABLE, 32'd0, 32'h1);
    apb_expect(A_JOB, 32'd0, 32'h3FFF);
    apb_expect(A_COUNT, 32'd0, 32'h01FF_007F);
    apb_expect(A_WINDOW, 32'd0, 32'h3FFF);
    apb_expect(A_TAG, 32'd0, 32'hFFFF);
    for (int i = 0; i < 6; i++) apb_expect(A_ORIGIN + 12'(4 * i), 32'd0, 32'hFFFF_FFFF);
    apb_expect(A_RESULTS, 32'd0, 32'h3F);
    if (apb_irq !== 1'b0) fail("apb_irq set after reset");

    // unmapped reads, one for each high address bit
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'd0, data, error);
      if (!error || data !== 32'd0) fail($sformatf("read of unmapped %h gives %h, pslverr %b", unmapped[i], data, error));
    end

    // bits 1:0 of the address are ignored
    apb_expect(A_ID | 12'h3, 32'h0E10_0000, 32'hFFFF_0000);
    apb_write(A_TAG | 12'h2, 32'h0000_1234);
    apb_expect(A_TAG, 32'h0000_1234, 32'hFFFF);

    // read and write
    foreach (patterns[p]) begin
      apb_write(A_IRQ_ENABLE, patterns[p]);
      apb_write(A_JOB, patterns[p]);
      apb_write(A_COUNT, patterns[p]);
      apb_write(A_WINDOW, patterns[p]);
      apb_write(A_TAG, patterns[p]);
      for (int i = 0; i < 6; i++) apb_write(A_ORIGIN + 12'(4 * i), patterns[p] ^ 32'(i));
      apb_expect(A_IRQ_ENABLE, patterns[p], 32'h1);
      apb_expect(A_JOB, patterns[p], 32'h3FFF);
      apb_expect(A_COUNT, patterns[p], 32'h01FF_007F);
      apb_expect(A_WINDOW, patterns[p], 32'h3FFF);
      apb_expect(A_TAG, patterns[p], 32'hFFFF);
      for (int i = 0; i < 6; i++) apb_expect(A_ORIGIN + 12'(4 * i), patterns[p] ^ 32'(i), 32'hFFFF_FFFF);
      apb_expect(A_CTRL, 32'd0, 32'hFFFF_FFFF);
    end
    check_irq(1'b0);

    // read-only registers
    apb_write_refused(A_ID, 32'h0000_00FF);
    apb_write_refused(A_STATUS, 32'h0000_001F);
    apb_write_refused(A_RESULTS, 32'h0000_003F);
    apb_expect(A_ID, 32'h0E10_0000, 32'hFFFF_0000);
    apb_expect(A_STATUS, 32'd0, S_ALL);
    apb_expect(A_RESULTS, 32'd0, 32'h3F);

    // fields out of range
    expect_rejected(J_OV_DD, field(J_OV_DD, F_JOB) | 32'h000C, field(J_OV_DD, F_COUNT));
    expect_rejected(J_OV_DD, field(J_OV_DD, F_JOB) | 32'h0030, field(J_OV_DD, F_COUNT));
    expect_rejected(J_MP_PP_X, (field(J_MP_PP_X, F_JOB) & ~32'h0FC0) | 32'h0180, field(J_MP_PP_X, F_COUNT));
    expect_rejected(J_MP_PP_X, (field(J_MP_PP_X, F_JOB) & ~32'h0FC0) | 32'h0C00, field(J_MP_PP_X, F_COUNT));
    expect_rejected(J_OV_DD, field(J_OV_DD, F_JOB), field(J_OV_DD, F_COUNT) & ~32'h7F);
    expect_rejected(J_OV_DD, field(J_OV_DD, F_JOB), (field(J_OV_DD, F_COUNT) & ~32'h7F) | 32'd65);
    expect_rejected(J_NA_SS, field(J_NA_SS, F_JOB), field(J_NA_SS, F_COUNT) & ~32'h01FF_0000);
    expect_rejected(J_NA_SS, field(J_NA_SS, F_JOB), (field(J_NA_SS, F_COUNT) & ~32'h01FF_0000) | 32'h0101_0000);

    // busy: descriptor writes and a second START are refused, IRQ_ENABLE is not
    start_job(J_STALE);
    repeat (4) @(posedge apb_clk);
    expect_status(S_BUSY);
    apb_write_refused(A_JOB, 32'd0);
    apb_write_refused(A_COUNT, 32'd0);
    apb_write_refused(A_WINDOW, 32'd0);
    apb_write_refused(A_TAG, 32'd0);
    for (int i = 0; i < 6; i++) apb_write_refused(A_ORIGIN + 12'(4 * i), 32'd0);
    apb_expect(A_JOB, field(J_STALE, F_JOB), 32'h3FFF);
    apb_expect(A_COUNT, field(J_STALE, F_COUNT), 32'h01FF_007F);
    apb_expect(A_WINDOW, field(J_STALE, F_WINDOW), 32'h3FFF);
    apb_expect(A_TAG, field(J_STALE, F_TAG), 32'hFFFF);
    for (int i = 0; i < 6; i++) apb_expect(A_ORIGIN + 12'(4 * i), field(J_STALE, F_ORIGIN + i), 32'hFFFF_FFFF);
    apb_write_refused(A_CTRL, 32'h1);
    expect_status(S_BUSY | S_REJECTED);
    apb_write(A_IRQ_ENABLE, 32'h0);
    apb_write(A_CTRL, 32'h2);
    expect_status(S_BUSY);

    // completion without and with the interrupt enabled
    send_pairs(J_STALE);
    finish_job_quiet(J_STALE);
    wait_results_drained(200000);
    apb_write(A_IRQ_ENABLE, 32'h1);
    check_irq(1'b1);
    apb_write(A_IRQ_ENABLE, 32'h0);
    check_irq(1'b0);
    apb_write(A_IRQ_ENABLE, 32'h1);
    check_irq(1'b1);
    apb_write(A_CTRL, 32'h2);
    check_irq(1'b0);
    expect_status(32'd0);
    irq_enabled = 1'b1;
    send_pairs(J_OV_SS);
    start_job(J_OV_SS);
    finish_job(J_OV_SS, 20000);
    wait_results_drained(20000);
  endtask

  // completion with the interrupt disabled: DONE is seen by polling
  task automatic finish_job_quiet(input int job);
    logic [31:0] status;
    int polls = 0;
    read_status(status);
    while (status[0]) begin
      if (apb_irq !== 1'b0) fail("apb_irq set with IRQ_ENABLE clear");
      polls++;
      if (polls > 20000) fail($sformatf("job %0d still BUSY", job));
      read_status(status);
    end
    if ((status & S_ALL) !== (S_DONE | (field(job, F_OVERFLOW) != 0 ? S_OVERFLOW : 32'd0)))
      fail($sformatf("job %0d ends with STATUS %h", job, status));
    check_irq(1'b0);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    logic error;
    int beats;
    send_boys();
    enable_irq();

    // a completed job whose results are held back, then a running job and a load in mid packet
    send_pairs(J_OV_DD);
    hold_results = 1'b1;
    start_job(J_OV_DD);
    finish_job(J_OV_DD, 200000);
    hold_results = 1'b0;
    wait (results_taken >= 3);
    hold_results = 1'b1;
    send_inputs(J_NA_PD);
    start_job(J_NA_PD);
    fork
      begin
        send_beat(header(KIND_PAIR, 0, 0, 8, int'(field(J_OV_SS, F_TAG) & 255)), 1'b1, 1'b0);
        for (int i = 0; i < 8; i++) send_beat(load_words[field(J_OV_DD, F_PAIR_AT) + i], 1'b0, i == 7);
        send_beat(header(KIND_PAIR, int'(field(J_OV_SS, F_JOB) >> 12) & 1, 0, 4,
                         int'(field(J_OV_SS, F_TAG) & 255)), 1'b0, 1'b0);
        for (int i = 0; i < 4; i++) send_beat(load_words[field(J_OV_DD, F_PAIR_AT) + i], 1'b0, i == 3);
      end
      begin
        repeat (4) @(posedge clk);
        #0.3;
        hold_reset(1'b1, 1'b0);
      end
    join
    hold_results = 1'b0;

    // the aborted job is reported, and nothing more streams
    repeat (6) @(posedge apb_clk);
    expect_status(S_ABORTED);
    check_irq(1'b1);
    apb_write(A_CTRL, 32'h2);
    check_irq(1'b0);
    repeat (400) @(posedge clk);
    if (result_jobs.size() != 0) fail("results queued after rst_n");

    // the header-like beats above were dropped, so the tag is not valid
    start_job(J_OV_SS);
    expect_waiting(300);
    fork
      hold_reset(1'b1, 1'b0);
    join
    fork
      send_pairs(J_OV_SS);
      begin
        logic [31:0] data;
        apb_access(1'b0, A_STATUS, 32'd0, data, error);
        if (error) fail("pslverr on the first access after rst_n");
      end
    join
    wait_not_busy(60);
    expect_status(S_ABORTED);
    apb_write(A_CTRL, 32'h2);
    check_irq(1'b0);
    run_job_loaded(J_OV_SS);
    wait_results_drained(20000);

    // Boys tables count as loaded only after the last rst_n
    send_inputs(J_NA_SS);
    start_job(J_NA_SS);
    expect_waiting(300);
    send_boys();
    finish_job(J_NA_SS, 200000);
    wait_results_drained(200000);

    // both resets in test mode, which bypasses the synchronizers, then a job in functional mode
    // 64 clk cycles also hold apb_rst_n for 4 apb_clk cycles, and 3 apb_clk edges outlast 3 clk edges
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    test_mode = 1'b1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (64) @(posedge clk);
    #0.05;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // without the synchronizers only the reset register delays the release, so the load port is ready
    // long before test_mode falls
    fork
      repeat (3) @(posedge apb_clk);
      begin
        repeat (3) @(posedge clk);
        #0.05;
        if (load_ready !== 1'b1) fail("load_ready still low three clk edges after rst_n rises in test mode");
      end
    join
    #0.05;
    test_mode = 1'b0;
    irq_enabled = 1'b0;
    repeat (8) @(posedge apb_clk);
    wait_not_busy(60);
    expect_status(32'd0);
    enable_irq();
    run_job(J_OV_SS);
  endtask

  task automatic run_apb_reset();
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    int busy_reads = 0;
    send_boys();
    enable_irq();
    send_pairs(J_LONG_OV);
    start_job(J_LONG_OV);
    repeat (200) @(posedge clk);
    #0.7;
    hold_reset(1'b0, 1'b1);
    irq_enabled = 1'b0;

    // first access after the release, then BUSY until the core is idle
    apb_access(1'b0, A_STATUS, 32'd0, data, error);
    if (error) fail("pslverr on the first access after apb_rst_n");
    if ((data & S_ALL) !== S_BUSY) fail($sformatf("STATUS %h just after apb_rst_n in a job", data));
    apb_expect(A_IRQ_ENABLE, 32'd0, 32'h1);
    apb_expect(A_JOB, 32'd0, 32'h3FFF);
    status = data;
    while (status[0]) begin
      if ((status & S_ALL) !== S_BUSY) fail($sformatf("STATUS %h after apb_rst_n", status));
      if (apb_irq !== 1'b0) fail("apb_irq after apb_rst_n");
      busy_reads++;
      if (busy_reads > 40000) fail("BUSY never clears after apb_rst_n");
      read_status(status);
    end
    if ((status & S_ALL) !== 32'd0) fail($sformatf("STATUS %h once the old job is idle", status));
    wait_results_drained(200000);
    repeat (20) @(posedge apb_clk);
    expect_status(32'd0);
    check_irq(1'b0);

    // the next job is reported as usual
    apb_write(A_IRQ_ENABLE, 32'h1);
    irq_enabled = 1'b1;
    send_pairs(J_OV_PD);
    run_job_loaded(J_OV_PD);
    wait_results_drained(20000);

    // reset while idle, released just after an apb_clk edge so that its end can be timed, and an
    // access in the first cycle after it
    apb_rst_n = 1'b0;
    fork
      repeat (64) @(posedge clk);
      repeat (4) @(posedge apb_clk);
    join
    @(posedge apb_clk);
    #0.05;
    apb_rst_n = 1'b1;
    repeat (2) @(posedge apb_clk);
    #0.05;
    if (apb_pready !== 1'b0) fail("apb_pready high two apb_clk edges after apb_rst_n rises");
    @(posedge apb_clk);
    #0.05;
    if (apb_pready !== 1'b1) fail("apb_pready still low three apb_clk edges after apb_rst_n rises");
    irq_enabled = 1'b0;
    apb_access(1'b1, A_IRQ_ENABLE, 32'h1, data, error);
    if (error) fail("pslverr on a write in the first cycle after apb_rst_n");
    irq_enabled = 1'b1;
    send_pairs(J_OV_SS);
    run_job_loaded(J_OV_SS);
    wait_results_drained(20000);
  endtask

  // both resets at the minimum length, then resets in each cycle of a START crossing
  task automatic run_resets();
    int tag = 8'h80;
    send_boys();
    enable_irq();
    run_job(J_NA_SS);
    irq_enabled = 1'b0;
    apb_write(A_IRQ_ENABLE, 32'h0);
    for (int delay = 0; delay < 32; delay++) reset_during_start(0, delay, tag++);
    for (int delay = 0; delay < 40; delay += 3) reset_during_start(1, delay, tag++);
    for (int delay = 0; delay < 40; delay += 5) reset_during_start(2, delay, tag++);
    send_boys();
    enable_irq();
    run_job(J_NA_SS);
  endtask

  // kind 0: rst_n, 1: apb_rst_n, 2: both; delay in clk cycles after the START access; a new tag each time
  task automatic reset_during_start(input int kind, input int delay, input int tag);
    logic [31:0] status;
    int taken;
    // an APB reset of an earlier step cleared every register, so the whole descriptor is written again
    apb_write(A_JOB, field(J_STALE, F_JOB));
    apb_write(A_COUNT, field(J_STALE, F_COUNT));
    apb_write(A_TAG, 32'(tag));
    apb_write(A_WINDOW, field(J_STALE, F_WINDOW));
    apb_write(A_CTRL, 32'h1);
    repeat (delay) @(posedge clk);
    #0.2;
    hold_reset(kind != 1, kind != 0);
    taken = results_taken;

    // after apb_rst_n alone the core may have taken the START or not, and BUSY must tell which
    if (kind == 1) begin
      optional_job = J_STALE;
      send_pairs_tagged(J_STALE, tag);
      wait_not_busy(2000);
      wait_results_drained(20000);
      repeat (100) @(posedge clk);
      if (result_jobs.size() != 0) fail("results of the old job still streaming after BUSY cleared");
      optional_job = -1;
      expect_status(32'd0);
      return;
    end

    wait_not_busy(60);
    read_status(status);
    if (kind == 0 && (status & S_ALL) !== S_ABORTED) fail($sformatf("STATUS %h after rst_n in a START", status));
    if (kind == 2 && (status & S_ALL & ~S_ABORTED) !== 32'd0) fail($sformatf("STATUS %h after both resets", status));
    apb_write(A_CTRL, 32'h2);
    send_pairs_tagged(J_STALE, tag);
    repeat (150) @(posedge clk);
    if (results_taken != taken) fail("a job reset before its start streamed results");
    expect_status(32'd0);
  endtask

  initial begin
    int watchdog_us = 150;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload") watchdog_us = 120;
    if (test_name == "flow") watchdog_us = 400;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us", watchdog_us));
  end

  // case files, in a process of their own and first used after the reset
  // the coverage build splits long processes, and with this loop in the main one a split fell inside a fork
  // and the build failed to compile
  initial begin
    $readmemh("tests/cases/oei_top_boys.hex", boys_words);
    $readmemh("tests/cases/oei_top_words.hex", load_words);
    $readmemh("tests/cases/oei_top_jobs.hex", job_fields);
    $readmemh("tests/cases/oei_top_results.hex", expected_words);
    for (int job = 0; job < NUM_CASE_JOBS; job++) begin
      if (field(job, F_KEY) !== (32'hCA5E_0000 | 32'(job))) fail($sformatf("case file has no job %0d", job));
    end
  end

  initial begin
    // both resets from the start state, asserted as a falling edge so that the synchronizers clear at once
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #0.001;
    reset_both();
    oei_top_tb_pkg::monitoring = 1'b1;
    read_tiles();
    measured = oei_top_tb_pkg::monitors != 0;
    if ($test$plusargs("monitors") && oei_top_tb_pkg::monitors != tiles)
      fail($sformatf("+monitors given, and %0d tile monitors are bound", oei_top_tb_pkg::monitors));

    case (test_name)
      "workload": run_workload();
      "operators": run_operators();
      "boys": run_boys();
      "boys_all": run_boys_all();
      "sparse": run_sparse();
      "wrap_count": run_wrap_count();
      "overflow": run_overflow();
      "flow": run_flow();
      "load": run_load();
      "apb": run_apb();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    if (result_jobs.size() != 0) fail("results missing at the end");
    if (oei_top_tb_pkg::monitor_errors != 0) fail($sformatf("%0d errors in the tile monitors", oei_top_tb_pkg::monitor_errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
