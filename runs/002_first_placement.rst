==========================================
Run 002: first placement of both levels
==========================================

1 Purpose
=========

The first layout run placed both levels at 1.111 ns from the first netlists (tracker depth 32, 34,995
cells in the bank and 17,865 of the top's own), with the flow of commit f132b88: floorplan, power grid,
scan swap, timing-driven global placement, chain stitching by location and detailed placement. Timing
is at the slow corner with the func constraints, ideal clocks and placement wire estimates.

2 Result
========

The placed figures are given below.

===============================  ==========  ==========
Figure                           sf_bank     sf_slice
===============================  ==========  ==========
Setup WNS (ps)                   +128.1      +84.6
Setup TNS (ps)                   0           0
Hold WNS (ps), not repaired      -7.7        -2.7
Placement overflow               0.099       0.099
Cells                            39,179      25,159
SLVT share                       0.9%        3.6%
Utilization                      54.6%       85.0%
===============================  ==========  ==========

Both levels met the trial target (WNS no worse than -55 ps) with margin. The worst bank path ran from a way
SRAM through the SEC-DED decode to ``u_lookup``; the worst top path from a crossbar message buffer to the
egress queue's occupancy count.

3 Diagnosis and fixes on the way
================================

Three faults were found and fixed before this run. Without regions the placer pulled the BIRsp input
registers into the spine, which the floorplan check caught; with the registers confined to the strips,
WNS fell to -117 ps until the port buffers were allowed into the regions too. The scan ports' paths missed
by 238 ps until each chain was made to start and end next to its ports. A density limit in the SRAM pin
channels left them empty and cost 362 ps, so it was removed.

4 Not checked
=============

Clock trees, routing and parasitics were not part of this run.
