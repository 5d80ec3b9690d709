==========================
Haskovo-SF Specification
==========================

1 Design
========

Haskovo-SF is one back-invalidate snoop filter slice of a CXL 3.0 memory-sharing switch with 16 host
ports. It is built in ASAP7 for a 900 MHz core clock (period 1.111 ns). The switch carries four slices
interleaved by line address, so a slice sees only its own lines. For each M2S request the slice looks up
the hosts that hold the line, sends them BISnp messages where the request calls for it, and holds the
request until every BIRsp has arrived. The request is then released unchanged toward memory.

The slice keeps an inclusive, set-associative directory of the lines its hosts hold, in the manner of the
truncated directory of the Elbrus multicluster filter and directory paper (section 4). A snooping
protocol broadcasts each request to every cache (the paper on cache coherence protocol scalability for
multicore, section "Description of the studied algorithms"), and that paper's introduction names the
resulting coherence traffic as a limit to scaling. The directory sends a BISnp only to the recorded
sharers.

The design has two levels. The partition ``sf_bank`` is hardened once and placed four times (``u_bank0``
to ``u_bank3``). The top ``sf_slice`` contains the request router, the release arbiter, the BISnp crossbar
with four egress SRAMs, the BIRsp return path, and the control block ``sf_ctrl`` (instance ``u_ctrl``) with
the APB registers, the memory BIST controller and the IEEE 1149.1 TAP. Everything seen at the slice's
ports is specified in the Haskovo-SF Interface Specification.

The planned sizes were estimates until the first synthesis of each level: 27,000 cells per ``sf_bank``,
14,000 for the top's own logic and 122,000 as placed, with 36 SRAM macros (32 way SRAMs and 4 egress
SRAMs). The tracker depth (``TRACKER_DEPTH``) was then set to 22 entries per bank, the depth that brings
the partition nearest 27,000 cells (26,961 at the first synthesis, run 001 in runs/); 16 to 48 is legal.
The top's own logic came to about 21,000 cells with its four-entry release buffers, so its planned size
is corrected to 21,000 and the slice's to about 129,000 as synthesized.

1.1 Line address
----------------

The line address LA is HPA[51:6], 46 bits. LA[1:0] selects the slice and is constant within one slice,
LA[3:2] selects the bank, LA[11:4] the set (256 sets per bank), and LA[45:12] is the 34-bit tag.

2 Bank partition
================

2.1 Units
---------

Each bank serves the lines whose LA[3:2] equals its ``bank_id``. It contains an input queue of 4 requests
(``INPUT_DEPTH``), the in-flight tracker of 22 entries, the issue logic, the way array of eight 256x64
SRAMs behind ``sf_way_ram`` wrappers (one way each), the read and decide stages, the BISnp and release
ports and a BIST collar for each SRAM.

2.2 Directory entry
-------------------

Each way SRAM holds one 64-bit entry per set, laid out as follows.

=========  =========  =====================================================
Bits       Field      Values
=========  =========  =====================================================
[33:0]     tag        LA[45:12]
[35:34]    state      I 2'b00, S 2'b01, O 2'b10, M 2'b11
[51:36]    sharers    bit h set when host port h may hold the line
[58:52]    check      SEC-DED check bits c[6:0]
[63:59]    zero       written as zero, ignored on read
=========  =========  =====================================================

The code is an extended Hamming code over the 52 data bits [51:0]. Check bits c[5:0] sit at positions
1, 2, 4, 8, 16 and 32 of a 58-position code, and data bits fill the other positions (3, 5, 6, 7, 9 and so
on) in the order data[0], data[1] and onward. Bit c[6] is the parity of the data and of c[5:0]. The
all-zero word is a valid entry in state I. The encoder and decoder are the functions ``secded_encode``
and ``secded_decode`` of ``sf_pkg``, used by the RTL, the reference model and the testbench alike.

The meaning of each state, the request that enters it and the action table are part of the Haskovo-SF
Interface Specification, section 3.

2.3 Pipeline
------------

A bank issues a lookup-update at most every second cycle, because each single-port way SRAM is read in
one cycle and written in another. Stage I issues only on even cycles of a free-running slot bit, so reads
fall on even cycles and writes on odd cycles. The four stages are given below.

=====  =====  ==============================================================================
Stage  Cycle  Work
=====  =====  ==============================================================================
I      t      Choose the replay register, else the input queue head. Apply the stalls and the
              free-entry rule, compare LA with all live tracker entries, allocate the entry and
              read the set from all eight ways.
R      t+1    SEC-DED decode of eight ways, tag compare, register the corrected ways, the hit
              vector and the error vectors.
