Protection trigger correlator specification
===========================================

The protection trigger correlator ``pce`` turns per-frame defect reports from up
to ``POINTS`` ODU connection points into ordered protection triggers for 256 ODU
SNC protection groups. ``POINTS`` is the only size parameter of the design. Its
default is 512, and values from 320 to 512 are accepted.

In every OTU2 frame the framers send one 40-bit report for each connection point
on the ``rpt_*`` stream. A pulse on ``frame_strobe`` closes the frame and starts a
pass. The walker visits the ODU containment tree one point a cycle, adds server
fail from each parent, and runs the hold-off and wait-to-restore (WTR) timers on
a 100 ms ``tick``. The resolver then gives each protection group, 1+1 or 1:N with
up to four working members sharing one protect, a single request by the priority
rules of ITU-T G.873.1. The orderer sorts the groups whose request changed by
request and priority class, and sends them highest first as 32-bit triggers on
the ``trg_*`` stream to the APS controller while the next frame runs. You
configure the block, read its counters and reach its SRAMs through AXI4-Lite
registers.

The block is one flat sky130hd macro with six SRAMs of the kit. The core runs on
``core_clk`` at 83.67 MHz (11.95 ns), the OTU2 line rate over 128 bits, and the
AXI4-Lite side on ``axi_clk`` at 41.83 MHz (23.90 ns), a synchronous
divide-by-two of ``core_clk``. The design follows these recommendations:

* ITU-T G.798 for the defects, their persistence and bad-second degrade (dDEG),
* ITU-T G.873.1 for request priority in 1+1 and 1:N protection,
* ITU-T G.808.1 for hold-off and wait-to-restore.

The ports, the register map and every outcome seen at them are given in the
interface description of the block. Clock, reset, supply and pin requirements on
the chip are given in its integration notes.


One frame and one pass
----------------------

A pass is started by a strobe on ``frame_strobe``, nominally every 1,020 core
cycles. A strobe is accepted when ``CONTROL.enable`` is 1, no pass is running and
the initialization sweep after a core reset has ended. An accepted strobe does
the following, all at the edge that samples it:

* It closes the report window of the pass (section `Snapshot`_).
* It takes the pending tick, if there is one, as the tick that this pass applies.
* It picks the bank of the pass. The pass number n counts accepted strobes from 0
  after a core reset. The bank is n mod 2 and the frame number is n mod 64.
* It empties that bank. Triggers still held in it are discarded as a trigger
  overrun (section `Frame and pass rules`_).
* It clears the late flag of every point.

The pass then runs three phases, one after the other.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Phase
     - Length
     - Work
   * - START
     - At least 8 cycles, and until the intake holds no report accepted before
       the strobe and no indirect write is in flight
     - The intake writes the reports of the closed window.
   * - WALK
     - ``POINTS`` cycles plus the pipeline
     - The walker visits tree map positions 0 to ``POINTS`` − 1, one a cycle,
       without bubbles, and writes each point's status.
   * - RESOLVE
     - 256 cycles plus the pipeline
     - The resolver visits groups 255 down to 0, one a cycle. The orderer writes
       each result and links each changed or pending group into a bucket of the
       bank.

The pass ends at the last group state write. The bank of the pass is drained
after that, while the next pass runs, and must be empty before the strobe that
reuses it, two accepted strobes later. Banks drain in pass order, so the bank of
pass n starts once pass n has resolved and the bank of pass n − 1 is empty.


Units
-----

Every unit but ``pce_axi`` runs on ``core_clk``. Each SRAM port and each flop
array has one owning unit, which serves every other request for it.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Clock
     - Owns
   * - ``pce_intake``
     - core
     - ``rpt_*`` pins, defect state SRAM (both ports, port 1 lent to the walker
       during WALK), late and second flags (one flop each per point), defect
       state sweep and indirect access
   * - ``pce_walker``
     - core
     - tree map port 0, timers SRAM (port 1 read, port 0 write), the walker loop
       and bypass, timers sweep, tree map and timers indirect access
   * - ``pce_status``
     - core
     - point status flop array with one write port and six lookups
   * - ``pce_resolver``
     - core
     - group map A and B port 0, group state port 1 (read), the G.873.1 request
       logic, five member lookups, group map indirect access
   * - ``pce_orderer``
     - core
     - group state port 0 (result writes, drain reads, sweep, indirect access),
       bucket heads (2 banks of 80), pending flags (2 banks of 256 groups), the
       drain, ``trg_*`` pins
   * - ``pce_regs``
     - core
     - ``frame_strobe``, ``tick`` and ``irq`` pins, pass control, registers,
       counters, interrupts, the indirect access engine, core side of the AXI
       handshake
   * - ``pce_axi``
     - axi
     - ``s_axi_*`` pins, AXI4-Lite channel handshakes, axi side of the handshake

Four wrappers keep the kit's cells out of the units. ``pce_sram_512x32`` and
``pce_sram_256x32`` wrap ``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8``. ``pce_clock_gate`` wraps
``sky130_fd_sc_hd__sdlclkp_1`` (``CLK``, ``GATE``, ``SCE`` tied to ``test_mode``,
``GCLK``). ``pce_reset_sync`` is a two-flop synchronizer of an active-low reset
whose output is forced released (1) while ``test_mode`` is 1. The SRAM instances
sit in the top module ``pce`` as ``u_tree_map``, ``u_defect_state`` and
``u_timers`` (512 words) and ``u_group_map_a``, ``u_group_map_b`` and
``u_group_state`` (256 words). Inside each wrapper the macro instance is
``u_sram``.

Intake
~~~~~~

The intake takes reports through a two-entry input buffer whose ``rpt_ready``
leaves a flop. For each report, in order, it reads the point's defect word,
applies persistence and degrade (section `Persistence and degrade`_) and the
snapshot rule, and writes the word back. Outside WALK it reads on port 1 and
writes on port 0, so it takes one report a cycle. During WALK port 1 belongs to
the walker, so the intake shares port 0 between reads and writes, up to four
reads and then their writes. It takes four reports in every eight cycles on
average, and ``rpt_ready`` can stay low for up to five cycles in a row. In that
phase it delays a write by one cycle when its address equals the walker's
port-1 read address in the same cycle. A report that follows one for the same
point waits until the first is written, so both apply in order. A report for a
point at or above ``POINTS`` is dropped and counted.

For an indirect access the intake stops taking reports (``rpt_ready`` low), lets
its pipeline empty, performs the access on port 0 and resumes. An indirect write
replaces the whole word and leaves the late and second flags as they are. After
a core reset the intake writes 0 to all 512 defect words on port 0 (512 cycles)
and holds ``rpt_ready`` low until that sweep ends.

Walker
~~~~~~

On ``walk_start`` the walker reads tree map positions 0 to ``POINTS`` − 1 on port
0, one a cycle. A position whose valid bit is 0 takes its cycle and writes
nothing. A valid position c moves through four stages.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - T1
     - The tree word is present. The parent id drives stage 1 of lookup 0 (64:1,
       registered). The point id starts the reads of the defect word (defect
       state port 1), the timers word (timers port 1) and the late flag.
   * - T2
     - Lookup stage 2 (8:1, registered).
   * - T3
     - The parent's ``sf_server``, the defect word, the late flag and the timers
       word are present. The point's ``sf_server`` and the timer result are
       computed (section `Hold-off and wait-to-restore`_) and registered in the
       status register.
   * - T4
     - The status array is written, and the timers word is written back on port 0.

