Screechowl-TDF specification
============================

Screechowl-TDF is the G.fast TDD framer and robust management channel (RMC)
engine of a vectored distribution-point chip. It sits between four line data
paths (ports 0 to 3) and the vectoring engine. In downstream symbols it takes
tone pairs from each port, replaces the tones of RMC, sync and quiet symbols,
and hands tone-major 256-bit beats to the vectoring engine. In upstream symbols
it takes beats from the vectoring engine, slices the RMC tones, computes error
samples on sync symbols, and returns tone pairs to the ports. The chip carries
two copies, one per four-port group, so the block has no parameter that differs
between them.

The block is one flat level, ``screechowl_tdf``, in sky130hd at 79.488 MHz. The
ports and registers are specified in the interface description
(*Screechowl-TDF interface*); this document gives the operation, the timing
plan and the floorplan.

Terms
-----

A *tone* is one 32-bit word: the in-phase part I in bits 15:0 and the
quadrature part Q in bits 31:16, both signed. A *pair* is two tones of one port,
the even tone ``2p`` in bits 31:0 and the odd tone ``2p+1`` in bits 63:32, where
``p`` is the pair index from 0 to 1,023. A symbol carries 2,048 tones, which is
1,024 pairs, on each port.

A *symbol period* is 1,656 core cycles (48 kHz). Its cycles are numbered 0 to
1,655. A *TDD frame* is ``MF`` symbol periods, of which the first ``MDS`` are
downstream and the rest upstream. A *superframe* is ``MSF`` TDD frames. The
*common frame* is the block's own count of symbol periods, kept by the
scheduler from 0 at each start. The *tag* of a symbol is its common-frame
symbol number modulo 16.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
     - Source
   * - core
     - ``clk_core``
     - 79.488 MHz
     - 12.580 ns
     - chip PLL, 3/8 of the 211.968 MHz sample clock
   * - configuration
     - ``clk_cfg``
     - 39.744 MHz
     - 25.160 ns
     - core/2 in the clock unit, rising edges aligned with core
   * - port N
     - ``clk_p0`` to ``clk_p3``
     - 52.992 MHz
     - 18.870 ns
     - own divider, any phase, stopped while the line is down

Core and configuration are synchronous and are timed together. The four port
clocks are asynchronous to the core and to one another. Only the port FIFOs and
the reset-state flags cross between them. A port clock can stop at any time and
restart at any phase, and the clock unit stops it without a glitch.

A symbol period is 1,104 port cycles. A port moves its 1,024 pairs in 1,024 of
them.

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In
``shift`` both are 1 and every clock port runs at 25 MHz.

There are five reset domains.

.. list-table::
   :header-rows: 1

   * - Domain
     - Logic
     - Asserted by
     - Released by
   * - core
     - everything on ``clk_core`` and ``clk_cfg``
     - ``rst_n`` low
     - two-flop synchronizer on ``clk_core``
   * - port N
     - port engine N and the port halves of its two FIFOs
     - ``rst_n`` low or ``port_rst_n[N]`` low
     - two-flop synchronizer on ``clk_pN``

Assertion needs no clock, so a port domain enters reset with its clock stopped.
In ``test_mode`` every synchronizer is bypassed and the reset pins drive the
resets directly, so that scan controls them.

The core-clocked logic that serves port N (the core halves of its FIFOs, its
downstream lane, its upstream lane and feed, and its ring pointers) stays in the
core domain, because it drives shared arbiters and SRAM pins. An asynchronous
port reset there could corrupt another port's access. Instead, the port
engine's reset state is synchronized into ``clk_core`` as the *port flag*. The
flag rises two core cycles after the port reset asserts and falls two core
cycles after the port engine leaves reset. While it is set, that logic is
flushed synchronously and requests nothing. The flag is synchronized back into
``clk_pN``, and port N accepts nothing until it is clear there.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

* Core domain (``rst_n``). Everything is reset, and every port domain with it.
  Registers, sticky flags and counters return to their reset values. The SRAM
  contents are kept but are not defined after power-up.
* Port domain N (``port_rst_n[N]``). Port engine N resets. While the port flag
  is set, the core side flushes both of the port's FIFOs, its downstream lane
  drops its symbol (and releases an RMC frame it was sending, as in
  `RMC frames`_), its upstream feed drops its symbols, and its turnaround
  interlock holds nothing. ``pN_ds_ready`` and ``pN_us_valid`` stay low while
  the port engine is in reset or the flag is set. Apart from that release, the
  reset clears no register, RMC frame or sticky flag, and the other three
  ports are not affected. The vectoring stream goes on, with zero tones for
  port N while it has no data. While the port flag is set, these zero tones
  set ``FLAGS.underrun[N]``, port N's error samples are zero, and an upstream
  RMC frame whose last word is not yet written is dropped without a ready bit,
  a count or ``FLAGS.rmc_us_drop[N]``.