D      t+2    Hit or miss, victim choice, BISnp opcode and target mask, new entry and check
              bits. Record the outcome in the lookup's tracker entry.
W      t+3    Write the chosen way and each way with a corrected error. Allocate the victim
              entry from registers.
=====  =====  ==============================================================================

Stage D never waits. It records in the lookup's tracker entry a message flag with the BISnp opcode and
target mask, the pending mask (equal to the target mask), the (set, way) that the entry holds and a
release flag. The BISnp port and the release port each take flagged entries in allocation order, oldest
first. Each entry owns at most one message and one release, so the tracker depth bounds both backlogs
and a slow host or a low ``req_out_ready`` only holds entries. In the peak window a victim with 16
sharers can arrive every cycle while the egress SRAMs drain one such message every four cycles, so the
backlog grows until the free-entry rule stops issue.

The directory entry is written once, in W, with the state the request leads to. A request that follows
on the same line cannot read it before then, because the tracker holds that request until the earlier
entry retires.

If timing needs a further stage, the write moves to t+5 and the same-set stall covers the two previous
slots (section 2.5).

2.4 Tracker and hazards
-----------------------

A tracker entry lives from issue until its request has been released and every BIRsp it waits for has
arrived. Release is possible only once the pending mask is empty. A victim entry has no request and
lives until its pending mask is empty and its message has been sent.

Two hazards are handled by stalls, not by bypasses.

* Same-set stall. A lookup whose set equals the set of the lookup issued in the previous slot waits one
  slot, because that lookup writes at t+3, after the next slot's read at t+2. This stall also covers a
  request to a line being chosen as victim, since the victim entry is allocated in W.
* Line match. A new request whose LA matches a live entry, parked ones included, takes its own entry and
  is parked behind the youngest entry for that line. No lookup follows until it is woken.

When an entry retires, every entry parked behind it gets a wake flag, which is held until the replay
issues. The oldest woken entry is loaded into the replay register, so stage I chooses between two
registers. A replay skips the line compare, because its predecessor has retired and every other live
entry for the line is parked behind it. Requests to one line therefore issue and are released in
arrival order.

Way handover. When an entry retires and its line is still valid in the array, the oldest entry parked
behind it takes over the way that it held, until its own stage D. Without the handover, a lookup of
another line of the same set could choose that way as victim between the retirement and the replay, and
the woken request would run beside the victim entry of its own line. The pipeline model of section 11
found this case (counterexample C1 of the protocol models document).

Set hold. While a request waits for a way in set s (a set waiter, section 2.6), a new request for set s
stays at the head of the input queue, and the requests behind it wait too. When an entry of set s
retires, all set waiters of s get a wake flag and are replayed oldest first. This keeps a steady stream
of new requests from taking every freed way ahead of the waiter.

2.5 Free-entry rule
-------------------

A lookup may need a victim entry, which is allocated in W, after the lookups that follow it have issued.
An issue is therefore allowed only while enough entries are free for each lookup in flight whose victim
is not yet allocated, plus the request's own needs. With the write at t+3 the lookup of the previous slot
(issued at t-2, W at t+1) is the only one in flight at issue, so the rule is:

