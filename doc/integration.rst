==============================
Haskovo-SF Integration Notes
==============================

The slice ``sf_slice`` is placed on the switch as a hard macro, four times, each next to the memory-side
neighbour and the stacks of the 16 host ports. Each slice holds four copies of the hardened bank
``sf_bank``. The ports and their behaviour are given in the Haskovo-SF Interface Specification, and this
document gives what chip integration needs beyond it.

A measured figure names its run in a "Run" column. The runs are recorded in runs/. Run 022 is the clean
sign-off of commit 356100f (release 1.1), and "022 (flat)" is the flat timing of the slice through the
banks that ``make signoff`` ran on the same layouts. The bank's layout is release 1.0's, which run 022
rebuilt unchanged, so a bank figure of runs 015 to 017 (release 1.0 and 1.0.1) still holds. A slice
figure of an earlier run is one that the slice's new layout does not change, such as its outline and
pins.

1 Outline and layers
====================

1.1 Outline
-----------

The outlines are the goals of the locked limits at RTL freeze, and the signed-off layouts have exactly
these dies.

=========  ===================  ==========  ==========================================  =====
Level      Die (um)             Area (um2)  Placement                                   Run
=========  ===================  ==========  ==========================================  =====
sf_bank    137.808 x 142.560    19,646      four copies inside each slice               015
sf_slice   289.872 x 347.760    100,806     four copies on the switch                   015
=========  ===================  ==========  ==========================================  =====

1.2 Pins per edge
-----------------

The pins lie on the edges given in the following table. The counts follow from the port list of the
Haskovo-SF Interface Specification, section 1, and the pin layers from the Haskovo-SF Floorplan, section
2.2.

=====  =====  ======  ===================================================================================
Edge   Pins   Layers  Ports
=====  =====  ======  ===================================================================================
West   196    M4, M6  ``req_in_*`` and ``req_out_*``, at the spine
North  736    M5, M7  host ports 0 to 7 (``bisnp_*``, ``birsp_*``), ports 0 to 3 over the west half and
                      4 to 7 over the east half
South  736    M5, M7  host ports 8 to 15, ports 8 to 11 over the west half and 12 to 15 over the east half
East   172    M4, M6  ``apb_*``, ``irq``, ``idle``, TAP, ``clk``, ``rst_n``, ``pclk``, ``prst_n``,
                      ``test_mode``, ``scan_en``, ``scan_in[38:0]``, ``scan_out[38:0]``, at the spine
=====  =====  ======  ===================================================================================

Each host port has 92 pins (64 + 24 data, valid and credit in each direction). The request interface has
two 96-bit words with two handshake pins each. The east edge holds 81 APB pins, ``irq``, ``idle``, five
TAP pins, four clock and reset pins, two test pins and 78 scan pins, 172 pins in all. The slice has
1,842 ports with VDD and VSS (run 015).

1.3 Routing layers
------------------

The layers that each level uses are listed below. The routing check of each run found no net above the
level's top layer.

=========  ==============  ===================  ===========================  =====
Level      Signal layers   Supply layers        Supply pins                  Run
=========  ==============  ===================  ===========================  =====
sf_bank    M1 to M6        M1, M2, M5, M6       M6 straps                    015
sf_slice   M1 to M7        M1, M2, M5 to M9     M9 straps under the bumps    015
=========  ==============  ===================  ===========================  =====

The slice's LEF blocks every layer that it uses over the whole die, so the chip routes nothing across
it. Power reaches the slice only through the bumps of section 5.

1.4 Abstract cells in the GDS
-----------------------------

The kit's SRAMs have no layout. They stay empty cells in the GDS, described by the kit's LEF and
Liberty, and the chip's GDS must take the same cell names. They are listed below.

======================  ================  ======================  =============
Cell                    Instances         Where                   Size (um)
======================  ================  ======================  =============
``fakeram_256x64``      8 per bank, 32    each ``sf_bank``        16.72 x 42.00
``fakeregfile_128x64``  4                 the top's spine         8.36 x 33.60
======================  ================  ======================  =============

Every other cell of both GDS files has its layout, the banks' included.

2 Clocks and port timing
========================

2.1 Clocks
----------

The three clocks are asynchronous to one another, and no port uses a divided clock. They are listed
below.

=======  ==================  ================  =========================================
Clock    Mission             Scan shift        Ports timed on it
=======  ==================  ================  =========================================
clk      900 MHz (1.111 ns)  100 MHz (10 ns)   request, host ports, ``idle``, scan 0 to 37
pclk     100 MHz (10 ns)     100 MHz (10 ns)   APB, ``irq``, scan 38
tck      25 MHz (40 ns)      not used          TAP
=======  ==================  ================  =========================================

