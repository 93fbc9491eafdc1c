Design review
=============

The plan was checked twice against the requirements by working concrete
cases through it. The first pass gave R1 to R11 and the second S1 to S6, and
a check of the routed design gave C1 to C6. Every finding below held for the plan and
was fixed there before the RTL was written. The last column names the bench
run (``+test=NAME``), script or flow run that covers it, and what that run
showed. Unless another run is named, a bench run passed in the whole sign-off
run signoff-6 (commit fe4034f, on the database of eco-7), on the RTL and on
the synthesized and final netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A port that leads downstream by 256 pairs and lags upstream by 256
       pairs loses upstream pairs at an upstream-to-downstream turnaround,
       because its lane overwrites bank slots that its feed has not read.
     - high
     - The lane writes a slot only below the consumer pointer plus 512, and
       the pointer includes the feed's read position while it has pending
       pairs (specification, "Ring pointers and interlock").
     - ``turnaround`` passes, and ``tests/depth/run.sh`` passed it at depths
       6, 8 and 12 (7d0685f). The run puts every port at the largest lead
       and upstream lag (256 pairs). ``pN_ds_ready`` is then held off for 3
       port cycles at most and ``pN_us_valid`` gaps are 1 port cycle,
       against the specification's longest of 120 and 240. A lag of 480
       pairs, beyond the specification, reaches 212 and fails the run
       (``tests/cases/bench_turnaround_lag.sh``, which also fails as it
       should in the ``make signoff`` of signoff-5).
   * - R2
     - An asynchronous port reset inside core-clocked logic can fall in the
       setup window of a shared arbiter or SRAM pin and corrupt another
       port's RMC word.
     - high
     - Core-side logic of a port stays in the core reset domain and is
       flushed synchronously by the port flag.
     - ``port_reset`` passes. The crossings check of signoff-5 passes on the
       final netlist in ``func`` mode, with the port flags as 8 synchronizer
       crossings, the reset pins as 18 reset crossings and none unlisted. It
       judges structure only.
   * - R3
     - AXI and a downstream lane meet on one RMC word across the two macro
       ports, and the RMC symbol carries a torn frame.
     - high
     - Replaced by the commit rule of S1: a committed frame cannot be
       written, and only committed frames are read by the lanes.
     - ``rmc`` passes
   * - R4
     - A strobe right after reset release can be seen by one copy and not
       the other, so the copies start a superframe apart.
     - medium
     - Strobe check with realignment and ``FLAGS.realign``; the integration
       notes require the first strobe at least four cycles after reset.
     - ``strobe`` passes. A strobe one cycle after the reset release is not
       counted, and one two to four cycles after it is counted once. The
       bench holds one copy, so two copies were not simulated together.
   * - R5
     - At FIFO depth 6 the upstream feed's bank read sits in the FIFO loop
       and throughput falls to 946 pairs per symbol.
     - medium
     - Ready from a register, a three-pair prefetch buffer in each feed.
     - ``workload`` passes at depth 6 with 8,192 tones per symbol both ways,
       and ``tests/depth/run.sh`` reached the same at depths 6, 8 and 12
       (7d0685f)
   * - R6
     - Back-to-back ``vec_us`` beats overflow the upstream ring at a lag above
       about 185 pairs.
     - medium
     - At most two beats in three cycles, flagged by ``FLAGS.us_cadence``.
     - ``vec_us_rules`` passes, with the cadence flag checked
   * - R7
     - Macro side pins faced the core edge that the macro was placed
       against.
     - high
     - A channel on all four sides of every macro; small SRAMs at least
       40 um from every core edge.
     - The floorplan target script passes on the final database of eco-6,
       and it failed on an SRAM moved against the core edge (route-1). On
       that database signoff-5 finds no open among 52,393 signal nets, and
       its macros check passes.
   * - R8
     - One 80 um channel could not carry column 3's row crossings.
     - medium
     - Five vertical channels of 120 um.
     - groute-1 overflowed around the banks (17,916 in all), and its per-channel
       summary was not printed. The row channel was widened to 160 um. At
       groute-5 the busiest column channel needs 71% of its tracks and the
       first route has no overflow. signoff-5 finds no routing violation or
       short.
   * - R9
     - A west clock entry puts the far sinks 5.1 mm away, over the 3.5 ns
       insertion delay at ss.
     - medium
     - Core and configuration clocks enter at the middle of the north edge.
     - ``scripts/check_clock_tree.sh`` on the final database of eco-6 gives
       3.366 ns core insertion and 0.560 ns core and configuration skew at
       ss, and 0.340 and 0.246 ns skew at tt and ff. route-1 had missed both
       at ss (3.608 and 0.824 ns). The clocks check of signoff-5 passes.
   * - R10
     - A binary-reflected Gray pointer wraps with three bits changing at
       depths 6, 10 and 12.
     - medium
     - Cyclic Gray code of length twice the depth.
     - The Gray code test passed at every depth from 6 to 12 and failed on
       the reflected code (8e1eae4, in CI from 23a5d99). ``workload`` passed
       at 6 and 12 in ``tests/depth/run.sh`` (7d0685f) and passes at 6.
   * - R11
     - 12.6 ns outside on both AXI ends leave no time for an input-to-output
       path.
     - low
     - Every AXI output is registered.
     - ``axi_feedthrough`` in the flow check finds no ``func`` mode path
       from the 73 AXI inputs to the 41 AXI outputs of the placed database,
       and fails on a buffer from ``axi_wvalid`` to ``axi_awready``
       (12255df). It has not run on the routed database.
   * - S1
     - Software writes a downstream frame word by word while the RMC symbol
       starts, and the symbol carries half old and half new words; an
       upstream frame can change between two reads.
     - high
     - Downstream commit bit (an uncommitted frame is replaced by the idle
       frame and flagged, a committed frame refuses writes); upstream ready
       bit (a frame is written only while software has released the last
       one) and a frame count.
     - ``rmc`` passes
   * - S2
     - A port clock stopped during that port's RMC symbol holds the frame
       lock for as long as the clock is stopped, and an AXI access to it
       blocks every other register access.
     - high
     - The lane ends its symbol when the common-frame read of it ends, and
       no AXI access ever waits on a lane.
     - ``clock_stop`` passes. The stopped port's commit bit cleared 988 core
       cycles after its clock stopped, and another port's frame took a write
       meanwhile.
   * - S3
     - A port restarted in the middle of an upstream symbol never reads that
       symbol, and the interlock then blocks its lane through all the
       downstream slots.
     - high
     - A feed holds pending pairs only for symbols it joined at beat 0, and
       a flush drops them.
     - ``turnaround`` passes
   * - S4
     - Two copies enabled with separate writes can start on consecutive
       strobes and stay a superframe apart with no flag.
     - high
     - Strobes are counted from reset; the scheduler starts at a programmed
       strobe count written to both copies.
     - ``strobe`` passes. With ``START_COUNT`` two strobes ahead, the first
       strobe does not start the scheduler and the second does.
   * - S5
     - With no lead, a bank is read and written at one address on the same
       edge, and the read data is undefined.
     - high
     - The pointer a reader checks advances on the SRAM write edge, and is
       checked when the read address is issued; an assertion in the bank.
     - ``zero_lead`` passes. The bank assertion holds in every RTL run, and
       the SRAM model returns unknown data on a collision.
   * - S6
     - ``vec_us`` beats that start late run into the next downstream symbol's
       beats on ``vec_ds`` together with their error beats.
     - medium
     - Every ``vec_us`` beat falls in cycles 0 to 1,649 of its period,
       flagged by ``FLAGS.us_window``; an error beat that meets a downstream
       beat is dropped and flagged.
     - ``vec_us_rules`` passes

