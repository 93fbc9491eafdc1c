// Screechowl-TDF self-checking top-level testbench
module screechowl_tdf_tb;
  import tdf_model_pkg::*;

  // limits of the specification and margins of the bench
  localparam int HOLDOFF_LIMIT = 120;
  localparam int GAP_LIMIT = 240;
  localparam int REJOIN_PERIODS = 3;
  localparam int LATENCY_MARGIN = 40;
  localparam int JOIN_MARGIN = 64;
  localparam int SETTLE_CYCLES = 24;
  localparam int REGISTER_READ_LIMIT = 4;
  localparam int WINDOW_ACCESS_LIMIT = 20;
  localparam int NEVER = 32'h7FFF_FFFF;
  localparam int STRAY_PAIRS = 4;
  localparam int STRAY_CYCLE = 300;
  localparam int STALL_CYCLES = 1300;
  localparam real READ_END_EARLY = -3.5;
  localparam real READ_END_LATE = -2.5;

  // sink ready patterns
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LAG = 2;
  localparam int SINK_DELAY = 3;

  // outcome of an upstream RMC symbol
  localparam int US_WRITE = 0;
  localparam int US_DROP = 1;
  localparam int US_EITHER = 2;
  localparam int US_DISTURBED = 3;

  // upstream symbol rules of single runs: may end short, or must arrive whole
  localparam int US_RULE_CUT = 1;
  localparam int US_RULE_WHOLE = 2;

  // run settings
  string test_name;
  int    seed;
  real   period_ns = 0.0;
  real   core_half;
  real   port_half;
  int    errors = 0;
  logic [63:0] random_state;

  // clocks, resets and strobe
  logic       clk_core;
  logic       clk_cfg;
  wire  [3:0] clk_p;
  logic       rst_n;
  logic [3:0] port_rst_n;
  logic       sf_strobe;
  int         cycle;
  bit         port_clock_run [4];
  bit         port_clock_stopped [4];
  real        port_phase [4];

  // vectoring buses
  logic         vec_ds_valid;
  logic         vec_ds_first;
  logic         vec_ds_error;
  logic [3:0]   vec_ds_tag;
  logic [255:0] vec_ds_data;
  logic         vec_us_valid;
  logic         vec_us_first;
  logic [3:0]   vec_us_tag;
  logic [255:0] vec_us_data;

  // port links
  wire  [3:0]  ds_valid;
  wire  [3:0]  ds_ready;
  wire  [3:0]  ds_first;
  wire  [3:0]  ds_tag [4];
  wire  [63:0] ds_data [4];
  wire  [3:0]  us_valid;
  wire  [3:0]  us_ready;
  wire  [3:0]  us_first;
  wire  [3:0]  us_tag [4];
  wire  [63:0] us_data [4];

  // AXI4-Lite
  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [15:0] scan_out;

  screechowl_tdf dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_p0       (clk_p[0]),
    .clk_p1       (clk_p[1]),
    .clk_p2       (clk_p[2]),
    .clk_p3       (clk_p[3]),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .sf_strobe    (sf_strobe),
    .vec_ds_valid (vec_ds_valid),
    .vec_ds_first (vec_ds_first),
    .vec_ds_error (vec_ds_error),
    .vec_ds_tag   (vec_ds_tag),
    .vec_ds_data  (vec_ds_data),
    .vec_us_valid (vec_us_valid),
    .vec_us_first (vec_us_first),
    .vec_us_tag   (vec_us_tag),
    .vec_us_data  (vec_us_data),
    .p0_ds_valid  (ds_valid[0]),
    .p0_ds_ready  (ds_ready[0]),
    .p0_ds_first  (ds_first[0]),
    .p0_ds_tag    (ds_tag[0]),
    .p0_ds_data   (ds_data[0]),
    .p0_us_valid  (us_valid[0]),
    .p0_us_ready  (us_ready[0]),
    .p0_us_first  (us_first[0]),
    .p0_us_tag    (us_tag[0]),
    .p0_us_data   (us_data[0]),
    .p1_ds_valid  (ds_valid[1]),
    .p1_ds_ready  (ds_ready[1]),
    .p1_ds_first  (ds_first[1]),
    .p1_ds_tag    (ds_tag[1]),
    .p1_ds_data   (ds_data[1]),
    .p1_us_valid  (us_valid[1]),
    .p1_us_ready  (us_ready[1]),
    .p1_us_first  (us_first[1]),
    .p1_us_tag    (us_tag[1]),
    .p1_us_data   (us_data[1]),
    .p2_ds_valid  (ds_valid[2]),
    .p2_ds_ready  (ds_ready[2]),
    .p2_ds_first  (ds_first[2]),
    .p2_ds_tag    (ds_tag[2]),
    .p2_ds_data   (ds_data[2]),
    .p2_us_valid  (us_valid[2]),
    .p2_us_ready  (us_ready[2]),
    .p2_us_first  (us_first[2]),
    .p2_us_tag    (us_tag[2]),
    .p2_us_data   (us_data[2]),
    .p3_ds_valid  (ds_valid[3]),
    .p3_ds_ready  (ds_ready[3]),
    .p3_ds_first  (ds_first[3]),
    .p3_ds_tag    (ds_tag[3]),
    .p3_ds_data   (ds_data[3]),
    .p3_us_valid  (us_valid[3]),
    .p3_us_ready  (us_ready[3]),
    .p3_us_first  (us_first[3]),
    .p3_us_tag    (us_tag[3]),
    .p3_us_data   (us_data[3]),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // bench state

  // configuration mirror and shadows of the block's memories

  config_t       cfg;
  logic [4095:0] sync_stream;
  logic [7:0]    probe_shadow [1024];
  rmc_frame_t    ds_frame_shadow [4];
  bit            commit_shadow [4];
  bit            commit_pending [4];
  bit            ready_shadow [4];
  bit            release_pending [4];
  int            us_count_shadow [4];
  rmc_frame_t    us_frame_shadow [4];


  // common frame model
  typedef struct {
    int start;
    int number;
    int run_base;
    int superframes;
    int probe;
    int end_low;
    int end_high;
  } segment_t;

  segment_t segments [$];
  int       strobe_count_model;
  int       start_count_model;
  bit       enable_model;
  bit       auto_strobe;
  int       run_base_number;


  int        flag_event_cycle [32][$];
  bit        flag_event_required [32][$];
  bit [31:0] flags_static_allowed;
  int        flags_last_clear;


  typedef struct {
    int          ticket;
    int          kind;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [15:0] read_address;
  } axi_request_t;

  axi_request_t axi_queue [$];
  bit           axi_trace;
  int           axi_tickets;
  bit           axi_busy;
  bit           axi_done [int];
  logic [31:0]  axi_result_data [int];
  logic [1:0]   axi_result_response [int];
  logic [1:0]   axi_result_read_response [int];
  int       axi_bready_delay_max;
  int       axi_rready_delay_max;
  int       axi_last_latency;
  int       register_read_latency_max;
  int       window_access_latency_max;
  bit       axi_check_latency;


  int         rmc_join_cycle [int];
  bit         rmc_frame_ok [int];
  bit         rmc_idle_ok [int];
  rmc_frame_t rmc_frame_value [int];
  int         rmc_choice [int];
  bit         rmc_disturbed [int];
  int         commit_cycle [4];


  int  port_epoch [4];
  int  port_assert_cycle [4];
  int  port_release_cycle [4];
  int  negedges_since_release [4];
  int  rejoin_release [4];
  int  rejoin_worst;
  bit  source_abandon [4];
  int  core_release_cycle;


  real pair_sent_at [int][];
  bit  ds_loose [int];
  int  lead_pairs [4];
  bit  zero_lead_port [4];
  bit  source_enable [4];
  bit  source_eager [4];
  int  source_limit;
  int  source_symbol_now [4];
  int  source_pair_now [4];
  bit  measure_holdoff [4];
  real last_pair_offset [int];
  int  holdoff_worst [4];
  int  holdoff_total [4];
  int  ds_pairs_sent [4];


  us_link_scoreboard us_board [4];
  int  sink_mode [4];
  int  sink_percent [4];
  int  sink_stall_period [4];
  int  sink_lag [4];
  int  us_beat_at [int][];
  int  stray_period [4];
  int  stray_first_cycle [4];
  int  sink_taken [4];
  bit  measure_gap [4];
  int  gap_worst [4];
  int  gap_total [4];
  int  us_first_taken [int];


  bit           us_enable;
  int           us_limit;
  int           us_start_low;
  int           us_start_high;
  int           us_start_override [int];
  int           us_cadence_break [int];
  bit           us_extra_beat [int];
  int           us_stray_beat [int];
  bit           us_spread;
  int           us_plan [$];
  int           us_plan_period;
  int           us_plan_next;
  int           us_beats_written;
  bit           us_stream_active;
  int           us_beat_cycles [$];
  int           us_rmc_decision [int];
  rmc_frame_t   us_rmc_frame [int];

  typedef struct {
    logic         first;
    logic [3:0]   tag;
    logic [255:0] data;
    bit   [3:0]   loose;
  } error_beat_t;

  error_beat_t error_expect [int];


  int  ds_tones_ok [int];
  int  ds_exact_pairs [int];
  int  ds_beats_checked;
  int  error_beats_checked;
  bit  vec_ds_check;


  // stalls, cuts and symbol rules of single runs
  int  sink_stall_from [4];
  int  sink_stall_until [4];
  int  us_halt_period;
  int  us_halt_beats;
  int  us_symbol_rule [int];
  int  source_cut [int];
  bit  source_jump [4];
  int  us_report [$];
  int  us_written_end [$];
  int  sink_hold_pairs;
  int  sink_hold_until [int];
  logic [31:0] flags_seen;

  // AXI responses: the first cycle in which bvalid or rvalid is high
  int   bvalid_rise_cycle;
  int   rvalid_rise_cycle;
  logic bvalid_before;
  logic rvalid_before;
  int   write_latency;
  int   read_latency;
  int   answer_parity;


  bit software_run;
  bit software_manual;
  bit software_busy;
  int software_next;
  bit ds_refresh [4];
  int ds_refresh_words;
  bit us_release [4];
  bit flags_every_period;


  // ---------------------------------------------------------------------------------------------
  // reporting and random numbers

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR t=%0.3f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic int unsigned random_word();
    logic [63:0] mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed = mix64(random_state);
    return mixed[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  function automatic logic [63:0] random_pair();
    return {random_word(), random_word()};
  endfunction

  // fractional core cycle number of the current time
  function automatic real core_position();
    return ($realtime - core_half) / period_ns + 1.0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // clocks

  // Configuration toggles on every core rising edge in the same step, so both trees see one edge.
  initial begin
    clk_core = 1'b0;
    clk_cfg = 1'b0;
    cycle = 0;
    wait (period_ns > 0.0);
    #(core_half);
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      cycle = cycle + 1;
      #(core_half);
      clk_core = 1'b0;
      #(core_half);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // common frame model: segments of periods that follow each other from a start or a realignment

  function automatic int segment_of_cycle(int at_cycle);
    for (int index = segments.size() - 1; index >= 0; index--)
      if (segments[index].start <= at_cycle)
        return (at_cycle < segments[index].end_high) ? index : -1;
    return -1;
  endfunction

  function automatic int segment_of_number(int number);
    for (int index = segments.size() - 1; index >= 0; index--)
      if (segments[index].number <= number)
        return index;
    return -1;
  endfunction

  function automatic bit model_running();
    return segments.size() > 0 && segments[$].end_low == NEVER;
  endfunction

  function automatic int period_at(int at_cycle);
    int index;
    index = segment_of_cycle(at_cycle);
    if (index < 0)
      return -1;
    return segments[index].number + (at_cycle - segments[index].start) / SYMBOL_CYCLES;
  endfunction

  function automatic int period_start(int number);
    int index;
    index = segment_of_number(number);
    return segments[index].start + (number - segments[index].number) * SYMBOL_CYCLES;
  endfunction

  function automatic position_t position_of(int number);
    int index;
    index = segment_of_number(number);
    return period_position(cfg, number - segments[index].number);
  endfunction

  function automatic int tag_of(int number);
    return (number - segments[segment_of_number(number)].run_base) % 16;
  endfunction

  function automatic int superframe_of(int number);
    return (segments[segment_of_number(number)].superframes + position_of(number).superframes) % 65536;
  endfunction

  function automatic int probe_index_of(int number);
    int index;
    index = segments[segment_of_number(number)].probe;
    repeat (position_of(number).superframes)
      index = probe_advance(index, int'(cfg.probe_last));
    return index;
  endfunction

  function automatic bit downstream_of(int number);
    return position_of(number).downstream;
  endfunction

  function automatic kind_t kind_of(int number, int port);
    position_t position;
    position = position_of(number);
    return symbol_kind(cfg, position.symbol, position.frame, port);
  endfunction

  function automatic int element_of(int number, int port);
    return probe_element(probe_shadow[probe_index_of(number)], port);
  endfunction

  function automatic int next_downstream(int after);
    for (int number = after + 1; number < after + 130; number++)
      if (downstream_of(number))
        return number;
    return NEVER;
  endfunction

  function automatic int issue_cycle(int number, int pair);
    return period_start(number) + ds_issue_cycle(int'(cfg.read_start), pair);
  endfunction

  // strobe seen by the scheduler in cycle at_cycle
  function automatic void strobe_model(int at_cycle);
    int       cut;
    segment_t segment;
    strobe_count_model = (strobe_count_model + 1) % 65536;
    if (model_running() && at_cycle + 4 > segments[$].start) begin
      cut = period_at(at_cycle + 4);
      if (cut >= 0 && period_start(cut) == at_cycle + 4 && position_of(cut).symbol == 0 && position_of(cut).frame == 0)
        return;
      cut = period_at(at_cycle + 3);
      segment.start = at_cycle + 4;
      segment.number = cut + 1;
      segment.run_base = segments[$].run_base;
      segment.superframes = (superframe_of(cut) + 1) % 65536;
      segment.probe = probe_advance(probe_index_of(cut), int'(cfg.probe_last));
      segment.end_low = NEVER;
      segment.end_high = NEVER;
      segments[$].end_low = at_cycle + 4;
      segments[$].end_high = at_cycle + 4;
      segments.push_back(segment);
      flag_event(FLAG_REALIGN, 1'b1, at_cycle + 8);
      $display("note: cycle %0d realignment strobe, superframe %0d starts at cycle %0d", at_cycle, segment.superframes,
               segment.start);
    end else if (!model_running() && enable_model && strobe_count_model == start_count_model) begin
      segment.start = at_cycle + 4;
      segment.number = run_base_number;
      segment.run_base = run_base_number;
      segment.superframes = int'(cfg.sf_preset);
      segment.probe = int'(cfg.probe_preset);
      segment.end_low = NEVER;
      segment.end_high = NEVER;
      segments.push_back(segment);
      software_next = run_base_number;
      $display("note: cycle %0d start strobe, period %0d begins at cycle %0d", at_cycle, segment.number, segment.start);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // FLAGS bookkeeping: an event makes its bit allowed, and required once it is old enough

  function automatic void flag_event(int bit_index, bit required, int at_cycle);
    flag_event_cycle[bit_index].push_back(at_cycle);
    flag_event_required[bit_index].push_back(required);
  endfunction

  function automatic void flag_events_clear();
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      flag_event_cycle[bit_index].delete();
      flag_event_required[bit_index].delete();
    end
  endfunction

  task automatic check_flags(string where);
    logic [31:0] value;
    int          read_cycle;
    bit          required;
    bit          allowed;
    int          kept_cycle [$];
    bit          kept_required [$];
    read_cycle = cycle;
    read_register(REG_FLAGS, value);
    flags_seen |= value;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      required = 1'b0;
      allowed = flags_static_allowed[bit_index];
      for (int event_index = 0; event_index < flag_event_cycle[bit_index].size(); event_index++) begin
        allowed = 1'b1;
        if (flag_event_required[bit_index][event_index] && flag_event_cycle[bit_index][event_index] > flags_last_clear + 8
            && flag_event_cycle[bit_index][event_index] < read_cycle - 32)
          required = 1'b1;
      end
      if (required && !value[bit_index])
        fail($sformatf("FLAGS bit %0d not set (%s): read %h", bit_index, where, value));
      if (value[bit_index] && !allowed)
        fail($sformatf("FLAGS bit %0d set with no cause (%s): read %h", bit_index, where, value));
    end
    if (value != 32'd0)
      write_register(REG_FLAGS, value);
    flags_last_clear = cycle;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      kept_cycle.delete();
      kept_required.delete();
      for (int event_index = 0; event_index < flag_event_cycle[bit_index].size(); event_index++) begin
        if (flag_event_cycle[bit_index][event_index] >= read_cycle - 32) begin
          kept_cycle.push_back(flag_event_cycle[bit_index][event_index]);
          kept_required.push_back(flag_event_required[bit_index][event_index]
                                  && flag_event_cycle[bit_index][event_index] > flags_last_clear + 8);
        end
      end
      flag_event_cycle[bit_index] = kept_cycle;
      flag_event_required[bit_index] = kept_required;
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // AXI4-Lite master, one transaction at a time

  task automatic cfg_tick();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  task automatic axi_idle_inputs();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_awaddr = 16'(random_word());
    axi_araddr = 16'(random_word());
    axi_wdata = random_word();
    axi_wstrb = 4'(random_word());
  endtask

  // latency bounds: registers, then the SRAM windows
  function automatic void check_latency(logic [15:0] address, int latency, bit read);
    if (!axi_check_latency)
      return;
    if (address >= RMC_WINDOW && address_mapped(address)) begin
      if (latency > window_access_latency_max)
        window_access_latency_max = latency;
      if (latency > WINDOW_ACCESS_LIMIT)
        fail($sformatf("AXI %s of window address %h took %0d configuration cycles", read ? "read" : "write", address, latency));
    end else if (read) begin
      if (latency > register_read_latency_max)
        register_read_latency_max = latency;
      if (latency > REGISTER_READ_LIMIT)
        fail($sformatf("AXI read of register %h took %0d configuration cycles", address, latency));
    end else if (latency > WINDOW_ACCESS_LIMIT) begin
      fail($sformatf("AXI write of register %h took %0d configuration cycles", address, latency));
    end
  endfunction

  // write channels, then the response; latency counts from the handshake to the response
  task automatic axi_write_locked(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    bit          address_done;
    bit          data_done;
    bit          address_go;
    bit          data_go;
    int          waited;
    int          delay;
    logic [1:0]  held_response;
    bit          held;
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = strobe;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done)) begin
      #1;
      if (axi_bvalid === 1'b1)
        fail($sformatf("AXI bvalid before the write to %h was taken", address));
      address_go = axi_awvalid && axi_awready === 1'b1;
      data_go = axi_wvalid && axi_wready === 1'b1;
      cfg_tick();
      if (address_go) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = 16'(random_word());
      end
      if (data_go) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
        axi_wdata = random_word();
        axi_wstrb = 4'(random_word());
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI write to %h not taken", address));
        axi_idle_inputs();
        response = 2'b11;
        return;
      end
    end
    delay = (axi_bready_delay_max > 0) ? random_range(0, axi_bready_delay_max) : 0;
    axi_bready = (delay == 0);
    waited = 0;
    held = 1'b0;
    forever begin
      #1;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        response = axi_bresp;
        if (held && held_response !== axi_bresp)
          fail("AXI bresp changed while bvalid waited for bready");
        cfg_tick();
        axi_bready = 1'b0;
        break;
      end
      if (axi_bvalid === 1'b1) begin
        if (held && held_response !== axi_bresp)
          fail("AXI bresp changed while bvalid waited for bready");
        held = 1'b1;
        held_response = axi_bresp;
        delay--;
        // The handshake is taken on the next pass, ahead of the edge that completes it.
        if (delay <= 0) begin
          axi_bready = 1'b1;
          continue;
        end
      end else if (held) begin
        fail("AXI bvalid dropped before bready");
        axi_bready = 1'b0;
        response = 2'b11;
        return;
      end
      cfg_tick();
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI write to %h got no response", address));
        axi_bready = 1'b0;
        response = 2'b11;
        return;
      end
    end
    axi_last_latency = waited;
    check_latency(address, waited, 1'b0);
  endtask

  task automatic axi_read_locked(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit          address_go;
    int          waited;
    int          delay;
    bit          held;
    logic [33:0] held_value;
    axi_arvalid = 1'b1;
    axi_araddr = address;
    waited = 0;
    forever begin
      #1;
      if (axi_rvalid === 1'b1)
        fail($sformatf("AXI rvalid before the read of %h was taken", address));
      address_go = axi_arready === 1'b1;
      cfg_tick();
      if (address_go)
        break;
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI read of %h not taken", address));
        axi_idle_inputs();
        data = '0;
        response = 2'b11;
        return;
      end
    end
    axi_arvalid = 1'b0;
    axi_araddr = 16'(random_word());
    delay = (axi_rready_delay_max > 0) ? random_range(0, axi_rready_delay_max) : 0;
    axi_rready = (delay == 0);
    waited = 1;
    held = 1'b0;
    forever begin
      #1;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        if (held && held_value !== {axi_rresp, axi_rdata})
          fail("AXI read data changed while rvalid waited for rready");
        cfg_tick();
        axi_rready = 1'b0;
        break;
      end
      if (axi_rvalid === 1'b1) begin
        if (held && held_value !== {axi_rresp, axi_rdata})
          fail("AXI read data changed while rvalid waited for rready");
        held = 1'b1;
        held_value = {axi_rresp, axi_rdata};
        delay--;
        // The handshake is taken on the next pass, ahead of the edge that completes it.
        if (delay <= 0) begin
          axi_rready = 1'b1;
          continue;
        end
      end else if (held) begin
        fail($sformatf("AXI rvalid dropped before rready (read of %h)", address));
        axi_rready = 1'b0;
        data = '0;
        response = 2'b11;
        return;
      end
      cfg_tick();
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI read of %h got no response", address));
        axi_rready = 1'b0;
        data = '0;
        response = 2'b11;
        return;
      end
    end
    axi_last_latency = waited;
    check_latency(address, waited, 1'b1);
  endtask

  // a write and a read offered in the same configuration cycle
  task automatic axi_write_and_read_locked(logic [15:0] write_address, logic [31:0] data, logic [15:0] read_address,
                                    output logic [1:0] write_response, output logic [31:0] read_value,
                                    output logic [1:0] read_response);
    bit address_go;
    bit data_go;
    bit read_go;
    bit write_done;
    bit read_done;
    int waited;
    axi_awvalid = 1'b1;
    axi_awaddr = write_address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_arvalid = 1'b1;
    axi_araddr = read_address;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    write_done = 1'b0;
    read_done = 1'b0;
    waited = 0;
    while (!(write_done && read_done) && waited < 400) begin
      #1;
      address_go = axi_awvalid && axi_awready === 1'b1;
      data_go = axi_wvalid && axi_wready === 1'b1;
      read_go = axi_arvalid && axi_arready === 1'b1;
      if (axi_bvalid === 1'b1 && !write_done) begin
        write_response = axi_bresp;
        write_done = 1'b1;
      end
      if (axi_rvalid === 1'b1 && !read_done) begin
        read_value = axi_rdata;
        read_response = axi_rresp;
        read_done = 1'b1;
      end
      cfg_tick();
      if (address_go)
        axi_awvalid = 1'b0;
      if (data_go)
        axi_wvalid = 1'b0;
      if (read_go)
        axi_arvalid = 1'b0;
      if (write_done)
        axi_bready = 1'b0;
      if (read_done)
        axi_rready = 1'b0;
      waited++;
    end
    if (!(write_done && read_done))
      fail("write and read in one cycle did not complete");
    axi_idle_inputs();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // Every transaction runs in one server process, so that a call site stays small.
  localparam int AXI_WRITE = 0;
  localparam int AXI_READ = 1;
  localparam int AXI_WRITE_AND_READ = 2;

  task automatic axi_call(int kind, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                          logic [15:0] read_address, output logic [31:0] read_data, output logic [1:0] response,
                          output logic [1:0] read_response);
    axi_request_t request;
    request.ticket = axi_tickets;
    axi_tickets++;
    request.kind = kind;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.read_address = read_address;
    axi_queue.push_back(request);
    while (!axi_done.exists(request.ticket))
      @(negedge clk_core);
    read_data = axi_result_data[request.ticket];
    response = axi_result_response[request.ticket];
    read_response = axi_result_read_response[request.ticket];
    axi_done.delete(request.ticket);
    axi_result_data.delete(request.ticket);
    axi_result_response.delete(request.ticket);
    axi_result_read_response.delete(request.ticket);
  endtask

  initial begin
    axi_request_t request;
    logic [31:0]  read_data;
    logic [1:0]   response;
    logic [1:0]   read_response;
    axi_tickets = 0;
    axi_busy = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      cfg_tick();
      if (axi_queue.size() > 0) begin
        axi_busy = 1'b1;
        request = axi_queue.pop_front();
        read_data = '0;
        response = '0;
        read_response = '0;
        case (request.kind)
          AXI_WRITE: axi_write_locked(request.address, request.data, request.strobe, response);
          AXI_READ: axi_read_locked(request.address, read_data, response);
          default: axi_write_and_read_locked(request.address, request.data, request.read_address, response, read_data,
                                             read_response);
        endcase
        axi_result_data[request.ticket] = read_data;
        axi_result_response[request.ticket] = response;
        axi_result_read_response[request.ticket] = read_response;
        axi_done[request.ticket] = 1'b1;
        axi_busy = 1'b0;
        if (axi_trace)
          $display("axi t=%0.3f ns kind %0d address %h data %h strobe %b: read %h response %0d %0d", $realtime, request.kind,
                   request.address, request.data, request.strobe, read_data, response, read_response);
      end
    end
  end

  task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0]  unused_response;
    axi_call(AXI_WRITE, address, data, strobe, 16'd0, unused_data, response, unused_response);
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    axi_call(AXI_READ, address, 32'd0, 4'd0, 16'd0, data, response, unused_response);
  endtask

  task automatic axi_write_and_read(logic [15:0] write_address, logic [31:0] data, logic [15:0] read_address,
                                    output logic [1:0] write_response, output logic [31:0] read_value,
                                    output logic [1:0] read_response);
    axi_call(AXI_WRITE_AND_READ, write_address, data, 4'hF, read_address, read_value, write_response, read_response);
  endtask

  task automatic wait_axi_idle();
    while (axi_busy || axi_queue.size() > 0)
      @(negedge clk_core);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [1:0] response;
    axi_write(address, value, 4'hF, response);
    if (response !== RESP_OKAY)
      fail($sformatf("AXI write of %h to %h: response %0d, expected OKAY", value, address, response));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [1:0] response;
    axi_read(address, value, response);
    if (response !== RESP_OKAY)
      fail($sformatf("AXI read of %h: response %0d, expected OKAY", address, response));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value, expected, mask));
  endtask

  always @(negedge clk_core) begin
    if (axi_bvalid === 1'b1 && bvalid_before !== 1'b1)
      bvalid_rise_cycle = cycle;
    if (axi_rvalid === 1'b1 && rvalid_before !== 1'b1)
      rvalid_rise_cycle = cycle;
    bvalid_before = axi_bvalid;
    rvalid_before = axi_rvalid;
  end

  // ---------------------------------------------------------------------------------------------
  // memory shadows kept by the bench's software

  task automatic write_probe_byte(int index, logic [7:0] value);
    write_register(PROBE_WINDOW + 16'(4 * index), {24'd0, value});
    probe_shadow[index] = value;
  endtask

  task automatic write_ds_word(int port, int word, logic [31:0] value);
    write_register(RMC_WINDOW + 16'(4 * (32 * port + word)), value);
    ds_frame_shadow[port][32 * word +: 32] = value;
  endtask

  task automatic write_ds_frame(int port);
    for (int word = 0; word < 32; word++)
      write_ds_word(port, word, random_word());
  endtask

  // ---------------------------------------------------------------------------------------------
  // downstream RMC bookkeeping: which frame each RMC symbol may carry

  // a commit issued just after a join can still be taken
  task automatic commit_port(int port);
    logic [1:0] response;
    commit_pending[port] = 1'b1;
    commit_cycle[port] = cycle;
    foreach (rmc_join_cycle[key]) begin
      if (key % 4 == port && rmc_join_cycle[key] > cycle - JOIN_MARGIN && !rmc_frame_ok[key]) begin
        rmc_frame_ok[key] = 1'b1;
        rmc_frame_value[key] = ds_frame_shadow[port];
        flag_event(FLAG_RMC_IDLE + port, 1'b0, cycle);
      end
    end
    axi_write(REG_RMC_COMMIT, 32'(1) << port, 4'hF, response);
    if (response !== RESP_OKAY)
      fail($sformatf("RMC_COMMIT write for port %0d: response %0d", port, response));
    commit_shadow[port] = 1'b1;
    commit_pending[port] = 1'b0;
  endtask

  function automatic void on_first_pair(int port, int number, int at_cycle);
    int key;
    key = 4 * number + port;
    if (downstream_of(number) && kind_of(number, port) == KIND_RMC) begin
      rmc_join_cycle[key] = at_cycle;
      rmc_frame_ok[key] = commit_shadow[port] || commit_pending[port];
      rmc_idle_ok[key] = !commit_shadow[port] || commit_pending[port];
      rmc_frame_value[key] = ds_frame_shadow[port];
      rmc_choice[key] = -1;
      if (rmc_idle_ok[key])
        flag_event(FLAG_RMC_IDLE + port, !rmc_frame_ok[key], at_cycle + JOIN_MARGIN);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // port resets and rejoin tracking

  function automatic bit port_disturbed(int port, int at_cycle);
    return !port_rst_n[port] || !rst_n || at_cycle < port_release_cycle[port] + SETTLE_CYCLES
           || at_cycle < core_release_cycle + SETTLE_CYCLES;
  endfunction

  function automatic void note_symbol_passed(int port, real start, string direction);
    if (rejoin_release[port] >= 0 && start > real'(rejoin_release[port])) begin
      if (start > real'(rejoin_release[port] + REJOIN_PERIODS * SYMBOL_CYCLES))
        fail($sformatf("port %0d rejoined with a %s symbol that started %0.0f cycles after its reset release", port,
                       direction, start - real'(rejoin_release[port])));
      else
        $display("note: port %0d rejoined, %s symbol starting %0.0f cycles after its reset release", port, direction,
                 start - real'(rejoin_release[port]));
      if (int'(start) - rejoin_release[port] > rejoin_worst)
        rejoin_worst = int'(start) - rejoin_release[port];
      rejoin_release[port] = -1;
    end
  endfunction

  // every symbol in flight on the port may lose pairs
  function automatic void mark_port_loose(int port, int at_cycle);
    int current;
    current = period_at(at_cycle);
    if (current < 0)
      return;
    for (int number = current - 2; number <= current + 2; number++)
      if (pair_sent_at.exists(4 * number + port)) begin
        ds_loose[4 * number + port] = 1'b1;
        if (rmc_join_cycle.exists(4 * number + port))
          rmc_disturbed[4 * number + port] = 1'b1;
      end
  endfunction

  // The edge lands within 0.1 ns of a core rising edge, on either side.
  task automatic near_core_edge();
    @(negedge clk_core);
    if (random_word() % 2 == 0)
      #(core_half - 0.02 - real'(random_range(0, 80)) / 1000.0);
    else
      #(core_half + 0.02 + real'(random_range(0, 80)) / 1000.0);
  endtask

  task automatic assert_port_reset(int port);
    int current;
    port_rst_n[port] = 1'b0;
    port_epoch[port]++;
    port_assert_cycle[port] = cycle;
    source_abandon[port] = 1'b1;
    us_board[port].port_reset();
    mark_port_loose(port, cycle);
    flag_event(FLAG_RMC_ABORT + port, 1'b0, cycle);
    flag_event(FLAG_UNDERRUN + port, 1'b0, cycle);
    current = period_at(cycle);
    for (int number = current - 1; number <= current + 1; number++)
      if (us_rmc_decision.exists(4 * number + port))
        us_rmc_decision[4 * number + port] = US_DISTURBED;
    #1;
    if (ds_ready[port] !== 1'b0 || us_valid[port] !== 1'b0)
      fail($sformatf("port %0d ready or valid high 1 ns into its reset", port));
    $display("note: port %0d reset asserted in period %0d", port, current);
  endtask

  task automatic release_port_reset(int port);
    port_rst_n[port] = 1'b1;
    port_release_cycle[port] = cycle;
    negedges_since_release[port] = 0;
    rejoin_release[port] = cycle;
    $display("note: port %0d reset released in period %0d", port, period_at(cycle));
  endtask

  // ---------------------------------------------------------------------------------------------
  // downstream sources: pair p of symbol S is offered lead pairs ahead of its read

  // last cycle in which a source still offers its symbol
  function automatic int source_deadline(int number, int port);
    int deadline;
    deadline = issue_cycle(number, PAIRS - 1);
    if (last_pair_offset.exists(4 * number + port) && int'(last_pair_offset[4 * number + port]) + 8 > 0)
      deadline += int'(last_pair_offset[4 * number + port]) + 8;
    return deadline;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // upstream sinks and their scoreboards

  // ---------------------------------------------------------------------------------------------
  // per-port agents: clock, downstream source, upstream sink

  for (genvar g = 0; g < PORTS; g++) begin : port_agent
    logic        clock;
    logic        source_valid;
    logic        source_first;
    logic [3:0]  source_tag;
    logic [63:0] source_data;
    logic        sink_ready;
    int          source_symbol;
    int          source_pair;
    int          source_last;
    int          source_lead;
    bit          source_go;
    int          source_go_epoch;
    bit          source_advance;
    bit          source_now_eager;
    bit          source_first_now;
    bit          source_stray;
    bit          stray_advance;
    int          stray_left;
    bit          sink_go;
    int          sink_go_epoch;
    logic        sink_first_seen;
    logic [3:0]  sink_tag_seen;
    logic [63:0] sink_data_seen;
    bit          hold_armed;
    int          hold_epoch;
    logic [68:0] hold_value;
    int          holdoff_run;
    int          gap_run;

    assign clk_p[g] = clock;
    assign ds_valid[g] = source_valid;
    assign ds_first[g] = source_first;
    assign ds_tag[g] = source_tag;
    assign ds_data[g] = source_data;
    assign us_ready[g] = sink_ready;

    // clock: stops after a low phase and restarts with a high phase when run is set again
    initial begin
      clock = 1'b0;
      wait (period_ns > 0.0);
      #(port_phase[g]);
      forever begin
        if (!port_clock_run[g]) begin
          port_clock_stopped[g] = 1'b1;
          wait (port_clock_run[g]);
          port_clock_stopped[g] = 1'b0;
        end
        clock = 1'b1;
        #(port_half);
        clock = 1'b0;
        #(port_half);
      end
    end

    // symbol to send next, or NEVER; an eager source offers only the next period's first pair
    function automatic int pick_symbol(int current, bit eager);
      int number;
      int earliest;
      earliest = eager ? current : current - 1;
      if (source_last > earliest)
        earliest = source_last;
      number = next_downstream(earliest);
      while (number != NEVER && cycle > issue_cycle(number, PAIRS - 1))
        number = next_downstream(number);
      if (number == NEVER || number > current + 1 || number > source_limit)
        return NEVER;
      return number;
    endfunction

    task automatic source_step();
      int  current;
      int  number;
      int  segment;
      real due;
      if (source_advance) begin
        source_advance = 1'b0;
        source_pair++;
        source_valid = 1'b0;
        // A stray symbol due in this period follows the cut, and the next symbol then keeps its own time.
        if (source_cut.exists(4 * source_symbol + g) && source_pair >= source_cut[4 * source_symbol + g]) begin
          source_last = source_symbol;
          source_symbol = -1;
          source_jump[g] = stray_left == 0 || stray_period[g] != period_at(cycle);
        end
      end
      if (stray_advance) begin
        stray_advance = 1'b0;
        stray_left--;
        source_valid = 1'b0;
        source_stray = 1'b0;
      end
      if (source_abandon[g]) begin
        source_abandon[g] = 1'b0;
        if (source_symbol != -1)
          source_last = source_symbol;
        source_symbol = -1;
        source_valid = 1'b0;
      end
      if (source_symbol != -1 && cycle > source_deadline(source_symbol, g)) begin
        source_last = source_symbol;
        source_symbol = -1;
        source_valid = 1'b0;
      end
      current = period_at(cycle);
      segment = segment_of_cycle(cycle);
      if (!source_enable[g] || current < 0 || segment < 0 || segments[segment].end_low != NEVER || !rst_n) begin
        source_valid = 1'b0;
        if (source_symbol != -1)
          source_last = source_symbol;
        source_symbol = -1;
      end else begin
        if (source_symbol == -1 || source_pair >= PAIRS) begin
          number = (cycle >= segments[segment].start + 8) ? pick_symbol(current, source_eager[g] || source_jump[g])
                                                          : NEVER;
          if (number != NEVER && (port_rst_n[g] || source_eager[g])) begin
            source_symbol = number;
            source_pair = 0;
            source_last = number;
            source_now_eager = source_eager[g];
            source_eager[g] = 1'b0;
            source_first_now = source_jump[g];
            source_jump[g] = 1'b0;
            source_lead = zero_lead_port[g] ? random_range(0, 12) : lead_pairs[g];
            pair_sent_at[4 * number + g] = new[PAIRS];
            for (int pair = 0; pair < PAIRS; pair++)
              pair_sent_at[4 * number + g][pair] = -1.0;
          end else begin
            source_symbol = -1;
          end
        end
        if (source_symbol != -1 && source_pair < PAIRS && !source_valid) begin
          due = real'(issue_cycle(source_symbol, source_pair)) - 1.5 * real'(source_lead);
          if (source_pair == PAIRS - 1 && last_pair_offset.exists(4 * source_symbol + g))
            due = real'(issue_cycle(source_symbol, source_pair)) + last_pair_offset[4 * source_symbol + g];
          if (source_now_eager || (source_first_now && source_pair == 0) || core_position() >= due) begin
            source_valid = 1'b1;
            source_first = (source_pair == 0);
            source_tag = 4'(tag_of(source_symbol));
            source_data = stimulus_word(seed, 1 + g, source_symbol, source_pair, 0);
          end
        end

        // stray symbol: a first pair and a few more, tagged with the current period
        if (source_symbol == -1 && !source_valid && stray_left > 0 && current == stray_period[g]
            && cycle - period_start(current) >= STRAY_CYCLE) begin
          source_valid = 1'b1;
          source_stray = 1'b1;
          source_first = (stray_left == STRAY_PAIRS);
          source_tag = 4'(tag_of(current));
          source_data = random_pair();
        end
      end
      if (!source_valid) begin
        source_stray = 1'b0;
        source_first = 1'(random_word());
        source_tag = 4'(random_word());
        source_data = random_pair();
      end
      source_symbol_now[g] = source_symbol;
      source_pair_now[g] = source_pair;
      source_go = source_valid && ds_ready[g] === 1'b1;
      source_go_epoch = port_epoch[g];

      // hold-off on ready
      if (measure_holdoff[g] && port_rst_n[g] && negedges_since_release[g] > 16) begin
        if (source_valid && ds_ready[g] !== 1'b1) begin
          holdoff_run++;
          holdoff_total[g]++;
        end else if (ds_ready[g] === 1'b1) begin
          holdoff_run = 0;
        end
        if (holdoff_run > holdoff_worst[g])
          holdoff_worst[g] = holdoff_run;
      end else begin
        holdoff_run = 0;
      end
    endtask

    // the pins change only on the falling edge; a transfer is counted on the rising edge
    initial begin
      source_valid = 1'b0;
      source_first = 1'b0;
      source_tag = '0;
      source_data = '0;
      source_symbol = -1;
      source_pair = 0;
      source_last = -1;
      source_first_now = 1'b0;
      source_advance = 1'b0;
      source_stray = 1'b0;
      stray_advance = 1'b0;
      stray_left = STRAY_PAIRS;
      source_go = 1'b0;
      holdoff_run = 0;
      forever begin
        @(negedge clock);
        source_step();
      end
    end

    always @(posedge clock) begin
      if (source_go && source_stray && source_go_epoch == port_epoch[g] && port_rst_n[g] && rst_n) begin
        if (stray_left == STRAY_PAIRS) begin
          flag_event(FLAG_DS_FRAMING + g, 1'b1, cycle);
          stray_first_cycle[g] = cycle;
          $display("note: port %0d stray first pair with tag %0d in period %0d", g, source_tag, period_at(cycle));
        end
        stray_advance = 1'b1;
      end else if (source_go && source_go_epoch == port_epoch[g] && port_rst_n[g] && rst_n) begin
        pair_sent_at[4 * source_symbol + g][source_pair] = core_position();
        if (source_pair == 0)
          on_first_pair(g, source_symbol, cycle);
        if (source_pair == 0 && source_first_now) begin
          flag_event(FLAG_DS_FRAMING + g, 1'b1, cycle);
          $display("note: port %0d first pair of period %0d follows a cut symbol", g, source_symbol);
        end
        ds_pairs_sent[g]++;
        source_advance = 1'b1;
      end
      source_go = 1'b0;
    end

    // upstream sink
    task automatic sink_step();
      int pending;
      bit due_required;
      due_required = 1'b0;
      if (hold_armed && hold_epoch == port_epoch[g] && port_rst_n[g] && rst_n) begin
        if (us_valid[g] !== 1'b1 || {us_first[g], us_tag[g], us_data[g]} !== hold_value)
          fail($sformatf("port %0d upstream outputs changed while valid waited for ready", g));
      end
      hold_armed = 1'b0;
      negedges_since_release[g]++;
      if (!rst_n || !port_rst_n[g] || negedges_since_release[g] <= 2) begin
        if (us_valid[g] !== 1'b0)
          fail($sformatf("port %0d us_valid high while its port engine is in reset", g));
        if (ds_ready[g] !== 1'b0)
          fail($sformatf("port %0d ds_ready high while its port engine is in reset", g));
      end
      case (sink_mode[g])
        SINK_RANDOM: sink_ready = (random_word() % 100) < 32'(sink_percent[g]);
        SINK_LAG: sink_ready = (us_beats_written - sink_taken[g] >= 256) || !us_stream_active;
        SINK_DELAY: sink_ready = sink_due(g, due_required);
        default: sink_ready = 1'b1;
      endcase
      if (sink_stall_period[g] >= 0 && period_at(cycle) == sink_stall_period[g]
          && cycle - period_start(sink_stall_period[g]) < STALL_CYCLES)
        sink_ready = 1'b0;
      if (cycle >= sink_stall_from[g] && cycle < sink_stall_until[g])
        sink_ready = 1'b0;
      sink_go = us_valid[g] === 1'b1 && sink_ready;
      sink_go_epoch = port_epoch[g];
      sink_first_seen = us_first[g];
      sink_tag_seen = us_tag[g];
      sink_data_seen = us_data[g];
      if (us_valid[g] === 1'b1 && !sink_ready) begin
        hold_armed = 1'b1;
        hold_epoch = port_epoch[g];
        hold_value = {us_first[g], us_tag[g], us_data[g]};
      end

      // gaps in valid while pairs wait in the ring
      pending = us_beats_written - sink_taken[g] - 16;
      if (measure_gap[g] && port_rst_n[g] && rst_n && sink_ready && us_valid[g] !== 1'b1
          && (sink_mode[g] == SINK_DELAY ? due_required : pending > 0)) begin
        gap_run++;
        gap_total[g]++;
      end else begin
        gap_run = 0;
      end
      if (gap_run > gap_worst[g])
        gap_worst[g] = gap_run;
    endtask

    initial begin
      sink_ready = 1'b0;
      sink_go = 1'b0;
      hold_armed = 1'b0;
      gap_run = 0;
      forever begin
        @(negedge clock);
        sink_step();
      end
    end

    always @(posedge clock) begin
      if (sink_go && sink_go_epoch == port_epoch[g] && port_rst_n[g] && rst_n)
        sink_take(g, sink_first_seen, sink_tag_seen, sink_data_seen);
      sink_go = 1'b0;
    end
  end

  // one upstream pair taken by port N
  function automatic void sink_take(int port, logic first, logic [3:0] tag, logic [63:0] data);
    int number;
    sink_taken[port]++;
    if (!us_board[port].take(first, tag, data, cycle))
      fail($sformatf("port %0d upstream: %s", port, us_board[port].failure));
    number = us_board[port].current;
    if (first && number >= 0)
      us_first_taken[4 * number + port] = cycle;
    if (number >= 0 && us_board[port].next_pair == PAIRS && us_board[port].received[number] == PAIRS)
      note_symbol_passed(port, real'(us_first_taken[4 * number + port]), "upstream");

    // held symbol: ready low from the next falling edge
    if (number >= 0 && us_board[port].next_pair == sink_hold_pairs && sink_hold_until.exists(4 * number + port)) begin
      sink_stall_from[port] = cycle;
      sink_stall_until[port] = sink_hold_until[4 * number + port];
    end
  endfunction

  // a cut symbol that must end with the last pair that vec_us wrote
  function automatic void check_written_end(int port, int number);
    int written;
    int taken;
    written = 0;
    foreach (us_beat_at[number][beat])
      if (us_beat_at[number][beat] != NEVER)
        written++;
    taken = us_board[port].received.exists(number) ? us_board[port].received[number] : 0;
    if (taken != written)
      fail($sformatf("port %0d took %0d pairs of period %0d, expected the %0d that vec_us wrote", port, taken, number,
                     written));
  endfunction

  // A delayed sink takes each upstream pair a set number of pair times after its vec_us beat.
  function automatic bit sink_due(int port, output bit required);
    int number;
    int pair;
    number = -1;
    pair = 0;
    required = 1'b0;
    if (us_valid[port] === 1'b1 && us_first[port] === 1'b1) begin
      foreach (us_board[port].symbols[index])
        if (number < 0 && us_board[port].symbols[index] > us_board[port].current
            && us_board[port].tags[us_board[port].symbols[index]] == int'(us_tag[port]))
          number = us_board[port].symbols[index];
    end else if (us_board[port].current >= 0 && us_board[port].next_pair < PAIRS) begin
      number = us_board[port].current;
      pair = us_board[port].next_pair;
    end else begin
      foreach (us_board[port].symbols[index])
        if (number < 0 && us_board[port].symbols[index] > us_board[port].current)
          number = us_board[port].symbols[index];
    end

    // a pair that the bench cannot place is taken at once, so that the scoreboard reports it
    if (number < 0 || !us_beat_at.exists(number))
      return us_valid[port] === 1'b1;
    required = us_board[port].required[number];
    return real'(cycle) >= real'(us_beat_at[number][pair]) + 1.5 * real'(sink_lag[port]);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // vec_us source: 1,024 beats per upstream period at two beats in three cycles

  task automatic build_us_plan(int number);
    int start;
    int slack;
    int extra;
    start = us_start_override.exists(number) ? us_start_override[number] : random_range(us_start_low, us_start_high);
    slack = US_LAST_CYCLE - (start + 1534);
    extra = 0;
    us_plan.delete();
    for (int beat = 0; beat < PAIRS; beat++) begin
      // Gaps of several cycles let the feeds catch up with VW and wait right behind it.
      if (us_spread && beat % 2 == 0 && extra + 3 <= slack && random_word() % 32 == 0)
        extra += random_range(3, (slack - extra < 9) ? slack - extra : 9);
      // An overridden start is the cycle of beat 0 itself.
      if (beat % 2 == 0 && extra < slack && random_word() % 64 == 0 && (beat > 0 || !us_start_override.exists(number)))
        extra++;
      us_plan.push_back(start + beat + beat / 2 + extra);
    end
    if (us_cadence_break.exists(number))
      us_plan[us_cadence_break[number]] = us_plan[us_cadence_break[number]] - 1;
    if (us_extra_beat.exists(number))
      us_plan.push_back(us_plan[PAIRS - 1] + 2);
    us_plan_period = number;
    us_plan_next = 0;
  endtask

  // received sync tone: the expected point plus noise of a random size
  function automatic logic [63:0] sync_received(int number, int beat, int port);
    logic [63:0] expected;
    logic [63:0] received;
    int          magnitude;
    int          value;
    expected = sync_pair(sync_stream, beat, int'(cfg.tone_amp), element_of(number, port));
    for (int part = 0; part < 4; part++) begin
      magnitude = (1 << random_range(0, 16)) - 1;
      value = int'(signed'(expected[16 * part +: 16])) + random_range(-magnitude, magnitude);
      if (value > 32767)
        value = 32767;
      if (value < -32768)
        value = -32768;
      received[16 * part +: 16] = 16'(value);
    end
    return received;
  endfunction

  task automatic drive_us_beat(int number, int beat, int at_cycle, int period_cycle);
    logic [255:0] data;
    logic [63:0]  pair;
    error_beat_t  error_beat;
    int           later;
    int           key;
    for (int port = 0; port < PORTS; port++)
      data[64 * port +: 64] = (kind_of(number, port) == KIND_SYNC) ? sync_received(number, beat, port) : random_pair();
    vec_us_valid = 1'b1;
    vec_us_first = (beat == 0);
    vec_us_tag = 4'(tag_of(number));
    vec_us_data = data;

    // cadence and window as the block must judge them
    if (us_beat_cycles.size() >= 2 && at_cycle - us_beat_cycles[us_beat_cycles.size() - 2] <= 2)
      flag_event(FLAG_US_CADENCE, 1'b1, at_cycle + 4);
    us_beat_cycles.push_back(at_cycle);
    if (us_beat_cycles.size() > 2)
      void'(us_beat_cycles.pop_front());
    if (period_cycle > US_LAST_CYCLE) begin
      flag_event(FLAG_US_WINDOW, 1'b1, at_cycle + 4);
      for (int port = 0; port < PORTS; port++) begin
        us_board[port].allow_cut(number);
        flag_event(FLAG_US_OVERRUN + port, 1'b0, at_cycle + 8);
      end
    end
    if (beat >= PAIRS) begin
      flag_event(FLAG_US_FRAME, 1'b1, at_cycle + 4);
      return;
    end

    // written beat
    if (beat == 0) begin
      us_stream_active = 1'b1;
      us_beat_at[number] = new[PAIRS];
      foreach (us_beat_at[number][index])
        us_beat_at[number][index] = NEVER;
      for (int port = 0; port < PORTS; port++) begin
        us_board[port].add_symbol(number, tag_of(number), !port_disturbed(port, at_cycle) && port_clock_run[port]);
        if (sink_stall_period[port] == number) begin
          $display("note: port %0d sink stalls in period %0d until its feed overruns", port, number);
          us_board[port].allow_cut(number);
          flag_event(FLAG_US_OVERRUN + port, 1'b1, period_start(number) + STALL_CYCLES);
        end
        key = 4 * number + port;
        if (us_symbol_rule.exists(key) && us_symbol_rule[key] == US_RULE_CUT)
          us_board[port].allow_cut(number);
        if (us_symbol_rule.exists(key) && us_symbol_rule[key] == US_RULE_WHOLE)
          us_board[port].required[number] = 1'b1;
        if (kind_of(number, port) == KIND_RMC) begin
          if (port_disturbed(port, at_cycle))
            us_rmc_decision[key] = US_DISTURBED;
          else if (release_pending[port])
            us_rmc_decision[key] = US_EITHER;
          else if (ready_shadow[port])
            us_rmc_decision[key] = US_DROP;
          else
            us_rmc_decision[key] = US_WRITE;
          if (us_rmc_decision[key] == US_DROP)
            flag_event(FLAG_RMC_US_DROP + port, 1'b1, at_cycle + 3 * (int'(cfg.rmc_start[port]) + RMC_PAIRS) / 2 + 48);
          if (us_rmc_decision[key] == US_EITHER || us_rmc_decision[key] == US_DISTURBED)
            flag_event(FLAG_RMC_US_DROP + port, 1'b0, at_cycle + 3 * (int'(cfg.rmc_start[port]) + RMC_PAIRS) / 2 + 48);
          us_rmc_frame[key] = '0;
        end
      end
    end
    us_beats_written++;
    us_beat_at[number][beat] = at_cycle;
    for (int port = 0; port < PORTS; port++) begin
      pair = data[64 * port +: 64];
      us_board[port].set_pair(number, beat, pair);
      if (kind_of(number, port) == KIND_RMC && rmc_pair_in_range(beat, int'(cfg.rmc_start[port])))
        us_rmc_frame[4 * number + port] = slice_add_pair(us_rmc_frame[4 * number + port], pair, beat,
                                                         int'(cfg.rmc_start[port]));
    end
    if (beat == PAIRS - 1)
      us_stream_active = 1'b0;

    // error beat six cycles later unless a downstream beat takes the cycle
    if (kind_of(number, 0) == KIND_SYNC) begin
      error_beat.first = (beat == 0);
      error_beat.tag = 4'(tag_of(number));
      error_beat.loose = '0;
      for (int port = 0; port < PORTS; port++) begin
        error_beat.data[64 * port +: 64] = error_pair(data[64 * port +: 64],
                                                      sync_pair(sync_stream, beat, int'(cfg.tone_amp), element_of(number, port)),
                                                      int'(cfg.err_shift), int'(cfg.err_width_m1) + 1);
        error_beat.loose[port] = port_disturbed(port, at_cycle);
      end
      later = period_at(at_cycle + ERROR_LATENCY - 4);
      if (later >= 0 && downstream_of(later)
          && ds_beat_at(int'(cfg.read_start), at_cycle + ERROR_LATENCY - period_start(later)) >= 0)
        flag_event(FLAG_ERROR_DROP, 1'b1, at_cycle + 12);
      else
        error_expect[at_cycle + ERROR_LATENCY] = error_beat;
    end
  endtask

  task automatic vec_us_step();
    int number;
    int segment;
    int period_cycle;
    vec_us_valid = 1'b0;
    vec_us_first = 1'(random_word());
    vec_us_tag = 4'(random_word());
    vec_us_data = {random_pair(), random_pair(), random_pair(), random_pair()};
    if (!us_enable || !rst_n)
      return;
    number = period_at(cycle);
    segment = segment_of_cycle(cycle);
    if (number < 0 || segments[segment].end_low != NEVER || number > us_limit)
      return;
    period_cycle = cycle - period_start(number);
    if (!downstream_of(number)) begin
      if (us_plan_period != number) begin
        if (period_cycle != 0)
          return;
        build_us_plan(number);
      end
      if (number == us_halt_period && us_plan_next >= us_halt_beats)
        return;
      if (us_plan_next < us_plan.size() && us_plan[us_plan_next] == period_cycle) begin
        drive_us_beat(number, us_plan_next, cycle, period_cycle);
        us_plan_next++;
      end
    end else if (us_stray_beat.exists(number) && us_stray_beat[number] == period_cycle) begin
      vec_us_valid = 1'b1;
      vec_us_first = 1'b0;
      vec_us_tag = 4'(tag_of(number));
      flag_event(FLAG_US_FRAME, 1'b1, cycle + 4);
      $display("note: stray vec_us beat in downstream period %0d", number);
    end
  endtask

  always @(negedge clk_core)
    vec_us_step();

  // ---------------------------------------------------------------------------------------------
  // vec_ds checker: every cycle is a downstream beat, an error beat or idle

  function automatic logic [63:0] expected_pair(int number, int beat, int port, int choice, output bit is_rmc);
    kind_t       kind;
    logic [63:0] data;
    rmc_frame_t  frame;
    int          key;
    key = 4 * number + port;
    kind = kind_of(number, port);
    data = stimulus_word(seed, 1 + port, number, beat, 0);
    frame = '0;
    if (choice == 1 && rmc_frame_value.exists(key))
      frame = rmc_frame_value[key];
    is_rmc = (kind == KIND_RMC) && rmc_pair_in_range(beat, int'(cfg.rmc_start[port]));
    return replace_pair(kind, data, beat, int'(cfg.tone_amp), sync_stream, element_of(number, port), frame,
                        int'(cfg.rmc_start[port]));
  endfunction

  task automatic check_ds_port(int number, int beat, int port, int at_cycle, logic [63:0] seen);
    int          key;
    real         sent;
    int          issue;
    bit          must_zero;
    bit          must_exact;
    bit          is_rmc;
    logic [63:0] expected;
    logic [63:0] frame_value;
    logic [63:0] idle_value;
    int          choice;
    key = 4 * number + port;
    issue = issue_cycle(number, beat);
    sent = pair_sent_at.exists(key) ? pair_sent_at[key][beat] : -1.0;
    must_zero = sent < 0.0 || sent >= real'(issue);
    must_exact = !must_zero && sent <= real'(issue - LATENCY_MARGIN) && !ds_loose.exists(key) && !zero_lead_port[port];

    // RMC robust pairs: the idle frame or the committed one, never a mixture
    choice = rmc_choice.exists(key) ? rmc_choice[key] : -1;
    expected = expected_pair(number, beat, port, choice, is_rmc);
    if (is_rmc && choice == -1 && rmc_join_cycle.exists(key)) begin
      frame_value = expected_pair(number, beat, port, 1, is_rmc);
      idle_value = expected_pair(number, beat, port, 0, is_rmc);
      if (seen === frame_value && rmc_frame_ok[key]) begin
        expected = frame_value;
        if (seen !== idle_value)
          rmc_choice[key] = 1;
      end else if (seen === idle_value && rmc_idle_ok[key]) begin
        expected = idle_value;
        if (seen !== frame_value)
          rmc_choice[key] = 0;
      end else begin
        expected = rmc_frame_ok[key] ? frame_value : idle_value;
      end
    end

    // count for the figure
    if (seen[31:0] === expected[31:0] && !must_zero)
      ds_tones_ok[number]++;
    if (seen[63:32] === expected[63:32] && !must_zero)
      ds_tones_ok[number]++;

    if (must_zero) begin
      if (seen !== 64'd0)
        fail($sformatf("vec_ds period %0d beat %0d port %0d: pair not sent in time, expected zero, seen %h (expected tones %h)",
                       number, beat, port, seen, expected));
      flag_event(FLAG_UNDERRUN + port, 1'b1, at_cycle);
    end else if (seen === expected) begin
      ds_exact_pairs[key]++;
      if (!must_exact && seen === 64'd0)
        flag_event(FLAG_UNDERRUN + port, 1'b0, at_cycle);
    end else if (seen === 64'd0) begin
      if (must_exact)
        fail($sformatf("vec_ds period %0d beat %0d port %0d: lost pair, expected %h, seen zero (sent %0.1f cycles before the read)",
                       number, beat, port, expected, real'(issue) - sent));
      else
        flag_event(FLAG_UNDERRUN + port, 1'b1, at_cycle);
    end else begin
      fail($sformatf("vec_ds period %0d beat %0d port %0d: expected %h, seen %h", number, beat, port, expected, seen));
    end

    // end of the symbol on this port
    if (beat == PAIRS - 1) begin
      if (pair_sent_at.exists(key) && ds_exact_pairs.exists(key) && ds_exact_pairs[key] == PAIRS)
        note_symbol_passed(port, pair_sent_at[key][0], "downstream");
      if (rmc_join_cycle.exists(key)) begin
        if (rmc_choice[key] == 1)
          $display("note: port %0d RMC symbol of period %0d carried its frame", port, number);
        else if (rmc_choice[key] == 0)
          $display("note: port %0d RMC symbol of period %0d carried the idle frame", port, number);
        else
          $display("note: port %0d RMC symbol of period %0d carried an undecided frame", port, number);
        if (rmc_choice[key] == 1)
          commit_shadow[port] = 1'b0;
        if (last_pair_offset.exists(key))
          expect_read_end(number, port, at_cycle);
        else if (ds_exact_pairs[key] < PAIRS)
          flag_event(FLAG_RMC_ABORT + port, 1'b0, at_cycle);
        if (rmc_choice[key] == -1 && rmc_frame_ok[key] && rmc_idle_ok[key])
          flag_event(FLAG_RMC_IDLE + port, 1'b0, at_cycle);
      end
    end
  endtask

  // The symbol has ended early when its pair 1,023 transferred after the end of the read.
  function automatic void expect_read_end(int number, int port, int at_cycle);
    int    key;
    real   offset;
    string outcome;
    bit    sent_frame;
    key = 4 * number + port;
    sent_frame = rmc_choice.exists(key) && rmc_choice[key] == 1;
    offset = pair_sent_at[key][PAIRS - 1] - real'(issue_cycle(number, PAIRS - 1));
    if (pair_sent_at[key][PAIRS - 1] < 0.0 || offset > READ_END_LATE) begin
      outcome = "ended early";
      flag_event(FLAG_RMC_ABORT + port, sent_frame, at_cycle);
    end else if (offset > READ_END_EARLY) begin
      outcome = "either";
      flag_event(FLAG_RMC_ABORT + port, 1'b0, at_cycle);
    end else begin
      outcome = "ended whole";
      if (!sent_frame)
        flag_event(FLAG_RMC_ABORT + port, 1'b0, at_cycle);
    end
    $display("note: port %0d pair 1023 of period %0d transferred %0.2f cycles from the start of its issue cycle, %s", port,
             number, offset, outcome);
  endfunction

  task automatic check_ds_beat(int number, int beat, int at_cycle);
    ds_beats_checked++;
    if (vec_ds_valid !== 1'b1) begin
      fail($sformatf("vec_ds beat %0d of period %0d missing", beat, number));
      return;
    end
    if (vec_ds_first !== (beat == 0) || vec_ds_error !== 1'b0 || vec_ds_tag !== 4'(tag_of(number)))
      fail($sformatf("vec_ds beat %0d of period %0d: first %b error %b tag %0d, expected %b 0 %0d", beat, number,
                     vec_ds_first, vec_ds_error, vec_ds_tag, beat == 0, tag_of(number)));
    if (!ds_tones_ok.exists(number))
      ds_tones_ok[number] = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!ds_exact_pairs.exists(4 * number + port))
        ds_exact_pairs[4 * number + port] = 0;
      check_ds_port(number, beat, port, at_cycle, beat_pair(vec_ds_data, port));
    end
  endtask

  task automatic check_error_beat(error_beat_t expected);
    logic [63:0] seen;
    error_beats_checked++;
    if (vec_ds_valid !== 1'b1 || vec_ds_error !== 1'b1) begin
      fail($sformatf("error beat missing: valid %b error %b", vec_ds_valid, vec_ds_error));
      return;
    end
    if (vec_ds_first !== expected.first || vec_ds_tag !== expected.tag)
      fail($sformatf("error beat first %b tag %0d, expected %b %0d", vec_ds_first, vec_ds_tag, expected.first, expected.tag));
    for (int port = 0; port < PORTS; port++) begin
      seen = beat_pair(vec_ds_data, port);
      if (seen !== expected.data[64 * port +: 64]
          && !((expected.loose[port] || port_disturbed(port, cycle)) && seen === 64'd0))
        fail($sformatf("error beat port %0d: expected %h, seen %h", port, expected.data[64 * port +: 64], seen));
    end
  endtask

  task automatic check_vec_ds();
    int number;
    int segment;
    int beat;
    bit maybe;
    if (!vec_ds_check)
      return;
    // The clock's first fall at time 0 comes before any edge, when the reset has not yet acted on the
    // registers (a gate-level run starts them at any value).
    if (cycle == 0)
      return;
    if (!rst_n || cycle < core_release_cycle + 2) begin
      if (vec_ds_valid !== 1'b0)
        fail("vec_ds_valid high during reset");
      return;
    end
    beat = -1;
    maybe = 1'b0;
    // a beat belongs to the period of its read, four cycles earlier
    segment = segment_of_cycle(cycle - 4);
    if (segment >= 0) begin
      number = period_at(cycle - 4);
      if (downstream_of(number))
        beat = ds_beat_at(int'(cfg.read_start), cycle - period_start(number));
      maybe = cycle - 4 >= segments[segment].end_low;
    end
    if (beat >= 0 && !(maybe && vec_ds_valid !== 1'b1)) begin
      check_ds_beat(number, beat, cycle);
    end else if (error_expect.exists(cycle)) begin
      check_error_beat(error_expect[cycle]);
      error_expect.delete(cycle);
    end else if (vec_ds_valid !== 1'b0 || vec_ds_first !== 1'b0 || vec_ds_error !== 1'b0 || vec_ds_tag !== 4'd0
                 || vec_ds_data !== '0) begin
      fail($sformatf("vec_ds not idle: valid %b first %b error %b tag %0d data %h", vec_ds_valid, vec_ds_first,
                     vec_ds_error, vec_ds_tag, vec_ds_data));
    end
  endtask

  always @(negedge clk_core)
    check_vec_ds();

  // ---------------------------------------------------------------------------------------------
  // strobes

  task automatic send_strobe();
    sf_strobe = 1'b1;
    strobe_model(cycle);
    @(negedge clk_core);
    sf_strobe = 1'b0;
  endtask

  // a strobe four cycles before every superframe boundary
  always @(negedge clk_core) begin
    int number;
    if (auto_strobe && rst_n && model_running() && sf_strobe == 1'b0) begin
      number = period_at(cycle + 4);
      if (number > segments[$].number && period_start(number) == cycle + 4 && position_of(number).symbol == 0
          && position_of(number).frame == 0)
        send_strobe();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // software: RMC frames in both directions, and FLAGS, after each period

  task automatic ds_rmc_after(int number, int port);
    int          key;
    logic [31:0] status;
    bit          commit_bit;
    key = 4 * number + port;
    read_register(REG_STATUS, status);
    commit_bit = status[8 + port];
    // a symbol that was disturbed, undecided or followed by a new commit only updates the shadow
    if (!rmc_join_cycle.exists(key) || rmc_disturbed.exists(key) || rmc_choice[key] == -1
        || commit_cycle[port] > issue_cycle(number, PAIRS - 1)) begin
      commit_shadow[port] = commit_bit;
    end else if (rmc_choice[key] == 1) begin
      if (commit_bit !== 1'b0)
        fail($sformatf("port %0d commit bit still set after its RMC symbol in period %0d carried the frame", port, number));
      commit_shadow[port] = 1'b0;
    end else begin
      if (commit_bit !== commit_shadow[port])
        fail($sformatf("port %0d commit bit %b after an idle RMC symbol in period %0d, expected %b", port, commit_bit,
                       number, commit_shadow[port]));
      commit_shadow[port] = commit_bit;
    end
    if (ds_refresh[port] && !commit_shadow[port]) begin
      for (int index = 0; index < ds_refresh_words; index++)
        write_ds_word(port, random_range(0, 31), random_word());
      commit_port(port);
    end
  endtask

  function automatic void compare_frames(string what, rmc_frame_t expected, rmc_frame_t seen);
    for (int word = 0; word < 32; word++)
      if (seen[32 * word +: 32] !== expected[32 * word +: 32])
        fail($sformatf("%s: word %0d reads %h, expected %h", what, word, seen[32 * word +: 32], expected[32 * word +: 32]));
  endfunction

  task automatic read_us_frame(int port, output rmc_frame_t frame);
    logic [31:0] word;
    for (int index = 0; index < 32; index++) begin
      read_register(RMC_WINDOW + 16'(4 * (128 + 32 * port + index)), word);
      frame[32 * index +: 32] = word;
    end
  endtask

  task automatic us_rmc_after(int number, int port);
    int          key;
    int          decision;
    logic [31:0] status;
    logic [31:0] counts;
    int          count;
    bit          written;
    rmc_frame_t  frame;
    logic [1:0]  response;
    key = 4 * number + port;
    if (!us_rmc_decision.exists(key))
      return;
    decision = us_rmc_decision[key];
    read_register(REG_STATUS, status);
    read_register(REG_RMC_COUNT, counts);
    count = int'(counts[8 * port +: 8]);
    written = count != us_count_shadow[port];
    read_us_frame(port, frame);
    if (decision != US_DISTURBED) begin
      if (status[12 + port] !== 1'b1)
        fail($sformatf("port %0d upstream ready bit clear after its RMC symbol in period %0d", port, number));
      if (decision == US_WRITE && count != (us_count_shadow[port] + 1) % 256)
        fail($sformatf("port %0d RMC_COUNT %0d after a frame, expected %0d", port, count, (us_count_shadow[port] + 1) % 256));
      if (decision == US_DROP && written)
        fail($sformatf("port %0d RMC_COUNT %0d changed on a dropped frame", port, count));
      if (decision == US_EITHER && written && count != (us_count_shadow[port] + 1) % 256)
        fail($sformatf("port %0d RMC_COUNT %0d, expected %0d or %0d", port, count, us_count_shadow[port],
                       (us_count_shadow[port] + 1) % 256));
      if (written)
        compare_frames($sformatf("port %0d upstream frame of period %0d", port, number), us_rmc_frame[key], frame);
      else
        compare_frames($sformatf("port %0d upstream frame kept after a drop in period %0d", port, number),
                       us_frame_shadow[port], frame);
    end
    us_count_shadow[port] = count;
    us_frame_shadow[port] = frame;
    ready_shadow[port] = status[12 + port];
    if (us_release[port] && ready_shadow[port]) begin
      release_pending[port] = 1'b1;
      axi_write(REG_RMC_RELEASE, 32'(1) << port, 4'hF, response);
      if (response !== RESP_OKAY)
        fail($sformatf("RMC_RELEASE write for port %0d: response %0d", port, response));
      ready_shadow[port] = 1'b0;
      release_pending[port] = 1'b0;
    end
  endtask

  task automatic handle_period(int number);
    software_busy = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      if (kind_of(number, port) == KIND_RMC) begin
        if (downstream_of(number))
          ds_rmc_after(number, port);
        else
          us_rmc_after(number, port);
      end
    end
    if (flags_every_period || position_of(number).symbol == int'(cfg.frame_last))
      check_flags($sformatf("after period %0d", number));
    software_busy = 1'b0;
  endtask

  initial begin
    software_run = 1'b0;
    software_busy = 1'b0;
    forever begin
      @(negedge clk_core);
      if (software_run && segments.size() > 0) begin
        while (software_run && software_next <= last_period_ended())
          begin
            handle_period(software_next);
            software_next++;
          end
      end
    end
  end

  // last period that has ended some cycles ago
  function automatic int last_period_ended();
    int number;
    number = period_at(cycle - SETTLE_CYCLES);
    if (number < 0) begin
      if (segments.size() == 0 || segments[$].end_high > cycle)
        return software_next - 1;
      return period_at(segments[$].end_high - 1);
    end
    return number - 1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // rejoin deadline

  always @(negedge clk_core) begin
    for (int port = 0; port < PORTS; port++)
      if (rejoin_release[port] >= 0 && cycle > rejoin_release[port] + (REJOIN_PERIODS + 1) * SYMBOL_CYCLES + 200) begin
        fail($sformatf("port %0d did not rejoin within %0d symbol periods of its reset release", port, REJOIN_PERIODS));
        rejoin_release[port] = -1;
      end
  end


  // ---------------------------------------------------------------------------------------------
  // run control

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_period(int number, int period_cycle = 0);
    forever begin
      if (period_at(cycle) >= 0 && (period_at(cycle) > number
          || (period_at(cycle) == number && cycle - period_start(number) >= period_cycle)))
        break;
      if (segments.size() > 0 && !model_running() && cycle >= segments[$].end_high)
        break;
      @(negedge clk_core);
    end
  endtask

  task automatic wait_port_stopped(int port);
    while (!port_clock_stopped[port])
      #1;
  endtask

  // outputs that must be known and at rest once the core domain is in or out of reset
  function automatic void check_control_outputs(string where);
    if ($isunknown({vec_ds_valid, vec_ds_first, vec_ds_error, vec_ds_tag, ds_ready, us_valid, axi_awready, axi_wready,
                    axi_bvalid, axi_arready, axi_rvalid}))
      fail($sformatf("control output unknown %s", where));
    if (vec_ds_valid !== 1'b0 || us_valid !== 4'd0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
      fail($sformatf("control outputs not at rest %s: vec_ds_valid %b us_valid %b bvalid %b rvalid %b", where,
                     vec_ds_valid, us_valid, axi_bvalid, axi_rvalid));
  endfunction

  // The reset asserts now and releases in the middle of a core cycle.
  task automatic core_reset(int low_cycles);
    rst_n = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      port_epoch[port]++;
      source_abandon[port] = 1'b1;
      us_board[port].port_reset();
      mark_port_loose(port, cycle);
    end
    if (segments.size() > 0 && segments[$].end_high == NEVER) begin
      segments[$].end_low = cycle;
      segments[$].end_high = cycle;
    end
    #1;
    check_control_outputs("1 ns into the core reset");
    if (ds_ready !== 4'd0 || axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
      fail($sformatf("ready high during the core reset: ds_ready %b axi %b%b%b", ds_ready, axi_awready, axi_wready,
                     axi_arready));
    repeat (low_cycles) @(negedge clk_core);

    // release in the second half of a configuration cycle, so the next one is the first after the reset
    while (clk_cfg)
      @(negedge clk_core);
    rst_n = 1'b1;
    core_release_cycle = cycle;
    for (int port = 0; port < PORTS; port++) begin
      negedges_since_release[port] = 0;
      commit_shadow[port] = 1'b0;
      commit_pending[port] = 1'b0;
      ready_shadow[port] = 1'b0;
      release_pending[port] = 1'b0;
      us_count_shadow[port] = 0;
    end
    enable_model = 1'b0;
    strobe_count_model = 0;
    flag_events_clear();
    flags_last_clear = cycle;
    error_expect.delete();
  endtask

  // registers from the mirror
  task automatic write_configuration();
    write_register(REG_FRAME, {12'd0, cfg.sf_last, 2'd0, cfg.ds_count, 2'd0, cfg.frame_last});
    write_register(REG_SYNC_POS, {18'd0, cfg.sync_us, 2'd0, cfg.sync_ds});
    write_register(REG_READ_START, {25'd0, cfg.read_start});
    write_register(REG_SF_PRESET, {16'd0, cfg.sf_preset});
    write_register(REG_PROBE, {6'd0, cfg.probe_last, 6'd0, cfg.probe_preset});
    write_register(REG_TONE_AMP, {17'd0, cfg.tone_amp});
    write_register(REG_ERR_CFG, {20'd0, cfg.err_width_m1, 4'd0, cfg.err_shift});
    for (int port = 0; port < PORTS; port++) begin
      write_register(REG_PORT_CFG0 + 16'(16 * port), encode_port_cfg0(int'(cfg.rmc_ds_pos[port]), int'(cfg.rmc_us_pos[port]),
                                                                     int'(cfg.budget[port])));
      write_register(REG_PORT_CFG1 + 16'(16 * port), {22'd0, cfg.rmc_start[port]});
    end
  endtask

  function automatic void set_frame(int frame_symbols, int ds_symbols, int superframe_frames);
    cfg.frame_last = 6'(frame_symbols - 1);
    cfg.ds_count = 6'(ds_symbols);
    cfg.sf_last = 4'(superframe_frames - 1);
  endfunction

  function automatic void set_port(int port, int rmc_ds, int rmc_us, int budget);
    cfg.rmc_ds_pos[port] = 6'(rmc_ds);
    cfg.rmc_us_pos[port] = 6'(rmc_us);
    cfg.budget[port] = 6'(budget);
  endfunction

  // random settings that every run starts from
  function automatic void default_configuration();
    set_frame(4, 2, 2);
    cfg.sync_ds = 6'd0;
    cfg.sync_us = 6'd2;
    cfg.read_start = 7'(random_range(0, 115));
    cfg.sf_preset = 16'(random_word());
    cfg.probe_last = 10'd2;
    cfg.probe_preset = 10'(random_range(0, 2));
    cfg.tone_amp = 15'(random_range(1, 32767));
    cfg.err_shift = 4'(random_range(0, 15));
    cfg.err_width_m1 = 4'(random_range(0, 15));
    for (int port = 0; port < PORTS; port++) begin
      set_port(port, 1, 3, 63);
      cfg.rmc_start[port] = 10'(random_range(0, 768));
    end
  endfunction

  task automatic write_probe_table(int count);
    for (int index = 0; index < count; index++)
      write_probe_byte(index, 8'(random_word()));
  endtask

  // START_COUNT some strobes ahead of the strobe count, enable, then the strobes; traffic for the given
  // periods. A parity of 0 or 1 puts the starting strobe in an even or odd cycle.
  task automatic start_scheduler(int periods, int ahead = 1, int parity = -1);
    logic [31:0] count;
    read_register(REG_STROBE_COUNT, count);
    strobe_count_model = int'(count[15:0]);
    start_count_model = (strobe_count_model + ahead) % 65536;
    write_register(REG_START_COUNT, 32'(start_count_model));
    write_register(REG_CTRL, 32'd1);
    enable_model = 1'b1;
    if (segments.size() > 0)
      run_base_number = segments[$].number + (segments[$].end_high - segments[$].start) / SYMBOL_CYCLES + 4;
    else
      run_base_number = 0;
    source_limit = run_base_number + periods - 1;
    us_limit = run_base_number + periods - 1;
    if (periods > 0) begin
      for (int port = 0; port < PORTS; port++)
        source_enable[port] = 1'b1;
      us_enable = 1'b1;
      software_run = !software_manual;
    end
    auto_strobe = 1'b1;
    repeat (ahead - 1) begin
      wait_cycles(4);
      send_strobe();
      wait_cycles(200);
    end
    wait_cycles(4);
    if (parity >= 0 && cycle % 2 != parity)
      wait_cycles(1);
    send_strobe();
  endtask

  task automatic stop_scheduler();
    segments[$].end_low = cycle;
    write_register(REG_CTRL, 32'd0);
    segments[$].end_high = cycle + 8;
    enable_model = 1'b0;
    for (int port = 0; port < PORTS; port++)
      source_abandon[port] = 1'b1;
    wait_cycles(10);
  endtask

  task automatic commit_all_frames();
    for (int port = 0; port < PORTS; port++) begin
      write_ds_frame(port);
      commit_port(port);
    end
  endtask

  // configuration, probe table and frames, then a start with traffic
  task automatic traffic_setup(int periods);
    write_configuration();
    write_probe_table(int'(cfg.probe_last) + 1);
    commit_all_frames();
    start_scheduler(periods);
  endtask

  task automatic wait_software();
    while (software_run && (software_busy || software_next <= last_period_ended()))
      @(negedge clk_core);
  endtask

  // end of a run: let the traffic drain, check what is left and print the verdict
  task automatic finish_run(bit figures);
    int last;
    int lowest;
    int tones;
    last = source_limit;
    wait_period(last + 2, 200);
    wait_software();
    software_run = 1'b0;
    wait_cycles(64);
    check_flags("at the end");
    for (int port = 0; port < PORTS; port++) begin
      if (us_board[port].missing(us_limit) != 0)
        fail($sformatf("port %0d: %0d upstream symbols were not delivered whole", port, us_board[port].missing(us_limit)));
      if (measure_holdoff[port] && holdoff_worst[port] > HOLDOFF_LIMIT)
        fail($sformatf("port %0d held ds_ready low for %0d port cycles in a row, limit %0d", port, holdoff_worst[port],
                       HOLDOFF_LIMIT));
      if (measure_gap[port] && gap_worst[port] > GAP_LIMIT)
        fail($sformatf("port %0d kept us_valid low for %0d port cycles in a row with pairs waiting, limit %0d", port,
                       gap_worst[port], GAP_LIMIT));
      if (measure_holdoff[port] || measure_gap[port])
        $display("note: port %0d longest ds_ready hold-off %0d (%0d in all), longest us_valid gap %0d (%0d in all) port cycles",
                 port, holdoff_worst[port], holdoff_total[port], gap_worst[port], gap_total[port]);
    end
    foreach (us_report[index])
      $display("note: port %0d took %0d pairs of period %0d", us_report[index] % 4,
               us_board[us_report[index] % 4].received.exists(us_report[index] / 4)
               ? us_board[us_report[index] % 4].received[us_report[index] / 4] : 0, us_report[index] / 4);
    if (us_report.size() > 0)
      $display("note: FLAGS.us_overrun read as %b", flags_seen[FLAG_US_OVERRUN +: PORTS]);
    foreach (us_written_end[index])
      check_written_end(us_written_end[index] % 4, us_written_end[index] / 4);
    $display("note: %0d downstream beats and %0d error beats checked, pairs sent %0d %0d %0d %0d", ds_beats_checked,
             error_beats_checked, ds_pairs_sent[0], ds_pairs_sent[1], ds_pairs_sent[2], ds_pairs_sent[3]);
    $display("note: longest AXI register read %0d, window access %0d configuration cycles", register_read_latency_max,
             window_access_latency_max);
    if (figures) begin
      lowest = NEVER;
      for (int number = run_base_number + int'(cfg.frame_last) + 1; number <= last; number++)
        if (downstream_of(number)) begin
          tones = ds_tones_ok.exists(number) ? ds_tones_ok[number] : 0;
          if (tones < lowest)
            lowest = tones;
        end
      $display("FIGURE tones_per_symbol %0d", lowest);
      lowest = NEVER;
      for (int number = run_base_number + int'(cfg.frame_last) + 1; number <= last; number++)
        if (!downstream_of(number)) begin
          tones = 0;
          for (int port = 0; port < PORTS; port++)
            tones += us_board[port].received.exists(number) ? 2 * us_board[port].received[number] : 0;
          if (tones < lowest)
            lowest = tones;
        end
      $display("FIGURE us_tones_per_symbol %0d", lowest);
    end
    verdict();
  endtask

  task automatic verdict();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // ---------------------------------------------------------------------------------------------
  // helpers of the runs

  // a refused write to a committed downstream frame changes nothing
  task automatic expect_refused_ds_write(int port, int word);
    logic [1:0]  response;
    logic [31:0] value;
    axi_write(RMC_WINDOW + 16'(4 * (32 * port + word)), random_word(), 4'hF, response);
    if (response !== RESP_SLVERR)
      fail($sformatf("write to committed frame of port %0d: response %0d, expected SLVERR", port, response));
    read_register(RMC_WINDOW + 16'(4 * (32 * port + word)), value);
    if (value !== ds_frame_shadow[port][32 * word +: 32])
      fail($sformatf("refused write changed port %0d frame word %0d: %h, expected %h", port, word, value,
                     ds_frame_shadow[port][32 * word +: 32]));
  endtask

  task automatic expect_refused_us_write(int port, int word);
    logic [1:0]  response;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] address;
    address = RMC_WINDOW + 16'(4 * (128 + 32 * port + word));
    read_register(address, old_value);
    axi_write(address, ~old_value, 4'hF, response);
    if (response !== RESP_SLVERR)
      fail($sformatf("write to upstream frame of port %0d: response %0d, expected SLVERR", port, response));
    read_register(address, new_value);
    if (new_value !== old_value)
      fail($sformatf("refused write changed upstream frame word %0d of port %0d: %h, was %h", word, port, new_value, old_value));
  endtask

  // port reset asserted and released next to core edges; the source offers its first pair at once
  task automatic port_reset_window(int port, int assert_period, int assert_cycle, int release_period, int release_cycle);
    wait_period(assert_period, assert_cycle);
    near_core_edge();
    assert_port_reset(port);
    if (release_period > assert_period)
      wait_period(release_period, 0);
    source_eager[port] = 1'b1;
    wait_period(release_period, release_cycle);
    near_core_edge();
    release_port_reset(port);
  endtask

  // period cycle where the robust pairs of an upstream RMC symbol arrive
  function automatic int us_rmc_cycle(int port);
    return 115 + 3 * (int'(cfg.rmc_start[port]) + 128) / 2;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // runs

  task automatic test_workload();
    set_port(0, 1, 3, 63);
    set_port(1, 0, 2, 63);
    set_port(2, 0, 3, 1);
    set_port(3, 1, 2, 0);
    for (int port = 0; port < PORTS; port++) begin
      lead_pairs[port] = random_range(96, 256);
      measure_holdoff[port] = 1'b1;
      measure_gap[port] = 1'b1;
    end
    sink_mode[2] = SINK_RANDOM;
    sink_percent[2] = 97;
    sink_mode[3] = SINK_RANDOM;
    sink_percent[3] = 97;
    traffic_setup(12);
    finish_run(1'b1);
  endtask

  task automatic test_clock_restart();
    traffic_setup(14);
    for (int port = 0; port < PORTS; port++) begin
      wait_period(2 + 2 * port, random_range(100, 1500));
      if (random_word() % 2 == 0) begin
        assert_port_reset(port);
        #(real'(random_range(1, 40)));
        port_clock_run[port] = 1'b0;
        wait_port_stopped(port);
      end else begin
        port_clock_run[port] = 1'b0;
        wait_port_stopped(port);
        #(real'(random_range(1, 40)));
        assert_port_reset(port);
      end
      $display("note: port %0d clock stopped", port);
      wait_cycles(random_range(300, 1500));
      #(real'(random_range(0, 1886)) / 100.0);
      port_clock_run[port] = 1'b1;
      $display("note: port %0d clock restarted", port);
      #(real'(random_range(2, 30)) * 2.0 * port_half + real'(random_range(0, 1886)) / 100.0);
      release_port_reset(port);
    end
    finish_run(1'b0);
  endtask

  task automatic test_port_reset();
    set_port(0, 1, 3, 63);
    set_port(1, 0, 2, 63);
    set_port(2, 1, 3, 63);
    set_port(3, 0, 2, 63);
    cfg.rmc_start[1] = 10'(random_range(300, 700));
    traffic_setup(15);
    port_reset_window(1, 3, us_rmc_cycle(0), 4, random_range(100, 1200));
    port_reset_window(0, 6, us_rmc_cycle(1), 8, random_range(100, 1200));
    port_reset_window(3, 11, us_rmc_cycle(0), 12, random_range(20, 100));
    port_reset_window(2, 12, ds_beat_cycle(int'(cfg.read_start), int'(cfg.rmc_start[1]) + 100), 12,
                      ds_beat_cycle(int'(cfg.read_start), int'(cfg.rmc_start[1]) + 100) + random_range(20, 400));
    finish_run(1'b0);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0]  response;
    rmc_frame_t  frame;
    register_t   entry;
    traffic_setup(6);
    wait_period(4, random_range(200, 1400));

    // reset in mid-traffic; a read of ID in the first configuration cycle after it
    software_run = 1'b0;
    while (software_busy)
      @(negedge clk_core);
    wait_axi_idle();
    near_core_edge();
    core_reset(random_range(3, 20));
    axi_read(REG_ID, value, response);
    if (response !== RESP_OKAY || value !== ID_VALUE)
      fail($sformatf("first read after the core reset: ID %h response %0d", value, response));
    check_control_outputs("after the core reset");

    // every register back at its reset value, the SRAM contents kept
    for (int index = 0; index < register_count(); index++) begin
      entry = register_entry(index);
      if (entry.address != REG_STATUS && entry.address != REG_STROBE_COUNT) begin
        read_register(entry.address, value);
        if (value !== entry.reset_value)
          fail($sformatf("register %h reads %h after the core reset, expected %h", entry.address, value, entry.reset_value));
      end
    end
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after the core reset");
    for (int port = 0; port < PORTS; port++) begin
      for (int word = 0; word < 32; word++) begin
        read_register(RMC_WINDOW + 16'(4 * (32 * port + word)), value);
        if (value !== ds_frame_shadow[port][32 * word +: 32])
          fail($sformatf("downstream frame of port %0d word %0d lost in the core reset", port, word));
      end
      read_us_frame(port, frame);
      if (frame !== us_frame_shadow[port])
        fail($sformatf("upstream frame of port %0d lost in the core reset", port));
    end
    for (int index = 0; index <= int'(cfg.probe_last); index++)
      expect_register(PROBE_WINDOW + 16'(4 * index), 32'hFF, 32'(probe_shadow[index]), "probe byte after the core reset");

    // a second reset with a write in the first configuration cycle
    wait_axi_idle();
    near_core_edge();
    core_reset(random_range(3, 20));
    axi_write(REG_START_COUNT, 32'h0000_5A5A, 4'hF, response);
    if (response !== RESP_OKAY)
      fail($sformatf("first write after the core reset: response %0d", response));
    expect_register(REG_START_COUNT, 32'hFFFF_FFFF, 32'h0000_5A5A, "START_COUNT written in the first cycle");

    // traffic again
    write_configuration();
    for (int port = 0; port < PORTS; port++)
      commit_port(port);
    start_scheduler(6);
    finish_run(1'b0);
  endtask

  task automatic test_rmc();
    rmc_frame_t frame;
    set_frame(4, 2, 1);
    for (int port = 0; port < PORTS; port++)
      set_port(port, 1, 3, 63);
    write_configuration();
    write_probe_table(3);
    ds_refresh_words = 32;
    // port 0 sends its frame once, then the idle frame
    ds_refresh[0] = 1'b0;
    ds_refresh[1] = 1'b0;
    ds_refresh[2] = 1'b0;
    us_release[1] = 1'b0;
    write_ds_frame(0);
    commit_port(0);
    write_ds_frame(1);
    commit_port(1);
    write_ds_frame(2);
    write_ds_frame(3);
    commit_port(3);
    expect_refused_ds_write(0, random_range(0, 31));
    expect_refused_us_write(2, random_range(0, 31));
    start_scheduler(12);
    fork
      // refused write while port 3 sends its frame
      begin
        wait_period(1, 700);
        expect_refused_ds_write(3, random_range(0, 31));
      end

      // port 1: a new frame, committed as its next RMC symbol starts on the link
      begin
        wait_period(2, 100);
        write_ds_frame(1);
        while (!(source_symbol_now[1] == 5 && source_pair_now[1] <= 1))
          @(negedge clk_core);
        commit_port(1);
        $display("note: port 1 committed as its RMC symbol of period 5 started");
      end

      // port 2: its frame written word by word across the start of its RMC symbol in period 5
      begin
        wait_period(4, 0);
        while (cycle < issue_cycle(5, 0) - 3 * lead_pairs[2] / 2 - 300)
          @(negedge clk_core);
        for (int word = 0; word < 32; word++) begin
          write_ds_word(2, word, random_word());
          wait_cycles(random_range(4, 24));
        end
        commit_port(2);
        $display("note: port 2 frame written across the start of period 5");
      end

      // port 1 upstream: its unreleased frame is read while the next one arrives and is dropped
      begin
        wait_period(7, 0);
        while (period_at(cycle) == 7) begin
          read_us_frame(1, frame);
          compare_frames("upstream frame of port 1 while its ready bit is set", us_frame_shadow[1], frame);
        end
        us_release[1] = 1'b1;
      end
    join
    finish_run(1'b0);
  endtask

  task automatic test_sync();
    int shifts [3];
    int widths [3];
    int presets [3];
    int frames [3];
    set_frame(3, 1, 1);
    cfg.sync_us = 6'd1;
    for (int port = 0; port < PORTS; port++)
      set_port(port, 1, 2, 63);
    cfg.probe_last = 10'd2;
    write_probe_byte(0, 8'b10_00_11_01);
    write_probe_byte(1, 8'b01_01_00_11);
    write_probe_byte(2, 8'b11_11_01_10);
    commit_all_frames();
    shifts = '{0, 3, 9};
    widths = '{16, 7, 2};
    presets = '{2, 1, 0};
    frames = '{2, 1, 1};
    for (int setting = 0; setting < 3; setting++) begin
      cfg.err_shift = 4'(shifts[setting]);
      cfg.err_width_m1 = 4'(widths[setting] - 1);
      cfg.probe_preset = 10'(presets[setting]);
      cfg.tone_amp = (setting == 0) ? 15'd30000 : 15'(random_range(1, 32767));
      write_configuration();
      start_scheduler(3 * frames[setting]);
      $display("note: sync setting %0d: shift %0d width %0d amplitude %0d", setting, shifts[setting], widths[setting],
               cfg.tone_amp);
      wait_period(source_limit + 1, 60);
      stop_scheduler();
      wait_cycles(200);
    end
    finish_run(1'b0);
  endtask

  task automatic test_turnaround();
    int value;
    set_frame(4, 2, 1);

    // The read window opens with the period and vec_us starts its last upstream symbols as late as
    // allowed, so the feeds still hold the most pairs when the downstream read takes two of every
    // three cycles of their read port. Every port leads by a block or nearly and lags by a block or
    // nearly.
    cfg.read_start = 7'd0;
    us_start_override[3] = 115;
    us_start_override[7] = 115;
    us_start_override[11] = 109;
    lead_pairs = '{256, 256, 250, 256};
    sink_lag = '{256, 250, 256, 256};
    for (int port = 0; port < PORTS; port++) begin
      sink_mode[port] = SINK_DELAY;
      measure_gap[port] = 1'b1;
      measure_holdoff[port] = 1'b1;
    end

    // A case outside the specification moves every port's lead or lag, and must then break a limit.
    if ($value$plusargs("lead=%d", value))
      lead_pairs = '{value, value, value, value};
    if ($value$plusargs("lag=%d", value))
      sink_lag = '{value, value, value, value};
    traffic_setup(13);

    // port 1: reset across the start of the last upstream symbol, released in its middle
    wait_period(6, random_range(600, 1200));
    near_core_edge();
    assert_port_reset(1);
    wait_period(7, random_range(700, 900));
    near_core_edge();
    release_port_reset(1);

    // port 2: reset after its feed joined the last upstream symbol, released in its middle
    wait_period(11, random_range(200, 400));
    near_core_edge();
    assert_port_reset(2);
    wait_period(11, random_range(700, 900));
    near_core_edge();
    release_port_reset(2);
    finish_run(1'b0);
  endtask

  task automatic test_strobe();
    logic [31:0] value;
    int          realigned;

    // strobe in each of the first four core cycles after the reset
    for (int delay = 1; delay <= 4; delay++) begin
      @(negedge clk_core);
      core_reset(4);
      wait_cycles(delay);
      send_strobe();
      wait_cycles(20);
      read_register(REG_STROBE_COUNT, value);
      $display("note: strobe %0d cycles after the reset release counted %0d times", delay, value);
      if (value > 1 || (delay == 4 && value != 1))
        fail($sformatf("STROBE_COUNT %0d after a strobe %0d cycles after the reset release", value, delay));
    end

    // START_COUNT two ahead: the first strobe does not start
    set_frame(2, 1, 1);
    cfg.sf_preset = 16'h1234;
    cfg.probe_last = 10'd7;
    cfg.probe_preset = 10'd5;
    write_configuration();
    write_probe_table(8);
    read_register(REG_STROBE_COUNT, value);
    strobe_count_model = int'(value[15:0]);
    start_count_model = (strobe_count_model + 2) % 65536;
    write_register(REG_START_COUNT, 32'(start_count_model));
    write_register(REG_CTRL, 32'd1);
    enable_model = 1'b1;
    run_base_number = 0;
    wait_cycles(4);
    send_strobe();
    wait_cycles(200);
    expect_register(REG_STATUS, 32'h1, 32'h0, "running before START_COUNT is reached");
    send_strobe();
    auto_strobe = 1'b1;

    // presets at the start
    wait_period(0, 800);
    expect_register(REG_STATUS, 32'h1, 32'h1, "running after the start");
    expect_register(REG_POSITION, 32'hFFFF_0F3F, 32'h1234_0000, "POSITION in the first period");
    expect_register(REG_PROBE_INDEX, 32'h3FF, 32'd5, "PROBE_INDEX in the first superframe");
    wait_period(1, 800);
    expect_register(REG_POSITION, 32'hFFFF_0F3F, 32'h1234_0001, "POSITION in the second period");
    wait_period(2, 800);
    expect_register(REG_POSITION, 32'hFFFF_0F3F, 32'h1235_0000, "POSITION in the second superframe");
    expect_register(REG_PROBE_INDEX, 32'h3FF, 32'd6, "PROBE_INDEX in the second superframe");

    // presets written while running change no counter
    write_register(REG_SF_PRESET, 32'h7777);
    write_register(REG_PROBE, encode_probe(1, 8));
    wait_period(4, 800);
    expect_register(REG_POSITION, 32'hFFFF_0F3F, 32'h1236_0000, "POSITION after preset writes");
    expect_register(REG_PROBE_INDEX, 32'h3FF, 32'd7, "PROBE_INDEX after preset writes");
    check_flags("before the misplaced strobe");

    // a misplaced strobe realigns
    wait_period(5, random_range(300, 1200));
    send_strobe();
    realigned = segments[$].number;
    wait_period(realigned, 800);
    expect_register(REG_POSITION, 32'hFFFF_0F3F, 32'h1237_0000, "POSITION after the realignment");
    expect_register(REG_PROBE_INDEX, 32'h3FF, 32'd0, "PROBE_INDEX after the realignment");
    wait_period(realigned + 1, 800);
    check_flags("after the realignment");
    wait_period(realigned + 4, 800);
    check_flags("two superframes after the realignment");

    // clearing enable stops at once
    stop_scheduler();
    wait_cycles(2000);
    expect_register(REG_STATUS, 32'h1, 32'h0, "running after clearing enable");
    check_flags("at the end");
    verdict();
  endtask

  task automatic test_vec_us_rules();
    set_frame(4, 2, 1);
    cfg.sync_us = 6'd3;
    cfg.read_start = 7'd0;
    for (int port = 0; port < PORTS; port++)
      set_port(port, 1, 2, 63);
    us_cadence_break[6] = 2 * random_range(1, 500);
    us_start_override[7] = 120;
    us_stray_beat[8] = random_range(100, 1500);
    us_start_override[10] = random_range(0, 100);
    us_extra_beat[10] = 1'b1;
    us_start_override[11] = 115;

    // port 2 sends a stray first pair, and each port's sink stalls in its own period until its feed overruns
    stray_period[2] = 2;
    sink_stall_period[0] = 3;
    sink_stall_period[1] = 6;
    sink_stall_period[2] = 10;
    sink_stall_period[3] = 11;
    flags_every_period = 1'b1;
    traffic_setup(13);
    finish_run(1'b0);
  endtask

  task automatic test_axi();
    register_t   entry;
    logic [31:0] value;
    logic [31:0] random_value;
    logic [31:0] read_value;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic [15:0] unmapped [14];
    int          number;
    int          index;
    axi_bready_delay_max = 2;
    axi_rready_delay_max = 2;

    // reset values
    for (int register_index = 0; register_index < register_count(); register_index++) begin
      entry = register_entry(register_index);
      read_register(entry.address, value);
      if (value !== entry.reset_value)
        fail($sformatf("register %h resets to %h, expected %h", entry.address, value, entry.reset_value));
    end

    // access types and unused bits
    write_ds_frame(2);
    for (int register_index = 0; register_index < register_count(); register_index++) begin
      entry = register_entry(register_index);
      case (entry.access)
        ACCESS_RW: begin
          write_register(entry.address, 32'hFFFF_FFFF);
          expect_register(entry.address, 32'hFFFF_FFFF, entry.mask, "all ones written");
          random_value = random_word();
          write_register(entry.address, random_value);
          expect_register(entry.address, 32'hFFFF_FFFF, random_value & entry.mask, "random value written");
          write_register(entry.address, entry.reset_value);
        end
        ACCESS_RO: begin
          read_register(entry.address, value);
          axi_write(entry.address, ~value, 4'hF, response);
          expect_register(entry.address, 32'hFFFF_FFFF, value, "read-only register written");
        end
        ACCESS_W1C: begin
          write_register(entry.address, 32'hFFFF_FFFF);
          expect_register(entry.address, 32'hFFFF_FFFF, 32'd0, "write-one-to-clear register with nothing set");
        end
        default: begin
          write_register(entry.address, 32'd0);
          expect_register(entry.address, 32'hFFFF_FFFF, 32'd0, "write-one-to-set register written with zero");
          commit_port(2);
          expect_register(entry.address, 32'hFFFF_FFFF, 32'h4, "write-one-to-set register after a set");
          expect_register(REG_STATUS, 32'h0000_0F00, 32'h0000_0400, "commit bit in STATUS");
          write_register(entry.address, 32'd0);
          expect_register(entry.address, 32'hFFFF_FFFF, 32'h4, "write-one-to-set register after a zero");
        end
      endcase
    end

    // byte strobes
    write_register(REG_START_COUNT, 32'd0);
    axi_write(REG_START_COUNT, 32'hFFFF_FFFF, 4'b0001, response);
    expect_register(REG_START_COUNT, 32'hFFFF_FFFF, 32'h0000_00FF, "START_COUNT after byte 0");
    axi_write(REG_START_COUNT, 32'h0000_0000, 4'b0000, response);
    expect_register(REG_START_COUNT, 32'hFFFF_FFFF, 32'h0000_00FF, "START_COUNT after no byte");
    axi_write(REG_START_COUNT, 32'hFFFF_A5FF, 4'b1110, response);
    expect_register(REG_START_COUNT, 32'hFFFF_FFFF, 32'h0000_A5FF, "START_COUNT after bytes 1 to 3");
    write_register(REG_PROBE, 32'd0);
    axi_write(REG_PROBE, 32'hFFFF_FFFF, 4'b0100, response);
    expect_register(REG_PROBE, 32'hFFFF_FFFF, 32'h00FF_0000, "PROBE after byte 2");
    axi_write(REG_PROBE, 32'hFFFF_FFFF, 4'b1000, response);
    expect_register(REG_PROBE, 32'hFFFF_FFFF, 32'h03FF_0000, "PROBE after byte 3");
    axi_write(REG_PROBE, 32'hFFFF_FFFF, 4'b0010, response);
    expect_register(REG_PROBE, 32'hFFFF_FFFF, 32'h03FF_0300, "PROBE after byte 1");
    write_register(REG_PROBE, 32'd0);
    axi_write(REG_PORT_CFG0 + 16'h10, 32'h0000_0000, 4'b0010, response);
    expect_register(REG_PORT_CFG0 + 16'h10, 32'hFFFF_FFFF, 32'h003F_0001, "PORT_CFG0 of port 1 after byte 1");
    write_register(REG_PORT_CFG0 + 16'h10, 32'h003F_0301);
    write_ds_word(3, 7, 32'h1122_3344);
    axi_write(RMC_WINDOW + 16'(4 * (32 * 3 + 7)), 32'hAABB_CCDD, 4'b0101, response);
    ds_frame_shadow[3][32 * 7 +: 32] = 32'h11BB_33DD;
    expect_register(RMC_WINDOW + 16'(4 * (32 * 3 + 7)), 32'hFFFF_FFFF, 32'h11BB_33DD, "RMC word after bytes 0 and 2");
    write_probe_byte(700, 8'h5A);
    axi_write(PROBE_WINDOW + 16'(4 * 700), 32'hA5, 4'b0000, response);
    expect_register(PROBE_WINDOW + 16'(4 * 700), 32'hFF, 32'h5A, "probe byte after a write with no byte");
    axi_write(PROBE_WINDOW + 16'(4 * 700), 32'hA5A5_A5A5, 4'b1110, response);
    expect_register(PROBE_WINDOW + 16'(4 * 700), 32'hFFFF_FFFF, 32'h5A, "probe byte after a write of bytes 1 to 3");

    // a write and a read in one cycle: the write goes first
    random_value = 32'(random_range(1, 65535));
    axi_write_and_read(REG_START_COUNT, random_value, REG_START_COUNT, response, read_value, read_response);
    if (response !== RESP_OKAY || read_response !== RESP_OKAY || read_value !== random_value)
      fail($sformatf("write and read in one cycle: read %h, expected %h (responses %0d %0d)", read_value, random_value,
                     response, read_response));
    random_value = 32'(random_range(1, 32767));
    axi_write_and_read(REG_TONE_AMP, random_value, REG_TONE_AMP, response, read_value, read_response);
    if (read_value !== random_value)
      fail($sformatf("write and read of TONE_AMP in one cycle: read %h, expected %h", read_value, random_value));

    // unmapped addresses
    unmapped = '{16'h002C, 16'h003C, 16'h0050, 16'h007C, 16'h0088, 16'h008C, 16'h00C0, 16'h00C4, 16'h03FC, 16'h0800,
                 16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC};
    foreach (unmapped[address_index]) begin
      axi_read(unmapped[address_index], value, response);
      if (response !== RESP_SLVERR || value !== 32'd0)
        fail($sformatf("read of unmapped %h: %h response %0d, expected 0 and SLVERR", unmapped[address_index], value,
                       response));
      axi_write(unmapped[address_index], random_word(), 4'hF, response);
      if (response !== RESP_SLVERR)
        fail($sformatf("write to unmapped %h: response %0d, expected SLVERR", unmapped[address_index], response));
    end
    expect_refused_us_write(0, random_range(0, 31));
    expect_refused_us_write(3, random_range(0, 31));

    // the probe window while the scheduler reads it
    axi_bready_delay_max = 0;
    axi_rready_delay_max = 0;
    default_configuration();
    set_frame(2, 1, 1);
    cfg.sync_us = 6'd1;
    cfg.probe_last = 10'd3;
    write_configuration();
    write_probe_table(4);
    // Port 2's frame is still committed from the RW1S check, so it is sent as written there.
    for (int port = 0; port < PORTS; port++) begin
      if (port != 2)
        write_ds_frame(port);
      commit_port(port);
    end
    start_scheduler(8);
    while (period_at(cycle) < source_limit - 1) begin
      number = period_at(cycle);
      if (number >= 0 && ((position_of(number).symbol == 0 && cycle - period_start(number) > 300)
                          || (position_of(number).symbol == 1 && cycle - period_start(number) < 1300))) begin
        case (random_range(0, 2))
          0: begin
            index = random_range(4, 1023);
            random_value = random_word();
            write_probe_byte(index, random_value[7:0]);
            expect_register(PROBE_WINDOW + 16'(4 * index), 32'hFFFF_FFFF, {24'd0, random_value[7:0]}, "probe byte");
          end
          1: begin
            index = random_range(0, 3);
            expect_register(PROBE_WINDOW + 16'(4 * index), 32'hFFFF_FFFF, {24'd0, probe_shadow[index]}, "probe byte in use");
          end
          default: begin
            index = probe_advance(probe_advance(probe_index_of(number), 3), 3);
            write_probe_byte(index, 8'(random_word()));
          end
        endcase
      end else begin
        wait_cycles(8);
      end
    end
    finish_run(1'b0);
  endtask


  task automatic test_clock_stop();
    int          stop_cycle;
    int          cleared;
    logic [1:0]  response;
    logic [31:0] status;
    set_port(0, 1, 3, 63);
    set_port(1, 1, 3, 63);
    set_port(2, 1, 3, 63);
    set_port(3, 0, 2, 63);
    ds_refresh[3] = 1'b0;
    traffic_setup(11);

    // port 2 stops in the middle of its RMC symbol of period 5, with no reset
    while (!(source_symbol_now[2] == 5 && source_pair_now[2] >= int'(cfg.rmc_start[2]) + 100))
      @(negedge clk_core);
    ds_refresh[2] = 1'b0;
    port_clock_run[2] = 1'b0;
    wait_port_stopped(2);
    stop_cycle = cycle;
    mark_port_loose(2, cycle);
    flag_event(FLAG_RMC_ABORT + 2, 1'b0, cycle);
    $display("note: port 2 clock stopped at pair %0d of period 5", source_pair_now[2]);

    // another port's frame takes a write at once; the stopped port's frame stays committed
    write_ds_word(3, random_range(0, 31), random_word());
    expect_refused_ds_write(2, random_range(0, 31));

    // the commit bit clears when the read of the symbol ends
    cleared = -1;
    while (cleared < 0 && cycle < issue_cycle(5, PAIRS - 1) + 2 * SYMBOL_CYCLES) begin
      read_register(REG_STATUS, status);
      if (!status[10])
        cleared = cycle;
    end
    if (cleared < 0 || cleared > issue_cycle(5, PAIRS - 1) + 64)
      fail($sformatf("port 2 commit bit cleared at cycle %0d, the read of its symbol ended at %0d", cleared,
                     issue_cycle(5, PAIRS - 1)));
    else
      $display("note: port 2 commit bit cleared %0d cycles after the clock stopped", cleared - stop_cycle);
    commit_shadow[2] = 1'b0;
    write_ds_frame(2);
    commit_port(2);

    // restart early in the next upstream period
    wait_period(6, random_range(0, 200));
    port_clock_run[2] = 1'b1;
    finish_run(1'b0);
  endtask

  task automatic test_zero_lead();
    zero_lead_port[3] = 1'b1;
    flags_static_allowed[FLAG_UNDERRUN + 3] = 1'b1;
    us_spread = 1'b1;
    us_start_high = 16;
    traffic_setup(9);
    finish_run(1'b0);
  endtask

  // Pair 1,023 of every RMC symbol is held back and transfers near the end of the read of its symbol,
  // on either side of the boundary given in the interface description.
  task automatic test_read_end();
    real offsets [4];
    set_frame(4, 2, 1);
    for (int port = 0; port < PORTS; port++) begin
      set_port(port, 1, 3, 63);
      lead_pairs[port] = random_range(96, 200);
    end
    // The source offers the pair at the first port falling edge after its offset from the issue cycle, so
    // it transfers 0.75 to 2.25 cycles later: well in time, in time by up to two cycles, across the
    // boundary, and late.
    offsets = '{-9.0, -6.0, -4.5, -2.5};
    for (int frame = 0; frame < 4; frame++)
      for (int port = 0; port < PORTS; port++)
        last_pair_offset[4 * (4 * frame + 1) + port] = offsets[(frame + port) % 4];
    flags_every_period = 1'b1;
    traffic_setup(16);
    finish_run(1'b0);
  endtask

  // no sync or RMC symbols, so that only the framing of the links is judged
  function automatic void plain_symbols();
    cfg.sync_ds = 6'h3F;
    cfg.sync_us = 6'h3F;
    for (int port = 0; port < PORTS; port++)
      set_port(port, 63, 63, 63);
  endfunction

  // Every port's symbol of the period may end short, at the last pair that vec_us wrote, and is reported.
  function automatic void cut_symbol(int period);
    for (int port = 0; port < PORTS; port++) begin
      us_board[port].allow_cut(period);
      us_report.push_back(4 * period + port);
      us_written_end.push_back(4 * period + port);
    end
  endfunction

  // Every feed has joined period 2 when the scheduler stops after 300 of its beats. The next run
  // counts tags from 0 again, so its period 2 writes the same sequence numbers and slots.
  task automatic test_feed_stop();
    set_frame(4, 2, 1);
    plain_symbols();
    us_halt_period = 2;
    us_halt_beats = 300;
    traffic_setup(4);
    while (!(us_plan_period == 2 && us_plan_next >= 300))
      @(negedge clk_core);

    // the symbol ends with pair 299 and the next pair is a first pair
    cut_symbol(2);
    $display("note: stop after beat %0d of period 2", us_plan_next - 1);
    stop_scheduler();
    wait_cycles(190);
    us_halt_period = -1;
    start_scheduler(8, 2);
    finish_run(1'b0);
  endtask

  // A strobe two cycles after the 300th beat of period 2 starts a new superframe, and so a downstream
  // period, four cycles later. The cut symbol ends with the last pair that vec_us wrote.
  task automatic test_feed_realign();
    int strobe_cycle;
    set_frame(4, 2, 1);
    plain_symbols();
    traffic_setup(10);
    while (!(us_plan_period == 2 && us_plan_next >= 300))
      @(negedge clk_core);
    strobe_cycle = us_beat_at[2][299] + 2;
    while (cycle < strobe_cycle)
      @(negedge clk_core);
    cut_symbol(2);
    send_strobe();
    finish_run(1'b0);
  endtask

  // Feeds behind across a downstream period, with one downstream and three upstream periods a frame
  task automatic test_feed_behind();
    int release_one;
    int release_three;
    set_frame(4, 1, 1);
    plain_symbols();
    traffic_setup(13);
    release_one = random_range(150, 250);
    release_three = random_range(150, 250);

    // Port 1's ready is low from cycle 1,400 of period 3 until early in period 5. Its unread pairs of
    // period 3 stay in the ring, since lane 1 may not write over them in period 4 (where its own pairs
    // can then miss their reads), and no write of period 5 reaches them before the port takes pairs
    // again. So the port gets the rest of period 3 and then period 5 whole, with no overrun.
    sink_stall_from[1] = period_start(3) + 1400;
    sink_stall_until[1] = period_start(5) + release_one;
    ds_loose[4 * 4 + 1] = 1'b1;

    // Port 2 stays stalled until cycle 300 of period 7, so the writes of period 5 reach its unread
    // pairs: a short symbol, the overrun flag, and then period 7 whole at the latest.
    sink_stall_from[2] = period_start(3) + 1400;
    sink_stall_until[2] = period_start(7) + 300;
    ds_loose[4 * 4 + 2] = 1'b1;
    us_symbol_rule[4 * 3 + 2] = US_RULE_CUT;
    us_symbol_rule[4 * 5 + 2] = US_RULE_CUT;
    us_symbol_rule[4 * 6 + 2] = US_RULE_CUT;
    flag_event(FLAG_US_OVERRUN + 2, 1'b1, period_start(7) + 400);
    for (int port = 1; port < PORTS; port++) begin
      us_report.push_back(4 * 3 + port);
      us_report.push_back(4 * 5 + port);
      us_report.push_back(4 * 7 + port);
    end
    $display("note: port 1 ready low until cycle %0d of period 5, port 2 until cycle 300 of period 7", release_one);

    // port 3's clock stopped as long as port 1's ready, with no reset
    us_symbol_rule[4 * 5 + 3] = US_RULE_WHOLE;
    wait_period(3, 1400);
    port_clock_run[3] = 1'b0;
    wait_port_stopped(3);
    mark_port_loose(3, cycle);
    wait_period(5, release_three);
    port_clock_run[3] = 1'b1;
    $display("note: port 3 clock stopped from cycle 1400 of period 3 to cycle %0d of period 5", release_three);
    finish_run(1'b0);
  endtask

  // Port 1 sends pairs 0 to 800 of period 1 some 90 cycles ahead of their reads, and the first pair of
  // period 2 one port cycle after pair 800. The pairs written before the break are read as sent.
  //
  // Port 0 leads by 240 pairs and has its RMC symbol in periods 0, 4 and 8. The symbol of period 4
  // carries the idle frame, and a frame is committed while it is sent. The port then breaks period 5
  // after pair 15 with a stray first pair tagged 4, still in period 4. That pair can be taken only once
  // the read has passed pair 15 of period 5, when tag 4 names neither the current period nor the next,
  // so it is dropped and never joins symbol 4 again. The committed frame is sent in period 8.
  task automatic test_framing_break();
    int read_end;
    set_frame(4, 3, 1);
    plain_symbols();
    cfg.read_start = 7'd20;
    lead_pairs[1] = 60;
    source_cut[4 * 1 + 1] = 801;
    set_port(0, 0, 63, 63);
    ds_refresh[0] = 1'b0;
    lead_pairs[0] = 240;
    source_cut[4 * 5 + 0] = 16;
    stray_period[0] = 4;
    traffic_setup(9);

    wait_period(4, 400);
    commit_port(0);

    // The lane must see the stray pair while the read of period 4 still runs.
    read_end = issue_cycle(4, PAIRS - 1);
    wait_period(5);
    if (stray_first_cycle[0] > read_end - 40)
      fail($sformatf("port 0 stray first pair in cycle %0d, expected before cycle %0d", stray_first_cycle[0],
                     read_end - 40));
    else
      $display("note: port 0 stray first pair %0d cycles before the read end of period 4", read_end - stray_first_cycle[0]);
    finish_run(1'b0);
  endtask

  // Every port takes pairs 0 to 1,012 of each upstream symbol of periods 1 to 11 and then holds ready low
  // until cycle 60 - 2N of the next upstream period, which is the next period (2, 3, 6, 7, 10, 11) or the
  // one after a downstream period (5, 9, 13). The feed reads pair 1,023 close to the write of that
  // period's beat 0. Every symbol must arrive whole, the next one from its first pair, with no flag.
  task automatic test_feed_meet();
    int next;
    int across;
    int step [2];
    int beat_cycle;
    int release_cycle;
    set_frame(4, 1, 1);
    plain_symbols();

    // Ten pairs wait in the FIFO (depth 6), the prefetch buffer and the output register, so pair 1,023
    // stays in the ring.
    sink_hold_pairs = PAIRS - 11;
    traffic_setup(15);

    // Beat 0 comes one cycle later in each period that ends a hold, from cycle 60, while each port's
    // release stays in one cycle of the period. A release moves in port cycles of 1.5 core cycles, so with
    // beat 0 fixed a port's clock phase can leave the meeting cycle out of its reach.
    step = '{0, 0};
    for (int number = 1; number <= 11; number++) begin
      if (downstream_of(number))
        continue;
      next = downstream_of(number + 1) ? number + 2 : number + 1;
      across = next - number - 1;
      beat_cycle = 60 + step[across];
      us_start_override[next] = beat_cycle;
      step[across]++;
      for (int port = 0; port < PORTS; port++) begin
        release_cycle = 60 - 2 * port;
        sink_hold_until[4 * number + port] = period_start(next) + release_cycle;
        $display("note: port %0d holds period %0d until %0d cycles before beat 0 of period %0d", port, number,
                 beat_cycle - release_cycle, next);
      end

      // Lane N writes only pairs 0 to 510 of the downstream symbol while pair 1,023 waits.
      if (across)
        for (int port = 0; port < PORTS; port++)
          ds_loose[4 * (number + 1) + port] = 1'b1;
    end
    finish_run(1'b0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // write-one pulses against hardware events
  //
  // The interface description gives no core cycle for a register access, so these runs take a write to
  // act in the core cycle in which its bvalid first rises, and that cycle alone for a write-one pulse,
  // and a read to return the value of the core cycle before its rvalid rises. A hardware event in cycle
  // E shows in its status bit from cycle E + 1. Where the specification gives no cycle for an event,
  // reads placed cycle by cycle first find the delay from a known cycle to the first cycle in which
  // the bit shows, which is the same in every symbol.

  localparam int EVENT_READY = 0;
  localparam int EVENT_CLEAR = 1;
  localparam int DELAY_LIMIT = 31;

  int event_low [2][4];
  int event_high [2][4];
  int commit_tests [2];
  int release_tests;

  task automatic push_at(int push_cycle, string what);
    if (cycle > push_cycle)
      fail($sformatf("%s: its access was due in cycle %0d", what, push_cycle));
    while (cycle < push_cycle)
      @(negedge clk_core);
    #1;
  endtask

  // Pushes in even cycles meet the AXI server at one phase of clk_cfg, so each response comes a fixed
  // number of cycles later.
  task automatic measure_answers();
    logic [31:0] value;
    int          push;
    wait_axi_idle();
    push = cycle + 2 - cycle % 2;
    push_at(push, "write latency");
    write_register(REG_FLAGS, 32'd0);
    write_latency = bvalid_rise_cycle - push;
    push = cycle + 2 - cycle % 2;
    push_at(push, "read latency");
    read_register(REG_ID, value);
    read_latency = rvalid_rise_cycle - push;
    answer_parity = bvalid_rise_cycle % 2;
    if (rvalid_rise_cycle % 2 != answer_parity)
      fail($sformatf("write answered in cycle %0d and read in cycle %0d, not at one phase of clk_cfg",
                     bvalid_rise_cycle, rvalid_rise_cycle));
    $display("note: register writes answer %0d cycles and reads %0d cycles after an even push", write_latency,
             read_latency);
  endtask

  // latest response cycle at or before the one wanted
  function automatic int answer_before(int wanted);
    return (wanted % 2 == answer_parity) ? wanted : wanted - 1;
  endfunction

  task automatic timed_write(logic [15:0] address, logic [31:0] value, int answer, string what);
    push_at(answer - write_latency, what);
    write_register(address, value);
    if (bvalid_rise_cycle != answer)
      fail($sformatf("%s: write answered in cycle %0d, expected %0d", what, bvalid_rise_cycle, answer));
  endtask

  task automatic timed_read(logic [15:0] address, int answer, output logic [31:0] value, input string what);
    push_at(answer - read_latency, what);
    read_register(address, value);
    if (rvalid_rise_cycle != answer)
      fail($sformatf("%s: read answered in cycle %0d, expected %0d", what, rvalid_rise_cycle, answer));
  endtask

  // delays still possible for each port: the bit shows from cycle base + delay
  function automatic bit delays_known(int kind);
    for (int port = 0; port < PORTS; port++)
      if (event_low[kind][port] != event_high[kind][port])
        return 1'b0;
    return 1'b1;
  endfunction

  // Response cycle of a read that splits the ports' ranges of delays best, or -1. A read answered in
  // cycle A shows the bit of a port whose delay is at most A - 1 - base.
  function automatic int split_answer(int kind, int base [4]);
    int best;
    int best_score;
    int score;
    int shown;
    int hidden;
    best = -1;
    best_score = 0;
    for (int answer = base[0] - 8; answer <= base[PORTS - 1] + DELAY_LIMIT + 8; answer++) begin
      score = 0;
      for (int port = 0; port < PORTS; port++) begin
        shown = answer - base[port] - event_low[kind][port];
        if (shown > event_high[kind][port] - event_low[kind][port] + 1)
          shown = event_high[kind][port] - event_low[kind][port] + 1;
        if (shown < 0)
          shown = 0;
        hidden = event_high[kind][port] - event_low[kind][port] + 1 - shown;
        score += (shown < hidden) ? shown : hidden;
      end
      if (answer % 2 == answer_parity && score > best_score) begin
        best = answer;
        best_score = score;
      end
    end
    return best;
  endfunction

  // commit cases left for read ends of this parity
  function automatic bit commit_work(int read_end);
    int base [4];
    for (int port = 0; port < PORTS; port++)
      base[port] = read_end;
    if (delays_known(EVENT_CLEAR))
      return commit_tests[read_end % 2] < 2;
    return split_answer(EVENT_CLEAR, base) >= 0;
  endfunction

  // The four ports' units are alike, so every read narrows one delay for all of them. Ports that
  // differed would leave no delay that fits, or fail the cases that follow.
  function automatic void narrow(int kind, int base [4], int answer, logic [3:0] shown, string what);
    int low;
    int high;
    low = event_low[kind][0];
    high = event_high[kind][0];
    for (int port = 0; port < PORTS; port++) begin
      if (shown[port] && answer - 1 - base[port] < high)
        high = answer - 1 - base[port];
      if (!shown[port] && answer - base[port] > low)
        low = answer - base[port];
    end
    if (low > high)
      fail($sformatf("%s: no delay fits every port (read answered %0d cycles after port 0's base, bits %b)", what,
                     answer - base[0], shown));
    for (int port = 0; port < PORTS; port++) begin
      event_low[kind][port] = low;
      event_high[kind][port] = high;
    end
  endfunction

  // FLAGS.realign is decided in the cycle after the strobe, three cycles before the new superframe.
  task automatic flags_race();
    int          answer;
    int          strobe_cycle;
    int          decided;
    logic [31:0] value;
    bit          expected;
    for (int offset = -2; offset <= 1; offset++) begin
      wait_cycles(400);
      answer = answer_before(cycle + 200);
      strobe_cycle = answer + offset - 1;
      fork
        timed_write(REG_FLAGS, 32'h1, answer, "FLAGS clear");
        begin
          while (cycle < strobe_cycle)
            @(negedge clk_core);
          send_strobe();
        end
      join
      decided = strobe_cycle + 1;
      expected = decided >= answer;
      wait_cycles(16);
      read_register(REG_FLAGS, value);
      if (value[FLAG_REALIGN] !== expected)
        fail($sformatf("FLAGS.realign reads %b, expected %b: cleared in cycle %0d, realignment decided in cycle %0d",
                       value[FLAG_REALIGN], expected, answer, decided));
      else
        $display("note: FLAGS clear in cycle %0d, realignment decided %0d cycles later: bit %b", answer, decided - answer,
                 value[FLAG_REALIGN]);
      write_register(REG_FLAGS, 32'h1);
    end
  endtask

  // The lane clears the commit bit when its RMC symbol ends with the read, pair 1,023 never arriving.
  task automatic commit_race(int number);
    int          base [4];
    int          read_end;
    int          phase;
    int          answer;
    int          clear;
    int          offset;
    int          found;
    logic [31:0] value;
    bit          expected;
    read_end = issue_cycle(number, PAIRS - 1);
    phase = read_end % 2;
    for (int port = 0; port < PORTS; port++)
      base[port] = read_end;
    if (!delays_known(EVENT_CLEAR)) begin
      answer = split_answer(EVENT_CLEAR, base);
      if (answer >= 0) begin
        timed_read(REG_STATUS, answer, value, "commit bit calibration");
        narrow(EVENT_CLEAR, base, answer, ~value[11:8], "commit bit clear");
      end
    end else if (commit_tests[phase] < 2) begin
      // the commit from two cycles before the lane's clear to one after: two of them fit this phase
      clear = read_end + event_low[EVENT_CLEAR][0] - 1;
      found = 0;
      offset = -3;
      while (found <= commit_tests[phase]) begin
        offset++;
        if ((clear + offset) % 2 == answer_parity)
          found++;
      end
      answer = clear + offset;
      timed_write(REG_RMC_COMMIT, 32'hF, answer, "RMC_COMMIT");
      while (cycle < read_end + 40)
        @(negedge clk_core);
      read_register(REG_STATUS, value);
      for (int port = 0; port < PORTS; port++) begin
        expected = answer >= read_end + event_low[EVENT_CLEAR][port];
        if (value[8 + port] !== expected)
          fail($sformatf("port %0d commit bit %b, expected %b: RMC_COMMIT in cycle %0d, lane clear in cycle %0d (period %0d)",
                         port, value[8 + port], expected, answer, read_end + event_low[EVENT_CLEAR][port] - 1, number));
      end
      $display("note: RMC_COMMIT %0d cycles after the lane clear: commit bits %b", answer - clear, value[11:8]);
      commit_tests[phase]++;
    end

    // every frame committed again before the next RMC symbol
    while (cycle < read_end + 64)
      @(negedge clk_core);
    write_register(REG_RMC_COMMIT, 32'hF);
    for (int port = 0; port < PORTS; port++)
      commit_shadow[port] = 1'b1;
  endtask

  // Each port's upstream frame completes after its last robust pair, one or two cycles after the
  // port before it.
  task automatic release_race(int number);
    int          base [4];
    int          robust_end;
    int          last;
    int          answer;
    int          target;
    int          port_index;
    logic [31:0] value;
    bit          expected;
    while (us_plan_period != number)
      @(negedge clk_core);
    last = 0;
    for (int port = 0; port < PORTS; port++) begin
      robust_end = int'(cfg.rmc_start[port]) + RMC_PAIRS - 1;
      base[port] = period_start(number) + us_plan[robust_end];
      if (base[port] > last)
        last = base[port];
    end
    if (!delays_known(EVENT_READY)) begin
      answer = split_answer(EVENT_READY, base);
      if (answer >= 0) begin
        timed_read(REG_STATUS, answer, value, "ready bit calibration");
        narrow(EVENT_READY, base, answer, value[15:12], "ready bit set");
      end
    end else if (release_tests < 3) begin
      // the release in the cycle in which a port's frame completes, for the first and the last port
      // that fit, then one cycle before a frame completes
      answer = -1;
      for (int step = 0; step < PORTS; step++) begin
        port_index = (release_tests == 1) ? PORTS - 1 - step : step;
        target = base[port_index] + event_low[EVENT_READY][port_index] - ((release_tests == 2) ? 2 : 1);
        if (answer < 0 && target % 2 == answer_parity)
          answer = target;
      end
      if (answer < 0)
        fail("no frame completes in a cycle that a release can reach");
      timed_write(REG_RMC_RELEASE, 32'hF, answer, "RMC_RELEASE");
      while (cycle < last + DELAY_LIMIT + 8)
        @(negedge clk_core);
      read_register(REG_STATUS, value);
      for (int port = 0; port < PORTS; port++) begin
        expected = base[port] + event_low[EVENT_READY][port] - 1 >= answer;
        if (value[12 + port] !== expected)
          fail($sformatf("port %0d ready bit %b, expected %b: RMC_RELEASE in cycle %0d, frame completed in cycle %0d (period %0d)",
                         port, value[12 + port], expected, answer, base[port] + event_low[EVENT_READY][port] - 1, number));
      end
      $display("note: RMC_RELEASE in cycle %0d, frames complete %0d %0d %0d %0d cycles later: ready bits %b", answer,
               base[0] + event_low[EVENT_READY][0] - 1 - answer, base[1] + event_low[EVENT_READY][1] - 1 - answer,
               base[2] + event_low[EVENT_READY][2] - 1 - answer, base[3] + event_low[EVENT_READY][3] - 1 - answer,
               value[15:12]);
      release_tests++;
    end

    // every ready bit clear again before the next RMC symbol
    while (cycle < last + DELAY_LIMIT + 32)
      @(negedge clk_core);
    write_register(REG_RMC_RELEASE, 32'hF);
  endtask

  task automatic test_write_one();
    int frames;
    int number;
    int read_end;
    frames = 12;

    // FLAGS.realign against its clear, with no traffic
    set_frame(4, 2, 1);
    plain_symbols();
    write_configuration();
    start_scheduler(0);
    wait_period(0, 300);
    measure_answers();
    flags_race();

    // the realignments of the race are judged there alone
    write_register(REG_FLAGS, 32'h1);
    flag_event_cycle[FLAG_REALIGN].delete();
    flag_event_required[FLAG_REALIGN].delete();
    stop_scheduler();

    // Every downstream period is an RMC symbol that ends with its read, and every upstream period an
    // RMC symbol whose frames complete on the four ports one or two cycles apart. vec_us ends early
    // enough for the feeds to drain before a strobe one cycle early moves the frame by a cycle, which
    // puts the lanes' clear in the other phase of clk_cfg.
    set_frame(2, 1, 1);
    for (int port = 0; port < PORTS; port++) begin
      set_port(port, 0, 1, 63);
      cfg.rmc_start[port] = 10'(1 + port);
      for (int kind = 0; kind < 2; kind++) begin
        event_low[kind][port] = 0;
        event_high[kind][port] = DELAY_LIMIT;
      end
    end
    commit_tests = '{0, 0};
    release_tests = 0;
    us_start_high = 60;
    write_configuration();
    commit_all_frames();
    software_manual = 1'b1;
    start_scheduler(2 * frames);
    for (number = run_base_number; number < run_base_number + 2 * frames; number += 2)
      for (int port = 0; port < PORTS; port++)
        last_pair_offset[4 * number + port] = 30.0;
    number = run_base_number;
    while (number < run_base_number + 2 * frames
           && !(commit_tests[0] == 2 && commit_tests[1] == 2 && release_tests == 3)) begin
      read_end = issue_cycle(number, PAIRS - 1);
      commit_race(number);
      release_race(number + 1);
      if (!commit_work(read_end) && commit_work(read_end + 1)) begin
        while (cycle < period_start(number + 2) - 5)
          @(negedge clk_core);
        send_strobe();
      end
      number += 2;
    end

    // no traffic after the last upstream symbol raced
    source_limit = number - 1;
    us_limit = source_limit;
    if (commit_tests[0] != 2 || commit_tests[1] != 2 || release_tests != 3)
      fail($sformatf("write-one cases not finished: %0d and %0d commit cases, %0d release cases", commit_tests[0],
                     commit_tests[1], release_tests));
    $display("note: lane clear shows %0d cycles after the read end, ready %0d cycles after the last robust beat",
             event_low[EVENT_CLEAR][0], event_low[EVENT_READY][0]);
    finish_run(1'b0);
  endtask

  // one process per run keeps each process small enough to compile quickly
  bit bench_ready;

  initial begin
    bench_ready = 1'b0;
    wait (bench_ready);
    if (test_name == "workload")
      test_workload();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "clock_restart")
      test_clock_restart();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "port_reset")
      test_port_reset();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "core_reset")
      test_core_reset();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "rmc")
      test_rmc();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "sync")
      test_sync();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "turnaround")
      test_turnaround();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "strobe")
      test_strobe();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "vec_us_rules")
      test_vec_us_rules();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "axi")
      test_axi();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "clock_stop")
      test_clock_stop();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "zero_lead")
      test_zero_lead();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "read_end")
      test_read_end();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "feed_stop")
      test_feed_stop();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "feed_realign")
      test_feed_realign();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "feed_behind")
      test_feed_behind();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "write_one")
      test_write_one();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "framing_break")
      test_framing_break();
  end

  initial begin
    wait (bench_ready);
    if (test_name == "feed_meet")
      test_feed_meet();
  end

  initial begin
    wait (bench_ready);
    case (test_name)
      "workload", "clock_restart", "port_reset", "core_reset", "rmc", "sync", "turnaround", "strobe", "vec_us_rules",
      "axi", "clock_stop", "zero_lead", "read_end", "feed_stop", "feed_realign", "feed_behind", "write_one",
      "framing_break", "feed_meet": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        verdict();
      end
    endcase
  end

  // ---------------------------------------------------------------------------------------------
  // start-up and watchdog

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    axi_trace = $test$plusargs("axi_trace");
    random_state = mix64(64'(seed) ^ 64'h5EED_0000);
    for (int port = 0; port < PORTS; port++) begin
      port_clock_run[port] = 1'b1;
      port_clock_stopped[port] = 1'b0;
      port_epoch[port] = 0;
      port_release_cycle[port] = 0;
      negedges_since_release[port] = 0;
      rejoin_release[port] = -1;
      source_abandon[port] = 1'b0;
      source_enable[port] = 1'b0;
      source_eager[port] = 1'b0;
      source_symbol_now[port] = -1;
      source_pair_now[port] = 0;
      zero_lead_port[port] = 1'b0;
      lead_pairs[port] = random_range(96, 256);
      sink_mode[port] = SINK_ALWAYS;
      sink_percent[port] = 100;
      sink_stall_period[port] = -1;
      sink_lag[port] = 256;
      stray_period[port] = -1;
      stray_first_cycle[port] = NEVER;
      sink_taken[port] = 0;
      measure_holdoff[port] = 1'b0;
      measure_gap[port] = 1'b0;
      holdoff_worst[port] = 0;
      holdoff_total[port] = 0;
      gap_total[port] = 0;
      gap_worst[port] = 0;
      ds_pairs_sent[port] = 0;
      commit_shadow[port] = 1'b0;
      commit_pending[port] = 1'b0;
      commit_cycle[port] = 0;
      ready_shadow[port] = 1'b0;
      release_pending[port] = 1'b0;
      us_count_shadow[port] = 0;
      us_frame_shadow[port] = '0;
      ds_frame_shadow[port] = '0;
      ds_refresh[port] = 1'b1;
      us_release[port] = 1'b1;
      us_board[port] = new(port);
      sink_stall_from[port] = NEVER;
      sink_stall_until[port] = NEVER;
      source_jump[port] = 1'b0;
    end
    sink_hold_pairs = NEVER;
    us_halt_period = -1;
    us_halt_beats = PAIRS;
    flags_seen = '0;
    bvalid_rise_cycle = -1;
    rvalid_rise_cycle = -1;
    write_latency = -1;
    read_latency = -1;
    answer_parity = -1;
    foreach (probe_shadow[index])
      probe_shadow[index] = '0;
    sync_stream = sync_bit_stream();
    cfg = '0;
    default_configuration();
    ds_refresh_words = 4;
    flags_every_period = 1'b0;
    software_manual = 1'b0;
    flags_static_allowed = '0;
    flags_last_clear = 0;
    software_next = 0;
    strobe_count_model = 0;
    start_count_model = -1;
    enable_model = 1'b0;
    auto_strobe = 1'b0;
    run_base_number = 0;
    us_enable = 1'b0;
    us_limit = -1;
    source_limit = -1;
    us_start_low = 0;
    us_start_high = 115;
    us_spread = 1'b0;
    us_plan_period = -1;
    us_beats_written = 0;
    us_stream_active = 1'b0;
    vec_ds_check = 1'b1;
    ds_beats_checked = 0;
    error_beats_checked = 0;
    rejoin_worst = 0;
    axi_bready_delay_max = 0;
    axi_rready_delay_max = 0;
    axi_check_latency = 1'b1;
    register_read_latency_max = 0;
    window_access_latency_max = 0;
    core_release_cycle = 0;
    rst_n = 1'b1;
    port_rst_n = 4'hF;
    sf_strobe = 1'b0;
    vec_us_valid = 1'b0;
    vec_us_first = 1'b0;
    vec_us_tag = '0;
    vec_us_data = '0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    axi_idle_inputs();

    // clocks from the core period
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.58;
    core_half = period_ns / 2.0;
    port_half = period_ns * 0.75;
    for (int port = 0; port < PORTS; port++)
      port_phase[port] = real'(random_range(0, 999)) / 1000.0 * 2.0 * port_half;
    $display("note: test %s seed %0d core period %0.3f ns", test_name, seed, period_ns);

    // the resets fall before the first clock edge, so that every asynchronous reset acts
    #1;
    rst_n = 1'b0;
    port_rst_n = 4'h0;

    // reset, then the run
    repeat (8) @(negedge clk_core);
    rst_n = 1'b1;
    port_rst_n = 4'hF;
    core_release_cycle = cycle;
    for (int port = 0; port < PORTS; port++)
      negedges_since_release[port] = 0;
    repeat (8) @(negedge clk_core);
    bench_ready = 1'b1;
  end

  initial begin
    real limit_ns;
    wait (period_ns > 0.0);
    limit_ns = 40.0 * real'(SYMBOL_CYCLES) * period_ns;
    #(limit_ns);
    $display("ERROR watchdog: test %s still running after %0.0f ns", test_name, limit_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
