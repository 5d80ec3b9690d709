=========================
Haskovo-SF Floorplan
=========================

The bank partition ``sf_bank`` is laid out once and placed four times in the top ``sf_slice``. Both
outlines are derived by the floorplan scripts from the synthesized netlist, so the figures below change
with the netlist. Every figure in this document comes from one run of ``make place-sf_bank
place-sf_slice`` on the first netlists of the current RTL (34,995 cells in the bank, 17,865 of the top's
own), unless it is marked as an estimate. The floorplan follows the Haskovo-SF Specification, section 6.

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
Cells after synthesis                  5,116.9 um2
Added by the scan flops (7,254)        528.8 um2
Way SRAMs, 8 x 16.72 x 42.00           5,617.9 um2
Core area at 53%                       21,256 um2
Core                                   144.720 x 146.880 um
Core margin (x, y)                     1.08, 2.16 um
Die                                    146.880 x 151.200 um
=====================================  ===================

The specification estimated 137 x 137 um for 27,000 cells. The first netlist has 34,995 cells, so the
outline grows by 7% in each direction. The tracker depth is the sizing parameter, as the Haskovo-SF
Specification, section 10, says.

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
Free band along the pin edge           60.5 um (45 um planned for the tracker)
Row halo around each macro             0.54 um
=====================================  ===================

The way numbers map to the slots as follows: ways 0, 1, 4 and 5 in the north row and ways 2, 3, 6 and 7
in the south row, west to east. Ways 0 to 3 share the west channel and ways 4 to 7 the east channel.
The two strips beside the block, about 24 um wide, face the macros' backs and stay mostly empty. The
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
M5         0.216       6.048     straps over the whole core
M5         0.216       4.32      extra straps over each SRAM, via to its M4 stripes
M6         0.288       6.48      straps and supply pins
=========  ==========  ========  ==================================================

The straps take about 10% of the M5 tracks (14% over an SRAM) and 11% of the M6 tracks. The SRAM
grids end 0.27 um outside each macro, inside the 0.54 um row halo, so the last rail beside a macro
reaches a strap. Tap cells stand at both ends of every row piece and every 48 um along a row, with
neighbouring rows offset by 24 um, so each well has a tap at least every 24 um. The static drop is judged
at sign-off and has not been run yet.

2 Top level
===========

2.1 Outline
-----------

The top's outline is built around the banks, south to north, as given in the following table.

=========================  ===================  ============================================================
Region                     Height (um)          Content
=========================  ===================  ============================================================
South strip                4.32                 registers of host ports 8 to 15 and their logic (332 um2)
Banks 2 and 3              151.20               partitions in MX, pins on their north edge
Spine                      49.68                router, release arbiter, crossbar, egress SRAMs, control
Banks 0 and 1              151.20               partitions in R0, pins on their south edge
North strip                4.32                 registers of host ports 0 to 7 and their logic (332 um2)
=========================  ===================  ============================================================

The core is 2 x 146.88 um of bank plus an 11.664 um channel, 305.424 um wide and 360.72 um high, and
the die is 307.584 x 365.040 um. The spine is the plan's 48 um rounded up to the 2.16 um grid. The port
registers are the flops within one logic cell of a host port, and their logic is that cell. A strip is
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
M7         0.544       10.8      straps over the whole die, via to the banks' M6 pins
M8         2.0         12.5      straps
M9         4.0         25.0      one strap for each column of bumps, VDD and VSS in turn
=========  ==========  ========  =========================================================

The VDD bumps lie on a 50 um grid and the VSS bumps on the same grid shifted by 25 um in x and y, so
each net's bumps are 50 um apart. With 16 um pads the die holds 42 bumps of each net, 12 columns from
x = 16.292 um and 14 rows from y = 20.020 um, each centered on its M9 strap. Each bump feeds its strap at
nine points spread over the pad's 16 um, written by the grid step to ``bump_sources.txt`` (net, layer, x,
y) for sign-off's power sources. The via cut pitches above M6 are 0.08 um for V6 and V7 and 0.114 um for
V8, to keep the deck's cut spacing.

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
sf_bank     clk    0 - 7     906 to 907
sf_slice    clk    32 - 36   884 to 885
sf_slice    pclk   37        67
==========  =====  ========  =========================

4 Placed results
================

The placement runs global placement driven by timing, stitches the chains, places again incrementally,
repairs slew, capacitance and setup, and legalizes. Timing is then read at the SS corner with the func
constraints, ideal clocks and placement parasitics. The top reads the bank through its abstract and a
timing view written from the placed bank, so its figures leave out the paths inside the banks. The
results are given in the following table.

=========================  ===========  ===========
Figure                     sf_bank      sf_slice
=========================  ===========  ===========
Setup WNS at SS            +128.1 ps    +84.6 ps
Setup TNS at SS            0            0
Hold WNS at SS             -7.7 ps      -2.7 ps
Standard cells             39,179       25,159
SLVT share                 0.9%         3.6%
Placed utilization         54.6%        85.0%
Placement overflow         0.099        0.099
=========================  ===========  ===========

The top's utilization counts the banks as macros. Hold is repaired after the clock tree, not here. The
SRAM and bank timing rests on typical-only SRAM views and on an ideal-clock view of the bank, so these
figures are estimates.

5 Checks
========

The placement step stops with an error, before global placement, on a constraint that matches nothing
(any warning while the constraints are read), on an item of ``check_setup`` such as an unconstrained
endpoint or a port without a delay, on a supply pin that is not on its net or a supply net that
``check_power_grid`` finds broken, and on a macro that is not fixed, lies outside the core, is off the
manufacturing grid, overlaps another macro or has an orientation other than those allowed. It checks the
constraints again once the chains are stitched. The only items allowed are the top's asynchronous resets,
which are bounded by ``set_max_delay`` and have no input delay.

``scripts/check_floorplan.py`` holds the placed DEF and the layout settings to the floorplan and scan
targets: utilization and outline, keep-outs around the macros, pin sides and spans, macro orientation and
arrangement, the top's host-port registers in their strips, scan chains traced from port to port, and
routing and supply layers against the level's limits. ``make check-floorplan`` runs it on the placed bank and ``make check-floorplan-sf_slice`` on the
top. ``make check-floorplan-fails`` runs it on ``tests/cases/floorplan_bad_bank.def``, which breaks one
rule of each kind, and fails unless every kind is reported.