Each clock may run at any frequency up to its mission figure. The bound on an access to a clk register
(Haskovo-SF Interface Specification, section 6.1) holds while clk is at least as fast as pclk.

2.2 Driving cells, loads and port budgets
-----------------------------------------

The slice is timed with the boundary conditions below. Input and output delays are the part of the
period spent outside the slice, counted from the mean clock arrival at the slice's port registers
(section 2.3).

===========================  =========================  =========  ==============================
Ports                        Driving cell               Load (fF)  Outside delay
===========================  =========================  =========  ==============================
``req_*``                    BUFx4_ASAP7_75t_L          10         450 ps
``bisnp_*``, ``birsp_*``     BUFx4_ASAP7_75t_L          10         550 ps
``apb_*``, ``irq``           BUFx4_ASAP7_75t_L          10         4.5 ns of the 10 ns pclk
``idle``                     none (output)              10         450 ps
clocks                       BUFx4_ASAP7_75t_L          none       none
===========================  =========================  =========  ==============================

``rst_n`` and ``prst_n`` assert asynchronously and are released through synchronizers, so they need no
port delay. ``test_mode`` is static in each mode. The TAP ports are timed at 40 ns. The crossings between
clk, pclk and tck pass only through synchronizers or handshakes, and their constraints carry a written
reason for each exception (Haskovo-SF Timing Constraints, section 7).

2.3 Clock latency
-----------------

The insertion delay from the ``clk`` pin to every flop and SRAM, through the partitions, is at most 600
ps, with skew of at most 100 ps. The port budgets assume that the registers on the far side of each port
are clocked at the mean arrival at the slice's port registers. The switch's tree must therefore reach the
slice's ``clk`` pin earlier than the port stacks' registers by that mean arrival, at each corner. The
measured figures are given in the following table.

============================================================  =================  =================  ==========
Figure                                                        SS                 FF                 Run
============================================================  =================  =================  ==========
Insertion, ``clk`` pin to every flop and SRAM, flat           276.0 to 364.7 ps  172.6 to 240.8 ps  022 (flat)
Mean insertion over every register, flat                      310.3 ps           196.6 ps           022 (flat)
Skew, flat                                                    39.8 ps            37.9 ps            022 (flat)
Mean arrival at the 1,690 clk port registers                  321.9 ps           204.2 ps           022
Largest offset of a clk port register from that mean          15.8 ps            19.7 ps            022
Mean arrival at the 49 pclk port registers                    57.5 ps            35.2 ps            022
Mean arrival at the 10 tck port registers                     84.3 ps            51.2 ps            022
``sf_bank`` alone, mean arrival at its 536 port registers     202.4 ps           127.9 ps           015
``sf_bank`` alone, skew                                       30.6 ps            not measured       015
============================================================  =================  =================  ==========

The SS figures are at 0.63 V and 100 C with 5% OCV. The mean arrivals are those of sign-off's clock
check, and the port delays of the handed-off constraints count from them (section 8). Flat timing takes
the mean over every register, the banks' included, as its port reference, so its mean differs from
sign-off's.

3 Channels and credits
======================

