`timescale 1ns/1ps

module hiz_tb;

  import hiz_pkg::*;
  import hiz_ref_pkg::*;
  import hiz_stimulus_pkg::*;

  // PORTS

  logic clk_core = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_apb_n = 1'b0;

  logic                          blk_valid = 1'b0;
  logic                          blk_ready;
  logic [PLANE_WIDTH-1:0]        blk_plane = '0;
  logic [ADDR_WIDTH-1:0]         blk_addr = '0;
  logic [TILES-1:0]              blk_mask = '0;
  logic [TRIANGLE_TAG_WIDTH-1:0] blk_tag = '0;

  logic                          res_valid;
  logic                          res_ready = 1'b0;
  logic [RESULT_CODE_WIDTH-1:0]  res_code;
  logic [ADDR_WIDTH-1:0]         res_addr;
  logic [TRIANGLE_TAG_WIDTH-1:0] res_tag;

  logic                          miss_valid;
  logic                          miss_ready = 1'b0;
  logic [MISS_ADDR_WIDTH-1:0]    miss_addr;
  logic                          fill_valid = 1'b0;
  logic                          fill_ready;
  logic [FILL_WIDTH-1:0]         fill_data = '0;

  logic                          apb_sel = 1'b0;
  logic                          apb_enable = 1'b0;
  logic                          apb_write = 1'b0;
  logic [APB_ADDR_WIDTH-1:0]     apb_addr = '0;
  logic [APB_DATA_WIDTH-1:0]     apb_wdata = '0;
  logic [APB_DATA_WIDTH-1:0]     apb_rdata;
  logic                          apb_ready;
  logic                          apb_slverr;

  logic                          scan_en = 1'b0;
  logic                          scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]        scan_in = '0;
  logic [SCAN_CHAINS-1:0]        scan_out;

  hiz dut (
    .clk_core   (clk_core),
    .clk_apb    (clk_apb),
    .rst_core_n (rst_core_n),
    .rst_apb_n  (rst_apb_n),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk_plane  (blk_plane),
    .blk_addr   (blk_addr),
    .blk_mask   (blk_mask),
    .blk_tag    (blk_tag),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_code   (res_code),
    .res_addr   (res_addr),
    .res_tag    (res_tag),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr  (miss_addr),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // REGISTER MAP

  localparam logic [APB_ADDR_WIDTH-1:0] REG_COMPARE = 12'h000;
  localparam logic [APB_ADDR_WIDTH-1:0] REG_CLEAR_DEPTH = 12'h004;
  localparam logic [APB_ADDR_WIDTH-1:0] REG_COMMAND = 12'h008;
  localparam logic [APB_ADDR_WIDTH-1:0] REG_STATUS = 12'h00C;
  localparam logic [APB_ADDR_WIDTH-1:0] REG_HIT_COUNT = 12'h010;
  localparam logic [APB_ADDR_WIDTH-1:0] REG_MISS_COUNT = 12'h014;
  localparam logic [APB_ADDR_WIDTH-1:0] REG_CULL_COUNT = 12'h018;

  localparam logic [1:0] DEFAULT_COMPARE = COMPARE_LESS;
  localparam logic [CLEAR_DEPTH_WIDTH-1:0] DEFAULT_CLEAR_DEPTH = 24'hFFFFFF;

  // BENCH LIMITS

  localparam int HIT_LATENCY = 12;         // edges from acceptance to departure
  localparam int PIPELINE_LATENCY = 9 + BLOCK_CYCLES;
  localparam int RESET_SYNC_EDGES = 3;     // two synchronizer flops, then the reset flops
  localparam int READY_AFTER_RESET = 258 + BLOCK_CYCLES - 1;  // earliest edge that loads blk_ready high
  localparam real SEND_BOUND_NS = 15.0;    // APB write done to blk_ready low
  localparam real DEFAULTS_BOUND_NS = 30.0;  // APB reset released to blk_ready low
  localparam int APB_TIMEOUT = 100;
  localparam int READY_TIMEOUT = 1000;
  localparam int PROGRESS_TIMEOUT = 3000;
  localparam real NEVER = 1.0e18;
  localparam real APB_PERIOD_NS = 5.0;
  localparam real RESET_SEEN_NS = 25.0;     // STATUS bit 0 follows rst_core_n within 4 clk_apb cycles
  localparam real RESEND_NS = 100.0;        // a resend after a reset is over
  localparam int HANDSHAKE_IDLE_CYCLES = 8;
  localparam real APB_FIRST_FALL_NS = 3.871;
  localparam int READY_MARGIN = 40;         // the resend lands some 25 cycles after the rise, so the walk ends last
  localparam int DEFAULTS_TAKEN_CYCLES = 20;  // clk_apb: edge 3 to run, one counter read ahead, 8 idle cycles
  localparam int COUNTER_BUSY_WAITS = 10;
  localparam int WRITE_BUSY_WAITS = 6;
  localparam int HELD_WRITE_WAITS = 3;
  localparam real RESET_STATE_NS = 50.0;    // reset state seen, a request left open dropped, state seen clear
  localparam real FALL_END_NS = 35.0;       // an access that meets the fall ends behind STATUS bit 0

  // TYPES

  typedef struct {
    int unsigned                   index;  // acceptance order
    logic [PLANE_WIDTH-1:0]        plane;
    logic [ADDR_WIDTH-1:0]         addr;
    logic [TILES-1:0]              mask;
    logic [TRIANGLE_TAG_WIDTH-1:0] tag;
    longint                        accept_edge;
    int                            epoch_low;
    int                            epoch_high;
    bit                            sure_hit;
    bit                            must_miss;
    bit                            requested;
    bit                            late;
    int                            fills;
  } block_t;

  typedef struct {
    logic [ADDR_WIDTH-1:0] addr;
    int                    tile;
    int                    owner;  // triangle tag, or -1
    longint                due_edge;
  } fill_t;

  typedef struct {
    logic [1:0]                   compare;
    logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth;
    realtime                      start;
    realtime                      settled;  // older settings are out of use from here
  } epoch_t;

  localparam logic [1:0] SHADOW_UNKNOWN = 2'd0;
  localparam logic [1:0] SHADOW_INVALID = 2'd1;
  localparam logic [1:0] SHADOW_VALID = 2'd2;

  // RUN STATE

  string           test_name = "workload";
  longint unsigned seed = 1;
  real             core_period_ns = 0.943;
  bit              extreme = 1'b0;
  longint unsigned rng = 0;
  int              errors = 0;
  longint          watchdog_cycles = 60000;
  bit              judging = 1'b0;

  longint edge_count = 0;
  longint apb_edge_count = 0;

  // block source
  block_t      source_queue[$];
  bit          used_addresses[logic [ADDR_WIDTH-1:0]];
  block_t      offered;
  bit          block_taken = 1'b0;
  int unsigned tag_sequence = 0;
  int unsigned accept_sequence = 0;
  int          offer_percent = 100;
  int          unsure_accepts = 0;

  // blocks in flight, by triangle tag
  block_t      outstanding[int];
  int          order[$];
  longint unsigned finished[int unsigned];  // by acceptance order, bit e: codes match epoch e
  int unsigned departures = 0;
  int unsigned requests_taken = 0;
  int unsigned fills_taken = 0;
  int unsigned misses_checked = 0;

  // memory side
  fill_t  fill_queue[$];
  bit     fill_taken = 1'b0;
  longint last_due_edge = 0;
  int     miss_ready_percent = 100;
  int     fill_valid_percent = 100;
  int     fill_latency_min = 2;
  int     fill_latency_max = 12;
  bit     fills_held = 1'b0;
  longint last_fill_edge = -1;
  int     most_in_flight = 0;
  int     group_owner = -1;
  logic [TILES-1:0] group_left = '0;

  // result sink
  int     res_ready_percent = 100;
  bit     res_stall = 1'b0;
  longint last_low_cycle = -1;
  longint stall_end_edge = -1;
  int     hits_timed = 0;
  int     hits_timed_after_stall = 0;
  int     must_miss_checked = 0;

  // a configuration change between lone hit blocks
  bit     drain_watch = 1'b0;
  int     drain_low_cycles = 0;

  // blk_ready under counter reads
  bit     read_watch = 1'b0;
  int     ready_low_cycles = 0;

  // configuration as APB holds it, and its history as the core may apply it
  logic [1:0]                   apb_compare = DEFAULT_COMPARE;
  logic [CLEAR_DEPTH_WIDTH-1:0] apb_clear_depth = DEFAULT_CLEAR_DEPTH;
  epoch_t                       epochs[$];

  // plane cache shadow
  logic [1:0]                 shadow_state [TILES][CACHE_DEPTH];
  logic [CACHE_TAG_WIDTH-1:0] shadow_tag [TILES][CACHE_DEPTH];
  int                         unsettled [TILES][CACHE_DEPTH];
  bit                         shadow_enabled = 1'b1;

  // counters as the bench counts them
  longint unsigned lookup_count = 0;      // covered tiles looked up on a first pass
  longint unsigned hit_count = 0;         // lookups known to hit
  longint unsigned miss_count = 0;        // lookups known to miss
  longint unsigned cull_count = 0;

  // resets
  int     core_reset_request = 0;
  int     core_reset_length = 12;
  bit     core_reset_pending = 1'b1;   // pin has fallen, flops not yet reset
  int     core_reset_edges = RESET_SYNC_EDGES;  // 1 in test mode, where the pin bypasses the synchronizer
  longint core_fall_edge = 0;
  longint core_rise_edge = -1000000;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime apb_rise_time = 0.0;
  longint handshake_free_edge = 0;
  longint apb_fall_edge = 0;
  longint apb_rise_edge = -1000000;
  longint last_progress_edge = 0;

  // counter reads back to back
  bit      reads_on = 1'b0;
  bit      reader_running = 1'b0;
  bit      reads_paused = 1'b0;
  bit      reads_mixed = 1'b0;
  int      config_writes_left = 0;
  bit      status_due = 1'b0;
  string   status_what = "";
  int      apb_reset_due = 0;           // clk_apb cycles of a reset the reader applies
  longint  apb_rise_core_edge = -1000000;
  longint  invalidate_edge = -1000000;
  realtime resend_measured = 0.0;       // latest reset whose first handshake access has been seen
  int      resend_read_waits = -1;
  int      counter_read_waits = -1;
  int      counter_reads_done = 0;

  // traffic generator
  logic [ADDR_WIDTH-1:0] pool[$];
  bit traffic_on = 1'b0;
  bit traffic_distinct_index = 1'b0;
  int traffic_repeat_percent = 0;
  int traffic_depth = 4;

  // CLOCKS

  initial begin
    longint period_ps;
    realtime high_ns;
    realtime low_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    period_ps = longint'(core_period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // The APB clock starts at an offset, and 5 ns is no multiple of the core period, so its edges
  // drift across the core cycle.
  initial begin
    #(APB_FIRST_FALL_NS - APB_PERIOD_NS / 2.0);
    forever begin
      clk_apb = 1'b1;
      #(APB_PERIOD_NS / 2.0) clk_apb = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core)
    edge_count <= edge_count + 1;

  always @(posedge clk_apb)
    apb_edge_count <= apb_edge_count + 1;

  // REPORTING

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, edge_count, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return next_random(rng) % 100 < longint'(percent);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random(rng) % longint'(high - low + 1));
  endfunction

  function automatic int lowest_tile(logic [TILES-1:0] mask);
    for (int tile = 0; tile < TILES; tile++)
      if (mask[tile])
        return tile;
    return TILES;
  endfunction

  function automatic string config_text(int epoch);
    return $sformatf("compare %0d, clear depth %06h", epochs[epoch].compare, epochs[epoch].clear_depth);
  endfunction

  // REFERENCE MODEL CASES

  function automatic logic [PLANE_WIDTH-1:0] plane_of(longint a, longint b, longint c);
    plane_t plane;
    plane.a = a;
    plane.b = b;
    plane.c = c;
    return pack_plane(plane);
  endfunction

  function automatic logic [RECORD_WIDTH-1:0] record_of(logic [PLANE_WIDTH-1:0] plane0, logic [PLANE_WIDTH-1:0] plane1,
                                                       logic [3:0] presence0, logic [3:0] presence1, logic [1:0] state);
    logic [RECORD_WIDTH-1:0] record;
    record = '0;
    record[REC_PLANE0 +: PLANE_WIDTH] = plane0;
    record[REC_PLANE1 +: PLANE_WIDTH] = plane1;
    record[REC_PRESENCE0 +: 4] = presence0;
    record[REC_PRESENCE1 +: 4] = presence1;
    record[REC_STATE +: 2] = state;
    return record;
  endfunction

  // Expected codes per compare function: LESS, LEQUAL, GREATER, GEQUAL.
  function automatic void reference_case(string name, logic [PLANE_WIDTH-1:0] incoming, int tile, logic [RECORD_WIDTH-1:0] record,
                                         logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth, logic [31:0] expected);
    for (int compare = 0; compare < 4; compare++) begin
      logic [TILE_CODE_WIDTH-1:0] codes;
      codes = tile_codes(incoming, tile, record, 2'(compare), clear_depth);
      if (codes != expected[8*(3-compare) +: 8])
        fail($sformatf("reference model, %s, compare %0d: codes %02h, worked by hand %02h", name, compare, codes, expected[8*(3-compare) +: 8]));
    end
  endfunction

  function automatic void check_reference_model();
    longint depth;
    logic [PLANE_WIDTH-1:0] stored;
    logic [PLANE_WIDTH-1:0] top;
    logic [PLANE_WIDTH-1:0] bottom;
    logic [TILES-1:0][RECORD_WIDTH-1:0] records;
    logic [RESULT_CODE_WIDTH-1:0] codes;
    plane_t far_plane;
    plane_t near_plane;

    depth = 64'd1000 <<< FRACTION_BITS;
    stored = plane_of(0, 0, depth);

    // one plane, flat differences
    reference_case("equal planes", plane_of(0, 0, depth), 0, record_of(stored, '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h00_55_00_55);
    reference_case("plane just above", plane_of(0, 0, depth + 1), 0, record_of(stored, '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h00_00_55_55);
    reference_case("plane just below", plane_of(0, 0, depth - 1), 0, record_of(stored, '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h55_55_00_00);

    // zero crossings at the middle corners
    reference_case("D = x - 4", plane_of(1, 0, depth - 4), 0, record_of(stored, '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h22_99_88_66);
    reference_case("D = y - 4", plane_of(0, 1, depth - 4), 0, record_of(stored, '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h0A_A5_A0_5A);
    reference_case("D = x - 8", plane_of(1, 0, depth - 8), 0, record_of(stored, '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h99_55_00_88);

    // tile origin offset
    reference_case("tile 5 offset", plane_of(2, 3, 100), 5, record_of(plane_of(2, 3, 140), '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h00_55_00_55);
    reference_case("tile 5 below", plane_of(2, 3, 100), 5, record_of(plane_of(2, 3, 141), '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h55_55_00_00);
    reference_case("tile 6 offset", plane_of(2, 3, 100), 6, record_of(plane_of(2, 3, 156), '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h00_55_00_55);

    // clear, uncompressed and reserved states
    reference_case("clear equal", plane_of(0, 0, 16 * 4096), 0, record_of(stored, stored, 4'h0, 4'h0, STATE_CLEAR), 24'd16, 32'h00_55_00_55);
    reference_case("clear below", plane_of(0, 0, 16 * 4096 - 1), 0, record_of(stored, stored, 4'h0, 4'h0, STATE_CLEAR), 24'd16, 32'h55_55_00_00);
    reference_case("clear at 1.0", plane_of(0, 0, longint'(24'hFFFFFF) * 4096), 3, record_of(stored, stored, 4'hF, 4'hF, STATE_CLEAR),
                   24'hFFFFFF, 32'h00_55_00_55);
    reference_case("uncompressed", plane_of(0, 0, depth - 1), 0, record_of(stored, stored, 4'hF, 4'hF, STATE_UNCOMPRESSED), 0, 32'hAA_AA_AA_AA);
    reference_case("reserved state", plane_of(0, 0, depth - 1), 0, record_of(stored, stored, 4'hF, 4'hF, 2'd3), 0, 32'hAA_AA_AA_AA);
    reference_case("no plane present", plane_of(0, 0, depth - 1), 0, record_of(stored, stored, 4'h0, 4'h0, STATE_COMPRESSED), 0, 32'hAA_AA_AA_AA);

    // two planes
    reference_case("planes disagree", plane_of(0, 0, depth), 0,
                   record_of(plane_of(0, 0, depth + 1), plane_of(0, 0, depth - 1), 4'hF, 4'hF, STATE_COMPRESSED), 0, 32'hAA_AA_AA_AA);
    reference_case("planes split by quad", plane_of(0, 0, depth), 0,
                   record_of(plane_of(0, 0, depth + 1), plane_of(0, 0, depth - 1), 4'h3, 4'hC, STATE_COMPRESSED), 0, 32'h05_05_50_50);
    reference_case("planes agree", plane_of(0, 0, depth), 0,
                   record_of(plane_of(0, 0, depth + 1), plane_of(0, 0, depth + 2), 4'hF, 4'hF, STATE_COMPRESSED), 0, 32'h55_55_00_00);
    reference_case("ambiguous and accept", plane_of(1, 0, depth - 4), 0,
                   record_of(stored, plane_of(1, 0, depth - 5), 4'hF, 4'hF, STATE_COMPRESSED), 0, 32'h22_AA_AA_66);

    // widest corner values
    top = plane_of(COEF_MAX, COEF_MAX, COEF_MAX);
    bottom = plane_of(COEF_MIN, COEF_MIN, COEF_MIN);
    far_plane = tile_origin(unpack_plane(top), 7);
    near_plane = unpack_plane(bottom);
    if (corner_value(far_plane, near_plane, 8, 8) != 66 * (longint'(1) <<< 37) - 49)
      fail($sformatf("reference model, widest corner value %0d", corner_value(far_plane, near_plane, 8, 8)));
    far_plane = tile_origin(unpack_plane(bottom), 7);
    near_plane = unpack_plane(top);
    if (corner_value(far_plane, near_plane, 8, 8) != -66 * (longint'(1) <<< 37) + 17)
      fail($sformatf("reference model, lowest corner value %0d", corner_value(far_plane, near_plane, 8, 8)));
    reference_case("highest plane over lowest", top, 7, record_of(bottom, '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h00_00_55_55);
    reference_case("lowest plane under highest", bottom, 7, record_of(top, '0, 4'hF, 4'h0, STATE_COMPRESSED), 0, 32'h55_55_00_00);

    // uncovered tiles
    records = '0;
    records[0] = record_of(stored, '0, 4'hF, 4'h0, STATE_COMPRESSED);
    codes = block_codes(plane_of(0, 0, depth), 8'h01, records, COMPARE_LESS, 0);
    if (codes != 64'hFFFF_FFFF_FFFF_FF00)
      fail($sformatf("reference model, one covered tile: %016h", codes));
  endfunction

  // CONFIGURATION HISTORY

  function automatic void add_epoch(logic [1:0] compare, logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth);
    epoch_t epoch;
    epoch.compare = compare;
    epoch.clear_depth = clear_depth;
    epoch.start = $realtime;
    epoch.settled = NEVER;
    epochs.push_back(epoch);
    if (epochs.size() > 64)
      fail("more than 64 configuration changes in one run");
  endfunction

  function automatic void settle_epochs(realtime when);
    int last;
    last = epochs.size() - 1;
    if (epochs[last].settled > when)
      epochs[last].settled = when;
  endfunction

  // Picks the first epoch for each finished block, in acceptance order, that is not older than
  // the one before it. The configuration may only move forward.
  function automatic void check_epoch_order();
    int current;
    current = 0;
    foreach (finished[index]) begin
      int chosen;
      chosen = -1;
      for (int epoch = current; epoch < 64; epoch++)
        if (finished[index][epoch]) begin
          chosen = epoch;
          break;
        end
      if (chosen < 0) begin
        fail($sformatf("block %0d used an older configuration than a block accepted before it", index));
        break;
      end
      current = chosen;
    end
  endfunction

  // BLOCKS

  function automatic logic [TILES-1:0] random_mask();
    int pick;
    pick = random_range(0, 99);
    if (pick < 35)
      return 8'hFF;
    if (pick < 38)
      return 8'h00;
    if (pick < 48)
      return 8'h01 << random_range(0, 7);
    return 8'(next_random(rng));
  endfunction

  // Blocks of one address in flight that start at the same tile have the same mask, so that
  // their miss requests can be told apart.
  function automatic logic [TILES-1:0] agreed_mask(logic [ADDR_WIDTH-1:0] addr, logic [TILES-1:0] mask);
    foreach (order[position]) begin
      block_t other;
      other = outstanding[order[position]];
      if (other.addr == addr && lowest_tile(other.mask) == lowest_tile(mask))
        return other.mask;
    end
    foreach (source_queue[position])
      if (source_queue[position].addr == addr && lowest_tile(source_queue[position].mask) == lowest_tile(mask))
        return source_queue[position].mask;
    if (blk_valid && !block_taken && offered.addr == addr && lowest_tile(offered.mask) == lowest_tile(mask))
      return offered.mask;
    return mask;
  endfunction

  function automatic bit index_busy(logic [INDEX_WIDTH-1:0] index);
    foreach (order[position])
      if (cache_index(outstanding[order[position]].addr) == index)
        return 1'b1;
    foreach (source_queue[position])
      if (cache_index(source_queue[position].addr) == index)
        return 1'b1;
    if (blk_valid && !block_taken && cache_index(offered.addr) == index)
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic void enqueue_plane(logic [ADDR_WIDTH-1:0] addr, logic [TILES-1:0] mask, logic [PLANE_WIDTH-1:0] plane);
    block_t block;
    block = '{default: 0};
    block.addr = addr;
    block.mask = mask;
    block.plane = plane;
    block.tag = 16'(tag_sequence * 40503) ^ 16'h5A3C;
    tag_sequence++;
    used_addresses[addr] = 1'b1;
    source_queue.push_back(block);
  endfunction

  function automatic void enqueue(logic [ADDR_WIDTH-1:0] addr, logic [TILES-1:0] mask);
    logic [TILES-1:0] agreed;
    agreed = agreed_mask(addr, mask);
    enqueue_plane(addr, agreed, incoming_plane(rng, seed, extreme, addr, agreed, apb_clear_depth));
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] random_address();
    return 24'(next_random(rng));
  endfunction

  // An address that no block of the run has used, so that no hashed record of it is cached
  function automatic logic [ADDR_WIDTH-1:0] fresh_address();
    logic [ADDR_WIDTH-1:0] addr;
    bit clash;
    do begin
      addr = random_address();
      clash = directed(addr) || used_addresses.exists(addr);
      foreach (pool[position])
        if (pool[position] == addr)
          clash = 1'b1;
    end while (clash);
    return addr;
  endfunction

  function automatic void make_pool(int count, bit distinct_index);
    pool.delete();
    while (pool.size() < count) begin
      logic [ADDR_WIDTH-1:0] addr;
      bit clash;
      addr = random_address();
      clash = 1'b0;
      foreach (pool[position])
        if (pool[position] == addr || (distinct_index && cache_index(pool[position]) == cache_index(addr)))
          clash = 1'b1;
      if (!clash)
        pool.push_back(addr);
    end
  endfunction

  // CACHE SHADOW

  // A tile is settled when no block that may still fetch it is in flight. The cache then holds
  // the last fill returned for it.
  function automatic void classify(ref block_t block);
    int index;
    index = int'(cache_index(block.addr));
    block.sure_hit = shadow_enabled;
    block.must_miss = 1'b0;
    lookup_count += longint'($countones(block.mask));
    for (int tile = 0; tile < TILES; tile++) begin
      if (block.mask[tile]) begin
        bit settled;
        bit resident;
        settled = shadow_enabled && unsettled[tile][index] == 0 && shadow_state[tile][index] != SHADOW_UNKNOWN;
        resident = shadow_state[tile][index] == SHADOW_VALID && shadow_tag[tile][index] == cache_tag(block.addr);
        if (settled && resident)
          hit_count++;
        else if (settled)
          miss_count++;
        if (!(settled && resident))
          block.sure_hit = 1'b0;
        if (settled && !resident)
          block.must_miss = 1'b1;
      end
    end
  endfunction

  function automatic void adjust_unsettled(block_t block, int change);
    int index;
    index = int'(cache_index(block.addr));
    if (!block.sure_hit)
      for (int tile = 0; tile < TILES; tile++)
        if (block.mask[tile])
          unsettled[tile][index] += change;
  endfunction

  function automatic void clear_shadow(bit enable);
    for (int tile = 0; tile < TILES; tile++)
      for (int index = 0; index < CACHE_DEPTH; index++)
        shadow_state[tile][index] = SHADOW_INVALID;
    shadow_enabled = enable;
  endfunction

  // PORT EVENTS

  function automatic void accept_block(block_t block);
    realtime now;
    now = $realtime;
    block.index = accept_sequence;
    accept_sequence++;
    block.accept_edge = edge_count + 1;
    block.epoch_low = 0;
    block.epoch_high = 0;
    foreach (epochs[epoch]) begin
      if (epochs[epoch].start <= now)
        block.epoch_high = epoch;
      if (epochs[epoch].settled <= now)
        block.epoch_low = epoch;
    end
    classify(block);
    if (!block.sure_hit)
      unsure_accepts++;
    if (outstanding.exists(int'(block.tag)))
      fail($sformatf("bench reused triangle tag %04h", block.tag));
    outstanding[int'(block.tag)] = block;
    order.push_back(int'(block.tag));
    if (order.size() > most_in_flight)
      most_in_flight = order.size();
    adjust_unsettled(block, 1);
    last_progress_edge = edge_count;
  endfunction

  function automatic void remove_block(int tag);
    adjust_unsettled(outstanding[tag], -1);
    outstanding.delete(tag);
    foreach (order[position])
      if (order[position] == tag) begin
        order.delete(position);
        break;
      end
  endfunction

  function automatic void take_result();
    block_t block;
    int tag;
    longint unsigned matching;
    logic [TILES-1:0][RECORD_WIDTH-1:0] records;
    logic [RESULT_CODE_WIDTH-1:0] expected;

    last_progress_edge = edge_count;
    tag = int'(res_tag);
    if (!outstanding.exists(tag)) begin
      fail($sformatf("result for address %06h, triangle tag %04h matching no block in flight", res_addr, res_tag));
      return;
    end
    block = outstanding[tag];
    if (res_addr != block.addr)
      fail($sformatf("result with triangle tag %04h has address %06h, block was accepted with %06h", res_tag, res_addr, block.addr));

    // codes against every configuration the block may have met
    records = block_records(seed, extreme, block.addr);
    matching = 0;
    for (int epoch = block.epoch_low; epoch <= block.epoch_high; epoch++) begin
      expected = block_codes(block.plane, block.mask, records, epochs[epoch].compare, epochs[epoch].clear_depth);
      if (expected == res_code)
        matching[epoch] = 1'b1;
    end
    if (matching == 0) begin
      expected = block_codes(block.plane, block.mask, records, epochs[block.epoch_high].compare, epochs[block.epoch_high].clear_depth);
      fail($sformatf("block %06h tag %04h accepted at cycle %0d: codes %016h, expected %016h (%s)",
                     block.addr, block.tag, block.accept_edge, res_code, expected, config_text(block.epoch_high)));
      for (int tile = 0; tile < TILES; tile++)
        if (expected[TILE_CODE_WIDTH*tile +: TILE_CODE_WIDTH] != res_code[TILE_CODE_WIDTH*tile +: TILE_CODE_WIDTH])
          $display("  tile %0d state %0d: codes %02h, expected %02h", tile, records[tile][REC_STATE +: 2],
                   res_code[TILE_CODE_WIDTH*tile +: TILE_CODE_WIDTH], expected[TILE_CODE_WIDTH*tile +: TILE_CODE_WIDTH]);
    end

    // Blocks of one address and mask send the same requests, so the bench may have given a
    // younger block's requests to this one. Hand them over when this one leaves early.
    if (block.requested && !block.must_miss && (group_owner == tag || block.fills != $countones(block.mask))) begin
      int other;
      other = -1;
      foreach (order[position]) begin
        block_t candidate;
        candidate = outstanding[order[position]];
        if (other < 0 && order[position] != tag && candidate.addr == block.addr && candidate.mask == block.mask
            && !candidate.requested && !candidate.sure_hit)
          other = order[position];
      end
      if (other >= 0) begin
        outstanding[other].requested = 1'b1;
        outstanding[other].fills = block.fills;
        foreach (fill_queue[position])
          if (fill_queue[position].owner == tag)
            fill_queue[position].owner = other;
        if (group_owner == tag)
          group_owner = other;
        block.requested = 1'b0;
        block.fills = 0;
      end
    end

    // replay rules
    if (block.requested && group_owner == tag)
      fail($sformatf("block %06h tag %04h left before all its tiles were requested", block.addr, block.tag));
    if (block.requested && block.fills != $countones(block.mask))
      fail($sformatf("block %06h tag %04h left after %0d of its %0d fills", block.addr, block.tag, block.fills, $countones(block.mask)));
    if (block.must_miss) begin
      must_miss_checked++;
      misses_checked++;
      if (!block.requested)
        fail($sformatf("block %06h tag %04h left without a miss, but a covered tile was not in the cache", block.addr, block.tag));
    end

    // pipeline order
    if (edge_count + 1 - block.accept_edge < PIPELINE_LATENCY)
      fail($sformatf("block %06h tag %04h left %0d cycles after acceptance, faster than the pipeline", block.addr, block.tag, edge_count + 1 - block.accept_edge));
    foreach (order[position]) begin
      block_t earlier;
      earlier = outstanding[order[position]];
      if (earlier.index < block.index && earlier.sure_hit && earlier.addr != block.addr)
        fail($sformatf("block %06h tag %04h left ahead of hit block %06h tag %04h accepted before it", block.addr, block.tag, earlier.addr, earlier.tag));
    end

    // hit latency
    if (block.sure_hit && last_low_cycle < block.accept_edge - 1) begin
      hits_timed++;
      if (stall_end_edge >= 0 && block.accept_edge > stall_end_edge)
        hits_timed_after_stall++;
      if (edge_count + 1 - block.accept_edge > HIT_LATENCY && !block.late)
        fail($sformatf("hit block %06h tag %04h left %0d cycles after acceptance", block.addr, block.tag, edge_count + 1 - block.accept_edge));
    end

    cull_count += longint'(reject_count(res_code));
    finished[block.index] = matching;
    departures++;
    remove_block(tag);
  endfunction

  function automatic void take_request();
    logic [ADDR_WIDTH-1:0] addr;
    int tile;
    int owner;
    fill_t fill;
    int latency;

    last_progress_edge = edge_count;
    requests_taken++;
    addr = miss_addr[MISS_ADDR_WIDTH-1 -: ADDR_WIDTH];
    tile = int'(miss_addr[2:0]);
    owner = -1;

    if (group_owner >= 0 && outstanding.exists(group_owner)) begin
      block_t block;
      int expected_tile;
      block = outstanding[group_owner];
      expected_tile = lowest_tile(group_left);
      if (addr != block.addr || tile != expected_tile)
        fail($sformatf("miss request for %06h tile %0d, expected tile %0d of block %06h tag %04h",
                       addr, tile, expected_tile, block.addr, block.tag));
      owner = group_owner;
      group_left[tile] = 1'b0;
    end else begin
      int candidate;
      candidate = -1;
      foreach (order[position]) begin
        block_t block;
        block = outstanding[order[position]];
        if (block.addr == addr && !block.requested && lowest_tile(block.mask) == tile)
          if (candidate < 0 || (outstanding[candidate].sure_hit && !block.sure_hit))
            candidate = order[position];
      end
      if (candidate < 0) begin
        fail($sformatf("miss request for %06h tile %0d matching no block waiting for fills", addr, tile));
      end else begin
        if (outstanding[candidate].sure_hit)
          fail($sformatf("block %06h tag %04h missed, but all its tiles were in the cache", addr, outstanding[candidate].tag));
        outstanding[candidate].requested = 1'b1;
        owner = candidate;
        group_owner = candidate;
        group_left = outstanding[candidate].mask;
        group_left[tile] = 1'b0;
      end
    end
    if (group_left == '0)
      group_owner = -1;

    latency = random_range(fill_latency_min, fill_latency_max);
    fill.addr = addr;
    fill.tile = tile;
    fill.owner = owner;
    fill.due_edge = edge_count + 1 + longint'(latency);
    if (fill.due_edge < last_due_edge)
      fill.due_edge = last_due_edge;
    last_due_edge = fill.due_edge;
    fill_queue.push_back(fill);
  endfunction

  function automatic void take_fill();
    fill_t fill;
    int index;
    last_progress_edge = edge_count;
    last_fill_edge = edge_count + 1;
    fills_taken++;
    fill = fill_queue.pop_front();
    index = int'(cache_index(fill.addr));
    if (shadow_enabled) begin
      shadow_state[fill.tile][index] = SHADOW_VALID;
      shadow_tag[fill.tile][index] = cache_tag(fill.addr);
    end else begin
      shadow_state[fill.tile][index] = SHADOW_UNKNOWN;
    end
    if (fill.owner >= 0) begin
      if (outstanding.exists(fill.owner))
        outstanding[fill.owner].fills++;
      else
        fail($sformatf("fill for %06h tile %0d taken after its block left", fill.addr, fill.tile));
    end
  endfunction

  // CORE RESET

  // Everything in flight is dropped once the reset has reached the flops.
  function automatic void core_reset_acted();
    outstanding.delete();
    order.delete();
    for (int tile = 0; tile < TILES; tile++)
      for (int index = 0; index < CACHE_DEPTH; index++)
        unsettled[tile][index] = 0;
    clear_shadow(1'b1);
    group_owner = -1;
    group_left = '0;
    lookup_count = 0;
    hit_count = 0;
    miss_count = 0;
    cull_count = 0;
  endfunction

  function automatic void drop_memory_side();
    fill_queue.delete();
    fill_valid = 1'b0;
    fill_taken = 1'b0;
    last_due_edge = 0;
  endfunction

  // The pin may rise again before the flops are reset, since a pulse over one core edge is
  // already a whole reset.
  function automatic void core_reset_control();
    if (core_reset_request > 0 && rst_core_n && !core_reset_pending) begin
      rst_core_n = 1'b0;
      core_fall_edge = edge_count;
      core_fall_time = $realtime;
      core_reset_length = core_reset_request;
      core_reset_request = 0;
      core_reset_pending = 1'b1;
      core_reset_edges = scan_mode ? 1 : RESET_SYNC_EDGES;
      drop_memory_side();
    end else begin
      if (core_reset_pending && edge_count == core_fall_edge + core_reset_edges) begin
        core_reset_acted();
        core_reset_pending = 1'b0;
      end
      if (!rst_core_n && edge_count >= core_fall_edge + core_reset_length) begin
        rst_core_n = 1'b1;
        core_rise_edge = edge_count;
        core_rise_time = $realtime;
        settle_epochs($realtime);
      end
    end
  endfunction

  function automatic bit core_closed();
    if (edge_count < core_fall_edge + core_reset_edges)
      return 1'b0;
    return !rst_core_n || edge_count < core_rise_edge + core_reset_edges;
  endfunction

  // PORT CHECKS

  // Each hit block in flight holds the port register, the request register or a result entry,
  // so with hits alone the blocks in flight are the credit count.
  function automatic bit all_sure_hits();
    foreach (order[position])
      if (!outstanding[order[position]].sure_hit)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_core_ports();
    if (!judging)
      return;
    if (core_closed()) begin
      if (blk_ready)
        fail("blk_ready high while the core is in reset");
      if (fill_ready)
        fail("fill_ready high while the core is in reset");
      if (res_valid)
        fail("res_valid high while the core is in reset");
      if (miss_valid)
        fail("miss_valid high while the core is in reset");
    end else begin
      if ($isunknown({blk_ready, fill_ready, res_valid, miss_valid}))
        fail("unknown value on a core control output");
      if (res_valid && $isunknown({res_code, res_addr, res_tag}))
        fail("unknown value on the result port");
      if (miss_valid && $isunknown(miss_addr))
        fail("unknown value on the miss port");
      if (rst_core_n && !core_reset_pending && edge_count < core_rise_edge + READY_AFTER_RESET - (RESET_SYNC_EDGES - core_reset_edges)
          && blk_ready)
        fail($sformatf("blk_ready high %0d cycles after the core reset, during the invalidation walk", edge_count - core_rise_edge));
      if (blk_ready && order.size() >= HIT_LATENCY && all_sure_hits())
        fail($sformatf("blk_ready high with %0d hit blocks in flight, over the credit cap", order.size()));
      if (edge_count == last_fill_edge && blk_ready)
        fail("blk_ready high in the cycle after a fill was taken, with the fill waiting in the skid buffer");
      if (rst_core_n && !core_reset_pending && order.size() == 0 && fill_queue.size() == 0 && !fill_ready)
        fail("fill_ready low with the replay queue and the skid buffer empty");
    end
  endfunction

  function automatic void check_latency();
    foreach (order[position]) begin
      block_t block;
      block = outstanding[order[position]];
      if (block.sure_hit && !block.late && last_low_cycle < block.accept_edge - 1 && edge_count >= block.accept_edge + HIT_LATENCY - 1) begin
        fail($sformatf("hit block %06h tag %04h accepted at cycle %0d has not left within %0d cycles",
                       block.addr, block.tag, block.accept_edge, HIT_LATENCY));
        outstanding[order[position]].late = 1'b1;
      end
    end
  endfunction

  // CORE-SIDE AGENT

  always @(negedge clk_core) begin
    if (edge_count >= RESET_SYNC_EDGES)
      judging = 1'b1;
    core_reset_control();
    check_core_ports();

    // With res_ready high and hits alone, the change is applied only after the block in flight
    // has reached the result stage, so its result has left before blk_ready comes back. Lows
    // shorter than two slots belong to the slot grid, or to a change that met no block.
    if (drain_watch && judging && !core_closed()) begin
      if (!blk_ready) begin
        drain_low_cycles++;
      end else begin
        if (drain_low_cycles >= 2 * BLOCK_CYCLES && order.size() != 0 && all_sure_hits())
          fail($sformatf("blk_ready back after a configuration change with block %06h tag %04h still in flight",
                         outstanding[order[0]].addr, outstanding[order[0]].tag));
        drain_low_cycles = 0;
      end
    end

    // A counter read changes no configuration. With the configuration applied and nothing pending,
    // blk_ready keeps to the slot grid while the reads go on.
    if (read_watch && judging && !core_closed()) begin
      if (blk_ready) begin
        ready_low_cycles = 0;
      end else begin
        ready_low_cycles++;
        if (ready_low_cycles == BLOCK_CYCLES)
          fail($sformatf("blk_ready low for %0d cycles during counter reads, with no change pending", ready_low_cycles));
      end
    end

    // results
    res_ready = !res_stall && chance(res_ready_percent);
    if (!res_ready)
      last_low_cycle = edge_count;
    if (judging && res_valid && res_ready && !core_closed())
      take_result();

    // miss requests
    miss_ready = fill_queue.size() == 0 || chance(miss_ready_percent);
    if (judging && miss_valid && miss_ready && !core_closed()) begin
      if (!core_reset_pending)
        take_request();
    end

    // fills
    if (fill_taken) begin
      fill_valid = 1'b0;
      fill_taken = 1'b0;
    end
    if (!fill_valid && rst_core_n && !core_reset_pending && !fills_held && fill_queue.size() > 0 && fill_queue[0].due_edge <= edge_count && chance(fill_valid_percent)) begin
      fill_valid = 1'b1;
      fill_data = fill_word(seed, extreme, fill_queue[0].addr, fill_queue[0].tile);
    end
    if (!fill_valid)
      fill_data = {4{next_random(rng)}};
    if (judging && fill_valid && fill_ready && !core_closed()) begin
      take_fill();
      fill_taken = 1'b1;
    end

    // blocks
    if (block_taken) begin
      blk_valid = 1'b0;
      block_taken = 1'b0;
    end
    if (!blk_valid && source_queue.size() > 0 && chance(offer_percent)) begin
      offered = source_queue.pop_front();
      blk_valid = 1'b1;
      blk_plane = offered.plane;
      blk_addr = offered.addr;
      blk_mask = offered.mask;
      blk_tag = offered.tag;
    end
    if (!blk_valid) begin
      blk_plane = PLANE_WIDTH'({next_random(rng), next_random(rng)});
      blk_addr = 24'(next_random(rng));
      blk_mask = 8'(next_random(rng));
      blk_tag = 16'(next_random(rng));
    end
    if (judging && blk_valid && blk_ready && !core_closed()) begin
      accept_block(offered);
      block_taken = 1'b1;
    end

    if (judging)
      check_latency();

    // watchdogs
    if (edge_count > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if ((order.size() > 0 || fill_queue.size() > 0) && !res_stall && !fills_held && rst_core_n
        && edge_count - last_progress_edge > PROGRESS_TIMEOUT) begin
      fail($sformatf("no transfer on any core port for %0d cycles with %0d blocks in flight", PROGRESS_TIMEOUT, order.size()));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // APB-SIDE CHECKS

  function automatic bit apb_closed();
    if (apb_edge_count < apb_fall_edge + RESET_SYNC_EDGES)
      return 1'b0;
    return !rst_apb_n || apb_edge_count < apb_rise_edge + RESET_SYNC_EDGES;
  endfunction

  always @(negedge clk_apb) begin
    if (apb_edge_count >= RESET_SYNC_EDGES) begin
      if (apb_closed() && apb_ready)
        fail("apb_ready high while the APB block is in reset");
      if (!apb_closed() && $isunknown({apb_ready, apb_slverr}))
        fail("unknown value on apb_ready or apb_slverr");
    end
  end

  // TRAFFIC

  initial begin
    forever begin
      @(negedge clk_core);
      if (traffic_on && source_queue.size() < traffic_depth && pool.size() > 0) begin
        logic [ADDR_WIDTH-1:0] addr;
        bit found;
        found = 1'b0;
        if (traffic_repeat_percent > 0 && source_queue.size() > 0 && chance(traffic_repeat_percent)) begin
          addr = source_queue[source_queue.size() - 1].addr;
          found = 1'b1;
        end
        for (int attempt = 0; attempt < 8 && !found; attempt++) begin
          addr = pool[random_range(0, pool.size() - 1)];
          found = !traffic_distinct_index || !index_busy(cache_index(addr));
        end
        if (found)
          enqueue(addr, random_mask());
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_source_empty();
    int waited;
    waited = 0;
    while (source_queue.size() > 0 || (blk_valid && !block_taken)) begin
      @(negedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail("blocks offered but not taken");
        break;
      end
    end
  endtask

  task automatic wait_drained();
    int waited;
    traffic_on = 1'b0;
    wait_source_empty();
    waited = 0;
    while (order.size() > 0 || fill_queue.size() > 0) begin
      @(negedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("%0d blocks never left", order.size()));
        break;
      end
    end
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    @(negedge clk_core);
    while (!blk_ready) begin
      @(negedge clk_core);
      waited++;
      if (waited > READY_TIMEOUT) begin
        fail($sformatf("blk_ready still low %0d cycles after reset", READY_TIMEOUT));
        break;
      end
    end
  endtask

  task automatic core_reset(int cycles);
    core_reset_request = cycles;
    @(negedge clk_core);
    while (!rst_core_n || core_reset_pending)
      @(negedge clk_core);
  endtask

  task automatic wait_in_flight(int blocks, int fills);
    int waited;
    waited = 0;
    while (order.size() < blocks || fill_queue.size() < fills) begin
      @(negedge clk_core);
      waited++;
      if (waited > 5000) begin
        fail($sformatf("never had %0d blocks and %0d fills in flight", blocks, fills));
        break;
      end
    end
  endtask

  // APB MASTER

  // Starts at a falling clk_apb edge with a setup phase, and returns at the falling edge after
  // the access phase with the bus idle.
  task automatic apb_access(input bit write, input logic [APB_ADDR_WIDTH-1:0] addr, input logic [APB_DATA_WIDTH-1:0] data,
                            output logic [APB_DATA_WIDTH-1:0] read_data, output bit error, output int waits);
    longint setup_edge;
    realtime start;
    logic core_pin;
    setup_edge = apb_edge_count + 1;
    start = $realtime;
    core_pin = rst_core_n;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = data;
    @(negedge clk_apb);
    apb_enable = 1'b1;
    waits = 0;
    while (!apb_ready) begin
      @(negedge clk_apb);
      waits++;
      if (waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h never completed", addr));
        break;
      end
    end
    read_data = apb_rdata;
    error = apb_slverr;
    if (rst_core_n == core_pin && core_fall_time < start && start - apb_rise_time >= RESET_SYNC_EDGES * APB_PERIOD_NS)
      check_waits(write, addr, data, error, waits, setup_edge, apb_edge_count + 1, start);
    @(negedge clk_apb);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'(next_random(rng));
    apb_wdata = 32'(next_random(rng));
  endtask

  function automatic bit apb_aligned();
    real phase;
    phase = $realtime - APB_FIRST_FALL_NS;
    if (phase < 0.0)
      return 1'b0;
    phase = phase - APB_PERIOD_NS * $floor(phase / APB_PERIOD_NS);
    return phase < 0.0005 || phase > APB_PERIOD_NS - 0.0005;
  endfunction

  task automatic apb_align();
    if (!apb_aligned())
      @(negedge clk_apb);
  endtask

  // Wait states as the interface note's Registers section gives them. Accesses near a reset,
  // or during a resend after one, are held only to the timeout.
  function automatic void check_waits(bit write, logic [APB_ADDR_WIDTH-1:0] addr, logic [APB_DATA_WIDTH-1:0] data, bit error,
                                     int waits, longint setup_edge, longint done_edge, realtime start);
    logic [APB_ADDR_WIDTH-1:0] word;
    bit sends;
    bit counter;
    bit core_held;
    bit core_running;
    bit idle;
    string access;
    word = {addr[APB_ADDR_WIDTH-1:2], 2'b00};
    sends = write && (word == REG_COMPARE || word == REG_CLEAR_DEPTH || (word == REG_COMMAND && data[0]));
    counter = !write && (word == REG_HIT_COUNT || word == REG_MISS_COUNT || word == REG_CULL_COUNT);
    core_held = !rst_core_n && start - core_fall_time >= RESET_SEEN_NS;
    core_running = rst_core_n && start - core_rise_time >= RESEND_NS && start - apb_rise_time >= RESEND_NS;
    idle = setup_edge >= handshake_free_edge;
    access = $sformatf("APB %s of %03h", write ? "write" : "read", addr);
    if (!sends && !counter) begin
      if (waits != 0)
        fail($sformatf("%s took %0d wait states, expected none", access, waits));
    end else if (core_held) begin
      if ((counter || word == REG_COMMAND) && waits != 0)
        fail($sformatf("%s during a core reset took %0d wait states, expected none", access, waits));
      if (sends && word != REG_COMMAND && waits > 3)
        fail($sformatf("%s during a core reset took %0d wait states, expected at most 3", access, waits));
    end else if (core_running) begin
      if (sends && idle && waits != 0)
        fail($sformatf("%s with the handshake idle took %0d wait states, expected none", access, waits));
      if (sends && !idle && waits > 6)
        fail($sformatf("%s with the handshake busy took %0d wait states, expected at most 6", access, waits));
      if (counter && idle && (waits < 3 || waits > 4))
        fail($sformatf("%s with the handshake idle took %0d wait states, expected 3 or 4", access, waits));
      if (counter && !idle && waits > 10)
        fail($sformatf("%s with the handshake busy took %0d wait states, expected at most 10", access, waits));
    end
    if ((sends || counter) && !error)
      handshake_free_edge = done_edge + HANDSHAKE_IDLE_CYCLES + 1;
  endfunction

  task automatic apb_read(input logic [APB_ADDR_WIDTH-1:0] addr, output logic [APB_DATA_WIDTH-1:0] data, input bit expect_error);
    bit error;
    int waits;
    apb_align();
    apb_access(1'b0, addr, '0, data, error, waits);
    if (error != expect_error)
      fail($sformatf("APB read of %03h: apb_slverr %0d, expected %0d", addr, error, expect_error));
    if (error && data != 0)
      fail($sformatf("APB read of %03h failed with data %08h, expected 0", addr, data));
  endtask

  task automatic apb_expect(input logic [APB_ADDR_WIDTH-1:0] addr, input logic [APB_DATA_WIDTH-1:0] expected);
    logic [APB_DATA_WIDTH-1:0] data;
    apb_read(addr, data, 1'b0);
    if (data != expected)
      fail($sformatf("APB read of %03h: %08h, expected %08h", addr, data, expected));
  endtask

  task automatic apb_write_expect(input logic [APB_ADDR_WIDTH-1:0] addr, input logic [APB_DATA_WIDTH-1:0] data,
                                  input bit expect_error, output int waits);
    logic [APB_DATA_WIDTH-1:0] unused;
    bit error;
    apb_align();
    apb_access(1'b1, addr, data, unused, error, waits);
    if (error != expect_error)
      fail($sformatf("APB write of %08h to %03h: apb_slverr %0d, expected %0d", data, addr, error, expect_error));
  endtask

  task automatic set_config(logic [1:0] compare, logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth);
    check_write(REG_COMPARE, {30'(next_random(rng)), compare});
    check_write(REG_CLEAR_DEPTH, {8'(next_random(rng)), clear_depth});
  endtask

  task automatic check_write(input logic [APB_ADDR_WIDTH-1:0] addr, input logic [APB_DATA_WIDTH-1:0] data, input bit follow = 1'b1);
    logic [APB_DATA_WIDTH-1:0] status;
    logic [APB_DATA_WIDTH-1:0] unused;
    bit error;
    int waits;
    int epoch;
    if (addr[APB_ADDR_WIDTH-1:2] == REG_COMPARE[APB_ADDR_WIDTH-1:2])
      apb_compare = data[1:0];
    else
      apb_clear_depth = data[CLEAR_DEPTH_WIDTH-1:0];
    apb_align();
    add_epoch(apb_compare, apb_clear_depth);
    epoch = epochs.size() - 1;
    apb_access(1'b1, addr, data, unused, error, waits);
    if (error)
      fail($sformatf("APB write of %08h to %03h failed", data, addr));
    if (epochs[epoch].settled > $realtime + SEND_BOUND_NS)
      epochs[epoch].settled = $realtime + SEND_BOUND_NS;

    // STATUS shows the change pending from the write's completion
    if (follow && rst_core_n && $realtime - core_rise_time >= RESEND_NS) begin
      apb_read(REG_STATUS, status, 1'b0);
      if (!status[2])
        fail($sformatf("STATUS %08h right after a write to %03h shows no change pending", status, addr));
    end
  endtask

  task automatic invalidate();
    int waits;
    clear_shadow(1'b0);
    apb_write_expect(REG_COMMAND, 32'h1, 1'b0, waits);
  endtask

  // Every lookup is a hit or a miss, so their sum is known even where the split is not.
  task automatic check_counters();
    logic [APB_DATA_WIDTH-1:0] hits;
    logic [APB_DATA_WIDTH-1:0] misses;
    apb_read(REG_HIT_COUNT, hits, 1'b0);
    apb_read(REG_MISS_COUNT, misses, 1'b0);
    apb_expect(REG_CULL_COUNT, 32'(cull_count));
    if (hits + misses != 32'(lookup_count))
      fail($sformatf("HIT_COUNT %0d and MISS_COUNT %0d add up to other than the %0d lookups", hits, misses, lookup_count));
    if (hits < 32'(hit_count) || misses < 32'(miss_count))
      fail($sformatf("HIT_COUNT %0d and MISS_COUNT %0d, but at least %0d hits and %0d misses", hits, misses, hit_count, miss_count));
  endtask

  // Waits for the unit to drain and for every change sent over APB to be applied, then trusts
  // the cache shadow again.
  task automatic settle();
    logic [APB_DATA_WIDTH-1:0] data;
    int polls;
    wait_drained();
    polls = 0;
    do begin
      apb_read(REG_STATUS, data, 1'b0);
      polls++;
    end while (data != 0 && polls < 200);
    if (data != 0)
      fail($sformatf("STATUS stays %08h with the unit drained", data));
    settle_epochs($realtime);
    shadow_enabled = 1'b1;
  endtask

  // BACK-TO-BACK COUNTER READS

  // An access that meets a core reset may end with apb_slverr high once STATUS bit 0 is up. The
  // reset state shows until four clk_apb cycles after the rise, or until a request left open over
  // a short reset has been dropped and the core has seen it low.
  function automatic bit reset_met(realtime start, realtime finish);
    realtime ends;
    ends = core_rise_time + RESET_SEEN_NS;
    if (ends < core_fall_time + RESET_STATE_NS)
      ends = core_fall_time + RESET_STATE_NS;
    return finish > core_fall_time && (!rst_core_n || start < ends);
  endfunction

  // Wait states of every access in the stream against the interface note's table
  function automatic void check_stream(bit write, logic [APB_ADDR_WIDTH-1:0] addr, logic [APB_DATA_WIDTH-1:0] read_data,
                                       bit error, int waits, realtime start);
    realtime finish;
    bit config_write;
    bit fall_met;
    int held;
    int limit;
    string access;
    finish = $realtime - APB_PERIOD_NS / 2.0;
    config_write = write && addr != REG_COMMAND;
    fall_met = start < core_fall_time + RESET_SEEN_NS && finish > core_fall_time;

    // apb_ready is low up to edge 3 after rst_apb_n rises
    held = (start < apb_rise_time + RESET_SYNC_EDGES * APB_PERIOD_NS) ? RESET_SYNC_EDGES : 0;
    limit = held + (write ? WRITE_BUSY_WAITS : COUNTER_BUSY_WAITS);
    access = $sformatf("%s of %03h started at %0.3f ns", write ? "write" : "counter read", addr, start);

    if (error && (config_write || !reset_met(start, finish)))
      fail($sformatf("%s ended with apb_slverr high away from a core reset", access));
    if (error && !write && read_data != 0)
      fail($sformatf("%s failed with data %08h, expected 0", access, read_data));
    if (fall_met) begin
      if (waits > limit && finish > core_fall_time + FALL_END_NS)
        fail($sformatf("%s took %0d wait states over the core reset and ended %0.3f ns after the fall", access, waits,
                       finish - core_fall_time));
    end else if (error) begin
      if (waits > held)
        fail($sformatf("%s with the core in reset took %0d wait states, expected none", access, waits - held));
    end else if (config_write && !rst_core_n && start - core_fall_time >= RESET_SEEN_NS) begin
      if (waits > held + HELD_WRITE_WAITS)
        fail($sformatf("%s during a core reset took %0d wait states, expected at most %0d", access, waits - held, HELD_WRITE_WAITS));
    end else if (waits > limit) begin
      fail($sformatf("%s took %0d wait states, expected at most %0d", access, waits, limit));
    end
  endfunction

  // The first access after a reset that uses the handshake meets the resend, or the defaults
  // after an APB reset.
  function automatic bit first_after_reset(realtime start);
    realtime rise;
    rise = (core_rise_time > apb_rise_time) ? core_rise_time : apb_rise_time;
    if (start < rise || rise <= resend_measured)
      return 1'b0;
    resend_measured = rise;
    return 1'b1;
  endfunction

  task automatic counter_read(logic [APB_ADDR_WIDTH-1:0] addr);
    logic [APB_DATA_WIDTH-1:0] data;
    realtime start;
    bit error;
    int waits;
    start = $realtime;
    apb_access(1'b0, addr, '0, data, error, waits);
    check_stream(1'b0, addr, data, error, waits, start);
    if (!error) begin
      counter_reads_done++;
      if (waits > counter_read_waits)
        counter_read_waits = waits;
      if (first_after_reset(start) && waits > resend_read_waits)
        resend_read_waits = waits;
    end
  endtask

  task automatic stream_write();
    logic [APB_ADDR_WIDTH-1:0] addr;
    logic [APB_DATA_WIDTH-1:0] data;
    logic [APB_DATA_WIDTH-1:0] unused;
    realtime start;
    bit error;
    int waits;
    int epoch;
    epoch = -1;
    if (config_writes_left == 0 || chance(40)) begin
      addr = REG_COMMAND;
      data = 32'h1;
      clear_shadow(1'b0);
    end else if (chance(50)) begin
      addr = REG_COMPARE;
      data = {30'd0, 2'(next_random(rng))};
      apb_compare = data[1:0];
    end else begin
      addr = REG_CLEAR_DEPTH;
      data = {8'd0, 24'(next_random(rng))};
      apb_clear_depth = data[CLEAR_DEPTH_WIDTH-1:0];
    end
    if (addr != REG_COMMAND) begin
      config_writes_left--;
      add_epoch(apb_compare, apb_clear_depth);
      epoch = epochs.size() - 1;
    end
    start = $realtime;
    apb_access(1'b1, addr, data, unused, error, waits);
    check_stream(1'b1, addr, unused, error, waits, start);
    if (epoch >= 0 && epochs[epoch].settled > $realtime + SEND_BOUND_NS)
      epochs[epoch].settled = $realtime + SEND_BOUND_NS;
    if (!error) begin
      void'(first_after_reset(start));
      if (addr == REG_COMMAND)
        invalidate_edge = edge_count;
    end
  endtask

  // The reader releases the pin at a falling edge and starts the next read there, so its setup
  // phase is the first clk_apb cycle after the rise.
  task automatic apb_reset_now(int cycles);
    rst_apb_n = 1'b0;
    apb_fall_edge = apb_edge_count;
    apb_compare = DEFAULT_COMPARE;
    apb_clear_depth = DEFAULT_CLEAR_DEPTH;
    add_epoch(apb_compare, apb_clear_depth);
    repeat (cycles) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_rise_edge = apb_edge_count;
    apb_rise_time = $realtime;
    apb_rise_core_edge = edge_count;
    epochs[epochs.size() - 1].settled = $realtime + DEFAULTS_TAKEN_CYCLES * APB_PERIOD_NS;
  endtask

  task automatic status_check();
    logic [APB_DATA_WIDTH-1:0] data;
    apb_read(REG_STATUS, data, 1'b0);
    if (data[1:0] != 2'b00)
      fail($sformatf("%s: STATUS %08h with blk_ready high, the core still in reset or waiting for its configuration",
                     status_what, data));
  endtask

  // Each setup phase starts in the clk_apb cycle after the edge at which the access before it
  // completed. STATUS reads, APB resets and writes go in between on request.
  task automatic counter_reads();
    logic [APB_ADDR_WIDTH-1:0] counters [3];
    counters = '{REG_HIT_COUNT, REG_MISS_COUNT, REG_CULL_COUNT};
    reader_running = 1'b1;
    apb_align();
    while (reads_on) begin
      if (status_due) begin
        status_check();
        status_due = 1'b0;
      end else if (apb_reset_due > 0) begin
        apb_reset_now(apb_reset_due);
        apb_reset_due = 0;
      end else if (reads_paused) begin
        @(negedge clk_apb);
      end else if (reads_mixed && chance(50)) begin
        stream_write();
      end else begin
        counter_read(counters[random_range(0, 2)]);
      end
    end
    reader_running = 1'b0;
  endtask

  task automatic start_reads();
    reads_on = 1'b1;
    fork
      counter_reads();
    join_none
    while (!reader_running)
      @(negedge clk_core);
  endtask

  task automatic stop_reads();
    reads_on = 1'b0;
    while (reader_running)
      @(negedge clk_core);
  endtask

  // STATUS bit 1 clears at most three clk_apb cycles after the core takes the configuration
  task automatic reader_status(string what);
    repeat (RESET_SYNC_EDGES + 1) @(negedge clk_apb);
    status_what = what;
    status_due = 1'b1;
    while (status_due)
      @(negedge clk_core);
  endtask

  // blk_ready must rise once the walk after the reset, or after the last invalidation, has ended.
  // The configuration has gone over long before, whatever the reads do.
  task automatic expect_ready(string what);
    longint walk_end;
    longint deadline;
    longint defaults_edge;
    walk_end = core_rise_edge + READY_AFTER_RESET;
    if (invalidate_edge + READY_AFTER_RESET > walk_end)
      walk_end = invalidate_edge + READY_AFTER_RESET;
    deadline = walk_end + READY_MARGIN;
    defaults_edge = apb_rise_core_edge + longint'($ceil(DEFAULTS_TAKEN_CYCLES * APB_PERIOD_NS / core_period_ns));
    if (defaults_edge + READY_MARGIN > deadline)
      deadline = defaults_edge + READY_MARGIN;
    while (!blk_ready && edge_count <= deadline)
      @(negedge clk_core);
    if (!blk_ready) begin
      fail($sformatf("%s: blk_ready still low %0d cycles after the core reset rose and %0d after the walk ended, with counter reads back to back",
                     what, edge_count - core_rise_edge, edge_count - walk_end));

      // let the handshake go idle, so that the next case starts clean
      reads_paused = 1'b1;
      wait_core_ready();
      reads_paused = 1'b0;
    end
  endtask

  // Both resets low together, then released in the order that the lengths give
  task automatic power_up(int core_cycles, int apb_cycles, string what);
    apb_reset_due = apb_cycles;
    while (rst_apb_n)
      @(negedge clk_core);
    core_reset(core_cycles);
    while (!rst_apb_n)
      @(negedge clk_core);
    expect_ready(what);
    reader_status(what);
  endtask

  task automatic offer_pool(int blocks);
    for (int position = 0; position < blocks; position++)
      enqueue(pool[position % pool.size()], 8'hFF);
    wait_drained();
  endtask

  // RUNS

  task automatic run_workload();
    longint window_start;
    int unsigned accepted_before;
    int unsure_before;
    int window;
    real figure;
    real expected;

    make_pool(64, 1'b1);
    foreach (pool[position])
      enqueue(pool[position], 8'hFF);
    wait_drained();

    traffic_depth = 8;
    traffic_on = 1'b1;
    wait_cycles(200);
    window = 2000;
    window_start = edge_count;
    accepted_before = accept_sequence;
    unsure_before = unsure_accepts;
    $display("FIGURE steady_start_ns %0.3f", $realtime);
    wait_cycles(window);
    $display("FIGURE steady_end_ns %0.3f", $realtime);
    figure = real'(accept_sequence - accepted_before) / real'(edge_count - window_start);
    $display("FIGURE hit_blocks_per_cycle %0.4f", figure);
    if (unsure_accepts != unsure_before)
      fail($sformatf("%0d blocks of the workload window were not sure hits", unsure_accepts - unsure_before));
    expected = (EVALUATORS >= 18) ? 1.0 : 0.5;
    if (figure < expected - 1.0 / real'(window))
      fail($sformatf("throughput %0.4f blocks per cycle, the specification gives %0.2f at %0d evaluators", figure, expected, EVALUATORS));
    wait_drained();
  endtask

  task automatic run_misses();
    make_pool(48, 1'b0);
    offer_percent = 80;
    res_ready_percent = 85;
    miss_ready_percent = 50;
    fill_valid_percent = 60;
    fill_latency_min = 2;
    fill_latency_max = 40;
    traffic_on = 1'b1;
    wait_cycles(1500);

    // cold blocks every cycle with the fills held back fill the replay queue
    make_pool(120, 1'b0);
    offer_percent = 100;
    miss_ready_percent = 100;
    most_in_flight = order.size();
    fills_held = 1'b1;
    wait_cycles(600);
    if (most_in_flight < REPLAY_DEPTH - 4)
      fail($sformatf("at most %0d blocks in flight with the fills held back", most_in_flight));
    fills_held = 1'b0;
    wait_cycles(800);
    wait_drained();
  endtask

  task automatic run_conflict();
    pool.delete();
    for (int index = 0; index < 3; index++) begin
      logic [INDEX_WIDTH-1:0] shared;
      shared = 8'(next_random(rng));
      for (int count = 0; count < 4; count++) begin
        logic [ADDR_WIDTH-1:0] addr;
        addr = random_address();
        addr[BLOCK_X_WIDTH +: 4] = shared[7:4];
        addr[0 +: 4] = shared[3:0];
        pool.push_back(addr);
      end
    end
    traffic_repeat_percent = 30;
    traffic_depth = 6;
    res_ready_percent = 90;
    miss_ready_percent = 70;
    fill_valid_percent = 70;
    fill_latency_min = 1;
    fill_latency_max = 24;
    traffic_on = 1'b1;

    // stalls make replays wait for a result entry while the next block's fills arrive
    for (int round = 0; round < 4; round++) begin
      wait_cycles(500);
      res_stall = 1'b1;
      wait_cycles(60);
      res_stall = 1'b0;
    end
    wait_drained();
  endtask

  task automatic run_stall();
    make_pool(40, 1'b0);
    for (int position = 0; position < 20; position++)
      enqueue(pool[position], 8'hFF);
    wait_drained();
    res_ready_percent = 100;
    fill_latency_min = 4;
    fill_latency_max = 30;
    traffic_on = 1'b1;
    for (int round = 0; round < 5; round++) begin
      wait_cycles(150);
      wait_in_flight(4, 1);
      res_stall = 1'b1;
      wait_cycles(120 + 60 * round);
      res_stall = 1'b0;
      stall_end_edge = edge_count;
    end
    wait_cycles(150);
    wait_drained();
    if (hits_timed_after_stall == 0)
      fail("no hit block was timed after a res_ready stall");

    // short stalls in a stream of hits, where the credit cap alone keeps the bound
    hits_timed_after_stall = 0;
    make_pool(32, 1'b1);
    foreach (pool[position])
      enqueue(pool[position], 8'hFF);
    wait_drained();
    traffic_depth = 8;
    traffic_on = 1'b1;
    for (int round = 0; round < 24; round++) begin
      wait_cycles(random_range(16, 40));
      res_stall = 1'b1;
      wait_cycles(random_range(1, 8));
      res_stall = 1'b0;
      stall_end_edge = edge_count;
    end
    wait_cycles(40);
    wait_drained();
    if (hits_timed_after_stall < 100)
      fail($sformatf("only %0d hit blocks timed after short stalls", hits_timed_after_stall));
  endtask

  task automatic run_compare();
    logic [1:0] compares [5];
    logic [CLEAR_DEPTH_WIDTH-1:0] depths [5];
    compares = '{COMPARE_LEQUAL, COMPARE_GREATER, COMPARE_GEQUAL, COMPARE_LESS, COMPARE_GREATER};
    depths = '{24'h000000, 24'h800000, 24'(next_random(rng)), 24'(next_random(rng)), 24'hFFFFFF};
    make_pool(32, 1'b0);
    res_ready_percent = 90;
    fill_latency_min = 2;
    fill_latency_max = 16;
    traffic_on = 1'b1;
    wait_cycles(250);
    for (int step = 0; step < 5; step++) begin
      set_config(compares[step], depths[step]);
      wait_cycles(250);
      apb_expect(REG_COMPARE, {30'd0, apb_compare});
      apb_expect(REG_CLEAR_DEPTH, {8'd0, apb_clear_depth});
    end
    check_write(REG_CLEAR_DEPTH, 32'h00FF_0000);
    wait_cycles(250);
    wait_drained();
  endtask

  // Sets the records of a fresh address so that each tile's two stored planes give the
  // differences asked for against one incoming plane, and offers the block with every tile
  // covered.
  task automatic directed_block(plane_t difference [TILES][2], logic [3:0] presence [TILES][2], string name, bit flat = 1'b0);
    plane_t incoming;
    plane_t stored [2];
    longint low;
    longint high;
    logic [ADDR_WIDTH-1:0] addr;

    // slopes small enough that one C suits every tile
    incoming.a = flat ? 0 : spread(next_random(rng), 24);
    incoming.b = flat ? 0 : spread(next_random(rng), 24);
    low = COEF_MIN;
    high = COEF_MAX;
    for (int tile = 0; tile < TILES; tile++)
      for (int index = 0; index < 2; index++) begin
        longint offset;
        offset = tile_origin(incoming, tile).c - incoming.c;
        if (difference[tile][index].c - offset + COEF_MIN > low)
          low = difference[tile][index].c - offset + COEF_MIN;
        if (difference[tile][index].c - offset + COEF_MAX < high)
          high = difference[tile][index].c - offset + COEF_MAX;
      end
    if (low > high) begin
      fail($sformatf("%s of one block need more than the coefficient range", name));
      return;
    end
    incoming.c = low + longint'(next_random(rng) % longint'(high - low + 1));

    addr = fresh_address();
    for (int tile = 0; tile < TILES; tile++) begin
      plane_t origin;
      origin = tile_origin(incoming, tile);
      for (int index = 0; index < 2; index++) begin
        stored[index].a = origin.a - difference[tile][index].a;
        stored[index].b = origin.b - difference[tile][index].b;
        stored[index].c = origin.c - difference[tile][index].c;
        if (stored[index].a != clamp(stored[index].a) || stored[index].b != clamp(stored[index].b)
            || stored[index].c != clamp(stored[index].c))
          fail($sformatf("%s of tile %0d plane %0d give a stored plane out of range", name, tile, index));
      end
      direct_record(addr, tile, record_of(pack_plane(stored[0]), pack_plane(stored[1]), presence[tile][0], presence[tile][1],
                                          STATE_COMPRESSED));
    end
    enqueue_plane(addr, 8'hFF, pack_plane(incoming));
  endtask

  // Each tile of these blocks stores one carry pattern for y = 8, present in quads 2 and 3 where
  // it is judged, and one for y = 4, present in quads 0 and 1, in a random plane order.
  task automatic carry_chains();
    plane_t patterns [2][$];
    plane_t remaining [2][$];
    for (int rising = 0; rising < 2; rising++)
      for (int row = 0; row < 2; row++)
        for (int kill = 1; kill <= 35 - row; kill++)
          patterns[row].push_back(carry_difference(4 + 4 * row, kill, 1'(rising), next_random(rng)));
    remaining = patterns;

    while (remaining[0].size() > 0 || remaining[1].size() > 0) begin
      plane_t difference [TILES][2];
      logic [3:0] presence [TILES][2];

      for (int tile = 0; tile < TILES; tile++) begin
        int first;
        first = random_range(0, 1);
        for (int row = 0; row < 2; row++) begin
          plane_t pattern;
          if (remaining[row].size() > 0) begin
            int pick;
            pick = random_range(0, remaining[row].size() - 1);
            pattern = remaining[row][pick];
            remaining[row].delete(pick);
          end else begin
            pattern = patterns[row][random_range(0, patterns[row].size() - 1)];
          end
          difference[tile][row ^ first] = pattern;
          presence[tile][row ^ first] = (row == 0) ? 4'b0011 : 4'b1100;
        end
      end
      directed_block(difference, presence, "carry patterns");
    end
  endtask

  // COLUMN PATTERNS

  // A side is the pair of quads west (0 and 2) or east (1 and 3) of x = 4. With B = 0 both rows
  // of a side hold the same two corner values.
  function automatic longint side_value(plane_t difference, int side, int corner);
    return difference.c + longint'(4 * side + 4 * corner) * difference.a;
  endfunction

  // A carry pattern is judged on a side whose four corners have one sign, so that a flipped
  // corner turns the quad ambiguous.
  function automatic bit sharp_side(plane_t difference, int side);
    longint west;
    longint east;
    west = side_value(difference, side, 0);
    east = side_value(difference, side, 1);
    return (west < 0 && east < 0) || (west > 0 && east > 0);
  endfunction

  // A level pattern puts a chosen value on one corner of a side, and a value of one sign on the
  // other corners. Under LEQUAL and GREATER the quad's code then hangs on whether that corner is
  // exactly 0.
  function automatic plane_t level_pattern(int side, int column, longint value);
    int other;
    plane_t difference;
    other = (column == 4 * side) ? 1 : 0;
    do begin
      longint slope;
      int magnitude;
      magnitude = random_range(0, 32);
      slope = (longint'(1) <<< magnitude) + longint'(next_random(rng) % (64'd1 << magnitude));
      if (chance(50))
        slope = -slope;
      difference = level_difference(column, value, slope);
    end while (side_value(difference, side, other) == 0);
    return difference;
  endfunction

  function automatic plane_t random_level(int side);
    int column;
    longint value;
    column = 4 * side + 4 * random_range(0, 1);
    case (random_range(0, 4))
      0, 1: value = 0;
      2: value = longint'(random_range(-3, 3));
      default: value = (longint'(1) <<< random_range(0, 32)) * longint'(column == 0 ? 1 : column) * (chance(50) ? 1 : -1);
    endcase
    return level_pattern(side, column, value);
  endfunction

  // Fills the tiles of blocks from a west and an east list, in random pairs, until both lists
  // are empty. Plane 0 takes the west pattern, and plane 1 when swap is 1. With swap at -1 each
  // tile draws its own order.
  task automatic side_blocks(plane_t remaining [2][$], int swap, string name);
    while (remaining[0].size() > 0 || remaining[1].size() > 0) begin
      plane_t difference [TILES][2];
      logic [3:0] presence [TILES][2];

      for (int tile = 0; tile < TILES; tile++) begin
        int first;
        first = (swap < 0) ? random_range(0, 1) : swap;
        for (int side = 0; side < 2; side++) begin
          plane_t pattern;
          if (remaining[side].size() > 0) begin
            int pick;
            pick = random_range(0, remaining[side].size() - 1);
            pattern = remaining[side][pick];
            remaining[side].delete(pick);
          end else begin
            pattern = random_level(side);
          end
          difference[tile][side ^ first] = pattern;
          presence[tile][side ^ first] = (side == 0) ? 4'b0101 : 4'b1010;
        end
      end
      directed_block(difference, presence, name);
    end
  endtask

  // The carry patterns of the corner columns, each on the side where it is sharp
  task automatic column_chains();
    plane_t remaining [2][$];
    for (int position = 1; position <= 34; position++) begin
      remaining[1].push_back(column_difference(4, position, 1'b0, next_random(rng)));
      remaining[1].push_back(column_difference(8, position, 1'b0, next_random(rng)));
      remaining[0].push_back(column_difference(4, position, 1'b1, next_random(rng)));
      if (position <= 33)
        remaining[1].push_back(column_difference(8, position, 1'b1, next_random(rng)));
    end
    for (int side = 0; side < 2; side++)
      foreach (remaining[side][index])
        if (!sharp_side(remaining[side][index], side))
          fail($sformatf("column carry pattern %0d is not sharp on side %0d", index, side));
    side_blocks(remaining, -1, "column patterns");
  endtask

  // Powers of two and 0 on each corner column, in the plane order that swap selects
  task automatic level_chains(int swap);
    plane_t remaining [2][$];
    for (int power = 0; power <= 35; power++) begin
      remaining[0].push_back(level_pattern(0, 0, longint'(1) <<< power));
      if (power <= 33)
        remaining[0].push_back(level_pattern(0, 4, longint'(4) <<< power));
      if (power <= 32)
        remaining[1].push_back(level_pattern(1, 8, longint'(8) <<< power));
    end
    for (int column = 0; column <= 8; column += 4)
      remaining[column / 8].push_back(level_pattern(column / 8, column, 0));
    side_blocks(remaining, swap, "level patterns");
  endtask

  // SLOPE STEPS

  // Stored slopes of +-2^k against an incoming plane with no slope, and constant terms one unit
  // apart, so that all nine corners of a plane have the sign of its slope differences. The carry
  // in of each slope subtraction runs from bit 0 to bit k. For a positive stored slope it is
  // killed there and every bit above propagates, so a carry passed over bit k turns the
  // difference positive, and every corner past x = 0 or y = 0 with it.
  function automatic longint slope_step(int power, int sign);
    return longint'(sign) * (longint'(1) <<< power);
  endfunction

  task automatic slope_steps();
    plane_t remaining [2][$];
    for (int sign = -1; sign <= 1; sign += 2)
      for (int power = 0; power < COEF_WIDTH; power++) begin
        plane_t difference;
        longint slope_a;
        longint slope_b;
        slope_a = slope_step(power, sign);
        slope_b = slope_step(random_range(0, COEF_WIDTH - 2), sign);
        if (slope_a != clamp(slope_a))
          continue;
        difference.a = -slope_a;
        difference.b = -slope_b;
        difference.c = -longint'(sign);
        remaining[power % 2].push_back(difference);
        difference.a = -slope_step(random_range(0, COEF_WIDTH - 2), sign);
        difference.b = -slope_a;
        remaining[(power + 1) % 2].push_back(difference);
      end

    while (remaining[0].size() > 0 || remaining[1].size() > 0) begin
      plane_t difference [TILES][2];
      logic [3:0] presence [TILES][2];
      for (int tile = 0; tile < TILES; tile++)
        for (int index = 0; index < 2; index++) begin
          if (remaining[index].size() > 0) begin
            int pick;
            pick = random_range(0, remaining[index].size() - 1);
            difference[tile][index] = remaining[index][pick];
            remaining[index].delete(pick);
          end else begin
            difference[tile][index].a = 0;
            difference[tile][index].b = 0;
            difference[tile][index].c = chance(50) ? 1 : -1;
          end
          presence[tile][index] = (index == 0) ? 4'b0011 : 4'b1100;
        end
      directed_block(difference, presence, "slope steps", 1'b1);
    end
  endtask

  // WIDE SLOPES

  // Blocks on tile 0 alone, whose incoming slopes take the whole coefficient range, so that the
  // tile offset leaves the constant term alone. Each stored plane differs in one slope, with a
  // carry pattern of carry_stored, and its constant puts D = 0 on the corners at x = 4 (or
  // y = 4). Any error in that slope difference then moves those corners off 0, which one of the
  // compare functions sees. The quad judged against each plane has its two other corners at x = 0
  // (or y = 0), where the slope does not count.
  task automatic wide_slopes(int blocks);
    repeat (blocks) begin
      plane_t incoming;
      plane_t stored [2];
      logic [3:0] presence [2];
      longint constant [2];
      longint low;
      longint high;
      logic [ADDR_WIDTH-1:0] addr;

      incoming.a = clamp(longint'(next_random(rng)) >>> (64 - COEF_WIDTH));
      incoming.b = clamp(longint'(next_random(rng)) >>> (64 - COEF_WIDTH));
      for (int index = 0; index < 2; index++) begin
        bit along_y;
        bit found;
        along_y = chance(50);
        stored[index] = incoming;
        if (along_y)
          found = carry_stored(incoming.b, next_random(rng), stored[index].b);
        else
          found = carry_stored(incoming.a, next_random(rng), stored[index].a);
        if (!found)
          fail("wide slope with no bit to generate a carry from");
        constant[index] = -4 * (along_y ? incoming.b - stored[index].b : incoming.a - stored[index].a);
        if (index == 0)
          presence[index] = 4'b0001;
        else
          presence[index] = along_y ? 4'b0010 : 4'b0100;
      end

      low = COEF_MIN;
      high = COEF_MAX;
      for (int index = 0; index < 2; index++) begin
        if (constant[index] + COEF_MIN > low)
          low = constant[index] + COEF_MIN;
        if (constant[index] + COEF_MAX < high)
          high = constant[index] + COEF_MAX;
      end
      if (low > high) begin
        fail("wide slopes of one block need more than the coefficient range");
        continue;
      end
      incoming.c = low + longint'(next_random(rng) % longint'(high - low + 1));
      for (int index = 0; index < 2; index++)
        stored[index].c = incoming.c - constant[index];

      addr = fresh_address();
      direct_record(addr, 0, record_of(pack_plane(stored[0]), pack_plane(stored[1]), presence[0], presence[1], STATE_COMPRESSED));
      enqueue_plane(addr, 8'h01, pack_plane(incoming));
    end
  endtask

  // The directed blocks are taken before the random traffic behind them, which keeps its share
  // of the run.
  task automatic directed_patterns();
    int unsigned last;
    int waited;
    carry_chains();
    column_chains();
    slope_steps();
    wide_slopes(48);
    if (apb_compare == COMPARE_LEQUAL || apb_compare == COMPARE_GREATER)
      level_chains(apb_compare == COMPARE_GREATER);
    last = accept_sequence + source_queue.size();
    waited = 0;
    while (accept_sequence < last && waited < 20000) begin
      @(negedge clk_core);
      waited++;
    end
    if (accept_sequence < last)
      fail("directed blocks offered but not taken");
  endtask

  task automatic run_extremes();
    extreme = 1'b1;
    make_pool(32, 1'b0);
    res_ready_percent = 90;
    directed_patterns();
    traffic_on = 1'b1;
    wait_cycles(300);
    for (int compare = 1; compare < 5; compare++) begin
      check_write(REG_COMPARE, 32'(compare % 4));
      directed_patterns();
      wait_cycles(300);
    end
    wait_drained();
  endtask

  task automatic run_core_reset();
    logic [APB_ADDR_WIDTH-1:0] counters [3];
    logic [APB_DATA_WIDTH-1:0] data;
    int unsigned accepted;
    bit error;
    int waits;
    counters = '{REG_HIT_COUNT, REG_MISS_COUNT, REG_CULL_COUNT};
    make_pool(40, 1'b0);
    res_ready_percent = 90;
    fill_latency_min = 4;
    fill_latency_max = 30;
    traffic_on = 1'b1;
    wait_cycles(150);
    set_config(COMPARE_GREATER, 24'h400000);
    wait_cycles(300);

    // reset with blocks, misses and fills in flight, and a block offered as it ends
    wait_in_flight(6, 2);
    if (source_queue.size() == 0)
      enqueue(pool[0], 8'hFF);
    core_reset(20);
    if (!blk_valid)
      fail("no block offered in the first cycle after the core reset");
    accepted = accept_sequence;
    wait_core_ready();
    wait_cycles(300);
    if (accept_sequence == accepted)
      fail("no block accepted after the core reset");

    // reset shorter than one clk_apb period
    wait_in_flight(4, 1);
    core_reset(4);
    accepted = accept_sequence;
    wait_core_ready();
    wait_cycles(300);
    if (accept_sequence == accepted)
      fail("no block accepted after the short core reset");

    // Pin pulses over one and two core edges are whole resets. The configuration must be sent
    // again, and no block taken before the pulse may leave after it.
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_in_flight(6, 1);
      if (source_queue.size() == 0)
        enqueue(pool[0], 8'hFF);
      core_reset(1 + pulse % 2);
      if (!blk_valid)
        fail("no block offered in the first cycle after a core reset pulse");
      apb_read(REG_STATUS, data, 1'b0);
      accepted = accept_sequence;
      wait_core_ready();
      wait_cycles(200);
      if (accept_sequence == accepted)
        fail($sformatf("no block accepted after a core reset pulse of %0d cycles", 1 + pulse % 2));
    end

    // APB accesses while the core is held in reset
    wait_in_flight(4, 1);
    core_reset_request = 300;
    @(negedge clk_core);
    repeat (6) @(negedge clk_apb);
    apb_read(REG_STATUS, data, 1'b0);
    if (data[1:0] != 2'b11)
      fail($sformatf("STATUS %08h does not show the core in reset and waiting for its configuration", data));
    foreach (counters[position]) begin
      apb_align();
      apb_access(1'b0, counters[position], '0, data, error, waits);
      if (!error || data != 0 || waits != 0)
        fail($sformatf("counter read of %03h during core reset: data %08h, apb_slverr %0d, %0d wait states",
                       counters[position], data, error, waits));
    end
    apb_align();
    apb_access(1'b1, REG_COMMAND, 32'h1, data, error, waits);
    if (!error || waits != 0)
      fail($sformatf("COMMAND during core reset: apb_slverr %0d, %0d wait states", error, waits));
    set_config(COMPARE_LEQUAL, 24'h0F0F0F);
    apb_expect(REG_COMPARE, {30'd0, COMPARE_LEQUAL});
    apb_expect(REG_CLEAR_DEPTH, 32'h000F0F0F);

    // an access in the first clk_apb cycle after the reset ends
    while (!rst_core_n)
      @(negedge clk_core);
    @(negedge clk_apb);
    apb_access(1'b0, REG_HIT_COUNT, '0, data, error, waits);
    if (data != 0)
      fail($sformatf("HIT_COUNT read %08h in the first cycle after the core reset", data));
    check_write(REG_COMPARE, {30'd0, COMPARE_GEQUAL});
    wait_core_ready();
    wait_cycles(300);
    wait_drained();
    apb_expect(REG_COMPARE, {30'd0, apb_compare});
    apb_expect(REG_CLEAR_DEPTH, {8'd0, apb_clear_depth});
    apb_expect(REG_STATUS, 32'd0);

    // Test mode takes the pin straight to the flops, which reset at the first edge after it falls
    // and run again at the first edge after it rises. Test mode ends once the synchronizer has
    // caught up, so that the reset does not grow.
    traffic_on = 1'b1;
    wait_in_flight(4, 1);
    scan_mode = 1'b1;
    core_reset(6);
    repeat (RESET_SYNC_EDGES) @(negedge clk_core);
    scan_mode = 1'b0;
    accepted = accept_sequence;
    wait_core_ready();
    wait_cycles(300);
    if (accept_sequence == accepted)
      fail("no block accepted after the core reset in test mode");
  endtask

  task automatic run_apb_reset();
    logic [APB_DATA_WIDTH-1:0] data;
    bit error;
    int waits;
    make_pool(40, 1'b0);
    res_ready_percent = 90;
    traffic_on = 1'b1;
    wait_cycles(150);
    set_config(COMPARE_LEQUAL, 24'h123456);
    wait_cycles(200);

    // An invalidation is the last request before the reset, so that a request left over from it
    // shows as hit blocks that miss.
    invalidate();
    settle();
    foreach (pool[position])
      enqueue(pool[position], 8'hFF);
    wait_drained();
    traffic_on = 1'b1;
    wait_cycles(100);

    // reset the APB side alone with traffic running
    @(negedge clk_apb);
    rst_apb_n = 1'b0;
    apb_fall_edge = apb_edge_count;
    apb_compare = DEFAULT_COMPARE;
    apb_clear_depth = DEFAULT_CLEAR_DEPTH;
    add_epoch(apb_compare, apb_clear_depth);
    repeat (6) @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_rise_edge = apb_edge_count;
    apb_rise_time = $realtime;
    epochs[epochs.size() - 1].settled = $realtime + DEFAULTS_BOUND_NS;
    apb_access(1'b0, REG_COMPARE, '0, data, error, waits);
    if (error || data != {30'd0, DEFAULT_COMPARE})
      fail($sformatf("COMPARE read %08h, error %0d, in the first cycle after the APB reset", data, error));
    apb_expect(REG_CLEAR_DEPTH, {8'd0, DEFAULT_CLEAR_DEPTH});

    wait_cycles(300);
    check_write(REG_COMPARE, {30'd0, COMPARE_GEQUAL});
    wait_cycles(300);

    // A reset over one clk_apb edge as a write completes drops the write's request while the core
    // acknowledges it. The core may apply the write, and the defaults must still follow once the
    // acknowledge has fallen.
    traffic_on = 1'b1;
    repeat (HANDSHAKE_IDLE_CYCLES + 2) @(negedge clk_apb);
    apb_compare = COMPARE_GREATER;
    add_epoch(apb_compare, apb_clear_depth);
    apb_sel = 1'b1;
    apb_write = 1'b1;
    apb_addr = REG_COMPARE;
    apb_wdata = {30'd0, COMPARE_GREATER};
    @(negedge clk_apb);
    apb_enable = 1'b1;
    waits = 0;
    while (!apb_ready && waits < APB_TIMEOUT) begin
      @(negedge clk_apb);
      waits++;
    end
    rst_apb_n = 1'b0;
    apb_fall_edge = apb_edge_count;
    apb_compare = DEFAULT_COMPARE;
    apb_clear_depth = DEFAULT_CLEAR_DEPTH;
    add_epoch(apb_compare, apb_clear_depth);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_rise_edge = apb_edge_count;
    apb_rise_time = $realtime;
    epochs[epochs.size() - 1].settled = $realtime + DEFAULTS_BOUND_NS + 2.0 * APB_PERIOD_NS;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    repeat (RESET_SYNC_EDGES + 1) @(negedge clk_apb);
    apb_expect(REG_COMPARE, {30'd0, DEFAULT_COMPARE});
    wait_cycles(300);
    wait_drained();
  endtask

  task automatic run_config();
    logic [ADDR_WIDTH-1:0] warm[$];
    logic [APB_DATA_WIDTH-1:0] data;
    int unsigned accepted;
    realtime closed_from;
    int waited;

    make_pool(24, 1'b0);
    warm = pool;
    foreach (warm[position])
      enqueue(warm[position], 8'hFF);
    wait_drained();

    // hold the fills back halfway through a missed block
    make_pool(24, 1'b0);
    fill_latency_min = 8;
    fill_latency_max = 30;
    traffic_on = 1'b1;
    wait_in_flight(6, 3);
    waited = 0;
    while (!(fill_queue.size() > 0 && fill_queue[0].owner >= 0 && outstanding.exists(fill_queue[0].owner)
             && outstanding[fill_queue[0].owner].fills > 0) && waited < 5000) begin
      @(negedge clk_core);
      waited++;
    end
    if (waited >= 5000)
      fail("no missed block was ever half filled");
    fills_held = 1'b1;
    wait_cycles(40);

    // back-to-back changes complete while the unit cannot drain
    check_write(REG_COMPARE, {30'd0, COMPARE_GEQUAL}, 1'b0);
    closed_from = $realtime + SEND_BOUND_NS;
    check_write(REG_CLEAR_DEPTH, 32'h0000ABCD, 1'b0);
    invalidate();
    repeat (4) @(negedge clk_apb);
    apb_read(REG_STATUS, data, 1'b0);
    if (!data[2])
      fail($sformatf("STATUS %08h shows no change pending with fills held back", data));
    while ($realtime < closed_from)
      @(negedge clk_core);
    accepted = accept_sequence;
    wait_cycles(200);
    if (accept_sequence != accepted)
      fail($sformatf("%0d blocks accepted while a configuration change was pending", accept_sequence - accepted));

    // resume, then every covered tile of a block seen before must miss
    fills_held = 1'b0;
    settle();
    must_miss_checked = 0;
    foreach (warm[position])
      enqueue(warm[position], 8'hFF);
    wait_drained();
    if (must_miss_checked < 8)
      fail($sformatf("only %0d blocks after the invalidation were known to miss", must_miss_checked));

    // an invalidation that arrives while hits are let in every cycle
    pool = warm;
    traffic_depth = 8;
    traffic_on = 1'b1;
    wait_cycles(100);
    invalidate();
    wait_cycles(20);
    settle();
    must_miss_checked = 0;
    foreach (warm[position])
      enqueue(warm[position], 8'hFF);
    wait_drained();
    if (must_miss_checked < 8)
      fail($sformatf("only %0d blocks after the second invalidation were known to miss", must_miss_checked));

    // changes that arrive between lone hit blocks, spaced so that the block ahead has left the
    // tiles, and often while one is between the port and the miss register
    make_pool(16, 1'b1);
    foreach (pool[position])
      enqueue(pool[position], 8'hFF);
    wait_drained();
    res_ready_percent = 100;
    for (int change = 0; change < 8; change++) begin
      fork
        repeat (6) begin
          wait_cycles(random_range(6, 9));
          enqueue(pool[random_range(0, pool.size() - 1)], 8'hFF);
        end
        begin
          wait_cycles(random_range(4, 30));
          drain_low_cycles = 0;
          drain_watch = 1'b1;
          check_write(REG_COMPARE, {30'd0, 2'(change + 1)}, 1'b0);
        end
      join
      settle();
      drain_watch = 1'b0;
    end
  endtask

  task automatic run_counters();
    logic [APB_DATA_WIDTH-1:0] data;
    int waits;
    longint window_start;
    int unsigned accepted_before;
    int unsure_before;
    int window;
    real figure;
    real expected;
    make_pool(48, 1'b0);
    traffic_distinct_index = 1'b1;
    res_ready_percent = 90;
    miss_ready_percent = 70;
    fill_latency_min = 2;
    fill_latency_max = 20;
    traffic_on = 1'b1;
    wait_cycles(1200);
    wait_drained();
    if (hit_count + miss_count != lookup_count)
      fail("bench lost track of cache hits, so the counters cannot be checked exactly");
    check_counters();

    // register map
    apb_expect(REG_COMPARE, {30'd0, apb_compare});
    apb_expect(REG_CLEAR_DEPTH, {8'd0, apb_clear_depth});
    apb_expect(REG_COMMAND, 32'd0);
    apb_expect(REG_STATUS, 32'd0);
    apb_read(12'h01C, data, 1'b1);
    apb_read(12'h100, data, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    apb_write_expect(12'h01C, 32'hFFFF_FFFF, 1'b1, waits);
    apb_write_expect(REG_STATUS, 32'hFFFF_FFFF, 1'b1, waits);
    apb_write_expect(REG_HIT_COUNT, 32'h1234_5678, 1'b1, waits);
    apb_write_expect(REG_MISS_COUNT, 32'h1234_5678, 1'b1, waits);
    apb_write_expect(REG_CULL_COUNT, 32'h1234_5678, 1'b1, waits);
    apb_write_expect(REG_COMMAND, 32'hFFFF_FFFE, 1'b0, waits);
    check_counters();
    check_write(12'h002, 32'hFFFF_FFF6);
    apb_expect(12'h001, {30'd0, COMPARE_GREATER});
    check_write(12'h007, 32'hA512_3456);
    apb_expect(12'h005, 32'h0012_3456);
    apb_expect(REG_COMPARE, {30'd0, COMPARE_GREATER});

    // counting goes on under the new configuration
    traffic_on = 1'b1;
    wait_cycles(600);
    wait_drained();
    check_counters();

    // counter reads beside an idle unit, then beside hits offered every cycle
    settle();
    make_pool(16, 1'b1);
    offer_pool(pool.size());
    res_ready_percent = 100;
    apb_expect(REG_STATUS, 32'd0);
    ready_low_cycles = 0;
    read_watch = 1'b1;
    start_reads();
    wait_cycles(300);
    traffic_distinct_index = 1'b0;
    traffic_depth = 8;
    traffic_on = 1'b1;
    wait_cycles(100);
    window = 600;
    window_start = edge_count;
    accepted_before = accept_sequence;
    unsure_before = unsure_accepts;
    wait_cycles(window);
    figure = real'(accept_sequence - accepted_before) / real'(edge_count - window_start);
    read_watch = 1'b0;
    stop_reads();
    wait_drained();
    if (unsure_accepts != unsure_before)
      fail($sformatf("%0d blocks beside the counter reads were not sure hits", unsure_accepts - unsure_before));
    expected = (EVALUATORS >= 18) ? 1.0 : 0.5;
    if (figure < expected - 1.0 / real'(window))
      fail($sformatf("throughput %0.4f blocks per cycle with counter reads back to back, expected %0.2f", figure, expected));
  endtask

  task automatic run_resend_reads();
    int lengths[$];
    int unsigned accepted;
    realtime defaults_due;
    make_pool(16, 1'b1);
    res_ready_percent = 100;
    fill_latency_min = 2;
    fill_latency_max = 12;
    set_config(COMPARE_GEQUAL, 24'h123456);
    settle();
    resend_measured = $realtime;
    start_reads();

    // power-up in both orders, reads from the first cycle after rst_apb_n rises
    power_up(40, 30, "power-up, rst_core_n released first");
    offer_pool(8);
    power_up(150, 6, "power-up, rst_apb_n released first");
    offer_pool(8);

    // core resets of several lengths and phases with the unit idle
    stop_reads();
    set_config(COMPARE_GREATER, 24'h400000);
    settle();
    start_reads();
    lengths = '{2, 3, 5, 9, 17, 41};
    repeat (3)
      lengths.push_back(random_range(2, 41));
    foreach (lengths[position]) begin
      wait_cycles(random_range(0, 9));
      core_reset(lengths[position]);
      expect_ready($sformatf("idle unit, core reset of %0d cycles", lengths[position]));
      reader_status($sformatf("idle unit, core reset of %0d cycles", lengths[position]));
      offer_pool(4);
    end

    // the same with hit traffic
    offer_pool(pool.size());
    traffic_depth = 8;
    traffic_on = 1'b1;
    foreach (lengths[position]) begin
      wait_cycles(random_range(60, 120));
      core_reset(lengths[position]);
      accepted = accept_sequence;
      expect_ready($sformatf("hit traffic, core reset of %0d cycles", lengths[position]));
      reader_status($sformatf("hit traffic, core reset of %0d cycles", lengths[position]));
      wait_cycles(100);
      if (accept_sequence == accepted)
        fail($sformatf("no block accepted after a core reset of %0d cycles", lengths[position]));
    end
    wait_drained();

    // writes of COMPARE, CLEAR_DEPTH and COMMAND among the reads, around short core resets
    config_writes_left = 24;
    repeat (4) begin
      reads_mixed = 1'b1;
      wait_cycles(random_range(100, 200));
      core_reset(random_range(2, 9));
      wait_cycles(random_range(100, 200));
      reads_mixed = 1'b0;
      repeat (2 * COUNTER_BUSY_WAITS) @(negedge clk_apb);
      expect_ready("writes among the reads");
      reader_status("writes among the reads");
    end
    stop_reads();
    settle();
    offer_pool(8);
    start_reads();

    // an APB reset alone with hit traffic; the defaults must be taken within the bound
    offer_pool(pool.size());
    traffic_on = 1'b1;
    wait_cycles(150);
    apb_reset_due = 6;
    while (rst_apb_n)
      @(negedge clk_core);
    while (!rst_apb_n)
      @(negedge clk_core);
    defaults_due = $realtime + DEFAULTS_TAKEN_CYCLES * APB_PERIOD_NS;
    while ($realtime < defaults_due)
      @(negedge clk_core);
    accepted = accept_sequence;
    wait_cycles(400);
    if (accept_sequence == accepted)
      fail("no block accepted after the defaults were due");
    stop_reads();
    wait_drained();

    if (resend_read_waits < 0)
      fail("no counter read met a due resend");
    $display("resend_reads: max counter read wait states %0d", resend_read_waits);
    $display("resend_reads: %0d counter reads, at most %0d wait states", counter_reads_done, counter_read_waits);
  endtask

  // MAIN SEQUENCE

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    rng = mix(seed ^ 64'h5EED);
    for (int tile = 0; tile < TILES; tile++)
      for (int index = 0; index < CACHE_DEPTH; index++) begin
        shadow_state[tile][index] = SHADOW_INVALID;
        shadow_tag[tile][index] = '0;
        unsettled[tile][index] = 0;
      end
    epochs.delete();
    add_epoch(DEFAULT_COMPARE, DEFAULT_CLEAR_DEPTH);
    epochs[0].settled = 0;

    check_reference_model();

    // both resets from the start, released apart
    while (!rst_core_n)
      @(negedge clk_core);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_rise_edge = apb_edge_count;
    apb_rise_time = $realtime;
    wait_core_ready();

    case (test_name)
      "workload": run_workload();
      "misses": run_misses();
      "conflict": run_conflict();
      "stall": run_stall();
      "compare": run_compare();
      "extremes": run_extremes();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "config": run_config();
      "counters": run_counters();
      "resend_reads": run_resend_reads();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // every accepted block has left exactly once
    res_stall = 1'b0;
    fills_held = 1'b0;
    wait_drained();
    wait_cycles(100);
    if (order.size() != 0)
      fail($sformatf("%0d blocks never left", order.size()));
    if (group_owner >= 0)
      fail("a block's miss requests were left incomplete");
    check_epoch_order();
    settle();
    check_counters();

    $display("FIGURE cycles %0d", edge_count);
    $display("run %s: %0d blocks accepted, %0d results, %0d miss requests, %0d fills, %0d hits timed, %0d misses expected, %0d configurations, %0d of %0d lookups known",
             test_name, accept_sequence, departures, requests_taken, fills_taken, hits_timed, misses_checked, epochs.size(),
             hit_count + miss_count, lookup_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
