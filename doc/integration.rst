==============================
Haskovo-SF Integration Notes
==============================

1 Coherence-domain reset
========================

``rst_n`` resets the coherence domain of the slice. The directory, the tracker and the egress queues
restart empty and the credit counters at their initial counts, so the switch must reset the 16 host-port
stacks and the memory-side neighbour together with it. No host may keep a line that the slice serves, and
no request, BISnp, BIRsp or credit sent before the reset may arrive after it. Requests inside the slice
at the reset are lost.

``rst_n`` and ``prst_n`` must be held low for at least 4 cycles of their clock while that clock runs,
because the logic behind the reset synchronizers uses synchronous reset. ``trst_n`` acts asynchronously
and needs no clock. After ``rst_n`` is released the slice initializes its array and raises
``req_in_ready`` within the bound of the Haskovo-SF Interface Specification, section 8.2.

A reset of ``rst_n`` is also the only recovery from an uncorrectable directory error (DED interrupt), and
it is needed before an MBIST run once traffic has passed.

2 Credits
=========

Both host channels are credited as given in the Haskovo-SF Interface Specification, section 4.3, and both
sides restart at the initial counts when the coherence domain is reset. Each host-port stack must buffer
at least 8 BISnps (the slice's initial credit) and return a pulse on ``bisnp_credit[p]`` per freed slot.
A host sends a BIRsp only with a credit, and sends one BIRsp for each BISnp. The BIRsp channel has no
other backpressure.

A host must answer a BISnp for a line only after its own outstanding request for that line has completed.
The BIConflict handshake outside the slice gives this order. Without it a shared copy can escape the
directory, as the message model of the protocol models document shows (counterexample C2).

3 Clocks
========

The three clocks are asynchronous to one another, and no port uses a divided clock. ``clk`` runs at 900 MHz,
``pclk`` at 100 MHz and ``tck`` at 25 MHz. The insertion delay from the ``clk`` pin to every flop and SRAM,
through the partitions, is at most 600 ps with skew within 100 ps, and the switch balances its tree to
the port stacks at that figure. Port delays count from the mean clock arrival at the slice's port
registers. In scan shift, ``clk`` and ``pclk`` run at 100 MHz with ``test_mode`` = 1 and ``scan_en`` = 1.

4 Ports per edge
================

The pins lie on the edges given in the following table.

=====  =====  ===================================================================================
Edge   Pins   Ports
=====  =====  ===================================================================================
West   196    ``req_in_*`` and ``req_out_*``, at the spine
North  736    host ports 0 to 7 (``bisnp_*``, ``birsp_*``), ports 0 to 3 over the west half and
              4 to 7 over the east half
South  736    host ports 8 to 15, ports 8 to 11 over the west half and 12 to 15 over the east half
East   170    ``apb_*``, ``irq``, ``idle``, TAP, ``clk``, ``rst_n``, ``pclk``, ``prst_n``, ``test_mode``,
              ``scan_en``, ``scan_in[38:0]``, ``scan_out[38:0]``, at the spine
=====  =====  ===================================================================================

Each host port has 92 pins (64 + 24 data, valid and credit in each direction). The request interface has
two 96-bit words with two handshake pins each.

5 Driving cells, loads and port delays
======================================

The slice is timed with the boundary conditions below. Input and output delays are the part of the
period spent outside the slice.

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
reason for each exception.

6 Timing views and hand-off
===========================

The Makefile builds the views below for chip integration. Figures that rest on the SRAM macros'
typical-only views (derated by 10%) are estimates.

===========  ===========================  ============================================
View         Levels                       Corners or modes
===========  ===========================  ============================================
GDS          ``sf_slice``                 partitions merged
LEF          ``sf_bank``, ``sf_slice``    abstract with pins and obstructions
Liberty      ``sf_bank``, ``sf_slice``    SS 0.63 V 100 C (setup), FF (hold)
Netlist      ``sf_bank``, ``sf_slice``    routed, with scan stitched
SPEF         ``sf_bank``, ``sf_slice``    each extraction corner
SDC          ``sf_bank``, ``sf_slice``    func, shift and mbist
===========  ===========================  ============================================

The partition's Liberty is made from an SDC without driving-cell lines that name the slow library, so it
stays valid at each corner. Timing across the hierarchy is checked flat, with each partition's parasitics
read under its instance path.

7 Test access
=============

Scan uses 39 chains with the mapping of the Haskovo-SF Specification, section 9.1, shifted at 100 MHz.
In test mode the reset synchronizers' outputs are held inactive. MBIST is started from APB (BIST_CONTROL)
or from the TAP (BIST_START) only before the first request after ``rst_n``. The IDCODE manufacturer field
is 0 and is set at chip integration.

8 Power
=======

The slice takes VDD and VSS from bumps at 50 um pitch over its area, each a 16 um pad, through M9 and M8
straps of at least 1.6 um. The partitions' supply pins are on M6. The slice's static drop budget is
1.8% at peak power from the bumps to the partition pins and top cells, and 0.6% inside each partition,
at 0.63 V (Haskovo-SF Specification, section 8.2).
