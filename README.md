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
ends SIGNOFF PASS with 31. See "State" below for how those runs were started.
The RTL in this commit repairs three faults of release 1.0's and has no
sign-off run yet (see "Release 1.1").

![Routed layout](doc/images/routed.png)

The picture shows the final database of run eco-7, the one that signoff-6
judged: eight tone banks in four columns along the north edge, the RMC buffer
and the probe store in the south-west corner, and each port's logic south of
its column. The core clock trunk drops down the channel between columns 1 and
2 (`make picture`).

## Release 1.0

Version 1.0 is commit 3e35498's flow, with the records and views of its run
committed after it (through 4431aa6). It contains the RTL, the bench and its
model, the constraints of both modes, the flow from synthesis to GDS and the
hand-off views (`make views`: GDS, abstract LEF, Liberty models for func and
shift at ss, tt and ff, netlists, SPEF and SDC; the LEF and the models are
committed in `views/`, built from eco-7's database), the integration notes
(*Screechowl-TDF integration notes*) and the run records. The release run (`signoff run
signoff/screechowl_tdf.toml --release`, run record release-2: release-3 at
commit 4431aa6) ends **SIGNOFF PASS** with 31 checks passed. An earlier
release run of the same database, release-2 at fe4034f, ran beside signoff-6
before that run had recorded its figures and failed only its record check;
release-1, at 9129f8b on eco-6, failed on the two electrical pins that eco-7
fixed.

## Release 1.1 (in progress)

Release 1.1 repairs three faults of release 1.0's RTL: the upstream feed
could hand a port pairs of another run or symbol after a stop, a realign or
a downstream period, and missed an overrun a ring or more behind; the
write-one pulses of `FLAGS`, `RMC_COMMIT` and `RMC_RELEASE` acted on two core
edges, so an event on the first was lost; and a lane framing break lost the
pairs already written. It measures the clock trees at the sign-off's
corners and builds the block with one detailed route, with the constraints
and limits of release 1.0. Its area and power recovery through the flow
waits until the repaired RTL is signed off; the figures below are where it
stood. Its RTL and flow are in this commit. It is not signed off, and release 1.0, with
those three faults, stays the released design.

The last run on release 1.0's RTL, signoff-10b at commit 85ef0d2, took 2
hours 56 minutes as one command on 8 threads and failed one check, `clocks`:
at tt, 194 of the 10,212 clock pins had a slew over 150 ps, behind 15
`clkbuf_8` leaf buffers (run record signoff-10). The flow now resizes or
splits the leaves over a bound.

The first `make signoff` from an empty build folder with the repairs,
signoff-11 (commits 965d359 and 7eda912, run record signoff-11), stopped
with its session in the detailed route stage. Synthesis gave 40,366 cells (39,220 in release 1.0), the global
route was reached in 23 minutes, and the first repair pass resized 48 clock
leaves and split 3. Before the fourth pass (3 hours 25 minutes after the
start) the stage's extraction found no slew or capacitance miss, 6 antenna
nets, setup +0.092 ns and hold +0.023 ns, and before the fifth (3 hours 45
minutes) 2 antenna nets. The first pass took 85 minutes, against 24.5 in
signoff-10b.

The next, signoff-12 (commit 5da4782, run record signoff-12), ran to the
ECO stage and stopped there with an error after 5 hours 16 minutes, before
any GDS, own check or sign-off run. The detailed route stage took 4 hours
31 minutes and ended, by its own figures, with setup +0.07 ns and one
antenna net. A new timer session on its database reads setup -0.292 ns
(from a configuration register into upstream lanes 3 and 1), as the ECO
stage did, and so did one on the database before its last pass, so the
stage's own slack figures were too high. The cause: the clock balance ended
with `set_load 0` on the three clock nets that it joins, and a net's load
overrides its extraction in the timer, so the stage's later passes timed
them with no wire; the balance now leaves their lumped wire capacitance,
which brings the stage's figure within 0.026 ns of a new session's on the
same database (not yet run through a stage). The ECO
stage's passes took setup to -1.522 ns, and its placement check then failed
on the tie cells' padding, which it now clears as the detailed route stage
does. After the first pass's route, the clock tree check at ss on the kit's
max rules found 3.543 ns of core and 3.534 ns of configuration insertion,
against 3.5. No sign-off run exists yet for the repaired RTL, and none for
release 1.1.

Release 1.0 is rebuilt from commit e4c7dcf: run record rebuild-1 did so and
repeated eco-7's passes and signoff-6's slack, power and IR figures
exactly.

| Target | Bar | Release 1.0 | Release 1.1 so far |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, release run at the recorded commit | PASS (signoff-6, release-3) | FAIL on `clocks` only (194 clock pins over 150 ps at tt, signoff-10b, release 1.0's RTL); the repaired RTL's runs stopped before their sign-off run (signoff-11 by the session's end, signoff-12 by an error in the ECO stage, with setup at -0.292 ns on the detailed route database); no release run |
| Standard-cell area (`make cell-breakdown`) | 5% below 1.0: 584,494 um2 | 615,256 um2 (rebuild-1) | 602,359 um2, 2.1% below 1.0 (signoff-10b, release 1.0's RTL; the repairs add about 6,800 um2 at synthesis); not met |
| Standard-cell power (power check less the SRAMs' share) | 3% below 1.0: 72.48 mW | 74.718 mW (rebuild-1) | 71.889 mW, 3.8% below 1.0 (signoff-10b, release 1.0's RTL), on a database that fails `clocks` |
| `make signoff` from an empty build folder | one command, 5 hours on 8 threads | longer than a session in eco-7 (3 h 2 min for the ECO stage alone); 2 h 27 min of stages to GDS in rebuild-1, on a faster machine | one command in 2 h 56 min (signoff-10b), but it ends in the sign-off's failure on `clocks`; with the repaired RTL, the detailed route stage was in its fourth pass at 3 h 25 min when the session ended signoff-11, and took 4 h 31 min in signoff-12, which stopped in the ECO stage at 5 h 16 min; not met until a run ends SIGNOFF PASS |
| CI | 20 minutes | about 26 minutes (1,559 s) | 742 s on the CI machine for commit 23f2a47 and 663 s for 5388940; 918 s for `.ci/run` in a clean local clone of 05e86d2 with an empty HOME, beside a detailed route, with the extra bench, and 937 s for f465d98 |

Changes so far, each with its run record:

- One detailed route (route-5): the detailed route stage routes once and
  repairs on its own extraction with incremental routes; the ECO stage only
  checks the routed database.
- Antennas (groute-6): jumpers on the global route, diodes only where a
  routed wire breaks the rule, no ratio margin.
- Repair (repair-1): 10% inside the slew and capacitance limits instead of
  20%; SRAM input buffers in the repair after placement.
- Long nets (groute-6): repeaters along paths round the SRAMs at the global
  route stage, each taking only the loads beyond it.
- Clock trees (cts-3): `clkbuf_8` leaf buffers instead of `clkbuf_16`;
  15 of them fail the sign-off's clock slew at tt (signoff-10).
- Scan enable (gpl-3): a tree built by position, with its worst arrival
  checked by `make scan-enable-timing`.
- Sign-off IR fed at the strap ends (rebuild-1), and worst paths and power
  by cell origin in `make signoff` (rebuild-1).
- No antenna or long-net repeater on a clock net, and the repair passes stop
  once a pass leaves as many misses as the one before (signoff-7).
- `make signoff` copies the views built from its database into `views/`
  before their check and the sign-off run, so that the commit recording the
  run holds them; in that run the sign-off's comparison of the views is with
  a copy of themselves, and the release run at the recording commit compares
  them with a fresh build.
- The ECO stage, when it finds a miss, runs a global route of the whole
  block in its own session before its repair passes, so that their
  incremental routes run there (signoff-8: a trial rerouted 52 nets in a new
  session without DRT-1231; signoff-10: with a new diode, the route in a new
  session still stopped with DRT-1231).
- Diodes on the global route's estimate, with no margin, after the jumpers;
  a net that breaks the antenna rule again after its diodes gets diodes
  again instead of an antenna repeater; up to eight repair passes; and the
  nets that the last route's violations name are routed again at the end
  (signoff-10: the passes' antenna nets fell 364, 120, 37, 9, 2, 1 in a
  trial, and the late passes took minutes).

- RTL repairs (signoff-11): the upstream feed ends a symbol at its last
  written beat and never joins pairs of another run or tag across a stop, a
  realign or a downstream period, with one overrun rule however far behind
  it is; the write-one pulses of `FLAGS`, `RMC_COMMIT` and `RMC_RELEASE` act
  in one core cycle, where an event in that cycle wins; a lane framing break
  keeps the pairs already written. Five bench runs fail on release 1.0's RTL
  and pass on the repair; 50 flops more.
- Clock leaves (signoff-11): in the first repair pass, before the clock
  balance, a leaf over 0.22 ns of sink slew at ss becomes a `clkbuf_16`, and
  is split in two if still over.
- The clock tree check extracts each corner with the kit's rules (max at ss,
  nom at tt, min at ff), as the flow and the sign-off do (signoff-11).
- The bench's runs beyond design.json's twelve count for the sign-off's
  coverage and mutants as an extra bench (signoff-11).

Tried and dropped: virtual placer repairs (gpl-3), early sizing,
gain-based buffering, removing the buffers that shorten no wire, and power
recovery (repair-1); held routes in the detailed route stage's passes
(signoff-8); antenna repeaters on nets that break the rule again
(signoff-10).

## Targets

Figures come from the runs named, all on release 1.0's RTL and layout: eco-7
is the ECO stage of `make signoff` at commit 3e35498 and signoff-6 the whole
sign-off run on its database (recorded in `runs/signoff.csv`). The clock
tree check then extracted every corner with the platform's pattern rules; it
now uses the kit's max, nom and min rules, as the sign-off does, and has not
yet run on a routed database with them. Timing figures rest on the SRAMs'
typical-only Liberty, derated by 10%, and are estimates where an SRAM path is
the worst one.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Tones per symbol, each direction | 8,192 | 8,192 down, 8,192 up | bench `test=workload`, signoff-6 |
| Throughput at FIFO depths 6, 8, 12 | no loss | 8,192 at each depth | `tests/depth/run.sh`, 7d0685f |
| Setup at ss, 5% OCV, extracted | WNS >= 0 | +0.278 ns | signoff-6 |
| Hold at ss, tt and ff, extracted | >= 0 | +0.058 ns (ff) | signoff-6 |
| `clk_cfg` to `clk_core` setup with 0.75 ns uncertainty | >= 0 | +0.735 ns | run record signoff-6 |
| Recovery at ss, every reset pin and domain | >= 0 | +3.788 ns (core), ports +15.635 to +16.107 ns; 1,693 pins, all timed | `make reset-timing`, signoff-6's parasitics |
| Removal at ff, every reset pin and domain | >= 0 | +0.171 ns (port 2), core +0.342 ns | `make reset-timing`, signoff-6's parasitics |
| Port rejoin after reset release | 3 symbol periods (4,968 core cycles) | 1,433 cycles (0.87 periods) on the RTL, 1,463 on the netlists | `test=clock_restart`, signoff-6 |
| Core and configuration skew at ss / tt / ff | 0.6 ns | 0.564 / 0.343 / 0.244 ns, on the platform's pattern rules at every corner | `make check-clock-tree`, eco-7 |
| Core and configuration insertion at ss / tt / ff | 3.5 ns | 3.373 and 3.195 / 1.958 and 1.855 / 1.342 and 1.275 ns, on the platform's pattern rules; the flow's balance on the kit's max rules ended at 3.480 ns (route-5) | `make check-clock-tree`, eco-7 |
| Port skew at ss / tt / ff, worst port | 0.5 ns | 0.237 / 0.136 / 0.094 ns | `make check-clock-tree`, eco-7 |
| Port insertion at ss / tt / ff, worst port | 3.0 ns | 1.848 / 1.056 / 0.726 ns | `make check-clock-tree`, eco-7 |
| Cells | 37,000 planned | 39,220 synthesized; 58,154 placed in eco-7 without taps and fill, 7,012 of them diodes | signoff-6, `make cell-breakdown` |
| FIFO depth | 6 to 12, nearest the planned size | 6 | `scripts/unit_cells.sh`, 4f7399a |
| Outline | 2:1 rectangle from 46% starting utilization | 3,672 x 1,836 um, aspect 2.000, 45.9% starting, 49.6% placed | `check_floorplan.tcl`, eco-7 |
| Pin edges | vectoring north, ports south, AXI, strobe and resets west | 1,253 pins on their sides | `check_floorplan.tcl`, eco-7 |
| Layers | signals met1 to met5, grid met4 and met5 | signals met1 to met5; grid met4 and met5 with met1 rails | `check_floorplan.tcl`, eco-7 |
| Global route | no overflow | 0 before and after repair | route-3 |
| Static IR drop per rail, 5 mW per SRAM | 3% | 0.046% (0.827 mV, VSS), estimate | signoff-6 |
| Power, workload at 79.488 MHz | | 166.1 mW (the SRAMs' share an estimate) | signoff-6 |
| DRC, LVS, routing | clean | clean (density not checked) | signoff-6 |
| Antenna | clean | clean | signoff-6 |
| Slew at ss / tt / ff | 0.75 ns | 0 / 0 / 0 pins over | signoff-6 |
| Capacitance | cell limits | 0 pins over; worst an SRAM output at 22.02 fF against 27.56 | signoff-6 |

## Running

The test command, which CI runs:

    make ci

It runs two halves side by side. The simulation half: the cyclic Gray
pointer test at every FIFO depth from 6 to 12; the workload and turnaround
runs at depths 6, 8 and 12; `signoff run signoff/screechowl_tdf.toml --only
lock,design,bench,coverage,mutants`, which runs the nineteen bench runs
(about 12 minutes together). The flow
half: the flow from ORFS synthesis through detailed placement (`make place`),
then three branches side by side: the floorplan target check and its four
failing cases, the flow check (unconstrained endpoints, macro legality,
supply pins, power grid, no AXI input-to-output path) and its three failing
cases, the four-state check in Icarus on the synthesized netlist and its
failing case, and the comparison of `signoff/strap_ends.toml` with a fresh
one; the scan shift simulation through all 16 chains on the placed netlist
and its failing case; and `signoff run --early` on the placed database. CI
fails if any of them fails.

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
skew and insertion delay at ss, tt and ff, four-state check, the bench cases),
the hand-off views and their check, the whole `signoff run` (recorded in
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
routed block and, if it finds a slew, capacitance, antenna or slack miss,
runs a global route and the same passes; on a clean database it passes it
through unchanged. Its route in a new session is the weak part of the flow:
in signoff-10's trial it stopped with DRT-1231 on a pin that it had not
touched.

Every stage writes its database and a content key of its inputs into
`build/flow/`, so `make signoff` run again restarts at the first stage whose
inputs changed or whose database is missing. In signoff-10b, from an empty
build folder on 8 threads, synthesis through the global route took 14.5
minutes, the detailed route stage 113 (a first route of 25 minutes, then
seven passes of 24.5, 23.6, 9.8, 9.5, 5.3, 5.4 minutes and a last check), the
ECO stage 98 seconds, and the whole `make signoff` 2 hours 56 minutes.
Release 1.0's flow (commit e4c7dcf) routed the block twice and took longer
than a session; run record rebuild-1 gives its stage times.

Other targets: `make bench` (every bench run; the sign-off's bench takes
design.json's twelve, and the other six, `read_end` and the five runs of the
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

Release 1.0 is **signed off** at this level; the RTL and the flow in this
commit are release 1.1's, which has no sign-off run yet (see "Release
1.1"). The
whole sign-off run signoff-6 (`signoff run signoff/screechowl_tdf.toml -j 4 --record`, at commit
fe4034f) ends SIGNOFF PASS with 30 checks passed: bench, gate-level
simulation, equivalence, RTL rules, coverage, mutants, placement, macros,
power grid, power, IR drop, clocks, parasitics, corners, electrical, SDC,
constraints and exceptions, structure, crossings, slack, routing, antenna,
DRC, LVS, the rebuilt views, goals and the rest; frozen, levels, faults and
record have nothing to judge. It judged the database of eco-7, which `make
signoff` built at commit 3e35498. That `make signoff` ran our own checks and
the views, all of which passed, and then its sign-off run, which found
electrical passing and stopped on the two stale rows of `signoff/pending`
(a row that nothing fails under is itself a failure). The rows were removed
(fe4034f), that run was stopped, and signoff-6 was started by hand on the
same database, followed by `make reset-timing` and `make cell-breakdown`,
which pass (run record signoff-6).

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
0.75 ns (+0.735 ns) and recovery and removal in every reset domain, slew and
capacitance at every corner, the clock tree targets, the floorplan targets,
global route without overflow, DRC, LVS, antenna, IR drop and the views.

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

- Sign-off of the repaired RTL and of release 1.1: none yet. signoff-10b,
  on release 1.0's RTL, failed only `clocks` (194 clock pins over 150 ps of
  slew at tt behind 15 `clkbuf_8` leaves; run record signoff-10). The flow
  now resizes the leaves over 0.22 ns of slew at ss and splits those still
  over: on signoff-11t's database after one repair pass, no register clock
  pin was over 150 ps at tt (worst 143 ps), and the sign-off has not judged
  it. signoff-11, with the repaired RTL, was stopped in its detailed route
  stage's fourth pass by the end of its session, before its sign-off run.
  signoff-12 stopped with an error in the ECO stage (run record
  signoff-12): the detailed route database has setup -0.292 ns in a new
  timer session, where the stage's own figure was +0.07 ns, and one antenna
  net (`channel_net_777`, met5 side-area ratio 7,514 against 6,612) that
  two rounds of diodes did not mend. The stage's own slack read 0.36 ns
  higher than a new session's, because the clock balance ended with
  `set_load 0` on the nets that it joins; it now keeps their lumped wire
  capacitance (0.026 ns from a new session's figure on the same database),
  which no run has carried through yet.
  `make signoff` from an empty build folder (target 4) ended in 2 hours 56
  minutes in signoff-10b; it is met once such a run ends SIGNOFF PASS. Its earlier attempts: in-session passes that did not
  converge (signoff-7), held routes (signoff-8), and diodes on the estimate
  with no antenna repeaters, which made the passes converge (signoff-10).
  The release run follows a passing run.
- Clock tree targets on the kit's rules: the flow's balance at ss on the
  max extraction ended at 3.480 ns of insertion in release 1.0 and 3.509 ns
  in route-5, against 3.5 ns, and at 3.447 ns in the first pass of
  signoff-11 and signoff-12. After that pass's route, the check at ss on
  the kit's max rules found 3.543 ns of core and 3.534 ns of configuration
  insertion (skew 0.429 ns, ports 1.928 ns at most), so the core and
  configuration insertion targets are missed by 0.04 ns on the repaired
  RTL's layout; no final database was measured. Cause: five groups of
  sinks end within 0.05 ns of the target, and the taps behind a stage that
  the balance took out came 0.09 to 0.15 ns later than it had estimated,
  since it counts a joined net's wire as a lumped load. The insertion
  counts from the clock edge at the constraints' `clkbuf_8` driver, whose
  delay into the pin's 0.164 pF is 0.33 ns at ss. Attempts so far: the
  balance on extracted wires (eco-1, eco-2, route-5), resized and split
  leaves (signoff-11), leaves resized for their arrival, which made it later
  (signoff-11).
- The ECO stage's route in a new session: on signoff-10's trial database it
  stopped with DRT-1231 on a pin that it had not touched, after one diode.
  A retry that removes that pin's net's wires (tried outside the flow) got
  past the error, but the route then left 29 shorts after two clean-up
  rounds. The detailed route stage does not need the ECO stage when it ends
  clean, as in signoff-10b; a late change on the routed database does. In
  signoff-12 its routes in a new session ran without DRT-1231, but its
  second pass took setup from -0.155 to -1.522 ns (cause not read), and it
  stopped on the tie cells' padding in its placement check (now cleared
  before the check).
- Release 1.1 area: 602,359 um2 of standard cells in signoff-10b, 2.1%
  below release 1.0's 615,256 against the 5% bar (584,494). Attempts: the flow's changes (10% repair margin, `clkbuf_8`
  tree leaves, the `scan_en` tree by position, diodes only after the route:
  583,595 um2 at the global route, run records repair-1, cts-3, gpl-3,
  groute-6); the placer's and repair's own options (virtual repairs off,
  early sizing, gain buffering, removing buffers that shorten no wire, power
  recovery: each worse or no better, repair-1 and gpl-3); larger, weaker
  `scan_en` leaves (4,502 um2 more at the global route, gpl-3). Cause: the
  repair passes after the route add about 15,000 um2 (diodes 6,334, repair
  buffers 6,800, resized cells 1,350, repeaters 700), and the placer's own timing-driven repair
  keeps 7,714 buffers that no flow margin governs; synthesized cells are
  450,430 um2 of the total and stay as synthesized. In signoff-10b the
  diodes on the global route's estimate, which made the passes converge,
  brought the diodes to 3,135 (7,845 um2, against 2,605 after signoff-7's
  third pass).
- The placed cell count is 58,154 against the planned 37,000 (7,012 of them
  antenna diodes) in release 1.0, and 54,638 (3,135 diodes) in release 1.1's
  signoff-10b, with the FIFO depth at its lower limit. The plan breaks both
  down by origin.
- Mutants: with the RTL repairs, the draw of the sign-off's mutants check
  left four survivors on design.json's twelve runs and two with the bench's
  other six runs as an extra bench (run record signoff-11; a seventh, feed_meet,
  came later and has not yet been through the mutants check); at a release only
  design.json's runs count. Survivor 13 removes the reset of the RMC
  buffer's read arbiter pointer (`read_first_q`). The pointer decides only
  which downstream lane gets its RMC word first when two or more lanes ask in
  the same cycle, and every grant reloads it, so only the first contested
  grant after a core reset changes order; the interface description leaves
  the order between lanes free. Survivor 22 clears the upstream feed's queue
  flag no longer when the feed drops its symbols. It changes no output: the
  flag is read only in a read grant, which needs a pending symbol, the drop
  clears the pending flag, and the only way back to a pending symbol (a
  restart) clears the queue flag too. Two survivors of design.json's runs
  alone are caught by runs that the sign-off bench cannot hold, since it
  takes twelve runs at most: port 0's lane ending its symbol one pair early
  (`read_end_q`, caught by `read_end` and `write_one`), and the lane's new
  evaluation of a waiting first pair removed (caught by `framing_break`).
- Upstream feed after the repair (specification, Upstream feed): a stop
  drops the pairs that the feed has not read, since tags count from 0 again
  at the next start; and one symbol at a time can wait behind the pairs of an
  earlier run, so a short symbol that waits behind an earlier run and that the
  feed has not reached when the next period starts is dropped without a
  flag. The five repair runs and `read_end` run
  in `make bench`, CI and the sign-off's extra bench, not in the twelve runs
  that the sign-off's gate-level simulation repeats on the netlists.
- Bench limits: the turnaround run puts every port at the largest lead and
  upstream lag (256 pairs). The longest `pN_ds_ready` hold-off is then 3
  port cycles and the longest `pN_us_valid` gap 1, against the
  specification's 120 and 240; those limits are bounds that the design stays
  far below. A lag of 480 pairs reaches a hold-off of 212 and fails the run.
  Every run passes from a zero and from an all-ones start
  (`BENCH_PLUSARGS=+verilator+rand+reset+1 tb/build.sh`).
- CI (met): the CI machine ran `.ci/run` (commit 5388940) in 663 s, and a
  clean local clone of commit 05e86d2, with the extra bench, ran it with an
  empty HOME in 918 s, beside a detailed route on the same machine, and one
  of commit f465d98 in 937 s. A clean
  clone of 83b1773 had failed it on the IR feed points, which the repaired
  RTL's larger outline moves; 05e86d2 writes them again.
- Metal fill is not drawn, and the density rules are not checked; they are
  left to the chip (integration notes).
