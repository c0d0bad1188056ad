// Reset synchronisers of both domains and the reset copies of the units and tiles.
//
// Each pin is synchronised for assertion and release, and the internal reset
// follows the synchroniser output one edge later. Every unit and every tile
// has its own copy of that last stage, so that each copy can be placed next to
// the logic it resets. The handshake outputs must close at the second edge
// after a pin falls, so every port has a two-flop synchroniser of its own,
// whose output masks the port flop's output and clears the flop an edge
// later.
module msd_reset #(
  parameter int TILES = 12,
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  output logic             ref_close,
  output logic             src_close,
  output logic             cand_close,
  output logic             dec_close,
  output logic             rst,
  output logic [UNITS-1:0] unit_rst,
  output logic             ack_close,
  output logic             reg_open,
  output logic             reg_core_open,
  output logic             reg_rst,
  output logic [TILES-1:0] tile_rst,
  output logic [TILES-1:0] tile_rst_n
);

  logic             core_open_sync;
  logic             reg_open_sync;
  logic             core_in_reg_sync;
  logic             rst_q;
  logic [UNITS-1:0] unit_rst_q;
  logic             reg_rst_q;
  logic [TILES-1:0] tile_rst_q;
  logic [TILES-1:0] tile_rst_n_q;

  msd_sync #(.WIDTH(1)) u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_open_sync)
  );

  msd_sync #(.WIDTH(1)) u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_open_sync)
  );

  msd_sync #(.WIDTH(1)) u_core_to_reg_sync (
    .clk (reg_clk),
    .d   (rst_n),
    .q   (core_in_reg_sync)
  );

  // Port first stages
  // Each holds the close flag (the inverted pin), so that no stage can be
  // joined with a synchroniser of the same pin.
  logic ref_stage_q;
  logic src_stage_q;
  logic cand_stage_q;
  logic dec_stage_q;
  logic ack_reg_stage_q;
  logic ack_core_stage_q;
  logic ref_close_q;
  logic src_close_q;
  logic cand_close_q;
  logic dec_close_q;
  logic ack_reg_close_q;
  logic ack_core_close_q;

  msd_sync_stage u_ref_sync (
    .clk     (clk),
    .d       (~rst_n),
    .stage_q (ref_stage_q)
  );

  msd_sync_stage u_src_sync (
    .clk     (clk),
    .d       (~rst_n),
    .stage_q (src_stage_q)
  );

  msd_sync_stage u_cand_sync (
    .clk     (clk),
    .d       (~rst_n),
    .stage_q (cand_stage_q)
  );

  msd_sync_stage u_dec_sync (
    .clk     (clk),
    .d       (~rst_n),
    .stage_q (dec_stage_q)
  );

  msd_sync_stage u_ack_reg_sync (
    .clk     (reg_clk),
    .d       (~reg_rst_n),
    .stage_q (ack_reg_stage_q)
  );

  msd_sync_stage u_ack_core_sync (
    .clk     (reg_clk),
    .d       (~rst_n),
    .stage_q (ack_core_stage_q)
  );

  // Port second stages
  // The close flags reach the port logic from a second stage of their own,
  // so that nothing but the next flop reads a first stage.
  msd_sync_stage u_ref_close (
    .clk     (clk),
    .d       (ref_stage_q),
    .stage_q (ref_close_q)
  );

  msd_sync_stage u_src_close (
    .clk     (clk),
    .d       (src_stage_q),
    .stage_q (src_close_q)
  );

  msd_sync_stage u_cand_close (
    .clk     (clk),
    .d       (cand_stage_q),
    .stage_q (cand_close_q)
  );

  msd_sync_stage u_dec_close (
    .clk     (clk),
    .d       (dec_stage_q),
    .stage_q (dec_close_q)
  );

  msd_sync_stage u_ack_reg_close (
    .clk     (reg_clk),
    .d       (ack_reg_stage_q),
    .stage_q (ack_reg_close_q)
  );

  msd_sync_stage u_ack_core_close (
    .clk     (reg_clk),
    .d       (ack_core_stage_q),
    .stage_q (ack_core_close_q)
  );

  // internal resets
  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= ~core_open_sync;
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit_reset
    (* keep *)
    always_ff @(posedge clk) begin
      unit_rst_q[u] <= ~core_open_sync;
    end
  end

  // The tile's pin copy lags its reset copy by one edge, as the tile's
  // reset is an ordinary synchronous input.
  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_q[t] <= ~core_open_sync;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      tile_rst_n_q[t] <= ~tile_rst_q[t];
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_q <= ~reg_open_sync;
  end

  assign ref_close = ref_close_q;
  assign src_close = src_close_q;
  assign cand_close = cand_close_q;
  assign dec_close = dec_close_q;
  assign ack_close = ack_reg_close_q | ack_core_close_q;
  assign rst = rst_q;
  assign unit_rst = unit_rst_q;
  assign tile_rst = tile_rst_q;
  assign reg_open = reg_open_sync;
  assign reg_core_open = core_in_reg_sync;
  assign reg_rst = reg_rst_q;
  assign tile_rst_n = tile_rst_n_q;

endmodule
