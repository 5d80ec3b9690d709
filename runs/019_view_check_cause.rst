===============================================
Run 019: cause of the slice's view-check misses
===============================================

1 Purpose
=========

In run 018 the view check failed 13 of the slice's 96 figures, the hold of ``req_in_valid`` and
``birsp_valid[0]`` in func and the falling setup of ``apb_pwdata[0]``, with the view always above the
open timer's session, by up to 6.55 ps. The router's timer, which writes the views, had never been run
to report these paths. This run reports them in both timers on the same database or DEF, parasitics
and constraints, finds where the two part, and rewrites the hand-off views of both levels. No input of
synthesis, layout or sign-off changed, and no sign-off run was repeated. Everything ran in a build folder
beside the release build, on the routed layouts and sign-off parasitics of run 017.

2 Paths in both timers
======================

``make view-paths`` reports the checked input paths of one view in full: in the view writer's session
(database, router's timer, view settings or the router's defaults) and in the check's session (DEF, open
timer), and compares them pin by pin. It ran for the slice in func and mbist at SS, TT and FF. With the
router's defaults every failing path parts from the open timer at one cell, an ``AO32x1`` whose A2 and
A3 are one net, as in this excerpt of the hold of ``req_in_valid`` (fall) at SS, router (A) against
open timer (B).

.. code-block:: text

   pin             edge   slew A   slew B  delay A  delay B     diff    time A    time B  cell
   _25194_/Y       v      20.614   20.540   28.172   28.167   +0.005   121.330   121.323  AND2x2_ASAP7_75t_L
   _25280_/B2      v      20.635   20.565    0.360    0.360   +0.000   121.690   121.683  AO32x1_ASAP7_75t_L
   _25280_/Y       v       8.334    9.014   17.164   22.244   -5.080   138.853   143.927  AO32x1_ASAP7_75t_L <
   hold13048/Y     v      12.099   12.083   20.064   20.250   -0.186   158.936   164.196  HB1xp67_ASAP7_75t_L <
   library hold time: 9.673 against 9.672
   figure: 173.38 against 167.91 (+5.47)

The misses at SS are given in the following table. The router's figure equals the run-018 view's in
each, and the open timer's equals the check's. At TT and FF the misses part at the same cells, where
the router's delay is shorter by 3.2 to 3.3 ps (TT) and 2.4 to 2.6 ps (FF) on the hold paths and longer
by 4.5 ps (TT) and 3.5 ps (FF) on the setup of ``apb_pwdata[0]``.

=============================  ==============  ========  ========  =====================
Path at SS                     Cell and arc    Router    Open      Figure, router, open
=============================  ==============  ========  ========  =====================
``req_in_valid`` hold, fall    ``_25280_`` B2  17.16 ps  22.24 ps  173.38 ps, 167.91 ps
``req_in_valid`` hold, rise    ``_25280_`` B2  17.32 ps  21.99 ps  167.48 ps, 162.30 ps
``birsp_valid[0]`` hold, fall  ``_24640_`` B2  26.99 ps  32.08 ps  206.00 ps, 200.52 ps
``birsp_valid[0]`` hold, rise  ``_24640_`` B2  23.48 ps  28.16 ps  193.81 ps, 188.55 ps
``apb_pwdata[0]`` setup, fall  ``_36399_`` A2  39.23 ps  32.69 ps  148.03 ps, 141.48 ps
=============================  ==============  ========  ========  =====================

Before that cell the two timers agree within 0.03 ps on every pin, wire delays included. The other
candidate causes are ruled out by these reports: the port slew is 0 in both, the clocks are propagated
in both and reach the register within 0.21 ps of each other, the paths start at a port and carry no
reconvergence credit, the arcs before that cell carry the same derated delays in both, the views' tables
at slew 0 give the router's figures within 0.01 ps, the edges agree pin by pin, and no path passes a
bank.

3 Cause and fix
===============

The router's timer times the inputs of a gate that share one net as switching together. ``report_dcalc``
in its session shows the table value of the open timer and then an amount of its own: 6.23 ps added to
the late rise of ``_36399_`` from A2, and 4.93 ps (rise) and 5.37 ps (fall) taken from the early arcs of
``_25280_`` from B2, before the derates of 1.05 and 0.95. The open timer and sign-off time each input by
its Liberty arc alone. The routed netlists hold 3,292 such ``AO32x1`` cells in the slice's top and 2,668
in the bank. The bank's checked figures are the same with either setting, so its checked paths take no
arc that the router moves.

The view sessions now set the router to time each input by its Liberty arc (commit 472e5d0 in tools/,
sourced by ``flow/common/views.tcl`` from commit d363b8f). With that setting the router's report of the
same paths meets the open timer's within 0.02 ps in mbist and within 0.09 ps in func at TT and FF. In
func at SS only the clock buffer ``clkbuf_2_2_0_clk`` differs, by 0.11 to 0.14 ps, which leaves the
figures within 0.19 ps. Whether the
router's allowance or the Liberty arc is closer to the silicon was not judged, since no circuit
simulation was run. The views now follow the kit's tables, as sign-off does.

4 View check
============

All 18 views were rewritten and ``make check-views`` was run at both levels, every mode at SS, TT and FF.

=========  =============  =============  ===========================================
Level      Run 018        Run 019        Worst in run 019
=========  =============  =============  ===========================================
sf_bank    96 of 96 pass  96 of 96 pass  -1.06 ps, early ``bist_fail[0]`` at mbist SS
sf_slice   83 of 96 pass  96 of 96 pass  -1.38 ps, early ``bisnp_valid[0]`` at func SS
=========  =============  =============  ===========================================

The slice's worst setup or hold difference fell from +6.55 ps to +0.19 ps (hold of ``req_in_valid``,
rise, at SS). The session's figures did not change. The bank's figures did not change either, and its
views differ from those of run 018 only in the minimum period (0.4 to 0.9 ps lower). The slice's
views changed widely: 72,843 numbers of the slow func view moved, by up to 11.5 ps. ``make
check-views-fails`` passes: the moved setup and hold arcs of the bank's view and the empty view fail as
they must.

5 Not run or open
=================

The following stays open or was not run.

* No circuit simulation compared the router's allowance for inputs on one net with the Liberty arc.
* The layout flow's own views, which the slice's layout and sign-off read, and the router's repairs
  still time such inputs as switching together.
* ``make handoff`` was not run, so no hand-off folder holds the views of this run. They lie in the
  build folder only.
* The cause of the 0.11 to 0.14 ps on ``clkbuf_2_2_0_clk`` at SS, a buffer with one input, was not
  sought.
* CI was not run on these commits.
