# -----------------------------------------------------------------------------
# mutant_own_highest_free_entry.sed : allocation takes the highest free entry
# -----------------------------------------------------------------------------
# The bench steers requests into entries by the lowest-free allocation. With
# the highest free entry taken instead, in every bank, the coverage of the
# collisions run must report bins left unhit.
# run: test=collisions
# expect: ^ERROR.*collisions: bank [0-3] bin '[a-z0-9 -]+' not hit at entries
s/assign free_onehot    = ~live & \(live \+ DEPTH'\(1\)\);/assign free_onehot    = DEPTH'({<<{~DEPTH'({<<{live}}) \& (DEPTH'({<<{live}}) + DEPTH'(1))}});/