The review of the routed design (signoff-2) gave C1 to C6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Paths launched on ``clk_cfg`` and captured on ``clk_core`` get only
       the core's 0.38 ns setup uncertainty, because a simple uncertainty
       belongs to the capturing clock.
     - high
     - Inter-clock setup uncertainty of 0.75 ns from ``clk_cfg`` to
       ``clk_core`` in both modes.
     - The slack check of signoff-5 passes with it in both modes. The worst
       setup path at ss (+0.275 ns) lies inside ``clk_core``, and the worst
       path from ``clk_cfg`` into ``clk_core`` keeps +0.793 ns (run record
       signoff-5). On eco-3's database the change gave -0.199 ns, and on
       eco-4's +0.150 ns (run record signoff-3).
   * - C2
     - The ECO stage routes the block again after its repair, and nothing
       repairs what that route made: 201 slew pins at ss and one
       capacitance miss.
     - high
     - Repair passes on the route's own extraction with an incremental route
       in the same session, and repeaters on long nets that the repair
       leaves.
     - eco-6 cut long nets with repeaters counted from their extracted wire
       and left 1 slew pin and 1 capacitance pin in signoff-5. eco-7 spaces
       the repeaters along paths round the SRAMs and buffers every SRAM
       output above 90% of its limit: 141, 19 and 0 slew pins after its
       passes on its own extraction, and signoff-6 finds no pin over a slew
       or capacitance limit at any corner. Closed.
   * - C3
     - An SRAM address net on met4 breaks the antenna rule after three
       rounds of diodes.
     - medium
     - A buffer at every SRAM input whose net runs far, and a repeater on
       any net still over the rule.
     - The antenna check of signoff-5 passes, with no net or pin over the
       rule.
   * - C4
     - The bench does not reach the interlock limits, drives overrun on port
       0 only, and fails from an all-ones start.
     - medium
     - The turnaround run at the largest lead and lag on every port, overrun
       on each port in turn, and the skid register check from the first
       reset.
     - ``turnaround``, ``vec_us_rules`` and ``port_reset`` pass from zeros
       and from ones on both netlists in signoff-5;
       ``tests/cases/bench_turnaround_lag.sh`` and ``bench_skid_ready.sh``
       fail as they should in its ``make signoff``.
   * - C5
     - Mutant 17 survives because no document says in which cycle a
       symbol's read ends.
     - medium
     - The interface description gives that cycle and the boundary at the
       pins, and the ``read_end`` run places pair 1,023 across it.
     - ``read_end`` passes and fails on the mutant; signoff-3's draw caught
       it. The sign-off bench takes twelve runs, so ``read_end`` runs in
       ``make bench`` and ``make bench-cases``, and mutant 17 survives the
       draw of signoff-5. ``tests/cases/bench_read_end_early.sh`` fails as
       it should in the ``make signoff`` of signoff-5.
   * - C6
     - The README has no rows for recovery and removal per domain, the
       rejoin figure, edges, layers or the placed cell count.
     - low
     - Rows from the closure run.
     - README targets table, from signoff-3

