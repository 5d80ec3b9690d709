=========================
Haskovo-SF Floorplan
=========================

The bank partition ``sf_bank`` is laid out once and placed four times in the top ``sf_slice``. Both
outlines are derived by the floorplan scripts from the synthesized netlist, so the figures below change
with the netlist. Every figure in this document comes from one run of ``make place-sf_bank
place-sf_slice route-sf_bank route-sf_slice`` on the netlists of the current RTL with a tracker depth
of 22 (26,876 cells in the bank, 20,754 of the top's own), unless it is marked as an estimate. The floorplan follows the
Haskovo-SF Specification, section 6.

1 Bank partition
================

1.1 Outline
-----------

The core area is the area of the standard cells after scan insertion plus the eight way SRAMs, divided by
the starting utilization of 53%. Scan insertion is counted before it happens: each flop of a scanned
clock is taken at the area of its scan flop. The core is square unless the SRAM block above the tracker
band needs more height. Its sides are rounded up to 0.432 um in x (site and M5 track in step) and to
2.16 um in y (row and M4 track in step), so that the macros and the bank's pins fall on the same grid in
both levels. The derivation is given in the following table.

=====================================  ===================
Quantity                               Value
=====================================  ===================
Cells after synthesis                  3,903.3 um2
Added by the scan flops (5,508)        401.5 um2
Way SRAMs, 8 x 16.72 x 42.00           5,617.9 um2
Core area at 53%                       18,722 um2
Core                                   135.648 x 138.240 um
Core margin (x, y)                     1.08, 2.16 um
Die                                    137.808 x 142.560 um
=====================================  ===================

The specification estimated 137 x 137 um for 27,000 cells. The netlist has 26,876 cells, and the die
lies within 1% of the estimate in x and 4% in y. The tracker depth is the sizing parameter, as the
Haskovo-SF Specification, section 10, says.

1.2 SRAM block
--------------

The eight SRAMs stand on the north side, away from the pins, in two rows of four. They are unrotated, so
the M5 straps cross their M4 supply stripes. Each row holds two pairs, an MY macro and an R0 macro facing
each other across a pin channel, and the pairs stand back to back. Each channel serves four ways (556
pins) and holds their decode and compare logic. The block's geometry is given below.

=====================================  ===================
Item                                   Value
=====================================  ===================
Pin channel                            14.384 um (14.256 um on the 0.432 um grid)
Block (4 x 16.72 + 2 x 14.384)         95.8 x 85.2 um
Block position                         centered in x, against the north edge of the core
Free band along the pin edge           51.8 um (45 um planned for the tracker)
Row halo around each macro             0.54 um
=====================================  ===================

The way numbers map to the slots as follows: ways 0, 1, 4 and 5 in the north row and ways 2, 3, 6 and 7
in the south row, west to east. Ways 0 to 3 share the west channel and ways 4 to 7 the east channel.
The two strips beside the block, about 20 um wide, face the macros' backs and stay mostly empty. The
pin channels have no placement ceiling, so that the decode logic stands next to the SRAM pins.

1.3 Pins
--------

All 541 signal pins lie on the south edge on M5, in spans that face the matching part of the spine. The
spans are given below as fractions of the edge, west to east.

================  ============  ===================================================================
Group             Span          Ports
================  ============  ===================================================================
Request           0.03 - 0.21   ``req_valid``, ``req_data``, ``req_credit``
Release           0.21 - 0.39   ``rel_valid``, ``rel_data``, ``rel_credit``
BISnp             0.42 - 0.56   ``snp_*``
BIRsp             0.58 - 0.86   ``rsp_valid``, ``rsp_tag``, ``stray_count``
Control           0.88 - 0.97   clock, reset, test, scan, ``bank_id``, ECC status, MBIST
================  ============  ===================================================================

1.4 Power grid
--------------

The grid is given in the following table. VDD and VSS straps alternate at half the pitch. The supply
pins are the M6 straps.

=========  ==========  ========  ==================================================
Layer      Width (um)  Pitch     Use
=========  ==========  ========  ==================================================
M1, M2     0.018       row       rails on the cells' supply pins
M5         0.216       3.888     straps over the whole core
M5         0.216       4.32      extra straps over each SRAM, via to its M4 stripes
M6         0.288       6.48      straps and supply pins
=========  ==========  ========  ==================================================

The M5 straps took 6.048 um at first; the static drop of 0.73% against the bank's 0.6% (run 005) made
them denser. The vias from the M5 straps onto an SRAM's M4 stripes are the kit's single V4 via, three
side by side across the strap: the generated power via fills the 0.096 um stripe, and since the SRAM has no
drawn layout, its M4 pad stands alone in the GDS at four times the minimum width, which rule M4.W.3
forbids (1,913 markers in run 007). The grid generator draws even the kit's via with a pad as tall as
the stripe, so the grid step then gives those vias a twin whose M4 pad spans only the cuts
(``trim_via_pads``). The SRAM
grids end 0.27 um outside each macro, inside the 0.54 um row halo, so the last rail beside a macro
reaches a strap. Tap cells stand at both ends of every row piece and every 48 um along a row, with
neighbouring rows offset by 24 um, so each well has a tap at least every 24 um. The static drop at
sign-off is 0.319% (run 010).

2 Top level
===========

2.1 Outline
-----------

The top's outline is built around the banks, south to north, as given in the following table.

=========================  ===================  ============================================================
Region                     Height (um)          Content
=========================  ===================  ============================================================
South strip                4.32                 registers of host ports 8 to 15 and their logic (330 um2)
Banks 2 and 3              142.56               partitions in MX, pins on their north edge
Spine                      49.68                router, release arbiter, crossbar, egress SRAMs, control
Banks 0 and 1              142.56               partitions in R0, pins on their south edge
North strip                4.32                 registers of host ports 0 to 7 and their logic (332 um2)
=========================  ===================  ============================================================

The core is 2 x 137.808 um of bank plus an 11.664 um channel, 287.280 um wide and 343.440 um high,
and the die is 289.872 x 347.760 um. The core margin is 1.296 um in x and 2.16 um in y. The x margin is a
multiple of 0.432 um, so the banks' M5 pins fall on the top's M5 tracks. With a margin of 1.08 um they
stood half a track off, and in a run on the netlists with a tracker depth of 32 the router found no
access point for 2,164 bank pins. The spine is the plan's 48 um rounded up to the 2.16 um grid. The port
registers are the flops within one logic cell of a host port, and their logic is that cell and the hold
multiplexer of each output register, which reads the port's net and drives the register. A strip is
sized for them at 45% density and is at least 4.32 um high. A placement region holds them in their
strip, so that the boundary paths stay short and the wires to the spine cross the banks on M7. Without
it the placer drew the BIRsp input registers into the spine, where the banks read them. Repair buffers
that land in a strip join its region before each legalization, because the legalizer keeps other cells
out of a region and would move them far from their loads.

2.2 Egress SRAMs and pins
-------------------------

The egress SRAMs stand at the spine's ends on its center line, with a 10.8 um logic channel on each pin
side. Egress SRAMs 2 and 0 stand in MY, pins east, behind a 30.24 um band for the request router and the
release arbiter at the west end. Egress SRAMs 3 and 1 stand in R0, pins west, before a 30.24 um band for
MBIST, APB and TAP at the east end.

The egress SRAM's signal pins are 0.024 um squares in one column on M4, 0.144 um apart. Where an M5
track crossed that column, the router dropped vias onto the pins, and in the same earlier run it left
698 violations at the two east SRAMs. Each egress SRAM is therefore moved east by less than one M5 pitch, so that its pin column
stands midway between two M5 tracks, as the way SRAMs do in the bank. The pins are then reached on M4
from the side.

Each host port takes a quarter of its bank's width on the north (ports 0 to 7) or south (ports 8 to 15)
edge, ports 0 to 3 and 8 to 11 over the west banks, on M5 and M7. The request pins lie on the west edge
and the clock, reset, test, APB and TAP pins on the east edge, both within the spine's height, on M4 and
M6.

2.3 Power grid
--------------

The top repeats the bank's rails and M5 and M6 straps in the strips, the spine and the channel. The
upper layers are given in the following table.

=========  ==========  ========  =========================================================
Layer      Width (um)  Pitch     Use
=========  ==========  ========  =========================================================
M5         0.216       2.16      over each egress SRAM, via to its M4 stripes as in the bank
M7         0.544       10.8      straps over the strips, the spine and the channel
M7         0.544       10.8      over each bank, a VDD and a VSS strap side by side, one
                                 pair over the bank's middle; via to the banks' M6 pins
M7         0.544       2.16      over each egress SRAM, via to M6 and M8
M8         2.0         6.25      straps
M9         3 x 2.0     25.0      three straps 3 um apart for each column of bumps, VDD and
                                 VSS in turn
=========  ==========  ========  =========================================================

The VDD bumps lie on a 50 um grid and the VSS bumps on the same grid shifted by 25 um in x and y, so
each net's bumps are 50 um apart. With 16 um pads the die holds 11 columns from x = 8 um and 14 rows from
y = 11.380 um, each bump centered on its M9 straps. The first column stands at 8 um, not centered, so
that each bank's middle lies about halfway between a VDD and a VSS column (58 and 83 um, 208 and
233 um). Each bump feeds each of its
three straps at nine points spread over the pad's 16 um, written by the grid step to ``bump_sources.txt`` (net, layer, x,
y) for sign-off's power sources. The via cut pitches above M6 are 0.08 um for V6 and V7 and 0.114 um for
V8, to keep the deck's cut spacing.

