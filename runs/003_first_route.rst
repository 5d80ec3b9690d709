===========================================
Run 003: clock trees and routing, depth 22
===========================================

1 Purpose
=========

The first routed run of both levels used the RTL of commit 9eceeac (tracker depth 22, release credits at
req_out) and the flow of commit 73fe893, built by ``make place-sf_bank place-sf_slice route-sf_bank
route-sf_slice THREADS=4``. Timing is on the extracted layout with the func constraints, one corner per
session. The SRAMs have typical views only, so every figure that rests on them is an estimate.

2 Result
========

The routed figures are given below.

=================================  ===================  ===================
Figure                             sf_bank              sf_slice
=================================  ===================  ===================
Setup WNS / TNS at SS (ps)         +131.5 / 0           +50.9 / 0
Setup WNS at FF (ps)               +322.4               +278.6
Hold WNS at SS / FF (ps)           +24.9 / +11.6        +24.8 / +9.2
Setup / hold at global route (ps)  +124.4 / +15.0       +69.0 / +10.0
Clock arrival at SS (ps)           171.7 to 244.7       272.1 to 372.8
Global-route overflow              0                    0
Router violations                  0                    0
Cells / SLVT share                 34,155 / 1.1%        34,483 / 9.2%
Utilization                        55.8%                85.4%
Hold buffers                       3,985                3,629
=================================  ===================  ===================

The sign-off command's slack, electrical and clock checks on this bank passed
(``--only slack,electrical,clocks``): setup slack 0.135 ns and hold slack 0.011 ns.

3 Diagnosis and fixes on the way
================================

The first top tree left a 140 um leaf net with 330 ps of slew, because the strip regions kept clock
buffers out of the strips; the regions are now removed before the tree is built and leaf clusters are
limited to 30 um. With a 1.08 um core margin 2,164 bank pins were off the M5 tracks, so the top's margin
is 1.296 um. An M5 track through the pin column of the east egress SRAMs left 698 router violations, so
those SRAMs move east by less than one pitch. A first sign-off run failed ``electrical`` on 23 ports
without a buffer, fixed by buffering the ports at placement.

4 Not checked
=============

Flat timing through the partitions, the rest of sign-off at the top, and IR drop were not run. The top's
clk chains held 1,040 flops in five chains, over the target of about 1,000, which led to the sixth chain
of commit c1ab7d0.
