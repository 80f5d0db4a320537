Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
case that failed on the plan as first written, the fix that the plan now
carries, and the testbench run or layout run that covers it. Runs are the
testbench's ``+test=`` names (see the testbench README). A second review of
the plan and requirements added the cases S1 to S5. The testbench then found
T1, and the changes that followed were reviewed again in the same way, which
gave V1 to V9. The reset change after the first full pass gave C1 and C2.

=====  ==============================================  ========  ==================================================  ==========================
Id     Failing case                                    Severity  Fix                                                 Covered by
=====  ==============================================  ========  ==================================================  ==========================
R1     A multiply-accumulate into r6 read by the next  high      Partial products are compressed in X and the        ``engine`` (interlock
       bundle needs 1,084 to 1,223 ps of logic                   accumulator is added in M; the next bundle is       count), placed timing of
       against 892 ps                                            held one cycle                                      both stages
R2     ``sw`` then ``lw`` to one bank in consecutive   high      One-entry write buffer per bank, committed in the   ``engine``
       bundles: the store's write meets the load's               next idle cycle, serving loads of its word
       read on a single-port SRAM
R3     A cluster that catches up by replay finds no    high      Live words are sent under the same credits as       ``replay``, ``workload``
       free slot for live rows, drops one and stops              replay; a cluster without a credit stays a replay
       tracking unseen                                           target; lag is readable and a lag beyond the ring
                                                                 marks the cluster lost
R4     A core or AXI reset alone with a host access    high      The core half counts outstanding requests; a core   ``reset_core``,
       in flight hangs the bridge or answers the                 reset completes the access with SLVERR and holds    ``reset_axi``
       next access with a stale acknowledge                      ready low; an AXI reset waits for nothing to be
                                                                 outstanding and drops stray acknowledges
R5     A host write lands between the correlator's     high      Host writes only to disabled channels; a 32-bit     ``host_conflicts``
       prefetch and write-back of that row and is                write into a wider word takes two reserved cycles
       lost, or a read-modify-write undoes 64 updates
R6     With one enabled channel the prefetch reads     medium    No row is read while a newer copy is in flight;     ``channels``
       the rows from before the current run                      the scheduler forwards from the write-back
                                                                 register
R7     A gather write and a host read address the      medium    The write wins and the read follows one cycle       ``meas``
       same FIFO bank in one cycle                               later through a 64-bit read register
R8     With the port registered on both sides, three   medium    Four-entry skid buffer per cluster                  ``meas``
       words are in flight when a grant moves and a
       two-entry buffer loses one
R9     A one-bundle loop right after its set-up runs   medium    The loop fields decoded in D feed the fetch         ``engine``
       once; a squashed loop-end bundle spends an                compare; fetch counts speculatively and restores
       iteration                                                 the count on a squash
R10    ``scan_en`` cannot reach every flop within the  medium    Case analysis holds ``scan_en`` at 0 in ``func``;   sign-off timing in
       450 ps left in ``func``                                   scan outputs are gated by                           ``func`` and ``shift``
                                                                 ``scan_en``; ``shift`` times them at 4.0 ns
R11    A sample reset alone toggles the hand-off flag  medium    The core side re-arms from the synchronized flag    ``reset_sample``,
       and the core writes a row that was never                  without an event while either side is in reset      ``reset_core``
       sampled
R12    The logic budget used SLVT flop figures         medium    892 ps between flops and 874 ps into an SRAM pin    placed timing at SS with
                                                                 with RVT scan flops                                 scan flops
S1     A host write to loop-filter state is lost       high      A host access first lets a store in X finish and    ``host_conflicts``
       under a store waiting in the write buffer                 the bank's write buffer commit, then holds slot 2
                                                                 off the bank until it ends
S2     A rate update for a channel that was just       high      An update at the queue head for a disabled channel  ``updates``
       disabled blocks the update queue and stalls               or with a stale generation bit is dropped; the
       the engine                                                generation bit toggles on each enable
S3     Halting an engine inside a record holds the     medium    The measurement port ends an open record with an    ``meas``
       gather's grant and stalls the other clusters              abort word; first words carry a start flag
S4     The correlator's write-back overwrites a host   high      A write to a disabled channel whose rows are in     ``host_conflicts``
       write to a channel that was just disabled                 flight is refused and retried (first held, which
                                                                 review V1 showed could hang)
