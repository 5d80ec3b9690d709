=====================================================================
Run 022: top-level mends, the slice laid out again and signed off
=====================================================================

1 Purpose
=========

Two defects of the top level were mended in the RTL. A ``bisnp_credit`` pulse during the initialization
after a reset or an MBIST run was counted, so a host with eight BISnp slots could be sent nine BISnps.
The refusal of a clk-register access was taken from the synchronized ``rst_n`` through logic into
registers of the pclk reset alone, so a read that met the assertion of ``rst_n`` could complete with
part of a value and no error. The bank is not touched. The slice was laid out again from its new
netlist rather than changed by an ECO, so that ``make`` builds the released layout from the committed
RTL, and both levels were signed off from an empty build folder.

2 Mends and tests
=================

The credit input register of each host port now takes a pulse only while ``core_ready`` is 1, as the
BIRsp input already did. The register block and MBIST take the synchronized ``rst_n`` re-registered
(``core_rst_n``), as the banks do, so their state and the refusal of an access change only at clk
edges. The table below gives the tests and what each did on the RTL of release 1.0.1 and on the mended
RTL.

=============================================  ========================================  ===============
Test                                           Release 1.0.1 RTL                         Mended RTL
=============================================  ========================================  ===============
``test=resets``, pulses during ``rst_n`` and   fails: 9 BISnps reach host 5 on eight     passes
initialization, nine RD_OWN to host 5's lines  credits
``test=mbist``, pulse during the               fails: 9 BISnps reach host 5 on eight     passes
initialization after a run                     credits
``make check-reset-crossings``                 fails: ``rst_n_sync`` reaches             passes
                                               ``core_read_data[31:0]`` and
                                               ``core_error`` through logic
=============================================  ========================================  ===============

``make check-reset-crossings`` elaborates the slice's RTL with Yosys, traces the output of every reset
synchronizer through logic, and fails on a register that the output reaches without resetting it, or on
a macro pin it reaches through logic. On the mended RTL it finds 776 register bits in the clk reset's
domain, 67 in the pclk reset's, and no crossing. ``make check-reset-crossings-fails`` puts the register
block back on ``rst_n_sync`` in a copy and must see both crossings. Both run in CI. No simulation can
place an asynchronous edge within a flop's setup window, so the second defect has no bench test.

All twelve Verilator runs pass on the mended RTL, and ``test=resets`` and ``test=mbist`` pass under the
four-state simulator. ``test=ecc``, ``test=tap`` and ``test=flows`` also pass with clk at 5 ns and 9 ns
(``+period_ns``); ``test=mbist`` passes at 5 ns and ends on the bench's watchdog at 9 ns, which is
250 us of simulated time and shorter than the run's 53,585 cycles at that period.

3 Layout
========

The bank's netlist came out of synthesis byte for byte as before, so its layout (GDS 0f6902aebbbf) is
that of release 1.0. The top resynthesized to 20,625 cells (20,828 before). The first runs of the
released flow on it failed as follows, and each fix went into the next run.

====  =================================================  ===========================================
Step  Result                                             Cause and fix
====  =================================================  ===========================================
1     global routing overflows in the south strip at     The strip query found the ``bisnp_data``
      x 140 to 220 um, up to 161% of capacity; 903       hold multiplexers of ports 12 to 15 only
      nets cross the channel between banks 2 and 3 on    through a flop on another of their inputs.
      986 tracks; 2,997 slew buffers placed (1,443 at    Their select now comes through a buffer,
      release)                                           so 276 cells left the strip (south 1,524
                                                         cells, 298.6 um2, against 1,800 and 332.0).
                                                         A cell that reads an output port's net and
                                                         drives that port's register now joins it.
2     routed; south strip 1,796 cells (330.4 um2);       Hold cells on ``birsp_valid[14]`` and on
      setup -8.5 ps at SS on ``birsp_valid[14]`` to      the tag's D input had left 8.8 ps of setup
      the tag registers of port 14                       at global route. Both hold repairs keep the
                                                         15 ps setup margin.
3     setup 23.9 ps at global route; detailed routing    Two write-data pins of an egress SRAM
      leaves two end-of-line spacings on M5 at           packed at the macro's edge. A second call
      ``wdata_in[29]`` and ``[30]`` of egress SRAM 1     of the router kept them after 36 rounds.
4     clean                                              A repair stage after routing takes up the
                                                         nets of each violation and every net with
                                                         a pin within 1 um of it (20 nets) and
                                                         routes them again.
====  =================================================  ===========================================

The flow's figures of the final layout are given below against release 1.0's.

==========================  ================  ================
Figure (flow)               Release 1.0       Run 022
==========================  ================  ================
Synthesized cells           20,828            20,625
Placed cells                29,368            30,695
Setup at SS                 +70.9 ps          +9.0 ps
Hold at FF                  +9.3 ps           +8.1 ps
SLVT share                  3.0%              5.6%
Utilization                 85.1%             85.2%
GDS                         313cc3062d25      2ff724220da0
==========================  ================  ================

Setup margin fell from 71 ps to 9 ps. The worst paths are the BIRsp enables of the south-east ports,
whose hold cells on the input and on the tag's D input lie on one path. They meet the target at both
the flow's and sign-off's figures, and no further work was spent on them.

4 Sign-off
==========

``make signoff RECORD=1`` ran at commit 356100f in a fresh clone with an empty build folder and took
85 minutes, with a DRC seed run and bench runs beside it. The rebuild gave the bank's GDS of release
1.0 and the slice's new one. The closing summary:

