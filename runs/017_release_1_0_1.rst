=====================================================
Run 017: release 1.0.1, the test and hand-off gaps
=====================================================

1 Purpose
=========

Release 1.0 (commit 6e7e10d, runs 015 and 016) left mutants that survived with no test, two MBIST cases
that no run covered, half of the slice's die that sign-off's DRC had never drawn, and hand-off timing
views that came from the layout flow's extraction rather than from sign-off's parasitics. This run closes
what it can of those gaps with changes to the testbench, the hand-off rules and the project's own checks.
No input of synthesis or layout changed, so the layouts of release 1.0 stand. No new test found a defect
in the design, so the release is 1.0.1 and the IDCODE version field stays 0.

2 Release run
=============

``make signoff RELEASE=1`` ran at commit 53b79c6, whose testbench holds every change of this run, on
the build of release 1.0. The rebuild step found every stage current and the GDS checksums those of run
015, so the layouts judged are release 1.0's. Both levels gave SIGNOFF PASS with the release bars, and
every own step passed. The closing summary is given below.

.. code-block:: text

   PASS  rebuild              GDS sf_bank 0f6902aebbbf, sf_slice 313cc3062d25
   PASS  power-sources        1134 VDD and 945 VSS feed points, as committed
   PASS  signoff-sf_bank      SIGNOFF PASS, 29 checks passed
   PASS  signoff-sf_slice     SIGNOFF PASS, 30 checks passed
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

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels (24 of 24 and 25 of 25 figures within their bounds of run 015's
record), since the workload's run and the layouts are unchanged. The figures that moved are given below.

=======================================  =====================  =====================
Figure                                   Run 016 (release 1.0)  Run 017 (1.0.1)
=======================================  =====================  =====================
Mutants, bank (of 30 / of 20)            29 / 19                29 / 19
Mutants, top (of 30 / of 20)             27 / 18                29 / 19
Coverage, top, lines                     99.3%                  99.8% (1,077 of 1,079)
Coverage, top, branches                  96.9%                  97.5% (501 of 514)
Bench cycles, test=collisions            33,666                 46,103
Bench cycles, test=mbist                 29,088                 52,398
=======================================  =====================  =====================

The two lines the top's runs leave uncovered are in the TAP (``rtl/sf_tap.sv`` lines 85 and 86), and the
branches include the APB side's wait in PEND (``rtl/sf_apb_registers.sv`` line 185), which the clock
rates of the bench never hold for a second cycle.

3 Surviving mutants
===================

3.1 Disposition
---------------

Sign-off's mutant check of release 1.0 left seven survivors. Each is given below with what now answers
it.

=========  ====  ==============================================  ==================================================
Level      No.   Mutation                                        Answer in run 017
=========  ====  ==============================================  ==================================================
sf_bank    15    ``predecessor`` bit 3 of entry 21 stuck at 0    Survives. No request reaches entry 21 in the slice
                                                                 (section 3.2). The equivalence checker gave no
                                                                 answer at the bank after 1,138 s; see below.
sf_bank    95    ``u_write.ready`` stuck at 1 in stage I         Survives sign-off. Proved at the bank under the
                                                                 top's port rules by the open tools (below). The
                                                                 router dispatches only with ``core_ready``, so
                                                                 no request reaches an
                                                                 initializing bank. At the bank the checker finds
                                                                 the difference in 14 frames (a request written
                                                                 during initialization, which the top never
                                                                 sends); at the slice it gave no answer after
                                                                 952 s.
sf_slice   14    egress SRAM 3's ``bist_data`` inverted          Caught by test=mbist: the march check at the SRAM
                                                                 models' pins.
sf_slice   17    ``core_index[2]`` inverted on the hold input    Caught by test=ecc: the reads through the APB
                 of the busy states                              crossing at every gap and phase.
sf_slice   20    bank 1's release grant of entry 20 never        Survives. Entry 20 never holds a request in the
                 given                                           slice. At the bank the checker refuted it with a
                                                                 1,540-frame trace in which the bank receives
                                                                 release credits that no release earned, which the
                                                                 top never returns.
sf_slice   108   bank 2's ``inherit[20]`` stuck at 1             Survives. Entry 20 holds victims only, whose pass
                                                                 flag is 0. The checker gave no answer at the bank
                                                                 after 1,135 s.
