// Kingpost dirty-tracking engine
module kingpost #(
  parameter int COALESCE_DEPTH = 2
) (
  // Clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         tck,
  input  logic         trst_n,

  // Write taps
  input  logic [3:0]   wtap_valid,
  output logic [3:0]   wtap_ready,
  input  logic [255:0] wtap_addr,
  input  logic [51:0]  wtap_len,
  input  logic [15:0]  wtap_func,

  // Ring posts
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [127:0] ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [127:0] ring_out_data,

  // Command events
  input  logic         cev_valid,
  output logic         cev_ready,
  input  logic [63:0]  cev_data,
  output logic [15:0]  cev_hold,

  // Harvest and snapshot stream
  output logic         harv_tvalid,
  input  logic         harv_tready,
  output logic [63:0]  harv_tdata,
  output logic         harv_tlast,
  output logic [1:0]   harv_tuser,

  // Registers
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Test access port
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic rst_core;
  logic rst_cfg;
  logic rst_tck;
  logic core_port_enable;
  logic cfg_port_enable;

  // Reset synchronizers
  kp_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst        (rst_core),
    .port_enable(core_port_enable)
  );

  kp_reset_sync u_cfg_reset_sync (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .scan_mode  (scan_mode),
    .rst        (rst_cfg),
    .port_enable(cfg_port_enable)
  );

  kp_reset_sync u_tap_reset_sync (
    .clk        (tck),
    .rst_n      (trst_n),
    .scan_mode  (scan_mode),
    .rst        (rst_tck),
    .port_enable()
  );

  // Unit readies and valids before reset gating
  logic [3:0]  wtap_ready_q;
  logic        ring_in_ready_q;
  logic        ring_out_valid_q;
  logic        cev_ready_q;
  logic        harv_tvalid_q;
  logic        axil_awready_q;
  logic        axil_wready_q;
  logic        axil_bvalid_q;
  logic        axil_arready_q;
  logic        axil_rvalid_q;

  // Windows and harvest range, clk_cfg registers
  logic [16*52-1:0] win_base;
  logic [16*18-1:0] win_pages;
  logic [16*17-1:0] win_offset;
  logic [15:0]      win_enable;
  logic [10:0]      reg_harv_base;
  logic [11:0]      reg_harv_count;

  // Commands, clk_cfg pulses
  logic        cmd_harv_start;
  logic        cmd_quiesce_start;
  logic        cmd_quiesce_release;
  logic [3:0]  cmd_quiesce_func;
  logic [15:0] cmd_overflow_clear;
  logic [1:0]  cmd_err_clear;

  // Commands, clk_core pulses
  logic        harv_start_req;
  logic        quiesce_start;
  logic        quiesce_release;
  logic [3:0]  quiesce_func;

  // Core registers read by the register file
  logic [10:0]      core_status;
  logic [15:0]      core_overflow;
  logic [31:0]      core_mark_count;
  logic [31:0]      core_drop_count;
  logic [31:0]      core_post_count;
  logic [31:0]      core_event_count;
  logic [16*11-1:0] core_inflight;

  // Mark path status
  logic [3:0]  mark_inc;
  logic [3:0]  drop_inc;
  logic [15:0] overflow_set;
  logic        post_out;
  logic        post_wait;
  logic        mark_init_busy;

  // Harvest
  logic        harv_start;
  logic [10:0] harv_base;
  logic [11:0] harv_count;
  logic        harv_busy;
  logic        hv_valid;
  logic        hv_ready;
  logic [63:0] hv_data;
  logic        hv_last;
  logic        harv_err_set;
  logic        harv_status_busy;

  // Event log and snapshot
  logic        event_inc;
  logic        log_init_busy;
  logic        snap_block;
  logic        drained;
  logic        hold_ack;
  logic [3:0]  hold_ack_func;
  logic        snap_read;
  logic        snap_read_log;
  logic [9:0]  snap_read_index;
  logic        snap_data_valid;
  logic        snap_data_log;
  logic [63:0] snap_data;
  logic        snap_err_set;
  logic        snap_busy;
  logic        snap_req;
  logic        snap_grant;
  logic        sn_valid;
  logic        sn_ready;
  logic [63:0] sn_data;
  logic [1:0]  sn_user;
  logic        sn_last;
  logic        snap_end;

  // MBIST
  kp_pkg::bist_req_t             bist;
  logic [kp_pkg::NUM_MACROS-1:0] bist_fail;
  logic                          mbist_run;
  logic                          mbist_active;
  logic                          mbist_busy;
  logic                          mbist_done;
  logic                          mbist_fail_any;
  logic [kp_pkg::NUM_MACROS-1:0] mbist_fail_mask;
  logic [15:0]                   mbist_cycles;

  // Mark path
  kp_mark_path #(
    .COALESCE_DEPTH(COALESCE_DEPTH)
  ) u_mark (
    .clk             (clk_core),
    .rst             (rst_core),
    .wtap_valid      (wtap_valid),
    .wtap_ready_q    (wtap_ready_q),
    .wtap_addr       (wtap_addr),
    .wtap_len        (wtap_len),
    .wtap_func       (wtap_func),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready_q (ring_in_ready_q),
    .ring_in_data    (ring_in_data),
    .ring_out_valid_q(ring_out_valid_q),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .win_base        (win_base),
    .win_pages       (win_pages),
    .win_offset      (win_offset),
    .win_enable      (win_enable),
    .harv_start      (harv_start),
    .harv_base       (harv_base),
    .harv_count      (harv_count),
    .harv_busy       (harv_busy),
    .hv_valid        (hv_valid),
    .hv_ready        (hv_ready),
    .hv_data         (hv_data),
    .hv_last         (hv_last),
    .mark_inc        (mark_inc),
    .drop_inc        (drop_inc),
    .overflow_set    (overflow_set),
    .post_out        (post_out),
    .post_wait       (post_wait),
    .init_busy       (mark_init_busy),
    .bist            (bist),
    .mbist_active    (mbist_active),
    .bist_fail       (bist_fail[kp_pkg::MACRO_BANK0 +: 8])
  );

  // Register file
  kp_regfile #(
    .COALESCE_DEPTH(COALESCE_DEPTH)
  ) u_regfile (
    .clk                (clk_cfg),
    .rst                (rst_cfg),
    .scan_en            (scan_en),
    .axil_awvalid       (axil_awvalid),
    .axil_awready_q     (axil_awready_q),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready_q      (axil_wready_q),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid_q      (axil_bvalid_q),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready_q     (axil_arready_q),
    .axil_araddr        (axil_araddr),
    .axil_rvalid_q      (axil_rvalid_q),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .win_base           (win_base),
    .win_pages          (win_pages),
    .win_offset         (win_offset),
    .win_enable         (win_enable),
    .harv_base          (reg_harv_base),
    .harv_count         (reg_harv_count),
    .cmd_harv_start     (cmd_harv_start),
    .cmd_quiesce_start  (cmd_quiesce_start),
    .cmd_quiesce_release(cmd_quiesce_release),
    .cmd_quiesce_func   (cmd_quiesce_func),
    .cmd_overflow_clear (cmd_overflow_clear),
    .cmd_err_clear      (cmd_err_clear),
    .core_status        (core_status),
    .core_hold          (cev_hold),
    .core_overflow      (core_overflow),
    .core_mark_count    (core_mark_count),
    .core_drop_count    (core_drop_count),
    .core_post_count    (core_post_count),
    .core_event_count   (core_event_count),
    .core_inflight      (core_inflight)
  );

  // Core status and command pulses
  kp_core_status u_core_status (
    .clk                (clk_core),
    .rst                (rst_core),
    .cmd_harv_start     (cmd_harv_start),
    .cmd_quiesce_start  (cmd_quiesce_start),
    .cmd_quiesce_release(cmd_quiesce_release),
    .cmd_quiesce_func   (cmd_quiesce_func),
    .cmd_overflow_clear (cmd_overflow_clear),
    .cmd_err_clear      (cmd_err_clear),
    .harv_start_req     (harv_start_req),
    .quiesce_start      (quiesce_start),
    .quiesce_release    (quiesce_release),
    .quiesce_func       (quiesce_func),
    .mark_inc           (mark_inc),
    .drop_inc           (drop_inc),
    .overflow_set       (overflow_set),
    .post_out           (post_out),
    .event_inc          (event_inc),
    .harv_err_set       (harv_err_set),
    .snap_err_set       (snap_err_set),
    .init_busy          (mark_init_busy | log_init_busy),
    .harv_busy          (harv_status_busy),
    .snap_busy          (snap_busy),
    .post_wait          (post_wait),
    .mbist_active       (mbist_active),
    .status             (core_status),
    .overflow           (core_overflow),
    .mark_count         (core_mark_count),
    .drop_count         (core_drop_count),
    .post_count         (core_post_count),
    .event_count        (core_event_count)
  );

  // Command event log
  kp_event_log u_event_log (
    .clk            (clk_core),
    .rst            (rst_core),
    .cev_valid      (cev_valid),
    .cev_ready_q    (cev_ready_q),
    .cev_data       (cev_data),
    .snap_block     (snap_block),
    .drained        (drained),
    .hold_ack       (hold_ack),
    .hold_ack_func  (hold_ack_func),
    .snap_read      (snap_read),
    .snap_read_log  (snap_read_log),
    .snap_read_index(snap_read_index),
    .snap_data_valid(snap_data_valid),
    .snap_data_log  (snap_data_log),
    .snap_data      (snap_data),
    .event_inc      (event_inc),
    .init_busy      (log_init_busy),
    .inflight       (core_inflight),
    .bist           (bist),
    .mbist_active   (mbist_active),
    .bist_fail      (bist_fail[kp_pkg::MACRO_LOG0 +: 5])
  );

  // Quiesce and snapshot
  kp_quiesce u_quiesce (
    .clk            (clk_core),
    .rst            (rst_core),
    .quiesce_start  (quiesce_start),
    .quiesce_release(quiesce_release),
    .quiesce_func   (quiesce_func),
    .snap_err_set   (snap_err_set),
    .snap_busy      (snap_busy),
    .cev_hold       (cev_hold),
    .hold_ack       (hold_ack),
    .hold_ack_func  (hold_ack_func),
    .drained        (drained),
    .snap_block     (snap_block),
    .snap_read      (snap_read),
    .snap_read_log  (snap_read_log),
    .snap_read_index(snap_read_index),
    .snap_data_valid(snap_data_valid),
    .snap_data_log  (snap_data_log),
    .snap_data      (snap_data),
    .snap_req       (snap_req),
    .snap_grant     (snap_grant),
    .sn_valid       (sn_valid),
    .sn_ready       (sn_ready),
    .sn_data        (sn_data),
    .sn_user        (sn_user),
    .sn_last        (sn_last),
    .snap_end       (snap_end)
  );

  // Stream ownership and the harv_ port
  kp_stream_mux u_stream_mux (
    .clk             (clk_core),
    .rst             (rst_core),
    .harv_start_req  (harv_start_req),
    .harv_base_in    (reg_harv_base),
    .harv_count_in   (reg_harv_count),
    .harv_err_set    (harv_err_set),
    .harv_status_busy(harv_status_busy),
    .harv_start      (harv_start),
    .harv_base       (harv_base),
    .harv_count      (harv_count),
    .harv_busy       (harv_busy),
    .hv_valid        (hv_valid),
    .hv_ready        (hv_ready),
    .hv_data         (hv_data),
    .hv_last         (hv_last),
    .snap_req        (snap_req),
    .snap_grant      (snap_grant),
    .sn_valid        (sn_valid),
    .sn_ready        (sn_ready),
    .sn_data         (sn_data),
    .sn_user         (sn_user),
    .sn_last         (sn_last),
    .snap_end        (snap_end),
    .harv_tvalid_q   (harv_tvalid_q),
    .harv_tready     (harv_tready),
    .harv_tdata      (harv_tdata),
    .harv_tlast      (harv_tlast),
    .harv_tuser      (harv_tuser)
  );

  // MBIST controller and test access port
  kp_mbist_ctrl u_mbist (
    .clk      (clk_core),
    .rst      (rst_core),
    .run      (mbist_run),
    .bist_fail(bist_fail),
    .bist     (bist),
    .active   (mbist_active),
    .busy     (mbist_busy),
    .done     (mbist_done),
    .fail_any (mbist_fail_any),
    .fail_mask(mbist_fail_mask),
    .cycles   (mbist_cycles)
  );

  kp_tap u_tap (
    .tck            (tck),
    .trst_n         (~rst_tck),
    .tms            (tap_tms),
    .tdi            (tap_tdi),
    .tdo            (tap_tdo),
    .mbist_run      (mbist_run),
    .mbist_done     (mbist_done),
    .mbist_busy     (mbist_busy),
    .mbist_fail_any (mbist_fail_any),
    .mbist_fail_mask(mbist_fail_mask),
    .mbist_cycles   (mbist_cycles)
  );

  // Gate readies and valids with the synchronized and the raw resets
  // These AND gates are the only logic between a port flop and its pin. The
  // raw reset drops a handshake at once, and the synchronizer's enable keeps
  // it low until the logic behind the port leaves reset, since a pulse that
  // ends between two edges leaves the raw reset high at edges where that
  // logic still resets.
  assign wtap_ready = wtap_ready_q & {4{core_port_enable}} & {4{rst_core_n}};
  assign ring_in_ready = ring_in_ready_q & core_port_enable & rst_core_n;
  assign ring_out_valid = ring_out_valid_q & core_port_enable & rst_core_n;
  assign cev_ready = cev_ready_q & core_port_enable & rst_core_n;
  assign harv_tvalid = harv_tvalid_q & core_port_enable & rst_core_n;
  assign axil_awready = axil_awready_q & cfg_port_enable & rst_cfg_n;
  assign axil_wready = axil_wready_q & cfg_port_enable & rst_cfg_n;
  assign axil_bvalid = axil_bvalid_q & cfg_port_enable & rst_cfg_n;
  assign axil_arready = axil_arready_q & cfg_port_enable & rst_cfg_n;
  assign axil_rvalid = axil_rvalid_q & cfg_port_enable & rst_cfg_n;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