Run 007 had one 4 um M9 strap for each bump column and M8 at 12.5 um, and dropped 2.10% on VDD against
the top's 1.8%. The drop peaked at the four egress SRAMs, which draw 6.8 mW each in the peak window, 27
of the top's own 37 mW, on a small area at the spine's ends. Their grid was then given M5 and M7 straps
at 2.16 um, M8 was made twice as dense, and each bump column was given three M9 straps of 2 um, the
kit's widest M9 (rule M9.W.5; the deck as coded flags only shapes over 4 um). The grid generator keeps
no M9 strap of the same net closer than 3 um to another: at gaps of 1 and 2 um it dropped one.

Run 009 counted the banks' power for the first time (47.2 mW each, from the bank's own run) and read
2.50% on VDD. Sign-off's drop analysis feeds each bank's current into each of its M6 pin straps at the
bank's middle, and there each strap carried 2.5 mA along 4 um of M6 to the nearest M7 strap. Over the
banks the M7 straps were therefore drawn as adjacent VDD and VSS pairs with one pair over each bank's
middle, and the bump columns were moved so that neither net's column is 25 um from a middle. A
diagnostic ``--only ir`` run read 0.85% and 1.74% after the first change, 1.13% and 1.51% after both.
Runs 015 and 022 read 1.130% on VDD and 1.509% on VSS.