S5     A load or store through a register written by   high      The bundle waits until the register file holds the  ``engine``
       a load or multiply-accumulate uses the old                value (hazard table in the plan)
       address
T1     Many dumps in one bank: rate updates wait for   high      The head update is carried out at once, in          ``updates`` (dump storm)
       their channel's next run, the engine stalls               whichever copy holds its channel's rows
       on a full update queue, the correlator on a
       full record queue, and both wait for ever
V1     A host write to an in-flight channel waits      high      Such a write is refused with ``host_error`` and     ``host_conflicts``
       while the correlator waits for the engine,                retried; no host access waits for the correlator
       which waits for a full FIFO that the host
       cannot read past the waiting write
V2     A rate update lands in the write-back copy      medium    The update goes into every copy the correlator      ``updates``
       while the running copy, forwarded from it,                holds
       overwrites the row later
V3     The one-bit generation aliases when a channel   medium    An enable is refused for a channel that was         ``channels``
       is re-enabled twice while its old record                  enabled while something of it could remain, until
       waits                                                     nothing can (plan, "Channel enables")
V4     Records could be cut when discarding stops      medium    Records are kept or discarded whole, decided at     ``meas``
       in the middle of a record                                 the first word
V5     An ``EPOCH_NEXT`` in the past issues one        medium    A past value steps forward without issuing; the     ``records``, own epoch
       epoch per row and overruns the two-entry                  36-bit write is atomic                              bench
       epoch queues; a torn write does the same
V6     A live row sent between ``BW_CTRL`` and         medium    A dropped band-0 word returns its credit; the host  ``replay``
       ``RESYNC`` leaks a credit; the other order                writes ``BW_CTRL`` before ``RESYNC``
       starves the cluster
V7     A short ``core_rst_n`` pulse is caught by some  medium    Every reset pin must stay low for eight cycles of   ``reset_core``
       synchronizers and missed by others                        its clock
V8     Words that may dump cost 2 to 3% of the         low       The figure in the plan is corrected; the            ``workload``
       correlator for C/A codes, not under 0.1%                  replay burst measures 0.956
V9     Equal ``EPOCH_CYCLE`` values show equal skew,   low       The netlist epoch simulation checks the capture     own epoch netlist
       not capture in one cycle                                  cycle at every partition's input register           simulation
=====  ==============================================  ========  ==================================================  ==========================

Weaknesses found later
----------------------

These were found by reasoning over the RTL while tests were written for the
surviving mutants.

=====  ==============================================  ========  ==================================================  ==========================
Id     Case                                            Severity  Fix                                                 Covered by
=====  ==============================================  ========  ==================================================  ==========================
W1     A cluster that stays lost across three epochs   low       The newest epoch is dropped, the two pending are    ``replay``
       has three pending, one more than the queue                kept, and ``IRQ_STATUS`` bit 2 is set
       holds; the overflow assertion fired in a case
       that can occur in use
=====  ==============================================  ========  ==================================================  ==========================

Reset distribution
------------------

After the first full pass the core reset was synchronized once at the top and
sent to the partitions through the port registers, with no test bypass (plan,
"Reset and test"). The change was reviewed in the same way, by a reviewer given
the requirements and the changed plan, who worked resets, errors and mode
changes through it.

=====  ==============================================  ========  ==================================================  ==========================
Id     Failing case                                    Severity  Fix                                                 Covered by
=====  ==============================================  ========  ==================================================  ==========================
C1     A bypass that lets the pin assert the reset     medium    No bypass at all: the synchronizers' flops are      top crossings item in
       only in test mode (``!synced | test_mode &                scan flops and the resets are synchronous, so scan  sign-off, ``make
       !pin``) maps to an OA22 that leaves the pin on            controls every reset through them; ``test_mode``    reset-cone`` with its
       a path with ``test_mode`` at 0, like the first            is removed                                          bad-input case
       pass's OA222
C2     The copy of the core reset falls on an          low       The AXI half's view starts at the synchronizer's    ``reset_core`` (a write and
       ``axi_clk`` edge; the AXI half registers                  output, two core cycles ahead of the copy, and      a read waiting when the
       ``AWREADY`` high for two more core cycles, and            lasts until the copy is released                    reset is asserted)
       a waiting write completes its handshake into
       a core in reset
=====  ==============================================  ========  ==================================================  ==========================

