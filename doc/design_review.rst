============================
Haskovo-SF Design Review
============================

1 Method
========

The plan was reviewed against the requirements before design work, in three independent reads by
readers who had no part in it: ordinary operation, limits with errors and mode changes, and budgets.
Each read worked concrete cases through the plan and reported only faults it could show. A second review
of the revised plan settled four further cases. The plan was fixed as given below, and each row names the
test or run that covers the fix. Results stand in runs/ and the README, not here.

2 First review
==============

The faults of the first review are listed in the following table.

=====  ========================================  ========  ========================================  ================================
ID     Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ================================
DR-01  Stage D had no place for a BISnp or a     serious   Stage D never waits. It records opcode,   pipeline model,
       release when the queue was full. With               mask and release flag in the lookup's     test=backpressure (host without
       16-sharer victims the egress drains a               entry, the ports take flagged entries     credits, req_out held off),
       quarter of the messages that arrive, and            oldest first, and the crossbar holds a    test=workload peak window
       a dropped message leaves its entry                  message until all its target queues have
       pending forever.                                    taken it.
DR-02  Three requests A, B, C to one line. B     serious   A replay skips the line compare. New      pipeline model (three requests
       replays after A retires, matches the                requests compare against all live         to one line), test=collisions
       parked C and parks behind it, while C               entries, parked ones included. The wake
       waits for B. Both wait forever.                     flag is held until the replay issues.
DR-03  The BI tag held bank and entry only, so   serious   The BI tag holds slice, bank and entry.   test=flows (tag of each BISnp),
       two slices could send host 5 the same               A BIRsp naming another slice or no        test=stray
       tag, and a BIRsp could release the wrong            pending bit is dropped and counted.
       slice's request.
DR-04  ``rst_n`` alone in mid-traffic left       serious   ``rst_n`` is the coherence-domain reset.  test=resets (host models reset
       hosts with old BISnps and credits. A                The switch resets the port stacks and     with it, request, BIRsp and
       late BIRsp cleared a new entry's bit,               the memory side with it. BIRsps are       credit in the first cycle after
       and the initialization forgot cached                ignored during reset and initialization,  initialization)
       lines.                                              credits restart.
DR-05  MBIST could start at any time from two    serious   A start is accepted only while the slice  test=mbist (start refused in
       owners. It overwrote queued BISnps, left            is quiescent, the array is initialized    traffic, APB and TAP together,
       march patterns in the ways, and two                 again after the run, and one owner at a   traffic after a run)
       simultaneous starts were ambiguous.                 time is readable from APB and the TAP.
DR-06  A double-bit error that reads as I lets   serious   A DED way leaves the hit vector and       test=ecc (single and double
       victim choice overwrite a shared line               victim choice, is logged and raises the   errors planted in the SRAM
       with no BISnpInv. A corrected error in              interrupt. Recovery is ``rst_n``. Every   model)
       an unchosen way was never rewritten.                corrected way is rewritten in W.
DR-07  An APB read of a clk register during      serious   A reset-or-initializing flag reaches      test=resets (APB during
       ``rst_n`` never completed, and a                    pclk and such accesses end at once with   ``rst_n``, ``prst_n`` during a
       handshake cut by one reset replayed a               ``apb_pslverr``. Either reset clears      handshake)
       BIST start afterwards.                              both ends of each handshake.
DR-08  Four 42 um macro pin edges facing one     serious   Two rows of four unrotated macros, MY     ``sf_bank`` floorplan and
       column need 168 um in a 137 um outline,             and R0 pairs across two 14 um pin         placement run with its picture,
       and rotated macros put their M4 stripes             channels. SRAM block about 103 x 92 um,   CI floorplan check
       parallel to M5.                                     tracker band about 45 um.
DR-09  A 40 um spine offered 1,458 M4 and M6     serious   Spine 48 um, die about 290 x 330 um,      ``sf_slice`` global route
       tracks for 900 signals, and an egress               egress SRAMs at the spine's ends, at      (overflow and congestion map)
       SRAM mid-spine left about 590 tracks for            most about 320 signals over one, release
       at least 630 signals.                               buses merged near the banks.
