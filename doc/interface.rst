====================================
Haskovo-SF Interface Specification
====================================

1 Ports
=======

The slice ``sf_slice`` has the ports listed below. Host port p uses bits [64p+63:64p] of ``bisnp_data``
and [24p+23:24p] of ``birsp_data``, and bit p of the valid and credit vectors. All clk ports are sampled
and driven on the rising edge of ``clk``.

==================================================  ===  =====  ================================================
Ports                                               Dir  Clock  Function
==================================================  ===  =====  ================================================
clk                                                 in          core clock
rst_n                                               in   clk    coherence-domain reset, low active
pclk                                                in          APB clock
prst_n                                              in   pclk   APB reset, low active
test_mode, scan_en                                  in          test mode, scan shift enable
scan_in[38:0]                                       in          scan chain inputs
scan_out[38:0]                                      out         scan chain outputs
req_in_valid, req_in_data[95:0]                     in   clk    request offered (section 2.2)
req_in_ready                                        out  clk    slice takes the request
req_out_valid, req_out_data[95:0]                   out  clk    released request, equal to the word that entered
req_out_ready                                       in   clk    memory side takes it
bisnp_valid[15:0], bisnp_data[1023:0]               out  clk    BISnp pulse and word per port (section 4.1)
bisnp_credit[15:0]                                  in   clk    pulse per BISnp credit returned by a host
birsp_valid[15:0], birsp_data[383:0]                in   clk    BIRsp pulse and word per port (section 4.1)
birsp_credit[15:0]                                  out  clk    pulse per BIRsp credit returned to a host
apb_psel, apb_penable, apb_pwrite, apb_paddr[11:0]  in   pclk   APB request and byte address
apb_pwdata[31:0]                                    in   pclk   write data
apb_prdata[31:0], apb_pready, apb_pslverr           out  pclk   read data, completion, error
irq                                                 out  pclk   interrupt, high active
idle                                                out  clk    slice drained, registered (section 6.3)
tck                                                 in          TAP clock
trst_n                                              in          TAP reset, asynchronous, low active
tms, tdi                                            in   tck    TAP mode select and data in
tdo                                                 out  tck    TAP data out, changes on the falling edge
==================================================  ===  =====  ================================================

2 Request channel
=================

2.1 Handshake
-------------

A transfer on ``req_in`` happens in a cycle in which ``req_in_valid`` and ``req_in_ready`` are both high.
``req_in_ready`` does not depend on ``req_in_valid`` in the same cycle. It is low while the clk domain is in
reset, initializing or running MBIST, apart from the first cycle of a run (section 5). On ``req_out`` the
slice holds ``req_out_valid`` and ``req_out_data`` stable until ``req_out_ready`` is high. Every request
leaves on ``req_out`` exactly once, bit for bit as it entered, unless ``rst_n`` intervenes. A request
counts in the ``idle`` flag from its transfer on ``req_in`` (section 6.3).

The switch must route to the slice only lines whose LA[1:0] is the slice's. The slice does not check
LA[1:0], and it copies LA[1:0] of the request into the BI tag. Write-backs with data and BIConflict
travel outside the slice. A request on ``req_in`` can wait for a BIRsp from its own source host to the
BISnp of an earlier request for the line, which that host answers without waiting for its own request
(Haskovo-SF Integration Notes, section 3).

2.2 Request word
----------------

The 96-bit request word is laid out as follows. Fields marked "passed" are carried through unchanged and
not used.

=======  ===========  ===========================================
Bits     Field        Use
=======  ===========  ===========================================
[3:0]    opcode       CXL MemOpcode
[6:4]    snp_type     CXL SnpType
[8:7]    meta_field   passed
[10:9]   meta_value   CXL MetaValue
[26:11]  tag          16-bit request tag, passed
[72:27]  la           line address, HPA[51:6]
[76:73]  source       source host port, 0 to 15
[78:77]  tc           traffic class, passed
[95:79]  reserved     passed
=======  ===========  ===========================================

2.3 Codes and request classes
-----------------------------