Found to hold in the same review: traffic in flight between the top and a
cluster at a core reset (band words, credits, records and ``meas_ready``, host
requests and acknowledges, an epoch in its three stages) drops on both sides
together; each reset alone and overlapping; scan shift and capture with resets
from scan flops; the partition's reset input within the 600 ps port budget. The
reset input register's fan-out of about 5,400 flops was estimated, not measured,
at 600 to 700 ps of the 892 ps; placed timing shows it.

Area recovery
-------------

The cuts of release 1.2 change the correlator's stages and its row handling
(run record "Area recovery for release 1.2"). Each of the three steps was
reviewed before it landed, by a reviewer given only the specification and the
change: first the clock gates, the record builder, the epoch record, the rate
multiples and the sample read with the wipe-off in U3; then the shared row
merge, the forwarded job and the write buffers' gates; then the job row read
from the SRAM's output. Findings that needed no change to the design name the
reason in the fix column.

=====  ==============================================  ========  ==================================================  ==========================
Id     Case                                            Severity  Fix                                                 Covered by
=====  ==============================================  ========  ==================================================  ==========================
A1     With the wipe-off in U3, it runs in series      medium    None needed: routed timing meets with margin        sign-off ``slack``
       with the tap adder trees, two of the paths                (partition setup in the release record)
       that set the clock
A2     Gate enables come from deep logic (``issue``,   medium    None needed: the gates' enable setup is timed as    sign-off ``slack``
       ``job_take``, the update match) and lose the              part of every setup check
       gated branch's insertion delay
A3     The gated registers could race the data if the  medium    None needed: the cell model passes the clock by a   every ``bench`` run on
       clock-gate model or the SRAM models updated               continuous assignment and the SRAM models update    the RTL
       their outputs in another order                            their outputs with nonblocking assignments
A4     The last sample word of a bank is read in the   low       None needed: the bank is still full in that cycle,  ``bench`` (assertion
       cycle in which the bank is released                       and the band input's assertion forbids a write to   "band word for a full
                                                                 a full bank                                         bank")
A5     The epoch record taken in U1 relies on the      medium    Assertion "epoch record taken while the builder is  ``bench``; fails with the
       builder being idle, with nothing checking it              busy"                                               builder term removed from
                                                                                                                     the issue condition
A6     The assertion of an empty slot behind a dump    low       The term is dropped, so the assertion reads         ``bench``; fails with the
       had a term that let a violation pass                      ``!(u3_second && u3_valid)``                        empty slot removed
A7     ``scan_en`` of the new gates could be left      medium    Connected in every instance; the design check       sign-off ``design``,
       open, which clocks the registers every cycle              fails on an open input                              scan shift simulation
       in simulation
A8     A host write to the channel chosen in the same  high      The host waits for the choice of a channel as it    ``host_conflicts``
       cycle was accepted, where it had been refused             did when the rows were read then, and so do rate
                                                                 updates
A9     A host read of a chosen channel's NCO row now   low       Intended: the update goes into the SRAM, and the    ``updates``
       shows a rate that used to sit only in the                 specification says so (section "Rate updates")
       prefetch register
A10    Host accesses in alternate cycles and the       medium    None needed: the bridge has one access in flight    ``updates``,
       row's re-read could take every NCO cycle and              and sends the next only after the acknowledge has   ``host_conflicts``
       starve a rate update                                      come back over its register stages, more than
                                                                 three cycles later
A11    The job row read relies on the SRAM holding     medium    The specification states it (section "Channel       ``records``; fails with the
       its output until its next access, and the                 scheduling"), and an assertion requires the last    re-read removed, at the
       row can wait there for many cycles                        access before a job to be a read of its row         assertion and in the
                                                                 ("job row not on the SRAM's output"). Since         records of all four
                                                                 release 1.3 ``records`` holds a job whose row       clusters
                                                                 waits on the SRAM's output while the host reads
                                                                 and writes the SRAM
A12    The write-back can wait two cycles when it      low       None needed: the next last issue is 64 cycles       ``channels``
       meets the accumulator read                                later
A13    The old and new RTL cannot be proved equal by   low       None: the function is judged by the locked          ``bench``
       a check that pairs registers, since stages                testbench. No sequential equivalence between the
       and the prefetch register changed                         two versions was run
=====  ==============================================  ========  ==================================================  ==========================
