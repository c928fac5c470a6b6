Protection trigger correlator interface
=======================================

``pce`` takes defect reports from the framers on its west edge and sends
protection triggers to the APS controller on its east edge. Frame timing
(``frame_strobe``, ``tick``) and the interrupt are on the north edge, and the
AXI4-Lite register port, the clocks, the resets and the scan ports are on the
south edge. This page gives everything that you can see at those ports and in the
registers. How the block computes its triggers is given in the specification.


Ports
-----

The budget is the delay outside the block, in and out alike (section `Interface
timing`_).

.. list-table::
   :header-rows: 1
   :widths: 26 11 9 12 12 30

   * - Port
     - Direction
     - Width
     - Clock
     - Side
     - Budget (ns)
   * - ``core_clk``
     - in
     - 1
     -
     - south centre
     - 11.95 ns period
   * - ``axi_clk``
     - in
     - 1
     -
     - south centre
     - 23.90 ns period
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - active low
   * - ``axi_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - active low
   * - ``rpt_valid``
     - in
     - 1
     - core
     - west
     - 4.8
   * - ``rpt_ready``
     - out
     - 1
     - core
     - west
     - 4.8
   * - ``rpt_data``
     - in
     - 40
     - core
     - west
     - 4.8
   * - ``trg_valid``
     - out
     - 1
     - core
     - east
     - 6.5
   * - ``trg_ready``
     - in
     - 1
     - core
     - east
     - 6.5
   * - ``trg_data``
     - out
     - 32
     - core
     - east
     - 6.5
   * - ``frame_strobe``
     - in
     - 1
     - core
     - north
     - 5.4
   * - ``tick``
     - in
     - 1
     - core
     - north
     - 5.4
   * - ``irq``
     - out
     - 1
     - core
     - north
     - 5.4
   * - ``s_axi_awvalid``, ``s_axi_awaddr``
     - in
     - 1, 12
     - axi
     - south
     - 12.0
   * - ``s_axi_awready``
     - out
     - 1
     - axi
     - south
     - 12.0
   * - ``s_axi_wvalid``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 1, 32, 4
     - axi
     - south
     - 12.0
   * - ``s_axi_wready``
     - out
     - 1
     - axi
     - south
     - 12.0
   * - ``s_axi_bvalid``, ``s_axi_bresp``
     - out
     - 1, 2
     - axi
     - south
     - 12.0
   * - ``s_axi_bready``
     - in
     - 1
     - axi
     - south
     - 12.0
   * - ``s_axi_arvalid``, ``s_axi_araddr``
     - in
     - 1, 12
     - axi
     - south
     - 12.0
   * - ``s_axi_arready``
     - out
     - 1
     - axi
     - south
     - 12.0
   * - ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 1, 32, 2
     - axi
     - south
     - 12.0
   * - ``s_axi_rready``
     - in
     - 1
     - axi
     - south
     - 12.0
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - shift mode only
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - shift mode only
   * - ``scan_in``
     - in
     - 12
     - bits 0 to 10 core, bit 11 axi
     - south
     - shift mode only
   * - ``scan_out``
     - out
     - 12
     - bits 0 to 10 core, bit 11 axi
     - south
     - shift mode only

``scan_en`` is read only by the scan multiplexers that the flow adds, and the
chains are stitched in the flow. ``scan_out`` is tied low in the RTL. In
``func`` mode the scan ports are timed like the defect stream, with 40% of their
chain's clock period outside the block (4.8 ns on ``core_clk``, 9.6 ns on
``axi_clk``). In ``shift`` mode they get 16 ns, 40% of the 40 ns shift period,
and every other port keeps its functional budget in nanoseconds. ``test_mode``
forces both reset synchronizers released and every clock gate enabled. Hold
``scan_en`` and ``test_mode`` at 0 in operation. The AXI port has no ``AxPROT``
signals.


Interface timing
----------------

