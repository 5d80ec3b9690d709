# -----------------------------------------------------------------------------
# netlist_bench_defects.sed : two defects for a routed slice netlist
# -----------------------------------------------------------------------------

# Fail flop of egress SRAM 0 loads 0
/ \\g_egress\[0\]\.u_egress_ram\.u_bist_collar\.fail\$/,/;/ s/\.D([^)]*)/.D(1'b0)/

# Bit 18 of the TAP shift register loads 0
/ \\u_ctrl\.u_tap\.data_shift\[18\]\$/,/;/ s/\.D([^)]*)/.D(1'b0)/
