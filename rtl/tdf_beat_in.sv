// vec_us input registers and beat classification.
// Every pin goes straight into a register. The period state of the pin cycle is registered alongside,
// so a beat is judged by the period in which it was on the pins and becomes the bank write request in
// the next cycle. VW counts the written beats of an upstream period and covers each one from the cycle
// after its SRAM write edge.
module tdf_beat_in
  import tdf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         running,
  input  logic         period_start,
  input  logic [10:0]  period_cycle,
  input  logic [3:0]   period_tag,
  input  logic         period_sync,
  input  logic         cur_ds,
  input  logic         vec_us_valid,
  input  logic         vec_us_first,
  input  logic [3:0]   vec_us_tag,
  input  logic [255:0] vec_us_data,
  output logic         beat_valid,
  output logic [9:0]   beat_index,
  output logic         beat_first,
  output logic [3:0]   beat_tag,
  output logic [255:0] beat_data,
  output logic         beat_sync,
  output seq_t         vw,
  output seq_t         vw_end,
  output logic         us_start,
  output seq_t         us_start_seq,
  output logic         cadence_event,
  output logic         window_event,
  output logic         frame_event
);

  // pin registers
  logic         pin_valid_q;
  logic         pin_first_q;
  logic [3:0]   pin_tag_q;
  logic [255:0] pin_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_first_q <= 1'b0;
      pin_tag_q   <= '0;
    end else begin
      pin_valid_q <= vec_us_valid;
      pin_first_q <= vec_us_first;
      pin_tag_q   <= vec_us_tag;
    end
  end

  always_ff @(posedge clk) begin
    pin_data_q <= vec_us_data;
  end

  // slot of the pin cycle
  // The slot index is the index that a beat on the pins in this cycle gets: zero at a period start,
  // else one past the previous slot if that slot held a beat.
  logic [10:0] slot_index_q;
  logic [10:0] slot_index;
  logic        slot_written_q;
  logic        slot_sync_q;
  logic        slot_window_q;
  logic [3:0]  slot_tag_q;
  logic        slot_zero;

  assign slot_index = (period_start || !running) ? 11'd0 : slot_index_q + 11'(pin_valid_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_index_q   <= '0;
      slot_written_q <= 1'b0;
      slot_sync_q    <= 1'b0;
      slot_window_q  <= 1'b0;
      slot_tag_q     <= '0;
    end else begin
      slot_index_q   <= slot_index;
      slot_written_q <= running && !cur_ds && !slot_index[10];
      slot_sync_q    <= running && !cur_ds && !slot_index[10] && period_sync;
      slot_window_q  <= running && (period_cycle > 11'(US_LAST_CYCLE));
      slot_tag_q     <= period_tag;
    end
  end

  assign slot_zero = (slot_index_q == '0);

  // beat to the banks and lanes
  assign beat_valid = pin_valid_q & slot_written_q;
  assign beat_sync  = pin_valid_q & slot_sync_q;
  assign beat_index = slot_index_q[9:0];
  assign beat_first = pin_first_q;
  assign beat_tag   = pin_tag_q;
  assign beat_data  = pin_data_q;

  assign us_start     = beat_valid & slot_zero;
  assign us_start_seq = {slot_tag_q, 10'd0};

  // VW
  // A beat of the previous period still in this pipeline at a period start is not counted.
  logic written_q;
  seq_t vw_q;
  logic vw_restart;
  seq_t vw_base;

  assign vw_restart = period_start | ~running;
  assign vw_base    = {period_tag + 4'(running & cur_ds), 10'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_q <= 1'b0;
      vw_q      <= '0;
    end else begin
      written_q <= beat_valid & ~period_start;
      if (vw_restart) begin
        vw_q <= vw_base;
      end else begin
        vw_q <= vw_q + SEQ_BITS'(written_q);
      end
    end
  end

  assign vw = vw_restart ? vw_base : vw_q;

  // end of the written beats at a period start
  // The beats that VW has not counted yet still reach the banks, so they count for the period that
  // ends.
  assign vw_end = vw_q + SEQ_BITS'(written_q) + SEQ_BITS'(beat_valid);

  // beat history for the cadence check
  logic valid_d1_q;
  logic valid_d2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d1_q <= 1'b0;
      valid_d2_q <= 1'b0;
    end else begin
      valid_d1_q <= pin_valid_q;
      valid_d2_q <= valid_d1_q;
    end
  end

  // flag events
  logic cadence_q;
  logic window_q;
  logic frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_q <= 1'b0;
      window_q  <= 1'b0;
      frame_q   <= 1'b0;
    end else begin
      cadence_q <= pin_valid_q & valid_d1_q & valid_d2_q;
      window_q  <= pin_valid_q & slot_window_q;
      frame_q   <= pin_valid_q & (~slot_written_q | (pin_first_q != slot_zero) | (pin_tag_q != slot_tag_q));
    end
  end

  assign cadence_event = cadence_q;
  assign window_event  = window_q;
  assign frame_event   = frame_q;

endmodule
