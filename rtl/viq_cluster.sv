// Vector issue cluster: eight issue queue tiles with the dispatch, scoreboard, wakeup and ring logic of the top
module viq_cluster
  import viq_pkg::*;
(
  // Clocks and resets
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,

  // Dispatch
  input  logic [SLOTS-1:0]                    disp_valid,
  input  logic [SLOTS*UOP_BITS-1:0]           disp_uop,
  output logic [SLOTS-1:0]                    disp_ready,

  // Load return tags
  input  logic [LOAD_PORTS-1:0]               ld_valid,
  input  logic [LOAD_PORTS*PREG_BITS-1:0]     ld_preg,

  // Pipe writeback tags
  input  logic [TILES-1:0]                    wb_valid,
  input  logic [TILES*PREG_BITS-1:0]          wb_preg,

  // Flush
  input  logic                                flush_valid,
  input  logic [ROB_BITS-1:0]                 flush_rob,

  // Issue links
  output logic [TILES-1:0]                    iss_valid,
  output logic [TILES*PAYLOAD_BITS-1:0]       iss_payload,
  input  logic [TILES-1:0]                    iss_credit,

  // Register ring
  input  logic                                ring_in_valid,
  input  logic [RING_BITS-1:0]                ring_in_data,
  output logic                                ring_out_valid,
  output logic [RING_BITS-1:0]                ring_out_data,

  // Test
  input  logic                                scan_en,
  input  logic                                test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CLUSTER_CHAINS-1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CLUSTER_CHAINS-1:0]           scan_out
);

  localparam int TOP_CHAINS = CLUSTER_CHAINS - TILES * TILE_CHAINS;

  logic core_reset_sync_n;
  logic core_reset_n;
  logic ring_core_reset_n;
  logic ring_reset_n;

  logic [TAGS-1:0] tag_valid;
  preg_t [TAGS-1:0] tag_preg;
  logic flush_valid_q;
  rob_t flush_rob_q;

  logic [SLOTS-1:0] read_valid;
  logic [SLOTS-1:0] read_keep;
  uop_t [SLOTS-1:0] read_uop;
  ready_t [SLOTS-1:0] read_ready;

  logic [TILES-1:0] wr0_valid;
  uop_t [TILES-1:0] wr0_uop;
  ready_t [TILES-1:0] wr0_ready;
  logic [TILES-1:0] wr1_valid;
  uop_t [TILES-1:0] wr1_uop;
  ready_t [TILES-1:0] wr1_ready;
  logic [TILES-1:0][COUNT_BITS-1:0] free_count;
  logic [TILES-1:0] tile_rst_n;
  logic [TILES-1:0] tile_iss_valid;
  logic [TILES-1:0][COUNT_BITS-1:0] occupancy;

  logic [TILES-1:0] cfg_enable;
  logic [TILES*CREDIT_BITS-1:0] cfg_credits;
  logic [2:0] cfg_limit;
  logic cfg_ready;
  logic cfg_load;

  // Resets
  viq_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_sync_n)
  );

  viq_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // West end reset stage, cleared with the synchronizer and released on the same edge as the
  // tiles' reset registers in the columns
  always_ff @(posedge core_clk or negedge core_reset_sync_n) begin
    if (!core_reset_sync_n) begin
      core_reset_n <= 1'b0;
    end else begin
      core_reset_n <= 1'b1;
    end
  end

  // Wakeup tags and flush
  viq_wakeup_dist u_wakeup (
    .core_clk      (core_clk),
    .rst_n         (core_reset_n),
    .wb_valid      (wb_valid),
    .wb_preg       (wb_preg),
    .ld_valid      (ld_valid),
    .ld_preg       (ld_preg),
    .flush_valid   (flush_valid),
    .flush_rob     (flush_rob),
    .tag_valid     (tag_valid),
    .tag_preg      (tag_preg),
    .flush_valid_q (flush_valid_q),
    .flush_rob_q   (flush_rob_q)
  );

  // Scoreboard
  viq_scoreboard u_scoreboard (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .tag_valid  (tag_valid),
    .tag_preg   (tag_preg),
    .slot_valid (read_valid),
    .slot_keep  (read_keep),
    .slot_uop   (read_uop),
    .slot_ready (read_ready)
  );

  // Dispatch steering and columns
  viq_dispatch u_dispatch (
    .core_clk     (core_clk),
    .rst_n        (core_reset_n),
    .reset_sync_n (core_reset_sync_n),
    .scan_en      (scan_en),
    .disp_valid   (disp_valid),
    .disp_uop     (disp_uop),
    .disp_ready   (disp_ready),
    .cfg_enable   (cfg_enable),
    .cfg_limit    (cfg_limit),
    .cfg_ready    (cfg_ready),
    .cfg_load     (cfg_load),
    .flush_valid  (flush_valid_q),
    .flush_rob    (flush_rob_q),
    .read_valid   (read_valid),
    .read_keep    (read_keep),
    .read_uop     (read_uop),
    .read_ready   (read_ready),
    .wr0_valid    (wr0_valid),
    .wr0_uop      (wr0_uop),
    .wr0_ready    (wr0_ready),
    .wr1_valid    (wr1_valid),
    .wr1_uop      (wr1_uop),
    .wr1_ready    (wr1_ready),
    .free_count   (free_count),
    .tile_rst_n   (tile_rst_n),
    .occupancy    (occupancy)
  );

  // The ring node's core side stops taking transfers as soon as a core reset starts, like the
  // ports, so that a push or fetch that the reset cuts off is started again after it.
  assign ring_core_reset_n = core_reset_n;

  // Register ring node
  viq_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .rst_n          (ring_core_reset_n),
    .occupancy      (occupancy),
    .iss_valid      (iss_valid),
    .cfg_enable     (cfg_enable),
    .cfg_credits    (cfg_credits),
    .cfg_limit      (cfg_limit),
    .cfg_ready      (cfg_ready),
    .cfg_load       (cfg_load)
  );

  // Issue valid, closed at once when a core reset starts, as the tiles' resets are
  assign iss_valid = tile_iss_valid & {TILES{core_reset_sync_n}};

  // Tiles: the south row west to east, then the north row

  viq_tile u_tile0 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[0]),
    .wr0_valid   (wr0_valid[0]),
    .wr0_uop     (wr0_uop[0]),
    .wr0_ready   (wr0_ready[0]),
    .wr1_valid   (wr1_valid[0]),
    .wr1_uop     (wr1_uop[0]),
    .wr1_ready   (wr1_ready[0]),
    .tag_valid   (tag_valid),
    .tag_preg    (tag_preg),
    .flush_valid (flush_valid_q),
    .flush_rob   (flush_rob_q),
    .free_count  (free_count[0]),
    .cfg_credits (cfg_credits[0*CREDIT_BITS +: CREDIT_BITS]),
    .iss_valid   (tile_iss_valid[0]),
    .iss_payload (iss_payload[0*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .iss_credit  (iss_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );

  viq_tile u_tile1 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[1]),
    .wr0_valid   (wr0_valid[1]),
    .wr0_uop     (wr0_uop[1]),
    .wr0_ready   (wr0_ready[1]),
    .wr1_valid   (wr1_valid[1]),
    .wr1_uop     (wr1_uop[1]),
    .wr1_ready   (wr1_ready[1]),
    .tag_valid   (tag_valid),
    .tag_preg    (tag_preg),
    .flush_valid (flush_valid_q),
    .flush_rob   (flush_rob_q),
    .free_count  (free_count[1]),
    .cfg_credits (cfg_credits[1*CREDIT_BITS +: CREDIT_BITS]),
    .iss_valid   (tile_iss_valid[1]),
    .iss_payload (iss_payload[1*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .iss_credit  (iss_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );

  viq_tile u_tile2 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[2]),
    .wr0_valid   (wr0_valid[2]),
    .wr0_uop     (wr0_uop[2]),
    .wr0_ready   (wr0_ready[2]),
    .wr1_valid   (wr1_valid[2]),
    .wr1_uop     (wr1_uop[2]),
    .wr1_ready   (wr1_ready[2]),
    .tag_valid   (tag_valid),
    .tag_preg    (tag_preg),
    .flush_valid (flush_valid_q),
    .flush_rob   (flush_rob_q),
    .free_count  (free_count[2]),
    .cfg_credits (cfg_credits[2*CREDIT_BITS +: CREDIT_BITS]),
    .iss_valid   (tile_iss_valid[2]),
    .iss_payload (iss_payload[2*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .iss_credit  (iss_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );

  viq_tile u_tile3 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[3]),
    .wr0_valid   (wr0_valid[3]),
    .wr0_uop     (wr0_uop[3]),
    .wr0_ready   (wr0_ready[3]),
    .wr1_valid   (wr1_valid[3]),
    .wr1_uop     (wr1_uop[3]),
    .wr1_ready   (wr1_ready[3]),
    .tag_valid   (tag_valid),
    .tag_preg    (tag_preg),
    .flush_valid (flush_valid_q),
    .flush_rob   (flush_rob_q),
    .free_count  (free_count[3]),
    .cfg_credits (cfg_credits[3*CREDIT_BITS +: CREDIT_BITS]),
    .iss_valid   (tile_iss_valid[3]),
    .iss_payload (iss_payload[3*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .iss_credit  (iss_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );

  viq_tile u_tile4 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[4]),
    .wr0_valid   (wr0_valid[4]),
    .wr0_uop     (wr0_uop[4]),
    .wr0_ready   (wr0_ready[4]),
    .wr1_valid   (wr1_valid[4]),
    .wr1_uop     (wr1_uop[4]),
    .wr1_ready   (wr1_ready[4]),
    .tag_valid   (tag_valid),
    .tag_preg    (tag_preg),
    .flush_valid (flush_valid_q),
    .flush_rob   (flush_rob_q),
    .free_count  (free_count[4]),
    .cfg_credits (cfg_credits[4*CREDIT_BITS +: CREDIT_BITS]),
    .iss_valid   (tile_iss_valid[4]),
    .iss_payload (iss_payload[4*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .iss_credit  (iss_credit[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );

  viq_tile u_tile5 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[5]),
    .wr0_valid   (wr0_valid[5]),
    .wr0_uop     (wr0_uop[5]),
    .wr0_ready   (wr0_ready[5]),
    .wr1_valid   (wr1_valid[5]),
    .wr1_uop     (wr1_uop[5]),
    .wr1_ready   (wr1_ready[5]),
    .tag_valid   (tag_valid),
    .tag_preg    (tag_preg),
    .flush_valid (flush_valid_q),
    .flush_rob   (flush_rob_q),
    .free_count  (free_count[5]),
    .cfg_credits (cfg_credits[5*CREDIT_BITS +: CREDIT_BITS]),
    .iss_valid   (tile_iss_valid[5]),
    .iss_payload (iss_payload[5*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .iss_credit  (iss_credit[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );

  viq_tile u_tile6 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[6]),
    .wr0_valid   (wr0_valid[6]),
    .wr0_uop     (wr0_uop[6]),
    .wr0_ready   (wr0_ready[6]),
    .wr1_valid   (wr1_valid[6]),
    .wr1_uop     (wr1_uop[6]),
    .wr1_ready   (wr1_ready[6]),
    .tag_valid   (tag_valid),
    .tag_preg    (tag_preg),
    .flush_valid (flush_valid_q),
    .flush_rob   (flush_rob_q),
    .free_count  (free_count[6]),
    .cfg_credits (cfg_credits[6*CREDIT_BITS +: CREDIT_BITS]),
    .iss_valid   (tile_iss_valid[6]),
    .iss_payload (iss_payload[6*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .iss_credit  (iss_credit[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );

  viq_tile u_tile7 (
    .core_clk    (core_clk),
    .core_rst_n  (tile_rst_n[7]),
    .wr0_valid   (wr0_valid[7]),
    .wr0_uop     (wr0_uop[7]),
    .wr0_ready   (wr0_ready[7]),
    .wr1_valid   (wr1_valid[7]),
    .wr1_uop     (wr1_uop[7]),
    .wr1_ready   (wr1_ready[7]),
    .tag_valid   (tag_valid),
    .tag_preg    (tag_preg),
    .flush_valid (flush_valid_q),
    .flush_rob   (flush_rob_q),
    .free_count  (free_count[7]),
    .cfg_credits (cfg_credits[7*CREDIT_BITS +: CREDIT_BITS]),
    .iss_valid   (tile_iss_valid[7]),
    .iss_payload (iss_payload[7*PAYLOAD_BITS +: PAYLOAD_BITS]),
    .iss_credit  (iss_credit[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out    (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[CLUSTER_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
