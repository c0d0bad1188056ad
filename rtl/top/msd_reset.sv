// Reset synchronisers of both domains and the tiles' reset copies.
//
// Each pin is synchronised for assertion and release. The synchroniser
// output is the port-open flag, which closes the handshake outputs at the
// second edge after the pin falls, and the internal reset follows one edge
// later.
module msd_reset #(
  parameter int TILES = 12
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  output logic             core_open,
  output logic             rst,
  output logic             reg_open,
  output logic             reg_core_open,
  output logic             reg_rst,
  output logic [TILES-1:0] tile_rst_n
);

  logic             core_open_sync;
  logic             reg_open_sync;
  logic             core_in_reg_sync;
  logic             rst_q;
  logic             reg_rst_q;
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

  always_ff @(posedge clk) begin
    rst_q <= ~core_open_sync;
  end

  // one copy per tile, placed next to it
  always_ff @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      tile_rst_n_q[t] <= ~rst_q;
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_rst_q <= ~reg_open_sync;
  end

  assign core_open = core_open_sync;
  assign rst = rst_q;
  assign reg_open = reg_open_sync;
  assign reg_core_open = core_in_reg_sync;
  assign reg_rst = reg_rst_q;
  assign tile_rst_n = tile_rst_n_q;

endmodule