After the reset ends, the port is *rejoined* when one whole symbol in either
direction passes its link correctly. That symbol must start within three symbol
periods of the reset release, or of the clock restart if ``clk_pN`` starts
after the release.

Common frame
------------

The scheduler counts cycles in a symbol period, symbols in a TDD frame, TDD
frames in a superframe, and superframes. It also counts ``sf_strobe`` pulses
from core reset, whether it runs or not (the *strobe count*).

Start
~~~~~

Software writes ``START_COUNT`` and sets ``CTRL.enable``. The strobe that makes
the strobe count equal ``START_COUNT`` starts the scheduler: the first symbol
period of the first superframe begins four cycles after the cycle in which
``sf_strobe`` is high. The first pair of period 0 may transfer from the cycle
after the starting strobe. The superframe count starts at ``SF_PRESET`` and the
probe index at ``PROBE.preset``. Both copies on the chip get the same future
``START_COUNT`` and presets, so they start on the same strobe whatever the order
of the writes. A strobe is counted only when the core domain is out of reset,
and the integration notes require the first strobe to come at least four core
cycles after ``rst_n`` is released, so that both copies count it.

Clearing ``CTRL.enable`` stops the scheduler at once. It then reads no banks,
sends no beats, and the lanes discard every pair from the ports. Beats already
issued and error beats already due still leave, within six cycles. The
upstream feeds drop their pending symbols (`Upstream feed`_).
``POSITION`` and ``PROBE_INDEX`` keep their last values. A new start needs a
new match of the strobe count.

Presets are read only at a start. A write to ``SF_PRESET`` or
``PROBE.preset`` while the scheduler runs changes no counter. A write to any
other configuration field but ``CTRL.enable`` while the scheduler runs takes
effect at a time that is not defined, so software writes these fields while
the scheduler is stopped.

Strobe check
~~~~~~~~~~~~

While the scheduler runs, every strobe must fall exactly four cycles before a
superframe boundary. A strobe anywhere else realigns the scheduler: a new
superframe begins four cycles after the strobe, the superframe count and the
probe index advance by one as at any boundary, and ``FLAGS.realign`` is set.
The counts of a new superframe are fixed three cycles before it begins, so a
strobe one or two cycles late (also one or two cycles after a realigning
strobe) restarts the superframe that has just begun without advancing them a
second time, while the symbol number advances, as at every period start. A
downstream symbol that a lane joined before a realign keeps the kind and
probe element it was joined with. An upstream symbol that a realign cuts
reaches the port as a short symbol (`Upstream feed`_).

Symbol kinds
~~~~~~~~~~~~

Each symbol period has a direction and, for each port, a kind. With ``s`` the
symbol's position in its TDD frame and ``f`` the frame's position in its
superframe:

.. list-table::
   :header-rows: 1

   * - Kind
     - Downstream (``s < MDS``)
     - Upstream (``s >= MDS``)
   * - sync
     - ``f = 0`` and ``s = SYNC_POS.ds``
     - ``f = 0`` and ``s = SYNC_POS.us``
   * - RMC
     - ``s = PORT_CFG0.rmc_ds`` and not sync
     - ``s = PORT_CFG0.rmc_us`` and not sync
   * - quiet
     - ``s >= PORT_CFG0.budget`` and neither sync nor RMC
     - never
   * - data
     - any other
     - any other

Sync symbols are common to all ports. RMC positions and the transmit budget are
per port.

Downstream path
---------------

Port link and FIFO
~~~~~~~~~~~~~~~~~~

Port N offers pairs on ``pN_ds_*`` with valid and ready on ``clk_pN``. A pair
transfers on a rising edge where both are high. ``pN_ds_first`` marks pair 0 of
a symbol, and ``pN_ds_tag`` carries the symbol's tag on every pair. The port
engine registers the link and writes each pair with its first bit and tag (69
bits) into the downstream FIFO, whose core side feeds downstream lane N.

Lane framing
~~~~~~~~~~~~

The lane assigns every pair a *sequence number*, ``1024 * tag + p`` modulo
16,384, and writes its even tone to bank (N, even) and its odd tone to bank
(N, odd) at address ``p mod 512``. Each bank is a ring of two 256-pair blocks.

The lane joins a symbol on a pair with ``first`` set whose tag names the current
symbol period or the next one, when that period is downstream. Any other first
pair is dropped with the rest of its symbol and sets ``FLAGS.ds_framing[N]``.
Once joined, the lane expects pairs 1 to 1,023 with the same tag and ``first``
clear. A pair with ``first`` set ends the symbol early and is taken as a new
first pair; a pair with another tag ends the symbol and is dropped. Both set
``FLAGS.ds_framing[N]``. Pairs that arrive while the lane is not joined are
dropped. While the scheduler is stopped, every pair is dropped without a flag.
A first pair that does not carry the tag after a symbol that ended whole is
taken only once the read has passed every pair that the lane has written, so that those pairs are still
read, and the port waits on ``pN_ds_ready`` until then.

