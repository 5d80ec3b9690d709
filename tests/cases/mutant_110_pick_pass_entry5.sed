# -----------------------------------------------------------------------------
# mutant_110_pick_pass_entry5.sed : entry 5 hands no way over at retirement
# -----------------------------------------------------------------------------
# Sign-off's mutant 110 of sf_slice (rtl/sf_tracker.sv:172, bank 0's
# 'pick_pass | hold_pass[entry]' stuck at 0 for entry 5), here in every bank.
# run: test=collisions
# expect: ^ERROR.*collisions
s/pick_pass = pick_pass \| hold_pass\[entry\];/pick_pass = pick_pass | (hold_pass[entry] \&\& entry != 5);/
