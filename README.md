# Screechowl-TDF

Screechowl-TDF is the G.fast TDD framer and robust management channel engine of
a vectored distribution-point chip. It takes tone pairs from four line ports,
each on its own clock, frames them into TDD symbols with RMC, sync and quiet
symbols, and exchanges tone-major 256-bit beats with the vectoring engine over
eight 512x32 tone banks. It is one flat sky130hd block, `screechowl_tdf`, with
ten SRAM macros, to be signed off at 79.488 MHz.

Release 1.0 is **signed off** at this level: the whole sign-off run on the
final database (signoff-6, at commit fe4034f, on the database that `make
signoff` built at commit 3e35498) ends SIGNOFF PASS with 30 checks passed and
nothing open, and the release run release-3 (`--release`, commit 4431aa6)
ends SIGNOFF PASS with 31. The RTL in this commit repairs four faults of
release 1.0's, and its layout is signed off too: `make signoff` from an empty
build folder (signoff-13, RTL of 6db3b53, flow of 7163d85) ends SIGNOFF PASS
with 30 checks passed and nothing open, and its release run (release-4,
commit dea7e9d) ends SIGNOFF PASS with 31 (see "Release 1.1").

![Routed layout](doc/images/routed.png)

The picture shows the final database of signoff-13: eight tone banks in
four columns along the north edge, the RMC buffer and the probe store in the
south-west corner, and each port's logic south of its column. The core clock
trunk drops down the channel between columns 1 and 2 (`make picture`).

## Release 1.0

