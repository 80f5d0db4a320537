Kirkwall-TRK plan
=================

Kirkwall-TRK is the tracking baseband of a multi-band GNSS receiver. It takes
four bands of 2-bit I/Q samples at 100 MS/s, keeps the last 164 us of them in
a ring, and feeds them to four tracking clusters. Each cluster tracks 64
channels with a correlator and a three-slot VLIW engine that runs the loop
filters. The design is built in ASAP7 at 900 MHz (SS, 0.63 V, 100 C) as one
hardened cluster partition (``trk_cluster``) placed four times around a
top-level spine (``trk_top``).

Ports, registers and protocols are in the interface document. This document
covers the engine, the correlator, the top's data flow, and the sizes, floorplan,
clocking and budgets that follow from them.

The RTL was frozen at commit ``a59798f`` and changed after the first full pass
for the reset distribution (review findings C1 and C2) and the weaknesses W1
and V3. It was frozen again at commit ``9cf5f3b``, then changed for release
1.2 to recover the partition's area (review findings A1 to A13), because the
partition synthesized 20% over its estimate of 26,000 cells. It is frozen again
at commit ``d2febbd``. A later change to the RTL needs a reason from a sign-off report, a review
finding or a failing test, and its commit names that reason.

Engine
------

The engine issues one 128-bit bundle per cycle from the firmware SRAM (256
bundles). A bundle holds three instruction slots and a control word:

=========  ========  ===================================================
Bits       Slot      Contents
=========  ========  ===================================================
31:0       0         integer and branch instruction, RV32E encoding
63:32      1         multiply-accumulate instruction
95:64      2         load/store or coprocessor instruction
127:96     control   hardware-loop instruction
=========  ========  ===================================================

There are 16 registers of 32 bits (``x0`` reads as zero). Slots 0, 1 and 2
each read two registers and write one, so the register file has six read and
three write ports.

Pipeline
~~~~~~~~

==========  ===============================================================
Stage       Work
==========  ===============================================================
F           the next bundle address goes to the firmware SRAM
D           the bundle is read out, decoded, registers read, bypass chosen;
            a slot-2 address goes to the loop-filter SRAM at the end of D
X           slot 0 executes and resolves branches; slot 1 forms the partial
            products; slot 2 reads or merges its 64-bit word
M           slot 1 adds the accumulator (slot 1 only)
==========  ===============================================================

Slot-0 results, load data and ``POP`` data are written at the end of X and are
bypassed to all six operands of the next bundle. A slot-1 result is written at
the end of M and reaches the bundle after next by bypass. These cases hold a
bundle in D:

=========================================================  ================
Producer in bundle n, consumer                              Cycles held
=========================================================  ================
slot 1, any operand of bundle n+1                           1
slot 1, slot-2 address of bundle n+1                        2
slot 1, slot-2 address of bundle n+2                        1
load or ``POP``, slot-2 address of bundle n+1               1
second store to a bank whose write buffer is full           1
coprocessor queue empty (``POP``) or full (``UPD*``,        until it is not
``MPUSH``)
=========================================================  ================

A hold counts the register that bundle n writes, even where bundle n+1 writes
it too.

Only slot-0 results are forwarded into a slot-2 address, because a loaded or
accumulated value would have to pass an SRAM read and an adder before the
SRAM address pin in one cycle. While a bundle is held, the bundle behind it is
held too, and no bundle enters X.

A taken branch or jump resolves in X and squashes the two bundles behind it
(in D and F), so it costs two cycles. There are no delay slots.

Addresses
~~~~~~~~~

Bundle addresses are 8 bits. Slot 0 sees byte addresses, so bundle a is at
byte address ``16a``, and the firmware is 4 KiB. A branch or ``JAL`` goes to
bundle ``(16 PC + imm)[11:4]``, ``JALR`` to ``(rs1 + imm)[11:4]``, and the
link value is ``16 (PC + 1)``, which is ``0x1000`` at bundle 255. ``AUIPC``
gives ``16 PC + (imm << 12)``.

The loop-filter state is 4 KiB in two banks of 256 words of 64 bits. Slot 2
uses byte addresses: bank ``a[11]``, 64-bit word ``a[10:3]``, half ``a[2]``
(0 is bits 31:0). Bits 1:0 and 31:12 are ignored. The host sees the same
words at word address ``0x400 + a[11:2]``.