A child can follow its parent in the next position, so the status of one
position must reach the parent lookup of the next within one cycle. In T1 of
position c the parent id is compared with the point ids of positions c − 1 (in
T2), c − 2 (in T3) and c − 3 (in the status register, being written to the array
at the end of that cycle). Those are exactly the statuses that the lookup's
sample cannot contain. A match at distance d selects, in T3, the ``sf_server`` of
that position from the status register (d = 1) or from bypass copies kept for
two more cycles (d = 2 and 3). A parent at distance 4 or more is read from the
array. The loop is therefore the status register, one bypass multiplexer and the
OR of server fail into the status register.

With a valid tree map the timers write-back and the read of the next position
never share an address. The walker still suppresses a write-back whose address
equals the port-1 read address of the same cycle, so that no SRAM ever sees a
write and a read of one address together. After a core reset the walker writes 0
to all 512 timers words.

Status array
~~~~~~~~~~~~

``pce_status`` holds four bits for every point in flops:

* ``sf_server``, signal fail including server fail before hold-off, read by the
  point's children,
* ``sf``, ``sd`` and ``wtr``, the point's state after hold-off, read by the
  resolver.

A point id at or above ``POINTS`` has a status of 0. It has one write port and six lookups, each split into two registered stages
(64:1, then 8:1). Lookup 0 reads ``sf_server`` for the walker's parent. Lookups 1
to 5 read ``{sf, sd, wtr}`` for the resolver's four working members and the
protect. An address presented in cycle C gives its result during C + 2. A write
at the edge that ends cycle C is seen by a lookup presented in C + 1 or later.

Resolver
~~~~~~~~

On ``resolve_start`` the resolver visits groups 255 down to 0, one a cycle, in
the bank b of the pass. Each group moves through this pipeline.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Step
     - Work
   * - 1
     - The group counter gives the group id.
   * - 2
     - Group map A and B are read on port 0 and the group state on port 1. The
       data comes two cycles later.
   * - 3
     - Lookup stage 1 for the four working members and the protect.
   * - 4
     - Lookup stage 2.
   * - 5
     - The request is decided (section `Requests and priority`_) and registered.
   * - 6
     - The result goes to the orderer.

The previous request is half !b of the group state word, which the pass before
wrote. ``resolve_done`` pulses after the last result.

Orderer
~~~~~~~

For each result the orderer writes half b of the group state word on port 0,
with the request byte always and the link byte only when the group is linked.
Linking inserts the group at the head of its bucket. Its link is the old head,
or its own id if the bucket was empty. Because groups arrive from 255 down to 0,
each bucket drains in ascending group order.

Each bank has 80 bucket heads of ``{valid, group id}``, one for each request code
and priority class (bucket = request code × 8 + class), and 256 pending flags. A
pending flag is set when its group is linked in that bank. It is cleared when
the group's trigger from that bank enters the output stage. A discard at a
trigger overrun leaves it set.

The drain of bank b starts once its pass has resolved and the bank before it is
empty. It takes the highest bucket that is not empty, request code first and
then class 7 down to 0, and follows its links. For each group it reads the group
state word on port 0 (data two cycles later) and sends one trigger built from
the group id, the request and signal of half b, the class of the bucket, the
frame number of bank b and the index of the trigger in the drain. It continues
with the link unless the link equals the group id. It follows at most one link
every two cycles.

Port 0 of the group state serves, in this order of priority, the resolver's
result writes, a waiting indirect access, and the drain. The indirect access
gets the next cycle that the resolver does not use, and the drain gives way for
that one cycle. The output stage holds two triggers. ``trg_valid`` and
``trg_data`` come from the flops of entry 0, and ``trg_ready`` is its load
enable. After a core reset the orderer writes ``0x0F000F00`` to all 256 group
state words.

Registers
~~~~~~~~~

``pce_regs`` samples ``frame_strobe`` and ``tick``, accepts strobes, and runs the
pass. It raises ``frame_start`` in the cycle after the edge that samples an
accepted strobe, gives the bank, the pass number and whether the pass applies a
tick, and starts the walk and the resolve in turn. It keeps the settings, the
counters and the interrupt status, drives ``irq``, and runs the indirect access
engine, which hands each command to the unit that owns the target SRAM. It also
holds the core side of the AXI handshake. The register map is given in the
interface description, section Registers.

AXI side
~~~~~~~~

``pce_axi`` runs the five AXI4-Lite channels on ``axi_clk`` and hands each
transfer to ``pce_regs`` with a four-phase handshake:

#. ``pce_axi`` raises its request (an axi flop) with the address, data and
   strobes.
#. ``pce_regs`` performs the access and raises its acknowledge (a core flop)
   with the error flag and read data.
#. ``pce_axi`` sees the acknowledge, drops its request and gives the response.
#. ``pce_regs`` drops its acknowledge.

``pce_axi`` raises a request only while the acknowledge is low. When a write and
a read wait at the same time, the write is handed over first. The handshake
signals are timed single-cycle paths between the related clocks, with no
synchronizer.


SRAMs
-----

Every SRAM is a kit macro with one read-write port (port 0) and one read port
(port 1), reached only through its wrapper. The two wrappers differ only in
address width (9 or 8 bits).

.. code-block:: systemverilog

   module pce_sram_512x32 #(parameter bit PORT1_USED = 1) (
     input  logic        clk,
     input  logic        p0_enable,
     input  logic        p0_write,
     input  logic [3:0]  p0_mask,
     input  logic [8:0]  p0_addr,
     input  logic [31:0] p0_wdata,
     output logic [31:0] p0_rdata,
     input  logic        p1_enable,
     input  logic [8:0]  p1_addr,
     output logic [31:0] p1_rdata);

An access presented in cycle C (enable high during C, latched by the macro at
the edge that ends C) returns its data on ``pN_rdata`` during C + 2. The macro
gives the data after the falling edge of C + 1, and the wrapper registers it at
the edge that ends C + 1. ``pN_rdata`` holds its value until the next read on
that port completes. A write presented in cycle C is seen by a read presented in
C + 1 or later. ``p0_mask`` is the byte write mask (bit i covers bits 8i + 7 to
8i). A wrapper must never see a port-0 write and a port-1 read of one address in
one cycle, and it asserts this in simulation. The macro clocks are never gated.
With ``PORT1_USED`` = 0 the wrapper ties ``clk1`` low, ``csb1`` high and
``addr1`` low.

.. list-table::
   :header-rows: 1
   :widths: 16 10 37 37

   * - SRAM
     - Words
     - Port 1
     - Port 0
   * - tree map
     - 512
     - unused
     - walker reads in WALK, indirect access between passes
   * - defect state
     - 512
     - walker reads in WALK, intake reads otherwise
     - intake writes, intake reads in WALK, sweep, indirect access
   * - timers
     - 512
     - walker reads
     - walker write-back, sweep, indirect access between passes
   * - group map A
     - 256
     - unused
     - resolver reads, indirect access between passes
   * - group map B
     - 256
     - unused
     - resolver reads, indirect access between passes (one command writes A and
       B in the same cycle)
   * - group state
     - 256
     - resolver reads
     - orderer result writes first, then indirect access, drain reads and sweep

Tree map
~~~~~~~~

The address is the walk position, in level order. A parent must sit at an
earlier position than its children, and each point id may appear at most once.
With any other map the result is undefined, except that no SRAM sees a write and
a read of one address in one cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 31
     - valid (0 means the position is unused)
   * - 30:22
     - point id
   * - 21:13
     - parent point id, equal to the point id for a root
   * - 12:6
     - hold-off setting N in ticks (0 to 100, that is up to 10 s)
   * - 5:0
     - WTR setting W in units of ``WTR_UNIT`` ticks (the default unit is one
       minute)

Defect state
~~~~~~~~~~~~