The analysis takes each bank as a single load: the bank's current from its own run enters the top's
grid at the bank's middle, on each of the bank's M6 pin straps, and the bank's own drop (0.319% on VDD
and 0.267% on VSS in run 015) is judged in the bank's run and added to the top's by ``make
check-ir-combined``. A real bank draws its current through the whole length of its M6 pin straps, which
cross the M7 straps of the top every 10.8 um, so the point at the middle is the harder case for the top.
The M7 pair over the middle shortens the M6 path for that point. With the current spread along the
pin straps, every M7 crossing takes a share of it, and the drop should not be larger than with all of
it at the middle, so the figure does not rest on the pair. This is reasoning, not a run: no analysis
with a bank's current spread over its pins was made, because sign-off feeds a partition at one point.

.. figure:: images/sf_slice_grid.png
   :width: 600

   The top's routed layout with its power grid, from the layout of run 022, commit 356100f (``make
   picture-sf_slice``): three M9 straps for each bump column, M8 every 3.125 um, the M7 pairs over
   the banks, and the denser M7 over the four egress SRAMs at the spine's ends.

3 Scan
======

Flops are swapped to the scan flop of the same drive after the floorplan, and the chains are stitched by
location after the first global placement. The flops of each clock are ordered along a serpentine of
4.32 um bands and cut into chains of equal length. Each chain is then closed into a loop and opened where
its scan input and output ports are nearest, because a port path has only the port budget while a
shift path between flops has the whole cycle. A falling-edge flop would go to the front of its chain,
and a chain never ends on the first stage of a synchronizer. The TAP's flops and the reset
synchronizers' asynchronous flops are not scanned. The chains are listed below.