Both host channels are credited as given in the Haskovo-SF Interface Specification, section 4.3, and both
sides restart at the initial counts when the coherence domain is reset. Each host-port stack must buffer
at least 8 BISnps (the slice's initial credit) and return a pulse on ``bisnp_credit[p]`` per freed slot.
A host sends a BIRsp only with a credit, and sends one BIRsp for each BISnp. The BIRsp channel has no
other backpressure.

A host answers a BISnp for a line at once, unless the slice has already released its own request for
that line. It then answers after taking that request's completion. The BIConflict handshake outside the
slice tells the host which case holds. A host whose request is still in the slice must not hold the
answer back, because the slice parks that request until the BIRsps of earlier requests for the line have
arrived (Haskovo-SF Interface Specification, section 5). A host that answers ahead of a completion
already on its way lets a shared copy escape the directory (Haskovo-SF Protocol Models, section 5, C2).

The switch must route to a slice only the lines whose LA[1:0] is that slice's, because the slice does not
check LA[1:0] (Haskovo-SF Interface Specification, section 2.1).

4 Resets
========

Each clock domain has its own reset, and each can be asserted alone. The effect of a reset of one domain
alone is given in the Haskovo-SF Interface Specification, section 8.1. The following table gives what the
integrator must provide for each.

=======  =====  ======================  ==================================  =====================  ==============================
Reset    Clock  Minimum assertion       Clears                              Reset with it          First access after
=======  =====  ======================  ==================================  =====================  ==============================
rst_n    clk    4 clk cycles, clk       tracker, queues, egress queues,     the 16 host-port       ``req_in_ready`` rises within
                running                 credits, counters, DED_LOCATION,    stacks and the         300 clk cycles, and a request
                                        BIST_STATUS, fail registers and a   memory-side neighbour  may be offered in that cycle.
                                        running MBIST. The array is                                APB access to clk registers
                                        initialized again (256 cycles).                            answers ``apb_pslverr`` until
                                                                                                   ``core_ready`` is 1.
prst_n   pclk   4 pclk cycles, pclk     IRQ_ENABLE, IRQ_STATUS, the APB     none                   first setup phase sampled at
                and clk running         handshake on both sides and an                             the fourth rising edge of pclk
                                        APB start not yet at the clk side                          after the release, or at the
                                                                                                   third if the release meets the
                                                                                                   synchronizer's recovery time
                                                                                                   before the first edge
trst_n   none   asynchronous            the TAP, to Test-Logic-Reset with   none                   at once, from Test-Logic-Reset
                                        IR = IDCODE, and a TAP start not
                                        yet at the clk side
=======  =====  ======================  ==================================  =====================  ==============================

``rst_n`` and ``prst_n`` need their clock running because the logic behind each reset synchronizer uses
synchronous reset. ``prst_n`` also needs ``clk``, because the clk end of the APB handshake takes the pclk
reset through a synchronizer on ``clk``. The pclk release passes a two-stage synchronizer, which sets the
first access in the table. The Interface Specification gives no bound for it. A running MBIST continues
through ``prst_n`` and ``trst_n`` and is aborted only by ``rst_n``.

``rst_n`` resets the coherence domain of the slice. The directory, the tracker and the egress queues
restart empty and the credit counters at their initial counts, so the switch must reset the host-port
stacks and the memory-side neighbour together with it. No host may keep a line that the slice serves, and
no request, BISnp, BIRsp or credit sent before the reset may arrive after it. Requests inside the slice
at the reset are lost, so the slice is drained first where they matter (section 6).

At power-up all three resets are asserted together with the clocks running and are released in any
order. ``rst_n`` is also the only recovery from an uncorrectable directory error (DED interrupt), and it
is needed before an MBIST run once traffic has passed (section 7.2).

5 Power supply
==============

5.1 Bumps
---------

The slice takes VDD and VSS from bumps over its area, which feed M9 straps. The bump grid of the
sign-off power sources is given below.

=====  =====  =============  ============  =======  ==========================================
Rail   Bumps  Columns, rows  First bump    Pitch    Pad and feed
=====  =====  =============  ============  =======  ==========================================
VDD    42     6 x 7          8.0, 11.38    50 um    16 um pad over three M9 straps, 27 points
VSS    35     5 x 7          33.0, 36.38   50 um    16 um pad over three M9 straps, 27 points
=====  =====  =============  ============  =======  ==========================================

The VSS grid is the VDD grid shifted by 25 um in x and y. Positions are in um from the die's lower left
corner. Each bump column has three M9 straps of 2 um, 3 um apart, over M8 straps of 2 um at 6.25 um per
net. The top drops M7 stubs onto the partitions' M6 supply pins. The grids are given in the Haskovo-SF
Floorplan, sections 1.4 and 2.3.

5.2 Current and static drop
---------------------------

The static drop limit is 3% per rail at 1.25 times the peak workload's power, which is 2.4% at peak,
shared as 0.6% inside a partition and 1.8% from the bumps to the partition pins and top cells
(Haskovo-SF Specification, section 8.2). Power is taken at the SS corner, 0.63 V, in the peak window of
the workload bench run. Each rail carries the whole current. The following table gives the power, the
current and the measured drops. The combined rows add the drops of the two levels.

==========================================  ======  ===============  ========  ========  ========
Figure                                      Limit   Power, current   VDD       VSS       Run
==========================================  ======  ===============  ========  ========  ========
``sf_slice`` at peak, banks included                226.0 mW,                            022
                                                    358.7 mA
``sf_slice`` at 1.25 x peak                         282.5 mW,                            022
                                                    448.4 mA
Mean current per bump at peak                                        8.54 mA   10.25 mA  022
``sf_bank`` at peak                                 47.2 mW,                             022
                                                    74.9 mA
Drop inside a partition at peak             0.6%                     0.319%    0.267%    022
Drop, bumps to partitions and top cells     1.8%                     1.130%    1.509%    022
Combined at peak                            2.4%                     1.449%    1.776%    022
Combined at 1.25 x peak                     3.0%                     1.811%    2.220%    022
==========================================  ======  ===============  ========  ========  ========

Of the slice's 226.0 mW, 215.8 mW is in macros, the four banks at 47.2 mW each and the four egress
SRAMs. The largest top drops are 7.12 mV on VDD at bank 2 and 9.51 mV on VSS at bank 3, and the bank's
are 2.01 mV on VDD and 1.83 mV on VSS. SRAM power rests on the macros' typical views and is an estimate,
and it is counted high, as section 5.3 shows.

5.3 Basis of the peak power
---------------------------

Sign-off counts each SRAM twice. The kit's Liberty gives it internal and leakage power at the window's
activity, and the sign-off setting ``macro_mw`` adds the specification's active figure to that (2.5 mW
for a 256x64 way SRAM, 1.8 mW for a 128x64 egress SRAM). The Haskovo-SF Specification, section 8.3,
takes the active figure alone and keeps the Liberty's share as margin. The following table splits the
peak power of each level by source, from sign-off's power of each instance in the peak window at SS and
0.63 V. Both rails carry the whole current of a level.

