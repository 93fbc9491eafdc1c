# Screechowl-TDF

Screechowl-TDF is the G.fast TDD framer and robust management channel engine of
a vectored distribution-point chip. It takes tone pairs from four line ports,
each on its own clock, frames them into TDD symbols with RMC, sync and quiet
symbols, and exchanges tone-major 256-bit beats with the vectoring engine over
eight 512x32 tone banks. It is one flat sky130hd block, `screechowl_tdf`, with
ten SRAM macros, to be signed off at 79.488 MHz.

The design is **not signed off**. See "State" below.

![Placed layout](doc/images/placed.png)

The picture shows the placed design: eight tone banks in four columns along the
north edge, the RMC buffer and the probe store in the south-west corner, and
each port's logic south of its column.

## Targets

Figures come from the runs named, at the commit given. Placement figures use
ideal clocks and estimated wires; nothing has been routed or extracted yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Tones per symbol, each direction | 8,192 | 8,192 down, 8,192 up | bench `test=workload`, 7d0685f |
| Throughput at FIFO depths 6, 8, 12 | no loss | 8,192 at each depth | `tests/depth/run.sh`, 7d0685f |
| Core clock setup at ss, 5% OCV | 12.58 ns, WNS >= 0 | WNS +1.07 ns, TNS 0 (placement) | `make place`, 739e114 |
| Hold at ss and ff | >= 0 | +0.17 ns (placement, ideal clocks) | `make place`, 739e114 |
| Cells | 37,000 planned | 38,992 synthesized, 49,088 placed (taps left out) | `make place`, 739e114 |
| FIFO depth | 6 to 12, nearest the planned size | 6 | `scripts/unit_cells.sh`, 4f7399a |
| Outline | 2:1 from 46% starting utilization | 3,672 x 1,836 um, 45.9% starting, 49.3% placed | `make check-floorplan`, 739e114 |
| Global route | no overflow | 602 overflow, WNS -1.67 ns, TNS -80.4 ns | `make groute` (runs/groute-2), 739e114 |
| Skew, insertion delay, recovery and removal, static IR drop, DRC, LVS | see the specification | not measured: no clock tree or routing yet | |

## Running

The test command, which CI runs:

    make ci

It runs, in order: the cyclic Gray pointer test at every FIFO depth from 6 to
12; the workload and turnaround runs at depths 6, 8 and 12; `signoff run
signoff/screechowl_tdf.toml --only lock,design,bench,coverage,mutants`; the
flow from ORFS synthesis through detailed placement (`make place`, about 25
minutes on 8 threads); the floorplan target check and its three failing cases;
the flow check (unconstrained endpoints, macro legality, supply pins, power
grid, no AXI input-to-output path) and its two failing cases; the four-state
check in Icarus on the synthesized netlist and its failing case; the scan
shift simulation through all 16 chains on the placed netlist and its failing
case; and `signoff run --early` on the placed database. CI fails if any of them
fails.

The whole build and sign-off, from a clean checkout:

    make signoff

It runs the flow to GDS (`make final`: clock trees, global route, detailed
route, filler cells and `flow/gds.sh`, about two hours on 8 threads), then our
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

The design is not signed off. Closed: the specification and review table, the
RTL at full size, the bench (twelve runs, all passing, with coverage and
mutants passing their bars), constraints by mode, and the flow through
detailed placement with timing met at the slow corner. Open:

- Clock trees, routing, fill and GDS, so every layout, timing, power, drop and
  deck check of the whole sign-off run is still to come, and `signoff/pending`
  is not written yet.
- The trial global route still overflows (602, down from 17,916 before the
  channel repeaters), over the banks, in the row channel and in the channel
  between columns 0 and 1, and setup slack there is -1.67 ns. Both must be
  closed before the clock tree and detailed routing (`runs/`).
- The placed cell count is 49,088 against the planned 37,000, with FIFO depth
  at its lower limit. The specification gives the breakdown per unit.
- Two mutants of the last draw survive: the round-robin start of the RMC
  buffer's read arbiter without a reset (no output shows the order), and the
  end-of-read comparison of port 0's lane one pair early, which shows only as
  `FLAGS.rmc_abort` when the last pairs arrive within a few cycles of the end
  of the read. The specification does not yet say whether such a symbol ended
  early.
- The crossings, equivalence and gate-level checks need the final netlist and
  have not run. The scan shift simulation and the skew and insertion delay
  script are not written yet.