The address is the point id.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 31
     - ``sf``, the filtered signal fail
   * - 30
     - ``sd``, the degrade defect (dDEG)
   * - 29
     - ``sf_old``, the value of ``sf`` before the first late report written after
       the latest strobe
   * - 28
     - ``sd_old``, the same for ``sd``
   * - 27:25
     - persistence count
   * - 24:21
     - degrade run count (bad seconds in a row while ``sd`` = 0, good seconds in
       a row while ``sd`` = 1)
   * - 20
     - count valid (the errored-block count belongs to a second in which the
       point reported)
   * - 19:4
     - errored blocks in the point's current second, saturating at 65535
   * - 3:0
     - zero when the block writes the word

Timers
~~~~~~

The address is the point id.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 31:30
     - reported level R (2 for SF, 1 for SD, 0 for none, 3 never written)
   * - 29
     - hold-off running
   * - 28:22
     - hold-off count, free while the hold-off is not running
   * - 21
     - WTR running
   * - 20:15
     - WTR units remaining, free while WTR is not running
   * - 14:5
     - WTR sub-count in ticks, free while WTR is not running
   * - 4:0
     - zero when the block writes the word

Group maps
~~~~~~~~~~

The address is the group id. Map A holds the group's settings and its first two
working members, map B the other members and the protect.

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Map
     - Bits
     - Field
   * - A
     - 31
     - configured (0 means the group always resolves to NR with signal 0)
   * - A
     - 30
     - type (0 for 1+1, 1 for 1:N)
   * - A
     - 29:28
     - number of working members minus 1 (1:N uses 1 to 4 members, 1+1 always
       one and ignores the field)
   * - A
     - 27
     - revertive
   * - A
     - 26:24
     - priority class (7 is highest)
   * - A
     - 23:21
     - command (0 none, 1 LO, 2 FS, 3 MS, 4 EXER, 5 to 7 none)
   * - A
     - 20:19
     - command member, a working member index (FS, MS and EXER with a member at
       or above the number of members act as no command)
   * - A
     - 18
     - SD enable (0 means SD of working members is ignored)
   * - A
     - 17:9
     - working member 0 point id
   * - A
     - 8:0
     - working member 1 point id
   * - B
     - 31:23
     - working member 2 point id
   * - B
     - 22:14
     - working member 3 point id
   * - B
     - 13:5
     - protect point id
   * - B
     - 4:0
     - zero when the block writes the word

Group state
~~~~~~~~~~~

The address is the group id. The word has one half for each bank, bank 0 in bits
15:0 and bank 1 in bits 31:16. Each pass writes the request byte of its own half
for every group, and the link byte only where the group is linked. Change
detection reads the other half, and the drain reads only its own, so byte masks
keep the two apart.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Bits of a half
     - Field
     - Byte mask bit (bank 0, bank 1)
   * - 7:0
     - link, the next group in the bucket, equal to the group's own id at the
       end of the bucket
     - 0, 2
   * - 11:8
     - request code
     - 1, 3
   * - 14:12
     - requested signal (0 null, k for working member k − 1)
     - 1, 3
   * - 15
     - zero when the block writes the word
     - 1, 3

The sweep writes ``0x0F00`` in both halves, that is request 0xF, signal 0 and
link 0.


Frame and pass rules
--------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Event
     - Rule
   * - Strobe while a pass runs
     - Ignored. ``FRAME_SLIP`` counts it and ``IRQ_STATUS`` bit 0 is set.
   * - Strobe during the initialization sweep after a core reset
     - Ignored. ``FRAME_SLIP`` counts it and ``IRQ_STATUS`` bit 0 is set.
   * - Strobe with ``enable`` = 0, no pass running and the sweep done
     - Ignored and not counted.
   * - ``enable`` cleared during a pass
     - The pass completes. Later strobes are ignored.
   * - Tick
     - Latched as pending. The next accepted strobe takes it. A tick sampled at
       the same edge as an accepted strobe belongs to that strobe's pass.
   * - Tick while one is already pending
     - ``TICK_LOST`` counts it, ``IRQ_STATUS`` bit 2 is set and the tick stays
       pending.
   * - Report for a point at or above ``POINTS``
     - Dropped. ``DROP_COUNT`` counts it and ``IRQ_STATUS`` bit 3 is set.
   * - Bank still holding triggers at the strobe that reuses it
     - The remaining triggers are discarded. ``TRIGGER_OVERRUN`` counts the
       event and ``IRQ_STATUS`` bit 1 is set. The discarded groups stay pending,
       so the new pass links them again with their current request.
   * - First pass after a core reset
     - Links every group, because the sweep leaves request code 0xF, which the
       resolver never produces.
   * - End of a pass
     - ``PASS_COUNT`` counts it, ``PASS_CYCLES`` is updated and ``IRQ_STATUS``
       bit 4 is set.

Seconds for bad-second degrade are counted in ticks. Every tick, a lost one too,
advances a tick counter. When the counter reaches ``SECOND_TICKS`` (0 acts as 1)
it returns to 0 and a second boundary occurs, which clears the second flag of
every point.


Requests and priority
---------------------

The resolver produces one of ten requests for each group. The codes rise with
priority, following ITU-T G.873.1.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Code
     - Request
     - Meaning
   * - 9
     - LO
     - lockout of protection
   * - 8
     - SF_P
     - signal fail on the protect
   * - 7
     - FS
     - forced switch
   * - 6
     - SF
     - signal fail on a working member
   * - 5
     - SD
     - signal degrade on a working member
   * - 4
     - MS
     - manual switch
   * - 3
     - WTR
     - wait-to-restore
   * - 2
     - EXER
     - exercise
   * - 1
     - DNR
     - do not revert
   * - 0
     - NR
     - no request

Code 0xF is left by the sweep and never produced. Codes 10 to 14 are unused.

For group g in the pass with bank b, ``prev`` is the request and signal in half
!b of its group state word. The number of members is 1 for 1+1 and the map field
plus 1 for 1:N. W0 to W3 and P are the statuses of the working members and the
protect, looked up by their point ids. A working member at or above the number
of members counts as having no ``sf``, ``sd`` or ``wtr``. The first rule that
applies gives the result (request, signal).

#. Not configured gives (NR, 0).
#. Command LO gives (LO, 0).
#. ``P.sf`` gives (SF_P, 0).
#. Command FS with a valid member m gives (FS, m + 1).
#. Some working member k below the number of members has ``sf``. This gives (SF,
   s), where s is the previous signal if the previous request is SF and that
   member still has ``sf``, and otherwise the lowest such k plus 1.
#. SD enable is set, some working member has ``sd`` and ``P.sd`` is 0. This gives
   (SD, s), with s chosen as in rule 5 for SD.
#. Command MS with a valid member m gives (MS, m + 1).
#. The group is revertive, the previous request is SF, SD or WTR with a signal s
   other than 0, and member s − 1 has ``wtr``. This gives (WTR, s).
#. Command EXER with a valid member m gives (EXER, m + 1).
#. The group is non-revertive and the previous request is SF, SD, WTR, FS, MS or
   DNR with a signal s other than 0. This gives (DNR, s).
#. Otherwise the result is (NR, 0).

The group has changed when its result differs from ``prev`` in request or
signal. It is linked into bank b when it has changed or when its pending flag
for bank b is set.


Hold-off and wait-to-restore
----------------------------

The walker runs the timers of ITU-T G.808.1 once a pass for each valid tree map
position with point p, parent q, hold-off setting N and WTR setting W.

* ``own_sf`` is ``sf_old`` if the late flag of p is set and ``sf`` otherwise.
  ``own_sd`` follows the same rule with ``sd_old`` and ``sd``.
