# Screechowl-TDF

Screechowl-TDF is the G.fast TDD framer and robust management channel engine of
a vectored distribution-point chip. It takes tone pairs from four line ports,
each on its own clock, frames them into TDD symbols with RMC, sync and quiet
symbols, and exchanges tone-major 256-bit beats with the vectoring engine over
eight 512x32 tone banks. It is one flat sky130hd block, `screechowl_tdf`, with
ten SRAM macros, to be signed off at 79.488 MHz.

The design is **not signed off**. See "State" below.

![Routed layout](doc/images/routed.png)

The picture shows the routed design of run eco-4, the database of the last
whole sign-off run: eight tone banks in four columns along the north edge, the
RMC buffer and the probe store in the south-west corner, and each port's logic
south of its column. The core clock trunk drops down the channel between
columns 1 and 2 (`make picture`).

## Targets

Figures come from the runs named. The layout figures come from the whole
sign-off run signoff-3 and its repeat signoff-4 (recorded in
`runs/signoff.csv`) on the database of run eco-4, an ECO trial at commit
43c6307 on route-1's routed database. Run records eco-4 and signoff-3 say what
differs from the flow at the head of the repository. Timing
figures rest on the SRAMs' typical-only Liberty, derated by 10%, and are
estimates where an SRAM path is the worst one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tones per symbol, each direction | 8,192 | 8,192 down, 8,192 up | bench `test=workload`, signoff-3 |
| Throughput at FIFO depths 6, 8, 12 | no loss | 8,192 at each depth | `tests/depth/run.sh`, 7d0685f |
| Setup at ss, 5% OCV, extracted | WNS >= 0 | +0.140 ns | signoff-3 |
| Hold at ss and ff, extracted | >= 0 | +0.061 ns (ff) | signoff-3 |
| `clk_cfg` to `clk_core` setup with 0.75 ns uncertainty | >= 0 | +0.150 ns | run record signoff-3 |
| Recovery at ss, every reset pin and domain | >= 0 | +3.271 ns (core), ports +14.534 to +16.258 ns; 1,693 pins, all timed | `make reset-timing`, signoff-3's parasitics |
| Removal at ff, every reset pin and domain | >= 0 | +0.212 ns (port 2), core +0.326 ns | `make reset-timing`, signoff-3's parasitics |
| Port rejoin after reset release | 3 symbol periods (4,968 core cycles) | 1,433 cycles (0.87 periods) on the RTL, 1,463 on the netlists | `test=clock_restart`, signoff-3 |
| Core and configuration skew at ss / tt / ff | 0.6 ns | 0.515 / 0.294 / 0.208 ns | `make check-clock-tree`, eco-4 |
| Core and configuration insertion at ss / tt / ff | 3.5 ns | 3.337 and 3.364 / 1.960 and 1.964 / 1.355 and 1.352 ns | `make check-clock-tree`, eco-4 |
| Port skew at ss / tt / ff, worst port | 0.5 ns | 0.176 / 0.106 / 0.078 ns | `make check-clock-tree`, eco-4 |
| Port insertion at ss / tt / ff, worst port | 3.0 ns | 1.843 / 1.046 / 0.721 ns | `make check-clock-tree`, eco-4 |
| Cells | 37,000 planned | 39,220 synthesized; 51,493 placed in eco-4 without taps, fill and 6,999 diodes | signoff-3, eco-4 |
| FIFO depth | 6 to 12, nearest the planned size | 6 | `scripts/unit_cells.sh`, 4f7399a |
| Outline | 2:1 rectangle from 46% starting utilization | 3,672 x 1,836 um, aspect 2.000, 45.9% starting, 49.5% placed | `check_floorplan.tcl`, eco-4 |
| Pin edges | vectoring north, ports south, AXI, strobe and resets west | 1,253 pins on their sides | `check_floorplan.tcl`, eco-4 |
| Layers | signals met1 to met5, grid met4 and met5 | signals met1 to met5; grid met4 and met5 with met1 rails | `check_floorplan.tcl`, eco-4 |
| Global route | no overflow | 0 before and after repair | route-3 |
| Static IR drop per rail, 5 mW per SRAM | 3% | passes (sign-off `ir`) | signoff-3 |
| Power, workload at 79.488 MHz | | 166.3 mW | signoff-3 |
| DRC, LVS, routing | clean | clean (density not checked) | signoff-3 |
| Antenna | clean | clean | signoff-3 |
| Slew at ss / tt / ff | 0.75 ns | 32 / 19 / 16 pins over, worst 2.89 ns | signoff-3 |
| Capacitance | cell limits | 1 pin over (SRAM output, 31.1 fF against 27.6) | signoff-3 |