The opcodes that may enter ``req_in`` are MemInv (4'b0000), MemRd (4'b0001), MemRdData (4'b0010), MemInvNT
(4'b1001) and MemClnEvct (4'b1010). The snoop types used are No-Op (3'b000), SnpData (3'b001), SnpCur
(3'b010) and SnpInv (3'b011), and the meta values Invalid (2'b00), Any (2'b10) and Shared (2'b11). The
bank decodes each request into one of the classes below. Any other encoding is accepted as NO_OP.

===========  ==================================================================
Class        Encodings
===========  ==================================================================
RD_SHARED    (MemRd or MemRdData) and SnpData and Shared
RD_OWN       (MemRd or MemInv) and SnpInv and Any
RD_CUR       MemRd and SnpCur and Invalid
INVALIDATE   (MemInv or MemInvNT) and SnpInv and Invalid
CLEAN_EVICT  MemClnEvct and No-Op and Invalid
NO_OP        every other encoding
===========  ==================================================================

3 Directory states and actions
==============================

3.1 States
----------

The directory keeps the MOSI state set of the truncated directory of the Elbrus multicluster filter and
directory paper (section 4, table 2). As in that table, a host's exclusive clean copy and its modified
copy are recorded alike, here as M. The directory is inclusive, so a line without a valid entry is held by
no host. The sharer vector may name a host that has already dropped a clean copy silently. The states are
given below.

=====  =====  ==========================================  ==========================================
State  Code   Entered by                                  Meaning at the host ports
=====  =====  ==========================================  ==========================================
I      2'b00  initialization, INVALIDATE on a hit,        no host holds the line
              CLEAN_EVICT that removes the last sharer
S      2'b01  RD_SHARED on a miss or a hit                each host in the vector may hold a clean
                                                          copy (MetaValue Shared), memory is current
O      2'b10  never written                               one host would hold modified data that
                                                          others share (unreachable)
M      2'b11  RD_OWN on a miss or a hit                   the one host in the vector may hold the
                                                          line Exclusive or Modified (MetaValue Any),
                                                          memory may be stale
=====  =====  ==========================================  ==========================================

State O is unreachable in CXL flows. A CXL host that downgrades from Any to Shared on a BISnpData writes
its dirty data back first, so no flow leaves a line dirty at one host and shared by others. A way that
reads O is handled as owned, because the decode uses state bit 1. When a valid line is evicted as a
victim, its way takes the new line, and the old line is no longer tracked once its sharers have
answered the BISnpInv.

3.2 Actions
-----------

The action for a request from host h follows from its class and the lookup result, as given below. V is
the sharer vector of a hit, "others" is V with bit h cleared, and "owned" means state M or O. The target
mask of each BISnp is "others", and a BISnp with an empty mask is not sent.

===========  =======================  ============================  ======================================
Class        Miss                     Hit in S                      Hit in M or O
===========  =======================  ============================  ======================================
RD_SHARED    allocate a way, S, {h}   S, V or {h}, no BISnp         BISnpData to others, S, V or {h}
RD_OWN       allocate a way, M, {h}   BISnpInv to others, M, {h}    BISnpInv to others, M, {h}
RD_CUR       nothing                  nothing                       BISnpCur to others, unchanged
INVALIDATE   nothing                  BISnpInv to others, I         BISnpInv to others, I
CLEAN_EVICT  nothing                  V without h, I if empty       V without h, I if empty
NO_OP        nothing                  nothing                       nothing
===========  =======================  ============================  ======================================

A request is released once all BIRsps for its BISnp have arrived, or at once if it sent none
(``req_out_valid`` 9 or 10 cycles after the transfer on ``req_in`` without contention). A miss that
evicts a valid victim also sends BISnpInv for the victim's line to all its sharers (victim choice and
the set waiter rule are in the Haskovo-SF Specification, section 2.6). The request does not wait for
the victim's BIRsps.

4 Back-invalidation channels
============================

4.1 Word layouts
----------------

Each BISnp carries a 12-bit BI tag that the host returns in its BIRsp. The BI tag, the 64-bit BISnp word
and the 24-bit BIRsp word of each port are laid out as follows. The BISnp word is also the word stored in
the egress SRAM.

======  ========  ========  ===============================================================
Word    Bits      Field     Value
======  ========  ========  ===============================================================
BI tag  [1:0]     slice     LA[1:0] of the line
        [3:2]     bank      bank number
        [9:4]     entry     tracker entry, 0 to ``TRACKER_DEPTH`` - 1
        [11:10]   zero      2'b00
BISnp   [3:0]     opcode    BISnpCur 4'b0000, BISnpData 4'b0001, BISnpInv 4'b0010
        [15:4]    bi_tag    BI tag
        [61:16]   la        line address
        [63:62]   zero      2'b00
BIRsp   [3:0]     opcode    BIRspI 4'b0000, BIRspS 4'b0001, BIRspE 4'b0010, any value accepted
        [15:4]    bi_tag    BI tag of the BISnp answered
        [23:16]   reserved  ignored
======  ========  ========  ===============================================================

``bisnp_valid[p]`` is a one-cycle pulse per message, and ``bisnp_data`` is valid only with it.

4.2 BIRsp acceptance
--------------------

A BIRsp from port p is accepted when all of the following hold:

* the tag's bank field names bank b and bits [11:10] are zero,
* the entry number is below ``TRACKER_DEPTH`` and that entry of bank b is live,
* the entry's pending bit p is set,
* the tag's slice field equals LA[1:0] of the entry.

It then clears pending bit p. Any other BIRsp is dropped and counted in STRAY_COUNT. The slice never
applies backpressure to BIRsps, and all 16 ports may deliver one in the same cycle.

4.3 Credits
-----------

Both host channels are credited, and both counts restart at ``rst_n``. The slice holds 8 BISnp credits per
port (``BISNP_CREDITS``) and sends a BISnp on port p only with a credit. Each pulse of ``bisnp_credit[p]``
returns one. The counter never holds more than 15, so a host must not return more credits than it was
given. A host holds 8 BIRsp credits per port (``BIRSP_CREDITS``). ``birsp_credit[p]`` pulses two cycles
after a BIRsp on port p, stray ones included.

5 Ordering and contention
=========================

Where requests, responses or starts can meet on one address or resource, the outcome is as given in the
table below. "Free" means that the testbench must accept any order.

======================================  ====================================================================
Case                                    Outcome
======================================  ====================================================================
Two requests to one line                Issued and released in arrival order. The later one is parked behind
                                        the youngest live entry for the line and looks up after it retires,
                                        so it sees the earlier update, and its BISnps follow all BIRsps of
                                        the earlier one.
Request to a line under eviction        Parked behind the victim entry until all victim BIRsps arrived.
Two lookups of one set, adjacent slots  The second waits one slot (latency only).
Set with every way held or failed       The request parks as a set waiter. New requests for that set wait
                                        at the head of the bank's input queue, blocking the queue. Woken
                                        set waiters are served oldest first.
Victim choice and lines in flight       A way held by a live entry is never chosen.
Requests to different lines             Release order is free, also within one bank. A request that sends
                                        no BISnp may overtake one waiting for BIRsps.
Release arbitration                     Round-robin over the four banks.
BISnp order on one port                 In the order written into the port's queue. Messages of one bank are
                                        offered oldest entry first, the order between banks is free. For one
                                        line, BISnps reach a port in request order.
Egress write arbitration                One (message, port) pair per egress SRAM per cycle. The choice among
                                        banks and ports is free, and a message waits only while a target
                                        queue is full.
Egress read arbitration                 Round-robin among the group's ports with a queued BISnp and a
                                        credit, so ports 4k to 4k+3 share one BISnp per cycle.
Several BIRsps for one entry            All accepted in the same cycle, one pending bit each.
BIRsp for a retired entry               Dropped, counted as stray, credit returned.
Late BIRsp for a reused entry           Accepted for the new use if the port's pending bit is set again.
                                        Hosts must send exactly one BIRsp per BISnp, after it.
BIRsp as its pending bit is set         Accepted or dropped (free). This happens only when a host answers
                                        a BISnp it has not received, or answers twice.
Request and last BIRsp, same cycle      A request matching an entry whose last BIRsp arrives in that cycle is
                                        parked, because the entry is live until it retires. It is woken at
                                        the retirement, never lost or released first.
APB and TAP starts in one clk cycle     APB wins, TAP is refused (``tap_refused`` set).
MBIST start near a req_in transfer      A start accepted in the cycle of a transfer or in the cycle before
                                        runs with that request held in the router's input registers, because
                                        ``req_in_ready`` falls only in the cycle after the start. The request
                                        enters its bank after the initialization that follows the run. A
                                        later start is refused, because ``fresh`` is 0.
Start while busy or not fresh           Refused, the requester's refused bit is set, a run continues.
IRQ event and W1C in one pclk cycle     The event wins, the bit stays set.
Several banks report a DED at once      Counted once per lookup. DED_LOCATION keeps one of them (free).
======================================  ====================================================================

6 Registers
===========

6.1 Access
----------

The APB port follows APB3 with wait states, a 12-bit byte address and 32-bit data. The rules are:

* An access to a pclk register completes without wait states.
* An access to a clk register uses a request and acknowledge handshake with wait states, and completes
  within 16 pclk cycles of its setup phase while the clk domain runs. An access pending while clk is
  stopped completes within 16 pclk cycles once clk runs again.
* While the clk domain is in reset or initializing, an access to a clk register completes in its first
  access cycle with ``apb_pslverr`` = 1 and ``apb_prdata`` = 0. An access pending when ``rst_n`` asserts
  completes the same way if the clk side answers it after the second rising edge of ``clk`` from the
  assertion. One answered at the first edge completes with the register's value, and one answered at the
  second with the value or the error, never a mix of the two. An MBIST run is not initialization, so clk
  registers can be accessed during a run, but not during the initialization that follows it.
* An address not in the map below, including one that is not a multiple of 4, gives ``apb_pslverr`` = 1.
* A write to a read-only register is ignored without error. Unused bits read 0.
* A write that completes with ``apb_pslverr`` has no effect.

6.2 Register map
----------------

The registers are listed below. Reset values of pclk registers apply after ``prst_n``, those of clk
registers after ``rst_n`` and initialization.

======  ================  ======  ======  ============  ================================================
Offset  Name              Domain  Access  Reset         Fields
======  ================  ======  ======  ============  ================================================
0x000   ID                pclk    RO      0x5346_0100   identification
0x004   CONFIG            pclk    RO      0x0808_0416   [7:0] TRACKER_DEPTH, [11:8] banks (4),
                                                        [19:16] BISNP_CREDITS, [27:24] BIRSP_CREDITS
0x008   CORE_STATUS       pclk    RO      live          [0] core_ready
0x00C   IRQ_STATUS        pclk    RW1C    0             [0] ded, [1] bist_done, [2] ce
0x010   IRQ_ENABLE        pclk    RW      0             [2:0] enable per IRQ_STATUS bit
0x020   BIST_STATUS       clk     RO      0x0000_0120   fields in section 6.3
0x024   BIST_CONTROL      clk     WO      0             write [0] = 1 requests a start, reads 0
0x028   BIST_FAIL_BANKS   clk     RO      0             bit 8*b+w: way w of bank b failed
0x02C   BIST_FAIL_EGRESS  clk     RO      0             [3:0] egress SRAM k failed
0x030   CE_COUNT          clk     RO      0             lookups with a corrected error, saturating
0x034   DED_COUNT         clk     RO      0             lookups with an uncorrectable error, saturating
0x038   DED_LOCATION      clk     RO      0             [7:0] set, [10:8] way, [13:12] bank, [31] valid
0x03C   STRAY_COUNT       clk     RO      0             BIRsps dropped, saturating
======  ================  ======  ======  ============  ================================================

``core_ready`` is high when the clk domain is out of reset, every bank has finished initialization and
no MBIST run is busy. CORE_STATUS[0] is ``core_ready`` through a two-stage pclk synchronizer, up to two
clk and three pclk cycles late. The counters are 32 bits and saturate at 0xFFFF_FFFF. Each bank with
``ecc_ce`` or ``ecc_ded`` in a cycle adds one, and STRAY_COUNT adds the number of BIRsps dropped in the
cycle.
DED_LOCATION holds the last uncorrectable error (lowest failing way of that lookup) with [31] set. A
double-bit error stays in the array, so each lookup of its set counts again.

``irq`` is high when any bit of IRQ_STATUS AND IRQ_ENABLE is set. IRQ_STATUS bits are set by events
from the clk domain, passed to pclk as synchronized pulses: ``ded`` on any ``ecc_ded``, ``ce`` on any
``ecc_ce`` and ``bist_done`` at the end of a run that ``rst_n`` did not abort (section 7). A write of 1
clears a bit.

6.3 BIST_STATUS
---------------

The fields of BIST_STATUS are given below. The same nine bits are captured by the TAP's BIST_RESULT.

======  ===========  ===========================================================================
Bits    Field        Meaning
======  ===========  ===========================================================================
[0]     busy         a run is in progress
[1]     done         the last accepted run has ended
[2]     fail         OR of all fail bits of the last run
[4:3]   owner        requester of the last accepted run: 0 none, 1 APB, 2 TAP
[5]     fresh        no request accepted on ``req_in`` since ``rst_n`` was released
[6]     apb_refused  the last APB start was refused
[7]     tap_refused  the last TAP start was refused
[8]     idle         the ``idle`` port, one clk cycle late (below)
======  ===========  ===========================================================================

The ``idle`` port is high when the slice holds no accepted request, none of its BISnps and no tracker
entry that waits for a BIRsp. The switch's power controller reads it directly, and firmware reads it in
BIST_STATUS, to see the slice drained before a clock stop or a reset of the coherence domain.

A request is outstanding from the cycle of its transfer on ``req_in`` through the cycle of the last of
its events, which are the following:

* its transfer on ``req_out``,
* each transfer on ``bisnp_valid`` of a BISnp that it caused, its own or its victim's,
* each transfer on ``birsp_valid`` of a BIRsp that its tracker entry or its victim's entry awaited.

The flag relies on the rule of section 5 that a host sends one BIRsp per BISnp, after it. In the
table below, cycle t holds a transfer on ``req_in``, and cycle E is the last cycle of a stretch in which
some request is outstanding, so that none is outstanding in cycle E+1.

==============  ========================================================================================
Case            ``idle``
==============  ========================================================================================
Transfer        0 in cycle t+1.
Outstanding     0 in every cycle that follows a cycle in which a request is outstanding.
Drained         1 in cycle E+D at the latest, with D = 27 (Haskovo-SF Specification, section 3.5), if no
                transfer on ``req_in`` takes place in cycles E+1 to E+D-1. It then stays 1 until the
                cycle after the next transfer. The rise comes in cycle E+7 exactly when, in each bank,
                at most k tracker entries end in the k cycles up to E, for every k. A request's entry
                ends with its transfer on ``req_out``, and a victim's entry with the last BIRsp that it
                awaited.
``rst_n``       0 from the first rising edge of ``clk`` at which ``rst_n`` is low. After ``rst_n`` is
                released it rises at the sixth rising edge of ``clk``.
MBIST run       Not changed by a run. A run starts only while ``fresh`` is 1, so ``idle`` stays 1
                through it, unless a request was transferred in the cycle in which the start was
                accepted or in the cycle after (section 5). That request waits at the input until
                ``core_ready`` returns after the run, and ``idle`` is 0 until it has completed.
``core_ready``  Not used by the flag. While ``core_ready`` is low no request enters, and ``idle`` is 1
                unless a request waits at the input as in the MBIST case.
BIST_STATUS     Bit 8 is ``idle`` delayed by one clk cycle. The clk side answers a read with the
                register value of one clk cycle (the cycle at whose end the answer is registered), and
                bit 8 is the value that ``idle`` had in the cycle before it.
==============  ========================================================================================

7 Memory BIST
=============

A start is requested by a write of 1 to BIST_CONTROL[0] or by the TAP instruction BIST_START. It is
accepted only when no run is busy, every bank has finished initialization and ``fresh`` is 1. A refused
start sets the requester's refused bit, which is cleared by the next accepted start or by ``rst_n``.

An accepted start clears done, fail, the fail registers and both refused bits, sets owner and busy, and
holds ``req_in_ready`` low. The run covers all 36 SRAMs in 2,560 cycles (Haskovo-SF Specification,
section 9.2) plus a broadcast and compare delay of at most 32 cycles. At its end busy falls, done is set,
fail is the OR of all fail bits, IRQ_STATUS ``bist_done`` is set, and the banks initialize again.
``req_in_ready`` returns after that initialization. Done, fail, owner and the fail registers hold until
the next accepted start or ``rst_n``. A reset of ``rst_n`` aborts a run, and ``trst_n`` or ``prst_n``
does not. A run aborted by ``rst_n`` sets neither done nor ``bist_done``.

An MBIST erases the directory. Because ``fresh`` is required, a second run is possible before any
traffic, but a run after traffic needs a reset of the coherence domain first.

8 Resets and initialization
===========================

8.1 Each reset alone
--------------------

Each clock domain has its own reset, and each can be asserted alone. The effect of each is given below.

=======  ======  ===========================================================================================
Reset    Domain  Effect
=======  ======  ===========================================================================================
rst_n    clk     Resets the coherence domain: tracker, queues, egress queues, credits (to their initial
                 counts), counters, DED_LOCATION, BIST_STATUS and the fail registers. A running MBIST is
                 aborted. The array is initialized again (256 cycles). The switch must reset the host-port
                 stacks and the memory-side neighbour with it. pclk registers and the TAP are unchanged.
prst_n   pclk    Resets IRQ_ENABLE and IRQ_STATUS and drops a pending handshake on both sides. ``irq`` is
                 low and ``apb_pready`` is low during the reset. An APB start that has not reached the clk
                 side is lost. clk logic and the TAP are unchanged.
trst_n   tck     Puts the TAP into Test-Logic-Reset with IR = IDCODE. A TAP start that has not reached the
                 clk side is lost. A running MBIST continues.
=======  ======  ===========================================================================================

A TAP start that reaches the clk side during ``rst_n`` is lost, and one that reaches it during
initialization is refused.

8.2 Ports during reset and initialization
-----------------------------------------

The ports behave as follows while the clk domain is in reset or initializing, and while ``prst_n`` or
``trst_n`` is asserted.

==============================  ========================================================================
Ports                           Behaviour
==============================  ========================================================================
req_in_ready                    0 during ``rst_n``, initialization and an MBIST run
req_out_valid, bisnp_valid      0 during ``rst_n`` and initialization
birsp_credit                    0 during ``rst_n`` and initialization
birsp_valid, birsp_data         ignored during ``rst_n`` and initialization, not counted, not credited,
                                and taken from the cycle before ``req_in_ready`` rises
bisnp_credit                    ignored during ``rst_n`` and initialization, and taken from the cycle
                                before ``req_in_ready`` rises
idle                            0 during ``rst_n`` (section 6.3)
APB to clk registers            ``apb_pslverr`` during ``rst_n`` and initialization (section 6.1)
apb_pready, irq                 0 during ``prst_n``
tdo                             0 during ``trst_n`` and outside Shift-IR and Shift-DR
==============================  ========================================================================

After ``rst_n`` is released, ``req_in_ready`` rises within 300 clk cycles, and the first request may be
offered in that cycle. The same bound applies from the end of an MBIST run. During a run no BISnp is
outstanding, so a BIRsp or a ``bisnp_credit`` pulse is a host error, and its handling is free.

9 TAP
=====

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction register, which captures 4'b0001
in Capture-IR. Test-Logic-Reset loads IDCODE. Data registers shift LSB first. The instructions are listed
below.

=======  ==============  ========================================================================
IR       Instruction     Data register
=======  ==============  ========================================================================
4'b0000  EXTEST          BYPASS (no boundary register)
4'b0001  SAMPLE/PRELOAD  BYPASS
4'b0010  IDCODE          32'h0534_6001: version 0, part 16'h5346, manufacturer 0 until assigned
4'b1000  BIST_START      1 bit, captures 0. Update-DR with 1 requests a start
4'b1001  BIST_RESULT     45 bits, captured in Capture-DR
4'b1111  BYPASS          BYPASS
others   BYPASS          BYPASS
=======  ==============  ========================================================================

BIST_RESULT is laid out as [8:0] BIST_STATUS[8:0], [40:9] BIST_FAIL_BANKS and [44:41] BIST_FAIL_EGRESS.
The values are taken from the clk domain through synchronizers. Bits [4:0] and the fail fields [44:9]
are stable whenever done is 1.
``tdo`` changes on the falling edge of ``tck``. It is 0 outside Shift-IR and Shift-DR, because the slice
has no output enable for it.

10 Performance
==============

The following figures are requirements that the testbench measures.

===============================  ===========================================================
Figure                           Requirement
===============================  ===========================================================
Partition latency                at most 10 cycles without contention, counted from the
                                 cycle in which ``req_valid`` carries the request into the
                                 partition to the first cycle of ``snp_valid``
Throughput                       at least 950 requests accepted per 1,000 cycles, with
                                 requests to the four banks in turn, no back-invalidation
                                 and ``req_out_ready`` high
===============================  ===========================================================