* ``sf_server`` is ``own_sf`` OR the ``sf_server`` of q (0 for a root).
* The level is 2 if ``sf_server`` is set, else 1 if ``own_sd`` is set, else 0.
* R is the reported level from the timers word, and U is ``WTR_UNIT`` (0 acts as
  1). A tick pass is one that applies a tick.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Case
     - Action
   * - level < R
     - R takes the level and the hold-off stops. If the level is 0 and W is not
       0, WTR starts with W units and a sub-count of 0.
   * - level > R
     - WTR stops. If N is 0, R takes the level. Otherwise, if the hold-off is not
       running, it starts with its count at N. If it is running and this is a
       tick pass, R takes the level and the hold-off stops when the count is 0,
       and the count decreases by 1 otherwise.
   * - level = R
     - The hold-off stops. If WTR is running and this is a tick pass, a sub-count
       other than 0 decreases by 1. At a sub-count of 0, WTR stops (expires) when
       no units remain, and otherwise one unit is taken and the sub-count becomes
       U − 1.

The walker then writes the status of p (``sf_server``, ``sf`` = (R = 2), ``sd`` =
(R = 1), ``wtr`` = WTR running) and writes back the timers word.

The pass that starts a hold-off never counts a tick, even when it applies one.
A hold-off of N > 0 ticks therefore expires on the (N + 1)th tick applied after
its starting pass, so the delay is never shorter than N tick periods. A WTR of W
units expires on tick W × U + 1 applied after the pass that started it.


Persistence and degrade
-----------------------

For each accepted report the intake computes raw signal fail as the OR of the
five defect bits of the report (dAIS, dOCI, dLCK, dLTC and dTIM, as defined in
ITU-T G.798) each ANDed with its bit of ``DEFECT_MASK``. P is ``PERSIST`` and M is
``DEG_SECONDS`` (0 acts as 1 for both), T is ``DEG_THRESHOLD``, and the blocks are
the report's errored-block count.

Persistence
  If raw signal fail differs from ``sf``, the persistence count rises by 1, and
  when it reaches P or more, ``sf`` flips and the count returns to 0. If they agree, the
  count returns to 0.

Degrade
  Each point has a second flag, set by the write of each of its reports and
  cleared for all points at every second boundary. If the flag is 1, the blocks
  are added to the errored count, which saturates. If it is 0, the report opens
  a new second for the point. When the count is valid, the stored count first
  closes its own second, which is bad when T is not 0 and the count is at least
  T. While ``sd`` is 0 a bad second adds 1 to the
  run count and a good one returns it to 0, and when the run reaches M or more, ``sd``
  becomes 1 and the run returns to 0. While ``sd`` is 1 a good second adds 1 to
  the run and a bad one returns it to 0, and when the run reaches M or more, ``sd``
  becomes 0 and the run returns to 0. In either case the errored count then
  takes the blocks of the new report and becomes valid. A second in which a point sends no report counts neither
  good nor bad. A threshold of 0 disables degrade.


Snapshot
--------

A pass sees exactly the reports whose handshake happened at the edge that first
samples its ``frame_strobe`` high, or at an earlier edge. A later report is
late. The START phase waits until every report that the pass sees is written,
and the late flags keep later ones out of the walk:

* Each accepted strobe clears the late flag of every point.
* When a late report is written and the point's late flag is 0, ``sf_old`` and
  ``sd_old`` take the values of ``sf`` and ``sd`` from before this report, and the
  flag is set.
* A late report with the flag already set leaves ``sf_old`` and ``sd_old``.
* A report that is not late leaves ``sf_old``, ``sd_old`` and the flag.

The walker samples the late flag in the cycle of its defect word read and uses
``sf_old`` and ``sd_old`` when it is set. A point that skips a frame's report
keeps its stored state, because nothing is written for it.


Clocks and resets
-----------------

Both clocks are inputs and are created as clocks on their ports. ``axi_clk`` is a
synchronous divide-by-two of ``core_clk`` with aligned rising edges, so the two
are related and there is no asynchronous clock in the block. The handshake
between ``pce_axi`` and ``pce_regs`` is timed as single-cycle paths of one core
period in both directions. The constraints add the clock port skew limit given
in the integration notes, section Clocks, to the setup and hold uncertainty
between the two clocks in both directions.

Each reset input is asynchronous at its pin. Its assertion and its release both
pass through a ``pce_reset_sync`` in its own domain, so every flop clears and
restarts on a clock edge and no port shows a half-cleared transfer. Both clocks
must run while either reset is applied.

A core reset alone runs as follows.

#. ``core_rst_n`` passes the two-flop synchronizer on ``core_clk`` and becomes a
   reset request.
#. The request drives ``core_down``, which lasts at least 4 core cycles.
   While ``core_down`` is 1, ``pce_axi`` accepts no new address or data (ready
   low), and a transfer already handed over to the core ends with SLVERR unless
   the core acknowledged it first.
#. The core logic reset is the request delayed by 4 core cycles (2 axi cycles),
   so ``pce_axi`` has stopped before the core is reset, and it is released
   about six core cycles after ``core_rst_n`` is sampled high again, whatever
   the pulse width.
#. ``core_down`` falls when the core logic reset is released. The sweep then runs
   for 512 cycles.

The core reset clears every register, counter, status bit, bucket head, pending
flag, late and second flag and the output stage. The sweep clears the defect
state and the timers, so a WTR running at the reset ends at once, and writes the
group state with request code 0xF. The tree map and the group maps keep their
contents. ``rpt_ready`` stays low and strobes are ignored until the sweep ends.

An AXI reset alone resets ``pce_axi`` and nothing else, and every ``s_axi``
output is low during it. A core action already handed over completes in the
core, and its response is dropped. The core goes on with its passes.


Modes and test
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``core_clk`` 11.95 ns, ``axi_clk`` 23.90 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both 40 ns (25 MHz)
     - ``scan_en`` = 1, ``test_mode`` = 1

The design has full scan with mux-D scan flops, added in the flow. ``test_mode``
forces both reset synchronizers released and every clock gate enabled. Twelve
chains are stitched by location during global placement and never mix clocks. Chains 0
to 10 run on ``core_clk`` and chain 11 on ``axi_clk``, with about 600 flops or
fewer in each. The first synthesis gave about 6,450 flops on ``core_clk``, so
seven core chains would have held about 920 each. The two reset synchronizers
stay out of scan, so no chain ends on a synchronizer's first stage. ``scan_en`` is read only by the scan multiplexers, and
``scan_out`` is tied low in the RTL. Clock gates (``pce_clock_gate``) sit on each
status row group, bucket bank, register and pipeline stage that shares an
enable. SRAM clocks are never gated.


Floorplan and clocking
----------------------

The outline is a rectangle of about 1.6 to 1 with its long edges north and
south. Reports enter on the west, triggers leave on the east, AXI4-Lite, clocks,
resets and scan are on the south, and ``frame_strobe``, ``tick`` and ``irq`` are
spread along the middle of the north edge. West and east pins stay below 95% of
the height, so the later 3% strip off the north edge moves none of them. A
keep-out of 4% of the outline in the south-west corner is reserved for a
process monitor, with no cells and no met1 to met4 shapes.

::

    north: frame_strobe  tick  irq
   +---------------------------------------------------------------------+
   | [tree map, R0]   [timers, MX]                  [group map A, R0]    |
   |                                                                     |
   W  intake    walker    status array    resolver            orderer    E
   |  rpt_*                                                      trg_*   |
   |                                                                     |
   |#########|[defect state, R0]  AXI  [group state, R0]  [group map B, MX]
   +---------------------------------------------------------------------+
     keep-out   south: s_axi_*, core_clk, axi_clk, resets, scan

