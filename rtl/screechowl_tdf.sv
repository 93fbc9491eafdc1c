// Screechowl-TDF top level
module screechowl_tdf #(
  parameter int PORT_FIFO_DEPTH = 6
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_p0,
  input  logic         clk_p1,
  input  logic         clk_p2,
  input  logic         clk_p3,
  input  logic         rst_n,
  input  logic [3:0]   port_rst_n,
  input  logic         sf_strobe,

  // vectoring engine, downstream
  output logic         vec_ds_valid,
  output logic         vec_ds_first,
  output logic         vec_ds_error,
  output logic [3:0]   vec_ds_tag,
  output logic [255:0] vec_ds_data,

  // vectoring engine, upstream
  input  logic         vec_us_valid,
  input  logic         vec_us_first,
  input  logic [3:0]   vec_us_tag,
  input  logic [255:0] vec_us_data,

  // port 0
  input  logic         p0_ds_valid,
  output logic         p0_ds_ready,
  input  logic         p0_ds_first,
  input  logic [3:0]   p0_ds_tag,
  input  logic [63:0]  p0_ds_data,
  output logic         p0_us_valid,
  input  logic         p0_us_ready,
  output logic         p0_us_first,
  output logic [3:0]   p0_us_tag,
  output logic [63:0]  p0_us_data,

  // port 1
  input  logic         p1_ds_valid,
  output logic         p1_ds_ready,
  input  logic         p1_ds_first,
  input  logic [3:0]   p1_ds_tag,
  input  logic [63:0]  p1_ds_data,
  output logic         p1_us_valid,
  input  logic         p1_us_ready,
  output logic         p1_us_first,
  output logic [3:0]   p1_us_tag,
  output logic [63:0]  p1_us_data,

  // port 2
  input  logic         p2_ds_valid,
  output logic         p2_ds_ready,
  input  logic         p2_ds_first,
  input  logic [3:0]   p2_ds_tag,
  input  logic [63:0]  p2_ds_data,
  output logic         p2_us_valid,
  input  logic         p2_us_ready,
  output logic         p2_us_first,
  output logic [3:0]   p2_us_tag,
  output logic [63:0]  p2_us_data,

  // port 3
  input  logic         p3_ds_valid,
  output logic         p3_ds_ready,
  input  logic         p3_ds_first,
  input  logic [3:0]   p3_ds_tag,
  input  logic [63:0]  p3_ds_data,
  output logic         p3_us_valid,
  input  logic         p3_us_ready,
  output logic         p3_us_first,
  output logic [3:0]   p3_us_tag,
  output logic [63:0]  p3_us_data,

  // AXI4-Lite configuration slave
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import tdf_pkg::*;

  // port links as arrays
  logic [PORTS-1:0]       port_clk;
  logic [PORTS-1:0]       link_ds_valid;
  logic [PORTS-1:0]       link_ds_ready;
  logic [PORTS-1:0]       link_ds_first;
  logic [PORTS-1:0][3:0]  link_ds_tag;
  logic [PORTS-1:0][63:0] link_ds_data;
  logic [PORTS-1:0]       link_us_valid;
  logic [PORTS-1:0]       link_us_ready;
  logic [PORTS-1:0]       link_us_first;
  logic [PORTS-1:0][3:0]  link_us_tag;
  logic [PORTS-1:0][63:0] link_us_data;

  assign port_clk      = {clk_p3, clk_p2, clk_p1, clk_p0};
  assign link_ds_valid = {p3_ds_valid, p2_ds_valid, p1_ds_valid, p0_ds_valid};
  assign link_ds_first = {p3_ds_first, p2_ds_first, p1_ds_first, p0_ds_first};
  assign link_ds_tag   = {p3_ds_tag, p2_ds_tag, p1_ds_tag, p0_ds_tag};
  assign link_ds_data  = {p3_ds_data, p2_ds_data, p1_ds_data, p0_ds_data};
  assign link_us_ready = {p3_us_ready, p2_us_ready, p1_us_ready, p0_us_ready};

  assign {p3_ds_ready, p2_ds_ready, p1_ds_ready, p0_ds_ready} = link_ds_ready;
  assign {p3_us_valid, p2_us_valid, p1_us_valid, p0_us_valid} = link_us_valid;
  assign {p3_us_first, p2_us_first, p1_us_first, p0_us_first} = link_us_first;
  assign {p3_us_tag, p2_us_tag, p1_us_tag, p0_us_tag}         = link_us_tag;
  assign {p3_us_data, p2_us_data, p1_us_data, p0_us_data}     = link_us_data;

  // scan chains are stitched by the flow, which also reads scan_in
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_in_unread;
  assign scan_in_unread = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // core reset
  logic core_rst_n;

  tdf_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // configuration and status
  config_t          cfg;
  status_t          status;
  logic [31:0]      flags_clear;
  logic [31:0]      flag_set;
  logic [PORTS-1:0] commit_set;
  logic [PORTS-1:0] release_ready;

  logic             rmc_win_req;
  logic             rmc_win_write;
  logic [7:0]       rmc_win_addr;
  logic [31:0]      rmc_win_wdata;
  logic [3:0]       rmc_win_wstrb;
  logic             rmc_win_ack;
  logic [31:0]      rmc_win_rdata;
  logic             rmc_win_error;

  logic             probe_win_req;
  logic             probe_win_write;
  logic [9:0]       probe_win_addr;
  logic [7:0]       probe_win_wdata;
  logic             probe_win_ack;
  logic [7:0]       probe_win_rdata;

  tdf_axi_regs u_regs (
    .clk             (clk_cfg),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .cfg             (cfg),
    .status          (status),
    .flags_clear     (flags_clear),
    .commit_set      (commit_set),
    .release_ready   (release_ready),
    .rmc_win_req     (rmc_win_req),
    .rmc_win_write   (rmc_win_write),
    .rmc_win_addr    (rmc_win_addr),
    .rmc_win_wdata   (rmc_win_wdata),
    .rmc_win_wstrb   (rmc_win_wstrb),
    .rmc_win_ack     (rmc_win_ack),
    .rmc_win_rdata   (rmc_win_rdata),
    .rmc_win_error   (rmc_win_error),
    .probe_win_req   (probe_win_req),
    .probe_win_write (probe_win_write),
    .probe_win_addr  (probe_win_addr),
    .probe_win_wdata (probe_win_wdata),
    .probe_win_ack   (probe_win_ack),
    .probe_win_rdata (probe_win_rdata)
  );

  // scheduler
  logic                  running;
  logic                  period_start;
  logic [10:0]           period_cycle;
  logic [3:0]            period_tag;
  logic                  period_sync;
  logic                  cur_ds;
  period_t [PORTS-1:0]   cur_period;
  period_t [PORTS-1:0]   next_period;
  seq_t                  vr;
  seq_t [PORTS-1:0]      lane_written_base;
  logic [PORTS-1:0][11:0] lane_written_count;
  logic                  rd_issue;
  logic [8:0]            rd_addr;
  logic                  rd_first;
  logic [3:0]            rd_tag;
  logic [PORTS-1:0]      rd_port_en;
  logic                  probe_rd_en;
  logic [9:0]            probe_rd_addr;
  logic [7:0]            probe_rd_data;
  logic [15:0]           strobe_count;
  logic [5:0]            symbol_index;
  logic [3:0]            frame_index;
  logic [15:0]           sf_count;
  logic [9:0]            probe_index;
  logic [31:0]           flags;

  tdf_scheduler u_scheduler (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cfg                (cfg),
    .sf_strobe          (sf_strobe),
    .flags_clear        (flags_clear),
    .flag_set           (flag_set),
    .flags              (flags),
    .strobe_count       (strobe_count),
    .symbol_index       (symbol_index),
    .frame_index        (frame_index),
    .sf_count           (sf_count),
    .probe_index        (probe_index),
    .probe_rd_en        (probe_rd_en),
    .probe_rd_addr      (probe_rd_addr),
    .probe_rd_data      (probe_rd_data),
    .running            (running),
    .period_start       (period_start),
    .period_cycle       (period_cycle),
    .period_tag         (period_tag),
    .period_sync        (period_sync),
    .cur_ds             (cur_ds),
    .cur_period         (cur_period),
    .next_period        (next_period),
    .vr                 (vr),
    .lane_written_base  (lane_written_base),
    .lane_written_count (lane_written_count),
    .rd_issue           (rd_issue),
    .rd_addr            (rd_addr),
    .rd_first           (rd_first),
    .rd_tag             (rd_tag),
    .rd_port_en         (rd_port_en)
  );

  // probe store
  tdf_probe_store u_probe (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .sched_rd_en   (probe_rd_en),
    .sched_rd_addr (probe_rd_addr),
    .sched_rd_data (probe_rd_data),
    .win_req       (probe_win_req),
    .win_write     (probe_win_write),
    .win_addr      (probe_win_addr),
    .win_wdata     (probe_win_wdata),
    .win_ack       (probe_win_ack),
    .win_rdata     (probe_win_rdata)
  );

  // upstream beats in
  logic         beat_valid;
  logic [9:0]   beat_index;
  logic         beat_first;
  logic [3:0]   beat_tag;
  logic [255:0] beat_data;
  logic         beat_sync;
  seq_t         vw;
  seq_t         vw_end;
  logic         us_start;
  seq_t         us_start_seq;
  logic         us_cadence_event;
  logic         us_window_event;
  logic         us_frame_event;

  tdf_beat_in u_beat_in (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .running        (running),
    .period_start   (period_start),
    .period_cycle   (period_cycle),
    .period_tag     (period_tag),
    .period_sync    (period_sync),
    .cur_ds         (cur_ds),
    .vec_us_valid   (vec_us_valid),
    .vec_us_first   (vec_us_first),
    .vec_us_tag     (vec_us_tag),
    .vec_us_data    (vec_us_data),
    .beat_valid     (beat_valid),
    .beat_index     (beat_index),
    .beat_first     (beat_first),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .beat_sync      (beat_sync),
    .vw             (vw),
    .vw_end         (vw_end),
    .us_start       (us_start),
    .us_start_seq   (us_start_seq),
    .cadence_event  (us_cadence_event),
    .window_event   (us_window_event),
    .frame_event    (us_frame_event)
  );

  // per-port core-side signals
  logic [PORTS-1:0]          port_flag;
  logic [PORTS-1:0]          lane_wr_valid;
  logic [PORTS-1:0][8:0]     lane_wr_addr;
  logic [PORTS-1:0][31:0]    lane_wr_even;
  logic [PORTS-1:0][31:0]    lane_wr_odd;
  logic [PORTS-1:0]          lane_wr_grant;
  logic [PORTS-1:0]          feed_rd_req;
  logic [PORTS-1:0][8:0]     feed_rd_addr;
  logic [PORTS-1:0]          feed_rd_grant;
  logic [PORTS-1:0]          feed_rd_valid;
  logic [PORTS-1:0][31:0]    bank_even_data;
  logic [PORTS-1:0][31:0]    bank_odd_data;
  logic [PORTS-1:0]          feed_pending;
  seq_t [PORTS-1:0]          feed_fr;
  logic [PORTS-1:0]          rmc_rd_req;
  logic [PORTS-1:0][4:0]     rmc_rd_addr;
  logic [PORTS-1:0]          rmc_rd_grant;
  logic [PORTS-1:0]          rmc_rd_valid;
  logic [31:0]               rmc_rd_data;
  logic [PORTS-1:0]          rmc_wr_req;
  logic [PORTS-1:0][4:0]     rmc_wr_addr;
  logic [PORTS-1:0][31:0]    rmc_wr_data;
  logic [PORTS-1:0]          rmc_wr_grant;
  logic [PORTS-1:0]          ds_commit;
  logic [PORTS-1:0]          commit_clear;
  logic [PORTS-1:0]          us_ready;
  logic [PORTS-1:0]          frame_done;
  logic [PORTS-1:0][7:0]     us_count;
  logic [PORTS-1:0][63:0]    err_data;
  logic [PORTS-1:0]          ds_framing_event;
  logic [PORTS-1:0]          rmc_idle_event;
  logic [PORTS-1:0]          rmc_abort_event;
  logic [PORTS-1:0]          rmc_drop_event;
  logic [PORTS-1:0]          us_overrun_event;
  logic                      error_drop_event;

  for (genvar n = 0; n < PORTS; n++) begin : g_port

    logic  port_rst_raw_n;
    logic  port_rst_sync_n;
    logic  port_hold;
    logic  ds_fifo_valid;
    pair_t ds_fifo_word;
    logic  ds_fifo_full;
    logic  ds_fifo_pop;
    pair_t ds_fifo_head;
    logic  ds_fifo_empty;
    logic  us_fifo_valid;
    pair_t us_fifo_word;
    logic  us_fifo_full;
    logic  us_fifo_pop;
    pair_t us_fifo_head;
    logic  us_fifo_empty;

    // port reset and its flag in the core domain
    assign port_rst_raw_n = rst_n & port_rst_n[n];

    tdf_reset_sync u_reset (
      .clk       (port_clk[n]),
      .rst_in_n  (port_rst_raw_n),
      .test_mode (test_mode),
      .rst_out_n (port_rst_sync_n)
    );

    tdf_sync_bit #(.RESET_VALUE(1'b1)) u_flag_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (~port_rst_sync_n),
      .q     (port_flag[n])
    );

    tdf_sync_bit #(.RESET_VALUE(1'b1)) u_hold_sync (
      .clk   (port_clk[n]),
      .rst_n (port_rst_sync_n),
      .d     (port_flag[n]),
      .q     (port_hold)
    );

    // port engine on the port clock
    tdf_port_engine u_engine (
      .clk           (port_clk[n]),
      .rst_n         (port_rst_sync_n),
      .hold          (port_hold),
      .scan_en       (scan_en),
      .ds_valid      (link_ds_valid[n]),
      .ds_ready      (link_ds_ready[n]),
      .ds_first      (link_ds_first[n]),
      .ds_tag        (link_ds_tag[n]),
      .ds_data       (link_ds_data[n]),
      .us_valid      (link_us_valid[n]),
      .us_ready      (link_us_ready[n]),
      .us_first      (link_us_first[n]),
      .us_tag        (link_us_tag[n]),
      .us_data       (link_us_data[n]),
      .ds_fifo_valid (ds_fifo_valid),
      .ds_fifo_word  (ds_fifo_word),
      .ds_fifo_full  (ds_fifo_full),
      .us_fifo_empty (us_fifo_empty),
      .us_fifo_head  (us_fifo_head),
      .us_fifo_pop   (us_fifo_pop)
    );

    // downstream FIFO, port to core
    tdf_async_fifo #(.WIDTH(PAIR_BITS), .DEPTH(PORT_FIFO_DEPTH)) u_ds_fifo (
      .scan_en  (scan_en),
      .wr_clk   (port_clk[n]),
      .wr_rst_n (port_rst_sync_n),
      .wr_flush (1'b0),
      .wr_valid (ds_fifo_valid),
      .wr_data  (ds_fifo_word),
      .wr_full  (ds_fifo_full),
      .rd_clk   (clk_core),
      .rd_rst_n (core_rst_n),
      .rd_flush (port_flag[n]),
      .rd_pop   (ds_fifo_pop),
      .rd_data  (ds_fifo_head),
      .rd_empty (ds_fifo_empty)
    );

    // upstream FIFO, core to port
    tdf_async_fifo #(.WIDTH(PAIR_BITS), .DEPTH(PORT_FIFO_DEPTH)) u_us_fifo (
      .scan_en  (scan_en),
      .wr_clk   (clk_core),
      .wr_rst_n (core_rst_n),
      .wr_flush (port_flag[n]),
      .wr_valid (us_fifo_valid),
      .wr_data  (us_fifo_word),
      .wr_full  (us_fifo_full),
      .rd_clk   (port_clk[n]),
      .rd_rst_n (port_rst_sync_n),
      .rd_flush (1'b0),
      .rd_pop   (us_fifo_pop),
      .rd_data  (us_fifo_head),
      .rd_empty (us_fifo_empty)
    );

    // downstream lane
    tdf_ds_lane u_ds_lane (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .flush          (port_flag[n]),
      .tone_amp       (cfg.tone_amp),
      .rmc_start      (cfg.rmc_start[n]),
      .running        (running),
      .period_tag     (period_tag),
      .cur_period     (cur_period[n]),
      .next_period    (next_period[n]),
      .vr             (vr),
      .vw             (vw),
      .feed_pending   (feed_pending[n]),
      .feed_fr        (feed_fr[n]),
      .fifo_empty     (ds_fifo_empty),
      .fifo_head      (ds_fifo_head),
      .fifo_pop       (ds_fifo_pop),
      .wr_valid       (lane_wr_valid[n]),
      .wr_addr        (lane_wr_addr[n]),
      .wr_even        (lane_wr_even[n]),
      .wr_odd         (lane_wr_odd[n]),
      .wr_grant       (lane_wr_grant[n]),
      .written_base   (lane_written_base[n]),
      .written_count  (lane_written_count[n]),
      .rmc_rd_req     (rmc_rd_req[n]),
      .rmc_rd_addr    (rmc_rd_addr[n]),
      .rmc_rd_grant   (rmc_rd_grant[n]),
      .rmc_rd_valid   (rmc_rd_valid[n]),
      .rmc_rd_data    (rmc_rd_data),
      .commit         (ds_commit[n]),
      .commit_clear   (commit_clear[n]),
      .framing_event  (ds_framing_event[n]),
      .idle_event     (rmc_idle_event[n]),
      .abort_event    (rmc_abort_event[n])
    );

    // upstream feed
    tdf_us_feed u_us_feed (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .flush         (port_flag[n]),
      .running       (running),
      .period_start  (period_start),
      .cur_ds        (cur_ds),
      .vw            (vw),
      .vw_end        (vw_end),
      .us_start      (us_start),
      .us_start_seq  (us_start_seq),
      .rd_req        (feed_rd_req[n]),
      .rd_addr       (feed_rd_addr[n]),
      .rd_grant      (feed_rd_grant[n]),
      .rd_valid      (feed_rd_valid[n]),
      .rd_even       (bank_even_data[n]),
      .rd_odd        (bank_odd_data[n]),
      .fifo_full     (us_fifo_full),
      .fifo_valid    (us_fifo_valid),
      .fifo_word     (us_fifo_word),
      .pending       (feed_pending[n]),
      .fr            (feed_fr[n]),
      .overrun_event (us_overrun_event[n])
    );

    // upstream lane
    tdf_us_lane u_us_lane (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .flush        (port_flag[n]),
      .tone_amp     (cfg.tone_amp),
      .err_shift    (cfg.err_shift),
      .err_width_m1 (cfg.err_width_m1),
      .rmc_start    (cfg.rmc_start[n]),
      .cur_period   (cur_period[n]),
      .beat_valid   (beat_valid),
      .beat_index   (beat_index),
      .beat_data    (beat_data[64*n +: 64]),
      .err_data     (err_data[n]),
      .rmc_wr_req   (rmc_wr_req[n]),
      .rmc_wr_addr  (rmc_wr_addr[n]),
      .rmc_wr_data  (rmc_wr_data[n]),
      .rmc_wr_grant (rmc_wr_grant[n]),
      .us_ready     (us_ready[n]),
      .frame_done   (frame_done[n]),
      .drop_event   (rmc_drop_event[n])
    );

    // Both banks of a column see the same requests, so the even bank's
    // grants serve the pair.
    logic even_wr_grant;
    logic even_rd_grant;
    logic even_feed_valid;

    assign lane_wr_grant[n] = even_wr_grant;
    assign feed_rd_grant[n] = even_rd_grant;
    assign feed_rd_valid[n] = even_feed_valid;

    tdf_bank u_bank_even (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .us_wr_valid     (beat_valid),
      .us_wr_addr      (beat_index[8:0]),
      .us_wr_data      (beat_data[64*n +: 32]),
      .lane_wr_valid   (lane_wr_valid[n]),
      .lane_wr_addr    (lane_wr_addr[n]),
      .lane_wr_data    (lane_wr_even[n]),
      .lane_wr_grant   (even_wr_grant),
      .ds_rd_valid     (rd_port_en[n]),
      .ds_rd_addr      (rd_addr),
      .feed_rd_valid   (feed_rd_req[n]),
      .feed_rd_addr    (feed_rd_addr[n]),
      .feed_rd_grant   (even_rd_grant),
      .rd_data         (bank_even_data[n]),
      .feed_data_valid (even_feed_valid)
    );

    tdf_bank u_bank_odd (
      .clk             (clk_core),
      .rst_n           (core_rst_n),
      .us_wr_valid     (beat_valid),
      .us_wr_addr      (beat_index[8:0]),
      .us_wr_data      (beat_data[64*n+32 +: 32]),
      .lane_wr_valid   (lane_wr_valid[n]),
      .lane_wr_addr    (lane_wr_addr[n]),
      .lane_wr_data    (lane_wr_odd[n]),
      .lane_wr_grant   (),
      .ds_rd_valid     (rd_port_en[n]),
      .ds_rd_addr      (rd_addr),
      .feed_rd_valid   (feed_rd_req[n]),
      .feed_rd_addr    (feed_rd_addr[n]),
      .feed_rd_grant   (),
      .rd_data         (bank_odd_data[n]),
      .feed_data_valid ()
    );

  end

  // downstream beats and error beats out
  tdf_beat_out u_beat_out (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rd_issue       (rd_issue),
    .rd_first       (rd_first),
    .rd_tag         (rd_tag),
    .rd_port_en     (rd_port_en),
    .bank_even_data (bank_even_data),
    .bank_odd_data  (bank_odd_data),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_tag       (beat_tag),
    .beat_sync      (beat_sync),
    .err_data       (err_data),
    .vec_ds_valid   (vec_ds_valid),
    .vec_ds_first   (vec_ds_first),
    .vec_ds_error   (vec_ds_error),
    .vec_ds_tag     (vec_ds_tag),
    .vec_ds_data    (vec_ds_data),
    .drop_event     (error_drop_event)
  );

  // RMC buffer
  tdf_rmc_buffer u_rmc (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .ds_rd_req     (rmc_rd_req),
    .ds_rd_addr    (rmc_rd_addr),
    .ds_rd_grant   (rmc_rd_grant),
    .ds_rd_valid   (rmc_rd_valid),
    .ds_rd_data    (rmc_rd_data),
    .us_wr_req     (rmc_wr_req),
    .us_wr_addr    (rmc_wr_addr),
    .us_wr_data    (rmc_wr_data),
    .us_wr_grant   (rmc_wr_grant),
    .commit_clear  (commit_clear),
    .frame_done    (frame_done),
    .commit_set    (commit_set),
    .release_ready (release_ready),
    .ds_commit     (ds_commit),
    .us_ready      (us_ready),
    .us_count      (us_count),
    .win_req       (rmc_win_req),
    .win_write     (rmc_win_write),
    .win_addr      (rmc_win_addr),
    .win_wdata     (rmc_win_wdata),
    .win_wstrb     (rmc_win_wstrb),
    .win_ack       (rmc_win_ack),
    .win_rdata     (rmc_win_rdata),
    .win_error     (rmc_win_error)
  );

  // sticky flag events
  always_comb begin
    flag_set                                    = '0;
    flag_set[FLAG_US_CADENCE]                   = us_cadence_event;
    flag_set[FLAG_US_WINDOW]                    = us_window_event;
    flag_set[FLAG_US_FRAME]                     = us_frame_event;
    flag_set[FLAG_ERROR_DROP]                   = error_drop_event;
    flag_set[FLAG_DS_FRAMING +: PORTS]          = ds_framing_event;
    flag_set[FLAG_US_OVERRUN +: PORTS]          = us_overrun_event;
    flag_set[FLAG_RMC_IDLE +: PORTS]            = rmc_idle_event;
    flag_set[FLAG_RMC_US_DROP +: PORTS]         = rmc_drop_event;
    flag_set[FLAG_RMC_ABORT +: PORTS]           = rmc_abort_event;
  end

  // status to the register file
  always_comb begin
    status.running      = running;
    status.strobe_count = strobe_count;
    status.symbol_index = symbol_index;
    status.frame_index  = frame_index;
    status.sf_count     = sf_count;
    status.probe_index  = probe_index;
    status.flags        = flags;
    status.port_flag    = port_flag;
    status.ds_commit    = ds_commit;
    status.us_ready     = us_ready;
    status.us_count     = us_count;
  end

endmodule