Every port but the clocks, the resets and the test ports is sampled or launched
at the rising edge of its clock. ``axi_clk`` rises together with every other
rising edge of ``core_clk``.

Every valid and data input is registered in a first flop beside its pin, and
every output leaves a flop. A transfer on a valid and ready pair happens at each
rising edge at which both are high.

* Reports. The block takes a report at each edge at which ``rpt_valid`` and
  ``rpt_ready`` are both high. ``rpt_ready`` comes from a flop and has a
  two-entry buffer behind it, so you can offer a report every cycle.
* Triggers. Once ``trg_valid`` is high, it stays high and ``trg_data`` stays
  stable until ``trg_ready`` takes the trigger. Only a core reset removes a
  trigger that was presented.
* AXI4-Lite. The five channels follow the AXI4-Lite rules. ``bresp`` and
  ``rresp`` are OKAY (0) or SLVERR (2). Once ``bvalid`` or ``rvalid`` is high, it
  stays high with its response stable until the matching ready takes it.

``trg_ready``, ``s_axi_bready`` and ``s_axi_rready`` cannot be registered first
without sending a beat twice. Each of them instead drives the load enable of a
two-entry output stage beside its pins, and the valid and data outputs come from
the flops of entry 0. Their budgets cover that path.

``frame_strobe`` and ``tick`` are strobes. A strobe happens at a ``core_clk``
edge at which the input is sampled high after it was sampled low at the edge
before. A level held high is one strobe, and a pulse must be high at one edge
and low at one edge to count again. ``irq`` is an active-high level.

Budgets count from the mean clock arrival at the block's port registers. The
block was timed with the external driver and load given in the integration
notes, section Port timing.


Reset at the ports
------------------

After power-up you must apply both resets, because neither domain clears the
other. Both resets are active low and asynchronous at their pins, and both clocks must
run while either is applied. At power-up, hold both resets low together for at
least eight ``core_clk`` cycles with both clocks running. The outputs keep their
power-up values until about six core cycles after the first low sample. After
that, a ``core_rst_n`` pulse that is sampled low at one edge is enough.
``core_down`` lasts at least four core cycles and stops the AXI side before the
core logic is reset, about six core cycles after the first low sample. The core
logic is released about six core cycles after ``core_rst_n`` is sampled high
again, whatever the pulse width, and the initialization sweep then runs for 512
core cycles.

Both the assertion and the release of each reset pass through a two-flop
synchronizer in its own clock domain, so every flop clears and restarts on a
clock edge and no neighbour captures a half-cleared beat. The AXI side is
therefore reset at the ``axi_clk`` edge after the one that first samples
``axi_rst_n`` low, and its outputs fall at that edge. A transfer that the AXI side
accepts at the edge that first samples ``axi_rst_n`` low, or at the edge after,
is lost without a response.

.. list-table::
   :header-rows: 1
   :widths: 26 42 32

   * - Port
     - Core reset and sweep
     - AXI reset
   * - ``rpt_ready``
     - low until the sweep ends
     - unaffected
   * - ``trg_valid``
     - low during the reset, and a presented trigger is lost
     - unaffected
   * - ``irq``
     - low, and stays low until you enable an interrupt
     - unaffected
   * - ``frame_strobe``
     - not seen while the core is in reset, ignored and counted in
       ``FRAME_SLIP`` during the sweep
     - unaffected
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - low while ``core_down`` is 1, from a few cycles after the first low sample
       until the core logic is released
     - low from the ``axi_clk`` edge after the one that first samples
       ``axi_rst_n`` low until two edges after the release
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - a transfer already handed over to the core ends with SLVERR, unless the
       core acknowledged it first
     - low, and the response of a transfer already handed over is dropped after
       the core completes it

Registers are readable during the sweep, and ``STATUS`` bit 0 shows it. A report,
an AXI access or a strobe offered in the first cycle after a reset ends waits (or
is ignored, for a strobe) as the table says. It is never taken by logic that is
still in reset.