The SRAMs sit in a north and a south row around a central band of logic. The
status array is in the middle of the band, with the walker to its west and the
resolver to its east.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 20 38

   * - SRAM
     - Row
     - Orientation
     - Facing the band
     - Towards the core edge
   * - tree map
     - north
     - R0
     - port 0
     - flush
   * - timers
     - north
     - MX
     - port 1
     - port 0, channel of at least 60 um
   * - group map A
     - north
     - R0
     - port 0
     - flush
   * - defect state
     - south
     - R0
     - port 1
     - port 0, channel of at least 60 um
   * - group state
     - south
     - R0
     - port 1
     - port 0, channel of at least 60 um
   * - group map B
     - south
     - MX
     - port 0
     - flush

The maps use port 0 alone (the south and west pin edges of the macro), so they
sit flush with the core edge. The other three use both ports, so each keeps a
routing channel between its outer pin edge and the core edge and turns its read
port towards the band. Macros stand at least 60 um apart, and the side channels
carry the address pins. Signals route on met1 to met4.

Both clock pins sit at the south centre, so each clock tree starts below the
middle of the band. The macro clocks are never gated, and every other clock
gate is a ``pce_clock_gate`` (section `Modes and test`_).


Clock and reset distribution
----------------------------

Each clock port drives a ``clkbuf_16`` placed 30 um inside the pin, and the
tree builder of the clock tree stage takes over from there. The builder places
the register sinks of ``core_clk`` in clusters that it sizes itself, and treats
the 67 clock gates as sinks of a separate gate tree, in clusters of at most
150 um. The registers behind a gate get a subtree of their own, and the builder
balances the latency of those subtrees against the ungated branches.

The builder's leaves are not short enough on their own. The 32 registers of a
status group hang on one gate but are spread over up to 1 mm, so some leaf nets
of the gated subtrees spanned 600 um, which the router takes down to met1 and
which gave clock pins slow edges. Every leaf net is therefore given one more
level: its registers are split into clusters of at most 120 um half perimeter
and 24 registers, each driven by a ``clkbuf_8`` at the cluster's centre. Every
register of both clocks, gated or not, sees this level exactly once, and a
clock gate never sees it.

The SRAM clock pins are held back from the builder, which would otherwise give
them a macro tree of their own with a different insertion delay. After the
leaf level is built, each SRAM clock pin (two on each dual-port SRAM) gets a
``clkbuf_8`` of its own beside the pin, fed from the net that feeds the nearest
ungated leaf buffer of its clock. The pin then joins the tree at the leaf
level, with a short leaf net, and the leaf balance below covers it.

The builder balances only the leaves that it made. With the extra level in
place, the status group registers (behind 11 or 12 tree stages) still arrived
up to 0.7 ns after the registers of the orderer's gated banks (9 stages) at the
slow corner, while the registers of any one leaf arrived within a few
picoseconds of each other. Every leaf buffer of ``core_clk`` is therefore
preceded by one cell from a ladder of clock buffers and clock delay cells
(``clkbuf_16`` down to ``clkbuf_1``, then ``clkdlybuf4s15`` to
``clkdlybuf4s50`` in their two sizes). The cells are first set in rotation to measure what each
adds, and then each leaf gets the cell that brings the mean arrival of its
registers and SRAM pins nearest to the target: the arrival that 99% of the
leaves would reach with the fastest cell. The step repeats up to eight times on
the legalized placement, and stops early when no leaf changes.

The balance is made on the placement estimates of the wires. On the parasitics
of global routing the skew of the same tree is about twice as large (run
records of base-9), so the figures of the extracted layout are the ones that
count.

``axi_clk`` reaches 148 registers only, so its tree has far less insertion
delay than ``core_clk``'s. Every AXI transfer crosses between the two clocks, so
``clkbuf_8`` stages are added at the root of the ``axi_clk`` tree until its mean
arrival at the slow corner meets that of ``core_clk``.

Clock nets above the leaves are routed on met3 and met4, and leaf nets on met1
to met4. No non-default rule is applied.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure, ``core_clk``, slow corner (ss, 100 C, 1.60 V)
     - Target
     - Notes
   * - Skew over registers and SRAM clock pins
     - 0.4 ns
     - aim, from the extracted layout
   * - Insertion delay, mean over registers
     - about 4.4 ns
     - follows from the leaf balance
   * - Port registers against the mean arrival
     - 0.5 ns
     - sign-off limit with macros
   * - Clock-pin slew at the typical corner
     - 150 ps
     - sign-off limit

The synchronized core reset (the output of the test-mode bypass after
``pce_reset_sync``) reaches about 6,150 register reset pins. It is distributed
by a buffer tree that the placement stage builds before timing repair. The
reset pins are split into clusters of at most 32 pins within 150 um, each driven
by a ``buf_8`` at its centre, and those buffers are grouped again in eights,
level by level, until a single ``buf_8`` beside the driver remains. Every reset
pin sees the same number of levels (four in the base revision). The leaf nets
are kept out of later repairs, and the upper nets, which span up to the whole
core, may get repeaters where a repair finds one too slow. Each stage reports
the reset's arrival at the reset pins and the worst recovery and removal slack.
The ``axi_clk`` domain's reset reaches 148 registers and is buffered by the
ordinary repairs.


Short revision
--------------

The short revision is the base revision for the case where the north neighbour
takes a strip of 3% of the height, 52.5 um, off the north edge. You do not
synthesize it again: you lay out the base revision's netlist, as it stands after
scan replacement and chain stitching, in the shorter outline with the same flow
scripts, and you hold it to the same sign-off limits. Both revisions are
delivered.

Frozen netlist
~~~~~~~~~~~~~~

The frozen netlist is the base netlist after scan replacement and chain
stitching. The base gpl stage writes it as ``build/base/4_scan.v``, after
global placement and stitching, ahead of the port buffers and without taps. It
holds 32,539 cells, 6,602 of them scan flops, in twelve chains of 587 (ten
chains), 586 and 146 flops.

The netlist is rebuilt by make from the RTL and is not committed. What is
committed is its SHA-256, in ``netlist/pce_base_scan.v.sha256``, with notes on
the base run that wrote it, both generated by

.. code-block:: text

   make frozen-netlist FROZEN_COMMIT=<commit of the base run> FROZEN_RUN=<run name>

The base revision's ``make signoff`` checks its own ``4_scan.v`` against the
digest (``make check-frozen``), so a base rebuild that stitched its chains
differently stops there. You record the digest again only when the base
netlist changes for a reason, and the short revision then starts again from its
floorplan.

Start of the flow
~~~~~~~~~~~~~~~~~

``REVISION=short`` sets ``NETLIST_START`` to ``frozen`` (``flow/config.mk``).
With it:

- There is no synthesis; ``make synth REVISION=short`` fails and says why.
- The floorplan stage is the first stage. It builds the base revision through
  its gpl stage, checks ``build/base/4_scan.v`` against the digest and fails
  on a mismatch, then copies the netlist to ``build/short/1_frozen.v`` and
  reads it.
- The floorplan does no scan replacement, no swap of scan flops for their twins
  without an inverted output and no change to the reset synchronizers, and it
  does not split the tie cells again. ``repair_tie_fanout`` would replace each
  of the 54 ties by a new one of another name, so the stage checks instead that
  each tie drives one load, and fails if any cell of the netlist was added,
  removed or changed before the taps go in.
- The gpl stage does not stitch: the chains keep the base revision's order. The
  base order follows the base placement, so the chains' wires are longer in
  the short revision. Shift runs at 40 ns, where this costs nothing that
  matters.
