// Column register of one tile: picks the tile's micro-ops off the spine and drives its write ports
module viq_column
  import viq_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                   core_clk,
  input  logic                   reset_sync_n,
  input  logic                   scan_en,

  // Spine, D2
  input  logic [SLOTS-1:0]       steer_valid,
  input  logic [SLOTS-1:0][2:0]  steer_tile,
  input  logic [SLOTS-1:0]       steer_second,
  input  uop_t [SLOTS-1:0]       steer_uop,
  input  ready_t [SLOTS-1:0]     steer_ready,

  // Tile write ports, D3
  output logic                   wr0_valid,
  output uop_t                   wr0_uop,
  output ready_t                 wr0_ready,
  output logic                   wr1_valid,
  output uop_t                   wr1_uop,
  output ready_t                 wr1_ready,

  // Freed entries
  input  logic [COUNT_BITS-1:0]  free_count,
  output logic [COUNT_BITS-1:0]  free_count_q,

  // Tile reset
  output logic                   tile_rst_n
);

  logic [SLOTS-1:0] pick0;
  logic [SLOTS-1:0] pick1;
  logic load0;
  logic load1;
  logic gated_clk0;
  logic gated_clk1;
  uop_t uop0;
  uop_t uop1;
  ready_t ready0;
  ready_t ready1;

  // Tile reset, cleared with the synchronizer and released one edge after it like the west
  // end. The clear is asynchronous, so the tile is in reset from the first edge after the
  // assertion and its issue register's gate stays closed.
  always_ff @(posedge core_clk or negedge reset_sync_n) begin
    if (!reset_sync_n) begin
      tile_rst_n <= 1'b0;
    end else begin
      tile_rst_n <= 1'b1;
    end
  end

  // Slot select: the older micro-op of a tile always takes the first port
  for (genvar s = 0; s < SLOTS; s++) begin : g_pick
    assign pick0[s] = steer_valid[s] && steer_tile[s] == 3'(TILE) && !steer_second[s];
    assign pick1[s] = steer_valid[s] && steer_tile[s] == 3'(TILE) && steer_second[s];
  end

  assign load0 = |pick0;
  assign load1 = |pick1;

  always_comb begin
    uop0 = '0;
    ready0 = '0;
    uop1 = '0;
    ready1 = '0;
    for (int s = 0; s < SLOTS; s++) begin
      uop0 = uop0 | (pick0[s] ? steer_uop[s] : '0);
      ready0 = ready0 | (pick0[s] ? steer_ready[s] : '0);
      uop1 = uop1 | (pick1[s] ? steer_uop[s] : '0);
      ready1 = ready1 | (pick1[s] ? steer_ready[s] : '0);
    end
  end

  // Valid bits and freed entries
  always_ff @(posedge core_clk) begin
    if (!tile_rst_n) begin
      wr0_valid <= 1'b0;
      wr1_valid <= 1'b0;
      free_count_q <= '0;
    end else begin
      wr0_valid <= load0;
      wr1_valid <= load1;
      free_count_q <= free_count;
    end
  end

  // Write port registers, clocked only when loaded
  viq_clock_gate u_gate0 (
    .clk         (core_clk),
    .enable      (load0),
    .test_enable (scan_en),
    .gated_clk   (gated_clk0)
  );

  viq_clock_gate u_gate1 (
    .clk         (core_clk),
    .enable      (load1),
    .test_enable (scan_en),
    .gated_clk   (gated_clk1)
  );

  always_ff @(posedge gated_clk0) begin
    wr0_uop <= uop0;
    wr0_ready <= ready0;
  end

  always_ff @(posedge gated_clk1) begin
    wr1_uop <= uop1;
    wr1_ready <= ready1;
  end

endmodule