Report format
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits of ``rpt_data``
     - Field
   * - 39:31
     - point id
   * - 30
     - dAIS
   * - 29
     - dOCI
   * - 28
     - dLCK
   * - 27
     - dLTC
   * - 26
     - dTIM
   * - 25:8
     - reserved, ignored
   * - 7:0
     - errored blocks counted by the framer in this frame

A report for a point at or above ``POINTS`` is dropped and counted in
``DROP_COUNT``.


Trigger format
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits of ``trg_data``
     - Field
   * - 31:24
     - group id
   * - 23:20
     - request code (specification, section Requests and priority)
   * - 19:17
     - requested signal (0 null, k for working member k − 1)
   * - 16:14
     - priority class of the bucket
   * - 13:8
     - frame number of the pass that linked the group (its pass number mod 64)
   * - 7:0
     - index of the trigger in its bank's drain, 0 for the first

The triggers of one pass arrive in order of request code, highest first, then of
class from 7 down to 0, then of group id ascending. The triggers of a pass all
arrive after those of the pass before.


Registers
---------

Registers are 32 bits wide at byte addresses on the 12-bit AXI address, and
address bits 1:0 are ignored. An address that is not listed returns SLVERR,
reads 0 and ignores writes. A write to
a read-only register returns OKAY and has no effect. Write strobes apply to
every writable field, byte by byte. Bits not listed read 0. A core reset clears
every register and counter. The tree map and the group maps keep their contents.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``VERSION``
     - RO
     - 0x50430100
     - [31:0] version
   * - 0x004
     - ``POINTS``
     - RO
     - ``POINTS``
     - [31:0] the number of points the block was built for
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - [0] enable
   * - 0x00C
     - ``STATUS``
     - RO
     - 0x1 (sweep)
     - [0] sweep running, [1] pass running, [2] walk running, [3] resolve
       running, [4] bank 0 holds triggers, [5] bank 1 holds triggers, [6] tick
       pending, [7] indirect busy
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] frame slip, [1] trigger overrun, [2] tick lost, [3] report dropped,
       [4] pass done
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] one enable for each bit of ``IRQ_STATUS``
   * - 0x018
     - ``PERSIST``
     - RW
     - 3
     - [2:0] reports needed to change ``sf`` (0 acts as 1)
   * - 0x01C
     - ``DEG_THRESHOLD``
     - RW
     - 0
     - [15:0] errored blocks that make a second bad (0 disables degrade)
   * - 0x020
     - ``DEG_SECONDS``
     - RW
     - 7
     - [3:0] DEGM, seconds in a row that set or clear ``sd`` (0 acts as 1)
   * - 0x024
     - ``SECOND_TICKS``
     - RW
     - 10
     - [3:0] ticks per second (0 acts as 1)
   * - 0x028
     - ``WTR_UNIT``
     - RW
     - 600
     - [9:0] ticks per WTR unit (0 acts as 1)
   * - 0x02C
     - ``DEFECT_MASK``
     - RW
     - 0x1F
     - [4] dAIS, [3] dOCI, [2] dLCK, [1] dLTC, [0] dTIM (1 lets the defect raise
       signal fail)
   * - 0x040
     - ``FRAME_SLIP``
     - RO
     - 0
     - [15:0] ignored strobes, saturating
   * - 0x044
     - ``TRIGGER_OVERRUN``
     - RO
     - 0
     - [15:0] banks discarded, saturating
   * - 0x048
     - ``TICK_LOST``
     - RO
     - 0
     - [15:0] ticks lost, saturating
   * - 0x04C
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] reports dropped, saturating
   * - 0x050
     - ``PASS_COUNT``
     - RO
     - 0
     - [31:0] passes ended, wrapping
   * - 0x054
     - ``REPORT_COUNT``
     - RO
     - 0
     - [31:0] reports accepted, dropped ones included, wrapping
   * - 0x058
     - ``TRIGGER_COUNT``
     - RO
     - 0
     - [31:0] triggers taken at ``trg_*``, wrapping
   * - 0x05C
     - ``PASS_CYCLES``
     - RO
     - 0
     - [15:0] length of the latest pass in core cycles
   * - 0x080
     - ``IND_COMMAND``
     - RW
     - 0
     - see `Indirect access`_
   * - 0x084
     - ``IND_DATA``
     - RW
     - 0
     - [31:0] write data, and the read result (the map A word for target 3)
   * - 0x088
     - ``IND_DATA_B``
     - RW
     - 0
     - [31:0] map B word for target 3, write data and read result (a read of
       another target leaves it unchanged)

