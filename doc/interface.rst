Kirkwall-TRK interface
======================

Kirkwall-TRK is seen from outside through one AXI4-Lite slave, two outputs on
the core clock (``irq``, ``timemark``) and the sample input from the RF front
end. Inside, the top talks to each of its four tracking clusters over the
partition ports listed below. This document gives every port, protocol,
address and register, and the outcome wherever two requests can meet on one
resource. The operation behind the registers (the engine's instruction set and
the correlator's arithmetic) is in the plan, sections "Engine" and
"Correlator".

Clocks and resets
-----------------

=================  ========  =====================================================
Clock              Period    Notes
=================  ========  =====================================================
``core_clk``       1.111 ns  all clusters and most of the top
``axi_clk``        2.222 ns  ``core_clk`` divided by two in the SoC; every rising
                             edge of ``axi_clk`` coincides with a rising edge of
                             ``core_clk``, so the two are timed together
``sample_clk``     10 ns     from the RF front end, asynchronous to both
=================  ========  =====================================================

Each domain has its own active-low reset pin (``core_rst_n``, ``axi_rst_n``,
``sample_rst_n``). A pin may be asserted and released at any time, but must
stay low for at least eight cycles of its clock with the clock running. Each
pin is synchronized by two flops in its own domain at the top and then used
synchronously. The synchronizers have no test bypass, because their flops are
scan flops and scan controls every reset through them.

``core_rst_n`` is synchronized once. The synchronized reset reaches the
clusters through the hub's per-cluster output register and the partition's
``core_rst_n`` input register, like every other partition port, and the top's
own core logic takes it from a copy that is two registers deep as well. So
every ``core_clk`` register of the design enters and leaves reset in the same
cycle, two cycles after the synchronizer's output changes. The partition has
only ``core_clk`` and a synchronous ``core_rst_n``.

The AXI half of the bridge sees the core reset from the synchronizer's output,
two core cycles ahead of the core logic, and holds it until the core logic is
released. So its registered ``AWREADY`` and ``ARREADY`` are low in every cycle
in which the core logic is in reset, and no access reaches the core half before
the release.

A reset of one domain alone has these effects.

``core_rst_n``
   Every cluster, the ring control, broadcast, timebase, measurement gather and
   the core half of the AXI bridge return to their reset state. The ring and
   SRAM contents are kept but no longer valid. The row counter restarts at 0.
   The sample capture keeps running, and rows completed during the reset are
   dropped. The AXI half completes an access that it had already passed to the
   core half with ``SLVERR`` and, until the core logic is released, holds
   ``AWREADY`` and ``ARREADY`` low for every address except ``BRIDGE_STATUS``.
   An access that it has taken but not yet passed is answered ``SLVERR`` too.
   An address that waits on the AXI ports when the reset is asserted is not
   taken before the release (write data may be taken and held).
``axi_rst_n``
   The AXI half of the bridge returns to idle and loses any access in progress
   on the AXI side. An access already passed to the core half is completed
   there, and its acknowledge is dropped. After the reset ends the AXI half
   holds ``AWREADY`` and ``ARREADY`` low until no host request is outstanding
   in the core half, and then accepts accesses normally.

   ``BVALID`` and ``RVALID`` are low whenever the pin is low, because the pin
   itself gates them, so a response that waits when the reset comes is
   withdrawn at once and never given. The other AXI outputs come from
   registers that the synchronized reset clears at the third ``axi_clk``
   rising edge at which the pin is low. From then ``AWREADY``, ``WREADY`` and
   ``ARREADY`` are low, ``BRESP`` and ``RRESP`` read ``OKAY``, and ``RDATA``
   keeps its last value.
``sample_rst_n``
   The capture discards its partial row and restarts at sample
   0 of a new row.
   No row is produced by the reset itself, and the core side sees no row until
   16 samples have been captured after the reset ends. Receiver time stops
   while no rows arrive.

No port accepts a transfer while the logic behind it is in reset: the AXI
ports hold their ready signals low as above, and samples are ignored while
either the sample or the core domain is in reset.

Top ports
---------

=======================  =====  ======  ==============  ===============================================
Port                     Dir    Width   Clock           Function
=======================  =====  ======  ==============  ===============================================
``core_clk``             in     1                       core clock
``axi_clk``              in     1                       AXI clock, ``core_clk`` / 2
``sample_clk``           in     1                       sample clock, west edge
``core_rst_n``           in     1       async           core reset
``axi_rst_n``            in     1       async           AXI reset
``sample_rst_n``         in     1       async           sample reset, west edge
``s_axi_awvalid``        in     1       ``axi_clk``     write address valid
``s_axi_awready``        out    1       ``axi_clk``     write address ready
``s_axi_awaddr``         in     20      ``axi_clk``     write byte address
``s_axi_awprot``         in     3       ``axi_clk``     ignored
``s_axi_wvalid``         in     1       ``axi_clk``     write data valid
``s_axi_wready``         out    1       ``axi_clk``     write data ready
``s_axi_wdata``          in     32      ``axi_clk``     write data
``s_axi_wstrb``          in     4       ``axi_clk``     byte strobes; only ``4'hF`` is accepted
``s_axi_bvalid``         out    1       ``axi_clk``     write response valid
``s_axi_bready``         in     1       ``axi_clk``     write response ready
``s_axi_bresp``          out    2       ``axi_clk``     write response
``s_axi_arvalid``        in     1       ``axi_clk``     read address valid
``s_axi_arready``        out    1       ``axi_clk``     read address ready
``s_axi_araddr``         in     20      ``axi_clk``     read byte address
``s_axi_arprot``         in     3       ``axi_clk``     ignored
``s_axi_rvalid``         out    1       ``axi_clk``     read data valid
``s_axi_rready``         in     1       ``axi_clk``     read data ready
``s_axi_rdata``          out    32      ``axi_clk``     read data
``s_axi_rresp``          out    2       ``axi_clk``     read response
``irq``                  out    1       ``core_clk``    interrupt, level, active high
``timemark``             out    1       ``core_clk``    one-cycle pulse at each epoch
``sample_data``          in     16      ``sample_clk``  band b at bits ``4b+3:4b``, I at ``4b+3:4b+2``,
                                                        Q at ``4b+1:4b``
``scan_en``              in     1                       scan shift enable, 0 in functional mode
``scan_in``              in     12                      scan chain inputs
``scan_out``             out    12                      scan chain outputs, 0 while ``scan_en`` is low
=======================  =====  ======  ==============  ===============================================

A 2-bit sample is sign and magnitude: ``00`` is +1, ``01`` is +3, ``10`` is -1
and ``11`` is -3.

AXI4-Lite
~~~~~~~~~

The bridge holds one write and one read in flight. A write is accepted when
both its address and its data have been taken, in either order. The response
codes are ``OKAY`` (0), ``SLVERR`` (2) and ``DECERR`` (3). A write with a
strobe other than ``4'hF`` is answered ``SLVERR`` and changes nothing, unless
its address is unmapped, which gives ``DECERR``. Address
bits 1:0 are ignored. When a write and a read are both waiting for the core
half, they are served alternately, starting with the write after reset.
Software must not rely on that order, since AXI gives none. The core half
serves one access at a time, so a cluster write that waits for the correlator
also delays an access to the top registers.

=========================  ====================================================
Byte address               Target
=========================  ====================================================
``0x00000``-``0x00FFF``    top registers
``0x10000``-``0x1FFFF``    cluster 0 (``host_addr`` = address bits 15:2)
``0x20000``-``0x2FFFF``    cluster 1
``0x30000``-``0x3FFFF``    cluster 2
``0x40000``-``0x4FFFF``    cluster 3
``0x50000``-``0x5FFFF``    broadcast window: a write goes to all four clusters;
                           a read is answered ``SLVERR``
other                      ``DECERR``
=========================  ====================================================

A cluster access becomes one request on that cluster's host port. Its
acknowledge completes the AXI access with ``SLVERR`` if ``host_error`` is set,
else ``OKAY``. A broadcast write reaches all four host ports in the same cycle, is
acknowledged by all four clusters, and is ``SLVERR`` if any of them set
``host_error``. A broadcast write of ``CYCLES`` therefore starts the four
clusters' counters together, and equal ``EPOCH_CYCLE`` values show that the
epoch reached the four clusters in one cycle.

Top registers
~~~~~~~~~~~~~

Offsets not listed answer ``DECERR``. Writes to read-only registers are
ignored and answered ``OKAY``. All registers reset to 0 unless stated.

==========  ==================  ====  ==========================================================
Offset      Name                Type  Contents
==========  ==================  ====  ==========================================================
``0x000``   ``ID``              RO    ``0x4B575452``
``0x004``   ``TB_CTRL``         RW    bit 0: epochs enabled
``0x008``   ``TB_ROW``          RO    index of the next live row (rows taken since core reset)
``0x00C``   ``EPOCH_INTERVAL``  RW    samples between epochs; a value below 16,384 is stored as 16,384
                                      (reset value 16,384)
``0x010``   ``EPOCH_NEXT_LO``   RW    bits 31:0 of the sample time of the next epoch
``0x014``   ``EPOCH_NEXT_HI``   RW    bits 3:0: bits 35:32 of that time
``0x018``   ``EPOCH_COUNT``     RO    epochs issued since core reset
``0x020``   ``BW_EXPECTED0``    RO    next row expected by cluster 0 (``+4`` per cluster)
``0x030``   ``BW_LAG0``         RO    bits 30:0: lag of cluster 0 in rows (``N + 1 - E``); bit 31: lost
                                      (``+4`` per cluster)
``0x040``   ``BW_CREDITS0``     RO    credits held for cluster 0, 0 to 128 (``+4`` per cluster)
``0x050``   ``BW_CTRL``         WO    bits 3:0: restart cluster k, lost or not (write 1, reads as 0)
``0x060``   ``MEAS_COUNT``      RO    words in the measurement FIFO, 0 to 512
``0x064``   ``MEAS_LO``         RO    pops the oldest word into the read register and returns its
                                      bits 31:0; ``SLVERR`` and no pop when the FIFO is empty
``0x068``   ``MEAS_HI``         RO    bits 63:32 of the read register
``0x06C``   ``MEAS_THRESHOLD``  RW    bits 9:0: FIFO level for the interrupt (reset value 1); 0 acts
                                      as 1, and a level above 512 is never reached
``0x070``   ``IRQ_STATUS``      RO    bit 0: ``MEAS_COUNT`` >= max(``MEAS_THRESHOLD``, 1); bits 7:4:
                                      cluster k lost; bits 11:8: cluster k ``irq``
``0x074``   ``IRQ_ENABLE``      RW    bits 11:0: enables for ``IRQ_STATUS``; ``irq`` is the OR of
                                      the enabled bits
``0xF00``   ``BRIDGE_STATUS``   RO    bit 0: the core domain is in reset. Served by the AXI half,
                                      so it answers during a core reset
==========  ==================  ====  ==========================================================

``IRQ_STATUS`` bit 0 follows ``MEAS_COUNT`` in the same cycle: a push and a pop
in one cycle leave it as it was, and ``irq`` follows one core clock later. The
rule above holds from release 1.4, which carries ECO 1. In release 1.3 and
earlier, bit 0 was ``MEAS_COUNT`` >= ``MEAS_THRESHOLD``, so a threshold of 0 set
it while the FIFO was empty: with ``IRQ_ENABLE`` bit 0 set, ``irq`` then stood
high while ``MEAS_LO`` could only answer ``SLVERR``, and no access cleared it.

Samples, rows and receiver time
-------------------------------

The capture takes ``sample_data`` on every ``sample_clk`` edge and assembles 16
consecutive samples into one row of 256 bits, with sample time t (0 first) at
bits ``16t+15:16t``. Each completed row crosses into the core domain, where it
is written to the ring and broadcast. Rows are numbered from 0 after a core
reset, and the sample time of bit ``16t`` of row r is ``16r + t``. Receiver
time is this 36-bit sample count. It wraps after 2^36 samples (about 687 s),
and row indexes wrap at 2^32 with it, so every comparison of two sample times
or two rows is made on their difference, taken as a signed number of the same
width.

The ring holds the last 1,024 rows in four 256x256 SRAMs (row r is word
``r[9:2]`` of macro ``r[1:0]``).

Band words
~~~~~~~~~~

A band word is one band's 16 samples of one row: for band b, bits ``4t+3:4t``
of the word are bits ``16t+4b+3:16t+4b`` of the row.

Epochs
~~~~~~

While ``TB_CTRL`` bit 0 is set, the timebase compares ``EPOCH_NEXT`` with
each live row r that it takes (36-bit signed differences). If ``EPOCH_NEXT``
lies in row r (``16r <= EPOCH_NEXT < 16(r+1)``), it issues an epoch with
``EPOCH_NEXT`` as its sample time. If ``EPOCH_NEXT`` lies in an earlier row, no
epoch is issued. In both cases ``EPOCH_NEXT`` then grows by
``EPOCH_INTERVAL``, so a value in the past is stepped forward, one interval per
row, until it lies ahead, and epochs are always at least 16,384 samples apart.
A write of ``EPOCH_NEXT_HI`` is held until the next write of
``EPOCH_NEXT_LO``, which sets all 36 bits at once. Until then
``EPOCH_NEXT_HI`` reads the high bits in use, and a write of
``EPOCH_NEXT_LO`` alone keeps them. The host writes ``EPOCH_NEXT`` only while
``TB_CTRL`` bit 0 is clear, because a new value written just after an epoch
could bring the next one closer than 16,384 samples.

The epoch leaves the timebase register in cycle c and drives ``timemark`` high
in cycle c+1. It passes the hub register in cycle c+1 and the top's output
register for each cluster in cycle c+2, and is captured by every cluster's
input register in cycle c+3, so all four clusters see ``epoch_valid`` in the
same cycle.

Partition ports
---------------

All partition ports are registered inside the partition, and the top drives
and samples them from registers, so every path across the boundary is one
register-to-register ``core_clk`` cycle.

=================  =====  =====  ======================================================
Port               Dir    Width  Function
=================  =====  =====  ======================================================
``core_clk``       in     1      clock
``core_rst_n``     in     1      synchronous reset, from the top's synchronizer through the hub register
``cluster_id``     in     2      tied at the top: 0 to 3 for ``u_cluster0`` to ``u_cluster3``
``bw_valid``       in     1      a band word is present
``bw_band``        in     2      its band
``bw_row``         in     32     its row
``bw_data``        in     64     its samples
``bw_replay``      in     1      the word comes from the ring, not live
``bw_credit``      out    1      one pulse per freed row slot
``epoch_valid``    in     1      epoch strobe, one cycle
``epoch_sample``   in     36     its sample time
``meas_valid``     out    1      a measurement word is present
``meas_last``      out    1      it is the last word of a record
``meas_data``      out    64     the word
``meas_ready``     in     1      the top can take words
``host_req``       in     1      request, one cycle
``host_write``     in     1      1 for a write
``host_addr``      in     14     word address in the cluster
``host_wdata``     in     32     write data
``host_ack``       out    1      acknowledge, one cycle
``host_error``     out    1      with ``host_ack``: the request was refused
``host_rdata``     out    32     with ``host_ack``: read data, 0 for writes and errors
``irq``            out    1      cluster interrupt, level
``scan_en``        in     1      scan shift enable
``scan_in``        in     8      scan chain inputs
``scan_out``       out    8      scan chain outputs, 0 while ``scan_en`` is low
=================  =====  =====  ======================================================

Band-word port
~~~~~~~~~~~~~~

The top sends a row to a cluster as its four band words in four consecutive
cycles, band 0 first, with the same ``bw_row`` and ``bw_replay``. It sends a
cluster only the row that the cluster expects next, and only while it holds a
credit for it, so the cluster takes every word it is sent. Rows reach a
cluster in increasing order without a gap, live or replayed, except after a
restart. Each cluster holds 128 row slots (two banks of 64), and the top
starts with 128 credits for each cluster. The cluster returns one credit, as a
one-cycle ``bw_credit`` pulse, for each row slot that its correlator has
finished with.

A cluster also checks the row: a word whose ``bw_row`` differs from the
cluster's expected row is dropped and counted in ``STATUS``, and a dropped
band-0 word returns its row's credit at once, since no slot was used. After a
write to the cluster's ``RESYNC`` register, the next band-0 word is taken
whatever its row, and its row becomes the expected row. To restart a cluster
the host writes ``BW_CTRL`` first and the cluster's ``RESYNC`` second.

Broadcast and replay rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each cluster k the top keeps the expected row ``E[k]``, the credit count
``C[k]`` and a lost flag. ``N`` is the newest row that the broadcast has
started to send live (-1 before the first).

* Whether a cluster gets a row is decided once, when band 0 is chosen, from
  ``E[k]``, ``C[k]`` and the lost flag. The decision holds for bands 1 to 3,
  and one credit covers the whole row. ``E[k]`` and ``C[k]`` change at the
  clock edge that ends the cycle in which band 0 is chosen, so every later
  decision and replay choice sees them.
* A live row is sent, as soon as it has been taken and the output is free, to
  every cluster that expects it, holds a credit and is not lost. The live row
  waits at most three cycles, for a row already being sent. A live row is
  written to the ring even if no cluster takes it.
* A cluster with ``E[k] <= N`` is behind. With ``E[k] = N + 1`` it has caught
  up, by replay or live, and is no longer a replay target. While a taken live
  row waits to start, no replay read is made.
* When no live row is waiting, the replay engine reads the oldest row
  ``min E[k]`` over the clusters that are behind, not lost and hold a credit,
  and sends it with ``bw_replay`` set to every cluster that expects that row
  and holds a credit. A cluster without a credit never holds up another. At
  most one row is replayed in four cycles. A row that has been read is not
  sent if, in the cycle of the read, a live row is taken, a cluster at zero
  credits gains one, a cluster is restarted or a cluster is marked lost. The
  engine then chooses again.
* The lag of cluster k is ``N + 1 - E[k]``. It is checked in the cycle after
  a live row is taken from the capture, against that row. No row can start
  between then and that row's start, so the outcome is the one that a check at
  the start would give, but the lost flag can show up to four cycles earlier.
* A lag above 1,000 rows marks the cluster lost. Rows already chosen for it
  are still delivered, its returned credits are counted, and no new row starts
  for it until the host restarts it with ``BW_CTRL``, which sets ``E[k]`` to
  ``N + 1`` and clears the flag. A restart in the cycle in which a live row
  starts sets ``E[k]`` to the row after it. The host then writes the
  cluster's ``RESYNC`` register. The limit keeps every row chosen for replay
  in the ring until it has been read, with 24 rows to spare.
* A credit may be used in the cycle after its pulse reaches the top's input
  register. A credit returned in the cycle in which a row is sent leaves the
  count unchanged.

Epoch port
~~~~~~~~~~

``epoch_valid`` is a one-cycle pulse with the epoch's sample time on
``epoch_sample``. Each cluster keeps up to two pending epochs. Epochs are
issued at least 16,384 samples apart, so two entries are enough for a cluster
that lags by 1,000 rows. A cluster that is lost and not restarted can hold two
pending epochs when a third arrives. The third (the newest) is then dropped,
the two pending epochs are kept, and ``IRQ_STATUS`` bit 2 is set.

Measurement port
~~~~~~~~~~~~~~~~

The cluster sends one 64-bit word per cycle at most. It sends a word only in a
cycle in which its input register holds ``meas_ready`` = 1, and the top must
take every word so sent. Because both sides register the port, the top lowers
``meas_ready`` while it has room for fewer than four more words from that
cluster.

A record is a sequence of words ending with ``meas_last``. The cluster marks
record boundaries in the data itself, because the measurement FIFO keeps only
the 64 data bits:

=========  ======================================================================
Bits       First word of a record
=========  ======================================================================
63         1 (set by the cluster)
62:61      ``cluster_id`` (set by the cluster)
60:56      record type, from firmware; type 31 is reserved for the abort word
55:0       firmware data
=========  ======================================================================

Every other word has bit 63 = 0 (set by the cluster) and 63 bits of firmware
data. When the engine halts with a record open (a word sent without
``meas_last``), the cluster ends the record with the abort word
``{1, cluster_id, 5'd31, 56'd0}`` and ``meas_last``. The gather writes the same
word into the FIFO when it cuts a record that holds its grant too long
(section "Measurement gather"). A reader that finds a word with bit 63 set
before the end of the record that it expected knows that the record was cut
short.

Host port
~~~~~~~~~

``host_req`` is a one-cycle pulse that carries ``host_write``, ``host_addr``
and ``host_wdata``. The cluster answers every request with exactly one
``host_ack`` pulse. The top issues a new request to a cluster only after it has
seen the acknowledge of the previous one, so at most one request per cluster
is outstanding. Inside the cluster every request is answered within 8
cycles, so no host access ever waits for the correlator or the engine.

Measurement gather
~~~~~~~~~~~~~~~~~~

The top keeps a four-entry skid buffer per cluster and grants the FIFO
round-robin, holding a grant until a word with ``meas_last`` has been written.
The FIFO holds 512 words in two 256x64 SRAMs (even entries in one, odd in the
other). When a gather write and a host read of ``MEAS_LO`` need the same SRAM
in one cycle, the write goes first and the read follows in the next cycle, so
``MEAS_LO`` answers one cycle later. A full FIFO stops the grant, the skid
buffers fill, and ``meas_ready`` falls.

A record that stays open must not stop the other clusters, so a grant is
bounded. The gather counts the cycles of a grant in which another cluster has
a word waiting at the head of its skid buffer and the FIFO holds fewer than
512 words, whether or not the granted cluster sends meanwhile. In the 512th
such cycle it cuts the record: it writes the granted cluster's abort word
``{1, cluster_id, 5'd31, 56'd0}`` into the FIFO in place of a word of the
cluster, and passes the grant on. The rest of the cut record, up to and
including its word with ``meas_last``, is then taken from the skid buffer as
the cluster sends it and dropped, and the cluster gets no grant until that
word has gone. The count restarts with each grant, and a grant that no other
cluster waits for is never cut. Apart from the rest of a cut record, no word
is ever dropped.

For example, a cluster that opens a record and then waits at ``POP`` for its
next correlator record holds the grant. Once another cluster has had a word
waiting for 512 cycles, the FIFO holds the open record's first words and the
abort word, followed by the other clusters' records. The words that the
firmware pushes for the open record after its ``POP`` returns are dropped, and
its next record starts in the FIFO with bit 63 set.

Cluster address map
-------------------

``host_addr`` is a 32-bit word address. The same SRAMs appear to the engine
at the byte addresses given in the plan, section "Engine".

=====================  ==============================================  ==========================
Word address           Contents                                        Access
=====================  ==============================================  ==========================
``0x0000``-``0x03FF``  firmware: bundle ``a[9:2]``, word ``a[1:0]``     engine halted only
                       (word 0 is bits 31:0, slot 0)
``0x0400``-``0x07FF``  loop-filter state: bank ``a[9]``, 64-bit word    any time
                       ``a[8:1]``, half ``a[0]`` (0 is bits 31:0)
``0x0800``-``0x09FF``  NCO rows: channel ``a[8:3]``, word ``a[2:0]``    write: disabled channels
``0x0A00``-``0x0BFF``  accumulator rows: channel ``a[8:3]``, word       write: disabled channels
                       ``a[2:0]``
``0x0C00``-``0x0C1F``  control and status registers                    any time
other                  refused with ``host_error``
=====================  ==============================================  ==========================

A 32-bit write into a wider SRAM word is a read-modify-write in two
consecutive cycles reserved on that macro, so no other access falls between
its read and its write.

Cluster registers
~~~~~~~~~~~~~~~~~

Word offsets from ``0x0C00``. Writes to read-only registers are ignored without
an error. Offsets 0x12 to 0x1F read as 0 and ignore writes, without an error.
All registers reset to 0.

=======  =================  ====  ===================================================================
Offset   Name               Type  Contents
=======  =================  ====  ===================================================================
0x0      ``CTRL``           RW    bit 0 ``RUN``: write 1 to start the engine at ``START_PC``, 0 to halt
                                  it; reads 1 while the engine runs; a write of 1 while the engine
                                  runs changes nothing but ``RUN_CYCLES``, which restarts
0x1      ``STATUS``         RO    bit 0: engine halted; bit 1: halted by ``EBREAK``; bit 2: resync
                                  pending; bit 3: correlator processing a bank; bits 15:8: band words
                                  dropped for a wrong row (saturating)
0x2      ``START_PC``       RW    bits 7:0: first bundle after ``RUN`` is set
0x3      ``PC``             RO    bits 7:0: the bundle most recently in X
0x4      ``CHAN_EN0``       RW    enables of channels 0 to 31; a write that would enable a marked
                                  channel is refused (see below)
0x5      ``CHAN_EN1``       RW    enables of channels 32 to 63, likewise
0x6      ``CHAN_GEN0``      RO    generation bits of channels 0 to 31 (toggle when a channel is
                                  enabled)
0x7      ``CHAN_GEN1``      RO    generation bits of channels 32 to 63
0x8      ``EXPECTED_ROW``   RO    the next row the cluster expects
0x9      ``RESYNC``         WO    write 1: take the next band-0 word whatever its row; a write of 0
                                  has no effect; reads as 0
0xA      ``IRQ_STATUS``     W1C   bit 0: the engine halted on ``EBREAK``; bit 1: firmware interrupt;
                                  bit 2: an epoch was dropped because two were pending; an event in
                                  the cycle of a clearing write sets its bit
0xB      ``IRQ_ENABLE``     RW    bits 2:0; ``irq`` is the OR of the enabled status bits
0xC      ``TAP_SPACING``    RW    bits 1:0: tap spacing, 0 = 1/4 chip, 1 = 1/2 chip, 2 and 3 = 1
                                  chip; a new value applies to the words that reach the tap stage
                                  after the write, so a run in progress can use both spacings
0xD      ``CYCLES``         RW    core cycles since the last write to ``CYCLES``; a write of any
                                  value clears ``CYCLES`` and ``UPDATES``
0xE      ``UPDATES``        RO    correlator updates since that write
0xF      ``QUEUES``         RO    bits 4:0: words in the record queue; bits 10:8: entries in the
                                  update queue
0x10     ``EPOCH_CYCLE``    RO    value of ``CYCLES`` in the cycle in which the last ``epoch_valid``
                                  reached the partition's port register
0x11     ``RUN_CYCLES``     RO    cycles in which ``CTRL.RUN`` read 1 since the last write of 1 to
                                  ``CTRL``
=======  =================  ====  ===================================================================

A channel is marked when its enable is set while anything of the channel can
remain from before (the plan, section "Channel enables"), and the mark clears when
nothing remains. A write to ``CHAN_EN0`` or ``CHAN_EN1`` that would set the
enable of a marked channel is refused with ``host_error`` as a whole and
changes no enable. The host retries it later. A write that only clears enables
is never refused. The cluster decides from its state in the cycle in which it
takes the write, so a record pushed or popped in that cycle counts. A broadcast
write of ``CHAN_EN0`` or ``CHAN_EN1`` is decided by each cluster alone: it can
take effect in some clusters and be refused in others, and it is then answered
``SLVERR``, so the host reads the four registers back before it retries.

``CYCLES`` and ``UPDATES`` wrap at 2^32. The correlator load is
``UPDATES / CYCLES``, and during a replay burst it is the number of updates
per cycle.

Shared resources
----------------

Where two requests meet on one register, SRAM or queue, the outcome is fixed
as below. Where the table says the order is free, either order is correct and
a test must accept both.

===========================================  ==================================================================
Case                                         Outcome
===========================================  ==================================================================
Two slots of one bundle write one register   Slot 2's value is written over slot 0's. A multiply-accumulate
                                             result (slot 1) arrives one cycle later and is the final value
Slot 1 of bundle n and slot 0 or 2 of        The later bundle's value is the final one
bundle n+1 write one register in one cycle
Store then load of one loop-filter word      The load returns the stored value (from the write buffer)
Two stores to one bank back to back          The second waits one cycle while the write buffer commits
Host access and engine on one loop-filter    The host waits for a store in X to finish and for the bank's
bank                                         write buffer to commit, then holds the bank for its access
                                             (two cycles for a write); slot 2 waits meanwhile
Host access to firmware while running        Refused with ``host_error``
Host write to an enabled channel's row       Refused with ``host_error``; the row is unchanged
Host write to a disabled channel whose rows  Refused with ``host_error``; the row is unchanged. The host
are still in the correlator                  retries later
Host read of an enabled channel's row        Returns the SRAM copy, which can be older than the correlator's
Host read and correlator on one channel      The correlator goes first; the host read takes the next free
SRAM                                         cycle
Rate update for a disabled channel, or with  Dropped when it reaches the head of the update queue
the wrong generation bit
Enable of a marked channel                   Refused with ``host_error``; no enable changes
Third pending epoch in a cluster             The newest is dropped and ``IRQ_STATUS`` bit 2 is set
Gather write and ``MEAS_LO`` on one FIFO     The write goes first; the read follows in the next cycle
SRAM
Live write and replay read on one ring       The replay read goes first; the live write waits at most three
SRAM                                         cycles
Live row and replayed row for the same       The replayed row finishes; the live row follows
cluster output
Epoch and rows in flight                     An epoch applies to the sample it names, whenever that sample is
                                             processed
AXI write and read waiting together          Served alternately, the write first after reset
===========================================  ==================================================================