sf_slice   110   bank 0's pass flag of entry 5 lost at           Caught by test=collisions from every start: the
                 retirement                                      handover sweep.
=========  ====  ==============================================  ==================================================

Sign-off's text for mutant 17 places it in ``if (apb_psel) begin``. The mutated multiplexer, read from
sign-off's mutated netlist, selects between the idle state's value and the hold value of the three busy
states, so the bit toggles while a request is pending, where the clk side samples it. The 1.0 bench read
every register at one phase only. A neighbour that toggles the bit while the APB side idles with psel
low, which is where the location text points, is seen by no run. ``make check-proof-017`` proves it equal
to the RTL with Yosys and ABC's PDR ("Property proved", 93 s) in a harness that holds ``prst_n`` until
``clk`` has risen three times, as the integration notes require, and ``make check-proof-017-fails`` finds
a counterexample in frame 45 without that hold: a request from before a short pclk reset is served with
the toggled index when ``clk`` does not run (Haskovo-SF Design Review, RG-6). The equivalence checker gave
no answer on the neighbour (exit 2 after 11 minutes, ``make equivalence-mutant-017``).

The four survivors lie where no input sequence of the slice leads, by the reading of sections 3.2 and
2.9 of the Haskovo-SF Specification. None has a proof from the equivalence checker. ``make mutant-
proofs`` runs the equivalence checker on each, the mutated RTL against the released netlist from reset,
at 4 threads with a wall budget of 1,200 s; it fails, with three cases undecided and case 20 refuted at
the bank as above. ``make mutant-proofs-fails`` refutes both observable cases as it must (predecessor
bit 3 of entry 5 after 950 s, mutant 95 posed at the bank after 46 s). The smallest level at which 20
and 95 are equal is the slice, and 15 and 108 are equal at the bank only under the top's credit rule.
The equivalence checker having failed on them, the open tools were tried at one bank under the top's
port rules as the Haskovo-SF Specification states them (sections 2.8, 2.9 and 3.1;
``tests/proofs/sf_bank_top_rules.sv``): request credits, release and message credits returned only after
a release or message, one reset, and for 95 no request while ``init_done`` is low or after an MBIST
start before the bank's initialization. SRAM read data is free and every flop starts at zero before the
reset. The two-copy miter of the bank (about 8,100 latches, 7,131 after ABC's ``&scorr``) gave no answer
in 25 minutes. ``make check-proof-bank`` therefore checks each mutant at its site in one bank
(``scripts/bank_miter.sh``): the mutated value is built beside the original and asserted equal wherever
it is read, together with facts of the original bank that PDR must prove too (entry counts, releases
waiting for credit, victim-only entries 20 and 21, age order). Mutant 95 is proved in 1.9 s ("Property
proved", 65 clauses). Mutants 15, 108 and 20 stay undecided after 20 to 25 minutes each (frames 22 and
23), so the target fails. ``make check-proof-bank-fails`` finds counterexamples for 95 without the
initialization rule (frame 6), for the two-copy miter of 95 posed at the bank (frame 7) and for the
predecessor mutant moved to entry 5 (frame 285), but none within 307 frames for 20 without the release-
credit rule, so that failing case fails as well; both stay in as listed misses.

3.2 Tracker coverage
--------------------

test=collisions now judges tracker coverage per bank and per entry: the entry holds a request that is
later released, a victim, a held way, a way handover, and a request parked behind an entry in 0 to 10
and one behind an entry in 11 to 21. Every entry number is read from the BI tag of a BISnp, and the bench
never looks inside the design. A bin counts only where its behaviour was checked in that instance: a
held or handed-over line is not evicted and the expected victim is, and a parked request's BISnps follow
all of its predecessor's BIRsps. The run prints a ``COVER`` line per bank and bin and fails on an unhit
reachable bin. Entries 20 and 21 hold victims only (Haskovo-SF Specification, section 2.5), so their
request bins are printed as unreachable, and a request bin hit there would fail the run.

The bench steers allocation with filler requests whose BISnps the hosts hold line by line, so that
answering one filler frees exactly its entry. It sweeps the holder of a held way over entries 0 to 19
and request A of the way handover over entries 0 to 19 at both release parities, with B parked over both
halves of the tracker, and a closing round puts victims in entries 20 and 21. A handover round counts
only when the miss's victim BISnp arrives before B's BISnp, which is the order in which the miss looked
up between A's retirement and B's replay, so no round depends on the start state. The 1.0 handover
rounds caught sign-off's mutant 110 (bank 0, entry 5) only from a zero start; the sweep catches it from
random starts (sign-off's mutated netlist rebuilt with the new bench, seeds 1 to 5, each failing in the
round with A in entry 5, and passing with no mutant).

Every reachable bin is hit in all four banks, in the RTL runs, the four-state runs and the runs on the
routed netlists (``make check-netlist-bench`` with test=collisions, from the simulator's random and
all-ones register starts). test=collisions grew from 33,666 to 46,103 cycles.

3.3 Cases planted by hand
-------------------------

``make bench-mutant-fails`` plants each case of ``tests/cases/mutant_*.sed`` in a copy of the RTL, builds
the bench and runs the named run, which must fail with the named error. The cases and their results are
given below.

=======================================  ================  ======================================================
Case                                     Run               Error it fails with
=======================================  ================  ======================================================
mutant_014_bist_stage_data               test=mbist        march at ``g_egress[3]``: up(w0) operation 0 writes ones
mutant_017_core_index_busy               test=ecc          reads at every gap and phase: read 030 returns 020's value
mutant_110_pick_pass_entry5              test=collisions   evicted line under its parked successor
mutant_own_held_way_entry7               test=collisions   evicted line while entry 7 held it
mutant_own_wake_entry9                   test=collisions   handover sweep, round with B in entry 9
mutant_own_highest_free_entry            test=collisions   coverage bins not hit
mutant_own_router_ready_in_start         test=mbist        transfer one cycle before acceptance, start not refused
mutant_own_tap_result_bit10              test=mbist        36 fail bits not all seen through the TAP
=======================================  ================  ======================================================

Each passed the script (the run failed with its error), and each of the 1.0 bench's runs passes with the
cases 014, 017, the router and the TAP case, so those checks are new. The held-way and wake cases are
limited to the set of their sweep, because the loss in every set stops an earlier check or an assertion
first. Mutant 110 was also planted in bank 0 alone, in sign-off's mutated netlist rebuilt with the new
bench, and failed from random starts with seeds 1 to 5.

4 MBIST and the TAP
===================

test=mbist now starts MBIST from APB and from the TAP with a request transferred one cycle before, in,
and one cycle after the cycle in which the start is accepted (Haskovo-SF Interface Specification,
section 5), six cases, each from a fresh ``rst_n``. The accepting cycle is predicted from the start's
launch edge (the pclk edge of the BIST_CONTROL write, or the tck edge after Update-DR, two clk cycles
before acceptance in every run) and checked against ``req_in_ready``, which is high in the cycle after
acceptance and low from the next. The run checks exactly one transfer in the planned cycle, ``idle`` in
every cycle, busy, fresh and idle in BIST_STATUS during the run, fresh at 0 after it, the held request's
release against the reference model, a later RD_OWN that must snoop the held request's host, and a later
start that must be refused. A transfer one cycle before acceptance must make the start refused.

BIST_RESULT is read through the TAP after both faulted runs, and the run counts the fail bits seen set:
36 of 36 through APB and 36 of 36 through the TAP. The clean runs still read zero on both paths.

The SRAM simulation models now check March C- at every SRAM's pins (Haskovo-SF Specification, section
9.2): element order, address order, read or write in each operation, and the written word, all zeros or
all ones with a full write mask. The bench arms the check before each accepted start and disarms it at
``rst_n``. At the end of each run every SRAM must have run the whole march, and every way SRAM the 256
ascending zero writes of the initialization after it. The models do not judge read data, which the
collars compare. Sign-off's survivor 14 fails at operation 0 of up(w0) with a write of all ones, in the
RTL and on the routed netlist with the stage's D input inverted by hand.