- Everything after that runs as in the base revision: timing-driven global
  placement, port buffers, the reset tree, repair, clock tree, routing and the
  ECO, which may resize cells and add or remove buffers, and nothing else.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Short
   * - die (um)
     - 2,800 x 1,750
     - 2,800 x 1,697.5
   * - core (um), 25 um margin on the row grid
     - 25.30 27.20 2,774.72 1,724.48
     - 25.30 27.20 2,774.72 1,670.08
   * - rows
     - 624
     - 604
   * - keep-out (um), south-west corner
     - 560 x 350, 4.0%
     - 560 x 350, 4.1%
   * - utilization at the floorplan
     - 41.78%
     - 43.53%
   * - utilization limit
     - 42% plus 3 points of growth
     - 48%

The die keeps its west, south and east edges, and the north edge comes down by
52.5 um. The core keeps its margins; its top row ends 54.4 um lower (20 rows).
The keep-out is the same box in both revisions: no rows, a hard placement
blockage and routing obstructions on met1 to met4 from (0, 0) to (560, 350).

The short floorplan counts 417,936 um2 of cells against 401,827 um2 in the base
floorplan, since the frozen netlist already holds the cells that timing-driven
global placement of the base revision resized and buffered. With 47,591 um2 of
taps and 1,425,753 um2 of macros over 4,344,366 um2 of core less the keep-out,
that gives 43.53%, close to the 43.4% estimated from base-1 and well under the
limit of 48%.

Macro rows
~~~~~~~~~~

The macros are placed afresh by the same floorplan script with the same plan
(``MACROS``): the same rows, orientations, edges and packing sides, at least 60
um apart. The south row stands where it stands in the base revision. The north
row follows the core's top edge, and each SRAM's top edge stays on the SRAM top
grid of 0.8 um plus a multiple of 6.9 um. 52.5 um is not a multiple of 6.9 um,
so the north row moves down by eight grid steps, 55.2 um, and the band between
the rows becomes 55.2 um lower.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - SRAM
     - Top edge, base (um)
     - Top edge, short (um)
     - Gap to the core's top edge, short
   * - tree map, R0, flush
     - 1,718.90
     - 1,663.70
     - 6.38 um, under one grid step (base 5.58 um)
   * - timers, MX, channel
     - 1,663.70
     - 1,608.50
     - 61.58 um channel (base 60.78 um)
   * - group map A, R0, flush
     - 1,718.90
     - 1,663.70
     - 6.38 um (base 5.58 um)

The band of logic between the lowest north SRAM (timers, bottom at 1,191.96 um)
and the highest south SRAM (defect state, top at 504.50 um) is 687.5 um high,
against 742.7 um in the base revision. The x positions, and so the side channels
that carry the address pins, do not change. The power grid script is the same,
and it leaves the same ten unconnected met4 to met5 via spots at the SRAM edges
as in the base revision, with both supplies in one piece.

Pins and keep-out
~~~~~~~~~~~~~~~~~

You place the pins with the same script, and it places the side pins relative
to the base outline:

- West (``rpt_*``, 42 pins) and east (``trg_*``, 34 pins) on met3, in columns
  centred on half the base height, all below 95% of it (1,662.5 um), so below
  the short north edge too: the same shapes at the same coordinates.
- South (136 pins: test, AXI, clocks and resets) on met2 at y = 0: the same
  shapes at the same coordinates.
- North (``frame_strobe``, ``tick``, ``irq``) on met2 at 0.58, 0.62 and 0.66 of
  the width, on the new north edge: the same order, x offsets (1,623.89,
  1,735.67 and 1,847.91 um), layer and depth, 52.5 um lower.

``make check-pins`` (``scripts/check_pins.py``) holds a short database to a base
database, by default ``build/short/9_final.odb`` against
``build/base/9_final.odb``; ``PIN_ODB`` and ``PIN_BASE_ODB`` name others, such as
the placed ones. It fails unless

- both databases exist, the short die keeps the base die's west, south and east
  edges, and both heights are those of ``flow/config.mk``;
- both have the same signal pins, each on the same edge;
- every west, south and east pin has the same shapes on the same layers;
- every north pin has the base shapes moved down by the strip, so the same x
  offset, layer and depth on the new edge, and the north pins keep their order;
- the keep-out is the same box: the hard placement blockage and the met1 to
  met4 obstructions at the die's south-west corner.

Supply pins are not compared. ``make check-pins-bad`` moves ``rpt_valid`` up by
one met3 track in a copy of the short database and shows that the check fails
on it. ``make signoff REVISION=short`` runs ``check-pins`` on the final
databases.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

Both revisions use ``signoff/pce.toml``, which includes the locked limits file
``signoff/pce.limits.toml`` unchanged and one file for the revision,
``signoff/revision-$revision.toml``. You sign off the short revision with

.. code-block:: text

   make signoff REVISION=short

which runs ``signoff run signoff/pce.toml -D revision=short`` into
``build/signoff/pce-short``. The two revision files differ as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Setting
     - ``revision-base.toml``
     - ``revision-short.toml``
   * - ``files.synth``
     - ``build/base/1_synth.v``
     - ``build/short/1_frozen.v``, the frozen netlist as the floorplan stage
       checked it
   * - ``[[inserted]]`` scan
     - ``stage = "layout"``: equivalence holds ``scan_en`` at 0 and leaves the
       scan ports out
     - ``stage = "synthesis"``: the start already holds the scan, so
       equivalence compares the scan paths and the ``scan_out`` ports too; only
       the comparison with the RTL holds ``scan_en`` at 0
   * - ``[frozen]``
     - none
     - ``start`` the frozen netlist, ``keep = ["ports", "logic"]``: only sizes,
       buffers, inverter pairs, clones and swaps of like pins may differ, and
       registers keep their names
   * - ``[[fault]]``
     - none
     - ``moved_pin``: moves a west pin in the short final database, and
       ``make check-pins`` must fail on it

Pins, pin order and outline cannot be frozen against a netlist, and the outline
differs by design, so ``make check-pins`` holds them. The rest of the
configuration, and so every limit, is the same for both revisions.

Building the short revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Run the base revision through its gpl stage, and record the frozen
   netlist's digest with ``make frozen-netlist``, giving the base run's commit
   and name. Commit ``netlist/``.
#. Run ``make signoff REVISION=short``. The first stage checks the frozen
   netlist against its checksum, and the last steps run the floorplan check,
   the kept-pin check and the sign-off on the final database.


Power
-----

The grid has met1 rails, met4 vertical straps outside the macros and the
keep-out, and met5 horizontal straps over the whole die. A macro grid joins each
SRAM's met4 supply pins (``vccd1``, ``vssd1``) to met5. The met5 straps are the
block's supply pins. Static IR drop is held within the block's share (section
`IR drop`_).

Each SRAM counts at least 6 mW. Sign-off takes the power that the SRAM's Liberty
gives for its running clocks and adds a fixed share to each instance. The clock
pin of an unused port is tied low, so it draws nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 14 20 16 14 16

   * - SRAM
     - Macro
     - Liberty per running clock (mW)
     - Running clocks
     - Fixed share (mW)
     - Counted (mW)
   * - tree map
     - 32x512
     - 2.3
     - 1
     - 3.7
     - 6.0
   * - defect state
     - 32x512
     - 2.3
     - 2
     - 3.7
     - 8.3
   * - timers
     - 32x512
     - 2.3
     - 2
     - 3.7
     - 8.3
   * - group map A
     - 32x256
     - 1.6
     - 1
     - 4.4
     - 6.0
   * - group map B
     - 32x256
     - 1.6
     - 1
     - 4.4
     - 6.0
   * - group state
     - 32x256
     - 1.6
     - 2
     - 4.4
     - 7.6
   * - total
     -
     -
     -
     -
     - 42.2