DR-10  One feed point per bump gives the top     serious   Each bump is a 16 um pad fed along the    sign-off IR of ``sf_slice`` with
       about 3.3% at 1.25 times peak, over its             M9 straps under its full width. M8 and    the bump feed points
       share and over the whole limit.                     M9 straps are at least 1.6 um.
DR-11  Stages I and D were about 65 and 70 ps    minor     The replay candidate is registered on     placed timing of ``sf_bank`` at
       long at SS in LVT (replay choice among              wake, the victim entry is allocated in W  SS
       32 entries, popcount and victim mux).               from registers, and a further stage may
                                                           be added with the stall widened.
DR-12  A synchronized ``trst_n`` release         minor     ``trst_n`` is used asynchronously in the  test=tap, also on the final
       ignores TMS for two TCK edges, and                  unscanned TAP. The TAP is called          netlist
       SAMPLE/PRELOAD and EXTEST cannot meet               1149.1-compatible and its instructions
       1149.1 without a boundary register.                 are listed.
=====  ========================================  ========  ========================================  ================================

The first review also checked the following without finding a fault: the one-cycle tracker match, the
R stage, the free-entry rule against deadlock (pipeline model), the same-set stall, the partition latency
(test=latency), the request rate of four banks (test=workload), the partition outline at 53%, the pin
counts, the port budgets against the floorplan, and the planned clock insertion of 530 ps. The run
test=random compares random traffic over all request classes with the reference model.

3 Second review
===============

The cases settled by the second review are listed below.

=====  ========================================  ========  ========================================  ================================
ID     Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ================================
SR-1   An MBIST after traffic erases the         serious   A start is accepted only while fresh (no  test=mbist (start after one
       directory while hosts still hold lines              request since ``rst_n``). A later run     request is refused, start close
       it recorded, so those lines are no                  needs a coherence-domain reset first.     to a transfer)
       longer tracked.                                     The start decision and a ``req_in``
                                                           transfer must exclude each other.
SR-2   Under steady traffic to one set, new      serious   Set hold. New requests for a set with a   pipeline model, test=collisions
       requests take each freed way and a                  parked set waiter stay in the input
       parked set waiter can starve.                       queue, and woken set waiters are served
                                                           oldest first.
SR-3   The request port carries one request a    serious   ``sf_bank`` activity comes from a window  test=workload (both windows),
       cycle while four banks at full rate take            in which bank 0 alone takes every         sign-off IR of both levels
       two, so the peak window cannot hold                 request, a lookup every second cycle.
       every bank at back-to-back lookups, and             The top's comes from the peak window
       its activity understates the partitions'            with the egress SRAMs writing every
       power and IR drop.                                  cycle, and each bank copy counts at the
                                                           full rate.
SR-4   With the further stage that DR-11 allows  serious   One free entry for each lookup whose      pipeline model,
       (write at t+5), two earlier lookups can             victim is not yet allocated, plus the     test=backpressure (tracker full)
       still need a victim entry at issue, and             request's own needs: 3 for a new request
       a fixed rule of 3 and 2 free entries                and 2 for a replay (4 and 3 with the
       lets W find none.                                   write at t+5).
=====  ========================================  ========  ========================================  ================================

4 Protocol model findings
=========================

The message model and the pipeline model (Haskovo-SF Protocol Models) found the cases below. Each is
listed with its fix and the bench run that must cover it.

=====  ========================================  ========  ========================================  ================================
ID     Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ================================
C1     A woken request holds no way until its    serious   The oldest entry parked behind a          pipeline model, test=collisions
       stage D, so a miss to another line of               retiring entry takes over its held way
       the set evicts its line and the replay              while the line stays valid.
       runs beside the victim entry.