test=mbist grew from 29,088 to 52,398 cycles. The mbist and tap runs pass on the routed netlists of both
levels (``make check-netlist-bench``), and ``make check-netlist-bench-fails`` still fails as it must.

5 Reads through the APB crossing
================================

test=ecc now reads all eight clk-side registers (0x020 to 0x03C) in eight rounds, each shifted by one
eighth of a clk period against pclk, with 0 to 3 idle pclk cycles after each read and back-to-back reads.
Every value is checked, with the 16-pclk-cycle bound of an access. The read order alternates index bit 2,
and each register differs from its partner with bit 2 flipped. The back-to-back reads reach the PEND
state of the APB side for the first time. ``make bench-read-fails`` plants a PEND that moves on without
raising the request, and the sweep fails with "read of 030 never completed". test=ecc grew from about 10
to 14 us.

Sign-off's mutant 17 of the slice is caught by this sweep (section 3.1).

6 Random start states
=====================

Runs of the bench from Verilator's random start (``+verilator+rand+reset+2``) failed with seeds 4 to 6
in release 1.0's bench as well: test=tap on ``tdo high during trst_n`` and the release buffer's assertion
at the first clock edge. The resets were low from time zero, so an asynchronous reset saw no falling
edge and the TAP's ``tdo`` flop and the reset synchronizer kept their random start value until their
first clock edge. The bench now raises the resets for 10 ps at time zero and then lowers them. Seeds 1
to 8 then pass in every run tried, and the workload's figures are unchanged. Sign-off's own starts (its
seeds and all ones) had passed before.

