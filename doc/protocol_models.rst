=============================
Haskovo-SF Protocol Models
=============================

1 Models
========

The coherence protocol of the slice and the pipeline of one bank are model-checked in Murphi before the
RTL is written. Two models are kept in ``model/murphi/`` and run with the rumur model checker by
``make model``, outside CI. Each model is run at the smallest size at which requests collide. The rules
they follow are those of the Haskovo-SF Specification (sections 2.3 to 2.6) and of the Haskovo-SF
Interface Specification (sections 3, 4.3 and 5).

1.1 Message model
-----------------

``messages.m`` holds the hosts, the slice, the request channel, the BISnp and BIRsp channels with their
credits, and memory. A host keeps a copy of each line in state I, S or A with a data value, and has at
most one request outstanding. A write in A changes the value. The slice holds the directory (states I,
S, O and M, written by the action table) and, for each line, the tracker's entries in arrival order: the
entry that has been looked up, and the requests parked behind it. A victim entry sends BISnpInv to the
victim's sharers and has no request. Memory serves a request when the slice releases it and returns the
completion to the host. A message that the receiving state does not expect is an error.

The model is run at two sizes, given in the following table.

======================  =====  =====  ====  ======  ===============  ===============
Variant                 Hosts  Lines  Ways  Values  BISnp credits    BIRsp credits
======================  =====  =====  ====  ======  ===============  ===============
``messages``            3      1      1     2       1 per host       1 per host
``messages_two_lines``  2      2      1     2       1 per host       1 per host
======================  =====  =====  ====  ======  ===============  ===============

With three hosts and one line, every class collides with sharers and an owner on one line. With two
lines in one way, every allocation evicts the other line, so victim invalidations cross the hosts' own
requests. Three hosts with two lines stopped unfinished at five minutes in a trial run, after 11.2 million
states.

1.2 Pipeline model
------------------

``pipeline.m`` follows one bank clock by clock. It holds the slot bit, the input queue, the tracker
entries in allocation order (phase, predecessor, wake flag, held way, message flag, pending mask), the
replay register, the stage registers of I, R, D and W, the way array, and the credits of the top's
message and release buffers. Stage I applies the same-set stall, the free-entry rule, the set hold and the
line match, and reads the set. Stage D applies the action table and victim choice and records the outcome
in the entry. Stage W writes the array and allocates the victim entry. The BISnp and release ports take
flagged entries oldest first. Hosts return BIRsps and the top frees buffer slots at any time between two
clock edges, which covers every delay of the edge registers.

Its size is given in the following table.

==================  =====  ========================================================
Item                Value  Note
==================  =====  ========================================================
Hosts               2
Lines               2      one set
Ways                1
Tracker entries     5      three requests to one line with the free-entry rule of 3
Input queue         1
Buffer credits      1      message buffer and release buffer of the top
Arriving classes    3      RD_SHARED, RD_OWN, INVALIDATE
==================  =====  ========================================================

RD_CUR and CLEAN_EVICT take the same control paths in the bank as the three arriving classes (a miss
without allocation, a hit with or without BISnp), so they are checked in the message model only. Three
lines in two ways, and all five classes with two lines, stopped unfinished at five minutes in trial runs
of an earlier revision of the model, after 7.6 to 10.4 million states.

2 Decisions
===========

The specifications leave the following points open. The models use the choices below, and the RTL and
the testbench must make the same ones.

1. Way handover. When an entry retires, the entry parked behind it takes over the way the retired entry
   held, as long as that entry left the line valid, and keeps it until its own stage D. Without it the
   exclusion of the Haskovo-SF Specification, section 2.6, fails (counterexample C1 in section 5). The
   exclusion in victim choice counts the ways held by other entries only.
2. Wake-ups in the cycle of a retirement. A request that stage D parks as a set waiter in the cycle in
   which an entry of its set retires gets its wake flag at once. A new request that parks behind an entry
   that retires in the same cycle is woken at once and takes the handover of decision 1. Without these a
   bank can stop (C3, C4).
3. Stage I takes the replay register when it is loaded. If the replay must wait (same-set stall,
   free-entry rule), nothing issues in that slot, and the queue head does not pass it.
4. The replay register is loaded, while it is empty, with the oldest entry whose wake flag was set in an
   earlier cycle.
5. The release port takes the oldest entry whose lookup is done and whose pending mask is empty. An entry
   still waiting for BIRsps does not hold back younger ones. The BISnp port takes the oldest entry with its
   message flag set.
6. An entry that retires in a cycle is free from the next cycle. The free-entry rule counts the free
   entries at the start of the cycle.