============================================  ==========  ==========  =====
Source                                        sf_bank     sf_slice    Run
============================================  ==========  ==========  =====
Way SRAMs, kit Liberty (2.56 mW each)         20.48 mW    81.92 mW    022
Way SRAMs, active figure (2.5 mW each)        20.00 mW    80.00 mW    022
Egress SRAMs, kit Liberty (4.98 mW each)                  19.90 mW    022
Egress SRAMs, active figure (1.8 mW each)                 7.20 mW     022
Other cells                                   6.70 mW     36.98 mW    022
Peak power as signed off                      47.18 mW    226.00 mW   022
Peak power at the specification's figures     26.70 mW    124.18 mW   022
Current per rail as signed off                74.9 mA     358.7 mA    022
Current per rail, specification's figures     42.4 mA     197.1 mA    022
============================================  ==========  ==========  =====

The slice's other cells are the four banks' logic (6.70 mW each) and the top's (10.18 mW). The bank's
figures are those of its release 1.0 layout, which run 022 rebuilt unchanged. The signed-off power is 1.77 times
the power at the specification's figures at the bank and 1.82 times at the slice, the SRAMs' Liberty
share being 43% and 45% of it.

Static drop is linear in the currents, so the drops of section 5.2 are pessimistic by about as much.
Scaled by the ratio of the two powers (0.566 at the bank, 0.549 at the slice), the drop inside a
partition would be 0.180% on VDD and 0.151% on VSS, the drop from the bumps 0.621% and 0.829%, and the
combined drop at 1.25 times peak 1.00% and 1.22%. The scaling assumes that the SRAMs' share of the drop
at the worst point equals their share of the power. No drop analysis was run at the specification's
figures.

6 Drain flag
============

The registered clk output ``idle`` is high when the slice holds no accepted request, none of its BISnps
and no tracker entry that waits for a BIRsp. The switch's power controller reads the port, and firmware
reads the same flag one clk cycle later as BIST_STATUS[8] (APB offset 0x020). Its timing is given in the
Haskovo-SF Interface Specification, section 6.3. The figures that a drain sequence needs are listed
below.

=============================================  ==================================================================
Event                                          ``idle``
=============================================  ==================================================================
transfer on ``req_in`` in cycle t              0 in cycle t+1
last event of the last request in cycle E      1 by cycle E+27 with no transfer on ``req_in`` meanwhile, and in
                                               E+7 when, in each bank, at most k tracker entries end in the k
                                               cycles up to E, for every k
``rst_n`` asserted                             0 from the first rising edge of ``clk``
``rst_n`` released                             1 at the sixth rising edge of ``clk``
=============================================  ==================================================================

Before a clock stop or a reset of the coherence domain, the switch stops offering requests on
``req_in``, waits for ``idle`` to be 1, and only then stops ``clk`` or asserts ``rst_n``. The host-port
stacks must keep returning BIRsps and credits until then. ``idle`` has the request budget of 450 ps.

The flag covers the request router since commit 0159bfc (Haskovo-SF Design Review, RF-1). Earlier
layouts, up to runs 012 and 013, have no ``idle`` port, and in them BIST_STATUS idle could read 1 while
an accepted request was still in the router.

7 Test access
=============

7.1 Scan
--------

Scan uses 39 mux-D chains with the mapping of the Haskovo-SF Specification, section 9.1, as given below.
The chain lengths are given in the Haskovo-SF Floorplan, section 3.

========================================  =====  ======  =====================================
Ports                                     Clock  Chains  Logic
========================================  =====  ======  =====================================
``scan_in[8b+c]``, ``scan_out[8b+c]``     clk    32      chain c (0 to 7) of bank b (0 to 3)
``scan_in[37:32]``, ``scan_out[37:32]``   clk    6       the top's clk logic
``scan_in[38]``, ``scan_out[38]``         pclk   1       the top's pclk logic
========================================  =====  ======  =====================================

