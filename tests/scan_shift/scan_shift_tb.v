// Scan shift on the netlist: each chain must return its pattern delayed by exactly its length.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam integer CHAINS = 16;
  localparam integer TAIL = 200;
  localparam integer MAX_CYCLES = 4096;

  // Shift mode runs every clock port at 25 MHz with rising edges aligned, so one clock drives them all.
  reg clock = 1'b0;
  always #20 clock = ~clock;

  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  wire vec_ds_valid;
  wire vec_ds_first;
  wire vec_ds_error;
  wire [3:0] vec_ds_tag;
  wire [255:0] vec_ds_data;
  wire [3:0] ds_ready;
  wire [3:0] us_valid;
  wire [3:0] us_first;
  wire [15:0] us_tag;
  wire [255:0] us_data;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  // Test mode passes the reset pins straight to the flops, so both are held high.
  screechowl_tdf dut (
    .clk_core (clock), .clk_cfg (clock),
    .clk_p0 (clock), .clk_p1 (clock), .clk_p2 (clock), .clk_p3 (clock),
    .rst_n (1'b1), .port_rst_n (4'hF), .sf_strobe (1'b0),
    .vec_ds_valid (vec_ds_valid), .vec_ds_first (vec_ds_first), .vec_ds_error (vec_ds_error),
    .vec_ds_tag (vec_ds_tag), .vec_ds_data (vec_ds_data),
    .vec_us_valid (1'b0), .vec_us_first (1'b0), .vec_us_tag (4'd0), .vec_us_data (256'd0),
    .p0_ds_valid (1'b0), .p0_ds_ready (ds_ready[0]), .p0_ds_first (1'b0), .p0_ds_tag (4'd0), .p0_ds_data (64'd0),
    .p0_us_valid (us_valid[0]), .p0_us_ready (1'b0), .p0_us_first (us_first[0]), .p0_us_tag (us_tag[3:0]),
    .p0_us_data (us_data[63:0]),
    .p1_ds_valid (1'b0), .p1_ds_ready (ds_ready[1]), .p1_ds_first (1'b0), .p1_ds_tag (4'd0), .p1_ds_data (64'd0),
    .p1_us_valid (us_valid[1]), .p1_us_ready (1'b0), .p1_us_first (us_first[1]), .p1_us_tag (us_tag[7:4]),
    .p1_us_data (us_data[127:64]),
    .p2_ds_valid (1'b0), .p2_ds_ready (ds_ready[2]), .p2_ds_first (1'b0), .p2_ds_tag (4'd0), .p2_ds_data (64'd0),
    .p2_us_valid (us_valid[2]), .p2_us_ready (1'b0), .p2_us_first (us_first[2]), .p2_us_tag (us_tag[11:8]),
    .p2_us_data (us_data[191:128]),
    .p3_ds_valid (1'b0), .p3_ds_ready (ds_ready[3]), .p3_ds_first (1'b0), .p3_ds_tag (4'd0), .p3_ds_data (64'd0),
    .p3_us_valid (us_valid[3]), .p3_us_ready (1'b0), .p3_us_first (us_first[3]), .p3_us_tag (us_tag[15:12]),
    .p3_us_data (us_data[255:192]),
    .axi_awvalid (1'b0), .axi_awready (axi_awready), .axi_awaddr (16'd0),
    .axi_wvalid (1'b0), .axi_wready (axi_wready), .axi_wdata (32'd0), .axi_wstrb (4'd0),
    .axi_bvalid (axi_bvalid), .axi_bready (1'b0), .axi_bresp (axi_bresp),
    .axi_arvalid (1'b0), .axi_arready (axi_arready), .axi_araddr (16'd0),
    .axi_rvalid (axi_rvalid), .axi_rready (1'b0), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // chain table from the netlist trace
  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer traced [0:CHAINS-1];
  reg [0:MAX_CYCLES-1] pattern [0:CHAINS-1];
  reg [0:MAX_CYCLES-1] observed [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];

  reg [1023:0] table_path;
  integer table_file;
  integer index;
  integer fields;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer seed;
  integer delay;
  integer found;
  integer polarity;
  integer found_polarity;
  integer bit_index;
  integer same;
  integer passed;
  integer flops;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SHIFT FAIL no chain table given");
      $finish;
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("SHIFT FAIL cannot open the chain table");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      inverted[chain] = 0;
      traced[chain] = 0;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      fields = $fscanf(table_file, "%d %d %d %d\n", index, length[chain], inverted[chain], traced[chain]);
      if (fields != 4 || index != chain) begin
        $display("SHIFT FAIL chain table line %0d unreadable", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    $fclose(table_file);
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL %0d cycles needed, the bench holds %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // pseudo-random patterns
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      for (cycle = 0; cycle < MAX_CYCLES; cycle = cycle + 1) begin
        pattern[chain][cycle] = $random(seed);
        observed[chain][cycle] = 1'bx;
      end
    end

    // shift
    // Inputs change on the falling edge, and the outputs are sampled on the next one, after the
    // rising edge has moved every chain by one place.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = pattern[chain][cycle];
      @(posedge clock);
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][cycle] = scan_out[chain];
        if (length[chain] > 0 && cycle >= length[chain] - 1) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ (inverted[chain] != 0)))
            mismatches[chain] = mismatches[chain] + 1;
        end
      end
    end

    // results per chain
    passed = 0;
    flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      flops = flops + length[chain];
      if (length[chain] == 0) begin
        $display("FAIL  chain %2d: no length", chain);
      end else if (mismatches[chain] == 0 && traced[chain] != 0) begin
        passed = passed + 1;
        if (inverted[chain])
          $display("PASS  chain %2d: %4d flops, %0d bits shifted, %0d checked, inverted", chain, length[chain],
                   cycles, checked[chain]);
        else
          $display("PASS  chain %2d: %4d flops, %0d bits shifted, %0d checked", chain, length[chain], cycles,
                   checked[chain]);
      end else if (mismatches[chain] == 0) begin
        $display("FAIL  chain %2d: %4d flops shift, but the trace failed", chain, length[chain]);
      end else begin
        // the delay and polarity that the output shows, if any, over at least TAIL bits
        found = -1;
        for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
          for (delay = 1; delay <= cycles - TAIL + 1; delay = delay + 1) begin
            same = 1;
            for (bit_index = delay - 1; bit_index < cycles; bit_index = bit_index + 1)
              if (observed[chain][bit_index] !== (pattern[chain][bit_index - delay + 1] ^ polarity[0]))
                same = 0;
            if (same && found < 0) begin
              found = delay;
              found_polarity = polarity;
            end
          end
        end
        if (found > 0 && found_polarity != inverted[chain])
          $display("FAIL  chain %2d: %4d flops, %0d of %0d bits wrong, the output shows a delay of %0d, inverted",
                   chain, length[chain], mismatches[chain], checked[chain], found);
        else if (found > 0)
          $display("FAIL  chain %2d: %4d flops, %0d of %0d bits wrong, the output shows a delay of %0d",
                   chain, length[chain], mismatches[chain], checked[chain], found);
        else
          $display("FAIL  chain %2d: %4d flops, %0d of %0d bits wrong, the output matches no delay",
                   chain, length[chain], mismatches[chain], checked[chain]);
      end
    end
    if (passed == CHAINS)
      $display("SHIFT PASS %0d chains, %0d flops", CHAINS, flops);
    else
      $display("SHIFT FAIL %0d of %0d chains", CHAINS - passed, CHAINS);
    $finish;
  end

endmodule