7. Host side. A host answers a BISnp for a line at once, unless the slice has already released its own
   request for that line. It then answers after taking that request's completion. The BIConflict
   handshake outside the slice tells the host which case holds. Without this a copy escapes the
   directory (C2).
   A host writes back dirty data before it answers a BISnp, drops the line on BISnpInv, keeps S on
   BISnpData and keeps A on BISnpCur. Write-backs reach memory outside the slice and leave the directory
   as it was.
8. Requests a host sends: RD_SHARED, RD_CUR and INVALIDATE from I, RD_OWN from I or S, CLEAN_EVICT from S
   or from a clean A. A host may drop S silently. Under these rules BISnpData and BISnpCur never reach a
   shared copy, and such a message is treated as unexpected.
9. A current read (RD_CUR) gets the value the owner wrote back when it answered BISnpCur. The owner may
   keep the line and write it again before the read is released, so the model does not require the
   newest value for RD_CUR.

3 Properties
============

The checks of each model are listed in the following table. Every one of them was seen to fail on a
faulty variant of its model (section 4.2).

==============  ==========================================================  ===============================
Property        Message model                                               Pipeline model
==============  ==========================================================  ===============================
Ownership       at most one host in A, and then no host in S; a host in S   one looked-up entry per line;
                or A is a sharer of the directory entry (owned for A) or    a victim line has no live
                still pending in the line's entry; state O never written    entry; the lookup reads the
                                                                            set as last written
Data            every copy holds the last value written; memory holds it
                unless a host is in A; memory is current when a read is
                released
Order           by construction of the line's entries                       a BISnp or a release only when
                                                                            no earlier request for the
                                                                            line is live
Deadlock        liveness: from every state the tracker can drain and every  liveness: from every state the
                host can become idle                                        tracker and the queue can drain;
                                                                            a parked entry has an older
                                                                            live predecessor or its wake
                                                                            flag; a set waiter has a live
                                                                            entry to wake it
Messages        BISnpData or BISnpCur to a shared copy, a BIRsp that no     no victim entry without a free
                entry waits for, channel overflow, credits conserved        entry, no issue without one,
                                                                            buffer credits conserved
==============  ==========================================================  ===============================

The liveness property of rumur requires that a state satisfying it can be reached from every state. It
finds deadlocks and lost wake-ups, but not starvation under an unfair schedule of hosts and requests.

4 Results
=========

4.1 Models
----------

The following results come from one run of ``make model`` with rumur 2025.02.02 on two threads, the
verifiers compiled with ``cc -O2 -mcx16``. The summary of the run reads ``model: 36 passed, 0 failed``.

========================  ======  ===========  ==========
Variant                   Result  States       Run time
========================  ======  ===========  ==========
``messages``              pass    45,896       2 s
``messages_two_lines``    pass    747,547      40 s
``pipeline``              pass    3,301,016    217 s
========================  ======  ===========  ==========

The whole target, with the faulty variants of section 4.2 and the compilation of every verifier, took
16.5 minutes. The pipeline model took between 217 s and 232 s in three runs, close to its limit of 300 s,
so a busy machine can make it time out. It is then cut down further, and this document changed with it.

4.2 Faulty variants
-------------------

``variants.py`` writes a faulty copy of a model for each check, and ``make model`` requires each copy to
fail with the named check, so a check that stops firing is noticed. A copy that fails for another reason,
passes or runs out of time fails ``make model``. Faulty copies run on one thread, so the search order and
the first check to fail are repeatable. ``no_way_handover`` follows the specifications as written, without
decision 1. All variants in the following table failed as required in the run of section 4.1.

=======================================  ======================================================
Variant                                  Check that must fail
=======================================  ======================================================
``host_skips_conflict_order``            directory covers every copy
``host_skips_conflict_order_unchecked``  BISnpData or BISnpCur to a shared copy
``completion_carries_wrong_data``        every copy holds the latest value
``victim_sends_nothing``                 directory covers every copy
``owned_read_skips_sharers``             single writer
``shared_read_skips_owner``              memory stale at release of a read
``release_before_birsp``                 directory covers every copy
``write_back_lost``                      memory is current unless a host owns the line
``current_read_snoops_sharers``          BISnpData or BISnpCur to a shared copy
``bisnp_sent_twice``                     BIRsp that no entry waits for
``shared_read_writes_o``                 state O is never written
``current_read_skips_owner``             memory stale at release of a current read
``clean_evict_leaves_empty_way``         valid way without sharers
``victim_ignores_live_line``             victim line has a live entry
``chain_too_short``                      line chain overflow
``bisnp_without_credit``                 BISnp channel overflow
``host_keeps_bisnp_credit``              BISnp credits are conserved
``slice_keeps_birsp_credit``             BIRsp credits are conserved
``birsp_ignored``                        liveness
``retire_wakes_nobody``                  liveness
``no_way_handover``                      victim line has a live entry
``no_way_handover_unchecked``            BISnp sent before an earlier request for its line left
``no_way_handover_order_unchecked``      one active entry per line
``replay_compares_line``                 a parked entry has a live predecessor or its wake flag
``no_line_match``                        request released ahead of an earlier one for its line
``new_request_needs_none``               issue without a free entry
``no_same_set_stall``                    lookup read a stale set
``tracker_without_victim_room``          no free entry for a victim
``waiter_misses_wake``                   a set waiter will be woken
``park_misses_wake``                     entry parked behind a retired entry
``release_slot_never_freed``             liveness
``top_keeps_release_credit``             release credits are conserved
``top_keeps_message_credit``             message credits are conserved
=======================================  ======================================================

