==========================================
Run 001: first synthesis and tracker depth
==========================================

1 Purpose
=========

The plan sets the tracker depth within 16 to 48 entries at the first synthesis of the partition, so that
``sf_bank`` comes nearest its 27,000-cell estimate. The bank was synthesized at four depths from the RTL
of commit e6fa600, with the project's synthesis script, the slow LVT and SLVT libraries and
``constraints/sf_bank.sdc``, on 2 threads.

2 Result
========

The cell counts and the synthesis estimate of the worst slack at the slow corner are given below.

=====  ======  =====================
Depth  Cells   Worst slack (ps)
=====  ======  =====================
16     22,343  +38.6
22     26,961  +4.6
32     34,831  +20.8
48     52,887  +1.4
=====  ======  =====================

Each entry costs about 800 cells, most of them the 96-bit request payload and its line compare. A depth of
22 comes nearest the estimate, so ``TRACKER_DEPTH`` is 22 from here on. The top's own logic came to 17,865
cells with the banks as black boxes (commit c8a2896), 28% over its 14,000-cell plan; nothing is padded or
cut, and the specification's planned size of the top is corrected instead.

3 Not checked
=============

The slack figures are the synthesis estimate with ideal clocks, not a placed result.
