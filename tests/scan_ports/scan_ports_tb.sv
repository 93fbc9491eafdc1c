// Scan ports of the RTL. Until the flow stitches the chains, scan_out is 0 (interface, Ports), whatever
// scan_en, test_mode and scan_in do. The check runs in functional mode, in shift (scan_en and test_mode
// high) and in capture (test_mode alone), with scan_in changing in every core cycle, and reads scan_out
// at both edges of every core clock cycle.
`timescale 1ns/1ps
module scan_ports_tb;

  localparam int FUNC_CYCLES = 200;
  localparam int SHIFT_CYCLES = 200;
  localparam int CAPTURE_CYCLES = 100;

  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic [3:0]  clk_p = 4'b0;
  logic        rst_n;
  logic [3:0]  port_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  int unsigned state;
  int          cycles;
  int          misses;
  string       phase;

  // core and configuration clocks at their functional periods, the ports at other phases
  always #6.29 clk_core = ~clk_core;
  always #12.58 clk_cfg = ~clk_cfg;
  initial begin
    #3.1;
    forever #9.435 clk_p[0] = ~clk_p[0];
  end
  initial begin
    #7.7;
    forever #9.435 clk_p[1] = ~clk_p[1];
  end
  initial begin
    #1.3;
    forever #9.435 clk_p[2] = ~clk_p[2];
  end
  initial begin
    #5.9;
    forever #9.435 clk_p[3] = ~clk_p[3];
  end

  // outputs other than scan_out are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  logic         vec_ds_valid;
  logic         vec_ds_first;
  logic         vec_ds_error;
  logic [3:0]   vec_ds_tag;
  logic [255:0] vec_ds_data;
  logic [3:0]   ds_ready;
  logic [3:0]   us_valid;
  logic [3:0]   us_first;
  logic [15:0]  us_tag;
  logic [255:0] us_data;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  /* verilator lint_on UNUSEDSIGNAL */

  screechowl_tdf dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .clk_p0       (clk_p[0]),
    .clk_p1       (clk_p[1]),
    .clk_p2       (clk_p[2]),
    .clk_p3       (clk_p[3]),
    .rst_n        (rst_n),
    .port_rst_n   (port_rst_n),
    .sf_strobe    (1'b0),
    .vec_ds_valid (vec_ds_valid),
    .vec_ds_first (vec_ds_first),
    .vec_ds_error (vec_ds_error),
    .vec_ds_tag   (vec_ds_tag),
    .vec_ds_data  (vec_ds_data),
    .vec_us_valid (1'b0),
    .vec_us_first (1'b0),
    .vec_us_tag   (4'd0),
    .vec_us_data  (256'd0),
    .p0_ds_valid  (1'b0),
    .p0_ds_ready  (ds_ready[0]),
    .p0_ds_first  (1'b0),
    .p0_ds_tag    (4'd0),
    .p0_ds_data   (64'd0),
    .p0_us_valid  (us_valid[0]),
    .p0_us_ready  (1'b1),
    .p0_us_first  (us_first[0]),
    .p0_us_tag    (us_tag[3:0]),
    .p0_us_data   (us_data[63:0]),
    .p1_ds_valid  (1'b0),
    .p1_ds_ready  (ds_ready[1]),
    .p1_ds_first  (1'b0),
    .p1_ds_tag    (4'd0),
    .p1_ds_data   (64'd0),
    .p1_us_valid  (us_valid[1]),
    .p1_us_ready  (1'b1),
    .p1_us_first  (us_first[1]),
    .p1_us_tag    (us_tag[7:4]),
    .p1_us_data   (us_data[127:64]),
    .p2_ds_valid  (1'b0),
    .p2_ds_ready  (ds_ready[2]),
    .p2_ds_first  (1'b0),
    .p2_ds_tag    (4'd0),
    .p2_ds_data   (64'd0),
    .p2_us_valid  (us_valid[2]),
    .p2_us_ready  (1'b1),
    .p2_us_first  (us_first[2]),
    .p2_us_tag    (us_tag[11:8]),
    .p2_us_data   (us_data[191:128]),
    .p3_ds_valid  (1'b0),
    .p3_ds_ready  (ds_ready[3]),
    .p3_ds_first  (1'b0),
    .p3_ds_tag    (4'd0),
    .p3_ds_data   (64'd0),
    .p3_us_valid  (us_valid[3]),
    .p3_us_ready  (1'b1),
    .p3_us_first  (us_first[3]),
    .p3_us_tag    (us_tag[15:12]),
    .p3_us_data   (us_data[255:192]),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_awaddr   (16'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_araddr   (16'd0),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // a 32-bit xorshift for scan_in, seeded from +seed
  function automatic int unsigned next_state(int unsigned value);
    int unsigned result;
    result = value;
    result = result ^ (result << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  task automatic miss(string where);
    misses++;
    if (misses <= 5)
      $display("ERROR scan_out is %h in %s at %0.2f ns, not 0", scan_out, where, $realtime);
  endtask

  // scan_out is read at every rising core clock edge, here, and at every falling one, in run_cycles
  always @(posedge clk_core) begin
    cycles++;
    if (scan_out !== 16'h0000)
      miss(phase);
  end

  task automatic run_cycles(int count);
    repeat (count) begin
      @(negedge clk_core);
      if (scan_out !== 16'h0000)
        miss(phase);
      state = next_state(state);
      scan_in = state[23:8];
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 32'h9E37_79B9 ^ seed;
    cycles = 0;
    misses = 0;
    phase = "reset";
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0000;
    rst_n = 1'b1;
    port_rst_n = 4'hF;
    // scan_out is read from the very start, before the reset acts
    #0.5;
    if (scan_out !== 16'h0000)
      miss("the first instant");
    #0.5;
    rst_n = 1'b0;
    port_rst_n = 4'h0;
    run_cycles(8);
    rst_n = 1'b1;
    port_rst_n = 4'hF;
    phase = "functional mode";
    run_cycles(FUNC_CYCLES);
    phase = "shift";
    scan_en = 1'b1;
    test_mode = 1'b1;
    run_cycles(SHIFT_CYCLES);
    phase = "capture";
    scan_en = 1'b0;
    run_cycles(CAPTURE_CYCLES);
    if (misses == 0 && cycles >= 8 + FUNC_CYCLES + SHIFT_CYCLES + CAPTURE_CYCLES)
      $display("SCAN-PORTS PASS %0d core cycles, scan_out 0 in functional mode, shift and capture", cycles);
    else
      $display("SCAN-PORTS FAIL %0d misses in %0d core cycles", misses, cycles);
    $finish;
  end

endmodule
