module oei_top
  import oei_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [255:0] load_data,
  input  logic         load_first,
  input  logic         load_last,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,
  output logic         res_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ROW_TILES = NUM_TILES / 2;

  logic test_enable;
  logic core_rst_sync_n;
  logic core_reset_held;
  logic core_reset;
  logic apb_rst_sync_n;
  logic apb_reset_held;
  logic apb_reset;

  // crossing
  logic         start;
  logic         busy;
  logic         done_event;
  logic         abort_event;
  logic         start_req;
  logic         start_ack;
  logic         done_req;
  logic         done_ack;
  logic         done_overflow;
  logic [5:0]   done_count;
  logic         core_idle;
  logic [13:0]  request_job;
  logic [6:0]   request_pairs;
  logic [8:0]   request_charges;
  logic [13:0]  request_window;
  logic [15:0]  request_tag;
  logic [191:0] request_origin;
  logic         job_request;
  logic         job_done;
  logic         job_done_overflow;
  logic [5:0]   job_done_count;

  // load unit and buffers
  logic [6:0]   load_write_enable;
  logic [7:0]   load_write_addr;
  logic [255:0] load_write_data;
  logic [2:0]   boys_loaded;
  logic [1:0]   charge_valid;
  logic [1:0][7:0] charge_tag;
  logic [1:0]   pair_valid;
  logic [1:0][7:0] pair_tag;
  logic [6:0]   header_hit;
  logic [1:0]   use_pair;
  logic [1:0]   use_charge;
  logic         use_boys;

  // sequencer
  logic         job_start;
  logic [1:0]   job_op;
  logic [1:0]   job_la;
  logic [1:0]   job_lb;
  logic [1:0]   job_mx;
  logic [1:0]   job_my;
  logic [1:0]   job_mz;
  logic         job_pair_buf;
  logic         job_charge_buf;
  logic [6:0]   job_pairs;
  logic [8:0]   job_charges;
  logic [13:0]  job_window;
  logic [191:0] job_origin;
  logic         job_busy;
  logic         job_reads_done;
  logic         pair_ce;
  logic         pair_buf;
  logic [7:0]   pair_addr;
  logic [255:0] pair_rdata;
  logic         charge_ce;
  logic         charge_buf;
  logic [7:0]   charge_addr;
  logic [255:0] charge_rdata;
  logic         pair_read_buf;
  logic         charge_read_buf;
  logic         seq_uop_valid;
  logic [UOP_W-1:0] seq_uop_data;
  logic         seq_feed_valid;
  logic [1:0]   seq_feed_kind;
  logic [TILE_ID_W-1:0] seq_feed_tile;
  logic         seq_feed_bcast;
  logic [1:0]   seq_feed_beat;
  logic         seq_feed_buf;
  logic [5:0]   seq_feed_addr;
  logic         seq_feed_setlane;
  logic [255:0] seq_feed_data;
  logic         red_cmd_valid;
  logic [5:0]   red_cmd_elem;
  logic         red_cmd_last;

  // boys server
  logic         boys_read_enable;
  logic [7:0]   boys_read_addr;
  logic [2:0][255:0] boys_read_data;
  logic         boys_beat_valid;
  logic [TILE_ID_W-1:0] boys_beat_tile;
  logic [1:0]   boys_beat_number;
  logic         boys_beat_buf;
  logic [255:0] boys_beat_data;

  // spine
  logic         west_rst_n;
  logic         west_uop_valid;
  logic [UOP_W-1:0] west_uop_data;
  logic         west_feed_valid;
  logic [1:0]   west_feed_kind;
  logic [TILE_ID_W-1:0] west_feed_tile;
  logic         west_feed_bcast;
  logic [1:0]   west_feed_beat;
  logic         west_feed_buf;
  logic [5:0]   west_feed_addr;
  logic         west_feed_setlane;
  logic [255:0] west_feed_data;
  logic         tile_rst_n;
  logic         mid_uop_valid;
  logic [UOP_W-1:0] mid_uop_data;
  logic         mid_feed_valid;
  logic [1:0]   mid_feed_kind;
  logic [TILE_ID_W-1:0] mid_feed_tile;
  logic         mid_feed_bcast;
  logic [1:0]   mid_feed_beat;
  logic         mid_feed_buf;
  logic [5:0]   mid_feed_addr;
  logic         mid_feed_setlane;
  logic [255:0] mid_feed_data;
  logic         mid_red_valid;
  logic [ACC_W-1:0] mid_red_data;
  logic [WRAP_W-1:0] mid_red_wrap;
  logic         mid_red_overflow;
  logic         red_valid;
  logic [ACC_W-1:0] red_data;
  logic [WRAP_W-1:0] red_wrap;
  logic         red_overflow;

  // tiles
  logic [NUM_TILES-1:0]             tile_boys_valid;
  logic [NUM_TILES-1:0][7:0]        tile_boys_index;
  logic [NUM_TILES-1:0]             tile_boys_buf;
  logic [NUM_TILES-1:0]             tile_red_valid;
  logic [NUM_TILES-1:0][ACC_W-1:0]  tile_red_data;
  logic [NUM_TILES-1:0][WRAP_W-1:0] tile_red_wrap;
  logic [NUM_TILES-1:0]             tile_red_overflow;
  logic [NUM_TILES-1:0][TILE_CHAINS-1:0] tile_scan_in;
  logic [NUM_TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  // reduction and results
  logic         write_valid;
  logic [5:0]   write_elem;
  logic         write_last;
  logic         write_overflow;
  logic [63:0]  write_data;
  logic         result_buf;
  logic [1:0]   result_read_enable;
  logic [7:0]   result_read_addr;
  logic [1:0][63:0] result_read_data;
  logic [1:0]   release_buf;

  assign test_enable = test_mode | scan_en;

  // resets
  oei_rst_sync u_core_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  // the register makes the assertion synchronous too, and it alone drives the domain's reset,
  // so that no path runs from the reset pin to the logic
  always_ff @(posedge clk) begin
    core_reset_held <= ~core_rst_sync_n;
  end

  assign core_reset = core_reset_held;

  oei_rst_sync u_apb_rst_sync (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .test_mode (test_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  always_ff @(posedge apb_clk) begin
    apb_reset_held <= ~apb_rst_sync_n;
  end

  assign apb_reset = apb_reset_held;

  // apb domain
  oei_apb_regs u_apb_regs (
    .clk          (apb_clk),
    .reset        (apb_reset),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .busy         (busy),
    .start        (start),
    .done_event   (done_event),
    .done_overflow(done_overflow),
    .done_count   (done_count),
    .abort_event  (abort_event),
    .job          (request_job),
    .job_pairs    (request_pairs),
    .job_charges  (request_charges),
    .job_window   (request_window),
    .job_tag      (request_tag),
    .job_origin   (request_origin)
  );

  oei_cdc_apb u_cdc_apb (
    .clk        (apb_clk),
    .reset      (apb_reset),
    .core_reset (core_reset),
    .start_ack  (start_ack),
    .done_req   (done_req),
    .core_idle  (core_idle),
    .start_req  (start_req),
    .done_ack   (done_ack),
    .start      (start),
    .busy       (busy),
    .done_event (done_event),
    .abort_event(abort_event)
  );

  // core domain
  oei_cdc_core u_cdc_core (
    .clk              (clk),
    .reset            (core_reset),
    .apb_reset        (apb_reset),
    .start_req        (start_req),
    .done_ack         (done_ack),
    .start_ack        (start_ack),
    .done_req         (done_req),
    .done_overflow    (done_overflow),
    .done_count       (done_count),
    .core_idle        (core_idle),
    .job_request      (job_request),
    .job_done         (job_done),
    .job_done_overflow(job_done_overflow),
    .job_done_count   (job_done_count)
  );

  oei_jobctl u_jobctl (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (test_enable),
    .job_request      (job_request),
    .request_job      (request_job),
    .request_pairs    (request_pairs),
    .request_charges  (request_charges),
    .request_window   (request_window),
    .request_tag      (request_tag),
    .request_origin   (request_origin),
    .pair_valid       (pair_valid),
    .pair_tag         (pair_tag),
    .charge_valid     (charge_valid),
    .charge_tag       (charge_tag),
    .boys_loaded      (boys_loaded),
    .header_hit       (header_hit),
    .use_pair         (use_pair),
    .use_charge       (use_charge),
    .use_boys         (use_boys),
    .job_start        (job_start),
    .job_op           (job_op),
    .job_la           (job_la),
    .job_lb           (job_lb),
    .job_mx           (job_mx),
    .job_my           (job_my),
    .job_mz           (job_mz),
    .job_pair_buf     (job_pair_buf),
    .job_charge_buf   (job_charge_buf),
    .job_pairs        (job_pairs),
    .job_charges      (job_charges),
    .job_window       (job_window),
    .job_origin       (job_origin),
    .job_busy         (job_busy),
    .job_reads_done   (job_reads_done),
    .write_valid      (write_valid),
    .write_last       (write_last),
    .write_overflow   (write_overflow),
    .release_buf      (release_buf),
    .result_buf       (result_buf),
    .job_done         (job_done),
    .job_done_overflow(job_done_overflow),
    .job_done_count   (job_done_count)
  );

  oei_load u_load (
    .clk         (clk),
    .reset       (core_reset),
    .test_enable (test_enable),
    .load_valid  (load_valid),
    .load_ready  (load_ready),
    .load_data   (load_data),
    .load_first  (load_first),
    .load_last   (load_last),
    .use_pair    (use_pair),
    .use_charge  (use_charge),
    .use_boys    (use_boys),
    .write_enable(load_write_enable),
    .write_addr  (load_write_addr),
    .write_data  (load_write_data),
    .boys_loaded (boys_loaded),
    .charge_valid(charge_valid),
    .charge_tag  (charge_tag),
    .pair_valid  (pair_valid),
    .pair_tag    (pair_tag),
    .header_hit  (header_hit)
  );

  oei_seq u_seq (
    .clk           (clk),
    .rst           (core_reset),
    .job_start     (job_start),
    .job_op        (job_op),
    .job_la        (job_la),
    .job_lb        (job_lb),
    .job_mx        (job_mx),
    .job_my        (job_my),
    .job_mz        (job_mz),
    .job_pair_buf  (job_pair_buf),
    .job_charge_buf(job_charge_buf),
    .job_pairs     (job_pairs),
    .job_charges   (job_charges),
    .job_window    (job_window),
    .job_origin    (job_origin),
    .job_busy      (job_busy),
    .job_reads_done(job_reads_done),
    .pair_ce       (pair_ce),
    .pair_buf      (pair_buf),
    .pair_addr     (pair_addr),
    .pair_rdata    (pair_rdata),
    .charge_ce     (charge_ce),
    .charge_buf    (charge_buf),
    .charge_addr   (charge_addr),
    .charge_rdata  (charge_rdata),
    .uop_valid     (seq_uop_valid),
    .uop_data      (seq_uop_data),
    .feed_valid    (seq_feed_valid),
    .feed_kind     (seq_feed_kind),
    .feed_tile     (seq_feed_tile),
    .feed_bcast    (seq_feed_bcast),
    .feed_beat     (seq_feed_beat),
    .feed_buf      (seq_feed_buf),
    .feed_addr     (seq_feed_addr),
    .feed_setlane  (seq_feed_setlane),
    .feed_data     (seq_feed_data),
    .red_cmd_valid (red_cmd_valid),
    .red_cmd_elem  (red_cmd_elem),
    .red_cmd_last  (red_cmd_last)
  );

  // boys tables
  for (genvar k = 0; k < 3; k++) begin : g_boys_table
    oei_sram_256x256 u_sram (
      .clk  (clk),
      .ce   (load_write_enable[k] | boys_read_enable),
      .we   (load_write_enable[k]),
      .addr (load_write_enable[k] ? load_write_addr : boys_read_addr),
      .wdata(load_write_data),
      .rdata(boys_read_data[k])
    );
  end

  oei_boys_server u_boys_server (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (test_enable),
    .request_valid(tile_boys_valid),
    .request_index(tile_boys_index),
    .request_buf  (tile_boys_buf),
    .read_enable  (boys_read_enable),
    .read_addr    (boys_read_addr),
    .read_data    (boys_read_data),
    .beat_valid   (boys_beat_valid),
    .beat_tile    (boys_beat_tile),
    .beat_number  (boys_beat_number),
    .beat_buf     (boys_beat_buf),
    .beat_data    (boys_beat_data)
  );

  // charge buffers and pair tables
  logic [1:0][255:0] charge_macro_data;
  logic [1:0][255:0] pair_macro_data;

  for (genvar b = 0; b < 2; b++) begin : g_charge_buffer
    oei_sram_256x256 u_sram (
      .clk  (clk),
      .ce   (load_write_enable[3 + b] | (charge_ce & (charge_buf == b[0]))),
      .we   (load_write_enable[3 + b]),
      .addr (load_write_enable[3 + b] ? load_write_addr : charge_addr),
      .wdata(load_write_data),
      .rdata(charge_macro_data[b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_pair_table
    oei_sram_256x256 u_sram (
      .clk  (clk),
      .ce   (load_write_enable[5 + b] | (pair_ce & (pair_buf == b[0]))),
      .we   (load_write_enable[5 + b]),
      .addr (load_write_enable[5 + b] ? load_write_addr : pair_addr),
      .wdata(load_write_data),
      .rdata(pair_macro_data[b])
    );
  end

  // the sequencer takes read data one cycle after ce, so the buffer select is the only logic after these macros
  always_ff @(posedge clk) begin
    if (charge_ce) begin
      charge_read_buf <= charge_buf;
    end
    if (pair_ce) begin
      pair_read_buf <= pair_buf;
    end
  end

  assign charge_rdata = charge_macro_data[charge_read_buf];
  assign pair_rdata = pair_macro_data[pair_read_buf];

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert ((load_write_enable[2:0] == '0) || !boys_read_enable);
      assert (!(charge_ce && load_write_enable[3 + charge_buf]));
      assert (!(pair_ce && load_write_enable[5 + pair_buf]));
    end
  end

  // the merge at the midpoint assumes one read-out at a time. The synchronizer clears at once, so
  // the check also rests before the first reset has acted
  always_ff @(posedge clk) begin
    if (!core_reset && core_rst_sync_n) begin
      assert ($onehot0(tile_red_valid));
    end
  end

  // spine
  oei_spine_west u_spine_west (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (test_enable),
    .seq_uop_valid   (seq_uop_valid),
    .seq_uop_data    (seq_uop_data),
    .seq_feed_valid  (seq_feed_valid),
    .seq_feed_kind   (seq_feed_kind),
    .seq_feed_tile   (seq_feed_tile),
    .seq_feed_bcast  (seq_feed_bcast),
    .seq_feed_beat   (seq_feed_beat),
    .seq_feed_buf    (seq_feed_buf),
    .seq_feed_addr   (seq_feed_addr),
    .seq_feed_setlane(seq_feed_setlane),
    .seq_feed_data   (seq_feed_data),
    .boys_beat_valid (boys_beat_valid),
    .boys_beat_tile  (boys_beat_tile),
    .boys_beat_number(boys_beat_number),
    .boys_beat_buf   (boys_beat_buf),
    .boys_beat_data  (boys_beat_data),
    .west_rst_n      (west_rst_n),
    .uop_valid       (west_uop_valid),
    .uop_data        (west_uop_data),
    .feed_valid      (west_feed_valid),
    .feed_kind       (west_feed_kind),
    .feed_tile       (west_feed_tile),
    .feed_bcast      (west_feed_bcast),
    .feed_beat       (west_feed_beat),
    .feed_buf        (west_feed_buf),
    .feed_addr       (west_feed_addr),
    .feed_setlane    (west_feed_setlane),
    .feed_data       (west_feed_data),
    .mid_red_valid   (mid_red_valid),
    .mid_red_data    (mid_red_data),
    .mid_red_wrap    (mid_red_wrap),
    .mid_red_overflow(mid_red_overflow),
    .red_valid       (red_valid),
    .red_data        (red_data),
    .red_wrap        (red_wrap),
    .red_overflow    (red_overflow)
  );

  oei_spine_mid u_spine_mid (
    .clk              (clk),
    .test_enable      (test_enable),
    .west_rst_n       (west_rst_n),
    .west_uop_valid   (west_uop_valid),
    .west_uop_data    (west_uop_data),
    .west_feed_valid  (west_feed_valid),
    .west_feed_kind   (west_feed_kind),
    .west_feed_tile   (west_feed_tile),
    .west_feed_bcast  (west_feed_bcast),
    .west_feed_beat   (west_feed_beat),
    .west_feed_buf    (west_feed_buf),
    .west_feed_addr   (west_feed_addr),
    .west_feed_setlane(west_feed_setlane),
    .west_feed_data   (west_feed_data),
    .tile_rst_n       (tile_rst_n),
    .uop_valid        (mid_uop_valid),
    .uop_data         (mid_uop_data),
    .feed_valid       (mid_feed_valid),
    .feed_kind        (mid_feed_kind),
    .feed_tile        (mid_feed_tile),
    .feed_bcast       (mid_feed_bcast),
    .feed_beat        (mid_feed_beat),
    .feed_buf         (mid_feed_buf),
    .feed_addr        (mid_feed_addr),
    .feed_setlane     (mid_feed_setlane),
    .feed_data        (mid_feed_data),
    .tile_red_valid   (tile_red_valid),
    .tile_red_data    (tile_red_data),
    .tile_red_wrap    (tile_red_wrap),
    .tile_red_overflow(tile_red_overflow),
    .red_valid        (mid_red_valid),
    .red_data         (mid_red_data),
    .red_wrap         (mid_red_wrap),
    .red_overflow     (mid_red_overflow)
  );

  // tile rows, chain k of each tile continues into chain k of its east neighbour
  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    if (t == 0) begin : g_north_entry
      assign tile_scan_in[t] = scan_in[TILE_CHAINS-1:0];
    end else if (t == ROW_TILES) begin : g_south_entry
      assign tile_scan_in[t] = scan_in[2*TILE_CHAINS-1:TILE_CHAINS];
    end else begin : g_chain
      assign tile_scan_in[t] = tile_scan_out[t - 1];
    end

    oei_tile u_tile (
      .clk         (clk),
      .rst_n       (tile_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (tile_scan_in[t]),
      .scan_out    (tile_scan_out[t]),
      .tile_id     (TILE_ID_W'(t)),
      .uop_valid   (mid_uop_valid),
      .uop_data    (mid_uop_data),
      .feed_valid  (mid_feed_valid),
      .feed_kind   (mid_feed_kind),
      .feed_tile   (mid_feed_tile),
      .feed_bcast  (mid_feed_bcast),
      .feed_beat   (mid_feed_beat),
      .feed_buf    (mid_feed_buf),
      .feed_addr   (mid_feed_addr),
      .feed_setlane(mid_feed_setlane),
      .feed_data   (mid_feed_data),
      .boys_valid  (tile_boys_valid[t]),
      .boys_index  (tile_boys_index[t]),
      .boys_buf    (tile_boys_buf[t]),
      .red_valid   (tile_red_valid[t]),
      .red_data    (tile_red_data[t]),
      .red_wrap    (tile_red_wrap[t]),
      .red_overflow(tile_red_overflow[t])
    );
  end

  // the top's own chains are stitched after placement
  assign scan_out[TILE_CHAINS-1:0] = tile_scan_out[ROW_TILES-1];
  assign scan_out[2*TILE_CHAINS-1:TILE_CHAINS] = tile_scan_out[NUM_TILES-1];
  assign scan_out[SCAN_CHAINS-1:2*TILE_CHAINS] = '0;

  // reduction and results
  oei_reduce u_reduce (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (test_enable),
    .red_valid     (red_valid),
    .red_data      (red_data),
    .red_wrap      (red_wrap),
    .red_overflow  (red_overflow),
    .cmd_valid     (red_cmd_valid),
    .cmd_elem      (red_cmd_elem),
    .cmd_last      (red_cmd_last),
    .window        (job_window),
    .write_valid   (write_valid),
    .write_elem    (write_elem),
    .write_last    (write_last),
    .write_overflow(write_overflow),
    .write_data    (write_data)
  );

  for (genvar b = 0; b < 2; b++) begin : g_result_buffer
    logic write_here;

    assign write_here = write_valid & (result_buf == b[0]);

    oei_sram_256x64 u_sram (
      .clk  (clk),
      .ce   (write_here | result_read_enable[b]),
      .we   (write_here),
      .addr (write_here ? {2'b00, write_elem} : result_read_addr),
      .wdata(write_data),
      .rdata(result_read_data[b])
    );

    always_ff @(posedge clk) begin
      // the synchronizer clears at once, so the check also rests before the first reset has acted
      if (!core_reset && core_rst_sync_n) begin
        assert (!(write_here && result_read_enable[b]));
      end
    end
  end

  oei_result u_result (
    .clk           (clk),
    .reset         (core_reset),
    .complete      (job_done),
    .complete_buf  (result_buf),
    .complete_count(job_done_count),
    .read_enable   (result_read_enable),
    .read_addr     (result_read_addr),
    .read_data     (result_read_data),
    .release_buf   (release_buf),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_last      (res_last)
  );

endmodule