## Running

The test command, which CI runs:

    make ci

It runs two halves side by side. The simulation half: the cyclic Gray
pointer test at every FIFO depth from 6 to 12; the workload and turnaround
runs at depths 6, 8 and 12; `signoff run signoff/screechowl_tdf.toml --only
lock,design,bench,coverage,mutants` (about 10 minutes together). The flow
half: the flow from ORFS synthesis through detailed placement (`make place`,
about 19 minutes on 8 threads); the floorplan target check and its three
failing cases; the flow check (unconstrained endpoints, macro legality,
supply pins, power grid, no AXI input-to-output path) and its three failing
cases; the four-state check in Icarus on the synthesized netlist and its
failing case; the scan shift simulation through all 16 chains on the placed
netlist and its failing case; and `signoff run --early` on the placed
database (about 9 minutes for these checks). CI fails if any of them fails.

CI does not run the flow past detailed placement. The supply connectivity
check needs legal cell rows, so CI keeps detailed placement (about 100 s
beyond global placement). Global placement takes 15 minutes of it on 8
threads; run records gpl-1 and gpl-2 say where the time goes. Everything
after detailed placement runs in `make signoff` only.

The whole build and sign-off, from a clean checkout:

    make signoff

It runs the flow to GDS (`make final`: clock trees, global route, detailed
route, the ECO stage, filler cells and `flow/gds.sh`, about four hours on 8
threads), then our own checks on the final database (floorplan and routing
layers, scan shift simulation, skew and insertion delay at ss, tt and ff,
four-state check, the bench cases), the hand-off views and their check, the
whole `signoff run` (recorded in `runs/signoff.csv`), and the reset timing
and cell count reports. It fails if any of them fails; the open items are in
`signoff/pending`.

Other targets: `make bench` (every bench run, including `read_end`, which
the sign-off bench cannot hold, since it takes 12 runs at most), `make
bench-cases` (the bench on broken RTL copies, each of which must fail), `make
cts`, `make groute` and `make route` (the flow to each stage), `make views`
(GDS, abstract LEF, Liberty models for func and shift at ss, tt and ff,
netlists, SPEF and SDC in `build/flow/views_out`), `make update-views` (copies
the LEF and the models into `views/`, which sign-off compares with a fresh
build), `make check-views` (each model's port slack against the flat run,
within 20 ps), `make reset-timing` and `make cell-breakdown`, `make
check-clock-tree TREE_DB=...` and `make scan-shift SCAN_DB=...` (our checks
on any database with a tree or chains), `make picture` (the layout picture
above), `make unit-cells` (cells per unit), `make fifo-loop` (the FIFO loop
model). Every target takes `THREADS` (8 by default); the flow's stage keys
include it, so a run at another count rebuilds every stage.

## Tools

