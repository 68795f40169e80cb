module oei_spine_mid
  import oei_pkg::*;
(
  input  logic         clk,
  input  logic         test_enable,

  // from the west registers
  input  logic         west_rst_n,
  input  logic         west_uop_valid,
  input  logic [UOP_W-1:0] west_uop_data,
  input  logic         west_feed_valid,
  input  logic [1:0]   west_feed_kind,
  input  logic [TILE_ID_W-1:0] west_feed_tile,
  input  logic         west_feed_bcast,
  input  logic [1:0]   west_feed_beat,
  input  logic         west_feed_buf,
  input  logic [5:0]   west_feed_addr,
  input  logic         west_feed_setlane,
  input  logic [255:0] west_feed_data,

  // to every tile
  output logic         tile_rst_n,
  output logic         uop_valid,
  output logic [UOP_W-1:0] uop_data,
  output logic         feed_valid,
  output logic [1:0]   feed_kind,
  output logic [TILE_ID_W-1:0] feed_tile,
  output logic         feed_bcast,
  output logic [1:0]   feed_beat,
  output logic         feed_buf,
  output logic [5:0]   feed_addr,
  output logic         feed_setlane,
  output logic [255:0] feed_data,

  // read-out of every tile
  input  logic [NUM_TILES-1:0]             tile_red_valid,
  input  logic [NUM_TILES-1:0][ACC_W-1:0]  tile_red_data,
  input  logic [NUM_TILES-1:0][WRAP_W-1:0] tile_red_wrap,
  input  logic [NUM_TILES-1:0]             tile_red_overflow,

  output logic         red_valid,
  output logic [ACC_W-1:0] red_data,
  output logic [WRAP_W-1:0] red_wrap,
  output logic         red_overflow
);

  logic              feed_clock;
  logic              red_clock;
  logic              any_red_valid;
  logic [ACC_W-1:0]  merged_data;
  logic [WRAP_W-1:0] merged_wrap;
  logic              merged_overflow;

  // reset and valid bits
  always_ff @(posedge clk) begin
    tile_rst_n <= west_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      uop_valid <= 1'b0;
      feed_valid <= 1'b0;
      red_valid <= 1'b0;
    end else begin
      uop_valid <= west_uop_valid;
      feed_valid <= west_feed_valid;
      red_valid <= any_red_valid;
    end
  end

  always_ff @(posedge clk) begin
    uop_data <= west_uop_data;
  end

  // feed bus
  oei_icg u_feed_gate (
    .clk    (clk),
    .en     (west_feed_valid | ~west_rst_n),
    .test_en(test_enable),
    .gclk   (feed_clock)
  );

  always_ff @(posedge feed_clock) begin
    feed_kind <= west_feed_kind;
    feed_tile <= west_feed_tile;
    feed_bcast <= west_feed_bcast;
    feed_beat <= west_feed_beat;
    feed_buf <= west_feed_buf;
    feed_addr <= west_feed_addr;
    feed_setlane <= west_feed_setlane;
    feed_data <= west_feed_data;
  end

  // reduction bus, at most one tile drives it in a cycle
  always_comb begin
    merged_data = '0;
    merged_wrap = '0;
    merged_overflow = 1'b0;
    for (int t = 0; t < NUM_TILES; t++) begin
      merged_data = merged_data | (tile_red_data[t] & {ACC_W{tile_red_valid[t]}});
      merged_wrap = merged_wrap | (tile_red_wrap[t] & {WRAP_W{tile_red_valid[t]}});
      merged_overflow = merged_overflow | (tile_red_overflow[t] & tile_red_valid[t]);
    end
  end

  assign any_red_valid = tile_red_valid != '0;

  oei_icg u_red_gate (
    .clk    (clk),
    .en     (any_red_valid | ~west_rst_n),
    .test_en(test_enable),
    .gclk   (red_clock)
  );

  always_ff @(posedge red_clock) begin
    red_data <= merged_data;
    red_wrap <= merged_wrap;
    red_overflow <= merged_overflow;
  end

endmodule
