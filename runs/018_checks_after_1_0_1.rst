==========================================================
Run 018: survivor jobs, the full view check and DRC seeds
==========================================================

1 Purpose
=========

Release 1.0.1 (run 017) left three survivors of sign-off's mutant draw with neither a test nor a proof,
a fourth proved by the open tools only, a view check that covered clock-to-output and setup of the func
and shift views at SS and FF, and a DRC seed stop rule that was met at neither level. This run adds
equivalence jobs on the bank behind the top's port rules, extends the view check to every view, and
adds DRC seed runs on the release layouts. No input of synthesis, layout or sign-off changed, so the
layouts, sign-off runs and figures of release 1.0.1 stand, and no sign-off run was repeated.

2 Survivors behind the port rules
=================================

The smallest level at which the four survivors are equal is one bank under the top's rules for its ports
(Haskovo-SF Specification, sections 2.8, 2.9 and 3.1). ``tests/proofs/sf_bank_rules_env.sv`` writes
those rules as gates on the bank's inputs, so that a sequential equivalence check sees every input
sequence that keeps them and no other. ``make survivor-rules`` compares that bank with the same bank
holding one mutant, both from reset, and hands the equivalence checker the invariants that the step
needs together with a pairing of every register with its namesake. The checker proves every such line
and believes none (tools/README.rst, section 8.1).

======================  ========  ===========================================================  ========
Case                    Expected  Result                                                       Wall
======================  ========  ===========================================================  ========
95, MBIST rule          proof     no answer: the step holds (33,957 of 33,957 goals), the      834 s
                                  pairing of registers without a reset is not shown
95, without the rule    refuted   not equivalent                                               6 s
15, release window and  proof     no answer: 33,939 of 33,941 goals of the step, the next      3,600 s
age order invariants              state of ``u_decide.victim_valid`` undecided
======================  ========  ===========================================================  ========

The invariants of 95 state that before the first request nothing waits anywhere in the bank and that
after it the bank stays initialized and out of MBIST. With them every goal of the inductive step is
proved, yet the checker gives no answer, because it does not show how the registers without a reset
(request and pipeline data) pair after the reset. So no survivor is proved by the project's
equivalence tool, ``make survivor-rules`` fails, and it stays in as a listed miss beside ``make
mutant-proofs`` and ``make check-proof-bank``. The failing case shows that the harness lets a real
difference through: without the MBIST rule a request reaches an initializing bank and the checker finds
it in 6 s (``make survivor-rules-fails``). Case 15 was run once with the invariants of the bank's site
check (entry accounting, release window, victim-only entries 20 and 21) and the age order's
transitivity; it was not added to the target.

3 View check
============

``make check-views`` now compares the late and early clock-to-output and the setup and hold of named
ports in every view of both levels, func, shift and mbist at SS, TT and FF, with an OpenROAD session on
the routed DEF, sign-off's parasitics of run 017 and the same constraints. The early delay arcs carry no
derate either, so they are scaled by the constraints' 0.95. A bank view with one hold arc moved now fails
as well as one with a setup arc moved (``make check-views-fails``).

=========  =======  =======  =================================================
Level      Figures  Failed   Worst
=========  =======  =======  =================================================
sf_bank    96       0        -1.06 ps, early ``bist_fail[0]`` at mbist SS
sf_slice   96       13       +6.55 ps, falling setup of ``apb_pwdata[0]`` at SS
=========  =======  =======  =================================================

The slice's misses are given below. In each the view is more pessimistic than the session.

.. code-block:: text

   mode   corner clock check   port            edge     view  derated   timing    diff  result
   func   SS     clk   hold    req_in_valid    fall   173.38   173.38   167.91   +5.47  FAIL
   func   SS     clk   hold    birsp_valid[0]  fall   206.00   206.00   200.52   +5.48  FAIL
   func   FF     clk   hold    req_in_valid    fall   133.63   133.63   130.98   +2.65  FAIL
   mbist  SS     pclk  setup   apb_pwdata[0]   fall   148.03   148.03   141.48   +6.55  FAIL
   FAIL sf_slice: 13 of 96 paths outside the bound

The cause is not found (Haskovo-SF Integration Notes, section 8.3, lists what was ruled out). ``make
check-views`` fails at the slice and stays in as a listed miss, and ``make handoff`` carries the report
with the failing lines.

4 DRC seed runs
===============

Sign-off's DRC was run with further seeds on the release layouts, each with its own output folder:
seeds 17 to 27 at the bank and 7 to 12 at the slice (slice seed 13 and bank seed 28 were stopped
unfinished and are not counted). Every run passed. ``make drc-windows DRC_BANK_SEEDS="1 ... 27"
DRC_SLICE_SEEDS="1 ... 12"`` counts the union with the release run's default draw, by first kind of
window, as in run 017 (section 7 there).

=========  ==========  =======  =====  ======  ======================================
Level      Kind        Windows  Drawn  Missed  Missed after the bank's credit
=========  ==========  =======  =====  ======  ======================================
sf_slice   SRAM        25       24     1       1
sf_slice   strip       58       56     2       2
sf_slice   edge        66       41     25      25
sf_slice   logic       194      176    18      18
sf_slice   bank        672      422    250     137 (113 credited)
sf_slice   all         1,015    719    296     183, so 832 of 1,015 (82.0%) checked
sf_bank    SRAM        80       50     30
sf_bank    edge        46       28     18
sf_bank    logic       84       71     13
sf_bank    all         210      149    61      149 of 210 (71.0%) checked
=========  ==========  =======  =====  ======  ======================================

The new windows of seeds 7 to 12 at the slice were 31, 40, 37, 25, 23 and 18 (union 545 to 719), and
of seeds 17 to 27 at the bank 1, 3, 0, 0, 1, 3, 2, 0, 2, 1 and 3 (union 133 to 149). The stop rule is
met at neither level: the last five runs added 143 windows (14.1%) at the slice and 8 (3.8%) at the
bank, against 2%. At the bank no five consecutive seeds added fewer than 5 windows, since the 19 SRAM
windows with fewer than 100 vias that are still missed are drawn at about 0.013 per run. Of the slice's
183 windows that no run checked, 137 lie inside banks, where neither the slice's draw (about 0.077 per
run for windows with fewer than 25 vias of its own) nor the bank's reached the same bank window.

5 Not run or open
=================

The following stays open or was not run.

* Survivors 15, 20 and 108 have neither a test nor a proof, and 95 rests on the open tools' proof at
  one bank under the port rules. The equivalence checker gave no answer on any of them.
* The view check fails 13 of the slice's 96 figures, for a cause not found.
* The DRC seed stop rule is met at neither level: 183 of the slice's 1,015 windows (with the bank's
  credit) and 61 of the bank's 210 were never drawn (section 4).
* The view check and the failing cases ran in a build folder beside the release build, on the views of
  run 017; the hand-off was not rewritten.

CI (``.ci/run`` with an empty HOME, in a fresh clone of commit f91e8d5) passed all 10 steps in 24 minutes
54 seconds.
