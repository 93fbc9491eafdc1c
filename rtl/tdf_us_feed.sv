// Upstream feed of one port: reads the port's two banks behind the vec_us writes and fills the
// port's upstream FIFO through a three-pair prefetch buffer.
// FR is the next pair to read and FE the end of the run of sequence numbers being read, so the feed
// has pending pairs while FE is ahead of FR. A read waits for VW to pass FR while vec_us writes that
// run, and once a period start has ended the run every pair up to FE is written. A symbol that starts
// before the run is read waits in the queue, and the downstream read has priority at the bank.
module tdf_us_feed
  import tdf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        running,
  input  logic        period_start,
  input  logic        cur_ds,
  input  seq_t        vw,
  input  seq_t        vw_end,
  input  logic        us_start,
  input  seq_t        us_start_seq,
  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [31:0] rd_even,
  input  logic [31:0] rd_odd,
  input  logic        fifo_full,
  output logic        fifo_valid,
  output pair_t       fifo_word,
  output logic        pending,
  output seq_t        fr,
  output logic        overrun_event
);

  localparam int   SLOTS        = 3;
  localparam seq_t SYMBOL_SPAN  = seq_t'(PAIRS);
  localparam seq_t OVERRUN_FROM = seq_t'(OVERRUN_DISTANCE);
  localparam int   MARGIN       = PAIRS / 2 - OVERRUN_DISTANCE;

  typedef logic [1:0] slot_t;

  // pointers
  // Behind means that vec_us has left the run. Queued means that the symbol vec_us writes waits for
  // the run to be read.
  seq_t fr_q;
  seq_t fe_q;
  logic pending_q;
  logic behind_q;
  logic queued_q;
  logic ahead_q;
  logic far_q;

  // slots in flight or buffered
  // A slot that drains into the FIFO in this cycle can be reused at once, so the feed can read one
  // pair per cycle with the three-cycle read in its loop.
  slot_t occupancy_q;
  logic  slot_free;
  logic  drain;

  assign slot_free = (occupancy_q != slot_t'(SLOTS)) | drain;

  // read request
  logic grant;

  assign rd_req  = pending_q & ahead_q & ~far_q & ~flush & slot_free;
  assign rd_addr = fr_q[8:0];
  assign grant   = rd_req & rd_grant;

  // pointer events
  // A period start cuts the run that vec_us writes after its last written beat. A stop drops the
  // pending symbols like an overrun, because the scheduler counts tags from 0 again at its next start.
  logic overrun;
  logic drop;
  logic pending_live;
  logic take_symbol;
  logic restart;
  logic append;
  logic enqueue;
  logic cut;
  logic pop;
  logic take_now;
  logic jump;
  seq_t fr_step;
  seq_t fr_next;
  logic last_pair;
  seq_t symbol_start;
  seq_t symbol_end;

  assign overrun      = pending_q & far_q;
  assign drop         = overrun | ~running;
  assign pending_live = pending_q & ~drop;
  assign take_symbol  = us_start & running & ~flush;
  assign restart      = take_symbol & ~pending_live;
  assign append       = take_symbol & pending_live & (us_start_seq == fe_q);
  assign enqueue      = take_symbol & pending_live & (us_start_seq != fe_q);
  assign cut          = period_start & (restart | append | (pending_live & ~behind_q));
  assign fr_step      = fr_q + 1'b1;
  assign last_pair    = fr_step == fe_q;
  assign pop          = grant & last_pair & queued_q & ~period_start;
  // A symbol that starts in the cycle in which the last pending pair is read is taken at once.
  assign take_now     = grant & last_pair & enqueue & ~period_start;
  assign jump         = flush | drop | restart | pop | take_now | period_start;
  assign fr_next      = grant ? fr_step : fr_q;

  // The queued symbol is the one that vec_us writes, so it starts at VW's tag.
  assign symbol_start = pop ? {vw[SEQ_BITS-1:10], 10'd0} : us_start_seq;
  assign symbol_end   = symbol_start + SYMBOL_SPAN;

  // VW distance
  // Both flags are registered for the next cycle. A stale VW only holds a read back, and after a jump
  // of FR or VW the flags are recomputed before they are used.
  // The next vec_us write must stay eight slots short of FR and off the unread pairs. While vec_us
  // writes the run, that is a VW distance below 504. Behind the run, the write starts again at slot 0
  // of a later symbol, so it must stay below FR's slot and within its first 512 pairs, and the unread
  // pairs must not wrap past slot 511. That check waits for an upstream period, because no write
  // comes before it and the feed can still catch up.
  seq_t            lag;
  logic            ahead_now;
  logic            ahead_after_step;
  logic [9:0]      write_reach;
  logic            fe_wraps;
  logic            far_behind;
  logic            far_now;

  assign lag              = vw - fr_q;
  assign ahead_now        = behind_q || (!lag[SEQ_BITS-1] && (lag[SEQ_BITS-2:0] != '0));
  assign ahead_after_step = behind_q || (!lag[SEQ_BITS-1] && (lag[SEQ_BITS-2:1] != '0));
  assign write_reach      = {1'b0, vw[8:0]} + 10'(MARGIN);
  assign fe_wraps         = (fe_q[9] != fr_q[9]) && (fe_q[8:0] != '0);
  assign far_behind       = !cur_ds && (vw[9] || (write_reach >= {1'b0, fr_q[8:0]}) || fe_wraps);
  assign far_now          = behind_q ? far_behind : (!lag[SEQ_BITS-1] && (lag >= OVERRUN_FROM));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fr_q      <= '0;
      fe_q      <= '0;
      pending_q <= 1'b0;
      behind_q  <= 1'b0;
      queued_q  <= 1'b0;
      ahead_q   <= 1'b0;
      far_q     <= 1'b0;
    end else begin
      ahead_q <= ~jump & (grant ? ahead_after_step : ahead_now);
      far_q   <= ~jump & far_now;

      if (flush) begin
        fr_q      <= fe_q;
        pending_q <= 1'b0;
        queued_q  <= 1'b0;
      end else if (restart) begin
        fr_q      <= us_start_seq;
        fe_q      <= cut ? vw_end : symbol_end;
        pending_q <= 1'b1;
        behind_q  <= cut;
        queued_q  <= 1'b0;
      end else if (drop) begin
        fr_q      <= fe_q;
        pending_q <= 1'b0;
        queued_q  <= 1'b0;
      end else begin
        fr_q <= (pop || take_now) ? symbol_start : fr_next;

        if (cut) begin
          fe_q     <= vw_end;
          behind_q <= 1'b1;
        end else if (pop || take_now || append) begin
          fe_q     <= symbol_end;
          behind_q <= 1'b0;
        end

        if (cut) begin
          pending_q <= vw_end != fr_next;
        end else if (grant && last_pair && !pop && !take_now && !append) begin
          pending_q <= 1'b0;
        end

        // A period start drops the queued symbol, whose end is not kept. It can only be a short one,
        // because a whole symbol would have overrun the pending pairs.
        if (period_start || pop || take_now) begin
          queued_q <= 1'b0;
        end else if (enqueue) begin
          queued_q <= 1'b1;
        end
      end
    end
  end

  assign pending       = pending_q;
  assign fr            = fr_q;
  assign overrun_event = overrun;

  // reads in flight, with the framing of each pair
  logic [2:0]      flight_valid_q;
  logic [2:0]      flight_first_q;
  logic [2:0][3:0] flight_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid_q <= '0;
    end else if (flush) begin
      flight_valid_q <= '0;
    end else begin
      flight_valid_q <= {flight_valid_q[1:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    flight_first_q <= {flight_first_q[1:0], fr_q[9:0] == '0};
    flight_tag_q   <= {flight_tag_q[1:0], fr_q[13:10]};
  end

  // prefetch buffer
  logic  arrive;
  slot_t buffer_count_q;
  slot_t head_q;
  slot_t tail_q;
  pair_t buffer_q [SLOTS];

  assign arrive = flight_valid_q[2];
  assign drain  = fifo_valid & ~fifo_full;

  function automatic slot_t slot_step(slot_t slot);
    return (slot == slot_t'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
      head_q         <= '0;
      tail_q         <= '0;
      occupancy_q    <= '0;
    end else if (flush) begin
      buffer_count_q <= '0;
      head_q         <= '0;
      tail_q         <= '0;
      occupancy_q    <= '0;
    end else begin
      buffer_count_q <= buffer_count_q + slot_t'(arrive) - slot_t'(drain);
      occupancy_q    <= occupancy_q + slot_t'(grant) - slot_t'(drain);
      if (arrive) begin
        tail_q <= slot_step(tail_q);
      end
      if (drain) begin
        head_q <= slot_step(head_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      buffer_q[tail_q] <= '{first: flight_first_q[2], tag: flight_tag_q[2], data: {rd_odd, rd_even}};
    end
  end

  assign fifo_valid = (buffer_count_q != '0) & ~flush;
  assign fifo_word  = buffer_q[head_q];

  // The bank flags every read that we still expect, three cycles after its grant.
  always_ff @(posedge clk) begin
    if (flight_valid_q[2]) begin
      assert (rd_valid)
        else $error("upstream feed read returned without its data flag");
    end
  end

endmodule
