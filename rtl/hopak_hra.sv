// Hairpin recirculation arbiter and loopback translator of one lookup pipeline.
module hopak_hra #(
  parameter int TRACKER_ENTRIES = 32
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         hp_tvalid,
  input  logic [511:0] hp_tdata,
  input  logic [63:0]  hp_tkeep,
  input  logic         hp_tlast,
  input  logic [95:0]  hp_tuser,
  output logic         hp_credit_valid,

  input  logic         nt_tvalid,
  output logic         nt_tready,
  input  logic [511:0] nt_tdata,
  input  logic [63:0]  nt_tkeep,
  input  logic         nt_tlast,
  input  logic [95:0]  nt_tuser,

  output logic         mo_tvalid,
  input  logic         mo_tready,
  output logic [511:0] mo_tdata,
  output logic [63:0]  mo_tkeep,
  output logic         mo_tlast,
  output logic [95:0]  mo_tuser,
  output logic [10:0]  mo_tag,
  output logic         mo_recirculated,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  output logic         bist_done,
  output logic         bist_fail,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int INDEX_WIDTH = $clog2(TRACKER_ENTRIES + 4);
  localparam int DESC_WIDTH = 117 + INDEX_WIDTH;

  // The chains are stitched in the layout.
  assign scan_out = 16'h0000;

  // RESETS
  logic rst_n;
  logic hrst_n;

  hra_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  hra_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (hrst_n)
  );

  // SETTINGS AND STATUS
  logic                 cfg_traffic_en;
  logic [9:0]           cfg_depth;
  logic                 settings_due;     // new settings wait for the fences to clear
  logic                 fence_block;      // a held packet is or may be fenced behind the FIFO
  logic [9:0]           cfg_limit;
  logic                 cfg_bist_start;
  logic                 cfg_counter_clear;
  logic [31:0]          core_status;
  logic [5:0][31:0]     core_counters;
  logic [10:0]          promised;
  logic [10:0]          reserved;
  logic [10:0]          admission_free;
  logic                 traffic_active;
  logic                 traffic_seen;
  logic [2:0]           hp_errors;
  logic [1:0]           nt_errors;
  logic                 held_waiting;
  logic                 bist_active;
  logic                 bist_refused;
  logic                 bist_result_done;
  logic                 bist_result_fail;
  logic                 bist_busy;
  logic                 clear_queues;

  assign core_status = {19'd0, hp_errors[2], nt_errors, hp_errors[1:0], 2'b00, held_waiting, bist_refused, bist_result_fail, bist_result_done, bist_busy, traffic_active};

  hra_ahb_regs u_ahb_regs (
    .hclk              (hclk),
    .hrst_n            (hrst_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .cfg_traffic_en    (cfg_traffic_en),
    .cfg_depth         (cfg_depth),
    .cfg_limit         (cfg_limit),
    .cfg_bist_start    (cfg_bist_start),
    .cfg_counter_clear (cfg_counter_clear),
    .cfg_settings_due  (settings_due),
    .core_fence_block  (fence_block),
    .core_status       (core_status),
    .core_counters     (core_counters),
    .core_promised     (promised),
    .core_reserved     (reserved)
  );

  // HAIRPIN INGRESS
  logic         hp_sop_valid;
  logic [5:0]   hp_sop_segments;
  logic         hp_key_valid;
  logic         hp_key_sop;
  logic [4:0]   hp_key_index;
  logic [5:0]   hp_key_segments;
  logic [31:0]  hp_key_hash;
  logic [511:0] hp_key_data;
  logic [95:0]  hp_key_user;

  hra_hp_ingress u_hp_ingress (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .counter_clear (cfg_counter_clear),
    .hp_tvalid     (hp_tvalid),
    .hp_tdata      (hp_tdata),
    .hp_tkeep      (hp_tkeep),
    .hp_tlast      (hp_tlast),
    .hp_tuser      (hp_tuser),
    .sop_valid     (hp_sop_valid),
    .sop_segments  (hp_sop_segments),
    .key_valid     (hp_key_valid),
    .key_sop       (hp_key_sop),
    .key_index     (hp_key_index),
    .key_segments  (hp_key_segments),
    .key_hash      (hp_key_hash),
    .key_data      (hp_key_data),
    .key_user      (hp_key_user),
    .packet_count  (core_counters[0]),
    .error_flags   (hp_errors)
  );

  // TRACKER
  logic                         hp_place;
  logic [INDEX_WIDTH-1:0]       hp_index;
  logic [10:0]                  hp_tag;
  logic                         hp_overflow;
  logic [3:0]                   bucket_may_overflow;
  logic                         held_fenced;
  logic                         bypass_fence;
  logic                         bypass_fence_head;
  logic [10:0]                  fence_free;
  logic                         nt_key_sop;
  logic [31:0]                  nt_key_hash;
  logic [5:0]                   nt_key_segments;
  logic [95:0]                  nt_key_user;
  logic                         nt_room;
  logic                         nt_tracked;
  logic                         nt_admit;
  logic [INDEX_WIDTH-1:0]       nt_index;
  logic [10:0]                  nt_tag;
  logic                         nt_overflow;
  logic                         release_valid;
  logic [INDEX_WIDTH-1:0]       release_index;
  logic [3:0][INDEX_WIDTH-1:0]  head_index;
  logic [3:0][10:0]             head_tag_out;
  logic [3:0][INDEX_WIDTH-1:0]  next_read_index;
  logic [3:0][10:0]             next_read_tag;
  logic [3:0][10:0]             next_tag_out;

  assign hp_place = hp_key_valid & hp_key_sop;

  hra_tracker #(
    .ENTRIES     (TRACKER_ENTRIES),
    .TAG_WIDTH   (11),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_tracker (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .a_valid        (hp_place),
    .a_hash         (hp_key_hash),
    .a_index        (hp_index),
    .a_tag          (hp_tag),
    .a_overflow     (hp_overflow),
    .bucket_may_overflow (bucket_may_overflow),
    .b_valid        (nt_key_sop),
    .b_hash         (nt_key_hash),
    .b_room         (nt_room),
    .b_tracked      (nt_tracked),
    .b_admit        (nt_admit),
    .b_index        (nt_index),
    .b_tag          (nt_tag),
    .b_overflow     (nt_overflow),
    .r_valid        (release_valid),
    .r_index        (release_index),
    .head_index     (head_index),
    .head_tag_out   (head_tag_out),
    .next_index     (next_read_index),
    .next_tag_out   (next_tag_out),
    .entries_in_use ()
  );

  // PLACER
  logic [1:0]            hp_queue;
  logic [7:0]            hp_slot;
  logic [1:0]            held_queue;
  logic [7:0]            held_slot;
  logic                  held_room;
  logic                  free_valid;
  logic [1:0]            free_queue;
  logic                  hp_desc_valid;
  logic [1:0]            hp_desc_queue;
  logic [DESC_WIDTH-1:0] hp_desc;
  logic                  held_desc_valid;
  logic [1:0]            held_desc_queue;
  logic [DESC_WIDTH-1:0] held_desc;

  hra_placer #(
    .INDEX_WIDTH (INDEX_WIDTH),
    .DESC_WIDTH  (DESC_WIDTH)
  ) u_placer (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear_queues),
    .hp_sop          (hp_place),
    .hp_segments     (hp_key_segments),
    .hp_user         (hp_key_user),
    .hp_tag          (hp_tag),
    .hp_index        (hp_index),
    .hp_queue        (hp_queue),
    .hp_slot         (hp_slot),
    .held_sop        (nt_key_sop),
    .held_segments   (nt_key_segments),
    .held_admit      (nt_admit),
    .held_user       (nt_key_user),
    .held_tag        (nt_tag),
    .held_index      (nt_index),
    .held_fenced     (held_fenced),
    .held_queue      (held_queue),
    .held_slot       (held_slot),
    .held_room       (held_room),
    .free_valid      (free_valid),
    .free_queue      (free_queue),
    .hp_desc_valid   (hp_desc_valid),
    .hp_desc_queue   (hp_desc_queue),
    .hp_desc         (hp_desc),
    .held_desc_valid (held_desc_valid),
    .held_desc_queue (held_desc_queue),
    .held_desc       (held_desc)
  );

  // LOOPBACK TRANSLATOR
  logic         translated_valid;
  logic [1:0]   translated_queue;
  logic [7:0]   translated_slot;
  logic [511:0] translated_data;

  hra_loopback u_loopback (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (hp_key_valid),
    .in_sop    (hp_key_sop),
    .in_index  (hp_key_index),
    .in_data   (hp_key_data),
    .in_user   (hp_key_user),
    .in_queue  (hp_queue),
    .in_slot   (hp_slot),
    .out_valid (translated_valid),
    .out_queue (translated_queue),
    .out_slot  (translated_slot),
    .out_data  (translated_data)
  );

  // NEW-TRAFFIC INGRESS
  logic         held_ready;
  logic         held_load;
  logic         held_capture;
  logic         held_valid;
  logic [511:0] held_data;
  logic [1:0]   held_stream_queue;
  logic [7:0]   held_stream_slot;
  logic         held_last;
  logic         bypass_token;
  logic         bypass_blocking;
  logic         bypass_pop;
  logic         bypass_available;
  logic         bypass_ready0;
  logic [5:0]   bypass_segments0;
  logic         bypass_ready1;
  logic [5:0]   bypass_segments1;
  logic [511:0] bypass_data;
  logic [95:0]  bypass_user;
  logic         bypass_last;

  assign fence_block = bypass_fence | bypass_blocking;

  hra_nt_ingress #(
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_nt_ingress (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .counter_clear    (cfg_counter_clear),
    .traffic_enable   (traffic_active),
    .nt_tvalid        (nt_tvalid),
    .nt_tready        (nt_tready),
    .nt_tdata         (nt_tdata),
    .nt_tkeep         (nt_tkeep),
    .nt_tlast         (nt_tlast),
    .nt_tuser         (nt_tuser),
    .key_sop          (nt_key_sop),
    .key_hash         (nt_key_hash),
    .key_segments     (nt_key_segments),
    .key_user         (nt_key_user),
    .room             (nt_room),
    .tracked          (nt_tracked),
    .admit            (nt_admit),
    .overflow         (nt_overflow),
    .index            (nt_index),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .hp_overflow      (hp_overflow),
    .hp_sop           (hp_place),
    .hp_hash          (hp_key_hash),
    .bucket_may_overflow (bucket_may_overflow),
    .fence_free       (fence_free),
    .admission_free   (admission_free),
    .placer_room      (held_room),
    .placer_queue     (held_queue),
    .placer_slot      (held_slot),
    .held_ready       (held_ready),
    .held_load        (held_load),
    .held_capture     (held_capture),
    .held_valid       (held_valid),
    .held_data        (held_data),
    .held_queue       (held_stream_queue),
    .held_slot        (held_stream_slot),
    .held_last        (held_last),
    .held_waiting     (held_waiting),
    .bypass_blocking  (bypass_blocking),
    .held_fenced      (held_fenced),
    .bypass_fence     (bypass_fence),
    .bypass_fence_head (bypass_fence_head),
    .bypass_token     (bypass_token),
    .bypass_pop       (bypass_pop),
    .bypass_available (bypass_available),
    .bypass_ready0    (bypass_ready0),
    .bypass_segments0 (bypass_segments0),
    .bypass_ready1    (bypass_ready1),
    .bypass_segments1 (bypass_segments1),
    .bypass_data      (bypass_data),
    .bypass_user      (bypass_user),
    .bypass_last      (bypass_last),
    .packet_count     (core_counters[1]),
    .held_count       (core_counters[3]),
    .overflow_count   (core_counters[4]),
    .error_flags      (nt_errors)
  );

  // WRITE PORT
  logic [3:0]        bank_busy;
  logic [3:0]        bank_held_empty;
  logic [3:0]        bank_held_full;
  logic [3:0]        hp_push;
  logic [3:0]        held_push;
  logic [1:0][7:0]   arm_row;
  logic [1:0][511:0] arm_data;
  logic              following_held;
  logic              late_push;
  logic [9:0]        late_place;
  logic [3:0]        held_done;
  logic [3:0]        held_queue_push;

  hra_write_port u_write_port (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .hp_valid       (translated_valid),
    .hp_queue       (translated_queue),
    .hp_slot        (translated_slot),
    .hp_data        (translated_data),
    .held_load      (held_load),
    .held_capture   (held_capture),
    .held_valid     (held_valid),
    .held_queue     (held_stream_queue),
    .held_slot      (held_stream_slot),
    .held_last      (held_last),
    .held_data      (held_data),
    .held_ready      (held_ready),
    .bank_held_empty (bank_held_empty),
    .bank_held_full  (bank_held_full),
    .hp_push         (hp_push),
    .held_push       (held_push),
    .arm_row         (arm_row),
    .arm_data        (arm_data),
    .following_held  (following_held),
    .late_push       (late_push),
    .late_place      (late_place),
    .held_done       (held_done),
    .held_queue_push (held_queue_push)
  );

  // QUEUES
  logic [3:0]                  read_valid;
  logic [7:0]                  read_row;
  logic [3:0][511:0]           read_data;
  logic [3:0]                  read_selected;
  logic [3:0]                  head_valid;
  logic [3:0][DESC_WIDTH-1:0]  head_desc;
  logic [3:0][5:0]             head_segments;
  logic [3:0]                  next_valid;
  logic [3:0][DESC_WIDTH-1:0]  next_desc;
  logic [3:0]                  head_pop;
  logic [3:0]                  head_open;
  logic [3:0]                  open_active;
  logic [3:0][5:0]             open_pushed;
  logic                        mem_ce;
  logic                        mem_we;
  logic [7:0]                  mem_addr;
  logic                        mem_data;
  logic                        compare_valid;
  logic                        compare_data;
  logic [3:0][4:0]             compare_fail;

  hra_queue #(
    .QUEUE       (0),
    .INDEX_WIDTH (INDEX_WIDTH),
    .DESC_WIDTH  (DESC_WIDTH)
  ) u_queue0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear_queues),
    .hp_push         (hp_push[0]),
    .held_push       (held_push[0]),
    .write_row       (arm_row[0]),
    .write_data      (arm_data[0]),
    .busy            (bank_busy[0]),
    .held_empty      (bank_held_empty[0]),
    .held_full       (bank_held_full[0]),
    .read_valid      (read_valid[0]),
    .read_row        (read_row),
    .read_data       (read_data[0]),
    .read_selected   (read_selected[0]),
    .hp_desc_valid   (hp_desc_valid),
    .hp_desc_queue   (hp_desc_queue),
    .hp_desc         (hp_desc),
    .held_desc_valid (held_desc_valid),
    .held_desc_queue (held_desc_queue),
    .held_desc       (held_desc),
    .held_done       (held_done[0]),
    .held_queue_push (held_queue_push[0]),
    .head_valid      (head_valid[0]),
    .head_desc       (head_desc[0]),
    .head_segments   (head_segments[0]),
    .next_valid      (next_valid[0]),
    .next_desc       (next_desc[0]),
    .next_read_index (next_read_index[0]),
    .next_read_tag   (next_read_tag[0]),
    .head_pop        (head_pop[0]),
    .head_open       (head_open[0]),
    .open_active     (open_active[0]),
    .open_pushed     (open_pushed[0]),
    .bist_active     (bist_active),
    .bist_ce         (mem_ce),
    .bist_we         (mem_we),
    .bist_addr       (mem_addr),
    .bist_data       (mem_data),
    .compare_valid   (compare_valid),
    .compare_data    (compare_data),
    .compare_fail    (compare_fail[0])
  );

  hra_queue #(
    .QUEUE       (1),
    .INDEX_WIDTH (INDEX_WIDTH),
    .DESC_WIDTH  (DESC_WIDTH)
  ) u_queue1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear_queues),
    .hp_push         (hp_push[1]),
    .held_push       (held_push[1]),
    .write_row       (arm_row[0]),
    .write_data      (arm_data[0]),
    .busy            (bank_busy[1]),
    .held_empty      (bank_held_empty[1]),
    .held_full       (bank_held_full[1]),
    .read_valid      (read_valid[1]),
    .read_row        (read_row),
    .read_data       (read_data[1]),
    .read_selected   (read_selected[1]),
    .hp_desc_valid   (hp_desc_valid),
    .hp_desc_queue   (hp_desc_queue),
    .hp_desc         (hp_desc),
    .held_desc_valid (held_desc_valid),
    .held_desc_queue (held_desc_queue),
    .held_desc       (held_desc),
    .held_done       (held_done[1]),
    .held_queue_push (held_queue_push[1]),
    .head_valid      (head_valid[1]),
    .head_desc       (head_desc[1]),
    .head_segments   (head_segments[1]),
    .next_valid      (next_valid[1]),
    .next_desc       (next_desc[1]),
    .next_read_index (next_read_index[1]),
    .next_read_tag   (next_read_tag[1]),
    .head_pop        (head_pop[1]),
    .head_open       (head_open[1]),
    .open_active     (open_active[1]),
    .open_pushed     (open_pushed[1]),
    .bist_active     (bist_active),
    .bist_ce         (mem_ce),
    .bist_we         (mem_we),
    .bist_addr       (mem_addr),
    .bist_data       (mem_data),
    .compare_valid   (compare_valid),
    .compare_data    (compare_data),
    .compare_fail    (compare_fail[1])
  );

  hra_queue #(
    .QUEUE       (2),
    .INDEX_WIDTH (INDEX_WIDTH),
    .DESC_WIDTH  (DESC_WIDTH)
  ) u_queue2 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear_queues),
    .hp_push         (hp_push[2]),
    .held_push       (held_push[2]),
    .write_row       (arm_row[1]),
    .write_data      (arm_data[1]),
    .busy            (bank_busy[2]),
    .held_empty      (bank_held_empty[2]),
    .held_full       (bank_held_full[2]),
    .read_valid      (read_valid[2]),
    .read_row        (read_row),
    .read_data       (read_data[2]),
    .read_selected   (read_selected[2]),
    .hp_desc_valid   (hp_desc_valid),
    .hp_desc_queue   (hp_desc_queue),
    .hp_desc         (hp_desc),
    .held_desc_valid (held_desc_valid),
    .held_desc_queue (held_desc_queue),
    .held_desc       (held_desc),
    .held_done       (held_done[2]),
    .held_queue_push (held_queue_push[2]),
    .head_valid      (head_valid[2]),
    .head_desc       (head_desc[2]),
    .head_segments   (head_segments[2]),
    .next_valid      (next_valid[2]),
    .next_desc       (next_desc[2]),
    .next_read_index (next_read_index[2]),
    .next_read_tag   (next_read_tag[2]),
    .head_pop        (head_pop[2]),
    .head_open       (head_open[2]),
    .open_active     (open_active[2]),
    .open_pushed     (open_pushed[2]),
    .bist_active     (bist_active),
    .bist_ce         (mem_ce),
    .bist_we         (mem_we),
    .bist_addr       (mem_addr),
    .bist_data       (mem_data),
    .compare_valid   (compare_valid),
    .compare_data    (compare_data),
    .compare_fail    (compare_fail[2])
  );

  hra_queue #(
    .QUEUE       (3),
    .INDEX_WIDTH (INDEX_WIDTH),
    .DESC_WIDTH  (DESC_WIDTH)
  ) u_queue3 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear_queues),
    .hp_push         (hp_push[3]),
    .held_push       (held_push[3]),
    .write_row       (arm_row[1]),
    .write_data      (arm_data[1]),
    .busy            (bank_busy[3]),
    .held_empty      (bank_held_empty[3]),
    .held_full       (bank_held_full[3]),
    .read_valid      (read_valid[3]),
    .read_row        (read_row),
    .read_data       (read_data[3]),
    .read_selected   (read_selected[3]),
    .hp_desc_valid   (hp_desc_valid),
    .hp_desc_queue   (hp_desc_queue),
    .hp_desc         (hp_desc),
    .held_desc_valid (held_desc_valid),
    .held_desc_queue (held_desc_queue),
    .held_desc       (held_desc),
    .held_done       (held_done[3]),
    .held_queue_push (held_queue_push[3]),
    .head_valid      (head_valid[3]),
    .head_desc       (head_desc[3]),
    .head_segments   (head_segments[3]),
    .next_valid      (next_valid[3]),
    .next_desc       (next_desc[3]),
    .next_read_index (next_read_index[3]),
    .next_read_tag   (next_read_tag[3]),
    .head_pop        (head_pop[3]),
    .head_open       (head_open[3]),
    .open_active     (open_active[3]),
    .open_pushed     (open_pushed[3]),
    .bist_active     (bist_active),
    .bist_ce         (mem_ce),
    .bist_we         (mem_we),
    .bist_addr       (mem_addr),
    .bist_data       (mem_data),
    .compare_valid   (compare_valid),
    .compare_data    (compare_data),
    .compare_fail    (compare_fail[3])
  );

  // ARBITER
  logic        lane_valid;
  logic        lane_bypass;
  logic [1:0]  lane_bank;
  logic        lane_last;
  logic [95:0] lane_user;
  logic [10:0] lane_tag;
  logic        lane_recirculated;
  logic        accepted;
  logic        leave;

  hra_arbiter #(
    .INDEX_WIDTH (INDEX_WIDTH),
    .DESC_WIDTH  (DESC_WIDTH)
  ) u_arbiter (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .clear             (clear_queues),
    .counter_clear     (cfg_counter_clear),
    .traffic_enable    (cfg_traffic_en),
    .bist_busy         (bist_busy),
    .depth             (cfg_depth),
    .limit             (cfg_limit),
    .head_valid        (head_valid),
    .head_desc         (head_desc),
    .head_segments     (head_segments),
    .next_valid        (next_valid),
    .next_desc         (next_desc),
    .next_read_index   (next_read_index),
    .next_read_tag     (next_read_tag),
    .head_pop          (head_pop),
    .head_open         (head_open),
    .open_active       (open_active),
    .open_pushed       (open_pushed),
    .head_index        (head_index),
    .head_tag_out      (head_tag_out),
    .next_tag_out      (next_tag_out),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .bypass_available  (bypass_available),
    .bypass_ready0     (bypass_ready0),
    .bypass_segments0  (bypass_segments0),
    .bypass_ready1     (bypass_ready1),
    .bypass_segments1  (bypass_segments1),
    .bypass_token      (bypass_token),
    .bypass_blocking   (bypass_blocking),
    .bypass_fence      (bypass_fence),
    .bypass_fence_head (bypass_fence_head),
    .settings_due      (settings_due),
    .fence_free        (fence_free),
    .bank_busy         (bank_busy),
    .following_held    (following_held),
    .late_push         (late_push),
    .late_place        (late_place),
    .read_valid        (read_valid),
    .read_row          (read_row),
    .free_valid        (free_valid),
    .free_queue        (free_queue),
    .lane_valid        (lane_valid),
    .lane_bypass       (lane_bypass),
    .lane_bank         (lane_bank),
    .lane_last         (lane_last),
    .lane_user         (lane_user),
    .lane_tag          (lane_tag),
    .lane_recirculated (lane_recirculated),
    .accepted          (accepted),
    .leave             (leave),
    .hp_sop            (hp_sop_valid),
    .hp_segments       (hp_sop_segments),
    .held_admit        (nt_admit),
    .held_segments     (nt_key_segments),
    .held_waiting      (held_waiting),
    .held_offer        (nt_room),
    .hp_credit_valid   (hp_credit_valid),
    .promised          (promised),
    .reserved          (reserved),
    .admission_free    (admission_free),
    .traffic_active    (traffic_active),
    .traffic_seen      (traffic_seen),
    .credit_count      (core_counters[5])
  );

  // EGRESS
  hra_egress u_egress (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .counter_clear     (cfg_counter_clear),
    .lane_valid        (lane_valid),
    .lane_bypass       (lane_bypass),
    .lane_bank         (lane_bank),
    .lane_last         (lane_last),
    .lane_user         (lane_user),
    .lane_tag          (lane_tag),
    .lane_recirculated (lane_recirculated),
    .read_data         (read_data),
    .read_selected     (read_selected),
    .bypass_data       (bypass_data),
    .bypass_user       (bypass_user),
    .bypass_last       (bypass_last),
    .bypass_pop        (bypass_pop),
    .mo_tvalid         (mo_tvalid),
    .mo_tready         (mo_tready),
    .mo_tdata          (mo_tdata),
    .mo_tkeep          (mo_tkeep),
    .mo_tlast          (mo_tlast),
    .mo_tuser          (mo_tuser),
    .mo_tag            (mo_tag),
    .mo_recirculated   (mo_recirculated),
    .accepted          (accepted),
    .leave             (leave),
    .packet_count      (core_counters[2])
  );

  // MEMORY BIST
  // READ_LATENCY counts the bank port register and the macro ahead of the read register.
  hra_mbist #(
    .READ_LATENCY (3)
  ) u_mbist (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (cfg_bist_start),
    .traffic_seen  (traffic_seen),
    .active        (bist_active),
    .refused       (bist_refused),
    .done          (bist_result_done),
    .fail          (bist_result_fail),
    .busy          (bist_busy),
    .mem_ce        (mem_ce),
    .mem_we        (mem_we),
    .mem_addr      (mem_addr),
    .mem_data      (mem_data),
    .compare_valid (compare_valid),
    .compare_data  (compare_data),
    .compare_fail  (compare_fail),
    .clear_queues  (clear_queues)
  );

endmodule