The review of release 1.0 (signoff-6, release-3) gave D1 to D7. Release 1.0
was rebuilt from commit e4c7dcf on a new machine for this work (run record
rebuild-1): its ECO stage repeated eco-7's passes exactly, and the sign-off
checks run on it repeated signoff-6's slack, power and IR figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The block is routed twice: the ECO stage removes every signal wire
       and diode and routes again, so ``make signoff`` from an empty build
       folder is longer than a session.
     - high
     - One detailed route. The detailed route stage runs the global route
       again in its own session, routes once, and then runs the repair
       passes (clock balance, diodes, repeaters, repair) on its own
       extraction with incremental routes. SRAM input buffers go in at the
       repair after placement, and the long-net repeaters round the SRAMs
       at the global route stage. The ECO stage now only checks the routed
       database and repairs it if it finds a miss.
     - Open: run records groute-6, route-4 and route-5. The stage routed
       once and ran its first repair pass, then stopped in the second with
       EST-0104 after a diode round, which is now fixed. ``make signoff``
       from an empty build folder has not yet run as one command.
   * - D2
     - 7,012 antenna diodes from the repair on the global route's estimate
       with a 30% margin.
     - medium
     - Jumpers to a higher layer on the global route, and diodes only
       where a routed wire breaks the rule.
     - Run records groute-6 and route-5: jumpers took the nets over the
       rule on the global route from 1,485 to 523; after the route 713
       nets broke the rule and the first pass put in 2,113 diodes, after
       which 160 nets broke it and the second put in 418 (2,531 in all,
       against 7,012). The stage has not yet run to its end.
   * - D3
     - 9,849 repair buffers, and a ``scan_en`` repair 46 levels deep.
     - medium
     - Repair 10% inside the limits instead of 20%, smaller leaf buffers in
       the clock trees, and a ``scan_en`` tree built by position.
     - Run records repair-1, gpl-3 and cts-3, and the cell breakdown by
       origin in the plan.
   * - D4
     - ``scan_en`` is timed nowhere, so the tester has no figure for the
       wait between ``scan_en`` and the capture edge.
     - high
     - ``make scan-enable-timing``: the worst arrival at ss on every scan
       enable and clock gate test enable pin, bounded by half a shift
       period; the integration notes give the capture edge.
     - On release 1.0's database the check fails as it should: 23.733 ns
       behind up to 46 buffers, so the first edge after ``scan_en``
       changes may not capture (run record rebuild-1).
       On release 1.1's database after its first repair pass it passes
       (9.953 ns, run record route-5), and
       ``tests/cases/scan_enable_heavy_load.sdc`` fails as it should on
       both.
   * - D5
     - The IR drop figure feeds every met5 strap along its whole length,
       while the chip reaches the straps only at their ends.
     - medium
     - The sign-off IR run is fed at both ends of every strap
       (``signoff/strap_ends.toml``, written from the grid by ``make
       strap-ends`` and compared in CI).
     - Run record rebuild-1 gives release 1.0's drop both ways (0.574%
       at the strap ends against 0.046%); route-5 gives 0.559% on release
       1.1's database after its first repair pass.
   * - D6
     - The sign-off records give no worst path.
     - low
     - ``make worst-paths``: the worst setup path at ss and hold path at ff
       for each clock and port group in both modes.
     - Run record rebuild-1 has release 1.0's table;
       ``tests/cases/paths_false_port2.sdc`` fails as it should.
   * - D7
     - CI takes about 30 minutes.
     - low
     - The flow half runs its checks after placement side by side.
     - A clean clone ran ``.ci/run`` with an empty HOME in 794 s on 8
       threads, beside a detailed route on the same machine; global
       placement took 548 s of it.
