// Register ring node and its crossings to the core clock.
// The ring side decodes one request at a time and keeps its own copy of the configuration.
// Every exchange with the core side is a four-phase handshake (xfer_req out, core_ack back)
// over held data: a push carries the configuration to the core, a fetch brings back a
// status word or, after a ring reset, the core's configuration. A push only starts on a
// ring write or while the core side asks for the configuration after its own reset.
module viq_ring
  import viq_pkg::*;
(
  // Ring side
  input  logic                              ring_clk,
  input  logic                              ring_reset_n,
  input  logic                              ring_in_valid,
  input  logic [RING_BITS-1:0]              ring_in_data,
  output logic                              ring_out_valid,
  output logic [RING_BITS-1:0]              ring_out_data,

  // Core side
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic [TILES-1:0][COUNT_BITS-1:0]  occupancy,
  input  logic [TILES-1:0]                  iss_valid,
  output logic [TILES-1:0]                  cfg_enable,
  output logic [TILES*CREDIT_BITS-1:0]      cfg_credits,
  output logic [2:0]                        cfg_limit,
  output logic                              cfg_ready,
  output logic                              cfg_load
);

  localparam int CONFIG_BITS = 3 + TILES * CREDIT_BITS + TILES;

  localparam logic [1:0] CMD_READ = 2'b01;
  localparam logic [1:0] CMD_WRITE = 2'b10;

  localparam logic [7:0] ADDR_TILE_ENABLE = 8'h00;
  localparam logic [7:0] ADDR_ISSUE_CREDITS = 8'h01;
  localparam logic [7:0] ADDR_DISPATCH_LIMIT = 8'h02;
  localparam logic [7:0] ADDR_OCCUPANCY_LO = 8'h10;
  localparam logic [7:0] ADDR_OCCUPANCY_HI = 8'h11;
  localparam logic [7:0] ADDR_ISSUED_SEGMENTS = 8'h12;

  localparam logic [TILES-1:0] ENABLE_RESET = '1;
  localparam logic [TILES*CREDIT_BITS-1:0] CREDITS_RESET = 32'h4444_4444;
  localparam logic [2:0] LIMIT_RESET = 3'd4;

  // Fetched words
  localparam logic [1:0] WORD_CONFIG = 2'd0;
  localparam logic [1:0] WORD_OCCUPANCY_LO = 2'd1;
  localparam logic [1:0] WORD_OCCUPANCY_HI = 2'd2;
  localparam logic [1:0] WORD_ISSUED = 2'd3;

  // Ring side
  logic ack_seen;
  logic need_seen;
  logic accept;
  logic out_valid;
  logic busy;
  logic [1:0] req_command;
  logic [7:0] req_addr;
  logic [31:0] req_data;
  logic config_addr;
  logic status_addr;
  logic [31:0] config_read;
  logic [TILES-1:0] ring_enable;
  logic [TILES*CREDIT_BITS-1:0] ring_credits;
  logic [2:0] ring_limit;
  logic [TILES-1:0] next_enable;
  logic [TILES*CREDIT_BITS-1:0] next_credits;
  logic [2:0] next_limit;
  logic readback;
  logic channel_free;
  logic channel_done;
  logic exchange;
  logic serve;
  logic start_readback;
  logic start_write;
  logic start_status;
  logic start_refresh;
  logic start;
  logic answer_now;
  logic answer_done;
  logic readback_done;
  logic xfer_req;
  logic xfer_push;
  logic xfer_request;
  logic [1:0] xfer_word;
  logic [CONFIG_BITS-1:0] send_config;

  // Core side
  logic req_seen;
  logic ring_up;
  logic core_ack;
  logic take;
  logic config_wanted;
  logic [TILES-1:0] config_enable;
  logic [TILES*CREDIT_BITS-1:0] config_credits;
  logic [2:0] config_limit;
  logic [TILES-1:0] iss_valid_q;
  logic [3:0] issue_count;
  logic [31:0] issued;
  logic [CONFIG_BITS-1:0] fetch_word;
  logic [CONFIG_BITS-1:0] snapshot;

  // Crossings into the ring domain
  viq_sync u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (ack_seen)
  );

  viq_sync u_need_sync (
    .clk (ring_clk),
    .d   (config_wanted),
    .q   (need_seen)
  );

  // Request decode
  assign accept = ring_in_valid && !busy && (ring_in_data[41:40] == CMD_READ || ring_in_data[41:40] == CMD_WRITE);
  assign config_addr = req_addr == ADDR_TILE_ENABLE || req_addr == ADDR_ISSUE_CREDITS || req_addr == ADDR_DISPATCH_LIMIT;
  assign status_addr = req_addr == ADDR_OCCUPANCY_LO || req_addr == ADDR_OCCUPANCY_HI || req_addr == ADDR_ISSUED_SEGMENTS;

  always_comb begin
    case (req_addr)
      ADDR_TILE_ENABLE: config_read = 32'(ring_enable);
      ADDR_ISSUE_CREDITS: config_read = ring_credits;
      ADDR_DISPATCH_LIMIT: config_read = 32'(ring_limit);
      default: config_read = '0;
    endcase
  end

  // Sequencing. The channel is free once the core side has dropped its acknowledge. The
  // readback owed after a ring reset goes first and requests wait for it, so a write made
  // meanwhile lands on top of the fields read back and is pushed after them. A request that
  // needs no exchange waits for the readback alone, not for a free channel, so that a push
  // that a core reset holds back does not hold it.
  assign channel_free = !xfer_req && !ack_seen;
  assign channel_done = xfer_req && ack_seen;
  assign exchange = (req_command == CMD_WRITE && config_addr) || (req_command == CMD_READ && status_addr);
  assign serve = busy && channel_free && !readback;
  assign start_readback = channel_free && readback;
  assign start_write = serve && req_command == CMD_WRITE && config_addr;
  assign start_status = serve && req_command == CMD_READ && status_addr;
  assign start_refresh = channel_free && !readback && !busy && need_seen;
  assign start = start_readback || start_write || start_status || start_refresh;
  assign answer_now = busy && !readback && !exchange;
  assign answer_done = channel_done && xfer_request;
  assign readback_done = channel_done && !xfer_request && !xfer_push;

  // Configuration after the pending write
  always_comb begin
    next_enable = ring_enable;
    next_credits = ring_credits;
    next_limit = ring_limit;
    if (start_write) begin
      case (req_addr)
        ADDR_TILE_ENABLE: next_enable = req_data[TILES-1:0];
        ADDR_ISSUE_CREDITS: next_credits = req_data;
        default: next_limit = req_data[2:0];
      endcase
    end
  end

  // Request register, which also holds the response. The raw reset port drives only the
  // synchronizer, so the register takes requests once the node has left reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      busy <= 1'b0;
      req_command <= '0;
      req_addr <= '0;
      req_data <= '0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        req_command <= ring_in_data[41:40];
        req_addr <= ring_in_data[39:32];
        req_data <= ring_in_data[31:0];
      end else if (answer_now || answer_done) begin
        busy <= 1'b0;
        if (answer_now && req_command == CMD_READ) begin
          req_data <= config_read;
        end else if (answer_done && !xfer_push) begin
          req_data <= snapshot[31:0];
        end
      end
    end
  end

  assign ring_out_data = {req_command, req_addr, req_data};

  // Response strobe, closed by the synchronizer output at once when a ring reset starts
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= answer_now || answer_done;
    end
  end

  assign ring_out_valid = out_valid && ring_reset_n;

  // Ring copy of the configuration
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_enable <= ENABLE_RESET;
      ring_credits <= CREDITS_RESET;
      ring_limit <= LIMIT_RESET;
    end else if (start_write) begin
      ring_enable <= next_enable;
      ring_credits <= next_credits;
      ring_limit <= next_limit;
    end else if (readback_done) begin
      {ring_limit, ring_credits, ring_enable} <= snapshot;
    end
  end

  // Handshake request
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      xfer_req <= 1'b0;
      readback <= 1'b1;
    end else begin
      if (start) begin
        xfer_req <= 1'b1;
      end else if (channel_done) begin
        xfer_req <= 1'b0;
      end
      if (readback_done) begin
        readback <= 1'b0;
      end
    end
  end

  // Held transfer fields. They have no reset, so a ring reset in the middle of a push
  // leaves the core side a whole configuration, whether or not it takes it.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      xfer_push <= start_write || start_refresh;
      xfer_request <= start_write || start_status;
      xfer_word <= start_status ? req_addr[1:0] + 2'd1 : WORD_CONFIG;
      send_config <= {next_limit, next_credits, next_enable};
    end
  end

  // Crossings into the core domain
  viq_sync u_req_sync (
    .clk (core_clk),
    .d   (xfer_req),
    .q   (req_seen)
  );

  viq_sync u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_reset_n),
    .q   (ring_up)
  );

  // Core-side handshake, held idle while either side is in reset. Holding it through the
  // core reset also keeps the snapshot still while the ring side may be reading it behind
  // an acknowledge from before the reset.
  assign take = rst_n && ring_up && req_seen && !core_ack;
  assign cfg_load = take && xfer_push;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= ring_up && req_seen;
    end
  end

  // Core copy of the configuration
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      config_enable <= ENABLE_RESET;
      config_credits <= CREDITS_RESET;
      config_limit <= LIMIT_RESET;
      config_wanted <= 1'b1;
    end else if (cfg_load) begin
      {config_limit, config_credits, config_enable} <= send_config;
      config_wanted <= 1'b0;
    end
  end

  assign cfg_enable = config_enable;
  assign cfg_credits = config_credits;
  assign cfg_limit = config_limit;
  assign cfg_ready = !config_wanted;

  // Issued segments
  always_ff @(posedge core_clk) begin
    iss_valid_q <= iss_valid;
  end

  always_comb begin
    issue_count = '0;
    for (int t = 0; t < TILES; t++) begin
      issue_count = issue_count + 4'(iss_valid_q[t]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else begin
      issued <= issued + 32'(issue_count);
    end
  end

  // Snapshot for a fetch, held until the next one
  always_comb begin
    fetch_word = '0;
    case (xfer_word)
      WORD_CONFIG: fetch_word = {config_limit, config_credits, config_enable};
      WORD_OCCUPANCY_LO: begin
        for (int t = 0; t < TILES / 2; t++) begin
          fetch_word[8*t +: 8] = 8'(occupancy[t]);
        end
      end
      WORD_OCCUPANCY_HI: begin
        for (int t = 0; t < TILES / 2; t++) begin
          fetch_word[8*t +: 8] = 8'(occupancy[TILES / 2 + t]);
        end
      end
      WORD_ISSUED: fetch_word[31:0] = issued;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (take && !xfer_push) begin
      snapshot <= fetch_word;
    end
  end

endmodule