The lane ends its symbol when pair 1,023 is written, or when the common-frame
read of that symbol has finished, whichever is first. It then waits for the
next first pair. Pairs that it has not written by then are late and are
dropped.

Tone replacement
~~~~~~~~~~~~~~~~

By the port's kind of the symbol:

* data: the tones pass unchanged;
* quiet: both tones are zero;
* sync: tone ``t`` is the sync point of `Sync points and probe elements`_
  times the port's probe element;
* RMC: pairs ``RMC_START`` to ``RMC_START + 255`` carry the port's downstream
  RMC frame as QPSK (`RMC frames`_), and the other pairs pass unchanged.

The tone amplitude ``A`` is ``TONE_AMP``. A QPSK or 4-QAM tone with bits
``(bI, bQ)`` is ``I = bI ? -A : +A`` and ``Q = bQ ? -A : +A``.

Read cadence and beats
~~~~~~~~~~~~~~~~~~~~~~

In every downstream symbol period the scheduler reads all eight banks in lock
step. The read window starts at cycle ``READ_START`` (0 to 115) and lasts 1,536
cycles. The read of beat ``i`` (0 to 1,023), at address ``i mod 512``, is issued
in window cycle ``i + floor(i / 2)``, so a beat is read in two of every three
cycles, which is the rate at which a port delivers pairs. The beat reaches the ``vec_ds`` pins in
period cycle ``READ_START + 4 + i + floor(i / 2)``. It carries pair ``i`` of
every port, tone-major:

.. list-table::
   :header-rows: 1

   * - Bits
     - Tone
   * - ``64N + 31 : 64N``
     - port N, tone ``2i``
   * - ``64N + 63 : 64N + 32``
     - port N, tone ``2i + 1``

``vec_ds_first`` is set on beat 0, ``vec_ds_tag`` is the symbol's tag and
``vec_ds_error`` is clear. Port N's 64 bits are zero when lane N has not written
that pair when its read address is issued (an *underrun*), and
``FLAGS.underrun[N]`` is set. A read issued in the cycle that begins on the
second core edge after the pair's SRAM write edge, or later, finds the pair
(E + 7 for a pair taken at E + 2, as counted in the interface description,
Timing at the pins), so a pair written one or two cycles before its read reads
as zero. The ring holds a lead of up to one 256-pair block
comfortably. The lane is held back on ``pN_ds_ready`` before it could
overwrite a pair that has not been read, so a port that leads by more is slowed
and loses nothing.

Ring pointers and interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every slot of port N's ring is written by one producer and read by one
consumer. The producers are lane N (downstream) and ``vec_us`` (upstream). The
consumers are the scheduler's read (downstream) and feed N (upstream). All four
use sequence numbers, so that one comparison modulo 16,384 serves both
directions:

* ``VR`` is the next downstream sequence number that the read will take. In a
  downstream period it runs from the symbol's first to its last; in an upstream
  period it is the first sequence number of the next period.
* ``VW`` is the next upstream sequence number that ``vec_us`` will write. In an
  upstream period it advances with the beats; in a downstream period it is the
  first sequence number of the next period.
* ``FR`` is the next pair that feed N will read, and ``FE`` the end of the
  run of consecutive sequence numbers that it is reading (`Upstream feed`_).
  The feed has pending pairs while ``FR`` is below ``FE``.

The *consumer pointer* ``CP`` of port N is the least of ``VR``, ``VW`` and, while
the feed has pending pairs, ``FR``. Lane N may write sequence number ``s`` only
when ``s < CP + 512``. That one rule keeps the lead within the ring and is the
turnaround interlock: at an upstream-to-downstream turnaround, lane N writes a
slot only after feed N has read the upstream pair stored there, and only after
``vec_us`` has written that slot in the current symbol. The port waits on
``pN_ds_ready`` meanwhile. A feed that has not joined an upstream symbol (for
example after a port reset in its middle) has no pending pairs, so it blocks
nothing.

A pointer that a reader checks advances only on the SRAM write edge of the
pair it covers, and the reader checks it when it issues the read address, so
the two ports of a bank never touch one address on the same edge. The
downstream read of sequence number ``r`` happens only if lane N's written
pointer has passed ``r``, and the feed reads ``r`` only if ``VW`` has passed it
or ``vec_us`` has left the symbol of ``r`` after writing it.

At the largest lead (256 pairs downstream) and the largest lag (256 pairs
upstream), the interlock holds ``pN_ds_ready`` low for at most 120 port cycles
in a row at an upstream-to-downstream turnaround, and ``pN_us_valid`` stays low
for at most 240 port cycles in a row in the following period, while the
downstream read takes two of every three cycles of the bank's read port.

Upstream path
-------------

``vec_us`` beats
~~~~~~~~~~~~~~~~

