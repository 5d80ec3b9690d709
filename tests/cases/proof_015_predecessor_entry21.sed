# -----------------------------------------------------------------------------
# proof_015_predecessor_entry21.sed : predecessor bit 3 of entry 21 reads 0
# -----------------------------------------------------------------------------
# Sign-off's mutant 15 of sf_bank (rtl/sf_tracker.sv:365, the Q of
# u_tracker.predecessor[21] bit 3 stuck at 0). The wake-up compare is its only
# reader.
# proof: sf_bank
s/: predecessor\[entry\] == retire_index\);/: (predecessor[entry] \& ~(entry == 21 ? 6'd8 : 6'd0)) == retire_index);/