7 DRC over the rest of the die
==============================

Sign-off's deck checks 42 of the bank's 210 windows of 10 um and 203 of the slice's 1,015 per run, and
``--seed`` draws others. On the release layouts it was run with seeds 1 to 16 at the bank and 1 to 6 at
the slice, each with its own output folder, beside the default draw of the release runs. Every run
passed. ``make drc-windows`` (``scripts/drc_windows.py``) finds the windows of every run, classifies each
window by kind from the DEF and counts the union. A window takes every kind it overlaps and is counted
under the first of these: over an SRAM, over a port register strip (the cell rows beyond the banks), at
the die edge (first or last column or row), over the level's own logic, inside a bank. A slice window
inside one bank that the slice's draws missed is credited when every bank window under it, mapped
through the instance's placement and orientation, was checked by the bank's own runs of the same bank
GDS. The credit covers the bank's shapes only, not the top's M7 to M9 grid and wires above them.

The union of each level's runs is given below by first kind of window. The runs used at the slice are
the release run's default draw and seeds 1 to 6 (seed 7 was stopped unfinished), and at the bank the
release run's default draw and seeds 1 to 16.

=========  ==========  =======  =====  ======  ======================================
Level      Kind        Windows  Drawn  Missed  Missed after the bank's credit
=========  ==========  =======  =====  ======  ======================================
sf_slice   SRAM        25       24     1       1
sf_slice   strip       58       54     4       4
sf_slice   edge        66       32     34      34
sf_slice   logic       194      160    34      34
sf_slice   bank        672      275    397     234 (163 credited)
sf_slice   all         1,015    545    470     307, so 708 of 1,015 (69.8%) checked
sf_bank    SRAM        80       41     39
sf_bank    edge        46       24     22
sf_bank    logic       84       68     16
sf_bank    all         210      133    77      133 of 210 (63.3%) checked
=========  ==========  =======  =====  ======  ======================================

The new windows of each further run were 85, 66, 64, 48, 42 and 37 at the slice (union 545, 53.7%) and
33, 18, 8, 5, 7, 3, 3, 2, 4, 1, 0, 1, 3, 1, 1 and 1 at the bank (union 133).

The draw is not uniform: it follows the routing of the level's own DEF in each window. At the slice the
759 windows with fewer than 25 vias of its own, the 672 inside banks among them, are drawn at 0.076 per
run against 0.2 for a uniform draw, and the windows with 1,600 to 6,400 vias at 0.92. At the bank the 30
windows over the backs of the way SRAMs, which hold supply straps alone, are drawn at 0.008 per run. No
kind is out of reach, but the union grows slowly. The stop rule, five further seeds adding under 2% of
the windows, is not met at either level (the last five runs added 257 windows, 25.3%, at the slice and
7 windows, 3.3%, at the bank, against 2%). Estimated from the rates, which is arithmetic and no run,
the slice would need 20 or more further seeds.