Shift runs with ``test_mode`` = 1 and ``scan_en`` = 1, and ``clk`` and ``pclk`` at 100 MHz. Each scan
port has 4.5 ns outside the slice in shift. In test mode the reset synchronizers' outputs are held
inactive and the clock gates are enabled. The TAP's flops and the reset synchronizers' flops are not
scanned. In mission mode ``test_mode`` and ``scan_en`` must be held at 0. The scan flush passed all 39
chains in 980 shift cycles on the routed netlists (run 022).

7.2 Memory BIST
---------------

The memory BIST runs March C- over all 36 SRAMs. Its start, conditions and results are given below and
in the Haskovo-SF Interface Specification, section 7.

=====================  ==============================================================================
Item                   Value
=====================  ==============================================================================
Start by APB           write 1 to BIST_CONTROL[0] (offset 0x024)
Start by TAP           instruction BIST_START, Update-DR with 1
Start accepted when    no run is busy, every bank has finished initialization, and no request has
                       been accepted on ``req_in`` since ``rst_n`` was released (BIST_STATUS fresh)
Both in one cycle      APB wins, the TAP start is refused (``tap_refused``)
Run length             2,560 clk cycles plus at most 32 for broadcast and compare, then 256 cycles of
                       initialization. ``req_in_ready`` returns within 300 cycles of the run's end.
Results by APB         BIST_STATUS (0x020) done and fail, BIST_FAIL_BANKS (0x028, bit 8b+w for way w
                       of bank b), BIST_FAIL_EGRESS (0x02C, bit k for egress SRAM k)
Results by TAP         instruction BIST_RESULT, 45 bits: [8:0] BIST_STATUS, [40:9] BIST_FAIL_BANKS,
                       [44:41] BIST_FAIL_EGRESS, bits [4:0] and [44:9] stable while done is 1
Done interrupt         IRQ_STATUS[1] ``bist_done``, on ``irq`` when IRQ_ENABLE[1] is 1, cleared by
                       writing 1
Abort                  ``rst_n`` only
=====================  ==============================================================================

The run erases the directory. A run after traffic therefore needs a reset of the coherence domain first,
with the host-port stacks and the memory-side neighbour reset with it (section 4). The mbist mode is
timed at 1.111 ns at sign-off (run 022).

7.3 TAP
-------

The TAP is IEEE 1149.1-compatible with a 4-bit instruction register. Its instructions are listed below,
and their data registers are given in the Haskovo-SF Interface Specification, section 9.

=======  ==============
IR       Instruction
=======  ==============
4'b0000  EXTEST
4'b0001  SAMPLE/PRELOAD
4'b0010  IDCODE
4'b1000  BIST_START
4'b1001  BIST_RESULT
4'b1111  BYPASS
others   BYPASS
=======  ==============

EXTEST and SAMPLE/PRELOAD select the bypass register, because the slice has no boundary register. The
IDCODE manufacturer field is 0 and is set at chip integration. ``tdo`` changes on the falling edge of
``tck`` and is 0 outside Shift-IR and Shift-DR, because the slice has no output enable for it.

8 Hand-off views
================

8.1 Files
---------

``make handoff`` builds the views below into ``build/handoff/LEVEL`` for both levels, from the routed
layouts and from the last whole sign-off run of each level. It stops when a run is missing, did not pass,
or read other files than those handed off.

==============================================  ===========================================================
File                                            Content
==============================================  ===========================================================
``gds/LEVEL.gds``                               the layout flow's stream, ``sf_slice.gds`` with the banks'
                                                layout merged in and ``sf_bank.gds`` the bank alone
``lef/LEVEL.lef``                               abstract with pins, every layer in use blocked over the die
``lib/LEVEL_ROLE_MODE.lib``                     Liberty for each corner (ROLE ``slow``, ``typical``,
                                                ``fast`` for SS, TT, FF) and mode (``func``, ``shift``,
                                                ``mbist``), for example ``sf_slice_slow_shift.lib``
``netlist/LEVEL.v``                             netlist without supplies and physical cells, for timing and
                                                simulation
``netlist/LEVEL_lvs.v``                         netlist with VDD, VSS, taps and fillers
``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``        the parasitics that sign-off timed, from its own extraction
``sdc/LEVEL.sdc``, ``sdc/LEVEL.MODE.sdc``       the constraint file and the func, shift and mbist files
``sdc/resolved/LEVEL.MODE.CORNER.sdc``          each mode as sign-off resolved it at each corner, with the
                                                reference register of every port delay written out
``reports/timing_summary.txt``                  sign-off's worst slack of every check, mode and corner
``reports/timing/``                             sign-off's worst setup and hold paths of each path group,
                                                mode and corner
