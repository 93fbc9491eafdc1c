Screechowl-TDF interface
========================

This is what is seen at the pins and in the registers of ``screechowl_tdf``.
The operation behind it is given in the specification (*Screechowl-TDF
specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 79.488 MHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - configuration clock, core/2, rising edges aligned with core
   * - ``clk_p0`` .. ``clk_p3``
     - in
     - 1
     -
     - port clocks, 52.992 MHz, asynchronous, may stop
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low
   * - ``port_rst_n``
     - in
     - 4
     - async
     - per-port reset, active low
   * - ``sf_strobe``
     - in
     - 1
     - core
     - superframe strobe, one cycle high
   * - ``vec_ds_valid``
     - out
     - 1
     - core
     - beat on ``vec_ds_data``
   * - ``vec_ds_first``
     - out
     - 1
     - core
     - beat 0 of a symbol
   * - ``vec_ds_error``
     - out
     - 1
     - core
     - the beat carries error samples
   * - ``vec_ds_tag``
     - out
     - 4
     - core
     - symbol tag
   * - ``vec_ds_data``
     - out
     - 256
     - core
     - eight tones, tone-major
   * - ``vec_us_valid``
     - in
     - 1
     - core
     - beat on ``vec_us_data``
   * - ``vec_us_first``
     - in
     - 1
     - core
     - beat 0 of a symbol
   * - ``vec_us_tag``
     - in
     - 4
     - core
     - symbol tag
   * - ``vec_us_data``
     - in
     - 256
     - core
     - eight tones, tone-major
   * - ``pN_ds_valid``
     - in
     - 1
     - ``clk_pN``
     - pair offered
   * - ``pN_ds_ready``
     - out
     - 1
     - ``clk_pN``
     - pair taken on this edge if valid
   * - ``pN_ds_first``
     - in
     - 1
     - ``clk_pN``
     - pair 0 of a symbol
   * - ``pN_ds_tag``
     - in
     - 4
     - ``clk_pN``
     - symbol tag
   * - ``pN_ds_data``
     - in
     - 64
     - ``clk_pN``
     - even tone in 31:0, odd tone in 63:32
   * - ``pN_us_valid``
     - out
     - 1
     - ``clk_pN``
     - pair offered
   * - ``pN_us_ready``
     - in
     - 1
     - ``clk_pN``
     - pair taken on this edge if valid
   * - ``pN_us_first``
     - out
     - 1
     - ``clk_pN``
     - pair 0 of a symbol
   * - ``pN_us_tag``
     - out
     - 4
     - ``clk_pN``
     - symbol tag
   * - ``pN_us_data``
     - out
     - 64
     - ``clk_pN``
     - even tone in 31:0, odd tone in 63:32
   * - ``axi_*``
     - 
     - 
     - ``clk_cfg``
     - AXI4-Lite slave, 16-bit address, 32-bit data, no ``prot``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - scan chains; ``scan_out`` is 0 until the chains are stitched

A tone holds I in bits 15:0 and Q in bits 31:16, two's complement.
``pN_us_*`` hold their values while valid is high and ready is low.

Timing at the pins
------------------

* The first symbol period begins four core cycles after the cycle in which
  ``sf_strobe`` is high and the strobe count reaches ``START_COUNT``.
* Downstream beat ``i`` of period ``S`` is on ``vec_ds`` in period cycle
  ``READ_START + 4 + i + floor(i / 2)``.
* An error beat is on ``vec_ds`` six cycles after its ``vec_us`` beat.
* ``vec_ds_valid`` is low in every other cycle, and the other ``vec_ds`` outputs
  are then zero.
* AXI reads of registers return in two to four configuration cycles, and SRAM
  window accesses in up to twenty, counted from the address handshake to the
  first cycle of the response.
* A pair that transfers on ``pN_ds`` is written into the port's FIFO on the
  next ``clk_pN`` edge if the FIFO has room and no earlier pair waits.
  Otherwise it waits in the port engine with at most one other pair, while
  ``pN_ds_ready`` is low, and is written as room comes back. ``pN_ds_ready``
  rises after the edge that writes the last of them. A pair still waiting when
  ``clk_pN`` stops reaches the lane only after the clock restarts.
* Take E as the first core edge after a pair's FIFO write. When the lane is
  free, it takes the pair in the core cycle that begins at E + 2, and the SRAM
  write edge in banks (N, even) and (N, odd) is E + 5. For a pair written on
  the edge after its transfer, that is 6.5 to 7.5 core cycles after the
  transfer, or one cycle more when the synchronizer resolves late. A first pair
  is taken three cycles later, at E + 5, and the lane takes at most one pair a
  cycle, so the pairs behind it follow one a cycle until they are back at
  E + 2. In an upstream period a ``vec_us`` beat takes the bank's write port
  first, and the interlock can hold the lane.
* A write of 1 to ``FLAGS``, ``RMC_COMMIT`` or ``RMC_RELEASE`` acts in one core
  cycle, the one that begins on the edge where that write's ``axi_bvalid``
  rises. A hardware event in that core cycle wins (`Where requests meet`_).

End of a downstream symbol
--------------------------

The read of a symbol ends in the issue cycle of its pair 1,023, which is
period cycle ``READ_START + 1,534``, four cycles before beat 1,023 is on
``vec_ds``. Lane N ends the symbol whole when pair 1,023 reaches it no later
than the cycle after that issue cycle. This holds whether the pair is written
or, having missed its read, dropped. Pairs that missed their read are zero on
``vec_ds`` and set ``FLAGS.underrun[N]``, but the symbol has not ended early, so
an RMC symbol that ends this way does not set ``FLAGS.rmc_abort[N]``. If pair
1,023 has not reached the lane by then, the symbol ended early when its read
ended, and an RMC symbol that carried a committed frame sets
``FLAGS.rmc_abort[N]``.

At the pins, with the lane free, this comes down to when pair 1,023 transfers
on ``pN_ds``, measured from the rising core edge that starts its issue cycle:

.. list-table::
   :header-rows: 1

   * - Pair 1,023 transfers
     - Symbol
   * - 3.5 core cycles or more before the edge
     - ended whole
   * - between 3.5 and 2.5 cycles before the edge
     - either, by the phase of ``clk_pN`` and the synchronizer
   * - less than 2.5 cycles before the edge, later, or never
     - ended early

Registers
---------

Every register is 32 bits at a word address. Address bits 1:0 are ignored.
Unused bits read 0. Writes honour ``axi_wstrb`` byte by byte. A write to a
read-only register answers OKAY and changes nothing, and a write to an upstream
frame answers SLVERR and changes nothing. An address outside the map returns
SLVERR and reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 31:0 = 0x5444_4601
   * - 0x004
     - ``CTRL``
     - RW
     - 0 enable
   * - 0x008
     - ``START_COUNT``
     - RW
     - 15:0 strobe count that starts the scheduler
   * - 0x00C
     - ``STROBE_COUNT``
     - RO
     - 15:0 strobes since core reset
   * - 0x010
     - ``FRAME``
     - RW
     - 5:0 ``MF - 1``; 13:8 ``MDS``; 19:16 ``MSF - 1``
   * - 0x014
     - ``SYNC_POS``
     - RW
     - 5:0 ds sync position; 13:8 us sync position
   * - 0x018
     - ``READ_START``
     - RW
     - 6:0 first cycle of the read window (0 to 115)
   * - 0x01C
     - ``SF_PRESET``
     - RW
     - 15:0 superframe count at start
   * - 0x020
     - ``PROBE``
     - RW
     - 9:0 preset index; 25:16 length minus one
   * - 0x024
     - ``TONE_AMP``
     - RW
     - 14:0 tone amplitude ``A``
   * - 0x028
     - ``ERR_CFG``
     - RW
     - 3:0 shift; 11:8 width minus one
   * - 0x030
     - ``STATUS``
     - RO
     - 0 running; 7:4 port flags; 11:8 downstream commit bits; 15:12 upstream ready bits
   * - 0x034
     - ``POSITION``
     - RO
     - 5:0 symbol in frame; 11:8 frame in superframe; 31:16 superframe count
   * - 0x038
     - ``PROBE_INDEX``
     - RO
     - 9:0 current probe index
   * - 0x040
     - ``FLAGS``
     - RW1C
     - see below
   * - 0x044
     - ``RMC_COMMIT``
     - RW1S
     - 3:0 downstream commit bit per port; hardware clears it
   * - 0x048
     - ``RMC_RELEASE``
     - RW1C
     - 3:0 upstream ready bit per port; hardware sets it
   * - 0x04C
     - ``RMC_COUNT``
     - RO
     - byte N = upstream frames completed on port N, modulo 256
   * - 0x080 + 16N
     - ``PORT_CFG0`` (port N)
     - RW
     - 5:0 downstream RMC position; 13:8 upstream RMC position; 21:16 transmit budget
   * - 0x084 + 16N
     - ``PORT_CFG1`` (port N)
     - RW
     - 9:0 ``RMC_START``, first robust pair (0 to 768)
   * - 0x400 .. 0x7FC
     - RMC window
     - RW
     - word ``(address - 0x400) / 4`` of the RMC buffer
   * - 0x1000 .. 0x1FFC
     - probe window
     - RW
     - 7:0 byte ``(address - 0x1000) / 4`` of the probe store

Configuration registers reset to 0, except ``FRAME`` (``MF`` 4, ``MDS`` 2,
``MSF`` 1), ``SYNC_POS`` (0 and 2), ``PORT_CFG0`` (RMC positions 1 and 3, budget
63), ``PROBE`` (length 1) and ``ERR_CFG`` (width 16).

``FLAGS`` bits are sticky; writing 1 clears a bit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Set when
   * - 0
     - ``realign``
     - a strobe fell off the superframe boundary
   * - 1
     - ``us_cadence``
     - a third ``vec_us`` beat in three cycles
   * - 2
     - ``us_window``
     - a ``vec_us`` beat in cycles 1,650 to 1,655
   * - 3
     - ``us_frame``
     - a ``vec_us`` beat out of its symbol's frame, or while the scheduler is stopped
   * - 4
     - ``error_drop``
     - an error beat met a downstream beat
   * - 11:8
     - ``underrun``
     - a downstream beat had no pair for port N
   * - 15:12
     - ``ds_framing``
     - port N's downstream link broke the symbol framing
   * - 19:16
     - ``us_overrun``
     - the next ``vec_us`` write would have reached a pair that feed N had not read (Specification, Upstream feed)
   * - 23:20
     - ``rmc_idle``
     - port N's RMC symbol carried the idle frame
   * - 27:24
     - ``rmc_us_drop``
     - port N's upstream frame was dropped
   * - 31:28
     - ``rmc_abort``
     - port N's downstream RMC symbol ended early

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Resource
     - Outcome
   * - AXI write and a downstream lane
     - RMC buffer
     - a write to a committed downstream frame gets SLVERR and changes nothing; the lane reads only committed frames
   * - AXI read and a downstream lane
     - RMC buffer
     - both read, on different macro ports; order is free
   * - two or more downstream lanes
     - RMC buffer read port
     - one lane is served per cycle; each lane gets its own words in order, and the order between lanes is free
   * - AXI and an upstream lane
     - RMC buffer read-write port
     - the lane goes first and AXI waits a few cycles; software reads a frame after its ready bit is set, and that frame does not change until the bit is cleared
   * - AXI and the scheduler
     - probe store
     - the AXI access waits one cycle when the scheduler reads; a write to the byte being read lands after the read
   * - ``vec_us`` and lane N
     - bank write port
     - ``vec_us`` goes first; the lane waits and the port waits on ``pN_ds_ready``
   * - downstream read and feed N
     - bank read port
     - the downstream read goes first; the feed waits and the port sees ``pN_us_valid`` low
   * - lane N and unread upstream pairs
     - a bank slot
     - the lane waits until feed N has read the pair (turnaround interlock)
   * - error beat and downstream beat
     - ``vec_ds``
     - the downstream beat goes out; the error beat is dropped and ``FLAGS.error_drop`` set
   * - preset write and running counters
     - scheduler
     - the counters are not changed; presets load at the next start
   * - AXI read and write in one cycle
     - any register
     - the write is performed first, so the read returns the new value
   * - ``FLAGS`` clear and a new event
     - one flag bit
     - the event wins and the bit stays set
   * - ``RMC_RELEASE`` and an upstream frame's last word
     - ready bit
     - the frame wins and the bit stays set
   * - ``RMC_RELEASE`` and beat 0 of port N's upstream RMC symbol
     - ready bit
     - the lane sees the bit still set: it drops the frame and sets ``FLAGS.rmc_us_drop[N]``
   * - ``RMC_COMMIT`` set and the lane's end of symbol
     - commit bit
     - the lane clears only the frame it sent, and a commit while the bit is still set changes nothing. A commit during an RMC symbol that carries the idle frame stays for the next RMC symbol.
