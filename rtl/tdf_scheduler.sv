// Common-frame scheduler: strobe count and start, period, symbol, frame and superframe counters,
// per-port symbol kinds, the downstream read cadence and the sticky flags.
// Every output that leaves for the lanes and banks comes from a register. Kinds are decoded a period
// ahead and the read controls a cycle ahead, and a start or realignment is decided three cycles before
// its first period, which is also when the probe byte of a new superframe is read.
module tdf_scheduler
  import tdf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // the lanes take the tone and RMC fields of the same bundle
  input  config_t                cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   sf_strobe,
  input  logic [31:0]            flags_clear,
  input  logic [31:0]            flag_set,
  output logic [31:0]            flags,
  output logic [15:0]            strobe_count,
  output logic [5:0]             symbol_index,
  output logic [3:0]             frame_index,
  output logic [15:0]            sf_count,
  output logic [9:0]             probe_index,
  output logic                   probe_rd_en,
  output logic [9:0]             probe_rd_addr,
  input  logic [7:0]             probe_rd_data,
  output logic                   running,
  output logic                   period_start,
  output logic [10:0]            period_cycle,
  output logic [3:0]             period_tag,
  output logic                   period_sync,
  output logic                   cur_ds,
  output period_t [PORTS-1:0]    cur_period,
  output period_t [PORTS-1:0]    next_period,
  output seq_t                   vr,
  input  seq_t [PORTS-1:0]       lane_written_base,
  input  logic [PORTS-1:0][11:0] lane_written_count,
  output logic                   rd_issue,
  output logic [8:0]             rd_addr,
  output logic                   rd_first,
  output logic [3:0]             rd_tag,
  output logic [PORTS-1:0]       rd_port_en
);

  localparam logic [10:0] LAST_CYCLE    = 11'(SYMBOL_CYCLES - 1);
  localparam logic [10:0] DECIDE_CYCLE  = 11'(SYMBOL_CYCLES - 3);

  // position of a period in its superframe
  typedef struct packed {
    logic [5:0] symbol;
    logic [3:0] frame;
    logic       superframe_start;
  } position_t;

  // decoded period
  typedef struct packed {
    logic              downstream;
    logic              sync;
    kind_t [PORTS-1:0] kind;
  } slot_t;

  function automatic position_t position_after(logic [5:0] symbol, logic [3:0] frame, logic [5:0] frame_last,
                                               logic [3:0] sf_last);
    position_t following;
    logic      last_symbol;
    logic      last_frame;

    last_symbol = (symbol == frame_last);
    last_frame  = (frame == sf_last);
    following.symbol           = last_symbol ? 6'd0 : symbol + 6'd1;
    following.frame            = last_symbol ? (last_frame ? 4'd0 : frame + 4'd1) : frame;
    following.superframe_start = last_symbol & last_frame;
    return following;
  endfunction

  function automatic slot_t decode_slot(logic [5:0] symbol, logic [3:0] frame, logic [5:0] ds_count,
                                        logic [5:0] sync_ds, logic [5:0] sync_us,
                                        logic [PORTS-1:0][5:0] rmc_ds_pos, logic [PORTS-1:0][5:0] rmc_us_pos,
                                        logic [PORTS-1:0][5:0] budget);
    slot_t      slot;
    logic [5:0] sync_symbol;
    logic [5:0] rmc_symbol;

    slot.downstream = (symbol < ds_count);
    sync_symbol     = slot.downstream ? sync_ds : sync_us;
    slot.sync       = (frame == 4'd0) && (symbol == sync_symbol);
    for (int n = 0; n < PORTS; n++) begin
      rmc_symbol = slot.downstream ? rmc_ds_pos[n] : rmc_us_pos[n];
      if (slot.sync) begin
        slot.kind[n] = KIND_SYNC;
      end else if (symbol == rmc_symbol) begin
        slot.kind[n] = KIND_RMC;
      end else if (slot.downstream && (symbol >= budget[n])) begin
        slot.kind[n] = KIND_QUIET;
      end else begin
        slot.kind[n] = KIND_DATA;
      end
    end
    return slot;
  endfunction

  function automatic logic [9:0] probe_after(logic [9:0] index, logic [9:0] last);
    return (index == last) ? 10'd0 : index + 10'd1;
  endfunction

  // strobe at the pin and strobe count
  // The start count is kept minus one, so that the start match is one compare on the strobe count.
  logic        strobe_q;
  logic [15:0] strobe_count_q;
  logic [15:0] start_before_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_q       <= 1'b0;
      strobe_count_q <= '0;
      start_before_q <= '1;
    end else begin
      strobe_q       <= sf_strobe;
      start_before_q <= cfg.start_count - 16'd1;
      if (strobe_q) begin
        strobe_count_q <= strobe_count_q + 16'd1;
      end
    end
  end

  // counters and period state
  logic             running_q;
  logic [10:0]      cycle_q;
  logic             period_start_q;
  logic             last_cycle_q;
  logic [3:0]       tag_q;
  logic [5:0]       symbol_q;
  logic [3:0]       frame_q;
  position_t        next_position_q;
  slot_t            cur_slot_q;
  slot_t            next_slot_q;
  slot_t            ahead_slot_q;
  logic [15:0]      sf_count_q;
  logic [9:0]       probe_index_q;

  // start and strobe check, three cycles before the first period
  // A strobe is on time when it comes three cycles before the natural end of a superframe.
  logic start_decide;
  logic realign_decide;
  logic sf_end_decide;

  assign sf_end_decide  = running_q && next_position_q.superframe_start && (cycle_q == DECIDE_CYCLE);
  assign start_decide   = strobe_q && cfg.enable && !running_q && (strobe_count_q == start_before_q);
  assign realign_decide = strobe_q && running_q && !sf_end_decide;

  logic [1:0] forced_q;
  logic [1:0] forced_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forced_q       <= '0;
      forced_start_q <= '0;
    end else begin
      forced_q       <= {forced_q[0], start_decide | realign_decide};
      forced_start_q <= {forced_start_q[0], start_decide};
    end
  end

  // period boundary at the end of this cycle
  logic start_fire;
  logic realign_fire;
  logic forced_fire;
  logic natural_end;
  logic boundary;
  logic superframe_boundary;
  logic running_next;

  assign start_fire          = forced_q[1] & forced_start_q[1] & cfg.enable;
  assign realign_fire        = forced_q[1] & ~forced_start_q[1] & running_q & cfg.enable;
  assign forced_fire         = start_fire | realign_fire;
  assign natural_end         = last_cycle_q;
  assign boundary            = forced_fire | natural_end;
  assign superframe_boundary = forced_fire | (natural_end & next_position_q.superframe_start);
  assign running_next        = cfg.enable & (running_q | start_fire);

  // state of the next cycle
  logic [10:0] cycle_next;
  logic [3:0]  tag_next;
  logic        downstream_next;
  position_t   second_position;
  position_t   ahead_position;
  slot_t       first_slot;
  slot_t       second_slot;

  assign second_position = position_after(6'd0, 4'd0, cfg.frame_last, cfg.sf_last);
  assign ahead_position  = position_after(next_position_q.symbol, next_position_q.frame, cfg.frame_last, cfg.sf_last);
  assign first_slot      = decode_slot(6'd0, 4'd0, cfg.ds_count, cfg.sync_ds, cfg.sync_us, cfg.rmc_ds_pos, cfg.rmc_us_pos, cfg.budget);
  assign second_slot     = decode_slot(second_position.symbol, second_position.frame, cfg.ds_count, cfg.sync_ds, cfg.sync_us, cfg.rmc_ds_pos, cfg.rmc_us_pos, cfg.budget);

  assign cycle_next = boundary ? 11'd0 : cycle_q + 11'd1;

  always_comb begin
    if (start_fire) begin
      tag_next = 4'd0;
    end else if (boundary) begin
      tag_next = tag_q + 4'd1;
    end else begin
      tag_next = tag_q;
    end
  end

  always_comb begin
    if (forced_fire) begin
      downstream_next = first_slot.downstream;
    end else if (natural_end) begin
      downstream_next = next_slot_q.downstream;
    end else begin
      downstream_next = cur_slot_q.downstream;
    end
  end

  // pending superframe counts, taken at the decision so that the probe read matches them
  logic [15:0] sf_count_pending_q;
  logic [9:0]  probe_pending_q;
  logic        sf_decide;
  logic [9:0]  probe_target;

  assign sf_decide    = start_decide | realign_decide | sf_end_decide;
  assign probe_target = start_decide ? cfg.probe_preset : probe_after(probe_index_q, cfg.probe_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_count_pending_q <= '0;
      probe_pending_q    <= '0;
    end else if (sf_decide) begin
      sf_count_pending_q <= start_decide ? cfg.sf_preset : sf_count_q + 16'd1;
      probe_pending_q    <= probe_target;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q       <= 1'b0;
      cycle_q         <= '0;
      period_start_q  <= 1'b0;
      last_cycle_q    <= 1'b0;
      tag_q           <= '0;
      symbol_q        <= '0;
      frame_q         <= '0;
      next_position_q <= '0;
      sf_count_q      <= '0;
      probe_index_q   <= '0;
    end else begin
      running_q      <= running_next;
      period_start_q <= running_next & boundary;
      last_cycle_q   <= running_next & (cycle_next == LAST_CYCLE);
      tag_q          <= tag_next;
      if (running_q || start_fire) begin
        cycle_q <= cycle_next;
      end
      if (forced_fire) begin
        symbol_q        <= 6'd0;
        frame_q         <= 4'd0;
        next_position_q <= second_position;
      end else if (natural_end) begin
        symbol_q        <= next_position_q.symbol;
        frame_q         <= next_position_q.frame;
        next_position_q <= ahead_position;
      end
      if (superframe_boundary) begin
        sf_count_q    <= sf_count_pending_q;
        probe_index_q <= probe_pending_q;
      end
    end
  end

  // kinds, decoded a period ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_slot_q   <= '0;
      next_slot_q  <= '0;
      ahead_slot_q <= '0;
    end else begin
      ahead_slot_q <= decode_slot(ahead_position.symbol, ahead_position.frame, cfg.ds_count, cfg.sync_ds, cfg.sync_us, cfg.rmc_ds_pos, cfg.rmc_us_pos, cfg.budget);
      if (forced_fire) begin
        cur_slot_q  <= first_slot;
        next_slot_q <= second_slot;
      end else if (natural_end) begin
        cur_slot_q  <= next_slot_q;
        next_slot_q <= ahead_slot_q;
      end
    end
  end

  // probe reads
  // The byte of a new superframe is read at the decision and lands in the probe capture register in
  // the first cycle of that superframe, so that cycle takes the element straight from it. The byte of
  // the superframe after it is read one cycle later.
  logic [3:0] probe_stage_q;
  logic       cur_byte_land;
  logic       next_byte_land;
  logic [7:0] cur_byte_q;
  logic [7:0] next_byte_q;
  logic [7:0] cur_byte;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_stage_q <= '0;
    end else begin
      probe_stage_q <= {probe_stage_q[2:0], sf_decide};
    end
  end

  assign probe_rd_en    = sf_decide | probe_stage_q[0];
  assign probe_rd_addr  = sf_decide ? probe_target : probe_after(probe_pending_q, cfg.probe_last);
  assign cur_byte_land  = probe_stage_q[2];
  assign next_byte_land = probe_stage_q[3] & ~probe_stage_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_byte_q  <= '0;
      next_byte_q <= '0;
    end else begin
      if (cur_byte_land) begin
        cur_byte_q <= probe_rd_data;
      end
      if (next_byte_land) begin
        next_byte_q <= probe_rd_data;
      end
    end
  end

  assign cur_byte = cur_byte_land ? probe_rd_data : cur_byte_q;

  // period outputs
  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      cur_period[n].downstream  = cur_slot_q.downstream;
      cur_period[n].kind        = cur_slot_q.kind[n];
      cur_period[n].element     = cur_byte[2*n +: 2];
      next_period[n].downstream = next_slot_q.downstream;
      next_period[n].kind       = next_slot_q.kind[n];
      next_period[n].element    = next_position_q.superframe_start ? next_byte_q[2*n +: 2] : cur_byte[2*n +: 2];
    end
  end

  assign running      = running_q;
  assign period_start = period_start_q;
  assign period_cycle = cycle_q;
  assign period_tag   = tag_q;
  assign period_sync  = cur_slot_q.sync;
  assign cur_ds       = cur_slot_q.downstream;
  assign strobe_count = strobe_count_q;
  assign symbol_index = symbol_q;
  assign frame_index  = frame_q;
  assign sf_count     = sf_count_q;
  assign probe_index  = probe_index_q;

  // read cadence, a cycle ahead
  // The window opens at READ_START of a downstream period and issues in two of every three cycles
  // until 1,024 beats are issued. A period boundary closes it.
  logic             window_q;
  logic [1:0]       phase_q;
  logic [9:0]       next_index_q;
  logic             issue_q;
  logic [8:0]       addr_q;
  logic             first_q;
  logic [PORTS-1:0] port_en_q;
  logic             window_open;
  logic             window_next;
  logic [1:0]       phase_next;
  logic             issue_next;
  logic [9:0]       index_next;
  logic             window_done;

  assign window_done = issue_q && (next_index_q == 10'd0);
  assign window_open = running_next && downstream_next && (cycle_next == {4'd0, cfg.read_start});
  assign window_next = window_open | (running_next & window_q & ~boundary & ~window_done);
  assign phase_next  = (window_open || (phase_q == 2'd2)) ? 2'd0 : phase_q + 2'd1;
  assign issue_next  = window_next && (phase_next != 2'd2);
  assign index_next  = boundary ? 10'd0 : next_index_q;

  // written range check
  // The lane ranges are registered here first, because the lanes sit across the die, so a pair counts
  // as written from the third cycle after its SRAM write edge instead of the first.
  seq_t [PORTS-1:0]       base_q;
  logic [PORTS-1:0][11:0] count_q;
  seq_t                   seq_next;
  logic [PORTS-1:0]       port_en_next;

  assign seq_next = {tag_next, index_next};

  always_ff @(posedge clk) begin
    base_q  <= lane_written_base;
    count_q <= lane_written_count;
  end

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      port_en_next[n] = issue_next && (seq_distance(seq_next, base_q[n]) < {2'b00, count_q[n]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q     <= 1'b0;
      phase_q      <= '0;
      next_index_q <= '0;
      issue_q      <= 1'b0;
      addr_q       <= '0;
      first_q      <= 1'b0;
      port_en_q    <= '0;
    end else begin
      window_q     <= window_next;
      phase_q      <= phase_next;
      next_index_q <= index_next + 10'(issue_next);
      issue_q      <= issue_next;
      addr_q       <= index_next[8:0];
      first_q      <= issue_next && (index_next == 10'd0);
      port_en_q    <= port_en_next;
    end
  end

  assign rd_issue   = issue_q;
  assign rd_addr    = addr_q;
  assign rd_first   = first_q;
  assign rd_tag     = tag_q;
  assign rd_port_en = port_en_q;

  // VR
  seq_t vr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vr_q <= '0;
    end else if (!running_next) begin
      vr_q <= {tag_next, 10'd0};
    end else if (boundary) begin
      vr_q <= {tag_next + 4'(!downstream_next), 10'd0};
    end else if (issue_q) begin
      vr_q <= vr_q + 14'd1;
    end
  end

  assign vr = vr_q;

  // sticky flags, an event beats a clear in the same cycle
  // A clear from the register file lasts one clk_cfg cycle, which is two core cycles, so it acts in
  // the first of them only and an event in the second stays set. Clears are several clk_cfg cycles
  // apart.
  logic [31:0] flags_q;
  logic [31:0] flag_events;
  logic        clear_seen_q;
  logic [31:0] clear_now;

  assign clear_now = clear_seen_q ? '0 : flags_clear;

  always_comb begin
    flag_events                          = flag_set;
    flag_events[FLAG_REALIGN]            = flag_set[FLAG_REALIGN] | realign_decide;
    flag_events[FLAG_UNDERRUN +: PORTS]  = flag_set[FLAG_UNDERRUN +: PORTS] | ({PORTS{issue_q}} & ~port_en_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q      <= '0;
      clear_seen_q <= 1'b0;
    end else begin
      flags_q      <= (flags_q & ~clear_now) | flag_events;
      clear_seen_q <= |flags_clear;
    end
  end

  assign flags = flags_q;

endmodule
