==============================================================
Run 020: sign-off from an empty build folder, survivor jobs
==============================================================

1 Purpose
=========

The build folder of runs 017 to 019, with the DRC seed runs of run 018 and after, was lost with the
machine that held it. This run rebuilds both levels from the committed files and repeats the whole
sign-off on them, finds why the equivalence checker gave no answer on survivor 95 in run 018, and
runs the checker on survivors 15 and 108 with the tracker's invariants. No input of synthesis, layout or
sign-off changed since release 1.0.1, so its layouts and figures stand.

2 Sign-off from an empty build folder
=====================================

``make signoff RECORD=1`` ran at commit 68a202c with an empty build folder. Synthesis and every layout
stage were redone, and the GDS checksums came out those of releases 1.0 and 1.0.1, so the layouts
judged are the released ones. Both levels gave SIGNOFF PASS and all 14 own steps passed, with the
figures of runs 015 and 017; ``runs/signoff.csv`` was left unchanged, since no figure moved. The run
took 1 hour 56 minutes, with equivalence jobs and, for its first half hour, one DRC seed run beside it. The
closing summary:

.. code-block:: text

   PASS  rebuild              GDS sf_bank 0f6902aebbbf, sf_slice 313cc3062d25
   PASS  power-sources        1134 VDD and 945 VSS feed points, as committed
   PASS  signoff-sf_bank      SIGNOFF PASS, 28 checks passed
   PASS  signoff-sf_slice     SIGNOFF PASS, 29 checks passed
   PASS  flat-timing          24 passed, 0 failed; setup +70.9 ps, hold +7.9 ps, insertion up to 360.8 ps, skew up to 39.2 ps
   PASS  scan-flush-sf_bank   8 of 8 chains, 801 shift cycles on build/sf_bank/final.v
   PASS  scan-flush-sf_slice  39 of 39 chains, 979 shift cycles on build/sf_slice/final.v
   PASS  reset-x-sf_bank      RTL 12 of 12, build/sf_bank/final.v 11 of 11
   PASS  reset-x-sf_slice     RTL 12 of 12, build/sf_slice/final.v 11 of 11
   PASS  netlist-bench        test=mbist PASS, test=tap PASS, test=flows PASS on the routed netlists of both levels
   PASS  floorplan-sf_bank    6 of 6 items pass (utilization, keep-out, pin-side, orientation, chain, layer)
   PASS  floorplan-sf_slice   7 of 7 items pass (utilization, keep-out, pin-side, orientation, strip, chain, layer)
   PASS  slvt                 sf_bank 0.8 %, sf_slice 3.0 % of cells, limit 25 %
   PASS  ir-combined          VDD 1.811 %, VSS 2.220 % at 1.25 x peak, limit 3.0 %

   SIGNOFF PASS sf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's mutant check names the same four survivors as in run 017: 15 and 95 in the bank, 20 and 108
at the top. Its DRC drew the default windows, 42 of the bank's and 203 of the slice's, and passed.

``make handoff`` then ran in the same build folder and wrote the 112 files of the hand-off, the 18
Liberty views with the timer settings of run 019. The view check passed 96 of 96 figures at each level,
worst -1.06 ps at the bank (early clock-to-output of ``bist_fail[0]``, mbist, SS) and -1.38 ps at the
slice (early clock-to-output of ``bisnp_valid[0]``, func, SS), as in run 019, and the pin check passed
at both levels (541 and 1,840 signal bits in 12 views each).

3 Survivor 95: the registers without a partner
==============================================

In run 018 the checker proved every goal of the inductive step for 95 and then ended without an
answer, because "registers with no partner of their own" were not shown to be set by the reset. The
hints paired all 5,519 flops by name, while the checker counted 5,541 storage cells in each design.
The other 22 are the payload clock gates of the tracker, one ``ICGx1`` cell per entry, whose latch the
checker counts as a register and which the hints cannot name ("names no net").

``scripts/icg_as_enable.py`` now writes both netlists of a case with each clock gate taken out and the
flops behind it (2,112 in the bank) clocked by the gate's own clock and loaded through a multiplexer on
the gate's enable. The gate's latch holds the enable of the low phase over the rising edge, so a flop
behind it loads on a rising edge exactly when the enable is 1, as the multiplexer does. The checker
then counts 5,519 storage cells in each design, every one paired by the hints.

The step is still proved in full (33,913 of 33,913 goals), but the end is not shown either. In the first
tick of the reset the mutant's stage I acts on the power-up state without the ready term, so it can
load the lookup stage and the first free entry's payload and predecessor where the original does not.
Those registers are not equal after the reset, only unread. ``tools/hints/proof_095_reset_data.lec``
therefore pairs them only where they are read (the lookup stage while valid, an entry's payload and
predecessor while the entry is live). The checker's own pairing of power-up values goes by names
alone, and with those pairs conditional it does not find a start of the original that matches the
mutant's (the table below).

