# Screechowl-TDF sign-off configuration
include = ["signoff/screechowl_tdf.limits.toml", "signoff/strap_ends.toml"]
design = "design.json"
# A flat 55,000-cell layout of 6.7 mm2: every tool gets three times its usual time-out.
patience = 3
# clk_cfg is clk_core divided by two in the chip's clock unit, rising with it, and the SDC times the two together.
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/screechowl_tdf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/screechowl_tdf.sdc"]

# scan ports: the tester drives and samples half a shift period from the edge
[[timing.port]]
name = "scan_in*"
input_ns = [20.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# clocks, from the chip's clock tree
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"
load_ff = 15

# asynchronous and static inputs, bounded by set_max_delay or held by case analysis
[[timing.port]]
name = "rst_n"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "port_rst_n*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "scan_en"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "test_mode"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# In shift mode the functional ports keep their functional budgets against the 40 ns clocks.
[[timing.port]]
name = "vec_ds_*"
modes = ["shift"]
output_ns = [0.4, 8.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "vec_us_*"
modes = ["shift"]
input_ns = [1.0, 8.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "sf_strobe"
modes = ["shift"]
input_ns = [1.0, 8.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "p*_ds_*"
modes = ["shift"]
input_ns = [1.0, 7.5]
output_ns = [1.0, 7.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "p*_us_*"
modes = ["shift"]
input_ns = [1.0, 7.5]
output_ns = [1.0, 7.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [1.0, 12.6]
output_ns = [1.0, 12.6]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# The sign-off bench takes twelve runs (design.json); the bench's other runs count for coverage and
# mutants here, and all of them run in make bench and CI.
[[extra_bench]]
top = "screechowl_tdf_tb"
files = ["model/tdf_model_pkg.sv", "tb/screechowl_tdf_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
  "+test=read_end +seed=13",
  "+test=feed_stop +seed=14",
  "+test=feed_realign +seed=15",
  "+test=feed_behind +seed=16",
  "+test=write_one +seed=17",
  "+test=framing_break +seed=18",
  "+test=feed_meet +seed=19",
]

# macros, with the bench's quiet models and the flow's run-time LEF copies, which add an antenna
# gate area to every input pin (flow/sram_views.sh)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/models/sram_1rw1r_model.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv", "tb/models/sram_1rw1r_model.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv", "tb/models/sram_1rw1r_model.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM Liberty asks 0.04 ns on address and mask pins, which no kit cell drives; the SDC's 0.75 ns limit holds them"

# ports that the AXI4-Lite interface carries but the design does not need
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so the low bit of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is not decoded"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL has the scan ports with outputs tied low"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "port_rst_n"]
modes = ["func"]
reason = "chip and port resets, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "port_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester drives every reset"

[[crossing]]
scheme = "synchroniser"
from = ["*wr_gray_q*", "*rd_gray_q*"]
reason = "FIFO pointers in a cyclic Gray code, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["*u_flag_sync*", "*u_reset*"]
reason = "port reset state, synchronized into the core domain and back into the port domain"

[[crossing]]
scheme = "qualified"
from = ["*entry_q*"]
reason = "FIFO words, read only once the synchronized write pointer covers them"

# hand-off views, against a fresh make views
[[rebuilt]]
committed = "views/screechowl_tdf.lef"
built = "build/flow/views_out/lef/screechowl_tdf.lef"

[[rebuilt]]
committed = "views/screechowl_tdf_*.lib"
built = "build/flow/views_out/lib/screechowl_tdf_*.lib"