==========  =====  ========  =========================
Level       Clock  Chains    Flops in each
==========  =====  ========  =========================
sf_bank     clk    0 - 7     688 to 689
sf_slice    clk    32 - 37   about 867
sf_slice    pclk   38        67
==========  =====  ========  =========================

Five clk chains at the top would have held 1,040 flops each, over the target of about 1,000, so the top
has six; the chain lengths above are from the run that added the sixth chain.

The chains are stitched again once the clock tree is built. Stitched by location, a chain crossed from
one leaf buffer to another at about half of its links in the bank, and the skew between leaves, 14 to
38 ps at FF, made every scan link that missed hold (run 014). The flops of each chain are now grouped by
leaf net, the leaves are taken in the order of a walk down the tree, and each group is laid as a
serpentine. Each chain keeps its ports, clock, length and the rule on synchronizers, and
``scan_chains.rpt`` is written again from the new order. Links across leaves fell from 2,803 to 167 in
the bank and from 1,261 to 216 in the top. The floorplan check still traces the chains of the placed
DEF; the scan flush runs on the routed netlists and their final chain lists.

After hold repair at global route, the top's routing stage puts one more delay cell (HB3xp67) behind each
of the scan inputs 32 to 37. The heads of those chains sit late on the clock tree, and flat timing, whose
port reference is the mean arrival of all registers, the banks' included, read hold at FF at -3.0 ps
into them (layout of commit 4009959). With the cells, flat timing passes in every mode and corner, hold at
FF at +11.8 ps inside the banks (layout of commit fd000c0, ``make flat-timing``). The same stage repairs
slew 15% under the 200 ps limit, since two nets that met the limit at global route read 221 and 223 ps in
sign-off (run 007).

4 Placed results
================

The placement runs global placement driven by timing, stitches the chains, places again incrementally,
puts a buffer on every port, repairs slew, capacitance and setup, and legalizes. Timing is then read at
the SS corner with the func constraints, ideal clocks and placement parasitics. The top reads the bank
through its abstract and the slow timing view of the routed bank, so its figures leave out the paths
inside the banks. The results of the layouts of run 022 (commit 356100f, the bank's layout being that of
run 015) are given in the following table.

=========================  ===========  ===========
Figure                     sf_bank      sf_slice
=========================  ===========  ===========
Setup WNS at SS            +92.7 ps     +81.2 ps
Setup TNS at SS            0            0
Hold WNS at SS             +13.3 ps     +26.3 ps
Standard cells             30,191       28,913
SLVT share                 0.6%         2.8%
Placed utilization         54.2%        85.1%
Placement overflow         0.099        0.099
=========================  ===========  ===========

The top's utilization counts the banks as macros. Hold is repaired at global route, not here. The
port buffers are 538 cells in the bank and 1,587 in the top. The SRAM timing rests on typical-only
views, so these figures are estimates.

5 Clock trees
=============

5.1 Bank partition
------------------

The tree is built from the ``clk`` pin with LVT buffers (BUFx4 to BUFx16f, a BUFx24 at the root). Its
wires are priced as M5, which has about a third of the resistance that the kit's default clock estimate
assumes. The builder aims at 60 ps of slew at the register clock pins at the SS corner and at most 30 ps of
skew, out of the 100 ps allowed across the slice. The eight way SRAMs are taken off the clock before the
tree is built, because the builder would give them a tree of their own, clocked well ahead of the
registers around them. Afterwards each SRAM clock pin gets a BUFx12f beside it, fed from the net above
the leaf buffer that stands nearest, so the SRAM is clocked with its neighbours and its 25 fF pin load
stays off their leaf net.

The constraints are then read again with propagated clocks, because the port budgets count from the
mean register clock arrival, which only the built tree defines. The chains are stitched again along the
tree (section 3), and setup is repaired at the SS corner with a 15 ps margin. Hold is not repaired here,
but once, at global route (section 6). The flow constraints leave ``scan_en`` free, so the shift paths
are repaired with the functional ones.

5.2 Top level
-------------