5 Counterexamples
=================

Each counterexample that the models found is given below with the bench test that must cover it. Lines
are X and Y in one set, hosts are h1 and h2.

C1, way not handed over (fault in the specified rules, fixed by decision 1). Bank with one way holding X.
Request A (RD_SHARED X) hits and holds the way. Request B (RD_SHARED X) parks behind A. Request C (RD_SHARED
Y) waits at the queue head. A is released and retires, and B is woken. In the next slot C issues, misses,
and finds the way unheld, because B has not yet passed stage D. C evicts X and allocates a victim entry
with BISnpInv to X's sharers. B then replays without the line compare, misses, and runs beside the victim
entry: the model reports a victim line with a live entry, then a BISnp for X while B is live, then two
looked-up entries for X. A host can so gain ownership of X while an old sharer still holds it. Test:
``test=collisions``, two requests to one line followed by a miss to another line of the same set, timed
so that the miss issues in the slot after the first request retires, on a bank whose other ways are
held.

C2, host answers a BISnp ahead of its completion (host rule, decision 7). h1 sends RD_SHARED X and h2
RD_OWN X. h1's request is released and its completion is on its way. h2's lookup sends BISnpInv to h1. h1
answers with BIRspI, then takes its completion and installs X in S, while h2 is granted A. The copy of h1
is then outside the directory and goes stale when h2 writes. With the directory checks removed, the same
fault shows as a BISnpData that reaches h1 in S while its RD_OWN completion is still on its way. Test:
the message model. The testbench's hosts take a request's completion at its transfer on ``req_out``, so
no completion is ever on its way and the case cannot arise there. Its checker still fails a release of
RD_OWN or INVALIDATE while another host's copy of the line is recorded.

C3, set waiter misses a wake-up (decision 2). Y misses with every way held by X's entry. In the cycle in
which stage D parks Y as a set waiter, X's entry retires. Without the wake in that cycle no later
retirement comes, and Y waits for ever. Test: ``test=collisions``, a miss to a full set whose holder is
released in the cycle of the miss's stage D.

C4, park behind a retiring entry (decision 2). A new request for X matches X's entry in the cycle in
which that entry retires, parks behind it, and is never woken. Test: ``test=collisions``, a request for a
line issued in the cycle in which the line's last entry is released.

C5, replay with a line compare (Haskovo-SF Design Review, DR-02). Requests A, B and C to one line. A
retires, B is woken, C parks behind B. B replays with the line compare, matches C and parks behind it, so
B and C wait on each other. The model reports an entry parked behind a younger one. Test:
``test=collisions``, three or more requests to one line.

5.1 Differences from the RTL
----------------------------

The pipeline model parks a new request that matches an entry in the cycle of that entry's retirement and
sets its wake flag at once (C4). The bank RTL instead leaves the entry on its registered retire bus out of
the line match, so the request looks up in that slot. Both orders keep the line's requests in arrival
order, and the bench's collision run covers the RTL's order; the model was not changed to follow it.

6 Left out
==========

The following is outside the models and is left to the testbench and the reference model.

* Several slices and banks, the router, the release arbiter, the crossbar and the egress SRAMs. The top's
  buffers are modelled by their credits only, and the bank's messages reach the hosts at once.
* The BI tag and stray BIRsps from hosts that break the rules, reset, initialization, MBIST and the ECC
  paths (corrected and double-bit errors).
* The request word beyond its class, line and source, the NO_OP class, and the BISnp opcode in the
  pipeline model.
* More than one set. With one set every lookup after another waits one slot, so the pipeline model never
  has two lookups in flight, and the term of the free-entry rule for the previous slot's victim is never
  used. That term rests on the derivation in the Haskovo-SF Specification, section 2.5.
* Victim choice among several ways (invalid first, fewest sharers, lowest number), which needs two ways.
* Starvation under an unfair schedule, such as a set waiter passed again and again by replays.
* The stage at t+5 of the Haskovo-SF Specification, section 2.3.
