# Screechowl-TDF

Screechowl-TDF is the G.fast TDD framer and robust management channel engine of
a vectored distribution-point chip. It takes tone pairs from four line ports,
each on its own clock, frames them into TDD symbols with RMC, sync and quiet
symbols, and exchanges tone-major 256-bit beats with the vectoring engine over
eight 512x32 tone banks. It is one flat sky130hd block, `screechowl_tdf`, with
ten SRAM macros, to be signed off at 79.488 MHz.

The design is **not signed off**. See "State" below.

![Routed layout](doc/images/routed.png)

The picture shows the routed design after the ECO stage (run record eco-3): eight tone banks in
four columns along the north edge, the RMC buffer and the probe store in the
south-west corner, and each port's logic south of its column. The core clock
trunk drops down the channel between columns 1 and 2.

## Targets

Figures come from the runs named. The layout figures come from the second
whole sign-off run (signoff-2, at commit 2f74344), on the database of the ECO
stage's first complete run (run record eco-3); placement figures use ideal
clocks and estimated wires.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Tones per symbol, each direction | 8,192 | 8,192 down, 8,192 up | bench `test=workload`, sign-off run signoff-1 |
| Throughput at FIFO depths 6, 8, 12 | no loss | 8,192 at each depth | `tests/depth/run.sh`, 7d0685f |
| Core clock setup at ss, 5% OCV, extracted | 12.58 ns, WNS >= 0 | WNS +0.167 ns | signoff-2, 2f74344 |
| Hold at every corner, extracted | >= 0 | +0.062 ns (ff) | signoff-2, 2f74344 |
| Cells | 37,000 planned | 38,982 synthesized | signoff-1, 78ad7f3 |
| FIFO depth | 6 to 12, nearest the planned size | 6 | `scripts/unit_cells.sh`, 4f7399a |
| Outline | 2:1 from 46% starting utilization | 3,672 x 1,836 um (6,741,792 um2), 45.9% starting | `check_floorplan.tcl` on the final database, 78ad7f3 |
| Global route | no overflow | 0 at the first route, 4 gcells after repair | run record groute-5, cccc29d |
| Core and configuration skew at ss / tt / ff | 0.6 ns | 0.496 / 0.303 / 0.225 ns (routed) | `scripts/check_clock_tree.sh`, run record eco-3 |
| Core and configuration insertion delay at ss | 3.5 ns | 3.351 / 3.317 ns (routed) | run record eco-3 |
| Port skew and insertion delay at ss | 0.5 ns, 3.0 ns | 0.169 ns, 1.831 ns (routed) | run record eco-3 |
| Static IR drop per rail, 5 mW per SRAM | 3% | passes (sign-off `ir`) | signoff-2, 2f74344 |
| Power, workload at 79.488 MHz | | 165.9 mW | signoff-2, 2f74344 |
| DRC, LVS, routing | clean | clean (density not checked) | signoff-2, 2f74344 |
| Antenna | clean | 2 nets | signoff-2, 2f74344 |
| Slew at ss / tt / ff | 0.75 ns | 201 / 30 / 24 pins over, worst 2.02 ns | signoff-2, 2f74344 |

## Running

The test command, which CI runs:

    make ci

It runs, in order: the cyclic Gray pointer test at every FIFO depth from 6 to
12; the workload and turnaround runs at depths 6, 8 and 12; `signoff run
signoff/screechowl_tdf.toml --only lock,design,bench,coverage,mutants`; the
flow from ORFS synthesis through detailed placement (`make place`, about 25
minutes on 8 threads); the floorplan target check and its three failing cases;
the flow check (unconstrained endpoints, macro legality, supply pins, power
grid, no AXI input-to-output path) and its three failing cases; the four-state
check in Icarus on the synthesized netlist and its failing case; the scan
shift simulation through all 16 chains on the placed netlist and its failing
case; and `signoff run --early` on the placed database. CI fails if any of them
fails.

The whole build and sign-off, from a clean checkout:

    make signoff

It runs the flow to GDS (`make final`: clock trees, global route, detailed
route, the ECO stage, filler cells and `flow/gds.sh`, about three hours on 8
threads), then our
own checks on the final database (floorplan and routing layers, scan shift
simulation, skew and insertion delay at ss, tt and ff, four-state check), then
the whole `signoff run`. It fails if any of them fails; the open items are in
`signoff/pending`.