The markers of the 15 stock rules that sign-off reports and does not judge were compared, in one window
of each kind at each level (slice windows at columns and rows 15,16 logic, 22,0 strip, 23,16 SRAM, 0,4
edge and 1,10 inside a bank; bank windows 8,8 SRAM, 11,1 logic and 9,0 edge) and then over every marker
of the slice's default and seed 6 runs and the bank's default and seeds 1 to 3, with those of a stock
block: the flow's gcd design built for ASAP7 outside the repository, through the same deck (286
markers), and each of the 222 kit cells in use placed alone. The results are the following.

* LIG.S.4-5, LIG.LISD.S.7, LIG.SDT.S.8, M1.S.2, V0.S.1 and V1.S.4: every marker lies inside a kit cell
  (SDFHx1 to x3, TIEHI, TIELO, DFFASRHQNx1, DFFHQNx1, ICG) at a place where the cell alone is marked, none
  at a cell edge. gcd shows the same kind. Same kind as stock.
* V2.M3.AUX.2, V4.M5.AUX.2 and the grid's part of V5.M6.AUX.2: supply via arrays under wider straps, as
  in gcd. V6.M7 and V7.M8.AUX.2 are the same kind of array under the M7 and M8 straps, where gcd has no
  grid. Same kind as stock.
* M4.S.3, M4.S.4, M4.S.5 and M5.S.5: router wires and via pads, for example against the M4 pad of a
  supply via stack on the next track at (31.097, 31.104) and (124.657, 20.304) um in the bank. gcd has no
  marker on these rules, so no stock run confirms them.

Two kinds are not of a stock kind and are findings. Neither is judged by sign-off, and neither was
changed in this release.

1. V5.M6.AUX.2 on the router's own signal VIA56 cuts: every routed VIA56 of both levels is marked (16,491
   of the slice default run's 21,350 markers of the rule, 6,147 of the bank's 7,373; 293 of 309 VIA56 in
   slice window 15,16). The deck checks the enclosure on the via's vertical sides while M6 runs
   horizontally, and one kit VIA56 on a straight M6 wire in a test layout gets the marker, while VIA23,
   VIA45 and VIA67 on their wires get none. gcd routes nothing on M6, and sign-off's stock list describes
   the rule as one of supply grids.
2. M4.S.2 and M4.S.3 at the kit SRAMs' pins: each 0.024 um signal pin stands 0.024 um from the macro's own
   M4 supply stripe in the kit's LEF (way SRAM pin columns at x = 37.624 and 52.080 to 52.104 um, egress
   SRAM pins at x = 230.304 to 230.328 and 249.744 to 249.768 um; 112 and 189 markers in the bank's
   default run, 174 and 305 in the slice's). The deck marks them inside the window boxes, and sign-off
   leaves them out of its list of violations. M4.S.2 is not among sign-off's stock rules. gcd has no
   macro to compare with.

All other markers that the deck reports and sign-off leaves out lie within 0.054 um of the cut edge of a
window's margin. The scripts of this comparison were not committed.

8 The bank's open compare points
================================

Sign-off's rtl check on the bank leaves 555 of 17,323 compare points to 64 random runs of 20,000 cycles,
with no difference found. Run 015 named them as bits of ``u_decide.write_word``; in fact 7 are
``u_decide.write_word[58:52]``, and 503 in all are next states that read the SEC-DED trees (per way
``u_lookup.way_word[58:0]``, ``way_hit``, ``way_corrected`` and ``way_uncorrectable``). The other 52 are
the sharer and stray counts (``way_key``, ``stray_count[3:0]``). Every register keeps its RTL name and
none is merged or retimed. Synthesis builds the XOR trees in another grouping, with three-input sum
cells and gates shared between check bits (about 127 two-input XORs per way's decode, against 219 as
written), and the check's SAT budget runs out on them.

The project's equivalence job proves the released synthesized and routed bank netlists equal to the RTL
at all 199 outputs and 600 SRAM input pins, with registers free (865 of 865 points, 13 s each), so the
effect of these registers is proved, though no register is named. Five synthesis settings tried on a
copy left 555 to 562 points open, all 503 SEC-DED points among them, and an open-tool netlist that keeps
the RTL's trees left none of them open, which confirms the cause. No synthesis setting is known that
would close them, and none is proposed for the next layout change (tools/bank_equivalence_1.0.txt).