``reports/ir_summary.txt``, ``reports/ir/``     the static drop of each rail and its map
``reports/signoff_run.txt``                     the sign-off run, its verdict and its inputs
``reports/pin_check.txt``                       LEF pins against every Liberty view and both netlists
``reports/view_check.txt``                      the view check of section 8.3
``reports/sdc_sources.txt``                     the files that the SDC sources from outside the hand-off
``reports/gds_cells.txt``                       the cells of the GDS, and those left empty
``manifest.txt``                                every file with the target and source that made it
==============================================  ===========================================================

The slice's netlists instantiate ``sf_bank`` and the SRAMs as cells without a body. The SDC sources the
sign-off tool's SDC helper (``sdc.tcl``), whose ``at_mean_arrival`` sets the reference of the port budgets
at the mean register clock arrival of section 2.3. The helper is not handed off. A receiver without it reads
the resolved files, which name the reference register of each port delay at each corner.

8.2 Liberty views
-----------------

Each Liberty view is written in a session of its own, from the routed level, the sign-off run's parasitics
of its corner (``CORNER.spef``, the file handed off) and the mode's constraints read without the input
drivers, which the view would otherwise add to every arc. In that session the router times every cell by
its Liberty arcs, inputs that share a net included, as sign-off does (section 8.3). The slice's views time
the four banks by the bank's view of the same corner and mode. The bank's views that the slice's layout
and sign-off read are the layout flow's, written from the flow's own extraction, and are not handed off.

The views carry the level's derates in their setup and hold arcs but none in their delay arcs
(clock-to-output and the clock tree paths). Chip timing must therefore derate the slice's delay arcs as it
derates its own cells, by 5% late and early as in the slice's constraints, and add its own clock
uncertainty to the checks.

The modes' views differ little, as the following shows (run 017). The scan flops time their scan inputs in
every mode, so the func views hold the scan arcs too.

* In the bank, the shift views equal the func views but for the minimum period, and the mbist views lack
  the setup and hold arcs of ``bist_mode``, which that mode holds at 1.
* In the slice, the three modes' views hold the same arcs. The shift views differ from the func views in
  91 tables on 37 pins, by at most 4.3 ps (hold of the APB inputs), and the mbist views equal the func
  views but for 16 ``same_signal`` attributes on scan outputs.

8.3 View check
--------------

``make check-views`` times named port paths of each level in an OpenROAD session from the routed DEF,
sign-off's parasitics and the mode's constraints without input drivers, the constraints that the view was
written from, and reads the same paths from the view. It covers every view, the three modes at SS, TT and
FF. For each output it compares the late and the early clock-to-output, and for each input the setup and
the hold, for both edges, at a clock and data slew of 0 and a load of 10 fF. The view's delay arcs carry
no derate (section 8.2), so its late clock-to-output is multiplied by the late derate of 1.05 and its
early clock-to-output by the early derate of 0.95. Its setup and hold arcs already hold the level's
derates and are compared as they stand. In the session the port is set at the clock edge. The setup
figure is then the data arrival at the register plus its setup time less the clock arrival there, and the
hold figure the clock arrival plus the hold time less the data arrival, both without clock uncertainty. A
figure passes within 2% or 1 ps of the session's. The check fails on a bank view with one setup arc or
one hold arc moved (``make check-views-fails``). The paths are listed below.

=========  =====  =====  ======================================  ======================================
Level      Mode   Clock  Inputs (setup, hold)                    Outputs (late, early clock-to-output)
=========  =====  =====  ======================================  ======================================
sf_bank    func   clk    ``req_valid``, ``snp_credit``           ``snp_valid``, ``rel_valid``
sf_bank    shift  clk    ``scan_in[0]``                          ``scan_out[0]``
sf_bank    mbist  clk    ``bist_write``                          ``bist_fail[0]``
sf_slice   func   clk    ``req_in_valid``, ``birsp_valid[0]``    ``req_out_valid``, ``bisnp_valid[0]``
sf_slice   shift  clk    ``scan_in[0]``                          ``scan_out[0]``
sf_slice   mbist  pclk   ``apb_pwdata[0]``                       ``irq``
=========  =====  =====  ======================================  ======================================

The slice's mbist views hold the same arcs as its func views, so its mbist paths are those of the MBIST
itself, the start bit written through APB and the done interrupt. The number of failed figures and the
worst difference between view and session at each level, mode and corner are given in the following
table.

