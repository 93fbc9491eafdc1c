// Downstream lane of one port: takes the port's pairs from its downstream FIFO, checks the symbol
// framing, replaces the tones of quiet, sync and RMC symbols and writes each pair to the port's banks.
// The FIFO head passes a register, and the ring checks for the expected pair (late against VR, and
// the consumer-pointer rule against VR, VW and a pending FR) are registered a cycle ahead for both
// the current pair and the one after it, so the lane can write one pair per cycle. The lane reports
// the sequence range it has written, so that the scheduler reads only written pairs.
module tdf_ds_lane
  import tdf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic [14:0] tone_amp,
  input  logic [9:0]  rmc_start,
  input  logic        running,
  input  logic [3:0]  period_tag,
  input  period_t     cur_period,
  input  period_t     next_period,
  input  seq_t        vr,
  input  seq_t        vw,
  input  logic        feed_pending,
  input  seq_t        feed_fr,
  input  logic        fifo_empty,
  input  pair_t       fifo_head,
  output logic        fifo_pop,
  output logic        wr_valid,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_even,
  output logic [31:0] wr_odd,
  input  logic        wr_grant,
  output seq_t        written_base,
  output logic [11:0] written_count,
  output logic        rmc_rd_req,
  output logic [4:0]  rmc_rd_addr,
  input  logic        rmc_rd_grant,
  input  logic        rmc_rd_valid,
  input  logic [31:0] rmc_rd_data,
  input  logic        commit,
  output logic        commit_clear,
  output logic        framing_event,
  output logic        idle_event,
  output logic        abort_event
);

  localparam logic [15:0] SCRAMBLER_SEED = 16'hffff;
  localparam logic [9:0]  LAST_PAIR      = 10'(PAIRS - 1);
  localparam int          RMC_WORDS      = RMC_PAIRS / 8;

  // tone part sources
  typedef enum logic [1:0] {
    PART_PASS,
    PART_ZERO,
    PART_PLUS,
    PART_MINUS
  } part_t;

  // four scrambler steps, one pair
  // The pair's bits are state[15:12] before the steps, and each new bit depends on the old state only.
  function automatic logic [15:0] scrambler_pair(logic [15:0] state);
    logic [3:0] feedback;
    feedback[3] = state[15] ^ state[14] ^ state[12] ^ state[3];
    feedback[2] = state[14] ^ state[13] ^ state[11] ^ state[2];
    feedback[1] = state[13] ^ state[12] ^ state[10] ^ state[1];
    feedback[0] = state[12] ^ state[11] ^ state[9] ^ state[0];
    return {state[11:0], feedback};
  endfunction

  // ring rule for one consumer, distance = pair - consumer
  // The consumer allows the write when the distance is below 512 or the consumer is ahead. With step
  // set, the test is for the pair after this one.
  function automatic logic ring_allows(seq_t distance, logic step);
    logic behind;
    logic near;
    logic near_after_step;
    behind          = distance[SEQ_BITS-1];
    near            = distance[SEQ_BITS-1:9] == '0;
    near_after_step = near && !(&distance[8:0]);
    if (step) begin
      return behind || (&distance[SEQ_BITS-2:0]) || near_after_step;
    end
    return behind || near;
  endfunction

  logic halt;

  assign halt = flush | ~running;

  // head register
  logic  head_valid_q;
  pair_t head_q;
  logic  head_take;

  assign fifo_pop = !fifo_empty && !flush && (!running || !head_valid_q || head_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (halt) begin
      head_valid_q <= 1'b0;
    end else if (fifo_pop) begin
      head_valid_q <= 1'b1;
    end else if (head_take) begin
      head_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head_q <= fifo_head;
    end
  end

  // symbol state
  logic       joined_q;
  logic       fresh_q;
  logic [3:0] tag_q;
  logic [9:0] pair_q;
  kind_t      kind_q;
  logic [1:0] element_q;
  logic       complete_q;

  // ring checks, registered for this pair and the next
  logic [1:0] late_q;
  logic [1:0] allow_q;
  logic       read_end_q;
  logic       advanced_q;
  logic       late;
  logic       allow;

  assign late  = advanced_q ? late_q[1] : late_q[0];
  assign allow = advanced_q ? allow_q[1] : allow_q[0];

  seq_t pair_seq;
  seq_t read_distance;
  seq_t write_distance;
  seq_t feed_distance;
  logic late_now;
  logic late_after_step;
  logic allow_now;
  logic allow_after_step;

  assign pair_seq         = {tag_q, pair_q};
  assign read_distance    = pair_seq - vr;
  assign write_distance   = pair_seq - vw;
  assign feed_distance    = pair_seq - feed_fr;
  assign late_now         = read_distance[SEQ_BITS-1] && (read_distance[SEQ_BITS-2:0] != '0);
  assign late_after_step  = read_distance[SEQ_BITS-1] && !(&read_distance[SEQ_BITS-2:0]);
  assign allow_now        = ring_allows(read_distance, 1'b0) && ring_allows(write_distance, 1'b0)
                            && (!feed_pending || ring_allows(feed_distance, 1'b0));
  assign allow_after_step = ring_allows(read_distance, 1'b1) && ring_allows(write_distance, 1'b1)
                            && (!feed_pending || ring_allows(feed_distance, 1'b1));

  // first pair evaluation, one cycle before the join
  logic       join_ok_q;
  kind_t      join_kind_q;
  logic [1:0] join_element_q;
  logic       join_contiguous_q;
  logic       eval_q;
  logic [3:0] tag_lead;
  logic       current_read_over;
  logic       join_current;
  logic       join_next;

  assign tag_lead          = head_q.tag - period_tag;
  assign current_read_over = seq_ahead(vr, {period_tag, LAST_PAIR});
  assign join_current      = (tag_lead == 4'd0) && cur_period.downstream && !current_read_over;
  assign join_next         = (tag_lead == 4'd1) && next_period.downstream;

  // RMC frame words
  logic        rmc_sending_q;
  logic [10:0] rmc_index_q;
  logic [1:0]  rmc_held_q;
  logic [31:0] rmc_word_q [2];
  logic        rmc_range;
  logic        word_needed;
  logic        word_ready;

  assign rmc_range   = rmc_index_q[10:8] == 3'd0;
  assign word_needed = rmc_sending_q && rmc_range;
  assign word_ready  = !word_needed || (rmc_held_q != 2'd0);

  // write request register
  logic        wr_valid_q;
  logic        wr_counted_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_even_q;
  logic [31:0] wr_odd_q;
  logic        request_free;

  assign request_free = !wr_valid_q || wr_grant;

  // pair decision
  logic evaluate;
  logic take_symbol;
  logic framing;
  logic late_drop;
  logic load;
  logic advance;
  logic end_symbol;
  logic end_early;
  logic idle_expire;
  logic join_held;
  logic join_wait;

  always_comb begin
    head_take   = 1'b0;
    evaluate    = 1'b0;
    take_symbol = 1'b0;
    join_wait   = 1'b0;
    framing     = 1'b0;
    late_drop   = 1'b0;
    load        = 1'b0;
    end_symbol  = 1'b0;
    end_early   = 1'b0;
    idle_expire = 1'b0;

    if (halt) begin
      end_symbol = joined_q;
      end_early  = joined_q;
    end else if (!joined_q) begin
      // waiting for a first pair
      idle_expire = read_end_q;
      if (head_valid_q) begin
        if (!head_q.first) begin
          head_take = 1'b1;
        end else if (!eval_q) begin
          evaluate = 1'b1;
        end else if (!join_ok_q) begin
          head_take = 1'b1;
          framing   = 1'b1;
        end else if (join_held) begin
          join_wait = 1'b1;
        end else begin
          take_symbol = 1'b1;
        end
      end
    end else if (!fresh_q) begin
      // joined, expecting pair_q
      if (read_end_q) begin
        end_symbol = 1'b1;
        end_early  = 1'b1;
      end else if (head_valid_q) begin
        if (head_q.first && (pair_q != '0)) begin
          framing    = 1'b1;
          end_symbol = 1'b1;
          end_early  = 1'b1;
        end else if (head_q.tag != tag_q) begin
          head_take  = 1'b1;
          framing    = 1'b1;
          end_symbol = 1'b1;
          end_early  = 1'b1;
        end else if (word_ready) begin
          if (late) begin
            head_take = 1'b1;
            late_drop = 1'b1;
          end else if (allow && request_free) begin
            head_take = 1'b1;
            load      = 1'b1;
          end
        end
      end
    end

    advance = late_drop || load;
    if (advance && (pair_q == LAST_PAIR)) begin
      end_symbol = 1'b1;
    end
  end

  // written range bookkeeping
  logic [3:0]  base_tag_q;
  logic [11:0] count_q;
  logic        contiguous;
  logic        range_reset;
  logic        range_shift;

  assign contiguous  = join_contiguous_q && complete_q && !idle_expire;
  assign range_reset = halt || idle_expire || (take_symbol && !contiguous);
  assign range_shift = take_symbol && contiguous && (base_tag_q != tag_q);

  // first pair evaluation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eval_q            <= 1'b0;
      join_ok_q         <= 1'b0;
      join_kind_q       <= KIND_DATA;
      join_element_q    <= 2'b00;
      join_contiguous_q <= 1'b0;
    end else if (halt) begin
      eval_q <= 1'b0;
    end else if (evaluate) begin
      eval_q            <= 1'b1;
      join_ok_q         <= join_current || join_next;
      join_kind_q       <= join_next ? next_period.kind : cur_period.kind;
      join_element_q    <= join_next ? next_period.element : cur_period.element;
      join_contiguous_q <= complete_q && (head_q.tag == tag_q + 4'd1);
    end else if (head_take || take_symbol || join_wait) begin
      eval_q <= 1'b0;
    end
  end

  // symbol state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      joined_q   <= 1'b0;
      fresh_q    <= 1'b0;
      tag_q      <= '0;
      pair_q     <= '0;
      kind_q     <= KIND_DATA;
      element_q  <= 2'b00;
      complete_q <= 1'b0;
    end else begin
      fresh_q <= take_symbol;

      if (take_symbol) begin
        joined_q  <= 1'b1;
        tag_q     <= head_q.tag;
        pair_q    <= '0;
        kind_q    <= join_kind_q;
        element_q <= join_element_q;
      end else begin
        if (end_symbol) begin
          joined_q <= 1'b0;
        end
        if (advance) begin
          pair_q <= pair_q + 1'b1;
        end
      end

      if (halt || idle_expire || take_symbol) begin
        complete_q <= 1'b0;
      end else if (end_symbol) begin
        complete_q <= !end_early;
      end
    end
  end

  // ring checks for the next cycle
  // The pointers are a cycle old when the checks are used. They only advance, so an old pointer
  // holds a write back a cycle and never lets one through early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_q     <= '0;
      allow_q    <= '0;
      read_end_q <= 1'b0;
      advanced_q <= 1'b0;
    end else begin
      late_q     <= {late_after_step, late_now};
      allow_q    <= {allow_after_step, allow_now};
      read_end_q <= seq_ahead(vr, {tag_q, LAST_PAIR});
      advanced_q <= advance;
    end
  end

  // scrambler and robust pair index, both stepped with every pair
  logic [15:0] scrambler_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrambler_q <= SCRAMBLER_SEED;
      rmc_index_q <= '0;
    end else if (take_symbol) begin
      scrambler_q <= SCRAMBLER_SEED;
      rmc_index_q <= 11'd0 - {1'b0, rmc_start};
    end else if (advance) begin
      scrambler_q <= scrambler_pair(scrambler_q);
      rmc_index_q <= rmc_index_q + 1'b1;
    end
  end

  // RMC frame decision, one cycle after the join
  // Sampling the commit bit a cycle late lets a commit clear sent at the end of the previous symbol
  // reach the buffer first.
  logic rmc_symbol;
  logic idle_frame;
  logic rmc_clear;

  assign rmc_symbol = fresh_q && !halt && (kind_q == KIND_RMC);
  assign idle_frame = rmc_symbol && !commit;
  assign rmc_clear  = end_symbol || halt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmc_sending_q <= 1'b0;
    end else if (rmc_clear) begin
      rmc_sending_q <= 1'b0;
    end else if (rmc_symbol) begin
      rmc_sending_q <= commit;
    end
  end

  // RMC word prefetch: the word in use and the next one, held or in flight
  logic [5:0] rmc_next_q;
  logic [1:0] rmc_reserved_q;
  logic [2:0] rmc_flight_q;
  logic       rmc_grant;
  logic       rmc_arrive;
  logic       rmc_retire;

  assign rmc_rd_req  = rmc_sending_q && !halt && (rmc_reserved_q != 2'd2) && (rmc_next_q != 6'(RMC_WORDS));
  assign rmc_rd_addr = rmc_next_q[4:0];
  assign rmc_grant   = rmc_rd_req && rmc_rd_grant;
  assign rmc_arrive  = rmc_flight_q[2];
  assign rmc_retire  = advance && word_needed && (rmc_index_q[2:0] == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmc_next_q     <= '0;
      rmc_reserved_q <= '0;
      rmc_held_q     <= '0;
      rmc_flight_q   <= '0;
    end else if (rmc_clear) begin
      rmc_next_q     <= '0;
      rmc_reserved_q <= '0;
      rmc_held_q     <= '0;
      rmc_flight_q   <= '0;
    end else begin
      rmc_next_q     <= rmc_next_q + 6'(rmc_grant);
      rmc_reserved_q <= rmc_reserved_q + 2'(rmc_grant) - 2'(rmc_retire);
      rmc_held_q     <= rmc_held_q + 2'(rmc_arrive) - 2'(rmc_retire);
      rmc_flight_q   <= {rmc_flight_q[1:0], rmc_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (rmc_retire) begin
      if (rmc_held_q == 2'd1) begin
        rmc_word_q[0] <= rmc_rd_data;
      end else begin
        rmc_word_q[0] <= rmc_word_q[1];
        rmc_word_q[1] <= rmc_rd_data;
      end
    end else if (rmc_arrive) begin
      if (rmc_held_q == 2'd0) begin
        rmc_word_q[0] <= rmc_rd_data;
      end else begin
        rmc_word_q[1] <= rmc_rd_data;
      end
    end
  end

  // The buffer flags every word that we still expect, three cycles after its grant.
  always_ff @(posedge clk) begin
    if (rmc_arrive && !rmc_clear) begin
      assert (rmc_rd_valid)
        else $error("RMC word returned without its data flag");
    end
  end

  // tone replacement
  logic [15:0] amp_plus;
  logic [15:0] amp_minus_q;
  logic [3:0]  sync_bits;
  logic [3:0]  rmc_bits;
  part_t       part_source [4];
  logic [63:0] pair_out;

  assign amp_plus  = {1'b0, tone_amp};
  assign sync_bits = {scrambler_q[12], scrambler_q[13], scrambler_q[14], scrambler_q[15]};
  assign rmc_bits  = rmc_sending_q ? rmc_word_q[0][{rmc_index_q[2:0], 2'b00} +: 4] : 4'b0000;

  always_ff @(posedge clk) begin
    amp_minus_q <= 16'd0 - amp_plus;
  end

  // Parts in pair order are even I, even Q, odd I, odd Q. An element of 01 is +1, 11 is -1, and
  // any other value is 0.
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      case (kind_q)
        KIND_QUIET: begin
          part_source[part] = PART_ZERO;
        end
        KIND_SYNC: begin
          if (!element_q[0]) begin
            part_source[part] = PART_ZERO;
          end else if (sync_bits[part] ^ element_q[1]) begin
            part_source[part] = PART_MINUS;
          end else begin
            part_source[part] = PART_PLUS;
          end
        end
        KIND_RMC: begin
          if (!rmc_range) begin
            part_source[part] = PART_PASS;
          end else if (rmc_bits[part]) begin
            part_source[part] = PART_MINUS;
          end else begin
            part_source[part] = PART_PLUS;
          end
        end
        default: begin
          part_source[part] = PART_PASS;
        end
      endcase

      case (part_source[part])
        PART_ZERO:  pair_out[16*part +: 16] = 16'd0;
        PART_PLUS:  pair_out[16*part +: 16] = amp_plus;
        PART_MINUS: pair_out[16*part +: 16] = amp_minus_q;
        default:    pair_out[16*part +: 16] = head_q.data[16*part +: 16];
      endcase
    end
  end

  // write request, held until granted
  logic granted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q   <= 1'b0;
      wr_counted_q <= 1'b0;
      granted_q    <= 1'b0;
    end else begin
      granted_q <= wr_valid && wr_grant && wr_counted_q && !range_reset;

      if (halt) begin
        wr_valid_q <= 1'b0;
      end else if (load) begin
        wr_valid_q <= 1'b1;
      end else if (wr_grant) begin
        wr_valid_q <= 1'b0;
      end

      // A pair still waiting when the range restarts is written but not counted.
      if (load) begin
        wr_counted_q <= 1'b1;
      end else if (range_reset) begin
        wr_counted_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      wr_addr_q <= pair_q[8:0];
      wr_even_q <= pair_out[31:0];
      wr_odd_q  <= pair_out[63:32];
    end
  end

  assign wr_valid = wr_valid_q && !halt;
  assign wr_addr  = wr_addr_q;
  assign wr_even  = wr_even_q;
  assign wr_odd   = wr_odd_q;

  // written range
  // A pair counts two cycles after its grant, when the macro has written it. A late pair counts at
  // once: the read has passed it, so claiming it early is harmless and keeps the range contiguous.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_tag_q <= '0;
      count_q    <= '0;
    end else if (range_reset) begin
      count_q <= '0;
      if (take_symbol) begin
        base_tag_q <= head_q.tag;
      end
    end else if (range_shift) begin
      base_tag_q <= tag_q;
      count_q    <= count_q - 12'(PAIRS) + 12'(granted_q);
    end else begin
      count_q <= count_q + 12'(granted_q) + 12'(late_drop);
    end
  end

  assign written_base  = {base_tag_q, 10'd0};
  assign written_count = count_q;

  // range restart hold
  // A first pair that would restart the range waits until the read has passed every pair written or
  // on its way to the banks, or those pairs would read as zero. The range ends at the expected pair,
  // or after the last symbol if it ended whole. The pair is evaluated again while it waits, because
  // the wait can cross a period boundary.
  logic range_filled;
  logic range_read;

  assign range_filled = (count_q != '0) || granted_q || (wr_valid_q && wr_counted_q);
  assign range_read   = complete_q ? read_end_q : late_q[0];
  assign join_held    = range_filled && !range_read && !(join_contiguous_q && complete_q);

  // events
  logic framing_q;
  logic idle_q;
  logic abort_q;
  logic commit_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_q      <= 1'b0;
      idle_q         <= 1'b0;
      abort_q        <= 1'b0;
      commit_clear_q <= 1'b0;
    end else begin
      framing_q      <= framing;
      idle_q         <= idle_frame;
      abort_q        <= end_symbol && end_early && rmc_sending_q;
      commit_clear_q <= end_symbol && rmc_sending_q;
    end
  end

  assign framing_event = framing_q;
  assign idle_event    = idle_q;
  assign abort_event   = abort_q;
  assign commit_clear  = commit_clear_q;

endmodule
