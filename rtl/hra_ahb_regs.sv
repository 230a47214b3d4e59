// AHB-Lite register slave and its handshake crossings to the core clock.
module hra_ahb_regs (
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic [31:0]      hrdata,
  output logic             hreadyout,
  output logic             hresp,
  output logic             bist_done,
  output logic             bist_fail,
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic             cfg_traffic_en,
  output logic [9:0]       cfg_depth,
  output logic [9:0]       cfg_limit,
  output logic             cfg_bist_start,
  output logic             cfg_counter_clear,
  output logic             cfg_settings_due, // settings wait on a fence, traffic held disabled
  input  logic             core_fence_block, // a held packet is or may be fenced behind the FIFO
  input  logic [31:0]      core_status,
  input  logic [5:0][31:0] core_counters,
  input  logic [10:0]      core_promised,
  input  logic [10:0]      core_reserved
);

  // REGISTER MAP
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] LOOKUP_DEPTH_WORD = 10'h002;
  localparam logic [9:0] CREDIT_LIMIT_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [9:0] DEPTH_IN_USE_WORD = 10'h005;
  localparam logic [9:0] LIMIT_IN_USE_WORD = 10'h006;
  localparam logic [9:0] ERROR_WORD = 10'h007;
  localparam logic [9:0] HP_PACKETS_WORD = 10'h008;
  localparam logic [9:0] NT_PACKETS_WORD = 10'h009;
  localparam logic [9:0] MO_PACKETS_WORD = 10'h00A;
  localparam logic [9:0] HELD_PACKETS_WORD = 10'h00B;
  localparam logic [9:0] OVERFLOW_PACKETS_WORD = 10'h00C;
  localparam logic [9:0] CREDITS_RETURNED_WORD = 10'h00D;
  localparam logic [9:0] PROMISED_WORD = 10'h00E;
  localparam logic [9:0] RESERVED_WORD = 10'h00F;

  localparam logic [31:0] ID_VALUE = 32'h4852_4101;

  // SETTINGS LIMITS
  localparam logic [9:0] DEPTH_MIN = 10'd32;
  localparam logic [9:0] DEPTH_MAX = 10'd867;
  localparam logic [9:0] LIMIT_MAX = 10'd899;
  localparam logic [9:0] LIMIT_MARGIN = 10'd32;

  typedef struct packed {
    logic       traffic_enable;
    logic [9:0] depth;
    logic [9:0] limit;
    logic       bist_start;
    logic       counter_clear;
  } config_word_t;

  typedef struct packed {
    logic [31:0]      status;
    logic [9:0]       depth;
    logic [9:0]       limit;
    logic [5:0][31:0] counters;
    logic [10:0]      promised;
    logic [10:0]      reserved;
  } status_word_t;

  // AHB ADDRESS PHASE
  logic       transfer;
  logic       bad_access;
  logic       write_pending;
  logic       read_pending;
  logic [9:0] data_word;     // word address of the data phase
  logic       error_first;
  logic       error_second;

  assign transfer = hsel & hready & htrans[1];
  assign bad_access = (hsize != 3'b010) | (haddr[1:0] != 2'b00);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      write_pending <= transfer & hwrite & !bad_access;
      read_pending <= transfer & !hwrite & !bad_access;
      error_first <= transfer & bad_access;
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (transfer) begin
      data_word <= haddr[11:2];
    end
  end

  // Two-cycle ERROR: wait state with hresp high, then the completing cycle
  assign hreadyout = !error_first;
  assign hresp = error_first | error_second;

  // FABRIC REGISTERS
  logic       traffic_enable;
  logic [9:0] lookup_depth;
  logic [9:0] credit_limit;
  logic       bist_pending;
  logic       clear_pending;
  logic       setting_error;   // ERROR[5]
  logic       settings_unsent; // not yet in a word with the enable at 0
  logic       write_ctrl;
  logic       write_depth;
  logic       write_limit;

  assign write_ctrl = write_pending & (data_word == CTRL_WORD);
  assign write_depth = write_pending & (data_word == LOOKUP_DEPTH_WORD);
  assign write_limit = write_pending & (data_word == CREDIT_LIMIT_WORD);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      traffic_enable <= 1'b0;
      lookup_depth <= 10'd64;
      credit_limit <= 10'd512;
      setting_error <= 1'b0;
    end else begin
      if (write_ctrl) begin
        traffic_enable <= hwdata[0];
      end
      if (write_depth & !traffic_enable) begin
        lookup_depth <= hwdata[9:0];
      end
      if (write_limit & !traffic_enable) begin
        credit_limit <= hwdata[9:0];
      end
      if (write_ctrl & hwdata[2]) begin
        setting_error <= 1'b0;
      end else if ((write_depth | write_limit) & traffic_enable) begin
        setting_error <= 1'b1;
      end
    end
  end

  // CONFIGURATION CROSSING, FABRIC SIDE
  config_word_t config_hold;
  logic         config_request;
  logic         config_ack;
  logic         config_ack_sync;
  logic         config_load;

  // The acknowledge synchronizer keeps running through the fabric reset, so the
  // first request after it waits for the core to have seen the request fall.
  hra_sync #(.WIDTH(1)) u_config_ack_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  assign config_load = hrst_n & !config_request & !config_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      config_request <= 1'b0;
    end else if (config_load) begin
      config_request <= 1'b1;
    end else if (config_request & config_ack_sync) begin
      config_request <= 1'b0;
    end
  end

  // Start and clear ride in exactly one word each; a write during a load waits for the next word
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      bist_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      if (write_ctrl & hwdata[1]) begin
        bist_pending <= 1'b1;
      end else if (config_load) begin
        bist_pending <= 1'b0;
      end
      if (write_ctrl & hwdata[2]) begin
        clear_pending <= 1'b1;
      end else if (config_load) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // Settings taken since the last word with the enable at 0 hold the enable at 0 in the
  // next word, because the core applies settings only from a word that finds its traffic
  // disabled. Otherwise CTRL.TRAFFIC_EN at 0 only between two loads would leave the old
  // settings in use. The fabric reset counts as taking the reset values.
  logic config_enable;

  assign config_enable = traffic_enable & !settings_unsent;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      settings_unsent <= 1'b1;
    end else if ((write_depth | write_limit) & !traffic_enable) begin
      settings_unsent <= 1'b1;
    end else if (config_load & !config_enable) begin
      settings_unsent <= 1'b0;
    end
  end

  // No reset, so the word stays put while the core may still take it
  always_ff @(posedge hclk) begin
    if (config_load) begin
      config_hold.traffic_enable <= config_enable;
      config_hold.depth <= lookup_depth;
      config_hold.limit <= credit_limit;
      config_hold.bist_start <= bist_pending;
      config_hold.counter_clear <= clear_pending;
    end
  end

  // CONFIGURATION CROSSING, CORE SIDE
  config_word_t config_word;
  logic         config_request_sync;
  logic         config_arrived;
  logic         clamp_valid;
  logic [9:0]   depth_clamped;
  logic [9:0]   limit_capped;
  logic [9:0]   limit_floor;
  logic [9:0]   limit_clamped;
  logic         settings_stale;   // first word since the core reset

  hra_sync #(.WIDTH(1)) u_config_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      config_arrived <= 1'b0;
      clamp_valid <= 1'b0;
    end else begin
      config_ack <= config_request_sync;
      config_arrived <= config_request_sync & !config_ack;
      clamp_valid <= config_arrived;
    end
  end

  always_ff @(posedge core_clk) begin
    if (config_request_sync & !config_ack) begin
      config_word <= config_hold;
    end
  end

  // Clamp in two steps to keep the compare chain short
  always_ff @(posedge core_clk) begin
    if (config_arrived) begin
      if (config_word.depth < DEPTH_MIN) begin
        depth_clamped <= DEPTH_MIN;
      end else if (config_word.depth > DEPTH_MAX) begin
        depth_clamped <= DEPTH_MAX;
      end else begin
        depth_clamped <= config_word.depth;
      end
      if (config_word.limit > LIMIT_MAX) begin
        limit_capped <= LIMIT_MAX;
      end else begin
        limit_capped <= config_word.limit;
      end
    end
  end

  assign limit_floor = depth_clamped + LIMIT_MARGIN;
  assign limit_clamped = (limit_capped < limit_floor) ? limit_floor : limit_capped;

  // The first word after a core reset may have been loaded before it, so its settings are
  // dropped and only its start and clear are used. The next word is loaded after the release.
  //
  // Settings that a word finds the traffic disabled for are taken at once, unless a held
  // packet is fenced behind a bypass packet of its flow, or may be fenced in this cycle.
  // The fence's room holds only for the depth of its admission, so the take then waits,
  // with the traffic held disabled, no new fence admitted and the enable of the latest
  // word kept, until every fenced bypass packet has been issued.
  logic take_wanted;
  logic settings_take;
  logic settings_wait;
  logic enable_word;
  logic enable_next;

  assign take_wanted = cfg_settings_due | (clamp_valid & !settings_stale & !cfg_traffic_en);
  assign settings_wait = take_wanted & core_fence_block;
  assign settings_take = take_wanted & !core_fence_block;
  assign enable_next = (clamp_valid & !settings_stale) ? config_word.traffic_enable : enable_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_traffic_en <= 1'b0;
      cfg_depth <= DEPTH_MIN;
      cfg_limit <= DEPTH_MIN + LIMIT_MARGIN;
      cfg_bist_start <= 1'b0;
      cfg_counter_clear <= 1'b0;
      cfg_settings_due <= 1'b0;
      enable_word <= 1'b0;
      settings_stale <= 1'b1;
    end else begin
      cfg_bist_start <= 1'b0;
      cfg_counter_clear <= 1'b0;
      enable_word <= enable_next;
      cfg_settings_due <= settings_wait;
      cfg_traffic_en <= enable_next & !settings_wait;
      if (settings_take) begin
        cfg_depth <= depth_clamped;
        cfg_limit <= limit_clamped;
      end
      if (clamp_valid) begin
        settings_stale <= 1'b0;
        cfg_bist_start <= config_word.bist_start;
        cfg_counter_clear <= config_word.counter_clear;
      end
    end
  end

  // STATUS CROSSING, CORE SIDE
  status_word_t status_hold;
  logic         status_request;
  logic         status_ack;
  logic         status_ack_sync;
  logic         status_load;

  // Runs through the core reset, as on the configuration side
  hra_sync #(.WIDTH(1)) u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  assign status_load = core_rst_n & !status_request & !status_ack_sync;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_request & status_ack_sync) begin
      status_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      status_hold.status <= core_status;
      status_hold.depth <= cfg_depth;
      status_hold.limit <= cfg_limit;
      status_hold.counters <= core_counters;
      status_hold.promised <= core_promised;
      status_hold.reserved <= core_reserved;
    end
  end

  // STATUS CROSSING, FABRIC SIDE
  status_word_t status_snapshot;
  logic         status_request_sync;

  hra_sync #(.WIDTH(1)) u_status_request_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      status_ack <= 1'b0;
      status_snapshot.status <= '0;
      status_snapshot.depth <= DEPTH_MIN;
      status_snapshot.limit <= DEPTH_MIN + LIMIT_MARGIN;
      status_snapshot.counters <= '0;
      status_snapshot.promised <= '0;
      status_snapshot.reserved <= '0;
    end else begin
      status_ack <= status_request_sync;
      if (status_request_sync & !status_ack) begin
        status_snapshot <= status_hold;
      end
    end
  end

  assign bist_done = status_snapshot.status[2];
  assign bist_fail = status_snapshot.status[3];

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (data_word)
      ID_WORD: read_value = ID_VALUE;
      CTRL_WORD: read_value[0] = traffic_enable;
      LOOKUP_DEPTH_WORD: read_value[9:0] = lookup_depth;
      CREDIT_LIMIT_WORD: read_value[9:0] = credit_limit;
      STATUS_WORD: read_value[5:0] = status_snapshot.status[5:0];
      DEPTH_IN_USE_WORD: read_value[9:0] = status_snapshot.depth;
      LIMIT_IN_USE_WORD: read_value[9:0] = status_snapshot.limit;
      ERROR_WORD: read_value[5:0] = status_snapshot.status[13:8] | {setting_error, 5'b00000};
      HP_PACKETS_WORD: read_value = status_snapshot.counters[0];
      NT_PACKETS_WORD: read_value = status_snapshot.counters[1];
      MO_PACKETS_WORD: read_value = status_snapshot.counters[2];
      HELD_PACKETS_WORD: read_value = status_snapshot.counters[3];
      OVERFLOW_PACKETS_WORD: read_value = status_snapshot.counters[4];
      CREDITS_RETURNED_WORD: read_value = status_snapshot.counters[5];
      PROMISED_WORD: read_value[10:0] = status_snapshot.promised;
      RESERVED_WORD: read_value[10:0] = status_snapshot.reserved;
      default: read_value = '0;
    endcase
  end

  assign hrdata = read_pending ? read_value : 32'h0000_0000;

endmodule