==========================================  ======================================================  ============
Job (bank, MBIST rule, clock gates as       Checker                                                 Wall
enables)
==========================================  ======================================================  ============
reset, coupled, all pairs plain, SRAM       exit 2; step 33,913 of 33,913; end: "registers with no  939 s,
pins as ports                               partner of their own are set by the reset (back)"       4 threads
replace, fixed, all pairs plain             exit 2; step 33,913 of 33,913; end: "from each          1,801 s,
                                            power-up of the candidate a start of the golden leads   3 threads
                                            into the relation (fwd)" not shown
replace, fixed, data pairs conditional      exit 2; step 33,913 of 33,913; end: ``replay_la[23]``   1,800 s,
                                            after the first tick "differs under a relation that     3 threads
                                            names alone do not give"
reset, coupled, data pairs conditional      the same                                                1,800 s,
                                                                                                    3 threads
each of the last two with ``start`` lines   the same                                                1,683 s and
giving the golden the candidate's                                                                   1,686 s
power-up
==========================================  ======================================================  ============

``make survivor-rules`` runs the last form but one (mode ``reset``, ``unset_registers: coupled``, data
pairs conditional; section 4 gives its result), and ``make survivor-rules-fails`` still ends its case
(95 without the MBIST rule) not equivalent, in 6 s. So 95 stays without a proof by the checker, and the
target stays a listed miss.

4 Survivors 15 and 108 with the tracker invariants
==================================================

``tools/tracker_invariants.py`` writes the facts of the open tools' site check
(``tests/proofs/sf_bank_site_check.sv``) as the checker's hint lines, entry by entry: entry accounting,
the release window, entries 20 and 21 holding victims only, the pipeline naming flowing requests below
entry 20, and the age order (9,369 lines, 9,240 of them transitivity). Cases 015 and 108 of ``make
survivor-rules`` add them to the pairs, with the registers that each mutant may load differently in the
reset's first tick paired only where read (``tools/hints/proof_015_entry21.lec``,
``tools/hints/proof_108_entry20.lec``).

===========  ========================================================================  =======
Case         Checker (``make survivor-rules``, 3 threads, wall budget 2,400 s)          Wall
===========  ========================================================================  =======
``095``      exit 2; step 33,913 of 33,913 goals, retried with fewer lines 18,251;       1,504 s
             end: ``replay_la[23]`` "differs under a relation that names alone do
             not give"
``015``      exit 2; step 43,993 of 53,351 goals, among those not decided the next       929 s
             states of entry 21's flags and held way and of the accounting, window
             and order lines; retried 32,174 of 33,909; end: ``releases_out[0]``
             (the port rules' release count) "differs under a relation that names
             alone do not give"
``108``      exit 2; step 44,000 of 53,355 goals, the same kinds not decided;            992 s
             retried 32,178 of 33,913; end: the same
===========  ========================================================================  =======

Each job ended once the checker's own search for a relation had used its share of the time, well inside
the wall budget, so a longer budget does not give the hint lines more time. In case 015 the candidate
has one flop less than the original (bit 3 of entry 21's predecessor, which the mutant no longer
reads), and the checker reports it as a storage cell with no partner.

Case 020 is not among the jobs: its mutant changes what ``rel_data`` holds while ``rel_valid`` is 0,
which the bank's port rules as gates do not hide, so a proof needs rules that compare ``rel_data`` only
with ``rel_valid``.

5 DRC seed runs
===============

The seed folders counted in run 018 (bank seeds 1 to 27, slice seeds 1 to 12), and those of seeds that
ran after it (slice 13 and 14, bank 28 to 31, all of which passed but were never counted), were lost with
the build folder. ``scripts/drc_windows.py`` reads the window files in each folder, so the union cannot
be counted again without rerunning every seed. This run reran bank seed 1 alone, which passed in 1,452 s
on 3 cores (42 windows at about 2 minutes each), and stopped the rest. The figures of run 018 stand as
the last count, with the stop rule met at neither level. Judged on the same folders with the bank's
credit counted run by run (commit b410af2), the slice's last five seeds added 79 windows (7.8%), against
143 (14.1%) without it; the bank's last five added 8 (3.8%).

6 Not run or open
=================

* Survivors 15, 20, 95 and 108 have no proof by the project's equivalence checker (sections 3 and 4);
  95 rests on the open tools' proof at one bank under the port rules.
* The DRC seed stop rule is met at neither level, and the seed runs of run 018 and after are gone
  (section 5).

CI (``.ci/run`` with an empty HOME, in a fresh clone of commit 8b8166c) passed all 10 steps in 25 minutes
42 seconds.
