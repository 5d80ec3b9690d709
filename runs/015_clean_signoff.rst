===================================================
Run 015: clean sign-off of both levels, one commit
===================================================

1 Purpose
=========

The sign-off of record. ``make signoff RECORD=1`` ran in a fresh clone of commit 6e7e10d with an empty
build folder. It rebuilt both levels from synthesis to GDS at eight threads, ran the command at the bank
and then at the slice, and ran the project's own checks on the same layouts. The commit holds the
changes since runs 012 and 013: the idle flag that covers every accepted request and its port ``idle``
(Haskovo-SF Design Review, RF-1), the bench that judges that port in every cycle, chains stitched again
along the clock tree and hold repaired once at global route (run 014), and ``make signoff`` itself.

2 Result
========

Both levels gave SIGNOFF PASS, and all 14 steps passed. The closing summary is given below.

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

A rebuild in an earlier fresh clone of commit 0b49e0a, whose layout inputs are the same, gave GDS files
with the same checksums (0f6902aebbbf and 313cc3062d25), so the layout repeats at the pinned thread
count. That first attempt failed its own checks at the slice: the scan flush and reset harnesses did
not declare the new port, and the command refused ``--record`` together with ``--release``. Commit
6e7e10d fixed both.

3 Figures
=========

The main figures of the run are given in the following table, against those of runs 012 and 013.

=======================================  =====================  =====================
Figure                                   Runs 012 and 013       Run 015
=======================================  =====================  =====================
Setup WNS at SS, bank / top              +92.2 / +25.0 ps       +86.4 / +85.0 ps
Hold WNS at FF, bank / top               +12.3 / +17.5 ps       +10.4 / +7.7 ps
Flat setup at SS / hold at FF            +34.0 / +5.6 ps        +70.9 / +7.9 ps
Flat insertion at SS                     303.2 to 418.2 ps      274.0 to 360.8 ps
Flat skew at SS / FF                     63.1 / 35.2 ps         39.2 / 38.1 ps
Hold cells, bank / top                   4,262 / 10,303         717 / 1,024
Placed cells, bank / top                 34,444 / 40,813        30,934 / 29,368
Placed cells, slice (4 banks + top)      178,589                153,104
Synthesized cells, bank / top            26,876 / 20,842        26,876 / 20,828
Leakage, bank / top's own cells          1.479 / 1.178 mW       1.469 / 0.970 mW
Power at peak, bank / slice              47.19 / 226.34 mW      47.18 / 225.77 mW
Static drop VDD, bank / top              0.319 / 1.131%         0.319 / 1.130%
Static drop VSS, bank / top              0.290 / 1.509%         0.267 / 1.509%
Combined drop x 1.25, VDD / VSS          1.811 / 2.249%         1.811 / 2.220%
Mutants, bank (of 30 / of 20)            29 / 18                29 / 19
Mutants, top (of 30 / of 20)             27 / 19                27 / 18
Coverage, top (lines / branches)         99.3 / 96.9%           99.3 / 96.9%
=======================================  =====================  =====================

The worst setup path at the top is now inside it, from a crossbar message buffer to an egress queue's
counter (+85.0 ps). The host-port inputs follow: ``birsp_valid[7]`` to the tag register of port 7 reads
+87.8 ps, with its register beside its pin and five delay cells on the path, since the port's register
is clocked later than the mean arrival that the input budget counts from. In run 013
``birsp_valid[11]`` to the tag register of port 11 was the worst path, at +25.0 ps with five delay
cells of about 320 ps; it is not among the 20 worst paths of this run. Leakage and power are sign-off's
power check on the workload's peak window (mode func, corner SS).

The bank's equivalence to its RTL rests on a proof for 16,768 of 17,323 compare points; 555 bits of
``u_decide.write_word`` rest on 20,000 random cycles (a note of the command's rtl check, which passed).

4 What was not run
==================

The DRC deck checks 42 of the bank's 210 windows and 203 of the slice's 1,015, as sign-off samples a
die of this size. Other windows are drawn with ``--seed`` in run 016. The way SRAMs inside the bank are
not drawn in the slice's deck run (the bank's own run draws their M4 pins), so the spacing of the bank's
wires to those pins is judged only in the bank's sampled windows. Five mutants survive at the top and
two in the bank, listed in the README.