``PASS_CYCLES`` counts the core cycles from the edge that first samples
``frame_strobe`` high to the edge of the last group state write of the pass.

Interrupts
~~~~~~~~~~

A bit of ``IRQ_STATUS`` is set by its event and cleared by writing 1 to it.
When an event and a clear of its bit fall in the same cycle, the event wins and
the bit stays set. ``irq`` is a flop that samples the OR of ``IRQ_STATUS`` AND
``IRQ_ENABLE``, so it follows a change of either register one cycle later. The events are listed in the specification, section Frame and
pass rules.


Indirect access
---------------

You reach the SRAMs through ``IND_COMMAND``, ``IND_DATA`` and ``IND_DATA_B``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Bits of ``IND_COMMAND``
     - Field
     - Access
     - Meaning
   * - 31
     - write
     - RW
     - 1 for a write, 0 for a read
   * - 30
     - busy
     - RO
     - a command is in progress
   * - 29
     - error
     - RO
     - the latest command was refused
   * - 26:24
     - target
     - RW
     - SRAM to access (table below)
   * - 8:0
     - address
     - RW
     - word address in the target

.. list-table::
   :header-rows: 1
   :widths: 9 20 14 25 32

   * - Target
     - SRAM
     - Addresses
     - Data
     - When it runs
   * - 0
     - tree map
     - 0 to 511
     - ``IND_DATA``
     - between passes, after the sweep
   * - 1
     - defect state
     - 0 to 511
     - ``IND_DATA``
     - reads at any time, writes between passes, both after the sweep
   * - 2
     - timers
     - 0 to 511
     - ``IND_DATA``
     - between passes, after the sweep
   * - 3
     - group maps A and B
     - 0 to 255
     - ``IND_DATA`` (A), ``IND_DATA_B`` (B)
     - between passes, after the sweep
   * - 4
     - group state
     - 0 to 255
     - ``IND_DATA``
     - reads at any time, writes between passes, both after the sweep
   * - 5 to 7
     - none
     -
     -
     - refused

To write a word, you put the data in ``IND_DATA`` (and ``IND_DATA_B`` for target
3), then write ``IND_COMMAND`` with write, target and address and with
``wstrb[3]`` set. To read, you write ``IND_COMMAND`` the same way with write at 0,
wait until busy is 0, and read the result from ``IND_DATA`` (and ``IND_DATA_B``).
A write to ``IND_COMMAND`` without ``wstrb[3]`` changes its fields and starts
nothing.

* A command to target 5, 6 or 7, or to target 3 or 4 with address bit 8 set, is
  refused. It ends at once with error set and touches no SRAM.
* A write to ``IND_COMMAND`` while busy is 1 returns SLVERR and is ignored.
* Leave ``IND_DATA`` and ``IND_DATA_B`` unchanged while busy is 1. A write
  command stores them as they are when it runs.
* A command to target 3 writes or reads a group's words in both maps in the same
  cycle, so a pass never sees half a group's configuration.
* A write replaces the whole word, the bits shown as zero included, until the
  block next writes that word. A defect state write leaves the point's late
  and second flags as they are.
* A command that waits for the end of a pass starts in the gap after it,
  whatever ``enable`` says. Every command ends within one frame.
* A strobe accepted while an indirect write is in flight delays the walk until
  the write completes.