Other targets: `make bench` (every bench run), `make cts`, `make groute` and
`make route` (the flow to each stage), `make check-clock-tree TREE_DB=...` and
`make scan-shift SCAN_DB=...` (our checks on any database with a tree or
chains), `make unit-cells` (cells per unit), `make fifo-loop` (the FIFO loop
model). Every target takes `THREADS` (8 by default); the flow's stage keys
include it, so a run at another count rebuilds every stage.

## Tools

The `signoff` command (version 1.6d) is the sign-off and must be on PATH. The
flow needs OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis and its KLayout
technology generator), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout's Python module (`$PYTHON_EXE`), and the sky130A kit in
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model used by the bench |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings, the Tcl stages from floorplan to detailed route, GDS streaming |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/` | own tests and their cases |

## State

The design is **not signed off**: the whole sign-off run ends SIGNOFF OPEN at
best, with every miss in `signoff/pending`. The flow runs from RTL to GDS, and
the whole run on the ECO stage's database (signoff-2) passes bench,
gate-level simulation, equivalence, RTL rules, coverage, mutants, placement,
macros, power grid, power, IR drop, clocks, parasitics, corners, SDC,
constraints and exceptions, structure, crossings, slack, routing, DRC and
LVS; it ends SIGNOFF OPEN with 27 checks passed. Electrical (slew and one
capacitance) and antenna (two nets) stay open.

**RTL freeze.** The RTL is frozen at its last change, 4c88ce0. A later RTL
change needs a reason from a report, a review or a failing test, written in
its commit. The outline is 3,672 x 1,836 um (die area 6,741,792 um2), a 2:1
rectangle from 45.9% starting utilization of the synthesized netlist with the
macros.

Open, each with its figure:

- The ECO stage (`flow/eco.tcl`, run records eco-1 to eco-3) balances the
  clock trees and repairs slew, setup and hold on the routed database's
  extracted parasitics, then routes the block again with antenna repair. Its
  first complete run (eco-3) meets setup (+0.167 ns at ss) and hold
  (+0.062 ns at ff), passes DRC, LVS and the routing checks, and brings the
  core and configuration trees within their targets at every corner. `make
  signoff` has not run as one command from a clean checkout: the stages ran
  through make, the own checks and the sign-off run by hand.
- Slew: 201 pins over the 0.75 ns limit at ss (worst 2.02 ns), 30 at tt and 24
  at ff, and one capacitance miss (428 fF against 353). They sit on nets that
  the ECO's new route rebuilt after its repair, many with antenna diodes; no
  repair follows that route yet.
- Two nets break the antenna rule after three rounds of diodes: one into an
  SRAM address pin on met4 (ratio 6,857 against 6,608) and one on met5.
- The placed cell count is about 50,000 against the planned 37,000, with the
  FIFO depth at its lower limit. The specification gives the breakdown per
  unit.
- Two mutants of the last draw survive. The first removes the reset of the
  RMC buffer's read arbiter pointer (`read_first_q`). The pointer decides only
  which downstream lane gets its RMC word first when two or more lanes ask in
  the same cycle, and every grant reloads it, so only the first contested
  grant after a core reset changes order. Each lane still gets its own words
  in order, and the specification leaves the order between lanes free, so no
  output that it defines shows the change. Runs from an all-ones start state
  gave the same `vec_ds`, `ds_ready` and `us_valid` at every core cycle in
  the core_reset, rmc and clock_restart runs. The second makes port 0's lane
  end its symbol one pair early (`read_end_q`). It differs from the design
  only when pair 1,023 reaches the lane in the cycle its read is issued or in
  the next two, and then only in `FLAGS.rmc_abort`. The specification does not
  say in which cycle the read of a symbol has finished, whether a symbol that
  its read ends has ended early, or how long a `pN_ds` transfer takes to reach
  the bank, so no test can place pair 1,023 on either side of the end of the
  read. The third survivor of the earlier draw, an inverted overrun term in
  port 3's upstream feed, is now caught by the turnaround run, in which port
  3's sink lags a block behind `vec_us` as port 0's does.
- Bench weaknesses: the turnaround run holds `pN_ds_ready` off for 3 port
  cycles at most against the specification's 120, and leaves `us_valid` gaps
  of 1 against 240, so the interlock limits are not reached; overrun is driven
  on port 0 only; and a port clock whose random phase is under 1 ns ticks
  before the resets fall, so the port_reset run started from an all-ones state
  stops at 1 ns on the port engine's skid register assertion. The runs start
  from zeros and pass.
- Metal fill is not drawn, and the density rules are not checked.