Slot 0
~~~~~~

Slot 0 executes the RV32E base instructions ``LUI``, ``AUIPC``, ``JAL``,
``JALR``, ``BEQ``, ``BNE``, ``BLT``, ``BGE``, ``BLTU``, ``BGEU``, ``ADDI``,
``SLTI``, ``SLTIU``, ``XORI``, ``ORI``, ``ANDI``, ``SLLI``, ``SRLI``,
``SRAI``, ``ADD``, ``SUB``, ``SLL``, ``SLT``, ``SLTU``, ``XOR``, ``SRL``,
``SRA``, ``OR`` and ``AND``. ``EBREAK`` (``0x00100073``) halts the engine once
it reaches X: younger bundles are squashed and ``STATUS`` bit 1 is set. Every
other encoding, loads and stores included, executes as no operation. Only bits
3:0 of each register field are used. The no-operation bundle word is
``0x00000013``.

Slot 1
~~~~~~

Slot 1 multiplies two signed 16-bit halves into a 32-bit product P and keeps a
32-bit accumulator ``ACC``, which is reset to 0.

=======  ========================================================
Bits     Field
=======  ========================================================
1:0      op: 0 none, 1 ``MUL``, 2 ``MAC``, 3 ``MSU``
5:2      rd
9:6      rs1
13:10    rs2
14       half of rs1: 0 bits 15:0, 1 bits 31:16
15       half of rs2
31:16    zero
=======  ========================================================

``MUL`` sets ``ACC`` and rd to P, ``MAC`` to ``ACC + P`` and ``MSU`` to
``ACC - P``, all modulo 2^32. With rd = ``x0`` only ``ACC`` changes.
Back-to-back ``MAC`` instructions run at one per cycle, since the accumulator
is added in M.

Slot 2
~~~~~~

=======  ========================================================
Bits     Field
=======  ========================================================
3:0      op
7:4      rd
11:8     rs1
15:12    rs2
16       last (``MPUSH`` only)
31:17    zero
=======  ========================================================

====  ==========  ====================================================================
Op    Name        Operation
====  ==========  ====================================================================
0     ``NOP``
1     ``LW``      rd = loop-filter word at byte address rs1
2     ``SW``      loop-filter word at byte address rs1 = rs2
3     ``POP``     rd = next word of the record queue; waits while it is empty
4     ``UPDC``    carrier rate update: channel rs1[5:0], generation rs1[6], rate rs2
5     ``UPDK``    code rate update: channel rs1[5:0], generation rs1[6], rate rs2
6     ``MPUSH``   measurement word ``{rs2, rs1}``, ending the record if bit 16 is set;
                  waits while the port is not ready
7     ``IRQ``     sets ``IRQ_STATUS`` bit 1
8-15              no operation
====  ==========  ====================================================================

The SRAMs have no write mask, so ``SW`` reads the 64-bit word in X and leaves
the merged word in a one-entry write buffer per bank. The buffer is written to
the SRAM in the next cycle in which slot 2 leaves that bank idle. A load of the
buffered word is served from the buffer. A second store to the same bank while
the buffer is full waits one cycle, in which the buffer is written.

Hardware loops
~~~~~~~~~~~~~~

========  ==========================================================
Bits      Field of the control word
========  ==========================================================
7:0       end: address of the last bundle of the body
19:8      count: iterations (0 runs the body once, as 1 does)
29:20     zero
31:30     op: 0 none, 1 set loop 0, 2 set loop 1, 3 none
========  ==========================================================

A loop instruction in the bundle at address p sets the loop's start to p+1,
its end and its remaining count, which makes it active. Fetch forms each next
address from the address A just sent to the SRAM:

1. If loop 0 is active, ``A`` is its end and its count is above 1, the next
   address is loop 0's start and its count falls by one.
2. Otherwise, if loop 0 is active and ``A`` is its end, loop 0 ends (count 0).
   Whether or not it ends, if loop 1 is active, ``A`` is its end and its count
   is above 1, the next address is loop 1's start and its count falls by one.
   If loop 1 is active and ``A`` is its end with a count of 1, loop 1 ends.
3. Otherwise the next address is ``A + 1``.

