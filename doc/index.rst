==========
Haskovo-SF
==========

Haskovo-SF is a CXL 3.0 back-invalidate snoop filter slice in ASAP7 at 900 MHz. This is release 1.0,
commit 6e7e10d, signed off at both levels in run 015 (Haskovo-SF Specification, section 13). Its
documents are listed below.

==================================  ==========================================================================
Document                            Content
==================================  ==========================================================================
Haskovo-SF Specification            function, pipeline, floorplan and clocking, sizes, power grid, test
Haskovo-SF Interface Specification  ports, words, states, ordering, registers, MBIST, resets, TAP, performance
Haskovo-SF Integration Notes        coherence-domain reset, credits, clocks, pins, boundary timing, views
Haskovo-SF Design Review            faults found in the plan, their fixes and the runs that cover them
Haskovo-SF Protocol Models          Murphi models of the messages and the bank pipeline, and their results
Haskovo-SF Timing Constraints       clocks, modes, port budgets, derates and exceptions
Haskovo-SF Floorplan                outlines, macro and pin placement, power grid
==================================  ==========================================================================
