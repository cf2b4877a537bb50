diff --git a/design.json b/design.json
index 0a47843..35d7f40 100644
--- a/design.json
+++ b/design.json
@@ -55,7 +55,9 @@
       "+test=core_reset",
       "+test=apb_reset",
       "+test=config",
-      "+test=counters"
+      "+test=counters",
+      "+test=cull_off",
+      "+test=cull_off_reset"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/hiz.sv b/rtl/hiz.sv
index 7991d54..064de5a 100644
--- a/rtl/hiz.sv
+++ b/rtl/hiz.sv
@@ -76,7 +76,7 @@ module hiz
   );
 
   // CONFIGURATION AND COUNTERS
-  logic [1:0]                   cfg_compare;
+  logic [COMPARE_WIDTH-1:0]     cfg_compare;  // CULL_OFF and the compare function
   logic [CLEAR_DEPTH_WIDTH-1:0] cfg_clear_depth;
   logic                         cfg_hold;
   logic                         walk_start;
@@ -250,7 +250,7 @@ module hiz
       .clk_core        (clk_core),
       .rst_n           (rst_n),
       .tile_index      (3'(k)),
-      .cfg_compare     (cfg_compare),
+      .cfg_compare     (cfg_compare[1:0]),
       .cfg_clear_depth (cfg_clear_depth),
       .in_valid        (tile_in_valid[k]),
       .in_plane        (tile_plane),
@@ -326,6 +326,7 @@ module hiz
     .rst_n          (rst_n),
     .checks_on      (checks_on),
     .scan_en        (scan_en),
+    .cull_off       (cfg_compare[CULL_OFF_BIT]),
     .block_valid    (decision_valid),
     .block_dropped  (decision_first & decision_miss),
     .block_addr     (decision_block[BLOCK_ADDR +: ADDR_WIDTH]),
diff --git a/rtl/hiz_apb.sv b/rtl/hiz_apb.sv
index c02e712..2993b3a 100644
--- a/rtl/hiz_apb.sv
+++ b/rtl/hiz_apb.sv
@@ -21,7 +21,7 @@ module hiz_apb
   input  logic [APB_DATA_WIDTH-1:0]    hit_count,
   input  logic [APB_DATA_WIDTH-1:0]    miss_count,
   input  logic [APB_DATA_WIDTH-1:0]    cull_count,
-  output logic [1:0]                   cfg_compare,
+  output logic [COMPARE_WIDTH-1:0]     cfg_compare,
   output logic [CLEAR_DEPTH_WIDTH-1:0] cfg_clear_depth,
   output logic                         cfg_hold,
   output logic                         walk_start
@@ -33,7 +33,7 @@ module hiz_apb
   logic                         request_invalidate;
   logic                         request_snapshot;
   logic [1:0]                   request_select;
-  logic [1:0]                   request_compare;
+  logic [COMPARE_WIDTH-1:0]     request_compare;
   logic [CLEAR_DEPTH_WIDTH-1:0] request_clear_depth;
   logic                         acknowledge;
   logic [APB_DATA_WIDTH-1:0]    snapshot;
diff --git a/rtl/hiz_apb_core.sv b/rtl/hiz_apb_core.sv
index 96249da..ef646c1 100644
--- a/rtl/hiz_apb_core.sv
+++ b/rtl/hiz_apb_core.sv
@@ -12,7 +12,7 @@ module hiz_apb_core
   input  logic                         request_invalidate,
   input  logic                         request_snapshot,
   input  logic [1:0]                   request_select,
-  input  logic [1:0]                   request_compare,
+  input  logic [COMPARE_WIDTH-1:0]     request_compare,
   input  logic [CLEAR_DEPTH_WIDTH-1:0] request_clear_depth,
   output logic                         acknowledge,
   output logic [APB_DATA_WIDTH-1:0]    snapshot,
@@ -28,7 +28,7 @@ module hiz_apb_core
   input  logic [APB_DATA_WIDTH-1:0]    hit_count,
   input  logic [APB_DATA_WIDTH-1:0]    miss_count,
   input  logic [APB_DATA_WIDTH-1:0]    cull_count,
-  output logic [1:0]                   cfg_compare,
+  output logic [COMPARE_WIDTH-1:0]     cfg_compare,
   output logic [CLEAR_DEPTH_WIDTH-1:0] cfg_clear_depth,
   output logic                         cfg_hold,
   output logic                         walk_start
@@ -42,7 +42,7 @@ module hiz_apb_core
   logic                         taken_invalidate;
   logic                         taken_snapshot;
   logic [1:0]                   taken_select;
-  logic [1:0]                   pending_compare;
+  logic [COMPARE_WIDTH-1:0]     pending_compare;
   logic [CLEAR_DEPTH_WIDTH-1:0] pending_clear_depth;
 
   logic config_pending;
@@ -145,7 +145,7 @@ module hiz_apb_core
 
   always_ff @(posedge config_clk) begin
     if (!rst_core_n) begin
-      cfg_compare <= COMPARE_LESS;
+      cfg_compare <= {1'b0, COMPARE_LESS};
       cfg_clear_depth <= '1;
     end else begin
       cfg_compare <= pending_compare;
diff --git a/rtl/hiz_apb_regs.sv b/rtl/hiz_apb_regs.sv
index e967f3f..7470555 100644
--- a/rtl/hiz_apb_regs.sv
+++ b/rtl/hiz_apb_regs.sv
@@ -22,7 +22,7 @@ module hiz_apb_regs
   output logic                         request_invalidate,
   output logic                         request_snapshot,
   output logic [1:0]                   request_select,
-  output logic [1:0]                   request_compare,
+  output logic [COMPARE_WIDTH-1:0]     request_compare,
   output logic [CLEAR_DEPTH_WIDTH-1:0] request_clear_depth,
   input  logic                         acknowledge,
   input  logic [APB_DATA_WIDTH-1:0]    snapshot,
@@ -48,7 +48,7 @@ module hiz_apb_regs
   logic                         config_needed_sync;
   logic                         core_busy_sync;
 
-  logic [1:0]                   compare;
+  logic [COMPARE_WIDTH-1:0]     compare;  // CULL_OFF and the compare function
   logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth;
   logic                         config_dirty;  // registers still to be sent
 
@@ -144,10 +144,10 @@ module hiz_apb_regs
                          & ~launch_write & ~launch_invalidate & ~launch_snapshot;
   assign launch = launch_write | launch_invalidate | launch_snapshot | launch_resend;
 
-  logic [1:0]                   compare_next;
+  logic [COMPARE_WIDTH-1:0]     compare_next;
   logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth_next;
 
-  assign compare_next = (config_done & at_compare) ? apb_wdata[1:0] : compare;
+  assign compare_next = (config_done & at_compare) ? apb_wdata[COMPARE_WIDTH-1:0] : compare;
   assign clear_depth_next = (config_done & at_clear_depth) ? apb_wdata[CLEAR_DEPTH_WIDTH-1:0] : clear_depth;
 
   // HANDSHAKE CONTROL
@@ -202,7 +202,7 @@ module hiz_apb_regs
 
   always_ff @(posedge config_clk) begin
     if (!rst_apb_n) begin
-      compare <= COMPARE_LESS;
+      compare <= {1'b0, COMPARE_LESS};
       clear_depth <= '1;
     end else begin
       compare <= compare_next;
@@ -221,7 +221,7 @@ module hiz_apb_regs
     if (counter_done) begin
       read_data = snapshot;
     end else if (local_read & at_compare) begin
-      read_data[1:0] = compare;
+      read_data[COMPARE_WIDTH-1:0] = compare;
     end else if (local_read & at_clear_depth) begin
       read_data[CLEAR_DEPTH_WIDTH-1:0] = clear_depth;
     end else if (local_read & at_status) begin
diff --git a/rtl/hiz_pkg.sv b/rtl/hiz_pkg.sv
index 21162eb..5d6e3cc 100644
--- a/rtl/hiz_pkg.sv
+++ b/rtl/hiz_pkg.sv
@@ -69,6 +69,10 @@ package hiz_pkg;
   localparam logic [1:0] COMPARE_GREATER = 2'd2;
   localparam logic [1:0] COMPARE_GEQUAL = 2'd3;
 
+  // COMPARE REGISTER
+  localparam int COMPARE_WIDTH = 3;
+  localparam int CULL_OFF_BIT = 2;
+
   // TILE STATES
   localparam logic [1:0] STATE_CLEAR = 2'd0;
   localparam logic [1:0] STATE_COMPRESSED = 2'd1;
diff --git a/rtl/hiz_result.sv b/rtl/hiz_result.sv
index 53a6a2f..f4bc427 100644
--- a/rtl/hiz_result.sv
+++ b/rtl/hiz_result.sv
@@ -6,6 +6,7 @@ module hiz_result
   input  logic                          rst_n,
   input  logic                          checks_on,  // both resets released: the assertions are armed
   input  logic                          scan_en,
+  input  logic                          cull_off,
 
   // MISS REGISTER
   input  logic                          block_valid,
@@ -82,9 +83,13 @@ module hiz_result
   end
 
   // CODE WORD
+  // Culling off forces the covered tiles' quads to ambiguous ahead of the uncovered select. The
+  // configuration changes only with no block in flight, so every code here was classified under it.
   for (genvar k = 0; k < TILES; k++) begin : g_code
-    assign result_code[k*TILE_CODE_WIDTH +: TILE_CODE_WIDTH] =
-      tile_valid[k] ? tile_code[k*TILE_CODE_WIDTH +: TILE_CODE_WIDTH] : {QUADS{CODE_UNCOVERED}};
+    logic [TILE_CODE_WIDTH-1:0] covered_code;
+
+    assign covered_code = cull_off ? {QUADS{CODE_AMBIGUOUS}} : tile_code[k*TILE_CODE_WIDTH +: TILE_CODE_WIDTH];
+    assign result_code[k*TILE_CODE_WIDTH +: TILE_CODE_WIDTH] = tile_valid[k] ? covered_code : {QUADS{CODE_UNCOVERED}};
   end
 
   assign result_valid = carry_valid[CARRY_STAGES-1] & ~carry_dropped[CARRY_STAGES-1];
diff --git a/tb/hiz_ref_pkg.sv b/tb/hiz_ref_pkg.sv
index 218441d..bb8e8c7 100644
--- a/tb/hiz_ref_pkg.sv
+++ b/tb/hiz_ref_pkg.sv
@@ -152,14 +152,17 @@ package hiz_ref_pkg;
     logic [TILES-1:0]                        mask,
     logic [TILES-1:0][RECORD_WIDTH-1:0]      records,
     logic [1:0]                              compare,
-    logic [CLEAR_DEPTH_WIDTH-1:0]            clear_depth
+    logic [CLEAR_DEPTH_WIDTH-1:0]            clear_depth,
+    bit                                      cull_off
   );
     logic [RESULT_CODE_WIDTH-1:0] codes;
     for (int tile = 0; tile < TILES; tile++) begin
-      if (mask[tile])
-        codes[TILE_CODE_WIDTH*tile +: TILE_CODE_WIDTH] = tile_codes(block_plane, tile, records[tile], compare, clear_depth);
-      else
+      if (!mask[tile])
         codes[TILE_CODE_WIDTH*tile +: TILE_CODE_WIDTH] = {QUADS{CODE_UNCOVERED}};
+      else if (cull_off)
+        codes[TILE_CODE_WIDTH*tile +: TILE_CODE_WIDTH] = {QUADS{CODE_AMBIGUOUS}};
+      else
+        codes[TILE_CODE_WIDTH*tile +: TILE_CODE_WIDTH] = tile_codes(block_plane, tile, records[tile], compare, clear_depth);
     end
     return codes;
   endfunction
diff --git a/tb/hiz_tb.sv b/tb/hiz_tb.sv
index c992cab..03d5803 100644
--- a/tb/hiz_tb.sv
+++ b/tb/hiz_tb.sv
@@ -142,6 +142,7 @@ module hiz_tb;
   typedef struct {
     logic [1:0]                   compare;
     logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth;
+    bit                           cull_off;
     realtime                      start;
     realtime                      settled;  // older settings are out of use from here
   } epoch_t;
@@ -213,7 +214,9 @@ module hiz_tb;
   // configuration as APB holds it, and its history as the core may apply it
   logic [1:0]                   apb_compare = DEFAULT_COMPARE;
   logic [CLEAR_DEPTH_WIDTH-1:0] apb_clear_depth = DEFAULT_CLEAR_DEPTH;
+  bit                           apb_cull_off = 1'b0;
   epoch_t                       epochs[$];
+  int                           telling[2];  // results with one possible configuration whose codes depend on CULL_OFF, by setting
 
   // plane cache shadow
   logic [1:0]                 shadow_state [TILES][CACHE_DEPTH];
@@ -309,7 +312,12 @@ module hiz_tb;
   endfunction
 
   function automatic string config_text(int epoch);
-    return $sformatf("compare %0d, clear depth %06h", epochs[epoch].compare, epochs[epoch].clear_depth);
+    return $sformatf("compare %0d, clear depth %06h, culling %s", epochs[epoch].compare, epochs[epoch].clear_depth,
+                     epochs[epoch].cull_off ? "off" : "on");
+  endfunction
+
+  function automatic logic [APB_DATA_WIDTH-1:0] compare_word();
+    return {29'd0, apb_cull_off, apb_compare};
   endfunction
 
   // REFERENCE MODEL CASES
@@ -409,17 +417,29 @@ module hiz_tb;
     // uncovered tiles
     records = '0;
     records[0] = record_of(stored, '0, 4'hF, 4'h0, STATE_COMPRESSED);
-    codes = block_codes(plane_of(0, 0, depth), 8'h01, records, COMPARE_LESS, 0);
+    codes = block_codes(plane_of(0, 0, depth), 8'h01, records, COMPARE_LESS, 0, 1'b0);
     if (codes != 64'hFFFF_FFFF_FFFF_FF00)
       fail($sformatf("reference model, one covered tile: %016h", codes));
+
+    // culling off
+    codes = block_codes(plane_of(0, 0, depth), 8'h01, records, COMPARE_LESS, 0, 1'b1);
+    if (codes != 64'hFFFF_FFFF_FFFF_FFAA)
+      fail($sformatf("reference model, one covered tile with culling off: %016h", codes));
+    for (int tile = 1; tile < TILES; tile++)
+      records[tile] = records[0];
+    records[6] = record_of(stored, '0, 4'hF, 4'h0, STATE_CLEAR);
+    codes = block_codes(plane_of(0, 0, depth - 1), 8'h5D, records, COMPARE_GREATER, 0, 1'b1);
+    if (codes != 64'hFFAA_FFAA_AAAA_FFAA || reject_count(codes) != 0)
+      fail($sformatf("reference model, rejects with culling off: %016h", codes));
   endfunction
 
   // CONFIGURATION HISTORY
 
-  function automatic void add_epoch(logic [1:0] compare, logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth);
+  function automatic void add_epoch(logic [1:0] compare, logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth, bit cull_off);
     epoch_t epoch;
     epoch.compare = compare;
     epoch.clear_depth = clear_depth;
+    epoch.cull_off = cull_off;
     epoch.start = $realtime;
     epoch.settled = NEVER;
     epochs.push_back(epoch);
@@ -455,6 +475,11 @@ module hiz_tb;
     end
   endfunction
 
+  function automatic logic [RESULT_CODE_WIDTH-1:0] expected_codes(block_t block, int epoch, bit flip_cull_off = 1'b0);
+    return block_codes(block.plane, block.mask, block_records(seed, extreme, block.addr), epochs[epoch].compare,
+                       epochs[epoch].clear_depth, epochs[epoch].cull_off ^ flip_cull_off);
+  endfunction
+
   // BLOCKS
 
   function automatic logic [TILES-1:0] random_mask();
@@ -653,12 +678,14 @@ module hiz_tb;
     records = block_records(seed, extreme, block.addr);
     matching = 0;
     for (int epoch = block.epoch_low; epoch <= block.epoch_high; epoch++) begin
-      expected = block_codes(block.plane, block.mask, records, epochs[epoch].compare, epochs[epoch].clear_depth);
+      expected = expected_codes(block, epoch);
       if (expected == res_code)
         matching[epoch] = 1'b1;
     end
+    if (block.epoch_low == block.epoch_high && matching != 0 && expected_codes(block, block.epoch_high, 1'b1) != res_code)
+      telling[epochs[block.epoch_high].cull_off]++;
     if (matching == 0) begin
-      expected = block_codes(block.plane, block.mask, records, epochs[block.epoch_high].compare, epochs[block.epoch_high].clear_depth);
+      expected = expected_codes(block, block.epoch_high);
       fail($sformatf("block %06h tag %04h accepted at cycle %0d: codes %016h, expected %016h (%s)",
                      block.addr, block.tag, block.accept_edge, res_code, expected, config_text(block.epoch_high)));
       for (int tile = 0; tile < TILES; tile++)
@@ -1242,8 +1269,8 @@ module hiz_tb;
       fail($sformatf("APB write of %08h to %03h: apb_slverr %0d, expected %0d", data, addr, error, expect_error));
   endtask
 
-  task automatic set_config(logic [1:0] compare, logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth);
-    check_write(REG_COMPARE, {30'(next_random(rng)), compare});
+  task automatic set_config(logic [1:0] compare, logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth, bit cull_off = 1'b0);
+    check_write(REG_COMPARE, {29'(next_random(rng)), cull_off, compare});
     check_write(REG_CLEAR_DEPTH, {8'(next_random(rng)), clear_depth});
   endtask
 
@@ -1253,12 +1280,14 @@ module hiz_tb;
     bit error;
     int waits;
     int epoch;
-    if (addr[APB_ADDR_WIDTH-1:2] == REG_COMPARE[APB_ADDR_WIDTH-1:2])
+    if (addr[APB_ADDR_WIDTH-1:2] == REG_COMPARE[APB_ADDR_WIDTH-1:2]) begin
       apb_compare = data[1:0];
-    else
+      apb_cull_off = data[2];
+    end else begin
       apb_clear_depth = data[CLEAR_DEPTH_WIDTH-1:0];
+    end
     apb_align();
-    add_epoch(apb_compare, apb_clear_depth);
+    add_epoch(apb_compare, apb_clear_depth, apb_cull_off);
     epoch = epochs.size() - 1;
     apb_access(1'b1, addr, data, unused, error, waits);
     if (error)
@@ -1293,12 +1322,10 @@ module hiz_tb;
       fail($sformatf("HIT_COUNT %0d and MISS_COUNT %0d, but at least %0d hits and %0d misses", hits, misses, hit_count, miss_count));
   endtask
 
-  // Waits for the unit to drain and for every change sent over APB to be applied, then trusts
-  // the cache shadow again.
-  task automatic settle();
+  // Every change sent over APB is in effect once STATUS reads 0.
+  task automatic wait_status_clear();
     logic [APB_DATA_WIDTH-1:0] data;
     int polls;
-    wait_drained();
     polls = 0;
     do begin
       apb_read(REG_STATUS, data, 1'b0);
@@ -1307,6 +1334,13 @@ module hiz_tb;
     if (data != 0)
       fail($sformatf("STATUS stays %08h with the unit drained", data));
     settle_epochs($realtime);
+  endtask
+
+  // Waits for the unit to drain and for every change sent over APB to be applied, then trusts
+  // the cache shadow again.
+  task automatic settle();
+    wait_drained();
+    wait_status_clear();
     shadow_enabled = 1'b1;
   endtask
 
@@ -1459,7 +1493,7 @@ module hiz_tb;
     for (int step = 0; step < 5; step++) begin
       set_config(compares[step], depths[step]);
       wait_cycles(250);
-      apb_expect(REG_COMPARE, {30'd0, apb_compare});
+      apb_expect(REG_COMPARE, compare_word());
       apb_expect(REG_CLEAR_DEPTH, {8'd0, apb_clear_depth});
     end
     check_write(REG_CLEAR_DEPTH, 32'h00FF_0000);
@@ -1898,7 +1932,7 @@ module hiz_tb;
     wait_core_ready();
     wait_cycles(300);
     wait_drained();
-    apb_expect(REG_COMPARE, {30'd0, apb_compare});
+    apb_expect(REG_COMPARE, compare_word());
     apb_expect(REG_CLEAR_DEPTH, {8'd0, apb_clear_depth});
     apb_expect(REG_STATUS, 32'd0);
 
@@ -1945,7 +1979,8 @@ module hiz_tb;
     apb_fall_edge = apb_edge_count;
     apb_compare = DEFAULT_COMPARE;
     apb_clear_depth = DEFAULT_CLEAR_DEPTH;
-    add_epoch(apb_compare, apb_clear_depth);
+    apb_cull_off = 1'b0;
+    add_epoch(apb_compare, apb_clear_depth, apb_cull_off);
     repeat (6) @(negedge clk_apb);
     rst_apb_n = 1'b1;
     apb_rise_edge = apb_edge_count;
@@ -1966,7 +2001,8 @@ module hiz_tb;
     traffic_on = 1'b1;
     repeat (HANDSHAKE_IDLE_CYCLES + 2) @(negedge clk_apb);
     apb_compare = COMPARE_GREATER;
-    add_epoch(apb_compare, apb_clear_depth);
+    apb_cull_off = 1'b0;
+    add_epoch(apb_compare, apb_clear_depth, apb_cull_off);
     apb_sel = 1'b1;
     apb_write = 1'b1;
     apb_addr = REG_COMPARE;
@@ -1982,7 +2018,8 @@ module hiz_tb;
     apb_fall_edge = apb_edge_count;
     apb_compare = DEFAULT_COMPARE;
     apb_clear_depth = DEFAULT_CLEAR_DEPTH;
-    add_epoch(apb_compare, apb_clear_depth);
+    apb_cull_off = 1'b0;
+    add_epoch(apb_compare, apb_clear_depth, apb_cull_off);
     @(negedge clk_apb);
     rst_apb_n = 1'b1;
     apb_rise_edge = apb_edge_count;
@@ -2110,7 +2147,7 @@ module hiz_tb;
     check_counters();
 
     // register map
-    apb_expect(REG_COMPARE, {30'd0, apb_compare});
+    apb_expect(REG_COMPARE, compare_word());
     apb_expect(REG_CLEAR_DEPTH, {8'd0, apb_clear_depth});
     apb_expect(REG_COMMAND, 32'd0);
     apb_expect(REG_STATUS, 32'd0);
@@ -2125,10 +2162,10 @@ module hiz_tb;
     apb_write_expect(REG_COMMAND, 32'hFFFF_FFFE, 1'b0, waits);
     check_counters();
     check_write(12'h002, 32'hFFFF_FFF6);
-    apb_expect(12'h001, {30'd0, COMPARE_GREATER});
+    apb_expect(12'h001, {29'd0, 1'b1, COMPARE_GREATER});
     check_write(12'h007, 32'hA512_3456);
     apb_expect(12'h005, 32'h0012_3456);
-    apb_expect(REG_COMPARE, {30'd0, COMPARE_GREATER});
+    apb_expect(REG_COMPARE, {29'd0, 1'b1, COMPARE_GREATER});
 
     // counting goes on under the new configuration
     traffic_on = 1'b1;
@@ -2137,6 +2174,268 @@ module hiz_tb;
     check_counters();
   endtask
 
+  // CULLING OFF
+
+  // A write of COMPARE with a random compare function and random unused bits
+  task automatic write_cull_off(bit cull_off, bit follow = 1'b1);
+    check_write(REG_COMPARE, {29'(next_random(rng)), cull_off, 2'(next_random(rng))}, follow);
+  endtask
+
+  // Reject codes of the blocks still in the unit, each under the one configuration it may have met
+  function automatic longint unsigned queued_rejects();
+    longint unsigned count;
+    count = 0;
+    foreach (order[position]) begin
+      block_t block;
+      block = outstanding[order[position]];
+      if (block.epoch_low != block.epoch_high)
+        fail($sformatf("block %06h tag %04h may have met more than one configuration", block.addr, block.tag));
+      count += longint'(reject_count(expected_codes(block, block.epoch_high)));
+    end
+    return count;
+  endfunction
+
+  task automatic apb_reset(int cycles);
+    @(negedge clk_apb);
+    rst_apb_n = 1'b0;
+    apb_fall_edge = apb_edge_count;
+    apb_compare = DEFAULT_COMPARE;
+    apb_clear_depth = DEFAULT_CLEAR_DEPTH;
+    apb_cull_off = 1'b0;
+    add_epoch(apb_compare, apb_clear_depth, apb_cull_off);
+    repeat (cycles) @(negedge clk_apb);
+    rst_apb_n = 1'b1;
+    apb_rise_edge = apb_edge_count;
+    apb_rise_time = $realtime;
+    epochs[epochs.size() - 1].settled = $realtime + DEFAULTS_BOUND_NS;
+  endtask
+
+  task automatic expect_telling(bit cull_off, int previous, string when);
+    if (telling[cull_off] == previous)
+      fail($sformatf("no result %s had codes that tell whether culling was off", when));
+  endtask
+
+  task automatic run_cull_off();
+    block_t waiting[$];
+    int waiting_epoch[$];
+    int waiting_round[$];
+    int told[4];
+    longint unsigned entered;
+    int previous;
+
+    res_ready_percent = 90;
+    miss_ready_percent = 70;
+    fill_valid_percent = 70;
+    fill_latency_min = 4;
+    fill_latency_max = 30;
+
+    // Culling turned off and on with blocks waiting in the replay queue for their fills. Fresh
+    // addresses keep the misses coming.
+    for (int round = 0; round < 4; round++) begin
+      make_pool(24, 1'b0);
+      traffic_on = 1'b1;
+      wait_cycles(100);
+      wait_in_flight(6, 3);
+      foreach (order[position]) begin
+        block_t block;
+        block = outstanding[order[position]];
+        if (block.requested && block.fills < $countones(block.mask) && block.epoch_low == block.epoch_high) begin
+          waiting.push_back(block);
+          waiting_epoch.push_back(block.epoch_high);
+          waiting_round.push_back(round);
+        end
+      end
+      write_cull_off(round % 2 == 0);
+
+      // partly covered blocks, half of them on tile 0 alone
+      if (round % 2 == 0)
+        for (int count = 0; count < 12; count++)
+          enqueue(pool[random_range(0, pool.size() - 1)], (count < 6) ? 8'h01 : random_mask());
+      wait_cycles(300);
+      apb_expect(REG_COMPARE, compare_word());
+    end
+    wait_drained();
+    told = '{default: 0};
+    foreach (waiting[position])
+      if (finished.exists(waiting[position].index)
+          && expected_codes(waiting[position], waiting_epoch[position], 1'b1) != expected_codes(waiting[position], waiting_epoch[position]))
+        told[waiting_round[position]]++;
+    foreach (told[round])
+      if (told[round] == 0)
+        fail($sformatf("no block whose codes depend on culling waited for fills across COMPARE write %0d", round));
+
+    // With res_ready held low the queued results were counted as they entered the result queue,
+    // keep their codes across the write, and the count stands still once culling is off.
+    make_pool(16, 1'b1);
+    foreach (pool[position])
+      enqueue(pool[position], 8'hFF);
+    settle();
+    check_counters();
+    res_stall = 1'b1;
+    foreach (pool[position])
+      enqueue(pool[position], 8'hFF);
+    wait_cycles(60);
+    if (order.size() < 8 || !all_sure_hits())
+      fail($sformatf("%0d blocks queued with res_ready low, expected a full queue of hits", order.size()));
+    entered = cull_count + queued_rejects();
+    if (entered == cull_count)
+      fail("no reject codes among the queued results");
+    apb_expect(REG_CULL_COUNT, 32'(entered));
+    write_cull_off(1'b1, 1'b0);
+    wait_status_clear();
+    apb_expect(REG_CULL_COUNT, 32'(entered));
+    previous = telling[0];
+    res_stall = 1'b0;
+    wait_drained();
+    expect_telling(1'b0, previous, "queued across the write");
+    if (cull_count != entered)
+      fail($sformatf("%0d reject codes left the unit, %0d were queued", cull_count, entered));
+    apb_expect(REG_CULL_COUNT, 32'(entered));
+
+    // partly covered blocks with culling off, on hits and misses
+    previous = telling[1];
+    make_pool(16, 1'b0);
+    foreach (pool[position]) begin
+      enqueue(pool[position], 8'h01);
+      enqueue(pool[random_range(0, position)], 8'h01 << random_range(1, 7));
+      enqueue(pool[random_range(0, position)], random_mask());
+    end
+    wait_drained();
+    expect_telling(1'b1, previous, "of a partly covered block");
+    apb_expect(REG_CULL_COUNT, 32'(entered));
+
+    // read-back of bits 2:0 with the unused bits set
+    for (int value = 0; value < 8; value++) begin
+      check_write(REG_COMPARE, {29'h1FFF_FFFF, 3'(value ^ 4)}, 1'b0);
+      apb_expect(REG_COMPARE, {29'd0, 3'(value ^ 4)});
+    end
+    check_write(REG_CLEAR_DEPTH, {8'hFF, 24'(next_random(rng))}, 1'b0);
+    apb_expect(REG_COMPARE, compare_word());
+    traffic_on = 1'b1;
+    wait_cycles(300);
+  endtask
+
+  task automatic run_cull_off_reset();
+    logic [APB_DATA_WIDTH-1:0] data;
+    int unsigned accepted;
+    bit error;
+    int waits;
+    int previous;
+
+    make_pool(40, 1'b0);
+    res_ready_percent = 90;
+    fill_latency_min = 4;
+    fill_latency_max = 30;
+    traffic_on = 1'b1;
+    wait_cycles(100);
+    set_config(COMPARE_GREATER, 24'(next_random(rng)), 1'b1);
+    wait_cycles(200);
+
+    // core reset alone with blocks, misses and fills in flight, a block offered and COMPARE read
+    // in the first cycle after it
+    previous = telling[1];
+    wait_in_flight(6, 2);
+    if (source_queue.size() == 0)
+      enqueue(pool[0], 8'hFF);
+    fork
+      core_reset(20);
+      begin
+        @(posedge rst_core_n);
+        @(posedge clk_core);
+        if (!blk_valid)
+          fail("no block offered in the first cycle after the core reset");
+      end
+      begin
+        @(posedge rst_core_n);
+        @(negedge clk_apb);
+        apb_access(1'b0, REG_COMPARE, '0, data, error, waits);
+        if (error || data != compare_word())
+          fail($sformatf("COMPARE read %08h, error %0d, in the first cycle after the core reset", data, error));
+      end
+    join
+    wait_core_ready();
+    wait_cycles(300);
+    expect_telling(1'b1, previous, "after the core reset");
+
+    // pin pulse over one core edge
+    previous = telling[1];
+    wait_in_flight(4, 1);
+    core_reset(1);
+    wait_core_ready();
+    wait_cycles(250);
+    expect_telling(1'b1, previous, "after the core reset pulse");
+
+    // A COMPARE write while the core is held in reset is sent when it leaves reset, and a
+    // CLEAR_DEPTH write in the first cycle after the reset sends bit 2 again.
+    previous = telling[0];
+    wait_in_flight(4, 1);
+    core_reset_request = 150;
+    @(negedge clk_core);
+    while ($realtime - core_fall_time < RESET_SEEN_NS)
+      @(negedge clk_apb);
+    check_write(REG_COMPARE, {29'(next_random(rng)), 1'b0, COMPARE_LEQUAL});
+    apb_expect(REG_COMPARE, compare_word());
+    fork
+      begin
+        @(posedge rst_core_n);
+        @(posedge clk_core);
+        if (!blk_valid)
+          fail("no block offered in the first cycle after the long core reset");
+      end
+      begin
+        @(posedge rst_core_n);
+        @(negedge clk_apb);
+        check_write(REG_CLEAR_DEPTH, {8'(next_random(rng)), 24'(next_random(rng))}, 1'b0);
+      end
+    join
+    wait_core_ready();
+    wait_cycles(300);
+    expect_telling(1'b0, previous, "after the long core reset");
+
+    // A write that held-back fills leave pending is lost in the core reset and comes back with
+    // the resend.
+    previous = telling[1];
+    make_pool(24, 1'b0);
+    wait_in_flight(4, 2);
+    fills_held = 1'b1;
+    wait_cycles(20);
+    check_write(REG_COMPARE, {29'(next_random(rng)), 1'b1, COMPARE_GEQUAL}, 1'b0);
+    apb_read(REG_STATUS, data, 1'b0);
+    if (!data[2])
+      fail($sformatf("STATUS %08h shows no change pending with fills held back", data));
+    accepted = accept_sequence;
+    wait_cycles(30);
+    if (accept_sequence != accepted)
+      fail($sformatf("%0d blocks accepted while a change of CULL_OFF was pending", accept_sequence - accepted));
+    core_reset(10);
+    fills_held = 1'b0;
+    wait_core_ready();
+    wait_cycles(300);
+    expect_telling(1'b1, previous, "after the core reset that dropped a pending write");
+
+    // APB reset alone with culling off, then COMPARE read and a block offered in the first cycle
+    // after it. Bit 2 clears and the defaults are sent.
+    previous = telling[0];
+    if (source_queue.size() == 0)
+      enqueue(pool[0], 8'hFF);
+    apb_reset(6);
+    fork
+      begin
+        apb_access(1'b0, REG_COMPARE, '0, data, error, waits);
+        if (error || data != {29'd0, 1'b0, DEFAULT_COMPARE})
+          fail($sformatf("COMPARE read %08h, error %0d, in the first cycle after the APB reset", data, error));
+      end
+      begin
+        @(posedge clk_core);
+        if (!blk_valid)
+          fail("no block offered in the first cycle after the APB reset");
+      end
+    join
+    apb_expect(REG_CLEAR_DEPTH, {8'd0, DEFAULT_CLEAR_DEPTH});
+    wait_cycles(300);
+    expect_telling(1'b0, previous, "after the APB reset");
+  endtask
+
   // MAIN SEQUENCE
 
   initial begin
@@ -2151,7 +2450,7 @@ module hiz_tb;
         unsettled[tile][index] = 0;
       end
     epochs.delete();
-    add_epoch(DEFAULT_COMPARE, DEFAULT_CLEAR_DEPTH);
+    add_epoch(DEFAULT_COMPARE, DEFAULT_CLEAR_DEPTH, 1'b0);
     epochs[0].settled = 0;
 
     check_reference_model();
@@ -2176,6 +2475,8 @@ module hiz_tb;
       "apb_reset": run_apb_reset();
       "config": run_config();
       "counters": run_counters();
+      "cull_off": run_cull_off();
+      "cull_off_reset": run_cull_off_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2193,9 +2494,9 @@ module hiz_tb;
     check_counters();
 
     $display("FIGURE cycles %0d", edge_count);
-    $display("run %s: %0d blocks accepted, %0d results, %0d miss requests, %0d fills, %0d hits timed, %0d misses expected, %0d configurations, %0d of %0d lookups known",
+    $display("run %s: %0d blocks accepted, %0d results, %0d miss requests, %0d fills, %0d hits timed, %0d misses expected, %0d configurations, %0d of %0d lookups known, %0d and %0d results telling culling on and off",
              test_name, accept_sequence, departures, requests_taken, fills_taken, hits_timed, misses_checked, epochs.size(),
-             hit_count + miss_count, lookup_count);
+             hit_count + miss_count, lookup_count, telling[0], telling[1]);
     if (errors == 0)
       $display("BENCH PASS");
     else