Sizes and margins
-----------------

Pass time
~~~~~~~~~

A pass takes 8 cycles of START, ``POINTS`` cycles of walk with 7 of pipeline up to
``walk_done``, and 256 cycles of resolve with 7 of pipeline up to ``resolve_done``,
so ``POINTS`` + 278 cycles in all. At ``POINTS`` = 512 that is 790 cycles, which
leaves 230 cycles (23%) of the 1,020 cycle frame. ``PASS_CYCLES`` gives the measured figure, and the workload run of
the testbench holds it to the frame.

Drain
~~~~~

Every trigger of pass n must leave before the strobe of pass n + 2, which comes
2,040 cycles after its own. Allowing START 12 cycles more for reports and an
indirect write still in flight, pass n has resolved by cycle 802, and 1,238
cycles remain. In that window the resolver of pass n + 1 holds port 0 of the
group state for 256 cycles, so the drain has 982 cycles of the port. A full bank
of 256 triggers at one link every two cycles needs 512 of them, which leaves 470
cycles (48%). When every group changes in every frame, each frame leaves the
drain 764 cycles of the port (1,020 − 256) for 256 triggers, so it keeps up with
an APS controller that takes a trigger every 2.9 cycles on average. A slower one
causes overruns, from which the pending flags recover.

Reports per frame
~~~~~~~~~~~~~~~~~

Every frame must accept at least 512 reports, one for each point, offered back
to back. At ``POINTS`` = 512 the walk slows the intake for 520 cycles (``POINTS`` +
8), in which it takes at least 260 reports. In the other 500 cycles of the frame
it takes one a cycle. A frame therefore accepts at least 760 reports (1,020 −
(``POINTS`` + 8) / 2), a margin of 248 (48%), less a few
cycles for each indirect access to the defect state and each report that waits
for an earlier one of its point.

Outline
~~~~~~~

The figures below are the planning estimate made before synthesis. The macro
sizes are the kit's. Utilization is the area of cells, taps and macros over the
core area less the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Arithmetic
     - Area (mm2)
   * - three 32x512 SRAMs
     - 3 × 683.1 × 416.54 um
     - 0.854
   * - three 32x256 SRAMs
     - 3 × 479.78 × 397.5 um
     - 0.572
   * - standard cells (about 34,000 as placed)
     - estimate
     - 0.35
   * - taps
     - estimate
     - 0.05
   * - total
     -
     - 1.83

At 42% the core less the keep-out must be 1.83 / 0.42 = 4.36 mm2. A die of 2,765
by 1,728 um (1.6 to 1) with a core margin of 25 um gives a core of 2,715 by
1,678 um, or 4.56 mm2. The keep-out of 553 by 345 um is 0.19 mm2, which is 4% of
the 4.78 mm2 outline. The core less the keep-out is then 4.37 mm2, and
utilization is 41.8%.

The north row holds 1,846 um of macros and two 60 um gaps in the 2,715 um core
width. The south row holds the keep-out, 1,643 um of macros and four gaps within
the 2,765 um die. The central band is 1,678 − 2 × (416.54 + 60) = 725 um high.

The later revision takes a strip of 3% of the height (51.8 um) off the north
edge. The core becomes 2,715 by 1,626 um (4.42 mm2), 4.22 mm2 less the keep-out,
and utilization rises to 43.2% against a limit of 48%. The band is then 673 um
high, and the keep-out stays in its corner at 4.1% of the shorter outline.

Outline from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run base-1 synthesized the complete RTL for the first time, and run base-5
repeated the arithmetic with the area-mapped netlist that the flow now uses.
With the die width W = 1.6 H, a core margin m of 25 um and a keep-out of 0.2 W by
0.2 H in the south-west corner, the core less the keep-out is
(W - 2m)(H - 2m) - (0.2 W - m)(0.2 H - m). Cells after scan replacement, taps and
macros must fill 42% of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - base-1
     - base-5
   * - cells after scan replacement (um2)
     - 413,101
     - 399,373
   * - taps (um2)
     - 48,209
     - 50,081
   * - macros (um2)
     - 1,425,753
     - 1,425,753
   * - die for 42% (um)
     - 2,799.8 x 1,749.7
     - 2,789.4 x 1,743.4

The die is fixed at 2,800 by 1,750 um with a keep-out of 560 by 350 um, which is
4.0% of the outline. The floorplan of base-5 gives 41.7% utilization. Placement
adds repair buffers, and the clock tree adds its buffers, so the placed figure
is about one point higher. The short revision takes 3% of the height, 52.5 um,
off the north edge and leaves 2,800 by 1,697.5 um, where the same cells give
about 43.4%, below its 48% limit.

Timing
~~~~~~

At the slow corner (ss, 1.60 V, 100 C) the core period of 11.95 ns less 0.36 ns
of setup uncertainty leaves 11.59 ns, and 5% OCV takes about 0.5 ns more. A flop
with a scan multiplexer costs about 0.8 ns of clock-to-output and setup, and a
mux4 or a full adder about 1.2 ns, so a stage holds about 11 ns of logic. A
512-way lookup with its select fan-out takes about 7 ns, which is why every
lookup has two stages. Hold uncertainty is 50 ps. Paths between the two clocks
add the clock port skew limit to both.

Each port budget is the delay outside the block, counted from the mean clock
arrival at the port registers. What is left inside after the uncertainty holds
one flop and a buffer beside the pin.

.. list-table::
   :header-rows: 1
   :widths: 28 18 26 28

   * - Interface
     - Period (ns)
     - Outside budget (ns)
     - Left inside (ns)
   * - defect reports
     - 11.95
     - 4.8 (40%)
     - 6.8
   * - ``frame_strobe``, ``tick``, ``irq``
     - 11.95
     - 5.4 (45%)
     - 6.2
   * - triggers
     - 11.95
     - 6.5 (54%)
     - 5.1
   * - AXI4-Lite
     - 23.90
     - 12.0 (50%)
     - 11.5

The trigger interface is the tightest, and ``trg_ready`` spends its 5.1 ns on
the load enable of the output stage beside its pins, as ``s_axi_bready`` and
``s_axi_rready`` do with their 11.5 ns.

The SRAMs have a typical Liberty view only, derated by 10% early and late. Its
tables for the address and mask pins end at an input transition of 0.04 ns,
which no cell can drive at the slow corner. The flow holds those pins to
0.5 ns, and the ECO stage fails while any is over that on the extracted
layout. The SRAM's setup and hold times at these pins are therefore
extrapolated from the last points of its tables, by up to 12 times their range,
and the SRAM timing figures carry that uncertainty on top of the derate. The
sign-off limit on these pins is the design's 1.5 ns, because an SDC read by
OpenSTA can bound the transition of the design, its ports and its clocks but not
of a single instance pin.


IR drop
~~~~~~~

The block's share of the static drop is 3% of the supply on each rail, measured
from its met5 pins at the power of the workload run. At the typical corner,
where that power is taken, this is 3% of 1.80 V, or 54 mV. The SRAMs alone count
42.2 mW of the power. The chip's own drop to the block's pins adds to the
block's share, so the two levels share the chip's limit.


Unit boundaries
---------------