.. code-block:: text

   PASS  rebuild              GDS sf_bank 0f6902aebbbf, sf_slice 2ff724220da0
   PASS  power-sources        1134 VDD and 945 VSS feed points, as committed
   PASS  signoff-sf_bank      SIGNOFF PASS, 27 checks passed
   PASS  signoff-sf_slice     SIGNOFF PASS, 28 checks passed
   PASS  flat-timing          24 passed, 0 failed; setup +9.9 ps, hold +7.9 ps, insertion up to 364.7 ps, skew up to 39.8 ps
   PASS  scan-flush-sf_bank   8 of 8 chains, 801 shift cycles on build/sf_bank/final.v
   PASS  scan-flush-sf_slice  39 of 39 chains, 980 shift cycles on build/sf_slice/final.v
   PASS  reset-x-sf_bank      RTL 12 of 12, build/sf_bank/final.v 11 of 11
   PASS  reset-x-sf_slice     RTL 12 of 12, build/sf_slice/final.v 11 of 11
   PASS  netlist-bench        test=mbist PASS, test=tap PASS, test=flows PASS on the routed netlists of both levels
   PASS  floorplan-sf_bank    6 of 6 items pass (utilization, keep-out, pin-side, orientation, chain, layer)
   PASS  floorplan-sf_slice   7 of 7 items pass (utilization, keep-out, pin-side, orientation, strip, chain, layer)
   PASS  slvt                 sf_bank 0.8 %, sf_slice 5.6 % of cells, limit 25 %
   PASS  ir-combined          VDD 1.811 %, VSS 2.220 % at 1.25 x peak, limit 3.0 %

   SIGNOFF PASS sf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS sf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had no lock to compare with in that clone, so it did not run there. ``make lock-check``
then ran in the same clone with the lock at hand and passed. The slice's figures against release 1.0's
sign-off (run 015) are given below. The bank's are unchanged: setup +86.4 ps, hold +10.4 ps,
47.18 mW.

==============================  ==============  ==============
Figure (sign-off, sf_slice)     Run 015         Run 022
==============================  ==============  ==============
Setup at SS                     +85.0 ps        +17.9 ps
Hold                            +7.7 ps         +6.9 ps
Flat setup, SS                  +70.9 ps        +9.9 ps
Flat hold, FF                   +7.9 ps         +7.9 ps
Peak power                      225.8 mW        226.0 mW
Drop, VDD and VSS               1.130%, 1.509%  1.130%, 1.509%
Wire                            444,978 um      480,694 um
Coverage, lines and branches    99.8%, 97.5%    99.8%, 97.5%
Mutants, all and control        29 of 30, 19    29 of 30, 19
                                of 20           of 20
==============================  ==============  ==============

The mutant check names the same four survivors as before: 15 and 95 in the bank, 20 and 108 at the
top. The worst setup path at SS runs from ``birsp_valid[14]`` to the tag registers of port 14.

Sign-off's DRC drew its default windows at both levels and passed; the records are in ``runs/drc/``.
Seeds 1 to 5 of the slice's new layout also passed (seeds 1 and 2 in 46 and 43 minutes on 5 cores,
seeds 3 to 5 side by side after the release run in 27 to 28 minutes on 4 cores each). ``make
drc-windows-records`` counts 489 of the slice's 1,015 windows drawn by the six runs, and with the
bank's credit 557, 621, 667, 695, 728 and 754 (74.3%) after each. The stop rule is not met: the last
five runs added 197 windows (19.4%), against 2%.

CI (``.ci/run`` without HOME, in a fresh clone of commit 88c97fb, beside the release run) passed all 12
steps in 25 minutes, the reset-domain crossing check and its failing case among them.

At commit 762499d, which changes the wording of the Interface Specification, section 8.2, and one RTL
comment, synthesis of ``sf_bank`` and ``sf_slice`` in fresh clones of 640d0ae and of 762499d gave
byte-identical netlists (sha256 d06b66b744e7 and f3275f9d2e9d). CI (``.ci/run`` without HOME, in a
fresh clone of 762499d, nothing else running) passed all 12 steps in 14 minutes.

4.1 Release run
---------------

``make signoff RELEASE=1`` ran at commit 70ea02d in a fresh clone with an empty build folder, the lock
beside it, and nothing else running, and took 36 minutes. The rebuild gave the same GDS as the run of
record, and every check compared its figures with runs/signoff.csv. The closing summary's verdicts:

.. code-block:: text

   PASS  rebuild              GDS sf_bank 0f6902aebbbf, sf_slice 2ff724220da0
   PASS  signoff-sf_bank      SIGNOFF PASS, 29 checks passed
   PASS  signoff-sf_slice     SIGNOFF PASS, 30 checks passed
   PASS  flat-timing          24 passed, 0 failed; setup +9.9 ps, hold +7.9 ps, insertion up to 364.7 ps, skew up to 39.8 ps

   SIGNOFF PASS sf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS sf_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   Sign-off PASS: all 14 steps passed, both levels SIGNOFF PASS

The lock check passed at both levels (2 of 2 items), and so did the record check (24 of 24 at the bank,
25 of 25 at the slice). The other eleven own steps gave the figures of section 4.

5 Not run or open
=================

* No simulation shows the second defect, because none can place an asynchronous edge in a flop's
  setup window. The crossing check reads the RTL, not the synthesized or routed netlist.
* The slice's setup margin is +17.9 ps at sign-off, against +85.0 ps in release 1.0.
* The slice's DRC stop rule is not met on its new layout (six runs, the last five adding 19.4%).
* The bench's ``test=mbist`` cannot run with ``clk`` slower than about 4.6 ns, because its watchdog is
  250 us of simulated time.
* The four survivors of sign-off's mutant check still have no test or proof by the project's
  equivalence checker (runs 020 and 021).