The vectoring engine sends the 1,024 beats of each upstream symbol on
``vec_us``, with ``vec_us_first`` on beat 0 and the symbol's tag. The bus has no
ready, so the engine must keep to these rules:

* at most two beats in any three consecutive cycles;
* every beat of symbol period ``S`` falls in cycles 0 to 1,649 of ``S``, so that
  the last error beat leaves before the next period's downstream beats (the
  first beat can therefore come no later than cycle 115);
* beats only in upstream periods, exactly 1,024 of them, first on beat 0.

A third beat in three cycles sets ``FLAGS.us_cadence``, a beat in cycles 1,650
to 1,655 sets ``FLAGS.us_window``, and a beat in a downstream period, a beat
after the 1,024th, a misplaced ``first``, a wrong tag, or a beat while the
scheduler is stopped sets ``FLAGS.us_frame``. Beats in a downstream period,
after the 1,024th or while the scheduler is stopped are not written. Any other
beat is written, since the bus cannot stall. The feed and upstream lane N take
the first beat written in a period as beat 0, whatever its ``vec_us_first``
and tag, and the port gets the symbol with the period's tag.

Each beat passes an input register at the pins and a staging register beside
each bank's write port, and is written to all eight banks at address
``i mod 512`` three cycles after it was on the pins. The vectoring side has
priority at the bank's write port; lane N uses the cycles that it leaves free.

Upstream feed
~~~~~~~~~~~~~

Feed N joins an upstream symbol when its beat 0 is written, the scheduler runs
and port N's flag is clear. It reads port N's two banks behind ``VW`` and fills
the upstream FIFO, through a prefetch buffer of three pairs that covers the bank
read in its loop. The read port is shared with the downstream read, which has
priority. The port engine drives ``pN_us_*`` from the FIFO: pair 0 with
``pN_us_first`` set, every pair with the symbol's tag, the tones unchanged.

A symbol ends with the last beat written in its period, counting a beat that is
still on its way from the pins to the banks at the next period start. A realign
that cuts an upstream symbol, or a period with fewer than 1,024 beats, therefore
gives a short symbol, whose written pairs the feed still reads. A symbol that
starts while the feed still has pairs of an earlier one to read extends the run
that the feed reads when it carries the tag after a symbol that ended whole.
Any other such symbol, after a short symbol or a downstream period, waits
behind those pairs and follows them from its first pair. One symbol waits at a
time: if the next period starts before the feed has reached it, which only a
short symbol allows, the feed drops it without a flag. Clearing
``CTRL.enable`` drops the pending symbols at once, because tags count from 0
again at the next start. The port gets the pairs already read, including one
read in the first stopped cycle, and its next pair is a first pair of the next
run.

The feed is overrun when the next ``vec_us`` write would reach a pair that it
has not read, or one of the eight slots before ``FR``. While ``vec_us`` writes
the run that the feed is reading, that is ``VW - FR`` of 504 or more. Once
``vec_us`` has left the run, the next write goes to slot ``VW mod 512`` of a
later symbol, starting at slot 0, and is checked against the pending pairs in
every cycle of an upstream period. An overrun drops the pending symbols, however
many symbols behind the feed is, and sets ``FLAGS.us_overrun[N]``. The feed
joins again at the next upstream symbol, so the port sees a short symbol
followed by a first pair.

Upstream lanes
~~~~~~~~~~~~~~

Upstream lane N takes bits ``64N + 63 : 64N`` of each beat (pair ``i`` of port N)
as the beat passes the input register.

On port N's upstream RMC symbol it slices the robust tones (pairs
``RMC_START`` to ``RMC_START + 255``) to two bits each, ``bI = (I < 0)`` and
``bQ = (Q < 0)``, and writes them as port N's upstream RMC frame.

On the upstream sync symbol it computes an error sample for every tone: the
expected point ``E`` is the sync point of the tone times port N's probe element,
``D = X - E`` with 17-bit signed arithmetic, then ``D >>> ERR_CFG.shift`` (an
arithmetic shift), saturated to ``W = ERR_CFG.width_m1 + 1`` signed bits and
sign-extended to 16 bits, for I and Q separately. The error beat has the
layout of a data beat with error tones in place of tones, and leaves on
``vec_ds`` exactly six cycles after its ``vec_us`` beat was on the pins, with
``vec_ds_error`` set and the upstream beat's ``first`` and tag. Error beats only
occur in upstream periods, where ``vec_ds`` is otherwise idle. An error beat
that would meet a downstream beat is dropped and sets ``FLAGS.error_drop``;
the downstream beat goes out.

Sync points and probe elements
------------------------------

The sync point of tone ``t`` is the 4-QAM tone of two scrambler bits. The
scrambler is a 16-bit Fibonacci register ``x`` set to ``0xFFFF`` at the start of
every sync symbol. A step outputs ``x[15]`` and then shifts
``x = {x[14:0], x[15] ^ x[14] ^ x[12] ^ x[3]}`` (the polynomial
``x^16 + x^15 + x^13 + x^4 + 1``). Tones take bits in tone order, ``bI`` first
then ``bQ``, so a pair takes four steps. All ports use the same points.