=========  =====  ======  =======  ==========  ============================================  =====
Level      Mode   Corner  Failed   Worst diff  Path                                          Run
=========  =====  ======  =======  ==========  ============================================  =====
sf_bank    func   SS      0 of 16  -0.75 ps    ``snp_valid`` early rise, 308.1 ps            019
sf_bank    func   TT      0 of 16  -0.42 ps    ``rel_valid`` early fall, 231.7 ps            019
sf_bank    func   FF      0 of 16  -0.32 ps    ``rel_valid`` early fall, 183.0 ps            019
sf_bank    shift  SS      0 of 8   -0.67 ps    ``scan_out[0]`` early rise, 313.5 ps          019
sf_bank    shift  TT      0 of 8   -0.52 ps    ``scan_out[0]`` early fall, 229.3 ps          019
sf_bank    shift  FF      0 of 8   -0.38 ps    ``scan_out[0]`` early fall, 182.5 ps          019
sf_bank    mbist  SS      0 of 8   -1.06 ps    ``bist_fail[0]`` early rise, 445.3 ps         019
sf_bank    mbist  TT      0 of 8   -0.69 ps    ``bist_fail[0]`` early rise, 322.7 ps         019
sf_bank    mbist  FF      0 of 8   -0.53 ps    ``bist_fail[0]`` early rise, 252.2 ps         019
sf_slice   func   SS      0 of 16  -0.93 ps    ``bisnp_valid[0]`` early rise, 464.8 ps       022
sf_slice   func   TT      0 of 16  -0.70 ps    ``bisnp_valid[0]`` early rise, 340.9 ps       022
sf_slice   func   FF      0 of 16  -0.52 ps    ``bisnp_valid[0]`` early rise, 270.4 ps       022
sf_slice   shift  SS      0 of 8   -0.74 ps    ``scan_out[0]`` early fall, 647.5 ps          022
sf_slice   shift  TT      0 of 8   -0.57 ps    ``scan_out[0]`` early fall, 476.9 ps          022
sf_slice   shift  FF      0 of 8   -0.39 ps    ``scan_out[0]`` early fall, 377.0 ps          022
sf_slice   mbist  SS      0 of 8   -0.31 ps    ``irq`` early rise, 155.0 ps                  022
sf_slice   mbist  TT      0 of 8   -0.21 ps    ``irq`` early rise, 109.7 ps                  022
sf_slice   mbist  FF      0 of 8   -0.18 ps    ``irq`` early rise, 84.5 ps                   022
=========  =====  ======  =======  ==========  ============================================  =====

All 96 figures of each level pass, so ``make check-views`` passes. The largest difference is 1.06 ps
(0.24%) on the early clock-to-output of ``bist_fail[0]`` of the bank at SS, and 0.93 ps in the slice.
Setup and hold agree within 0.04 ps in the bank and within 0.19 ps in the slice. The bank's figures are
those of run 019 on the same layout, and the slice's those of ``make handoff`` after run 022.

In run 018 the slice failed 13 of its 96 figures, the hold of ``req_in_valid`` and ``birsp_valid[0]``
and the falling setup of ``apb_pwdata[0]``, with the view above the session by up to 6.55 ps. The
router's timer, which writes the views, times the inputs of a gate that share one net as switching
together, and the open timer, like sign-off's timing, times each input by its Liberty arc alone.
Synthesis maps many functions onto ``AO32x1`` cells whose A2 and A3 are one net (3,292 cells of the
slice's top and 2,668 of the bank, counted in the routed netlists). At SS the router adds 6.2 to 6.5 ps
to the late rise of such a cell from A2 or A3, and takes 4.9 ps (rise) and 5.4 ps (fall) off its early
arcs from B2, before derates. Each failing path runs through one such cell, as the following table
shows for the SS paths, timed in the view writer's session with the router's own setting and in the
check's session (``make view-paths``, run 019).

=============================  ===============  ========  ========  ==============================
Path                           Cell and arc     Router    Open      Figure, router and open timer
=============================  ===============  ========  ========  ==============================
``req_in_valid`` hold, fall    ``_25280_`` B2   17.16 ps  22.24 ps  173.38 ps, 167.91 ps
``birsp_valid[0]`` hold, fall  ``_24640_`` B2   26.99 ps  32.08 ps  206.00 ps, 200.52 ps
``apb_pwdata[0]`` setup, fall  ``_36399_`` A2   39.23 ps  32.69 ps  148.03 ps, 141.48 ps
=============================  ===============  ========  ========  ==============================

The router's figures equal those of the run-018 views, and the open timer's equal the check's. Up to
that cell the two timers agree within 0.03 ps on every pin. Behind it the changed slew moves the next
delay by up to 0.23 ps, and the clock arrival at the register differs by 0.21 ps at most. The port slew
is 0 in both sessions, the clocks are propagated in both, the paths start at a port and so carry no
reconvergence credit, and the derates of 0.95 and 1.05 act alike in both, as the equal arcs before that
cell show. The views'
tables at a clock and data slew of 0 give the router's session figures within 0.01 ps, and the edges
agree pin by pin. No path runs through a bank: the registers are
``u_request_router.u_input.skid_data[83]``, ``g_port[0].u_birsp_return.tag[9]`` and
``u_ctrl.u_apb_registers.irq`` of the top, clocked through the top's own tree.

The views are now written with the router set to time each input by its Liberty arc, as sign-off does
(Haskovo-SF Tool Layer, section 7). This moved every failing figure onto the session's, within 0.19 ps,
and left the session's figures as they were. In the bank's views only the minimum period changed, by
0.4 to 0.9 ps. Whether two inputs of a series stack that switch together are slower than the Liberty
arc, as the router assumes, was not checked against a circuit simulation.

The layout flow's own views, written from its extraction, fail the check of run 017 (clock-to-output
and setup in func and shift at SS and FF) on 5 of the bank's 24 figures (setup up to 1.66 ps off) and on
14 of the slice's (setup up to 10.7 ps off, 6.0%). They are still written with the router's own timing
of shared inputs. The slice's shift paths run through bank 0's scan pins, and so through the bank's shift
view.

