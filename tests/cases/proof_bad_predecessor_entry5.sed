# -----------------------------------------------------------------------------
# proof_bad_predecessor_entry5.sed : predecessor bit 3 of entry 5 reads 0
# -----------------------------------------------------------------------------
# Mutant 15 moved to entry 5, which holds requests, so a line waiter in entry 5
# behind entries 8 to 15 wakes at the wrong retirement.
# proof: sf_bank
s/: predecessor\[entry\] == retire_index\);/: (predecessor[entry] \& ~(entry == 5 ? 6'd8 : 6'd0)) == retire_index);/