C2     A host answers a BISnp before its own     serious   Host rule in the integration notes: a     message model (the testbench
       completion for the line arrives, so a               host answers at once, unless the slice    has no completion in flight)
       shared copy escapes the directory.                  has already released its own request for
                                                           the line. It then answers after taking
                                                           that request's completion.
C3     A set waiter parked in D in the cycle     serious   A set waiter is parked already woken if   pipeline model, test=collisions
       in which the set's last holder retires              an entry of its set retired in R or D.
       is never woken.
C4     A request parked behind an entry in the   serious   The entry on the retire bus is left out   pipeline model, test=collisions
       cycle of that entry's retirement is                 of the line match, so the request looks
       never woken.                                        up at once.
C5     A replay that compares lines parks        serious   Replays skip the line compare (DR-02).    pipeline model, test=collisions
       behind a younger request of its line.
=====  ========================================  ========  ========================================  ================================

5 After RTL freeze
==================

The fault below was found after the RTL freeze (Haskovo-SF Specification, section 12) and led to the
one change made since.

=====  ========================================  ========  ========================================  ================================
ID     Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ================================
RF-1   ``req_in_valid`` and ``req_in_ready``     serious   The router's transfer, skid buffer and    testbench: idle compared with the
       high in cycle t, BIST_STATUS idle read              bank register join the idle flag, and     port traffic in every cycle, in
       in cycle t+1 reads 1. Idle also read 1              the bank register counts for one cycle    every run; bench-idle-fails;
       while the request sat in the router's               more, because the bank's flag shows its   run 015
       skid buffer or bank register. Firmware              input register a cycle late. The flag
       that polls idle before a clock stop or              is brought out as the port ``idle``.
       a reset of the coherence domain can
       then drop an accepted request.
=====  ========================================  ========  ========================================  ================================

6 Release 1.0.1
===============

The gaps below were found in the records of release 1.0. None is a fault of the design, and the layouts
of release 1.0 stand. The design rule of the last row holds only under the integration rule it names.

=====  ========================================  ========  ========================================  ================================
ID     Failing case                              Severity  Fix                                       Covered by
=====  ========================================  ========  ========================================  ================================
RG-1   Sign-off's mutant 110 (entry 5 of bank    minor     Held-way and handover sweeps over every   test=collisions coverage bins,
       0 loses its pass flag) is caught only               request entry of every bank, each round   bench-mutant-fails; run 017
       from a zero start. The handover rounds              closed by what the ports show, and
       hit their window by timing that the                 coverage per bank and entry that fails
       start state moves.                                  on an unhit bin.
RG-2   Mutant 14 (one egress SRAM on an          minor     The SRAM models check March C- at every   test=mbist, bench-mutant-fails;
       inverted background) writes and                     SRAM's pins in every run.                 run 017
       compares the wrong word and sets no
       fail bit.
RG-3   No run starts MBIST in the cycle of a     minor     Starts from APB and the TAP with the      test=mbist, also on the routed
       ``req_in`` transfer, and the TAP reads              transfer before, in and after the         netlists; run 017
       only 18 of the 36 fail bits set.                    accepting cycle; BIST_RESULT read after
                                                           every faulted run.
RG-4   With the resets low from time zero, a     minor     The bench raises the resets for 10 ps     every run from random starts;
       random start state reaches no                       before it lowers them.                    run 017
       asynchronous reset edge: ``tdo`` and a
       reset synchronizer keep their start
       value until their first clock edge.
RG-5   The hand-off's Liberty views come from    minor     Views from sign-off's parasitics, one     ``make check-views``; run 017
       the flow's extraction and time func                 session a corner and mode, checked on
       only.                                               named port paths.
RG-6   Without ``clk`` running through           minor     None in the design. The integration       ``make check-proof-017``
       ``prst_n``, the clk end of the APB                  notes require ``clk`` to run through      (holds the rule),
       handshake keeps a request from before               ``prst_n``, which the proof of a          ``check-proof-017-fails`` (drops
       the reset and answers the next read                 neighbour of mutant 17 assumes.           it); run 017
       with the old register.
=====  ========================================  ========  ========================================  ================================
