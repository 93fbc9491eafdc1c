// RMC frame buffer: downstream and upstream frames of every port in one 256 x 32 macro.
// Downstream lanes read on the macro's read port, granted round-robin in the request cycle. Upstream
// lanes write on the read-write port, also round-robin, and the configuration window uses that port
// in cycles that the upstream lanes leave free. A window write to a committed downstream frame or to
// any upstream frame is refused, so the two macro ports never write and read one word together.
module tdf_rmc_buffer
  import tdf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PORTS-1:0]       ds_rd_req,
  input  logic [PORTS-1:0][4:0]  ds_rd_addr,
  output logic [PORTS-1:0]       ds_rd_grant,
  output logic [PORTS-1:0]       ds_rd_valid,
  output logic [31:0]            ds_rd_data,
  input  logic [PORTS-1:0]       us_wr_req,
  input  logic [PORTS-1:0][4:0]  us_wr_addr,
  input  logic [PORTS-1:0][31:0] us_wr_data,
  output logic [PORTS-1:0]       us_wr_grant,
  input  logic [PORTS-1:0]       commit_clear,
  input  logic [PORTS-1:0]       frame_done,
  input  logic [PORTS-1:0]       commit_set,
  input  logic [PORTS-1:0]       release_ready,
  output logic [PORTS-1:0]       ds_commit,
  output logic [PORTS-1:0]       us_ready,
  output logic [PORTS-1:0][7:0]  us_count,
  input  logic                   win_req,
  input  logic                   win_write,
  input  logic [7:0]             win_addr,
  input  logic [31:0]            win_wdata,
  input  logic [3:0]             win_wstrb,
  output logic                   win_ack,
  output logic [31:0]            win_rdata,
  output logic                   win_error
);

  typedef logic [$clog2(PORTS)-1:0] port_index_t;

  // round-robin pick, starting at the port after the last one granted
  function automatic logic [PORTS-1:0] round_robin(logic [PORTS-1:0] request, port_index_t first);
    logic [PORTS-1:0] grant;
    logic             found;
    port_index_t      index;
    grant = '0;
    found = 1'b0;
    for (int offset = 0; offset < PORTS; offset++) begin
      index = first + port_index_t'(offset);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found        = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic port_index_t one_hot_index(logic [PORTS-1:0] grant);
    port_index_t index;
    index = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (grant[port]) begin
        index = port_index_t'(port);
      end
    end
    return index;
  endfunction

  // frame status bits
  // The commit and release pulses last one clk_cfg cycle, which is two core cycles, so they act in the
  // first of them only, and the lane's clear or completion in that cycle wins. Pulses are several
  // clk_cfg cycles apart.
  logic [PORTS-1:0]      ds_commit_q;
  logic [PORTS-1:0]      us_ready_q;
  logic [PORTS-1:0][7:0] us_count_q;
  logic                  pulse_seen_q;
  logic [PORTS-1:0]      commit_now;
  logic [PORTS-1:0]      release_now;

  assign commit_now  = pulse_seen_q ? '0 : commit_set;
  assign release_now = pulse_seen_q ? '0 : release_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ds_commit_q  <= '0;
      us_ready_q   <= '0;
      us_count_q   <= '0;
      pulse_seen_q <= 1'b0;
    end else begin
      ds_commit_q  <= (ds_commit_q | commit_now) & ~commit_clear;
      us_ready_q   <= (us_ready_q & ~release_now) | frame_done;
      pulse_seen_q <= |{commit_set, release_ready};
      for (int port = 0; port < PORTS; port++) begin
        if (frame_done[port]) begin
          us_count_q[port] <= us_count_q[port] + 1'b1;
        end
      end
    end
  end

  assign ds_commit = ds_commit_q;
  assign us_ready  = us_ready_q;
  assign us_count  = us_count_q;

  // downstream read arbitration
  port_index_t read_first_q;
  logic [PORTS-1:0] read_grant;
  port_index_t read_port;

  assign read_grant  = round_robin(ds_rd_req, read_first_q);
  assign read_port   = one_hot_index(read_grant);
  assign ds_rd_grant = read_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_first_q <= '0;
    end else if (|read_grant) begin
      read_first_q <= read_port + 1'b1;
    end
  end

  // read port registers
  logic       read_select_n_q;
  logic [7:0] read_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_n_q <= 1'b1;
    end else begin
      read_select_n_q <= ~|read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_grant) begin
      read_addr_q <= {1'b0, read_port, ds_rd_addr[read_port]};
    end
  end

  // upstream write arbitration
  port_index_t write_first_q;
  logic [PORTS-1:0] write_grant;
  port_index_t write_port;

  assign write_grant = round_robin(us_wr_req, write_first_q);
  assign write_port  = one_hot_index(write_grant);
  assign us_wr_grant = write_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_first_q <= '0;
    end else if (|write_grant) begin
      write_first_q <= write_port + 1'b1;
    end
  end

  // window access start
  // The window takes the read-write port only in a cycle without upstream requests, and starts once
  // per request: the acknowledge stays high until the request falls.
  logic window_start;
  logic window_refused;
  logic window_address_q;
  logic window_macro_q;
  logic window_ack_q;
  logic window_error_q;

  assign window_start   = win_req & ~window_ack_q & ~window_address_q & ~window_macro_q & ~|us_wr_req;
  assign window_refused = win_write & (win_addr[7] | ds_commit_q[win_addr[6:5]]);

  // read-write port registers
  logic        write_select_n_q;
  logic        write_enable_n_q;
  logic [3:0]  write_mask_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n_q <= 1'b1;
      write_enable_n_q <= 1'b1;
    end else begin
      write_select_n_q <= ~(|write_grant | (window_start & ~window_refused));
      write_enable_n_q <= ~(|write_grant | (window_start & win_write));
    end
  end

  always_ff @(posedge clk) begin
    if (|write_grant) begin
      write_mask_q <= 4'hf;
      write_addr_q <= {1'b1, write_port, us_wr_addr[write_port]};
      write_data_q <= us_wr_data[write_port];
    end else if (window_start) begin
      write_mask_q <= win_wstrb;
      write_addr_q <= win_addr;
      write_data_q <= win_wdata;
    end
  end

  // macro
  logic [31:0] window_dout;
  logic [31:0] read_dout;

  tdf_sram_32x256 u_sram (
    .clk    (clk),
    .csb0   (write_select_n_q),
    .web0   (write_enable_n_q),
    .wmask0 (write_mask_q),
    .addr0  (write_addr_q),
    .din0   (write_data_q),
    .dout0  (window_dout),
    .csb1   (read_select_n_q),
    .addr1  (read_addr_q),
    .dout1  (read_dout)
  );

  // downstream read pipeline, data in the capture register three cycles after the grant
  logic [PORTS-1:0] read_address_q;
  logic [PORTS-1:0] read_macro_q;
  logic [PORTS-1:0] read_valid_q;
  logic [31:0]      read_capture_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_q <= '0;
      read_macro_q   <= '0;
      read_valid_q   <= '0;
    end else begin
      read_address_q <= read_grant;
      read_macro_q   <= read_address_q;
      read_valid_q   <= read_macro_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_macro_q) begin
      read_capture_q <= read_dout;
    end
  end

  assign ds_rd_valid = read_valid_q;
  assign ds_rd_data  = read_capture_q;

  // window handshake
  // The acknowledge rises two cycles after the start, with the read data or the refusal, and falls
  // once the request has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_address_q <= 1'b0;
      window_macro_q   <= 1'b0;
      window_ack_q     <= 1'b0;
      window_error_q   <= 1'b0;
    end else begin
      window_address_q <= window_start;
      window_macro_q   <= window_address_q;
      if (window_start) begin
        window_error_q <= window_refused;
      end
      if (window_macro_q) begin
        window_ack_q <= 1'b1;
      end else if (!win_req) begin
        window_ack_q <= 1'b0;
      end
    end
  end

  logic [31:0] window_rdata_q;

  always_ff @(posedge clk) begin
    // By this edge the port registers may already hold the next upstream write, so the capture
    // cannot look at them. A window write loads data that nobody reads.
    if (window_macro_q) begin
      window_rdata_q <= window_dout;
    end
  end

  assign win_ack   = window_ack_q;
  assign win_rdata = window_rdata_q;
  assign win_error = window_error_q;

  // port collision check
  always_ff @(posedge clk) begin
    if (rst_n && !write_select_n_q && !write_enable_n_q && !read_select_n_q) begin
      assert (write_addr_q != read_addr_q)
        else $error("RMC buffer write and read meet on word %0d", write_addr_q);
    end
  end

endmodule
