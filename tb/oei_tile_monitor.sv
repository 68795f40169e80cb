// sign-off's flows take no bench that reaches inside the design, and its mutant runs flatten the tiles away,
// so this file is added to the bench's files only in the project's own runs, which pass +monitors
module oei_tile_monitor
  import oei_pkg::*;
  import oei_top_tb_pkg::*;
(
  input logic                 clk,
  input logic                 rst,
  input logic [TILE_ID_W-1:0] tile_id,
  input logic                 boys_valid,
  input logic                 boys_buf,
  input logic                 landing,
  input logic                 landing_buf,
  input logic                 uop_valid,
  input logic [OP_W-1:0]      uop_op,
  input logic                 uop_lane
);

  longint tick = 0;
  longint requested_at = 0;
  bit requested_buf = 1'b0;
  bit in_flight = 1'b0;
  int id;

  assign id = int'(tile_id);

  initial monitors++;

  // nothing counts before the first reset has acted, because the netlist runs start from random states
  // a request is counted from the edge that launches it, one before the server's input register takes it,
  // to the edge that writes the third beat into the landing buffer
  always @(posedge clk) begin
    tick <= tick + 1;
    if (rst !== 1'b0 || !monitoring) begin
      in_flight <= 1'b0;
      boys_in_flight[id] = 1'b0;
    end else begin
      if (uop_valid === 1'b1 && uop_op != OP_NOP && uop_lane === 1'b1) uops++;
      if (landing === 1'b1 && in_flight) landed(int'(tick - requested_at) + 1);
      else if (landing === 1'b1) error("a Boys row landed with no lookup in flight");
      if (boys_valid === 1'b1) begin
        if (in_flight && landing !== 1'b1) error("a Boys request while the tile's previous lookup is in flight");
        in_flight <= 1'b1;
        requested_at <= tick;
        requested_buf <= boys_buf;
        queue(tick);
      end else if (landing === 1'b1) begin
        in_flight <= 1'b0;
        boys_in_flight[id] = 1'b0;
      end
      if (landing === 1'b1) boys_landed[id] = tick;
    end
  end

  // the server takes the lowest tile first among those arriving together, and the tiles of one edge run in
  // any order, so the later of two such requests is marked by whichever of them runs second, and a row
  // landing at this edge still counts as in flight
  task automatic queue(input longint at);
    boys_contended[id] = 1'b0;
    for (int t = 0; t < MAX_TILES; t++) begin
      if (t != id && (boys_in_flight[t] || boys_landed[t] == at)) begin
        if (boys_requested[t] < at || (boys_requested[t] == at && t < id)) boys_contended[id] = 1'b1;
        else if (boys_requested[t] == at) boys_contended[t] = 1'b1;
      end
    end
    boys_in_flight[id] = 1'b1;
    boys_requested[id] = at;
  endtask

  task automatic landed(input int latency);
    if (landing_buf !== requested_buf) error($sformatf("a Boys row for buffer %0d landed in buffer %0d", requested_buf, landing_buf));
    boys_latency_last[id] = latency;
    boys_lookups++;
    if (latency > boys_worst) boys_worst = latency;
    if (!boys_contended[id]) begin
      boys_uncontended++;
      if (latency > boys_uncontended_max) boys_uncontended_max = latency;
      if (latency > boys_limit)
        error($sformatf("uncontended Boys lookup took %0d cycles, limit %0d", latency, boys_limit));
    end
  endtask

  task automatic error(input string message);
    monitor_errors++;
    $error("tile %0d, monitor cycle %0d: %s", id, tick, message);
  endtask

endmodule

bind oei_tile oei_tile_monitor u_monitor (
  .clk        (clk),
  .rst        (rst),
  .tile_id    (tile_id),
  .boys_valid (boys_valid),
  .boys_buf   (boys_buf),
  .landing    (feed_take && feed_kind_q == oei_pkg::FEED_BOYS && feed_beat_q == 2'd2),
  .landing_buf(feed_buf_q),
  .uop_valid  (uop_valid_q),
  .uop_op     (uop_q.op),
  .uop_lane   (lane_q[uop_q.buf_sel])
);
