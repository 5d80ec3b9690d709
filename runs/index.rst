==================
Haskovo-SF runs
==================

Each run that decided something has a record beside this table. The commit is that of the RTL and flow
the run used; runs 002 and 004 ran scripts that were committed just after. Times are in ps at the slow corner
unless marked; hold is at the fast corner after repair.

===  =======  ========  ============  ======  ===  ======  ==========  =========  ========  =====================================
Run  Commit   Level     Stage         WNS     TNS  Hold    Overflow    DRC        Area um2  Note
===  =======  ========  ============  ======  ===  ======  ==========  =========  ========  =====================================
001  e6fa600  sf_bank   synthesis     +4.6    0    n/a     n/a         n/a        n/a       depth 22: 26,961 cells
002  f132b88  sf_bank   placement     +128.1  0    -7.7    0.099       n/a        5,982     depth 32, ideal clocks
002  f132b88  sf_slice  placement     +84.6   0    -2.7    0.099       n/a        3,642     ideal clocks
003  73fe893  sf_bank   routed        +131.5  0    +11.6   0           0          4,851     depth 22, extracted
003  73fe893  sf_slice  routed        +50.9   0    +9.2    0           0          4,514     extracted
004  e6fa600  sf_bank   sign-off      n/a     n/a  n/a     n/a         0 (pass)   6,326     layout and decks; power, ir not run
005  c1ab7d0  sf_bank   sign-off      +135.5  0    +11.4   0           0 (pass)   4,851     FAIL: ir 0.73%, gatesim (flips), record
006  4009959  sf_bank   sign-off      +92.2   0    +12.3   0           0 (pass)   4,867     SIGNOFF PASS, IR 0.32%
007  4009959  sf_slice  sign-off      +47.4   0    +2.3    0           1,913      4,532     FAIL: ir, drc M4.W.3, slew, levels
008  fd000c0  sf_bank   sign-off      +92.2   0    +12.3   0           0 (pass)   4,867     SIGNOFF PASS, frozen RTL, new SRAM vias
009  fd000c0  sf_slice  sign-off      +12.8   0    +21.3   0           1,829      4,819     FAIL: ir 2.50% with banks, drc M4.W.3
010  8700eff  sf_bank   sign-off      +92.2   0    +12.3   0           0 (pass)   4,867     SIGNOFF PASS, one-track SRAM via pads
011  c084bf7  sf_slice  sign-off      +25.0   0    +17.5   0           0 (pass)   4,974     SIGNOFF PASS, IR 1.51%, 5 surviving mutants
012  e999563  sf_bank   sign-off      +92.2   0    +12.3   0           0 (pass)   4,867     SIGNOFF PASS, new bench: mutants 29, 18
013  e999563  sf_slice  sign-off      +25.0   0    +17.5   0           0 (pass)   4,974     SIGNOFF PASS, new bench: mutants 27, 19
014  0b49e0a  sf_bank   routed        +82.1   0    +7.9    0           0          n/a       chains along the tree: 717 hold cells
014  0b49e0a  sf_slice  routed        +27.2   0    +6.6    0           0          n/a       flat hold +6.6 ps; 818 hold cells
015  6e7e10d  sf_bank   sign-off      +86.4   0    +10.4   0           0 (pass)   4,651     SIGNOFF PASS, clean make signoff
015  6e7e10d  sf_slice  sign-off      +85.0   0    +7.7    0           0 (pass)   4,235     SIGNOFF PASS, idle port; all own checks
016  6e7e10d  sf_bank   release       +86.4   0    +10.4   0           0 (pass)   4,651     SIGNOFF PASS with release bars
016  6e7e10d  sf_slice  release       +85.0   0    +7.7    0           0 (pass)   4,235     SIGNOFF PASS with release bars; hand-off
017  53b79c6  sf_bank   release       +86.4   0    +10.4   0           0 (pass)   4,651     SIGNOFF PASS, release 1.0.1; 1.0 layout
017  53b79c6  sf_slice  release       +85.0   0    +7.7    0           0 (pass)   4,235     SIGNOFF PASS, release 1.0.1; mutants 29, 19
018  fa0efdd  both      checks        n/a     n/a  n/a     n/a         0 (pass)   n/a       no sign-off run; views 96/96, 83/96; DRC seeds
019  550069a  both      views         n/a     n/a  n/a     n/a         n/a        n/a       no sign-off run; views 96/96, 96/96
020  68a202c  both      sign-off      n/a     n/a  n/a     n/a         0 (pass)   n/a       SIGNOFF PASS both, empty build folder
021  dd45e5d  sf_bank   DRC seeds     n/a     n/a  n/a     n/a         0 (pass)   n/a       no sign-off run; seeds 1-46, stop rule met
022  f173552  sf_slice  global route  n/a     n/a  n/a     161%        n/a        n/a       mended RTL, released flow: strip query
022  155e3d5  sf_slice  routed        +9.0    0    +8.1    0           0          4,307     strip, hold margin, repair stage
022  356100f  sf_bank   sign-off      +86.4   0    +10.4   0           0 (pass)   4,651     SIGNOFF PASS, release 1.0 layout
022  356100f  sf_slice  sign-off      +17.9   0    +6.9    0           0 (pass)   4,307     SIGNOFF PASS, top-level mends
022  70ea02d  sf_bank   release       +86.4   0    +10.4   0           0 (pass)   4,651     SIGNOFF PASS, release 1.1; lock, record
022  70ea02d  sf_slice  release       +17.9   0    +6.9    0           0 (pass)   4,307     SIGNOFF PASS, release 1.1; lock, record
===  =======  ========  ============  ======  ===  ======  ==========  =========  ========  =====================================