The probe store holds one byte per probe index, with port N's element in bits
``2N + 1 : 2N``: ``01`` is +1, ``11`` is -1, and ``00`` and ``10`` are 0. The
element multiplies both parts of the point. The probe index starts at
``PROBE.preset``, advances by one at every superframe boundary and wraps after
``PROBE.length_m1``. A preset above ``PROBE.length_m1`` counts on to 1,023
before it wraps to 0. The scheduler reads the byte of the current superframe
and of the next one, so that a lane that leads into a new superframe already
has its element.

RMC frames
----------

The RMC buffer holds 256 words: for each port a downstream frame (words
``32N`` to ``32N + 31``) and an upstream frame (words ``128 + 32N`` to
``128 + 32N + 31``). A frame is 512 robust tones of two bits. Robust tone
``j`` is tone ``2 * (p - RMC_START) + parity`` of pair ``p``, and it uses bits
``2k + 1 : 2k`` of word ``floor(j / 16)``, with ``k = j mod 16``: ``bI`` in bit
``2k`` and ``bQ`` in bit ``2k + 1``.

Downstream, software writes the frame and then sets the port's commit bit.
When lane N joins its RMC symbol it takes a committed frame; otherwise it sends
the idle frame (all bits zero, every robust tone ``(+A, +A)``) and sets
``FLAGS.rmc_idle[N]``. When the symbol ends the lane clears the commit bit of
the frame it sent. If the symbol ended early (`Lane framing`_), or a stop or a
port reset ended it, it also sets ``FLAGS.rmc_abort[N]``. An AXI write to a
committed frame is refused with SLVERR and changes nothing, so the lane never
sends a torn frame and the two macro ports never write and read one word
together.

Upstream, lane N writes its frame only if the port's ready bit is clear when
the RMC symbol's beat 0 arrives. After word 31 it sets the ready bit and
increments the port's frame count. Software reads the frame and clears the
ready bit. A frame that arrives while the bit is set is dropped and sets
``FLAGS.rmc_us_drop[N]``, so a frame that software reads never changes under
it. Upstream frames are read-only from AXI.

The upstream lanes write on the macro's read-write port, and AXI uses that
port when they leave it free. The downstream lanes read on the read port. A
downstream lane that has not yet got its next word waits, and its port waits on
ready.

Configuration interface
-----------------------

AXI4-Lite runs on ``clk_cfg`` with 16-bit addresses and 32-bit data. The slave
takes one transaction at a time. When a write (address and data) and a read are
both offered in one cycle, the write is performed first. Every AXI output is
registered, because the 12.6 ns budgets at both ends leave no time for a path
from an AXI input to an AXI output. Accesses to the RMC buffer and the probe
store cross to the core clock through a request and acknowledge pair that holds
each level for a whole configuration cycle, and take a few cycles. No access
waits on a port, and an access to the RMC buffer waits a few cycles at most
behind an upstream lane.

The probe store's read-write port serves AXI and its read port serves the
scheduler. An AXI access in a cycle where the scheduler reads is delayed by one
cycle, so a write to the byte being read lands after the read.

Sizes and budgets
-----------------

Throughput
~~~~~~~~~~

Four ports of 2,048 tones pass in 1,024 of the 1,656 cycles of a symbol period,
which is 8,192 tones per period downstream and the same upstream.

Every FIFO keeps full throughput at any depth from 6 to 12. Its pointers count
in a cyclic Gray code of length twice the depth: the middle ``2 * depth`` codes of
the 4-bit or 5-bit reflected Gray code, taken so that the wrap also changes one
bit. ``pN_ds_ready`` comes straight from a register.

A pointer takes two flops to cross, and the full flag is a register fed from
the synchronized pointer, so a slot comes back to the writer five to six port
cycles after it was written, depending on the phase between the clocks. Six
entries therefore keep one pair per port cycle at every phase. A cycle model
of the loop (``scripts/fifo_loop.py``) gives 0.998 pairs per port cycle at depth
6 and 0.833 at depth 5 at the worst phase, against the 0.928 that 1,024 pairs in
1,104 port cycles need. The upstream feed keeps its bank read out of this loop
with its prefetch buffer, which refills one pair per core cycle.

Cell count
~~~~~~~~~~

The FIFO depth is the sizing parameter, accepted from 6 to 12. Each step adds
about 1,750 cells, because each of the eight FIFOs gains a 69-bit entry with
its clock gate and its read multiplexer grows. At depth 6 the flow's flat
synthesis gives 38,992 cells (3.04 mm\ :sup:`2` with the macros), and at depth 12
it gave 47,510, so depth 6 comes nearest the planned 37,000 placed cells and is
the one the flow uses. It still lands above the plan. Port buffers, repair and the
repeaters in the bank channels bring the placed design to 49,088 cells
without taps, before the clock trees, so the planned size is corrected to
about 50,000 placed cells. Neither function nor logic was cut or added to move
the count.