Every core unit also has ``input logic clk, rst_n``, where ``rst_n`` is the
synchronized core reset used as an asynchronous flop reset. Pulses are one cycle
wide. An arrow separates a request from its result.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Signals
   * - ``pce_status #(POINTS)``
     - ``test_mode``, ``write_enable``, ``write_point[8:0]``,
       ``write_status[3:0]`` (``{sf_server, sf, sd, wtr}``), ``parent_point[8:0]``
       → ``parent_sf_server``, ``member_point[4:0][8:0]`` →
       ``member_status[4:0][2:0]`` (``{sf, sd, wtr}``)
   * - ``pce_walker #(POINTS)``
     - ``walk_start`` (pulse), ``apply_tick`` (level, stable during the walk),
       ``wtr_unit[9:0]``, ``walk_active``, ``walk_done`` (pulse one cycle after
       the last status write), ``sweep_done``, tree map port 0
       (``tree_enable``, ``tree_write``, ``tree_addr[8:0]``,
       ``tree_wdata[31:0]``, ``tree_rdata[31:0]``), timers port 0
       (``timers_enable``, ``timers_write``, ``timers_addr[8:0]``,
       ``timers_wdata[31:0]``, ``timers_rdata[31:0]``), timers port 1
       (``timers_read_enable``, ``timers_read_addr[8:0]``,
       ``timers_read_data[31:0]``), defect read request
       (``defect_read_enable``, ``defect_read_point[8:0]``) with
       ``defect_read_data[31:0]`` (the defect SRAM's ``p1_rdata``),
       ``late_query_point[8:0]`` → ``late_flag``, ``status_write_enable``,
       ``status_write_point[8:0]``, ``status_write_status[3:0]``,
       ``parent_point[8:0]`` → ``parent_sf_server``, indirect
       (``ind_tree_request``, ``ind_timers_request``, ``ind_write``,
       ``ind_addr[8:0]``, ``ind_wdata[31:0]`` → ``ind_tree_done``,
       ``ind_timers_done``, ``ind_rdata[31:0]``)
   * - ``pce_intake #(POINTS)``
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[39:0]``, ``frame_start`` (pulse
       in the cycle after the edge that samples an accepted strobe),
       ``second_boundary`` (pulse), ``persist[2:0]``, ``deg_threshold[15:0]``,
       ``deg_seconds[3:0]``, ``defect_mask[4:0]``, ``walk_active``,
       ``defect_read_enable``, ``defect_read_point[8:0]``,
       ``late_query_point[8:0]`` → ``late_flag``, defect port 0
       (``defect_enable``, ``defect_write``, ``defect_mask[3:0]``,
       ``defect_addr[8:0]``, ``defect_wdata[31:0]``, ``defect_rdata[31:0]``),
       defect port 1 (``defect_read_port_enable``,
       ``defect_read_port_addr[8:0]``, ``defect_read_port_data[31:0]``),
       indirect (``ind_request``, ``ind_write``, ``ind_addr[8:0]``,
       ``ind_wdata[31:0]`` → ``ind_done``, ``ind_rdata[31:0]``),
       ``pre_strobe_pending`` (a report seen by the latest accepted strobe is not
       yet written), ``sweep_done``, ``report_accepted`` (pulse),
       ``report_dropped`` (pulse)
   * - ``pce_resolver``
     - ``resolve_start`` (pulse), ``bank``, ``resolve_done`` (pulse after the
       last result), map A port 0 (``map_a_enable``, ``map_a_write``,
       ``map_a_addr[7:0]``, ``map_a_wdata[31:0]``, ``map_a_rdata[31:0]``), map B
       port 0 (``map_b_*`` alike), ``state_read_enable``,
       ``state_read_addr[7:0]``, ``state_read_data[31:0]`` (group state port 1),
       ``member_point[4:0][8:0]`` → ``member_status[4:0][2:0]``,
       ``result_valid``, ``result_group[7:0]``, ``result_request[3:0]``,
       ``result_signal[2:0]``, ``result_class[2:0]``, ``result_changed``,
       indirect (``ind_request``, ``ind_write``, ``ind_addr[7:0]``,
       ``ind_wdata_a[31:0]``, ``ind_wdata_b[31:0]`` → ``ind_done``,
       ``ind_rdata_a[31:0]``, ``ind_rdata_b[31:0]``)
   * - ``pce_orderer``
     - ``test_mode``, ``frame_start`` (pulse), ``pass_bank``,
       ``pass_number[5:0]``, ``resolve_done``, ``result_*`` (as above), group
       state port 0 (``state_enable``, ``state_write``, ``state_mask[3:0]``,
       ``state_addr[7:0]``, ``state_wdata[31:0]``, ``state_rdata[31:0]``),
       indirect (``ind_request``, ``ind_write``, ``ind_addr[7:0]``,
       ``ind_wdata[31:0]`` → ``ind_done``, ``ind_rdata[31:0]``), ``trg_valid``,
       ``trg_ready``, ``trg_data[31:0]``, ``sweep_done``, ``overrun`` (pulse),
       ``trigger_sent`` (pulse on a trigger handshake), ``bank_busy[1:0]`` (the
       bank holds triggers)
   * - ``pce_regs #(POINTS)``
     - ``test_mode``, ``frame_strobe``, ``tick``, ``irq``, axi side
       (``axi_request``, ``axi_write``, ``axi_addr[11:0]``, ``axi_wdata[31:0]``,
       ``axi_wstrb[3:0]`` from axi flops → ``axi_ack``, ``axi_error``,
       ``axi_rdata[31:0]`` from core flops), ``core_down`` (no new request is
       taken while it is 1), pass control (``frame_start``, ``pass_bank``,
       ``pass_number[5:0]``, ``walk_start``, ``apply_tick``, ``resolve_start``,
       ``second_boundary``), inputs ``walk_active``, ``walk_done``,
       ``resolve_done``, ``intake_sweep_done``, ``walker_sweep_done``,
       ``orderer_sweep_done``, ``pre_strobe_pending``, ``overrun``,
       ``trigger_sent``, ``report_accepted``, ``report_dropped``,
       ``bank_busy[1:0]``, settings ``persist[2:0]``, ``deg_threshold[15:0]``,
       ``deg_seconds[3:0]``, ``defect_mask[4:0]``, ``wtr_unit[9:0]``, indirect
       engine (``ind_tree_request``, ``ind_defect_request``,
       ``ind_timers_request``, ``ind_maps_request``, ``ind_state_request``,
       ``ind_write``, ``ind_addr[8:0]``, ``ind_wdata[31:0]``,
       ``ind_wdata_b[31:0]``, with ``ind_tree_done``, ``ind_defect_done``,
       ``ind_timers_done``, ``ind_maps_done``, ``ind_state_done``,
       ``ind_tree_rdata``, ``ind_defect_rdata``, ``ind_timers_rdata``,
       ``ind_maps_rdata_a``, ``ind_maps_rdata_b``, ``ind_state_rdata`` back)
   * - ``pce_axi``
     - ``axi_clk``, ``rst_n`` (the synchronized axi reset), the ``s_axi_*`` pins,
       ``axi_request``, ``axi_write``, ``axi_addr[11:0]``, ``axi_wdata[31:0]``,
       ``axi_wstrb[3:0]`` out, ``axi_ack``, ``axi_error``, ``axi_rdata[31:0]``,
       ``core_down`` in (core flops)
   * - ``pce_reset_sync``
     - ``clk``, ``reset_n`` (raw), ``test_mode`` → ``reset_sync_n``
   * - ``pce_clock_gate``
     - ``clk``, ``enable``, ``test_mode`` → ``gated_clk``


References
----------

* ITU-T G.798, Characteristics of optical transport network hierarchy equipment
  functional blocks.
* ITU-T G.808.1, Generic protection switching, linear trail and subnetwork
  protection.
* ITU-T G.873.1, Optical transport network, linear protection.