A change that spans several tree map words is made with ``enable`` cleared and
``STATUS`` bit 1 at 0, so that no pass sees part of it.


Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as below.
Where the table says the order is free, either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two reports for one point back to back
     - The second waits until the first is written, so both apply in the order
       received. ``rpt_ready`` can drop for those cycles.
   * - Intake write and walker read of one defect word in one cycle (during
       WALK)
     - The intake delays its write by one cycle. The walker sees the point's
       state at the strobe in either order, because a late report keeps it in
       ``sf_old`` and ``sd_old``.
   * - Report handshake at the same edge as a strobe
     - The report belongs to the pass that the strobe starts.
   * - Indirect access and the walker on the tree map or the timers
     - They never meet. The access waits until no pass runs.
   * - Indirect access and the intake on the defect state
     - The intake stops taking reports and empties its pipeline, then the access
       runs. A read returns the word with every report accepted before the
       command written and none after. A write lands after every report accepted
       before the command and before every report accepted after it. A report
       accepted between the handshake of the ``IND_COMMAND`` write and its
       response may fall on either side.
   * - Indirect read and the walker on the defect state
     - The read uses port 0 and the walker port 1, so neither waits. An indirect
       write never meets the walker.
   * - Indirect access and the resolver on the group maps
     - They never meet. The access waits until no pass runs.
   * - Indirect read and the resolver on the group state
     - The read takes the next port-0 cycle that the resolver's writes leave
       free. Whether a group's result is written before the read or after it is
       free.
   * - Indirect access and the drain on the group state
     - The drain gives way for one cycle. A drain read of the same word before
       the access sees the old word, and one after sees the new word.
   * - Indirect access during the sweep after a core reset
     - The access waits until the sweep ends.
   * - Resolver writes and drain reads on the group state
     - The resolver's writes go first and the drain waits. The resolver writes
       the half of its own bank, and the drain reads the half of an earlier
       bank, which no pass writes until the strobe that reuses it. Each trigger
       therefore carries the request of its own pass, whatever the order.
   * - AXI write and read of one register
     - When both wait at the same time, the write is handed over first and the
       read sees its result. Otherwise they complete in the order handed over.
   * - Strobe while a pass runs, or during the sweep after a core reset
     - Ignored. ``FRAME_SLIP`` counts it and ``IRQ_STATUS`` bit 0 is set.
   * - ``enable`` changed during a pass
     - The pass completes either way. After a clear, later strobes are ignored
       and not counted. A set applies from the next strobe that finds no pass
       running.
   * - Write of ``CONTROL`` in the cycle in which a strobe is sampled
     - Whether the strobe sees the old or the new ``enable`` is free.
   * - Bank still holding triggers at the strobe that reuses it (trigger
       overrun)
     - The triggers left in the bank are discarded, and a trigger already in
       the output stage is still sent. ``TRIGGER_OVERRUN`` counts the event and
       ``IRQ_STATUS`` bit 1 is set. The discarded groups stay pending, and the new
       pass links them again with their current request.
   * - Tick at the same edge as an accepted strobe
     - The tick belongs to that strobe's pass. If a tick was already pending,
       the pass applies one tick, ``TICK_LOST`` counts the other and
       ``IRQ_STATUS`` bit 2 is set.
   * - Tick while one is pending, with no strobe at that edge
     - ``TICK_LOST`` counts it, ``IRQ_STATUS`` bit 2 is set and one tick stays
       pending.
   * - Tick at the same edge as an ignored strobe
     - The tick is latched as pending as usual.
   * - Report written in the cycle of a second boundary
     - Whether its blocks count in the closing second or in the new one is
       free. They count in exactly one of them.
   * - Setting written while reports or a pass are in flight
     - The new value applies from a report or walk position that is free within
       the AXI handshake. Change settings with ``enable`` cleared and no pass
       running when you need an exact point of change.
   * - Interrupt event in the same cycle as its clear
     - The event wins and the bit stays set.