The breakdown per unit comes from synthesis with the hierarchy kept
(``scripts/unit_cells.sh``, at the commit that set depth 6), which gives about
16% more cells than the flat run because nothing is shared across units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells, all copies
   * - ``tdf_us_lane`` (slicing, error samples)
     - 4
     - 11,908
   * - ``tdf_ds_lane``
     - 4
     - 7,987
   * - ``tdf_async_fifo`` (upstream)
     - 4
     - 4,660
   * - ``tdf_async_fifo`` (downstream)
     - 4
     - 4,657
   * - ``tdf_us_feed``
     - 4
     - 4,598
   * - ``tdf_scheduler``
     - 1
     - 3,039
   * - ``tdf_port_engine``
     - 4
     - 1,896
   * - ``tdf_axi_regs``
     - 1
     - 1,526
   * - ``tdf_beat_out``
     - 1
     - 1,223
   * - ``tdf_rmc_buffer``
     - 1
     - 1,126
   * - ``tdf_bank``
     - 8
     - 2,064
   * - ``tdf_beat_in``
     - 1
     - 542
   * - probe store, reset synchronizers, top
     - 
     - 145
   * - total
     - 
     - 45,371

Placed cell count
~~~~~~~~~~~~~~~~~

Synthesis gives 39,220 standard cells besides the ten macros in the
``make signoff`` run at d300c8d that built eco-6, and gave 38,982 in the flow
run under eco-3 (route-1). After detailed placement route-1's flow held
49,169. The routed database of run eco-3 holds 57,693 without taps and fill,
and that of eco-6 holds 58,169. The table sorts them by the step that added
them (``scripts/cell_breakdown.tcl``, ``make cell-breakdown``), on the placed
database of route-1's flow and on the routed databases of eco-3 and eco-6. The
placed database of route-3's flow, which eco-6 builds on, was not broken
down. A cell counts as synthesized when its instance name is in the
synthesized netlist. The other classes are told apart by instance name and
master, and the script fails on a cell that falls in no class or in two.

On eco-6's database the script first failed on 56 cells that it had no class
for: the ECO stage's 53 long-net repeaters (``long_net_repeater``) and 3
repair buffers named ``max_cap``. The script now counts the first among the
ECO buffers and the second among the repair buffers, and the eco-6 column is
its output after that change.

The final database of eco-7, which signoff-6 signed off, holds 58,154
standard cells without taps and fill (``make cell-breakdown`` on it): 37,440
synthesized, 934 port buffers, 16 scan input buffers, 983 channel repeaters,
9,849 repair buffers, 523 ECO buffers, 16 hold buffers, 1,332 clock tree
cells, 49 tie cells and 7,012 antenna diodes. The table keeps eco-6's column;
eco-7 differs from it only in the ECO stage's passes after its route.

.. list-table::
   :header-rows: 1

   * - Origin
     - Placed, route-1
     - eco-3
     - eco-6
     - Area in eco-6 (um\ :sup:`2`)
   * - synthesized logic
     - 37,176
     - 37,176
     - 37,440
     - 450,908
   * - port buffers (``buffer_ports``)
     - 954
     - 954
     - 934
     - 8,212
   * - scan input buffers
     - 16
     - 16
     - 16
     - 293
   * - channel repeaters
     - 1,076
     - 1,076
     - 983
     - 7,493
   * - repair buffers (``repair_design``)
     - 9,898
     - 10,280
     - 9,847
     - 94,024
   * - ECO buffers (SRAM inputs, antenna and long-net repeaters)
     - 0
     - 0
     - 535
     - 3,211
   * - hold buffers
     - 0
     - 80
     - 16
     - 160
   * - clock trunks, tree buffers and delay cells
     - 0
     - 1,304
     - 1,332
     - 33,370
   * - tie cells
     - 49
     - 49
     - 49
     - 184
   * - antenna diodes
     - 0
     - 6,758
     - 7,017
     - 17,559
   * - total
     - 49,169
     - 57,693
     - 58,169
     - 615,413
   * - taps
     - 52,364
     - 52,364
     - 52,364
     - 65,518
   * - fill
     - 0
     - 428,854
     - 428,045
     - 3,206,600

In route-1's flow, placement takes out 1,806 synthesized cells: 1,804 of the
1,822 buffers that synthesis left, which the timing-driven placement's repair
replaces with its own, and the two tie cells, which ``repair_tie_fanout``
replaces with 49. The 100 clock gates stay in the synthesized logic. The
repair buffers are the largest addition, 20% of the placed cells and 15% of
their area. In eco-6, 1,780 of the 39,220 synthesized cells are no longer in
the routed database, and the 100 clock gates are still among the synthesized
cells. Its repair buffers are 17% of the standard cells and 15% of their area.