8.4 Limits of the views
-----------------------

The views have the following known limits.

=====================  ================================================================================  =====
Limit                  Detail                                                                            Run
=====================  ================================================================================  =====
Derates                Delay arcs carry no derate, so chip timing must apply its own (section 8.2).      017
Exceptions left out    A timing model leaves out exceptions given with ``-to`` or ``-through``. A
                       boundary path under the slice's clock-crossing bounds may therefore be timed
                       tighter in the views than in the slice.
Checked paths          The view check covers eight ports of each level, in every mode at SS, TT and FF,  018
                       late and early, and not every arc. It compares against the open timer on the
                       same parasitics, since sign-off's reports hold only the five worst paths of each
                       group, timed with the input drivers.
Shared inputs          The views time the inputs of a gate that share one net by their Liberty arcs,     019
                       as sign-off does. The router's own timing of such inputs, which adds up to
                       6.5 ps late and takes up to 5.4 ps early on ``AO32x1`` cells at SS, is not in
                       them (section 8.3).
One extraction corner  The kit has one set of extraction rules, so the three SPEF files hold the same
                       parasitics.
=====================  ================================================================================  =====

9 Known limits
==============

The following limits stand at sign-off and are reported in full in runs/ and the README.

=====================  ================================================================================  ========
Limit                  Detail                                                                            Run
=====================  ================================================================================  ========
SRAM views             SRAM timing and power come from the kit's typical-only views, derated by 10% in
                       timing. Every figure that rests on them is an estimate.
SRAM power counted     Sign-off adds the specification's active figure to the kit Liberty's SRAM power,  016
twice                  so peak power is 1.77 times the specification's basis at the bank and 1.82 times
                       at the slice, and the drops are pessimistic by about as much (section 5.3).
Slice DRC windows      Sign-off checks 203 of the slice's 1,015 windows of 10 um and favours densely     022
                       routed ones. On the slice's layout the default draw and seeds 1 to 5 checked
                       489 windows, all passing, and 754 (74.3%) with the windows inside a bank that
                       the bank's own runs checked. The seed stop rule is not met.
Bank DRC windows       Sign-off checks 42 of the bank's 210 windows of 10 um. Over the default draw and  021
                       46 seeds 165 windows were checked (78.6%), all passing; five seeds in a row
                       added under 2% from seed 36 on. The 45 never drawn are sparsely routed, 20 of
                       them over the way SRAMs' backs.
DRC markers            V5.M6.AUX.2 marks every routed VIA56, and M4.S.2 and M4.S.3 mark the kit SRAMs'   017
                       signal pins beside their own M4 stripes. Sign-off judges neither, and neither is
                       of a stock block's kind.
Kit SRAMs in the DRC   The slice's run does not draw the SRAMs nested in the bank. The bank's own run    015
                       draws them as their M4 LEF pins and never their obstructions.
Surviving mutants      One of 30 and one of 20 survive sign-off's draw at each level (15 and 95 in the   017,
                       bank's draw, 20 and 108 in the top's). 15, 20 and 108 sit in states that no       021
                       input sequence of the slice reaches, by reasoning. 95 reads all eight way SRAMs
                       in the reset's first tick from a power-up where the original does not, with no
                       difference at a port in any run. The equivalence checker gave no answer on
                       three and refuted 20 only at the bank, with release credits the top never
                       returns. The open tools prove 95 at one bank under the top's port rules from
                       an all-zero power-up; 15, 108 and 20 have no proof.
Bank views for the     The slice's sign-off and flat timing read the layout flow's bank views and        017
top                    extraction. The handed-off views come from sign-off's parasitics (section 8).
Cells as placed        154,431 cells are placed against the plan's 122,000 (four banks at 30,934 and     022
                       the top at 30,695), 129,000 as synthesized. Of them 3,739 are hold cells (717 in
                       each bank and 871 in the top).
=====================  ================================================================================  ========
