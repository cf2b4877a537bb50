// APB registers and the clk_apb side of the handshake to the core.
module hiz_apb_regs
  import hiz_pkg::*;
(
  input  logic                         clk_apb,
  input  logic                         rst_apb_n,
  input  logic                         scan_en,

  // APB completer
  input  logic                         apb_sel,
  input  logic                         apb_enable,
  input  logic                         apb_write,
  input  logic [APB_ADDR_WIDTH-1:0]    apb_addr,
  input  logic [APB_DATA_WIDTH-1:0]    apb_wdata,
  output logic [APB_DATA_WIDTH-1:0]    apb_rdata,
  output logic                         apb_ready,
  output logic                         apb_slverr,

  // Handshake to clk_core
  output logic                         request,
  output logic                         request_config,
  output logic                         request_invalidate,
  output logic                         request_snapshot,
  output logic [1:0]                   request_select,
  output logic [1:0]                   request_compare,
  output logic [CLEAR_DEPTH_WIDTH-1:0] request_clear_depth,
  input  logic                         acknowledge,
  input  logic [APB_DATA_WIDTH-1:0]    snapshot,

  // Core state, clk_core
  input  logic                         core_reset,
  input  logic                         config_needed,
  input  logic                         core_busy
);

  // REGISTER MAP
  localparam int REGISTER_INDEX_WIDTH = APB_ADDR_WIDTH - 2;
  localparam logic [REGISTER_INDEX_WIDTH-1:0] INDEX_COMPARE = 'd0;
  localparam logic [REGISTER_INDEX_WIDTH-1:0] INDEX_CLEAR_DEPTH = 'd1;
  localparam logic [REGISTER_INDEX_WIDTH-1:0] INDEX_COMMAND = 'd2;
  localparam logic [REGISTER_INDEX_WIDTH-1:0] INDEX_STATUS = 'd3;
  localparam logic [REGISTER_INDEX_WIDTH-1:0] INDEX_HIT_COUNT = 'd4;
  localparam logic [REGISTER_INDEX_WIDTH-1:0] INDEX_MISS_COUNT = 'd5;
  localparam logic [REGISTER_INDEX_WIDTH-1:0] INDEX_CULL_COUNT = 'd6;

  logic                         acknowledge_sync;
  logic                         core_reset_sync;
  logic                         config_needed_sync;
  logic                         core_busy_sync;

  logic [1:0]                   compare;
  logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth;
  logic                         config_dirty;  // registers still to be sent

  // SYNCHRONIZERS
  hiz_sync u_acknowledge_sync (
    .clk      (clk_apb),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  hiz_sync u_core_reset_sync (
    .clk      (clk_apb),
    .async_in (core_reset),
    .sync_out (core_reset_sync)
  );

  hiz_sync u_config_needed_sync (
    .clk      (clk_apb),
    .async_in (config_needed),
    .sync_out (config_needed_sync)
  );

  hiz_sync u_core_busy_sync (
    .clk      (clk_apb),
    .async_in (core_busy),
    .sync_out (core_busy_sync)
  );

  // ACCESS DECODE
  logic [REGISTER_INDEX_WIDTH-1:0] index;
  logic                   at_compare;
  logic                   at_clear_depth;
  logic                   at_command;
  logic                   at_status;
  logic                   at_counter;
  logic                   deciding;
  logic                   config_write;
  logic                   command_write;
  logic                   counter_read;
  logic                   local_read;
  logic                   bad_access;

  assign index = apb_addr[APB_ADDR_WIDTH-1:2];
  assign at_compare = index == INDEX_COMPARE;
  assign at_clear_depth = index == INDEX_CLEAR_DEPTH;
  assign at_command = index == INDEX_COMMAND;
  assign at_status = index == INDEX_STATUS;
  assign at_counter = (index == INDEX_HIT_COUNT) | (index == INDEX_MISS_COUNT) | (index == INDEX_CULL_COUNT);

  // Setup phase or a waiting access phase
  assign deciding = apb_sel & ~(apb_enable & apb_ready);

  assign config_write = deciding & apb_write & (at_compare | at_clear_depth);
  assign command_write = deciding & apb_write & at_command;
  assign counter_read = deciding & ~apb_write & at_counter;
  assign local_read = deciding & ~apb_write & (at_compare | at_clear_depth | at_command | at_status);
  assign bad_access = deciding & ~(config_write | command_write | counter_read | local_read);

  // ACCESS OUTCOME
  logic handshake_idle;
  logic snapshot_returned;
  logic config_done;
  logic command_refused;
  logic command_done;
  logic counter_done;
  logic counter_refused;
  logic complete;
  logic error;

  assign handshake_idle = ~request & ~acknowledge_sync;
  assign snapshot_returned = request & request_snapshot & acknowledge_sync;

  assign config_done = config_write & handshake_idle;
  assign command_refused = command_write & core_reset_sync;
  assign command_done = command_write & ~core_reset_sync & (handshake_idle | ~apb_wdata[0]);
  assign counter_done = counter_read & snapshot_returned;
  assign counter_refused = counter_read & ~snapshot_returned & core_reset_sync;

  assign complete = config_done | command_refused | command_done | counter_done | counter_refused | local_read | bad_access;
  assign error = command_refused | counter_refused | bad_access;

  // REQUEST LAUNCH
  // A due resend rides in the request of any access launched with it, so that it never waits
  // behind a request from software and the access keeps its own wait states.
  logic resend_due;
  logic launch_write;
  logic launch_invalidate;
  logic launch_snapshot;
  logic launch_resend;
  logic launch;
  logic launch_config;

  assign resend_due = ~core_reset_sync & (config_dirty | config_needed_sync);
  assign launch_write = config_done & ~core_reset_sync;
  assign launch_invalidate = command_done & apb_wdata[0];
  assign launch_snapshot = counter_read & ~core_reset_sync & handshake_idle;
  assign launch_resend = handshake_idle & resend_due;
  assign launch = launch_write | launch_invalidate | launch_snapshot | launch_resend;
  assign launch_config = launch_write | launch_resend;

  logic [1:0]                   compare_next;
  logic [CLEAR_DEPTH_WIDTH-1:0] clear_depth_next;

  assign compare_next = (config_done & at_compare) ? apb_wdata[1:0] : compare;
  assign clear_depth_next = (config_done & at_clear_depth) ? apb_wdata[CLEAR_DEPTH_WIDTH-1:0] : clear_depth;

  // HANDSHAKE CONTROL
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      request <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_sync | core_reset_sync) begin
        request <= 1'b0;
      end

      if (launch_config) begin
        config_dirty <= 1'b0;
      end else if (config_done) begin
        config_dirty <= 1'b1;
      end
    end
  end

  // REQUEST WORD
  // Held from launch until the next launch, so that it never changes while the request is open.
  logic word_clk;

  hiz_clock_gate u_word_gate (
    .clk         (clk_apb),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    request_config <= launch_config;
    request_invalidate <= launch_invalidate;
    request_snapshot <= launch_snapshot;
    request_select <= apb_addr[3:2];
    request_compare <= compare_next;
    request_clear_depth <= clear_depth_next;
  end

  // CONFIGURATION REGISTERS
  logic config_clk;

  hiz_clock_gate u_config_gate (
    .clk         (clk_apb),
    .enable      (config_done | ~rst_apb_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_apb_n) begin
      compare <= COMPARE_LESS;
      clear_depth <= '1;
    end else begin
      compare <= compare_next;
      clear_depth <= clear_depth_next;
    end
  end

  // READ DATA
  logic [APB_DATA_WIDTH-1:0] status;
  logic [APB_DATA_WIDTH-1:0] read_data;

  assign status = {{(APB_DATA_WIDTH-3){1'b0}}, config_dirty | request | core_busy_sync, config_needed_sync, core_reset_sync};

  always_comb begin
    read_data = '0;
    if (counter_done) begin
      read_data = snapshot;
    end else if (local_read & at_compare) begin
      read_data[1:0] = compare;
    end else if (local_read & at_clear_depth) begin
      read_data[CLEAR_DEPTH_WIDTH-1:0] = clear_depth;
    end else if (local_read & at_status) begin
      read_data = status;
    end
  end

  // RESPONSE
  always_ff @(posedge clk_apb) begin
    if (!rst_apb_n) begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_ready <= complete;
      apb_slverr <= error;
      apb_rdata <= read_data;
    end
  end

endmodule