The repair does not over-buffer on the whole. Each repair buffer is traced up
through the buffers added before it to the net that was repaired. After
placement in route-1's flow the 9,898 buffers sit on 6,046 nets, 1.6 per net,
and 4,641 of those nets carry a single buffer. The repair's own lines
(RSZ-0038) give the same ratio: 3,781 buffers in 3,879 nets and 1,289 in 1,463
nets in the two passes of the timing-driven placement, and 1,437 in 834 nets
in the repair after the channel repeaters. Each pass answers the slew,
capacitance and long-wire violations that it lists (4,049, 271 and 4 in the
first). Only 514 buffers (5%) have both nets within 50 um and at most four
loads, so that they shorten no wire. In eco-6 the 9,847 repair buffers sit on
5,860 nets, 1.68 per net, 4,227 of those nets carry a single buffer, and 601
buffers (6%) shorten no wire. The one outlier is ``scan_en``. In route-1's
flow it had 587 buffers in 75 levels for its 10,246 loads, and in eco-6, where
global placement holds the scan enable aside (run record gpl-2), it has 307
in 46 levels for 10,314 loads. That tree is deep rather than large, and
because both modes set ``scan_en`` by case analysis, no timing check sees its
delay.

Release 1.1 changes the flow to recover area (run records gpl-3, repair-1,
cts-3, groute-6 and signoff-10). Its global route database, before any diode
and before the repair passes after the detailed route, and the final
database of its first complete ``make signoff`` (signoff-10b, whose sign-off
run fails only the clock pins' slew at tt) are compared below with release
1.0's final database (rebuild-1) and with the signed-off layout of the
repaired RTL (signoff-13), all by ``make cell-breakdown``.

.. list-table::
   :header-rows: 1

   * - Origin
     - Release 1.0, final (cells, um\ :sup:`2`)
     - Release 1.1, global route (cells, um\ :sup:`2`)
     - Release 1.1, signoff-10b final (cells, um\ :sup:`2`)
     - Release 1.1, signoff-13 final with the repaired RTL (cells, um\ :sup:`2`)
   * - synthesized logic
     - 37,440, 450,915
     - 37,440, 449,511
     - 37,440, 450,583
     - 38,625, 457,133
   * - port and scan input buffers
     - 950, 8,504
     - 950, 8,454
     - 950, 8,472
     - 970, 8,526
   * - ``scan_en`` tree
     - (among the repair buffers)
     - 464, 6,111
     - 464, 6,541
     - 504, 7,043
   * - channel repeaters
     - 983, 7,493
     - 1,020, 7,699
     - 1,020, 7,801
     - 1,078, 8,200
   * - repair buffers
     - 9,849, 94,045
     - 8,991, 75,080
     - 9,299, 82,614
     - 9,426, 83,459
   * - SRAM input buffers and long-net repeaters
     - 523, 3,038
     - 816, 7,437
     - 927, 9,109
     - 944, 9,359
   * - hold buffers
     - 16, 160
     - 10, 100
     - 19, 190
     - 8, 80
   * - clock trees
     - 1,332, 33,370
     - 1,335, 29,019
     - 1,335, 29,019
     - 1,316, 29,084
   * - tie cells
     - 49, 184
     - 49, 184
     - 49, 184
     - 49, 184
   * - antenna diodes
     - 7,012, 17,547
     - 0, 0
     - 3,135, 7,845
     - 2,745, 6,869
   * - standard cells
     - 58,154, 615,256
     - 51,075, 583,595
     - 54,638, 602,359
     - 55,665, 609,938

The repair buffers fall by 858 and 18,965 um\ :sup:`2`, mostly those that
split long wires (``wire`` 1,230 against 1,819, ``load_slew`` 46 against
299); the 7,714 ``place`` buffers of the placer's own repair stay. The
diodes of release 1.1 go in before and after its detailed route: in
signoff-10b, 1,860 on the global route's estimate and 1,275 in the repair
passes, and those passes add 308 repair buffers, 111 SRAM input buffers and
long-net repeaters, and 9 hold buffers to the global route's cells.

I/O budgets
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock period
     - Outside (max)
     - Uncertainty
     - Inside
   * - ``vec_ds`` out, ``vec_us`` in
     - 12.58 ns
     - 8.2 ns
     - 0.38 ns
     - 4.0 ns
   * - ``sf_strobe`` in
     - 12.58 ns
     - 8.2 ns
     - 0.38 ns
     - 4.0 ns
   * - port links
     - 18.87 ns
     - 7.5 ns
     - 0.57 ns
     - 10.8 ns
   * - AXI
     - 25.16 ns
     - 12.6 ns
     - 0.75 ns
     - 11.8 ns

The two 256-bit buses get about 35% of the period inside the block, so their
registers sit in the band between the north edge and the upper bank row, above
the column that they serve. Budgets count from the mean clock arrival at the
block's registers.

Pipeline limits
~~~~~~~~~~~~~~~

The read address register to the ``vec_ds`` output register takes four cycles.
The address register loads at the end of the issue cycle, the SRAM clocks the
address one cycle later, the capture register beside the read port loads at
the end of the next cycle, and the output register one cycle after that, so
the beat is on the pins four cycles after its issue.
The read data leaves the macro after the falling edge, so the capture register
gets half a cycle (6.29 ns, less about 0.5 ns of macro delay at typical).
``vec_us`` takes three cycles to the bank write: input register at the pins,
staging register beside the write port, and the SRAM clock. Neither bus can be
pipelined further across the die.

Floorplan
---------

The outline is a 2:1 rectangle of 3,672 by 1,836 um, long edges north and
south, fixed at RTL freeze from 46% starting utilization of the synthesized
area with the macros included (45.9% for release 1.0's netlist). A later RTL
change keeps it. The repaired netlist of release 1.1 (3,050,247 um\ :sup:`2`
with the macros) fills 46.0% of its 3,651.8 by 1,814.2 um core. The ten macros
take 2.67 mm\ :sup:`2` (eight banks of 683.1 by 416.5 um, the RMC buffer of
479.8 by 397.5 um, the probe store of 455.3 by 446.5 um).

The eight banks stand in four columns of two along the north edge at the east
end, column N for port N, even bank above odd bank, all R0 so that each read
port faces north. Five vertical channels of 120 um, one west of column 0, three
between the columns and one on the east edge, reach the side pins of every
bank, so the bank block spans 4 * 683.1 + 5 * 120 = 3,332 um. A 130 um band
above the upper row holds the ``vec`` registers, the capture registers of the
upper banks and the upstream lanes. A 160 um channel between the rows holds
the upper banks' staging and the lower banks' capture registers. The lower
banks' staging sits just south of the lower row. The row channel was planned
at 80 um and widened from the south region after the first global route
overflowed there (run record groute-1). Repeaters in the column channels carry
every net that crosses a bank row, spread where each channel meets the region
it serves.

The RMC buffer and the probe store sit side by side in the south-west corner,
at least 40 um from every core edge because they have pins on all four sides.
The AXI slave, registers and scheduler sit north of them next to the west pins.
Under each column sits that port's engine, FIFOs, downstream lane and upstream
feed.

Pins: ``vec_ds`` and ``vec_us`` on the north edge, the 64 bits of each column
above it; ``clk_core`` and ``clk_cfg`` side by side at the middle of the north
edge; port N's group on the south edge, east of the small SRAMs, in port
order; AXI, ``sf_strobe``, resets and scan on the west edge; nothing on the east
edge.

Clock and power
---------------

The core tree enters at the middle of the north edge, drops through the channel
between columns 1 and 2 to the channel between the bank rows, and runs east
and west from there to the channels between columns 0 and 1 and between
columns 2 and 3. There it branches to the north band, the row channel and the
mouths of the south region's channels, with a tap for each region and column.
No trunk buffer drives more than about 700 um. The SRAM clock pins hang on the
nearest leaf of the register tree, and the clock gates of the upstream FIFOs
get a tap for each port. The farthest sinks are about 3.3 mm of wire from the
pin, and the insertion delay target is 3.5 ns at ss. The configuration tree
enters beside it and follows the core trunk, with one stage more at its root,
so that it matches the core's insertion delay within the 0.6 ns skew target.
Each port tree stays in its column's south region (3.0 ns insertion delay,
0.5 ns skew). The flow builds the trunks by hand and the tree builder builds
below the taps (run record cts-2). On the first route the core and
configuration trees missed both ss targets (0.824 ns skew, 3.608 ns insertion),
so the first repair pass of the detailed route stage balances them on the
route's extraction: it takes out the configuration root's extra stage and the
taps whose sinks come latest, and puts delay cells ahead of the taps whose
sinks come earliest (run records eco-1, eco-2 and route-5). On the repaired
RTL's layout the trees end at 3.389 ns (core) and 3.399 ns (configuration) of
insertion and 0.539 ns of skew at ss on the kit's max extraction. Should the
routed trees still come within 0.08 ns of the insertion target, the ECO stage
resizes clock gates, takes out or splits buffers on the way to the late sinks,
keeping only the changes that its estimate shows to help (run record
signoff-13).

The grid has met1 rails, met4 stripes and met5 straps; the macros join it
through met5 straps across their met4 rings, and the block's supply pins are
the met5 straps. Signals route on met1 to met5. The static drop limit is 3% of
the supply on each rail, with 5 mW on every SRAM macro.

Scan
----

Every flop is a scan flop. There are 16 chains, none mixing clocks: ten on
core, two on configuration and one on each port clock. Clock gates take their
test enable from ``scan_en``. No chain ends on a synchronizer's first stage.

Timing across a hierarchy
-------------------------

The block is one flat level, so flat timing across a hierarchy does not apply.