The top's tree uses the same cells, a skew limit of 40 ps and leaf clusters no wider than 30 um. The banks
are sinks whose own tree the timing views give, so the builder reaches their clock pins early and
balances the top's registers to the banks' registers. The strip regions are removed before the tree is
built. They had held the port registers through placement, but they also kept the tree's buffers out
of the strips. In the earlier run one leaf net then ran 140 um along a 4.32 um strip with 330 ps of
slew. The egress
SRAMs are taken off the clock and hung on the register tree as in the bank. ``pclk`` and ``tck`` get
small trees of their own.

5.3 Results
-----------

The clock figures below are read on the extracted routed layouts of run 022, one corner a session, with
the 5% derates (the bank's layout is that of run 015). Early is the earliest early arrival and late the latest late arrival at any register or
SRAM clock pin. At the top they include the banks' own trees as their timing views give them.

=========================  ==================  ==================
Figure                     sf_bank             sf_slice
=========================  ==================  ==================
Clock buffers              264                 258
Largest register slew, TT  41.1 ps             42.8 ps
Arrival at SS              179.3 to 245.1 ps   279.7 to 355.7 ps
Arrival at FF              110.6 to 163.1 ps   173.4 to 233.1 ps
Hold cells                 717                 871
=========================  ==================  ==================

The latest arrival, 355.7 ps at SS, stays well within the 600 ps that the specification allows from the
slice's clock pin. The spread between earliest and latest takes the early derate at one end and the
late derate at the other, so it is more than the skew between any two registers. Flat timing gives that
skew across the hierarchy: 39.8 ps at SS and 37.9 ps at FF, with insertion from 276.0 to 364.7 ps at SS
(run 022). The slew figures are sign-off's at TT, where its clock check reads them. Clock buffers count
the tree's buffers and the SRAMs' clock buffers. Hold cells are the delay cells of hold repair; before
run 014 they were 4,262 and 10,303, most of them on scan links that crossed from one leaf to another.

6 Routing
=========

The bank routes signals on M2 to M6 and the top on M2 to M7. Global routing holds
back a quarter of every layer's tracks and stops with an error on any overflow. The clock layer range
starts at M4. Once it has routed, the
design is repaired again on the routed parasitics (slew, setup, then hold at both corners), legalized,
and the changed nets are routed again incrementally. Detailed routing starts only when setup slack at
this point is above -20 ps.

Hold is repaired at this point only, because here the estimate comes within 4 ps of the extracted figure
at the repaired ends (run 014), and only the ends under the margin are repaired. The margin is 10 ps at
both levels, over the 8 ps of hold uncertainty in the constraints. It covers that estimate and the 4 to
6 ps by which flat timing can read hold inside a block worse than the block alone. At the top the paths
from input ports are repaired to 18 ps in a second call, because flat timing takes its port reference
from the mean arrival of every register, the banks' included, and read those paths 8 to 10 ps worse than
the top alone. For that call only, the paths from registers and blocks are set false for hold, and the
setting is removed straight after it. It only keeps the call to the port paths: the constraint files
have no such exception, and sign-off and flat timing time every path. FF binds: at both levels no end
was under the margin at SS alone. The repair uses the kit's HB delay cells (HB1xp67 to HB4xp67) alone.
At the top both calls keep the 15 ps setup margin in hand, because the enable of a BIRsp input register
carries hold cells for its own input and for the data input behind its multiplexer (run 022).

Where detailed routing leaves violations at the top, a repair stage takes up the nets of each one and
every net with a pin within 1 um of it, and routes them again. In run 022 two end-of-line spacings on M5
between write-data pins of an egress SRAM were left, and the 20 nets around them routed cleanly.

The rows are then filled with plain LVT and SLVT filler cells, which carry nothing but the rails and
cannot break spacing to the routed wires. The router's checker runs again on
the filled design, and the step stops on any violation. ASAP7 has no antenna rules.

The figures of the layouts of run 022 are given in the following table (the bank's layout being that of
run 015).

=========================  ==================  ==================
Figure                     sf_bank             sf_slice
=========================  ==================  ==================
Setup WNS at global route  +71.6 ps            +23.9 ps
Hold WNS at global route   +10.1 ps            +10.0 ps
Overflow                   0                   0
Edges over adjusted cap.   17                  45
Router violations, final   0                   0
Signal wire                251,839 um          480,696 um
Vias                       372,659             337,757
=========================  ==================  ==================

An edge over its adjusted capacity still has free tracks among the quarter held back. The global route
figures come from estimated parasitics with both corners loaded.

7 Hand-off files
================

Each level writes ``final.odb``, ``final.def``, the netlist ``final.v`` without taps and fillers, and
``final.spef`` from the kit's extraction rules. The SPEF is written after the database and the DEF,
because extraction drops the router's patches. ``final.gds`` is streamed by KLayout with the platform's
layer map. The standard cells are taken from the kit's LVT and SLVT layouts. The kit has no layout for the
fakeram and fakeregfile SRAMs, so they stay empty cells, and any other cell without a layout stops the
step. The top takes the bank's own GDS in place of its abstract.

The bank's views are written from the routed and extracted bank: the abstract ``sf_bank.lef``, in which
every layer that the bank uses is closed, and ``sf_bank_slow.lib``, ``sf_bank_typical.lib`` and
``sf_bank_fast.lib``. Each Liberty view is written in a session of its own with one corner loaded,
because with several loaded every view takes the slow clock-to-output. They are written from the
constraints without the input drivers, which would otherwise add to every arc. The top's floorplan
reads the abstract, its placement the slow view, and its clock tree and repairs the slow and fast views
together.

8 Routed results
================

The final timing is read on the extracted layout with the func constraints, one corner a session. The
results of the layouts of run 022 (commit 356100f, the bank's layout being that of run 015) are given in
the following table.

=========================  ===========  ===========
Figure                     sf_bank      sf_slice
=========================  ===========  ===========
Setup WNS at SS            +82.1 ps     +9.0 ps
Setup TNS at SS            0            0
Setup WNS at FF            +297.2 ps    +258.9 ps
Hold WNS at SS             +31.9 ps     +22.1 ps
Hold WNS at FF             +7.9 ps      +8.1 ps
Standard cells             30,934       30,695
Cell area                  4,651.1 um2  4,306.7 um2
SLVT share                 0.8%         5.6%
Utilization                55.3%        85.2%
=========================  ===========  ===========

The top's figures read the banks through their views, so they leave out the paths inside the banks.
Flat timing (``make flat-timing``) reads both routed netlists with their parasitics: in run 022 it gave
setup +9.9 ps at SS and hold +7.9 ps at FF in every mode, and it is part of ``make signoff``. The shift
and mbist modes are timed at sign-off and in flat timing, not here. The SRAM timing rests on
typical-only views, so these figures are estimates.

9 Checks
========

The placement step stops with an error, before global placement, on a constraint that matches nothing
(any warning while the constraints are read), on an item of ``check_setup`` such as an unconstrained
endpoint or a port without a delay, on a supply pin that is not on its net or a supply net that
``check_power_grid`` finds broken, and on a macro that is not fixed, lies outside the core, is off the
manufacturing grid, overlaps another macro or has an orientation other than those allowed. It checks the
constraints again once the chains are stitched. The only items allowed are the top's asynchronous resets,
which are bounded by ``set_max_delay`` and have no input delay.

The clock tree and global route steps read the constraints again with propagated clocks and run the
same checks. Input delays then refer to a register clock pin, and the timer lists input ports that drive
nothing (unused bits of ``apb_pwdata`` and ``birsp_data``) as unconstrained endpoints. Those ports have
no path to time and are not counted. The timer's note on the tied ``bank_id`` pins of the bank views
(STA-3793) concerns the views and is not counted either. Supplies are checked again after the tree and
after detailed routing, and macros again after fill.

``scripts/check_floorplan.py`` holds the placed DEF and the layout settings to the floorplan and scan
targets: utilization and outline, keep-outs around the macros, pin sides and spans, macro orientation and
arrangement, the top's host-port registers in their strips, scan chains traced from port to port, and
routing and supply layers against the level's limits. ``make check-floorplan`` runs it on the placed bank and ``make check-floorplan-sf_slice`` on the
top. ``make check-floorplan-fails`` runs it on ``tests/cases/floorplan_bad_bank.def``, which breaks one
rule of each kind, and fails unless every kind is reported.
