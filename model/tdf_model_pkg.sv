// Screechowl-TDF reference model: untimed functions and scoreboards for the testbench
package tdf_model_pkg;

  // symbol geometry
  localparam int PORTS = 4;
  localparam int SYMBOL_CYCLES = 1656;
  localparam int PAIRS = 1024;
  localparam int WINDOW_CYCLES = 1536;
  localparam int US_LAST_CYCLE = 1649;
  localparam int ERROR_LATENCY = 6;
  localparam int RMC_PAIRS = 256;

  // FLAGS bits
  localparam int FLAG_REALIGN     = 0;
  localparam int FLAG_US_CADENCE  = 1;
  localparam int FLAG_US_WINDOW   = 2;
  localparam int FLAG_US_FRAME    = 3;
  localparam int FLAG_ERROR_DROP  = 4;
  localparam int FLAG_UNDERRUN    = 8;
  localparam int FLAG_DS_FRAMING  = 12;
  localparam int FLAG_US_OVERRUN  = 16;
  localparam int FLAG_RMC_IDLE    = 20;
  localparam int FLAG_RMC_US_DROP = 24;
  localparam int FLAG_RMC_ABORT   = 28;

  // port's kind of a symbol period
  typedef enum logic [1:0] {
    KIND_DATA  = 2'd0,
    KIND_QUIET = 2'd1,
    KIND_SYNC  = 2'd2,
    KIND_RMC   = 2'd3
  } kind_t;

  // register fields as the model uses them
  typedef struct packed {
    logic [15:0]           start_count;
    logic [5:0]            frame_last;
    logic [5:0]            ds_count;
    logic [3:0]            sf_last;
    logic [5:0]            sync_ds;
    logic [5:0]            sync_us;
    logic [6:0]            read_start;
    logic [15:0]           sf_preset;
    logic [9:0]            probe_preset;
    logic [9:0]            probe_last;
    logic [14:0]           tone_amp;
    logic [3:0]            err_shift;
    logic [3:0]            err_width_m1;
    logic [PORTS-1:0][5:0] rmc_ds_pos;
    logic [PORTS-1:0][5:0] rmc_us_pos;
    logic [PORTS-1:0][5:0] budget;
    logic [PORTS-1:0][9:0] rmc_start;
  } config_t;

  // register map
  localparam logic [15:0] REG_ID           = 16'h000;
  localparam logic [15:0] REG_CTRL         = 16'h004;
  localparam logic [15:0] REG_START_COUNT  = 16'h008;
  localparam logic [15:0] REG_STROBE_COUNT = 16'h00C;
  localparam logic [15:0] REG_FRAME        = 16'h010;
  localparam logic [15:0] REG_SYNC_POS     = 16'h014;
  localparam logic [15:0] REG_READ_START   = 16'h018;
  localparam logic [15:0] REG_SF_PRESET    = 16'h01C;
  localparam logic [15:0] REG_PROBE        = 16'h020;
  localparam logic [15:0] REG_TONE_AMP     = 16'h024;
  localparam logic [15:0] REG_ERR_CFG      = 16'h028;
  localparam logic [15:0] REG_STATUS       = 16'h030;
  localparam logic [15:0] REG_POSITION     = 16'h034;
  localparam logic [15:0] REG_PROBE_INDEX  = 16'h038;
  localparam logic [15:0] REG_FLAGS        = 16'h040;
  localparam logic [15:0] REG_RMC_COMMIT   = 16'h044;
  localparam logic [15:0] REG_RMC_RELEASE  = 16'h048;
  localparam logic [15:0] REG_RMC_COUNT    = 16'h04C;
  localparam logic [15:0] REG_PORT_CFG0    = 16'h080;
  localparam logic [15:0] REG_PORT_CFG1    = 16'h084;
  localparam logic [15:0] RMC_WINDOW       = 16'h400;
  localparam logic [15:0] PROBE_WINDOW     = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h5444_4601;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // one register of the map: reset value, writable bits and access type
  typedef enum int {ACCESS_RW, ACCESS_RO, ACCESS_W1C, ACCESS_W1S} access_t;

  typedef struct {
    logic [15:0] address;
    logic [31:0] reset_value;
    logic [31:0] mask;
    access_t     access;
  } register_t;

  function automatic int register_count();
    return 26;
  endfunction

  function automatic register_t register_entry(int index);
    register_t entry;
    entry.access = ACCESS_RW;
    entry.reset_value = '0;
    case (index)
      0:  begin entry.address = REG_ID;           entry.mask = 32'hFFFF_FFFF; entry.access = ACCESS_RO; entry.reset_value = ID_VALUE; end
      1:  begin entry.address = REG_CTRL;         entry.mask = 32'h0000_0001; end
      2:  begin entry.address = REG_START_COUNT;  entry.mask = 32'h0000_FFFF; end
      3:  begin entry.address = REG_STROBE_COUNT; entry.mask = 32'h0000_FFFF; entry.access = ACCESS_RO; end
      4:  begin entry.address = REG_FRAME;        entry.mask = 32'h000F_3F3F; entry.reset_value = 32'h0000_0203; end
      5:  begin entry.address = REG_SYNC_POS;     entry.mask = 32'h0000_3F3F; entry.reset_value = 32'h0000_0200; end
      6:  begin entry.address = REG_READ_START;   entry.mask = 32'h0000_007F; end
      7:  begin entry.address = REG_SF_PRESET;    entry.mask = 32'h0000_FFFF; end
      8:  begin entry.address = REG_PROBE;        entry.mask = 32'h03FF_03FF; end
      9:  begin entry.address = REG_TONE_AMP;     entry.mask = 32'h0000_7FFF; end
      10: begin entry.address = REG_ERR_CFG;      entry.mask = 32'h0000_0F0F; entry.reset_value = 32'h0000_0F00; end
      11: begin entry.address = REG_STATUS;       entry.mask = 32'h0000_FFF1; entry.access = ACCESS_RO; end
      12: begin entry.address = REG_POSITION;     entry.mask = 32'hFFFF_0F3F; entry.access = ACCESS_RO; end
      13: begin entry.address = REG_PROBE_INDEX;  entry.mask = 32'h0000_03FF; entry.access = ACCESS_RO; end
      14: begin entry.address = REG_FLAGS;        entry.mask = 32'hFFFF_FF1F; entry.access = ACCESS_W1C; end
      15: begin entry.address = REG_RMC_COMMIT;   entry.mask = 32'h0000_000F; entry.access = ACCESS_W1S; end
      16: begin entry.address = REG_RMC_RELEASE;  entry.mask = 32'h0000_000F; entry.access = ACCESS_W1C; end
      17: begin entry.address = REG_RMC_COUNT;    entry.mask = 32'hFFFF_FFFF; entry.access = ACCESS_RO; end
      default: begin
        entry.address = REG_PORT_CFG0 + 16'(16 * ((index - 18) / 2)) + 16'(4 * ((index - 18) % 2));
        if ((index - 18) % 2 == 0) begin
          entry.mask = 32'h003F_3F3F;
          entry.reset_value = 32'h003F_0301;
        end else begin
          entry.mask = 32'h0000_03FF;
        end
      end
    endcase
    return entry;
  endfunction

  // true for a word address inside the map
  function automatic bit address_mapped(logic [15:0] address);
    if (address >= RMC_WINDOW && address < 16'h0800)
      return 1'b1;
    if (address >= PROBE_WINDOW && address < 16'h2000)
      return 1'b1;
    for (int index = 0; index < register_count(); index++)
      if (register_entry(index).address == address)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] encode_port_cfg0(int rmc_ds, int rmc_us, int budget);
    return {10'd0, 6'(budget), 2'd0, 6'(rmc_us), 2'd0, 6'(rmc_ds)};
  endfunction

  function automatic logic [31:0] encode_probe(int preset, int length);
    return {6'd0, 10'(length - 1), 6'd0, 10'(preset)};
  endfunction

  // position of a symbol period in its TDD frame and superframe
  typedef struct {
    int  symbol;
    int  frame;
    int  superframes;
    bit  downstream;
  } position_t;

  function automatic position_t period_position(config_t config_value, int periods_since_superframe);
    position_t position;
    int frame_symbols;
    int superframe_frames;
    frame_symbols = int'(config_value.frame_last) + 1;
    superframe_frames = int'(config_value.sf_last) + 1;
    position.symbol = periods_since_superframe % frame_symbols;
    position.frame = (periods_since_superframe / frame_symbols) % superframe_frames;
    position.superframes = periods_since_superframe / (frame_symbols * superframe_frames);
    position.downstream = position.symbol < int'(config_value.ds_count);
    return position;
  endfunction

  // symbol kind of one port
  function automatic kind_t symbol_kind(config_t config_value, int symbol, int frame, int port);
    bit downstream;
    bit sync;
    downstream = symbol < int'(config_value.ds_count);
    if (downstream)
      sync = (frame == 0) && (symbol == int'(config_value.sync_ds));
    else
      sync = (frame == 0) && (symbol == int'(config_value.sync_us));
    if (sync)
      return KIND_SYNC;
    if (downstream && symbol == int'(config_value.rmc_ds_pos[port]))
      return KIND_RMC;
    if (!downstream && symbol == int'(config_value.rmc_us_pos[port]))
      return KIND_RMC;
    if (downstream && symbol >= int'(config_value.budget[port]))
      return KIND_QUIET;
    return KIND_DATA;
  endfunction

  // probe index after one superframe boundary
  function automatic int probe_advance(int index, int last);
    return (index == last) ? 0 : index + 1;
  endfunction

  // probe element of a port from a probe byte
  function automatic int probe_element(logic [7:0] probe_byte, int port);
    logic [1:0] code;
    code = probe_byte[2 * port +: 2];
    if (code == 2'b01)
      return 1;
    if (code == 2'b11)
      return -1;
    return 0;
  endfunction

  // scrambler bits of a sync symbol, tone t at bits 2t (bI) and 2t + 1 (bQ)
  function automatic logic [4095:0] sync_bit_stream();
    logic [15:0]   state;
    logic [4095:0] stream;
    state = 16'hFFFF;
    for (int step = 0; step < 4096; step++) begin
      stream[step] = state[15];
      state = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
    end
    return stream;
  endfunction

  // 4-QAM tone of two bits
  function automatic logic [31:0] qpsk_tone(logic bit_i, logic bit_q, int amplitude);
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    in_phase = bit_i ? 16'(-amplitude) : 16'(amplitude);
    quadrature = bit_q ? 16'(-amplitude) : 16'(amplitude);
    return {quadrature, in_phase};
  endfunction

  // tone times a probe element
  function automatic logic [31:0] scale_tone(logic [31:0] tone, int element);
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    in_phase = tone[15:0];
    quadrature = tone[31:16];
    return {16'(int'(quadrature) * element), 16'(int'(in_phase) * element)};
  endfunction

  // expected sync tone t of a port
  function automatic logic [31:0] sync_tone(logic [4095:0] stream, int tone, int amplitude, int element);
    return scale_tone(qpsk_tone(stream[2 * tone], stream[2 * tone + 1], amplitude), element);
  endfunction

  function automatic logic [63:0] sync_pair(logic [4095:0] stream, int pair, int amplitude, int element);
    return {sync_tone(stream, 2 * pair + 1, amplitude, element), sync_tone(stream, 2 * pair, amplitude, element)};
  endfunction

  // RMC frame of 32 words, word w in bits 32w + 31 : 32w
  typedef logic [1023:0] rmc_frame_t;

  function automatic logic [1:0] robust_bits(rmc_frame_t frame, int robust_tone);
    return frame[2 * robust_tone +: 2];
  endfunction

  // true when pair p carries robust tones
  function automatic bit rmc_pair_in_range(int pair, int rmc_start);
    return pair >= rmc_start && pair < rmc_start + RMC_PAIRS;
  endfunction

  function automatic logic [63:0] rmc_pair(rmc_frame_t frame, int pair, int rmc_start, int amplitude);
    logic [1:0] even_bits;
    logic [1:0] odd_bits;
    even_bits = robust_bits(frame, 2 * (pair - rmc_start));
    odd_bits = robust_bits(frame, 2 * (pair - rmc_start) + 1);
    return {qpsk_tone(odd_bits[0], odd_bits[1], amplitude), qpsk_tone(even_bits[0], even_bits[1], amplitude)};
  endfunction

  // slicer of the upstream RMC tones
  function automatic logic [1:0] slice_tone(logic [31:0] tone);
    return {tone[31], tone[15]};
  endfunction

  function automatic rmc_frame_t slice_add_pair(rmc_frame_t frame, logic [63:0] pair_data, int pair, int rmc_start);
    rmc_frame_t result;
    int         robust_tone;
    result = frame;
    robust_tone = 2 * (pair - rmc_start);
    result[2 * robust_tone +: 2] = slice_tone(pair_data[31:0]);
    result[2 * robust_tone + 2 +: 2] = slice_tone(pair_data[63:32]);
    return result;
  endfunction

  // downstream pair after tone replacement
  function automatic logic [63:0] replace_pair(kind_t kind, logic [63:0] pair_data, int pair, int amplitude,
                                               logic [4095:0] stream, int element,
                                               rmc_frame_t frame, int rmc_start);
    case (kind)
      KIND_QUIET: return '0;
      KIND_SYNC:  return sync_pair(stream, pair, amplitude, element);
      KIND_RMC:   return rmc_pair_in_range(pair, rmc_start) ? rmc_pair(frame, pair, rmc_start, amplitude) : pair_data;
      default:    return pair_data;
    endcase
  endfunction

  // error sample of one part: D = X - E, shifted, saturated to width bits
  function automatic logic [15:0] error_part(logic [15:0] received, int expected, int shift, int width);
    int difference;
    int high;
    int low;
    difference = int'(signed'(received)) - expected;
    difference = difference >>> shift;
    high = (1 << (width - 1)) - 1;
    low = -(1 << (width - 1));
    if (difference > high)
      difference = high;
    if (difference < low)
      difference = low;
    return 16'(difference);
  endfunction

  function automatic logic [31:0] error_tone(logic [31:0] received, logic [31:0] expected, int shift, int width);
    return {error_part(received[31:16], int'(signed'(expected[31:16])), shift, width),
            error_part(received[15:0], int'(signed'(expected[15:0])), shift, width)};
  endfunction

  function automatic logic [63:0] error_pair(logic [63:0] received, logic [63:0] expected, int shift, int width);
    return {error_tone(received[63:32], expected[63:32], shift, width),
            error_tone(received[31:0], expected[31:0], shift, width)};
  endfunction

  // beat layout: pair i of port N in bits 64N + 63 : 64N
  function automatic logic [63:0] beat_pair(logic [255:0] beat, int port);
    return beat[64 * port +: 64];
  endfunction

  // downstream read timing
  function automatic int ds_beat_cycle(int read_start, int beat);
    return read_start + 4 + beat + beat / 2;
  endfunction

  function automatic int ds_issue_cycle(int read_start, int beat);
    return read_start + beat + beat / 2;
  endfunction

  // beat index on the pins in a period cycle, or -1
  function automatic int ds_beat_at(int read_start, int cycle);
    int window;
    window = cycle - read_start - 4;
    if (window < 0 || window >= WINDOW_CYCLES)
      return -1;
    if (window % 3 == 2)
      return -1;
    return 2 * (window / 3) + window % 3;
  endfunction

  // deterministic stimulus words
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] mixed;
    mixed = value + 64'h9E37_79B9_7F4A_7C15;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic logic [63:0] stimulus_word(int seed, int stream, int first, int second, int third);
    return mix64(mix64(mix64(mix64(64'(seed) ^ 64'(stream) << 56) ^ 64'(first)) ^ 64'(second)) ^ 64'(third));
  endfunction

  // Upstream link scoreboard of one port: the feed delivers the upstream symbols that it joined, whole and in order.
  class us_link_scoreboard;
    int               port;
    int               symbols[$];
    int               tags[int];
    bit               required[int];
    bit               truncate_allowed[int];
    logic [63:0]      pairs[int][];
    bit               written[int][];
    int               current;
    int               next_pair;
    int               received[int];
    int               complete_time[int];
    string            failure;

    function new(int port_index);
      port = port_index;
      current = -1;
      next_pair = 0;
    endfunction

    // an upstream symbol that the feed may join
    function void add_symbol(int number, int tag, bit is_required);
      symbols.push_back(number);
      tags[number] = tag;
      required[number] = is_required;
      truncate_allowed[number] = 1'b0;
      pairs[number] = new[PAIRS];
      written[number] = new[PAIRS];
      received[number] = 0;
    endfunction

    function void set_pair(int number, int pair, logic [63:0] value);
      pairs[number][pair] = value;
      written[number][pair] = 1'b1;
    endfunction

    // a port reset may cut every symbol not yet complete and skip any not yet joined
    function void port_reset();
      foreach (symbols[index]) begin
        if (received[symbols[index]] < PAIRS) begin
          truncate_allowed[symbols[index]] = 1'b1;
          required[symbols[index]] = 1'b0;
        end
      end
    endfunction

    // a symbol that may arrive cut short, or not at all
    function void allow_cut(int number);
      required[number] = 1'b0;
      truncate_allowed[number] = 1'b1;
    endfunction

    function void clear();
      symbols.delete();
      tags.delete();
      required.delete();
      truncate_allowed.delete();
      pairs.delete();
      written.delete();
      received.delete();
      complete_time.delete();
      current = -1;
      next_pair = 0;
    endfunction

    // one pair taken by the port; returns 0 and sets failure on a mismatch, then follows the new symbol
    function bit take(logic first, logic [3:0] tag, logic [63:0] data, int cycle);
      int candidate;
      bit good;
      failure = "";
      good = 1'b1;
      if (first) begin
        if (current >= 0 && next_pair < PAIRS && !truncate_allowed[current]) begin
          failure = $sformatf("symbol %0d cut after %0d pairs by a first pair; ", current, next_pair);
          good = 1'b0;
        end
        candidate = -1;
        foreach (symbols[index]) begin
          if (symbols[index] > current && candidate < 0) begin
            if (tags[symbols[index]] == int'(tag)) begin
              candidate = symbols[index];
            end else if (required[symbols[index]]) begin
              failure = {failure, $sformatf("required symbol %0d skipped; ", symbols[index])};
              good = 1'b0;
            end
          end
        end
        if (candidate < 0) begin
          failure = {failure, $sformatf("first pair with tag %0d matches no upstream symbol", tag)};
          current = -1;
          return 1'b0;
        end
        current = candidate;
        next_pair = 0;
      end else begin
        if (current < 0 || next_pair >= PAIRS) begin
          failure = $sformatf("pair with tag %0d outside a symbol", tag);
          current = -1;
          return 1'b0;
        end
        if (int'(tag) != tags[current]) begin
          failure = $sformatf("pair %0d of symbol %0d has tag %0d", next_pair, current, tag);
          good = 1'b0;
        end
      end
      // a pair that vec_us never wrote for this symbol, whatever it carries
      if (!written[current][next_pair]) begin
        failure = {failure, $sformatf("symbol %0d pair %0d was never written by vec_us, seen %h", current, next_pair, data)};
        good = 1'b0;
      end else if (data !== pairs[current][next_pair]) begin
        failure = {failure, $sformatf("symbol %0d pair %0d: expected %h, seen %h", current, next_pair,
                                      pairs[current][next_pair], data)};
        good = 1'b0;
      end else begin
        received[current]++;
      end
      next_pair++;
      if (next_pair == PAIRS)
        complete_time[current] = cycle;
      return good;
    endfunction

    // symbols that had to arrive whole but did not
    function int missing(int last_number);
      int count;
      count = 0;
      foreach (symbols[index])
        if (symbols[index] <= last_number && required[symbols[index]] && received[symbols[index]] < PAIRS)
          count++;
      return count;
    endfunction
  endclass

endpackage
