// Issue queue tile with its entry array, wakeup compare and age-ordered select
module viq_tile
  import viq_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          wr0_valid,
  input  logic [147:0]                  wr0_uop,
  input  logic [24:0]                   wr0_ready,
  input  logic                          wr1_valid,
  input  logic [147:0]                  wr1_uop,
  input  logic [24:0]                   wr1_ready,
  input  logic [TAGS-1:0]               tag_valid,
  input  logic [TAGS*PREG_BITS-1:0]     tag_preg,
  input  logic                          flush_valid,
  input  logic [ROB_BITS-1:0]           flush_rob,
  output logic [COUNT_BITS-1:0]         free_count,
  input  logic [CREDIT_BITS-1:0]        cfg_credits,
  output logic                          iss_valid,
  output logic [142:0]                  iss_payload,
  input  logic                          iss_credit,
  input  logic                          scan_en,
  input  logic [TILE_CHAINS-1:0]        scan_in,
  output logic [TILE_CHAINS-1:0]        scan_out
);

  // Write ports
  logic [1:0]   write_valid;
  uop_t [1:0]   write_uop;
  ready_t [1:0] write_ready;

  assign write_valid = {wr1_valid, wr0_valid};
  assign write_uop = {uop_t'(wr1_uop), uop_t'(wr0_uop)};
  assign write_ready = {ready_t'(wr1_ready), ready_t'(wr0_ready)};

  // Tag register
  logic [TAGS-1:0]   tag_valid_q;
  preg_t [TAGS-1:0]  tag_preg_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= tag_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    tag_preg_q <= tag_preg;
  end

  // Flush register
  logic flush_valid_q;
  rob_t flush_rob_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flush_valid_q <= 1'b0;
    end else begin
      flush_valid_q <= flush_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    flush_rob_q <= flush_rob;
  end

  // Units
  logic [ENTRIES-1:0]            written;
  logic [ENTRIES-1:0]            request;
  logic [ENTRIES-1:0]            flushed;
  logic [ENTRIES-1:0]            grant;
  preg_t [ENTRIES-1:0][2:0]      entry_base;
  logic [ENTRIES-1:0][2:0][1:0]  entry_size;
  preg_t [ENTRIES-1:0]           entry_vmask;
  payload_t [ENTRIES-1:0]        entry_payload;
  logic [ENTRIES-1:0]            entry_local_valid;
  ready_t [ENTRIES-1:0]          tag_wake;
  ready_t [ENTRIES-1:0]          local_wake;
  ready_t [1:0]                  write_wake;
  logic                          local_valid;
  preg_t                         local_preg;
  preg_t [1:0][2:0]              write_base;
  logic [1:0][2:0][1:0]          write_size;
  preg_t [1:0]                   write_vmask;

  for (genvar p = 0; p < 2; p++) begin : g_write
    assign write_base[p] = {write_uop[p].vs3, write_uop[p].vs2, write_uop[p].vs1};
    assign write_size[p] = {write_uop[p].vs3_size, write_uop[p].vs2_size, write_uop[p].vs1_size};
    assign write_vmask[p] = write_uop[p].vmask;
  end

  viq_entry_array u_entry_array (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_uop        (write_uop),
    .write_ready      (write_ready),
    .write_wake       (write_wake),
    .flush_valid      (flush_valid_q),
    .flush_rob        (flush_rob_q),
    .tag_wake         (tag_wake),
    .local_wake       (local_wake),
    .grant            (grant),
    .written          (written),
    .request          (request),
    .flushed          (flushed),
    .entry_base       (entry_base),
    .entry_size       (entry_size),
    .entry_vmask      (entry_vmask),
    .entry_payload    (entry_payload),
    .entry_local_valid(entry_local_valid),
    .free_count       (free_count)
  );

  viq_wakeup_compare u_wakeup_compare (
    .tag_valid  (tag_valid_q),
    .tag_preg   (tag_preg_q),
    .local_valid(local_valid),
    .local_preg (local_preg),
    .entry_base (entry_base),
    .entry_size (entry_size),
    .entry_vmask(entry_vmask),
    .write_base (write_base),
    .write_size (write_size),
    .write_vmask(write_vmask),
    .tag_wake   (tag_wake),
    .local_wake (local_wake),
    .write_wake (write_wake)
  );

  viq_select u_select (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .flushed          (flushed),
    .written          (written),
    .entry_payload    (entry_payload),
    .entry_local_valid(entry_local_valid),
    .cfg_credits      (cfg_credits),
    .iss_credit       (iss_credit),
    .grant            (grant),
    .local_valid      (local_valid),
    .local_preg       (local_preg),
    .iss_valid        (iss_valid),
    .iss_payload      (iss_payload)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