Version 1.0 is commit 3e35498's flow, with the records and views of its run
committed after it (through 4431aa6). It contains the RTL, the bench and its
model, the constraints of both modes, the flow from synthesis to GDS and the
hand-off views (`make views`: GDS, abstract LEF, Liberty models for func and
shift at ss, tt and ff, netlists, SPEF and SDC; the LEF and the models are
committed in `views/`, built from eco-7's database, and replaced by release
1.1's since), the integration notes
(*Screechowl-TDF integration notes*) and the run records. The release run (`signoff run
signoff/screechowl_tdf.toml --release`, run record release-2: release-3 at
commit 4431aa6) ends **SIGNOFF PASS** with 31 checks passed. An earlier
release run of the same database, release-2 at fe4034f, ran beside signoff-6
before that run had recorded its figures and failed only its record check;
release-1, at 9129f8b on eco-6, failed on the two electrical pins that eco-7
fixed.

## Release 1.1

Release 1.1 repairs four faults of release 1.0's RTL. The upstream feed
could hand a port pairs of another run or symbol after a stop, a realign or
a downstream period, missed an overrun a ring or more behind, and lost a
whole symbol when its beat 0 was written in the cycle in which the feed read
the last pending pair of the run before it. The write-one pulses of `FLAGS`,
`RMC_COMMIT` and `RMC_RELEASE` acted on two core edges, so an event on the
first was lost. A lane framing break lost the pairs already written. Each
repair came with a bench run that fails on the RTL before it. Release 1.1
also measures the clock trees on the sign-off's extraction at every corner,
keeps the outline fixed at RTL freeze, and builds the block with one
detailed route, with the constraints and limits of release 1.0.

signoff-13 (run record signoff-13) built the repaired RTL from an empty
build folder on 12 threads: `make signoff` at commit 69e5a38, stopped when it
reached the ECO stage and continued from there at 7163d85, whose only flow
change is the ECO stage's late clock branches; no earlier stage ran again.
Synthesis through the global route took 25 minutes, the detailed route stage
2 hours 12 minutes (four repair passes, antenna nets 336, 129, 31, 4, then
none), the ECO stage 3 minutes (nothing to change), and the checks, views,
sign-off run and reports 68 minutes. Its sign-off run ends SIGNOFF PASS with
30 checks passed: setup +0.131 ns, hold +0.075 ns, IR drop 0.556%, power
163.54 mW, 29 of 30 mutants caught. The clock trees meet their targets at ss
on the kit's max extraction: 3.389 ns of core and 3.399 ns of configuration
insertion against 3.5, 0.539 ns of skew against 0.6. The release run at the
recording commit, release-4 (`--release`, commit dea7e9d), ends SIGNOFF PASS
with 31 checks passed: the committed views equal those rebuilt from the
database, and the figures equal the record. The repairs went
into the new layout through the RTL, so no ECO script or metal patch of an
earlier layout is kept for them.

Two earlier runs of the repaired RTL stopped before a sign-off run.
signoff-11 was stopped by the end of its session in the detailed route
stage. signoff-12 stopped with an error in the ECO stage: the clock balance
had ended with `set_load 0` on the nets that it joins, so the detailed route
stage timed them with no wire and read setup +0.07 ns where a new session
read -0.292 ns (run record signoff-12). The balance now keeps their lumped
wire capacitance, and in signoff-13 the two figures agree within 0.013 ns.

| Target | Bar | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, release run at the recorded commit | PASS (signoff-6, release-3) | PASS (signoff-13, release-4) |
| Standard-cell area (`make cell-breakdown`) | 5% below 1.0: 584,494 um2 | 615,256 um2 (rebuild-1) | 609,937.5 um2, 0.9% below 1.0 (signoff-13); not met |
| Standard-cell power (power check less the SRAMs' share) | 3% below 1.0: 72.48 mW | 74.718 mW (rebuild-1) | 72.170 mW, 3.4% below 1.0 (signoff-13); met |
| `make signoff` from an empty build folder | one command, 5 hours on 8 threads | longer than a session in eco-7; 2 h 27 min of stages to GDS in rebuild-1, on a faster machine | 3 h 46 min on 12 threads in signoff-13, in two commands (the first stopped at the ECO stage for a flow change); 2 h 56 min as one command on 8 threads in signoff-10b on release 1.0's RTL, which failed `clocks`; not met as one command on 8 threads |
| CI | 20 minutes | about 26 minutes (1,559 s) | 1,450 s for `.ci/run` in a clean local clone of f06f733 with an empty HOME, alone on the machine (global placement 942 s of it); 1,350 s on the CI machine for 53b504e; not met |

Changes, each with its run record:

- One detailed route (route-5): the detailed route stage routes once and
  repairs on its own extraction with incremental routes.
- Antennas (groute-6, signoff-10): jumpers on the global route, diodes on
  the global route's estimate with no ratio margin, and diodes again where a
  routed wire still breaks the rule; up to eight repair passes, and the nets
  that the last route's violations name are routed again at the end.
- Repair (repair-1): 10% inside the slew and capacitance limits instead of
  20%; SRAM input buffers in the repair after placement.
- Long nets (groute-6): repeaters along paths round the SRAMs at the global
  route stage, each taking only the loads beyond it; none on a clock net
  (signoff-7).
- Clock trees: `clkbuf_8` leaf buffers (cts-3); in the first repair pass a
  leaf over 0.22 ns of sink slew at ss becomes a `clkbuf_16` and is split if
  still over (signoff-11); the balance keeps the joined nets' wire loads
  (signoff-12); the ECO stage mends late branches when the routed trees come
  within 0.08 ns of the insertion target (signoff-13).
- Scan enable (gpl-3): a tree built by position, with its worst arrival
  checked by `make scan-enable-timing`.
- Sign-off IR fed at the strap ends, and worst paths and power by cell
  origin in `make signoff` (rebuild-1).
- `make signoff` copies the views built from its database into `views/`
  before their check and the sign-off run, so that the commit recording the
  run holds them.
- The ECO stage runs a global route of the whole block in its own session
  before its repair passes (signoff-8), and clears the tie cells' padding
  before its placement check (signoff-12).
- The clock tree check extracts each corner with the kit's rules (max at ss,
  nom at tt, min at ff), as the flow and the sign-off do (signoff-11).
- The outline stays at 3,672 x 1,836 um for every netlist (signoff-13).
- The bench's runs beyond design.json's twelve count for the sign-off's
  coverage and mutants as an extra bench (signoff-11).

Tried and dropped: virtual placer repairs (gpl-3), early sizing,
gain-based buffering, removing the buffers that shorten no wire, and power
recovery (repair-1); held routes in the detailed route stage's passes
(signoff-8); antenna repeaters on nets that break the rule again
(signoff-10); resizing clock leaves for their arrival (signoff-11).

## Targets

Figures come from signoff-13, `make signoff` of release 1.1's RTL and layout
(recorded in `runs/signoff.csv`), unless a row names a run of release 1.0
(eco-7 and signoff-6), which was not measured again. The clock tree check
extracts each corner with the kit's max, nom and min rules, as the sign-off
does. Timing figures rest on the SRAMs' typical-only Liberty, derated by
10%, and are estimates where an SRAM path is the worst one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tones per symbol, each direction | 8,192 | 8,192 down, 8,192 up | bench `test=workload`, signoff-13 |
| Throughput at FIFO depths 6, 8, 12 | no loss | 8,192 at each depth | `tests/depth/run.sh`, CI of 7163d85 |
| Setup at ss, 5% OCV, extracted | WNS >= 0 | +0.131 ns | signoff-13 |
| Hold at ss, tt and ff, extracted | >= 0 | +0.075 ns (ff) | signoff-13 |
| `clk_cfg` to `clk_core` setup with 0.75 ns uncertainty | >= 0 | +0.131 ns, the worst setup path (`u_regs.g_reg[8]` into `g_port[3].u_us_lane.saturated_q[3]`) | signoff-13 |
| Recovery at ss, every reset pin and domain | >= 0 | +3.874 ns (core), ports +14.589 to +16.149 ns; 1,743 pins, all timed | `make reset-timing`, signoff-13's parasitics |
| Removal at ff, every reset pin and domain | >= 0 | +0.167 ns (port 2), core +0.381 ns | `make reset-timing`, signoff-13's parasitics |
| Port rejoin after reset release | 3 symbol periods (4,968 core cycles) | 1,433 cycles (0.87 periods) on the RTL, 1,463 on the netlists | `test=clock_restart`, signoff-6 |
| Core and configuration skew at ss / tt / ff | 0.6 ns | 0.539 / 0.308 / 0.206 ns | `make check-clock-tree`, signoff-13 |
| Core and configuration insertion at ss / tt / ff | 3.5 ns | 3.389 and 3.399 / 1.905 and 1.914 / 1.254 and 1.240 ns | `make check-clock-tree`, signoff-13 |
| Port skew at ss / tt / ff, worst port | 0.5 ns | 0.276 / 0.150 / 0.093 ns | `make check-clock-tree`, signoff-13 |
| Port insertion at ss / tt / ff, worst port | 3.0 ns | 1.899 / 1.058 / 0.708 ns | `make check-clock-tree`, signoff-13 |
| Cells | 37,000 planned | 40,499 synthesized; 55,665 placed without taps and fill, 2,745 of them diodes | signoff-13, `make cell-breakdown` |
| FIFO depth | 6 to 12, nearest the planned size | 6 | `scripts/unit_cells.sh`, 4f7399a |
| Outline | 2:1 rectangle from 46% starting utilization, fixed at RTL freeze | 3,672 x 1,836 um, aspect 2.000, 46.04% starting, 49.52% placed | `check_floorplan.tcl`, signoff-13 |
| Pin edges | vectoring north, ports south, AXI, strobe and resets west | 1,253 pins on their sides | `check_floorplan.tcl`, signoff-13 |
| Layers | signals met1 to met5, grid met4 and met5 | signals met1 to met5; grid met4 and met5 with met1 rails | `check_floorplan.tcl`, signoff-13 |
| Global route | no overflow | 0 | signoff-13 |
| Static IR drop per rail, 5 mW per SRAM | 3% | 0.556% (10.0 mV, VSS), fed at the met5 strap ends | signoff-13 |
| Power, workload at 79.488 MHz | | 163.54 mW (the SRAMs' share an estimate) | signoff-13 |
| DRC, LVS, routing | clean | clean (density not checked) | signoff-13 |
| Antenna | clean | clean | signoff-13 |
| Slew at ss / tt / ff | 0.75 ns | 0 / 0 / 0 pins over | signoff-13 |
| Capacitance | cell limits | 0 pins over; worst an SRAM output at 24.43 fF against 27.56 | signoff-13 |

## Running

The test command, which CI runs:

    make ci

It runs two halves side by side. The simulation half: the cyclic Gray
pointer test at every FIFO depth from 6 to 12; the workload and turnaround
runs at depths 6, 8 and 12; the scan ports check, which holds `scan_out` at
0 at the RTL's ports in functional mode, shift and capture from starts at
ones and at random, and its failing case, the RTL without the tie of
`scan_out`; `signoff run signoff/screechowl_tdf.toml --only
lock,design,bench,coverage,mutants`, which runs the nineteen bench runs
(about 12 minutes together). The flow half: the flow from ORFS synthesis
through detailed placement (`make place`), then three branches side by side:
the floorplan target check and its four failing cases, the flow check
(unconstrained endpoints, macro legality, supply pins, power grid, no AXI
input-to-output path) and its three failing cases, the four-state check in
Icarus on the synthesized netlist and its failing case, and the comparison
of `signoff/strap_ends.toml` with a fresh one; the scan shift simulation
through all 16 chains on the placed netlist and its failing case; and
`signoff run --early` on the placed database. CI fails if any of them fails.

CI does not run the flow past detailed placement. The supply connectivity
check needs legal cell rows, so CI keeps detailed placement (about 100 s
beyond global placement). Global placement took 8 minutes on 8 threads on
the machine of run record gpl-3, and 15 minutes on the one of gpl-2, most of
it in the placer's timing-driven repairs. Everything after detailed
placement runs in `make signoff` only.

The whole build and sign-off, from a clean checkout:

    make signoff

It runs the flow to GDS (`make final`: clock trees, global route, the
detailed route stage, the ECO stage, and `flow/gds.sh`), then our own checks
on the final database (floorplan and routing layers, scan shift simulation,
skew and insertion delay at ss, tt and ff, four-state check, the bench cases)
and the scan ports check on the RTL, the hand-off views and their check, the whole `signoff run` (recorded in
`runs/signoff.csv`), and then the reports that read that run's parasitics and
power: reset timing, the `scan_en` arrival, the worst paths, power by cell
origin and the cell count. It fails if any of them fails; the open items are
in `signoff/pending`.

The block is routed once. The detailed route stage runs the global route
again in its own session, puts jumpers where the global route breaks the
antenna rule and diodes where its estimate still does, routes in full, and
then runs up to eight repair passes on its own extraction: the first
balances the clock trees, and every pass puts diodes where a routed wire
breaks the antenna rule, repeaters on long nets and the repair's buffers
where the extraction finds a miss, and routes only the changed nets again in
the same session (a detailed route of changed nets in a new session stopped
with DRT-1231, run records eco-1 and signoff-10). The nets that the last
route's violations name are then routed again, twice at most. The ECO stage
that follows is for a late change on the routed database: it extracts the
routed block and, if it finds a slew, capacitance, antenna or slack miss, or
core and configuration insertion within 0.08 ns of the 3.5 ns target at ss,
runs a global route and the same passes, the first of them mending late
clock branches (`flow/clock_late.tcl`); on a clean database it passes it
through unchanged, as in signoff-13. Its route in a new session is the weak
part of the flow: in signoff-10's trial it stopped with DRT-1231 on a pin
that it had not touched.

Every stage writes its database and a content key of its inputs into
`build/flow/`, so `make signoff` run again restarts at the first stage whose
inputs changed or whose database is missing. In signoff-13, from an empty
build folder on 12 threads, synthesis through the global route took 25
minutes, the detailed route stage 132 (a first route of 39 minutes, then four
passes of 46, 27, 10 and 7 minutes), the ECO stage 3, and the checks, views,
sign-off run and reports 68; 3 hours 46 minutes in all.
Release 1.0's flow (commit e4c7dcf) routed the block twice and took longer
than a session; run record rebuild-1 gives its stage times.

Other targets: `make bench` (every bench run; the sign-off's bench takes
design.json's twelve, and the other seven, `read_end` and the six runs of the
RTL repairs, are its extra bench for coverage and mutants), `make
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

Release 1.0 is **signed off** at this level, and so is the layout of the
repaired RTL in this commit, with its release run release-4 at commit
dea7e9d (SIGNOFF PASS, 31 checks, run record release-4). signoff-13's sign-off run (`signoff run
signoff/screechowl_tdf.toml -j 4 --record`, started by `make signoff` at
7163d85) ends SIGNOFF PASS with 30 checks passed: bench, gate-level
simulation, equivalence, RTL rules, coverage, mutants, placement, macros,
power grid, power, IR drop, clocks, parasitics, corners, electrical, SDC,
constraints and exceptions, structure, crossings, slack, routing, antenna,
DRC, LVS, the rebuilt views, goals and the rest; frozen, levels, faults and
record have nothing to judge. Every own check of `make signoff` passed before
it, and its reports after it (run record signoff-13). `signoff/pending` is
empty. Release 1.0's sign-off was signoff-6 on the database of eco-7, built
at commit 3e35498 (run record signoff-6).

**RTL freeze.** The RTL is frozen at its last change, 6db3b53, which keeps
an upstream symbol whose beat 0 is written in the cycle in which the feed
reads the last pending pair. The repairs before it (204a0d7) mend the upstream
feed, the write-one pulses and the lane's written range after release 1.0;
each repair came with a bench run that fails on the RTL before it (c0d3d41,
run record signoff-11). A later RTL change needs a reason from a report, a
review or a failing test, written in its commit. The outline is fixed at RTL
freeze: a 2:1 rectangle of 3,672 x 1,836 um (die area 6,741,792 um2) from
46% starting utilization (45.9% for release 1.0's netlist). The floorplan
stage keeps it for every netlist; the repaired netlist fills 46.04% of the
core (floorplan log of signoff-13). The sign-off's IR feed points at the
strap ends (`signoff/strap_ends.toml`) follow the outline and are written
again by `make strap-ends`.

**Closed.** Function (bench, gate-level simulation, equivalence, coverage),
timing in both modes at every corner including `clk_cfg` into `clk_core` at
0.75 ns (+0.131 ns) and recovery and removal in every reset domain, slew and
capacitance at every corner, the clock tree targets at every corner on the
kit's extraction, the floorplan targets at the fixed outline, global route
without overflow, DRC, LVS, antenna, IR drop and the views.

**Closure of electrical, four attempts.**

- eco-4: repair on the ECO's own route extraction, with the changed nets
  routed again in the same session: 151 slew pins to 32.
- eco-5: `buf_8` repeaters every 250 um on each long net still over the
  limit: 141 to 14 after one pass (stopped by the end of its session).
- eco-6: repeaters counted from the net's extracted wire as well as its
  length, the first one beside a logic-gate driver, five passes: 141, 21, 2,
  1, 1, 1 pins after each pass; signoff-5 found 1 slew pin at ss and 1 SRAM
  output at 27.77 fF against 27.56.
- eco-7: where a net's straight line crosses an SRAM, its repeaters are
  spaced along a path that turns at the SRAM's corners in the channels (eco-6
  had legalized such repeaters to the macro's edges and left a 434 um piece);
  the stage measures each SRAM output net itself against 90% of its 27.56 fF
  limit, since its timer listed no violator for the pin that signoff-5 found.
  141, 19, 0 pins after each pass, no SRAM output over 90%; signoff-6 finds
  no pin over any limit (run record eco-7).

Open, each with its figure:

- Release 1.1 area: 609,937.5 um2 of standard cells in signoff-13, 0.9%
  below release 1.0's 615,256 against the 5% bar (584,494); not met. The
  repairs add about 6,800 um2 at synthesis. Attempts: the flow's changes
  (10% repair margin, `clkbuf_8` tree leaves, the `scan_en` tree by
  position, diodes only where needed: run records repair-1, cts-3, gpl-3,
  groute-6, signoff-10); the placer's and repair's own options (virtual
  repairs off, early sizing, gain buffering, removing buffers that shorten no
  wire, power recovery: each worse or no better, repair-1 and gpl-3); larger,
  weaker `scan_en` leaves (gpl-3). Cause: the repair buffers (83,459 um2,
  9,426 cells, 7,805 of them from the placer's timing-driven repair, which no
  flow margin governs), the diodes (6,869 um2) and the clock tree (29,084
  um2) come on top of 457,133 um2 of synthesized cells.
- `make signoff` as one command in 5 hours on 8 threads: signoff-13 took 3
  hours 46 minutes on 12 threads in two commands, the first stopped at the
  ECO stage for a flow change; signoff-10b took 2 hours 56 minutes as one
  command on 8 threads on release 1.0's RTL. No run of the repaired RTL has
  done it as one command on 8 threads.
- The ECO stage's late clock branches did not act in signoff-13 (3.399 ns,
  below their 3.42 ns limit); they were tried only on signoff-12's database,
  where their estimate missed the routed arrival by 0.016 to 0.049 ns.
- The skew across core and configuration sinks at ss is 0.539 ns against
  0.6, with 0.061 ns left.
- The ECO stage's route in a new session: on signoff-10's trial database it
  stopped with DRT-1231 on a pin that it had not touched. In signoff-12 its
  routes in a new session ran without that error, but its second pass took
  setup from -0.155 to -1.522 ns (a repair buffer driving 0.569 pF after
  the route; cause not read).
- The antenna net of signoff-12 that two rounds of diodes did not mend
  (met5 side-area ratio 7,514 against 6,612) has no remedy in the flow; the
  layout of signoff-13 has no such net.
- Mutants: the sign-off's draw with the extra bench leaves survivor 13 (29
  of 30 caught); at a release only design.json's runs count, and release-4
  caught 26 of 30 (86.7%, at least 85), leaving 13, 17, 21 and 22. The
  extra bench catches 17 (`read_end`, `write_one`), 21 (`framing_break`)
  and 22 (`feed_meet`), which the sign-off's bench of twelve runs cannot
  hold.
  Survivor 13 removes the reset of the RMC buffer's read arbiter pointer
  (`read_first_q`). The pointer decides only which downstream lane gets its
  RMC word first when two or more lanes ask in the same cycle, and every
  grant reloads it, so only the first contested grant after a core reset
  changes order; the interface description leaves the order between lanes
  free.
- Upstream feed after the repair (specification, Upstream feed): a stop
  drops the pairs that the feed has not read, since tags count from 0 again
  at the next start; and one symbol at a time can wait behind the pairs of
  an earlier run, so a short symbol that waits behind an earlier run and
  that the feed has not reached when the next period starts is dropped
  without a flag. The six repair runs and `read_end` run in `make bench`, CI
  and the sign-off's extra bench, not in the twelve runs that the sign-off's
  gate-level simulation repeats on the netlists.
- Bench limits: the turnaround run puts every port at the largest lead and
  upstream lag (256 pairs). The longest `pN_ds_ready` hold-off is then 3
  port cycles and the longest `pN_us_valid` gap 1, against the
  specification's 120 and 240; those limits are bounds that the design stays
  far below. A lag of 480 pairs reaches a hold-off of 212 and fails the run.
  Every run passes from a zero and from an all-ones start
  (`BENCH_PLUSARGS=+verilator+rand+reset+1 tb/build.sh`).
- The placed cell count is 55,665 (2,745 of them diodes) against the
  planned 37,000, with the FIFO depth at its lower limit. The plan breaks it
  down by origin for releases 1.0 and 1.1 (signoff-10b and signoff-13).
- CI time: a clean local clone of f06f733 ran `.ci/run` with an empty HOME
  in 1,450 s alone on the machine, over the 20 minutes aimed at; its flow
  half waits 942 s on global placement (8 threads). The CI machine ran
  commit 53b504e in 1,350 s.
- Metal fill is not drawn, and the density rules are not checked; they are
  left to the chip (integration notes).