9 Hand-off views
================

``make handoff`` now writes the Liberty views of both levels from sign-off's parasitics of the release
run (``CORNER.spef``), one session for each corner and mode, from the mode's constraints without input
drivers: 18 views, each level at SS, TT and FF in func, shift and mbist. The flow's own bank views, which
the top's layout and sign-off read, are unchanged. ``make check-views`` compares the clock-to-output and
the setup of six named ports of each level, in func and shift at SS and FF, with an OpenROAD session on
the same DEF, parasitics and constraints. ``make handoff`` after the release run
wrote 112 files, and its pin check passed (541 signal bits and 2 supply pins agree in 12 views at the
bank, 1,840 and 2 at the slice). All 24 figures of each level pass; the worst differences are given
below, and a bank view with one setup arc moved fails the check (``make check-views-fails``).

.. code-block:: text

   mode   corner check            port             edge       view   derated    timing     diff  result
   func   SS     clock_to_output  snp_valid        rise     342.54    359.67    360.06    -0.39  ok
   shift  SS     clock_to_output  scan_out[0]      rise     346.07    363.38    363.76    -0.38  ok
   PASS sf_bank: 24 paths within the bound
   func   SS     clock_to_output  bisnp_valid[0]   rise     483.78    507.97    509.07    -1.10  ok
   func   SS     setup            birsp_valid[0]   fall       7.62      7.62      7.36    +0.26  ok
   PASS sf_slice: 24 paths within the bound

The views' delay arcs carry no derate, while their setup and hold arcs carry the level's, so the check
derates the delay arcs by 1.05, as chip timing must (Haskovo-SF Integration Notes, section 8.2).

Sign-off's power counts each SRAM at the kit Liberty's power plus the specification's active figure, so
peak power is 1.77 times the specification's basis at the bank (47.18 against 26.70 mW) and 1.82 times
at the slice (225.77 against 123.94 mW). Scaled by those ratios, which is arithmetic and no drop
analysis, the combined drop at 1.25 times peak would be about 1.00% on VDD and 1.22% on VSS
(Haskovo-SF Integration Notes, section 5.3).

10 Not run or open
==================

The following stays open or was not run.

* Three mutants of sign-off's draw survive with neither a test nor a proof (15 of the bank, 20 and 108 of
  the top), and 95 of the bank rests on a proof by the open tools under the top's port rules at one bank.
  That no input sequence of the slice reaches them rests on reading the RTL.
* The stop rule of the DRC seed runs is not met at either level, and the windows listed in section 7 have
  never been drawn. Two marker kinds that sign-off does not judge are not of a stock kind (section 7).
* The bank's rtl check leaves 555 compare points to random runs (section 8).
* The view check covers func and shift at SS and FF, clock-to-output and setup. Hold, TT and the mbist
  views are not checked. The flow's own bank views, which the slice's sign-off and flat timing read, fail
  the same check on 5 of the bank's 24 figures (setup up to 1.66 ps off), and the slice's on 14 of 24
  (up to 10.7 ps), because the flow's extraction gives 46.65 pF of net capacitance at the bank against
  sign-off's 43.03 pF.
* The bench's netlist runs of the new phases used the four-state simulator's starts (random and all
  ones); sign-off's gatesim ran every run on the synthesized and routed netlists of both levels from its
  own random starts and passed (section 2). test=collisions infers the moment of a handover from the
  order of BISnps, which rests on reading the RTL, and outside the directed rounds it checks that a
  victim's BISnpInv was sent, not where it went.
* A round of the 1.0 handover rounds is kept, unchanged, for its check of a second set; its handover
  part still depends on the start state, and the sweep now covers that case.
* Without ``clk`` running through ``prst_n`` the APB side can answer a read with a stale register
  (Haskovo-SF Design Review, RG-6); only the integration rule guards it.

CI (``.ci/run`` with an empty HOME, in a fresh clone of commit a2d4c33) passed all 10 steps in 24 minutes
48 seconds, on a machine shared with the hand-off and DRC runs. The bench's twelve RTL runs take about 22
s together under that load, against about 15 s for release 1.0's bench. CI on commit 4711d7d, which holds every
record and check of this run, passed all 10 steps again in 23 minutes 40 seconds.