The `signoff` command (version 1.6d) is the sign-off and must be on PATH. The
flow needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis and its KLayout
technology generator), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), and the sky130A kit in
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`. `make picture`
uses ImageMagick's `convert`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model used by the bench |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings, the Tcl stages from floorplan to the ECO, GDS streaming, hand-off views |
| `views/` | abstract LEF and timing models, generated by `make views` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | own tests and their cases |

## State

The design is **not signed off**. The whole sign-off run on the database of
the ECO trial eco-4 (signoff-3, repeated as signoff-4) passes bench,
gate-level simulation, equivalence, RTL rules, coverage, mutants, placement,
macros, power grid, power, IR drop, clocks, parasitics, corners, SDC,
constraints and exceptions, structure, crossings, slack, routing, antenna,
DRC and LVS. Electrical stays open: 32 pins over the slew limit at ss and one
SRAM output over its capacitance limit, on long routed nets. Every miss is in
`signoff/pending`.

**RTL freeze.** The RTL is frozen at its last change, 4c88ce0; the later
change to `tdf_port_engine.sv` is inside a simulation-only block. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit. The outline is 3,672 x 1,836 um (die area 6,741,792 um2), a 2:1
rectangle from 45.9% starting utilization of the synthesized netlist with the
macros.

**Closure this round.**

- Constraints: paths from `clk_cfg` into `clk_core` now carry the
  configuration clock's 0.75 ns setup uncertainty. On eco-3 the worst such
  path went from +0.171 ns to -0.199 ns; the ECO's repair closed it, and it
  stands at +0.150 ns in signoff-3.
- The ECO stage puts a buffer at every SRAM input whose net runs far, and
  after its route it repairs on its own extraction and routes the changed
  nets again in the same session (eco-4: 151, 38, 32, 32 slew pins after
  each pass). The antenna rule now passes; no SRAM net breaks it.
- The repair left eight long nets that its Steiner estimate judged within the
  limit. The stage now cuts such nets with `buf_8` repeaters every 250 um
  and buffers an SRAM output that misses its capacitance limit (commit
  1c8bf64), and its antenna rounds allow congestion (d0e2c5b). In eco-5, the
  stage's first run with them, the first pass took the slew misses from 141
  to 14 pins (eco-4: 151 to 38); the run did not reach its end (below).
- Global placement holds the scan flops' enable pins aside and repairs the
  scan enable after it (run record gpl-2): 925 s on 8 threads, against
  1,296 to 1,570 s.

Open, each with its figure:

- `make signoff` from an empty build folder at 50de9b1 built every stage
  through detailed route (route-3: no global-route overflow, 2 router
  violations left to the ECO) and ran its ECO stage into the second repair
  pass (eco-5: after the first pass, 14 slew pins, 1 capacitance miss, setup
  +0.327 ns and hold +0.047 ns on the stage's own extraction). The session
  ended before the stage wrote its database, so no sign-off run has judged
  this flow's output, and the README's layout figures still come from eco-4 on
  route-1. On a shared machine the flow ran from global placement (about five
  hours) and had not left the ECO stage (detailed route 68 minutes, the ECO's
  full route and first antenna round 102 minutes): with the checks and the
  sign-off run after it, longer than a session allows.
- Electrical, in signoff-4 on eco-4: 32 slew pins at ss (worst 2.89 ns at
  `channel_repeater_50/A`), 19 at tt, 16 at ff; `g_port[2].u_bank_odd`
  `dout1[0]` at 31.1 fF against 27.6.
- The placed cell count is about 51,500 against the planned 37,000, with the
  FIFO depth at its lower limit. The plan breaks it down by origin.
- Mutants: the last recorded draw (signoff-4) runs the twelve sign-off bench
  runs and leaves two survivors. The first removes the reset of the RMC
  buffer's read arbiter pointer (`read_first_q`). The pointer decides only
  which downstream lane gets its RMC word first when two or more lanes ask in
  the same cycle, and every grant reloads it, so only the first contested
  grant after a core reset changes order. The interface description leaves
  the order between lanes free, so no output that it defines shows the
  change. The second makes port 0's lane end its symbol one pair early
  (`read_end_q`). The interface description now gives the cycle in which the
  read of a symbol ends and the boundary at the pins, and the `read_end` run
  places pair 1,023 across it; it fails on this mutant (`make bench-cases`),
  and with it in the sign-off bench the draw of signoff-3 caught the mutant.
  The sign-off bench takes twelve runs at most, so `read_end` runs in `make
  bench` only.
- Bench limits: the turnaround run puts every port at the largest lead and
  upstream lag (256 pairs). The longest `pN_ds_ready` hold-off is then 3
  port cycles and the longest `pN_us_valid` gap 1, against the
  specification's 120 and 240; those limits are bounds that the design stays
  far below. A lag of 480 pairs reaches a hold-off of 212 and fails the run.
  Every run passes from a zero and from an all-ones start
  (`BENCH_PLUSARGS=+verilator+rand+reset+1 tb/build.sh`).
- The ECO stage takes about two hours, most of it in its full route; run
  record eco-4 says why its first route is a full one.
- CI takes about 30 minutes against an aim of 20. Global placement now holds
  the scan enable aside (run record gpl-2) and takes 15 minutes, most of it
  in the placer's first timing-driven repair.
- Metal fill is not drawn, and the density rules are not checked; they are
  left to the chip (integration notes).