* a new request needs 3 free entries (its own entry, its own victim, the previous lookup's victim),
* a replay needs 2, because it already holds its entry.

With a further stage (write at t+5) the lookups of the two previous slots are in flight, and the rule
becomes 4 for a new request and 3 for a replay. A victim entry is never refused, so no lookup waits in W.

Stage I and stage W both allocate the free entry with the lowest number. A new request therefore finds
at most 19 entries live and takes an entry from 0 to 19, while entries 20 and 21 are reached only by
victims allocated in W. No request, held way, handover or predecessor link ever sits in those two
entries, and the testbench counts its per-entry coverage with that in mind.

2.6 Allocation and victim choice
--------------------------------

A miss of a read that grants a copy (classes RD_SHARED and RD_OWN) allocates a way. The victim is
chosen among the ways that are not excluded: the lowest-numbered invalid way, else the way with the
fewest sharers, the lowest number among equals. A way is excluded while a live tracker entry holds it,
and while it shows an uncorrectable error. A held line is thus never evicted under its own request.

If the victim way is valid, a victim entry is allocated in W with the victim's LA and a BISnpInv to all
its sharers. A later request to the victim line is parked behind that entry until the hosts have
answered. If every way of the set is excluded, the request parks as a set waiter of its set, and a woken
set waiter that still finds every way excluded parks again.

2.7 Errors
----------

A single-bit error is corrected in R, and in W the corrected word is written back to every way that had
one, in parallel with the chosen way's write. A double-bit error removes that way from the hit vector and
from victim choice, pulses ``ecc_ded`` with the lowest failing way and the set, and is never written
back. Each later lookup of that set reports it again. Coherence is then lost for a line that cannot be
known, and the only recovery is a reset of ``rst_n``.

2.8 Initialization
------------------

After reset, and each time ``bist_mode`` falls, the bank writes the all-zero word into every set of all
eight ways in parallel (256 cycles). ``init_done`` is low during reset, initialization and ``bist_mode``.
While it is low the bank accepts no request and ignores BIRsps.

2.9 Partition boundary
----------------------

Every ``sf_bank`` port is registered inside the partition, so each crossing between partition and top is
one flop-to-flop path. The ports are listed below by group. The request, release and message ports are
credited, and each credit pulse returns one credit.

=========  ======================================  ======================================================
Group      Ports                                   Rule
=========  ======================================  ======================================================
Clock and  clk, rst_n, test_mode, scan_en,         ``rst_n`` is the slice's synchronized reset,
scan       scan_in[7:0], scan_out[7:0],            re-registered near the bank. ``bank_id`` is tied to the
           bank_id[1:0]                            bank number.
Request    req_valid, req_data[95:0], req_credit   ``req_credit`` pulses once per freed input queue slot.
                                                   The top holds 4 credits per bank at reset.
Release    rel_valid, rel_data[95:0], rel_credit   ``rel_credit`` pulses once per completed ``req_out``
                                                   transfer of the bank's requests, in release order. The
                                                   bank holds 4 credits at reset. At each pulse it retires
                                                   the entry of its oldest released request, so an entry
                                                   lives until its request has left the slice.
BISnp      snp_valid, snp_opcode[3:0],             ``snp_valid`` pulses once per message, with its opcode,
message    snp_la[45:0], snp_entry[5:0],           line, tracker entry and target mask. ``snp_credit``
           snp_mask[15:0], snp_credit              pulses once per freed slot of the top's 2-entry message
                                                   buffer. The bank holds 2 credits at reset.
BIRsp      rsp_valid[15:0], rsp_tag[191:0],        ``rsp_valid[p]`` carries only BIRsps of host port p
           stray_count[4:0]                        whose bank field names the bank. ``stray_count`` is the
                                                   number of them dropped in a cycle.
Status     init_done, idle, ecc_ce, ecc_ded,       ``init_done`` as in section 2.8, ``idle`` as in section
           ecc_ded_way[2:0], ecc_ded_set[7:0]      3.5. ``ecc_ce`` and ``ecc_ded`` pulse once per lookup
                                                   with a corrected or an uncorrectable error, and
                                                   ``ecc_ded`` comes with the lowest failing way and the
                                                   set (section 2.7).
MBIST      bist_mode, bist_clear, bist_write,      The broadcast of section 9.2, re-registered near the
           bist_read, bist_addr[7:0], bist_data,   bank. ``bist_clear`` clears the sticky fail bits
           bist_fail[7:0]                          ``bist_fail``, one per way.
=========  ======================================  ======================================================

The way generate block is ``g_way``, its wrapper instance ``u_way_ram`` (module ``sf_way_ram``) and the
macro inside ``u_macro``.

3 Top level
===========

3.1 Request router and release arbiter
--------------------------------------

``req_in`` is registered at the edge and passes through a two-entry skid buffer, so ``req_in_ready`` never
depends on ``req_in_valid`` in the same cycle. The router selects the bank by LA[3:2] and holds 4 credits
per bank. The release arbiter takes released requests round-robin from the four banks' 4-entry release
buffers into a two-entry skid buffer that drives ``req_out``. The skid buffer carries each request's bank,
so the release credit goes back to that bank in the cycle after the ``req_out`` transfer.

3.2 Crossbar and egress SRAMs
-----------------------------

Each bank's messages enter a 2-entry message buffer, where the top adds the bank to the BI tag. Egress
SRAM k (``g_egress[k].u_egress_ram``, module ``sf_egress_ram``) serves host ports 4k to 4k+3, and the
queue of port 4k+j uses rows 32j to 32j+31 (32 entries, ``EGRESS_DEPTH``). In each cycle an egress SRAM
writes one (message, port) pair into a queue that is not full, and reads one BISnp for a port that has a
queued message and a credit, choosing the port round-robin. A message frees its buffer slot once every
target port's queue has taken it. A message to all 16 ports therefore leaves its bank in four cycles.

3.3 BIRsp return
----------------

BIRsp inputs are registered at the edge and routed to a bank by the BI tag's bank field. Each bank takes
all sixteen inputs in one cycle without arbitration, because only port p can clear pending bit p. The
credit for a BIRsp is returned in the cycle after it is consumed.

3.4 Control block
-----------------

``sf_ctrl`` contains the APB register block (pclk), the clk-side registers and counters, the MBIST
controller, the TAP (tck) and the pclk reset synchronizer. It receives the banks' status and error
outputs and ``core_ready``, ``idle`` and ``request_accepted`` from the datapath. Its clk outputs come
straight from flops. The MBIST broadcast (``bist_mode``, ``bist_clear``, ``bist_write``, ``bist_read``,
``bist_addr``, ``bist_data``) is re-registered near each bank, and ``bist_read`` travels with
``bist_data``, so the compare in each collar stays aligned.

All crossings between clk, pclk and tck use the two-stage synchronizer wrapper ``sf_sync`` or a
request and acknowledge handshake built from it. Either domain's reset clears both ends of a handshake.

3.5 Idle flag
-------------

The slice's ``idle`` register drives the ``idle`` port and, through the clk-side register block,
BIST_STATUS[8]. It is the AND of the terms below, each taken in the cycle before. Each bank's own
``idle`` is a register as well, so a bank term reaches the slice's flag two cycles after the cycle it
describes, one cycle later than a term of the top. The terms and the places they cover are listed below.

=====  ==================================================  =================================================
Level  Term                                                Covers
=====  ==================================================  =================================================
top    no transfer on ``req_in``                           the request in the cycle of its transfer
top    router skid buffer empty, both entries              ``req_in`` input registers until dispatch
top    no ``bank_valid``                                   the router's bank register on the request bus
top    no ``bank_input_valid`` (``bank_valid`` a cycle     the bank's input register, which the bank's own
       later)                                              flag shows a cycle late
bank   no ``req_valid_q``                                  the bank's input register
bank   input queue empty                                   the 4-entry input queue
bank   no ``replay_valid``, ``lookup_valid``,              the replay register and the stage R and D
       ``decide_valid``                                    registers
bank   tracker empty                                       every live entry: parked, in the pipeline,
                                                           waiting for BIRsps, or released and on its way
                                                           to ``req_out`` until its credit has come back
top    crossbar empty                                      both slots of each message buffer and the
                                                           credits they still owe
top    egress queues empty                                 every picked pair until its read, and the read
                                                           data on its way to the port register
=====  ==================================================  =================================================

A place held in cycle k must make the flag low in cycle k+1, so a top term must cover it in cycle k and a
bank term in cycle k-1. The hand-offs of a request dispatched in cycle d, issued in cycle p, sent to the
message port in cycle s and read from an egress SRAM in cycle r are given below with the term that holds
the flag low for each place.

=====================================================  ===========  ========================================
Place of the request or its BISnp                      Cycles       Term
=====================================================  ===========  ========================================
transfer on ``req_in``                                 t            top transfer
router skid buffer                                     t+1 to d     top skid buffer
router bank register                                   d+1          top ``bank_valid``
bank input register                                    d+2          top ``bank_input_valid``
input queue                                            d+3 to p     bank ``req_valid_q`` in d+2, then the
                                                                    queue
tracker entry                                          p+1 on       bank queue in p, then the tracker
bank message register                                  s+1          bank tracker in s (message flag set)
message buffer                                         s+2 on       top crossbar
egress queue, SRAM read and port load                  to r+1       top egress queues
BISnp output register, transfer on ``bisnp_valid``     r+2          bank tracker in r+1 (pending bit set)
release register, release buffer, ``req_out`` skid     to the       bank tracker, live until 4 cycles after
buffer                                                 transfer     the transfer
=====================================================  ===========  ========================================

The entry's pending bit covers the BISnp output register because a host answers a BISnp only after it
(Haskovo-SF Interface Specification, section 5). An egress queue counts a pair from the cycle after it is
picked, while the message buffer still holds it, so the hand-off from the crossbar has no gap either.

The flag rises through the retirement of the last tracker entry. A request's entry ends with its
transfer on ``req_out`` and a victim's entry with its last BIRsp, and from either event in cycle E the
steps are as follows.

=====  ====================================================================================
Cycle  Step
=====  ====================================================================================
E+1    release credit register (top) or BIRsp input register
E+2    bank input register (``rel_credit_q`` or ``rsp_valid_q``)
E+3    released flag set or pending bit cleared, entry picked for the retire bus
E+4    retire bus register
E+5    entry free, tracker empty
E+6    bank ``idle`` high
E+7    slice ``idle`` high
=====  ====================================================================================

The retire bus takes one entry per bank and cycle, so an entry that is ready behind others waits one
cycle for each. If no entry of the bank was ready in the cycle before, at most 17 become ready together
(16 BIRsps and one release credit), and the last waits 16 cycles. Otherwise one entry is on the bus and
still live, so at most ``TRACKER_DEPTH`` - 1 entries wait and the last waits ``TRACKER_DEPTH`` - 2
cycles. With 22 entries the wait is at most 20 cycles, and the rise comes at most D = 27 cycles after
the last event.

4 Memories
==========

The SRAMs are the kit's abstract macros, each behind a wrapper of the project's that also holds the BIST
multiplexer. They are listed below.

====================  ======================  =============  =====  ==========================
Use                   Macro                   Size (um)      Count  Ports
====================  ======================  =============  =====  ==========================
Way array             ``fakeram_256x64``      16.72 x 42.00  32     single port
Egress queues         ``fakeregfile_128x64``  8.36 x 33.60   4      one read, one write
====================  ======================  =============  =====  ==========================

All signal pins lie on the macro's left edge on M4, and the supply pins are M4 stripes across the macro.
The macro timing views are typical only (clock to output 0.218 ns, setup 0.050 ns). Sign-off derates them
by 10%, to 0.240 ns and 0.055 ns, and every figure that rests on them is marked as an estimate. The kit's
simulation models are not used, because the register file's model has other ports and the RAM's model
ORs successive writes. The project uses its own models of both in tb/models/.

5 Clocks, resets and modes
==========================

The three clocks (clk, pclk, tck) are asynchronous to one another. The modes used for timing are listed
below with their clock periods.

======  ========  ========  =====  =========  =======  ====================================
Mode    clk       pclk      tck    test_mode  scan_en  Note
======  ========  ========  =====  =========  =======  ====================================
func    1.111 ns  10 ns     40 ns  0          0        normal operation
shift   10 ns     10 ns     40 ns  1          1        scan shift at 100 MHz
mbist   1.111 ns  10 ns     40 ns  0          0        BIST multiplexers select the SRAMs
======  ========  ========  =====  =========  =======  ====================================

Each clock may run at any frequency up to its func figure. The bound on an access to a clk register
(Haskovo-SF Interface Specification, section 6.1) holds while clk is at least as fast as pclk.

Each clock has its own reset. ``rst_n`` and ``prst_n`` are asserted asynchronously and released through
the reset synchronizer wrapper ``sf_reset_sync``, and the synchronized clk reset is re-registered near
each bank. Flops in the clk and pclk domains use a synchronous reset, because the ASAP7 scan flops have
no asynchronous reset. Only the reset synchronizers and the TAP (``trst_n``) use asynchronous reset. In
test mode the synchronizer output is held inactive so that scan shift can run. What a reset of each
domain alone does is given in the Haskovo-SF Interface Specification, section 8.

A synchronizer's output asserts at any time, so through logic it must reach only flops that it resets.
The clk registers and MBIST, whose state the pclk side and the TAP read, therefore take the synchronized
clk reset re-registered as well. Their state then changes only at clk edges, where the refusal of an APB
access sees the reset too. ``make check-reset-crossings`` traces every synchronizer output through the
RTL and fails on a flop or macro pin that it reaches through logic without resetting it.

6 Floorplan
===========

The top is laid out around a horizontal spine, because the top cannot route horizontally over a
partition. Partitions use M1 to M6, and the top's only extra signal layer is M7, which is vertical. M8
and M9 carry power. The regions are listed below from north to south.

================  ==============================================================  ===================
Region            Content                                                         Size (um, estimate)
================  ==============================================================  ===================
North strip       port registers and buffers of host ports 0 to 7                 290 x 4
Banks 0 and 1     partitions in orientation R0, pins on their south edge          137 x 137 each
Spine             router, release arbiter, egress SRAMs 0 and 2 (west end),       290 x 48
                  crossbar, egress SRAMs 1 and 3, MBIST, APB and TAP (east end)
Banks 2 and 3     partitions in orientation MX, pins on their north edge          137 x 137 each
South strip       port registers and buffers of host ports 8 to 15                290 x 4
================  ==============================================================  ===================

The die is about 290 x 330 um. The width is two partitions and a 12 um channel (286 um) plus margin,
and the height is 4 + 137 + 48 + 137 + 4 = 330 um. The channels between partitions hold routing and
buffers only.

6.1 Partition outline
---------------------

The outline follows from a starting utilization of 53%, counted as standard cells after scan insertion
plus macros over the core area. The eight way SRAMs cover 8 x 16.72 x 42.00 = 5,618 um2. With the
estimate of 27,000 cells and a mean cell area of 0.16 um2 (an estimate, to be replaced by the first
synthesis's figure in runs/), the cells cover about 4,320 um2. The core area is then
(5,618 + 4,320) / 0.53 = 18,750 um2, which gives a square outline of about 137 x 137 um. The count and
the outline are recomputed from the measured cell area before the outline is frozen.

Inside the partition the pins lie on the spine side. The tracker and queues occupy a band of about 45 um
along that edge. The SRAMs lie on the far side in two rows of four, unrotated so that M5 straps can cross
their M4 supply stripes. In each row an MY and an R0 macro face each other across a pin channel of about
14 um, twice, so each of the two channels serves four ways (about 556 pins) and holds their decode and
compare logic. The SRAM block is about 4 x 16.72 + 2 x 14 plus spacing, about 103 um wide, and
2 x 42 plus spacing, about 92 um high. The band and the block together fill the 137 um height.

6.2 Spine
---------

The spine carries about 900 horizontal signals (request distribution, four release buses, four crossbar
buses and the BIRsp routes) on M4 and M6. At 48 um it offers 1,000 M4 tracks (48 nm pitch) and 750 M6
tracks (64 nm pitch), so the signals take 51% of the 1,750 tracks before straps and stay below about 60%
with them. An SRAM blocks M1 to M4, so only M6 passes over an egress SRAM. Its 33.6 um offers 525 M6
tracks, and at 60% about 320 signals may pass over one. The egress SRAMs therefore sit at the spine's
ends, and release buses are merged near the banks.

6.3 Pins
--------

Request pins lie on the west edge at the spine, and APB, ``irq``, ``idle``, TAP, clock, reset and test
pins on the east edge at the spine. Host ports 0 to 3 and 8 to 11 lie over the west banks on the north
and south edges, and ports 4 to 7 and 12 to 15 over the east banks, so each egress SRAM is near its
ports. Their wires cross the partitions on M7 from the spine to the strip registers. The pin list by edge
is given in the Haskovo-SF Integration Notes, section 4.

7 Timing budgets
================

Setup is closed at SS, 0.63 V, 100 C with 5% OCV and 33 ps of uncertainty, and hold at SS and FF with
8 ps. Port budgets count from the mean clock arrival at the registers, because the switch's clock tree
balances this slice against the port stacks. Every top port is registered in the slice. The budgets
inside the slice follow in the table below. The ``idle`` output is a clk output and takes the request
budget.

================  =================  ============================
Interface         Outside (ns)       Inside at 1.111 ns (ps)
================  =================  ============================
Request           0.450              1111 - 450 - 33 = 628
Host ports        0.550              1111 - 550 - 33 = 528
APB               4.5 (pclk 10 ns)   10000 - 4500 - 33 = 5467
================  =================  ============================

Clock insertion delay from ``clk`` to every flop and SRAM, through the partitions, is at most 600 ps, and
skew at most 100 ps. The clock tree is planned with about 230 ps inside a partition and reaches the
partitions' clock pins together at about 300 ps, 530 ps in all, which leaves 70 ps of margin. The top's
own sinks are balanced to the partitions' sinks. LVT is the base flavour for logic and the clock tree,
and SLVT is kept to at most 25% of cells.

The tracker match (a line-address compare against all entries plus the hold decision) is fixed to one
cycle, because a request that follows an update to the same line must see it.

8 Power grid and IR drop
========================

8.1 Grid
--------

Each partition has M1 and M2 rails, M5 and M6 straps and its supply pins on M6. M5 straps cross each SRAM
and join its M4 supply stripes. The top repeats the lower grid in the spine and strips, drops M7 stubs
onto the partitions' M6 pins, and carries power on M8 and M9 from VDD and VSS bumps at 50 um pitch. Each
bump is a 16 um pad. The feed points given to sign-off lie along the M9 straps under the pad's full
width, and M8 and M9 straps are at least 1.6 um wide and at most the kit's 2 um. The grids as built are
given in the Haskovo-SF Floorplan, sections 1.4 and 2.3.

8.2 IR budget
-------------

The limit is a static drop of 3% per rail at 1.25 times the peak workload's power. Static drop is
resistive and scales with current, so the limit equals 3% / 1.25 = 2.4% at peak power. The drops of the
two levels add, and the budget is shared out as follows at the SS corner.

==============================================  =======  =========
Share                                           Drop     At 0.63 V
==============================================  =======  =========
Inside a partition                              0.6%     3.8 mV
Bumps to the partition pins and the top cells   1.8%     11.3 mV
Total at peak                                   2.4%     15.1 mV
Total at 1.25 x peak                            3.0%     18.9 mV
==============================================  =======  =========

8.3 Power of the workload
-------------------------

Peak is every bank doing back-to-back lookup-updates while victims fan BISnp out to all 16 ports. The
request port carries one request per cycle and four banks could take two, so one workload cannot keep all
banks at full rate at once. The power is therefore taken as follows.

* ``sf_bank`` takes its activity from a window in which bank 0 alone receives every request, so it issues
  a lookup every second cycle, its full rate.
* The top takes its activity from the peak window, with the egress SRAMs writing every cycle. Each bank
  copy counts at the full rate of the ``sf_bank`` window.

SRAM power is taken as 2.5 mW for each active 256x64 macro, 1.8 mW for each active 128x64 macro and
0.1 mW for each idle one. At peak all 36 are active, 80 mW for the way SRAMs and 7.2 mW for the egress
SRAMs.

In the peak window, sign-off's power of each egress SRAM, the Liberty's internal power at one write a
cycle plus the setting, is 6.8 mW (run 009), well above the 1.8 mW floor, and the four take 27 of the
top's own 37 mW. The macro Liberty already carries some internal power. The sign-off power setting ``macro_mw`` for each
macro must make the Liberty's internal power plus the setting at least the active figure at the window's
activity. Setting it to the full active figure meets this, with the Liberty's share as margin.

9 Test
======

9.1 Scan
--------

Scan is mux-D with ASAP7 scan flops, inserted after synthesis and stitched by location after the first
global placement. Each chain holds one clock domain and at most about 1,000 flops, and no chain ends on a
synchronizer's first stage. The TAP's flops are not scanned. Clock gates use the kit's integrated clock
gate behind the wrapper ``sf_clock_gate``, with the test enable on ``test_mode``. Each bank has 8 chains,
and chain c of bank b uses the top ports ``scan_in[8*b+c]`` and ``scan_out[8*b+c]``. The top's clk logic
has 6 chains on ports 32 to 37, and its pclk logic one chain on port 38, 39 in all. The sixth clk chain
was added when the top's 5,200 clk flops would have filled five chains with 1,040 each.

9.2 Memory BIST
---------------

The MBIST controller runs March C- with solid backgrounds over addresses 0 to 255, one operation per
cycle: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). That is 2,560 operations, about
2.84 us at 900 MHz. The 32 way SRAMs take part at all addresses and the egress SRAMs at addresses 0 to 127
(``bist_addr[7]`` = 0). Each collar compares the read word with 64 copies of the background in the cycle
after the read and keeps a sticky fail bit.

A start is accepted only while no run is busy, all banks have ``init_done``, and no request has been
accepted since ``rst_n`` was released (fresh). An MBIST erases the directory while hosts may still hold
lines it recorded, so a run after traffic would leave those hosts with copies that the directory no longer
knows. A later run therefore needs a reset of the coherence domain first. Start, result and arbitration
between APB and TAP are given in the Haskovo-SF Interface Specification, section 7.

9.3 TAP
-------

The TAP is IEEE 1149.1-compatible. Its controller, instruction register, BYPASS and IDCODE follow the
standard and use ``trst_n`` asynchronously. SAMPLE/PRELOAD and EXTEST select the bypass register, because
the slice has no boundary register. The hand-off requires MBIST and the TAP to be simulated on the final
netlist.

10 Sizing
=========

Cells are counted at the first synthesis of each level. The tracker depth is then set within 16 to 48 to
come nearest 27,000 cells for a partition, and the top's own logic is planned at 14,000. If a level is
still off its estimate with the depth set, the planned size is corrected in this specification, and
nothing is padded or cut. The sign-off cell ceilings are twice the estimates (54,000 and 28,000).

11 Verification
===============

The protocol is model-checked in Murphi before its RTL is written, with two models at the smallest size at
which requests collide (``make model``, outside CI).

* The message model holds hosts, the slice, the request, BISnp and BIRsp channels and memory. A message
  that a state does not expect is an error.
* The pipeline model follows the bank pipeline cycle by cycle, with its tracker and tables and the
  stalls of sections 2.4 and 2.5, and no others.

Both are written to check ownership, data, order and deadlock. A SystemVerilog reference model follows
this specification, and the self-checking top-level testbench is written from it independently of the
RTL. Its runs are ``test=flows``, ``test=random``, ``test=collisions``, ``test=backpressure``,
``test=stray``, ``test=resets``, ``test=ecc``, ``test=mbist``, ``test=tap``, ``test=latency`` and
``test=workload``. Results stand in runs/ and the README.

The workload run has two windows. The throughput window offers one request per cycle to the four banks
in turn, on lines that need no back-invalidation, with ``req_out_ready`` held high, and prints
``FIGURE req_per_kcycle N``. The peak window keeps the request port saturated while victims with 16
sharers are evicted often enough to keep the four egress SRAMs writing every cycle, with hosts returning
credits and BIRsps at once. Its activity gives power and IR (section 8.3).

11.1 Protocol model findings
----------------------------

The findings of both models, the choices made in writing them, what each leaves out and the test that
each counterexample became are given in the Haskovo-SF Protocol Models, sections 4 and 5.

12 RTL freeze
=============

The RTL is frozen at commit 2a8d7e8. Its last functional change (commit 9eceeac) keeps a tracker entry
until its request has left ``req_out``; commit c1ab7d0 then gave the top its sixth scan chain's ports, and
the last change of all added assertions only, leaving both netlists unchanged. At freeze:

* both levels are synthesized, placed, routed and streamed to GDS from the committed sources, and a whole
  sign-off run has judged each (runs/);
* the sign-off coverage check passes at both levels: all bench runs together reach 90% of the RTL's lines
  and of its branches (runs 009 and 010);
* the outlines that 53% utilization gives are recorded, and the limits hold them as goals on
  ``die_area_um2``:

  =========  ========================  ============
  Level      Die (um)                  Area (um2)
  =========  ========================  ============
  sf_bank    137.808 x 142.560         19,646
  sf_slice   289.872 x 347.760         100,806
  =========  ========================  ============

From freeze on, CI runs the coverage check at both levels at every landing, and a change to rtl/ needs a
reason from a report, a review or a failing test, named in its commit message.

After the freeze the RTL was changed for one serious fault (Haskovo-SF Design Review, section 5, RF-1).
BIST_STATUS idle could read 1 in the cycle after a transfer on ``req_in`` and while an accepted request
sat in the request router's skid buffer or bank register. Firmware that polls idle to drain the slice
before a clock stop or a reset of the coherence domain could then drop an accepted request. The change is
the following:

* the router's transfer, skid buffer and bank register join the flag, and the bank register counts for
  one cycle more, because the bank's own flag shows its input register a cycle late (section 3.5),
* the flag's register drives the new port ``idle``, placed after ``irq``, which BIST_STATUS[8] follows one
  cycle later,
* the release arbiter, the crossbar and the egress path are unchanged, and ``sf_bank`` is unchanged, so
  its synthesized netlist is the same as before the change.

The top was then synthesized and laid out again, and the whole sign-off of run 015 judged both levels.

13 Release 1.0
==============

Release 1.0 is commit 6e7e10d. ``make signoff RECORD=1`` in a fresh clone of that commit, with an empty
build folder, rebuilt both levels to GDS and gave SIGNOFF PASS at ``sf_bank`` and ``sf_slice``, and the
project's own checks passed on the same layouts (run 015). ``signoff run --release`` at both levels on
that build is run 016. Later commits change documents, records and hand-off rules only, and no input of
synthesis, layout or sign-off.

The changes since the RTL freeze are the following:

* the idle flag covers every accepted request and its BISnps, and leaves the slice as the output
  ``idle`` (section 12, Haskovo-SF Design Review RF-1), and the testbench judges it in every cycle;
* the scan chains are stitched again along the clock tree, and hold is repaired once, at global route,
  to 10 ps and to 18 ps on the top's input ports, which took the slice's hold cells from 27,351 to 3,892
  (run 014);
* ``make signoff`` rebuilds both levels and runs the command and every own check with one closing
  summary, the combined static drop of both levels is checked against 3%, and MBIST and the TAP are
  simulated on the routed netlists of both levels together;
* ``make handoff`` builds the hand-off views and their manifest (Haskovo-SF Integration Notes,
  section 8);
* the locked limits hold the outline goals of section 12.

14 Release 1.0.1
================

Release 1.0.1 keeps the layouts, netlists and RTL of release 1.0, and the IDCODE version field stays 0.
It adds tests and hand-off views, and no new test found a fault in the design (run 017). The changes are
the following:

* test=collisions counts tracker coverage per bank and entry from the BI tags and fails on an unhit
  bin, with held-way and handover sweeps over every request entry (section 2.5 gives the entries that
  only victims reach);
* test=mbist checks March C- at every SRAM model's pins, reads all 36 fail bits through APB and the TAP,
  and starts MBIST around a ``req_in`` transfer from both requesters (Haskovo-SF Interface
  Specification, section 5);
* test=ecc reads every clk-side register through the APB crossing at eight phases and with idle gaps;
* the testbench raises the resets for 10 ps before it lowers them, so a random start state reaches every
  asynchronous reset;
* the hand-off's Liberty views come from sign-off's parasitics, one session for each corner and mode,
  and are checked on named port paths (Haskovo-SF Integration Notes, section 8).