Loop 0 is therefore the inner loop when both end on one bundle. The loop
fields decoded in D feed this compare directly, so a body of one bundle right
after its loop instruction works. Fetch counts in a speculative copy. Each
bundle that reaches X without being squashed commits its effect on the counts,
and a squash restores the speculative copy from the committed one. A loop stays
active after a branch out of its body. Starting or halting the engine ends
both loops.

Halt and start
~~~~~~~~~~~~~~

Writing ``CTRL.RUN`` = 0 stops fetch. Bundles in F and D are discarded,
bundles in X and M complete, and the write buffers are written to the SRAMs
before ``STATUS`` bit 0 is set. Writing ``RUN`` = 1 while halted starts fetch
at ``START_PC`` with both loops ended. A write of ``RUN`` = 1 after a write of
0 starts fetch at ``START_PC`` whether or not the halt has completed.
Registers and ``ACC`` keep their values.
After a core reset the engine is halted and ``ACC`` is 0. Registers ``x1`` to
``x15`` are not reset, so firmware writes each register before it reads it.

Correlator
----------

The correlator wipes carrier and code off 16 samples of one channel per cycle
into TAPS complex taps. TAPS is a parameter of the partition, from 3 to 7. It
moves the partition's size more than anything else, and is set to 3, which
brings the partition nearest its estimate of 26,000 cells. The first synthesis
of the whole partition gave these counts (run record "Sizing the partition by
its tap count"). The cuts of release 1.2 took the count at ``TAPS = 3`` from
31,284 to 26,619 cells (run record "Area recovery for release 1.2").

=====  ======
TAPS   Cells
=====  ======
3      30,342
5      32,728
7      35,611
=====  ======

Sample buffer
~~~~~~~~~~~~~

The sample buffer is two 256x64 banks. Each bank holds 64 rows of all four
bands: the word for row slot s and band b is at address ``{s[5:0], b}``.
Accepted rows fill slots in order, and slot 64 starts the other bank, so a
bank holds consecutive rows. When a bank is full and the correlator is idle,
the bank is processed. When processing ends, its 64 row slots are freed and
64 ``bw_credit`` pulses follow, one per cycle. The first row of each bank is
recorded so that each word has a sample time.

Channel scheduling
~~~~~~~~~~~~~~~~~~

For a full bank the scheduler visits every enabled channel in increasing order.
For each one it reads the channel's NCO row and accumulator row, runs 64
updates back to back over that channel's band (one update per cycle) and
writes both rows back. The next channel is chosen during the current run. Its
NCO row is read in the last two cycles of that run and taken by U0 from the
SRAM's output, and its accumulator row is read when its first update reaches
U3, so U4 takes it from the SRAM's output too. A change of channel therefore
costs no cycles. This relies on an SRAM holding its read data until its next
access. If another access displaces the NCO row from the SRAM's output before
the job starts, the row is read again. A channel's rows are never read while a
newer copy is in flight. When the next channel is the one
still running (one enabled channel, or the first channel of the next bank), the
pipeline carries on from its own state. Enables are sampled when a channel is
chosen.

Channel NCO row
~~~~~~~~~~~~~~~

Word i of a row is bits ``32i+31:32i``.

======  =======  ===============================================================
Word    Bits     Field
======  =======  ===============================================================
0       31:0     carrier phase, cycles x 2^32
1       31:0     carrier rate, added per sample
2       31:0     code phase fraction, chips x 2^32
3       31:0     code rate, chips per sample x 2^32, below 2^31
4       15:0     chip index n, of the chip that holds code phase 0 of the next word
4       31:16    code length L in chips, 16 or more
5       15:0     chip window: bit j is the chip at index n - 4 + j
5       29:16    code generator G1 state, at chip n + 12
5       31:30    band
6       13:0     code generator G2 state, at chip n + 12
6       27:14    G1 feedback mask
7       13:0     G2 feedback mask
7       27:14    G2 initial state (G1 starts from all ones)
======  =======  ===============================================================

The correlator ignores unused bits and writes them back as 0. Chip indexes
count modulo L. The accumulator row holds tap k's sums in word k: I in bits
31:16 and Q in bits 15:0. Words TAPS to 7 are unused: the correlator ignores
them and writes them back as 0.

Code generator
~~~~~~~~~~~~~~

Each chip of the code is the XOR of the low bits of two 14-bit Galois shift
registers G1 and G2. One step of a register s with mask m is
``s = (s >> 1) ^ (s[0] ? m : 0)``. Chip 0 of every code period comes from G1 =
``14'h3FFF`` and G2 = its initial state. A chip bit 0 is the value +1 and a 1 is
-1.

Update
~~~~~~

An update takes one band word (samples t = 0 to 15) of one channel.
Arithmetic on phases is modulo 2^32 unless stated.

1. Carrier wipe-off. The carrier phase of sample t is
   ``phi_t = phi + t * omega``, and its octant is ``k = phi_t[31:29]``. With
   ``COS = {2, 1, -1, -2, -2, -1, 1, 2}`` and ``SIN = {1, 2, 2, 1, -1, -2, -2,
   -1}`` indexed by k, the wiped sample is ``I' = I COS + Q SIN`` and
   ``Q' = Q COS - I SIN``.
2. Code positions. The code position of sample t in quarter chips is
   ``q_t = (f + t * rho) >> 30``, computed without wrapping (36 bits). Tap k
   (0 to TAPS-1) looks at position ``p = q_t + (k - (TAPS-1)/2) * s``, where s
   is 1, 2 or 4 quarter chips as ``TAP_SPACING`` gives. Tap (TAPS-1)/2 is the
   prompt tap, higher taps are early and lower taps late. The chip that tap k
   uses is bit ``floor(p / 4) + 4`` of the chip window.
3. Sums. Each tap adds ``I' * c`` and ``Q' * c`` (c = +1 or -1) over the word
   to its 16-bit I and Q accumulators, which wrap.
4. Dump. The prompt chip at sample position t is
   ``n + ((f + t * rho) >> 32)``, for t = 1 to 16, where position 16 is sample 0
   of the next word. If it reaches L, the first such t is t_d, where a new code
   period starts. The sums of samples before t_d are added to the
   accumulators, which are then sent as a dump record, and the accumulators
   restart with the samples from t_d on. With t_d = 16 the whole word belongs
   to the old period and the accumulators restart at zero, so a period that
   starts exactly on a word boundary is dumped too.
5. Epoch. If a pending epoch's sample time is ``16 r + t_e`` for this word's
   row r, an epoch record is sent with the channel's state at sample t_e: the
   carrier phase ``phi + t_e * omega``, the code phase fraction
   ``(f + t_e * rho) mod 2^32`` and the chip index
   ``(n + ((f + t_e * rho) >> 32)) mod L``.
6. Advance. With ``a = (f + 16 rho) >> 32`` (0 to 8 chips), the row becomes
   ``phi + 16 omega``, ``(f + 16 rho) mod 2^32``, ``(n + a) mod L``, and the
   window shifts down by a with the next a chips from the generator entering at
   the top. The generator steps a times, restarting from its initial states
   after chip L-1.

Records
~~~~~~~

The correlator writes records to a 16-word record queue, which slot 2 reads
with ``POP``. A run waits while the queue lacks room for a whole record. In
one update the dump record comes before the epoch record. While the engine is
halted the queue is emptied and records are discarded, so a halted engine
never stops the correlator. Records are kept or discarded whole: the choice is
made at a record's first word, so a record that the correlator started while
the engine was halted is discarded whole even if the engine starts before its
last word.

An update that can produce a record (one whose word holds a pending epoch, or
whose prompt chip is within 8 chips of L) is issued only when no other such
update is in flight and the queue has room for both records, and the cycle
behind it is left empty, because the tap sums pass twice (before and after the
dump). A word counts as able to dump when its prompt chip is within 8 chips of
L, because the exact test needs the advance that the pipeline computes later.
For a GPS C/A code (about 0.16 chips per word) that is about 50 words in each
6,250-word period, which cost about 2 to 3% of the correlator's cycles, so a
replay burst runs at about 0.96 updates per cycle.

==========  ==========================================================================
Word        Dump record
==========  ==========================================================================
0           bits 31:28 = 1, bit 24 = generation, bits 21:16 = channel, bits 7:0 = TAPS
1 to TAPS   tap k-1: bits 31:16 = I, bits 15:0 = Q
==========  ==========================================================================

==========  ==========================================================================
Word        Epoch record
==========  ==========================================================================
0           bits 31:28 = 2, bit 24 = generation, bits 21:16 = channel, bits 7:0 = 3
1           carrier phase at the epoch sample
2           code phase fraction at the epoch sample
3           bits 15:0: chip index at the epoch sample
==========  ==========================================================================

A pending epoch is retired once the bank that holds its sample has been
processed, or when the bank being started lies wholly after its sample. A bank
that straddles a resync can give wrong sample times, so the host restarts its
channels after a resync.

Rate updates
~~~~~~~~~~~~

``UPDC`` and ``UPDK`` write a four-entry update queue. The update at the head
of the queue is carried out as soon as it can be, and never waits for the
correlator to reach its channel. It goes into every copy of the channel's rows
that the correlator holds, and into the SRAM row only if the correlator holds
none (a channel that runs again straight after its own run has two copies, in
the run and in the write-back register):

======================================================  =====================================================
Channel of the head update                              Outcome
======================================================  =====================================================
disabled, or its generation bit differs from the        removed without effect
update's
chosen as the next job, not yet running                 the rate is written into the NCO row in the SRAM, as
                                                        below. The job waits while the update is at the head
                                                        and reads its row again
running, or chosen again while running                  the rate is used from the next word that enters the
                                                        update pipeline, and is written back with the row
rows waiting for write-back                             the rate replaces word 1 or 3 in the write-back
                                                        register
not in the correlator                                   the rate is written into the NCO row in the SRAM, as
                                                        a read-modify-write in two reserved cycles
======================================================  =====================================================

The first row that applies decides.

An update that reaches the head therefore takes a few cycles at most, whatever
the correlator is doing. The rule matters because the correlator can wait for
room in the record queue, which only the engine empties: if an update had to
wait for its channel's next run, an engine stalled on a full update queue and a
correlator stalled on a full record queue would wait for each other. With a
dump rate of a few per bank, that happened within one bank.

Channel enables
~~~~~~~~~~~~~~~

A channel's generation bit toggles each time its enable is set. Records carry
it, and ``UPDC`` and ``UPDK`` must carry the bit of the record that they are
built from, so an update built from a record of an earlier enable is dropped.
A record carries the generation bit that its channel had when its job was
chosen. One bit tells the current enable only from the one before. The cluster
therefore refuses an enable while anything of the enable before the previous
one can remain. Something of a channel can remain while

* it is chosen as the next job, running, or waiting for write-back,
* a record of any channel is being built (from the issue of an update that can
  produce a record, whether it does or not) or waits in the record queue,
* the engine holds a record, from its first ``POP`` until it waits at a ``POP``
  on the empty record queue or halts, or
* an update of any channel waits in the update queue.

A channel whose enable is set while something of it can remain is marked, and
the mark clears in the first cycle in which nothing of it can remain. A write
to ``CHAN_EN0`` or ``CHAN_EN1`` that would set the enable of a marked channel
is refused with ``host_error`` and changes no enable. For example, with a dump
record of channel 5 waiting in the record queue, the host can disable and
enable channel 5 once (generation 1, marked); a second disable is accepted, and
the enable after it is refused until the engine has taken the record and waits
for the next one. The old record still carries generation 0, so the updates
built from it are dropped. Halting the engine empties the record queue and
ends the held record, so the marks clear within a few cycles of a halt.

Firmware issues the updates that it builds from a record before it waits for
the next record, since the engine counts as holding a record only until then.

Top data flow
-------------

The sample capture runs on ``sample_clk``. It registers the pins, builds a
256-bit row every 16 samples, and toggles a flag when a row is complete. The
row register stays unchanged for the next 16 sample clocks, so the core side
synchronizes only the flag and then copies the whole row (a qualified
crossing). While either side is in reset, the core side follows the
synchronized flag without taking a row, so a reset of one side never produces
a row that was not sampled.

In the core domain each row gets the next row index, is written to the ring
and is offered to the broadcast unit. The broadcast unit sends it to every
cluster that expects it and holds a credit, and its replay engine serves
clusters that have fallen behind from the ring. At one live row every 144
cycles and four cycles per row, live traffic uses under 3% of the broadcast
cycles, so a cluster that lags catches up at up to 36 rows per live row.

The timebase counts rows, issues epochs and drives ``timemark``. The epoch
strobe passes one hub register and the top's output register for each cluster
on its way to the four clusters' input registers, so all four take it three
cycles after the timebase, the most that the requirements allow.

The measurement gather takes records from the four clusters over their
skid buffers into the 512-word FIFO that the host reads. The AXI bridge turns
host accesses into top register accesses or requests on the clusters' host
ports.

Rates
-----

Live tracking needs 64 channels x 6.25 M band words per second = 400 M
updates per second in each cluster, against 900 M cycles, so the correlator is
44% busy. A bank spans 64 x 144 = 9,216 cycles of live data and takes 64 x 64
= 4,096 cycles to process. During replay the broadcast fills a bank in 256
cycles, well within the 4,096 that the other bank takes, so the correlator runs
at one update per cycle until the cluster has caught up.

Sizes
-----

The cluster's area follows from the 56% utilization that the requirements set,
counted as cells, taps and macros over the core area. The first estimate took
26,000 cells at about 0.13 um2 with 10% for scan, tree and repair. The sizes
below are corrected from the partition of release 1.2 (run record "Area
recovery for release 1.2"), whose 26,619 synthesized cells average 0.156 um2
with their scan flops, and to which routing adds 15% for the clock tree, the
clock gates' branches and repair.

=================================================================  ==========
Item                                                               um2
=================================================================  ==========
macros: 1 x 256x128 (16.72 x 84.0) + 4 x 256x64 (16.72 x 42.0) +   7,326
2 x 64x256 (33.25 x 46.8)
cells: 26,619 at 0.156 um2 with scan flops, plus 15% for tree,     4,778
clock gates and repair
taps                                                               83
core at 56%                                                        21,760
=================================================================  ==========

At 1.5:1 in portrait that is about 120 x 180 um. The floorplan derives the
outline from the netlist in the same way and gives a core of 119.61 x 179.28
um (56.8%) and a die of 120.69 x 180.36 um. The top's core is two cluster
columns and the 87 um spine wide (2 x 120.69 + 87.05 = 328.43 um) and two
cluster rows and a channel of under 10 um high (370.71 um), which gives a die of
329.51 x 371.79 um (0.1225 mm2).

Floorplan
---------

The master cluster is drawn for the south-west slot, with the spine to its
east. Its pins sit on the east edge, in the 60 um nearest the die centre, on
M4 and M6. The two sample-buffer SRAMs and the correlator sit next to the pins,
and the NCO and accumulator SRAMs lie along the north edge. The firmware SRAM
and the two loop-filter SRAMs stand along the west edge with their pins facing
east, and the engine's register file and bypass lie in the macro-free region
beside them.

The four placements are R0 (``u_cluster0``, south-west), MX
(``u_cluster1``, north-west), MY (``u_cluster2``, south-east) and R180
(``u_cluster3``, north-east), so every pin group faces the die centre. Because
the partition is mirrored, its pins and budgets are written once and hold in
all four placements.

The spine runs the full die height between the two cluster columns. The four
ring SRAMs fill its north half in two columns with their pins facing a 16 um
routing channel between them. The hub (capture, broadcast, timebase and
gather) sits at the die centre. The measurement FIFO and the AXI bridge fill
the south half, next to the south edge, where the AXI, ``irq`` and
``timemark`` pins are. The sample pins enter the west edge in the channel
between the two western clusters and run along it to the hub.

Layers
------

Partitions route signals on M1 to M6 and end their power grid on M6, where
their supply pins are. The top routes signals up to M7 and crosses partitions
on M7 only. M8 and M9 carry the top's grid, joined to the partitions' and the
spine's M6 straps by M7 straps.

The SoC feeds each rail through one via point every 40 um on M9. Each
partition draws about 46 mW over 21,800 um2 (2.1 W/mm2), and the 3% static drop
per rail is shared as 1.0% inside the partition and 2.0% at the top. At the
top the current spreads from the feed points along M9 and M8 and comes down to
the partitions' M6 pins through M7, so those three layers set the top's drop.
M8 and M9 are 2 um straps (the widest the rules allow) every 10 um per rail,
and M7 has 0.544 um straps every 5.4 um per rail, which leaves about four
fifths of M7 to the signals that cross the partitions. With M7 straps every
10.8 um and 1.6 um M8 and M9 straps every 20 um, the top dropped 2.5%.

Clocking
--------

``core_clk`` (900 MHz) clocks the clusters and the top's core domain.
``axi_clk`` is ``core_clk`` divided by two in the SoC and arrives on its own
pin. Its rising edges coincide with ``core_clk`` rising edges at the pins, so
paths between the two domains are timed as synchronous paths, and the bridge's
two halves exchange levels rather than pulses, so that no transfer depends on
which ``core_clk`` edge is aligned. ``sample_clk`` (100 MHz) is asynchronous.
Its only crossing is the row hand-off, which is a toggle synchronizer with the
data held stable.

The clock trees are built per level. The top's tree allows for the clusters'
insertion delay, so that the registers on both sides of each partition port
are clocked within the skew that sign-off allows. The SRAM clock pins hang on
the register tree, not on a tree of their own.

Timing budget
-------------

At SS the period is 1,111 ps. With RVT scan flops (SDFHx1, 99 ps clock to
output and 36 ps setup), 35 ps of uncertainty and the 5% derate, 892 ps is
left for logic between flops and 874 ps into an SRAM pin. An SRAM read takes
about 240 ps and its setup about 55 ps with the 10% derate that its typical-only
view carries. The paths that set the clock are the bypass into the 32-bit ALU,
the ALU result forwarded to a loop-filter SRAM address, the two stages of the
multiply-accumulate, the loop-end compare into the firmware SRAM address, and
the wipe-off and adder trees of the correlator.

Every partition port is registered on both sides, so a boundary path is one
cycle from a top register through the channel to a partition register, or the
reverse. The port budgets are derived in the budget document.

Power
-----

The SRAM estimates are 3 mW per 256x64 or 64x256 and 5 mW per 256x128 or 9 mW
per 256x256, which gives 23 mW of SRAM in each cluster and 42 mW at the top.
With about 10 mW of logic per cluster and 5 mW at the top, the die takes about
180 mW. That was the planning figure. Sign-off's workload run measured about
50 mW per partition at TT in release 1.1, for which the top's power grid is
sized (section "Layers"), and about 46 mW in release 1.2, so the logic draws
about 23 mW a cluster. The 3% static drop allowed per rail is shared as 1.0% inside a
partition and 2.0% at the top, because the two levels' drops add. SLVT cells
stay at or below 32% of each level's cells.

Reset and test
--------------

Each domain has its own reset pin, synchronized at the top in that domain and
used synchronously, because ASAP7's scan flops have no asynchronous reset.
``core_rst_n`` is synchronized once. The synchronized reset goes to each
partition through the hub's per-cluster output register and the partition's
input register, as every partition port does, and the top's own core logic
takes it from a copy of the same depth. So every ``core_clk`` register enters
and leaves reset in the same cycle, and nothing needs to tell which cluster
left reset first. The partition's ``core_rst_n`` is an ordinary synchronous
input within the port budget. Its input register drives about 5,400 flops, so
the reset net is buffered like any other high-fanout net.

The AXI half of the bridge takes its view of the core reset from the
synchronizer's output, two core cycles ahead of the copy, and holds it until
the copy is released. Its ``AWREADY`` and ``ARREADY`` are registered on
``axi_clk``, so a view taken from the copy would leave them high for one AXI
cycle after the core logic has entered reset.

The synchronizers have no test bypass. Whatever logic function of the raw pin
and a test input we write, synthesis can map it to a gate whose consensus input
keeps the pin on a path to the registers in functional mode. Their flops are
scan flops, so scan controls every reset through them in capture, and shift
does not depend on the reset. The raw pins reach only the synchronizers' first
stages.

Full scan uses SDFH flops in 8 chains per cluster, which run through the four
clusters in series from the top's ``scan_in[7:0]`` to ``scan_out[7:0]``, and in
chains of one clock domain each at the top (``scan_in[11:8]``). Clock gates
are ICG cells behind a wrapper, with their test enable on ``scan_en``. In
``func``, ``scan_en`` is held at 0 by case analysis and the scan outputs are
gated by ``scan_en``, so no scan port is timed there. The ``shift`` mode runs
every clock at 100 MHz and times the scan ports at 4.0 ns.
