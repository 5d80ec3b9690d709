=================================
Haskovo-SF Timing Constraints
=================================

1 Constraint files
==================

Each level has one constraint file that holds its clocks, boundary conditions, budgets and exceptions.
Read alone, it is the set used by synthesis and layout (mode flow), in which ``scan_en`` is left free so
that shift paths get hold repair together with the functional ones. Each sign-off mode has a small file
that names the mode and reads the level's file. The files are listed below.

=====================================  ========  ===============================
File                                   Level     Use
=====================================  ========  ===============================
``constraints/sf_bank.sdc``            sf_bank   synthesis and layout
``constraints/sf_bank.func.sdc``       sf_bank   sign-off, functional mode
``constraints/sf_bank.shift.sdc``      sf_bank   sign-off, scan shift
``constraints/sf_bank.mbist.sdc``      sf_bank   sign-off, MBIST at speed
``constraints/sf_slice.sdc``           sf_slice  synthesis and layout
``constraints/sf_slice.func.sdc``      sf_slice  sign-off, functional mode
``constraints/sf_slice.shift.sdc``     sf_slice  sign-off, scan shift
``constraints/sf_slice.mbist.sdc``     sf_slice  sign-off, MBIST at speed
=====================================  ========  ===============================

Times are in ps and capacitances in fF, the units of the cell libraries. Clocks are ideal until the
clock tree is built. Once the flow sets ``clock_tree_built`` to 1, every clock is propagated and the port
budgets refer to the mean clock arrival at the registers, so the file is read again after clock tree
synthesis. Timing views of a partition are written with ``sdc_views`` set to 1, which leaves out the
driving cells, because a driving cell on the clock port would add its delay to every arc of the view.

2 Clocks
========

The three clocks are asynchronous to one another. Their periods and uncertainties follow the Haskovo-SF
Specification, section 7, and are listed in the table below.

=======  ======  ======================================  =============  ============
Clock    Port    Period                                  Setup margin   Hold margin
=======  ======  ======================================  =============  ============
clk      clk     1111 ps (func, mbist), 10 ns (shift)    33 ps          8 ps
pclk     pclk    10 ns                                   33 ps          8 ps
tck      tck     40 ns                                   33 ps          8 ps
=======  ======  ======================================  =============  ============

The partition has ``clk`` only.

3 Modes
=======

The modes differ in the clock period and in the values held on the test inputs. The following table
gives the case analysis of each mode.

=======  ==============  ============  ===============================================================
Mode     ``test_mode``   ``scan_en``   Further values held
=======  ==============  ============  ===============================================================
flow     0               free          none
func     0               0             none
shift    1               1             none
mbist    0               0             ``bist_mode`` on (partition: its port and its input register;
                                       slice: the MBIST controller's register and the registers that
                                       copy it near each bank and egress SRAM)
=======  ==============  ============  ===============================================================

``test_mode`` is static, so flow holds it at its mission value as well. Left free, it would time the
reset synchronizers' bypass and the clock gates' test enables as clk paths through the whole reset
fan-out. In func, every multiplexer of the BIST path stays free, so func times the MBIST paths as well. The
mbist mode holds ``bist_mode`` on at the output of each register that carries it, because a value held
at a port does not pass a register. A register's inverting output (QN) is held low.

4 Variation
===========

Every cell and net is derated by 5%, early and late, on clock and data paths. The SRAM macros
(``fakeram_256x64``, ``fakeregfile_128x64``) have a typical view only, so their cell delays are derated by
10% instead. Figures that rest on these macros are estimates.

5 Boundary conditions
=====================

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``, and every output carries 10 fF,
which is the input of a BUFx4 (0.53 fF) and about 55 um of wire at 0.17 fF/um. The design's maximum
transition is 200 ps. That is below the 227 ps at which the SRAM views' slew tables end, and below the
cells' own limit of 320 ps.

6 Port budgets
==============

6.1 Slice
---------

A port's budget is the part of the period spent outside the slice, counted from the mean clock arrival
at the slice's registers. Every minimum delay is 0. The budgets of the request, host-port and APB
interfaces are the specification's. The others are chosen here, as the table notes.

========================================  =====  ==================  ====================================
Ports                                     Clock  Outside (max)       Origin
========================================  =====  ==================  ====================================
``req_in_*``, ``req_out_*``               clk    450 ps              specification
``bisnp_*``, ``birsp_*``                  clk    550 ps              specification
``apb_*``, ``irq``                        pclk   4.5 ns              specification
``idle``                                  clk    450 ps              the request interface's budget
``tms``, ``tdi``, ``tdo``                 tck    18 ns               the APB's share (45%) of the period
``scan_in[37:0]``, ``scan_out[37:0]``,    clk    4.5 ns in shift,    the tester at the east edge
``test_mode``, ``scan_en``                       450 ps otherwise
``scan_in[38]``, ``scan_out[38]``         pclk   4.5 ns in shift,    the tester at the east edge
                                                 450 ps otherwise
========================================  =====  ==================  ====================================

``tdo`` leaves on the falling edge of ``tck`` and is sampled on the next rising edge, so 2 ns remain
inside for it. Outside shift a scan output still follows its flop, so the test ports take the request
budget there and no port is left unconstrained.

6.2 Partition
-------------

Every partition port is registered inside the partition, so each path across the boundary runs from a
register in the slice to a register in a bank, or back, within one period. After the setup margin that
hop has 1111 - 33 = 1078 ps. The bank's share is short. Its port registers lie in the tracker band
within about 45 um of the pin edge, so its leg is an input buffer or output driver and a short wire. The
slice's share is long. It carries the request router's bank decode and up to about 250 um of spine wire
from the router at the west end to the far bank's pins, or the BIRsp route from a strip register across a
partition on M7 (137 um) and along the spine to any of the four banks. The slice therefore takes 600 ps
and the bank keeps the rest, as the following table shows.

================================================  ===============  ==========================
Ports                                             Outside (max)    Inside at 1111 ps
================================================  ===============  ==========================
every input and output but ``clk``                600 ps           1111 - 600 - 33 = 478 ps
================================================  ===============  ==========================

The same budget holds in shift, where it is loose. ``rst_n`` of the partition is synchronous: the slice
registers it near each bank, and the bank registers it again before its reset tree.

7 Exceptions
============

There are no multicycle paths, clock groups or disabled arcs. The exceptions below are the only ones,
and each carries its reason in the constraint file as well.

=====================================  =========================================================  ============
Exception                              Reason                                                     Levels
=====================================  =========================================================  ============
case analysis of section 3             each mode's fixed test inputs                              both
``set_max_delay 1111``                 ``rst_n``, ``prst_n`` and ``trst_n`` assert                slice
``-ignore_clock_latency`` and          asynchronously and are released through their own
``set_false_path -hold`` from each     synchronizers (``trst_n`` clears the TAP directly). The
reset port                             bound keeps the wire to the reset pins within one core
                                       period. Hold does not apply to an asynchronous assertion.
``set_max_delay 1111``                 clk and pclk meet only at the APB handshake and its         slice
``-ignore_clock_latency`` and          synchronizers, and clk and tck only at the TAP's BIST
``set_false_path -hold`` between clk   start and result. The bound keeps each crossing within
and pclk and between clk and tck,      one core period, so a synchronizer sees one settled
each way                               change per sample. Hold between unrelated clocks has no
                                       meaning.
=====================================  =========================================================  ============

pclk and tck share no path, so no bound is written between them. The crossings themselves are
synchronizers and handshakes; their structure is checked by the sign-off crossing check, not by these
constraints.
