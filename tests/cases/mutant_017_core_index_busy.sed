# -----------------------------------------------------------------------------
# mutant_017_core_index_busy.sed : core_index bit 2 toggles while busy
# -----------------------------------------------------------------------------
# Sign-off's mutant 17 of sf_slice inverts bit 2 on the hold input of the
# multiplexer that selects the idle state's value, so bit 2 toggles in every
# pclk cycle of PEND, WAIT and RESPOND, while the clk side may sample it.
# run: test=ecc
# expect: ^ERROR.*reads at every gap and phase
# lines: 3
s/^( *)STATE_(PEND|WAIT|RESPOND): begin$/\1STATE_\2: begin core_index[2] <= !core_index[2];/
